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

The sign-off run ended in SIGNOFF PASS, 28 checks passed, and renewed
``runs/signoff.csv``::

    SIGNOFF PASS mpt: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its figures, extracted, 5% OCV, TNS 0 everywhere:

=====================  ==========  ==========  ==========
mode, check            slow        typical     fast
=====================  ==========  ==========  ==========
func setup             +0.354 ns   +2.119 ns   +2.902 ns
func hold              +0.237 ns   +0.155 ns   +0.081 ns
shift hold             +0.295 ns   +0.173 ns   +0.081 ns
shift removal          +0.439 ns   +0.245 ns   +0.143 ns
=====================  ==========  ==========  ==========

Register clock pin slew 106.79 ps at typical, IR drop 0.19% (VSS), power
124.1 mW on the workload, DRC 0 (density not checked), LVS clean. Setup
rose by 303 ps and hold at fast fell by 27 ps against run 023, for the
ECO's setup margin.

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

The cause of the late branch named above. The build is not signed off as
a whole, because the own insertion check failed on it. The two fixes are not reverted, since each one cleared the
miss it was made for.
