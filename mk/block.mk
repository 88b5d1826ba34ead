# ----------------------------------------------------------------------
# block.mk
# The block cumbia_pre, release 1.3: patched source and flow
# ----------------------------------------------------------------------

BLOCK_DIR     := block
BLOCK_SOURCE  := $(BLOCK_DIR)/source
BLOCK_OUT     := build/block
BLOCK_FLOW    := $(BLOCK_OUT)/flow
BLOCK_STAMPS  := $(BLOCK_OUT)/stamps
BLOCK_DESIGN  := $(BLOCK_DIR)/design.json
BLOCK_CONFIG  := signoff/cumbia_pre_block.toml

# Release 1.2's patches first, then release 1.3's series in the order of
# their numbers. The derivative applies its own series after these.
BLOCK_PATCHES = $(ECO_PATCHES) $(sort $(wildcard $(BLOCK_DIR)/patches/*.patch))

.PHONY: block-source block-model-test

$(BLOCK_STAMPS)/source.hash: FORCE
	$(call source_hash,$(BLOCK_PATCHES))

$(BLOCK_SOURCE)/applied: $(BLOCK_STAMPS)/source.hash
	$(call patched_copy,$(BLOCK_SOURCE),$(BLOCK_PATCHES),block)

block-source: $(BLOCK_SOURCE)/applied

block-model-test: $(BLOCK_SOURCE)/applied
	python3 -m unittest discover -s $(BLOCK_SOURCE)/model -p 'test_*.py'

# Local bench on the patched RTL, as the bench target builds it
BLOCK_BENCH_OUT := $(BLOCK_OUT)/bench
BLOCK_RTL_FILES  = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BLOCK_DESIGN)"))["files"]))')

.PHONY: block-bench
$(BLOCK_BENCH_OUT)/obj/sim: $(BLOCK_SOURCE)/applied $(BENCH_OUT)/fakeram_256x64.v
	@mkdir -p $(@D)
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal --top-module cumbia_pre_tb \
	  -Mdir $(BLOCK_BENCH_OUT)/obj -o sim $(BLOCK_RTL_FILES) $(BLOCK_SOURCE)/tb/models/icg_cell_model.v \
	  $(BENCH_OUT)/fakeram_256x64.v $(BLOCK_SOURCE)/tb/cumbia_pre_tb.sv \
	  > $(BLOCK_BENCH_OUT)/build.log 2>&1 || { tail -n 40 $(BLOCK_BENCH_OUT)/build.log; exit 1; }

block-bench: $(BLOCK_BENCH_OUT)/obj/sim
	python3 $(BLOCK_SOURCE)/tb/run_local.py $(BLOCK_BENCH_OUT)/obj/sim $(BLOCK_DESIGN)

# ----------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------

# Every flow stage of the frozen design, run on release 1.3's netlist in
# a build folder of its own: make block-place, block-route, ...
BLOCK_VARS := DESIGN=$(BLOCK_DESIGN) FLOW_OUT=$(BLOCK_FLOW)

BLOCK_STAGES := synth floorplan pdn place gates spares tree scan cts global-route route eco closure clock-leaves finish gds spef

.PHONY: $(addprefix block-,$(BLOCK_STAGES))
$(addprefix block-,$(BLOCK_STAGES)): block-%: $(BLOCK_SOURCE)/applied
	$(MAKE) --no-print-directory $* $(BLOCK_VARS)

# A planted fault is one more patch on the patched copy. The marker goes,
# so that the next make of the copy starts clean.
BLOCK_FAULT ?=

.PHONY: block-fault
block-fault: $(BLOCK_SOURCE)/applied
	@test -f "$(BLOCK_FAULT)" || { echo "block-fault: no fault patch '$(BLOCK_FAULT)'"; exit 1; }
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(BLOCK_SOURCE) < $(BLOCK_FAULT)
	rm -f $(BLOCK_SOURCE)/applied

# ----------------------------------------------------------------------
# Views and own checks
# ----------------------------------------------------------------------

# The own checks and views targets, pointed at release 1.3's layout,
# source and sign-off run
BLOCK_CHECK_VARS := DESIGN=$(BLOCK_DESIGN) \
  REPORTS=$(BLOCK_FLOW)/reports LOGS=$(BLOCK_FLOW)/logs \
  REPORT_ODB=$(BLOCK_FLOW)/6_final.odb REPORT_SPEF=$(BLOCK_FLOW)/6_final.spef \
  VIEWS_SOURCE=$(BLOCK_FLOW) VIEWS_OUT=$(BLOCK_FLOW)/views SIGNOFF_TIMING=build/signoff/cumbia_pre_block/timing \
  SCAN_NETLIST=$(BLOCK_FLOW)/6_final.v SCAN_OUT=$(BLOCK_OUT)/scanflush XCHECK_OUT=$(BLOCK_OUT)/xcheck \
  SPARES_ODB=$(BLOCK_FLOW)/6_final.odb \
  FLOORPLAN_CHECK_ODB=$(BLOCK_FLOW)/4_place.odb FLOORPLAN_CHECK_START=$(BLOCK_FLOW)/2_floorplan.odb \
  FLOORPLAN_CHECK_FLAGS=

.PHONY: block-views block-own-checks block-handoff block-own-faults

block-views: block-gds block-spef
	$(MAKE) --no-print-directory views $(BLOCK_CHECK_VARS)

block-own-checks: $(BLOCK_SOURCE)/applied
	$(MAKE) --no-print-directory own-checks $(BLOCK_CHECK_VARS)

block-handoff:
	$(MAKE) --no-print-directory check-views check-views-physical $(BLOCK_CHECK_VARS)
	$(MAKE) --no-print-directory block-compare

# Release 1.3's abstract against that of route-07's database, which
# releases 1.1 and 1.2 handed off: the outline, the supply pins and every
# signal pin's shapes on the outline must be equal, so that a top keeps
# its pin plan. The pin's own wire to its first via is the new layout's.
# The fault shifts one clk shape and must fail.
.PHONY: block-compare block-compare-fault
block-compare: $(ECO_BASE)
	$(MAKE) --no-print-directory $(ECO_BASE_VIEWS)/cumbia_pre.lef VIEWS_SOURCE=$(ECO_OUT)/base \
	  VIEWS_OUT=$(ECO_BASE_VIEWS) LOGS=$(BLOCK_FLOW)/logs REPORTS=$(BLOCK_FLOW)/reports
	python3 checks/abstract_compare.py $(ECO_BASE_VIEWS)/cumbia_pre.lef $(BLOCK_FLOW)/views/cumbia_pre.lef \
	  --edge-shapes | tee $(BLOCK_FLOW)/reports/abstract_compare.txt

block-compare-fault:
	! python3 checks/abstract_compare.py $(ECO_BASE_VIEWS)/cumbia_pre.lef $(BLOCK_FLOW)/views/cumbia_pre.lef \
	  --edge-shapes --shift-pin clk

# The floorplan and gate faults damage copies of the block's own
# placement, without make's rule for the placed database, so that a
# fault run never starts the flow.
block-own-faults: $(BLOCK_SOURCE)/applied
	env FLOW_OUT=$(BLOCK_FLOW) python3 checks/faults.py $(BLOCK_FLOW)/4_place.odb
	$(MAKE) --no-print-directory check-reset-x-fault check-scan-fault check-spares-fault check-clocks-fault \
	  check-views-fault check-views-physical-fault $(BLOCK_CHECK_VARS)
	$(MAKE) --no-print-directory block-compare-fault

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# Release 1.3 from RTL to GDS with every check of its sign-off, then its
# views, own checks and views checks. Each step waits for the one before
# it, also under make -j.
.PHONY: block-signoff
block-signoff:
	$(MAKE) -j1 --no-print-directory block-gds
	$(MAKE) -j1 --no-print-directory block-spef
	signoff run $(BLOCK_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)
	$(MAKE) -j1 --no-print-directory block-views
	$(MAKE) -j1 --no-print-directory block-own-checks block-handoff

# ----------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------

# The model, the four-state reset check, the bench with coverage and
# mutants, and the flow through global placement with its gates and the
# early sign-off, in a build folder of CI's own
BLOCK_CI_FLOW := $(BLOCK_OUT)/ci

.PHONY: block-ci
block-ci: $(BLOCK_SOURCE)/applied
	python3 -m unittest discover -s $(BLOCK_SOURCE)/model -p 'test_*.py'
	$(MAKE) --no-print-directory check-reset-x DESIGN=$(BLOCK_DESIGN) XCHECK_OUT=$(BLOCK_OUT)/xcheck
	signoff run $(BLOCK_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/block_ci
	$(MAKE) --no-print-directory check-flow check-floorplan DESIGN=$(BLOCK_DESIGN) FLOW_OUT=$(BLOCK_CI_FLOW) TIMING_DRIVEN=0
	signoff run $(BLOCK_CONFIG) --early $(BLOCK_CI_FLOW)/4_place.odb

# Layout picture of release 1.3's final database, by unit
.PHONY: block-picture
block-picture: $(BLOCK_SOURCE)/applied
	$(MAKE) --no-print-directory picture PICTURE_ODB=$(BLOCK_FLOW)/6_final.odb PICTURE_PNG=doc/layout.png \
	  $(BLOCK_VARS)
