Repair against the extraction corners, and the first ECO
=========================================================

The flow of commit ``ee2e2e1`` was run from a clean clone with ``make
final`` on 8 threads. It repairs against 1.12 and 0.88 times the nominal
wire capacitance at the slow and fast corners, over-repairs slew and
capacitance by 20%, keeps 0.05 ns of setup and 0.08 ns of hold margin, and
buffers every scan port. The ECO (``flow/eco.tcl``), the project's own
checks and the full sign-off followed with the recipes of ``make signoff``
at the commit that adds this record. The layout is that of run 009 in every
other respect, with the planned clock tree.

Stage times on 8 threads, with other runs sharing the machine::

    1_2_yosys 101 s, 2_1_floorplan 63 s, 3_3_place_gp 560 s, 3_4_place_resized 284 s,
    3_5_place_dp 188 s, 4_1_cts 435 s, 5_1_grt 933 s, 5_2_route 3932 s, 6_report 370 s
    ECO: sign-off extraction 4 min, repair and routing 36 min, final report and GDS 7 min

The tree step added 1,762 hold buffers and global route 8. Global routing
ended with no overflow and setup met (WNS -0.02 ns, TNS -0.04 ns with the
scaled estimate), and detailed routing with no violation. Read with
sign-off's extraction, the routed layout already met setup (+0.13 ns) and
hold (0.00 ns) at both corners::

    mpt eco: before repair
    worst slack max 0.13
    worst slack min 0.00
    [INFO RSZ-0034] Found 14 slew violations.
    [INFO RSZ-0036] Found 56 capacitance violations.
    [INFO RSZ-0038] Inserted 28 buffers in 74 nets.
    [INFO RSZ-0032] Inserted 4 hold buffers.
    mpt eco: after repair, with estimates for the changed nets
    worst slack max 0.13
    worst slack min 0.03

The ECO's routing needed three rounds of antenna repair. On run 009, whose
flow had repaired against nominal wires, the same ECO started at -0.78 ns
and left -0.53 ns at sign-off with 26 antenna breaks, which is why antenna
repair joined the ECO and why run 010 is the one carried forward.

Sign-off after the ECO
----------------------

The full sign-off (``signoff run signoff/mpt.toml -D base=... -D
results=... -j 8 --record``) on the layout after the ECO gave::

    PASS  size, structure, placement, equiv, antenna, crossings, grid, parasitics, corners
    FAIL  electrical   7 of 19 items passed
      fail slew/func/slow_1p08V_125C: 2 pins over; worst u_update.u_bank[1].u_cov_bank.u_ram/B_DIN[30] 0.8237 ns (at most 0.5952)
      fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_update.u_bank[5].u_cov_bank.read_data[13]$_DFF_P_/Q 317.1 fF (at most 300)
      fail fanout/func/slow_1p08V_125C: 20 pins over; worst clkbuf_0_u_eval.g_chain[0].u_y_gate.gated_clk/X 32 (at most 8)
    FAIL  slack        39 of 42 items passed
      fail removal/shift/slow_1p08V_125C: -0.19745 ns (at least 0), rst_n to u_core_reset.second_stage$_DFF_PN0_/RESET_B; 2 of 701 endpoints miss
    FAIL  clocks       14 of 16 items passed
      fail slew/func/typ_1p20V_25C: 281.96 ps (at most 150), u_weight_store.memory_write$_DFF_PN0_/CLK; 47 of 9966 pins over
    PASS  exceptions, constrained, sdc, power, routing, macros, ir, gatesim, lvs, bench, coverage, mutants
    FAIL  rtl          4 of 6 items passed
      fail registers: 2246 of 9956 registers' next states differ from the RTL

The kit's DRC deck found no violation (``PASS  drc  3 of 3 items passed``,
density not checked), LVS passed on all 11 items, and the router's checker
found no violation. Placement ends at 63.8% utilization, and the power on
the workload is 130.2 mW. The run ended in SIGNOFF FAIL, since
``signoff/pending`` was written while it ran, and ``--record`` wrote its
figures to ``runs/signoff.csv``.

The worst slacks read from sign-off's timing reports:

=========  ================  =========  =========
mode       corner            setup      hold
=========  ================  =========  =========
func       slow 1.08 V       +0.018 ns  +0.111 ns
func       typical 1.20 V    +2.068 ns  +0.053 ns
func       fast 1.32 V       +2.938 ns  +0.005 ns
shift      slow 1.08 V       +17.88 ns  -0.197 ns
shift      typical 1.20 V    +20.28 ns  -0.180 ns
shift      fast 1.32 V       +21.68 ns  -0.174 ns
=========  ================  =========  =========

The shift hold figures are the removal check of ``rst_n`` at the two
stages of the core reset synchronizer. Static IR drop is 0.16% on ``VDD``
and 0.15% on ``VSS``, fed at the TopMetal1 pins.

The project's own checks on the same layout: the scan shift simulation
passes on all 8 chains of the routed netlist and fails on exactly the three
chains its failing case breaks, the four-state reset simulation passes, and
the Liberty models agree with the netlist at the slow, typical and fast
corners (2,102 figures each, worst 14 ps against 50 ps), while the planted
200 ps arc is found. The insertion script fails, as below.

The RTL comparison pairs registers by name. It finds no partner for 84 RTL
registers that synthesis merged or renamed, among them the bits of the fetch
buffer's read tag pipeline (an unpacked array indexed 1 to 3, which the
netlist names as bits of ``tag_slot[0]``), and cannot prove the 2,246
registers behind them. Listing that pipeline under ``[[retimed]]`` did not
change the result on run 008, so the entry was dropped. The bench passes on
the synthesized and final netlists from three random starts and all ones
(``gatesim``), and equivalence with the synthesized netlist is proved.

Clock tree
----------

The ECO renamed 34 nets that shared their buffer's name (four trunk nets
and the memory clock chains), and the extraction then read the trunk's
wires for the first time. Before the ECO the insertion script read 2.77 ns
and 0.73 ns of skew; after it::

    clock_insertion: 9910 sinks of clk, memory clock pins included, latest 3.115 ns at u_update.u_bank[1].u_cov_bank.read_data[24]$_DFF_P_/CLK
    clock_insertion: earliest 2.383 ns at u_eval.u_normalizer.mantissa[3]$_DFF_P_/CLK
    clock_insertion: insertion 3.115 ns (limit 2.7), skew 0.732 ns (limit 0.6)

The last trunk net carries 0.31 pF and the stage after it takes 0.33 ns, so
the 550 um trunk step is too long for the wire that the router builds. The
latest registers are the capture registers of banks 1 and 2 at the north
edge. The tree builder's buffer distance of 300 um also leaves the roots of
20 gated trees driving 16 to 32 buffers, over the fanout limit of 8, which
the electrical check reports.

=============================  ==========  ==========  ==========
figure                         run 008     run 010     limit
=============================  ==========  ==========  ==========
insertion, slow, extracted     3.49 ns     3.12 ns     2.7 ns
skew, slow, extracted          0.61 ns     0.73 ns     0.6 ns
setup WNS, sign-off            -0.56 ns    +0.018 ns   0
hold WNS, sign-off             -0.04 ns    +0.005 ns    0
=============================  ==========  ==========  ==========

Next steps for the tree: a shorter trunk step on a wider wire, a fanout
split under each gated root, and the skew repair and memory chains sized
from the extracted layout in the ECO. For removal in mode ``shift``, delay
cells between ``rst_n`` and the core reset synchronizer.
