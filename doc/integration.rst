=================
Integration notes
=================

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
Liberty                timing models at the slow (1.08 V, 125 C), typical
                       (1.2 V, 25 C) and fast (1.32 V, -40 C) corners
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

==================  ================================================================
file                how it is made
==================  ================================================================
``mpt.gds``         the flow's final stream, copied
``mpt.lef``         ``write_abstract_lef -bloat_occupied_layers``
``mpt.v``           ``write_verilog`` without fill, tap and decap cells
``mpt_typ.spef``    OpenRCX with the kit's extraction rules
``mpt_slow.spef``   the same, with every capacitance scaled by 1.12
``mpt_fast.spef``   the same, with every capacitance scaled by 0.88
``mpt_slow.lib``    ``write_timing_model`` at 1.08 V and 125 C, then reworked
``mpt_typ.lib``     the same at 1.20 V and 25 C
``mpt_fast.lib``    the same at 1.32 V, with the cells at -40 C and the SRAMs at -55 C
``mpt_func.sdc``    the functional constraints as sign-off reads them, by ``write_sdc``
``mpt_shift.sdc``   the scan shift constraints, by ``write_sdc``
==================  ================================================================

The scan chain definition (``mpt_scan_chains.txt``) and the pin order
(``mpt_pin_order.csv``) are written by the flow into its results folder.

The kit has one set of extraction rules, and it is nominal. The slow and
fast SPEF scale capacitance by the spread of the kit's other rule sets, and
resistance stays nominal. Via resistance comes from the technology LEF.

Each Liberty model is written in a session that holds only its own corner's
libraries and SPEF. With several corners loaded, the fast model would get
the slow clock-to-output and hide hold misses at the chip. The models follow
the functional constraints, with ``scan_en`` and ``test_mode`` held at 0, so
those two pins have no arcs. There is no model for scan shift. Time shift
with ``mpt.v``, the SPEF and ``mpt_shift.sdc``.

Note the following when you time the chip with the models:

* Clock-to-output arcs hold no on-chip variation. Derate the ``mpt``
  instance as you derate any other cell.
* Setup and hold arcs already hold the block's 5% derates, because a timer
  can't derate inside a check arc. Do not add derates to them. The check
  values are measured on the routed block and replace the ones that
  ``write_timing_model`` writes, which leave the derates out.
* Check arcs are scalar and start at the first pin behind each input. Your
  driver and its load on the pin are timed by your own tool.
* Each output pin's capacitance is the block's own wire on it, and its delay
  tables are indexed by the total load.
* The clock pins carry the spread of register insertion delay as
  ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, without
  derates, for balancing your tree.
* No clock port was driven while the models were written. ``mpt_func.sdc``
  and ``mpt_shift.sdc`` keep ``sg13g2_buf_4`` on every input, as sign-off
  uses it.
* ``VDD`` and ``VSS`` are pg_pin groups, and the area is the outline.
* The models have no pin slew or capacitance limits and no power, and the
  LEF abstract has no antenna values.

Model comparison
----------------

``make model-compare`` times ``mpt.v`` in OpenSTA with the corner's SPEF and
the functional constraints, and then a wrapper that holds only the corner's
model under the same constraints. Both sides give each figure in ns from the
clock edge at the clock port.

========  ==============================================================
figure    definition
========  ==============================================================
setup     data delay less capture clock delay plus the check, for each
          input, clock and data edge
hold      capture clock delay less data delay plus the check
max, min  latest and earliest output arrival after each launching clock
path      delay of a port-to-port path (there is none)
========  ==============================================================

A figure agrees when the model and the flat netlist differ by at most 3% of
the flat figure or 50 ps, whichever is larger. A figure on one side only, a
missing file or a line that can't be read fails the comparison.
``make model-compare-fails`` makes one clock-to-output arc 200 ps late in a
copy of the typical model, and the comparison must fail on it.

On run 010 after its ECO, all 2,102 figures of each corner agreed, the
worst by 14 ps (setup of ``err_in_data[3]`` at the slow corner), and the
planted 200 ps error was found.

The setup and hold values in the models are measured on the same netlist
and SPEF that the flat side times, so for inputs the comparison confirms
the rework of the model rather than an independent characterization. The
clock-to-output arcs are ``write_timing_model``'s own.

Clocks and resets
=================

===========  ==========================  =================================================
pin          frequency                   what the chip provides
===========  ==========================  =================================================
``clk``      133 MHz (25 MHz in scan)    one tree balanced over all eight instances; each
                                         instance's own insertion delay is at most 2.7 ns
``pclk``     50 MHz (25 MHz in scan)     asynchronous to ``clk``
``rst_n``    asynchronous assertion      released synchronously inside
``presetn``  asynchronous assertion      released synchronously inside
===========  ==========================  =================================================

Each reset may be pulsed alone. The interface specification
(*lammergeier-MPT interface*, section Resets) gives what each port does
meanwhile and the first cycle at which it accepts a transfer again.

Chaining
========

The snapshot bus has no backpressure. Drive ``snap_in`` of the westmost
instance from the channelizer and leave ``snap_out`` of the eastmost
unconnected. Each instance adds exactly 2 cycles to the snapshot path, so
the last of eight sees a snapshot 14 cycles after the first.

The error chain is valid/ready. Tie ``err_in_valid`` of the westmost
instance low and consume ``err_out`` of the eastmost in the array
controller. A word crosses an instance in 2 cycles when nothing contends.

Both buses are timed with 3.0 ns of input and output delay at each instance
edge, which leaves about 1.5 ns for the channel wire between two instances.

APB
===

Each instance is an APB3 slave with a 12-bit byte address. Decode ``psel``
for each instance on the chip. The port budgets assume 10 ns of input and
output delay for the controller across the die.

Supplies
========

``VDD`` and ``VSS`` are on vertical TopMetal1 straps that the chip grid
reaches from TopMetal2. The static IR drop inside the block is held to the
part of the chip's budget that the block is given.
