First run of the committed RTL to global route
==============================================

The RTL at commit ``9033f22``, with ``LANES`` at 6, was taken through
synthesis, floorplan, placement, the stock clock tree with the project's
post-tree repair, and global route. Global route did not converge. Detailed
routing was not started, and nothing was extracted.

Synthesis and floorplan
-----------------------

====================================  ====================
Item                                  Value
====================================  ====================
Cells as synthesized                  129,742
Buffers and tie cells                 66,181
Logic cells without buffers and ties  63,554
Flip-flops                            9,454
Clock gates                           191
Core                                  1600.32 x 2082.78 um
Die                                   1620.48 x 2105.46 um
Utilization at the start              51.9%
Band between the stacks               707.8 to 1568.7 um
Channels                              55.1 to 55.8 um
Utilization after placement           58.1%
====================================  ====================

The logic is about twice the planned 32,000 cells, so the core is 16% wider
and taller than the plan's 1,380 by 1,795 um, and the band is 861 um tall
instead of about 550 um. The floorplan check passed, and ``signoff run
--early`` on the placed database passed lock, sdc, constrained and
exceptions in both modes::

    PASS  constrained  19 of 19 items passed, 59 s
    PASS  exceptions   3 of 3 items passed, 59 s
    PASS  sdc          21 of 21 items passed, 59 s

Timing after placement
----------------------

Timed with the functional constraints, placement parasitics and ideal
clocks:

=======================================  ========
Figure                                   Value
=======================================  ========
Setup worst slack, slow corner           -0.59 ns
Setup total negative slack, slow corner  -9.07 ns
Hold worst slack, fast corner            -0.28 ns
Hold worst slack, both corners           -0.67 ns
=======================================  ========

===========================================  ================================================  ========
Start                                        End                                               Slack
===========================================  ================================================  ========
``u_eval.g_unit[0].u_cmac.u_k3.product[2]``  ``u_eval.g_unit[0].u_cmac.sum_real[35]``          -0.59 ns
(CMAC 0 product)                             ``u_eval.g_unit[0].u_cmac.u_k1.partial[50]``      -0.58 ns
(CMAC 1 product)                             ``u_eval.g_unit[1].u_cmac.sum_real[35]``          -0.54 ns
(lane 4 update)                              ``u_update.u_lane[4].u_pipeline.write_data[21]``  -0.20 ns
(evaluation result)                          ``u_eval.power[35]``                              -0.20 ns
===========================================  ================================================  ========

The worst path is a 60-level carry chain from a product register into the
CMAC accumulator. The hold misses before the tree are on the memories' data
inputs, as planned.

Clock tree
----------

The stock tree builder (clusters of 8 within 60 um, buffers every 100 um)
gave a latency of 3.92 ns at the worst register against 2.36 ns at the
nearest, for a setup skew of 1.73 ns::

    Clock clk
       3.92 source latency u_weight_store.u_weight_mem.read_pending$_DFF_PN0_/CLK ^
      -2.36 target latency u_weight_store.u_weight_mem.u_capture_gate.u_gate/CLK ^

Both miss the specification's 2.7 ns insertion and 0.6 ns skew. The repair
after the tree inserted 1,315 hold buffers and left setup at -1.46 ns on 781
endpoints, led by reset pins::

    final |       0 |     336 |       31 |      0 |     0 |    +0.2% |   -1.464 |     -108.8 |     -805.6 |    781 | u_eval.word_count\[1\]$_DFFE_PN0P_/RESET_B

These were the paths from ``rst_n`` through the test bypass of the reset
synchronizer, which the flow times because it leaves ``test_mode`` free.
Their input delay counted from the mean clock arrival after the tree, so the
7.518 ns bound on ``rst_n`` absorbed the tree's latency (run 005 has the fix).

Global route
------------

Global route stopped with a total overflow of 1,320::

    Metal2          243572        151901           62.36%             0 /  1 / 340
    Metal3          424975        230596           54.26%             1 /  1 / 56
    Metal4          600926        223880           37.26%             1 /  2 / 818
    Metal5          735349        150042           20.40%             2 /  1 / 106
    Total          2004822        756419           37.73%             4 /  5 / 1320
    [ERROR GRT-0116] Global routing finished with congestion.

=========================================  ========
Region                                     Overflow
=========================================  ========
Over bank 3                                734
Over bank 4                                555
Channel between banks 4 and 3              17
Stack edges                                12
Channel between banks 2 and 1              1
Channel between banks 5 and 4, west mouth  1
=========================================  ========

Of the 1,253 markers over the two memories, 1,123 are vertical, on grid
cells with no vertical capacity at all, since the memories block Metal1 to
Metal4 and Metal5 runs level. They belong to about 70 nets that join the
lower south channels to the band straight across banks 3 and 4, among them
bank 5's read data (``u_update.u_bank[5].u_cov_bank.macro_read_data``) and
leaf nets of the clock tree. Their way around the stack runs through a
column up to 350 um to the side, and the router did not find it. The same
placement routed with an overflow of 17 before the tree (run 001). The
channels themselves, and their mouths, stayed within a few units.
