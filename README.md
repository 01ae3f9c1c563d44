# Skylark-DMC

Skylark-DMC is a mixed-criticality DDR4-3200 memory controller for one 64-bit
channel, hardened as one flat ASAP7 block (`skylark_dmc`) at 800 MHz. High-
criticality (HC) requests from the processor cluster arrive on a 512-bit port
at 400 MHz and are served by fixed closed-page patterns with a bounded service
time. Best-effort (BE) requests from the I/O hub arrive on a 256-bit port at
200 MHz and are served first-ready, first-come between HC patterns. The block
drives a DFI 1:2 interface to an abutted PHY, holds ten SRAM macros and passes
a 544-bit L3 response bus through two register stages.

The RTL at the head of this repository (commit f58c139 for `rtl/`) mends
part of the defects that the bench found in release 1.3 and is not laid out
(section Status). Release 1.3 is laid out by run R20: `make signoff
NUM_CORES=12` in a clean clone of commit add04cc (run record R20). It is not
signed off: the sign-off run on R20's final database gave SIGNOFF FAIL with
25 checks passed, failing hold in the shift mode (86 input-port endpoints at
FF, -17.1 ps) and IR drop on VDD (2.0036% against 2%). The causes of both
lay in the flow and are mended in commit 20c958e; run R21 takes R20's
placement through the mended flow (run record R21 and R22). Release 1.2 (run
R19 of a636224) was not signed off; release 1.1 (run R18 of e312fb2) and
release 1.0 (run R15 of 8d140b3) were signed off with SIGNOFF PASS. The
project's own clock insertion and skew targets are missed and listed in
`signoff/pending`, so `make signoff` and `make checks` end with an error on
the clock figure check.

![Routed layout of skylark_dmc, run R21 (R20's placement through the mended flow): the ten macros in two rows with signal and clock wiring, power grid not shown](runs/route_r21.png)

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
| HC bandwidth, `hc_pattern_cycles` | at most 24 | 24 in the workload run, largest 16-burst distance 94 cycles; one random-direction stream of run `test=alternate` with BE rows waiting reaches 98 cycles (pending row) | bench at f087595, runs workload and alternate |
| HC idle latency, `hc_idle_act_cycles` | at most 8 | 6 | bench, idle run |
| BE service under a full-rate HC backlog | a BE column command in every 400 cycles (bench) | met for backlogs of reads (71 BE column commands in 12,500 cycles, largest gap 660 cycles across a refresh) and of writes (25 in 4,000 cycles, largest gap 182); missed for alternating (0 in 4,000) and random directions (1), and for every mix against BE rows in all 16 banks (4, 14, 0 and 3 in 6,000 cycles) | bench at f087595, run `test=alternate` |
| Mutants caught | 26 of 30, 14 of 20 | not measured on the current RTL, since run `test=alternate` fails (pending row); 28 of 30 and 17 of 20 on R20's RTL | R20 sign-off run |
| Coverage, lines and branches | 90% | not measured on the current RTL (pending row); 99.87% and 99.39% on R20's RTL | R20 sign-off run |
| Sign-off, both modes, both corners | SIGNOFF PASS | not signed off. R21 (R20's RTL and grid, mended flow): SIGNOFF FAIL, 26 passed, ir open (VDD 2.1023%), slack failing only on the two shift hold pending rows it made void. R20: SIGNOFF FAIL, 25 passed; failed slack (shift hold from input ports at TT and FF) and ir (VDD 2.0036%); bench, coverage, mutants, gatesim, timing in func, DRC, LVS and routing pass | R20 |

## Status

The RTL at the head of this repository mends part of the defects that the
bench found in release 1.3, and it is not laid out. Release 1.3 (run R20) is
the last layout of the whole design, and it is not signed off.

After power-up or a full reset the controller cannot know the device's tRFC
or when the last REF before the reset came. The restart now waits 64 plus
512 cycles before its PREA, takes tRP as 32 cycles and tRFC as 512 cycles,
the largest that `t_rfc` and `t_rp` describe, and both ports open only once
that tRFC has passed (interface specification, section 6.4). Before, a
DDR4-3200AC 16 Gb device (tRFC 880 tCK) saw its first ACT 560 tCK after the
restart REF. A case of run `config` judges every command by the device's
own timings through full resets.

BE activates inside the guard window now go wherever neither tRRD nor tFAW
can hold the next HC ACTs, also while a loaded pattern waits for its bank,
and BE turns come between full write patterns as well as read patterns
(specification, section 4.3). With HC confined to bank group 3 and a slower
credit, BE now gets 202 column commands in 15,000 cycles, where it got none
for 7,700 cycles before. Under a full-rate write backlog it gets 25 in 4,000
cycles with a largest gap of 182 cycles, where it got none.

BE still gets no service under HC backlogs of alternating or randomly mixed
directions, and too little against BE rows in every bank. One of eight
random-direction streams with BE rows waiting reaches 98 cycles over 16 HC
bursts, against 96. Run `test=alternate` fails on these cases, so coverage
and mutants cannot be measured (`signoff/pending`).

The flow's timed sessions now time the clk_cpu and clk_io registers in the
shift mode as the sign-off run does (`flow/scripts/libraries.tcl`), which
was the cause of R20's shift-mode hold misses. The core's M5 straps now
reach the first row beside each macro, whose VDD rail carried R20's worst
drop (run record R21 and R22, sections 1 and 2).

R21, R20's placement taken through the mended flow from the clock tree on,
meets hold in both modes at every corner in its sign-off run (shift +6.0 ps
at FF, func +6.9 ps at FF, setup +40.6 ps at SS). It keeps R20's grid, and
its VDD drop is 2.1023%. Its sign-off run gave SIGNOFF FAIL with 26 checks
passed, ir open and slack failing only because the shift hold rows of
`signoff/pending` had nothing left under them; those rows are removed. R22,
the layout run of the current RTL's first part (commit 58ac510), was stopped
in the hold stage after global route, where an incremental global route ran
62 minutes without finishing (run record R21 and R22, section 3).

Open, with the best figure and its cause:

| Item | Best figure | Cause |
|---|---|---|
| Clock insertion delay | 475.7 ps on clk_ddr, 503.7 on clk_cpu, 449.8 on clk_io at SS (R20), limits 350 and 420; best 415.3 on clk_ddr (R18), 416.8 on clk_cpu (R17), 428 on clk_io (R15) | the three trees are aligned to the latest mean (clk_cpu); the latest clk_cpu flip-flops lie behind leaf-net split buffers whose nets reach 100 um |
| Clock skew | 120.7, 150.0 and 120.3 ps within clk_ddr, clk_cpu and clk_io at SS, 87.5 ps from clk_ddr to clk_io (R20); best 75.8 within clk_ddr (R18), 80.2 within clk_cpu (R17), 88.2 to clk_io (R18) | as above, and gated subtrees and far clusters that the tree builder balances by delay buffers (run record R16 and R17, section 2) |
| SRAM clock offset | 63.0 to 87.3 ps ahead at SS (R20) against 50 to 70; best 48.9 to 64.4 (R18) | the per-SRAM delay cells are set on placement estimates |
| Shift-mode hold from input ports | -17.1 ps at FF, 86 endpoints (R20); met in R21, R20's placement through the mended flow: +6.0 ps at FF, +9.4 ps at TT, +6.9 ps at SS | the flow's sessions left every register behind the clk_cpu and clk_io gates untimed in the shift mode (run record R21 and R22, section 1); mended in 20c958e, not yet in a layout of the current RTL |
| Static IR drop on VDD | 2.0036% (R20) against 2% | the first row above each macro had VDD vias only every 43.2 um; the grid of 20c958e gives them every 10.1 um at most, not yet in a layout (run record R21 and R22, section 2) |
| Mixed-direction HC streams | one of eight random-direction streams with BE rows waiting reaches 98 cycles over 16 HC bursts (limit 96); no closed bound for random directions | patterns of one or two bursts change direction and each change waits for a turnaround (specification, section 6.1) |
| BE service under alternating or mixed HC backlogs | no BE column command in 4,000 cycles of an alternating backlog, 1 with random directions, 0 to 14 in 6,000 cycles against BE rows in every bank | BE turns need full patterns of one direction, and BE columns between patterns of changing direction would cost HC the turnarounds that its margin lacks (specification, section 4.3) |
| Layout of the current RTL | R22 stopped in the hold stage after global route | the incremental global route after 585 shift hold buffers beside the L3 port registers ran 62 minutes without finishing (run record R21 and R22, section 3) |
| Packet acknowledge after a clk_ddr reset | a configuration packet that takes effect two cycles before a clk_ddr reset is answered with an acknowledge six clk_ddr cycles after the reset, after the fourth clk_cpu edge from which the bench expects an error for every outstanding request (probe outside `tb/runs.txt`) | the packet's acknowledge path is two cycles longer than the other responses; the interface specification, section 9, does not say whether a packet answered at a reset has taken effect, so no case was added |
| Surviving mutants | 5 of the 50 drawn survive (numbers 19, 28, 106, 109 and 110) | 110 is proved equivalent; for the others no case can be written from the specification, and the reasons are arguments (`tb/runs.txt`) |

RTL is frozen at commit f58c139, the last change to `rtl/`. An RTL change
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
minutes, one of 5871937 in 8.5 minutes beside a sign-off run, one of bd61fa3 in 10.6 minutes beside a layout run, one of b727562 in 7.4 minutes, and one of 322d240 in 9.5 minutes with run `test=alternate` open.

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
