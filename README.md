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

Routed layout of run 042 after the ECO (release 1.4), drawn by `make
picture`: banks 0 to 2 in the north stack, banks 3 to 5 and the weight
memory in the south stack, each with its capture registers packed in front
of its pins. Registers are coloured by unit: lanes (blue), scheduler
(cyan), crossbar (orange), evaluation unit (red), ingest (green), error
chain (purple), host side (pink). Other cells are grey.

## Targets and results

Release 1.4 is commit b948953 (release notes in `doc/release-1.4.rst`).
It asserts the core's reset on `clk` edges, so that the error chain never
samples a register cleared between edges. Run 042 built commit cba9b8a
from synthesis in a clean clone on 12 threads, `make signoff MPT_RUN=042
SIGNOFF_ARGS=--record` (record `runs/042-release-1.4-build.rst`); b948953
changes only the own check `make reset-assertion`, which stopped on a tie
cell in that run and was rerun on run 042's netlist with the fix. The
sign-off run gave SIGNOFF OPEN with one open item, the 'tool:' row TM2.c
(see Status), and every own check passed after that rerun, so release 1.4
is not signed off. The repository holds no tags, so a release is named by
its commit. Every figure below is from run 042 and `runs/signoff.csv`
holds its sign-off figures. No figure counts fill capacitance, because
sign-off extracts the routed database and the fill exists in the stream
alone.

| target | specification | measured | source | state |
| --- | --- | --- | --- | --- |
| setup, mode `func`, both clocks | slack >= 0 at slow, 5% OCV, extracted | +0.270 ns at slow | sign-off | met |
| hold, mode `func` | slack >= 0 at slow, typical and fast | +0.097 ns at fast, +0.166 ns at typical, +0.205 ns at slow | sign-off | met |
| mode `shift` at 25 MHz | setup, hold and removal slack >= 0 | hold +0.097 ns at fast, setup +17.608 ns at slow | sign-off | met |
| clock insertion and skew | <= 2.7 ns, <= 0.6 ns, memory clock pins included | 2.673 ns and 0.457 ns at slow | `make insertion` on sign-off's extraction | met |
| clock pin slew | <= 150 ps at typical | 118.6 ps worst of 9,966 register clock pins | sign-off `clocks` | met |
| slew, capacitance, fanout | Liberty and SDC limits | met | sign-off `electrical` | met |
| west and east input pins | at most 3.5 fF each in every model, so that 6.5 fF of the outputs' 10 fF is left for the channel | at most 2.7 fF at typical, 2.8 fF worst (fast), so 7.2 fF (39 um of Metal3) is left for the channel | `make input-pins` | met |
| snapshot pass-through | <= 3 cycles, identical | 2 cycles in every configuration | bench goals | met |
| error pass-through | <= 3 cycles | 2 cycles | bench goals | met |
| snapshot rate | one every 8 cycles, no drop | 8 cycles, 0 dropped | bench goals | met |
| 16-bin evaluation | < 1,600 cycles | 1,037 cycles at full load | bench goals | met |
| static IR drop | <= 3% per rail | 0.15% (1.81 mV) worst (`VDD`), fed at the TopMetal1 pins, at 125.0 mW | sign-off `ir` | met inside the block |
| timing models | within 3% or 50 ps of the netlist | 6,285 figures a corner in mode `func` and 6,294 in mode `shift` within their allowance at slow, typical and fast, under three port conditions, pin limits met; worst 28% of the allowance (`apb_prdata[4]` clock-to-output, 12 to 14 ps); the check arcs are measured on the same netlist (integration notes) | `make model-compare` | met |
| outline | 1.3 tall to 1 wide, 52% at the start | 1,614.72 x 2,097.90 um core, 52.0% at the start; die 1,616.64 x 2,105.46 um, 3,403,771 um2 against a goal of at most 3,470,000 um2 | floorplan check, sign-off `goals` | met |
| west and east pins | same offsets and layers | same y and Metal3 on every pin pair | floorplan check | met |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified; no TopMetal2 shape | floorplan check, sign-off `routing`, `make topmetal2` | met |
| scan | full scan, 8 chains, gated clocks | 8 chains (7 on clk, 1 on pclk) shift correctly on the routed netlist of run 042 | `make scan-shift` | met for shift |
| control outputs after reset | none unknown in a four-state simulation | none unknown in 400 cycles after reset | `make fourstate`, elaborated RTL | met on RTL |
| reset assertion | the error chain and the snapshot port registers sample nothing that a reset changes between `clk` edges (interface specification, Resets) | no path from `rst_n` or `presetn` through clear or preset arcs into their 5,091 register and clock gate inputs (143 on run 041's netlist) | `make reset-assertion` | met |
| netlist against RTL | proved, or random cycles where unproved | matched to the RTL (6 of 6 items), with `scan_en` and `test_mode` at 0 and the scan outputs left out | sign-off `rtl` | met |
| DRC and LVS | no violation | DRC with the kit's density rules: 1 rule open, TM2.c (TopMetal2 0% against 25%, left to the chip), every other rule met, LVS clean | sign-off `drc`, `lvs` | open (tool) |
| cells | about 32,000 | 64,645 logic cells (L = 6) | sign-off `size` | over the estimate; inside the sign-off size bar |

## Status

Closed in run 042: the error chain's reset hazard. In release 1.3 the core
was cleared by `rst_n` at once while the chain ran two more `clk` edges,
so a word offered just before a reset could leave `err_out` with its bin
field cleared, or a second time. One synchronizer now asserts and releases
the `clk` domain's reset on `clk` edges (interface specification, Resets),
and `make reset-assertion`, which fails on run 041's netlist, passes on run
042's. Closed earlier and kept: the insertion delay and skew within their
limits, the edge outputs' reset on `clk` edges and the `BRIDGE_STATUS`
decode.

Open:

- `mpt:drc:rule/TM2.c` (tool): the density deck judges the kit's global
  TopMetal2 density over the block's outline, while the specification
  leaves TopMetal2 to the chip, so the block's stream reads 0%. `make
  topmetal2` stands in. Run 042's sign-off gave the same verdict, as runs
  034, 037 and 041 did.

`signoff run --release` was not run, because it allows no open item.

The `sharing` run gained weight commits stepped through a bin's evaluation
after run 042 (verification notes, Commits during an evaluation), with
`make weight-valid-fails` as its failing case. No RTL changed. The new step
has run on the RTL in `make bench` and `make mutants`, but sign-off's
gate-level check has not run it on a netlist.

Figures against release 1.3 (run 041), each within its limit: the
insertion delay rose from 2.597 to 2.673 ns (limit 2.7 ns), with skew
0.457 ns against 0.459 ns. The new placement's latest sink is a lane
pipeline register (`u_update.u_lane[2].u_pipeline.stage_row[17]`), and
the ECO's balance pads early sinks but does not shorten the latest. Func setup at slow
fell from +0.326 to +0.270 ns, hold at fast from +0.109 to +0.097 ns and
at slow from +0.264 to +0.205 ns. Mode `shift` setup at slow fell from
+18.889 to +17.608 ns; its worst path now runs from `rst_n` through the
core reset distribution to the recovery check of `u_eval.issue_valid`. The
clock pin slew rose from 80.98 to 118.6 ps, the worst rail drop from 1.78
to 1.81 mV, the power from 124.0 to 125.0 mW and the model comparison's
worst figure from 27% to 28% of its allowance. The logic cells fell from
64,797 to 64,645. No change was tried for any of these.

`make fill-timing` was not run on run 042. On run 041 it took func setup
at slow from +0.326 to +0.056 ns and the insertion delay from 2.597 to
2.722 ns with every metal filler drawn as a grounded wire, an upper bound
of the fill's effect. Run 042's insertion is 0.076 ns later, and its bound
was not measured.

Weaknesses that no check catches: the Liberty check arcs are measured on the
same netlist and SPEF that the model comparison uses, so that comparison is
not independent for setup and hold; one mutant survives (`served[4]`),
which by the plan's pair schedule no test at the ports can catch
(verification notes, Mutants). The stricter antenna reading (the kit's
deck changed to count a diffusion only on the layers that already join
it) was run on run 041's GDS only. It found two gate groups inside bank
3's memory at 224.9 and 271.5, above the 220 that the sign-off command's
notes on this kit allow, which were not traced or repaired; run 042's GDS
was not read this way. With `clk` stopped, `BRIDGE_STATUS` does not follow
`rst_n` (design review T2); the specification requires `clk` in reset.

Not covered by a check: glitch power, and fill capacitance in the signed
timing.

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
`$PYTHON_EXE` for the layout picture, and the `klayout` module in
`$PYTHON_EXE` for the TopMetal2 check.

## Use

| command | what it does |
| --- | --- |
| `make test` | the CI test: bench, coverage and mutants through `signoff`, the four-state reset simulation and its failing case, the flow through placement, the floorplan and scan check with its planted-fault case, early sign-off on the placed database, and the reset assertion check on the synthesized netlist with its planted-fault case |
| `make bench` | all testbench runs on the RTL |
| `make place` | synthesis, floorplan and placement in `build/flow` |
| `make final` | the flow to the routed layout and GDS |
| `make eco` | the ECO on the routed layout in three rounds, each on sign-off's extraction of the layout before it |
| `make fill` | density fill of the stream after the ECO, from the kit's fill rules, in `build/flow/results/ihp-sg13g2/mpt/fill` |
| `make fill-timing` | a bound of the fill's effect on timing: sign-off's extraction and timing with the metal filler as grounded wires in a copy of the database, against the unfilled database |
| `make signoff` | the flow, the ECO, every own check and the full `signoff` run on the third ECO round's layout, from a clean checkout; fails when the sign-off run fails (SIGNOFF FAIL) or an own check fails (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv` from the build) |
| `make views` | LEF, filled GDS, netlist, Liberty models of modes `func` and `shift` and SPEF at three corners, and SDC of both modes, in `build/views` |
| `make model-compare` | the Liberty models of both modes against the routed netlist at every corner (`make model-compare-fails` shows that seven planted faults are found) |
| `make input-pins` | every west and east input pin at most 3.5 fF in every model, and the channel wire that the worst pin leaves (`make input-pins-fails` shows a pin over the limit is found) |
| `make topmetal2` | no TopMetal2 shape in the filled stream (`make topmetal2-fails` shows a TopMetal2 box is found) |
| `make scan-shift` | a shift through every scan chain of the routed netlist (`make scan-shift-fails` shows broken chains are found) |
| `make weight-valid-fails` | shows that the `sharing` run's stepped weight commits find a weight store that raises `weight_data_valid` outside a fetch |
| `make fourstate` | four-state reset simulation in Icarus (`make fourstate-fails` shows that a run without reset fails) |
| `make reset-assertion` | no path from `rst_n` or `presetn`, through the clear and preset arcs of the registers that a reset clears, into the error chain and the snapshot port registers, on the routed netlist in OpenSTA (`make reset-assertion-fails` shows that a core reset cleared at once by `rst_n` is found) |
| `make insertion` | clock insertion delay and skew at the slow corner over every register and memory clock pin, on sign-off's extraction of the layout after the ECO |
| `make picture` | redraws `doc/layout.png` from the layout after the ECO |

`build/` holds every result and is never committed.
