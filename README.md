# Skylark-DMC

Skylark-DMC is a mixed-criticality DDR4-3200 memory controller for one 64-bit
channel, hardened as one flat ASAP7 block (`skylark_dmc`) at 800 MHz. High-
criticality (HC) requests from the processor cluster arrive on a 512-bit port
at 400 MHz and are served by fixed closed-page patterns with a bounded service
time. Best-effort (BE) requests from the I/O hub arrive on a 256-bit port at
200 MHz and are served first-ready, first-come between HC patterns. The block
drives a DFI 1:2 interface to an abutted PHY, holds ten SRAM macros and passes
a 544-bit L3 response bus through two register stages.

Release 1.0 is signed off by run R15: `make signoff NUM_CORES=12`, one
command in a clean clone of commit 8d140b3, gave SIGNOFF PASS (both modes
at SS, TT and FF; setup +43.3 ps at SS, hold +5.5 ps at FF) in 1 hour 56
minutes, and `signoff run --release` on its final database passed too
(run record R15). The project's own clock insertion and skew targets are
missed and listed in `signoff/pending`, so `make signoff` and `make checks`
end with an error on the clock figure check; every other project check
passes.

![Routed layout of skylark_dmc, run R15: the ten macros in two rows with signal and clock wiring, power grid not shown](runs/route_r15.png)

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that made it (the runs are described in the run
record, section 1). R15 is the release run: the whole flow of commit
8d140b3 from a clean checkout as one command. R14 ran the same flow in one
clean clone across two commits; R10 is an earlier release run of commit
d66752d, and R11 its routed database through the eco stage of f7d2dc1.
Figures marked R10, R11, R14 or R15 come from that run's final database.
The sinks of each clock figure are every flip-flop clock pin of the clock,
the SRAM clock pins and clock gates left out.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, clk_ddr | 800 MHz | setup slack +43.3 ps at SS, extracted (R14: +40.4; R11: +10.9) | R15 |
| Clock, clk_cpu / clk_io | 400 / 200 MHz | met at SS, extracted | R15 |
| Hold, both modes | 0 ps at SS, TT and FF | +5.5 ps at FF, +18.8 ps at TT in func and shift; +27.6 ps (func) and +19.3 ps (shift) at SS (R14: +5.6 at FF) | R15 |
| Placed instances | about 50,000 | 72,392 placed cells at sign-off (R14: 72,903); 78,021 instances before the detailed route, with the clock tree and the hold cells | R15 |
| BE queue depth | 16 to 48 | 16 | S2 |
| Die area | 40,660 to 42,320 um2 | 41,488.3 um2 (222.696 x 186.300 um) | R10 |
| Utilization, start | 52% | 52.0% at floorplan, 55.6% placed | R10 |
| Aspect ratio | 1.2:1 | 1.200 (core 218.38 x 181.98 um) | R10 |
| Signal layers | M1 to M7 | M2 to M7, M8 and M9 power only | R10 |
| Insertion delay, clk_ddr | at most 350 ps | 440 ps at SS, extracted, the best of any run (R15: 453; R14: 468) | R10 |
| Insertion delay, clk_cpu / clk_io | at most 420 ps | clk_cpu 463 ps at SS at its reset synchronizer, the rest at most 426 ps (R10; R15: 468); clk_io 428 ps at SS, the best of any run (R10: 502, at the BE fill registers behind a long leaf wire) | R10, R15 |
| Skew within each clock | at most 80 ps | clk_ddr 119, clk_cpu 132 ps at SS; 93, 104 ps at FF (R10; best 115 and 128 at SS in R9 and R8); clk_io 90 ps at SS and 62 ps at FF, met at FF, the best of any run (R15; R15's clk_ddr and clk_cpu: 128 and 131 at SS) | R10, R15 |
| Skew against clk_ddr | at most 80 ps | clk_cpu 81.8 ps, clk_io 96.7 ps at SS; 71 and 75 ps at FF (R10; R9: 79.5 and 92.7 at SS; R15: 88.7 and 104.1 at SS, 77.8 and 82.0 at FF) | R10 |
| Slew, capacitance, port buffers | Liberty and SDC limits | met, worst slew 307.5 ps at SS (sign-off check electrical); R10 failed with two pins at 332.4 and 320.6 ps | R15 |
| SLVT share | at most 28% | 0.30% (205 cells swapped for setup at SS at global route) | R15 |
| Static IR drop | 2% per rail | 13.7 mV (1.96%) VDD, 13.6 mV (1.95%) VSS worst (sign-off check ir; at the HC mask register file in R10, whose maps are in run record R10) | R10, R15 |
| Clock pin slew at TT | at most 60 ps | none over (sign-off check clocks); worst 44.3 ps (R14: 49.8) | R15 |
| Power, workload run | reported | 81.6 mW at TT (sign-off check power); 49.4 mW at SS and 53.3 mW at TT by clock domain in the project's analysis of R10 | R15, R10 |
| DRC, LVS, routing | clean | DRC (the deck on 88 of the die's 437 windows), LVS and the routing check passed | R15 |
| HC bandwidth, `hc_pattern_cycles` | at most 24 | 23 | bench, workload run |
| HC idle latency, `hc_idle_act_cycles` | at most 8 | 6 | bench, idle run |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 in R15 (R11: 18 of 20; R10: 19 of 20, with the bank 6 activate-timer mutant set aside by the command); of the four survivors one is shown equivalent (`make check-mutant-equivalence`) and three are listed with an argument in `tb/runs.txt` | sign-off function checks, R15 |
| Coverage, lines and branches | 90% | 99.86%, 99.35% | sign-off function checks |
| Sign-off, both modes, both corners | SIGNOFF PASS | SIGNOFF PASS: 28 passed, lock not applicable outside the main checkout, on the first run (R15, and with `--release`; R14 and R11 too); R10 SIGNOFF FAIL on electrical | R15 |

## Status

Run R15, the release run, passed the whole sign-off run on its first
attempt (28.8 minutes on eight jobs beside the views and the project's
checks on four):

    SIGNOFF PASS skylark_dmc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its flow is R14's (run record R14): the func session at SS of the hold
stage at global route swaps LVT cells on paths under 20 ps of setup to
their SLVT twins (R15: +2.4 ps on estimates became +47.9, 205 cells);
register clock pins over the slew target get one buffer per group of pins
within 20 um; and the eco stage's detailed route holds the unchanged clock
nets to the technology's spacing instead of the tree builder's
double-spacing rule. R15's eco stage met every target in two rounds (three
slew buffers, 13 nets rerouted, 5 then 0 router violations). The lock
check is not applicable in a checkout outside the project's working folder
and passes in the main checkout (`signoff lock`).

Clock insertion delay and skew miss their limits, as the table gives,
after three tree designs (run record R2, section 2). They are the project's
own checks (`make checks`), listed in `signoff/pending`. Every other
project check passed on R10, R11, R14 and R15: floorplan and scan, SLVT
share, scan shift through the 16 chains, four-state simulation, the mutant
equivalence and the read-back of the views.

## Release 1.0

Release 1.0 is signed off by run R15, `make signoff NUM_CORES=12` as one
command in a clean clone of commit 8d140b3, started with an empty
`build/`. It took 1 hour 56 minutes on twelve threads (32.2 GB at most):
66 minutes to the routed database, 20 for the eco stage, 29 for the
sign-off run beside the views and checks (run record R15, section 2).
`signoff run --release` on its final database passed as well
(26.1 minutes on twelve jobs, its own `--out`: SIGNOFF PASS, 28 passed).
`make` returned 2, from the clock figure check alone. The commits after
8d140b3 change documents, the run record, the text of the pending rows
and two report scripts that no make target calls (`scripts/model_table.py`,
`scripts/port_slew.tcl`); no flow, constraint or RTL file.

The release runs before it failed or stopped: R10 (d66752d) on two pins
over the slew limit, R12 (de54e7a) on setup at SS behind hold cells; R14
passed with the current flow but ran across two commits in one clone. Open,
with the best figure and its cause:

| Item | Best figure | Cause |
|---|---|---|
| Clock insertion delay | 440 ps on clk_ddr (R10), 463 on clk_cpu (R10) and 428 on clk_io (R15) at SS, limits 350 / 420 / 420 | 121 ps before the first tree buffer and an H-tree of three to five levels; long wires ahead of single leaf buffers (clk_cpu reset synchronizer, BE fill registers in R10) |
| Clock skew | 115 / 128 / 90 ps within clk_ddr, clk_cpu, clk_io (R9, R8, R15), 79.5 / 92.7 ps against clk_ddr at SS (R9) | gated subtrees and far clusters the tree builder does not balance; the figures move between runs of the same tree scripts on other placements, clk_io by 82 ps (172, 120 and 90 ps at SS in R10, R14 and R15) |
| Repeatability at a fixed thread count | R14 and R15, the same inputs on twelve threads, part at the placement stage by the flip of one cell (S against FS), then three more flips at the clock tree stage, and end with 2,760 against 3,581 func hold buffers (run record R15, section 6) | `optimize_mirroring`: two placement sessions side by side from the same database were identical before it and differed after it in that one cell; from a saved database it chose the same flip each time, so the choice depends on the session's state; the flow keeps the command, since leaving it out needs a run of its own |
| Hold margin at FF | +5.5 ps (R15); +5.6 ps (R14), +4.6 ps (R11) | the eco stage repairs to 5 ps only where an endpoint misses, and judges hold met at zero slack |
| Output port slew | `scan_out[10]` 333.5 ps at SS with the SDC's 2.3 fF load (R15; R10: 428.6, and `be_rsp_error` 328.9) | no Liberty limit applies to a port, so neither sign-off nor the eco stage judges it |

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
and ca39af3 passed it in 7.2 and 6.8 minutes on this machine.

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
