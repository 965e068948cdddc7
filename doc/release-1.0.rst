===========================
lammergeier-MPT release 1.0
===========================

Release 1.0 is the first hand-off of ``mpt``, the monopulse tracking engine,
as one flat hard macro on IHP SG13G2 at 133 MHz. It contains six covariance
lanes, six two-port 256x32 covariance banks and one single-port 256x64
weight memory, and it is signed off. The release is commit ``7990509``.

How it was built and signed off
===============================

Run 030 is the release build, on 8 threads. Its stages up to the second
ECO round come from run 029, ``make signoff`` from a clean clone of commit
``e0625ce``. In the same checkout, ``make signoff MPT_RUN=030
SIGNOFF_ARGS=--record`` at commit ``8206197`` then ran the ECO's third
round, the sign-off run and every own check. The stages before the third
round read nothing that ``8206197`` changed, and run 028, a second clean
clone of ``e0625ce``, gave the same netlist and DEF after the second round.
The sign-off run ended in SIGNOFF PASS with 28 checks passed, every own
check passed, and ``runs/signoff.csv`` holds its figures (record
``runs/030-closure-build.rst``).

``signoff run signoff/mpt.toml --release``, run as written with no ``-D``,
ended in SIGNOFF PASS twice. The configuration then named the first ECO
round's database and stream (``eco``) by default, so these two runs judged
run 030's layout after the first ECO round, not the third round's layout
that release 1.0 hands off; ``make signoff``, which passes the third round
with ``-D results``, judged that one in runs 030, 032 and 033. The first run, in run 030's checkout at commit
``7700661``, which holds run 030's record, passed 29 checks, its ``record``
check among them (20 of 20 figures within the record's tolerance). Its
``lock`` check did not apply, because that checkout lies where the tool
finds no lock of the limits. The second run, from the project's working
checkout at commit ``2f40326`` on the same layout, passed 30 checks, with
``lock`` (2 of 2 items) and ``record`` (20 of 20) among them.

Runs 032 and 033 are ``make signoff`` from two clean clones of commit
``7990509``, run side by side on 8 threads each. Both ended in SIGNOFF
PASS with 29 checks passed, ``record`` (20 of 20) among them, and every own
check passed. Their ``lock`` check did not apply, because the tool finds no
lock of the limits beside those clones. Their layouts have the same netlist
and DEF as run 030's build after every stage, sign-off's figures equal run
030's except the RTL simulation time, and so do the hand-off LEF, netlist,
Liberty models, constraints, scan chain definition and pin order. The GDS
and SPEF differ only in their time stamps. A single clean clone of commit
``7990509`` therefore reproduces the release.

Commit ``7990509`` completes these notes. The commits after ``8206197``
change only records and documents, so a build of ``7990509`` reads the same
inputs as run 030. To rebuild the release, clone the repository, check out
``7990509`` and run ``make signoff``. The repository holds no tags, so the
release is named by its commit. The flow runs on 8 threads, and a build reproduces the
figures only at that count. Run 032 took 3 hours 40 minutes from the clean
clone to the end of the own checks on a 15-core machine shared with a
second build. The README lists the tools it needs.

What is in it
=============

``make handoff`` gathers these files into ``build/handoff`` from the
layout after the ECO. Its manifest gives each file's commit, run and
checksum.

==========================  ==================================================
file                        contents
==========================  ==================================================
``mpt.gds``                 layout, without density fill
``mpt.lef``                 abstract, with antenna areas on every signal pin
``mpt_slow.lib``            timing model at 1.08 V and 125 C
``mpt_typ.lib``             timing model at 1.20 V and 25 C
``mpt_fast.lib``            timing model at 1.32 V and -40 C
``mpt.v``                   routed netlist
``mpt_slow.spef``           parasitics, capacitance scaled by 1.12
``mpt_typ.spef``            parasitics, nominal
``mpt_fast.spef``           parasitics, capacitance scaled by 0.88
``mpt_func.sdc``            constraints of mode ``func``
``mpt_shift.sdc``           constraints of mode ``shift``
``mpt_scan_chains.txt``     the eight scan chains in shift order
``mpt_pin_order.csv``       every pin with its edge, layer and offset
``mpt_manifest.txt``        commit, run and checksum of each file
==========================  ==================================================

The integration notes (*lammergeier-MPT integration notes*) tell you how to
place, power, clock and chain the instances, with the figures of this
release.

Figures
=======

All figures are from run 030 after its ECO, on sign-off's
extraction, unless the table says otherwise.

========================================  ==========================  =============================
figure                                    specification               release 1.0 (run 030)
========================================  ==========================  =============================
setup, mode ``func``, slow                slack >= 0, 5% OCV          +0.339 ns, TNS 0
setup, mode ``func``, typical / fast      slack >= 0                  +2.113 ns / +2.905 ns
hold, mode ``func``, slow / typ / fast    slack >= 0                  +0.277 / +0.196 / +0.116 ns
hold, mode ``shift``, fast                slack >= 0                  +0.116 ns
removal, mode ``shift``, fast             slack >= 0                  +0.148 ns
clock insertion and skew, slow            <= 2.7 ns, <= 0.6 ns        2.532 ns, 0.527 ns
register clock pin slew, typical          <= 150 ps                   70.43 ps
static IR drop                            <= 3% per rail              0.19% (VSS), 0.12% (VDD)
power on the bench's workload             none                        124.0 mW at typical
die                                       <= 3,470,000 um2            1,635.36 x 2,120.58 um,
                                                                      3,467,912 um2
logic cells                               about 32,000 (estimate)     64,656
DRC, LVS, antennas                        no violation                0, clean, 0 nets
model against netlist                     3% or 50 ps                 6,306 figures a corner agree
16-bin evaluation at full load            < 1,600 cycles              1,037 cycles
snapshot and error pass-through           <= 3 cycles, identical      2 cycles
========================================  ==========================  =============================

The worst model comparison figure of each arc class is given in the
verification notes (*lammergeier-MPT verification*, Model comparison).
The largest is the clock-to-output of ``err_out_data[29]`` at the slow
corner, 30 ps against an allowance of 125 ps. The check arcs agree within
2 ps at every corner, and there are no port-to-port paths.

Known limits and weaknesses
===========================

- The block has 64,656 logic cells against the requirements' estimate of
  about 32,000. The outline still meets 52% starting utilization and the
  die goal.
- The Liberty check arcs are measured on the same netlist and SPEF that the
  model comparison times, so for setup and hold that comparison tests the
  tables' interpolation and the port conditions, not an independent
  characterization.
- There is no Liberty model of mode ``shift``. The integration notes give
  the shift timing at every scan, reset and test pin at three corners.
- The GDS holds no density fill, and the DRC run leaves the density rules
  out. Fill and density are checked at the chip.
- The IR drop assumes each supply fed along the whole length of its
  TopMetal1 straps, and the power has no glitch component. The
  integration notes estimate the drop between your TopMetal2 vias.
- The kit has one nominal extraction rule set. The slow and fast SPEF scale
  capacitance by 1.12 and 0.88 and keep the nominal resistance.
- LVS treats the memories as black boxes, as the kit provides them.
- The RTL comparison holds ``scan_en`` and ``test_mode`` at 0 and leaves
  the scan outputs out. Shift alone is simulated on the routed netlist.
- One mutant survives (``served[4]`` in the scheduler), which no test at the
  ports can catch with the plan's pair schedule.
- An ``err_in_data`` pin carries up to 7.3 fF at typical, so the channel
  wire between two instances must stay under 2.7 fF (about 15 um of
  Metal3) for the chain to remain inside the port conditions the block is
  signed off under.
- The verification notes list the behaviour that no test covers (*What is
  not tested*).
