===============================
lammergeier-MPT design plan
===============================

lammergeier-MPT is the monopulse tracking engine of the ground-terminal
receiver. Eight identical instances sit side by side on the chip, chained
west to east by the snapshot bus and the error chain. Each instance keeps
the Hermitian covariance of the eight feed elements for its own sixteen
frequency bins, and on request turns each bin's covariance and beam weights
into an azimuth and an elevation error word. The block is one flat hard
macro, ``mpt``, on IHP SG13G2, clocked at 133 MHz.

This document is the specification of the block: its data flow, arithmetic,
units, clocking, floorplan and budgets. Ports, registers and the rules for
requests that meet on one resource are in the interface specification
(*lammergeier-MPT interface*), and chip-level use is in the integration
notes.

Data flow
=========

A snapshot enters the west port register and is copied to the east port
register in the next cycle, so the pass-through latency is exactly 2 cycles
in every instance, whatever the configuration and whether or not the bin is
owned. The ingest stage taps the west port register. When ``CTRL.ENABLE``
is 1, ``STATUS.READY`` is 1 and the low three bits of ``snap_in_tuser``
equal ``CTRL.BIN_SELECT``, it copies the 160 data bits, the local bin index
(``snap_in_tuser[6:3]``), ``FORGET_SHIFT`` and ``PRODUCT_SHIFT`` into a
two-entry snapshot buffer. A snapshot that finds both entries full is
dropped and counted in ``DROP_COUNT``.

The pair scheduler takes one buffered snapshot at a time and issues its 36
element pairs to the lanes. Each lane is a complex multiply-accumulate
pipeline that reads the old covariance entry from its bank, forms the
forgetting update and writes the result back. The crossbar joins every lane
to every bank. The evaluation unit reads each bin's covariance and weights,
forms the sum-beam power and the two difference terms, normalizes them and
writes one 48-bit error word a bin into the error chain.

Every register, counter and memory lives in the ``clk`` domain. The APB
bridge in the ``pclk`` domain passes each access to the core over a
four-phase handshake.

Covariance layout
=================

Pair numbering
--------------

Element pairs (i, j) with i not greater than j are numbered row by row of
the upper triangle::

    p(i, j) = 8i - i(i - 1)/2 + (j - i)

so (0,0) is 0, (0,7) is 7, (1,1) is 8, (2,2) is 15 and (7,7) is 35. Entry
(b, p) is the covariance of pair p in local bin b.

Banks
-----

With L lanes there are L covariance banks (``RM_IHPSG13_2P_256x32_c2_bm_bist``).
Entry (b, p) lives in bank ``p mod L`` at row ``b * ceil(36/L) + p div L``.
At L = 6 each bin takes 6 rows of every bank and bins use rows 0 to 95.
The capture copy uses the next ``ceil(36/L)`` rows (96 to 101 at L = 6),
entry p of the captured bin at row ``16 * ceil(36/L) + p div L`` of bank
``p mod L``.

A covariance word holds the real part in bits 15:0 and the imaginary part
in bits 31:16, both Q1.15 two's complement.

Weights
-------

Each bin has 24 complex weights, numbered w = 0 to 23: the sum beam in 0 to
7, the azimuth difference beam in 8 to 15 and the elevation difference beam
in 16 to 23, one per element. A weight is 24 bits, the real part in bits
11:0 and the imaginary part in bits 23:12, both Q1.11. The weight memory
(``RM_IHPSG13_1P_256x64_c2_bm_bist``) holds weights 2k and 2k+1 of bin b
in row ``12b + k``, weight 2k in bits 23:0 and weight 2k+1 in bits 47:24.
Bits 63:48 are unused and written as zero. Rows 192 to 203 are the staging
copy, laid out as one bin.

Arithmetic
==========

All shifts of signed values below are arithmetic, and ``>>>`` rounds toward
minus infinity. ``sat(x, n)`` clamps x to the range of an n-bit two's
complement number.

Covariance update
-----------------

Element e of a snapshot is ``x_e = I_e + jQ_e`` with I and Q signed 10-bit
integers. For pair (i, j) the lane forms the exact products::

    pr = I_i I_j + Q_i Q_j
    pi = Q_i I_j - I_i Q_j

which is ``x_i conj(x_j)`` in units of 2^-18. With ``PRODUCT_SHIFT`` = s_p
(0 to 7) the product in Q1.15 is::

    qr = sat((pr << s_p) >>> 3, 16)
    qi = sat((pi << s_p) >>> 3, 16)

With ``FORGET_SHIFT`` = s_f (0 to 15), each part of the old entry R moves
as::

    d     = q - R                        (17 bits)
    R_new = sat(R + rne(d, s_f), 16)

where ``rne(d, s)`` is d divided by 2^s and rounded half to even::

    t = d >>> s,  r = d - (t << s),  h = 2^(s-1)
    rne(d, 0) = d
    rne(d, s) = t + 1        if r > h
              = t + (t & 1)  if r = h
              = t            otherwise

Both shifts are the values sampled when the snapshot was captured into the
buffer. Diagonal entries (i = j) always have an imaginary part of zero.

Forgetting dead band
--------------------

Because the update is rounded, R stops moving while ``|q - R|`` is at most
``2^(s_f - 1)`` LSB, so a constant input settles within that band of q, not
on q. The table gives the band and the settling figures for a constant
element value of I = Q = a on every element, where every entry's real part
has q = ``sat((2a^2 << s_p) >>> 3, 16)``.

=============  ===============  ===========================================
FORGET_SHIFT   dead band (LSB)  smallest q that moves R from zero (LSB)
=============  ===============  ===========================================
8              128              129
10             512              513
12             2,048            2,049
15             16,384           16,385
=============  ===============  ===========================================

For example, with a = 64, s_p = 0 and s_f = 10, q is 1,024, so R rises from
zero by one LSB an update and stops at 512, where q - R equals the band. With a = 16
and s_p = 0, q is 64 and R never leaves zero at s_f = 8 or above, which is
why ``PRODUCT_SHIFT`` exists: s_p = 5 raises q to 2,048.

Beam terms
----------

For a bin with covariance R (R_ij for i not greater than j from the banks,
``R_ji = conj(R_ij)``) and weights w_sum, w_az and w_el, the evaluation unit
forms, exactly in integers::

    Y_i  = sum over j of R_ij * ws_j        (complex, units 2^-26)
    y_i  = Y_i >>> 14                       (each part, 18 bits)
    P    = sum over i of Re(conj(ws_i) * y_i)
    A    = sum over i of Re(conj(wa_i) * y_i)
    E    = sum over i of Re(conj(we_i) * y_i)

P, A and E are 36-bit signed integers in units of 2^-23.

Normalization
-------------

Normalization follows "Fast Division with a Small Lookup Table" (Hung,
Fahmy, Mencer and Flynn), section 2, with a table of m = 7 index bits. When
P is zero or negative, the status bit *power not positive* is set and both
errors and the power field are zero. Otherwise:

1. k is the index of the most significant one of P (0 to 34), and
   ``Y = (P << (34 - k)) >> 19``, a 16-bit value with bit 15 set
   (the mantissa in Q1.15).
2. The table index is ``Y[14:8]``. The table holds
   ``T[n] = floor(2^30 / (128 + n)^2 + 1/2)`` for n = 0 to 127, which is
   1/Yh^2 in units of 2^-16 (T[0] = 65,536, T[127] = 16,513).
3. ``D = (Y[15:8] << 8) - Y[7:0]`` is Yh - Yl in Q1.15, and the reciprocal
   is ``Rc = (D * T[Y[14:8]]) >> 15``, about 2^16 / Y.
4. Each difference term is scaled by the same shift,
   ``An = sat((A << (34 - k)) >>> 19, 17)``, and likewise En.
5. The errors are ``az = sat((An * Rc) >>> 20, 12)`` and
   ``el = sat((En * Rc) >>> 20, 12)``, that is A/P and E/P in Q1.11.
   Because An is A scaled by the same power of two as Y and Rc is about
   2^31 / Y, the product ``An * Rc`` is A/P in units of 2^-31.

The status bit *error saturated* is set when either saturation in step 4 or
step 5 clamps. The power field is ``min(k, 31)`` in its exponent and
``Y[14:5]`` in its mantissa, or 31 and all ones when k exceeds 31.

Error word
==========

============  =====================================================
bits          content
============  =====================================================
47:41         global bin number, ``8b + BIN_SELECT``
40            power not positive
39            error saturated
38:27         azimuth error, signed Q1.11
26:15         elevation error, signed Q1.11
14:10         power exponent
9:0           power mantissa
============  =====================================================

``BIN_SELECT`` in the global bin number is the value sampled when the
evaluation started.

Units
=====

=====================  ===========================================================
module                 function
=====================  ===========================================================
``mpt``                top level, port buffers and unit wiring
``mpt_ingest``         west and east snapshot port registers, ownership test,
                       two-entry snapshot buffer, drop counter
``mpt_scheduler``      pair schedule, lane masking and rotation, update tags
``mpt_lane``           one complex multiply-accumulate pipeline
``mpt_crossbar``       band registers: bank write and read-row multiplexers,
                       read arbiter, lane read multiplexers
``mpt_cov_bank``       covariance bank wrapper with its read capture register
``mpt_eval``           evaluation sequencing, start logic, capture job
``mpt_eval_fetch``     covariance fetch buffer with write-back snooping
``mpt_cmac``           complex multiply-accumulate unit of the evaluation
``mpt_normalizer``     leading-one detection, reciprocal and error scaling
``mpt_recip_table``    table of 1/Yh^2
``mpt_error_chain``    west skid buffer, 16-entry local queue, merge, east register
``mpt_apb_bridge``     APB slave in the ``pclk`` domain, handshake requester
``mpt_regs``           handshake receiver, registers, address decode, host accesses
``mpt_weight_store``   weight memory arbitration, staging flags, commit engine
``mpt_weight_mem``     weight memory wrapper with its read capture register
``mpt_clear``          clear engine after ``rst_n``
``mpt_sync``           two-flop synchronizer
``mpt_reset_sync``     reset synchronizer with the ``test_mode`` bypass
``mpt_clock_gate``     clock gate wrapper (``sg13g2_slgcp_1``)
=====================  ===========================================================

The lane count is the top-level parameter ``LANES`` (6 or 7).

Pair schedule
-------------

The scheduler holds one snapshot and issues its pairs over C cycles, c = 0
to C - 1. With the enabled lanes numbered k = 0 to n - 1 in order of their
physical index, enabled lane k serves bank ``(k + c) mod L`` in cycle c and
takes that bank's next unissued pair of the snapshot, in increasing p. A
snapshot is done when all 36 pairs are issued, which takes 6 cycles at
L = 6 with six lanes and 8 cycles with five. The scheduler starts a new
snapshot no earlier than 8 cycles after the previous one started, so the
schedule for a mask is fixed and a pair is always issued in the same cycle
of its snapshot.

A snapshot ends in the cycle in which every bank has either issued all its
pairs or is served and issues its last one. The test that a bank on its last
pair is served matters only where a bank is skipped on its last pair while
every other bank finishes. In every schedule that ``LANE_ENABLE`` accepts,
that happens to one bank only: bank 5 at L = 6 with five lanes, which is
skipped in cycle 6 while banks 0 to 4 issue their last pairs, and issues its
own in cycle 7. Whenever any other bank is skipped on its last pair, some
bank still holds two or more pairs, so the served test of that bank cannot
change the cycle in which a snapshot ends. At L = 6 it is needed for bank 5
alone.

Update timing
-------------

Each issue travels through fixed stages. With the issue in cycle s:

=========  ============================================================
cycle      action
=========  ============================================================
s          scheduler issue register holds pair, bank, row and elements
s+1        band read register drives the bank's port A (the read)
s+2        macro read data, loaded into the bank's capture register
s+3        capture register output reaches the lane's read multiplexer
s+4 .. 6   lane arithmetic
s+7        band write register drives the bank's port B (the write)
=========  ============================================================

The read and the write of an entry are 6 cycles apart, and the next read of
the same entry comes at least 8 cycles after the first, so no forwarding is
needed. A bin counts as being updated from the first read of a snapshot
until its last write. Its write-back window runs from the snapshot's first
write to its last. The scheduler marks the cycles of the first and last
write on the band write registers with the bin number.

Bank port sharing
-----------------

Port A (reads) of a bank serves the lanes, the evaluation fetch (which also
serves a capture) and host reads. Lanes always win. The evaluation and the
host alternate when both wait. Port B (writes) serves the lanes, the capture
copy and the clear engine, lanes first. The arbiter never grants a port A
read of the row that port B writes in the same cycle, because the macro has
no conflict handling; such a read waits one cycle. A read granted in cycle
t returns data in cycle t+3.

Evaluation
----------

An evaluation processes the 16 local bins in order. For each bin the fetch
buffer collects all 36 covariance words. An entry is filled by a port A
read, or by any write of that entry that passes on the band write register
while the bin is being fetched. A read returns into an entry only if no
write of it passed in between. The buffer is complete when every entry is
filled and no write-back window of the bin is open. It then holds the
covariance after one complete update, all 36 entries from the same
snapshot. A bin updated every 8 cycles therefore completes from the
write-backs alone.

The bin's 12 weight rows are fetched as one uninterrupted sequence from the
weight memory. Two complex multiply-accumulate units form y in 32 cycles and
P, A and E in 12 more. The buffer is free for the next bin once y is formed,
so fetching overlaps the end of the previous bin. The normalizer then forms
the error word, and the unit waits while the error queue is full, never
dropping a word.

A capture uses the same fetch, writes the 36 words into the capture rows
through the banks' port B, one word a cycle in the cycles that the lanes
leave free, and then clears ``STATUS.CAPTURE_BUSY``. At full load the
write-out takes about 144 cycles. A
capture waits for the current bin of a running evaluation and is done
before the next bin's fetch starts.

Error chain
-----------

``err_in`` enters a two-entry skid buffer at the west edge. ``err_in_ready``
comes from a register and is high while the skid buffer has a free entry.
The chain merges the skid buffer with the 16-entry local queue, round robin
when both have a word, into the east output register that drives
``err_out``. A word from ``err_in`` reaches ``err_out`` 2 cycles after it
was accepted when nothing contends.

APB bridge and handshake
------------------------

The bridge raises a request level with the address, write data and
direction held stable, and the core answers with an acknowledge level, the
read data and the error bit held stable while it is high. The request falls
when the acknowledge is seen, and the acknowledge falls when the request's
fall is seen. The core also drives two levels that the bridge synchronizes:
*core up* (out of reset) and *core idle* (no access in progress and the
acknowledge low). The bridge raises a new request only while core idle is
high and the acknowledge is low. After ``presetn`` is released, the
synchronized levels start at zero, so a leftover access in the core keeps
the bridge waiting until that access has finished. This replaces a sequence
tag, which could hang the port or answer the wrong access.

Clocks, resets and modes
========================

``clk`` (133 MHz, 7.518 ns) and ``pclk`` (50 MHz, 20 ns) are asynchronous.
Every crossing goes through a two-flop synchronizer (``mpt_sync``), and the
handshake carries the held payload. Each domain has its own reset,
released through ``mpt_reset_sync``. ``presetn`` is asserted
asynchronously. ``rst_n`` is asserted through the synchronizer as well, so
every ``clk`` register enters and leaves reset on ``clk`` edges. The core
takes the synchronized reset at its registers' asynchronous reset pins,
and the error chain and the snapshot port registers take it as a
synchronous reset, one edge later. In ``test_mode`` the reset
synchronizers are bypassed by the reset pins.

In mode ``shift`` both clocks run at 25 MHz, and ``scan_en`` and
``test_mode`` are 1. Clock gates are ``sg13g2_slgcp_1`` with ``SCE`` on
``scan_en``. The memories' enables are held low while ``scan_en`` is high,
so shifting never writes a memory. There are eight scan chains, seven on
``clk`` and one on ``pclk``, ordered by placement, and no chain ends on the
first stage of a synchronizer.

Clock tree
----------

The ``clk`` tree is built in these steps, all at the slow corner.

1. The memory clock pins are taken off the net, and the tree builder
   clusters the registers and clock gates in groups of at most 8 (the
   Liberty fanout limit) within 60 um, with ``sg13g2_buf_16``,
   ``sg13g2_buf_8`` and ``sg13g2_buf_4`` and a buffer at least every
   300 um. Clock gates sit at one level, right below the clock gate tree.
2. The tree builder's own delay buffers are removed. They balance the gated
   and free-running branches on a wire estimate that misses the detours
   around the memories, and in run 010 they added 0.4 ns to the latest
   branch.
3. The wire from the south pin to the tree's roots is replaced by a trunk
   of ``sg13g2_buf_16`` buffers. It climbs the west column to the middle of
   the band and then runs east to the roots, with a buffer beside the pin and
   at most 1,200 um between buffers. The ``clk`` pin is the easternmost
   of the south pins, so the trunk is about 1.6 mm long. Each
   buffer's own delay outweighs the wire's here: 1,200 um of clock wire adds
   about 0.09 ns, and dropping the third buffer took 0.06 ns off the latest
   sink on run 013's placement.
4. The trees below clock gates of more registers than their depth needs
   are rebuilt. The tree builder gives each gated net a binary tree with
   four loads a buffer, so gates of 66 to 167 registers got four levels.
   The registers are clustered again, at most 8 within 300 um a
   ``sg13g2_buf_16``, and the clusters at most 8 a buffer, with no reach
   above the leaf clusters, which takes one level out. On run 013's placement this and the longer trunk steps
   moved the latest sink from 2.63 to 2.50 ns on the estimate. A tree
   whose buffers drive more than 8 loads, or reach registers more than
   300 um away, is rebuilt as well when the new tree is no deeper than
   the split in step 6 would make it. In run 014 the split gave the west
   input registers, which line the whole west edge, two extra levels, and
   they were the latest sinks. On run 014's placement the rule rebuilds 45
   trees and moves the latest sink from 2.58 to 2.48 ns on the estimate.
5. Each memory's clock pins are driven from the free-running net in front
   of the clock gate of its capture registers, through a chain of
   ``sg13g2_buf_8`` buffers sized so that the memory is clocked about 0.05
   to 0.15 ns before those registers.
6. Every clock net with more than 8 loads, or with a register or clock
   gate more than 300 um from its driver, is split into groups of at most
   8 loads within 300 um. Where the driver is a buffer whose input net has
   room, the buffer is cloned beside each group, so the group keeps its
   depth in the tree. Otherwise each group gets an ``sg13g2_buf_8`` of its
   own. A sink more than 150 um from its driver with a memory in between is
   reached only around that memory, so it is split off as well, but only by
   cloning, because a buffer level of its own would make it the latest.
   In run 013 the one register over the clock pin slew limit sat in the
   channel between two banks, 288 um from its buffer.
7. Every tree buffer whose wires must pass a memory row is moved to the
   point with the shortest path from its driver to its farthest load
   around the memories, when that saves more than 20 um. Clock wires are
   on Metal4 and Metal5, a memory blocks Metal4 and Metal5 runs east to
   west, so a clock wire cannot cross a memory row north to south and
   leaves the 56 um channel between two rows at its end. The tree builder
   places its buffers on a wire estimate without this, and in run 021 it
   left buffers in the channels with all their loads beyond a memory. In
   its routed layout 22 clock nets had more than one and a half times
   their bounding box in wire, up to 4.4 times, and the latest sink came
   out at 2.84 ns. On the same placement the moves took it to 2.60 ns
   before the ECO and 2.52 ns after its first round (run 022). Loads on
   both sides of a row keep their detour.
8. The tree is balanced from the top down. A branch whose sinks all arrive
   more than 0.35 ns before the latest sink gets a chain of
   ``sg13g2_buf_4`` in front of its driver, as long as its own latest sink
   stays below the overall latest. Early sinks that share a net with later
   ones get a buffer of their own. Three rounds are made, each on a new
   estimate.

Clock nets are routed on Metal4 and Metal5, and the wire estimate for clock
nets uses 0.6 ohm and 0.2 fF per um at the slow corner. These values were
fitted to sign-off's extraction of run 010, where they read the register
clock arrivals within 0.05 ns (median) instead of 0.38 ns late.

The ECO balances the tree once more on sign-off's extraction, with a window
of 0.4 ns, because the estimate still misses the detours around the
memories by up to 0.45 ns. Before that it removes the tree step's balance
pads from the path of the latest sink, lowest first, until that sink
arrives by 2.6 ns. In run 018 a register branch below such a pad came out
at 2.88 ns on sign-off's extraction.

The insertion delay limit of 2.7 ns and the skew limit of 0.6 ns apply to
every register clock pin and memory clock pin of ``clk`` at the slow
corner. The ``pclk`` tree has about 80 registers and is built by the tree
builder alone.

Reset distribution
------------------

Each reset synchronizer sits beside its reset pin, and its test-mode
multiplexer drives the whole reset net. The core's net also reaches the
synchronous resets of the error chain and the snapshot port registers.
Synthesis maps the APB multiplexer to a mux2 cell, which the clock tree
step makes an ``sg13g2_mux2_2``, and the core's to a nor, an and-or and an
inverter. The step puts an ``sg13g2_buf_16`` after the mux2 and after the
and-or, which drives the buffer tree that placement built. Without that
buffer the multiplexer drove the first wire of the core reset, about
900 um, at a 1.8 ns slew in run 013, and the release missed recovery by
0.23 ns. The recovery and removal checks are setup and hold checks to the
timer, so the timing repair after the tree sizes the rest of the reset
tree in mode ``func``.

In mode ``shift`` the reset pins reach the registers through the
multiplexers, and the clock arrives at the synchronizers late in the tree.
The ECO times ``rst_n`` and ``presetn`` in that mode alone and delays the
branch into each synchronizer with ``sg13g2_dlygate4sd3_1`` cells until
removal has 0.1 ns of slack at the slow and fast corners.

Memory inputs
-------------

The placement estimate misses the detours that routes take around the
memory strips, so a memory input driven from far away can come out over its
0.6 ns slew limit after routing. In run 013 the two that did were driven
from 513 and 580 um at an estimated 0.32 ns. In the clock tree step every
memory input driven from more than 400 um away gets an ``sg13g2_buf_4``
beside its pin, unless it has less than 1 ns of setup slack.

Input ports
-----------

Every input port except the clocks whose loads are not all within 40 um of
its pin gets an ``sg13g2_buf_2`` in front of the pin, in the clock tree
step. Hold repair puts its delay cells beside the registers, so without it
an ``err_in_data`` pin of run 013 carried up to 98 fF of the block's wire,
where the facing instance's output is signed off to drive 10 fF across the
channel. On run 014's placement 56 inputs get a buffer.

ECO
---

The ECO works on the routed layout with sign-off's extraction of it. In
order, it shortens each memory's clock chain, one stage at a time, until
the memory is clocked at least 0.05 ns before its capture registers,
removes balance pads above the latest sink, balances the clock tree,
delays the resets for mode ``shift``,
repairs slew, capacitance and fanout, then setup and hold, and mends the
pins that are still over a slew or capacitance limit one by one: a
stronger driver of the same family, or a buffer beside a load pin. Nets
that these steps change are estimated from placement, while every other
net keeps its extraction. The changed nets are then routed incrementally
and the antennas repaired. The log gives the slack and the limit misses
after each step.

Detailed routing lays every net again, so the unchanged nets move too, and
sign-off's extraction of the result differs from what the ECO timed. In
run 016 setup fell from +0.30 to +0.17 ns and hold at fast from +0.08 to
-0.002 ns. The ECO therefore runs in rounds. The second round starts from
sign-off's extraction of the first round's layout, skips the clock and
reset steps, and repairs and routes again. On run 016's layout the second
round inserted 6 buffers and 18 hold buffers, and sign-off then read
+0.249 ns of setup and +0.099 ns of hold (run 019).

A third round repeats the second on sign-off's extraction of the second
round's layout, without input pin swaps in its setup repair. In run 028
the second round judged one path fixed by swapping the inputs of its last
gate, and sign-off then read that gate 51 ps slower and the path 37 ps
short. In run 030 the third round upsized the path's driver instead, and
sign-off read +0.339 ns of setup.

Floorplan
=========

The core is a rectangle 1.3 times as tall as it is wide, sized for 52%
starting utilization. The two macro stacks are centred with columns of
about 300 um on each side. The north stack holds banks 0 to 2 with their
pins down, the south stack banks 3 to 5 and the weight memory mirrored
with their pins up. Each macro's pins face either the central band or a
channel of about 55 um that holds that macro's crossbar registers. The band,
about 550 um tall and free of macros, holds the port registers, ingest,
scheduler, lanes, crossbar multiplexers, evaluation unit and error chain.

The 218 bus pins of each side are on Metal3 within the band's height, at
the same offsets on the west and east edges. The APB pins are on the north
edge over the west column, and the clock, reset and scan pins on the south
edge under it. Macros block Metal1 to Metal4, so no signal crosses a macro
below Metal5.

Every west and east pin is joined to one ``sg13g2_buf_1`` placed in the
first sites of the row nearest the pin, fixed before placement and kept
from sizing, so the pin sees one buffer and a stub of a few microns. Input
hold delay cells and output repair buffers go behind it. The rows stop
0.96 um inside the west and east edges and 3.78 um inside the north and
south edges, which keeps that stub short.

The grid uses Metal1 follow-pin rails, horizontal Metal5 straps that also
cross the macros' vertical Metal4 supply pins, and vertical TopMetal1 straps
that carry the block's supply pins. TopMetal2 is left to the chip. Signals
use Metal1 to Metal5.

Budgets
=======

Core size
---------

The macros cover 670,780 um2: six banks of 702.83 by 136.97 um and the
weight memory of 784.48 by 118.78 um. The first synthesis at L = 6 gave
about 1.06 mm2 of standard cells, tie cells included, once synthesis
buffers are removed. At 52% starting utilization the core needs
(1.06 + 0.67) / 0.52 = 3.33 mm2, which at 1.3 to 1 is about 1,600 by
2,083 um. The flow computes the outline from the synthesized netlist, so
these figures follow the RTL.

Stack heights
-------------

The north stack holds three banks and two channels of 55 um,
3 x 136.97 + 2 x 55 = 521 um. The south stack holds three banks, the weight
memory and three channels, 3 x 136.97 + 118.78 + 3 x 55 = 695 um. The band
between them takes the rest of the core's height, about 860 um at the size
above. The clock trunk from the south pin passes the south stack, so it is at
least 0.7 mm long.

Edge pin load
-------------

The west and east outputs are signed off to drive 10 fF, which must cover
the channel wire to the next instance and that instance's input pin. An
``sg13g2_buf_1`` input is 2.26 fF at the typical corner, and a stub of
under 5 um adds about 1 fF, so each input pin is held to 3.5 fF in every
model. That leaves at least 6.5 fF for the channel, about 35 um of Metal3
at 0.183 fF/um.

Timing budgets
--------------

=================================================  =============================================
path                                               budget at the slow corner
=================================================  =============================================
macro read data to its capture register            7.518 - 5.39 (access) - 0.27 (5% derate)
                                                   - 0.225 (uncertainty) - about 0.15 (setup)
                                                   leaves about 1.45 ns for wire and clock skew
west input pin to port register                    7.518 - 3.0 - 0.225 = 4.29 ns, less derate
port register to east output pin                   4.29 ns including the output buffer and wire
west port register to east port register           one cycle for about 1.6 mm of buffered wire
lane and bank registers across the crossbar        one cycle each way
clock insertion                                    at most 2.7 ns, skew at most 0.6 ns,
                                                   macro clock pins included
=================================================  =============================================

The memories' inputs need up to 1.05 ns of hold at the slow corner (data)
and 0.85 ns (address), and about 0.40 ns at the fast corner, against a
clock-to-output of about 0.35 ns for the driving register. Each memory
input therefore needs one or two delay cells, which are placed in the
channels. The memory clock pins must not arrive later than the capture
registers beside them, since the read path keeps only about 1.45 ns.

Evaluation time
---------------

At full snapshot load each bank's port A is busy in 6 of every 8 cycles,
so fetching the 6 words of a bin from each bank takes at least 24 cycles.
Forming y takes 32 cycles and P, A and E 12 more, followed by about 6 cycles
of normalization. With the next fetch overlapping the last 12 cycles and
normalization, a bin takes about 60 cycles and 16 bins about 1,000 cycles,
against the required limit of 1,600.
