Clock balance in the ECO, on run 010's layout
=============================================

Run 010 missed the skew limit (0.732 ns, own script) although the tree
step had balanced every leaf to within 0.35 ns. The tree step measured the
arrivals on a placement estimate taken with ideal clocks, which leaves the
clock wires out, and even a full estimate misses the detours that the
clock takes around the memories.

The ECO stage now balances the tree once more on sign-off's extraction
before its repairs (``flow/clock_balance.tcl``, window 0.45 ns). It walks
the tree from the root and puts a chain of ``sg13g2_buf_4`` in front of the
driver of every branch whose sinks all arrive early, as far as the branch's
own latest sink allows. This run applied the ECO of commit ``865ce42``,
without the reset removal step, to the routed layout of run 010 (before its
own ECO), on 3 threads::

    mpt clock balance: round 0, sinks from 2.069 to 2.853 ns, skew 0.784 ns
    mpt clock balance: round 0, 16 nets padded, 23 sg13g2_buf_4 cells in all
    [INFO RSZ-0032] Inserted 242 hold buffers.
    mpt eco: after repair, with estimates for the changed nets
    worst slack max 0.05
    worst slack min 0.03

The ECO session reads run 010's trunk nets without parasitics, because they
were named like their buffers, so its arrivals are low by a constant. The
routing needed three rounds of antenna repair and ended with no violation.
The ECO took 1 h 40 min on 3 threads.

Result
------

Measured by ``scripts/clock_insertion.tcl`` on sign-off's slow extraction
of each layout:

=========================  =========  =====
layout                     insertion  skew
=========================  =========  =====
run 010 after its ECO      3.231 ns   0.785 ns
this run                   3.242 ns   0.586 ns
limit                      2.7 ns     0.6 ns
=========================  =========  =====

The balance brings skew inside the limit but cannot lower the insertion
delay, which comes from the structure of the tree (run 013). Sign-off was
not run on this layout.
