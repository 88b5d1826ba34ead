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
FOUR_PATCHES = $(ECO_PATCHES) $(sort $(wildcard $(FOUR_DIR)/patches/*.patch))

# The copy lies inside the checkout and not under the build folder, so
# that every path that synthesis reads is the same in every checkout.
.PHONY: four-source four-model-test

$(FOUR_STAMPS)/source.hash: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(FOUR_PATCHES); find $(ECO_COPIED) -type f | LC_ALL=C sort | xargs sha256sum; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FOUR_SOURCE)/applied: $(FOUR_STAMPS)/source.hash
	rm -rf $(FOUR_SOURCE)
	mkdir -p $(FOUR_SOURCE)
	cp -r $(ECO_COPIED) $(FOUR_SOURCE)/
	@for patch in $(FOUR_PATCHES); do \
	  test -f $$patch || { echo "four-lane: $$patch is missing"; exit 1; }; \
	  echo "four-lane: applying $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(FOUR_SOURCE) < $$patch || exit 1; \
	done
	find $(FOUR_SOURCE) -name '*.rej' -o -name '*.orig' | grep -q . && { echo "four-lane: rejects left"; exit 1; } || true
	python3 $(FOUR_SOURCE)/model/generate_cases.py --out $(FOUR_SOURCE)/tests/cases
	touch $@

four-source: $(FOUR_SOURCE)/applied

four-model-test: $(FOUR_SOURCE)/applied
	python3 -m unittest discover -s $(FOUR_SOURCE)/model -p 'test_*.py'

# ----------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------

# Every flow stage of the block, run on the derivative's netlist with
# its own settings and build folder: make four-place, four-route, ...
FOUR_VARS := DESIGN=$(FOUR_DESIGN) FLOW_OUT=$(FOUR_FLOW) PRODUCT_SETTINGS=$(FOUR_SETTINGS)

FOUR_STAGES := synth floorplan pdn place gates spares tree scan cts global-route route eco finish gds spef

.PHONY: $(addprefix four-,$(FOUR_STAGES))
$(addprefix four-,$(FOUR_STAGES)): four-%: $(FOUR_SOURCE)/applied
	$(MAKE) --no-print-directory $* $(FOUR_VARS)
