# lammergeier-MPT block build

SHELL := /bin/bash
CONFIG = signoff/mpt.toml

.PHONY: all ci test bench mutants early signoff clean picture
all: signoff

# Physical flow stages (synth, floorplan, place, cts, grt, route, final)
include flow/flow.mk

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
ci test: mutants fourstate fourstate-fails check-floorplan check-floorplan-fails early

# Full sign-off from a clean checkout, with the project's own checks
signoff: final fourstate insertion
	signoff run $(CONFIG)

clean:
	rm -rf build/flow build/signoff build/signoff-*

# Layout picture for the README
picture:
	MPT_DATABASE=$(FLOW_RESULTS)/3_place.odb MPT_DUMP=build/layout_dump.txt \
	  openroad -threads 1 -exit -no_splash -no_init scripts/dump_placement.tcl
	$(PYTHON_EXE) scripts/layout_picture.py build/layout_dump.txt doc/layout.png 420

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

# Clock insertion and skew at the slow corner, on the routed and extracted layout
.PHONY: insertion
insertion: final
	MPT_DATABASE=$(FLOW_RESULTS)/6_final.odb MPT_SDC=$(FLOW_RESULTS)/6_final.sdc MPT_SPEF=$(FLOW_RESULTS)/6_final.spef \
	  openroad -threads 4 -exit -no_splash -no_init scripts/clock_insertion.tcl

# Scan shift through every chain, and its case with broken chains that must fail
.PHONY: scan-shift scan-shift-fails
MPT_NETLIST ?= $(FLOW_RESULTS)/6_final.v
MPT_CHAINS ?= $(FLOW_RESULTS)/mpt_scan_chains.txt

scan-shift:
	MPT_NETLIST=$(MPT_NETLIST) MPT_CHAINS=$(MPT_CHAINS) scripts/scan_shift.sh

scan-shift-fails:
	MPT_NETLIST=$(MPT_NETLIST) MPT_CHAINS=$(MPT_CHAINS) tests/cases/scan_broken_chain.sh
