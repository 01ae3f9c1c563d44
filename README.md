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

![Routed layout of skylark_dmc, run R2: the ten macros in two rows with signal and clock wiring, power grid not shown](runs/route_r2.png)

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that made it (the runs are described in the run
record, section 1). R2 is the closure pass: the flow of commit e219981 from
the floorplan on, routed, repaired on the routed database and put through
the whole sign-off run; its figures come from the final database of that
run. The sinks of each clock figure are every flip-flop clock pin of the
clock, the SRAM clock pins and clock gates left out.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, clk_ddr | 800 MHz | setup slack +9.6 ps at SS, extracted | R2 |
| Clock, clk_cpu / clk_io | 400 / 200 MHz | met at SS, extracted | R2 |
| Hold, both modes | 0 ps at SS, TT and FF | -1.1 ps at FF on one chain link, in func and shift; +24.5 ps at SS, +12.1 ps at TT | R2 |
| Placed instances | about 50,000 | 68,185 placed; 78,000 before fill with the clock tree and 8,700 hold cells | R2 |
| BE queue depth | 16 to 48 | 16 | S2 |
| Die area | 40,660 to 42,320 um2 | 41,488.3 um2 (222.696 x 186.300 um) | R2 |
| Utilization, start | 52% | 52.0% at floorplan, 55.6% placed | R2 |
| Aspect ratio | 1.2:1 | 1.200 (core 218.38 x 181.98 um) | R2 |
| Signal layers | M1 to M7 | M2 to M7, M8 and M9 power only | R2 |
| Insertion delay, clk_ddr | at most 350 ps | 441 ps at SS, extracted | R2 |
| Insertion delay, clk_cpu / clk_io | at most 420 ps | 468 / 453 ps at SS | R2 |
| Skew within each clock | at most 80 ps | clk_ddr 115, clk_cpu 133, clk_io 120 ps at SS | R2 |
| Skew against clk_ddr | at most 80 ps | clk_cpu 82, clk_io 93 ps at SS; 70 and 72 ps at FF | R2 |
| Slew, capacitance, port buffers | Liberty and SDC limits | met (sign-off check electrical) | R2 |
| SLVT share | at most 28% | 0.03% | R2 |
| Static IR drop | 2% per rail | 1.96% VDD, 1.95% VSS worst, at the HC mask register file (sign-off check ir; maps in run record R3) | R2 |
| Clock pin slew at TT | at most 60 ps | 1 of 11,887 pins over, 112.2 ps (R2, sign-off); worst 56.6 ps after the eco trial's clock buffers (R3, own extraction, not signed off) | R2, R3 |
| Power, workload run | reported | 81.5 mW at TT (sign-off check power) | R2 |
| DRC, LVS, routing | clean | DRC and LVS passed; routing: one M2 spacing at an SRAM pin | R2 |
| HC bandwidth, `hc_pattern_cycles` | at most 24 | 23 | bench, workload run |
| HC idle latency, `hc_idle_act_cycles` | at most 8 | 6 | bench, idle run |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | sign-off function checks |
| Coverage, lines and branches | 90% | 99.86%, 99.35% | sign-off function checks |
| Sign-off, both modes, both corners | SIGNOFF PASS | SIGNOFF FAIL: 24 passed; slack, clocks, routing open (see Status) | R2 |

## Status

The design is **not signed off**. Run R2 took the full design from the fixed
floorplan through routing, one repair round on the routed database, GDS, the
hand-off views and the whole sign-off run. Setup (+9.6 ps at SS), slew,
capacitance and port buffers, DRC, LVS, IR drop, power, equivalence,
gate-level simulation, crossings and the function checks passed. Two items
failed by a small margin, and both are listed in `signoff/pending`:

- Hold misses by 1.1 ps at FF in both modes on one chain link,
  `u_dfi_datapath.captured_data[174]` to the scan input of
  `u_cmd_issue.g_bank[0].u_act_timer.count[3]`, whose clocks arrive 56 ps
  apart. In R1 hold missed by 59.1 ps on 86 endpoints.
- The routing check finds one M2 spacing violation of 13 by 18 nm between a
  read data wire and the obstruction of the SRAM `u_hc_rbuf_hi`, which the
  detailed router left through 64 passes. The SRAM's GDS cell is empty, so
  the layout's DRC passes.

The clocks check finds one register clock pin over the 60 ps slew limit at
TT (112.2 ps at `u_hc_frontend.hc_rsp_rdata[19]`, which the tree builder
hung on a branch net of its gated subtree); R1 had 14 pins up to 214.7 ps.
Port skew at the port registers passed. The whole sign-off run ended
SIGNOFF FAIL with 24 checks passed, slack, clocks and routing open on the
items above, and electrical failing only because its R1 row in
`signoff/pending` was still there (nothing fails under it, and the row is
now removed).

The eco stage (`make eco`, in the chain to `make finish`) runs in rounds
on the routed database, each with freshly extracted parasitics. A round
now lists hold endpoints at FF, register clock pins over 55 ps of slew at
TT and the detailed router's last violations, and repairs each: a delay
cell at each hold endpoint under 5 ps, a clock buffer of its own at the
driver of each listed clock pin's net, and a blockage at each router marker
beside a macro. Trial R3 ran this stage on R2's routed database (run
record R3). Its first round took the worst register clock pin slew at TT
from 112.2 to 56.6 ps, but rerouting 2,692 nets, clock trunks among them,
left 196 router violations and a 5.0 ps hold miss, and the second round
was stopped before routing for lack of time. R3 has no sign-off run, and
R2 stays the best signed-off database. Since R3 the stage leaves the wires
of clock trunk nets (those with a non-default rule) on cells near a change
in place; that version has not been run. Clock insertion delay and skew miss
their limits, as the table gives, after three tree designs (run record R2,
section 2).

## Release 1.0

Release 1.0 is **not signed off**. Its candidate is run R2 on the flow of
commit e219981 (route f762cae, eco 474523f), recorded in commit e1868f9;
`make signoff` has not been run on it as one command from a clean checkout,
and `signoff run --release` was not run, since items are open. Open, with
the best figure and its cause:

| Item | Best figure | Cause |
|---|---|---|
| Hold at FF | -1.1 ps on one chain link (R2) | R2's first eco round passed over it; trial R3 repaired it but its reroute made a 5.0 ps miss elsewhere |
| Clock pin slew at TT | 112.2 ps on 1 of 11,887 pins (R2) | one flip-flop on a branch net of a gated subtree; the eco stage's clock buffer met it in trial R3 (56.6 ps), not signed off |
| Routing | one M2 spacing, 13 by 18 nm, at an SRAM pin (R2) | the detailed router's last violation; trial R3's eco reroute of clock trunk nets left 196 |
| Clock insertion delay | 441 / 468 / 453 ps at SS (R2), limits 350 / 420 / 420 | 121 ps before the first tree buffer and an H-tree of three to five levels |
| Clock skew | 115 / 133 / 120 ps within, 82 / 93 ps against clk_ddr at SS (R2) | gated subtrees and far clusters the tree builder does not balance |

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
| `make eco finish` | rounds on the routed database: hold at FF and clock pin slew at TT on its extracted parasitics and the detailed router's violations, each repaired where it fails; then fill, GDS and the final database |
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
