# ----------------------------------------------------------------------
# scan.mk
# Scan chain description and shift simulation of the final netlist
# ----------------------------------------------------------------------

SCAN_NETLIST     ?= $(FLOW_OUT)/6_final.v
SCAN_DESCRIPTION ?= $(VIEWS_OUT)/$(VIEWS_CELL).scandef
SCAN_OUT         ?= build/scanflush
SCAN_FAULTS      := swap enable

.PHONY: check-scan check-scan-fault

# ----------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------

# The netlist is not a prerequisite, so the check never starts the flow.
# A missing netlist or description ends in SCAN FAIL.
check-scan:
	@mkdir -p $(SCAN_OUT)/check
	python3 checks/scan_flush.py $(SCAN_NETLIST) $(if $(SCAN_DESCRIPTION),--description $(SCAN_DESCRIPTION)) \
	  --out $(SCAN_OUT)/check | tee $(SCAN_OUT)/check.log

# Each copy of the netlist carries one deliberate fault and must fail:
# swap breaks chain 3 apart, enable holds one chain 3 flop in capture.
# The copy of the description exchanges two chain 3 flops and must fail
# against the good netlist.
check-scan-fault:
	@mkdir -p $(SCAN_OUT)/fault
	@for fault in $(SCAN_FAULTS); do \
	  python3 checks/scan_flush.py $(SCAN_NETLIST) --corrupt $$fault --copy $(SCAN_OUT)/fault/$$fault.v || exit 1; \
	  python3 checks/scan_flush.py $(SCAN_OUT)/fault/$$fault.v --out $(SCAN_OUT)/fault/$$fault \
	    > $(SCAN_OUT)/fault/$$fault.log || true; \
	  cat $(SCAN_OUT)/fault/$$fault.log; \
	  grep -q '^SCAN FAIL' $(SCAN_OUT)/fault/$$fault.log || { echo "fault $$fault was not caught"; exit 1; }; \
	done
	python3 checks/scan_flush.py $(SCAN_NETLIST) --description $(SCAN_DESCRIPTION) --corrupt order \
	  --copy $(SCAN_OUT)/fault/order.scandef
	@python3 checks/scan_flush.py $(SCAN_NETLIST) --description $(SCAN_OUT)/fault/order.scandef \
	  --out $(SCAN_OUT)/fault/order > $(SCAN_OUT)/fault/order.log || true; \
	cat $(SCAN_OUT)/fault/order.log; \
	grep -q '^description chain 3 .*first difference at flop 101 ' $(SCAN_OUT)/fault/order.log \
	  && grep -q '^SCAN FAIL' $(SCAN_OUT)/fault/order.log || { echo "fault order was not caught"; exit 1; }
	@echo "SCAN FAULTS CAUGHT"
