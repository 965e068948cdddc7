Continuous-integration rehearsal with the packed memory cells
=============================================================

The CI entry was run in a fresh clone of commit ``1d2ffe7`` with an empty
home folder, as CI runs it: the bench, coverage and mutants through
``signoff``, synthesis, floorplan and placement with the memory cells packed
in front of their pins (run 005), the floorplan check with its planted-fault
case, and early sign-off on the placed database. It ended with exit code 0
after about 25 minutes.

The flow's own metrics, with the slow and fast corners loaded, placement
parasitics and ideal clocks:

===========================  ===========  ===========  ============
Figure                       Global       After        After
                             placement    resizing     detailed
                                                       placement
===========================  ===========  ===========  ============
Setup worst slack            +0.32 ns     +0.03 ns     +0.05 ns
Setup total negative slack   0            0            0
Hold worst slack             -0.73 ns     -0.67 ns     -0.69 ns
Utilization                  57.6%        58.0%        58.0%
===========================  ===========  ===========  ============

The sign-off steps of the rehearsal printed::

    PASS  bench        12 of 12 items passed, 262 s
    PASS  coverage     3 of 3 items passed, 264 s
    PASS  mutants      2 of 2 items passed, 403 s
    PASS  constrained  19 of 19 items passed, 75 s
    PASS  exceptions   3 of 3 items passed, 75 s
    PASS  sdc          21 of 21 items passed, 75 s

A second rehearsal on commit ``8611e33``, which adds the functional reset
bounds of the constraints, also ended with exit code 0. After detailed
placement it gave a setup worst slack of +0.25 ns with no negative total,
a hold worst slack of -0.69 ns before the tree, and 58.0% utilization.

The floorplan check passed on the placed database and failed, as it must,
on the planted faults. The lock check printed N/A because the clone had no
locked folder beside it. No clock tree or routing was run.
