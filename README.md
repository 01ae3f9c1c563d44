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

![Routed layout of skylark_dmc, run R1: the ten macros in two rows with signal and clock wiring, power grid not shown](runs/route_r1.png)

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that made it (the runs are described in the run
record, section 1). R1 is the first pass to GDS: the routed database of
commit 4bb4342 with the whole sign-off run on it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, clk_ddr | 800 MHz | setup slack +15.0 ps at SS, extracted | R1 |
| Clock, clk_cpu / clk_io | 400 / 200 MHz | met at SS, extracted | R1 |
| Hold, both modes | 0 ps at SS, TT and FF | -59.1 ps at FF, 86 endpoints in func | R1 |
| Placed instances | about 50,000 | 74,520 before fill (68,157 placed, then clock tree and hold buffers) | R1 |
| BE queue depth | 16 to 48 | 16 | S2 |
| Utilization, start | 52% | 52.0% at floorplan, 55.6% placed | R1 |
| Aspect ratio | 1.2:1 | 1.200 (core 218.38 x 181.98 um) | R1 |
| Signal layers | M1 to M7 | M2 to M7, M8 and M9 power only | R1 |
| Insertion delay, clk_ddr | at most 350 ps | 407 ps at SS, extracted | R1 |
| Insertion delay, clk_cpu / clk_io | at most 420 ps | 442 / 380 ps at SS | R1 |
| Skew within each clock | at most 80 ps | clk_ddr 91, clk_cpu 143, clk_io 59 ps at SS | R1 |
| Skew against clk_ddr | at most 80 ps | clk_cpu 96, clk_io 82 ps at SS | R1 |
| SLVT share | at most 28% | 0% | R1 |
| Static IR drop | 2% per rail | passed (sign-off check ir) | R1 |
| DRC, LVS, routing | clean | passed | R1 |
| HC bandwidth, `hc_pattern_cycles` | at most 24 | 23 | bench, workload run |
| HC idle latency, `hc_idle_act_cycles` | at most 8 | 6 | bench, idle run |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | sign-off function checks |
| Coverage, lines and branches | 90% | 99.86%, 99.35% | sign-off function checks |
| Sign-off, both modes, both corners | SIGNOFF PASS | SIGNOFF FAIL: slack, electrical, clocks, structure; structure passes since the constant outputs are listed | R1 |

## Status

The design is **not signed off**. Run R1 took the full design through
routing to GDS and the whole sign-off run. Routing, DRC, LVS, equivalence,
gate-level simulation, power, IR drop and setup at both corners passed.
Hold misses by 59.1 ps at FF on paths into scan inputs, 55 data pins and 14
register clock pins are over their slew limits, the scan outputs have no
port buffer, and the clock trees miss insertion delay and skew. Every miss
stands in `signoff/pending` with its figure.

A scripted stage, `make eco`, repairs hold and adds the scan output
buffers on the routed database, with parasitics extracted in a session of
their own. Its detailed route takes as long as a route from scratch and was
not run to the end (run record, R1 section 5), so `make finish` still reads
the routed database and no repaired database has been through sign-off.
Insertion delay, skew and the clock pin slew need a new clock tree.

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
| `make eco finish` | hold check on the routed database with extracted parasitics and repair where it fails, then fill, GDS and the final database |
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
