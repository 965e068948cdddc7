============================
Run 041: release 1.3 build
============================

Run 041 is the build of release 1.3, on 8 threads. It differs from run 039
in the third ECO round alone, which now pads the clock sinks that the
first two rounds' repairs left early (commit ``9c2ec41``, ``flow/eco.tcl``).
The checkout is a clean clone of ``9c2ec41``. Its ``build/flow`` was copied
from run 039 without the third round's results, with the file times kept
in their order, so ``make eco`` ran the third round alone on run 039's
second-round layout. The first two rounds are those of run 039, because the
new step acts in the third round only and the flow repeats exactly on 8
threads. ``make signoff MPT_RUN=041 SIGNOFF_ARGS=--record`` then ran the
fill stage, the sign-off run and every own check in the same checkout. A
build of ``9c2ec41`` from synthesis in a clean clone was not run.

Stage times: the third ECO round 54 min (00:25 to 01:19, with sign-off's
extraction of the second round's layout before it), fill 14 min, and the
sign-off run from 01:33.

Cause
=====

Run 039's first ECO round balanced the tree up to its 2.6 ns ceiling, and
the repairs of the first two rounds then moved some branches again. On
sign-off's extraction of the second round's layout, the sinks under
``clkbuf_4_0_0_clk_regs`` arrived between 2.011 and 2.261 ns. They include
the three earliest sinks of the block, ``u_weight_store.mask_high`` at
2.011 ns and the read flags of banks 4 and 5 at 2.023 and 2.093 ns, while
the next sink elsewhere arrived at 2.139 ns. The skew of the handed-off
layout was therefore 0.585 ns, against release 1.1's 0.474 ns.

Fix
===

The third round now runs the first round's balance again, with the same
0.4 ns window and 2.6 ns ceiling, on the extraction of the second round's
layout, before its repairs. It padded that one subtree with one
``sg13g2_buf_4`` in front of its driver::

    mpt clock balance: round 0, sinks from 2.011 to 2.595 ns, skew 0.585 ns
    mpt clock balance: round 0, 1 nets padded, 1 sg13g2_buf_4 cells in all

On sign-off's extraction of the third round's layout, ``make insertion``
(an own check of ``make signoff``) read::

    clock_insertion: 9912 sinks of clk, memory clock pins included, latest 2.597 ns at u_eval.u_weights.g_row[11].row[33]$_DFF_P_/CLK
    clock_insertion: earliest 2.137 ns at u_eval.u_fetch.g_bank[3].request_row[5]$_DFF_PN0_/CLK
    clock_insertion: insertion 2.597 ns (limit 2.7), skew 0.459 ns (limit 0.6)
    clock_insertion: PASS

Figures
=======

Timing on sign-off's extraction without fill, worst path of each report:

=====================================  ===============  ===============  ===============
figure                                 run 036 (1.1)    run 039 (1.2)    run 041 (1.3)
=====================================  ===============  ===============  ===============
setup, ``func``, slow (ns)             +0.236           +0.350           +0.326
setup, ``func``, typical (ns)          +1.810           +1.988           +1.985
setup, ``func``, fast (ns)             +2.697           +2.834           +2.833
hold, ``func``, slow (ns)              +0.230           +0.261           +0.264
hold, ``func``, typical (ns)           +0.168           +0.186           +0.188
hold, ``func``, fast (ns)              +0.091           +0.110           +0.109
setup, ``shift``, slow (ns)            +19.577          +18.827          +18.889
clock insertion, slow (ns)             2.747            2.596            2.597
clock skew, slow (ns)                  0.474            0.585            0.459
=====================================  ===============  ===============  ===============

The pad delays the weight store's mask registers, whose recovery check
from ``rst_n`` was mode ``shift``'s worst path in run 039, so that path
gained 0.133 ns (+18.960 ns). The worst path of mode ``shift`` is now from
``rst_n`` into the error chain's queue read pointer (+18.889 ns). Those
paths come from the edge port reset of release 1.2: in scan mode
``port_rst_n`` follows ``rst_n`` through the synchronizer's bypass, and the
error chain takes it as a synchronous reset through its data inputs, where
release 1.1 cleared them asynchronously, with recovery checks on the
reset pins. Mode ``shift`` setup at slow
is therefore still 0.688 ns below release 1.1's figure; no change was
tried for it.

Sign-off
========

``make signoff`` ended with exit status 0 for both the sign-off run and the
own checks::

    OPEN  drc          3 of 4 items passed, 3982 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (808.32, 1052.73) in mpt [open: tool: ...]
    SIGNOFF OPEN mpt (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record
    sign-off run exit status 0, own checks exit status 0

The only open item is the TopMetal2 density rule, listed as a fault of the
check (``signoff/pending``). ``lvs`` passed 11 of 11 items in 1,236 s and
``ir`` 2 of 2 (``VSS`` 0.148%, 1.78 mV; ``VDD`` 0.123%, 1.47 mV). The
worst clock pin slew at typical was 80.975 ps, the port register skew at
slow 0.170 ns on ``clk`` (limit 0.5 ns) and 0.156 ns on ``pclk``. Power on
the workload was 124.0 mW. ``--record`` renewed ``runs/signoff.csv``.

Of the own checks, ``fourstate``, ``insertion``, ``scan-shift``, ``views``,
``model-compare`` (worst 27% of the allowance, ``apb_prdata[13]``
clock-to-output under ``slow_heavy``), ``input-pins`` (7.20 fF left for
the channel), ``topmetal2`` and ``handoff`` passed, and each failing
case, ``bank-collision-fails`` among them, found its planted fault.

Afterwards, in the same checkout, ``make shift-timing MPT_RUN=041`` wrote
the integration notes' shift table, with the ``rst_n`` setup and hold rows
that ``scripts/shift_timing.tcl`` gained for the synchronous resets, and
``make fill-timing`` gave this bound with every metal filler as a grounded
wire::

    setup slack, func, slow                 0.326       0.056    -0.270
    hold slack, func, fast                  0.109       0.110    +0.001
    setup slack, shift, slow               18.889      18.446    -0.442
    insertion, slow (make insertion)        2.597       2.722    +0.125
    skew, slow (make insertion)             0.459       0.523    +0.064

The stricter antenna reading of run 030's record (the kit's deck changed
to count a diffusion only on the layers that already join it, KLayout on 2
threads, 23 min) was run on the third round's GDS. It reports three gate
groups above the ratio of 200, and nothing in any other rule::

    Ant.b_Metal3 and up   u_weight_store.memory_data[35]$_SDFF_PP0_ at (919.5, 145.0)   201.54
    Ant.b_Metal4 and up   inside u_update.u_bank[3].u_cov_bank.u_ram at (793.7, 659.5)  224.93
    Ant.b_Metal4 and up   inside u_update.u_bank[3].u_cov_bank.u_ram at (806.4, 647.5)  271.48

The first lies within the margin up to 220 that the sign-off command's notes
on this kit allow for this reading. The other two exceed it; their nets
were not traced and no diode was added, so they stay open as a weakness.

Not checked: a build of ``9c2ec41`` from synthesis in a clean clone, and
the first two ECO rounds at ``9c2ec41`` (taken from run 039).
