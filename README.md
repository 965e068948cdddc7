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

Routed layout of run 030 after the ECO (commit 8206197), drawn by `make
picture`: banks 0 to 2 in the north stack, banks 3 to 5 and the weight
memory in the south stack, each with its capture registers packed in front
of its pins. Registers are coloured by unit: lanes (blue), scheduler
(cyan), crossbar (orange), evaluation unit (red), ingest (green), error
chain (purple), host side (pink). Other cells are grey.

## Targets and results

The design is signed off and released as 1.0 (commit 7990509, release notes
in `doc/release-1.0.rst`). Run 030 is `make signoff SIGNOFF_ARGS=--record`
on 8 threads at commit 8206197 (record `runs/030-closure-build.rst`). Its
sign-off run ended in SIGNOFF PASS with 28 checks passed, and every own
check passed on the same build. Its stages up to the second ECO round
come from a clean clone of commit e0625ce, since they read nothing that
8206197 changed, and it ran the third ECO round and everything after it.
`runs/signoff.csv` holds its figures, and `signoff/pending` is empty. Two
`signoff run --release` runs on run 030's layout ended in SIGNOFF PASS,
the second with the lock compared (30 checks passed). Runs 032 and 033,
`make signoff` from two clean clones of commit 7990509, ended in
SIGNOFF PASS with every own check passed, and gave run 030's layout and
figures again. The figures below are from run 030.

| target | specification | measured | source | state |
| --- | --- | --- | --- | --- |
| setup, mode `func`, both clocks | slack >= 0 at slow, 5% OCV, extracted | +0.339 ns at slow, TNS 0 | sign-off | met |
| hold, mode `func` | slack >= 0 at slow, typical and fast | +0.116 ns at fast, +0.196 ns at typical, +0.277 ns at slow | sign-off | met |
| mode `shift` at 25 MHz | setup, hold and removal slack >= 0 | hold +0.116 ns at fast, removal +0.148 ns at fast | sign-off | met |
| clock insertion and skew | <= 2.7 ns, <= 0.6 ns, memory clock pins included | 2.532 ns and 0.527 ns at slow | `make insertion` on sign-off's extraction | met |
| clock pin slew | <= 150 ps at typical | 70.43 ps worst of 9,966 register clock pins | sign-off `clocks` | met |
| slew, capacitance, fanout | Liberty and SDC limits | met | sign-off `electrical` | met |
| snapshot pass-through | <= 3 cycles, identical | 2 cycles in every configuration | bench goals | met |
| error pass-through | <= 3 cycles | 2 cycles | bench goals | met |
| snapshot rate | one every 8 cycles, no drop | 8 cycles, 0 dropped | bench goals | met |
| 16-bin evaluation | < 1,600 cycles | 1,037 cycles at full load | bench goals | met |
| static IR drop | <= 3% per rail | 0.19% (2.26 mV) worst, fed at the TopMetal1 pins, at 124.0 mW | sign-off `ir` | met inside the block |
| timing models | within 3% or 50 ps of the netlist | 6,306 figures a corner within their allowance at slow, typical and fast, under three port conditions (sharp and light, slow and heavy, the expected drivers and loads), pin limits met; the check arcs are measured on the same netlist (integration notes) | `make model-compare` | met |
| outline | 1.3 tall to 1 wide, 52% at the start | 1,615.20 x 2,097.90 um core, 52.0% at the start; die 3,467,912 um2 against a goal of at most 3,470,000 um2 | floorplan check, sign-off `goals` | met |
| west and east pins | same offsets and layers | same y and Metal3 on every pin pair | floorplan check | met |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified | floorplan check, sign-off `routing` | met |
| scan | full scan, 8 chains, gated clocks | 8 chains (7 on clk, 1 on pclk) shift correctly on the routed netlist | `make scan-shift` | met for shift |
| control outputs after reset | none unknown in a four-state simulation | none unknown in 400 cycles after reset | `make fourstate`, elaborated RTL | met on RTL |
| netlist against RTL | proved, or random cycles where unproved | matched to the RTL (6 of 6 items), with `scan_en` and `test_mode` at 0 and the scan outputs left out | sign-off `rtl` | met |
| DRC and LVS | no violation | DRC 0 violations (density not checked), LVS clean | sign-off `drc`, `lvs` | met |
| cells | about 32,000 | 64,656 logic cells (L = 6) | sign-off `size` | over the estimate; inside the sign-off size bar |

## Status

Closed in run 030: clock pin slew (70.43 ps, run 026: 297.02 ps), after
the tree step kept buffers that drive registers beside them, and a setup
miss of 37 ps that run 028's second ECO round left on one path into the
weight store, after the ECO gained a third round (records
`runs/028-setup-miss-after-the-second-eco-round.rst` and
`runs/030-closure-build.rst`). Every other target stayed met.

Open: nothing. Runs 032 and 033 show that one clean clone reproduces run
030 (same netlist and DEF after every stage, and every sign-off figure
equal except the RTL simulation time).

Figures that moved by more than 50 ps from run 026: clock pin slew
(-227 ps), skew (+55 ps), mean `clk` arrival at slow (+93 ps), func setup
at typical (+111 ps), shift setup at slow (+215 ps) and func recovery at
slow (+491 ps), for the causes in run 030's record.

Weaknesses that no check catches: the Liberty check arcs are measured on the
same netlist and SPEF that the model comparison uses, so that comparison is
not independent for setup and hold; one mutant survives (`served[4]`),
which by the plan's pair schedule no test at the ports can catch
(verification notes, Mutants). A stricter antenna reading of run 030's
GDS, which counts a driver's diffusion only on the layers that already
join it, found one net at a ratio of 200.67 against 200, inside the margin
that the sign-off command's notes on this kit allow (run 030's record).
The integration notes carry run 030's figures.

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
| `make eco` | the ECO on the routed layout in three rounds, each on sign-off's extraction of the layout before it |
| `make signoff` | the flow, the ECO, every own check and the full `signoff` run, from a clean checkout (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv` from the build) |
| `make views` | LEF, GDS, netlist, Liberty and SPEF at three corners, and SDC of both modes, in `build/views` |
| `make model-compare` | the Liberty models against the routed netlist at every corner (`make model-compare-fails` shows a planted arc error is found) |
| `make scan-shift` | a shift through every scan chain of the routed netlist (`make scan-shift-fails` shows broken chains are found) |
| `make fourstate` | four-state reset simulation in Icarus (`make fourstate-fails` shows that a run without reset fails) |
| `make insertion` | clock insertion delay and skew at the slow corner over every register and memory clock pin, on sign-off's extraction of the layout after the ECO |
| `make picture` | redraws `doc/layout.png` from the layout after the ECO |

`build/` holds every result and is never committed.
