# ----------------------------------------------------------------------
# four_lane_checks.mk
# Views and own checks of the four-lane derivative
# ----------------------------------------------------------------------

# The block's own checks and views targets, pointed at the derivative's
# layout, source, settings and sign-off run. The model writer's own cell
# area is not kept in the views, so the area fault plants the cells and
# macros of the derivative's first synthesis (um2).
FOUR_CHECK_VARS := DESIGN=$(FOUR_DESIGN) PRODUCT_SETTINGS=$(FOUR_SETTINGS) \
  REPORTS=$(FOUR_FLOW)/reports LOGS=$(FOUR_FLOW)/logs \
  REPORT_ODB=$(FOUR_FLOW)/6_final.odb REPORT_SPEF=$(FOUR_FLOW)/6_final.spef \
  VIEWS_SOURCE=$(FOUR_FLOW) VIEWS_OUT=$(FOUR_FLOW)/views SIGNOFF_TIMING=build/signoff/cumbia_pre_4lane/timing \
  SCAN_NETLIST=$(FOUR_FLOW)/6_final.v SCAN_OUT=$(FOUR_OUT)/scanflush \
  XCHECK_OUT=$(FOUR_OUT)/xcheck XCHECK_DEFINES=CUMBIA_PRE_4LANE \
  SPARES_ODB=$(FOUR_FLOW)/6_final.odb \
  FLOORPLAN_CHECK_ODB=$(FOUR_FLOW)/4_place.odb FLOORPLAN_CHECK_START=$(FOUR_FLOW)/2_floorplan.odb \
  FLOORPLAN_CHECK_FLAGS= VIEWS_FAULT_AREA=16416.300

.PHONY: four-views four-own-checks four-handoff four-own-faults four-check-floorplan-placed

four-views: four-gds four-spef
	$(MAKE) --no-print-directory views $(FOUR_CHECK_VARS)

four-own-checks: $(FOUR_SOURCE)/applied
	$(MAKE) --no-print-directory own-checks $(FOUR_CHECK_VARS)

four-handoff:
	$(MAKE) --no-print-directory check-views check-views-physical $(FOUR_CHECK_VARS)

# The floorplan and gate faults damage copies of the derivative's own
# placement. They are run without make's rule for the placed database,
# so that a fault run never starts the flow.
four-own-faults: $(FOUR_SOURCE)/applied
	env FLOW_OUT=$(FOUR_FLOW) PRODUCT_SETTINGS=$(FOUR_SETTINGS) python3 checks/faults.py $(FOUR_FLOW)/4_place.odb
	$(MAKE) --no-print-directory check-reset-x-fault check-scan-fault check-spares-fault check-clocks-fault \
	  check-views-fault check-views-physical-fault $(FOUR_CHECK_VARS)

# Gate on the derivative's placement, sized against its floorplan
four-check-floorplan-placed:
	$(MAKE) --no-print-directory check-floorplan $(FOUR_CHECK_VARS)

# Input pins, by unit, on the nets of the derivative's configuration
# registers in its synthesized netlist (specification, section 17.4)
.PHONY: four-unit-loads
four-unit-loads: $(FOUR_SOURCE)/applied
	$(MAKE) --no-print-directory report-unit-loads $(FOUR_VARS)

# Layout picture of the derivative's final database, by unit
.PHONY: four-picture
four-picture: $(FOUR_SOURCE)/applied
	$(MAKE) --no-print-directory picture PICTURE_ODB=$(FOUR_FLOW)/6_final.odb PICTURE_PNG=doc/layout_4lane.png \
	  $(FOUR_VARS)
