============================
lammergeier-MPT interface
============================

This document specifies what you see at the ports and registers of ``mpt``.
The arithmetic, the memory layout and the error word are defined in the
design plan (*lammergeier-MPT design plan*, sections Arithmetic and Error
word), and a test of the block compares against those definitions.

Ports
=====

=====================  =====  ======  ======  =======================================================
port                   dir    width   edge    function
=====================  =====  ======  ======  =======================================================
``clk``                in     1       south   core clock, 133 MHz
``rst_n``              in     1       south   core reset, active low, synchronized to ``clk`` in the core
``scan_en``            in     1       south   scan shift enable
``test_mode``          in     1       south   test mode, bypasses the reset synchronizers
``scan_in``            in     8       south   scan chain inputs
``scan_out``           out    8       south   scan chain outputs
``snap_in_tdata``      in     160     west    snapshot, element e in bits 20e+19:20e (I low, Q high)
``snap_in_tuser``      in     7       west    bin number, 0 to 127
``snap_in_tvalid``     in     1       west    snapshot valid, no backpressure
``err_in_data``        in     48      west    error word from the western neighbour
``err_in_valid``       in     1       west    error word valid
``err_in_ready``       out    1       west    error word accepted, from a register
``snap_out_tdata``     out    160     east    snapshot repeated to the eastern neighbour
``snap_out_tuser``     out    7       east    bin number repeated
``snap_out_tvalid``    out    1       east    snapshot valid repeated
``err_out_data``       out    48      east    error word to the eastern neighbour
``err_out_valid``      out    1       east    error word valid
``err_out_ready``      in     1       east    error word accepted by the neighbour
``pclk``               in     1       north   APB clock, 50 MHz, asynchronous to ``clk``
``presetn``            in     1       north   APB reset, active low, asynchronous assertion
``apb_psel``           in     1       north   APB select
``apb_penable``        in     1       north   APB enable
``apb_pwrite``         in     1       north   APB write
``apb_paddr``          in     12      north   APB byte address
``apb_pwdata``         in     32      north   APB write data
``apb_prdata``         out    32      north   APB read data
``apb_pready``         out    1       north   APB ready
``apb_pslverr``        out    1       north   APB error
=====================  =====  ======  ======  =======================================================

Snapshot bus
------------

A snapshot is a single AXI4-Stream beat. ``snap_in_tvalid`` may be high in
any cycle and the block never stalls it. The snapshot appears on
``snap_out`` exactly 2 cycles after it is sampled on ``snap_in``, in every
configuration and whether or not the bin is owned. ``snap_out_tdata`` and
``snap_out_tuser`` are only meaningful while ``snap_out_tvalid`` is high.

A snapshot is *owned* when its bin number's low three bits equal
``CTRL.BIN_SELECT``. An owned snapshot is *accepted* into the two-entry
snapshot buffer when ``CTRL.ENABLE`` and ``STATUS.READY`` are both 1 and the
buffer has room. The pair scheduler takes the oldest buffered snapshot one
cycle after it was accepted, but no sooner than 8 cycles after it took the
previous one, and the freed entry takes a new snapshot from the next cycle.
An owned snapshot that finds both entries full while ``ENABLE`` and
``READY`` are 1, in the cycle of a take too, is dropped and counted in
``DROP_COUNT``.
The block sustains one owned snapshot every 8 cycles with all lanes
enabled, or with any five of six (six of seven) lanes, without a drop.

Error chain
-----------

``err_in`` and ``err_out`` follow valid/ready rules: a word moves in a
cycle where valid and ready are both high at the rising edge, and valid
with its data stays stable until then. ``err_in_ready`` is driven by a
register and never depends combinationally on ``err_out_ready``. A word
accepted on ``err_in`` appears on ``err_out`` 2 cycles later when the
output register is free and no local word contends. When words from
``err_in`` and the local queue wait together, the chain takes them in turn.
Words are never dropped. The evaluation unit waits while its 16-entry
queue is full.

APB
---

The APB port is APB3. Every access takes at least one wait state, since it
is carried into the core over a handshake. ``apb_pslverr`` is valid with
``apb_pready``. An access that is refused returns ``apb_pslverr`` = 1,
changes nothing and reads 0.

Address map
===========

=================  ================================================================
byte address       content
=================  ================================================================
0x000 to 0x8FF     live covariance, read only, entry (b, p) at 4(36b + p)
0x900 to 0xEFF     weights, weight w of bin b at 0x900 + 4(24b + w)
0xF00 to 0xF23     registers
0xF24 to 0xF3F     unused, refused
0xF40 to 0xFCF     capture window, read only, entry p at 0xF40 + 4p
0xFD0 to 0xFFF     unused, refused
=================  ================================================================

A live covariance read returns the entry as it is in its bank when the read
is granted, which may be between two updates of the bin. A weight write goes
to the staging copy, and a weight read returns the committed weight. Reads
and writes of the memories are refused until ``STATUS.READY`` is 1, and
writes to 0x000 to 0x8FF and 0xF40 to 0xFCF are refused.

The two low address bits are ignored. Covariance words read as the design
plan's covariance word. Weight words
hold the real part in bits 11:0 and the imaginary part in bits 23:12, and
bits 31:24 read as zero and are ignored on writes.

Registers
=========

========  =================  ======  ==================================================================
address   name               access  fields
========  =================  ======  ==================================================================
0xF00     ``CTRL``           RW      0 ``ENABLE``, 6:4 ``BIN_SELECT``, 11:8 ``FORGET_SHIFT``,
                                     14:12 ``PRODUCT_SHIFT``
0xF04     ``LANE_ENABLE``    RW      L-1:0 one bit per lane, reset all ones
0xF08     ``EVAL_CTRL``      RW      write 0 ``START``; read 0 ``BUSY``, 1 ``PENDING``
0xF0C     ``EVAL_INTERVAL``  RW      15:0 accepted snapshots between automatic starts, 0 is off
0xF10     ``CAPTURE``        RW      3:0 local bin; a write starts a capture of that bin
0xF14     ``WEIGHT_COMMIT``  RW      a write commits the staged weights; read 23:0 written flags,
                                     27:24 staged bin
0xF18     ``STATUS``         RO      0 ``READY``, 1 ``EVAL_BUSY``, 2 ``EVAL_PENDING``,
                                     3 ``CAPTURE_BUSY``, 4 ``COMMIT_BUSY``, 5 ``STAGED``, 6 ``IDLE``
0xF1C     ``DROP_COUNT``     RW      15:0 dropped snapshots, saturating; a write clears it
0xF20     ``BRIDGE_STATUS``  RO      0 ``CORE_IN_RESET``, answered by the bridge itself
========  =================  ======  ==================================================================

Unlisted bits read as zero and are ignored on writes. Writes to ``STATUS``
and ``BRIDGE_STATUS`` are accepted and change nothing (in core reset the
Resets rule still refuses them). All registers reset to zero except
``LANE_ENABLE``.

``CTRL``
    ``ENABLE`` lets owned snapshots into the buffer. ``BIN_SELECT``,
    ``FORGET_SHIFT`` and ``PRODUCT_SHIFT`` are sampled when a snapshot is
    accepted and travel with it, so a write never splits a snapshot. A
    ``BIN_SELECT`` write takes effect for every snapshot sampled on
    ``snap_in`` after its APB access completes. Snapshots sampled during the
    access may be judged with either value, but once one uses the new value
    every later one does.

``LANE_ENABLE``
    A write is refused when fewer than five bits are set among the L lanes,
    when ``CTRL.ENABLE`` is 1, or when ``STATUS.IDLE`` is 0. Bits at and
    above L read as zero and are ignored.

``EVAL_CTRL``
    Writing 1 to ``START`` starts an evaluation, or marks one pending if an
    evaluation is running. Each evaluation samples ``BIN_SELECT`` when it
    begins, so a pending one uses the value current when the running one
    ends. Further starts while one is pending are merged
    into it. The pending evaluation begins when the running one has written
    its last word into the queue. Automatic starts from ``EVAL_INTERVAL``
    follow the same rule. ``BUSY`` is 1 from the start of an evaluation until
    its last word is written into the queue; its words may still be in the
    queue or the chain when ``BUSY`` falls.

``EVAL_INTERVAL``
    When not zero, an evaluation starts after every ``EVAL_INTERVAL``
    accepted snapshots. The count restarts when the register is written, and
    a snapshot accepted in the cycle of the write is not counted.

``CAPTURE``
    A write copies the 36 entries of the named bin, all from one completed
    update, into the capture window, and sets ``STATUS.CAPTURE_BUSY`` until
    the copy is done. A ``CAPTURE`` write or a capture window read while
    ``CAPTURE_BUSY`` is 1 is refused. Reading ``CAPTURE`` returns the bin of
    the last accepted ``CAPTURE`` write, also while that capture runs.

``WEIGHT_COMMIT``
    A weight write sets the written flag of that weight and records its bin
    as the staged bin. A write for another bin while any flag is set is
    refused. A ``WEIGHT_COMMIT`` write copies the flagged weights, and only
    those, into the staged bin, then clears the flags. The copy never
    overlaps the evaluation's fetch of that bin's weights, so each evaluated
    bin uses either all old or all new weights. ``STATUS.COMMIT_BUSY`` is 1
    during the copy, and staging writes and ``WEIGHT_COMMIT`` writes are
    refused while it is. A commit with no flag set does nothing and leaves
    ``COMMIT_BUSY`` at 0. Writing a staged weight again replaces it. The
    staged bin field keeps the bin of the last accepted staging write.
    Weight reads are never refused after ``READY``. They wait for the
    memory, so a read of a weight that a commit is copying returns either
    the old or the new value.

``STATUS``
    ``READY`` rises when the clear after ``rst_n`` has finished. ``STAGED``
    is 1 while any written flag is set. ``IDLE`` is 1 when the snapshot
    buffer, scheduler and lanes are empty.

``DROP_COUNT``
    Counts owned snapshots dropped because the buffer was full, up to 65,535.
    A drop in the same cycle as the clearing write is not counted.

Refused before ``READY``
    Memory accesses, ``CAPTURE``, ``WEIGHT_COMMIT`` and a ``START`` of 1 are
    refused until ``STATUS.READY`` is 1. Register reads and the other
    register writes are accepted.

Shared resources
================

Where requests meet on one address or resource, the outcome is as follows.

==========================================  ==================================================================
case                                        outcome
==========================================  ==================================================================
port A read and port B write of one row     the read waits one cycle and returns the written value
lanes, evaluation, capture, host on a       lanes first; the evaluation fetch (which serves captures) and
bank's read port                            host reads take turns
host and evaluation on the weight memory    the evaluation's 12 reads of a bin are never split; a host access
                                            waits for them or goes before them
``WEIGHT_COMMIT`` and an evaluation         the commit copy and the evaluation's fetch of that bin never
                                            overlap; the bin is evaluated with all old or all new weights
``CAPTURE`` and updates                     the copy holds the bin after one completed update
``CAPTURE`` and a running evaluation        the capture runs between two bins of the evaluation, so it
                                            also waits while the evaluation waits on a full error queue
start during an evaluation                  one start is kept pending; later ones merge into it
full error queue                            the evaluation waits; no word is dropped
snapshots before ``READY``                  passed through, neither accepted nor counted as drops
``LANE_ENABLE`` write while busy            refused
two evaluations reading one bin             not possible, evaluations run one at a time
==========================================  ==================================================================

Resets
======

Each domain can be reset alone.

The core follows ``rst_n`` on ``clk`` edges only. When ``rst_n`` falls,
the core's registers, counters, queues and buffers return to their reset
values after the second rising ``clk`` edge after the fall. The error chain
and the snapshot port registers follow one edge later, so
``snap_out_tvalid``, ``err_out_valid`` and ``err_in_ready`` fall after the
third rising edge, change at no other time, and stay low while ``rst_n`` is
low. Each of these edges is one later if ``rst_n`` falls within a setup
time of an edge. Until its reset the core keeps working, and so do the
chain and the port registers until theirs. The snapshot sampled at the
first rising edge after the fall is still repeated, a word that the core
offers at the first two edges enters the chain whole, and the words that
the chain holds when the ports fall are lost. No word leaves ``err_out``
altered or twice. ``clk`` must run while ``rst_n`` is low, and ``rst_n``
must stay low for at least three ``clk`` cycles. The bridge sees the core's
reset through a synchronizer, two to three ``pclk`` edges after the core
enters it, and from then answers every access itself, after at least one
wait state, with ``apb_pslverr``, except reads of ``BRIDGE_STATUS``, which
return ``CORE_IN_RESET`` = 1. Until ``clk`` has run for two edges with
``rst_n`` low, as at power-up, ``CORE_IN_RESET`` is undefined. An access
that was already handed to the core when ``rst_n`` fell is answered with
``apb_pslverr``. If the core finishes it at the first two edges, it may
instead complete normally. A write has no lasting effect either way,
because the reset clears what it wrote.

While ``presetn`` is low, the core keeps running with its configuration,
and ``apb_pready`` is low. An access already handed to the core completes
there, and the bridge raises no new request until the core has finished it.

First accepted cycle
--------------------

Number the rising edges of a clock after a reset release from 1, edge 1
being the first at which the reset pin is sampled high.

=====================  ===============================================================================
port                   first transfer accepted after release
=====================  ===============================================================================
``snap_in``            the snapshot sampled at ``clk`` edge 3 after ``rst_n`` is released; it leaves on
                       ``snap_out`` at edge 5
``err_in``             the word sampled at ``clk`` edge 4 after ``rst_n`` (``err_in_ready`` rises
                       after edge 3)
``err_out``            a word is offered no earlier than edge 4 after ``rst_n``
APB                    the access whose access phase is sampled at ``pclk`` edge 3 after ``presetn``;
                       ``apb_pready`` may stay low for a few cycles while the bridge synchronizes
                       the core's state
APB after ``rst_n``    accesses are answered with ``apb_pslverr`` until the bridge sees the core up,
                       two to four ``pclk`` edges after ``rst_n`` is released, or five when a
                       synchronizer stage settles late
memory accesses        the first access after a ``STATUS`` read that returned ``READY`` = 1
snapshot capture       the first owned snapshot sampled after ``READY`` rises
=====================  ===============================================================================

``READY`` rises about 210 cycles after ``rst_n`` is released, once the clear
engine has written zeros to every used row of every bank (rows 0 to
``17 * ceil(36/L) - 1``) and to rows 0 to 203 of the weight memory.
