Rebuilt clock tree, from run 010's placement
============================================

Run 010's tree arrived 3.23 ns late at the latest register, read on
sign-off's slow extraction. Its latest branch, to bank 1's capture
registers, went through four trunk buffers (0.59 ns), three delay buffers
that the tree builder had added to balance the gated branches (0.39 ns), a
0.31 pF trunk net and long leaf nets. The tree step had balanced it on a
placement estimate taken with ideal clocks, which leaves the clock wires
out.

Fixes
-----

- The clock wire estimate was fitted to run 010's extraction (0.6 ohm and
  0.2 fF per um at slow, against the platform's 2.49 ohm and 0.145 fF), and
  clock nets are routed on Metal4 and Metal5. The median error of the
  estimated register arrivals fell from 0.38 ns to under 0.05 ns.
- The tree builder's 83 delay buffers are removed after the tree is built.
- The trunk steps are 800 um instead of 550, so three ``sg13g2_buf_16``
  cover the 1.8 mm from the pin to the roots.
- Nets over fanout 8 or with sinks more than 300 um from their driver are
  split. A buffer driver is cloned beside each group, so the group keeps its
  depth; a clock gate's loads get a buffer level instead, because cloning
  onto a gate's output gave that output 0.8 ns of slew on the first try.
- The tree is balanced from the top down on the new estimate.

This run took run 010's placement (commit ``ee2e2e1``) through the tree,
routing and the ECO with the flow of commit ``fc44ef4`` apart from the
rounding of the balance, on 4 threads, with the RTL and synthesis of run
010. Stage times: 4_1_cts 384 s, 5_1_grt
908 s, 5_2_route 7,181 s, 6_report 391 s.

Tree step::

    mpt clock: 83 delay buffers of the tree builder removed
    mpt clock trunk: 3 buffers over 1802 um from the pin to the roots
    mpt clock split: 72 drivers cloned, 61 sg13g2_buf_8 buffers inserted
    mpt clock balance: round 0, sinks from 1.611 to 2.674 ns, skew 1.063 ns
    mpt clock balance: sinks from 2.156 to 2.655 ns, skew 0.499 ns after balancing
    [INFO RSZ-0032] Inserted 1014 hold buffers.

Global routing ended with no overflow and -0.17 ns of setup on its own
estimate (run 010: -0.02 ns), with 347 hold buffers. Detailed routing ended
with no violation.

Result
------

The ECO of commit ``fc44ef4`` without its rounding change (window 0.45 ns)
started from -0.11 ns of setup and -0.05 ns of hold on sign-off's
extraction, padded 3 clock nets, added 21 hold buffers and the two reset
delay cells, and routed clean after antenna repair::

    mpt clock balance: round 0, sinks from 2.075 to 2.708 ns, skew 0.633 ns
    mpt clock balance: round 0, 3 nets padded, 3 sg13g2_buf_4 cells in all
    mpt eco: after repair, with estimates for the changed nets
    worst slack max 0.02
    worst slack min 0.03

Measured by ``make insertion``'s script on sign-off's slow extraction:

=====================================  =========  ========
layout                                 insertion  skew
=====================================  =========  ========
run 010 after its ECO                  3.231 ns   0.785 ns
this run before the ECO                2.708 ns   0.633 ns
this run after the ECO                 2.707 ns   0.585 ns
limit                                  2.7 ns     0.6 ns
=====================================  =========  ========

``signoff run --only slack,clocks,electrical`` on the layout after the
ECO::

    FAIL  electrical   15 of 20 items passed
      fail pending/fanout/*: nothing fails under the pending row mpt:electrical:fanout/*: remove the row
      fail slew/func/slow_1p08V_125C: 2 pins over; worst u_update.u_bank[1].u_cov_bank.u_ram/B_DIN[16] 0.6575 ns (at most 0.5952)
      fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place27676/X 314.4 fF (at most 300)
    FAIL  slack        41 of 43 items passed
      fail recovery/func/slow_1p08V_125C: -0.22737 ns (at least 0), u_core_reset.second_stage$_DFF_PN0_/Q to u_eval.word_count[3]$_DFFE_PN0P_/RESET_B; 6 of 701 endpoints miss
      fail pending/removal/shift/*: nothing fails under the pending row mpt:slack:removal/shift/*: remove the row
    OPEN  clocks
      fail slew/func/typ_1p20V_25C: 159.74 ps (at most 150), u_update.u_lane[4].u_pipeline.product_entry[17]$_DFF_P_/CLK; 1 of 9966 pins over

=====  ======  ==========  =========
mode   corner  setup (ns)  hold (ns)
=====  ======  ==========  =========
func   slow    -0.227      +0.090
func   typ     +2.153      +0.054
func   fast    +2.918      +0.020
shift  slow    +16.56      +0.144
shift  typ     +19.48      +0.054
shift  fast    +21.19      +0.020
=====  ======  ==========  =========

The clock fanout limit and the shift removal are met, skew is met, clock
pin slew is over on one register instead of 45, and insertion is 7 ps over
its limit. The only setup miss is new: the recovery of the core reset's
release into six registers of the evaluation unit. On the worst path the
test-mode reset multiplexer (an ``sg13g2_mux2_1``) drives 286 fF with a
1.8 ns slew, the far pins then need 0.79 ns of recovery time, and the
synchronizer is clocked at 2.54 ns against 2.07 ns at the capture register,
which the balance allows within its window::

    0.3493    2.8873 ^ u_core_reset.second_stage$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
    1.4103    4.2976 ^ _233879_/X (sg13g2_mux2_1)
   -0.7882    8.7101   library recovery time
              -0.2274   slack (VIOLATED)

The ECO's own timing read it as met, because the reset nets that its
repairs changed carry no wire in its session.

Next
----

- Buffer the reset multiplexer's output, which no repair step sized for
  recovery, or clock the reset synchronizer early within the skew window.
- Split upper tree nets with long wires, such as the 8-load, 0.47 pF net on
  the latest branch, by cloning as the leaves are, to win the last 7 ps of
  insertion.
- A second ECO round on a fresh extraction for the slew and capacitance
  misses that the first round cannot see.

Not run on this layout: the full sign-off, the scan shift simulation, the
views and the model comparison.
