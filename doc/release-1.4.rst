===========================
lammergeier-MPT release 1.4
===========================

Release 1.4 of ``mpt``, the monopulse tracking engine, is release 1.3 with
the core's reset asserted on ``clk`` edges. Release 1.4 is commit
``b948953``. Its layout was built from synthesis as run 042, at commit
``cba9b8a``, which differs from it in one own check alone. The repository holds no
tags, so each release is named by its commit; release 1.3 remains
buildable from commit ``9c2ec41``, release 1.2 from ``e90428f``, release
1.1 from ``1f0b13c`` and release 1.0 from ``7990509``.

What changed from 1.3
=====================

In release 1.3 ``rst_n`` cleared the core at once, while the error chain
and the snapshot port registers followed it through a second synchronizer
and kept running for two more ``clk`` edges. The chain therefore sampled
the evaluation unit's word valid and bin number while the reset was
clearing them, at a time unrelated to ``clk``. A word offered just before
a reset could be stored with its bin field cleared, or the queue could
count an entry that held a word it had already sent, and either left on
``err_out`` at the third edge.

``rst_n`` now reaches the ``clk`` domain through one two-flop synchronizer
in both directions. Its output clears the core at the registers'
asynchronous reset pins after the second edge after ``rst_n`` falls, and
the error chain and the snapshot port registers take it as a synchronous
reset, so the edge outputs still fall after the third edge. No ``clk``
register changes between edges. ``presetn`` is unchanged.

What you see at the ports:

- The core keeps working for two ``clk`` edges after ``rst_n`` falls. A
  word that it offers then enters the chain whole, and no word leaves
  ``err_out`` altered or twice.
- An APB access that the core finishes in those two edges may end
  normally or with ``apb_pslverr``. A write has no lasting effect either
  way.
- ``CORE_IN_RESET`` is undefined until ``clk`` has run for two edges with
  ``rst_n`` low. ``clk`` must run in reset, as before.
- The bridge sees the core up two to four ``pclk`` edges after release,
  five when a synchronizer stage settles late. Release 1.3's interface
  specification said two to three; the logic is unchanged there.

``make reset-assertion``, an own check of ``make signoff``, traces the
clear and preset arcs in OpenSTA from ``rst_n`` and ``presetn`` into every
register and clock gate input of the error chain and the snapshot port
registers. It fails on run 041's netlist (release 1.3), with 143 inputs
reached, and passes on run 042's. Continuous integration runs it on the
synthesized netlist, with a planted fault that must fail.

The reset tree step now follows the synchronizer's last stage through the
gates that synthesis maps its test-mode multiplexer to, since the core's
multiplexer is no longer a single cell. The flow runs on 12 threads.

How it was built and signed off
===============================

Run 042 is the release build, on 12 threads, in a clean clone of commit
``cba9b8a``: ``make signoff MPT_RUN=042 SIGNOFF_ARGS=--record`` ran every
stage from synthesis, the three ECO rounds, the fill stage, the sign-off
run and the own checks (record ``runs/042-release-1.4-build.rst``). It
took 5 h 32 min, from 05:38 to 11:10. Commit ``b948953`` changes only the own check
``make reset-assertion``, which stopped in that run on a tie cell that the
routed netlist names after the synchronizer's last stage. The check and its
failing case were rerun with the fix on run 042's netlist and passed.
``cba9b8a`` and ``b948953`` build the same layout.

The sign-off run gave SIGNOFF OPEN: 28 checks passed, LVS among them, and
``drc`` passed every rule but the kit's global TopMetal2 density rule
TM2.c, which is listed as a fault of the check on a block that leaves
TopMetal2 to the chip (Known limits). Every other own check passed in the
run: the four-state reset simulation, insertion and skew, the scan shift
through all eight chains, the views, the model comparison, the input pin
loads, the empty TopMetal2 and the hand-off set, each with its failing
case. Release 1.4 is therefore not signed off.

Figures
=======

All figures are from run 042 after its ECO, on sign-off's extraction
without fill.

========================================  ==========================  =====================  =====================
figure                                    specification               release 1.3 (run 041)  release 1.4 (run 042)
========================================  ==========================  =====================  =====================
setup, mode ``func``, slow                slack >= 0, 5% OCV          +0.326 ns              +0.270 ns
setup, mode ``func``, typical / fast      slack >= 0                  +1.985 / +2.833 ns     +2.192 / +2.990 ns
hold, mode ``func``, slow / typ / fast    slack >= 0                  +0.264 / +0.188 /      +0.205 / +0.166 /
                                                                      +0.109 ns              +0.097 ns
setup, mode ``shift``, slow               slack >= 0                  +18.889 ns             +17.608 ns
hold, mode ``shift``, slow / fast         slack >= 0                  +0.264 / +0.109 ns     +0.206 / +0.097 ns
clock insertion, slow                     <= 2.7 ns                   2.597 ns               2.673 ns
clock skew, slow                          <= 0.6 ns                   0.459 ns               0.457 ns
clock pin slew, typical                   <= 150 ps                   80.98 ps               118.6 ps
static IR drop, worst rail                <= 3%                       0.15% (1.78 mV)        0.15% (1.81 mV)
power, workload, typical                  none                        124.0 mW               125.0 mW
model comparison, worst                   3% or 50 ps                 27% of allowance       28% of allowance
logic cells                               about 32,000                64,797                 64,645
16-bin evaluation at full load            < 1,600 cycles              1,037 cycles           1,037 cycles
snapshot and error pass-through           <= 3 cycles, identical      2 cycles               2 cycles
========================================  ==========================  =====================  =====================

Known limits and weaknesses
===========================

- Several figures are worse than release 1.3's, all within their limits:
  insertion (2.673 ns), func setup and hold, mode ``shift`` setup, whose
  worst path now runs from ``rst_n`` through the core reset distribution,
  the clock pin slew, the worst rail drop and the model comparison's worst
  figure. The layout is new from placement on, and no change was tried.
- The kit's global TopMetal2 density rule (TM2.c) is open on the block
  alone; your TopMetal2 grid and fill over the instance decide it at the
  chip.
- ``make fill-timing`` was not run on run 042. On run 041 it raised the
  insertion delay by 0.125 ns with every metal filler drawn as a grounded
  wire, which from run 042's 2.673 ns would pass the 2.7 ns limit if the
  change were the same.
- ``BRIDGE_STATUS`` does not follow ``rst_n`` while ``clk`` is stopped,
  which the specification excludes by requiring ``clk`` in reset.
- The stricter antenna reading of release 1.3's notes was not run on run
  042's GDS. The limits listed for release 1.3 (cell count, check arcs
  measured on the same netlist as the model comparison, IR with ideal
  feeds, one extraction rule set) hold for 1.4 too.
