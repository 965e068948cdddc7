===============================
lammergeier-MPT verification
===============================

The block is verified at its ports by one self-checking testbench,
``mpt_tb``, against a bit-exact reference model, ``mpt_model_pkg``. Both
were written from the design plan (*lammergeier-MPT design plan*) and the
interface specification (*lammergeier-MPT interface*), without reference to
the RTL. The bench instantiates ``mpt`` at its default of six lanes, drives ``clk`` at
7.518 ns and ``pclk`` at 20 ns with unrelated phases, and keeps ``scan_en``
and ``test_mode`` low.

Reference model
===============

The model holds the arithmetic of the design plan as SystemVerilog
functions: the pair numbering, the covariance update with its product
scaling and rounding half to even, the beam terms, the normalization with
its reciprocal table, and the assembly of the error word. It uses 64-bit
and wider integers throughout, so every saturation and shift is written
out as the plan states it, and none is inherited from a hardware word
width.

At the start of every run the bench checks the model against values worked
by hand from the plan's formulas. If one of them differs, the run fails
before the block is driven. The normalization cases are listed below
(P, A and E in units of 2^-23, errors in Q1.11 LSB).

=============  ============  ==============  ==========  ==========  =========  ========  ========
P              A             E               azimuth     elevation   saturated  exponent  mantissa
=============  ============  ==============  ==========  ==========  =========  ========  ========
2^20           -32           0               -1          0           no         20        0
2^20           2^19          -3 * 2^18       1,024       -1,536      no         20        0
3 * 2^20       -192          0               -1          0           no         21        512
3 * 2^20       2^20          -2^20           682         -683        no         21        512
1,000,000      250,000       -250,000        511         -512        no         19        929
2^20           3 * 2^19      0               2,047       0           yes        20        0
2^20           0             -2^20           0           -2,048      no         20        0
2^20           2^25          0               2,047       0           yes        20        0
=============  ============  ==============  ==========  ==========  =========  ========  ========

The case P = 1,000,000 uses table entry 116 (18,035) with a nonzero low
mantissa byte, which gives Rc = 34,359 and an azimuth of 511 rather than
512. The full error word of one bin is also checked: with entry (0, 0) at
16,384, sum weight 0 at 1,024 and azimuth weight 0 at -1, bin 3 with
``BIN_SELECT`` = 5 gives global bin 29, azimuth -2, power exponent 20 and
no flag.

How the bench checks the block
==============================

The bench keeps the history of every local bin's covariance, one model
update for each snapshot it expects the block to accept, and every
committed version of every bin's weights. Because a live read or an
evaluation may see any update that completes while it runs, each result is
compared with every state that the bin passed through in that window, and
at least one must match exactly.

=============================  ===========================================================================
output                         check
=============================  ===========================================================================
``snap_out``                   every snapshot repeated exactly 2 cycles after it entered, none added
``err_out``                    foreign words delivered in order, local words equal to the model's word
                               for one state of the bin and one weight version, words held until taken
live covariance reads          equal to one update of the bin between the read's start and end
capture window                 all 36 words equal to one single update of the bin
weight reads                   equal to the committed weights
registers                      reset values, unlisted bits zero, refusals with ``apb_pslverr``
bus outputs                    unchanged for 0.5 ns after the inputs change, so driven from registers
edge outputs                   ``snap_out``, ``err_out`` and ``err_in_ready`` change only at a rising ``clk``
                               edge, in reset too
reset                          ``snap_out_tvalid``, ``err_out_valid`` and ``err_in_ready`` low from ``clk``
                               edge 4 after ``rst_n`` falls, the snapshot sampled at edge 1 after the fall
                               still repeated, ``apb_pready`` low in ``presetn``, and the first transfers
                               after each release (see Resets)
covariance bank ports          never a port A and a port B access of one row in one cycle
=============================  ===========================================================================

A watchdog stops any run that exceeds its cycle budget.

Bank macro model
----------------

The covariance banks are simulated with the bench's own model of
``RM_IHPSG13_2P_256x32_c2_bm_bist`` in ``tb/bank_macro_model.sv``. It runs
the kit's behavioural core and stops the run with ``BENCH FAIL`` when both
ports access one row in one cycle. The macro leaves the read data of such a
cycle undefined, while the kit's core returns the old word, and the
evaluation fetch discards a read that a write overtook, so the fault shows
at no port of the block. The model samples both ports on the falling edge
of the clock, when they already hold what the next rising edge takes.

Sign-off uses this model for the macro wherever the bench runs, because
``signoff/mpt.toml`` names it for the macro: on the RTL, in the mutant
check, and on the netlists of the gate-level check, where the six macro
instances keep their cell name. The gate-level check passed with it on the
synthesized and final netlists of run 011, which predate the RTL change at
713a8d4, from all four starts, and the ``macros`` check found its pins equal
to the LEF and Liberty views. Sign-off does not let the bench bind a checker
inside the design, so the check lives in the memory model. Each instance of
the model counts itself, and the bench fails unless exactly six banks use
it. With the kit's model in its place the bench does not build, because it
reads that count from the model's package.

``tests/cases/bank_collision.sh`` is the failing case. It copies the RTL,
holds ``eval_clear`` of bank 3 at 1 in the crossbar, which is the
``eval_clear[3]`` mutant, builds the bench without assertions so that the
bank wrapper's own assertion is off, and passes only when the ``eval`` run
stops at the model's check. It stopped at row 30 of bank 3 at 4,931.808 ns.
The build takes about 10 minutes.

Pair schedule
-------------

Before driving the block, every run also steps the pair schedule of the
design plan (*lammergeier-MPT design plan*, Pair schedule) for L = 6 and 7
with five lanes up to all of them. It fails if a snapshot at L = 6 does not
take 6 cycles with six lanes and 8 with five, or if a bank that is skipped
on its last pair leaves no other bank with two or more pairs, apart from
bank 5 in cycle 6 of the five-lane schedule at L = 6. This checks the
plan's schedule and not the scheduler itself, which the bench sees only
through the covariance that every snapshot leaves.

Running the bench
=================

You run all bench runs through sign-off with::

    make bench

which calls ``signoff run signoff/mpt.toml --only lock,design,bench``. Each
run's log is written to ``build/signoff-bench/bench/`` together with a
command file that repeats it. A run passes when its last line is
``BENCH PASS``, and ``BENCH FAIL`` with a reason stops it at the first
mismatch. ``make mutants`` also runs the mutant check.

To start a run from random flop and memory contents, as the gate-level
check does, you add ``+verilator+rand+reset+2 +verilator+seed+N`` to its
command line.

Runs
====

The run is chosen with ``+test=NAME``. All eight runs together simulate
about 2.1 ms and take a few seconds.

.. list-table::
   :header-rows: 1
   :widths: 10 50 25 15

   * - run
     - what it does and checks
     - rules of the specification
     - review cases
   * - ``workload``
     - One owned snapshot every 8 cycles over all 16 bins, foreign snapshots and western words, weights committed for
       every bin, an evaluation under full load with live reads beside it, and the error pass-through measured
       alone. Requires an evaluation under 1,600 cycles and no drop.
     - Snapshot bus, error chain, evaluation time
     - R1, R11
   * - ``resets``
     - ``rst_n`` alone in traffic during a pending live read, with the first transfers after its release on
       ``snap_in``, ``err_in`` and APB (see Resets), ``BRIDGE_STATUS`` read at 0xF20 to 0xF23 in ``rst_n``,
       refusals before ``READY`` with ``STATUS`` showing nothing
       busy, and an owned burst before ``READY`` that must not count. Then ``presetn`` alone in traffic during a
       pending read, with the first transfers after its release on the same three ports, and ``rst_n`` during a
       weight commit's copy, after which the bin's weights read as cleared.
     - Resets, first accepted cycle, refused before ``READY``
     - R5, R6, S1
   * - ``lanes``
     - Refusal of every mask with four lanes or fewer. Under each five-lane mask, full-rate traffic without a drop, a
       capture and an evaluation of a bin updated every 8 cycles, a whole bin read back and a burst with its drops
       counted exactly. Then ``LANE_ENABLE`` retried after ``ENABLE`` falls with two snapshots buffered, exact
       drop counts over three bursts with a clearing write between them, and ``DROP_COUNT`` saturation: after
       65,448 counted drops it must read exactly that, after 65,596 it must read 65,535, the bin must match the
       model at the counted number of updates, and a write must clear the counter from its maximum.
     - ``LANE_ENABLE``, ``DROP_COUNT``, address map
     - R1, R4
   * - ``arith``
     - Shift extremes with saturating inputs, the dead band for ``FORGET_SHIFT`` 8 to 15 at three levels,
       ``FORGET_SHIFT`` written at each cycle of a snapshot, and ``BIN_SELECT`` changed with owned snapshots of both
       values before, during and after the write.
     - Covariance update, forgetting dead band, ``CTRL``
     - R4, R7
   * - ``eval``
     - Zero weights, y rounded at its boundary in every element with unit weights 1, j and -1, negative power,
       saturated errors, a bin updated every 8 cycles, pending and merged starts, automatic starts, ``BIN_SELECT``
       changed during an evaluation, and 28 unsaturated error words whose A/P and E/P are exact fractions k/16.
     - Beam terms, normalization, error word, ``EVAL_CTRL``, ``EVAL_INTERVAL``
     - S4, S5
   * - ``chain``
     - Lone western words, random back-pressure with western words, a full local queue with ``err_out`` held, and
       the turns taken when it drains.
     - Error chain, full error queue
     - S5
   * - ``capture``
     - Captures under full load, a capture held behind a stalled evaluation with its refusals, commits as the
       evaluation reaches their bin, a partial commit, staging refused for a second bin, a staged weight written
       twice, the two low address bits ignored, and staging writes and second commits refused while a commit
       copies, with weight reads answered meanwhile.
     - ``CAPTURE``, ``WEIGHT_COMMIT``, shared resources
     - R3, S2, S3
   * - ``sharing``
     - A live read, and then an evaluation start, stepped through every cycle of a snapshot of a bin updated every
       8 cycles. Then weight commits stepped through a bin's evaluation (see Commits during an evaluation).
     - Bank port sharing, evaluation fetch, ``WEIGHT_COMMIT`` and an evaluation
     - R2, S4

Counting updates
----------------

Where the outcome of a snapshot is free within a window, the bench counts
what the block did instead of predicting it. A bin is first set to zero by
a zero snapshot at ``FORGET_SHIFT`` 0 and then fed the full-scale snapshot
I = Q = 511 at ``FORGET_SHIFT`` 15. Every real part then rises by exactly
one LSB for each snapshot taken, so entry (b, 0) reads the number of
accepted snapshots. ``lanes`` uses this count to check ``DROP_COUNT``
exactly, and ``arith`` uses it to check that the snapshots sent during a
``BIN_SELECT`` write were taken with a single switch from the old value to
the new one.

Resets
------

The ``resets`` run resets each domain alone while snapshots, western
words and APB accesses are under way, and then makes a transfer on every
port that can take one in the first cycle that the interface specification
(*lammergeier-MPT interface*, First accepted cycle) allows. Edge 1 is the
first rising edge at which the reset pin is sampled high. ``rst_n`` is
released 1 ns after a ``clk`` rising edge and between two ``pclk`` rising
edges. ``presetn`` is released at a ``pclk`` falling edge while ``clk`` is
high.

===========  ===========  ===============================================  ==========================================================
reset        port         transfer                                         outcome the run requires
===========  ===========  ===============================================  ==========================================================
``rst_n``    ``snap_in``  snapshots at ``clk`` edges 1, 2 and 3            only the one of edge 3 leaves, at edge 5
``rst_n``    ``err_in``   a word offered through the release               ``err_in_ready`` low at edges 1 to 3, word taken at edge 4
``rst_n``    APB          ``CTRL`` write, access phase at ``pclk`` edge 1  refused with ``apb_pslverr``, nothing changed
``rst_n``    APB          ``CTRL`` read, access phase at ``pclk`` edge 4   accepted, reads 0
``presetn``  APB          ``START``, access phase at ``pclk`` edge 3       accepted, ``EVAL_BUSY`` set, one evaluation
``presetn``  ``snap_in``  owned snapshot at the first ``clk`` edge         repeated 2 cycles later and taken into its bin
``presetn``  ``err_in``   western word at the first ``clk`` edge           taken at that edge and delivered in order
===========  ===========  ===============================================  ==========================================================

Before ``presetn`` is released, owned snapshots and western words are held
back until the snapshot buffer and the error chain are empty, so that the
snapshot and the word of the first ``clk`` cycle must be taken at once.
The run fails on the first transfer that misses its cycle or its outcome.

Commits during an evaluation
----------------------------

A commit's copy may run while an evaluation fetches the weights of other
bins (*lammergeier-MPT interface*, Shared resources). The ``sharing`` run
first commits a full random weight set for every bin and measures the
spacing of two error words, 63 cycles with seed 1. It then stages one
weight of a rotating bin and commits it after each error word, at a delay
that starts at 0 and grows by one cycle each time, up to the spacing plus
7. Because ``pclk`` and ``clk`` are unrelated, the copies end at scattered
cycles of a bin's evaluation, not at exactly one-cycle steps. Every error
word must still match the model for one weight version of its bin.

``tests/cases/weight_valid_fault.sh`` (``make weight-valid-fails``) is the
failing case. It copies the RTL, raises the weight store's
``weight_data_valid`` whenever its step count is 2 or more, outside a fetch
too, builds the bench and passes only when the ``sharing`` run stops at an
error word that matches no state of the model. With seed 1 it stopped at
bin 6 at cycle 26,225, and every other run passed with the fault. The
build takes about 7 minutes, and ``make signoff`` runs the case among its
own checks. Read from the RTL, the fault writes the weight
memory's last read word into one row of the evaluation's weight buffer when
a fetch is granted in the first cycle after a copy, while the bin before it
still reads that row in its beam-term phase. This was not confirmed with a
probe in the simulation.

Unsaturated errors
------------------

For the unsaturated words, each bin's difference weights are k/16 of its
sum weights, with the sum weights multiples of 16. A and E are then exactly
k/16 of P for any covariance, so the errors must be k * 128 or up to 2 LSB
below it, because the table-seeded reciprocal is slightly low. The bench
checks this bound in addition to the model's exact word, and chooses sum
weights that give the bin's covariance a power above 2^20.

Figures
=======

The ``workload`` run prints these figures, which sign-off collects.

===============================  ======  ========================================
figure                           result  requirement
===============================  ======  ========================================
``eval_cycles``                  1,037   under 1,600
``snapshot_interval_cycles``     8       one owned snapshot every 8 cycles
``dropped_snapshots``            0       none
``snapshot_passthrough_cycles``  2       at most 3, identical in every instance
``error_passthrough_cycles``     2       at most 3, identical in every instance
===============================  ======  ========================================

Every run ends with the number of snapshots repeated and accepted, the
local error words checked and the APB accesses made.

Mutants
=======

``make mutants`` draws 30 mutants over all modules and 20 in control logic
and runs all eight runs on each. In its draw on this version of the bench
and the RTL, 29 of the 30 and all 20 were caught, against bars of 26 and 14
(96.7% and 100%). The
``eval_clear[3]`` mutant of the crossbar, which lets an evaluation read of
bank 3 be granted in the cycle that port B writes the same row, is caught
by the bank macro model in the ``resets`` run (row 0 of bank 3 at
8,502.858 ns). One mutant survives:

- ``served[4]`` stuck at 1 in the scheduler's ``emptied`` logic. The design
  plan (*lammergeier-MPT design plan*, Pair schedule) shows that a bank's
  served test can change the cycle in which a snapshot ends only for bank 5
  at L = 6 with five lanes, because every other bank that is skipped on its
  last pair leaves a bank with two or more pairs. The schedule depends only
  on the lane mask, since each snapshot starts from index 0 and
  ``LANE_ENABLE`` cannot change while the scheduler is busy. So no test at
  the ports can catch this mutant, and it stays listed. The bench's
  schedule self-check (see Pair schedule above) fails if the plan's
  schedule no longer has this property. It does not watch the RTL
  scheduler, because sign-off keeps the bench out of the design.

Scan shift simulation
=====================

The scan shift simulation shifts every scan chain of the gate-level netlist
and checks that each chain is a shift register of exactly the length given
in the scan chain definition that the flow hands off. The kit's cell and
memory models are simulated with Icarus Verilog 13, which keeps unknown and
floating values, so an open scan path is seen as X. You run it with::

    make scan-shift

and select another netlist or definition with ``MPT_NETLIST`` and
``MPT_CHAINS``. Before simulating, the script checks that every listed
instance is a scan flop of the netlist, that every flop of the netlist is in
a chain, and that each chain lists as many flops as its stated length.

In the simulation ``scan_en`` and ``test_mode`` are 1, ``rst_n`` and
``presetn`` are held high and the other inputs are low. The ``pclk`` chain is
shifted first with ``clk`` stopped, and then the ``clk`` chains with ``pclk``
stopped, both with a 40 ns period. A chain of length L receives L + 16
alternating bits followed by L + 16 bits that hold a single one, at an offset
that differs between chains. A chain passes when both of these hold:

- From edge L on, ``scan_out`` shows each bit exactly L edges after it was
  shifted in, and never X or Z.
- After every edge, each flop holds the bit that its position in the
  definition predicts. This finds a definition in the wrong order, which
  the ports cannot show.

The kit's flop models have no delays, so each flop is given a 0.1 ns delay
on Q. Without it, a flop deeper in the clock tree takes its neighbour's new
value in the same time step.

=====================  =====  =====  ======  ====================  ======
netlist                chain  clock  length  bits at ``scan_out``  result
=====================  =====  =====  ======  ====================  ======
after clock tree       0-6    clk    1,412   1,445 each            pass
after clock tree       7      pclk   82      115                   pass
routed, after the ECO  0-6    clk    1,412   1,445 each            pass
routed, after the ECO  7      pclk   82      115                   pass
=====================  =====  =====  ======  ====================  ======

The first two rows come from the clock-tree netlist of the stock tree's run
(run 007's database), the last two from the final netlist of run 010, and run 011 gave the same. The run takes about 6 minutes and 1 GB. ``make
scan-shift-fails`` opens one scan input in chain 1, makes a flop of chain 3
skip its predecessor, and swaps two neighbours of chain 5 in a copy of the
definition. The simulation must then fail on exactly those three chains,
and it does.

The simulation does not cover a capture cycle, because ``scan_en`` never
falls, so the functional paths and the reset bypass in capture are not
exercised. It generates no test patterns and measures no fault coverage.
Shift timing is left to sign-off in mode ``shift``, and the memories, which
are in no chain, are not tested.

Model comparison
================

The Liberty models of the three corners, in mode ``func`` and in mode
``shift``, are compared with the routed netlist that they stand for. You
run the comparison, after the views, with::

    make model-compare

For each corner and mode, OpenSTA times ``mpt.v`` with that corner's SPEF
and the mode's constraints, and then a wrapper that holds only the model of
that corner and mode under the same constraints. Both sides report each figure in ns from
the clock edge at the clock port.

========  ==============================================================
figure    definition
========  ==============================================================
setup     data delay less capture clock delay plus the check, for each
          input, clock and data edge
hold      capture clock delay less data delay plus the check
max, min  latest and earliest output arrival after each launching clock
path      delay of a port-to-port path
========  ==============================================================

Every figure is taken under three conditions at the ports. The slews and
loads of the two outer conditions lie between the index points of the
model's tables, which are the kit's own slew points (18.6, 96.6, 174, 329,
641, 1,263 and 2,507 ps) and load points (1, 23.4, 39, 64.8, 108, 180 and
300 fF). The clock pins are ideal under every condition, as they were when
the models were written.

===============  ======================================  =========================================
condition        data inputs                             outputs
===============  ======================================  =========================================
``expected``     ``sg13g2_buf_4``, as in the             in mode ``func`` 10 fF on the west and
                 constraints                             east buses and 20 fF on APB and scan, in
                                                         mode ``shift`` 20 fF on every port, as in
                                                         the constraints
``sharp_light``  50 ps slew                              5 fF
``slow_heavy``   1.8 ns slew                             250 fF
===============  ======================================  =========================================

A figure agrees when the model and the flat netlist differ by at most 3% of
the flat figure or 50 ps, whichever is larger. The comparison also fails
when any of these is found:

- A figure on one side only. A port-to-port path of the netlist that the
  model lacks is reported as unmodelled. There are no port-to-port paths on
  either side, and each corner's table gives their count.
- A pin of the model without its capacitance or its limit, or a model
  without its leakage.
- A pin beyond its limit under the expected condition, with the clock pins
  driven by ``sg13g2_buf_4`` as well.
- A missing file or a line that can't be read.

``make model-compare-fails`` plants seven faults in copies of the typical
models and their flat figures, and passes only when each of them is
reported. In the functional model:

- Clock-to-output of ``snap_out_tdata[5]`` 200 ps late.
- Setup of ``snap_in_tdata[7]`` 200 ps high at the two slowest points of
  its table only, which must fail under ``slow_heavy`` and nowhere else.
- No ``max_transition`` on ``apb_psel``.
- A ``max_capacitance`` of 1 fF on ``apb_pready``, below its 20 fF load.
- A path from ``snap_in_tvalid`` to ``snap_out_tvalid`` in the flat figures.

In the shift model:

- Setup of ``scan_in[3]`` 200 ps low.
- Clock-to-output of ``scan_out[6]`` 200 ps early.

Results
-------

On the layout of run 042 after the ECO, all 6,285 figures of each
functional model and all 6,294 of each shift model agreed, every pin met
its limit, and all seven planted faults were reported. The worst figure of
every corner and mode was a clock-to-output of ``apb_prdata[4]`` under
``slow_heavy``, 12 to 14 ps apart and at most 28% of its allowance (the
integration notes give them). Run 036's models had 6,306 and 6,318 figures.
Release 1.2 leaves ``apb_paddr[0]`` and ``apb_paddr[1]`` unread, so they
have no check arcs, and the difference was not broken down further. The
table below breaks down run 030's functional figures by arc class, which
was not repeated for later runs.

On the layout of run 030 after the ECO, all 6,306 figures of each corner
agreed (2,102 under each condition), no port-to-port path was found on
either side, every pin met its limit, and all five planted faults were
reported. In run 018 the views and the comparison took 43 minutes with 4
threads, beside the sign-off run. The worst figure of each arc class in
run 030:

======  ==============================  =========================  ============  =========  ==========
corner  arc class                       figure                     condition     diff (ps)  allow (ps)
======  ==============================  =========================  ============  =========  ==========
slow    setup                           ``scan_in[7]`` fall        expected      +2         50
slow    hold                            ``scan_in[7]`` fall        expected      -2         50
slow    clock to output, latest         ``err_out_data[29]`` rise  slow_heavy    -30        125
slow    clock to output, earliest       ``err_out_data[29]`` rise  slow_heavy    -27        113
typ     setup                           ``err_out_ready`` fall     slow_heavy    -1         50
typ     hold                            ``err_out_ready`` fall     slow_heavy    +1         50
typ     clock to output, latest         ``err_out_data[29]`` rise  slow_heavy    -28        81
typ     clock to output, earliest       ``err_out_data[29]`` rise  slow_heavy    -25        74
fast    setup                           ``err_in_data[44]`` fall   slow_heavy    -1         50
fast    hold                            ``err_in_data[44]`` fall   slow_heavy    +1         50
fast    clock to output, latest         ``err_out_data[29]`` rise  slow_heavy    -24        55
fast    clock to output, earliest       ``err_out_data[29]`` rise  slow_heavy    -22        50
======  ==============================  =========================  ============  =========  ==========

With the inputs buffered at their pins, the check figures agree within
2 ps. ``err_out_data[29]`` has a long wire inside the block (56 fF at the
typical corner) in run 030, which the model lumps into the pin's
capacitance. In run 036 its buffer sits at the pin.

The models of the previous scheme had one scalar value per check arc. Run
against the same flat figures, they agreed under ``expected`` and
``sharp_light``, but every one of the 1,062 check figures under
``slow_heavy`` missed its allowance at every corner, the worst by 593 ps
(setup of ``snap_in_tdata[16]`` at the slow corner), because the cells
behind the inputs slow down with a slow input edge. Each check arc is now
a table of the slew at the pin.

What the comparison does not cover
----------------------------------

- The check tables are measured on the same netlist and SPEF that the flat
  side times, so at an index slew the two sides agree by construction. The
  slews of ``sharp_light`` and ``slow_heavy`` lie between index points and
  test the tables' interpolation, and ``expected`` tests the slew that the
  model gives for a real driver. The clock-to-output tables are
  ``write_timing_model``'s own.
- The slew at the clock pins. Both sides use ideal clock edges, and the
  models' clock-to-output and clock tree arcs do not depend on it.
- The ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.
- The channel on the input side. OpenSTA leaves a port's ``set_load`` out
  of its driving cell's load, so under ``expected`` the ``sg13g2_buf_4``
  drives the pin alone. The input limits do include the channel.
- The values of the limits and the leakage, which are only checked to be
  present.
- Sign-off's own extraction. Both sides use the views' SPEF.

Edge input pins
===============

Each west and east input pin may load the facing instance's output with at
most 3.5 fF, so that at least 6.5 fF of the 10 fF that the outputs are
signed off to drive is left for the channel wire. ``make input-pins`` reads
every functional and shift model and fails on any west or east input above
3.5 fF, on a model without its load unit, and on a west or east pin of the
pin order without its capacitance. It prints the worst pin of each model
and the channel that the worst one leaves, in um of Metal3 at the
platform's wire capacitance. ``make input-pins-fails`` raises
``snap_in_tdata[5]`` to 3.6 fF in a copy of the typical model and passes
only when the check reports that pin.

TopMetal2
=========

The specification leaves TopMetal2 to the chip, so the block's stream holds
no TopMetal2 and sign-off's density deck reads 0% for the kit's global
TopMetal2 rule (TM2.c), which it judges over the block's outline alone.
That rule is listed as open in the sign-off configuration with this reason.
``make topmetal2`` stands in for it: it fails when the filled stream holds
any shape on a TopMetal2 layer. ``make topmetal2-fails`` writes a stream
with one TopMetal2 box in cell ``mpt`` and passes only when the check
reports it.

Reset assertion
===============

The error chain and the snapshot port registers keep running for one
``clk`` edge after the core enters reset, so nothing that they sample may
change between ``clk`` edges. ``make reset-assertion`` loads the final
netlist in OpenSTA at the slow corner, with ``test_mode`` and ``scan_en`` at
0 and the timer's clear and preset arcs enabled, so that a register cleared
by a reset passes the change on as the logic does. It collects the data
pins of every register and the enable of every clock gate in the error
chain and the snapshot port registers, and fails when a path from
``rst_n`` or ``presetn`` reaches any of them. It also fails when it finds
fewer than 1,000 such inputs, or no path from the core reset
synchronizer's last stage into them, since the trace would then prove
nothing. Continuous integration runs the same check on the synthesized
netlist. ``make reset-assertion-fails`` wires the reset pins of the core
reset synchronizer's two stages to ``rst_n`` in the loaded netlist, so that
the core is cleared at once as in release 1.3, and passes only when the
check reports the inputs that this reaches. On the final netlist of run 041
(release 1.3) the check fails with 143 inputs reached, among them
``queue_count`` and ``queue_write_pointer`` of the error chain. On run
042's it passes, and its planted fault reaches 156 inputs.

What is not tested
==================

- A ``DROP_COUNT`` write in the same cycle as a drop, whose outcome the
  interface specification does not give.
- A ``BIN_SELECT`` change while a start is pending. The bench records the
  value when ``START`` is written, and the specification does not say
  whether a pending evaluation samples it then or when it begins.
- Seven lanes, since the bench does not override the lane count.
- The exact cycle at which an error word or a capture finishes. Only the
  evaluation time bound is checked.
- The scheduler's end test itself, which the bench sees only through the
  covariance of every snapshot. Its last-pair rule is checked on the plan's
  schedule only.
- An APB access whose access phase falls at ``pclk`` edge 2 or 3 after
  ``rst_n``, where the bridge may or may not yet see the core up.
- An APB access that the core finishes at the first two ``clk`` edges after
  ``rst_n`` falls, which then completes normally. The ``resets`` run
  asserts ``rst_n`` three ``clk`` cycles after the access phase of a
  covariance read and requires ``apb_pslverr``.
- A reset that falls while the evaluation unit offers a word, simulated with
  the netlist's delays. ``make reset-assertion`` checks the structure that
  rules the case out instead.
- Scan capture and ``test_mode`` in the bench, which holds them low. Shift
  alone is simulated on the netlist, as described above.
- The clearing of the weight staging rows after ``rst_n``, because a commit
  copies only written weights.
