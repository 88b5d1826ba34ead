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

BLOCK_STAGES := synth floorplan pdn place gates spares tree scan cts global-route route eco closure finish gds spef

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
