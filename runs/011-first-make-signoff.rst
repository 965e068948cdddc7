First end-to-end make signoff
=============================

``make signoff`` ran once from a clean clone of commit ``4d0ac35``, with
``build/`` empty, on 8 threads and with other runs sharing the machine. It
built the flow to GDS, the ECO, every own check and the full sign-off in one
build. The flow is that of run 010, apart from the clock nets' names, so the
layout and figures are close to run 010's.

Stage times::

    1_2_yosys 83 s, 2_1_floorplan 41 s, 3_3_place_gp 294 s, 3_4_place_resized 236 s,
    3_5_place_dp 179 s, 4_1_cts 387 s, 5_1_grt 754 s, 5_2_route 4881 s, 6_report 380 s
    flow in all 7,273 s (2 h 01 min)
    ECO: sign-off extraction 6 min, repair and routing 42 min, final report and GDS 7 min
    own checks: 45 min (scan shift and its failing case 14 min, views and model comparison 25 min)
    sign-off: about 51 min on 8 jobs, DRC last at 3,013 s

Hold cells: 1,762 at the tree step, 6 at global route and 5 in the ECO. The
ECO started from -0.01 ns of setup and -0.03 ns of hold on sign-off's
extraction and ended at +0.27 ns and +0.03 ns with estimates for the changed
nets.

Own checks
----------

::

    clock_insertion: insertion 3.106 ns (limit 2.7), skew 0.748 ns (limit 0.6)
    clock_insertion: FAIL
    scan_shift: PASS, 8 chains, 9966 flops
    scan_broken_chain: PASS, the scan shift failed on chains 1, 3 and 5 and on no other
    model-compare slow PASS: 2102 figures within the allowance
    model-compare typ PASS: 2102 figures within the allowance
    model-compare fast PASS: 2102 figures within the allowance
    model-compare-fails: the late clock-to-output arc was detected

The four-state simulation and its failing case passed. The insertion
figure was taken on the flow's own extraction of the layout; the
Makefile has since moved it to sign-off's slow extraction, which reads
about 0.1 ns higher.

Sign-off
--------

::

    PASS  design, placement, size, structure, antenna, equiv, bench, grid, crossings, macros, parasitics
    OPEN  electrical   9 of 19 items passed
      fail slew/func/slow_1p08V_125C: 2 pins over; worst u_update.u_bank[5].u_cov_bank.u_ram/A_ADDR[4] 0.7849 ns (at most 0.5952)
      fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_update.u_bank[4].u_cov_bank.read_data[18]$_DFF_P_/Q 307 fF (at most 300)
      fail fanout/func/slow_1p08V_125C: 20 pins over; worst clkbuf_0_u_eval.g_chain[0].u_y_gate.gated_clk/X 32 (at most 8)
    OPEN  slack        39 of 42 items passed
      fail removal/shift/slow_1p08V_125C: -0.17553 ns (at least 0), rst_n to u_core_reset.second_stage$_DFF_PN0_/RESET_B
    OPEN  clocks       14 of 16 items passed
      fail slew/func/typ_1p20V_25C: 232.52 ps (at most 150), u_weight_store.memory_write$_DFF_PN0_/CLK; 45 of 9966 pins over
    OPEN  rtl          4 of 6 items passed
      fail registers: 2246 of 9956 registers' next states differ from the RTL
    PASS  coverage, corners, gatesim, exceptions, constrained, sdc, mutants, power, routing, ir, lvs, drc
    FAIL  record       19 of 20 items passed
      fail setup_slack_ns: 0.27184, recorded as 0.018306 (within 0.15)
    SIGNOFF FAIL mpt (not signed off): 24 passed; failed: record; open: rtl, slack, clocks, electrical

The only failure that was not on the pending list is ``record``: the
committed ``runs/signoff.csv`` held run 010's setup slack, and this build
met setup by 0.25 ns more. ``signoff run --only slack --record`` on the same
build renewed the file. Every other failing item was OPEN.

Worst slack by mode and corner, from sign-off's timing of this build:

=====  ======  ==========  =========
mode   corner  setup (ns)  hold (ns)
=====  ======  ==========  =========
func   slow    +0.272      +0.099
func   typ     +2.075      +0.059
func   fast    +2.944      +0.016
shift  slow    +17.97      -0.176
shift  typ     +20.33      -0.161
shift  fast    +21.67      -0.154
=====  ======  ==========  =========

TNS is 0 in mode ``func``. The hold misses in ``shift`` are the removal
check from ``rst_n``. Power on the workload is 130.2 mW, static IR drop
0.16% on VDD and 0.14% on VSS, DRC 0 violations (density not checked), LVS
clean, routing clean.

Every failing item is in ``signoff/pending`` with this run's figure.
