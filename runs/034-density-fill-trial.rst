Density fill trial
==================

Run 034 tries the new fill stage on the layout of run 032, the clean build
of release 1.0 (commit ``7990509``), read from that build's results after
the third ECO round. Release 1.0's GDS holds no filler, and its DRC run
left the kit's density rules out. A chip flow treats the macro as a black
box and does not fill over it, so the macro must meet the density rules on
its own.

Fill stage
----------

``make fill`` runs ``flow/fill.py`` in KLayout on the stream after the third
ECO round and writes ``build/flow/results/ihp-sg13g2/mpt/fill/6_final.gds``
with its log and a list of the metal filler. The kit's ``filler.py`` fills
only the holes of a seal ring, and a macro has none, so the script draws the
kit's filler layers (datatype 22) itself, as flat shapes in the top cell
``mpt``. It reads the sizes, spacings and keep-outs from the kit's rule
values at run time. The memories obstruct Metal1 to Metal4, so those layers
get no filler inside a memory outline. Activ and GatPoly filler stay outside
every cell outline. TopMetal2 is left to the chip and gets no filler.

=========  ===============================  ==========  =============================================
layer      filler (um)                      space (um)  keep-out (um)
=========  ===============================  ==========  =============================================
Activ      3.4 x 3.4, then 2 x 2            1.6         cells, 0.42 to Activ, 1.1 to GatPoly
GatPoly    5 x 1.4, then 1.4 x 0.7          0.8         cells, 1.1 to Activ and Activ filler
Metal1     5 x 2, then down to 1 x 1        0.42        0.42 to Metal1, memories
Metal2     free area in 5 um squares, then  0.42        0.42 to Metal2, memories
           5 x 2 down to 1 x 1
Metal3     5 x 2, then down to 1 x 1        0.42        0.42 to Metal3, memories
Metal4     5 x 2, then down to 1 x 1        0.42        0.7 to signal wires, 0.42 to the rest, memories
Metal5     5 x 2, then down to 1 x 1        0.42        1.0 to signal wires, 0.42 to the grid
TopMetal1  5 x 10                           3.05        3.05 to TopMetal1
=========  ===============================  ==========  =============================================

The final setting took 9.7 min of wall time on one thread at 2.6 GB, while
a release build ran on the same machine (the previous setting took 6.6 min).
Its log ends::

    fill: Metal2 15.57% before, 44.41% after fill (574 s)
    fill: Metal3 18.28% before, 38.60% after fill (575 s)
    fill: Metal4 17.33% before, 38.11% after fill (576 s)
    fill: Metal5 9.30% before, 46.82% after fill (577 s)
    fill: TopMetal1 5.72% before, 38.05% after fill (577 s)

Two runs of ``make fill`` in separate folders, before and after the filler
list was split into rectangles, gave the same GDS byte for byte.

Metal2
------

With the kit's filler space of 0.6 um between boxes, Metal2 reached only
34.66%, under its global minimum of 35% (M2.j). The rule for filler to
filler is 0.42 um (M1Fil.b to M5Fil.b), so every metal pass now keeps that
space, which gave Metal2 35.53%. That is too close to the limit, because
boxes cover only about half of the free Metal2 area that is at least 1 um
wide (20.0% of the die against 37.0%). Metal2 therefore first takes the
free area itself, cut into 5 um squares 0.42 um apart. Each piece is
opened to 1 um, and a piece that still breaks the 1 um width or the
0.42 um space is dropped. Boxes then fill what is left. This gives 105,757
pieces and 16,471 boxes, and 44.41%.

Keep-out from signal wires
--------------------------

On Metal4 and Metal5, filler keeps a wider space from signal and clock
wires (drawn shapes narrower than 1 um) to cut its coupling to them. The
power grid stripes on Metal5 keep 0.42 um. TopMetal1 carries only the grid,
so a wider keep-out there would not help. The 800 x 800 um windows, not the
global figure, limit the keep-out. These are the stage's own figures on run
032's layout, the lowest window read from the stream:

=======  =============  ==========  =================
layer    keep-out (um)  global (%)  lowest window (%)
=======  =============  ==========  =================
Metal3   0.42           38.60       32.85
Metal3   0.8            30.81       not read
Metal4   0.7            38.11       28.59
Metal4   1.0            34.90       24.86
Metal5   1.0            46.82       27.09
Metal5   2.0            39.04       17.07
Metal5   2.5            36.53       not read
=======  =============  ==========  =================

With 2.0 um on Metal5, the kit's density deck reported four windows under
25% (M5Fil.h), so Metal5 keeps 1.0 um. Metal4 keeps 0.7 um and Metal3
keeps 0.42 um.

Density
-------

The kit's ``density.drc`` (4 threads) was run on run 032's GDS before fill,
on the stream of the first setting, and on the final one. The lowest and
highest window come from a separate reading of the same 20 windows of
800 x 800 um in KLayout, which agreed with the deck's global figures to
0.01 points.

==========  ==============  ==========  =============  ==============  ==================
layer       limits (%)      before (%)  first (%)      final (%)       final windows (%)
==========  ==============  ==========  =============  ==============  ==================
Activ       35 to 55        35.65       37.09          36.83           36.47 to 37.85
GatPoly     at least 15     21.90       22.01          22.08           20.40 to 23.19
Metal1      35 to 60        28.74       45.12          44.96           43.11 to 45.55
Metal2      35 to 60        15.57       35.28          44.41           40.31 to 46.74
Metal3      35 to 60        18.28       38.54          38.60           32.85 to 41.52
Metal4      35 to 60        17.33       41.52          38.11           28.59 to 46.50
Metal5      35 to 60        9.30        53.55          46.82           27.09 to 55.86
TopMetal1   25 to 70        5.72        39.65          38.05           37.58 to 39.10
TopMetal2   25 to 70        0.00        0.00           0.00            not read
==========  ==============  ==========  =============  ==============  ==================

The windows of Activ must lie between 25% and 65%, and those of Metal1 to
Metal5 between 25% and 75%. On the final stream the deck (8.3 min, 1.9 GB)
reported no marker but TM2.c, and every figure keeps at least 0.5 points
from its limits. TM2.c, the global TopMetal2 minimum of 25%, cannot be met
by a block that leaves TopMetal2 to the chip.

Filler spacing
--------------

A spacing reading in KLayout holds the filler of each layer to its rules:
filler to filler (0.42 um, GatPoly 0.8 um, TopMetal1 3 um), filler width
(at least 1 um, GatPoly 0.7 um, TopMetal1 5 um), filler size (at most 5 um
either way, TopMetal1 10 um), filler to the layer's drawn shapes and pins
(0.42 um, GatPoly 1.1 um, TopMetal1 3 um), metal filler to TRANS, overlap,
touching filler, Activ filler over GatPoly filler, and TopMetal2 filler. On
the stream of the first setting it found 314 spacing faults, as sign-off
had. On the final stream it found none.

In that final setting, Activ and GatPoly filler lay over 296 via cell
outlines (VIA_Via2_YX, VIA_Via3_XY, VIA_Via4_YX), whose bounding boxes are
smaller than the filler space. The later passes read the free area back
after it had been grown by half the space, and that closed such small
holes. The Activ and GatPoly passes now clip each pass to the free area
that they were given. On run 032's layout that stream (the committed
stage) had no device filler over any cell outline and no filler fault in
the same reading, with Activ at 36.80% and every other layer as in the
final column above.

Sign-off DRC and LVS
--------------------

``signoff/mpt.toml`` reads the filled GDS and runs the density deck
(``decks.density = true``). Sign-off DRC and LVS ran once, from a scratch
clone with run 032's results linked in, on an early setting (Metal2 31.44%,
Metal3 34.79%)::

    signoff run signoff/mpt.toml -j 4 --only drc,lvs --out ... \
      -D base=... -D results=.../eco3 -D fill=.../fill

It took 38.4 min of wall time at a peak of 5.2 GB (``/usr/bin/time -v``)::

    PASS  lvs          11 of 11 items passed, 1143 s
    FAIL  drc          3 of 13 items passed, 2304 s
          fail rule/M2Fil.b: 123 of 'Min. Metal2:filler space = 0.42' ...
          fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

LVS found no short and no open. Every DRC marker was a filler spacing
(AFil.b 8, GFil.c 6, M1Fil.b to M5Fil.b 20, 123, 171, 19 and 5), a global
density (M2.j, M3.j) or TM2.c. No filler broke a spacing to a wire, pin or
device. The fill raster was chosen anew in each polygon of the free area,
so boxes of two polygons less than one space apart could stand 0.28 um
apart. The stage now grows the free area by half the space before filling,
so that such polygons share one raster, and drops any box that is then not
inside the free area.

Timing bound
------------

Sign-off extracts parasitics from the database (``read_db`` and
``extract_parasitics`` in its parasitics script), never from the GDS, so
it does not see filler that exists only in the GDS. ``make fill-timing``
draws the metal filler boxes into a copy of the database as wires of a
grounded net, runs sign-off's parasitics and timing on both databases,
and runs the ``make insertion`` script on both slow extractions. A grounded
filler adds more capacitance than a floating one, so the filled column is a
bound. Floating filler couples two neighbouring wires in series through
the filler, so its real effect lies between the two columns.

The probe ran on the final setting, whose list holds 830,732 rectangles
(the cut Metal2 pieces split into rectangles). It took 19.9 min of wall
time on 4 threads, of which the fill stage took about 10 min. The unfilled
side gave run 032's figures again::

    figure                              no filler      filler    change
    hold slack, func, fast                  0.116       0.109    -0.008
    hold slack, func, slow                  0.277       0.281    +0.004
    hold slack, func, typ                   0.196       0.180    -0.015
    hold slack, shift, fast                 0.116       0.109    -0.008
    hold slack, shift, slow                 0.311       0.282    -0.030
    hold slack, shift, typ                  0.196       0.180    -0.015
    setup slack, func, fast                 2.905       2.847    -0.058
    setup slack, func, slow                 0.339      -0.075    -0.413
    setup slack, func, typ                  2.113       1.975    -0.139
    setup slack, shift, fast               21.992      21.913    -0.078
    setup slack, shift, slow               19.163      18.736    -0.427
    setup slack, shift, typ                21.038      20.806    -0.232
    clk mean arrival, slow (sign-off)       2.216       2.285    +0.069
    clock skew (sign-off)                   0.443       0.461    +0.018
    insertion, slow (make insertion)        2.532       2.616    +0.084
    skew, slow (make insertion)             0.527       0.532    +0.005

The first setting, with 0.42 um from every wire, had given these changes
in the same probe:

================  ===============  ===============
figure            first setting    final setting
================  ===============  ===============
func setup, slow  0.339 to -0.141  0.339 to -0.075
func hold, fast   0.116 to 0.104   0.116 to 0.109
insertion, slow   2.532 to 2.660   2.532 to 2.616
skew, slow        0.527 to 0.550   0.527 to 0.532
================  ===============  ===============

With every filler grounded, func setup at slow still misses by 0.075 ns on
1 of 20,548 endpoints (``u_update.u_crossbar.g_band[5].write_row[1]`` into
an entry gate of the evaluation unit), 3 register outputs exceed 300 fF
(worst 311.1 fF) and one memory enable (``u_bank[2]`` ``B_MEN``) its slew
limit. Hold stays positive everywhere, and insertion and skew stay within
2.7 and 0.6 ns. The bound therefore still does not show that setup holds
with fill. Metal2 now holds more filler than before (44.41% against
35.28%), at the least keep-out. A fill model that leaves the filler
floating, or a wider keep-out on the layers of the failing path, is the
next step.

Not run
-------

The final setting had no sign-off DRC or LVS run, so the filler spacing
rules rest on the KLayout reading above. The hand-off views and the own
checks were not run on a filled GDS, and no ``make signoff`` has run with
the fill stage.
