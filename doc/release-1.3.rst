===========================
lammergeier-MPT release 1.3
===========================

Release 1.3 of ``mpt``, the monopulse tracking engine, is release 1.2 with
one more step in the last ECO round, which pads the clock sinks that the
earlier repairs left early. The RTL, the constraints and every stage before
the third ECO round are those of release 1.2. Release 1.3 is commit
``9c2ec41``, built as run 041. The repository holds no tags, so each
release is named by its commit; release 1.2 remains buildable from commit
``e90428f``, release 1.1 from ``1f0b13c`` and release 1.0 from ``7990509``.

What changed from 1.2
=====================

In release 1.2 the first ECO round balanced the clock tree up to the
ECO's 2.6 ns insertion target, and the repairs of the first two rounds then
left one subtree early. The weight store's mask registers and the read
flags of banks 4 and 5 arrived at 2.011 to 2.093 ns, so the skew was
0.585 ns. The third round now balances once more, with the same window and
target, before its repairs. In run 041 it added one ``sg13g2_buf_4`` ahead
of that subtree, and the skew is 0.459 ns.

The changes of release 1.2 from release 1.1 (edge ports that enter reset
on ``clk`` edges, the ``BRIDGE_STATUS`` decode on address bits 11:2, the
capped first-round balance, the sign-off configuration's default layout and
the exit status of ``make signoff``) are described in the release notes of
release 1.2 (*lammergeier-MPT release 1.2*, What changed from 1.1).

How it was built and signed off
===============================

Run 041 is the release build, on 8 threads, in a clean clone of commit
``9c2ec41``. The results of run 039 up to the second ECO round were copied
into it, and ``make eco`` ran the third round alone. The first two rounds
are not affected by the change and repeat exactly on a fixed thread count.
``make signoff MPT_RUN=041 SIGNOFF_ARGS=--record`` then ran the fill
stage, the sign-off run and every own check in the same checkout (record
``runs/041-release-1.3-build.rst``). A build of ``9c2ec41`` from synthesis
was not run.

The sign-off run gave SIGNOFF OPEN: 28 checks passed, LVS among them,
and ``drc`` passed every rule but the kit's global TopMetal2 density rule
TM2.c, which is listed as a fault of the check on a block that leaves
TopMetal2 to the chip (Known limits). Every own check passed: the
four-state reset simulation, insertion and skew, the scan shift through
all eight chains, the views, the model comparison, the input pin loads,
the empty TopMetal2 and the hand-off set, each with its failing case.
Release 1.3 is therefore not signed off.

Figures
=======

All figures are from run 041 after its ECO, on sign-off's extraction
without fill.

========================================  ==========================  =====================  =====================
figure                                    specification               release 1.1 (run 036)  release 1.3 (run 041)
========================================  ==========================  =====================  =====================
setup, mode ``func``, slow                slack >= 0, 5% OCV          +0.236 ns              +0.326 ns
setup, mode ``func``, typical / fast      slack >= 0                  +1.810 / +2.697 ns     +1.985 / +2.833 ns
hold, mode ``func``, slow / typ / fast    slack >= 0                  +0.230 / +0.168 /      +0.264 / +0.188 /
                                                                      +0.091 ns              +0.109 ns
setup, mode ``shift``, slow               slack >= 0                  +19.577 ns             +18.889 ns
hold, mode ``shift``, slow / fast         slack >= 0                  +0.230 / +0.091 ns     +0.264 / +0.109 ns
clock insertion, slow                     <= 2.7 ns                   2.747 ns (missed)      2.597 ns
clock skew, slow                          <= 0.6 ns                   0.474 ns               0.459 ns
clock pin slew, typical                   <= 150 ps                   108.82 ps              80.98 ps
static IR drop, worst rail                <= 3%                       0.15% (1.77 mV)        0.15% (1.78 mV)
power, workload, typical                  none                        124.8 mW               124.0 mW
model comparison, worst                   3% or 50 ps                 23% of allowance       27% of allowance
logic cells                               about 32,000                64,656                 64,797
16-bin evaluation at full load            < 1,600 cycles              1,037 cycles           1,037 cycles
snapshot and error pass-through           <= 3 cycles, identical      2 cycles               2 cycles
========================================  ==========================  =====================  =====================

Release 1.2 (run 039) had a skew of 0.585 ns and mode ``shift`` setup of
+18.827 ns at slow; its other figures are in its release notes.

Known limits and weaknesses
===========================

- Mode ``shift`` setup at slow is 0.688 ns smaller than in release 1.1,
  with 18.9 ns left. The worst paths run from ``rst_n`` into the error
  chain's synchronous reset, which release 1.2 introduced.
- The kit's global TopMetal2 density rule (TM2.c) is open on the block
  alone; your TopMetal2 grid and fill over the instance decide it at the
  chip.
- The signed timing counts no fill capacitance. ``make fill-timing``
  draws every metal filler as a grounded wire into a copy of the database,
  which overstates the coupling of floating fill. On run 041 it takes func
  setup at slow from +0.326 to +0.056 ns and the insertion delay from
  2.597 to 2.722 ns, above the specification's 2.7 ns, and hold at fast
  from +0.109 to +0.110 ns.
- The model comparison's worst figure (27% of its allowance) and the
  ``VSS`` drop (1.78 mV) are slightly higher than release 1.1's (23%,
  1.77 mV).
- A stricter antenna reading than the kit's deck (outside sign-off)
  finds two gate groups inside bank 3's memory at ratios of 224.9 and
  271.5 against 200, which are not repaired.
- The limits listed for release 1.1 (cell count, check arcs measured on the
  same netlist as the model comparison, IR with ideal feeds, one extraction
  rule set) hold for 1.3 too.
