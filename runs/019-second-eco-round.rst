Second ECO round
================

Run 019 ran the ECO's second round, as commit ``8266875`` builds it, on run
016's layout after that run's ECO. Its input was run 016's sign-off
extraction of that layout, and the round ran on 4 threads while run 018
shared the machine. It answers whether one more round of extraction and
repair takes up what the first round's rerouting moved.

In run 016 the ECO ended at +0.30 ns of setup and +0.08 ns of hold on its
own timing, and sign-off then read +0.169 ns and -0.002 ns. Detailed
routing lays every net again, not only the changed ones, so every net's
wire differs from the extraction that the ECO timed.

Round
-----

The second round skips the memory clock trim, the clock balance and the
reset delays, and repairs with the same margins as the first round (setup
0.30 ns, hold 0.12 ns)::

    worst slack max 0.17
    worst slack min -0.00
    mpt eco: round 2
    [INFO RSZ-0036] Found 31 capacitance violations.
    [INFO RSZ-0038] Inserted 4 buffers in 38 nets.
    [INFO RSZ-0094] Found 7 endpoints with setup violations.
    [INFO RSZ-0040] Inserted 2 buffers.
    [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0046] Found 953 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 18 hold buffers.
    mpt eco: after repair
    worst slack max 0.31
    worst slack min 0.12

The 953 endpoints below the hold margin share few drivers, so 18 hold
buffers cover them. Routing needed two rounds of antenna repair (19 and
then 0 nets). Repair and routing took 94 minutes and the final report and
GDS 8 minutes.

Sign-off
--------

``signoff run --only slack`` on the result, and the insertion script on
the same extraction::

    figures: period_ns=7.518 setup_slack_ns=0.24876 hold_slack_ns=0.099447
    clock_insertion: insertion 2.661 ns (limit 2.7), skew 0.556 ns (limit 0.6)

The check failed only on the two pending rows of hold at fast, which no
longer have a miss under them.

=========================  ==============  ==============
figure                     run 016         run 019
=========================  ==============  ==============
setup, func, slow          +0.169 ns       +0.249 ns
hold, func, slow           +0.068 ns       +0.277 ns
hold, func, typical        +0.040 ns       +0.175 ns
hold, func and shift, fast -0.002 ns       +0.099 ns
insertion and skew         2.674, 0.557    2.661, 0.556
=========================  ==============  ==============

The second round's own timing read +0.31 ns and +0.12 ns, so sign-off's
extraction lost 0.06 ns of setup and 0.02 ns of hold against it, where the
first round lost 0.13 and 0.08 ns. The flow now runs both rounds.

Not checked
-----------

Only the slack check and the insertion script ran on this layout. DRC,
LVS, the electrical limits and the own checks did not, and the layout is
not a release candidate, because run 016's die is over the outline goal.
