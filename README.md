# Skylark-DMC

Skylark-DMC is a mixed-criticality DDR4-3200 memory controller for one 64-bit
channel, hardened as one flat ASAP7 block (`skylark_dmc`) at 800 MHz. High-
criticality (HC) requests from the processor cluster arrive on a 512-bit port
at 400 MHz and are served by fixed closed-page patterns with a bounded service
time. Best-effort (BE) requests from the I/O hub arrive on a 256-bit port at
200 MHz and are served first-ready, first-come between HC patterns. The block
drives a DFI 1:2 interface to an abutted PHY, holds ten SRAM macros and passes
a 544-bit L3 response bus through two register stages.

Release 1.2 is laid out by run R19: `make signoff NUM_CORES=12` in a clean
clone of commit a636224, resumed from its placement with the clock tree fix
of 8032960 (run record R19). It mends five RTL defects of release 1.1 and
re-derives the outline for the larger netlist. It is not signed off. The
sign-off run on R19's final database, from commit f66d1d3, gave SIGNOFF FAIL with 23 checks passed:
the bench's BE service case is open, and with it the coverage and mutant
checks, which need every run to pass, and gatesim fails on the same case,
now listed in `signoff/pending` too (section Status). Release 1.1 (run R18
of e312fb2) and release 1.0 (run R15 of 8d140b3) were signed off with
SIGNOFF PASS. The project's own clock insertion and skew targets are missed
and listed in `signoff/pending`, so `make signoff` and `make checks` end
with an error on the clock figure check.

![Routed layout of skylark_dmc, run R19: the ten macros in two rows with signal and clock wiring, power grid not shown](runs/route_r19.png)

![Clock nets of skylark_dmc, run R19](runs/clock_r19.png)

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that made it (the runs are described in the run
record, section 1). R19 is the layout run of release 1.2 (section Status).
R18 is the release run of release 1.1, R15 that of release 1.0 and R10 an
earlier release run. Figures marked with a run come from that run's final
database. The sinks of each clock figure are every flip-flop clock pin of
the clock, the SRAM clock pins and clock gates left out.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, clk_ddr | 800 MHz | setup slack +63.2 ps at SS, extracted (R18: +53.9) | R19 |
| Clock, clk_cpu / clk_io | 400 / 200 MHz | met at SS, extracted | R19 |
| Hold, both modes | 0 ps at SS, TT and FF | +6.9 ps at FF, +15.9 ps at TT and +18.6 ps at SS over func and shift (R18: +6.7 at FF) | R19 |
| Placed instances | about 50,000 | 75,337 cells other than fill, tap and decap in the final database (R18: 70,961 placed cells by the sign-off size check) | R19 |
| BE queue depth | 16 to 48 | 16 | S2 |
| Die area | 40,660 to 42,320 um2 | 42,103.0 um2 (224.370 x 187.650 um) | R19 |
| Utilization, start | 52% | 52.0% at floorplan, 55.6% placed | R19 |
| Aspect ratio | 1.2:1 | 1.200 (core 220.05 x 183.33 um) | R19 |
| Signal layers | M1 to M7 | M2 to M7, M8 and M9 power only | R19 |
| Insertion delay, clk_ddr | at most 350 ps | 523.2 ps at SS and 353 at FF, extracted (R18: 415.3, the best of any run) | R19 |
| Insertion delay, clk_cpu / clk_io | at most 420 ps | clk_cpu 476.6 ps and clk_io 511.6 ps at SS (best: 416.8 in R17, 428 in R15) | R19 |
| Skew within each clock | at most 80 ps | 320.3, 115.9 and 107.8 ps within clk_ddr, clk_cpu and clk_io at SS; 233, 97 and 95 ps at FF (R18: 75.8, 107.9, 93.8 at SS) | R19 |
| Skew against clk_ddr | at most 80 ps | clk_cpu 174.6 ps and clk_io 111.1 ps at SS, 138.5 and 106.5 ps at FF (R18: 61.5 and 88.2 at SS) | R19 |
| Slew, capacitance, port buffers | Liberty and SDC limits | met, worst slew 294.5 ps at SS on the eco stage's extraction (sign-off check electrical) | R19 |
| Output port transition | at most 200 ps at SS with 2.3 fF | worst 30.8 ps at `be_rsp_write` over 1,676 ports (`make check-port-slew`) | R19 |
| SLVT share | at most 28% | 0.74% (560 cells; 531 swapped for setup at SS at global route) | R19 |
| Static IR drop | 2% per rail | 13.8 mV (1.97%) worst (sign-off check ir) | R19 |
| Clock pin slew at TT | at most 60 ps | worst 49.3 ps on the eco stage's extraction | R19 |
| Power, workload run | reported | 82.2 mW at TT (sign-off check power; R18: 81.5) | R19 |
| DRC, LVS, routing | clean | DRC (the deck on 88 of the die's 437 windows), LVS and the routing check passed | R19 |
| HC bandwidth, `hc_pattern_cycles` | at most 24 | 23, over ten phases including four of sequential lines with each direction drawn at random (largest 16-burst distance 92 cycles; 93 in run `test=alternate`) | bench of release 1.2, workload run |
| HC idle latency, `hc_idle_act_cycles` | at most 8 | 6 | bench, idle run |
| Mutants caught | 26 of 30, 14 of 20 | not measured on the RTL of release 1.2: the check needs every run to pass, and run `test=alternate` fails on its BE service case (Status); 28 of 30, 19 of 20 on the RTL of release 1.1 (R18) | sign-off function checks |
| Coverage, lines and branches | 90% | not measured on the RTL of release 1.2, for the same reason; 99.86% and 99.35% on release 1.1 | sign-off function checks |
| Sign-off, both modes, both corners | SIGNOFF PASS | not signed off (R19): timing, DRC, LVS, IR drop and power pass; the bench's BE service case is open, coverage and mutants are not measured, and gatesim fails on that case; release 1.1 (R18) had SIGNOFF PASS, 28 passed | R19 |

## Status

Release 1.2 mends five RTL defects of release 1.1, each with a bench case
that failed on release 1.1 and passes now (run record R19, section 1):

- HC patterns take, for each bank group, the oldest waiting entry of the
  head's direction from the whole queue whose bank is closed and free, and
  activate from the bank group after the last ACT. A sequential stream with
  each direction drawn at random reached 112 cycles over 16 bursts on release
  1.1 and reaches 93 now (limit 96); the workload run, which now includes
  such a stream, gives `hc_pattern_cycles` 23. Inside the guard window BE
  opens a row only where tFAW cannot hold the next HC pattern.
- Both ports stay not ready after a clk_ddr reset until the restart's REF,
  so deadlines hold from the first request after a reset.
- The BE port counts the response on its output in its limit of 64.
- The configuration registers keep their values through a clk_ddr reset
  alone, so commands after such a reset keep the configured device timings.
- The REF lateness bound is derived for any timings (specification, section
  4.4), W is 438 cycles with the reset values and `w_service` resets to 440;
  `budget1` now covers 12 outstanding requests.

The selection logic added 313 um2 of cells, so the outline is re-derived at
52% (die 224.370 x 187.650 um). The scan shift check and its planted fault
now run on the final database, with the chains traced from it.

R19 laid the new RTL out as one run of `make signoff` (resumed once after a
fix to the clock tree stage, run record R19, section 2). Timing closes at SS
and FF in both modes, but the project's clock targets regressed on the new
outline: clk_ddr reaches 523.2 ps with 320.3 ps of skew at SS (R18: 415.3
and 75.8), and every clock figure now misses its limit (run record R19,
section 3).

Open, with the best figure and its cause:

| Item | Best figure | Cause |
|---|---|---|
| BE service under a full-rate sequential HC backlog | no BE column command in 12,500 cycles with HC keeping 32 sequential reads outstanding (bench, run `test=alternate`); coverage and mutants not measured on this RTL, since they need every run to pass | every bank is within tRC of its last HC ACT or held by the guard window, apart from about one cycle a pattern, and a BE activate there holds the next HC pattern by tFAW; four attempts reached at most 18 BE column commands while the HC distance rose to 96 to 105 cycles (run record R19, section 1) |
| Clock insertion delay | 523.2 ps on clk_ddr, 476.6 on clk_cpu, 511.6 on clk_io at SS (R19), limits 350 and 420; best 415.3 on clk_ddr (R18), 416.8 on clk_cpu (R17), 428 on clk_io (R15) | on R19's outline the clk_ddr tree spans 202.8 to 523.2 ps, cause not traced; about 110 ps lie before the first tree buffer (pin wire, scan multiplexer, root cell); the eco stage put eleven slew buffers on a clk_cpu branch net |
| Clock skew | 320.3, 115.9 and 107.8 ps within clk_ddr, clk_cpu and clk_io at SS, 174.6 and 111.1 ps from clk_ddr to clk_cpu and clk_io (R19); best 75.8 within clk_ddr and 61.5 to clk_cpu (R18), 80.2 within clk_cpu (R17), 88.2 to clk_io (R18) | as above, and gated subtrees and far clusters that the tree builder balances by delay buffers (run record R16 and R17, section 2) |
| SRAM clock offset | 56.5 to 81.7 ps ahead at SS (R19) against 50 to 70; best 48.9 to 64.4 (R18) | the per-SRAM delay cells are set on placement estimates |
| Input port hold | 2,937 of the clock tree stage's 4,569 func hold buffers lie on input port paths (R16) | the port budgets count from the mean register arrival with a minimum input delay of 0 (run record R16 and R17, section 4) |
| Bench weakness | run `test=refresh_slack` with `+seed=4`, outside `tb/runs.txt`, fails its urgent-read case (ACT 17 and 13 cycles after acceptance, limit 12) | the case starts with BE rows left open by the case before it; not traced further |

RTL is frozen at commit bea3f36, the last change to `rtl/`. An RTL change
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
minutes, and one of 5871937 in 8.5 minutes beside a sign-off run.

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
