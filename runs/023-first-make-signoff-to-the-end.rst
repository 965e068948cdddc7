First make signoff to the end
=============================

Run 023 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit ``fbd15e6`` on 8 threads, the first full build with the tree buffers
moved clear of the memory rows. It ran to the end in 155 minutes and
renewed ``runs/signoff.csv``. The sign-off run ended in SIGNOFF FAIL with 26
checks passed and two failed::

    FAIL  slack        42 of 44 items passed
            fail pending/hold/func/fast_1p32V_m40C: nothing fails under the pending row ...: remove the row
            fail pending/hold/shift/fast_1p32V_m40C: nothing fails under the pending row ...: remove the row
    FAIL  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 155.81 ps (at most 150), u_weight_store.memory_read$_DFF_PN0_/CLK; 2 of 9966 pins over
            fail slew/shift/typ_1p20V_25C: 155.81 ps (at most 150), u_weight_store.memory_read$_DFF_PN0_/CLK; 2 of 9966 pins over

Every own check passed, the clock insertion check among them::

    clock_insertion: insertion 2.516 ns (limit 2.7), skew 0.422 ns (limit 0.6)
    clock_insertion: PASS

The tree step gave the same log lines as run 022 (2,744 tree buffers, 22
with a detour before the moves), so the placement and tree of run 018 and
022 were built again exactly.

Clock pin slew
--------------

The two pins over the limit are the weight store's ``memory_read`` and
``read_pending`` registers, at y = 151 um in the channel of the weight
memory. Their leaf buffer ``clkbuf_clone_8`` (``sg13g2_buf_16``) stands
beside its driver at (866, 533) in the channel of bank 4, so its wire
leaves one channel, goes round the end of the bank 5 row and enters the
other, 0.184 pF of wire for two loads. The tree step logged it among the
buffers it could not clear::

    mpt clock detours: clkbuf_clone_8 still drives a load 608 um round a memory

Moving the buffer was judged by the path from its driver to its farthest
load, which is the same wherever the buffer stands on that path, so the
step left it. The fix in the tree step moves a leaf buffer beside its
registers when all of them are reachable from their centre without a
detour, which puts the long wire on the buffer's input and a short wire on
the register clock pins. Run again on run 023's tree, it moves three leaf
buffers, this one among them.

Setup margin in the second ECO round
------------------------------------

Setup at slow fell from +0.215 ns after the first ECO round (run 022) to
+0.051 ns, on a path from the crossbar's ``write_row`` register to the
enable of a fetch buffer clock gate. The second round's hold repair spent
it::

    mpt eco: before repair      worst slack max 0.21   worst slack min -0.01
    mpt eco: after repair       worst slack max 0.07   worst slack min 0.12

The hold repair ran without a setup margin, so it could take setup down to
zero while it lifted every endpoint to its 0.12 ns hold margin. Given the
ECO's setup margin of 0.30 ns, the same round on run 023's first-round
layout and extraction, on 6 threads, ended at +0.32 ns setup and +0.12 ns
hold on the ECO's own timing::

    mpt eco: after routing, with placement estimates for the changed nets
    worst slack max 0.32
    worst slack min 0.12

Sign-off's ``slack`` check on that layout, with its own extraction, read
setup +0.297 ns at slow and hold +0.108 ns at fast, and every other timing
item met. Its clock pin slew was still 155.81 ps, since the ECO does not
move tree buffers.

Figures
-------

Sign-off of run 023 after both ECO rounds, extracted, 5% OCV:

=====================  ==========  ==========  ==========
mode, check            slow        typical     fast
=====================  ==========  ==========  ==========
func setup             +0.051 ns   +2.062 ns   +2.892 ns
func hold              +0.166 ns   +0.198 ns   +0.108 ns
func recovery          +2.513 ns   +4.330 ns   +5.321 ns
func removal           +0.655 ns   +0.371 ns   +0.223 ns
shift hold             +0.309 ns   +0.198 ns   +0.108 ns
shift removal          +0.438 ns   +0.245 ns   +0.144 ns
=====================  ==========  ==========  ==========

TNS is 0 in every mode and corner. Against run 018:

=============================================  ==========  ==========
figure                                          run 018     run 023
=============================================  ==========  ==========
latest clock sink, sign-off extraction          2.870 ns    2.516 ns
skew                                            0.507 ns    0.422 ns
worst register clock pin slew, typical          122 ps      155.81 ps
func setup, slow                                +0.197 ns   +0.051 ns
func hold, fast                                 -0.035 ns   +0.108 ns
shift hold, fast                                -0.022 ns   +0.108 ns
static IR drop, worst rail                      0.14%       0.19% (VSS)
power on the workload, typical                  124.8 mW    123.8 mW
DRC, LVS, antennas                              clean       clean
=============================================  ==========  ==========

The insertion (-354 ps), clock pin slew (+34 ps), setup (-146 ps) and hold
at fast (+143 ps) moved by more than 50 ps, for the two causes above and
the tree moves of run 022. Stage times on 8 threads: synthesis 53 s,
floorplan 30 s, placement 6.7 min, clock tree 3.7 min, global route
6.6 min, detailed route 29 min, first ECO round 32 min, second 29 min, and
sign-off 38 min (DRC 35 min of it).

Not checked
-----------

The leaf buffer moves and the hold repair's setup margin are not yet in a
full build. The second round with the setup margin was measured by
sign-off's ``parasitics``, ``slack``, ``clocks`` and ``electrical`` checks
only, on 6 threads, and the flow runs it on 8.
