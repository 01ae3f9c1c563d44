# Skylark-DMC

Skylark-DMC is a mixed-criticality DDR4-3200 memory controller for one 64-bit
channel, hardened as one flat ASAP7 block (`skylark_dmc`) at 800 MHz. High-
criticality (HC) requests from the processor cluster arrive on a 512-bit port
at 400 MHz and are served by fixed closed-page patterns with a bounded service
time. Best-effort (BE) requests from the I/O hub arrive on a 256-bit port at
200 MHz and are served first-ready, first-come between HC patterns. The block
drives a DFI 1:2 interface to an abutted PHY, holds ten SRAM macros and passes
a 544-bit L3 response bus through two register stages.

Release 1.0 is **not signed off**. The release run R10, `make signoff`
from a clean checkout of commit d66752d, failed the sign-off run on the
slew of two pins. Run R11 put R10's routed database through the repaired
eco stage of commit f7d2dc1 and passes the whole sign-off run (SIGNOFF
PASS, both modes at SS and FF). The project's own clock insertion and skew
targets are missed and listed in `signoff/pending` (see Release 1.0).
A second clean run, R12 of commit de54e7a, routed with setup missed at SS
behind hold delay cells. The eco stage of commit 94ed5eb repairs that by
SLVT swaps (R13, +12.4 ps), but its next round stopped on router
violations against the supply nets, so the current flow has no passing
run (run record R12 and R13).

![Routed layout of skylark_dmc, release run R10: the ten macros in two rows with signal and clock wiring, power grid not shown](runs/route_r10.png)

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that made it (the runs are described in the run
record, section 1). R10 is the release run: the whole flow of commit
d66752d from a clean checkout, to GDS, the views, the whole sign-off run
and the project's checks, as one command. R11 is R10's routed database
put through the eco stage of commit f7d2dc1, the flow of the current
commit, then GDS, the views, the whole sign-off run and the project's
checks. Figures marked R10 or R11 come from that run's final database.
The sinks of each clock figure are every flip-flop clock pin of the clock,
the SRAM clock pins and clock gates left out.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, clk_ddr | 800 MHz | setup slack +10.9 ps at SS, extracted (R10 the same) | R11 |
| Clock, clk_cpu / clk_io | 400 / 200 MHz | met at SS, extracted | R11 |
| Hold, both modes | 0 ps at SS, TT and FF | +4.6 ps at FF, +27.9 ps at SS, +17.6 ps at TT, in func and shift (R10: +4.1 at FF; R8: +5.1) | R11 |
| Placed instances | about 50,000 | 68,185 placed; 77,525 before the detailed route, with the clock tree and the hold cells | R10 |
| BE queue depth | 16 to 48 | 16 | S2 |
| Die area | 40,660 to 42,320 um2 | 41,488.3 um2 (222.696 x 186.300 um) | R10 |
| Utilization, start | 52% | 52.0% at floorplan, 55.6% placed | R10 |
| Aspect ratio | 1.2:1 | 1.200 (core 218.38 x 181.98 um) | R10 |
| Signal layers | M1 to M7 | M2 to M7, M8 and M9 power only | R10 |
| Insertion delay, clk_ddr | at most 350 ps | 440 ps at SS, extracted, the best of any run | R10 |
| Insertion delay, clk_cpu / clk_io | at most 420 ps | 463 / 502 ps at SS, clk_cpu at its reset synchronizer (the rest at most 426 ps), clk_io at the BE fill registers behind a long leaf wire (best 453 in R8) | R10 |
| Skew within each clock | at most 80 ps | clk_ddr 119, clk_cpu 132, clk_io 172 ps at SS; 93, 104, 139 ps at FF (best 115, 128, 120 at SS in R9, R8, R8) | R10 |
| Skew against clk_ddr | at most 80 ps | clk_cpu 81.8 ps, clk_io 96.7 ps at SS; 71 and 75 ps at FF (R9: 79.5 and 92.7 at SS) | R10 |
| Slew, capacitance, port buffers | Liberty and SDC limits | met, worst slew 288.6 ps at SS (sign-off check electrical); R10 failed with two pins at 332.4 and 320.6 ps | R10, R11 |
| SLVT share | at most 28% | 0.02% | R10 |
| Static IR drop | 2% per rail | 13.7 mV (1.96%) VDD, 13.6 mV (1.95%) VSS worst, at the HC mask register file (sign-off check ir; maps in run record R10) | R10, R11 |
| Clock pin slew at TT | at most 60 ps | none over (sign-off check clocks); worst 45.7 ps | R10, R11 |
| Power, workload run | reported | 81.5 mW at TT (sign-off check power); 49.4 mW at SS and 53.3 mW at TT by clock domain in the project's analysis | R11, R10 |
| DRC, LVS, routing | clean | DRC (the deck on 88 of the die's 437 windows), LVS and the routing check passed | R10, R11 |
| HC bandwidth, `hc_pattern_cycles` | at most 24 | 23 | bench, workload run |
| HC idle latency, `hc_idle_act_cycles` | at most 8 | 6 | bench, idle run |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 (R10: 19 of 20, with the bank 6 activate-timer mutant set aside by the command); of the four survivors one is shown equivalent (`make check-mutant-equivalence`) and three are listed with an argument in `tb/runs.txt` | sign-off function checks, R11 |
| Coverage, lines and branches | 90% | 99.86%, 99.35% | sign-off function checks |
| Sign-off, both modes, both corners | SIGNOFF PASS | SIGNOFF PASS: 28 passed, lock not applicable outside the main checkout (R11); R10 SIGNOFF FAIL on electrical | R10, R11 |

## Status

Run R11 passes the whole sign-off run:

    SIGNOFF PASS skylark_dmc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

R11 is the release run's routed database (R10) through the eco stage of
the current flow (run record R10 and R11). Its first round placed the five
hold delay cells at their pins and put one buffer on the L3 wire over the
slew target, and the second found hold, slew at SS, clock slew and the
router's rules met. Setup is met with +10.9 ps at SS and hold with +4.6 ps
at FF. The whole sign-off run took 55 minutes beside the views and the
project's checks. The lock check is not applicable in a checkout outside
the project's working folder, where the locked originals are not found,
and passes in the main checkout (R8, R9).

Clock insertion delay and skew miss their limits, as the table gives,
after three tree designs (run record R2, section 2). They are the project's
own checks (`make checks`), listed in `signoff/pending`. Every other
project check passed on R10 and R11: floorplan and scan, SLVT share, scan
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
at their pin. Run R11 shows the fix on R10's routed database. The release
run of the current commit has not been made, so `signoff run --release`
was not run. Open, with the best figure and its cause:

| Item | Best figure | Cause |
|---|---|---|
| Release run | R10 failed on two slew pins, fixed in f7d2dc1 and shown on R10's routed database (R11); R12 (de54e7a, clean) routed with setup at -32.7 ps at SS; R13 (eco of 94ed5eb on R12) met setup at +12.4 ps but stopped in its second round | the hold repair at global route sees one corner a session and put delay cells on setup paths; the eco stage passes supply nets of the router's violations to the guide check (`net VDD has no global-route guides`) |
| Clock insertion delay | 440 ps on clk_ddr (R10), 463 on clk_cpu (R10) and 453 on clk_io (R8) at SS, limits 350 / 420 / 420; R10 clk_io 502 | 121 ps before the first tree buffer and an H-tree of three to five levels; long wires ahead of single leaf buffers (clk_cpu reset synchronizer, BE fill registers in R10) |
| Clock skew | 115 / 128 / 120 ps within clk_ddr, clk_cpu, clk_io (R9, R8, R8), 79.5 / 92.7 ps against clk_ddr at SS (R9) | gated subtrees and far clusters the tree builder does not balance |
| Hold margin at FF | +5.1 ps (R8); +4.6 ps in R11 | the eco stage repairs to 5 ps only where an endpoint misses, and judges hold met at zero slack |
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
HOME, in 19.0 minutes (6709288: 17.2 minutes).

Other targets:

| Target | Result |
|---|---|
| `make synth floorplan pdn scan place` | flow stages, each database in `build/flow/` |
| `make cts grt grt-hold route` | clock tree with setup and hold repair, global route with electrical and setup repair, a clock buffer for each group of register clock pins over 50 ps at TT on global-route parasitics, hold repair on global-route parasitics one corner and mode at a time, detailed route with blockage strips along the macros' pin sides |
| `make eco finish` | rounds on the routed database: hold at FF, clock pin slew at TT, signal slew and setup at SS on its extracted parasitics and the detailed router's violations, each repaired where it fails (setup by swapping the LVT cells of the worst paths to their SLVT twins, which needs no new wire); then fill, GDS and the final database |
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
