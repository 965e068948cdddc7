========================================
Run 036: release 1.1 build
========================================

Run 036 is the build of release 1.1, on 8 threads, alone on a 15-core
machine. ``make eco`` ran from a clean clone of commit ``fe1d49e`` (the edge
pin buffers). In the same checkout, fast-forwarded to commit ``1f0b13c``,
``make signoff MPT_RUN=036 SIGNOFF_ARGS=--record`` then ran the fill stage,
the sign-off run and every own check. The commits between ``fe1d49e`` and
``1f0b13c`` change the fill stage, the views, the checks and documents,
and nothing that the stages up to the third ECO round read, so make kept
their results.

Stage times: synthesis to placement 9 min, clock tree 4, global route 8,
detailed route with its antenna repair 53, finishing 7, ECO rounds 45, 36
and 20 min (each with sign-off's extraction before it), fill 6.6 min, then
the sign-off run beside the own checks. The fill trial of run 034 shared
the machine during detailed routing and the first two ECO rounds.

Sign-off
========

The sign-off run ended in SIGNOFF OPEN with 28 checks passed. The only
open item is the kit's global TopMetal2 density rule, which the pending
list carries as a ``tool:`` row, since the block leaves TopMetal2 to the
chip. Every other density rule passed, LVS found no short or open, and
``--record`` wrote 18 figures to ``runs/signoff.csv``::

    OPEN  drc          3 of 4 items passed, 2780 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (808.56, 1052.73) in mpt [open: tool: ...]
    PASS  lvs          11 of 11 items passed, 963 s
    SIGNOFF OPEN mpt (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

The fill stage's log on this layout::

    fill: Activ 36.36% before, 36.89% after fill (379 s)
    fill: GatPoly 22.26% before, 22.38% after fill (379 s)
    fill: Metal1 29.38% before, 44.50% after fill (379 s)
    fill: Metal2 16.04% before, 43.23% after fill (380 s)
    fill: Metal3 18.56% before, 38.11% after fill (381 s)
    fill: Metal4 17.73% before, 36.97% after fill (382 s)
    fill: Metal5 9.54% before, 45.55% after fill (382 s)
    fill: TopMetal1 5.83% before, 38.11% after fill (382 s)

The input pin check on the models of this build::

    input pins: mpt_slow.lib: 218 west and east inputs, worst 2.60 fF on err_in_valid, 0 above 3.50 fF
    input pins: mpt_typ.lib: 218 west and east inputs, worst 2.70 fF on err_in_valid, 0 above 3.50 fF
    input pins: mpt_fast.lib: 218 west and east inputs, worst 2.90 fF on snap_in_tdata[118], 0 above 3.50 fF
    input pins: 7.10 fF of the 10.0 fF load is left for the channel, 39 um of Metal3 at 0.183 fF/um

Own checks
==========

Every own check ran beside the sign-off run. All passed except the
insertion check:

=========================  ===========================================================
check                      result on run 036
=========================  ===========================================================
``fourstate``              no control output unknown in 400 cycles after reset
``insertion``              FAIL, 2.747 ns against 2.7 ns, skew 0.474 ns
``scan-shift``             8 chains, 9,966 flops, shift correctly
``scan-shift-fails``       chains 1, 3 and 5 fail as planted
``views``                  functional and shift models at three corners
``model-compare``          6,306 and 6,318 figures a corner agree, worst 23% of the
                           allowance
``model-compare-fails``    7 of 7 planted faults found
``input-pins``             218 inputs, worst 2.9 fF, 7.1 fF left for the channel
``input-pins-fails``       the planted 3.6 fF pin found
``topmetal2``              no TopMetal2 shape in the filled stream
``topmetal2-fails``        the planted TopMetal2 box found
``handoff``                antenna figures on 539 signal pins, constraints clean,
                           16 files with their manifest
``handoff-fails``          3 of 3 planted faults found
``bank-collision-fails``   the same-row read found
=========================  ===========================================================

``make signoff`` therefore ended with exit status 2.

The sign-off extraction reads the routed database, which holds no fill,
so the timing figures below count no fill capacitance. ``make
fill-timing`` on this build draws the 796,722 metal filler rectangles as
grounded wires into a copy of the database and repeats sign-off's
extraction and timing. Grounded filler couples more than floating filler,
so its column is a bound::

    figure                              no filler      filler    change
    hold slack, func, fast                  0.091       0.087    -0.005
    hold slack, func, slow                  0.230       0.245    +0.015
    hold slack, func, typ                   0.168       0.181    +0.013
    setup slack, func, fast                 2.697       2.666    -0.031
    setup slack, func, slow                 0.236       0.102    -0.134
    setup slack, func, typ                  1.810       1.751    -0.059
    setup slack, shift, slow               19.577      19.342    -0.235
    clk mean arrival, slow (sign-off)       2.366       2.454    +0.088
    insertion, slow (make insertion)        2.747       2.891    +0.144
    skew, slow (make insertion)             0.474       0.525    +0.051

Setup and hold stay met in both columns.

Clock insertion
===============

``make insertion`` reads 2.747 ns at the slow corner against the 2.7 ns of
the specification, so the own check fails, and skew is 0.474 ns::

    clock_insertion: 9910 sinks of clk, memory clock pins included, latest 2.747 ns at u_ingest.g_entry[1].stored[143]$_DFF_P_/CLK
    clock_insertion: earliest 2.272 ns at u_weight_store.u_weight_mem.read_data[22]$_DFF_P_/CLK
    clock_insertion: insertion 2.747 ns (limit 2.7), skew 0.474 ns (limit 0.6)

The latest sinks are not one outlier. The gated trees of the ingest
entries (``u_ingest.g_entry[1].u_entry_gate``), of the scheduler's held
sample and of the evaluation unit's weight rows all arrive at 2.73 to
2.75 ns, about 0.2 ns later than in run 030, and the mean arrival at slow
moved from 2.216 to 2.366 ns. The edge pin buffers and the smaller core
margin moved the whole placement, and the tree was rebuilt on it. The
cause inside the tree has not been traced yet, and no ECO round has
worked on it. The item is listed as open.

Figures against run 030
=======================

=====================================  ===========  ===========
figure                                 run 030      run 036
=====================================  ===========  ===========
setup, func, slow / typ / fast (ns)    +0.339       +0.236
                                       +2.113       +1.810
                                       +2.905       +2.697
hold, func, slow / typ / fast (ns)     +0.277       +0.230
                                       +0.196       +0.168
                                       +0.116       +0.091
setup, shift, slow (ns)                +19.163      +19.577
hold, shift, slow (ns)                 +0.311       +0.230
mean ``clk`` arrival, slow (ns)        2.216        2.366
insertion, skew at slow (ns)           2.532        2.747
                                       0.527        0.474
register clock pin slew, typ (ps)      70.43        108.82
worst west or east input pin (fF)      7.7          2.9
IR drop (%)                            0.19         0.15
power (mW)                             124.0        124.8
die (um2)                              3,467,912    3,404,781
DRC markers                            0            1 (TM2.c)
=====================================  ===========  ===========

The figures that moved by more than 50 ps follow from the new placement
around the edge buffers and the smaller core margin, on which the clock
tree was rebuilt. The run 030 column for the input pin is the slow model
of run 032, its clean-clone copy.

What was not run
================

``signoff run --release`` was not run, because it allows no open item and
this build leaves two (TM2.c and the insertion delay).
