Leaf moves and the ECO's setup margin
=====================================

Run 024 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit ``9ea5d7d`` on 8 threads, moved to commit ``416f1d2`` (the hold
repair's setup margin in the ECO) while it was routing and to ``e39b7e0``
(pending rows removed) before its sign-off run. The moves changed only
``flow/eco.tcl``, the README and ``signoff/pending``, before the stages that
read them. It tests the two fixes of run 023's record.

What it gained
--------------

The tree step moved two leaf buffers beside their registers::

    mpt clock detours: 27 moves, 2 leaf moves, 15 buffers left driving a load more than 100 um round a memory

After the first ECO round, on sign-off's extraction of that layout at
typical, the worst register clock pin reads 106.7 ps (run 023: 155.81 ps
on the weight store's ``memory_read``). With its setup margin, the second
ECO round kept setup on its own timing::

    mpt eco: before repair      worst slack max 0.21   worst slack min -0.00
    mpt eco: after routing      worst slack max 0.35   worst slack min 0.12

Sign-off's checks that had ended when this record was written all passed,
``slack`` (42 of 42 items) and ``clocks`` (16 of 16 items) among them. The
DRC, the verdict and the renewed ``runs/signoff.csv`` of this run were not
yet in, and are not committed from it.

What it lost
------------

The own insertion check failed::

    clock_insertion: latest 2.775 ns at u_weight_store.memory_data[46]$_SDFF_PP0_/CLK
    clock_insertion: insertion 2.775 ns (limit 2.7), skew 0.558 ns (limit 0.6)
    clock_insertion: FAIL

The latest branch runs through the weight store's data clock gate at
(727, 347) and two gate tree buffers to its last leaf::

    clkbuf_gate_889   sg13g2_buf_16  (712, 336)
    clkbuf_gate_883   sg13g2_buf_16  (981, 151)

The wire from ``clkbuf_gate_889`` to ``clkbuf_gate_883`` runs past the
weight memory. Whether that leaf stands there because of the tree step's
moves or because of the ECO's balance was not read before this record.
The insertion is therefore listed in ``signoff/pending`` with this figure.

Not checked
-----------

The sign-off verdict and DRC of run 024, and the cause of the late branch
named above. The two fixes are not reverted, since each one cleared the
miss it was made for.
