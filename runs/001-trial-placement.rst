Trial placement of the first complete RTL
=========================================

The RTL of the working tree at commit ``ed2a6be``, with the four evaluation
helper modules that ``design.json`` did not list yet, was taken through
synthesis, floorplan and placement, and then routed globally straight from
the placed database without a clock tree. The run was made to test the
constraints and the floorplan scripts on the real netlist before the file
list was complete. Nothing in it was timed with a built clock tree or with
extracted parasitics.

Synthesis
---------

Yosys mapped the design against the slow-corner library with the area
script of ABC.

============================================  ========
Cells                                         Count
============================================  ========
All, as synthesized                            136,724
Buffers and tie cells                           69,753
Memories                                             7
Logic cells without buffers and ties            66,964
Flip-flops                                       9,382
Clock gates                                        176
============================================  ========

The logic count is about twice the planned 32,000. The sign-off size check
allows 1.5 times the specification's 64,000 cells.

Port and reset constraints
--------------------------

The first placement reported a worst setup slack of -6.76 ns and a total of
-51,632 ns::

    u_eval.u_fetch.g_bank[2].g_slot[0].g_entry.u_entry_gate.u_gate/SCE (sg13g2_slgcp_1)    7.32   14.08   -6.76 (VIOLATED)

The flow leaves ``scan_en`` and ``test_mode`` free. ``scan_en`` reaches
9,382 scan enables and 176 clock gates, and it also carried a ``pclk`` input
delay, so its paths into the ``clk`` domain fell under the 7.518 ns crossing
bound. Sign-off holds both pins constant in each mode, so these paths are
never timed there. The functional constraints now cut the paths from the two
pins in the flow only, and give them a ``clk`` input delay alone.

The next worst group was ``presetn`` into the APB registers through the test
bypass of the reset synchronizer, at -1.55 ns. Its input delay of 8 ns (40%
of the APB period) exceeded the 7.518 ns bound that both resets had shared.
Each reset is now bounded by its own clock's period.

==========================================  ==========  =========
Setup at the slow corner, after placement   Before       After
==========================================  ==========  =========
Worst slack                                 -6.76 ns    -0.79 ns
Total negative slack                        -51,632 ns  -16.05 ns
==========================================  ==========  =========

The remaining worst paths end in the pair scheduler (``sample_j`` of issue
slot 4, 30 logic levels from ``lane_bank``) and in the accumulator of
evaluation unit 1 (``sum_real[34]``, -0.75 ns). Hold at placement, with ideal
clocks, is -0.29 ns at the fast corner into the weight memory's data inputs,
as expected before the clock tree and hold repair.

Starting utilization
--------------------

The core was sized at 51.9%, but the floorplan check measured 54.2% in the
floorplan database::

    FAIL outline/utilization: 54.2% at the start, the target is 52%

Synthesis had left 8,694 flip-flops without a reset, and the floorplan step
gave each of their ``RESET_B`` pins a tie cell of its own (9,106 ``tiehi`` and
1,293 ``tielo`` cells in all, 75,000 um2). The sizing now counts one tie cell
for every pin that a tie drives.

Global route
------------

With the layer reserves of the global-route step (0.65 on Metal2, 0.5 on
Metal3, 0.15 above), the placed design routed with a total overflow of 17::

    Metal3          408904        207201           50.67%             1 /  0 /  4
    Metal4          579601        190429           32.86%             0 /  1 /  3
    Metal5          704937        121425           17.22%             1 /  0 / 10
    Total          1928077        661713           34.32%             2 /  1 / 17

=============================================  ========
Region                                         Overflow
=============================================  ========
Channel between banks 2 and 1, west mouth             4
Channel between banks 2 and 1, east mouth             4
Over the west edge of bank 2                          8
Channel between banks 5 and 4, inside                 1
=============================================  ========

No clock tree was built, so the clock nets were routed as plain nets.
