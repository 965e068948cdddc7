=====================================
Run 035: edge pin buffers, trial
=====================================

Release 1.0's typical model gave 82 of the 218 west and east input pins
more than 3.5 fF, up to 7.3 fF on ``err_in_data[44]``, which left 2.7 fF of
the 10 fF that the facing outputs drive for the channel wire. On run 032's
routed database (release 1.0's layout) every such pin drove exactly one
cell, so no pin had a second gate. The first cell was a hold delay cell
(``sg13g2_dlygate4sd3_1``) on 175 pins and a port buffer on 43, and it sat
10.8 to 29.8 um from the pin, median 17.4 um. Two causes added up:

* The rows stopped 10.08 um inside the west and east edges, so no cell could
  lie closer than that to a pin.
* The port buffer step ran after the clock tree and skipped pins whose loads
  lay within 40 um, and hold repair then put delay cells directly on the
  pin's net, where legalization placed them in whatever sites were free.

The same database showed the outputs' side of the problem. Every west and
east output was driven by the placer's output buffer, and 20 of them lay
200 to 571 um from their pins (``err_out_data[29]`` the farthest), so the
chip's load saw the long wire.

Fix
===

The margin now is 0.96 um in x and 3.78 um in y (one row), with the core
unchanged. The floorplan step inserts one ``sg13g2_buf_1`` behind each west
and east input, in the first sites of the row whose input pin lies nearest
the pin's height, fixed (FIRM) and kept from sizing (dont_touch, set after
the power grid step has connected its supply pins). The pin's net is
dont_touch, so hold delay cells go behind the buffer. After the clock tree,
each west and east output buffer moves to the free sites at the core edge
nearest its pin and is held there while the rows are legalized. The flow
files are ``flow/edge_buffers.tcl``, ``flow/keepouts.tcl``, ``flow/pdn.tcl``
and ``flow/port_buffers.tcl``.

Two first attempts failed. With the buffers' instances dont_touch from the
start, ``global_connect`` skipped them (ODB-0383) and left 436 supply pins
open, so the flag moved to the power grid step. Fixed and dont_touch output
buffers stopped the timing-driven placement, because repair could not put a
buffer in front of a dont_touch load on a long net::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'edge_buffer10990/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net edge_buffered10989

So the output buffers stay sizable and move only after the clock tree.

Results
=======

Run 035 is ``make floorplan place check-floorplan cts grt`` on the edge
buffer scripts, in a checkout of commit ``4fc9dee`` with those files
copied in (they were then committed unchanged as ``fe1d49e``). Distances
are from the pin's centre to the buffer pin, on the clock tree database.

=================================  =====================  =====================
figure                             run 032 (release 1.0)  run 035
=================================  =====================  =====================
die                                1,635.36 x 2,120.58    1,617.12 x 2,105.46
input pin to its first cell        10.8 to 29.8 um        1.5 to 2.4 um
first cell on an input pin         175 delay cells, 43    218 ``sg13g2_buf_1``
                                   port buffers
output pin to its driver           up to 571.0 um         up to 2.8 um
floorplan check                    pass                   pass
global route overflow              0                      0
setup after global route (slow)    -0.16 ns, TNS -0.65    -0.15 ns, TNS -0.22
=================================  =====================  =====================

The setup figures are the flow's own estimate after global routing, before
detailed routing and the ECO rounds. The pin capacitances in the models and
the signed-off timing come from the release build (run 036). Run 035 did
not route.
