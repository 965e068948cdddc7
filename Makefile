# lammergeier-MPT block build

SHELL := /bin/bash
CONFIG = signoff/mpt.toml

.PHONY: all ci test bench mutants early signoff clean picture
all: signoff

# Physical flow stages (synth, floorplan, place, cts, grt, route, final)
include flow/flow.mk

# Hand-off views, built from the layout after the third ECO round
ECO_FIRST = $(FLOW_WORK)/results/ihp-sg13g2/mpt/eco
ECO_SECOND = $(FLOW_WORK)/results/ihp-sg13g2/mpt/eco2
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/mpt/eco3
MPT_VIEW_DB = $(ECO_RESULTS)/6_final.odb
MPT_VIEW_GDS = $(FILL_RESULTS)/6_final.gds
include flow/fill.mk
include flow/views.mk
include flow/handoff.mk

# Testbench on the RTL
bench:
	signoff run $(CONFIG) -j 4 --only lock,design,bench --out build/signoff-bench

# Testbench, coverage and mutants
mutants:
	signoff run $(CONFIG) -j 4 --only lock,design,bench,coverage,mutants --out build/signoff-mutants

# Constraints and taps on the placed database
early: place
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb

# Continuous integration: bench and mutants, flow through global placement,
# floorplan and scan targets, early sign-off, four-state reset simulation
ci test: mutants fourstate fourstate-fails check-floorplan check-floorplan-fails early reset-assertion-synth

# Full sign-off from a clean checkout, with the project's own checks
# Every own check runs even when another fails, beside the sign-off run, so
# that one build lists every miss. Their log is printed after the sign-off
# run ends. The target fails when the sign-off run or an own check fails.
OWN_CHECKS = fourstate insertion scan-shift scan-shift-fails views model-compare model-compare-fails \
  input-pins input-pins-fails topmetal2 topmetal2-fails handoff handoff-fails bank-collision-fails \
  weight-valid-fails reset-assertion reset-assertion-fails
.PHONY: own-checks
own-checks: $(OWN_CHECKS)

# SIGNOFF_ARGS=--record renews runs/signoff.csv from this build.
SIGNOFF_ARGS ?=
signoff: eco fill
	@$(MAKE) --no-print-directory -k own-checks > build/own-checks.log 2>&1 & checks=$$!; \
	signoff run $(CONFIG) $(SIGNOFF_ARGS) -D base=$(FLOW_RESULTS) -D results=$(ECO_RESULTS) -D fill=$(FILL_RESULTS); \
	signoff_status=$$?; \
	wait $$checks; checks_status=$$?; \
	echo "own checks, from build/own-checks.log:"; cat build/own-checks.log; \
	echo "sign-off run exit status $$signoff_status, own checks exit status $$checks_status"; \
	test $$signoff_status -eq 0 && test $$checks_status -eq 0

# ECO on the routed layout, in three rounds with sign-off's extracted parasitics
# Each round reroutes the layout, so each later round repairs what the wires
# of the round before it moved.
.PHONY: eco
eco: $(ECO_RESULTS)/6_final.gds

$(ECO_FIRST)/6_final.odb $(ECO_FIRST)/6_final.gds &: $(FLOW_RESULTS)/6_final.odb flow/eco.tcl
	signoff run $(CONFIG) --only parasitics -D results=$(FLOW_RESULTS) --out build/signoff-eco-input \
	  || test -s build/signoff-eco-input/parasitics/slow_1p08V_125C.spef
	$(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=eco MPT_ECO_ROUND=1 \
	  MPT_ECO_PARASITICS=build/signoff-eco-input/parasitics MPT_ECO_RESULTS=$(ECO_FIRST)
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds
	cp $(ECO_FIRST)/6_1_fill.sdc $(ECO_FIRST)/6_final.sdc

$(ECO_SECOND)/6_final.odb $(ECO_SECOND)/6_final.gds &: $(ECO_FIRST)/6_final.odb flow/eco.tcl
	signoff run $(CONFIG) --only parasitics -D base=$(FLOW_RESULTS) -D results=$(ECO_FIRST) --out build/signoff-eco2-input \
	  || test -s build/signoff-eco2-input/parasitics/slow_1p08V_125C.spef
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=eco2 MPT_ECO_ROUND=2 \
	  MPT_ECO_PARASITICS=build/signoff-eco2-input/parasitics MPT_ECO_RESULTS=$(ECO_SECOND)
	$(ORFS) FLOW_VARIANT=eco2 do-6_report do-gds
	cp $(ECO_SECOND)/6_1_fill.sdc $(ECO_SECOND)/6_final.sdc

$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds &: $(ECO_SECOND)/6_final.odb flow/eco.tcl
	signoff run $(CONFIG) --only parasitics -D base=$(FLOW_RESULTS) -D results=$(ECO_SECOND) --out build/signoff-eco3-input \
	  || test -s build/signoff-eco3-input/parasitics/slow_1p08V_125C.spef
	$(ORFS) FLOW_VARIANT=eco2 run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=eco3 MPT_ECO_ROUND=3 \
	  MPT_ECO_PARASITICS=build/signoff-eco3-input/parasitics MPT_ECO_RESULTS=$(ECO_RESULTS)
	$(ORFS) FLOW_VARIANT=eco3 do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

clean:
	rm -rf build/flow build/signoff build/signoff-*

# Layout picture for the README, from the layout after the ECO
PICTURE_DB ?= $(ECO_RESULTS)/6_final.odb
picture:
	MPT_DATABASE=$(PICTURE_DB) MPT_DUMP=build/layout_dump.txt \
	  openroad -threads 1 -exit -no_splash -no_init scripts/dump_placement.tcl
	$(PYTHON_EXE) scripts/layout_picture.py build/layout_dump.txt doc/layout.png 420

# West and east input pin capacitance in the three models, and a model copy
# with one pin over the limit that must fail
# The facing instance's outputs are signed off to drive 10 fF, and each pin
# may take at most 3.5 fF of it, which leaves the rest for the channel wire.
INPUT_PINS = tclsh scripts/check_input_pins.tcl $(FLOW_RESULTS)/mpt_pin_order.csv \
  $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl 3.5 10
.PHONY: input-pins input-pins-fails
input-pins: $(VIEW_LIBS) $(SHIFT_LIBS)
	$(INPUT_PINS) $(VIEW_LIBS) $(SHIFT_LIBS)

input-pins-fails: $(VIEWS)/mpt_typ.lib
	@mkdir -p $(VIEWS)/input_pin_fault
	@tclsh tests/cases/input_pin_fault.tcl $(VIEWS)/mpt_typ.lib $(VIEWS)/input_pin_fault/mpt_typ.lib "snap_in_tdata[5]"
	@$(INPUT_PINS) $(VIEWS)/input_pin_fault/mpt_typ.lib > $(VIEWS)/input_pin_fault/check.log 2>&1; \
	status=$$?; \
	cat $(VIEWS)/input_pin_fault/check.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL .*: west pin snap_in_tdata\[5\] carries 3.60 fF" $(VIEWS)/input_pin_fault/check.log; then \
	  echo "input-pins-fails: the pin over 3.5 fF was detected"; \
	else \
	  echo "input-pins-fails: the pin over 3.5 fF went undetected"; exit 1; \
	fi

# TopMetal2 left empty in the filled stream, and a stream with one TopMetal2
# box that must fail
# This stands in for the kit's global TopMetal2 density rule, which the
# sign-off DRC judges over the block's outline alone.
.PHONY: topmetal2 topmetal2-fails
topmetal2: $(FILL_RESULTS)/6_final.gds
	$(PYTHON_EXE) scripts/check_topmetal2.py $< mpt

topmetal2-fails:
	@mkdir -p build/topmetal2_fault
	@$(PYTHON_EXE) tests/cases/topmetal2_shape.py build/topmetal2_fault/mpt.gds
	@if $(PYTHON_EXE) scripts/check_topmetal2.py build/topmetal2_fault/mpt.gds mpt; then \
	  echo "topmetal2-fails: the TopMetal2 box went undetected"; exit 1; \
	else \
	  echo "topmetal2-fails: the TopMetal2 box was detected"; \
	fi

# The bank model's same-row check, on a crossbar that grants a colliding read
.PHONY: bank-collision-fails
bank-collision-fails:
	tests/cases/bank_collision.sh

# The stepped commits of the sharing run, on a weight store that raises
# weight_data_valid outside a fetch
.PHONY: weight-valid-fails
weight-valid-fails:
	tests/cases/weight_valid_fault.sh

# Four-state reset simulation, and its case without a reset that must fail
.PHONY: fourstate fourstate-fails
fourstate:
	scripts/fourstate.sh

fourstate-fails:
	@if scripts/fourstate.sh +skip_reset; then \
	  echo "fourstate-fails: unknown outputs without a reset were not detected"; exit 1; \
	else \
	  echo "fourstate-fails: unknown outputs without a reset were detected"; \
	fi

# Clock insertion and skew at the slow corner, on sign-off's extraction of the
# layout after the ECO
.PHONY: insertion
insertion:
	signoff run $(CONFIG) --only parasitics -D base=$(FLOW_RESULTS) -D results=$(ECO_RESULTS) --out build/signoff-insertion \
	  || test -s build/signoff-insertion/parasitics/slow_1p08V_125C.spef
	MPT_DATABASE=$(ECO_RESULTS)/6_final.odb MPT_SDC=$(ECO_RESULTS)/6_final.sdc \
	  MPT_SPEF=build/signoff-insertion/parasitics/slow_1p08V_125C.spef \
	  openroad -threads 4 -exit -no_splash -no_init scripts/clock_insertion.tcl

# Scan shift through every chain, and its case with broken chains that must fail
.PHONY: scan-shift scan-shift-fails
MPT_NETLIST ?= $(ECO_RESULTS)/6_final.v
MPT_CHAINS ?= $(FLOW_RESULTS)/mpt_scan_chains.txt

scan-shift:
	MPT_NETLIST=$(MPT_NETLIST) MPT_CHAINS=$(MPT_CHAINS) scripts/scan_shift.sh

scan-shift-fails:
	MPT_NETLIST=$(MPT_NETLIST) MPT_CHAINS=$(MPT_CHAINS) tests/cases/scan_broken_chain.sh

# Reset assertion into the edge port logic, and its case with the core
# reset synchronizer cleared at once by rst_n, which must fail
# The error chain and the snapshot port registers run for two clk edges after
# rst_n falls, so no register that they sample may be cleared between edges.
RESET_NETLIST ?= $(ECO_RESULTS)/6_final.v
RESET_ASSERTION = sta -threads 4 -no_splash -exit scripts/reset_assertion.tcl
.PHONY: reset-assertion reset-assertion-fails reset-assertion-synth
reset-assertion:
	MPT_NETLIST=$(RESET_NETLIST) $(RESET_ASSERTION)

reset-assertion-fails:
	@mkdir -p build/reset_assertion_fault
	@MPT_NETLIST=$(RESET_NETLIST) MPT_CHECK_CASE=tests/cases/reset_assertion_fault.tcl \
	  $(RESET_ASSERTION) > build/reset_assertion_fault/check.log 2>&1; \
	status=$$?; \
	grep "FAIL\|fault" build/reset_assertion_fault/check.log; \
	if [ $$status -ne 0 ] && grep -q "^reset_assertion: FAIL, [0-9]* inputs of the edge port logic" build/reset_assertion_fault/check.log; then \
	  echo "reset-assertion-fails: the reset cleared between clk edges was detected"; \
	else \
	  echo "reset-assertion-fails: the reset cleared between clk edges went undetected"; exit 1; \
	fi

# The same check on the synthesized netlist, in continuous integration
reset-assertion-synth: synth
	@$(MAKE) --no-print-directory reset-assertion reset-assertion-fails RESET_NETLIST=$(FLOW_RESULTS)/1_2_yosys.v
