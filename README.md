# Skylark-DMC

Skylark-DMC is a mixed-criticality DDR4-3200 memory controller for one 64-bit
channel, hardened as one flat ASAP7 block (`skylark_dmc`) at 800 MHz. High-
criticality (HC) requests from the processor cluster arrive on a 512-bit port
at 400 MHz and are served by fixed closed-page patterns with a bounded service
time. Best-effort (BE) requests from the I/O hub arrive on a 256-bit port at
200 MHz and are served first-ready, first-come between HC patterns. The block
drives a DFI 1:2 interface to an abutted PHY, holds ten SRAM macros and passes
a 544-bit L3 response bus through two register stages.

The whole sign-off run passes on the final databases of runs R8 and R9
(SIGNOFF PASS, both modes at SS and FF). The project's own clock insertion
and skew targets are missed and listed in `signoff/pending`, and release
1.0 is not signed off (see Release 1.0).

![Routed layout of skylark_dmc, run R9: the ten macros in two rows with signal and clock wiring, power grid not shown](runs/route_r9.png)

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that made it (the runs are described in the run
record, section 1). R2 is the closure pass: the flow of commit e219981 from
the floorplan on, routed, repaired on the routed database and put through
the whole sign-off run. R8 is R2's routed database put through the eco
stage of commit a143b85, GDS, the views and the whole sign-off run again.
R9 is R2's global route put through the flow of commit f0c5d66 from there
on, the flow of the current commit: clock pins and hold at global route,
detailed route, an eco stage that found nothing to repair, GDS, the views,
the whole sign-off run and the project's checks. Figures marked R8 or R9
come from that run's final database. The sinks of each clock
figure are every flip-flop clock pin of the clock, the SRAM clock pins and
clock gates left out.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, clk_ddr | 800 MHz | setup slack +8.5 ps at SS, extracted (R8: +9.5) | R9 |
| Clock, clk_cpu / clk_io | 400 / 200 MHz | met at SS, extracted | R9 |
| Hold, both modes | 0 ps at SS, TT and FF | +0.2 ps at FF, +20.2 ps at SS, +13.4 ps at TT, in func and shift, worst on one scan link between two clk_ddr subtrees (R8: +5.1 ps at FF; R2: -1.1 ps) | R9 |
| Placed instances | about 50,000 | 68,185 placed; 78,000 before fill with the clock tree and 8,700 hold cells | R2 |
| BE queue depth | 16 to 48 | 16 | S2 |
| Die area | 40,660 to 42,320 um2 | 41,488.3 um2 (222.696 x 186.300 um) | R2 |
| Utilization, start | 52% | 52.0% at floorplan, 55.6% placed | R2 |
| Aspect ratio | 1.2:1 | 1.200 (core 218.38 x 181.98 um) | R2 |
| Signal layers | M1 to M7 | M2 to M7, M8 and M9 power only | R2 |
| Insertion delay, clk_ddr | at most 350 ps | 447 ps at SS, extracted (best 441 in R2, R7 and R8) | R9 |
| Insertion delay, clk_cpu / clk_io | at most 420 ps | 485 / 462 ps at SS, clk_cpu at its reset synchronizer, the rest at most 445 ps (best 468 / 453 in R8) | R9 |
| Skew within each clock | at most 80 ps | clk_ddr 115, clk_cpu 140, clk_io 123 ps at SS; 90, 112, 94 ps at FF (R8: 116, 128, 120 at SS; 90, 100, 91 at FF) | R9 |
| Skew against clk_ddr | at most 80 ps | clk_cpu 79.5 ps (met), clk_io 92.7 ps at SS; 69 and 72 ps at FF (R8: 82 and 93 at SS) | R9 |
| Slew, capacitance, port buffers | Liberty and SDC limits | met (sign-off check electrical) | R8, R9 |
| SLVT share | at most 28% | 0.03% | R9 |
| Static IR drop | 2% per rail | 13.7 mV (1.96%) VDD, 13.6 mV (1.95%) VSS worst, at the HC mask register file (sign-off check ir; maps in run record R9) | R9 |
| Clock pin slew at TT | at most 60 ps | none over (sign-off check clocks); worst 46.7 ps on the eco stage's own extraction (R2: 1 pin at 112.2 ps) | R9 |
| Power, workload run | reported | 81.5 mW at TT (sign-off check power); 49.5 mW at SS and 53.4 mW at TT by clock domain in the project's analysis | R9 |
| DRC, LVS, routing | clean | DRC (the deck on 88 of the die's 437 windows), LVS and the routing check passed | R8, R9 |
| HC bandwidth, `hc_pattern_cycles` | at most 24 | 23 | bench, workload run |
| HC idle latency, `hc_idle_act_cycles` | at most 8 | 6 | bench, idle run |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20; of the four survivors one is shown equivalent (`make check-mutant-equivalence`) and three are listed with an argument in `tb/runs.txt` | sign-off function checks |
| Coverage, lines and branches | 90% | 99.86%, 99.35% | sign-off function checks |
| Sign-off, both modes, both corners | SIGNOFF PASS | SIGNOFF PASS: 29 passed | R8 (second run), R9 |

## Status

Runs R8 and R9 pass the whole sign-off run. Both ended:

    SIGNOFF PASS skylark_dmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

R9 is the flow of the current commit from R2's global route on (run
record R9). Register clock pins over 50 ps at TT get their clock buffers
on global-route parasitics, before the hold repair, and the detailed
route keeps one track clear along each macro's pin side. The detailed
route ended with no violation, and the eco stage's first round found hold,
clock slew and the router's rules met and passed the database on, in 3.5
minutes. The whole sign-off run, beside the views and the project's
checks, took 67 minutes. Setup is met with +8.5 ps at SS. Hold is met with
only +0.2 ps at FF, on the scan link from `u_dfi_datapath` to a bank timer
of `u_cmd_issue` that missed by 0.7 ps in R2. The eco stage judges hold
met at zero slack and left it so.

R8 is R2's routed database through the eco stage of commit a143b85, whose
three rounds made the same repairs on the routed database in 145 minutes
(run record R8). It holds +5.1 ps of hold at FF and the best clock
insertion figures. Its second sign-off run passed with the repository at
commit a432daf.

Clock insertion delay and skew miss their limits, as the table gives,
after three tree designs (run record R2, section 2). They are the project's
own checks (`make checks`), listed in `signoff/pending`. Every other
project check passed on R9: floorplan and scan, SLVT share, scan shift
through the 16 chains, four-state simulation and the mutant equivalence.

## Release 1.0

Release 1.0 is **not signed off**. `make signoff` has not been run as one
command from a clean checkout, and `signoff run --release` was not run,
since items are open. By the stage times of a clean clone and of R9 the release run
takes about 4.3 hours on twelve threads (1 hour to global route, 2 hours
to the end of the detailed route, 1.3 hours for the eco check, GDS, the
sign-off run, the views and the checks), where the eco stage only checks.
A clean checkout does not give R2's global route again (two flip-flops of
the placement turn the other way, run record R9, section 7), so the
release run will route another database than R9's.
Open, with the best figure and its cause:

| Item | Best figure | Cause |
|---|---|---|
| Clock insertion delay | 441 / 468 / 453 ps at SS (R8), limits 350 / 420 / 420; R9 447 / 485 / 462 | 121 ps before the first tree buffer and an H-tree of three to five levels; in R9 the clk_cpu reset synchronizer 40 ps behind the other clk_cpu flip-flops |
| Clock skew | 115 / 128 / 120 ps within (R9, R8, R8), 79.5 / 92.7 ps against clk_ddr at SS (R9) | gated subtrees and far clusters the tree builder does not balance |
| Hold margin at FF | +5.1 ps (R8); +0.2 ps in R9, the current flow | a scan link of 5 um from a flip-flop on the gated DFI capture clock to one on the main clk_ddr tree, 56.6 ps later at FF, where extraction left the hold repair's 15 ps margin at global route used up |
| Release run | not run | `make signoff` from a clean checkout of the release commit |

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
passed in 33 minutes on eight threads. A clean clone of commit e6c20d0 passed `.ci/run`, with an empty
HOME, in 19.0 minutes (6709288: 17.2 minutes).

Other targets:

| Target | Result |
|---|---|
| `make synth floorplan pdn scan place` | flow stages, each database in `build/flow/` |
| `make cts grt grt-hold route` | clock tree with setup and hold repair, global route with electrical and setup repair, a clock buffer for each group of register clock pins over 50 ps at TT on global-route parasitics, hold repair on global-route parasitics one corner and mode at a time, detailed route with blockage strips along the macros' pin sides |
| `make eco finish` | rounds on the routed database: hold at FF and clock pin slew at TT on its extracted parasitics and the detailed router's violations, each repaired where it fails; then fill, GDS and the final database |
| `make views` | hand-off views in `build/views/`: GDS, LEF, two netlists, SPEF at SS and FF, Liberty of both modes at SS and FF, SDC of both modes, each read back by the tool that uses it |
| `make signoff` | everything from a clean checkout to GDS, then the whole sign-off run on `NUM_CORES` less four jobs beside the views and the project's own checks on four threads |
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
