Closure build
=============

Run 030 is the first build to pass sign-off with every own check. It is
``make signoff MPT_RUN=030 SIGNOFF_ARGS=--record`` on 8 threads in the
checkout of run 029, a clean clone of commit ``e0625ce``, after pulling
commit ``8206197``. That commit adds the ECO's third round and changes
nothing that the stages before it read, so the outputs of the second round
were marked up to date and make ran the third round, the sign-off run and
the own checks. Run 029's layout after the second round is identical to
run 028's (same netlist and DEF), so up to that point the build is a clean
build (record ``runs/028-setup-miss-after-the-second-eco-round.rst``).

Third ECO round
---------------

The round reads sign-off's extraction of the second round's layout::

    mpt eco: before repair      worst slack max -0.04   worst slack min 0.09
    [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 9 hold buffers.
    mpt eco: after pin repair   worst slack max 0.34    worst slack min 0.12

The round took 36 minutes with its extraction and GDS.

Sign-off
--------

::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed, 3399 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mpt: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The worst setup slack at slow is +0.339 ns, into
``u_update.u_crossbar.g_band[1].read_row[6]``, and run 028's failing
endpoint is no longer in the report's list of worst paths. The worst
register clock pin slew at typical is 70.4 ps, on
``u_update.u_lane[5].u_pipeline.product_entry[16]``.

Every own check passed, and ``make signoff`` ended with exit status 0::

    fourstate: PASS, no control output unknown in 400 cycles after reset
    clock_insertion: insertion 2.532 ns (limit 2.7), skew 0.527 ns (limit 0.6)
    scan_shift: PASS, 8 chains, 9966 flops
    scan_broken_chain: PASS, the scan shift failed on chains 1, 3 and 5 and on no other
    model-compare slow PASS: 6306 figures within the allowance under 3 conditions, limits met
    model-compare typ PASS: 6306 figures within the allowance under 3 conditions, limits met
    model-compare fast PASS: 6306 figures within the allowance under 3 conditions, limits met
    model-compare-fails: all 5 planted faults were detected
    handoff-fails: the missing antenna figure was detected
    bank_collision: the same-row read was detected

Figures
-------

Sign-off extraction, 5% OCV, TNS 0 everywhere (run 026 before, run 030
after):

=====================================  ==========  ==========
figure                                 run 026     run 030
=====================================  ==========  ==========
clock insertion, slow (own check)      2.504 ns    2.532 ns
clock skew, slow (own check)           0.472 ns    0.527 ns
register clock pin slew, typical       297.02 ps   70.43 ps
func setup, slow                       +0.325 ns   +0.339 ns
func setup, typical                    +2.003 ns   +2.113 ns
func setup, fast                       +2.878 ns   +2.905 ns
func hold, slow                        +0.244 ns   +0.277 ns
func hold, typical                     +0.161 ns   +0.196 ns
func hold, fast                        +0.097 ns   +0.116 ns
func recovery, slow                    +2.122 ns   +2.614 ns
func removal, fast                     +0.226 ns   +0.226 ns
shift hold, slow / typical / fast      +0.298 ns   +0.311 ns
                                       +0.193 ns   +0.196 ns
                                       +0.114 ns   +0.116 ns
shift removal, slow / typical / fast   +0.455 ns   +0.455 ns
                                       +0.254 ns   +0.254 ns
                                       +0.148 ns   +0.148 ns
mean clk arrival, slow                 2.123 ns    2.216 ns
IR drop, worst rail (VSS)              2.259 mV    2.261 mV
power on the workload                  124.09 mW   124.00 mW
DRC, LVS                               0, clean    0, clean
die area                               3,467,912   3,467,912 um2
=====================================  ==========  ==========

Figures that moved by more than 50 ps, with their causes:

- Clock pin slew, -227 ps, because the tree step keeps the buffer of the
  two registers of run 026's miss beside them (commit ``01eab94``).
- Skew, +55 ps, and mean ``clk`` arrival at slow, +93 ps (typical
  +60 ps), from the same change. The latest sink is a lane 0 product
  register at 2.532 ns (run 026: a weight store register at 2.504 ns), and
  the earliest is bank 0's port A clock at 2.005 ns (run 026: a scheduler
  register at 2.032 ns). Why the mean rose was not traced further.
- Func setup at typical, +111 ps, and shift setup at slow, +215 ps. The
  worst paths of both start at input ports, whose slack grows with the
  clock arrival at the capturing register.
- Func recovery at slow, +491 ps. In run 026 the worst endpoint was a
  weight store register, whose clock came early in that tree.

Stage times
-----------

Run 028, a clean clone, with two builds sharing 15 cores until the ECO:
synthesis 63 s, floorplan 34 s, placement 9.0 min (global placement
4.4 min), clock tree 4.1 min, global route 9.0 min, detailed route
32.8 min, final report 3.0 min, ECO round 1 26 min and round 2 36 min,
each with its extraction and GDS. Run 030: ECO round 3 36 min and the
sign-off run 57 min (DRC 3,399 s), beside the own checks and a third
build.

Release runs
------------

``signoff run signoff/mpt.toml --release``, run as written with no ``-D``,
ended in SIGNOFF PASS twice. The configuration then named the first ECO
round's database and stream (``eco``) by default, so both runs judged run
030's layout after the first ECO round, not the third round's that the
release hands off::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS mpt: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PASS mpt: 30 passed; not applicable: frozen, rebuilt, levels, faults

The first ran in run 030's checkout at commit ``7700661``, where the tool
finds no lock of the limits, and the second in the project's working
checkout at commit ``2f40326``, where it compared the lock. Both compared
the figures with run 030's ``runs/signoff.csv``.

Reproduction
------------

Run 031 is ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of
commit ``8206197`` on 8 threads, started beside run 030. Its layouts after
the first and second ECO rounds are identical to runs 028 and 029 (same
netlist and DEF). It was stopped in the third round.

Runs 032 and 033 are ``make signoff`` from two clean clones of the release
commit ``7990509`` (release 1.0), side by side on 8 threads each. Both
ended with exit status 0 after 219.6 and 219.2 min::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS mpt: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every own check passed in both. Their routed layouts before the ECO and
after each of its three rounds have the same netlist and DEF (md5) as the
layouts of runs 028, 029 and 030 at the same stage. All 99 figures of
sign-off's report equal run 030's except the RTL simulation time (6.63 and
5.36 s against 6.79 s). The hand-off LEF, netlist, Liberty models,
constraints, scan chain definition and pin order equal run 030's byte for
byte. The GDS differs only in the time stamps of its library and structure
headers (2,016 bytes), each SPEF only in its ``*DATE`` line. Run 032's
hand-off manifest names commit ``7990509`` with a clean checkout, where
run 030's named one uncommitted change in its checkout. The insertion
check read 2.532 ns and 0.527 ns, and the model comparison passed 6,306
figures a corner at each corner, as in run 030. So one clean clone of the
release reproduces run 030's layout and figures, and no figure moved.

``signoff run signoff/mpt.toml --release``, run as written with no ``-D``
from the project's working checkout at commit ``5fee89d`` on run 032's
build, compared the lock as well. Like the two runs above, it judged the
first ECO round's layout (``eco``), which the configuration named by
default::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS mpt: 30 passed; not applicable: frozen, rebuilt, levels, faults

Stage times of run 032, with run 033 beside it on 15 cores: synthesis
2.3 min, floorplan 1.8 min, placement 15.6 min, clock tree 6.0 min, global
route 10.7 min, detailed route 41.3 min, fill and final report 4.8 min,
ECO rounds of 29, 36 and 24 min, each with its extraction and GDS, the
sign-off run 38 min (DRC 2,330 s) and the own checks 7 min.

Stricter antenna reading
------------------------

The kit's antenna deck counts a gate as protected by its driver's
diffusion even where only a higher metal joins the two, although the gate
is charged by the lower wire while that layer is etched. The sign-off
command's notes on this kit say that its own antenna check does not see
such nets either. Run 030's GDS was read once more with a copy of the
kit's deck that counts a diffusion only on the layers that already join
it, generated at run time and run in KLayout on 2 threads (25 min, 3.6
GB). It reports one net above the ratio of 200, and nothing in any other
rule::

    Ant.b_Metal3 to Ant.b_TopMetal2   2 gate shapes, ratio 200.67
    every other rule                  0

The net is ``port_buffered32263``, from ``port_buffer32264`` to the
``sg13g2_buf_1`` ``input11024``. A ratio of 200.67 lies within the margin up
to 220 that the sign-off command's notes on this kit allow for this reading,
so the net is left as it is. The reading is a probe, not part of ``make
signoff``.

Not checked
-----------

Run 030 itself was not built from one clean clone (its stages before the
third ECO round come from commit ``e0625ce``). Runs 032 and 033 show that
a clean clone of the release gives the same layout and figures.
