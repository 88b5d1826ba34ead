# ----------------------------------------------------------------------
# four_lane.mk
# The four-lane derivative cumbia_pre_4lane: patched source and flow
# ----------------------------------------------------------------------

FOUR_DIR      := four_lane
FOUR_SOURCE   := $(FOUR_DIR)/source
FOUR_OUT      := build/four_lane
FOUR_FLOW     := $(FOUR_OUT)/flow
FOUR_STAMPS   := $(FOUR_OUT)/stamps
FOUR_DESIGN   := $(FOUR_DIR)/design.json
FOUR_SETTINGS := $(FOUR_DIR)/settings.tcl
FOUR_CONFIG   := signoff/cumbia_pre_4lane.toml

# Release 1.2's patches first, then the derivative's own series in the
# order of their numbers
FOUR_PATCHES = $(BLOCK_PATCHES) $(sort $(wildcard $(FOUR_DIR)/patches/*.patch))

# The copy lies inside the checkout and not under the build folder, so
# that every path that synthesis reads is the same in every checkout.
.PHONY: four-source four-model-test

$(FOUR_STAMPS)/source.hash: FORCE
	$(call source_hash,$(FOUR_PATCHES))

$(FOUR_SOURCE)/applied: $(FOUR_STAMPS)/source.hash
	$(call patched_copy,$(FOUR_SOURCE),$(FOUR_PATCHES),four-lane)

four-source: $(FOUR_SOURCE)/applied

four-model-test: $(FOUR_SOURCE)/applied
	python3 -m unittest discover -s $(FOUR_SOURCE)/model -p 'test_*.py'

# A planted fault is one more patch on the patched copy. The marker goes,
# so that the next make of the copy starts clean.
FOUR_FAULT ?=

.PHONY: four-fault
four-fault: $(FOUR_SOURCE)/applied
	@test -f "$(FOUR_FAULT)" || { echo "four-fault: no fault patch '$(FOUR_FAULT)'"; exit 1; }
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(FOUR_SOURCE) < $(FOUR_FAULT)
	rm -f $(FOUR_SOURCE)/applied

# ----------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------

# Every flow stage of the block, run on the derivative's netlist with
# its own settings and build folder: make four-place, four-route, ...
FOUR_VARS := DESIGN=$(FOUR_DESIGN) FLOW_OUT=$(FOUR_FLOW) PRODUCT_SETTINGS=$(FOUR_SETTINGS) CLOSURE=1

FOUR_STAGES := synth floorplan pdn place gates spares tree scan cts global-route route eco closure clock-leaves finish gds spef

.PHONY: $(addprefix four-,$(FOUR_STAGES))
$(addprefix four-,$(FOUR_STAGES)): four-%: $(FOUR_SOURCE)/applied
	$(MAKE) --no-print-directory $* $(FOUR_VARS)

# ----------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------

# The derivative's sources, bench and constraints on its synthesized
# netlist, at every landing
.PHONY: four-ci
four-ci: four-synth
	signoff run $(FOUR_CONFIG) --only lock,design,bench --out build/signoff/four_ci
	signoff run $(FOUR_CONFIG) --early $(FOUR_FLOW)/1_synth.v

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# The derivative from RTL to GDS with every check of its sign-off, then
# its views, own checks and views checks. Each step waits for the one
# before it, also under make -j.
.PHONY: four-signoff
four-signoff:
	$(MAKE) -j1 --no-print-directory four-gds
	$(MAKE) -j1 --no-print-directory four-spef
	signoff run $(FOUR_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)
	$(MAKE) -j1 --no-print-directory four-views
	$(MAKE) -j1 --no-print-directory four-own-checks four-handoff
