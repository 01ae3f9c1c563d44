# Skylark-DMC

Skylark-DMC is a mixed-criticality DDR4-3200 memory controller for one 64-bit
channel, hardened as one flat ASAP7 block (`skylark_dmc`) at 800 MHz. High-
criticality (HC) requests from the processor cluster arrive on a 512-bit port
at 400 MHz and are served by fixed closed-page patterns with a bounded service
time. Best-effort (BE) requests from the I/O hub arrive on a 256-bit port at
200 MHz and are served first-ready, first-come between HC patterns. The block
drives a DFI 1:2 interface to an abutted PHY, holds ten SRAM macros and passes
a 544-bit L3 response bus through two register stages.

Release 1.3 is laid out by run R20: `make signoff NUM_CORES=12` in a clean
clone of commit add04cc (run record R20). It mends the last open RTL defect
of release 1.1, BE service under a full-rate HC backlog, with BE turns
(specification, section 4.3), and its clock tree stage no longer lets the
tree builder clone the clk_cpu divider gate. It is not signed off: the sign-off run on R20's final database gave SIGNOFF FAIL with 25 checks passed, failing slack on hold in the shift mode (86 input-port endpoints at FF, -17.1 ps) and IR drop on VDD (2.0036% against 2%); both are listed in `signoff/pending` (section Status). Release 1.2 (run
R19 of a636224) was not signed off; release 1.1 (run R18 of e312fb2) and
release 1.0 (run R15 of 8d140b3) were signed off with SIGNOFF PASS. The
project's own clock insertion and skew targets are missed and listed in
`signoff/pending`, so `make signoff` and `make checks` end with an error on
the clock figure check.

![Routed layout of skylark_dmc, run R20: the ten macros in two rows with signal and clock wiring, power grid not shown](runs/route_r20.png)

![Clock nets of skylark_dmc, run R20](runs/clock_r20.png)

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that made it (the runs are described in the run
record, section 1). R20 is the layout run of release 1.3 (section Status),
R19 that of release 1.2. R18 is the release run of release 1.1, R15 that of
release 1.0. Figures marked with a run come from that run's final database
and its sign-off run. The sinks of each clock figure are every flip-flop
clock pin of the clock, the SRAM clock pins and clock gates left out.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, clk_ddr | 800 MHz | setup slack +44.8 ps at SS, extracted (R19: +63.2) | R20 |
| Clock, clk_cpu / clk_io | 400 / 200 MHz | met at SS, extracted | R20 |
| Hold, both modes | 0 ps at SS, TT and FF | func: +6.6 ps at FF, +14.6 ps at TT and +19.6 ps at SS; shift: -17.1 ps at FF (86 endpoints) and -9.8 ps at TT (1 endpoint), all on paths from input ports, met at SS (pending rows) | R20 |
| Placed instances | about 50,000 | 59,667 cells by the sign-off size check, buffers and ties aside (77,411 cells other than fill, tap and decap in the final database) | R20 |
| BE queue depth | 16 to 48 | 16 | S2 |
| Die area | 40,660 to 42,320 um2 | 42,103.0 um2 (224.370 x 187.650 um) | R20 |
| Utilization, start | 52% | 52.7% at floorplan on the outline of release 1.2, 55.0% placed | R20 |
| Aspect ratio | 1.2:1 | 1.200 (core 220.05 x 183.33 um) | R20 |
| Signal layers | M1 to M7 | M2 to M7, M8 and M9 power only | R20 |
| Insertion delay, clk_ddr | at most 350 ps | 475.7 ps at SS and 314.1 at FF, extracted (R19: 523.2; R18: 415.3, the best of any run) | R20 |
| Insertion delay, clk_cpu / clk_io | at most 420 ps | clk_cpu 503.6 ps and clk_io 449.8 ps at SS (best: 416.8 in R17, 428 in R15) | R20 |
| Skew within each clock | at most 80 ps | 120.7, 150.0 and 120.3 ps within clk_ddr, clk_cpu and clk_io at SS; 96.5, 118.8 and 95.0 ps at FF (R19: 320.3, 115.9, 107.8 at SS) | R20 |
| Skew against clk_ddr | at most 80 ps | clk_cpu 70.8 ps and clk_io 87.5 ps at SS, 58.3 and 69.1 ps at FF (R19: 174.6 and 111.1 at SS) | R20 |
| Slew, capacitance, port buffers | Liberty and SDC limits | met, worst slew 309.1 ps at SS (sign-off check electrical) | R20 |
| Output port transition | at most 200 ps at SS with 2.3 fF | worst 31.5 ps at `be_rsp_error` over 1,676 ports (`make check-port-slew`) | R20 |
| SLVT share | at most 28% | 0.57% (`make check-vt-share`) | R20 |
| Static IR drop | 2% per rail | VDD 14.0 mV (2.0036%), missed by 0.0036 points at a clk_ddr tree buffer; VSS 13.8 mV (1.97%) (sign-off check ir, pending row) | R20 |
| Power, workload run | reported | 83.1 mW at TT (sign-off check power; R19: 82.2) | R20 |
| DRC, LVS, routing | clean | DRC (the deck on 88 of the die's 437 windows), LVS and the routing check passed | R20 |
| HC bandwidth, `hc_pattern_cycles` | at most 24 | 24, over ten phases including four of sequential lines with each direction drawn at random (largest 16-burst distance 94 cycles in run `test=alternate`, its BE service case) | bench of release 1.3, workload run |
| HC idle latency, `hc_idle_act_cycles` | at most 8 | 6 | bench, idle run |
| BE service under a full-rate HC backlog | a BE column command in every 400 cycles (bench) | 71 BE column commands in 12,500 cycles, largest gap 592 cycles across a refresh, none of the 400-cycle windows without one | bench of release 1.3, run `test=alternate` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30 and 17 of 20 (93.3% and 85%) | R20 sign-off run |
| Coverage, lines and branches | 90% | 99.87% and 99.39% | R20 sign-off run |
| Sign-off, both modes, both corners | SIGNOFF PASS | not signed off (R20): SIGNOFF FAIL, 25 passed; failed slack (shift hold from input ports at TT and FF) and ir (VDD 2.0036%); bench, coverage, mutants, gatesim, timing in func, DRC, LVS and routing pass | R20 |

## Status

Release 1.3 mends the last RTL defect of release 1.1 that release 1.2 left
open (run record R20, section 1). With HC keeping 32 sequential reads
outstanding at the full credit rate, BE got no column command in 12,500
cycles, because every bank was within tRC of its last HC ACT or held by the
guard window apart from about one cycle in 80. BE now gets a turn once its
requests have waited 128 cycles: one BE ACT between two full read patterns
while HC waits for credit, taken in a bank just out of tRC, with the next
pattern holding its start while that ACT is presented (specification,
section 4.3). The BE service case gets 71 column commands with no 400-cycle
window empty, and the HC figures stay within their limits (94 cycles over 16
bursts in that case, `hc_pattern_cycles` 24). Releases 1.2 and 1.3 together
mend all six defects of release 1.1, each with a bench case that failed on
release 1.1 (run records R19 and R20, section 1).

The clock tree stage now holds the root cells fixed while the tree builder
runs. In R19 the builder had cloned the clk_cpu divider gate beside the
clk_cpu reset synchronizer on the south edge, and that clone, which drives
no generated clock, put two flip-flops 200 ps ahead of the clk_ddr tree. The
clk_ddr skew at SS fell from 320.3 to 120.7 ps; the clock figures still miss
their limits (`signoff/pending`). The eco stage gained rounds in the shift
mode (run record R20, section 2).

R20 laid the new RTL out with `make signoff` in a clean clone (resumed once
after the floorplan check, run record R20, section 2). Its first sign-off
run found hold misses in the shift mode on paths from input ports, which the
eco rounds had not timed. Rounds in the shift mode were added to the eco
stage and run on the routed database (67 delay cells), but the second
sign-off run still finds 86 such endpoints at FF: the flow's sessions with
the shift constraints report no path from those ports, and the cause of
that was not traced in this release. VDD drop misses its limit by 0.0036
points.

Open, with the best figure and its cause:

| Item | Best figure | Cause |
|---|---|---|
| Clock insertion delay | 475.7 ps on clk_ddr, 503.7 on clk_cpu, 449.8 on clk_io at SS (R20), limits 350 and 420; best 415.3 on clk_ddr (R18), 416.8 on clk_cpu (R17), 428 on clk_io (R15) | the three trees are aligned to the latest mean (clk_cpu); the latest clk_cpu flip-flops lie behind leaf-net split buffers whose nets reach 100 um |
| Clock skew | 120.7, 150.0 and 120.3 ps within clk_ddr, clk_cpu and clk_io at SS, 87.5 ps from clk_ddr to clk_io (R20); best 75.8 within clk_ddr (R18), 80.2 within clk_cpu (R17), 88.2 to clk_io (R18) | as above, and gated subtrees and far clusters that the tree builder balances by delay buffers (run record R16 and R17, section 2) |
| SRAM clock offset | 63.0 to 87.3 ps ahead at SS (R20) against 50 to 70; best 48.9 to 64.4 (R18) | the per-SRAM delay cells are set on placement estimates |
| Shift-mode hold from input ports | -17.1 ps at FF, 86 endpoints, -9.8 ps at TT (R20); met at SS | the sign-off run times the ports against a reference register at 220 ps at FF; the flow's sessions with the shift constraints report no path from `scan_in` or `l3_rsp_in`, so no eco round repairs them |
| Static IR drop on VDD | 2.0036% (R20) against 2%; 1.97% in R19 | 0.9 mW more power on the workload run, with more clock split buffers; the grid is unchanged |
| Mixed-direction HC streams | no closed bound; largest distance measured 93 cycles over 16 bursts (limit 96) | a turnaround costs more than the credit margin in some patterns; BE turns are kept out of such streams (specification, section 6.1) |
| Packet acknowledge after a clk_ddr reset | a configuration packet that takes effect two cycles before a clk_ddr reset is answered with an acknowledge six clk_ddr cycles after the reset, after the fourth clk_cpu edge from which the bench expects an error for every outstanding request (probe outside `tb/runs.txt`) | the packet's acknowledge path is two cycles longer than the other responses; the interface specification, section 9, does not say whether a packet answered at a reset has taken effect, so no case was added |
| Surviving mutants | 5 of the 50 drawn survive (numbers 19, 28, 106, 109 and 110) | 110 is proved equivalent; for the others no case can be written from the specification, and the reasons are arguments (`tb/runs.txt`) |

RTL is frozen at commit 2120941, the last change to `rtl/`. An RTL change
needs a reason from a report, a review or a failing test, written in its
commit.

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
HOME, in 19.0 minutes (6709288: 17.2 minutes); clean clones of c4a979b
and ca39af3 passed it in 7.2 and 6.8 minutes on this machine, one of
84986d7 in 9.4 minutes beside a release run, one of 24219d5 in 5.9
minutes, one of 5871937 in 8.5 minutes beside a sign-off run, one of bd61fa3 in 10.6 minutes beside a layout run, and one of b727562 in 7.4 minutes.

Other targets:

| Target | Result |
|---|---|
| `make synth floorplan pdn scan place` | flow stages, each database in `build/flow/` |
| `make cts grt grt-hold route` | clock tree with setup and hold repair, global route with electrical and setup repair, a clock buffer for each group of register clock pins over 50 ps at TT within 20 um of each other on global-route parasitics (with the other register clock pins of their nets, so that no clock net drives both buffers and flip-flops), hold repair on global-route parasitics one corner and mode at a time, with the LVT cells of paths under 20 ps of setup at SS swapped to their SLVT twins after the func session at SS, detailed route with blockage strips along the macros' pin sides |
| `make eco finish` | rounds on the routed database: hold at FF (to 6.5 ps where setup at SS has 40 ps to spare, else to 0), clock pin slew at TT, signal slew and setup at SS on its extracted parasitics and the detailed router's violations, each repaired where it fails (setup by swapping the LVT cells of the worst paths to their SLVT twins, which needs no new wire; the nets that keep their wires are routed without the clock tree's non-default rule); then fill, GDS and the final database |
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
