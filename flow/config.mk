# mpt flow configuration

# Design
export DESIGN_NAME = mpt
export DESIGN_NICKNAME = mpt
export PLATFORM = ihp-sg13g2
export VERILOG_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SDC_FILE = constraints/mpt_func.sdc
export MPT_SDC_FILE = $(SDC_FILE)

# Memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Corners
# Synthesis maps against the slow corner, where the targets hold. Every later
# stage times and repairs the slow and the fast corner together, with the
# wire capacitance of sign-off's extraction corners.
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS = slow fast
export LAYER_PARASITICS_FILE = flow/layer_parasitics.tcl

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = flow/register_arrays.tcl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7518
export REMOVE_ABC_BUFFERS = 1

# Floorplan
export PRE_FLOORPLAN_TCL = flow/floorplan.tcl
export MPT_UTILIZATION = 52
export MPT_ASPECT_RATIO = 1.3
# The margin keeps the edge input buffers within a few microns of their
# pins, so that each west and east input pin carries at most 3.5 fF.
export MPT_CORE_MARGIN = 0.96
export MAKE_TRACKS = flow/tracks.tcl
export FASTROUTE_TCL = flow/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Scan flops, macros and pins
export PRE_MACRO_PLACE_TCL = flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export MPT_CHANNEL = 55
export MPT_HALO = 6
export MPT_FENCE_ROWS = 4
export POST_MACRO_PLACE_TCL = flow/pins.tcl
export TAPCELL_TCL = flow/keepouts.tcl
export MPT_EDGE_BUFFER = sg13g2_buf_1

# Power grid
export PDN_TCL = flow/pdn.tcl

# Placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = flow/scan_chains.tcl
export MPT_SCAN_CHAINS = 8

# Clock tree
export PRE_CTS_TCL = flow/clock_tree.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 300
export MPT_CLOCK_BUFFERS = sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4
export MPT_TRUNK_STEP = 1200
export MPT_CLOCK_MAX_FANOUT = 8
export MPT_CLOCK_REACH = 300
# Clock gate copies are off: run 038 copied every wide gate, and its global
# route stopped with congestion (flow/clock_tree.tcl).
export MPT_CLOCK_GATE_SPAN = 0
export MPT_CLOCK_GATE_CLONE_NAMES = *
export MPT_CLOCK_DETOUR_REACH = 150
export MPT_CLOCK_SPLIT_BUFFER = sg13g2_buf_8
export MPT_SKEW_WINDOW = 0.35
export MPT_SKEW_STAGE_DELAY = 0.15
export MPT_SKEW_BUFFER = sg13g2_buf_4
export MPT_MEMORY_CLOCK_BUFFER = sg13g2_buf_8
export MPT_MEMORY_CLOCK_STAGE_DELAY = 0.1
export MPT_MEMORY_CLOCK_MARGIN = 0.05
export MPT_RESET_MUX_CELL = sg13g2_mux2_2
export MPT_RESET_BUFFER = sg13g2_buf_16
export MPT_MEMORY_INPUT_REACH = 400
export MPT_MEMORY_INPUT_SLACK = 1.0
export MPT_PIN_REPAIR_BUFFER = sg13g2_buf_4
export MPT_PORT_BUFFER = sg13g2_buf_2
export MPT_PORT_BUFFER_REACH = 40
export MPT_PORT_BUFFER_SKIP = clk pclk
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/post_cts.tcl

# Global route
export PRE_GLOBAL_ROUTE_TCL = flow/global_route.tcl
export MIN_CLK_ROUTING_LAYER = Metal4

# Repair
export HOLD_SLACK_MARGIN = 0.08
export SETUP_SLACK_MARGIN = 0.05
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# ECO on the routed layout
# The ECO repairs setup to the margin that run 011 signed with. It is the
# first step that times on sign-off's extraction, and run 014 left +0.07 ns
# there with a margin of 0.03 ns.
export MPT_ECO_SETUP_MARGIN = 0.30
# Hold at the fast corner drops between the ECO's own timing and sign-off's
# extraction of the rerouted layout, by 0.06 ns in run 014 and 0.08 ns in
# run 016, where 214 endpoints fell below the ECO's 0.08 ns. The margin
# covers the larger drop with 0.04 ns to spare.
export MPT_ECO_HOLD_MARGIN = 0.12
export MPT_ECO_SKEW_WINDOW = 0.4
# The insertion target leaves 0.1 ns of the limit for the ECO's own changes.
export MPT_ECO_INSERTION_TARGET = 2.6
export MPT_PIN_REPAIR_ROUNDS = 2
export MPT_SHIFT_SDC = constraints/mpt_shift.sdc
export MPT_RESET_PORTS = rst_n presetn
export MPT_RESET_REMOVAL_MARGIN = 0.1
export MPT_RESET_DELAY_CELL = sg13g2_dlygate4sd3_1
export MPT_RESET_REMOVAL_STAGES = 4
export TNS_END_PERCENT = 100

# Finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
