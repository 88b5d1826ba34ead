# ----------------------------------------------------------------------
# timing.mk
# Own clock arrival and path group reports
# ----------------------------------------------------------------------

REPORT_ODB  ?= $(FLOW_OUT)/6_final.odb
REPORT_SPEF ?= $(FLOW_OUT)/6_final.spef

REPORT_CORNERS := SS TT FF
STALL_CORNERS  := SS FF
OPENROAD_REPORT := openroad -exit -no_init -threads 2

report_env = env REPORT_ODB=$(REPORT_ODB) REPORT_SPEF=$(REPORT_SPEF) REPORT_CORNER=$(1) REPORT_DIR=$(2)

# Each corner is a session of its own, since several corners in one
# session mix their clock latencies. Run with make -j2 at most.
CLOCK_RUNS := $(addprefix clock-arrivals-,$(REPORT_CORNERS))
STALL_RUNS := $(addprefix stall-broadcast-,$(STALL_CORNERS))

.PHONY: check-clocks check-clocks-fault report-stall $(CLOCK_RUNS) $(STALL_RUNS)

# ----------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------

# The verdict is the last line of each corner's report. A report that
# is missing or ends otherwise fails like a miss.
define clock_verdict
	@status=0; \
	for report in $(1); do \
	  verdict=$$(tail -n 1 $$report 2>/dev/null || true); \
	  echo "$$report: $${verdict:-no verdict}"; \
	  [ "$$verdict" = "CLOCKS PASS" ] || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "CLOCKS PASS"; else echo "CLOCKS FAIL"; exit 1; fi
endef

# A miss still leaves its report, so a corner's session never stops
# the others and only the verdict fails.
$(CLOCK_RUNS): clock-arrivals-%: $(REPORT_ODB) $(REPORT_SPEF)
	@mkdir -p $(LOGS) $(REPORTS)
	@rm -f $(REPORTS)/clock_arrivals_$*.rpt
	@echo "clock_arrivals_$*: $(REPORT_ODB)"
	@$(call report_env,$*,$(REPORTS)) CLOCK_FAULT_TCL= CLOCK_LIMIT_PS=$(CLOCK_LIMIT_PS) \
	  $(OPENROAD_REPORT) checks/clock_arrivals.tcl > $(LOGS)/clock_arrivals_$*.log 2>&1 || true

check-clocks: $(CLOCK_RUNS)
	$(call clock_verdict,$(foreach corner,$(REPORT_CORNERS),$(REPORTS)/clock_arrivals_$(corner).rpt))

# Three delay cells ahead of one port register's clock pin, at SS: the
# check must fail on that register's offset and on nothing else.
CLOCK_FAULT_OUT := $(REPORTS)/clock_fault

check-clocks-fault: $(REPORT_ODB) $(REPORT_SPEF)
	@mkdir -p $(LOGS) $(CLOCK_FAULT_OUT)
	@rm -f $(CLOCK_FAULT_OUT)/clock_arrivals_SS.rpt
	@$(call report_env,SS,$(CLOCK_FAULT_OUT)) CLOCK_FAULT_TCL=checks/clock_arrivals_fault.tcl CLOCK_LIMIT_PS= \
	  $(OPENROAD_REPORT) checks/clock_arrivals.tcl > $(LOGS)/clock_arrivals_fault.log 2>&1 || true
	@report=$(CLOCK_FAULT_OUT)/clock_arrivals_SS.rpt; \
	grep '^fail:' $$report || true; \
	tail -n 1 $$report; \
	[ "$$(tail -n 1 $$report)" = "CLOCKS FAIL" ] && \
	[ "$$(grep -c '^fail:' $$report)" = 1 ] && \
	grep -q '^fail: ports: .* ps from the mean' $$report

# ----------------------------------------------------------------------
# stall_broadcast path group
# ----------------------------------------------------------------------

$(STALL_RUNS): stall-broadcast-%: $(REPORT_ODB) $(REPORT_SPEF)
	$(call run,$(call report_env,$*,$(REPORTS)) $(OPENROAD_REPORT) checks/stall_broadcast.tcl,stall_broadcast_$*)

report-stall: $(STALL_RUNS)
	@cat $(foreach corner,$(STALL_CORNERS),$(REPORTS)/stall_broadcast_$(corner).txt)

# ----------------------------------------------------------------------
# Clock driver
# ----------------------------------------------------------------------

DRIVER_RUNS := $(addprefix clock-driver-,$(REPORT_CORNERS))

.PHONY: report-clock-driver $(DRIVER_RUNS)

$(DRIVER_RUNS): clock-driver-%: $(REPORT_ODB) $(REPORT_SPEF)
	@mkdir -p $(LOGS) $(REPORTS)
	@rm -f $(REPORTS)/clock_driver_$*.rpt
	@echo "clock_driver_$*: $(REPORT_ODB)"
	@$(call report_env,$*,$(REPORTS)) $(OPENROAD_REPORT) checks/clock_driver.tcl > $(LOGS)/clock_driver_$*.log 2>&1 || true

# Every corner's report must end in its verdict. The figures of the
# corners that got there are listed in one table.
report-clock-driver: $(DRIVER_RUNS)
	@status=0; \
	for corner in $(REPORT_CORNERS); do \
	  report=$(REPORTS)/clock_driver_$$corner.rpt; \
	  verdict=$$(tail -n 1 $$report 2>/dev/null || true); \
	  echo "$$report: $${verdict:-no verdict}"; \
	  grep '^fail:' $$report 2>/dev/null || true; \
	  [ "$$verdict" = "CLOCK DRIVER DONE" ] || status=1; \
	done; \
	awk 'FNR == 1 {header = 0} /^Corner / {header = 1; if (!shown++) print; next} header && NF {print; header = 0}' \
	  $(foreach corner,$(REPORT_CORNERS),$(REPORTS)/clock_driver_$(corner).rpt) 2>/dev/null || true; \
	exit $$status
