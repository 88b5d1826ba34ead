# ----------------------------------------------------------------------
# views.mk
# Hand-off views of the final block and their check
# ----------------------------------------------------------------------

VIEWS_CELL     ?= $(TOP)
VIEWS_SOURCE   ?= $(FLOW_OUT)
VIEWS_OUT      ?= $(FLOW_OUT)/views
VIEWS_THREADS  ?= 2
VIEWS_CORNERS  := SS TT FF
VIEWS_MODES    := func shift
VIEWS_OPENROAD := openroad -exit -no_init -threads $(VIEWS_THREADS)

# Hand-off SDCs, one for each mode and corner
VIEWS_SDC := $(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),$(VIEWS_CELL)_$(mode)_$(corner).sdc))

VIEWS_LIBS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CELL)_$(corner).lib $(VIEWS_CELL)_$(corner)_early.lib)

VIEWS_FILES := $(VIEWS_CELL).lef $(VIEWS_LIBS) $(VIEWS_CELL).v $(VIEWS_CELL).spef $(VIEWS_CELL).gds \
  $(VIEWS_CELL).scandef $(VIEWS_SDC)

VIEWS_ENV := VIEWS_SOURCE=$(VIEWS_SOURCE) VIEWS_OUT=$(VIEWS_OUT) VIEWS_THREADS=$(VIEWS_THREADS)

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

.PHONY: views check-views check-views-fault check-views-fault-corner check-views-fault-early \
  check-views-fault-shift
views: $(VIEWS_OUT)/manifest.sha256

$(VIEWS_OUT)/$(VIEWS_CELL).lef: $(VIEWS_SOURCE)/6_final.odb flow/views.tcl flow/abstract_lef.py $(SETTINGS)
	@mkdir -p $(@D)
	$(call run,env $(VIEWS_ENV) VIEWS_CORNER=abstract $(VIEWS_OPENROAD) flow/views.tcl,views_abstract)

# The late and the early model of a corner come from one session.
define views_corner
$(VIEWS_OUT)/$(VIEWS_CELL)_$(1).lib $(VIEWS_OUT)/$(VIEWS_CELL)_$(1)_early.lib &: \
  $(VIEWS_SOURCE)/6_final.odb $(VIEWS_SOURCE)/6_final.spef flow/views.tcl flow/views.sdc $(SETTINGS)
	@mkdir -p $$(@D)
	$$(call run,env $$(VIEWS_ENV) VIEWS_CORNER=$(1) $$(VIEWS_OPENROAD) flow/views.tcl,views_$(1))
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_corner,$(corner))))

$(VIEWS_OUT)/$(VIEWS_CELL)_%.sdc: $(VIEWS_SOURCE)/6_final.odb $(VIEWS_SOURCE)/6_final.spef flow/handoff_sdc.tcl \
  $(SETTINGS) $(wildcard constraints/*.sdc)
	@mkdir -p $(@D)
	$(call run,env $(VIEWS_ENV) VIEWS_MODE=$(word 1,$(subst _, ,$*)) VIEWS_CORNER=$(word 2,$(subst _, ,$*)) \
	  HANDOFF_SDC=$@ $(VIEWS_OPENROAD) flow/handoff_sdc.tcl,handoff_sdc_$*)

# Each timing session waits for the one before it, so that with the
# abstract no more than two sessions run at once.
VIEWS_SESSIONS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CELL)_$(corner).lib \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_CELL)_$(mode)_$(corner).sdc))
views_after = $(eval $(VIEWS_OUT)/$(word 1,$(1)): | $(VIEWS_OUT)/$(word 2,$(1)))
$(foreach pair,$(join $(wordlist 2,$(words $(VIEWS_SESSIONS)),$(VIEWS_SESSIONS)),$(addprefix :,$(VIEWS_SESSIONS))),\
  $(if $(filter :%,$(pair)),,$(call views_after,$(subst :, ,$(pair)))))

$(VIEWS_OUT)/$(VIEWS_CELL).v: $(VIEWS_SOURCE)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_OUT)/$(VIEWS_CELL).spef: $(VIEWS_SOURCE)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_OUT)/$(VIEWS_CELL).gds: $(VIEWS_SOURCE)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

.PHONY: scan-description
scan-description: $(VIEWS_OUT)/$(VIEWS_CELL).scandef

$(VIEWS_OUT)/$(VIEWS_CELL).scandef: $(VIEWS_SOURCE)/6_final.odb flow/scan_description.py
	@mkdir -p $(@D)
	$(call run,$(OPENROAD_PYTHON) flow/scan_description.py $< $@,views_scandef)

$(VIEWS_OUT)/manifest.sha256: $(addprefix $(VIEWS_OUT)/,$(VIEWS_FILES))
	cd $(VIEWS_OUT) && sha256sum $(VIEWS_FILES) > manifest.sha256

# ----------------------------------------------------------------------
# View check
# ----------------------------------------------------------------------

# The check reads the set as it lies and builds nothing in it, so that a
# missing or changed view fails instead of being made again.
VIEWS_CHECK = $(VIEWS_OUT)_check

# Largest difference from flat timing (ps)
VIEWS_TOLERANCE ?= 3

# Corners and modes that the check times
VIEWS_CHECK_CORNERS ?= $(VIEWS_CORNERS)
VIEWS_CHECK_MODES   ?= $(VIEWS_MODES)

# Sign-off run whose per-path port figures the hand-off SDCs must give
SIGNOFF_TIMING ?= build/signoff/$(VIEWS_CELL)/timing

views_session = env $(VIEWS_ENV) CHECK_SIDE=$(1) CHECK_CORNER=$(2) CHECK_MODE=$(3) CHECK_DIR=$(VIEWS_CHECK) \
  SIGNOFF_TIMING=$(SIGNOFF_TIMING) \
  $(VIEWS_OPENROAD) checks/views_check.tcl > $(VIEWS_CHECK)/$(1)_$(3)_$(2).log 2>&1 \
  || { tail -n 20 $(VIEWS_CHECK)/$(1)_$(3)_$(2).log; exit 1; }

check-views:
	@for file in manifest.sha256 $(VIEWS_FILES); do \
	  test -s $(VIEWS_OUT)/$$file || { echo "check-views: missing view $$file"; exit 1; }; \
	done
	cd $(VIEWS_OUT) && sha256sum --quiet --strict -c manifest.sha256
	@rm -rf $(VIEWS_CHECK)
	@mkdir -p $(VIEWS_CHECK)
	@for corner in $(VIEWS_CHECK_CORNERS); do \
	  for side in flat view; do \
	    echo "check-views: $$side $$corner"; \
	    $(call views_session,$${side},$${corner},views); \
	  done; \
	  for mode in $(VIEWS_CHECK_MODES); do \
	    echo "check-views: handoff $$mode $$corner"; \
	    $(call views_session,handoff,$${corner},$${mode}); \
	  done; \
	done
	env $(VIEWS_ENV) CHECK_SIDE=compare CHECK_CORNER="$(VIEWS_CHECK_CORNERS)" CHECK_MODES="$(VIEWS_CHECK_MODES)" \
	  CHECK_DIR=$(VIEWS_CHECK) CHECK_TOLERANCE=$(VIEWS_TOLERANCE) $(VIEWS_OPENROAD) checks/views_check.tcl

# ----------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------

# Each fault is a copy of the set with one change and its manifest made
# again, checked at SS alone: it must fail on the timing.
VIEWS_FAULT := $(VIEWS_OUT)_fault

define views_fault_copy
	rm -rf $(VIEWS_FAULT)
	@mkdir -p $(VIEWS_FAULT)
	@for file in $(VIEWS_FILES); do ln -s $(abspath $(VIEWS_OUT))/$$file $(VIEWS_FAULT)/$$file; done
endef

define views_fault_run
	cd $(VIEWS_FAULT) && sha256sum $(VIEWS_FILES) > manifest.sha256
	$(MAKE) --no-print-directory check-views VIEWS_OUT=$(VIEWS_FAULT) VIEWS_CHECK_CORNERS=SS \
	  VIEWS_CHECK_MODES="$(1)" > $(VIEWS_FAULT)/check.log 2>&1 || true
	grep -E '(FAIL|^tolerance|^VIEWS CHECK)' $(VIEWS_FAULT)/check.log
	grep -q '^VIEWS CHECK FAIL' $(VIEWS_FAULT)/check.log
endef

check-views-fault: check-views-fault-corner check-views-fault-early check-views-fault-shift

# The SS views and the func SDC at SS are those of FF.
check-views-fault-corner:
	$(views_fault_copy)
	rm $(VIEWS_FAULT)/$(VIEWS_CELL)_SS.lib $(VIEWS_FAULT)/$(VIEWS_CELL)_SS_early.lib \
	  $(VIEWS_FAULT)/$(VIEWS_CELL)_func_SS.sdc
	cp $(VIEWS_OUT)/$(VIEWS_CELL)_FF.lib $(VIEWS_FAULT)/$(VIEWS_CELL)_SS.lib
	cp $(VIEWS_OUT)/$(VIEWS_CELL)_FF_early.lib $(VIEWS_FAULT)/$(VIEWS_CELL)_SS_early.lib
	cp $(VIEWS_OUT)/$(VIEWS_CELL)_func_FF.sdc $(VIEWS_FAULT)/$(VIEWS_CELL)_func_SS.sdc
	$(call views_fault_run,func)

# The early SS view holds the late arcs, as the model writer gives them.
check-views-fault-early:
	$(views_fault_copy)
	rm $(VIEWS_FAULT)/$(VIEWS_CELL)_SS_early.lib
	sed 's/^library ($(VIEWS_CELL)_SS)/library ($(VIEWS_CELL)_SS_early)/' $(VIEWS_OUT)/$(VIEWS_CELL)_SS.lib \
	  > $(VIEWS_FAULT)/$(VIEWS_CELL)_SS_early.lib
	$(call views_fault_run,)

# The shift SDC at SS holds scan inputs 20.7 ps later than the sign-off,
# as release 1.0's did.
check-views-fault-shift:
	$(views_fault_copy)
	rm $(VIEWS_FAULT)/$(VIEWS_CELL)_shift_SS.sdc
	awk '/^set_input_delay .* -min .*scan_in/ { $$5 = sprintf("%.3f", $$5 + 20.7) } { print }' \
	  $(VIEWS_OUT)/$(VIEWS_CELL)_shift_SS.sdc > $(VIEWS_FAULT)/$(VIEWS_CELL)_shift_SS.sdc
	! cmp -s $(VIEWS_OUT)/$(VIEWS_CELL)_shift_SS.sdc $(VIEWS_FAULT)/$(VIEWS_CELL)_shift_SS.sdc
	$(call views_fault_run,shift)

# ----------------------------------------------------------------------
# Physical view check
# ----------------------------------------------------------------------

# A top with the abstract in R0 and in MX, each in a session of its own,
# then the Liberty views and the verdict. Like the timing check it reads
# the set as it lies.
VIEWS_PHYSICAL = $(VIEWS_OUT)_physical
VIEWS_ORIENTATIONS := R0 MX

views_physical_session = env $(VIEWS_ENV) CHECK_DIR=$(VIEWS_PHYSICAL) CHECK_PART=$(1) \
  CHECK_ORIENTATIONS="$(VIEWS_ORIENTATIONS)" CHECK_FILES="manifest.sha256 $(VIEWS_FILES)" CHECK_LIBS="$(VIEWS_LIBS)" \
  $(VIEWS_OPENROAD) checks/views_physical.tcl > $(VIEWS_PHYSICAL)/$(1).log 2>&1

# A session that stops on an error prints no verdict, so the rule adds
# the failing one.
.PHONY: check-views-physical
check-views-physical:
	@rm -rf $(VIEWS_PHYSICAL)
	@mkdir -p $(VIEWS_PHYSICAL)
	@for orientation in $(VIEWS_ORIENTATIONS); do \
	  echo "check-views-physical: top with the block in $$orientation"; \
	  $(call views_physical_session,$${orientation}) || tail -n 20 $(VIEWS_PHYSICAL)/$${orientation}.log; \
	done
	@$(call views_physical_session,verdict) || true
	@sed -n '/^FAIL\|^orientation/,$$p' $(VIEWS_PHYSICAL)/verdict.log
	@tail -n 1 $(VIEWS_PHYSICAL)/verdict.log | grep -qx 'VIEWS PHYSICAL PASS' || \
	  { tail -n 1 $(VIEWS_PHYSICAL)/verdict.log | grep -qx 'VIEWS PHYSICAL FAIL' || \
	    { tail -n 20 $(VIEWS_PHYSICAL)/verdict.log; echo 'VIEWS PHYSICAL FAIL'; }; exit 1; }

# Each fault is a copy of the set with one change and its manifest made
# again, and must fail the physical check.
VIEWS_FAULT_PIN ?= clk

define views_physical_fault_run
	cd $(VIEWS_FAULT) && sha256sum $(VIEWS_FILES) > manifest.sha256
	$(MAKE) --no-print-directory check-views-physical VIEWS_OUT=$(VIEWS_FAULT) > $(VIEWS_FAULT)/physical.log 2>&1 || true
	grep -E '^(FAIL|VIEWS PHYSICAL)' $(VIEWS_FAULT)/physical.log
	grep -q '^VIEWS PHYSICAL FAIL' $(VIEWS_FAULT)/physical.log
endef

.PHONY: check-views-physical-fault check-views-physical-fault-pin check-views-physical-fault-supply \
  check-views-physical-fault-area check-views-physical-fault-keepout
check-views-physical-fault: check-views-physical-fault-pin check-views-physical-fault-supply \
  check-views-physical-fault-area check-views-physical-fault-keepout

# An obstruction on its own layer over one signal pin
check-views-physical-fault-pin:
	$(views_fault_copy)
	rm $(VIEWS_FAULT)/$(VIEWS_CELL).lef
	awk -v pin='$(VIEWS_FAULT_PIN)' '$$1 == "PIN" { inside = ($$2 == pin) } \
	  inside && $$1 == "LAYER" { layer = $$2 } inside && $$1 == "RECT" { rect = $$0; inside = 0 } \
	  { print } $$0 == "  OBS" { print "    LAYER " layer " ;"; print rect } \
	  END { if (rect == "") exit 1 }' $(VIEWS_OUT)/$(VIEWS_CELL).lef > $(VIEWS_FAULT)/$(VIEWS_CELL).lef
	$(views_physical_fault_run)

# The whole-layer M9 obstruction of release 1.0, over the supply straps
check-views-physical-fault-supply:
	$(views_fault_copy)
	rm $(VIEWS_FAULT)/$(VIEWS_CELL).lef
	awk '$$1 == "SIZE" { width = $$2; height = $$4 } { print } \
	  $$0 == "  OBS" { print "    LAYER M9 ;"; print "     RECT  0 0 " width " " height " ;" }' \
	  $(VIEWS_OUT)/$(VIEWS_CELL).lef > $(VIEWS_FAULT)/$(VIEWS_CELL).lef
	$(views_physical_fault_run)

# The SS view with the cell area that the model writer gives (um2),
# the block's unless the product sets its own
VIEWS_FAULT_AREA ?= 10335.244

check-views-physical-fault-area:
	$(views_fault_copy)
	rm $(VIEWS_FAULT)/$(VIEWS_CELL)_SS.lib
	sed 's/^\(\s*area : \).*/\1$(VIEWS_FAULT_AREA);/' $(VIEWS_OUT)/$(VIEWS_CELL)_SS.lib \
	  > $(VIEWS_FAULT)/$(VIEWS_CELL)_SS.lib
	$(views_physical_fault_run)

# The abstract written again from the same database with the pin
# keep-out boxes obstructed, as the writer gives them
check-views-physical-fault-keepout:
	$(views_fault_copy)
	rm $(VIEWS_FAULT)/$(VIEWS_CELL).lef
	env VIEWS_SOURCE=$(VIEWS_SOURCE) VIEWS_OUT=$(VIEWS_FAULT) VIEWS_THREADS=$(VIEWS_THREADS) VIEWS_CORNER=abstract \
	  ABSTRACT_FAULT=keepout $(VIEWS_OPENROAD) flow/views.tcl > $(VIEWS_FAULT)/abstract.log 2>&1 \
	  || { tail -n 20 $(VIEWS_FAULT)/abstract.log; exit 1; }
	grep -q 'keep-out boxes of .* obstructed' $(VIEWS_FAULT)/abstract.log
	! cmp -s $(VIEWS_OUT)/$(VIEWS_CELL).lef $(VIEWS_FAULT)/$(VIEWS_CELL).lef
	$(views_physical_fault_run)
