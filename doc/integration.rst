=================
Integration notes
=================

The figures in these notes are from run 042, the build of release 1.4,
after its ECO.

``mpt`` is a flat hard macro. You place eight instances in a row from west
to east and chain them by abutting channels: the east bus pins of one
instance face the west bus pins of the next at the same offsets and on the
same layer, so the chain wires are straight Metal3 runs across the channel.

Views
=====

=====================  ============================================================
view                   use
=====================  ============================================================
LEF                    abstract with pins, obstructions on Metal1 to Metal5 and
                       TopMetal1, and supply pins on TopMetal1
GDS                    layout, streamed with the kit's cells and SRAMs
Liberty                timing models of modes ``func`` and ``shift`` at the slow
                       (1.08 V, 125 C), typical (1.2 V, 25 C) and fast
                       (1.32 V, -40 C) corners
netlist                gate-level Verilog of the routed block
SPEF                   extracted parasitics of the routed block
SDC                    constraints of modes ``func`` and ``shift``
scan chain definition  order of the eight chains, from ``scan_in[n]`` to ``scan_out[n]``
pin order              the edge and offset of every pin
=====================  ============================================================

The flow builds every view from the repository.

Building the views
------------------

``make views`` writes the views to ``build/views`` from the routed database
after the ECO, and ``make model-compare`` checks the Liberty models against
the routed netlist. Each step runs in an OpenROAD or OpenSTA session of its
own.

========================  ================================================================
file                      how it is made
========================  ================================================================
``mpt.gds``               the flow's final stream, copied
``mpt.lef``               ``write_abstract_lef -bloat_occupied_layers``
``mpt.v``                 ``write_verilog`` without fill, tap and decap cells
``mpt_typ.spef``          OpenRCX with the kit's extraction rules
``mpt_slow.spef``         the same, with every capacitance scaled by 1.12
``mpt_fast.spef``         the same, with every capacitance scaled by 0.88
``mpt_slow.lib``          ``write_timing_model`` in mode ``func`` at 1.08 V and 125 C,
                          then reworked
``mpt_typ.lib``           the same at 1.20 V and 25 C
``mpt_fast.lib``          the same at 1.32 V, with the cells at -40 C and the SRAMs at -55 C
``mpt_shift_slow.lib``    the same as ``mpt_slow.lib`` in mode ``shift``
``mpt_shift_typ.lib``     the same as ``mpt_typ.lib`` in mode ``shift``
``mpt_shift_fast.lib``    the same as ``mpt_fast.lib`` in mode ``shift``
``mpt_func.sdc``          the functional constraints as sign-off reads them, by ``write_sdc``
``mpt_shift.sdc``         the scan shift constraints, by ``write_sdc``
========================  ================================================================

The scan chain definition (``mpt_scan_chains.txt``) and the pin order
(``mpt_pin_order.csv``) are written by the flow into its results folder.
``make handoff`` checks the abstract and the constraints and gathers all of
these files, the shift models included, into one folder with a manifest of
their checksums.

The kit has one set of extraction rules, and it is nominal. The slow and
fast SPEF scale capacitance by the spread of the kit's other rule sets, and
resistance stays nominal. Via resistance comes from the technology LEF.

Each Liberty model is written in a session that holds only its own corner's
libraries and SPEF. With several corners loaded, the fast model would get
the slow clock-to-output and hide hold misses at the chip. The functional
models (libraries ``mpt_slow``, ``mpt_typ`` and ``mpt_fast``) follow the
functional constraints, with ``scan_en`` and ``test_mode`` held at 0, so
those two pins have no arcs. The shift models (libraries ``mpt_shift_slow``,
``mpt_shift_typ`` and ``mpt_shift_fast``) follow ``mpt_shift.sdc`` and read
the SPEF that the functional session of their corner extracted. Every
model holds a cell named ``mpt``, so you load either the functional or the
shift library of a corner in one timing mode, never both.

Note the following when you time the chip with the models:

* Clock-to-output arcs hold no on-chip variation. Derate the ``mpt``
  instance as you derate any other cell.
* Setup and hold arcs already hold the block's 5% derates, because a timer
  can't derate inside a check arc. Do not add derates to them. The check
  values are measured on the routed block and replace the ones that
  ``write_timing_model`` writes, which leave the derates out.
* Setup and hold values are tables of the slew at the pin, at the kit's
  seven slew points from 18.6 ps to 2.507 ns. They count from the pin, so
  they include the block's wire to its first cell. Your driver and its load
  on the pin are timed by your own tool.
* Each output pin's capacitance is the block's own wire on it, and its delay
  tables are indexed by the total load.
* The clock pins carry the spread of register insertion delay as
  ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, without
  derates, for balancing your tree.
* No clock port was driven while the models were written. ``mpt_func.sdc``
  and ``mpt_shift.sdc`` keep ``sg13g2_buf_4`` on every input, as sign-off
  uses it.
* ``VDD`` and ``VSS`` are pg_pin groups, and the area is the outline.
* Every pin has its capacitance and a limit (see Pin limits below), and
  the cell has its leakage at the corner as ``cell_leakage_power``. The
  models have no internal or switching power (see Power).

Pin limits
----------

The limits are the port conditions of the block's sign-off limits. These
drive every input, clocks included, with ``sg13g2_buf_4``, and load every
port with 10 fF on the west and east buses and 20 fF on all other ports.
The load stands for the channel and the pin at its far end. In mode
``shift`` the limits load every port with 20 fF, bus pins included, and the
shift models' pin limits follow from that.

===================  ====================  ================================================
attribute            pins                  value
===================  ====================  ================================================
``max_transition``   every input           slew of ``sg13g2_buf_4`` into the pin's own
                                           capacitance plus the port's load
``max_capacitance``  every output          the port's load plus the pin's own capacitance,
                                           because a timer counts that in the load
===================  ====================  ================================================

The slews are measured in OpenSTA on a netlist of bare ports, where the load
is lumped as your timer sees it. The functional models of run 042 have
these ranges:

======  =========================  ==================  ==================  ==========================
corner  ``max_transition`` (ns)    ``clk`` (ns)        ``pclk`` (ns)       ``max_capacitance`` (pF)
======  =========================  ==================  ==================  ==========================
slow    0.0465 to 0.0665           0.0845              0.1074              0.0101 to 0.0543
typ     0.0294 to 0.0423           0.0548              0.0683              0.0101 to 0.0507
fast    0.0197 to 0.0280           0.0367              0.0444              0.0101 to 0.0470
======  =========================  ==================  ==================  ==========================

A chip that keeps to the limits keeps every port within the conditions the
block is signed off under. The timing tables reach further (slews to
2.507 ns, loads to 0.3 pF), so a port beyond its limit is still timed from
the model.

Every west and east input pin drives one ``sg13g2_buf_1`` placed at the
pin, and every west and east output is driven by a buffer at its pin, each
with a stub of under 3 um. The flow places an ``sg13g2_buf_2`` beside the
pin of every other input except ``clk`` and ``pclk`` whose loads lie more
than 40 um from it. In the models of release 1.4 (run 042) the west and
east input pins carry at most 2.7 fF at the typical corner, and at most
2.8 fF (fast corner) in any model, within the 3.5 fF that ``make
input-pins`` allows. Of the 10 fF that the facing instance's outputs are
signed off to drive, at least 7.2 fF is therefore left for the channel wire
between two instances, which is 39 um of Metal3 at the platform's
0.183 fF per um. Keep the wire between facing pins, with any
halo, within that length.

Model comparison
----------------

``make model-compare`` compares each model with the routed netlist at its
corner under three conditions at the ports, and ``make model-compare-fails``
shows that planted faults are found. What is compared, what is not, and the
results are given in the verification notes (*lammergeier-MPT
verification*, Model comparison).

Clocks and resets
=================

===========  ==========================  =================================================
pin          frequency                   what the chip provides
===========  ==========================  =================================================
``clk``      133 MHz (25 MHz in scan)    one tree balanced over all eight instances; each
                                         instance's own insertion delay is at most 2.7 ns
``pclk``     50 MHz (25 MHz in scan)     asynchronous to ``clk``
``rst_n``    asynchronous                asserted and released on ``clk`` edges inside
``presetn``  asynchronous assertion      released synchronously inside
===========  ==========================  =================================================

Clock insertion delay
---------------------

Balance the ``clk`` pins of the eight instances to one another. The port
budgets of the snapshot bus and the error chain count from the mean clock
arrival at each instance's registers, so skew between the ``clk`` pins of
two neighbours adds to the time that each boundary needs. Time each
boundary with the timing models' clock-to-output and setup (section
Chaining).

The table gives the clock arrival at the register clock pins of ``clk``,
from the ``clk`` pin, in run 042 after its ECO. The mean is sign-off's
``clock_arrival_clk`` figure of that run. The earliest and latest pins come
from an OpenSTA session on the same layout with the views' SPEF of each
corner, which gave the same mean. The figures hold no on-chip variation.

========  =========  =============  ===========  ===========
corner    mean (ns)  earliest (ns)  latest (ns)  spread (ns)
========  =========  =============  ===========  ===========
slow      2.28       2.11           2.55         0.44
typical   1.51       1.39           1.72         0.33
fast      1.06       0.96           1.24         0.28
========  =========  =============  ===========  ===========

``make insertion`` applies the 5% late derate of the constraints and also
counts the memory clock pins. On run 042's layout it reads 2.673 ns at the
latest pin and 0.457 ns of spread at the slow corner, within the
specification's 2.7 ns and 0.6 ns. Balance your tree with the figure
measured here. The mean arrival of ``pclk`` is 0.48 ns at slow, 0.31 ns at
typical and 0.21 ns at fast.

Run 030 is the build that passed sign-off, and release 1.0 is made from
it.

Resets
------

``rst_n`` enters the core through a two-flop synchronizer on ``clk``, in
both directions. The synchronized reset clears the core at its registers'
asynchronous reset pins after the second ``clk`` edge after ``rst_n``
falls, and the error chain and the snapshot port registers take it as a
synchronous reset, so the edge outputs fall after the third edge. Every
``clk`` register, the edge outputs included, therefore changes only on
``clk`` edges. ``clk`` must run while ``rst_n`` is low, for at least three
cycles, and when it is released. ``presetn`` is asserted asynchronously and
released through a two-flop synchronizer on ``pclk``. Hold ``test_mode`` and ``scan_en`` at 0 in functional
operation, because ``test_mode`` bypasses the synchronizers. Each instance
synchronizes ``rst_n`` itself, so instances released by one chip reset can
leave reset one ``clk`` cycle apart.

Edges are numbered from 1, edge 1 being the first rising edge at which the
reset pin is sampled high. The first accepted transfers are those of the
interface specification (*lammergeier-MPT interface*, section Resets), which
the bench checks. The outputs without a reset are read from the RTL.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - output
     - while the reset is low
     - after release
   * - ``snap_out_tvalid``
     - low from ``clk`` edge 3 after ``rst_n`` falls
     - repeats ``snap_in_tvalid`` 2 cycles later, from the snapshot sampled
       at ``clk`` edge 3
   * - ``snap_out_tdata``, ``snap_out_tuser``
     - keep their last value, no reset
     - meaningful only while ``snap_out_tvalid`` is high
   * - ``err_in_ready``
     - low from ``clk`` edge 3 after ``rst_n`` falls
     - high after ``clk`` edge 3, so the first word is taken at edge 4
   * - ``err_out_valid``
     - low from ``clk`` edge 3 after ``rst_n`` falls
     - first word offered no earlier than ``clk`` edge 4
   * - ``err_out_data``
     - keeps its last value, no reset
     - meaningful only while ``err_out_valid`` is high
   * - ``apb_pready``
     - low (``presetn``)
     - the access phase sampled at ``pclk`` edge 3 is answered first, after
       a few wait states
   * - ``apb_prdata``, ``apb_pslverr``
     - 0 (``presetn``)
     - valid with ``apb_pready``
   * - ``scan_out``
     - follows the last register of its chain
     - no function outside scan shift

A reset of ``rst_n`` alone clears the core after the second ``clk`` edge
after it falls. The registers return to their reset values, so
``CTRL.ENABLE`` and ``CTRL.BIN_SELECT`` are 0, and the clear engine writes
zeros to the covariance and the weights. ``STATUS.READY`` rises about 210
cycles after release. The APB port stays up meanwhile. The bridge answers
every access with ``apb_pslverr`` except reads of ``BRIDGE_STATUS``, which
return ``CORE_IN_RESET`` = 1. An access that was already in the core when
``rst_n`` fell also ends with ``apb_pslverr``, or normally if the core
finished it before its reset. This goes on for two to four ``pclk`` edges
after release, five when a synchronizer stage settles late, and memory
accesses are refused until ``READY``. After every ``rst_n``, poll
``BRIDGE_STATUS`` and then ``STATUS.READY``, and write ``CTRL`` and the
weights again. ``CORE_IN_RESET`` follows ``rst_n`` only while ``clk``
runs.

The reset also reaches the chain, on ``clk`` edges only, so the running
neighbours sample the reset instance's edge outputs like any other
``clk``-timed input. The instance repeats the snapshot sampled at the first
edge after ``rst_n`` falls and none after it, so the instances east of it
see none while it is in reset. The error words in its skid buffer, queue
and output register when its ports fall after edge 3 are lost, and a word
that does leave is whole and leaves once. From then
its western neighbour sees ``err_in_ready`` low and keeps its words, and
that neighbour's evaluation waits once its own queue is full.

A reset of ``presetn`` alone leaves the core running with its configuration,
and the snapshot bus and the error chain carry on. An access that the bridge
had already handed to the core completes there, and after release the bridge
holds the next access in wait states until the core has finished it.

Chaining
========

Give each instance a different ``CTRL.BIN_SELECT``, from 0 to 7, so that
each of the 128 bins is owned by one instance. An instance owns the bins
whose low three bits equal its ``BIN_SELECT``, whatever its place in the
row, and its error words carry the global bin number ``8b + BIN_SELECT`` in
bits 47:41. The simplest choice is ``BIN_SELECT`` = k for instance k,
counted from the west. ``BIN_SELECT`` and ``ENABLE`` reset to 0, so write
them after every ``rst_n``.

The snapshot bus has no backpressure. Drive ``snap_in`` of the westmost
instance from the channelizer and leave ``snap_out`` of the eastmost
unconnected. Each instance adds 2 cycles to the snapshot path, whatever its
configuration, whether or not it owns the bin, and also before ``READY``.
Instance k therefore sees a snapshot 2k cycles after the westmost, and the
last of eight sees it 14 cycles after the first.

The error chain is valid/ready. Tie ``err_in_valid`` and ``err_in_data`` of
the westmost instance low, leave its ``err_in_ready`` unconnected, and
consume ``err_out`` of the eastmost in the array controller. Each instance
takes words from ``err_in`` into a two-entry skid buffer, with
``err_in_ready`` driven from a register, and merges them with its own
16-entry queue into the output register that drives ``err_out``. When both
hold a word they take turns. A word crosses an instance in 2 cycles when
nothing contends, so on an idle chain a word from the westmost reaches the
controller 14 cycles after it leaves the westmost.

Words of one evaluation leave in bin order, but words of different
instances interleave, so the controller must identify each word by its bin
number and not by its place in the stream. When the controller holds ``err_out_ready`` low,
the eastmost instance fills its output register, skid buffer and queue and
then lowers ``err_in_ready``. The stall passes west one instance at a time,
and each evaluation waits when its queue is full. No word is dropped.

Both buses are timed with 3.0 ns of input and output delay at each instance
edge. These budgets alone leave no time for the channel wire: the output
delay lets an instance use about 4.3 ns from its clock to its east pin, and
the input delay lets the next one use as much from its west pin to its
register, 1.5 ns more than the 7.518 ns cycle together. The chain closes
because the port paths are shorter than their budgets, so time each
boundary with the timing models' clock-to-output of one instance, the
channel wire and the setup of the next.

APB
===

Each instance is an APB3 slave with a 12-bit byte address. Decode ``psel``
for each instance on the chip. The port budgets assume 10 ns of input and
output delay for the controller across the die.

Power
=====

``VDD`` and ``VSS`` leave the block on vertical TopMetal1 straps, which are
its supply pins. Each strap is 2.2 um wide and runs the height of the core.
The two nets alternate 37.8 um apart, so each repeats every 75.6 um, and the
LEF of run 042 has 22 ``VSS`` straps, the first centred 14.56 um from the
west edge, and 21 ``VDD`` straps, the first at 52.36 um. Inside the block
the straps reach the Metal1 rails of the cells, and the Metal4 supply pins
of the memories through horizontal Metal5 straps.

Run your TopMetal2 straps horizontally across the instance and drop TopVia2
vias wherever one crosses a strap of its own net. The block has no
TopMetal2 shape.

Sign-off of run 042 measured a static IR drop of 0.15% on ``VDD`` (1.81 mV)
and 0.14% on ``VSS`` (1.64 mV) at the typical corner (1.2 V), with the
125.0 mW of the bench's workload and without glitch power. The sign-off
configuration names no feed points, so each net was fed along the whole
length of every TopMetal1 strap. The drop along TopMetal1 between your vias
is therefore not in these figures. It can be estimated as follows. A
``VDD`` strap carries about 5.0 mA (104 mA over 21 straps), and TopMetal1
has 0.021 ohm per square, which is 9.5 mohm per um on a 2.2 um strap. With
the current drawn evenly along the strap and vias every P um, the peak drop
between two vias is r i P^2 / 8, where r is the strap's resistance per um
and i is about 2.4 uA per um. That is 0.25 mV (0.02%) at P = 300 um and
2.8 mV (0.23%) at P = 1,000 um.

The specification allows 3% of static drop per rail, and the drops of the
chip and the block add. Of that, the block takes 0.15% on ``VDD`` and
0.14% on ``VSS``, which leaves 2.85% and 2.86% to the chip, from its supply to
the TopMetal1 straps, including the TopMetal1 between your vias. The
block's own sign-off holds it to the whole 3%, so budget with the measured
figures and not with that limit.

On the bench's sustained workload the block draws 125.0 mW at the typical
corner (sign-off of run 042): 95.3 mW internal, 29.6 mW switching and
0.02 mW leakage, with 35.3 mW in the clock network and 35.9 mW in the
memories. Sign-off computes power at the typical corner only, from a
simulation without cell delays, so glitch power is not included.

Leakage at each corner was computed with OpenSTA's ``report_power`` on the
layout of run 042 after the ECO, in the session that writes that corner's
model, with its libraries and the default signal probability of 0.5, so
state-dependent leakage is averaged. The models carry these figures.

======  =============  ==============================================
corner  leakage (uW)   note
======  =============  ==============================================
slow    102.1          1.08 V, 125 C
typ     22.3           sign-off of run 042 gave 22.1 with the workload
fast    49.9           cells at -40 C, memories at -55 C
======  =============  ==============================================

Placement and chip-level work
=============================

The outline is 1,616.64 by 2,105.46 um in the LEF of release 1.4 (run
042). The LEF obstructs Metal1 to Metal5 and TopMetal1 over the whole
outline, so your routing can cross the instance only on TopMetal2. The bus
pins are on Metal3 on the west and east edges, within the height of the
central band. The APB pins are on Metal2 on the north edge and the clock,
reset and scan pins on Metal2 on the south edge, both over the west column.
The pin order file gives the edge, layer and offset of each pin.

The block's rows stop 0.96 um inside the west and east edges and 3.78 um
inside the north and south edges, so that every west and east pin reaches
its buffer with a stub of a few microns. Cells and wells of the block
therefore lie up to 0.96 um from the outline. Keep your own cells and wells
at the kit's spacing from the outline, as you would from any other cell.

The block is filled. Its GDS holds active, poly and metal fill from Metal1
to TopMetal1 inside the outline, drawn by the flow's fill stage from the
kit's fill rules, and the block's DRC judges the kit's density rules on
it. Do not fill over the instance on those layers. The LEF says so in a
comment and in the macro property ``DENSITY_FILL``. TopMetal2 holds no
shape of the block, so the chip's TopMetal2 grid and fill over the
instance decide the die's TopMetal2 density. The SPEF and the Liberty
models hold no fill capacitance, because the extraction reads the routed
database and the fill is drawn in the stream alone. The release notes give
a bound of its effect on timing.

These are left to the chip:

* TopMetal2, for the supply grid, for any signal that crosses the instance
  and for its density fill.
* Antennas at the boundary. The block's antenna check (sign-off of run 042)
  covers only the wires inside the outline. A net that crosses the outline
  is checked at the chip, where your wire joins the block's. Every signal
  pin of the LEF carries what its net reaches inside the block, as
  ``ANTENNAGATEAREA`` on inputs and ``ANTENNADIFFAREA`` on outputs, summed
  from the LEF figures of the cells and SRAM pins on that net. In run 042 no
  antenna diode sits on a signal port net, and ``apb_paddr[0]``,
  ``apb_paddr[1]`` and ``apb_pwdata[24]`` to ``apb_pwdata[31]`` reach no gate
  and carry a gate area of 0. ``make handoff`` fails when a signal pin has
  no figure.

Scan shift timing
=================

In mode ``shift`` both clocks run at 25 MHz and ``test_mode`` and
``scan_en`` are held at 1. The resets then bypass their synchronizers, so
the tester drives ``rst_n`` and ``presetn`` like any other input. Chains 0
to 6 shift on ``clk`` and chain 7 on ``pclk``. Time your scan paths with
the shift models (see Shift models below). The table gives the same timing
at the pins of each instance, measured directly on the routed block.

Every figure is in ns from the clock edge at the instance's ``clk`` or
``pclk`` pin, so it includes the block's own clock insertion delay. A
positive setup or recovery figure is the time by which the pin must settle
before that edge, and a positive hold or removal figure is the time for
which it must stay after it. Clock to output is the earliest and the latest
change of the output after the edge. Each figure is the worst over rising
and falling data and over every register that the pin reaches.

The figures are measured as the Liberty models are:

* The data delay starts at the first pin behind each input, so your driver
  and its load on the pin are timed by your own tool.
* The clock pins are undriven.
* The 5% derates of the constraints are included and clock uncertainty is
  not.
* Each ``scan_out`` pin drives the 20 fF load of ``mpt_shift.sdc``.

``scan_en`` is timed with its case analysis lifted and ``test_mode`` at 1,
for its change between shift and capture. Its input delay refers to
``clk``, so its paths into the ``pclk`` registers are bounded only by the
one-period maximum delay between the clocks, and its hold against ``pclk``
is not checked. ``test_mode`` is held for the whole test and has no figure.

The hold of ``scan_in[0]`` to ``scan_in[6]`` is positive because the core
clock reaches the registers about 2.3 ns after the ``clk`` pin at the slow
corner. In run 042, ``rst_n`` needs 3.8 ns of recovery at the slow corner,
because the bypassed reset reaches the core registers through the test-mode
multiplexer and the reset distribution. It also needs 3.4 ns of setup,
because the error chain and the snapshot port registers take the same
distribution as a synchronous reset, into their data pins. ``scan_en``
needs 14.3 ns of setup at the slow corner because it
reaches the scan multiplexer of every register. All of these fit in the 40
ns shift period.

``make shift-timing`` writes the table from the routed block, one OpenROAD
session a corner, with the views' SPEF and ``mpt_shift.sdc``. The figures
below are from run 042 after its ECO, the build of release 1.4.

.. Generated by make shift-timing MPT_RUN=042, from run 042. Do not edit by hand.

================  =====  ====================  =======  =======  =======
pin               clock  figure                   slow  typical     fast
================  =====  ====================  =======  =======  =======
``scan_in[0]``    clk    setup                  -0.986   -0.742   -0.584
``scan_in[0]``    clk    hold                    1.388    1.003    0.765
``scan_out[0]``   clk    clock to output, max    4.098    2.620    1.769
``scan_out[0]``   clk    clock to output, min    3.481    2.219    1.522
``scan_in[1]``    clk    setup                  -0.713   -0.584   -0.471
``scan_in[1]``    clk    hold                    1.154    0.859    0.671
``scan_out[1]``   clk    clock to output, max    3.927    2.482    1.658
``scan_out[1]``   clk    clock to output, min    3.370    2.119    1.428
``scan_in[2]``    clk    setup                  -0.679   -0.507   -0.381
``scan_in[2]``    clk    hold                    1.126    0.780    0.575
``scan_out[2]``   clk    clock to output, max    3.772    2.418    1.641
``scan_out[2]``   clk    clock to output, min    3.311    2.113    1.445
``scan_in[3]``    clk    setup                  -1.294   -0.901   -0.656
``scan_in[3]``    clk    hold                    1.709    1.149    0.829
``scan_out[3]``   clk    clock to output, max    3.870    2.497    1.721
``scan_out[3]``   clk    clock to output, min    3.405    2.195    1.516
``scan_in[4]``    clk    setup                  -0.965   -0.677   -0.496
``scan_in[4]``    clk    hold                    1.409    0.945    0.683
``scan_out[4]``   clk    clock to output, max    3.887    2.496    1.711
``scan_out[4]``   clk    clock to output, min    3.415    2.192    1.509
``scan_in[5]``    clk    setup                  -0.877   -0.611   -0.447
``scan_in[5]``    clk    hold                    1.339    0.892    0.642
``scan_out[5]``   clk    clock to output, max    3.991    2.571    1.767
``scan_out[5]``   clk    clock to output, min    3.496    2.254    1.557
``scan_in[6]``    clk    setup                  -0.811   -0.592   -0.447
``scan_in[6]``    clk    hold                    1.293    0.882    0.649
``scan_out[6]``   clk    clock to output, max    4.078    2.662    1.859
``scan_out[6]``   clk    clock to output, min    3.601    2.353    1.648
``scan_in[7]``    pclk   setup                   0.838    0.514    0.347
``scan_in[7]``    pclk   hold                   -0.531   -0.340   -0.226
``scan_out[7]``   pclk   clock to output, max    2.048    1.298    0.871
``scan_out[7]``   pclk   clock to output, min    1.754    1.108    0.746
``rst_n``         clk    recovery                3.818    2.131    1.165
``rst_n``         clk    removal                -0.333   -0.049    0.105
``presetn``       pclk   recovery                1.699    1.028    0.649
``presetn``       pclk   removal                -0.167   -0.082   -0.047
``rst_n``         clk    setup                   3.425    1.929    1.059
``rst_n``         clk    hold                    1.405    0.968    0.719
``scan_en``       clk    setup                  14.343    8.165    4.628
``scan_en``       clk    hold                   -0.166    0.258    0.393
================  =====  ====================  =======  =======  =======

Shift models
------------

The shift models are built as the functional ones, with ``mpt_shift.sdc``
and the limits of mode ``shift``. They differ from the functional models as
follows:

* ``scan_en`` and ``test_mode`` are held at 1 and have no arcs. The setup
  and hold of ``scan_en`` for its change between shift and capture are
  given only in the table above.
* The recovery and removal of ``rst_n`` and ``presetn`` are written as
  ``setup_rising`` and ``hold_rising`` arcs against their own clock, so your
  timer checks them even where its recovery checks are turned off. For
  ``rst_n`` the same arcs also cover its setup and hold into the
  synchronous resets. In run 042's slow shift model, at the smallest clock
  slew, they read 3.809 ns (rise) and 2.895 ns (fall) of setup and
  1.318 ns and 1.410 ns of hold. The table's larger of recovery and setup
  is 3.818 ns, and of removal and hold 1.405 ns.
* The functional data pins keep setup and hold arcs, because the flat
  netlist times them in mode ``shift`` too.

``make model-compare`` compares each shift model with the routed netlist in
mode ``shift`` under the same three port conditions and allowance as the
functional models. The figures below are from run 042 after its ECO. The
worst figure of every corner and mode is a clock-to-output of
``apb_prdata`` under the slow and heavy condition.

======  ======  =======  ===================  =========  ==========  ==========  ==================
corner  mode    figures  figure               flat (ns)  model (ns)  difference  share of allowance
======  ======  =======  ===================  =========  ==========  ==========  ==================
slow    func      6,285  ``apb_prdata[4]``        2.062       2.050      -0.012                 19%
slow    shift     6,294  ``apb_prdata[4]``        2.279       2.266      -0.013                 19%
typ     func      6,285  ``apb_prdata[4]``        1.453       1.439      -0.014                 28%
typ     shift     6,294  ``apb_prdata[4]``        1.453       1.439      -0.014                 28%
fast    func      6,285  ``apb_prdata[4]``        0.949       0.936      -0.013                 26%
fast    shift     6,294  ``apb_prdata[4]``        0.949       0.936      -0.013                 26%
======  ======  =======  ===================  =========  ==========  ==========  ==================

The slow figure of mode ``func`` is an earliest arrival, the others are
latest arrivals.

``make model-compare-fails`` plants faults in copies of both typical
models. In the shift model, the setup of ``scan_in[3]`` is lowered by
200 ps and the clock-to-output of ``scan_out[6]`` is made 200 ps early.
Both are found, together with the five functional faults.
