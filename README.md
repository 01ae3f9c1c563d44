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

![Placement of skylark_dmc, run P2: HC front end green, HC queue yellow, BE front end cyan, BE queue magenta, command issue red, DFI datapath dark green, buffer logic dark magenta, L3 pass-through blue](runs/place_p2.png)

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that made it (runs are described in
`runs/README.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, clk_ddr | 800 MHz | placed WNS -12.8 ps, TNS -0.062 ns (slow corner) | P1 |
| Clock, clk_cpu / clk_io | 400 / 200 MHz | placed WNS 0 ps | P1 |
| Placed instances | about 50,000 | 68,888 | P1 |
| BE queue depth | 16 to 48 | 16 | S2 |
| Utilization, start | 52% | 52.0% at floorplan, 56% after placement | S2, P1 |
| Aspect ratio | 1.2:1 | 1.200 (core 218.754 x 182.250 um) | S2 |
| HC bandwidth, `hc_pattern_cycles` | at most 24 | 23 | bench, workload run |
| HC idle latency, `hc_idle_act_cycles` | at most 8 | 6 | bench, idle run |
| Insertion delay, skew | 350 / 420 ps, 80 ps | not measured yet | |
| SLVT share | at most 28% | not measured yet | |
| Static IR drop | 2% per rail | not measured yet | |
| Sign-off, both modes, both corners | SIGNOFF PASS | not run yet | |

## Using the repository

The project needs these tools on the path: `signoff` (the sign-off command,
version 1.6d), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout, and Debian's `rumur`
for `make model`.

The test command, which CI runs, is:

    make test

It runs the sign-off checks lock, design, bench and mutants, the flow through
placement, `signoff run --early` on the placed database and the floorplan and
scan check.

Other targets:

| Target | Result |
|---|---|
| `make synth floorplan pdn scan place` | flow stages, each database in `build/flow/` |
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
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface specification, integration notes, design review |
| `runs/` | run table, run records and layout pictures |
