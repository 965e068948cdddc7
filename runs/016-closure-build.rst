Closure build
=============

Run 016 was ``make signoff`` from a clean clone of commit ``9ef842b`` with
``build/`` empty, on 8 threads. The checkout was moved to commit
``3ae89be`` during synthesis, which changes only ``signoff/pending`` and the
run records, so the flow ran on the content of ``3ae89be``. A second clone
of the same commit (run 017) ran beside it until both were in the ECO's
detailed routing, and was then stopped to give this run the machine. The
flow and the ECO ran under ``make signoff``. After the ECO, its sign-off run
was replaced by ``signoff run signoff/mpt.toml --record`` with the same
``base`` and ``results``, beside ``make -k own-checks``, so that the record
was renewed from this build in the same run.

It is the first build with the gate tree rebuild for buffers over fanout or
out of reach, the input port buffers, the memory clock trim in the ECO, the
ECO's hold margin of 0.08 ns and its setup margin of 0.30 ns.

Stage times, with run 017 sharing the machine up to the ECO::

    1_2_yosys 133 s, 2_1_floorplan 66 s, 3_3_place_gp 981 s, 3_4_place_resized 365 s,
    3_5_place_dp 254 s, 4_1_cts 543 s, 5_1_grt 1,622 s, 5_2_route 7,444 s, 6_report 495 s
    ECO: sign-off extraction 5 min, repair and routing 84 min (three antenna rounds),
    final report and GDS 10 min

Detailed routing took 2 h 04 min against 50 min in run 014, because two
builds shared 15 cores and the router needed two rounds of antenna repair.

Tree step
---------

::

    mpt clock trunk: 2 buffers over 1646 um from the pin to the roots
    mpt clock gate trees: 45 trees rebuilt, 1016 buffers removed, 1013 sg13g2_buf_16 buffers added
    mpt clock split: 25 drivers cloned, 4 sg13g2_buf_8 buffers inserted
    mpt clock balance: sinks from 2.079 to 2.483 ns, skew 0.403 ns after balancing
    reset tree: _234242_ drives 6 loads through sg13g2_buf_16
    memory inputs: 9 of 9 inputs beyond 400 um buffered
    port buffers: 57 inputs buffered at their pins, 212 with every load within 40 um
    [INFO RSZ-0032] Inserted 891 hold buffers.

The balance's estimate of the latest sink fell from 2.578 ns (run 014) to
2.483 ns. Global route ended with no overflow, -0.07 ns of setup after its
repair and 229 hold buffers (run 014: -0.32 ns). Detailed routing ended
with no violation.

ECO
---

On sign-off's extraction of the routed layout the ECO started at -0.05 ns
of setup (the enable of a clock gate in the fetch buffer) and -0.13 ns of
hold. The flow's own final report had read +0.38 ns of setup on its
extraction of the same layout.

::

    memory clock trim: 10 stages removed
    mpt clock balance: round 0, sinks from 2.088 to 2.696 ns, skew 0.608 ns
    mpt clock balance: round 0, 25 nets padded, 25 sg13g2_buf_4 cells in all
    reset removal: stage 1, rst_n, fast, removal and hold 0.164 ns worst
    [INFO RSZ-0038] Inserted 35 buffers in 65 nets.
    [INFO RSZ-0051] Resized 8 instances: 8 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 148 hold buffers.
    pin repair: 0 pins over their limit after 1 rounds
    mpt eco: after routing, with placement estimates for the changed nets
    worst slack max 0.30
    worst slack min 0.08

The trim took one stage off bank 1's chain, three off bank 4's and five off
the weight memory's, where run 014's latest sink had been. The rerouting
of the ECO's cells needed three rounds of antenna repair (57, 29 and 4
nets) before ``check_antennas`` found none.

Own checks
----------

::

    clock_insertion: latest 2.674 ns at u_update.u_bank[0].u_cov_bank.read_data[24]$_DFF_P_/CLK
    clock_insertion: earliest 2.117 ns at u_eval.g_unit[0].u_cmac.u_k3.partial[39]$_DFF_P_/CLK
    clock_insertion: insertion 2.674 ns (limit 2.7), skew 0.557 ns (limit 0.6)
    clock_insertion: PASS
    fourstate: PASS, no control output unknown in 400 cycles after reset
    scan_shift: PASS, 8 chains, 9966 flops
    scan_broken_chain: PASS, the scan shift failed on chains 1, 3 and 5 and on no other
    model-compare slow PASS: 6306 figures within the allowance under 3 conditions, limits met
    model-compare typ PASS: 6306 figures within the allowance under 3 conditions, limits met
    model-compare fast PASS: 6306 figures within the allowance under 3 conditions, limits met
    model-compare-fails: all 5 planted faults were detected
    handoff: PASS, 13 files and mpt_manifest.txt in build/handoff

The hand-off checks' failing cases, the four-state case without reset and
the bank model's collision case also behaved as expected, and ``make -k
own-checks`` exited 0.

Sign-off
--------

::

    PASS  design, size, structure, antenna, placement, equiv, bench, coverage, grid, crossings
    PASS  electrical   19 of 19 items passed
    PASS  parasitics, corners, macros, exceptions, constrained, gatesim, sdc, mutants, power, rtl, routing, ir, lvs
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed, 5246 s
    FAIL  goals        5 of 6 items passed
            fail die_area_um2: 3.4741e+06 (at most 3.47e+06)
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL mpt (not signed off): 26 passed; failed: slack, goals; not applicable: lock, frozen, rebuilt, levels, faults, record

The die goal fails because the floorplan rounds the core up to whole rows
and sites. The current synthesis gives 1,092,396 um2 of cells and
670,780 um2 of memories, and the floorplan made a core of 1,615.20 x
2,101.68 um (51.94%) and a die of 1,635.36 x 2,124.36 um. Run 011's smaller
synthesis gave 3,463,840 um2. One row less would give 52.03% and
3,467,913 um2.

Slack fails on hold at the fast corner on one scan hop, in both modes::

    fail hold/func/fast_1p32V_m40C: -0.002346 ns (at least 0), u_update.u_scheduler.g_issue[5].sample_i[15]$_DFF_P_/Q to u_update.u_lane[2].u_pipeline.product_imag_imag_high[13]$_DFF_P_/SCD; 1 of 20507 endpoints miss, by 0.002346 ns in all
    fail hold/shift/fast_1p32V_m40C: -0.002339 ns (at least 0), same hop; 1 of 20084 endpoints miss

The hop is a direct scan path from ``Q`` to ``SCD``. Its capture clock
passes ``clk_pad_1333652``, an ``sg13g2_buf_4`` that the ECO's balance put
on ``clkbuf_3_5_0_clk`` and that takes 0.211 ns at fast on sign-off's
extraction. The ECO timed the new clock net on a placement estimate and
repaired hold to +0.08 ns, so the estimate read the pad about 0.08 ns
early. Run 014 showed the same cause at -0.030 ns with a margin of 0.03 ns.

Setup in mode ``func`` at slow is +0.169 ns, where the ECO's own timing
read +0.30 ns. The worst path ends in the crossbar's band 5 on
``place24386``, an ``sg13g2_buf_1`` driving 193 fF with 0.99 ns of slew
(0.94 ns of delay and a setup time of 0.59 ns at the register). The ECO's
reroute and its antenna rounds changed that net, and its session kept the
net on the extraction from before the ECO.

Worst slack by mode and corner, from sign-off's timing reports of this
build:

=====  ======  ==========  =========
mode   corner  setup (ns)  hold (ns)
=====  ======  ==========  =========
func   slow    +0.169      +0.068
func   typ     +2.125      +0.040
func   fast    +2.925      -0.002
shift  slow    +18.99      +0.068
shift  typ     +20.92      +0.040
shift  fast    +21.99      -0.002
=====  ======  ==========  =========

TNS is 0 for setup in every mode. Static IR drop is 0.12% on ``VDD``
(1.45 mV) and 0.12% on ``VSS`` (1.49 mV), with each net fed over its
TopMetal1 pins.

A second round on this layout
-----------------------------

To judge a second ECO round, the layout after the ECO was loaded with
sign-off's extraction of it, in an OpenROAD session outside the flow, and
repaired as the ECO repairs, without routing. It read the same +0.17 ns of
setup and -0.00 ns of hold as sign-off. Repair to the ECO's margins resized
4 cells and inserted 2 hold buffers, for +0.32 ns and +0.07 ns on its own
timing. A first try without ``remove_fillers`` and
``global_route -start_incremental`` ahead of the repair crashed in
``repair_timing`` (segmentation fault). The round was not routed, so its
figures are the ECO's estimate, not sign-off's.

=============================  ===========  ===========
figure                         run 014      run 016
=============================  ===========  ===========
insertion (sign-off, slow)     2.702 ns     2.674 ns
skew                           0.517 ns     0.557 ns
clock pin slew (typ)           met          met
electrical                     met          met
func setup (sign-off, slow)    not read     +0.169 ns
func hold (sign-off, fast)     -0.030 ns    -0.002 ns
die area                       not read     3,474,093 um2
power on the workload          not read     124.3 mW
=============================  ===========  ===========

Next
----

- Give the ECO a second round of sign-off extraction and repair before the
  views, as a scripted stage.
- Round the core height to the nearest row, so that the outline holds 52%
  and the die goal.
- Then a clean-clone ``make signoff`` for the record, a second one for its
  reproduction, and the release.

Not checked in this run: the reproduction of its figures by a second
clean clone (run 017 was stopped in its ECO).
