# lammergeier-MPT block build

SHELL := /bin/bash
CONFIG = signoff/mpt.toml

.PHONY: all ci test lint bench mutants early signoff handoff clean
all: signoff

# Physical flow stages (synth, floorplan, place, cts, grt, route, final)
include flow/flow.mk

# RTL lint
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
	  $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  --top-module mpt

# Testbench on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff-bench

# Testbench, coverage and mutants
mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff-mutants

# Constraints and taps on the placed database
early: place
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb

# Continuous integration: bench and mutants, flow through global placement,
# floorplan and scan targets, early sign-off
ci test: mutants check-floorplan check-floorplan-fails early

# Full sign-off from a clean checkout
signoff: final
	signoff run $(CONFIG)

clean:
	rm -rf build/flow build/signoff build/signoff-*
