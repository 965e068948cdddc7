Weight store clock branch
=========================

Run 025 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit ``fa19a48`` on 8 threads, the same flow files as run 024. It was
stopped at the end of its first ECO round, once the routed layout before
the ECO had given the cause of run 024's insertion miss. Its tree step
reports the same figures as run 024's (27 moves, 2 leaf moves, 15 buffers
left with a detour, balance from 1.992 to 2.410 ns).

Cause
-----

On sign-off's slow extraction of the routed layout before the ECO, the
latest sinks are the weight store's data registers, 2.729 ns, with the
weight memory's capture registers at 2.673 ns behind them. Both branches
hang on one leaf, ``clkbuf_leaf_46_clk``, which stood at (448, 812) beside
its driver ``clkbuf_3_0_0_clk`` (454, 808), north of the south memory
stack. Its six loads are clock gates, memory clock buffers and split
buffers in the two channels south of bank 5 and bank 4, 450 to 1,000 um
away, so its net carries 0.461 pF and 2,166 ohm of routed wire::

    clkbuf_leaf_46_clk/X             0.461 pF  slew 0.061  1.298 ns
    u_data_gate.u_gate/CLK           (wire)    slew 0.650  1.632 ns
    u_data_gate.u_gate/GCLK          0.018 pF  slew 0.139  2.027 ns
    clkbuf_gate_889/X                0.384 pF  slew 0.128  2.332 ns
    clkbuf_gate_883/A                (wire)    slew 0.326  2.490 ns
    memory_data[46]/CLK                                    2.729 ns

The wire to the gate adds 0.334 ns, and with its 0.65 ns edge the gate
itself takes 0.396 ns. The tree step had moved the
leaf there: every point on a monotone path from the driver round the
memories gives the same driver-to-farthest-load length, and the first such
point found was the driver's own.

Run 023 did not show this branch as the latest (2.516 ns after the ECO,
latest at a lane 5 register) with the same tree, so the routes of these
long wires vary between builds by more than the margin.

Fix
---

Commit ``82bd48e``: among the points within 20 um of a buffer's shortest
driver-to-farthest-load path, the tree step now takes the one nearest its
loads, so that a long wire hangs on the buffer's input with one pin at its
end. On run 025's placement the tree step then moved ``clkbuf_leaf_46_clk``
to (445, 272), in the column west of the south stack between its channels,
and ``clkbuf_leaf_14_clk`` to the column east of the north stack::

    mpt clock detours: 20 moves, 0 leaf moves, 7 buffers left driving a load more than 100 um round a memory

Figures on run 025's placement, from the tree step and from a global route
of the tree step's database with the flow's routing layers (the
global-route wire estimate, not sign-off's extraction):

===============================================  ==========  ==========
figure                                           run 025     82bd48e
===============================================  ==========  ==========
buffers left driving a load round a memory       15          7
tree step estimate, latest sink                  2.410 ns    2.431 ns
global route estimate, latest sink               2.433 ns    2.383 ns
global route estimate, weight store data branch  2.433 ns    2.332 ns
global route estimate, skew                      0.534 ns    0.465 ns
===============================================  ==========  ==========

The latest sink in the global-route estimate moves to lane 5's product
registers, whose gate tree still crosses bank 2 (``clkbuf_gate_762``).
The global-route estimate read the weight store branch 0.30 ns earlier
than sign-off's extraction of the routed wires, so these figures rank the
branches but do not give the routed insertion.

A second change was tried and dropped: moving a clock gate with the
buffers above its leaves into the column beside a memory stack. It put the
weight store's data gate at (456, 350), but the global-route estimate of
its branch rose from 2.433 to 2.550 ns, because the wires from the column
to the leaves in the channels grew.

Not checked
-----------

The ECO rounds, the sign-off run and the own checks of run 025 were not
finished. The fix is measured on a full build in run 026.
