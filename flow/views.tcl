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
    # The writer gives the block's own shapes without bloat, but its
    # obstructions cover the M9 supply straps, which are pins, and each
    # signal pin's own wire, and it writes the pin keep-outs as
    # obstructions. abstract_lef.py cuts the obstructions at the pins,
    # joins each pin's own wire to its pin and leaves the keep-outs out.
    set raw_lef $views_dir/$design_top.lef.raw
    write_abstract_lef -bloat_factor 0 $raw_lef
    exec python3 flow/abstract_lef.py $raw_lef $views_dir/$design_top.lef $pin_keepout_depth $design_top >@ stdout
    file delete $raw_lef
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

set late_view $views_dir/${design_top}_$corner.lib
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $late_view

# ----------------------------------------------------------------------
# Supply pins and outline area
# ----------------------------------------------------------------------

# The model writer lists VDD and VSS as plain inputs and gives the area
# of the cells and macros. Both are replaced, with the kit's nominal
# voltage of the corner and the area of the die box.
set voltage ""
foreach file [kit_libs $corner $flavors] {
    set channel [open $file]
    if {[file extension $file] eq ".gz"} {
        zlib push gunzip $channel
    }
    set found ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $line -> found]} break
    }
    close $channel
    if {$found eq "" || ($voltage ne "" && $found != $voltage)} {
        error "views.tcl: nominal voltage of $file is '$found', against $voltage"
    }
    set voltage $found
}

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set outline_area [format %.4f [expr {[$die dx] * double([$die dy]) / ($dbu * $dbu)}]]

set file [open $late_view]
set model_lines [split [read -nonewline $file] \n]
close $file

set late_lines {}
set supply ""
set edits {area 0 voltage 0 VDD 0 VSS 0}
foreach line $model_lines {
    if {$supply ne ""} {
        if {[string match "*\{*" $line]} {
            error "views.tcl: group inside the $supply pin"
        }
        if {[string trim $line] eq "\}"} {
            set supply ""
        }
        continue
    }
    if {[regexp {^(\s*)pin\("(VDD|VSS)"\)\s*\{\s*$} $line -> indent supply]} {
        set type [dict get {VDD primary_power VSS primary_ground} $supply]
        lappend late_lines "${indent}pg_pin (\"$supply\") \{" \
            "$indent  pg_type : $type;" \
            "$indent  voltage_name : $supply;" \
            "$indent\}"
        dict incr edits $supply
        continue
    }
    if {[regexp {^(\s*)area\s*:} $line -> indent]} {
        set line "${indent}area : $outline_area;"
        dict incr edits area
    }
    lappend late_lines $line
    if {[regexp {^\s*nom_voltage\s*:} $line]} {
        lappend late_lines "  voltage_map (VDD, $voltage);" "  voltage_map (VSS, 0);"
        dict incr edits voltage
    }
    if {[regexp {^(\s*)pin\(".+"\)\s*\{} $line -> indent]} {
        lappend late_lines "$indent  related_power_pin : VDD;" "$indent  related_ground_pin : VSS;"
    }
}
if {$edits ne {area 1 voltage 1 VDD 1 VSS 1}} {
    error "views.tcl: unexpected model from the writer: $edits"
}

set file [open $late_view w]
puts $file [join $late_lines \n]
close $file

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

set file [open $views_dir/${design_top}_${corner}_early.lib w]
puts $file [join $early_lines \n]
close $file
