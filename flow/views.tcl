# ----------------------------------------------------------------------
# views.tcl
# Abstract and timing views of the final block
# ----------------------------------------------------------------------

source flow/settings.tcl
set source_dir $::env(VIEWS_SOURCE)
set views_dir  $::env(VIEWS_OUT)
set corner     $::env(VIEWS_CORNER)
set_thread_count $::env(VIEWS_THREADS)

read_db $source_dir/6_final.odb

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

if {$corner eq "abstract"} {
    # Whole layers are obstructed, because with shape obstructions a top's
    # router found no access point on clk behind the M4 and M5 trunk
    # (DRT-0073).
    write_abstract_lef -bloat_occupied_layers $views_dir/cumbia_pre.lef
    exit
}

# ----------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------

# With several corners in one session the model takes the slow corner's
# clock-to-output at the fast one too, so each corner has a session.
suppress_message STA 1212
suppress_message STA 1140
foreach file [kit_libs $corner $flavors] {
    read_liberty $file
}
read_liberty $macro_lib

read_spef $source_dir/6_final.spef
set ::clock_tree_built 1
read_sdc flow/views.sdc

set late_view $views_dir/cumbia_pre_$corner.lib
write_timing_model -library_name cumbia_pre_$corner -cell_name cumbia_pre $late_view

# ----------------------------------------------------------------------
# Early model of the corner
# ----------------------------------------------------------------------

# The model writer keeps only the late clock-to-output of each output.
# The early view is the late one with each such arc moved by the
# difference of late and early arrival at the output, measured as the
# writer measures, without port loads, delays or derates. OpenSTA takes
# one of two parallel arcs of the same kind for both sides, whatever
# min_delay_flag says, so the early arcs go into a library of their own,
# which a top reads with read_liberty -min.
set_load 0 [all_outputs]
sta::find_timing

proc output_arrival {port edge side} {
    set arrivals {}
    set paths [[lindex [[sta::get_port_pin $port] vertices] 0] path_iterator $edge $side]
    while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {[string match "*(clock*" $tag] || ![regexp { \S+ ([\^v]) clk_src } $tag -> clock_edge]} continue
        if {$clock_edge ne "^"} {
            error "views.tcl: [sta::get_full_name $port] is launched on a falling clock edge"
        }
        lappend arrivals [sta::time_sta_ui [$path arrival]]
    }
    $paths finish
    if {![llength $arrivals]} {
        return {}
    }
    return [tcl::mathfunc::$side {*}$arrivals]
}

set shifts {}
foreach port [all_outputs] {
    foreach edge {rise fall} {
        set early [output_arrival $port $edge min]
        set late  [output_arrival $port $edge max]
        if {$early ne "" && $late ne ""} {
            dict set shifts [sta::get_full_name $port] $edge [expr {$late - $early}]
        }
    }
}

set file [open $late_view]
set late_lines [split [read -nonewline $file] \n]
close $file

set early_lines {}
set pin ""
set kind ""
set table ""
foreach line $late_lines {
    regexp {^\s*pin\("(.+)"\)} $line -> pin
    regexp {^\s*timing_type : (\w+);} $line -> kind
    regexp {^\s*(\w+)\(.*\)\s*\{} $line -> table
    if {[regexp {^library \((\w+)\)} $line -> library]} {
        set line "library (${library}_early) \{"
    } elseif {[regexp {^(\s*comment\s*:\s*)"";} $line -> head]} {
        set line "$head\"Early clock-to-output arcs, written by flow/views.tcl\";"
    } elseif {$kind eq "rising_edge" && $table in {cell_rise cell_fall}
              && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
        if {![dict exists $shifts $pin]} {
            error "views.tcl: no early arrival at $pin"
        }
        set shift [dict get $shifts $pin [string range $table 5 end]]
        set moved [lmap value [split $values ,] {format %.5f [expr {[string trim $value] - $shift}]}]
        set line $head[join $moved ,]$tail
    }
    lappend early_lines $line
}

set file [open $views_dir/cumbia_pre_${corner}_early.lib w]
puts $file [join $early_lines \n]
close $file
