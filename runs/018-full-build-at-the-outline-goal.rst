Full build at the outline goal
==============================

Run 018 was ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit ``8100650`` with ``build/`` empty, on 8 threads. It is the first
build with the core height rounded to the nearest row and the ECO's hold
margin of 0.12 ns. Run 019 (4 threads), run 020 (6 threads) and a CI
rehearsal shared the machine with it at times. The record it wrote to
``runs/signoff.csv`` in its own checkout was not kept, because the build
did not pass.

Stage times::

    1_2_yosys 118 s, 2_1_floorplan 52 s, 3_3_place_gp 494 s, 3_4_place_resized 246 s,
    3_5_place_dp 201 s, 4_1_cts 467 s, 5_1_grt 1,083 s, 5_2_route 5,194 s, 6_report 401 s
    ECO: sign-off extraction 3.5 min, repair and routing 58 min, final report and GDS 8 min
    sign-off about 85 min, with DRC the longest check at 4,520 s

Floorplan
---------

::

    mpt floorplan: core 1615.20 x 2097.90 um, die 1635.36 x 2120.58 um, utilization 52.0%

The die is 3,467,914 um2, inside the goal of 3,470,000 um2. Sign-off's
``goals`` check failed only on the pending row of the die, which no longer
has a miss under it.

Tree step and routing
---------------------

::

    mpt clock trunk: 2 buffers over 1642 um from the pin to the roots
    mpt clock gate trees: 40 trees rebuilt, 930 buffers removed, 928 sg13g2_buf_16 buffers added
    mpt clock split: 15 drivers cloned, 6 sg13g2_buf_8 buffers inserted
    mpt clock balance: sinks from 2.153 to 2.528 ns, skew 0.375 ns after balancing
    memory inputs: 18 of 18 inputs beyond 400 um buffered
    port buffers: 64 inputs buffered at their pins, 205 with every load within 40 um

Global route ended with no overflow, -0.17 ns of setup after its repair
(run 016: -0.07 ns) and 218 hold buffers. The worst path runs from a lane's
``write_bank`` register through 15 levels of the crossbar's read arbitration
to ``g_band[5].read_row``, the same family as run 016's. Detailed routing
needed three rounds of antenna repair (46, 1 and 0 nets) and ended with no
violation. The flow's own final report read +0.11 ns of setup.

ECO
---

On sign-off's extraction the ECO started at -0.39 ns of setup and -0.08 ns
of hold::

    memory clock trim: 8 stages removed
    mpt clock balance: round 0, sinks from 2.006 to 2.876 ns, skew 0.870 ns
    mpt clock balance: round 0, 26 nets padded, 42 sg13g2_buf_4 cells in all
    reset removal: 2 cells added, reset_delay33990, reset_delay33991
    [INFO RSZ-0038] Inserted 25 buffers in 39 nets.
    [INFO RSZ-0040] Inserted 3 buffers.
    [INFO RSZ-0051] Resized 20 instances: 20 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 374 hold buffers.
    mpt eco: after repair
    worst slack max 0.26
    worst slack min 0.12

Setup stopped at +0.26 ns, short of the 0.30 ns margin. The routing of the
ECO's cells needed one round of antenna repair (18 nets).

Clock insertion
---------------

``make insertion`` failed::

    clock_insertion: 9910 sinks of clk, memory clock pins included, latest 2.870 ns at u_update.u_crossbar.host_turn[5]$_DFFE_PN0P_/CLK
    clock_insertion: earliest 2.363 ns at u_weight_store.u_weight_mem.u_ram/A_CLK
    clock_insertion: insertion 2.870 ns (limit 2.7), skew 0.507 ns (limit 0.6)
    clock_insertion: FAIL

The latest sinks were already at 2.876 ns on sign-off's extraction before
the ECO, and the ECO only adds delay to early branches. Their path carries
four balance pads of the tree step at the root of the register tree and a
fifth below ``clkbuf_3_0_0_clk``, 0.33 ns with its wire, and then a
``sg13g2_buf_16`` (``clkbuf_5_2__f_clk_regs``) driving three leaf buffers
170, 300 and 460 um away over 0.32 pF, whose wire to the latest leaf took
0.47 ns. The tree step's estimate had put that branch early, so it padded
it. Run 016 had the same tree at 2.696 ns before its ECO. One row less in
the core moved the placement, and the tree step's estimate does not hold
the insertion within 0.2 ns of the routed result.

Two changes follow, both after this build. The ECO now removes the tree
step's pads above the latest sink until it arrives by 2.6 ns. On this
layout that removes two pads and takes the latest sink to 2.752 ns, where a
lane register below ``u_update.u_lane[5].u_pipeline.g_stage_gate[2]`` is
next, with no pad above it and four buffers below its clock gate. That
fourth buffer came from the gate tree rebuild, which is fixed in run 020.

Sign-off
--------

::

    PASS  electrical   19 of 19 items passed, 394 s
    OPEN  slack        40 of 42 items passed, 422 s
            fail hold/func/fast_1p32V_m40C: -0.035434 ns (at least 0), u_update.u_crossbar.g_band[1].write_data[12]$_DFF_P_/Q to u_update.u_bank[1].u_cov_bank.u_ram/B_DIN[12]; 3 of 20507 endpoints miss, by 0.0709 ns in all
            fail hold/shift/fast_1p32V_m40C: -0.021701 ns (at least 0), u_update.u_bank[1].u_cov_bank.read_pending$_DFF_PN0_/Q to u_update.u_bank[1].u_cov_bank.read_data[16]$_DFF_P_/SCD; 1 of 20084 endpoints miss, by 0.0217 ns in all
    PASS  clocks       16 of 16 items passed, 840 s
    PASS  rtl          6 of 6 items passed, 882 s
    PASS  ir           2 of 2 items passed, 993 s
    PASS  lvs          11 of 11 items passed, 1436 s
    PASS  drc          3 of 3 items passed, 4520 s
    FAIL  goals        6 of 7 items passed, 0 s
            fail pending/die_area_um2: nothing fails under the pending row mpt:goals:die_area_um2: remove the row
    SIGNOFF FAIL mpt (not signed off): 26 passed; failed: goals; open: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup in mode ``func`` at slow was +0.197 ns, hold +0.109 ns at slow and
+0.043 ns at typical. IR drop was 0.14% (1.64 mV), power 124.8 mW on the
workload, and the evaluation took 1,037 cycles.

Hold at the fast corner misses on two data inputs of bank 1 in mode
``func`` (-0.035 ns at ``B_DIN[12]`` and -0.014 ns at ``B_DIN[29]``) and on
one scan hop of the same bank in both modes (-0.022 ns, ``read_pending`` to
``read_data[16]``). The ECO read at least +0.12 ns on all of them. On the worst path the
memory's clock passes an ECO balance pad whose input hangs at the end of a
0.42 pF net, 0.38 ns from its driver. The pad's input pin is not in the
extraction that the ECO read for that net, which is the likely reason that
the ECO saw this clock early. The second ECO round of run 019 repairs on the extraction of
the first round's layout and is now part of the flow.

Own checks
----------

Every own check passed except the insertion check::

    fourstate: PASS, no control output unknown in 400 cycles after reset
    scan_shift: PASS, 8 chains, 9966 flops
    scan_broken_chain: PASS, the scan shift failed on chains 1, 3 and 5 and on no other
    model-compare slow PASS: 6306 figures within the allowance under 3 conditions, limits met
    model-compare typ PASS: 6306 figures within the allowance under 3 conditions, limits met
    model-compare fast PASS: 6306 figures within the allowance under 3 conditions, limits met
    model-compare-fails: all 5 planted faults were detected
    handoff: PASS, 13 files and mpt_manifest.txt in build/handoff
    bank_collision: the same-row read was detected

The hand-off checks' failing cases and the four-state case without reset
also behaved as expected.

Before and after
----------------

=============================  ==================  ==================
figure                         run 016             run 018
=============================  ==================  ==================
die                            3,474,093 um2       3,467,914 um2
setup, func, slow              +0.169 ns           +0.197 ns
hold, func, fast               -0.002 ns           -0.035 ns
hold, shift, fast              -0.002 ns           -0.022 ns
insertion, skew                2.674, 0.557 ns     2.870, 0.507 ns
ECO hold buffers               148                 374
=============================  ==================  ==================

The ECO's larger hold margin doubled its hold buffers and did not keep
hold at fast. Setup and insertion moved by more than 50 ps, for the
reasons above.
