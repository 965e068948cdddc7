Lane count from the first synthesis
===================================

The RTL at commit ``9baf9b9`` plus the evaluation unit's operand changes of
the working tree was synthesized with the flow's synthesis settings (the area
script of ABC, slow-corner library) at ``LANES`` = 6 and ``LANES`` = 7, each in
a build folder of its own. Nothing was placed. The counts come from the
flow's ``synth_stat.txt`` and leave out buffers, tie cells and memories, as
the sizing rule in the design plan does.

======================================  ==========  ==========
Count                                   L = 6       L = 7
======================================  ==========  ==========
All cells, as synthesized               129,742     144,346
Buffers and tie cells                   66,181      73,610
Memories                                7           8
Logic cells without buffers and ties    63,554      70,728
Flip-flops                              9,454       10,068
======================================  ==========  ==========

L = 6 lies nearest the planned 32,000 logic cells, so ``LANES`` stays 6.
Each further lane adds about 7,200 logic cells: a lane of about 4,800, its
share of the crossbar multiplexers and about 1,000 in the scheduler's sample
selection.

Both counts are about twice the plan's estimate. The per-unit counts from
the units' own synthesis explain most of the difference:

=====================================  ============  ===========
Unit                                   Synthesized   Plan
=====================================  ============  ===========
Lane, each                             4,792         2,100
Pair scheduler                         3,526         800
Crossbar                               3,131         2,500
Evaluation unit and normalizer         about 20,000  8,000
Host side (bridge, registers, clear,   about 1,600   2,600
weight staging)
=====================================  ============  ===========

The kit has no full-adder cell, so every multiplier and carry chain is built
from two-input gates, and the fetch buffer of the evaluation unit alone holds
1,152 flip-flops. The count stays inside the sign-off size bar, which allows
1.5 times the specification's 64,000 cells.
