# ----------------------------------------------------------------------
# views.mk
# Hand-off views of the final block and their check
# ----------------------------------------------------------------------

VIEWS_SOURCE   ?= $(FLOW_OUT)
VIEWS_OUT      ?= $(FLOW_OUT)/views
VIEWS_THREADS  ?= 2
VIEWS_CORNERS  := SS TT FF
VIEWS_OPENROAD := openroad -exit -no_init -threads $(VIEWS_THREADS)

# Sign-off's own SDCs for func and shift, with the files that they source
VIEWS_SDC := constraints/func.sdc constraints/shift.sdc \
  $(addprefix constraints/,$(sort $(shell sed -n 's|^source \$$constraints_dir/||p' constraints/func.sdc constraints/shift.sdc)))

VIEWS_FILES := cumbia_pre.lef $(foreach corner,$(VIEWS_CORNERS),cumbia_pre_$(corner).lib) \
  cumbia_pre.v cumbia_pre.spef cumbia_pre.gds $(VIEWS_SDC)

VIEWS_ENV := VIEWS_SOURCE=$(VIEWS_SOURCE) VIEWS_OUT=$(VIEWS_OUT) VIEWS_THREADS=$(VIEWS_THREADS)

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

.PHONY: views check-views check-views-fault
views: $(VIEWS_OUT)/manifest.sha256

$(VIEWS_OUT)/cumbia_pre.lef: $(VIEWS_SOURCE)/6_final.odb flow/views.tcl flow/settings.tcl
	@mkdir -p $(@D)
	$(call run,env $(VIEWS_ENV) VIEWS_CORNER=abstract $(VIEWS_OPENROAD) flow/views.tcl,views_abstract)

$(VIEWS_OUT)/cumbia_pre_%.lib: $(VIEWS_SOURCE)/6_final.odb $(VIEWS_SOURCE)/6_final.spef flow/views.tcl flow/views.sdc flow/settings.tcl
	@mkdir -p $(@D)
	$(call run,env $(VIEWS_ENV) VIEWS_CORNER=$* $(VIEWS_OPENROAD) flow/views.tcl,views_$*)

# One corner after the other, so that with the abstract no more than
# two sessions run at once
$(VIEWS_OUT)/cumbia_pre_TT.lib: | $(VIEWS_OUT)/cumbia_pre_SS.lib
$(VIEWS_OUT)/cumbia_pre_FF.lib: | $(VIEWS_OUT)/cumbia_pre_TT.lib

$(VIEWS_OUT)/cumbia_pre.v: $(VIEWS_SOURCE)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_OUT)/cumbia_pre.spef: $(VIEWS_SOURCE)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_OUT)/cumbia_pre.gds: $(VIEWS_SOURCE)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_OUT)/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_OUT)/manifest.sha256: $(addprefix $(VIEWS_OUT)/,$(VIEWS_FILES))
	cd $(VIEWS_OUT) && sha256sum $(VIEWS_FILES) > manifest.sha256

# ----------------------------------------------------------------------
# View check
# ----------------------------------------------------------------------

# The check reads the set as it lies and builds nothing in it, so that a
# missing or changed view fails instead of being made again.
VIEWS_CHECK      = $(VIEWS_OUT)_check

# Largest difference from flat timing (ps)
VIEWS_TOLERANCE ?= 3

check-views:
	@for file in manifest.sha256 $(VIEWS_FILES); do \
	  test -s $(VIEWS_OUT)/$$file || { echo "check-views: missing view $$file"; exit 1; }; \
	done
	cd $(VIEWS_OUT) && sha256sum --quiet --strict -c manifest.sha256
	@mkdir -p $(VIEWS_CHECK)
	@for corner in $(VIEWS_CORNERS); do \
	  for side in flat view; do \
	    echo "check-views: $$side $$corner"; \
	    env $(VIEWS_ENV) CHECK_SIDE=$$side CHECK_CORNER=$$corner CHECK_DIR=$(VIEWS_CHECK) \
	      $(VIEWS_OPENROAD) checks/views_check.tcl > $(VIEWS_CHECK)/$${side}_$$corner.log 2>&1 \
	      || { tail -n 20 $(VIEWS_CHECK)/$${side}_$$corner.log; exit 1; }; \
	  done; \
	done
	env $(VIEWS_ENV) CHECK_SIDE=compare CHECK_CORNER="$(VIEWS_CORNERS)" CHECK_DIR=$(VIEWS_CHECK) \
	  CHECK_TOLERANCE=$(VIEWS_TOLERANCE) $(VIEWS_OPENROAD) checks/views_check.tcl

# The same check on a copy of the set whose SS Liberty is the FF one,
# with its manifest made again: it must fail on the timing alone.
VIEWS_FAULT := $(VIEWS_OUT)_fault

check-views-fault:
	rm -rf $(VIEWS_FAULT)
	@mkdir -p $(VIEWS_FAULT)/constraints
	@for file in $(VIEWS_FILES); do ln -s $(abspath $(VIEWS_OUT))/$$file $(VIEWS_FAULT)/$$file; done
	rm $(VIEWS_FAULT)/cumbia_pre_SS.lib
	cp $(VIEWS_OUT)/cumbia_pre_FF.lib $(VIEWS_FAULT)/cumbia_pre_SS.lib
	cd $(VIEWS_FAULT) && sha256sum $(VIEWS_FILES) > manifest.sha256
	$(MAKE) --no-print-directory check-views VIEWS_OUT=$(VIEWS_FAULT) > $(VIEWS_FAULT)/check.log 2>&1 || true
	grep -E '^(SS .*FAIL|tolerance|VIEWS CHECK)' $(VIEWS_FAULT)/check.log
	grep -q '^VIEWS CHECK FAIL' $(VIEWS_FAULT)/check.log
