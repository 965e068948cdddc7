============================
Run 042: release 1.4 build
============================

Run 042 is the build of release 1.4 from synthesis, on 12 threads, in a
clean clone of commit ``cba9b8a``:
``make signoff MPT_RUN=042 SIGNOFF_ARGS=--record``. It is the first build
with the core reset asserted on ``clk`` edges.

Stage times: synthesis to detailed placement 19 min (05:38 to 05:57),
clock tree 7 min, global route 11 min, detailed route 54 min, finish to
07:18, the three ECO rounds 52, 44 and 26 min with their reports and
sign-off's extractions (07:18 to 09:20), fill 14 min, and the sign-off run
from 09:35. Run 039 took 5 h 45 min on 8 threads for the same stages up to
the third round; run 042 took 3 h 42 min.

Cause
=====

In release 1.3 the core's registers were cleared by ``rst_n`` at once,
through the asynchronous reset pins, while the error chain and the snapshot
port registers took ``rst_n`` through a second synchronizer and kept
running for two more ``clk`` edges. The chain's local input comes from the
normalizer's result valid and from the evaluation unit's word count and held
bin select, which the core's reset cleared. When ``rst_n`` fell shortly
before a ``clk`` edge at which the evaluation unit offered a word, those
inputs changed at a time unrelated to ``clk`` and were sampled by many
registers of the queue along paths of 0.14 to 1.11 ns. The queue could store
the word with bits 47:41 cleared, or count an entry that held a word it had
already sent, and the output register offered it at the third edge, before
the port reset cleared ``err_out_valid``.

Fix
===

``mpt_reset_sync`` takes a parameter that drops the asynchronous clear from
its two stages and samples ``rst_n`` at the first. The ``clk`` instance
uses it, so one synchronized reset clears the core after the second edge
after ``rst_n`` falls, and the error chain and the snapshot port registers,
which take the same net as a synchronous reset, clear after the third. The
second synchronizer is gone. ``presetn`` keeps its asynchronous assertion.

The new own check ``make reset-assertion`` enables OpenSTA's clear and
preset arcs, holds ``test_mode`` and ``scan_en`` at 0, and fails on any
path from ``rst_n`` or ``presetn`` into a register or clock gate input of
the error chain and the snapshot port registers. On run 041's final netlist
(release 1.3)::

    reset_assertion: 5091 register and clock gate inputs in the edge port logic
    reset_assertion: rst_n reaches u_error_chain.queue_count[4]$_SDFF_PN0_/D between clock edges
    reset_assertion: rst_n reaches 143 inputs of the edge port logic
    reset_assertion: FAIL, 143 inputs of the edge port logic can change between clk edges when a reset falls

On the synthesized netlist of the fix it passes, and with the synchronizer
stages' reset pins wired back to ``rst_n`` (``make reset-assertion-fails``)
it fails with 150 inputs reached.

A first build of commit ``8d6e516`` was stopped in detailed placement.
The reset tree step, tried on that commit's placed database in the working
checkout, stopped on a tie cell that synthesis names after the core
synchronizer's last stage, whose reset pins are now tied, and it had to
follow a nor, an and-or and an inverter where the test-mode multiplexer
used to be a single cell. Commit ``cba9b8a`` mends the step, and run 042 is
the build of that commit from the start. Its clock tree step read::

    reset tree: u_apb_reset.second_stage$_DFF_PN0_ reaches its reset net through _234119_ (sg13g2_mux2_1)
    reset tree: u_core_reset.second_stage$_DFF_P_ reaches its reset net through _234110_ (sg13g2_a21o_1)

Figures
=======

Timing on sign-off's extraction without fill, worst path of each report,
and ``make insertion``:

=====================================  ===============  ===============
figure                                 run 041 (1.3)    run 042 (1.4)
=====================================  ===============  ===============
setup, ``func``, slow (ns)             +0.326           +0.270
setup, ``func``, typical (ns)          +1.985           +2.192
setup, ``func``, fast (ns)             +2.833           +2.990
hold, ``func``, slow (ns)              +0.264           +0.205
hold, ``func``, typical (ns)           +0.188           +0.166
hold, ``func``, fast (ns)              +0.109           +0.097
setup, ``shift``, slow (ns)            +18.889          +17.608
clock insertion, slow (ns)             2.597            2.673
clock skew, slow (ns)                  0.459            0.457
logic cells                            64,797           64,645
=====================================  ===============  ===============

The worst func setup path runs from
``u_update.u_lane[5].u_pipeline.stage_valid[6]`` to
``u_update.u_crossbar.g_band[5].read_row[7]``, and the worst mode
``shift`` setup path from ``rst_n`` to the recovery check of
``u_eval.issue_valid``, through the test-mode multiplexer and the core
reset distribution. The third round's balance found the sinks between
2.216 and 2.673 ns and padded nothing::

    mpt clock balance: round 0, sinks from 2.216 to 2.673 ns, skew 0.457 ns
    mpt clock balance: round 0, 0 nets padded, 0 sg13g2_buf_4 cells in all

    clock_insertion: latest 2.673 ns at u_update.u_lane[2].u_pipeline.stage_row[17]$_DFF_P_/CLK
    clock_insertion: earliest 2.216 ns at u_regs.host_read_row[4]$_DFF_PN0_/CLK
    clock_insertion: insertion 2.673 ns (limit 2.7), skew 0.457 ns (limit 0.6)

The insertion delay is 0.076 ns later than run 041's and within the limit.
No change was tried for it or for the other figures that fell.

Sign-off
========

The sign-off run ended with exit status 0 and the own checks with 2::

    OPEN  drc          3 of 4 items passed, 4139 s
    SIGNOFF OPEN mpt (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record
    sign-off run exit status 0, own checks exit status 2

The only open item of the sign-off run is the TopMetal2 density rule,
listed as a fault of the check (``signoff/pending``). ``lvs`` passed 11 of
11 items in 1,359 s and ``ir`` 2 of 2 (``VDD`` 0.151%, 1.81 mV; ``VSS``
0.136%, 1.64 mV). The worst clock pin slew at typical was 118.6 ps, the
port register skew at slow 0.126 ns on ``clk`` (limit 0.5 ns) and
0.165 ns on ``pclk``. Power on the workload was 125.0 mW. ``--record``
renewed ``runs/signoff.csv``.

The own checks failed on ``make reset-assertion`` and its failing case,
which took the core synchronizer's last stage by name and found its tie
cell as well::

    reset_assertion: FAIL, found 2 last stages of the core reset synchronizer
    Error 2204: reset_assertion_fault.tcl line 5, get_property ... is not an object.

On the synthesized netlist, where the check had been tried, the tie cells
carry other names. Commit ``b948953`` picks the stages among the
registers. Rerun with it in the same checkout, on run 042's netlist::

    reset_assertion: 5091 register and clock gate inputs in the edge port logic
    reset_assertion: rst_n reaches 0 inputs of the edge port logic
    reset_assertion: PASS, no reset pin reaches the edge port logic except through a synchronizer
    reset_assertion: FAIL, 156 inputs of the edge port logic can change between clk edges when a reset falls
    reset-assertion-fails: the reset cleared between clk edges was detected

The fixed check still fails on run 041's netlist with 143 inputs. Every
other own check passed in the run: ``fourstate``, ``insertion``,
``scan-shift``, ``views``, ``model-compare`` (worst 28% of the allowance,
``apb_prdata[4]`` clock-to-output under ``slow_heavy``), ``input-pins``
(7.20 fF left for the channel), ``topmetal2`` and ``handoff``, and each
failing case found its planted fault.

Afterwards, in the same checkout, ``make shift-timing MPT_RUN=042`` wrote
the integration notes' shift table and ``make picture`` the layout picture.

Not checked: ``make fill-timing`` and the stricter antenna reading on run
042, and a run of ``make signoff`` at ``b948953``.
