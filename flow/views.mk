# mpt hand-off views and the model comparison

VIEWS ?= build/views
VIEW_CORNERS = slow typ fast
MPT_VIEW_DB ?= $(FLOW_RESULTS)/6_final.odb
MPT_VIEW_GDS ?= $(FLOW_RESULTS)/6_final.gds

# Parasitics are extracted from the routed database. With estimate, they come
# from global routing instead, for a database that is not yet routed.
MPT_VIEW_PARASITICS ?= extract

VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/mpt_$(corner).lib)
VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/mpt_$(corner).spef)
VIEW_FLAT = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/compare/flat_$(corner).txt)
VIEW_INPUTS = scripts/views_constraints.tcl scripts/views_figures.tcl \
  constraints/mpt_func.sdc constraints/mpt_common.tcl signoff/mpt.limits.toml
SHIFT_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/mpt_shift_$(corner).lib)
SHIFT_FLAT = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/compare/flat_shift_$(corner).txt)
SHIFT_INPUTS = scripts/views_constraints.tcl scripts/views_figures.tcl \
  constraints/mpt_shift.sdc constraints/mpt_common.tcl signoff/mpt.limits.toml
VIEW_SESSION = MPT_VIEW_DB=$(MPT_VIEW_DB) MPT_VIEW_DIR=$(VIEWS) \
  MPT_VIEW_PARASITICS=$(MPT_VIEW_PARASITICS) openroad -threads 4 -exit -no_splash -no_init
COMPARE_SESSION = MPT_VIEW_DIR=$(VIEWS) sta -threads 4 -no_splash -exit scripts/model_compare.tcl

.PHONY: views model-compare model-compare-fails
.NOTPARALLEL: views model-compare model-compare-fails

views: $(VIEWS)/mpt.gds $(VIEWS)/mpt.lef $(VIEWS)/mpt.v $(VIEW_LIBS) $(VIEW_SPEFS) $(SHIFT_LIBS) \
  $(VIEWS)/mpt_func.sdc $(VIEWS)/mpt_shift.sdc

# Routed database and stream
$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds &:
	$(ORFS) finish

$(VIEWS)/mpt.gds: $(MPT_VIEW_GDS)
	mkdir -p $(VIEWS)
	cp $< $@

# Abstract and netlist
$(VIEWS)/mpt.lef $(VIEWS)/mpt.v &: $(MPT_VIEW_DB) scripts/views_layout.tcl
	mkdir -p $(VIEWS)/logs
	set -o pipefail; $(VIEW_SESSION) scripts/views_layout.tcl 2>&1 | tee $(VIEWS)/logs/layout.log

# Parasitics and functional timing model, one corner a session
$(VIEWS)/mpt_%.lib $(VIEWS)/mpt_%.spef: $(MPT_VIEW_DB) scripts/views_corner.tcl $(VIEW_INPUTS)
	mkdir -p $(VIEWS)/logs
	set -o pipefail; MPT_VIEW_CORNER=$* MPT_VIEW_MODE=func $(VIEW_SESSION) scripts/views_corner.tcl 2>&1 \
	  | tee $(VIEWS)/logs/corner_$*.log

# Scan shift timing model on the same parasitics, one corner a session
# This rule's stem is shorter than the functional rule's, so make takes it for
# mpt_shift_*.lib.
$(VIEWS)/mpt_shift_%.lib: $(MPT_VIEW_DB) $(VIEWS)/mpt_%.spef scripts/views_corner.tcl $(SHIFT_INPUTS)
	mkdir -p $(VIEWS)/logs
	set -o pipefail; MPT_VIEW_CORNER=$* MPT_VIEW_MODE=shift $(VIEW_SESSION) scripts/views_corner.tcl 2>&1 \
	  | tee $(VIEWS)/logs/corner_shift_$*.log

# Constraints of each mode, resolved on the layout
$(VIEWS)/mpt_%.sdc: constraints/mpt_%.sdc constraints/mpt_common.tcl scripts/views_mode.tcl $(VIEW_SPEFS)
	mkdir -p $(VIEWS)/logs
	set -o pipefail; MPT_VIEW_MODE=$* $(VIEW_SESSION) scripts/views_mode.tcl 2>&1 \
	  | tee $(VIEWS)/logs/mode_$*.log

# Flat figures of one corner in each mode
$(VIEWS)/compare/flat_%.txt: $(VIEWS)/mpt.v $(VIEWS)/mpt_%.spef scripts/model_compare.tcl $(VIEW_INPUTS)
	mkdir -p $(VIEWS)/logs
	set -o pipefail; MPT_COMPARE_SIDE=flat MPT_COMPARE_CORNER=$* MPT_VIEW_MODE=func MPT_COMPARE_DIR=$(VIEWS)/compare \
	  $(COMPARE_SESSION) 2>&1 | tee $(VIEWS)/logs/flat_$*.log

$(VIEWS)/compare/flat_shift_%.txt: $(VIEWS)/mpt.v $(VIEWS)/mpt_%.spef scripts/model_compare.tcl $(SHIFT_INPUTS)
	mkdir -p $(VIEWS)/logs
	set -o pipefail; MPT_COMPARE_SIDE=flat MPT_COMPARE_CORNER=$* MPT_VIEW_MODE=shift MPT_COMPARE_DIR=$(VIEWS)/compare \
	  $(COMPARE_SESSION) 2>&1 | tee $(VIEWS)/logs/flat_shift_$*.log

# Each model against the flat figures of its corner and mode
model-compare: $(VIEW_FLAT) $(VIEW_LIBS) $(SHIFT_FLAT) $(SHIFT_LIBS)
	@status=0; \
	for mode in func shift; do \
	  for corner in $(VIEW_CORNERS); do \
	    name=$$([ $$mode = func ] && echo $$corner || echo $${mode}_$$corner); \
	    MPT_COMPARE_SIDE=model MPT_COMPARE_CORNER=$$corner MPT_VIEW_MODE=$$mode \
	      MPT_COMPARE_LIB=$(VIEWS)/mpt_$$name.lib MPT_COMPARE_DIR=$(VIEWS)/compare \
	      $(COMPARE_SESSION) > $(VIEWS)/logs/model_$$name.log 2>&1 || status=1; \
	    grep -v "^FAIL" $(VIEWS)/logs/model_$$name.log; \
	    grep "^FAIL" $(VIEWS)/logs/model_$$name.log | head -20; \
	  done; \
	done; \
	echo "Worst figure of each corner and mode"; \
	for name in $(VIEW_CORNERS) $(foreach corner,$(VIEW_CORNERS),shift_$(corner)); do \
	  grep "^model-compare .* worst " $(VIEWS)/logs/model_$$name.log \
	    || { echo "FAIL model-compare: no worst figure in $(VIEWS)/logs/model_$$name.log"; status=1; }; \
	done; \
	exit $$status

# Planted faults in copies of the typical models and their flat figures
# Functional: a late clock-to-output arc, a setup table wrong only at slow
# slews, a missing slew limit, a load limit below the load and an unmodelled
# port-to-port path. Shift: a scan_in setup table too low and an early
# scan_out clock-to-output arc.
model-compare-fails: $(VIEWS)/compare/flat_typ.txt $(VIEWS)/mpt_typ.lib \
  $(VIEWS)/compare/flat_shift_typ.txt $(VIEWS)/mpt_shift_typ.lib
	@mkdir -p $(VIEWS)/fault
	@tclsh tests/cases/model_fault.tcl func $(VIEWS)/mpt_typ.lib $(VIEWS)/fault/mpt_typ.lib \
	  $(VIEWS)/compare/flat_typ.txt $(VIEWS)/fault/flat_typ.txt
	@tclsh tests/cases/model_fault.tcl shift $(VIEWS)/mpt_shift_typ.lib $(VIEWS)/fault/mpt_shift_typ.lib \
	  $(VIEWS)/compare/flat_shift_typ.txt $(VIEWS)/fault/flat_shift_typ.txt
	@MPT_COMPARE_SIDE=model MPT_COMPARE_CORNER=typ MPT_VIEW_MODE=func MPT_COMPARE_LIB=$(VIEWS)/fault/mpt_typ.lib \
	  MPT_COMPARE_DIR=$(VIEWS)/fault $(COMPARE_SESSION) > $(VIEWS)/fault/model_typ.log 2>&1; \
	status=$$?; \
	MPT_COMPARE_SIDE=model MPT_COMPARE_CORNER=typ MPT_VIEW_MODE=shift MPT_COMPARE_LIB=$(VIEWS)/fault/mpt_shift_typ.lib \
	  MPT_COMPARE_DIR=$(VIEWS)/fault $(COMPARE_SESSION) > $(VIEWS)/fault/model_shift_typ.log 2>&1; \
	shift_status=$$?; \
	log=$(VIEWS)/fault/model_typ.log; \
	shift_log=$(VIEWS)/fault/model_shift_typ.log; \
	grep "^FAIL\|^model-compare" $$log $$shift_log; \
	found=0; \
	grep -q "^FAIL expected max snap_out_tdata\[5\] clk rise" $$log && found=$$((found + 1)); \
	grep -q "^FAIL slow_heavy setup snap_in_tdata\[7\] clk rise" $$log \
	  && ! grep -q "^FAIL \(expected\|sharp_light\) setup snap_in_tdata\[7\]" $$log && found=$$((found + 1)); \
	grep -q "^FAIL limit apb_psel: no max_transition" $$log && found=$$((found + 1)); \
	grep -q "^FAIL limit at the expected condition: .*apb_pready.*VIOLATED" $$log && found=$$((found + 1)); \
	grep -q "^FAIL expected path_max snap_in_tvalid snap_out_tvalid .*unmodelled" $$log && found=$$((found + 1)); \
	grep -q "^FAIL expected setup scan_in\[3\] clk rise" $$shift_log && found=$$((found + 1)); \
	grep -q "^FAIL expected max scan_out\[6\] clk rise" $$shift_log && found=$$((found + 1)); \
	if [ $$status -ne 0 ] && [ $$shift_status -ne 0 ] && [ $$found -eq 7 ]; then \
	  echo "model-compare-fails: all 7 planted faults were detected"; \
	else \
	  echo "model-compare-fails: $$found of 7 planted faults were detected"; exit 1; \
	fi
