Setup miss after the second ECO round
=====================================

Run 028 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit ``e0625ce`` on 8 threads, the first full build of the tree step
that keeps buffers beside the registers they drive (commit ``01eab94``).
Run 029 is a second clean clone of the same commit, started at the same
time. Its figures equalled run 028's up to the sign-off run, which was
stopped in DRC to free the machine, and its layout after the second ECO
round was carried on in run 030.

Clock tree
----------

The tree step reads as on run 025's placement in the record of run 026::

    mpt clock detours: 23 moves, 11 kept beside their registers, 0 leaf moves, 12 buffers left driving a load more than 100 um round a memory

On sign-off's slow extraction of the routed layout before the ECO, the
latest sink is 2.619 ns, a lane 5 product register below
``clkbuf_gate_759``, one of the gate tree buffers that cross bank 2, and
the earliest 1.998 ns. The worst register clock pin slew at typical is
72.8 ps (run 026: 296.7 ps), on
``u_update.u_lane[5].u_pipeline.product_entry[16]``. After the second ECO
round ``make insertion`` reads::

    clock_insertion: 9910 sinks of clk, memory clock pins included, latest 2.532 ns at u_update.u_lane[0].u_pipeline.product_entry[10]$_DFF_P_/CLK
    clock_insertion: earliest 2.005 ns at u_update.u_bank[0].u_cov_bank.u_ram/A_CLK
    clock_insertion: insertion 2.532 ns (limit 2.7), skew 0.527 ns (limit 0.6)
    clock_insertion: PASS

Sign-off's ``clocks`` check passed every slew, fanout and skew item, and
failed only on the two pending rows of run 026's slew miss, which had
nothing left under them::

    FAIL  clocks       16 of 18 items passed
          fail pending/slew/func/typ_1p20V_25C: nothing fails under the pending row mpt:clocks:slew/func/typ_1p20V_25C: remove the row

Setup miss
----------

::

    FAIL  slack        41 of 42 items passed
          fail setup/func/slow_1p08V_125C: -0.03677 ns (at least 0), u_clear.clear_write_valid$_DFF_PN1_/Q to u_weight_store.memory_data[44]$_SDFF_PP0_/D; 1 of 20548 endpoints miss, by 0.03677 ns in all

The next endpoint has +0.284 ns. The failing path runs from the clear
engine in the central band to a data register of the weight store beside
the weight memory, and its last two nets go round the south stack:
``place24693`` (``sg13g2_buf_1``) drives 188 fF at 1.18 ns of slew, and
``_240442_`` (``sg13g2_a21oi_2``) drives 219 fF to the register.

The ECO's second round started with +0.066 ns on this path (sign-off's
extraction of the first round's layout) and judged it fixed. Its only move
on the path was an input swap on ``_240442_``, whose second input then
took the late signal. On sign-off's extraction of the routed result, that
gate is 51 ps slower (1.375 ns to 1.426 ns), and the rerouted nets before it
added about 45 ps more::

    place24693/X  (sg13g2_buf_1)    188 fF  1.182 ns  0.972 ns   both rounds
    _240442_/Y    (sg13g2_a21oi_2)  219 fF  1.143 ns  1.375 ns   after round 1, from A2
    _240442_/Y    (sg13g2_a21oi_2)  219 fF  1.185 ns  1.426 ns   after round 2, from A1

Fix
---

The ECO now has a third round, which reads sign-off's extraction of the
second round's layout like the second round reads the first's, and which
repairs setup without input pin swaps (commit ``8206197``). Rounds 1
and 2 are unchanged, so run 029's layout after round 2 stands for a clean
build of the new commit up to that point. On that layout, before routing,
the third round upsizes ``place24693`` to ``sg13g2_buf_2`` (0.97 ns to
0.57 ns on its 188 fF) and reads +0.34 ns at its worst endpoint::

    0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -0.037 | ... | u_weight_store.memory_data\[44\]$_SDFF_PP0_/D
    final |  0 |  2 |  0 |  0 |  0 | +0.0% | 0.338 | ... | u_update.u_crossbar.g_band\[1\].read_row\[6\]$_DFF_P_

The pending rows of the slew miss are removed.

Not checked
-----------

Run 028's sign-off run was ended by the machine running out of memory
during DRC, with three builds running, so it wrote no report and renewed
no record. Every other sign-off check had ended, with the results above.
Its own checks were stopped too, after the insertion check had passed.
Run 029's sign-off run was stopped during DRC. Its checks that had ended
gave the same results as run 028's, and its netlist and DEF after the
second ECO round are identical to run 028's.
