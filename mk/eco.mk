# ----------------------------------------------------------------------
# eco.mk
# Release 1.2 metal-only ECO on the frozen design
# ----------------------------------------------------------------------

ECO_OUT     := build/eco
ECO_SOURCE  := eco/source
ECO_STAMPS  := $(ECO_OUT)/stamps
ECO_DESIGN  := eco/design.json
ECO_CONFIG  := signoff/cumbia_pre_eco.toml
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch eco/documents.patch

# Frozen files that the patches change or that the patched bench reads
ECO_COPIED := rtl model tb tests doc

.PHONY: eco-source eco-bench eco-model-test

# ----------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------

# The copy is made again when a patch or a copied file changes, and its
# cases come from the patched model. It lies inside the checkout, as the
# derivative's does, so that synthesis reads the same paths everywhere.
# $(call source_hash,PATCHES) and $(call patched_copy,FOLDER,PATCHES,NAME)
define source_hash
	@mkdir -p $(@D)
	@{ sha256sum $(1); find $(ECO_COPIED) -type f | LC_ALL=C sort | xargs sha256sum; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

define patched_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp -r $(ECO_COPIED) $(1)/
	@for patch in $(2); do \
	  test -f $$patch || { echo "$(3): $$patch is missing"; exit 1; }; \
	  echo "$(3): applying $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(1) < $$patch || exit 1; \
	done
	find $(1) -name '*.rej' -o -name '*.orig' | grep -q . && { echo "$(3): rejects left"; exit 1; } || true
	python3 $(1)/model/generate_cases.py --out $(1)/tests/cases
	touch $@
endef

$(ECO_STAMPS)/source.hash: FORCE
	$(call source_hash,$(wildcard $(ECO_PATCHES)))

$(ECO_SOURCE)/applied: $(ECO_STAMPS)/source.hash
	$(call patched_copy,$(ECO_SOURCE),$(ECO_PATCHES),eco)

eco-source: $(ECO_SOURCE)/applied

eco-model-test: $(ECO_SOURCE)/applied
	python3 -m unittest discover -s $(ECO_SOURCE)/model -p 'test_*.py'

# Local bench on the patched RTL, as the bench target builds it
ECO_BENCH_OUT := $(ECO_OUT)/bench
ECO_RTL_FILES  = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

$(ECO_BENCH_OUT)/obj/sim: $(ECO_SOURCE)/applied $(BENCH_OUT)/fakeram_256x64.v
	@mkdir -p $(@D)
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal --top-module cumbia_pre_tb \
	  -Mdir $(ECO_BENCH_OUT)/obj -o sim $(ECO_RTL_FILES) $(ECO_SOURCE)/tb/models/icg_cell_model.v \
	  $(BENCH_OUT)/fakeram_256x64.v $(ECO_SOURCE)/tb/cumbia_pre_tb.sv \
	  > $(ECO_BENCH_OUT)/build.log 2>&1 || { tail -n 40 $(ECO_BENCH_OUT)/build.log; exit 1; }

eco-bench: $(ECO_BENCH_OUT)/obj/sim
	python3 $(ECO_SOURCE)/tb/run_local.py $(ECO_BENCH_OUT)/obj/sim $(ECO_DESIGN)

# A planted fault is one more patch on the patched copy. The marker goes,
# so that the next make of the copy starts clean.
ECO_FAULT ?=

.PHONY: eco-fault
eco-fault: $(ECO_SOURCE)/applied
	@test -f "$(ECO_FAULT)" || { echo "eco-fault: no fault patch '$(ECO_FAULT)'"; exit 1; }
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_FAULT)
	rm -f $(ECO_SOURCE)/applied

# ----------------------------------------------------------------------
# Base layout
# ----------------------------------------------------------------------

# Release 1.1's final database (route-07), which signoff-09 signed off.
# The stage refuses any other content.
ECO_BASE_ARCHIVE := eco/base/cumbia_pre_route07.odb.xz
ECO_BASE_SHA256  := 3679b7fa1f6cd607ee33b4e4a7feae3ecadb73b70e63866590c6a8ab95fc5bf9
ECO_BASE         := $(ECO_OUT)/base/6_final.odb

INPUTS_eco_base   := $(ECO_BASE_ARCHIVE)
INPUTS_eco_layout := $(ECO_BASE_ARCHIVE) eco/spare_eco.tcl eco/status_clear.eco eco/patch_wire.py flow/settings.tcl \
  flow/backend_settings.tcl
INPUTS_eco_spef   := $(ECO_OUT)/flow/6_final.odb flow/extract.tcl flow/settings.tcl

$(ECO_STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO_STAMPS)/eco_spef.hash: $(ECO_OUT)/flow/6_final.odb

$(ECO_BASE): $(ECO_STAMPS)/eco_base.hash
	@mkdir -p $(@D)
	xz -dc $(ECO_BASE_ARCHIVE) > $@.new
	echo "$(ECO_BASE_SHA256)  $@.new" | sha256sum --quiet -c || { echo "eco: the base is not route-07's database"; exit 1; }
	mv $@.new $@

# ----------------------------------------------------------------------
# Patched netlist
# ----------------------------------------------------------------------

.PHONY: eco-synth
eco-synth: $(ECO_SOURCE)/applied
	$(MAKE) --no-print-directory synth DESIGN=$(ECO_DESIGN) FLOW_OUT=$(ECO_OUT)/synth

# ----------------------------------------------------------------------
# Spare-cell patch and its views
# ----------------------------------------------------------------------

ECO_FLOW := $(ECO_OUT)/flow

$(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final.def $(ECO_FLOW)/6_final.v: LOGS = $(ECO_FLOW)/logs
$(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final.def $(ECO_FLOW)/6_final.v: REPORTS = $(ECO_FLOW)/reports
$(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final.def $(ECO_FLOW)/6_final.v &: $(ECO_STAMPS)/eco_layout.hash $(ECO_BASE)
	$(call run,env ECO_FLOW=$(ECO_FLOW) ECO_BASE=$(ECO_BASE) ECO_PATCH=eco/status_clear.eco \
	  $(OPENROAD) eco/spare_eco.tcl,eco_layout)
	$(call run,$(OPENROAD_PYTHON) eco/patch_wire.py $(ECO_BASE) $(ECO_FLOW)/6_final.odb \
	  $(ECO_FLOW)/reports/eco_patch.txt $(ECO_FLOW)/reports/eco_wire.txt,eco_wire)

$(ECO_FLOW)/6_final.spef: LOGS = $(ECO_FLOW)/logs
$(ECO_FLOW)/6_final.spef: REPORTS = $(ECO_FLOW)/reports
$(ECO_FLOW)/6_final.spef: $(ECO_STAMPS)/eco_spef.hash $(ECO_FLOW)/6_final.odb
	$(call run,env FLOW_OUT=$(ECO_FLOW) EXTRACT_ODB=$(ECO_FLOW)/6_final.odb EXTRACT_SPEF=$@ \
	  $(OPENROAD) flow/extract.tcl,eco_extract)

$(ECO_FLOW)/klayout.lyt $(ECO_FLOW)/klayout.lyt $(ECO_FLOW)/6_final.gds: REPORTS = $(ECO_FLOW)/reports
$(ECO_FLOW)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(call layer_map,$(ECO_FLOW),eco_layer_map)

$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final.def $(ECO_FLOW)/klayout.lyt
	$(call stream_gds,$(ECO_FLOW),eco_gds)

.PHONY: eco-layout
eco-layout: $(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final.v $(ECO_FLOW)/6_final.gds $(ECO_FLOW)/6_final.spef

# ----------------------------------------------------------------------
# Sign-off, views and own checks of release 1.2
# ----------------------------------------------------------------------

# The own checks and views targets of the frozen design, pointed at the
# ECO's layout, its views and its sign-off run
ECO_CHECK_VARS := REPORTS=$(ECO_FLOW)/reports LOGS=$(ECO_FLOW)/logs DESIGN=$(ECO_DESIGN) \
  REPORT_ODB=$(ECO_FLOW)/6_final.odb REPORT_SPEF=$(ECO_FLOW)/6_final.spef \
  VIEWS_SOURCE=$(ECO_FLOW) VIEWS_OUT=$(ECO_FLOW)/views SIGNOFF_TIMING=build/signoff/cumbia_pre_eco/timing \
  SCAN_NETLIST=$(ECO_FLOW)/6_final.v SCAN_OUT=$(ECO_OUT)/scanflush XCHECK_OUT=$(ECO_OUT)/xcheck \
  SPARES_ODB=$(ECO_FLOW)/6_final.odb FLOORPLAN_CHECK_ODB=$(ECO_FLOW)/6_final.odb FLOORPLAN_CHECK_START= \
  FLOORPLAN_CHECK_FLAGS=--routed

.PHONY: eco-signoff eco-views eco-own-checks eco-handoff eco-own-faults eco-ci
eco-signoff: eco-synth eco-layout
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)
	$(MAKE) -j1 eco-views
	$(MAKE) -j1 eco-own-checks eco-handoff

eco-views: eco-layout
	$(MAKE) --no-print-directory views $(ECO_CHECK_VARS)

eco-own-checks:
	$(MAKE) --no-print-directory own-checks $(ECO_CHECK_VARS)

eco-handoff:
	$(MAKE) --no-print-directory check-views check-views-physical $(ECO_CHECK_VARS)
	$(MAKE) --no-print-directory eco-compare

# The floorplan and gate faults damage the placed database, so they run
# on the frozen design's placement, the others on the ECO's layout.
eco-own-faults:
	$(MAKE) --no-print-directory check-faults
	$(MAKE) --no-print-directory check-reset-x-fault check-scan-fault check-spares-fault check-clocks-fault \
	  check-views-fault check-views-physical-fault $(ECO_CHECK_VARS)
	$(MAKE) --no-print-directory eco-compare-fault

# CI keeps the patches applying to the frozen design.
eco-ci: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco_ci

# ----------------------------------------------------------------------
# What changes for the top
# ----------------------------------------------------------------------

# The base's abstract, by the same writer, against the ECO's: outline,
# pins and supply pins must be equal.
ECO_BASE_VIEWS := $(ECO_OUT)/base_views

.PHONY: eco-compare eco-compare-fault
eco-compare: $(ECO_BASE)
	$(MAKE) --no-print-directory $(ECO_BASE_VIEWS)/cumbia_pre.lef VIEWS_SOURCE=$(ECO_OUT)/base \
	  VIEWS_OUT=$(ECO_BASE_VIEWS) LOGS=$(ECO_FLOW)/logs REPORTS=$(ECO_FLOW)/reports
	python3 checks/abstract_compare.py $(ECO_BASE_VIEWS)/cumbia_pre.lef $(ECO_FLOW)/views/cumbia_pre.lef \
	  | tee $(ECO_FLOW)/reports/abstract_compare.txt

# One pin shape of the ECO's abstract moved by a track: it must fail.
eco-compare-fault:
	! python3 checks/abstract_compare.py $(ECO_BASE_VIEWS)/cumbia_pre.lef $(ECO_FLOW)/views/cumbia_pre.lef \
	  --shift-pin clk

# Layout picture of the release, with the used spares and rerouted nets
.PHONY: eco-picture
eco-picture: $(ECO_FLOW)/6_final.odb $(ECO_BASE)
	$(MAKE) --no-print-directory picture PICTURE_ODB=$(ECO_FLOW)/6_final.odb PICTURE_BASE=$(ECO_BASE) \
	  LOGS=$(ECO_FLOW)/logs REPORTS=$(ECO_FLOW)/reports
