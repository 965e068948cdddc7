Gate tree levels
================

Run 020 ran the clock tree step and global route again on run 018's
placement, with the gate tree rebuild of commit ``e767038`` (6 threads,
beside run 018's ECO). It answers why the latest register of run 018 had
four buffers below its clock gate where the rebuild had counted three.

Cause
-----

On sign-off's extraction of run 018's routed layout, once the ECO had taken
two balance pads off, the latest sink was a lane register below the stage
gate ``u_update.u_lane[5].u_pipeline.g_stage_gate[2]`` at 2.752 ns. Its
path has the gate's own buffer and three rebuilt levels below it::

    clkbuf_leaf_12_clk/X            1.638
    g_stage_gate[2].u_gate/GCLK     1.911
    clkbuf_0_..._gated_clk/X        2.096
    clkbuf_gate_736/X               2.279
    clkbuf_gate_729/X               2.553
    clkbuf_gate_698/X               2.753

The rebuild counts the levels with the reach on the leaf clusters only,
which gives three below the gate for 148 registers, and rebuilds a tree
when that beats the old depth. It then built each level above the leaves
with twice the reach of the level below, which made more clusters than
the count assumed and a fourth level. The log still said::

    mpt clock gate trees: u_update.u_lane\[5\].u_pipeline.g_stage_gate\[2\].u_gate.u_gate, 148 registers, 18 of them out of reach, 3 levels below the gate instead of 4

Fix
---

Above the leaf clusters the rebuild now groups by fanout alone, as the count
does. The upper levels are ``sg13g2_buf_16`` driving at most 8 buffers.

Figures
-------

=================================  ===============  ===============
figure, run 018's placement        run 018          run 020
=================================  ===============  ===============
buffers added by the rebuild       928              898
balance, before its first round    1.511 to 2.601   1.511 to 2.502
balance pads                       40               23
balance, estimate at the end       2.153 to 2.528   2.037 to 2.452
global route setup, slow           -0.17 ns         -0.18 ns
global route setup TNS             -0.65 ns         -0.64 ns
global route overflow              0                0
=================================  ===============  ===============

The latest sink on the tree step's estimate moved 0.076 ns earlier and the
balance needed 17 fewer pads. Global route timing did not change. A walk
from the clock pin of ``u_update.u_lane[5].u_pipeline.stage_forget_shift[5]``
up to its gate in each tree step's database finds four buffers in run 018
(``clkbuf_0_...gated_clk``, ``clkbuf_gate_736``, ``clkbuf_gate_729``,
``clkbuf_gate_698``) and three in run 020 (``clkbuf_0_...gated_clk``,
``clkbuf_gate_710``, ``clkbuf_gate_681``).

Not checked
-----------

The tree was not routed, so its insertion on sign-off's extraction is not
known. Run 018 showed that the estimate can miss the routed clock wires by
0.3 ns on single branches.
