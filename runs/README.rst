==========
Run record
==========

1 Runs
------

Each run below was made on this repository at the commit given, with the
thread count pinned. Figures are from the flow's own reports. Timing is at
the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's
uncertainty unless a row says otherwise.

.. list-table:: Runs of the flow
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Decided
   * - S1
     - b0e34de
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 21,475
     - BE_QUEUE_DEPTH 32 gives 69,127 cells, too far above the planned 50,000
   * - S2
     - b0e34de+
     - synthesis, floorplan, power grid, scan
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 20,410
     - BE_QUEUE_DEPTH 16, 60,356 cells, core 218.754 x 182.250 um
   * - P1
     - b0e34de+
     - global and detailed placement
     - -12.8
     - -0.062
     - n/a
     - n/a
     - n/a
     - 22,187
     - placed timing within 5% of the clk_ddr period; 68,888 instances at 56%
   * - P2
     - 9655688
     - placement (make flow-ci), global-route estimate
     - +52.4
     - 0
     - n/a
     - 0
     - n/a
     - 22,125
     - routability mode off; 68,354 instances at 55.6%; all clocks met at the slow corner
   * - C1
     - b0e34de+
     - clock tree, hold repair, global route; detailed route not finished
     - 0
     - 0
     - 0
     - 0
     - 27,390
     - n/a
     - insertion over the limit on both estimates; 11,586 hold buffers at the input ports
   * - R1
     - 4bb4342
     - GDS, views and the whole sign-off run
     - +15.0
     - 0
     - -59.1
     - 0
     - 0
     - 22,917
     - routed clean with 5,855 hold buffers; sign-off fails hold, slew and clock slew; clock insertion and skew missed
   * - V1
     - 0dc2bd2+
     - views of the R1 database, read back and compared
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - the models had no arcs on the HC, BE and L3 pins; clk_ddr is now propagated through the divider gates for the model
   * - T3
     - e219981 with a trial cts.tcl
     - clock tree on R2's placement, reset synchronizers beside the root cells
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - clk_cpu skew estimate 133 to 99 ps, but clk_ddr against clk_cpu 67 to 98 ps; not taken
   * - R2
     - e219981, route f762cae, eco 474523f
     - GDS, views and the whole sign-off run, one eco round
     - +9.6
     - 0
     - -1.1
     - 0
     - 1
     - 23,372
     - hold -1.1 ps on one chain link and one M2 spacing at an SRAM pin; slew, port buffers, DRC and LVS clean; clock insertion and skew missed
   * - R3
     - R2's route, eco 5fa3891
     - one eco round with clock buffers, delay cells and a marker blockage; checks of the second round
     - n/a
     - n/a
     - -5.0
     - n/a
     - 196
     - n/a
     - worst clock pin slew at TT 112.2 to 56.6 ps on its own extraction; 196 router violations after trunk nets were rerouted; stopped, no sign-off run
   * - R4
     - R2's route, eco b0daf6a
     - first eco round, detailed route stopped in its second attempt
     - n/a
     - n/a
     - -0.7
     - n/a
     - 5,199
     - n/a
     - keeping trunk wires took the rerouted nets only from 2,692 to 2,688; DRT-1231 again; stopped for the held route
   * - R5
     - R2's route, held route (first version)
     - one eco round, checks and repairs of the second
     - n/a
     - n/a
     - -5.4
     - n/a
     - 2
     - n/a
     - 52 nets rerouted, 2 violations on the SRAM edge net; BUFx12 at the clock net's driver left 9 pins at 55.3 to 63.3 ps; stopped
   * - R6
     - R2's route, held route with guides cleared
     - two eco rounds
     - n/a
     - n/a
     - 0.0
     - n/a
     - 0
     - n/a
     - round 1: 33 nets, 1 short; round 2: 12 nets, 0 violations, but 7 nets left unrouted for lack of guides; stopped
   * - R7
     - R2's route, eco b9db39e
     - three eco rounds, GDS, views and the whole sign-off run
     - +9.5
     - 0
     - +5.2
     - 0
     - 10 / 1
     - R2's and 7 cells
     - hold, clock pin slew and R2's M2 spacing met; routing check 9 corner spacing violations and 1 short with the eco's blockage, DRC 1 M3 corner marker; clock insertion and skew missed
   * - R8a
     - R7's eco database, scratch route
     - detailed route with every net routed, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - DRT-1231 on the SI pin of R2 to R4 in the first pass
   * - R8b
     - R7's eco database, scratch route
     - detailed route, nets beyond 100 nm of a rerouted net held as special wiring, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - 608
     - n/a
     - 594 line-end violations against special wiring on clean wires; special wiring is no stand-in for a routed net
   * - R8c
     - R7's eco database, scratch route
     - detailed route with every net in view, 43 nets unrouted, stopped in the second pass
     - n/a
     - n/a
     - n/a
     - n/a
     - 457
     - n/a
     - no DRT-1231 once the pin's net was unrouted; 18 minutes a pass over the block
   * - R8
     - R2's route, eco a143b85
     - three eco rounds, GDS, views and the whole sign-off run
     - +9.5
     - 0
     - +5.1
     - 0
     - 0 / 0
     - R2's and 7 cells
     - routing and DRC clean, hold and clock pin slew met; sign-off failed only on R7's stale drc and routing rows; clock insertion and skew missed
   * - R8 sign-off
     - a432daf (R8's final database)
     - the whole sign-off run again, with the stale rows removed
     - +9.5
     - 0
     - +5.1
     - 0
     - 0 / 0
     - R2's and 7 cells
     - SIGNOFF PASS, 29 checks passed, in 92 minutes on four jobs; the project's clock insertion and skew rows stay open
   * - R9
     - f0c5d66 from R2's global route
     - clock pins and hold at global route, detailed route, one eco round that only checked, GDS, views, the whole sign-off run and the checks
     - +8.5
     - 0
     - +0.2
     - 0
     - 0 / 0
     - R2's, with 7 clock buffers more and 5 hold buffers fewer
     - SIGNOFF PASS, 29 checks passed; the eco stage had nothing to repair; hold margin at FF only 0.2 ps; clock insertion and skew missed, clk_cpu against clk_ddr met
   * - R10
     - d66752d, clean checkout
     - ``make signoff``: every stage, GDS, views, the whole sign-off run and the checks, 265.4 minutes
     - +10.9
     - 0
     - +4.1
     - 0
     - 0 / 0
     - 10,254 cells
     - SIGNOFF FAIL on two pins over the slew limit at SS, a hold cell at an SRAM's origin and a 130 um L3 wire; the release run, not signed off
   * - R11
     - R10's route, eco f7d2dc1
     - two eco rounds, GDS, views, the whole sign-off run and the checks
     - +10.9
     - 0
     - +4.6
     - 0
     - 0 / 0
     - R10's and 1 buffer
     - SIGNOFF PASS, 28 checks passed; delay cells at their pins and one slew buffer; clock insertion and skew missed
   * - R12
     - de54e7a, clean checkout
     - ``make signoff`` stopped in the first eco round, after 201 minutes
     - -32.7
     - -0.114
     - +4.5
     - 0
     - 0
     - n/a
     - setup missed at SS on five pattern-engine registers behind delay cells of the hold repair at global route, which the eco stage did not judge; stopped, since sign-off would fail
   * - R13
     - R12's route, eco 94ed5eb
     - two eco rounds; the second stopped on supply nets in the router's violations
     - +12.4
     - 0
     - 0 failing
     - 0
     - 137
     - n/a
     - 59 cells swapped to SLVT took setup from -32.6 to +12.4 ps with no new wire; the route of the round left 137 M2 spacing violations, 117 against VDD or VSS; no sign-off run
   * - R14
     - e096a72 to the route, 13b92f4 from the eco stage, one clean clone
     - ``make signoff``: every stage, two eco rounds, GDS, views, the checks and the whole sign-off run, run again after the slack record was renewed
     - +40.4
     - 0
     - +5.6
     - 0
     - 0 / 0
     - 10,358 cells
     - SIGNOFF PASS, 28 checks passed (first run: record only failed, on the setup figure that the SLVT swaps at global route had raised); clock insertion and skew missed
   * - R15
     - 8d140b3, clean checkout
     - ``make signoff``: every stage, two eco rounds, GDS, views, the checks and the whole sign-off run, 115.7 minutes as one command
     - +43.3
     - 0
     - +5.5
     - 0
     - 0 / 0
     - 10,319 cells
     - SIGNOFF PASS on the first run, 28 checks passed, and with ``--release``; the release run; clock insertion and skew missed (clk_io's the best of any run)
   * - R16
     - e68f175, clean checkout
     - ``make signoff``: every stage, one eco round with nothing to repair, GDS, views, the checks and the whole sign-off run, 111.1 minutes
     - +46.8
     - 0
     - +5.0
     - 0
     - 0 / 0
     - 10,165 cells
     - SIGNOFF FAIL: a cell and a net of the SRAM clock branch had one name, so every netlist read of the sign-off run stopped; SRAM clock branch and three-way root alignment: clk_cpu insertion met (416.8 ps), clk_ddr skew 84 ps (R15: 128)
   * - R17
     - 119a73d, clean checkout
     - ``make signoff``: every stage, one eco round with nothing to repair, GDS, views, the checks and the whole sign-off run, 107.8 minutes as one command
     - +46.8
     - 0
     - +5.0
     - 0
     - 0 / 0
     - 10,165 cells
     - SIGNOFF PASS on the first run, 28 checks passed; release 1.1's first sign-off run; R16's layout with the names fixed; clk_ddr and clk_io insertion and skew missed, clk_cpu insertion and the clk_ddr to clk_cpu skew met
   * - R18
     - e312fb2, clean checkout
     - ``make signoff``: every stage, an eco repair round (six hold cells to the 6.5 ps target, one slew buffer) and a check round, GDS, views, the checks and the whole sign-off run, 118.8 minutes as one command
     - +53.9
     - 0
     - +6.7
     - 0
     - 0 / 0
     - 10,158 cells
     - SIGNOFF PASS on the first run, 28 checks passed; the release run of release 1.1; clock pin nets, SRAM taps and hold target: clk_ddr skew met (75.8 ps), clk_io 438.2 ps and 93.8 ps of skew, SRAMs 48.9 to 64.4 ps ahead; clk_cpu 447.5 ps behind a detoured branch net
   * - R19
     - a636224, clean checkout; resumed at 8032960 from placement
     - ``make signoff``: stopped at the clock tree stage on RSZ-3006, resumed with the enable buffers of 8032960; detailed route with 0 violations, three eco repair rounds (40, 4 and 4 hold cells, 14 slew buffers) and a check round, GDS, views and checks; the sign-off run on commit ac78758 with ``--record``
     - +63.2
     - 0
     - +6.9
     - 0
     - 0 / 0
     - 75,337 cells
     - not signed off: the bench's BE service case open, coverage and mutants not measured, gatesim failing on that case; clock figures regressed (clk_ddr 523.2 ps, 320.3 ps of skew at SS)
   * - R20
     - 428b678, clean checkout; resumed at add04cc after the floorplan check; eco rounds 5 to 7 of a7a676c
     - ``make signoff``: detailed route with 0 violations, three func eco rounds (17 hold cells, one slew buffer, 225 router violations), a first sign-off run with hold misses in shift, then eco rounds in shift (67 delay cells) and func, GDS, views and checks; the sign-off run with ``--record``
     - +44.8
     - 0
     - +6.6 func; -17.1 shift
     - 0
     - 0 / 0
     - 77,411 cells
     - not signed off: SIGNOFF FAIL, 25 passed, failing shift-mode hold on paths from input ports (86 endpoints at FF) and VDD drop (2.0036%); BE service case passes; clk_ddr skew 120.7 ps at SS (R19 320.3)
   * - R21
     - 20c958e, R20's placement
     - the clock tree stage to the routed database on 8 threads, then ``make signoff``: detailed route with 0 violations, eco rounds 1, 2 and 5 (5 func and 45 shift delay cells), the sign-off run; views and checks stopped
     - +40.6
     - 0
     - +6.9 func; +6.0 shift
     - 0
     - 0 / 0
     - 76,932 cells
     - not signed off: SIGNOFF FAIL, 26 passed, slack failing only on the two void shift hold pending rows, ir open (VDD 2.1023% on R20's grid); shift hold met at every corner
   * - R22
     - 58ac510, clean checkout
     - ``make signoff``: stopped at 18:30 in the shift hold session after global route, whose incremental global route ran 62 minutes
     - 
     - 
     - 
     - 
     - 
     - 65,541 cells synthesized
     - stopped; section 3 of its record
   * - T4
     - 1ee9197, R22's placement
     - tree stage of the clock tree stage, global route without repair
     - -220.1
     - -64.695
     - n/a
     - 0
     - n/a
     - n/a
     - reference: clk_ddr 474.8 ps, skew 133.2 ps at SS on global-route estimates
   * - T5
     - d933337, T4's tree
     - T4's tree with the clock trunk rule, global route without repair
     - -222.2
     - -64.476
     - n/a
     - 0
     - n/a
     - n/a
     - trunk rule taken: clk_ddr 416.1 ps, skew 90.0 ps; clk_cpu 421.2, clk_io 435.8 ps
   * - T6
     - b4ed090, T5's tree
     - T5 routed again with the resistance-aware mode
     - -206.6
     - -52.478
     - n/a
     - 0
     - n/a
     - n/a
     - taken: clk_ddr 396.4 ps, skew 84.5 ps; clk_cpu and clk_io insertion and skew met on estimates
   * - T7
     - 7c8fd99, R22's cts.odb with the trunk rule
     - global_route.tcl with repair
     - -3.5
     - -0.018
     - n/a
     - 0
     - n/a
     - n/a
     - repairs run with the rule; clk_ddr 395.6 ps, skew 84.5 ps; setup and 3 slew pins left to the later stages
   * - R23
     - d9f05e6, clean checkout; resumed at 1f1bdee from the global route and from the routed database
     - ``make signoff``: clock pin step stopped twice, detailed route with 0 violations, eco round 1 killed for memory beside R24, run again (one delay cell, 17 router violations after 64 passes), stopped in round 2; fill and the sign-off run on the routed database
     - +5.0
     - 0
     - +4.2 func; -4.3 shift
     - 0
     - 0 / 0
     - 80,150 cells
     - not signed off: SIGNOFF FAIL, 21 passed; one shift hold miss at FF, gatesim and bench on run alternate, record against R20; IR 1.954% met; clk_io insertion and skew met
   * - R24
     - 708bf6c, R23's placement
     - ``make signoff`` with the clock trunk rule: global route and hold stage, detailed route stopped in its second pass
     - -1.2 (global route)
     - n/a
     - n/a
     - 0
     - 36,064 after the first pass
     - n/a
     - stopped: 23,398 violations 70% into the second pass (R23 3,262 after it), 6,672 Rect Only markers on M4 to M7; rule kept behind CLOCK_TRUNK_RULE=1
   * - R23e
     - 1f1bdee, R23's routed database
     - eco rounds 5 to 8 by hand: round 5 (23 HB1 cells, 75 router violations after 64 passes), round 6 as a second repair round (23 HB1 cells, 0 violations), rounds 7 and 8 met; fill and the sign-off run
     - +5.3
     - 0
     - +6.7 func; +6.1 shift
     - 0
     - 0 / 0
     - 11,181 um2
     - not signed off: SIGNOFF FAIL, 22 passed; gatesim on run alternate, record against R20, ir only on the VDD pending row of that checkout; slack passes
   * - T8
     - main with the trunk rule at five times the minimum width on 45 nets, R23's placement
     - cts.tcl, hold sessions and global_route.tcl
     - n/a
     - n/a
     - n/a
     - global route still removing overflow after 80 minutes, rule dropped on one net (GRT-0273)
     - n/a
     - n/a
     - stopped; tree stage on estimates clk_ddr 438.4 ps, skew 81.2 ps; change not kept
   * - T9
     - as T8, the wide width on M6 and M7 only
     - cts.tcl, hold sessions and global_route.tcl
     - n/a
     - n/a
     - n/a
     - global route still removing overflow after 63 iterations in 60 minutes
     - n/a
     - n/a
     - stopped; change not kept
   * - T10
     - 94716d2, R23's placement rebuilt
     - tree stage, global route without repair
     - -169.2
     - n/a
     - -92.8 (FF, before repair)
     - 0
     - n/a
     - n/a
     - reference: clk_ddr 461.9 / 100.7, clk_cpu 508.0 / 146.2, clk_io 431.3 / 53.2 ps at SS
   * - T11
     - e312fb2's cts.tcl, T10's placement
     - tree stage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - clk_cpu divider gate cloned again (earliest clk_ddr register 206.4 ps); R18's tree cannot be rebuilt here
   * - T12
     - T10 without the split's slew criterion
     - tree stage, global route without repair
     - -171.2
     - n/a
     - -194.7 (FF, before repair)
     - 0
     - n/a
     - n/a
     - worse on every figure (clk_io 578.2 ps); the split is not the cause
   * - T13
     - T10, tree builder's delay buffers removed, subtree delay
     - tree stage, global route without repair
     - -166.0
     - n/a
     - -109.7 (FF, before repair)
     - 0
     - n/a
     - n/a
     - clk_ddr 442.2 / 103.0, clk_cpu 461.2 / 128.5 ps; clk_io worse
   * - T14
     - T13 with branches for outlying leaf buffers
     - tree stage, global route without repair
     - -171.8
     - n/a
     - -129.4 (FF, before repair)
     - 0
     - n/a
     - n/a
     - branches taken from the root cell miss the later subtree delay; not kept
   * - T15
     - T14 with drivers of leaf buffers at the centre of their loads
     - tree stage, global route without repair
     - -189.3
     - n/a
     - -106.1 (FF, before repair)
     - 0
     - n/a
     - n/a
     - skews lower, clk_io later
   * - T16
     - T15 reordered, branches from the head of the subtree
     - tree stage, global route without repair
     - -191.6
     - n/a
     - -90.1 (FF, before repair)
     - 0
     - n/a
     - n/a
     - clk_cpu to clk_ddr 79.7 ps
   * - T17
     - 4a4fb55 without the drivers' move
     - tree stage, global route without repair
     - -170.5
     - n/a
     - -117.1 (FF, before repair)
     - 0
     - n/a
     - n/a
     - clk_cpu to clk_ddr 112.4 ps at the HC hand-off registers; not kept
   * - T18
     - 4a4fb55
     - tree stage, global route without repair
     - -187.6
     - n/a
     - -85.8 (FF, before repair)
     - 0
     - n/a
     - n/a
     - taken: clk_ddr 432.8 / 91.1, clk_cpu 449.0 / 97.9, clk_io 408.4 / 47.3 ps at SS
   * - R25
     - 4a4fb55, T10's placement
     - ``make cts``, ``make grt`` and ``make grt-hold``, then ``route.tcl`` by hand
     - +22.4 (global route, after the SLVT swaps)
     - 0
     - 0 at FF and SS, func and shift (global route)
     - 0
     - 0 router violations after eight passes
     - 85,279 instances
     - clk_ddr 417.1 / 93.2, clk_cpu 423.5 / 110.0, clk_io 386.9 / 53.3 ps, 91.6 and 75.9 ps between the clocks at SS routed and extracted (global route: 432.6 / 90.8, 450.7 / 118.4, 421.7 / 51.7); no eco stage, fill or sign-off

   * - R26
     - e0c1449
     - ``make signoff NUM_CORES=12`` in a clean clone: GDS, views, own checks and the whole sign-off run
     - +5.8
     - 0
     - +7.0 (FF, both modes)
     - 0
     - 0 / 0
     - 11,116 um2
     - not signed off: SIGNOFF FAIL, 23 passed; record failed only on a cell-area pending row with nothing under it; bench, coverage, mutants and gatesim open on run alternate; clk_ddr 417.1 / 93.2, clk_cpu 429.1 / 115.5, clk_io 387.1 / 53.3 ps at SS

Area is the synthesized cell and macro area, or the placed design area from P1 on (R1, R2: the final design area without fill; R10: the sign-off run's cell area). WNS and hold of R1, R2 and R7 to R11 are the sign-off figures from extracted parasitics, setup at SS and hold at FF; R14's from its second sign-off run, R15's from its sign-off run; those of R12 come from the eco stage's extraction of the routed database, and its DRC is the detailed router's. T4 to T6 and T10 to T18 give setup at SS on global-route estimates before any repair (T10 to T18 also hold at FF), T7 after the stage's repair. The DRC of R7 to R11 gives the routing check's violations and the DRC deck's markers. The hold of R3 to R6 is the eco stage's own figure at FF on its extraction of the last round's database (R4: of the routed database before repair), and their DRC the detailed router's violations, as for the trials R8b and R8c (after the first pass). Rows are added as runs finish. A commit marked + is the working tree after that commit with part of the next commit's RTL changes in it: S2 and P1 read the RTL of 06:01, before the last command-side edits of f6d1b9a.

2 Records
---------

The pictures are written by the placement stage and scaled to 600 pixels
wide by the picture script of the project (``klayout -zz -r`` with
``IN``, ``OUT`` and ``WIDTH`` set). ``place_p2.png`` shows the units in colour
and ``place_p2_rudy.png`` the estimated wiring demand of run P2.


* `Synthesis and queue depth <s1_s2_sizing.rst>`_
* `Placement, P1 and P2 <p1_p2_placement.rst>`_
* `Clock tree and global route, trial run C1 <c1_clock_tree_route.rst>`_
* `First full pass to GDS and sign-off, R1 <r1_first_pass.rst>`_
* `Closure pass to GDS and sign-off, R2 <r2_closure.rst>`_
* `Hand-off views read back, V1 <v1_views_readback.rst>`_
* `Workload power and static IR drop of R1 <r1_analyses.rst>`_
* `Eco trial R3 and analyses of R2's final database <r3_closure.rst>`_
* `Eco trials R4 to R6 and run R7: routing only the changed nets <r4_r7_closure.rst>`_
* `Eco trials R8a to R8c and run R8: routing with every net in view <r8_closure.rst>`_
* `Run R9: clock pins and macro edges repaired ahead of the detailed route <r9_closure.rst>`_
* `Runs R10 and R11: release run from a clean checkout, and its repair <r10_r11_release.rst>`_
* `Runs R12 and R13: second release run, and setup at SS <r12_r13_release.rst>`_
* `Run R14: third release run <r14_release.rst>`_
* `Run R15: the release run as one command <r15_release.rst>`_
* `Runs R16 and R17: clock structure and release 1.1 <r16_clock_structure.rst>`_
* `Run R18: clock pin nets, SRAM taps and hold target <r18_release.rst>`_
* `Run R19: HC pattern selection, restart, settings, refresh bound <r19_release.rst>`_
* `Run R20: BE turns and the clock root cells held in the tree stage <r20_release.rst>`_
* `Runs R21 and R22: clock gates timed in the shift mode, and a stopped layout <r21_r22.rst>`_
* `Trials T4 to T7: clock trunk wires on R22's placement <t4_t7_clock_trunk.rst>`_
* `Runs R23 and R24: the RTL of this round and the clock trunk rule <r23_r24.rst>`_
* `Trial B1: BE turns at changes of direction, on the bench <b1_boundary_turns.rst>`_
* `Trials T10 to T18 and run R25: subtree balance in the tree stage <t10_t18_subtree_balance.rst>`_
* `Run R26: the whole flow in one command <r26_release.rst>`_

``route_r1.png``, ``route_r2.png``, ``route_r7.png``, ``route_r8.png``, ``route_r9.png``, ``route_r10.png``, ``route_r14.png``, ``route_r15.png``, ``route_r17.png``, ``route_r18.png``, ``route_r19.png``, ``route_r20.png``, ``route_r21.png``, ``route_r23.png`` and ``route_r26.png`` are the routed databases of R1, R2, R7, R8, R9, R10, R14, R15, R17, R18, R19, R20, R21, R23 and R26 (their final databases) drawn by
``scripts/route_picture.tcl`` (``PICTURE_DB`` and ``PICTURE_PNG`` set) and
scaled to 600 pixels wide. ``signoff.csv`` holds the main figures of R20's final
database as written by ``signoff run --record`` (earlier: R1 and R2, with
the slack figures renewed from R14); later sign-off runs are held to it.
``ir_vdd_r1.png`` and ``ir_vss_r1.png`` are the drop maps of the sign-off
run of R1, ``ir_vdd_r2.png`` and ``ir_vss_r2.png`` those of R2, and
``ir_vdd_r8.png`` and ``ir_vss_r8.png`` those of R8's passing sign-off run,
``ir_vdd_r9.png`` and ``ir_vss_r9.png`` those of R9, ``ir_vdd_r10.png`` and ``ir_vss_r10.png`` those of R10,
drawn by ``scripts/ir_picture.py`` (target ``analysis-ir``).
