run,rtl,stage,logic_cells,core_um,start_util_pct,placed_util_pct,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
001,ed2a6be working tree,global route after placement,66964,1576 x 2053,54.2,61,-0.79,-16.05,-0.29,17,not run,1962849,001-trial-placement.rst
002,9baf9b9 working tree,synthesis L=6,63554,,,,,,,,,2191515,002-lane-count.rst
002,9baf9b9 working tree,synthesis L=7,70728,,,,,,,,,2420506,002-lane-count.rst
003,9033f22,global route (failed),63554,1600 x 2083,51.9,58.1,-0.59,-9.07,-0.28,1320,not run,1938160,003-first-global-route.rst
004,2769fe5,global route after placement (no tree),64760,1615 x 2100,51.9,58.0,0.16,0.00,-0.29 (fast; ideal clocks),1,not run,1966250,004-placement-after-rtl-timing-fixes.rst
005,9033f22,global route,63554,1600 x 2083,51.9,58.1,-0.71,-4.67,-0.26,0,not run,1936364,005-memory-cells-and-channels.rst
006,1d2ffe7,detailed placement (CI rehearsal),,,,58.0,0.05,0.00,-0.69 (both corners; ideal clocks),,not run,,006-ci-rehearsal.rst
006,8611e33,detailed placement (CI rehearsal),,,,58.0,0.25,0.00,-0.69 (both corners; ideal clocks),,not run,,006-ci-rehearsal.rst
007,2673245,clock tree (stock),,,,63.5,,,,,not run,,007-stock-tree-insertion.rst
008,2673245 (sign-off configuration ee2e2e1),GDS and full sign-off (stock tree),64760,1615 x 2100,51.9,,-0.56 (sign-off; flow -0.10),-3.71,-0.04 (fast; shift removal -0.29),0,0 (sign-off drc and routing pass),1507900,008-first-routed-signoff.rst
009,6df4981,GDS (planned tree),64760,1615 x 2100,51.9,,0.00 (global route),0.00,,0,0 (router),,009-planned-clock-tree.rst
010,ee2e2e1 (ECO and sign-off e603792),GDS after ECO and full sign-off,64760,1615 x 2100,51.9,63.8,+0.018 (sign-off func slow),0.00,+0.005 (fast; shift removal -0.20),0,0 (drc 0; router 0),1486962,010-extraction-corners-and-eco.rst
011,4d0ac35,make signoff end to end (GDS after ECO and full sign-off),64760,1615 x 2100,51.9,,+0.272 (sign-off func slow),0.00,+0.016 (fast; shift removal -0.18),0,0 (drc 0; router 0),1487369,011-first-make-signoff.rst
012,865ce42 ECO on run 010's routed layout,ECO with clock balance,64760,1615 x 2100,51.9,,+0.05 (ECO estimate),0.00,+0.03 (ECO estimate),0,0 (router),,012-eco-clock-balance.rst
013,fc44ef4 flow from run 010's placement (balance before rounding),GDS after ECO; sign-off slack clocks electrical only,64760,1615 x 2100,51.9,,-0.227 (sign-off func slow; recovery only),-0.50,+0.020 (fast; shift met),0,0 (router),,013-rebuilt-clock-tree.rst
014,487578e with balance fix 5099c4c,make signoff (machine stopped during drc; build lost),64760,1615 x 2100,51.9,,+0.07 (ECO estimate; +0.15 sign-off before ECO),0.00,-0.030 (sign-off func fast),0,0 (router),,014-first-full-build-of-the-rebuilt-tree.rst
016,3ae89be (cloned at 9ef842b),make signoff to GDS after ECO; full sign-off with --record and own checks,64760,1615 x 2102,51.9,,+0.169 (sign-off func slow),0.00,-0.002 (sign-off func and shift fast; 1 endpoint),0,0 (drc 0; router 0),1466500,016-closure-build.rst
018,8100650,make signoff to GDS after ECO; full sign-off with --record and own checks (insertion fails),64760,1615 x 2098,52.0,,+0.197 (sign-off func slow),0.00,-0.035 (sign-off func fast; 3 endpoints),0,0 (drc 0; router 0),1475500,018-full-build-at-the-outline-goal.rst
019,8266875 (second ECO round only) on run 016's layout after its ECO,second ECO round; sign-off slack and insertion only,64760,1615 x 2102,51.9,,+0.249 (sign-off func slow),0.00,+0.099 (sign-off func and shift fast),0,not checked,,019-second-eco-round.rst
020,e767038 on run 018's placement,tree step and global route,64760,1615 x 2098,52.0,,-0.18 (global route),-0.64,,0,,,020-gate-tree-levels.rst
021,0dd27f7,"make signoff, stopped in the first ECO round (latest sink 2.780 ns, no pad left above it)",64760,1615 x 2098,52.0,,-0.032 (sign-off func slow before the ECO),,-0.127 (sign-off func fast before the ECO; 30 endpoints),0,0 (router),,021-pad-trim-build.rst
022,a9baf65 on run 018's placement,"tree step, routing and the first ECO round; sign-off slack and insertion only",64760,1615 x 2098,52.0,,+0.215 (sign-off func slow after ECO round 1),,-0.010 (sign-off func fast after ECO round 1; 1 endpoint),0,0 (router),,022-clock-buffers-clear-of-memory-rows.rst
023,fbd15e6,"make signoff, SIGNOFF FAIL on clock pin slew (155.81 ps at typical, 2 pins) and two pending rows to remove",64760,1615 x 2098,52.0,,+0.051 (sign-off func slow),0,+0.108 (sign-off func fast),0,0,1470500,023-first-make-signoff-to-the-end.rst
024,9ea5d7d (to e39b7e0 before the ECO),"make signoff; SIGNOFF PASS, own insertion check failed (2.775 ns)",64760,1615 x 2098,52.0,,+0.354 (sign-off func slow),0,+0.081 (sign-off func fast),0,0,,024-leaf-moves-and-eco-setup-margin.rst
025,fa19a48,"make signoff, stopped after the first ECO round; routed latest sink before the ECO 2.729 ns (weight store data registers)",64760,1615 x 2098,52.0,,,,,,,,025-weight-store-branch.rst
026,82bd48e,"make signoff --record; SIGNOFF FAIL on clock pin slew (297.02 ps at typical, 2 pins); own insertion 2.504 ns, skew 0.472 ns",64656,1615 x 2098,52.0,63.3,+0.325 (sign-off func slow),0,+0.097 (sign-off func fast),0,0,1475793,026-weight-store-branch-full-build.rst
027,82bd48e,"make signoff, second clean clone; figures equal to run 026, SIGNOFF FAIL on the same slew, record check passed against run 024",64656,1615 x 2098,52.0,63.3,+0.325 (sign-off func slow),0,+0.097 (sign-off func fast),0,0,1475793,026-weight-store-branch-full-build.rst
028,e0625ce,"make signoff --record, sign-off ended by the machine running out of memory in DRC; setup -0.037 ns on one path after ECO round 2, clock pin slew met; own insertion 2.532 ns, skew 0.527 ns",64656,1615 x 2098,52.0,,-0.037 (sign-off func slow),-0.037,,0,,,028-setup-miss-after-the-second-eco-round.rst
029,e0625ce,"make signoff, second clean clone; equal to run 028 through ECO round 2, sign-off stopped in DRC",64656,1615 x 2098,52.0,,-0.037 (sign-off func slow),-0.037,,0,,,028-setup-miss-after-the-second-eco-round.rst
030,8206197 (to e0625ce before ECO round 3),"make signoff --record from ECO round 3 on run 029's build; SIGNOFF PASS, every own check passed; insertion 2.532 ns, skew 0.527 ns",64656,1615 x 2098,52.0,63.4,+0.339 (sign-off func slow),0,+0.116 (sign-off func fast),0,0,1476072,030-closure-build.rst
031,8206197,"make signoff --release, clean clone; layouts after ECO rounds 1 and 2 identical to run 028's; stopped in the third round",64656,1615 x 2098,52.0,,,,,,,,030-closure-build.rst
032,7990509,"make signoff, clean clone of the release; SIGNOFF PASS, every own check passed, record 20 of 20; layout and figures equal to run 030",64656,1615 x 2098,52.0,63.4,+0.339 (sign-off func slow),0,+0.116 (sign-off func fast),0,0,1476072,030-closure-build.rst
033,7990509,"make signoff, second clean clone of the release beside run 032; same verdict, layout and figures",64656,1615 x 2098,52.0,63.4,+0.339 (sign-off func slow),0,+0.116 (sign-off func fast),0,0,1476072,030-closure-build.rst
035,fe1d49e (edge pin buffers on 4fc9dee),"make floorplan place check-floorplan cts grt; every west and east pin within 2.8 um of its buffer, floorplan check passed",,1615 x 2098,52.0,58,-0.15 (global route estimate),-0.22,,0,not run,,035-edge-pin-buffers-trial.rst
036,fe1d49e to eco3; 1f0b13c from fill,"make eco from a clean clone, then make signoff --record at 1f0b13c (release 1.1); SIGNOFF OPEN, TM2.c open (tool); insertion 2.747 ns missed, skew 0.474 ns",64656,1615 x 2098,52.0,63.7,+0.236 (sign-off func slow),0,+0.091 (sign-off func fast),0,1 (TM2.c),1488628,036-release-1.1-build.rst
037,71971db,"make eco from a clean clone; make insertion 2.747 ns and skew 0.474 ns, as run 036; clock paths traced on sign-off extraction; drc with density on the first ECO round's filled layout: TM2.c only (tool)",64656,1615 x 2098,52.0,,not run,,not run,,1 (TM2.c),,037-clock-insertion-trace.rst
038,9227e6b; a58161e from the clock tree,"make eco from a clean clone with every clock gate wider than 800 um copied (85 gates, 142 copies): global route stopped with congestion after its timing repair (GRT-0116)",,1615 x 2098,52.0,58,-0.184 (global route repair),,,GRT-0116,not run,,038-clock-gate-copy-trials.rst
040,888dcdf (placement of run 038),"clock tree and global route with the 12 weight rows' gates copied (36 copies): placement estimate of the latest sink 2.553 ns against 2.482 ns without copies; global route stopped with congestion (GRT-0116)",,1615 x 2098,52.0,,-0.129 (global route repair),,,GRT-0116,not run,,038-clock-gate-copy-trials.rst
039,9227e6b; a58161e from the clock tree; e90428f from fill,"make eco, then make signoff --record (release 1.2): edge port reset on clk edges, BRIDGE_STATUS on bits 11:2, capped ECO balance; insertion 2.596 ns, skew 0.585 ns; sign-off without a verdict: stopped with DRC running, then a second run ended after DRC without a report",,1615 x 2098,52.0,,+0.350 (sign-off func slow),,+0.110 (sign-off func fast),0,not ended,,039-release-1.2-build.rst
041,run 039 to eco2; 9c2ec41 from eco3,"third ECO round with the early-sink balance, then make signoff --record (release 1.3); SIGNOFF OPEN, TM2.c open (tool); insertion 2.597 ns, skew 0.459 ns",64797,1615 x 2098,52.0,64.0,+0.326 (sign-off func slow),0,+0.109 (sign-off func fast),0,1 (TM2.c),1496070,041-release-1.3-build.rst
042,cba9b8a (b948953 for the reset assertion check),"make signoff --record from synthesis in a clean clone (release 1.4): core reset asserted on clk edges; SIGNOFF OPEN, TM2.c open (tool); insertion 2.673 ns, skew 0.457 ns; reset assertion check stopped on a tie cell, passed when rerun with b948953",64645,1615 x 2098,52.0,63.7,+0.270 (sign-off func slow),0,+0.097 (sign-off func fast),0,1 (TM2.c),1487971,042-release-1.4-build.rst
