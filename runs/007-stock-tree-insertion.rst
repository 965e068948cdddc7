Insertion delay of the stock clock tree
=======================================

The committed flow at commit ``2673245`` (the RTL of ``8611e33``, with the
memory cells packed in front of their pins) was run from synthesis through
the stock clock tree and the post-tree repair, in a build folder of its own.
The project's insertion script then read the tree database with the
slow-corner libraries alone and placement-estimated parasitics, and took the
rising arrival of ``clk`` at all 9,897 register clock pins and the 13 memory
clock pins::

    clock_insertion: 9910 sinks of clk, memory clock pins included, latest 3.602 ns at u_core_reset.first_stage$_DFF_PN0_/CLK
    clock_insertion: earliest 3.086 ns at u_regs.capture_bin[3]$_DFFE_PN0P_/CLK
    clock_insertion: insertion 3.602 ns (limit 2.7), skew 0.516 ns (limit 0.6)
    clock_insertion: FAIL

================  ========  =============
Figure            Run 007   Specification
================  ========  =============
Insertion delay   3.60 ns   2.7 ns at most
Skew              0.52 ns   0.6 ns at most
================  ========  =============

The skew is inside its limit, but even the earliest sink sees 3.09 ns, so
the common part of the tree from the south pin is too slow, not its
balance. The post-tree repair inserted 1,066 hold buffers. Nothing was
extracted, so the figures rest on estimated wire parasitics, and the
fast corner was not read. The next step is a planned trunk from the south
pin to the band with larger buffers and fewer levels.
