# lammergeier-MPT

lammergeier-MPT is the monopulse tracking engine of a phased-array satellite
ground-terminal receiver. Each instance keeps the Hermitian covariance of
eight feed elements for its own sixteen frequency bins, updated with
exponential forgetting from a 160-bit snapshot bus, and turns each bin's
covariance and beam weights into a 48-bit azimuth and elevation error word
on a valid/ready chain. Eight instances are chained west to east on the chip.
The block is one flat hard macro, `mpt`, on IHP SG13G2 at 133 MHz, with six
covariance lanes, six two-port 256x32 SRAM banks and a single-port 256x64
weight memory.

![routed layout](doc/layout.png)

Routed layout of run 018 after the ECO (commit 8100650), drawn by `make
picture`: banks 0 to 2 in the north stack, banks 3 to 5 and the weight
memory in the south stack, each with its capture registers packed in front
of its pins. Registers are coloured by unit: lanes (blue), scheduler
(cyan), crossbar (orange), evaluation unit (red), ingest (green), error
chain (purple), host side (pink). Other cells are grey.

## Targets and results

The design is not signed off. Run 018 is `make signoff` from a clean clone
of commit 8100650 on 8 threads (record `runs/018-full-build-at-the-outline-goal.rst`).
Its sign-off run, with `--record`, ended in SIGNOFF FAIL with 26 checks
passed. Hold at the fast corner misses on two memory data inputs and one
scan hop, which are listed in `signoff/pending`, and the goals check failed
only because the pending row of the die goal, which this build meets, was
still listed. Of the own checks, the clock insertion check failed at
2.870 ns and every other one passed. The figures below are from run 018
unless another run is named.

| target | specification | measured | source | state |
| --- | --- | --- | --- | --- |
| setup, mode `func`, both clocks | slack >= 0 at slow, 5% OCV, extracted | +0.197 ns at slow, TNS 0 | sign-off | met |
| hold, mode `func` | slack >= 0 at slow, typical and fast | -0.035 ns at fast on 3 of 20,507 endpoints (two memory inputs, one scan hop), +0.043 ns at typical, +0.109 ns at slow | sign-off | open |
| mode `shift` at 25 MHz | setup, hold and removal slack >= 0 | setup and removal met; hold -0.022 ns at fast on 1 scan hop | sign-off | open |
| clock insertion and skew | <= 2.7 ns, <= 0.6 ns, memory clock pins included | 2.870 ns and 0.507 ns at slow | `make insertion` on sign-off's extraction | open (insertion) |
| clock pin slew and clocks | <= 150 ps at typical | 122 ps worst | sign-off `clocks` | met |
| slew, capacitance, fanout | Liberty and SDC limits | met | sign-off `electrical` | met |
| snapshot pass-through | <= 3 cycles, identical | 2 cycles in every configuration | bench goals | met |
| error pass-through | <= 3 cycles | 2 cycles | bench goals | met |
| snapshot rate | one every 8 cycles, no drop | 8 cycles, 0 dropped | bench goals | met |
| 16-bin evaluation | < 1,600 cycles | 1,037 cycles at full load | bench goals | met |
| static IR drop | <= 3% per rail | 0.14% (1.64 mV) worst, fed at the TopMetal1 pins, at 124.8 mW | sign-off `ir` | met inside the block |
| timing models | within 3% or 50 ps of the netlist | 6,306 figures a corner within their allowance at slow, typical and fast, under three port conditions (sharp and light, slow and heavy, the expected drivers and loads), pin limits met; the check arcs are measured on the same netlist (integration notes) | `make model-compare` | met |
| outline | 1.3 tall to 1 wide, 52% at the start | 1,615.20 x 2,097.90 um core, 52.0% at the start; die 3,467,914 um2 against a goal of at most 3,470,000 um2 | floorplan check, sign-off `goals` | met |
| west and east pins | same offsets and layers | same y and Metal3 on every pin pair | floorplan check | met |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified | floorplan check, sign-off `routing` | met |
| scan | full scan, 8 chains, gated clocks | 8 chains (7 on clk, 1 on pclk) shift correctly on the routed netlist | `make scan-shift` | met for shift |
| control outputs after reset | none unknown in a four-state simulation | none unknown in 400 cycles after reset | `make fourstate`, elaborated RTL | met on RTL |
| netlist against RTL | proved, or random cycles where unproved | matched to the RTL (6 of 6 items), with `scan_en` and `test_mode` at 0 and the scan outputs left out | sign-off `rtl` | met |
| DRC and LVS | no violation | DRC 0 violations (density not checked), LVS clean | sign-off `drc`, `lvs` | met |
| cells | about 32,000 | 64,760 logic cells (L = 6) | synthesis | over the estimate; inside the sign-off size bar |

## Status

Closed in run 018: the die goal, with the core height rounded to the
nearest row. Still met as in run 016: electrical limits, clock pin slew,
reset recovery and removal in both modes, the RTL comparison, DRC and LVS.

Open, each with its figure in `signoff/pending`:

- Clock insertion, 2.870 ns in run 018 against 2.7 ns. Run 021, `make
  signoff` of commit 0dd27f7 with the ECO's pad removal and the gate trees
  grouped by fanout, was stopped in its first ECO round with the latest
  sink at 2.780 ns and no balance pad left above it (record
  `runs/021-pad-trim-build.rst`). The cause is tree buffers in the
  channels between memory rows, whose clock wires must route around the
  rows. The tree step now moves them clear of the rows (commit a9baf65).
  On run 018's placement (run 022) that took the latest sink on sign-off's
  extraction from 2.843 to 2.603 ns before the ECO and 2.518 ns (skew 0.421 ns) after
  its first round. It is not yet in a full build.
- Hold at the fast corner, -0.035 and -0.014 ns on two data inputs of
  bank 1 and -0.022 ns on one scan hop of the same bank in run 018, which
  misses in both modes. The ECO repaired hold to +0.12 ns on its own
  timing, but detailed routing lays every net again and the ECO's balance
  pads sit on nets whose extraction it had read before they were added.
  The ECO's second round on sign-off's extraction of the first round's
  layout took hold at fast from -0.002 to +0.099 ns on run 016's layout
  (run 019), and setup from +0.169 to +0.249 ns. Run 021 stopped before
  it, so it is not yet in a full build.
- The reproduction of a passing build by a second clean clone, and the
  release, which waits for a passing build.

Of the figures compared with run 016, only the insertion moved by more
than 50 ps (2.674 to 2.870 ns), for the reason above. Setup at slow rose
from +0.169 to +0.197 ns and hold at fast fell from -0.002 to -0.035 ns.
Setup stays below run 011's +0.272 ns, and the ECO reached only +0.26 ns
on its own timing against its 0.30 ns margin.

Weaknesses that no check catches: the Liberty check arcs are measured on the
same netlist and SPEF that the model comparison uses, so that comparison is
not independent for setup and hold; one mutant survives (`served[4]`),
which by the plan's pair schedule no test at the ports can catch
(verification notes, Mutants). The integration notes carry run 018's
figures.

Not covered by a check: glitch power, density fill (the DRC run leaves
density out), and shift timing of the Liberty models (there is no shift
model; the integration notes give a table of shift timing at the pins).

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file, top `mpt` |
| `model/` | bit-exact reference model |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts configuration and Tcl hooks (floorplan, macros, pins, grid, scan, clock trunk, split and balance, repair, ECO, views) |
| `scripts/` | project checks, the views and the layout picture |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, integration notes, review table, verification |
| `runs/` | run table, a record of each run that decided something, and `signoff.csv` |
| `tests/cases/` | inputs written for the project's own checks |

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is
the project's sign-off and is not part of the repository. Only a `signoff`
verdict of SIGNOFF PASS counts as signed off. It also needs
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
OpenROAD and OpenSTA, Yosys with its built-in `read_slang`, KLayout,
Verilator 5, Icarus Verilog 13 or later (the scan shift simulation refuses
version 12, whose kit models leave nets undriven), and NumPy in
`$PYTHON_EXE` for the layout picture.

## Use

| command | what it does |
| --- | --- |
| `make test` | the CI test: bench, coverage and mutants through `signoff`, the four-state reset simulation and its failing case, the flow through placement, the floorplan and scan check with its planted-fault case, and early sign-off on the placed database |
| `make bench` | all testbench runs on the RTL |
| `make place` | synthesis, floorplan and placement in `build/flow` |
| `make final` | the flow to the routed layout and GDS |
| `make eco` | the ECO on the routed layout in two rounds, each on sign-off's extraction of the layout before it |
| `make signoff` | the flow, the ECO, every own check and the full `signoff` run, from a clean checkout (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv` from the build) |
| `make views` | LEF, GDS, netlist, Liberty and SPEF at three corners, and SDC of both modes, in `build/views` |
| `make model-compare` | the Liberty models against the routed netlist at every corner (`make model-compare-fails` shows a planted arc error is found) |
| `make scan-shift` | a shift through every scan chain of the routed netlist (`make scan-shift-fails` shows broken chains are found) |
| `make fourstate` | four-state reset simulation in Icarus (`make fourstate-fails` shows that a run without reset fails) |
| `make insertion` | clock insertion delay and skew at the slow corner over every register and memory clock pin, on sign-off's extraction of the layout after the ECO |
| `make picture` | redraws `doc/layout.png` from the layout after the ECO |

`build/` holds every result and is never committed.
