=========================================
Run 037: release 1.1 rebuilt, clock trace
=========================================

Run 037 rebuilt release 1.1's layout from a clean clone of commit
``71971db`` on 8 threads (``make eco``), to trace the insertion delay that
run 036 left at 2.747 ns and to repeat the density DRC for the ``tool:``
row TM2.c. ``make signoff`` was not run on it. Stage times: synthesis to
placement 26 min, clock tree 10, global route 18, detailed route with its
antenna repair 77, finishing 14, ECO rounds 69, 52 and 33 min with
sign-off's extraction and the stream of each. Trial runs shared the machine
from the clock tree step on, so these times are longer than run 036's.

Reproduction
============

``make insertion`` on the third ECO round's layout gives run 036's
figures to the picosecond, so the build repeats run 036 at 8 threads::

    clock_insertion: 9910 sinks of clk, memory clock pins included, latest 2.747 ns at u_ingest.g_entry[1].stored[143]$_DFF_P_/CLK
    clock_insertion: earliest 2.272 ns at u_weight_store.u_weight_mem.read_data[22]$_DFF_P_/CLK
    clock_insertion: insertion 2.747 ns (limit 2.7), skew 0.474 ns (limit 0.6)

The second and third rounds do not touch the clock, and the latest sink of
the first round's layout, 2.748 ns on its own extraction, is the same
register.

Where the insertion delay comes from
====================================

The clock paths were traced on sign-off's slow extraction of the layout
after the first ECO round, the round that works on the clock. The latest
sink is ``u_ingest.g_entry[1].stored[143]`` at 2.748 ns, as in run 036::

    clk_trunk_0                 buf_16   (397, 8)     out 0.156
    clk_trunk_1                 buf_16   (391, 1134)  out 0.541
    clkbuf_0_clk                buf_16   (837, 1134)  out 0.735
    clkbuf_1_0_0_clk            buf_16   (823, 964)   out 0.875
    clk_pad_3633899             buf_4    (664, 737)   out 1.051
    clkbuf_2_0_0_clk            buf_16   (664, 741)   out 1.183
    clk_pad_3733900             buf_4    (672, 885)   out 1.324
    clk_pad_2532274             buf_4    (672, 888)   out 1.472
    clkbuf_3_1_0_clk            buf_16   (675, 892)   out 1.657
    clkbuf_leaf_0_clk           buf_16   (169, 1036)  out 1.960
    u_ingest.g_entry[1].u_entry_gate.u_gate  slgcp_1  out 2.182
    (three buffers below the gate)                    sink 2.748

Three balance pads on this path add 0.448 ns. Two of them were put there
by the first ECO round's balance step. Grouped by clock gate, every sink
later than 2.65 ns is of one of two kinds:

================================================  =====  ========  ==========
clock gate of the branch                          sinks  latest    pad delay
================================================  =====  ========  ==========
``u_ingest.g_entry[1].u_entry_gate``              171    2.748     0.448
``u_update.u_scheduler.u_held_gate``              171    2.744     0.448
``u_eval.u_weights.g_row[10].u_row_gate``         1      2.740     none
``u_ingest.g_entry[0].u_entry_gate``              171    2.728     0.448
``u_update.u_crossbar.g_band[4].u_write_gate``    40     2.716     0.689
``u_update.u_lane[2]`` stage gate 4               79     2.701     0.448
``u_ingest.u_west_gate``                          167    2.691     0.448
``u_eval.u_weights.g_row[4].u_row_gate``          3      2.690     none
``u_eval.u_weights.g_row[8].u_row_gate``          3      2.666     none
================================================  =====  ========  ==========

The lanes' other stage gates add branches of 5 to 79 sinks at 2.65 to
2.69 ns, each with 0.16 to 0.45 ns of pads.

The weight rows are the only late branches without pads. Each row's 48
registers spread over about 1,000 by 600 um of the south half, and the
row's gated tree reaches its far registers through 1.1 mm of clock wire
below the gate. Before the ECO, on the routed layout, they arrived at
2.798 ns. The balance step of the first ECO round pads every earlier
branch up to 0.05 ns short of the latest sink, so it padded the ingest
entries, the scheduler's held sample, the crossbar and the lanes' stage
gates up to about 2.75 ns, and so carried the weight rows' lateness to
about 1,000 other sinks. The insertion delay therefore has two causes,
and both must be removed:

* the balance step must pad no branch past the insertion target, and
* the weight rows' gated trees must reach their far registers sooner.

Placement estimates do not rank the late sinks
==============================================

A trial round that hung late branches on an earlier net of their own path
was timed with placement estimates on the changed nets. On the routed
layout before the ECO, the flow's placement estimates put the latest sink
at 2.506 ns (``u_update.u_lane[5]``), where sign-off's extraction reads
2.822 ns (``u_update.u_crossbar``). With the estimates the trial believed
three moves took the latest sink to 2.552 ns. With sign-off's extraction
read back on every unchanged net, the same three moves left it at 2.730 ns,
and the round then stopped in repair (EST-0104). The trial was not routed
and is not part of the flow. A branch move must be judged on the
extraction of its own result.

Next step
=========

The balance step of the first ECO round is to pad no branch past the
ECO's insertion target of 2.6 ns: the latest arrival that it pads towards
is taken as the smaller of the latest sink and that target. A trial of the
first round with that ceiling on this build's routed layout was started
(on 4 threads, beside the third round) and had not finished routing when
this record was written, so no figure of it is given. The ceiling alone
leaves the weight rows at about 2.74 ns, so their gated trees also need a
shorter way to their far registers, judged on sign-off's extraction of the
routed result.

Density DRC again
=================

The first ECO round's layout of this build was filled by the flow's fill
script (``flow/fill.py``, the same as the fill stage) and given to
sign-off's DRC with the density rules, as ``signoff run signoff/mpt.toml
--only drc``. The verdict is unchanged from run 036: every rule passes but
the global TopMetal2 minimum, which the pending list carries as a
``tool:`` row::

    OPEN  drc          3 of 4 items passed, 3995 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (808.56, 1052.73) in mpt

The sign-off command at version 1.6d still judges the kit's global
TopMetal2 density over the block's outline alone, and the block leaves
TopMetal2 to the chip, so the item stays open as a ``tool:`` row.

Stricter antenna reading
========================

Not run on this build. The stricter reading of the kit's antenna deck
(``signoff help closing``) still stands on release 1.0's stream only (run
030's record).

What was not run
================

``make signoff``, the own checks other than ``make insertion`` and ``make
fill-timing`` were not run on this build. The figures of release 1.1 in
the README stay those of run 036.
