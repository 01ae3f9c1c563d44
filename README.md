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
measured figure and the run that made it (the runs are described in the run
record, section 1).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, clk_ddr | 800 MHz | placed WNS +52.4 ps, ideal clocks, slow corner | P2 |
| Clock, clk_cpu / clk_io | 400 / 200 MHz | placed WNS +430 / +344 ps | P2 |
| Placed instances | about 50,000 | 68,354 | P2 |
| BE queue depth | 16 to 48 | 16 | S2 |
| Utilization, start | 52% | 52.0% at floorplan, 55.6% placed | P2 |
| Aspect ratio | 1.2:1 | 1.200 (core 218.38 x 181.98 um) | P2 |
| Signal layers | M1 to M7 | M2 to M7, M8 and M9 power only | P2 |
| HC bandwidth, `hc_pattern_cycles` | at most 24 | 23 | bench, workload run |
| HC idle latency, `hc_idle_act_cycles` | at most 8 | 6 | bench, idle run |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | sign-off function checks |
| Coverage, lines and branches | 90% | 99.86%, 99.35% | sign-off function checks |
| Insertion delay, skew | 350 / 420 ps, 80 ps | not met: see below | CTS estimate |
| SLVT share | at most 28% | 0% after placement | P2 |
| Static IR drop | 2% per rail | not measured yet | |
| Sign-off, both modes, both corners | SIGNOFF PASS | not run yet | |

The clock tree has been built and routed globally in a trial run (C1), but
no routed database has reached sign-off yet. With parasitics estimated from
placement at the slow corner, the latest insertion delay on clk_ddr was
479 ps by the project's clock script and 402 ps with clock wires taken on
M5, against 350 ps. These are estimates and misses, and stand in the
pending list.

## Status

Closed: the specification and its review, the protocol models, the full RTL
at BE_QUEUE_DEPTH 16, the testbench with its figures, mutants and coverage,
both modes' constraints, and the flow through placement with timing met at
the slow corner on ideal clocks (run P2, commit 9655688). CI runs all of
these and the early sign-off check on the placed database; a run on a clean
clone took 42 minutes on eight threads, over the 20-minute aim.

Open: the clock trees miss insertion delay on both estimates (run C1), the trial
route has not converged, and no routed database has been through the whole
sign-off, so timing with parasitics, power, IR drop, DRC, LVS, gate-level
simulation and equivalence are not measured. RTL is not frozen.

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
