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

Routed layout of run 010 after the ECO, drawn by `make picture`: banks 0 to
2 in the north stack, banks 3 to 5 and the weight memory in the south stack,
each with its capture registers packed in front of its pins. Registers are
coloured by unit: lanes (blue), scheduler (cyan), crossbar (orange),
evaluation unit (red), ingest (green), error chain (purple), host side
(pink). Other cells are grey.

## Targets and results

The design is not signed off. The last full sign-off, on run 010 after its
ECO, ended in SIGNOFF FAIL. Every failing item is now listed in
`signoff/pending`, which did not exist when that run started, and the run's
figures are recorded in `runs/signoff.csv` (written by `signoff run
--record`).

Figures come from the run named beside them (`runs/table.csv` and its
records). Run 010 is the flow of commit ee2e2e1, built in a clean clone with
`make final`, followed by the ECO, the project's own checks and the full
sign-off with the recipes of `make signoff` at commit e603792. `make
signoff` itself has not yet run end to end in one build.

| target | specification | measured | source | state |
| --- | --- | --- | --- | --- |
| setup, mode `func`, both clocks | slack >= 0 at slow, 5% OCV, extracted | +0.018 ns at slow; TNS 0 | sign-off of run 010 | met |
| hold, mode `func` | slack >= 0 at slow, typical and fast | +0.005 ns at fast, +0.05 ns at typical, +0.11 ns at slow | sign-off of run 010 | met |
| mode `shift` at 25 MHz | setup, hold and removal slack >= 0 | setup met; removal -0.20 ns from `rst_n` to the core reset synchronizer (2 endpoints) | sign-off of run 010 | open |
| clock insertion and skew | <= 2.7 ns, <= 0.6 ns, memory clock pins included | 3.12 ns and 0.73 ns (stock tree: 3.49 ns and 0.61 ns, run 008) | `make insertion`, run 010 | open |
| clock pin slew | <= 150 ps at typical | up to 282 ps on 47 registers | sign-off of run 010 | open |
| slew, capacitance, fanout | Liberty and SDC limits | 20 clock buffers over fanout 8, 2 memory inputs over slew, 3 outputs over capacitance | sign-off of run 010 | open |
| snapshot pass-through | <= 3 cycles, identical | 2 cycles in every configuration | bench goals, sign-off of run 010 | met |
| error pass-through | <= 3 cycles | 2 cycles | bench goals, sign-off of run 010 | met |
| snapshot rate | one every 8 cycles, no drop | 8 cycles, 0 dropped | bench goals, sign-off of run 010 | met |
| 16-bin evaluation | < 1,600 cycles | 1,037 cycles at full load | bench goals, sign-off of run 010 | met |
| static IR drop | <= 3% per rail | 0.16% on VDD, 0.15% on VSS, fed at the TopMetal1 pins, at 130 mW | sign-off of run 010 | met inside the block |
| timing models | within 3% or 50 ps of the netlist | every figure within its allowance at slow, typical and fast (worst 14 ps); the check arcs are measured on the same netlist (integration notes) | `make model-compare`, run 010 | met |
| outline | 1.3 tall to 1 wide, 52% at the start | 1,615 x 2,100 um core, 51.9% at the start, 63.8% after routing | floorplan check, sign-off of run 010 | met |
| west and east pins | same offsets and layers | same y and Metal3 on every pin pair | floorplan check | met |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified | floorplan check, sign-off routing check | met |
| scan | full scan, 8 chains, gated clocks | 8 chains (7 on clk, 1 on pclk) shift correctly on the routed netlist | `make scan-shift`, run 010 | met for shift |
| control outputs after reset | none unknown in a four-state simulation | none unknown in 400 cycles after reset | `make fourstate`, elaborated RTL | met on RTL |
| netlist against RTL | proved, or random cycles where unproved | 2,246 of 9,956 registers not matched | sign-off `rtl` of run 010 | open |
| DRC and LVS | no violation | DRC 0 violations (density not checked); LVS clean | sign-off of run 010 | met |
| cells | about 32,000 | 64,760 logic cells (L = 6) | synthesis | over the estimate; inside the sign-off size bar |

## Status

RTL freeze is declared at commit 93f88ac, the last change to `rtl/`. No run
of this pass called for an RTL change that could be shown to be needed. The
RTL comparison of sign-off fails (see below), and a change to the read tag
pipeline of the fetch buffer is the first candidate. Any later RTL change
needs a reason from a report, a review or a failing test.

Every stage of the first full pass has run. The flow goes from RTL to GDS with a planned
clock trunk, skew repair and memory clock chains, repairs against the wire
corners that sign-off extracts, and ends in an ECO on the routed layout that
reads sign-off's parasitics. On run 010, functional setup and hold are met
at every corner, and placement, routing, antennas, the grid, IR drop, DRC,
LVS, crossings, equivalence with the synthesized netlist, the bench on RTL
and netlists, coverage, mutants and the goals pass. The views are built and
the models agree with the netlist at every corner.

Open, each with its figure in `signoff/pending`:

- Clock insertion (3.12 ns) and skew (0.73 ns). The trunk's steps are too
  long for the routed wire, the skew repair was sized from placement
  estimates that read the long branches too fast, and 20 gated tree roots
  break the fanout limit.
- Clock pin slew at the typical corner on 47 registers.
- Removal in mode `shift` from `rst_n` to the core reset synchronizer,
  which the flow does not time.
- Two slew and three capacitance misses that the ECO left.
- The comparison of the netlist with the RTL, which pairs registers by name
  and finds no partner for 84 RTL registers that synthesis merged or
  renamed. The bench passes on the final netlist.

Not covered by a check: glitch power, density fill (the DRC run leaves
density out), shift timing of the Liberty models (there is no shift model),
and antenna values in the LEF abstract.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file, top `mpt` |
| `model/` | bit-exact reference model |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts configuration and Tcl hooks (floorplan, macros, pins, grid, scan, clock trunk and skew, repair, ECO, views) |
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
| `make eco` | the ECO on the routed layout, with sign-off's extracted parasitics |
| `make signoff` | the flow, the ECO, every own check and the full `signoff` run, from a clean checkout |
| `make views` | LEF, GDS, netlist, Liberty and SPEF at three corners, and SDC of both modes, in `build/views` |
| `make model-compare` | the Liberty models against the routed netlist at every corner (`make model-compare-fails` shows a planted arc error is found) |
| `make scan-shift` | a shift through every scan chain of the routed netlist (`make scan-shift-fails` shows broken chains are found) |
| `make fourstate` | four-state reset simulation in Icarus (`make fourstate-fails` shows that a run without reset fails) |
| `make insertion` | clock insertion delay and skew at the slow corner over every register and memory clock pin, on the extracted layout |
| `make picture` | redraws `doc/layout.png` from the layout after the ECO |

`build/` holds every result and is never committed.
