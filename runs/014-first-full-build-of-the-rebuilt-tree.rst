First full build of the rebuilt tree
====================================

Run 014 was ``make signoff`` from a clean clone of commit ``487578e`` on 8
threads, resumed at the tree step after commit ``5099c4c``, which changes
only the balance script. It is the first full build with the reset
distribution, the memory input buffers and the converging ECO. The machine
stopped while sign-off's ``drc``, ``lvs``, ``levels``, ``goals``, ``faults``
and ``record`` checks were still running, and the build was not kept. The
figures below were read from its logs while it ran.

Stage times: synthesis 86 s, floorplan 42 s, global placement 428 s,
resizing 245 s, detailed placement 224 s, tree 376 s, global route 637 s,
detailed route 2,983 s, final report 380 s, ECO about 13 minutes.

Tree step
---------

The trunk took 2 buffers over 1,646 um, 6 gate trees were rebuilt, the
split cloned 64 drivers and inserted 73 ``sg13g2_buf_8``, and the balance
left the sinks between 2.155 and 2.578 ns on its estimate. Both reset
multiplexers got their ``sg13g2_mux2_2`` and ``sg13g2_buf_16``, 9 memory
inputs got a buffer and the repair inserted 1,115 hold buffers, with setup
at +0.03 ns and hold at +0.08 ns on the flow's estimate. Global route ended
with no overflow and detailed routing with no violation.

The first try of this build stopped in the balance: ``insert_buffer``
appends a number to the net name it is given, so the lookup of a group's
new net by name found nothing whenever a group needed more than one stage.
The balance now takes the net from the instance that ``insert_buffer``
returns (commit ``5099c4c``).

ECO
---

On sign-off's extraction of the routed layout the ECO started at +0.15 ns
of setup and -0.12 ns of hold. The balance read the sinks between 2.084 and
2.765 ns. The latest was the weight memory's ``A_CLK``, six stages down a
memory chain whose upper net (``clkbuf_3_2_0``, 0.49 pF) takes 0.43 ns of
wire, about 0.4 ns more than the tree step's estimate gave it. The reset
removal added one delay cell (``rst_n`` at fast from +0.016 to +0.247 ns,
``presetn`` at +0.176 ns), the repairs 28 buffers and 24 hold buffers, and
the pin repair mended 5 capacitance misses. The ECO ended at +0.07 ns of
setup and +0.03 ns of hold on its own timing.

Sign-off
--------

These checks passed: design, placement, size, structure, antenna, equiv,
bench, grid, crossings, parasitics, corners, coverage, macros, gatesim,
constrained, exceptions, sdc, power, mutants, routing and ir. Electrical,
clocks and rtl failed only because their pending rows of run 011 no longer
failed, so each asked for its row to be removed. Slack failed on hold:

=====  ======  ==========================================================
mode   corner  hold
=====  ======  ==========================================================
func   typ     -0.011 ns
func   fast    -0.030 ns, scan hop ``u_update.u_crossbar.g_band[5].read_row[5]`` to ``u_lane[1].product_entry[29]/SCD``
shift  fast    the same scan hop
=====  ======  ==========================================================

The capture register of that hop had its clock delayed by the ECO's
balance, and the hold repair left it at +0.03 ns on a clock net that
carried no wire in its session. The removal rows passed.

Own checks: the four-state simulation and the scan shift passed.
``make insertion`` read 2.702 ns of insertion, 2 ps over the limit, and
0.517 ns of skew.

=============================  ===========  ===========
figure                         run 013      run 014
=============================  ===========  ===========
insertion (sign-off, slow)     2.707 ns     2.702 ns
skew                           0.585 ns     0.517 ns
clock pin slew (typ)           160 ps       met
reset recovery (func, slow)    -0.227 ns    met
shift removal                  met          met
memory input slew, capacitance 2 and 1 over met
func setup after ECO (slow)    -0.227 ns    +0.07 ns
func hold (fast)               +0.020 ns    -0.030 ns
=============================  ===========  ===========

Fixes that followed
-------------------

- The ECO takes stages off a memory's clock chain while the memory is
  clocked after its capture registers on sign-off's extraction (on this
  run's layout: 5 stages, the latest sink from 2.765 to 2.685 ns before the
  balance), and then balances.
- The ECO repairs hold with the flow's margin of 0.08 ns, and new nets are
  named apart from their buffers, since four memory input nets lost their
  parasitics in sign-off's extraction through the name clash.
- The ECO repairs setup to a margin of 0.30 ns instead of 0.03 ns, since
  the setup slack fell from +0.15 to +0.07 ns in this ECO.
- Gate trees are also rebuilt when their buffers are over fanout 8 or out
  of reach (45 trees on this run's placement, the estimated latest sink
  from 2.58 to 2.48 ns), and input ports whose loads lie beyond 40 um get a
  buffer at the pin (56 inputs).

Not checked in this run: DRC, LVS, the levels, goals and faults checks, the
record, the views and the model comparison.
