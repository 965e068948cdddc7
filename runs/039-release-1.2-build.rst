============================
Run 039: release 1.2 build
============================

Run 039 is the build of release 1.2, on 8 threads. ``make eco
MPT_CLOCK_GATE_SPAN=0`` ran from a clean clone of commit ``9227e6b``, which
holds the edge port reset, the ``BRIDGE_STATUS`` decode and the capped
clock balance. The clock tree step stopped on the new reset synchronizer
(``reset tree: found 1 test-mode reset multiplexers, expected 2``: synthesis
now maps the core reset's test-mode multiplexer to an and-or cell, since it
shares its select with the edge ports' reset), and ``make eco`` was started
again from that step after commit ``a58161e`` mended ``flow/reset_tree.tcl``.
The setting on the command line kept the clock gate copies of that commit
off; the flow's default has been off since commit ``888dcdf``, and the
later commits change no stage's function (comments, the copies' name
filter, which applies only with copies on, and the sign-off
configuration's list of unread inputs). In the same checkout, at commit
``e90428f``, ``make signoff MPT_RUN=039 SIGNOFF_ARGS=--record`` then ran
the fill stage, the sign-off run and every own check. Runs 038 and 040, the
clock gate copy trials (``runs/038-clock-gate-copy-trials.rst``), shared
the machine up to global route. A build of the release commit from a clean
clone was not run.

Stage times: synthesis 1.9 min, floorplan 0.8, global placement 7.3,
detailed placement 3.3, clock tree 8.8, global route 18.1, detailed route
with its antenna repair 76.8, finishing 5.2, ECO rounds 86, 59 and 52 min
from the GDS before each to the GDS after it, each with sign-off's
extraction before it (file times), and ``make signoff`` from 21:35, with
LVS 29 min and IR 22 min of it.

Before the ECO, sign-off's extraction of the routed layout put the latest
clock sink at 3.009 ns, behind three balance pads on the crossbar's
``port_read_valid[5]``. The first ECO round's pad trim took them off, and
the latest sink was then a weight row register at 2.639 ns, with no pad on
its path::

    clock pad trim: latest sink u_update.u_crossbar.port_read_valid[5]$_DFF_PN0_/CLK at 3.009 ns, clk_pad_331915 removed
    clock pad trim: latest sink u_update.u_crossbar.port_read_valid[5]$_DFF_PN0_/CLK at 2.874 ns, clk_pad_231914 removed
    clock pad trim: latest sink u_update.u_crossbar.port_read_valid[5]$_DFF_PN0_/CLK at 2.744 ns, clk_pad_131913 removed
    clock pad trim: latest sink u_eval.u_weights.g_row[11].row[33]$_DFF_P_/CLK at 2.639 ns has no pad on its path
    mpt clock balance: round 0, sinks from 1.618 to 2.639 ns, skew 1.020 ns
    mpt clock balance: round 0, 32 nets padded, 45 sg13g2_buf_4 cells in all

With the balance capped at the 2.6 ns target, no branch was padded past
2.55 ns. On sign-off's extraction of the first round's layout the clock
insertion script read::

    clock_insertion: 9912 sinks of clk, memory clock pins included, latest 2.596 ns at u_eval.u_weights.g_row[11].row[33]$_DFF_P_/CLK
    clock_insertion: earliest 2.010 ns at u_weight_store.mask_high$_DFF_PN0_/CLK
    clock_insertion: insertion 2.596 ns (limit 2.7), skew 0.586 ns (limit 0.6)

The second and third rounds do not touch the clock. On sign-off's
extraction of the third round's layout, ``make insertion`` (an own check
of ``make signoff``) read::

    clock_insertion: earliest 2.011 ns at u_weight_store.mask_high$_DFF_PN0_/CLK
    clock_insertion: insertion 2.596 ns (limit 2.7), skew 0.585 ns (limit 0.6)
    clock_insertion: PASS

The insertion delay is met for the first time since release 1.0. The skew
is 0.111 ns wider than run 036's 0.474 ns: the earliest sink, a weight
store register, arrives at 2.011 ns, where run 036's earliest arrived at
2.272 ns, and the balance, which works in 0.15 ns steps below the cap, did
not raise it further.

Timing on sign-off's extraction (worst path of each report, ns)::

    func  slow  setup +0.350  hold +0.261
    func  typ   setup +1.988  hold +0.186
    func  fast  setup +2.834  hold +0.110
    shift slow  setup +18.827 hold +0.261
    shift typ   setup +20.835 hold +0.186
    shift fast  setup +21.941 hold +0.110

``make signoff`` had not ended when the build was stopped, so run 039 has
no sign-off verdict, and ``runs/signoff.csv`` kept run 036's figures until
run 041 renewed it. By then the sign-off run had passed 27 checks, ``lvs``
(11 of 11 items, 1,761 s) and ``ir`` (2 of 2) among them, with ``drc``
(density included) still running after 76 minutes and ``levels``,
``goals``, ``faults`` and ``record`` after it::

    PASS lock; N/A rebuilt, frozen; PASS design, size, structure, antenna,
    placement, bench, equiv, coverage, crossings, grid, parasitics,
    electrical, slack, corners, macros, gatesim, exceptions, constrained,
    clocks, mutants, sdc, power, rtl, routing, ir, lvs

Of the own checks, ``fourstate``, ``insertion``, ``scan-shift`` and
``scan-shift-fails`` had passed, and ``views`` was measuring the check
arcs; ``model-compare``, ``input-pins``, ``topmetal2``, ``handoff`` and
their failing cases had not run.

A second ``make signoff`` of run 039's build was started as ``make -n
signoff``. Make runs that recipe even under ``-n``, because it calls
``$(MAKE)``, so the sign-off run ran, while the own checks only printed
their commands. Its ``drc`` ran for 65 minutes, and the sign-off run then
ended without writing a report or a verdict, so ``levels``, ``goals`` and
``record`` have no result for run 039. Run 041
(``runs/041-release-1.3-build.rst``) took over the layout of run 039's
first two ECO rounds, and its sign-off run was made in place of run 039's.
