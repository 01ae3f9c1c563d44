# Skylark-DMC

Skylark-DMC is a mixed-criticality DDR4-3200 memory controller for one 64-bit
channel, hardened as one flat ASAP7 block (`skylark_dmc`) at 800 MHz. High-
criticality (HC) requests from the processor cluster arrive on a 512-bit port
at 400 MHz and are served by fixed closed-page patterns with a bounded service
time. Best-effort (BE) requests from the I/O hub arrive on a 256-bit port at
200 MHz and are served first-ready, first-come between HC patterns. The block
drives a DFI 1:2 interface to an abutted PHY, holds ten SRAM macros and passes
a 544-bit L3 response bus through two register stages.

Release 1.0 is **not signed off**. Run R14, in one clean clone, passes
the whole sign-off run with the current flow (SIGNOFF PASS, both modes at
SS, TT and FF; setup +40.4 ps at SS, hold +5.6 ps at FF), but it ran as
`make signoff` of commit e096a72 up to the routed database and of commit
13b92f4 from the eco stage on, so it is not the single command from a
clean checkout that the release asks for (run record R14). The project's
own clock insertion and skew targets are missed and listed in
`signoff/pending`. The earlier release runs R10 (d66752d) and R12
(de54e7a) failed; R11 passed on R10's routed database with an eco stage
that R12 later showed to miss setup at SS (see Release 1.0).

![Routed layout of skylark_dmc, run R14: the ten macros in two rows with signal and clock wiring, power grid not shown](runs/route_r14.png)

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that made it (the runs are described in the run
record, section 1). R14 is the current flow in one clean clone: the stages
to the routed database of commit e096a72, then the eco stage, GDS, the
views, the project's checks and the whole sign-off run of commit 13b92f4,
whose changes lie in the eco stage alone. R10 is the earlier release run,
the whole flow of commit d66752d from a clean checkout as one command, and
R11 its routed database through the eco stage of f7d2dc1. Figures marked
R10, R11 or R14 come from that run's final database, R14's from its second
sign-off run.
The sinks of each clock figure are every flip-flop clock pin of the clock,
the SRAM clock pins and clock gates left out.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, clk_ddr | 800 MHz | setup slack +40.4 ps at SS, extracted (R11: +10.9) | R14 |
| Clock, clk_cpu / clk_io | 400 / 200 MHz | met at SS, extracted | R14 |
| Hold, both modes | 0 ps at SS, TT and FF | +5.6 ps at FF, +20.5 ps at SS, +13.4 ps at TT, in func and shift (R11: +4.6 at FF) | R14 |
| Placed instances | about 50,000 | 72,903 placed cells at sign-off (R10: 68,185); 78,489 instances before the detailed route, with the clock tree and the hold cells | R14 |
| BE queue depth | 16 to 48 | 16 | S2 |
| Die area | 40,660 to 42,320 um2 | 41,488.3 um2 (222.696 x 186.300 um) | R10 |
| Utilization, start | 52% | 52.0% at floorplan, 55.6% placed | R10 |
| Aspect ratio | 1.2:1 | 1.200 (core 218.38 x 181.98 um) | R10 |
| Signal layers | M1 to M7 | M2 to M7, M8 and M9 power only | R10 |
| Insertion delay, clk_ddr | at most 350 ps | 440 ps at SS, extracted, the best of any run (R14: 468) | R10 |
| Insertion delay, clk_cpu / clk_io | at most 420 ps | 463 / 502 ps at SS, clk_cpu at its reset synchronizer (the rest at most 426 ps), clk_io at the BE fill registers behind a long leaf wire (best 453 in R8) | R10 |
| Skew within each clock | at most 80 ps | clk_ddr 119, clk_cpu 132, clk_io 172 ps at SS; 93, 104, 139 ps at FF (best 115, 128, 120 at SS in R9, R8, R8; R14: 141, 160, 120 at SS) | R10 |
| Skew against clk_ddr | at most 80 ps | clk_cpu 81.8 ps, clk_io 96.7 ps at SS; 71 and 75 ps at FF (R9: 79.5 and 92.7 at SS; R14: 119 and 118 at SS) | R10 |
| Slew, capacitance, port buffers | Liberty and SDC limits | met, worst slew 300.5 ps at SS (sign-off check electrical); R10 failed with two pins at 332.4 and 320.6 ps | R14 |
| SLVT share | at most 28% | 0.38% (251 cells swapped for setup at SS at global route) | R14 |
| Static IR drop | 2% per rail | 13.7 mV (1.96%) VDD, 13.6 mV (1.95%) VSS worst, at the HC mask register file (sign-off check ir; maps in run record R10) | R10, R14 |
| Clock pin slew at TT | at most 60 ps | none over (sign-off check clocks); worst 49.8 ps (R10: 45.7) | R14 |
| Power, workload run | reported | 81.6 mW at TT (sign-off check power); 49.4 mW at SS and 53.3 mW at TT by clock domain in the project's analysis of R10 | R14, R10 |
| DRC, LVS, routing | clean | DRC (the deck on 88 of the die's 437 windows), LVS and the routing check passed | R14 |
| HC bandwidth, `hc_pattern_cycles` | at most 24 | 23 | bench, workload run |
| HC idle latency, `hc_idle_act_cycles` | at most 8 | 6 | bench, idle run |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 in R14 (R11: 18 of 20; R10: 19 of 20, with the bank 6 activate-timer mutant set aside by the command); of the four survivors one is shown equivalent (`make check-mutant-equivalence`) and three are listed with an argument in `tb/runs.txt` | sign-off function checks, R14 |
| Coverage, lines and branches | 90% | 99.86%, 99.35% | sign-off function checks |
| Sign-off, both modes, both corners | SIGNOFF PASS | SIGNOFF PASS: 28 passed, lock not applicable outside the main checkout (R14, second run, after the slack record was renewed; R11 too); R10 SIGNOFF FAIL on electrical | R14, R11 |

## Status

Run R14 passes the whole sign-off run (second run, 26.5 minutes on twelve
jobs):

    SIGNOFF PASS skylark_dmc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its first sign-off run failed only the record check: the setup figure at
SS had moved from R2's recorded +9.6 ps to +40.4 ps, beyond 2% of the
period. The slack figures of `runs/signoff.csv` were renewed from R14 with
`signoff run --only slack --record`, as the command asks after a change
that moves them, and the whole run was made again (run record R14,
section 4). R14's flow differs from R12's in three places, each after a
stopped attempt: the func session at SS of the hold stage at global route
swaps LVT cells on paths under 20 ps of setup to their SLVT twins (R12's
setup miss, -27.5 ps on estimates, became +50.2); register clock pins over
the slew target get one buffer per group of pins within 20 um, not per
net; and the eco stage's detailed route holds the unchanged clock nets to
the technology's spacing instead of the tree builder's double-spacing
rule, under which the router had left 137 markers at their pins through
64 passes in R13 and R14. The eco stage then met every target in two
rounds. The lock check is not applicable in a checkout outside the
project's working folder and passes in the main checkout (`signoff lock`).

Clock insertion delay and skew miss their limits, as the table gives,
after three tree designs (run record R2, section 2). They are the project's
own checks (`make checks`), listed in `signoff/pending`. Every other
project check passed on R10, R11 and R14: floorplan and scan, SLVT share, scan
shift through the 16 chains, four-state simulation and the mutant
equivalence.

## Release 1.0

Release 1.0 is **not signed off**. The release run R10 was made as one
command, `make signoff NUM_CORES=12`, in a clean clone of commit d66752d.
It took 265.4 minutes on twelve threads and ended:

    SIGNOFF FAIL skylark_dmc (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its eco stage had placed a hold delay cell at the origin of an SRAM, far
from the data pin that it drove (332.4 ps of slew at SS against 320), and
one L3 pass-through wire of 130 um read 320.6 ps. The lock check is not
applicable outside the project's working folder and passes in the main
checkout. Of the project's checks, all passed except the clock figures.
Commit f7d2dc1 repairs slew at SS in the eco stage and places delay cells
at their pin. Run R11 shows the fix on R10's routed database. The second
release run R12 (de54e7a, clean, 201 minutes until stopped) routed with
setup missed at SS by 32.6 ps. Run R14 passes the sign-off run with the
current flow (Status) but ran across two commits in one clone.
`signoff run --release` on R14's final database, in the same clone, passed
(28 passed; lock not applicable outside the main checkout). Open, with the best figure and its cause:

| Item | Best figure | Cause |
|---|---|---|
| Release run | R14: SIGNOFF PASS with the current flow, but not as one command of one commit (e096a72 to the route, 13b92f4 from the eco stage) | each of the two release runs before it stopped on a miss of the flow (R10 slew, R12 setup at SS), fixed afterwards; a whole run of the current commit takes about 2.5 hours and was not made again |
| Clock insertion delay | 440 ps on clk_ddr (R10), 463 on clk_cpu (R10) and 453 on clk_io (R8) at SS, limits 350 / 420 / 420; R10 clk_io 502 | 121 ps before the first tree buffer and an H-tree of three to five levels; long wires ahead of single leaf buffers (clk_cpu reset synchronizer, BE fill registers in R10) |
| Clock skew | 115 / 128 / 120 ps within clk_ddr, clk_cpu, clk_io (R9, R8, R8), 79.5 / 92.7 ps against clk_ddr at SS (R9) | gated subtrees and far clusters the tree builder does not balance |
| Hold margin at FF | +5.6 ps (R14); +5.1 ps (R8), +4.6 ps (R11) | the eco stage repairs to 5 ps only where an endpoint misses, and judges hold met at zero slack |
| Output port slew | `scan_out[10]` 428.6 ps and `be_rsp_error` 328.9 ps at SS with the SDC's 2.3 fF load (R10) | no Liberty limit applies to a port, so neither sign-off nor the eco stage judges it |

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
HOME, in 19.0 minutes (6709288: 17.2 minutes); a clean clone of c4a979b
passed it in 7.2 minutes on this machine.

Other targets:

| Target | Result |
|---|---|
| `make synth floorplan pdn scan place` | flow stages, each database in `build/flow/` |
| `make cts grt grt-hold route` | clock tree with setup and hold repair, global route with electrical and setup repair, a clock buffer for each group of register clock pins over 50 ps at TT within 20 um of each other on global-route parasitics, hold repair on global-route parasitics one corner and mode at a time, with the LVT cells of paths under 20 ps of setup at SS swapped to their SLVT twins after the func session at SS, detailed route with blockage strips along the macros' pin sides |
| `make eco finish` | rounds on the routed database: hold at FF, clock pin slew at TT, signal slew and setup at SS on its extracted parasitics and the detailed router's violations, each repaired where it fails (setup by swapping the LVT cells of the worst paths to their SLVT twins, which needs no new wire; the nets that keep their wires are routed without the clock tree's non-default rule); then fill, GDS and the final database |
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
