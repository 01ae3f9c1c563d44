# Skylark-DMC

Skylark-DMC is a mixed-criticality DDR4-3200 memory controller for one 64-bit
channel, hardened as one flat ASAP7 block (`skylark_dmc`) at 800 MHz. High-
criticality (HC) requests from the processor cluster arrive on a 512-bit port
at 400 MHz and are served by fixed closed-page patterns with a bounded service
time. Best-effort (BE) requests from the I/O hub arrive on a 256-bit port at
200 MHz and are served first-ready, first-come between HC patterns. The block
drives a DFI 1:2 interface to an abutted PHY, holds ten SRAM macros and passes
a 544-bit L3 response bus through two register stages.

Release 1.2 is laid out by run R19 of commit @@COMMIT: `make signoff
NUM_CORES=12` in a clean clone (run record R19). It mends five RTL defects of
release 1.1 and re-derives the outline for the larger netlist. It is not
signed off: `signoff run --release` on R19's final database gives SIGNOFF
OPEN, with the bench's BE service case (run `test=workload`) open and with it
the coverage and mutant checks, which need every run to pass (section
Status). @@SIGNOFF. Release 1.1 (run R18 of e312fb2) and release 1.0 (run R15
of 8d140b3) were signed off with SIGNOFF PASS. The project's own clock
insertion and skew targets are partly missed and listed in `signoff/pending`,
so `make signoff` and `make checks` end with an error on the clock figure
check.

![Routed layout of skylark_dmc, run R18: the ten macros in two rows with signal and clock wiring, power grid not shown](runs/route_r18.png)

![Clock nets of skylark_dmc, run R18](runs/clock_r18.png)

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that made it (the runs are described in the run
record, section 1). R18 is the release run of release 1.1: the whole flow
of commit e312fb2 from a clean checkout as one command. R17 ran the flow
of 119a73d, R18's but for the three changes of run record R18, section 1,
and was release 1.1's first sign-off run. R15 is the release run of
release 1.0 (commit 8d140b3), R10 an earlier release run of d66752d.
Figures marked with a run come from that run's final database.
The sinks of each clock figure are every flip-flop clock pin of the clock,
the SRAM clock pins and clock gates left out.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, clk_ddr | 800 MHz | setup slack +53.9 ps at SS, extracted (R17: +46.8; R15: +43.3) | R18 |
| Clock, clk_cpu / clk_io | 400 / 200 MHz | met at SS, extracted | R18 |
| Hold, both modes | 0 ps at SS, TT and FF | +6.7 ps at FF, +13.2 ps at TT and +24.2 ps at SS in func and shift (R17: +5.0 at FF; R15: +5.5) | R18 |
| Placed instances | about 50,000 | 70,961 placed cells at sign-off (R17: 71,030; R15: 72,392); 76,615 instances before the detailed route, with the clock tree and the hold cells (R17: 76,686) | R18 |
| BE queue depth | 16 to 48 | 16 | S2 |
| Die area | 40,660 to 42,320 um2 | 41,488.3 um2 (222.696 x 186.300 um) | R10 |
| Utilization, start | 52% | 52.0% at floorplan, 55.6% placed | R10 |
| Aspect ratio | 1.2:1 | 1.200 (core 218.38 x 181.98 um) | R10 |
| Signal layers | M1 to M7 | M2 to M7, M8 and M9 power only | R10 |
| Insertion delay, clk_ddr | at most 350 ps | 415.3 ps at SS, extracted, the best of any run (R17: 422; R15: 453) | R18 |
| Insertion delay, clk_cpu / clk_io | at most 420 ps | clk_cpu 447.5 ps at SS behind a detoured branch net (met in R17 with 416.8); clk_io 438.2 ps at SS (R17: 452; best 428 in R15) | R18, R17 |
| Skew within each clock | at most 80 ps | clk_ddr 75.8 ps at SS, met at both corners; clk_cpu 107.9 and clk_io 93.8 ps at SS (R17: 80.2 and 112); at FF 61.6, 81.8 and 59.4 ps | R18 |
| Skew against clk_ddr | at most 80 ps | clk_cpu 61.5 ps at SS, met at both corners; clk_io 88.2 ps at SS and 62.7 ps at FF, met at FF (R17: 108.2 and 80.0) | R18 |
| Slew, capacitance, port buffers | Liberty and SDC limits | met, worst slew 302.3 ps at SS on the eco stage's extraction (sign-off check electrical) | R18 |
| Output port transition | at most 200 ps at SS with 2.3 fF | worst 31.3 ps at `be_rsp_write` over 1,676 ports (`make check-port-slew`; R15: 333.5 ps at `scan_out[10]`) | R18 |
| SLVT share | at most 28% | 0.17% (102 cells swapped for setup at SS at global route) | R18 |
| Static IR drop | 2% per rail | 13.7 mV (1.96%) worst (sign-off check ir) | R18 |
| Clock pin slew at TT | at most 60 ps | none over (sign-off check clocks); worst 48.0 ps (R17: 45.5) | R18 |
| Power, workload run | reported | 81.5 mW at TT (sign-off check power); 49.4 mW at SS and 53.3 mW at TT by clock domain in the project's analysis of R10 | R18, R10 |
| DRC, LVS, routing | clean | DRC (the deck on 88 of the die's 437 windows), LVS and the routing check passed | R18 |
| HC bandwidth, `hc_pattern_cycles` | at most 24 | 23 | bench, workload run |
| HC idle latency, `hc_idle_act_cycles` | at most 8 | 6 | bench, idle run |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 in R18, R17 and R15 (R11: 18 of 20; R10: 19 of 20, with the bank 6 activate-timer mutant set aside by the command); of the four survivors one is shown equivalent (`make check-mutant-equivalence`) and three are listed with an argument in `tb/runs.txt` | sign-off function checks, R18 |
| Coverage, lines and branches | 90% | 99.86%, 99.35% | sign-off function checks |
| Sign-off, both modes, both corners | SIGNOFF PASS | SIGNOFF PASS: 28 passed, lock not applicable outside the main checkout, on the first run (R18, R17; R15 too); `--release` on R18: SIGNOFF PASS, 28 passed | R18 |

## Status

Release 1.1 changes the clock structure and the output ports, after a
breakdown of R15's clock paths by level and a comparison of six tree
structures at the tree stage (run record R16 and R17, sections 1 to 3),
and its run R18 adds three flow changes made for R17's open items (run
record R18, section 1):

- The SRAM clock pins have a branch of their own from the clk_ddr root
  cell, with delay cells for their offset, and each SRAM's tap buffer gets
  delay cells until it lies within 12 ps of the latest SRAM. In R15 four
  SRAM taps hung on one register tree net, which was routed over 202 um and
  put 57 ps on the flip-flops behind it; in R17 the two SRAM rows lay about
  30 ps apart.
- The three trees are aligned to the latest of their mean latencies, with
  delay cells ahead of any root cell, clk_ddr included.
- The clock pin buffers of the global route stage take every register
  clock pin of their net, so that the net drives buffers alone and the
  global router keeps it on the clock layers.
- The eco stage repairs hold to 6.5 ps at FF where setup at SS allows.
- Output port buffers stand at their pins, with a 200 ps transition
  target in the interface specification and the SDC, judged by
  `make check-port-slew`.
- `optimize_mirroring` is no longer run, and five placements of the same
  inputs on twelve threads (the last in R18) wrote the same database byte
  for byte.

Against R17, the latest clk_ddr flip-flop moved from 422 to 415.3 ps and
clk_io from 452 to 438.2 ps at SS; the skew within clk_ddr fell from 84 to
75.8 ps, which meets its limit, within clk_io from 112 to 93.8 ps, and
between clk_ddr and clk_io from 108.2 to 88.2 ps (62.7 at FF, met). The
SRAMs lie 48.9 to 64.4 ps ahead at SS (R17: 56 to 90), two of ten under
the designed 50. Hold at FF rose from +5.0 to +6.7 ps and setup at SS from
+46.8 to +53.9 ps. clk_cpu moved the other way, from 416.8 to 447.5 ps and
from 80.2 to 107.9 ps of skew, with the same tree: the global router
detoured one of its branch nets (run record R18, section 3).

The remaining clock misses are the project's own checks (`make checks`),
listed in `signoff/pending`. Every other project check passed on R18:
floorplan and scan, output port slew, SLVT share, four-state simulation,
the mutant equivalence, the read-back of the views and the scan shift
through the 16 chains, which R18 ran on the placed database and `make
checks` now runs on the final database.

## Release 1.1

Release 1.1 is signed off by run R18, `make signoff NUM_CORES=12` as one
command in a clean clone of commit e312fb2, started with an empty
`build/`. It took 1 hour 59 minutes on twelve threads (32.0 GB at most):
70 minutes to the routed database, 20 for the eco stage (a repair round
and a check round), 30 for the sign-off run beside the views and checks.
`make` returned 2, from the clock figure check alone. `signoff run
--release -j 12` on R18's final database then passed with 28 checks in
25.5 minutes, and `runs/signoff.csv` holds R18's figures (`--record`).
The commits after e312fb2 change documents, the run record, the pending
rows and the pictures, no flow, constraint or RTL file.

Release 1.1's first sign-off run, R17 of 119a73d, passed too, with hold
at +5.0 ps at FF, under release 1.0's +5.5; its `signoff run --release`
was stopped unfinished (run record R16 and R17, section 6). Release 1.0
stays signed off by run R15 of commit 8d140b3, which builds as it is.

Open, with the best figure and its cause:

| Item | Best figure | Cause |
|---|---|---|
| Clock insertion delay | 415.3 ps on clk_ddr (R18) and 428 on clk_io (R15; R18 438.2) at SS, limits 350 and 420; clk_cpu 447.5 (R18), met in R17 (416.8) | about 110 ps before the first tree buffer (pin wire, scan multiplexer, root cell) and six to eight tree levels; the alignment delays clk_ddr by one BUFx4 to the divided trees; in R18 the global router routed the clk_cpu branch net `clknet_3_7_0_clk_cpu_regs` over 126.8 um for 46.2 um straight, and no flow step holds a clock net to its shortest route |
| Clock skew | clk_ddr met (75.8 ps, R18); clk_cpu 80.2 (R17; R18 107.9), clk_io 90 (R15; R18 93.8) at SS; clk_cpu 81.8 at FF in R18; 88.2 ps between clk_ddr and clk_io at SS (R18), met at FF | gated subtrees and far clusters that the tree builder balances by delay buffers; the clk_cpu detour above; a scripted trunk reached 33 ps less clk_ddr insertion on estimates but could not be balanced (run record R16 and R17, section 2) |
| SRAM clock offset | 48.9 to 64.4 ps ahead at SS (R18) against 50 to 70; the two HC read buffers at 48.9 and 49.0 | the per-SRAM delay cells are set on placement estimates, where the rows lay within 9.6 ps; extracted, the HC row is still about 10 ps later than the BE row |
| Input port hold | 2,937 of the clock tree stage's 4,569 func hold buffers lie on input port paths (R16) | the port budgets count from the mean register arrival with a minimum input delay of 0; moving the port registers' leaf buffers one level up made hold worse (run record R16 and R17, section 4) |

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
HOME, in 19.0 minutes (6709288: 17.2 minutes); clean clones of c4a979b
and ca39af3 passed it in 7.2 and 6.8 minutes on this machine, one of
84986d7 in 9.4 minutes beside a release run, and one of 24219d5 in 5.9
minutes.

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
