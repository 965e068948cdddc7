===========================
lammergeier-MPT release 1.1
===========================

Release 1.1 of ``mpt``, the monopulse tracking engine, is the same RTL and
the same flat hard macro on IHP SG13G2 at 133 MHz as release 1.0, rebuilt
for chips that chain eight instances from its hand-off. Release 1.1 is
commit ``1f0b13c``. Its build, run 036, ran the stages up to the third ECO
round from commit ``fe1d49e``, whose flow inputs ``1f0b13c`` holds
unchanged, and everything from the fill stage on from ``1f0b13c``. The
repository holds no tags, so each release is named by its commit, and
release 1.0 remains buildable from commit ``7990509``.

What changed from 1.0
=====================

Edge pins
---------

In release 1.0 a west or east input pin carried up to 7.3 fF at the typical
corner, so only 2.7 fF of the 10 fF that the facing outputs are signed off
to drive was left for the channel wire. The pins drove hold delay cells and
buffers that lay 11 to 30 um inside the outline, behind a 10 um core
margin, and 20 output buffers lay 200 to 571 um from their pins (run 035's
record). In 1.1 every west and east input drives one fixed
``sg13g2_buf_1`` in the first sites of the row nearest its pin, every west
and east output buffer is moved to its pin after the clock tree, and the
rows stop 0.96 um inside the west and east edges. The outline shrinks to
1,617.12 by 2,105.46 um with the same core.

In the models of run 036 every west and east input pin carries 2.3 to
2.9 fF (2.5 to 2.7 fF at typical), against up to 7.7 fF in release 1.0.
So at least 7.1 fF of the outputs' 10 fF, about 39 um of Metal3, is left
for the channel wire. ``make input-pins`` holds every pin to 3.5 fF in
every model and fails on a planted pin of 3.6 fF. Pass-through stays 2
cycles in every configuration, and the port budgets are met at every
corner.

Density fill
------------

The GDS now holds active, poly and metal fill from Metal1 to TopMetal1,
drawn by the flow's fill stage after the third ECO round from the kit's
fill rules, and sign-off's DRC judges the kit's density rules on it.
TopMetal2 stays empty, because the specification leaves it to the chip.

On run 036 the fill takes Activ to 36.89%, GatPoly to 22.38%, Metal1 to
Metal5 to 44.50, 43.23, 38.11, 36.97 and 45.55%, and TopMetal1 to 38.11%.
Every density rule of the kit passes except TM2.c, the global TopMetal2
minimum of 25%, which the sign-off command judges over the block's outline
alone. The block can hold no TopMetal2, so that item stays open with a
reason that starts with ``tool:``, and ``make topmetal2`` stands in. The
LEF carries a comment and the ``DENSITY_FILL`` property that tell you not
to fill over the instance.

Sign-off extracts the routed database, and the fill exists only in the
stream, so the signed timing counts no fill capacitance. ``make
fill-timing`` bounds it: with every metal filler drawn as a grounded wire
in a copy of the database, sign-off's extraction and timing give func
setup at slow +0.102 ns (+0.236 ns without), hold at fast +0.087 ns
(+0.091 ns) and an insertion delay of 2.891 ns (2.747 ns). Floating
filler couples less than grounded filler, so the effect lies between the
two figures.

Scan shift models
-----------------

Liberty models of mode ``shift`` at the three corners
(``mpt_shift_slow.lib``, ``mpt_shift_typ.lib`` and ``mpt_shift_fast.lib``)
join the hand-off. ``make model-compare`` compares them with the routed
netlist in mode ``shift`` under the same port conditions as the functional
models, and ``make model-compare-fails`` plants two faults in a shift model
beside the five in a functional one.

On run 036 all 6,306 figures of each functional model and all 6,318 of
each shift model agree with the routed netlist at slow, typical and fast.
The worst figure of every corner and mode is a clock-to-output of
``apb_prdata`` under the slow and heavy condition, 10 to 12 ps apart, at
most 23% of its allowance. In release 1.0 the worst was the
clock-to-output of ``err_out_data[29]``, whose long wire inside the block
the output buffer at its pin has removed. All seven planted faults are
found.

How it was built and signed off
===============================

Run 036 is the release build, on 8 threads, alone on a 15-core machine
beside the fill trial. ``make eco`` ran from a clean clone of commit
``fe1d49e``, which holds the edge pin buffers and every flow change up to
the third ECO round. In the same checkout, fast-forwarded to commit
``1f0b13c``, ``make signoff MPT_RUN=036 SIGNOFF_ARGS=--record`` ran the
fill stage, the sign-off run and every own check. The commits in between
change the fill stage, views, checks and documents, none of which the
stages before the fill read. From synthesis to the end of the own checks
it took about 4 hours 30 minutes (record
``runs/036-release-1.1-build.rst``).

The sign-off run ended in SIGNOFF OPEN with 28 checks passed and the
``drc`` item TM2.c open, and ``runs/signoff.csv`` was renewed from it. The
own insertion check failed at 2.747 ns against 2.7 ns, so release 1.1 is
not signed off. ``signoff run --release`` was not run, because it allows
no open item.

What is in it
=============

``make handoff`` gathers these files into ``build/handoff`` from the
layout after the ECO and its fill. Its manifest gives each file's commit,
run and checksum.

==========================  ==================================================
file                        contents
==========================  ==================================================
``mpt.gds``                 layout with density fill from Metal1 to TopMetal1
``mpt.lef``                 abstract, with antenna areas on every signal pin
                            and the ``DENSITY_FILL`` property
``mpt_slow.lib``            timing model of mode ``func`` at 1.08 V and 125 C
``mpt_typ.lib``             timing model of mode ``func`` at 1.20 V and 25 C
``mpt_fast.lib``            timing model of mode ``func`` at 1.32 V and -40 C
``mpt_shift_slow.lib``      timing model of mode ``shift`` at 1.08 V and 125 C
``mpt_shift_typ.lib``       timing model of mode ``shift`` at 1.20 V and 25 C
``mpt_shift_fast.lib``      timing model of mode ``shift`` at 1.32 V and -40 C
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

All figures are from run 036 after its ECO, on sign-off's extraction
without fill, unless the table says otherwise.

========================================  ==========================  ==================  =====================
figure                                    specification               release 1.0         release 1.1
                                                                      (run 030)           (run 036)
========================================  ==========================  ==================  =====================
setup, mode ``func``, slow                slack >= 0, 5% OCV          +0.339 ns           +0.236 ns, TNS 0
setup, mode ``func``, typical / fast      slack >= 0                  +2.113 / +2.905 ns  +1.810 / +2.697 ns
hold, mode ``func``, slow / typ / fast    slack >= 0                  +0.277 / +0.196 /   +0.230 / +0.168 /
                                                                      +0.116 ns           +0.091 ns
setup, mode ``shift``, slow               slack >= 0                  +19.163 ns          +19.577 ns
hold, mode ``shift``, slow / fast         slack >= 0                  +0.311 / +0.116 ns  +0.230 / +0.091 ns
clock insertion, slow                     <= 2.7 ns                   2.532 ns            2.747 ns (missed)
clock skew, slow                          <= 0.6 ns                   0.527 ns            0.474 ns
register clock pin slew, typical          <= 150 ps                   70.43 ps            108.82 ps
west and east input pin, worst            at most 3.5 fF              7.7 fF (slow)       2.9 fF (fast)
static IR drop                            <= 3% per rail              0.19%               0.15% (1.77 mV)
power on the bench's workload             none                        124.0 mW            124.8 mW at typical
die                                       <= 3,470,000 um2            3,467,912 um2       1,617.12 x 2,105.46
                                                                                          um, 3,404,781 um2
logic cells                               about 32,000 (estimate)     64,656              64,656
DRC, LVS                                  no violation                0 (no density),     TM2.c open, every
                                                                      clean               other rule met with
                                                                                          density; clean
16-bin evaluation at full load            < 1,600 cycles              1,037 cycles        1,037 cycles
snapshot and error pass-through           <= 3 cycles, identical      2 cycles            2 cycles
========================================  ==========================  ==================  =====================

Figures that moved by more than 50 ps: func setup at slow (-103 ps),
typical (-303 ps) and fast (-208 ps), shift setup at slow (+414 ps),
typical (+122 ps) and fast (+83 ps), shift hold at slow (-82 ps), the
insertion delay (+215 ps), skew (-53 ps) and the mean ``clk`` arrival
(+150 ps at slow, +98 ps at typical, +70 ps at fast). They follow from the
new placement around the edge buffers and the smaller core margin, on
which the clock tree was rebuilt. The latest clock sinks are the gated
trees of the ingest entries, the scheduler's held sample and the
evaluation unit's weight rows, at 2.73 to 2.75 ns.

Known limits and weaknesses
===========================

- The clock insertion delay is 2.747 ns against the specification's
  2.7 ns. Your tree must allow for it when it balances the instances.
- The kit's global TopMetal2 density rule (TM2.c) is open on the block
  alone. Your TopMetal2 grid and fill over the instance decide it at the
  chip.
- The signed timing counts no fill capacitance. The bound above is for
  grounded filler, and func setup at slow stays positive under it.
- The block has 64,656 logic cells against the requirements' estimate of
  about 32,000. The outline still meets 52% starting utilization and the
  die goal.
- The Liberty check arcs are measured on the same netlist and SPEF that the
  model comparison times, so for setup and hold that comparison tests the
  tables' interpolation and the port conditions, not an independent
  characterization.
- The IR drop assumes each supply fed along the whole length of its
  TopMetal1 straps, and the power has no glitch component.
- The kit has one nominal extraction rule set. The slow and fast SPEF scale
  capacitance by 1.12 and 0.88 and keep the nominal resistance.
- LVS treats the memories as black boxes, as the kit provides them.
- The RTL comparison holds ``scan_en`` and ``test_mode`` at 0 and leaves
  the scan outputs out. Shift alone is simulated on the routed netlist.
- One mutant survives (``served[4]`` in the scheduler), which no test at the
  ports can catch with the plan's pair schedule.
- The stricter antenna reading of the sign-off command's notes was run on
  release 1.0's GDS only.
- The verification notes list the behaviour that no test covers (*What is
  not tested*).
