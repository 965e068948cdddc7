Clock buffers clear of memory rows
==================================

Run 022 took run 018's placement, which run 021 repeats exactly, through
the clock tree step with the buffer moves of commit ``a9baf65``, global
and detailed route and the first ECO round, on 6 threads beside run 021.
The run's copy of the script also held a split of such nets, switched
off, which the commit leaves out. The tree step of the commit itself, run
again on the same placement on 8 threads, gives a database with the same
checksum as run 022's, so the figures below hold for the commit.
It answers whether the detours of run 021's clock wires are the tree
step's to fix. It is not a ``make signoff``: the second ECO round, the
views and the full sign-off run were not made.

Cause
-----

Clock nets route on Metal4 and Metal5 only. A memory blocks Metal4 and
Metal5 runs east to west, so a clock wire cannot cross a memory row north
to south, and a wire that leaves the 56 um channel between two rows goes
out at the channel's end. The tree builder places its buffers on a wire
estimate without memories, and in run 021 it left register tree buffers
and gate tree roots in the channels with their loads beyond a memory
(run 021's record).

Fix
---

After the split and before the balance, the tree step walks the tree from
the root down and moves every buffer whose wires pass a memory row to the
point with the shortest path from its driver to its farthest load around
the memories, when that saves more than 20 um. The candidate points are
the buffer's own, its driver's, its loads' and their centre, and the same
points moved just outside the memory rows. Two passes are made, so that a
buffer can follow its driver. The log of run 022::

    mpt clock detours: 2744 tree buffers, 22 drive a load more than 100 um round a memory
    mpt clock detours: 27 moves, 15 buffers left driving a load more than 100 um round a memory

The 15 left drive loads on both sides of a memory row, or in a channel,
which no single point reaches without a detour.

Figures
-------

==============================================  ==============  ==============
figure, run 018's placement                      run 021         run 022
==============================================  ==============  ==============
tree step estimate, latest sink                  2.452 ns        2.410 ns
global route setup, slow (flow)                  -0.18 ns        -0.11 ns
global route setup TNS (flow)                    -0.64 ns        -0.59 ns
routed clock nets over 1.5 x box + 100 um        22 of 2,963     11 of 2,965
latest sink before the ECO, sign-off extraction  2.843 ns        2.603 ns
skew before the ECO, sign-off extraction         0.843 ns        0.659 ns
sign-off setup before the ECO, func slow         -0.032 ns       -0.487 ns
sign-off hold before the ECO, func fast          -0.127 ns       -0.069 ns
pads removed by the ECO above the latest sink    1               0
latest sink after the ECO's pad removal          2.780 ns        2.595 ns
ECO round 1 setup and hold after repair (own)    +0.33, +0.12    +0.32, +0.12
latest sink after ECO round 1, sign-off          not routed      2.518 ns
skew after ECO round 1, sign-off                 not routed      0.421 ns
sign-off setup after ECO round 1, func slow      not routed      +0.215 ns
sign-off hold after ECO round 1, func fast       not routed      -0.010 ns
sign-off hold after ECO round 1, shift fast      not routed      +0.071 ns
==============================================  ==============  ==============

The latest sink before the ECO is now a bank 1 capture register behind its
clock gate, reached from a leaf buffer 420 um south of the gate across
bank 2, one of the 15 loads the moves could not reach::

    clkbuf_leaf_14_clk                   (855,1338)  arrival 1.577
    u_capture_gate.u_gate (bank 1)       (834,1758)  arrival 1.841, slew 0.518

Sign-off's setup before the ECO fell to -0.487 ns on 4 endpoints, paths
from ``u_clear.clear_write_valid`` into the weight store's data registers.
Those registers were the latest sinks of run 021, behind the worst detour,
and now arrive earlier, so the paths into them lost the late capture clock
they had. The ECO repaired them on its own timing.

After the first ECO round, ``make insertion``'s script on sign-off's
extraction reads::

    clock_insertion: latest 2.518 ns at u_update.u_lane[5].u_pipeline.product_entry[18]$_DFF_P_/CLK
    clock_insertion: insertion 2.518 ns (limit 2.7), skew 0.421 ns (limit 0.6)
    clock_insertion: PASS

Sign-off's ``slack`` check on the same layout passed 41 of 43 items. The
two that failed are hold at fast in mode ``func``, -0.010 ns on one input
of bank 4 (``B_DIN[9]``), and the pending row of shift hold at fast,
which no longer fails and must be removed. Setup at slow is +0.215 ns,
hold +0.080 ns at slow and +0.133 ns at typical, and every recovery and
removal check passes in both modes (``presetn`` removal in shift at fast
+0.144 ns). The ECO's pin repair after its timing repair left hold at
-0.02 ns on its own timing, which the second round, not run here, is made
for.

Not checked
-----------

The second ECO round, the views, the own checks and the full sign-off run
were not made, and the build is not a clean-clone ``make signoff``.
