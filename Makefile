# ----------------------------------------------------------------------
# Makefile
# Cumbia-PRE implementation flow and its checks
# ----------------------------------------------------------------------

SHELL       := bash
.SHELLFLAGS := -o pipefail -ec

DESIGN        ?= design.json
THREADS       ?= 8
TIMING_DRIVEN ?= 1
FLOW_OUT      ?= build/flow
STAMPS        := $(FLOW_OUT)/stamps
LOGS          := $(FLOW_OUT)/logs
REPORTS       := $(FLOW_OUT)/reports

OPENROAD        := openroad -exit -no_init -threads $(THREADS)
OPENROAD_PYTHON := openroad -python -exit

# A derivative's own settings (top, outline, figures), read after
# flow/settings.tcl by every stage; empty for the released block
PRODUCT_SETTINGS ?=
SETTINGS         := flow/settings.tcl $(PRODUCT_SETTINGS)

export FLOW_OUT TIMING_DRIVEN THREADS PRODUCT_SETTINGS

# ----------------------------------------------------------------------
# Design sources
# ----------------------------------------------------------------------

design_field = $(shell python3 -c 'import json, sys; value = json.load(open("$(DESIGN)")).get("$(1)") or []; print(" ".join(value) if isinstance(value, list) else value)')

ifneq ($(wildcard $(DESIGN)),)
TOP          := $(call design_field,top)
DESIGN_FILES := $(call design_field,files)
DESIGN_INCS  := $(call design_field,inc)
endif

SDC_FILES := $(wildcard constraints/*.sdc)

# ----------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------

# A stage reruns when the content of one of its inputs changes. Each
# stamp holds the hashes of its stage's inputs and is rewritten only
# when they differ.
INPUTS_synth     := $(DESIGN) $(DESIGN_FILES) flow/synth.tcl flow/abc.script $(SETTINGS)
INPUTS_floorplan := $(FLOW_OUT)/1_synth.v flow/floorplan.tcl flow/macros.py flow/pins.tcl $(SETTINGS)
INPUTS_pdn       := $(FLOW_OUT)/2_floorplan.odb flow/pdn.tcl $(SETTINGS)
INPUTS_place     := $(FLOW_OUT)/3_pdn.odb flow/scan_swap.py flow/place.tcl $(SETTINGS) $(SDC_FILES)
INPUTS_gates     := $(FLOW_OUT)/4_place.odb flow/clock_gates.py flow/free_sites.py $(SETTINGS) flow/backend_settings.tcl
INPUTS_spares    := $(FLOW_OUT)/4_3_gates.odb flow/spares.py flow/free_sites.py $(SETTINGS)
INPUTS_tree      := $(FLOW_OUT)/4_4_spares.odb flow/cts.tcl $(SETTINGS) flow/backend_settings.tcl $(SDC_FILES)
INPUTS_scan      := $(FLOW_OUT)/5_1_tree.odb flow/scan_chains.py $(SETTINGS)
INPUTS_cts       := $(FLOW_OUT)/5_2_scan.odb flow/repair.tcl $(SETTINGS) flow/backend_settings.tcl $(SDC_FILES)
INPUTS_groute    := $(FLOW_OUT)/5_cts.odb flow/global_route.tcl $(SETTINGS) flow/backend_settings.tcl $(SDC_FILES)
INPUTS_droute    := $(FLOW_OUT)/6_1_route.odb flow/detail_route.tcl $(SETTINGS) flow/backend_settings.tcl
INPUTS_eco       := $(FLOW_OUT)/6_2_route.odb flow/extract.tcl flow/eco.tcl flow/eco_route.tcl flow/eco_common.tcl flow/port_reference.tcl flow/port_timing.tcl $(SETTINGS) flow/backend_settings.tcl $(SDC_FILES)
INPUTS_closure   := $(FLOW_OUT)/6_3_eco.odb flow/extract.tcl flow/eco.tcl flow/eco_route.tcl flow/eco_common.tcl flow/port_reference.tcl flow/port_timing.tcl flow/pin_tab_wires.py flow/reroute.tcl $(SETTINGS) flow/backend_settings.tcl $(SDC_FILES)
INPUTS_clock     := $(FLOW_OUT)/6_3_closure.odb flow/extract.tcl flow/clock_leaves.tcl $(SETTINGS) flow/backend_settings.tcl $(SDC_FILES)
INPUTS_finish    := $(FLOW_OUT)/6_3_clock.odb flow/finish.tcl $(SETTINGS) flow/backend_settings.tcl
INPUTS_extract   := $(FLOW_OUT)/6_final.odb flow/extract.tcl $(SETTINGS)

VARS_synth := top=$(TOP)
VARS_place := TIMING_DRIVEN=$(TIMING_DRIVEN)
VARS_closure := CLOSURE=$(CLOSURE)

$(STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ echo "$(VARS_$*)"; sha256sum $(INPUTS_$*); } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(STAMPS)/floorplan.hash: $(FLOW_OUT)/1_synth.v
$(STAMPS)/pdn.hash:       $(FLOW_OUT)/2_floorplan.odb
$(STAMPS)/place.hash:     $(FLOW_OUT)/3_pdn.odb
$(STAMPS)/gates.hash:     $(FLOW_OUT)/4_place.odb
$(STAMPS)/spares.hash:    $(FLOW_OUT)/4_3_gates.odb
$(STAMPS)/tree.hash:      $(FLOW_OUT)/4_4_spares.odb
$(STAMPS)/scan.hash:      $(FLOW_OUT)/5_1_tree.odb
$(STAMPS)/cts.hash:       $(FLOW_OUT)/5_2_scan.odb
$(STAMPS)/groute.hash:    $(FLOW_OUT)/5_cts.odb
$(STAMPS)/droute.hash:    $(FLOW_OUT)/6_1_route.odb
$(STAMPS)/eco.hash:       $(FLOW_OUT)/6_2_route.odb
$(STAMPS)/closure.hash:   $(FLOW_OUT)/6_3_eco.odb
$(STAMPS)/clock.hash:     $(FLOW_OUT)/6_3_closure.odb
$(STAMPS)/finish.hash:    $(FLOW_OUT)/6_3_clock.odb
$(STAMPS)/extract.hash:   $(FLOW_OUT)/6_final.odb

# Run one tool command with its log, and show the log's end if it fails.
define run
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "$(2): $(1)"
	@start=$$(date +%s); \
	$(1) > $(LOGS)/$(2).log 2>&1 || { tail -n 40 $(LOGS)/$(2).log; exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/$(2).log
endef

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

.PHONY: synth floorplan pdn place gates spares tree scan cts global-route route eco closure clock-leaves finish gds spef FORCE
synth:        $(FLOW_OUT)/1_synth.v
floorplan:    $(FLOW_OUT)/2_floorplan.odb
pdn:          $(FLOW_OUT)/3_pdn.odb
place:        $(FLOW_OUT)/4_place.odb
gates:        $(FLOW_OUT)/4_3_gates.odb
spares:       $(FLOW_OUT)/4_4_spares.odb
tree:         $(FLOW_OUT)/5_1_tree.odb
scan:         $(FLOW_OUT)/5_2_scan.odb
cts:          $(FLOW_OUT)/5_cts.odb
global-route: $(FLOW_OUT)/6_1_route.odb
route:        $(FLOW_OUT)/6_2_route.odb
eco:          $(FLOW_OUT)/6_3_eco.odb
closure:      $(FLOW_OUT)/6_3_closure.odb
clock-leaves: $(FLOW_OUT)/6_3_clock.odb
finish:       $(FLOW_OUT)/6_final.odb
gds:          $(FLOW_OUT)/6_final.gds
spef:         $(FLOW_OUT)/6_final.spef

# A synthesis of one input varied between runs in the order and names
# of the buffers that insbuf puts between the kept copies of a lane's
# broadcast write source (run release-20: the block gave three netlists
# in seven runs, the derivative three in five). With address-space
# layout randomization off, each gave one netlist in three runs, equal
# to the release run's, so the order follows memory addresses.
$(FLOW_OUT)/1_synth.v: $(STAMPS)/synth.hash
	@test -f $(DESIGN) || { echo "No $(DESIGN): the RTL file list is missing"; exit 1; }
	$(call run,env DESIGN_TOP=$(TOP) DESIGN_FILES="$(DESIGN_FILES)" DESIGN_INCS="$(DESIGN_INCS)" DESIGN_PARAMS="" setarch -R yosys -c flow/synth.tcl,1_synth)

$(FLOW_OUT)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	$(call run,$(OPENROAD) flow/floorplan.tcl,2_1_outline)
	$(call run,$(OPENROAD_PYTHON) flow/macros.py,2_2_macros)
	$(call run,$(OPENROAD) flow/pins.tcl,2_3_pins)

$(FLOW_OUT)/3_pdn.odb: $(STAMPS)/pdn.hash
	$(call run,$(OPENROAD) flow/pdn.tcl,3_pdn)

$(FLOW_OUT)/4_place.odb: $(STAMPS)/place.hash
	$(call run,$(OPENROAD_PYTHON) flow/scan_swap.py,4_1_scan)
	$(call run,$(OPENROAD) flow/place.tcl,4_place)
	$(call run,$(OPENROAD_PYTHON) flow/unit_cells.py $@ $(REPORTS)/4_place_units.txt,4_2_units)

# Large clock gates split by place, then spare cells in empty sites
$(FLOW_OUT)/4_3_gates.odb: $(STAMPS)/gates.hash
	$(call run,$(OPENROAD_PYTHON) flow/clock_gates.py $(FLOW_OUT)/4_place.odb $@ $(REPORTS)/4_3_gates.txt,4_3_gates)

$(FLOW_OUT)/4_4_spares.odb: $(STAMPS)/spares.hash
	$(call run,$(OPENROAD_PYTHON) flow/spares.py $(FLOW_OUT)/4_3_gates.odb $@ $(REPORTS)/4_4_spares.txt,4_4_spares)

$(FLOW_OUT)/5_1_tree.odb: $(STAMPS)/tree.hash
	$(call run,$(OPENROAD) flow/cts.tcl,5_1_tree)

$(FLOW_OUT)/5_2_scan.odb: $(STAMPS)/scan.hash
	$(call run,$(OPENROAD_PYTHON) flow/scan_chains.py,5_2_scan)

$(FLOW_OUT)/5_cts.odb: $(STAMPS)/cts.hash
	$(call run,$(OPENROAD) flow/repair.tcl,5_cts)

$(FLOW_OUT)/6_1_route.odb: $(STAMPS)/groute.hash
	$(call run,$(OPENROAD) flow/global_route.tcl,6_1_route)

$(FLOW_OUT)/6_2_route.odb: $(STAMPS)/droute.hash
	$(call run,$(OPENROAD) flow/detail_route.tcl,6_2_route)

# An ECO round's routing, in up to four tries of a process each
# (flow/eco_route.tcl): $(1) the round, $(2) its name in the logs, $(3)
# more of the environment
define eco_route
	$(call run,env $(3) ECO_ROUND=$(1) ECO_TRY=1 $(OPENROAD) flow/eco_route.tcl,6_3_route_$(2)_1)
	$(call run,env $(3) ECO_ROUND=$(1) ECO_TRY=2 $(OPENROAD) flow/eco_route.tcl,6_3_route_$(2)_2)
	$(call run,env $(3) ECO_ROUND=$(1) ECO_TRY=3 $(OPENROAD) flow/eco_route.tcl,6_3_route_$(2)_3)
	$(call run,env $(3) ECO_ROUND=$(1) ECO_TRY=4 $(OPENROAD) flow/eco_route.tcl,6_3_route_$(2)_4)
endef

# The ECO reads parasitics extracted in a session of their own, since
# extraction drops the router's patches from the database in memory. Its
# second round repairs what the first round's routing left.
$(FLOW_OUT)/6_3_eco.odb: $(STAMPS)/eco.hash
	$(call run,env EXTRACT_ODB=$(FLOW_OUT)/6_2_route.odb EXTRACT_SPEF=$(FLOW_OUT)/6_2_route.spef $(OPENROAD) flow/extract.tcl,6_3_extract)
	$(call run,env ECO_ROUND=1 $(OPENROAD) flow/eco.tcl,6_3_eco_1)
	$(call eco_route,1,1)
	$(call run,env EXTRACT_ODB=$(FLOW_OUT)/6_3_eco_1.odb EXTRACT_SPEF=$(FLOW_OUT)/6_3_eco_1.spef $(OPENROAD) flow/extract.tcl,6_3_extract_1)
	$(call run,env ECO_ROUND=2 $(OPENROAD) flow/eco.tcl,6_3_eco_2)
	$(call eco_route,2,2)

# A product that sets CLOSURE = 1 gets one more ECO round on the
# extracted result of the second, in a folder of its own, and then has
# every net whose M1 crosses a sideways tab of its own pin routed again
# above M1 (flow/pin_tab_wires.py, flow/reroute.tcl). At four lanes the
# second round's hold buffers cost one path 17.6 ps of setup in its
# routing (-11.2 ps at sign-off), and one such net gave the deck a
# V0.M1.AUX.3 marker (run release-20). Other products pass the ECO's
# database on unchanged.
CLOSURE     ?= 0
CLOSURE_DIR := $(FLOW_OUT)/closure

ifeq ($(CLOSURE),1)
$(FLOW_OUT)/6_3_closure.odb: $(STAMPS)/closure.hash
	rm -rf $(CLOSURE_DIR) && mkdir -p $(CLOSURE_DIR)
	ln -s ../6_3_eco.odb $(CLOSURE_DIR)/6_3_eco_1.odb
	$(call run,env EXTRACT_ODB=$(FLOW_OUT)/6_3_eco.odb EXTRACT_SPEF=$(CLOSURE_DIR)/6_3_eco_1.spef $(OPENROAD) flow/extract.tcl,6_3_extract_2)
	$(call run,env FLOW_OUT=$(CLOSURE_DIR) ECO_ROUND=2 $(OPENROAD) flow/eco.tcl,6_3_eco_3)
	$(call eco_route,2,3,FLOW_OUT=$(CLOSURE_DIR))
	$(call run,$(OPENROAD_PYTHON) flow/pin_tab_wires.py $(CLOSURE_DIR)/6_3_eco.odb $(CLOSURE_DIR)/pin_tab_nets.txt,6_3_pin_tabs)
	$(call run,env REROUTE_INPUT=$(CLOSURE_DIR)/6_3_eco.odb REROUTE_NETS=$(CLOSURE_DIR)/pin_tab_nets.txt \
	  REROUTE_OUTPUT=$(CLOSURE_DIR)/6_3_reroute.odb REROUTE_TAG=6_3_reroute $(OPENROAD) flow/reroute.tcl,6_3_reroute)
	$(call run,$(OPENROAD_PYTHON) flow/pin_tab_wires.py $(CLOSURE_DIR)/6_3_reroute.odb $(CLOSURE_DIR)/pin_tab_after.txt,6_3_pin_tabs_after)
	@test ! -s $(CLOSURE_DIR)/pin_tab_after.txt || { echo "closure: nets still cross their own pin tabs"; exit 1; }
	cp $(CLOSURE_DIR)/6_3_reroute.odb $@
else
$(FLOW_OUT)/6_3_closure.odb: $(STAMPS)/closure.hash
	cp $(FLOW_OUT)/6_3_eco.odb $@
endif

# Leaf drivers of clock pins over the stage's slew bar at TT are moved
# to their registers and their nets routed again (flow/clock_leaves.tcl).
# On a layout without such a leaf the stage writes the closure database
# unchanged.
$(FLOW_OUT)/6_3_clock.odb: $(STAMPS)/clock.hash
	$(call run,env EXTRACT_ODB=$(FLOW_OUT)/6_3_closure.odb EXTRACT_SPEF=$(FLOW_OUT)/6_3_closure.spef \
	  $(OPENROAD) flow/extract.tcl,6_3_clock_extract)
	$(call run,env CLOCK_SPEF=$(FLOW_OUT)/6_3_closure.spef $(OPENROAD) flow/clock_leaves.tcl,6_3_clock)

$(FLOW_OUT)/6_final.odb: $(STAMPS)/finish.hash
	$(call run,$(OPENROAD) flow/finish.tcl,6_4_finish)

$(FLOW_OUT)/6_final.def $(FLOW_OUT)/6_final.v: $(FLOW_OUT)/6_final.odb

# SPEF of the final database, for the hand-off views and own reports
$(FLOW_OUT)/6_final.spef: $(STAMPS)/extract.hash
	$(call run,env EXTRACT_ODB=$(FLOW_OUT)/6_final.odb EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl,6_7_extract)

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_LEFS    := $(foreach flavor,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
CELL_GDS     := $(foreach flavor,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
MACRO_LEF    := $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# KLayout reads the layer map's LEF paths from the DEF's folder. A DEF
# streamed with paths from anywhere else loses its vias with only a
# warning, so the run-time copy counts them from $(FLOW_OUT).
define layer_map
	$(call run,python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(1)/klayout.lyt --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEF) \
	  --reference-dir $(1),$(2))
endef

$(FLOW_OUT)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(call layer_map,$(FLOW_OUT),6_5_layer_map)

# The macro has a LEF abstract and no layout, so its cell stays empty.
define stream_gds
	$(call run,env GDS_ALLOW_EMPTY=fakeram_256x64 klayout -zz -rd design_name=$(TOP) \
	  -rd in_def=$(1)/6_final.def -rd in_files="$(CELL_GDS)" -rd seal_file= \
	  -rd out_file=$(1)/6_final.gds -rd tech_file=$(1)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py,$(2))
endef

$(FLOW_OUT)/6_final.gds: $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/6_final.def $(FLOW_OUT)/klayout.lyt
	$(call stream_gds,$(FLOW_OUT),6_6_gds)

# ----------------------------------------------------------------------
# Pin tabs crossed by M1
# ----------------------------------------------------------------------

# Nets whose routed M1 crosses a sideways M1 tab of their own pin, where
# the kit's deck can find a V0 under M1 wider than the cut (rule
# V0.M1.AUX.3, run release-20). A report: it lists, and fails only when
# it cannot read the database.
PIN_TAB_ODB ?= $(FLOW_OUT)/6_final.odb

.PHONY: report-pin-tabs
report-pin-tabs: $(PIN_TAB_ODB)
	$(call run,$(OPENROAD_PYTHON) flow/pin_tab_wires.py $(PIN_TAB_ODB) $(REPORTS)/pin_tab_nets.txt,pin_tabs)
	@cat $(LOGS)/pin_tabs.log | grep "pin_tab_wires.py:"

# ----------------------------------------------------------------------
# Loads of a unit's nets
# ----------------------------------------------------------------------

# Input pins, by unit, on the nets that one unit's cells drive, in the
# synthesized netlist as the floorplan stage links it. A report: it
# fails only when it cannot read the database or the unit has no cell.
UNIT_LOADS_ODB ?= $(FLOW_OUT)/2_floorplan.odb
UNIT_LOADS     ?= u_config

.PHONY: report-unit-loads
report-unit-loads: $(UNIT_LOADS_ODB)
	$(call run,$(OPENROAD_PYTHON) flow/unit_loads.py $(UNIT_LOADS_ODB) $(UNIT_LOADS) $(REPORTS)/unit_loads_$(UNIT_LOADS).txt,unit_loads)
	@cat $(REPORTS)/unit_loads_$(UNIT_LOADS).txt

# ----------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------

PICTURE_ODB  ?= $(FLOW_OUT)/4_place.odb
PICTURE_PNG  ?= doc/layout.png
PICTURE_BASE ?=

# With PICTURE_BASE set, the used spares and rerouted nets of a
# metal-only change against that database are drawn over the units.
.PHONY: picture
picture: $(PICTURE_ODB) $(PICTURE_BASE)
	$(call run,$(OPENROAD_PYTHON) flow/layout_boxes.py $(PICTURE_ODB) $(FLOW_OUT)/layout_boxes.json$(if $(PICTURE_BASE), --base $(PICTURE_BASE)),picture_boxes)
	$(call run,$${PYTHON_EXE:-python3} flow/layout_picture.py $(FLOW_OUT)/layout_boxes.json $(PICTURE_PNG) 480,picture)

FORCE:

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

.PHONY: check-floorplan check-flow check-faults ci-flow

# The placed design, and the floorplan whose sizing it is held to
FLOORPLAN_CHECK_ODB   ?= $(FLOW_OUT)/4_place.odb
FLOORPLAN_CHECK_START ?= $(FLOW_OUT)/2_floorplan.odb
FLOORPLAN_CHECK_FLAGS ?=

check-floorplan: $(FLOORPLAN_CHECK_ODB)
	$(call run,$(OPENROAD_PYTHON) checks/floorplan_check.py $(FLOORPLAN_CHECK_ODB) $(FLOORPLAN_CHECK_START) \
	  $(FLOORPLAN_CHECK_FLAGS),check_floorplan)

check-flow: $(FLOW_OUT)/4_place.odb
	$(call run,env CHECK_ODB=$(FLOW_OUT)/4_place.odb CHECK_SDC=constraints/flow.sdc $(OPENROAD) checks/flow_gate.tcl,check_flow)

check-faults: $(FLOW_OUT)/4_place.odb
	python3 checks/faults.py $(FLOW_OUT)/4_place.odb

# Spares of the final layout where the spare report lists them, FIRM.
# The fault moves one by a site and must fail.
.PHONY: check-spares check-spares-fault
SPARES_ODB ?= $(FLOW_OUT)/6_final.odb

check-spares:
	$(OPENROAD_PYTHON) checks/spare_positions.py $(SPARES_ODB) $(REPORTS)/4_4_spares.txt

check-spares-fault:
	! $(OPENROAD_PYTHON) checks/spare_positions.py $(SPARES_ODB) $(REPORTS)/4_4_spares.txt --move

# The gate checks constraints, macros, pins and supply, which do not
# depend on timing-driven placement, so it places without it.
ci-flow: TIMING_DRIVEN = 0
ci-flow: check-flow check-floorplan

# ----------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/cumbia_pre.toml

.PHONY: signoff signoff-bench signoff-early ci

SIGNOFF_CORES ?= 8
SIGNOFF_ARGS  ?=

# Mutants and coverage repeat the bench runs many times, so they get
# several cores.
signoff-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/bench

signoff-early: $(FLOW_OUT)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_OUT)/4_place.odb

# Every product from RTL to GDS with every check of its sign-off, its
# views, own checks and views checks: the block, release 1.3
# (mk/block.mk), and the four-lane derivative (mk/four_lane.mk). The
# frozen design (release 1.1) and release 1.2's ECO keep their targets
# below and in mk/eco.mk, outside make signoff, make release and CI.
.PHONY: frozen-signoff frozen-handoff
signoff: four-signoff block-signoff

# Targets whose prerequisites share a build folder or a stamp run them
# one after another, also under make -j.
.NOTPARALLEL: four-views block-views own-faults check-views-fault check-views-physical-fault

frozen-signoff: $(FLOW_OUT)/1_synth.v $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/6_final.v $(FLOW_OUT)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

# Release 1.1's views, own checks and views checks on the frozen design
frozen-handoff:
	$(MAKE) views
	$(MAKE) own-checks handoff

# The release compares its figures with the record, so it follows a
# recorded sign-off run of the same build. Each product's chain records
# its sign-off and then runs its release run and its own checks' faults.
# The chains run side by side, the derivative's flow at 8 threads and
# the block's at 4, so that the two mostly fit the machine's 15 cores.
# The routing stages of both keep the 8 threads of the backend settings.
#
# Within a chain every step runs after the one before it (-j1): the
# steps' own makes share stamps and fault folders, and under the two
# chains' job slots the derivative's GDS and SPEF makes ran together once
# the block's chain had ended, and one lost the synthesis stamp to the
# other (run release-22).
.PHONY: release release-four release-block
release:
	$(MAKE) -j2 release-four release-block

release-four:
	$(MAKE) -j1 four-signoff SIGNOFF_ARGS=--record THREADS=8
	signoff run $(FOUR_CONFIG) -j $(SIGNOFF_CORES) --release --out build/signoff/four_release
	$(MAKE) -j1 four-own-faults

release-block:
	$(MAKE) -j1 block-signoff SIGNOFF_ARGS=--record THREADS=4
	signoff run $(BLOCK_CONFIG) -j $(SIGNOFF_CORES) --release --out build/signoff/block_release
	$(MAKE) -j1 block-own-faults

.PHONY: own-checks own-faults handoff

own-checks: check-floorplan check-reset-x check-scan check-spares check-clocks report-stall report-clock-driver

# Each own check on a planted bad input, where it must fail
own-faults: check-faults check-reset-x-fault check-scan-fault check-spares-fault check-clocks-fault \
  check-views-fault check-views-physical-fault

handoff: views
	$(MAKE) check-views check-views-physical

ci: TIMING_DRIVEN = 0
ci: block-ci four-model-test four-ci

# ----------------------------------------------------------------------
# Model, vectors and local bench
# ----------------------------------------------------------------------

BENCH_OUT := build/bench

.PHONY: model-test vectors bench

model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

vectors:
	python3 model/generate_cases.py

# The kit's fakeram model ORs each write into the old word, so the local
# bench uses a corrected run-time copy. The sign-off bench corrects it too.
$(BENCH_OUT)/fakeram_256x64.v: $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v
	@mkdir -p $(@D)
	sed 's/ | (mem\[addr_in\])//' $< > $@

$(BENCH_OUT)/obj/sim: $(DESIGN) $(DESIGN_FILES) tb/cumbia_pre_tb.sv tb/models/icg_cell_model.v $(BENCH_OUT)/fakeram_256x64.v
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal --top-module cumbia_pre_tb \
	  -Mdir $(BENCH_OUT)/obj -o sim $(DESIGN_FILES) tb/models/icg_cell_model.v $(BENCH_OUT)/fakeram_256x64.v tb/cumbia_pre_tb.sv \
	  > $(BENCH_OUT)/build.log 2>&1 || { tail -n 40 $(BENCH_OUT)/build.log; exit 1; }

bench: $(BENCH_OUT)/obj/sim
	python3 tb/run_local.py $(BENCH_OUT)/obj/sim

# ----------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------

XCHECK_OUT := build/xcheck

# Defines that select the design under test, none for the block
XCHECK_DEFINES ?=

# Icarus does not parse the kit model's specify block, so its run-time
# copy drops it along with the OR of the write.
$(XCHECK_OUT)/fakeram_256x64.v: $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v
	@mkdir -p $(@D)
	sed -e '/specify/,/endspecify/d' -e 's/ | (mem\[addr_in\])//' $< > $@

.PHONY: check-reset-x check-reset-x-fault
check-reset-x: $(XCHECK_OUT)/fakeram_256x64.v
	iverilog -g2012 -gno-assertions $(addprefix -D,$(XCHECK_DEFINES)) -o $(XCHECK_OUT)/xcheck -s reset_xcheck \
	  $(DESIGN_FILES) tb/models/icg_cell_model.v $(XCHECK_OUT)/fakeram_256x64.v checks/reset_xcheck.sv \
	  2> $(XCHECK_OUT)/build.log || { cat $(XCHECK_OUT)/build.log; exit 1; }
	vvp -n $(XCHECK_OUT)/xcheck | tee $(XCHECK_OUT)/run.log
	grep -q '^XCHECK PASS' $(XCHECK_OUT)/run.log

# The same check on a copy of the RTL whose res_valid has lost its
# reset: it must fail.
XCHECK_FAULT_SOURCE = $(filter %result_unit.sv,$(DESIGN_FILES))

check-reset-x-fault: $(XCHECK_OUT)/fakeram_256x64.v
	@mkdir -p $(XCHECK_OUT)/fault
	python3 checks/reset_xcheck_fault.py $(XCHECK_FAULT_SOURCE) $(XCHECK_OUT)/fault/result_unit.sv
	iverilog -g2012 -gno-assertions $(addprefix -D,$(XCHECK_DEFINES)) -o $(XCHECK_OUT)/fault/xcheck -s reset_xcheck \
	  $(patsubst $(XCHECK_FAULT_SOURCE),$(XCHECK_OUT)/fault/result_unit.sv,$(DESIGN_FILES)) \
	  tb/models/icg_cell_model.v $(XCHECK_OUT)/fakeram_256x64.v checks/reset_xcheck.sv 2> $(XCHECK_OUT)/fault/build.log
	vvp -n $(XCHECK_OUT)/fault/xcheck | tee $(XCHECK_OUT)/fault/run.log | tail -n 3
	grep -q '^XCHECK FAIL' $(XCHECK_OUT)/fault/run.log

# ----------------------------------------------------------------------
# Further targets
# ----------------------------------------------------------------------

include $(wildcard mk/*.mk)

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_OUT)/stamps $(FLOW_OUT)/*.odb $(FLOW_OUT)/*.v $(FLOW_OUT)/*.def $(FLOW_OUT)/*.gds \
	  $(FLOW_OUT)/*.guide $(FLOW_OUT)/klayout.lyt $(LOGS) $(REPORTS)
