===========================
lammergeier-MPT release 1.2
===========================

Release 1.2 of ``mpt``, the monopulse tracking engine, is the flat hard
macro on IHP SG13G2 at 133 MHz of release 1.1 with two RTL corrections,
rebuilt from synthesis. Release 1.3 (*lammergeier-MPT release 1.3*)
replaces it with one more clock balance step in the last ECO round, and its
sign-off run was made in place of release 1.2's. Release 1.2 is commit
``e90428f``, built as run 039. The repository holds no tags, so each
release is named by its commit; release 1.1 remains buildable from commit
``1f0b13c`` and release 1.0 from commit ``7990509``.

What changed from 1.1
=====================

Edge ports in reset
-------------------

In release 1.1 ``rst_n`` cleared ``err_in_ready``, ``err_out_valid`` and
``snap_out_tvalid`` asynchronously, so a running neighbour could sample
them at any time in the cycle, in registers that then disagreed: its error
queue could lose or repeat words, and the snapshot port could take a
snapshot twice. In 1.2 the error chain and the snapshot port registers take
``rst_n`` through a second two-flop synchronizer as a synchronous reset.
The three outputs fall after the third rising ``clk`` edge after ``rst_n``
falls and change only on ``clk`` edges, so the neighbours time them like
any other port. ``clk`` must run while ``rst_n`` is low, for at least three
cycles. The release and the first accepted transfers after it are those of
release 1.1 (interface specification, section Resets).

``BRIDGE_STATUS`` address
-------------------------

The bridge decoded ``BRIDGE_STATUS`` on all twelve address bits, so a read
of 0xF21 to 0xF23 in core reset was refused. It now decodes bits 11:2, as
the address map's rule that the two low bits are ignored requires.

Clock tree
----------

The first ECO round's balance step pads no clock branch beyond the ECO's
2.6 ns insertion target. In release 1.1 it padded about 1,000 sinks up to
0.05 ns short of the latest one, which put the insertion delay at 2.747 ns.

Sign-off and ``make signoff``
-----------------------------

The sign-off configuration now names the third ECO round's layout, the one
handed off, by default, and ``make signoff`` fails when the sign-off run
fails as well as when an own check fails.

How it was built and signed off
===============================

Run 039 is the release build, on 8 threads. ``make eco
MPT_CLOCK_GATE_SPAN=0`` ran from a clean clone of commit ``9227e6b`` and
was started again at the clock tree step from commit ``a58161e``, which
mends the reset tree step for the new reset synchronizer. In the same
checkout at commit ``e90428f``, ``make signoff MPT_RUN=039
SIGNOFF_ARGS=--record`` then ran the fill stage, the sign-off run and every
own check (record ``runs/039-release-1.2-build.rst``). The commits after
``a58161e`` change no stage's function: with the copies off, the clock
gate copy code does nothing, and the setting on the command line equals the
flow's default since ``888dcdf``. A build of ``e90428f`` from a clean clone
was not run.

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

Figures
=======

All figures are from run 039 after its ECO, on sign-off's extraction
without fill.

========================================  ==========================  =====================  =====================
figure                                    specification               release 1.1 (run 036)  release 1.2 (run 039)
========================================  ==========================  =====================  =====================
setup, mode ``func``, slow                slack >= 0, 5% OCV          +0.236 ns              +0.350 ns
setup, mode ``func``, typical / fast      slack >= 0                  +1.810 / +2.697 ns     +1.988 / +2.834 ns
hold, mode ``func``, slow / typ / fast    slack >= 0                  +0.230 / +0.168 /      +0.261 / +0.186 /
                                                                      +0.091 ns              +0.110 ns
setup, mode ``shift``, slow               slack >= 0                  +19.577 ns             +18.827 ns
hold, mode ``shift``, slow / fast         slack >= 0                  +0.230 / +0.091 ns     +0.261 / +0.110 ns
clock insertion, slow                     <= 2.7 ns                   2.747 ns (missed)      2.596 ns
clock skew, slow                          <= 0.6 ns                   0.474 ns               0.585 ns
16-bin evaluation at full load            < 1,600 cycles              1,037 cycles           1,037 cycles
snapshot and error pass-through           <= 3 cycles, identical      2 cycles               2 cycles
========================================  ==========================  =====================  =====================

Sign-off's other figures of run 039 (clock pin slew, IR drop, power, area,
cells) are in ``runs/signoff.csv`` once its sign-off run ends; see Known
limits.

Known limits and weaknesses
===========================

- The clock skew is 0.585 ns against the specification's 0.6 ns, 0.111 ns
  wider than in release 1.1.
- Mode ``shift`` setup at slow is 0.750 ns smaller than in release 1.1,
  with 18.8 ns left.
- The kit's global TopMetal2 density rule (TM2.c) is open on the block
  alone; your TopMetal2 grid and fill over the instance decide it at the
  chip.
- The signed timing counts no fill capacitance; ``make fill-timing`` was
  not run on this build.
- The integration notes' figures other than the insertion delay are release
  1.1's.
- The limits listed for release 1.1 (cell count, check arcs measured on the
  same netlist as the model comparison, IR with ideal feeds, one extraction
  rule set) hold for 1.2 too.
