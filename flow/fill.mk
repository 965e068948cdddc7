# mpt density fill and its bound on timing

FILL_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/mpt/fill

.PHONY: fill fill-timing
fill: $(FILL_RESULTS)/6_final.gds

# Filler shapes on the stream of the layout after the third ECO round
$(FILL_RESULTS)/6_final.gds $(FILL_RESULTS)/fill_boxes.txt &: $(ECO_RESULTS)/6_final.gds flow/fill.py
	mkdir -p $(FILL_RESULTS)
	set -o pipefail; klayout -b -r flow/fill.py -rd source=$< -rd target=$(FILL_RESULTS)/6_final.gds.part \
	  -rd boxes=$(FILL_RESULTS)/fill_boxes.txt -rd topcell=mpt 2>&1 | tee $(FILL_RESULTS)/fill.log
	mv $(FILL_RESULTS)/6_final.gds.part $(FILL_RESULTS)/6_final.gds

# Sign-off extracts the database, which holds no filler. This probe draws the
# metal filler into a copy of the database as grounded wires, extracts both
# and compares setup, hold, insertion and skew.
FILL_TIMING = build/fill-timing
FILL_DATABASE = $(FILL_TIMING)/results
fill-timing: $(FILL_RESULTS)/fill_boxes.txt
	mkdir -p $(FILL_DATABASE)
	set -o pipefail; MPT_DATABASE=$(ECO_RESULTS)/6_final.odb MPT_FILL_BOXES=$(FILL_RESULTS)/fill_boxes.txt \
	  MPT_FILL_DATABASE=$(FILL_DATABASE)/6_final.odb openroad -threads 4 -exit -no_splash -no_init \
	  flow/fill_timing.tcl 2>&1 | tee $(FILL_TIMING)/database.log
	signoff run $(CONFIG) -j 4 --only parasitics,timing -D base=$(FLOW_RESULTS) -D results=$(ECO_RESULTS) \
	  --out $(FILL_TIMING)/signoff-plain || test -s $(FILL_TIMING)/signoff-plain/report.json
	signoff run $(CONFIG) -j 4 --only parasitics,timing -D base=$(FLOW_RESULTS) -D results=$(FILL_DATABASE) \
	  --out $(FILL_TIMING)/signoff-filled || test -s $(FILL_TIMING)/signoff-filled/report.json
	for side in plain filled; do \
	  database=$(ECO_RESULTS); [ $$side = filled ] && database=$(FILL_DATABASE); \
	  MPT_DATABASE=$$database/6_final.odb MPT_SDC=$(ECO_RESULTS)/6_final.sdc \
	    MPT_SPEF=$(FILL_TIMING)/signoff-$$side/parasitics/slow_1p08V_125C.spef \
	    openroad -threads 4 -exit -no_splash -no_init scripts/clock_insertion.tcl > $(FILL_TIMING)/insertion_$$side.log 2>&1; \
	  cat $(FILL_TIMING)/insertion_$$side.log; \
	done
	python3 scripts/fill_timing_table.py $(FILL_TIMING)/signoff-plain/report.json $(FILL_TIMING)/signoff-filled/report.json \
	  $(FILL_TIMING)/insertion_plain.log $(FILL_TIMING)/insertion_filled.log $(FILL_TIMING)/table.txt
