Pad trim build
==============

Run 021 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit ``0dd27f7`` on 8 threads, the first full build with the second ECO
round, the ECO's pad removal and the gate tree grouping by fanout. It was
stopped during the first ECO round's detailed route, because the latest
sink had no balance pad left to remove and sat at 2.780 ns against the
2.7 ns insertion limit, which no later step can lower. No sign-off run and
no own check was made on it, and ``runs/signoff.csv`` was not renewed.

Up to the tree step the build repeats run 018 and run 020 exactly. The
placed database ``3_4_place_resized.odb`` has the same checksum as run
018's, and ``4_cts.odb`` the same as run 020's. Run 022 and two sign-off
timing runs shared the machine from global route on.

Clock tree
----------

``make insertion``'s script on sign-off's extraction of the routed layout
before the ECO::

    clock_insertion: latest 2.843 ns at u_core_reset.second_stage$_DFF_PN0_/CLK
    clock_insertion: earliest 2.000 ns at u_update.u_crossbar.g_band[2].read_row[1]$_DFF_P_/CLK
    clock_insertion: insertion 2.843 ns (limit 2.7), skew 0.843 ns (limit 0.6)

The ECO's first round then removed one pad::

    clock pad trim: latest sink u_core_reset.second_stage$_DFF_PN0_/CLK at 2.843 ns, clk_pad_332191 removed
    clock pad trim: latest sink u_weight_store.memory_data[32]$_SDFF_PP0_/CLK at 2.780 ns has no pad on its path

The two late branches have the same cause. The tree builder placed level
4 and level 5 buffers of the register tree, and the root of the weight
store's data gate tree, in the 56 um channels between two memory rows,
with their loads beyond a memory. Clock nets route on Metal4 and Metal5
only, a memory blocks Metal4 and Metal5 runs east to west, so such a wire
leaves the channel at its end and comes back. The path to the reset
synchronizer shows it::

    clkbuf_4_0_0_clk_regs    (800,529)   channel between banks 4 and 3
    clkbuf_5_0__f_clk_regs   (844,525)   arrival 2.315, slew 0.063
    clkbuf_leaf_118_clk_regs (275,19)    arrival 2.576, slew 0.507

Of 2,963 clock nets, 22 have more than 1.5 times their bounding box plus
100 um of routed wire. The worst, ``clknet_3_5_0_clk``, has 2,518 um for a
1,134 um box. The tree step's
estimate ignores these detours, so its balance does not see them, and the
pad removal can only help a late sink that has a pad above it. Run 022
moves the tree buffers clear of the memory rows in the tree step.

Timing
------

Sign-off's ``slack`` check (``--only parasitics,slack``) on the routed
layout before the ECO, run beside the build:

==========================  ================================
check                       run 021 before the ECO
==========================  ================================
setup, func, slow           -0.032 ns, 2 endpoints
hold, func, typical         -0.025 ns, 3 endpoints
hold, func, fast            -0.127 ns, 30 endpoints
hold, shift, fast           -0.067 ns, 14 endpoints
removal, shift, slow        -0.312 ns, 2 endpoints (``rst_n``)
==========================  ================================

The ECO's first round read -0.03 ns setup and -0.13 ns hold before it, and
+0.33 ns and +0.12 ns after repair with 90 hold buffers, on its own timing.
Its memory clock trim removed 9 stages.

Stage times
-----------

Synthesis 126 s, floorplan 61 s, global placement 584 s, resizing 318 s,
detailed placement 239 s, clock tree 440 s, global route 1,160 s (no
overflow, setup -0.18 ns), detailed route 6,218 s (three antenna rounds,
0 violations), final report 464 s. The first ECO round had run 77 minutes
when the build was stopped.

Not checked
-----------

No sign-off run, no own check and no views were made. The second ECO
round did not run in a full build.
