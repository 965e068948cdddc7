Memory cells in front of their pins, channels blocked
=====================================================

Run 003 stopped in global route with an overflow of 1,320, nearly all of it
upright over banks 3 and 4. The placer had put logic that talks to the band
into the lower south channels, and bank 5's capture registers into the band,
so about 70 nets had to cross two memories where no layer runs upright. The
same RTL (commit ``9033f22``) was run again with two changes to the
floorplan scripts:

- The capture registers, clock gate and tie cells of each memory wrapper
  are packed into four rows in front of the memory's pins, each cell near
  the pin that it serves, and kept FIRM. Scan replacement now runs before
  macro placement, so the packed flops already have their final width (the
  first attempt packed them before replacement, and 127 of them then
  overlapped their neighbours in detailed placement).
- The rest of every channel is blocked softly, like the channel mouths, so
  that global placement leaves it to wiring and repair.

Results
-------

===========================================  ===============  ===============
Figure                                       Run 003          Run 005
===========================================  ===============  ===============
Utilization after placement                  58.1%            58.1%
Setup worst slack after placement, slow      -0.59 ns         -0.71 ns
Setup total negative slack after placement   -9.07 ns         -4.67 ns
Hold worst slack after placement, fast       -0.28 ns         -0.26 ns
Clock latency, shortest to longest           2.36 to 3.92 ns  1.38 to 3.65 ns
Hold buffers from the repair after the tree  1,315            1,066
Global route overflow after the tree         1,320            0
Global route wire length                     7,018,596 um     6,616,101 um
===========================================  ===============  ===============

Global route converged after 11 of its extra iterations, in 85 s::

    Metal2          243572        154573           63.46%             0 /  0 /  0
    Metal3          424975        222207           52.29%             0 /  0 /  0
    Metal4          600926        203637           33.89%             0 /  0 /  0
    Metal5          735349        130432           17.74%             0 /  0 /  0
    Total          2004822        710849           35.46%             0 /  0 /  0

Every region, over the memories, in the channels, at their mouths, in the
columns and in the band, is free of overflow. The floorplan check passed on
the placed database, with the new test that every wrapper cell lies in front
of its memory's pins.

Reset bound
-----------

The repair after the tree and the global-route step both reported reset pins
first::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_weight_store.memory_read$_DFF_PN0_
                              3.01    6.59 ^ input external delay
                                     -1.94   slack (VIOLATED)

The input delay of ``rst_n`` counts from the mean clock arrival once the
tree is built (3.6 ns here), which the 7.518 ns bound then has to absorb. In
the functional constraints both resets now carry only their bound, measured
from the pin. ``signoff run --early`` accepts this for an asynchronous input
and passed lock, sdc, constrained and exceptions on the run's placed
database. In shift both resets are timed as tester inputs.

Timing after the tree
---------------------

With the corrected constraints, propagated clocks and placement parasitics,
on the database after the tree and its repair:

==============================================  ====================================================  ========
Start                                           End                                                   Slack
==============================================  ====================================================  ========
``u_eval.g_unit[0].u_cmac.u_k3.product[2]``     ``u_eval.g_unit[0].u_cmac.sum_real[35]``              -0.85 ns
``u_eval.g_unit[0].u_cmac.u_k3.product[2]``     ``u_eval.g_unit[0].u_cmac.sum_real[34]``              -0.80 ns
``u_update.u_crossbar.g_band[2].write_row[2]``  ``u_eval.u_fetch.g_bank[2].g_slot[1]...u_gate/GATE``  -0.63 ns
``u_eval.g_unit[1].u_cmac.u_k3.product[0]``     ``u_eval.g_unit[1].u_cmac.sum_real[35]``              -0.56 ns
``snap_in_tdata[4]`` (hold, fast)               ``u_ingest.west_data[4]``                             +0.04 ns
==============================================  ====================================================  ========

Setup totals -15.0 ns at the slow corner. Hold holds at both corners after
the 1,066 hold buffers. The reset synchronizer's recovery paths keep 4.5 ns.

What failed or was not checked
------------------------------

The global-route step's own timing repair (459 buffers, 654 resized cells,
33 hold buffers, against the old reset constraints) ended in an incremental
route that stopped with congestion, and the tool wrote no report of it. The
figures above come from the same step run again without that repair. The
stock clock tree misses the insertion and skew targets by a wide margin
(2.27 ns of skew, 3.65 ns at bank 2's clock pin). Detailed routing was not
started, and nothing was extracted.
