Placement after the RTL timing fixes
====================================

The RTL at commit ``2769fe5`` (``LANES`` = 6), which registers the combined
products and the two units' sum in the evaluation unit and shortens the
scheduler and lane paths, was taken through synthesis, floorplan and
placement with the committed flow settings, in a clean checkout. Global
route was then run straight from the placed database with the flow's layer
reserves (0.65 on Metal2, 0.5 on Metal3, 0.15 above). No clock tree was
built, and nothing was extracted.

Synthesis gave 132,699 cells, of which 67,932 are buffers and tie cells,
leaving 64,760 logic cells and 9,966 flip-flops. The floorplan sized the core
at 3.39 mm2 for 51.9% starting utilization.

Timing after placement
----------------------

Timed in OpenROAD with the functional constraints of the placed database,
the slow-corner libraries only, placement parasitics and ideal clocks::

    worst slack max 0.16
    worst slack min -0.69
    tns max 0.00

=================================  ============  ===========
Figure at the slow corner          Run 003       Run 004
=================================  ============  ===========
Setup worst slack                  -0.59 ns      +0.16 ns
Setup total negative slack         -9.07 ns      0.00 ns
Hold worst slack, ideal clocks     -0.28 ns      -0.69 ns
Hold worst slack at fast           (not split)   -0.29 ns
Utilization after placement        58.1%         58.0%
=================================  ============  ===========

Hold was read at the slow corner before the tree, where the memories' input
hold of up to 1.05 ns dominates. A second session loaded the fast-corner
libraries alone on the same database::

    worst slack min -0.29
    tns min -23.45
    u_weight_store.u_weight_mem.u_ram/A_DIN[15] (RM_IHPSG13_1P_256x64_c2_bm_bist)    0.41    0.13   -0.29 (VIOLATED)

so hold at the fast corner before the tree is -0.29 ns, all on memory data
inputs as planned. The clock tree and hold repair come later.

Global route from placement
---------------------------

Global route ended with a total overflow of 1, on one Metal5 grid cell over
the west end of the south stack::

    Metal2          249518        143015           57.32%             0 /  0 /  0
    Metal3          434540        206674           47.56%             0 /  0 /  0
    Metal4          615245        176445           28.68%             0 /  0 /  0
    Metal5          752011        112724           14.99%             1 /  0 /  1
    Total          2051314        638858           31.14%             1 /  0 /  1

    violation type: Horizontal congestion
        comment: capacity:20 usage:21 overflow:1
        bbox = (475.2000, 518.4000) - (482.4000, 525.6000) on Layer -

The channels and their mouths had no overflow. Run 003 showed that the
clock tree and its hold buffers bring back vertical overflow over banks 3 and
4, where nets from the lower south channels cross the stack, so the
floorplan still has to steer those nets round the stack before the tree is
built.
