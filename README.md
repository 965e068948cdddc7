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

![placed layout](doc/layout.png)

Placed layout of run 006 (commit 8611e33), drawn by `make picture` from
the placed database: banks 0 to 2 in the north stack, banks 3 to 5 and the
weight memory in the south stack, each with its capture registers packed in
front of its pins. Registers are coloured by unit: lanes (blue), scheduler
(cyan), crossbar (orange), evaluation unit (red), ingest (green), error
chain (purple), host side (pink). Unnamed gates are grey.

## Targets and results

Figures come from the runs named beside them; run numbers refer to
`runs/table.csv` and its records, and bench figures to `signoff run
--only bench` on the commit given. Nothing here is signed off yet.

| target | specification | measured | source | state |
| --- | --- | --- | --- | --- |
| core clock, setup at slow with 5% OCV | 7.518 ns, slack >= 0 | +0.25 ns after placement, ideal clocks; -0.85 ns after the stock tree on older RTL | runs 006 (8611e33) and 005 (9033f22) | open: no routing yet |
| APB clock, setup at slow | 20 ns, slack >= 0 | +5.5 ns after placement | run 003, 9033f22 | open: no tree or routing yet |
| hold at fast | slack >= 0 | +0.04 ns after the stock tree and hold repair (1,066 hold buffers), before routing | run 005, 9033f22 | open: not routed or extracted |
| snapshot pass-through | <= 3 cycles, identical | 2 cycles in every configuration | bench, 8611e33 | met on RTL |
| error pass-through | <= 3 cycles | 2 cycles | bench, 8611e33 | met on RTL |
| snapshot rate | one every 8 cycles, no drop | 8 cycles, 0 dropped | bench, 8611e33 | met on RTL |
| 16-bin evaluation | < 1,600 cycles | 1,037 cycles at full load | bench, 8611e33 | met on RTL |
| clock insertion and skew | <= 2.7 ns, <= 0.6 ns | 3.60 ns and 0.52 ns with the stock tree, memory clock pins included | run 007, 2673245, `make insertion` | open: needs a planned trunk |
| outline | 1.3 tall to 1 wide, 52% at the start | 1,615 x 2,100 um core, 51.9% | run 004 | met at floorplan |
| west and east pins | same offsets and layers | same y and Metal3 on every pin pair | floorplan check, run 004 | met at placement |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified | floorplan check, run 004 | met at placement |
| scan | full scan, 8 chains, gated clocks | 8 chains stitched (7 on clk, 1 on pclk) | floorplan check, run 003 | open: no shift simulation yet |
| control outputs after reset | none unknown in a four-state simulation | none unknown in 400 cycles after reset | `make fourstate`, elaborated RTL in Icarus | met on RTL; netlist not yet |
| static IR drop | <= 3% per rail | not run | | open |
| timing models | within 3% or 50 ps of the netlist | not built | | open |
| cells | about 32,000 | 64,760 logic cells (L = 6) | run 004 | over the estimate; inside the sign-off size bar |

## Status

The RTL is complete at six lanes, and all eight testbench runs pass on it,
as do coverage (99.6% of lines, 98.7% of branches) and the mutant draw
(28 of 30, and 20 of 20 in control logic) at commit 8611e33. The design has been placed with setup met
at the slow corner before the clock tree, and global routing after the stock
tree finished with no overflow once each memory's own cells were packed in
front of its pins (run 005). Still open: a planned clock tree (the stock
tree keeps the skew but misses the insertion limit by 0.9 ns, run 007),
setup after the tree, detailed routing, GDS, the full `signoff` run, the
scan shift simulation and the comparison of the timing models with the
netlist. The four-state reset simulation runs on the elaborated RTL and is
part of CI. The open items of the full run will be listed in
`signoff/pending` once it has run.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file, top `mpt` |
| `model/` | bit-exact reference model |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts configuration and Tcl hooks (floorplan, macros, pins, grid, scan, clock tree, repair) |
| `scripts/` | project checks and the layout picture |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, integration notes, review table, verification |
| `runs/` | run table and a record of each run that decided something |
| `tests/cases/` | inputs written for the project's own checks |

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is
the project's sign-off and is not part of the repository, together with
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
Yosys with its built-in `read_slang`, Verilator 5, Icarus Verilog, OpenROAD,
and NumPy in `$PYTHON_EXE` for the layout picture. Only a `signoff` verdict of SIGNOFF PASS
counts as signed off.

## Use

| command | what it does |
| --- | --- |
| `make test` | the CI test: bench, coverage and mutants through `signoff`, the four-state reset simulation and its failing case, the flow through placement, the floorplan and scan check with its planted-fault case, and early sign-off on the placed database |
| `make bench` | all testbench runs on the RTL |
| `make place` | synthesis, floorplan and placement in `build/flow` |
| `make signoff` | the whole flow to GDS and the full `signoff` run |
| `make fourstate` | four-state reset simulation in Icarus (`make fourstate-fails` shows that a run without reset fails) |
| `make insertion` | clock insertion delay and skew at the slow corner over every register and memory clock pin |
| `make picture` | redraws `doc/layout.png` from the latest placed database |

`build/` holds every result and is never committed.
