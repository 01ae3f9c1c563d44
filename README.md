# Skylark-DMC

Skylark-DMC is a mixed-criticality DDR4-3200 memory controller for one 64-bit
channel, hardened as one flat ASAP7 block (`skylark_dmc`) at 800 MHz. High-
criticality (HC) requests from the processor cluster arrive on a 512-bit port
at 400 MHz and are served by fixed closed-page patterns with a bounded service
time. Best-effort (BE) requests from the I/O hub arrive on a 256-bit port at
200 MHz and are served first-ready, first-come between HC patterns. The block
drives a DFI 1:2 interface to an abutted PHY, holds ten SRAM macros and passes
a 544-bit L3 response bus through two register stages.

The design is **not signed off**. The sign-off status of each target is given
below, and every open item is listed in `signoff/pending`.

![Routed layout of skylark_dmc, run R7: the ten macros in two rows with signal and clock wiring, power grid not shown](runs/route_r7.png)

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that made it (the runs are described in the run
record, section 1). R2 is the closure pass: the flow of commit e219981 from
the floorplan on, routed, repaired on the routed database and put through
the whole sign-off run. R7 is R2's routed database put through the eco
stage of commit b9db39e, GDS, the views and the whole sign-off run again;
figures marked R7 come from its final database. The sinks of each clock
figure are every flip-flop clock pin of the clock, the SRAM clock pins and
clock gates left out.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, clk_ddr | 800 MHz | setup slack +9.5 ps at SS, extracted (R2: +9.6) | R7 |
| Clock, clk_cpu / clk_io | 400 / 200 MHz | met at SS, extracted | R7 |
| Hold, both modes | 0 ps at SS, TT and FF | +5.2 ps at FF, +19.4 ps at SS, +15.4 ps at TT, in func and shift (R2: -1.1 ps at FF) | R7 |
| Placed instances | about 50,000 | 68,185 placed; 78,000 before fill with the clock tree and 8,700 hold cells | R2 |
| BE queue depth | 16 to 48 | 16 | S2 |
| Die area | 40,660 to 42,320 um2 | 41,488.3 um2 (222.696 x 186.300 um) | R2 |
| Utilization, start | 52% | 52.0% at floorplan, 55.6% placed | R2 |
| Aspect ratio | 1.2:1 | 1.200 (core 218.38 x 181.98 um) | R2 |
| Signal layers | M1 to M7 | M2 to M7, M8 and M9 power only | R2 |
| Insertion delay, clk_ddr | at most 350 ps | 441 ps at SS, extracted (R2: 441) | R7 |
| Insertion delay, clk_cpu / clk_io | at most 420 ps | 472 / 453 ps at SS (R2: 468 / 453) | R7 |
| Skew within each clock | at most 80 ps | clk_ddr 115, clk_cpu 131, clk_io 121 ps at SS (R2: 115, 133, 120) | R7 |
| Skew against clk_ddr | at most 80 ps | clk_cpu 81, clk_io 93 ps at SS (R2: 82, 93; 70 and 72 ps at FF) | R7 |
| Slew, capacitance, port buffers | Liberty and SDC limits | met (sign-off check electrical) | R7 |
| SLVT share | at most 28% | 0.03% | R2 |
| Static IR drop | 2% per rail | 13.7 mV (1.96%) VDD, 13.6 mV (1.94%) VSS worst (sign-off check ir; R2's maps in run record R3) | R7 |
| Clock pin slew at TT | at most 60 ps | none over (sign-off check clocks); worst 45.9 ps on the eco stage's own extraction (R2: 1 pin at 112.2 ps) | R7 |
| Power, workload run | reported | 81.5 mW at TT (sign-off check power; R2 81.5) | R7 |
| DRC, LVS, routing | clean | LVS passed; DRC: 1 M3 corner spacing marker; routing: 9 corner spacing violations and 1 short with the eco stage's own blockage (R2: DRC passed, routing 1 M2 spacing at an SRAM pin) | R7 |
| HC bandwidth, `hc_pattern_cycles` | at most 24 | 23 | bench, workload run |
| HC idle latency, `hc_idle_act_cycles` | at most 8 | 6 | bench, idle run |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | sign-off function checks |
| Coverage, lines and branches | 90% | 99.86%, 99.35% | sign-off function checks |
| Sign-off, both modes, both corners | SIGNOFF PASS | SIGNOFF FAIL: 25 passed; drc and routing open, slack and clocks failed only on stale pending rows (see Status) | R7 |

## Status

The design is **not signed off**. Run R2 took the full design from the fixed
floorplan through routing, one repair round on the routed database, GDS, the
hand-off views and the whole sign-off run, and ended SIGNOFF FAIL on three
small items: hold -1.1 ps at FF on one chain link, one register clock pin at
112.2 ps of slew at TT, and one M2 spacing violation beside an SRAM.

Run R7 took R2's routed database through the eco stage of commit b9db39e
(run record R4 to R7). Each round of that stage now reroutes only the nets
it changed (33 and 12 nets in R7's two rounds, against 2,692 in trial R3)
and holds every other net as special wiring while the detailed router
runs. Its third round found hold met, the worst register clock pin at
45.9 ps and no router violation. The whole sign-off run on R7's final
database ended:

    SIGNOFF FAIL skylark_dmc (not signed off): 25 passed; failed: drc, slack, clocks; open: routing

- slack and clocks failed only because their pending rows from R2 were
  still listed, and nothing failed under them. Hold is met with +5.2 ps
  at FF, setup with +9.5 ps at SS, and the clock slew limit at every
  register clock pin. Both rows are removed.
- drc: one M3 corner-to-corner spacing marker (under 20 nm) at
  31.27, 26.86 um, where a clock net of the eco stage's second round lands
  on M3 beside a via of a held net.
- routing: nine corner spacing violations between nets that the eco stage
  rerouted and held neighbours, the marker above among them, which its
  router did not report, and one short between a held net and the eco
  stage's own M3 blockage strip, which stays in the database. R2's M2
  spacing violation at the SRAM is gone.

Both are listed in `signoff/pending`. The next step is to have each eco
round read the routing check's kind of violations from the restored
database and to remove its blockage strips after the route; neither is done
yet. Clock insertion delay and skew miss their limits, as the table gives,
after three tree designs (run record R2, section 2).

## Release 1.0

Release 1.0 is **not signed off**. Its candidate is run R7: R2's routed
database (flow of commit e219981, route f762cae) through the eco stage of
commit b9db39e. `make signoff` has not been run as one command from a clean
checkout (the flow takes about four hours, with the eco stage and the
sign-off run after it), and `signoff run --release` was not run, since items
are open. Open, with the best figure and its cause:

| Item | Best figure | Cause |
|---|---|---|
| DRC | 1 M3 corner spacing marker (R7); R2 passed | a clock net of the eco stage's second round lands on M3 14 nm corner to corner from a held net's via |
| Routing | 9 corner spacing violations and 1 short with the eco stage's own blockage (R7); R2: one M2 spacing | the eco stage's router did not report corner spacing against held nets; its blockage strips stay in the database |
| Clock insertion delay | 441 / 468 / 453 ps at SS (R2; R7 441 / 472 / 453), limits 350 / 420 / 420 | 121 ps before the first tree buffer and an H-tree of three to five levels |
| Clock skew | 115 / 131 / 121 ps within, 81 / 93 ps against clk_ddr at SS (R7; R2 115 / 133 / 120 and 82 / 93) | gated subtrees and far clusters the tree builder does not balance |

RTL is frozen at commit 5dee097, the last change to `rtl/`. From there on an
RTL change needs a reason from a report, a review or a failing test,
written in its commit.

## Using the repository

The project needs these tools on the path: `signoff` (the sign-off command,
version 1.6d), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout, and Debian's `rumur`
for `make model`.

The test command, which CI runs, is:

    make -j2 test NUM_CORES=8 FUNCTION_CORES=6

It runs the sign-off checks lock, design, bench, mutants and coverage on six
threads, and beside them, on eight, the flow through a placement without
timing or repair (`build/flow/place_quick.odb`), the floorplan and scan check
on it and `signoff run --early` on it. The full placement, with timing and
repair, is the `place` stage of the flow. On a clean clone of commit 5c68c97
the former test command, which ran both in turn and the full placement,
passed in 33 minutes on eight threads.

Other targets:

| Target | Result |
|---|---|
| `make synth floorplan pdn scan place` | flow stages, each database in `build/flow/` |
| `make cts grt grt-hold route` | clock tree with setup and hold repair, global route with electrical and setup repair, hold repair on global-route parasitics one corner and mode at a time, detailed route |
| `make eco finish` | rounds on the routed database: hold at FF and clock pin slew at TT on its extracted parasitics and the detailed router's violations, each repaired where it fails; then fill, GDS and the final database |
| `make views` | hand-off views in `build/views/`: GDS, LEF, two netlists, SPEF at SS and FF, Liberty of both modes at SS and FF, SDC of both modes, each read back by the tool that uses it |
| `make signoff` | everything from a clean checkout to GDS and the views, the whole sign-off run and the project's own checks |
| `make checks`, `make checks-faults` | the project's own checks, and each of them run on a planted fault |
| `make model` | the Murphi protocol models (outside CI) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of every unit, one module per file |
| `sim/` | behavioural models of the two SRAM macros |
| `tb/` | the self-checking testbench and its DDR4 device model |
| `model/` | the reference model and the Murphi protocol models |
| `constraints/` | SDC of the modes func and shift |
| `flow/` | ORFS synthesis settings and the flow's own Tcl stages |
| `scripts/` | the project's own checks |
| `tests/` | planted faults for those checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface specification, integration notes, design review |
| `runs/` | run table, run records and layout pictures |
