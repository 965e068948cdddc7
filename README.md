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

Routed layout of run 036 after the ECO (release 1.1), drawn by `make
picture`: banks 0 to 2 in the north stack, banks 3 to 5 and the weight
memory in the south stack, each with its capture registers packed in front
of its pins. Registers are coloured by unit: lanes (blue), scheduler
(cyan), crossbar (orange), evaluation unit (red), ingest (green), error
chain (purple), host side (pink). Other cells are grey.

## Targets and results

The RTL changed after release 1.1: the error chain and the snapshot port
registers now enter reset on `clk` edges (their outputs fall after the third
`clk` edge after `rst_n` falls), and the bridge decodes `BRIDGE_STATUS` on
address bits 11:2. The layout below, the table and `runs/signoff.csv` are
still release 1.1's and do not hold these changes. Run 039 rebuilds the
block with them (record `runs/039-release-1.2-build.rst`); its sign-off had
not finished at this commit. On sign-off's extraction of its first ECO
round, `scripts/clock_insertion.tcl` read an insertion delay of 2.596 ns
and a skew of 0.586 ns.

Release 1.1 is commit 1f0b13c (release notes in `doc/release-1.1.rst`),
built as run 036 on
8 threads: `make eco` from a clean clone of commit fe1d49e, then, in the
same checkout at commit 1f0b13c, `make signoff MPT_RUN=036
SIGNOFF_ARGS=--record` (record `runs/036-release-1.1-build.rst`). It adds
density fill, buffers at every west and east pin, and Liberty models of
mode `shift` to release 1.0 (commit 7990509, `doc/release-1.0.rst`). The
repository holds no tags, so a release is named by its commit. Release
1.1 is not signed off: its sign-off run ended in SIGNOFF OPEN with 28 checks passed and one item open, the kit's global TopMetal2 density rule (TM2.c), which the sign-off command judges over the block alone (a `tool:` row, see Status), and the own insertion check missed its limit by 47 ps. `runs/signoff.csv` holds the figures of
run 036. The figures below are from run 036 and count no fill capacitance,
because sign-off extracts the routed database and the fill exists in the
stream alone (see Status for the bound).

| target | specification | measured | source | state |
| --- | --- | --- | --- | --- |
| setup, mode `func`, both clocks | slack >= 0 at slow, 5% OCV, extracted | +0.236 ns at slow, TNS 0 | sign-off | met |
| hold, mode `func` | slack >= 0 at slow, typical and fast | +0.091 ns at fast, +0.168 ns at typical, +0.230 ns at slow | sign-off | met |
| mode `shift` at 25 MHz | setup, hold and removal slack >= 0 | hold +0.091 ns at fast, setup +19.577 ns at slow | sign-off | met |
| clock insertion and skew | <= 2.7 ns, <= 0.6 ns, memory clock pins included | 2.747 ns and 0.474 ns at slow | `make insertion` on sign-off's extraction | insertion missed by 47 ps |
| clock pin slew | <= 150 ps at typical | 108.82 ps worst of 9,966 register clock pins | sign-off `clocks` | met |
| slew, capacitance, fanout | Liberty and SDC limits | met | sign-off `electrical` | met |
| west and east input pins | at most 3.5 fF each in every model, so that 6.5 fF of the outputs' 10 fF is left for the channel | 2.5 to 2.7 fF at typical, 2.9 fF worst (fast), so 7.1 fF (39 um of Metal3) is left for the channel | `make input-pins` | met |
| snapshot pass-through | <= 3 cycles, identical | 2 cycles in every configuration | bench goals | met |
| error pass-through | <= 3 cycles | 2 cycles | bench goals | met |
| snapshot rate | one every 8 cycles, no drop | 8 cycles, 0 dropped | bench goals | met |
| 16-bin evaluation | < 1,600 cycles | 1,037 cycles at full load | bench goals | met |
| static IR drop | <= 3% per rail | 0.15% (1.77 mV) worst, fed at the TopMetal1 pins, at 124.8 mW | sign-off `ir` | met inside the block |
| timing models | within 3% or 50 ps of the netlist | 6,306 figures a corner in mode `func` and 6,318 in mode `shift` within their allowance at slow, typical and fast, under three port conditions, pin limits met; worst 23% of the allowance (`apb_prdata` clock-to-output, 11 to 12 ps); the check arcs are measured on the same netlist (integration notes) | `make model-compare` | met |
| outline | 1.3 tall to 1 wide, 52% at the start | 1,615.20 x 2,097.90 um core, 52.0% at the start; die 1,617.12 x 2,105.46 um, 3,404,781 um2 against a goal of at most 3,470,000 um2 | floorplan check, sign-off `goals` | met |
| west and east pins | same offsets and layers | same y and Metal3 on every pin pair | floorplan check | met |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified; no TopMetal2 shape | floorplan check, sign-off `routing`, `make topmetal2` | met |
| scan | full scan, 8 chains, gated clocks | 8 chains (7 on clk, 1 on pclk) shift correctly on the routed netlist of run 036 | `make scan-shift` | met for shift |
| control outputs after reset | none unknown in a four-state simulation | none unknown in 400 cycles after reset | `make fourstate`, elaborated RTL | met on RTL |
| netlist against RTL | proved, or random cycles where unproved | matched to the RTL (6 of 6 items), with `scan_en` and `test_mode` at 0 and the scan outputs left out | sign-off `rtl` | met |
| DRC and LVS | no violation | DRC with the kit's density rules: 1 rule open, TM2.c (TopMetal2 0% against 25%, left to the chip), every other rule met, LVS clean | sign-off `drc`, `lvs` | open (tool) |
| cells | about 32,000 | 64,656 logic cells (L = 6) | sign-off `size` | over the estimate; inside the sign-off size bar |

## Status

Closed in run 036: every west and east input pin now drives one buffer at
its pin and every output is driven from its pin (runs
`runs/035-edge-pin-buffers-trial.rst` and `runs/036-release-1.1-build.rst`),
the block is filled and its DRC judges density, and the shift models are
built and compared at every corner.

Open:

- `insertion`: 2.747 ns against 2.7 ns at slow (run 036). Run 037
  traced it on sign-off's extraction (`runs/037-clock-insertion-trace.rst`).
  The weight rows' gated trees reach registers spread over about 1,000 by
  600 um and arrived at 2.798 ns before the ECO, and the first ECO round's
  balance step then padded about 1,000 earlier sinks (ingest entries, the
  scheduler's held sample, crossbar, lane stage gates) up to 0.05 ns short
  of them, with 0.38 to 0.69 ns of pads on their paths. To remove both causes,
  the balance must pad no branch past the ECO's 2.6 ns target, and the
  weight rows' trees need a shorter way to their far registers. Neither
  fix is built yet.
- `mpt:drc:rule/TM2.c` (tool): the density deck judges the kit's global
  TopMetal2 density over the block's outline, while the specification
  leaves TopMetal2 to the chip, so the block's stream reads 0%. `make
  topmetal2` stands in and passes. Run 037 repeated the density DRC with
  sign-off 1.6d on a filled layout of the same design, with the same
  verdict.

`signoff run --release` was not run, because it allows no open item.

Fill and timing: `make fill-timing` on run 036 draws the metal filler as
grounded wires in a copy of the database and repeats sign-off's
extraction and timing. Grounded filler couples more than floating filler,
so this is a bound. Func setup at slow goes from +0.236 to +0.102 ns, hold
at fast from +0.091 to +0.087 ns, and insertion from 2.747 to 2.891 ns
(skew 0.474 to 0.525 ns).

Figures that moved by more than 50 ps from run 030 (release 1.0): func
setup at slow (-103 ps), typical (-303 ps) and fast (-208 ps), shift setup
at slow (+414 ps), typical (+122 ps) and fast (+83 ps), insertion (+215
ps), skew (-53 ps) and the mean `clk` arrival (+150 ps at slow, +98 ps at
typical, +70 ps at fast). Hold
moved by at most 47 ps in mode `func`, and by 82 ps in mode `shift` at slow
(+0.311 to +0.230 ns). The register clock pin slew rose from 70.43 to 108.82
ps. All follow from the new placement around
the edge buffers and the smaller margin, with a clock tree rebuilt on it.

Weaknesses that no check catches: the Liberty check arcs are measured on the
same netlist and SPEF that the model comparison uses, so that comparison is
not independent for setup and hold; one mutant survives (`served[4]`),
which by the plan's pair schedule no test at the ports can catch
(verification notes, Mutants). The stricter antenna reading was run on
release 1.0's GDS only (run 030's record), not on run 036's. The
integration notes carry run 036's figures.

Not covered by a check: glitch power, and fill capacitance in the signed
timing (bounded above).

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
| `make test` | the CI test: bench, coverage and mutants through `signoff`, the four-state reset simulation and its failing case, the flow through placement, the floorplan and scan check with its planted-fault case, and early sign-off on the placed database |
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
| `make fourstate` | four-state reset simulation in Icarus (`make fourstate-fails` shows that a run without reset fails) |
| `make insertion` | clock insertion delay and skew at the slow corner over every register and memory clock pin, on sign-off's extraction of the layout after the ECO |
| `make picture` | redraws `doc/layout.png` from the layout after the ECO |

`build/` holds every result and is never committed.
