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
