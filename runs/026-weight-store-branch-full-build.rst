Weight store branch fix in a full build
=======================================

Run 026 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit ``82bd48e`` on 8 threads. Run 027 is ``make signoff`` from a second
clean clone of the same commit on 8 threads, started at the same time. Both
test the tree step's placement of buffers near their loads from run 025's
record.

Clock tree
----------

The tree step reads the same in both runs::

    mpt clock detours: 20 moves, 0 leaf moves, 7 buffers left driving a load more than 100 um round a memory
    mpt clock balance: sinks from 2.014 to 2.431 ns, skew 0.418 ns after balancing

The leaf of the weight store's clock gates now stands in the column west
of the south memory stack at (445, 272), between the channels of its loads.
On sign-off's slow extraction of the routed layout before the ECO, the
latest sink reads 2.510 ns (run 025: 2.729 ns). After the second ECO
round, ``make insertion`` reads in both runs::

    clock_insertion: 9910 sinks of clk, memory clock pins included, latest 2.504 ns at u_weight_store.memory_data[36]$_SDFF_PP0_/CLK
    clock_insertion: earliest 2.032 ns at u_update.u_scheduler.g_issue[3].sample_j[2]$_DFF_P_/CLK
    clock_insertion: insertion 2.504 ns (limit 2.7), skew 0.472 ns (limit 0.6)
    clock_insertion: PASS

The ECO kept its setup margin in both rounds::

    mpt eco: before repair      worst slack max 0.22   worst slack min -0.04   (round 1)
    mpt eco: after pin repair   worst slack max 0.34   worst slack min 0.12    (round 1)
    mpt eco: before repair      worst slack max 0.31   worst slack min 0.03    (round 2)
    mpt eco: after pin repair   worst slack max 0.31   worst slack min 0.12    (round 2)

Sign-off
--------

Both sign-off runs ended in SIGNOFF FAIL on one check::

    FAIL  clocks       14 of 16 items passed
          fail slew/func/typ_1p20V_25C: 297.02 ps (at most 150), u_eval.issue_weight[6]$_DFF_P_/CLK; 2 of 9966 pins over
          fail slew/shift/typ_1p20V_25C: 297.02 ps (at most 150), u_eval.issue_weight[6]$_DFF_P_/CLK; 2 of 9966 pins over
    SIGNOFF FAIL mpt (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

Run 027, without ``--record``, compared its figures with ``runs/signoff.csv``
of run 024 and passed the ``record`` check (28 passed). Every figure of
run 027's report equals run 026's except the time of the RTL simulation,
so the build reproduces exactly at 8 threads.

Cause of the slew miss. The two registers, ``u_eval.issue_weight[6]`` and
``u_weight_store.memory_write``, sit in the channel between banks 4 and 3
at x = 603 to 648 um. Their buffer ``clkbuf_5_1__f_clk_regs`` also drives
a leaf above bank 3. Under the new rule the tree step moved it to the
point nearest its farthest load, the column east of the stack at
(1175, 608), 570 um from the two registers (run 025: (637, 529), beside
them). The rule is right for a buffer that drives clock gates, whose delay
grows with a slow edge, and wrong for one that drives registers.

Every own check passed on both builds, and each ``make signoff`` ended
with exit status 0: clock insertion, four-state, scan shift and its
broken-chain case, model comparison at three corners (6,306 figures a
corner) and its planted errors, views, hand-off and its faults, and the
bank collision case::

    scan_shift: PASS, 8 chains, 9966 flops
    model-compare slow PASS: 6306 figures within the allowance under 3 conditions, limits met
    handoff: PASS, 13 files and mpt_manifest.txt in build/handoff
    bank_collision: the same-row read was detected

Figures, sign-off extraction, 5% OCV, TNS 0 everywhere (run 024 before,
run 026 after):

=====================================  ==========  ==========
figure                                 run 024     run 026
=====================================  ==========  ==========
clock insertion, slow (own check)      2.775 ns    2.504 ns
clock skew, slow (own check)           0.558 ns    0.472 ns
register clock pin slew, typical       106.79 ps   297.02 ps
func setup, slow / typical / fast      +0.354 ns   +0.325 ns
                                       +2.119 ns   +2.003 ns
                                       +2.902 ns   +2.878 ns
func hold, slow / typical / fast       +0.237 ns   +0.244 ns
                                       +0.155 ns   +0.161 ns
                                       +0.081 ns   +0.097 ns
shift hold, fast                       +0.081 ns   +0.114 ns
shift removal, fast                    +0.143 ns   +0.148 ns
IR drop, worst rail                    0.19%       0.19% (2.26 mV)
power on the workload                  124.1 mW    124.1 mW
DRC, LVS                               0, clean    0, clean
=====================================  ==========  ==========

Figures that moved by more than 50 ps: insertion (-271 ps) and skew
(-86 ps) for the leaf move, clock pin slew (+190 ps) for the buffer named
above, and func setup at typical (-116 ps), because the weight store's
registers, which capture paths from the clear logic, now take their clock
0.2 ns earlier.

Next fix
--------

The tree step now keeps the shortest-path point for every buffer that does
not drive clock gates alone, and it refuses a move that puts a register
more than 150 um of wire (``MPT_CLOCK_DETOUR_REACH``) from its buffer
when it was nearer before. On run 025's placement it reads::

    mpt clock detours: 23 moves, 11 kept beside their registers, 0 leaf moves, 12 buffers left driving a load more than 100 um round a memory

The weight store's leaf and the north stack's leaf still move beside
their clock gates, ``clkbuf_5_1__f_clk_regs`` stays at (637, 529), and no
register is more than 293 um (Manhattan) from its buffer, as in run 025.
A global route of that tree step's database (the global-route wire
estimate at slow, not sign-off's extraction) reads:

==============================  ==========  ==========  ==========
figure                          run 025     82bd48e     next fix
==============================  ==========  ==========  ==========
latest sink                     2.433 ns    2.383 ns    2.427 ns
weight store data branch        2.433 ns    2.332 ns    2.329 ns
skew                            0.534 ns    0.465 ns    0.504 ns
==============================  ==========  ==========  ==========

The latest sink is now a lane 1 register below ``clkbuf_leaf_8_clk_regs``,
whose input wire goes round bank 3 from ``clkbuf_5_1__f_clk_regs``, 0.1 ns
after every other branch. In run 026 that branch read 2.468 ns before the
ECO on sign-off's extraction, so the routed insertion may come close to
2.6 ns.

The tree step's database of that change was then globally and detailed
routed on run 025's placement with the flow's own settings on 8 threads
(ORFS ``route`` and ``finish``, no ECO). On the flow's own extraction of
the routed layout (OpenRCX, ``6_final.spef``, not sign-off's), against run
026's routed layout before its ECO on the same extraction:

======================================  ==========  ==========
figure, routed, before the ECO          run 026     01eab94
======================================  ==========  ==========
worst register clock pin slew, typical  296.7 ps    72.8 ps
latest sink, slow                       2.421 ns    2.515 ns
earliest sink, slow                     1.918 ns    1.934 ns
======================================  ==========  ==========

The slew miss is gone in that layout, and the latest sink, now lane 5's
product registers below the gate tree that crosses bank 2, is 94 ps later
than run 026's. Sign-off's extraction read run 026's layout 89 ps later than
the flow's, so the insertion after the ECO may be near 2.6 ns.

Not checked
-----------

That change has not been through the ECO, sign-off or the own checks in a
full build, so its insertion and slew after the ECO are not known.
