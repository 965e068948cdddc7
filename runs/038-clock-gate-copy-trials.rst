=====================================
Runs 038 and 040: clock gate copies
=====================================

Runs 038 and 040 tried to shorten the gated clock trees that run 037 found
latest. Each register of a weight row hangs on one clock gate, and the 48
registers of a row lie over about 1,000 x 600 um, so the clock crosses
about 1.1 mm of wire below the gate (run 037's record). Both runs copy such
a gate before the clock tree is built (``flow/clock_tree.tcl``): the gate's
registers are cut in halves across the longer side of their box until each
part spans at most 800 um (width plus height), and each further part gets a
copy of the gate at its centre, with the gate's clock, enable and test
inputs. Neither run got through global route, and the flow keeps the copies
off (``MPT_CLOCK_GATE_SPAN = 0``).

Both runs hold the edge port reset and the ``BRIDGE_STATUS`` decode of the
same commits as run 039, the build without copies, and run beside it on
8 threads each.

Run 038: every wide gate
========================

``make eco`` from a clean clone of commit ``9227e6b``, restarted at the
clock tree step from commit ``a58161e`` after the reset tree step stopped on
the new reset synchronizer (the and-or cell that synthesis now maps the
test-mode multiplexer to; ``flow/reset_tree.tcl`` was mended in
``a58161e``). With ``MPT_CLOCK_GATE_SPAN = 800`` and every gate a
candidate, 85 gates got 142 copies::

    mpt clock gate clones: u_eval.u_weights.g_row\[8\].u_row_gate.u_gate, 48 registers in 4 parts
    mpt clock gate clones: u_update.u_lane\[1\].u_pipeline.g_stage_gate\[2\].u_gate.u_gate, 138 registers in 6 parts
    mpt clock gate clones: u_update.u_scheduler.u_held_gate.u_gate, 171 registers in 2 parts
    mpt clock gate clones: 85 gates copied 142 times, parts of at most 800 um

On the placement estimate the balanced tree spanned 1.962 to 2.371 ns,
against 2.059 to 2.482 ns in run 039. After the clock tree step the worst
setup path (placement estimate, OpenSTA on ``4_cts.odb``) ended at a copy's
enable pin: one ``sg13g2_nor3_1`` drove four copies of a weight row's gate
with 0.278 pF and a 5.3 ns slew, -0.436 ns. Sign-off's ``equiv`` and
``rtl`` checks on the clock tree database both passed (6 of 6 items each),
so the copies keep the function.

Global route repaired 202 nets and the timing; setup ended at -0.184 ns on
8 endpoints (endpoint TNS -0.6 ns), against -0.153 ns on 12 endpoints in
run 039. The incremental global route after the repair then stopped::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The flow writes no congestion report for the incremental route that
failed, and the failing cells were not looked at. Run 039, without copies,
passed the same step.

Run 040: weight rows only
=========================

The copies were limited to the gates that ``MPT_CLOCK_GATE_CLONE_NAMES``
names, and run 040 named the weight rows (``u_eval.u_weights.g_row*``),
from commit ``888dcdf``. Its synthesis, floorplan and placement were run
038's, copied with their logs into a fresh build folder, since those stages
read nothing that differs. Twelve gates got 36 copies. The balanced tree
spanned 2.129 to 2.553 ns on the placement estimate, later than run 039's
2.482 ns, and global route stopped with the same error after its timing
repair (setup -0.129 ns on 8 endpoints).

Stage times on the shared machine: clock tree 8.8 min in both, global route
16.6 min (run 038) and 14.6 min (run 040) to the error.

What follows
============

A gate copy adds an enable net and a clock net for each part, and both
trials lost routability at global route, where run 039 without copies
passed. On the placement estimate the copies of the weight rows alone did
not bring the latest sink forward either. The insertion delay is left to
run 039's ECO with the capped balance.
