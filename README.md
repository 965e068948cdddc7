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

Routed layout of run 011 after the ECO, drawn by `make picture`: banks 0 to
2 in the north stack, banks 3 to 5 and the weight memory in the south stack,
each with its capture registers packed in front of its pins. Registers are
coloured by unit: lanes (blue), scheduler (cyan), crossbar (orange),
evaluation unit (red), ingest (green), error chain (purple), host side
(pink). Other cells are grey.

## Targets and results

The design is not signed off. Run 011 is the first `make signoff` that ran
end to end, from a clean clone of commit 4d0ac35 with an empty `build/`. It
ended in SIGNOFF FAIL for one reason only: its `record` check found setup
slack of +0.27 ns where `runs/signoff.csv` still held run 010's +0.018 ns.
The record was renewed from the same build (`signoff run --only slack
--record`), and every other failing item (rtl, slack, clocks, electrical)
was OPEN, that is listed in `signoff/pending`. Its own insertion check
failed, as listed there. The table gives the
figures of run 011 (record `runs/011-first-make-signoff.rst`) unless
another run is named.

| target | specification | measured | source | state |
| --- | --- | --- | --- | --- |
| setup, mode `func`, both clocks | slack >= 0 at slow, 5% OCV, extracted | +0.27 ns at slow; TNS 0 | sign-off of run 011 | met |
| hold, mode `func` | slack >= 0 at slow, typical and fast | +0.016 ns at fast, +0.059 ns at typical, +0.099 ns at slow | sign-off of run 011 | met |
| mode `shift` at 25 MHz | setup, hold and removal slack >= 0 | setup met; removal -0.18 ns from `rst_n` to the core reset synchronizer (2 endpoints) (run 011); all met, hold +0.020 ns at fast (run 013) | sign-off of runs 011 and 013 | open |
| clock insertion and skew | <= 2.7 ns, <= 0.6 ns, memory clock pins included | 3.11 ns and 0.75 ns (run 011, flow extraction); 2.707 ns and 0.585 ns after the rebuilt tree and the ECO (run 013, sign-off extraction, before the ECO balance was rounded) | `make insertion` | open |
| clock pin slew | <= 150 ps at typical | up to 233 ps on 45 registers (run 011); 160 ps on 1 register (run 013) | sign-off of runs 011 and 013 | open |
| slew, capacitance, fanout | Liberty and SDC limits | 20 clock buffers over fanout 8, 2 memory inputs over slew, 1 output over capacitance (run 011); fanout met, 2 memory inputs over slew and 1 output over capacitance (run 013) | sign-off of runs 011 and 013 | open |
| snapshot pass-through | <= 3 cycles, identical | 2 cycles in every configuration | bench goals, sign-off of run 011 | met |
| error pass-through | <= 3 cycles | 2 cycles | bench goals, sign-off of run 011 | met |
| snapshot rate | one every 8 cycles, no drop | 8 cycles, 0 dropped | bench goals, sign-off of run 011 | met |
| 16-bin evaluation | < 1,600 cycles | 1,037 cycles at full load | bench goals, sign-off of run 011 | met |
| static IR drop | <= 3% per rail | 0.16% on VDD, 0.14% on VSS, fed at the TopMetal1 pins, at 130 mW | sign-off of run 011 | met inside the block |
| timing models | within 3% or 50 ps of the netlist | every figure within its allowance at slow, typical and fast; the check arcs are measured on the same netlist (integration notes) | `make model-compare`, run 011 | met |
| outline | 1.3 tall to 1 wide, 52% at the start | 1,615 x 2,100 um core, 51.9% at the start | floorplan check | met |
| west and east pins | same offsets and layers | same y and Metal3 on every pin pair | floorplan check | met |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified | floorplan check, sign-off routing check | met |
| scan | full scan, 8 chains, gated clocks | 8 chains (7 on clk, 1 on pclk) shift correctly on the routed netlist | `make scan-shift`, run 011 | met for shift |
| control outputs after reset | none unknown in a four-state simulation | none unknown in 400 cycles after reset | `make fourstate`, elaborated RTL | met on RTL |
| netlist against RTL | proved, or random cycles where unproved | 2,246 of 9,956 registers not matched (run 011); every register proved on a placed netlist of the current RTL and synthesis | sign-off `rtl` | open |
| DRC and LVS | no violation | DRC 0 violations (density not checked); LVS clean | sign-off of run 011 | met |
| cells | about 32,000 | 64,760 logic cells (L = 6) | synthesis | over the estimate; inside the sign-off size bar |

## Status

RTL freeze was declared at commit 93f88ac. One RTL change followed, at
713a8d4, for the reason its commit gives from the sign-off `rtl` report:
synthesis merged bit 0 of the fetch request's slot with bit 0 of its row,
which are always equal, and the comparison then failed to pair the whole
fetch buffer. The bit is now derived from the row. Any later RTL change
needs a reason from a report, a review or a failing test.

Since run 011, these changes have landed, each measured on part of a build
but none yet in a full `make signoff`:

- The clock tree is rebuilt after the tree builder (plan, Clock tree): its
  delay buffers are removed, the trunk takes 800 um steps, clock nets over
  fanout 8 or with far sinks are split by cloning their buffer, and the
  tree is balanced from the top down on a wire estimate fitted to
  sign-off's extraction. Clock nets are routed on Metal4 and Metal5. Run
  013 built this tree from run 010's placement and took it through routing
  and the ECO: skew 0.585 ns, insertion 2.707 ns, the clock fanout limit
  met, clock pin slew over on one register (160 ps), and the shift removal
  met. It also showed a new miss, recovery of the core reset's release at
  -0.23 ns on six registers: the test-mode reset multiplexer drives 286 fF
  with a 1.8 ns slew, and the balance left the synchronizer clocked 0.47 ns
  after those registers.
- The ECO balances the tree again on sign-off's extraction (run 012: skew
  0.785 to 0.586 ns on run 010's layout) and delays `rst_n` into the core
  reset synchronizer for mode `shift` (+0.86 ns of removal slack at slow and
  +0.29 ns at fast when applied to run 010's layout).
- Synthesis maps register arrays to flip-flops before it runs, so the
  fetch buffer's read tags keep their RTL names. With the RTL change above,
  the `rtl` comparison passed with every register proved on a globally
  placed netlist.
- The bench checks `DROP_COUNT` saturation.
- `make insertion` measures on sign-off's slow extraction instead of the
  flow's.

Open, each with its figure in `signoff/pending`:

- Clock insertion delay. The rebuilt tree of run 013 meets skew (0.585 ns)
  and misses insertion by 7 ps (2.707 ns). Its latest branch runs through
  an upper tree net with 8 loads and 0.47 pF, which the split leaves alone
  because its loads are buffers.
- Clock pin slew and the clock fanout limit, which the split cleared in run
  013 apart from one register at 160 ps.
- Removal in mode `shift`, which the ECO step cleared in run 013.
- Recovery of the core reset's release in mode `func` (-0.23 ns in run 013,
  met in run 011). It is not in `signoff/pending`, which lists run 011's
  misses, and the next full build is expected to show it.
- Slew and capacitance misses that the ECO leaves, because the nets it
  changes carry no wire parasitics in its session.
- The RTL comparison, expected to pass on the next full build.
- `runs/signoff.csv` holds run 011's figures, so the next build's `record`
  check fails wherever the changes above move setup or hold slack by more
  than 2% of the period, until it is renewed with `--record`.

Weaknesses that no check catches: the Liberty check arcs are measured on the
same netlist and SPEF that the model comparison uses, so that comparison is
not independent for setup and hold; two mutants survive, one of which
changes nothing at the ports and one of which only the bank wrapper's
assertion sees (verification notes, Mutants).

Not covered by a check: glitch power, density fill (the DRC run leaves
density out), and shift timing of the Liberty models (there is no shift
model).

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
| `make eco` | the ECO on the routed layout, with sign-off's extracted parasitics |
| `make signoff` | the flow, the ECO, every own check and the full `signoff` run, from a clean checkout |
| `make views` | LEF, GDS, netlist, Liberty and SPEF at three corners, and SDC of both modes, in `build/views` |
| `make model-compare` | the Liberty models against the routed netlist at every corner (`make model-compare-fails` shows a planted arc error is found) |
| `make scan-shift` | a shift through every scan chain of the routed netlist (`make scan-shift-fails` shows broken chains are found) |
| `make fourstate` | four-state reset simulation in Icarus (`make fourstate-fails` shows that a run without reset fails) |
| `make insertion` | clock insertion delay and skew at the slow corner over every register and memory clock pin, on sign-off's extraction of the layout after the ECO |
| `make picture` | redraws `doc/layout.png` from the layout after the ECO |

`build/` holds every result and is never committed.
