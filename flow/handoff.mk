# mpt hand-off folder, its checks and the scan shift table

HANDOFF ?= build/handoff
MPT_RUN ?=
HANDOFF_FILES = $(VIEWS)/mpt.gds $(VIEWS)/mpt.lef $(VIEWS)/mpt.v $(VIEW_LIBS) $(SHIFT_LIBS) $(VIEW_SPEFS) \
  $(VIEWS)/mpt_func.sdc $(VIEWS)/mpt_shift.sdc \
  $(FLOW_RESULTS)/mpt_scan_chains.txt $(FLOW_RESULTS)/mpt_pin_order.csv
HANDOFF_FAULTS = $(VIEWS)/handoff_faults

.PHONY: handoff handoff-fails shift-timing
.NOTPARALLEL: handoff handoff-fails shift-timing

# Checks on the abstract and constraints, then the folder and its manifest
handoff: views
	tclsh scripts/check_lef_antenna.tcl $(VIEWS)/mpt.lef
	tclsh scripts/check_sdc.tcl $(VIEWS)/mpt_func.sdc $(VIEWS)/mpt_shift.sdc
	rm -rf $(HANDOFF)
	tclsh scripts/handoff_manifest.tcl $(HANDOFF) "$(MPT_RUN)" $(HANDOFF_FILES)

# One fault for each hand-off check, and each must be found
handoff-fails: $(VIEWS)/mpt.lef $(VIEWS)/mpt_func.sdc
	@rm -rf $(HANDOFF_FAULTS) && mkdir -p $(HANDOFF_FAULTS)/copy
	@tclsh tests/cases/handoff_faults.tcl $(VIEWS)/mpt.lef $(HANDOFF_FAULTS)/mpt.lef \
	  $(VIEWS)/mpt_func.sdc $(HANDOFF_FAULTS)/mpt_func.sdc "snap_in_tdata[5]"
	@: > $(HANDOFF_FAULTS)/mpt_scan_chains.txt
	@status=0; \
	tclsh scripts/check_lef_antenna.tcl $(HANDOFF_FAULTS)/mpt.lef > $(HANDOFF_FAULTS)/lef.log; \
	lef=$$?; \
	tclsh scripts/check_sdc.tcl $(HANDOFF_FAULTS)/mpt_func.sdc > $(HANDOFF_FAULTS)/sdc.log; \
	sdc=$$?; \
	tclsh scripts/handoff_manifest.tcl $(HANDOFF_FAULTS)/copy "" $(VIEWS)/mpt.lef \
	  $(HANDOFF_FAULTS)/mpt_scan_chains.txt > $(HANDOFF_FAULTS)/manifest.log; \
	manifest=$$?; \
	grep -h "FAIL" $(HANDOFF_FAULTS)/lef.log $(HANDOFF_FAULTS)/sdc.log $(HANDOFF_FAULTS)/manifest.log; \
	if [ $$lef -ne 0 ] && grep -qx "FAIL snap_in_tdata\[5\] INPUT has no ANTENNAGATEAREA" $(HANDOFF_FAULTS)/lef.log \
	    && [ $$(grep -c "^FAIL " $(HANDOFF_FAULTS)/lef.log) -eq 1 ]; then \
	  echo "handoff-fails: the missing antenna figure was detected"; \
	else \
	  echo "handoff-fails: the missing antenna figure went undetected"; status=1; \
	fi; \
	if [ $$sdc -ne 0 ] && grep -q "^FAIL .* names a path or file, /.*sg13g2_stdcell_slow_1p08V_125C.lib" $(HANDOFF_FAULTS)/sdc.log; then \
	  echo "handoff-fails: the path in the constraints was detected"; \
	else \
	  echo "handoff-fails: the path in the constraints went undetected"; status=1; \
	fi; \
	if [ $$manifest -ne 0 ] && grep -q "^FAIL mpt_scan_chains.txt is empty" $(HANDOFF_FAULTS)/manifest.log \
	    && [ ! -e $(HANDOFF_FAULTS)/copy/mpt_manifest.txt ]; then \
	  echo "handoff-fails: the empty hand-off file was refused"; \
	else \
	  echo "handoff-fails: the empty hand-off file was accepted"; status=1; \
	fi; \
	exit $$status

# Scan shift timing at the ports, one corner a session
SHIFT_TABLES = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/shift/shift_$(corner).txt)

$(VIEWS)/shift/shift_%.txt: $(MPT_VIEW_DB) $(VIEWS)/mpt_%.spef $(VIEWS)/mpt_shift.sdc \
  scripts/shift_timing.tcl scripts/views_figures.tcl
	mkdir -p $(VIEWS)/shift $(VIEWS)/logs
	set -o pipefail; MPT_SHIFT_CORNER=$* MPT_SHIFT_TABLE=$@ $(VIEW_SESSION) scripts/shift_timing.tcl 2>&1 \
	  | tee $(VIEWS)/logs/shift_$*.log

# The table for the integration notes
shift-timing: $(SHIFT_TABLES)
	tclsh scripts/shift_table.tcl "$(MPT_RUN)" $(SHIFT_TABLES) > $(VIEWS)/shift/shift_timing.rst
	cat $(VIEWS)/shift/shift_timing.rst
