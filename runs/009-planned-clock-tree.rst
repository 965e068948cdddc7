Planned clock tree
==================

The flow of commit ``6df4981`` was run from a clean clone with ``make
signoff`` on 8 threads. It holds the memory clock pins off the tree, builds
the tree with a buffer at least every 300 um, replaces the wire from the
south pin by a trunk of four ``sg13g2_buf_16``, delays early leaf nets and
hangs each memory ahead of its capture registers (design plan, section
Clock tree).

Before routing, the tree step printed, with placement estimates::

    mpt clock trunk: 4 buffers over 1674 um from the pin to the roots
    mpt clock skew: registers from 1.586 to 2.175 ns before repair
    mpt clock skew: 1212 sg13g2_buf_4 buffers on 780 leaf nets
    mpt clock skew: registers from 1.833 to 2.175 ns after repair
    mpt memory clocks: u_update.u_bank\[5\].u_cov_bank.u_ram hung on delaynet_53_clk through 5 buffers, gate at 1.259 ns, capture register ... at 1.898 ns

Setup was met at global route (WNS 0.00 ns, TNS 0.00 ns), and detailed
routing ended with no violation. ``make signoff`` then stopped at the
insertion script, which at that commit still read the tree database with
placement estimates and propagated clocks (3.56 ns, skew 0.80 ns). On the
routed layout with the flow's extracted SPEF the same script reads::

    clock_insertion: 9910 sinks of clk, memory clock pins included, latest 2.952 ns at u_core_reset.first_stage$_DFF_PN0_/CLK
    clock_insertion: earliest 2.064 ns at u_update.u_bank[5].u_cov_bank.u_ram/A_CLK
    clock_insertion: insertion 2.952 ns (limit 2.7), skew 0.888 ns (limit 0.6)

Most registers arrive between 2.2 and 2.6 ns. About 150 sinks lie above
2.7 ns: the two stages of the core reset synchronizer in the south-west
corner beside the reset pin (2.95 ns), the read-pending registers beside
banks 0 and 1 at the north edge (2.84 ns), and the capture registers of
bank 2 (2.82 ns). The memories arrive 0.4 to 0.7 ns before their capture
registers, more than the 0.05 to 0.15 ns planned. The placement estimate
read the tree 0.3 to 0.8 ns faster than extraction, and most on the longest
branches, so the skew repair and the memory chains, which were sized from it,
leave the far corners late and the memories early.

Sign-off's parasitics check found 29 memory clock nets without parasitics.
Each had the name of its buffer, and SPEF maps nets and instances through
one name table. The four trunk nets had the same fault, so the figures
above leave out the trunk's wires and read the tree too fast. Run 010, where
the ECO renamed those nets, shows the size of the error: its insertion rose
from 2.77 to 3.12 ns once the trunk's 0.06 to 0.31 pF of wire were read. The
clock scripts now name their nets apart, and the ECO renames such nets.

==============================  =================  =====================
figure                          stock (run 008)    planned tree
==============================  =================  =====================
insertion, routed, slow         3.49 ns            2.95 ns, trunk unread
skew, routed, slow              0.61 ns            0.89 ns
hold buffers, tree step         1,066              574
setup WNS at global route       -0.02 ns           0.00 ns
==============================  =================  =====================

Both insertion and skew miss their limits. The next step is to size the
skew repair and the memory chains from extracted parasitics, in the ECO on
the routed layout, and to keep the reset synchronizer out of the corner
that the tree must reach.
