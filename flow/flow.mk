# mpt physical flow targets

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/mpt/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=12

# Flow stages
.PHONY: synth floorplan place cts grt route final
synth floorplan place cts grt route:
	$(ORFS) $@

final:
	$(ORFS) finish

# Floorplan and scan targets
.PHONY: check-floorplan check-floorplan-fails
check-floorplan: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

check-floorplan-fails: place
	@$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_case \
	  MPT_CHECK_CASE=tests/cases/floorplan_faults.tcl > $(FLOW_WORK)/check_floorplan_case.log 2>&1; \
	status=$$?; \
	grep "^FAIL" $(FLOW_WORK)/check_floorplan_case.log; \
	if [ $$status -ne 0 ] \
	    && grep -q "^FAIL macros/" $(FLOW_WORK)/check_floorplan_case.log \
	    && grep -q "^FAIL pins/snap_in_tdata\[5\]" $(FLOW_WORK)/check_floorplan_case.log \
	    && grep -q "^FAIL settings/MAX_ROUTING_LAYER" $(FLOW_WORK)/check_floorplan_case.log; then \
	  echo "check-floorplan-fails: every planted fault was detected"; \
	else \
	  echo "check-floorplan-fails: a planted fault went undetected"; exit 1; \
	fi
