# ----------------------------------------------------------------------
# scan.mk
# Shift simulation of the final netlist's scan chains
# ----------------------------------------------------------------------

SCAN_NETLIST ?= $(FLOW_OUT)/6_final.v
SCAN_OUT     := build/scanflush
SCAN_FAULTS  := swap enable

.PHONY: check-scan check-scan-fault

# The netlist is not a prerequisite, so the check never starts the flow.
# A missing netlist ends in SCAN FAIL.
check-scan:
	@mkdir -p $(SCAN_OUT)/check
	python3 checks/scan_flush.py $(SCAN_NETLIST) --out $(SCAN_OUT)/check | tee $(SCAN_OUT)/check.log

# Each copy of the netlist carries one deliberate fault and must fail:
# swap breaks chain 3 apart, enable holds one chain 3 flop in capture.
check-scan-fault:
	@mkdir -p $(SCAN_OUT)/fault
	@for fault in $(SCAN_FAULTS); do \
	  python3 checks/scan_flush.py $(SCAN_NETLIST) --corrupt $$fault --copy $(SCAN_OUT)/fault/$$fault.v || exit 1; \
	  python3 checks/scan_flush.py $(SCAN_OUT)/fault/$$fault.v --out $(SCAN_OUT)/fault/$$fault \
	    > $(SCAN_OUT)/fault/$$fault.log || true; \
	  cat $(SCAN_OUT)/fault/$$fault.log; \
	  grep -q '^SCAN FAIL' $(SCAN_OUT)/fault/$$fault.log || { echo "fault $$fault was not caught"; exit 1; }; \
	done
	@echo "SCAN FAULTS CAUGHT"
