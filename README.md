# Skylark-DMC

Skylark-DMC is a mixed-criticality DDR4-3200 memory controller for one 64-bit
channel, hardened as one flat ASAP7 block (`skylark_dmc`) at 800 MHz. High-
criticality (HC) requests from the processor cluster arrive on a 512-bit port
at 400 MHz and are served by fixed closed-page patterns with a bounded service
time. Best-effort (BE) requests from the I/O hub arrive on a 256-bit port at
200 MHz and are served first-ready, first-come between HC patterns. The block
drives a DFI 1:2 interface to an abutted PHY, holds ten SRAM macros and passes
a 544-bit L3 response bus through two register stages.

The RTL at the head of this repository (commit d1cbfa3 for `rtl/`) mends
the restart and REF-wait defects that the bench found in release 1.3 and part
of its BE-service defects (section Status). It is laid out by run R26:
`make signoff NUM_CORES=12` in a clean clone of commit e0c1449, one command
from synthesis to the sign-off run in 5 hours 26 minutes (run record R26).
Its sign-off run gave SIGNOFF FAIL with 23 checks passed: setup, hold in
both modes at every corner, IR drop (1.95%), DRC, LVS and the netlist
checks pass; gate-level simulation is open on the bench's open cases, and
the one failed check is the record, only on a pending row under which
nothing fails any more (the cell area), since removed from
`signoff/pending`; no sign-off run has yet been made with that row gone.
BE service under
alternating and mixed HC backlogs and the HC bound for random directions with
BE waiting stay open, so run `test=alternate` fails and coverage and mutants
are not measured (`signoff/pending`). Release 1.3 (run R20 of add04cc) and
release 1.2 (run R19 of a636224) were not signed off; release 1.1 (run R18 of
e312fb2) and release 1.0 (run R15 of 8d140b3) were signed off with SIGNOFF
PASS. The project's own clock insertion and skew targets are missed and
listed in `signoff/pending`, so `make signoff` and `make checks` end with an
error on the clock figure check.

![Routed layout of skylark_dmc, run R26: the ten macros in two rows with signal and clock wiring, power grid not shown](runs/route_r26.png)

![Clock nets of skylark_dmc, run R25 routed with the subtree balance of the tree stage (no eco stage or sign-off)](runs/clock_r25.png)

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
| Clock, clk_ddr | 800 MHz | setup slack +5.8 ps at SS, extracted (R20: +44.8) | R26 |
| Clock, clk_cpu / clk_io | 400 / 200 MHz | met at SS, extracted | R26 |
| Hold, both modes | 0 ps at SS, TT and FF | +7.0 ps at FF, +12.4 ps at TT and +19.8 ps at SS in each mode | R26 |
| Placed instances | about 50,000 | 60,776 cells by the sign-off size check, buffers and ties aside; 12,298 registers | R26 |
| BE queue depth | 16 to 48 | 16 | S2 |
| Die area | 40,660 to 42,320 um2 | 42,103.0 um2 (224.370 x 187.650 um) | R23 |
| Utilization, start | 52% | 53.1% synthesized on the outline of release 1.2, 57% placed | R23 |
| Aspect ratio | 1.2:1 | 1.200 (core 220.05 x 183.33 um) | R23 |
| Signal layers | M1 to M7 | M2 to M7, M8 and M9 power only | R23 |
| Insertion delay, clk_ddr | at most 350 ps | 417.1 ps at SS, extracted (R23: 446.8; R18: 415.3, the best of any run) | R26 |
| Insertion delay, clk_cpu / clk_io | at most 420 ps | clk_cpu 429.1 ps (R23 488.8; best 416.8 in R17), clk_io 387.1 ps at SS, met | R26 |
| Skew within each clock | at most 80 ps | 93.2 and 115.5 ps within clk_ddr and clk_cpu at SS, 72.1 and 75.5 ps at FF (met); 53.3 ps within clk_io at SS, met | R26 |
| Skew against clk_ddr | at most 80 ps | clk_cpu 95.9 ps and clk_io 75.8 ps at SS (R23: 121.2 and 77.3); 61.5 and 63.2 ps at FF | R26 |
| SRAM clock offset | 50 to 70 ps ahead | 51.7 to 83.0 ps ahead of the mean clk_ddr flip-flop at SS (the four BE and HC read-buffer macros 72.0 to 83.0) | R26 |
| Slew, capacitance, port buffers | Liberty and SDC limits | met (sign-off check electrical) | R23 |
| Output port transition | at most 200 ps at SS with 2.3 fF | worst 30.1 ps at `be_rsp_error` over 1,676 ports (`make check-port-slew`) | R26 |
| SLVT share | at most 28% | 3.78% (`make check-vt-share`) | R26 |
| Static IR drop | 2% per rail | 13.7 mV (1.95%), met on both rails (sign-off check ir) | R26 |
| Power, workload run | reported | 82.9 mW at TT (sign-off check power) | R26 |
| DRC, LVS, routing | clean | DRC, LVS and the routing check passed, 0 router violations | R26 |
| HC bandwidth, `hc_pattern_cycles` | at most 24 | 24 in the workload run; one random-direction stream of run `test=alternate` with BE rows waiting reaches 98 cycles over 16 HC bursts (pending row) | bench at eace828, runs workload and alternate |
| HC idle latency, `hc_idle_act_cycles` | at most 8 | 6 | bench at eace828, idle run |
| BE service under a full-rate HC backlog | a BE column command in every 400 cycles (bench) | met for backlogs of reads (71 BE column commands in 12,500 cycles, largest gap 660 cycles across a refresh) and of writes (25 in 4,000 cycles, largest gap 182); missed for alternating (0 in 4,000) and random directions (1), and for every mix against BE rows in all 16 banks (4, 14, 0 and 3 in 6,000 cycles) | bench at eace828, run `test=alternate` |
| Mutants caught | 26 of 30, 14 of 20 | not measured on the current RTL, since run `test=alternate` fails (pending row); 28 of 30 and 17 of 20 on R20's RTL | R20 sign-off run |
| Coverage, lines and branches | 90% | not measured on the current RTL (pending row); 99.87% and 99.39% on R20's RTL | R20 sign-off run |
| Sign-off, both modes, both corners | SIGNOFF PASS | not signed off. R26: SIGNOFF FAIL, 23 passed; failed record, only on the cell-area pending row with nothing under it (row removed since); open bench, coverage, mutants and gatesim (run `test=alternate`, pending rows), and the record's setup slack against R20's (pending row) | R26 |

## Status

The RTL at the head of this repository is laid out by run R26 (section
Targets and results). Against release 1.3 it mends the restart after a full
reset and the REF wait after a late configuration, and part of BE service
under HC backlogs.

After power-up or a full reset the controller cannot know the device's tRFC
or when the last REF before the reset came. The restart waits 64 plus 512
cycles before its PREA, takes tRP as 32 and tRFC as 512 cycles, the largest
that `t_rfc` and `t_rp` describe, and the ports open only once that tRFC has
passed. A restart after a clk_ddr reset alone does the same while `t_rfc` or
`t_rp` is unwritten since the last full reset. The REF wait compares the
cycles since the last REF with the tRFC of the current `t_rfc`, so a larger
value written after a periodic REF holds from the write (interface
specification, section 6.4). A case of run `config` judges every command by
a DDR4-3200AC 16 Gb device's own timings through full resets and a late
configuration; on f58c139 it found 130 commands inside the device's tRFC. A
BE turn read now holds HC writes only while BE may issue, so a read that a
refresh drain forbids no longer delays an HC WRA (a case at the end of run
`refresh_slack`).

BE activates inside the guard window go wherever neither tRRD nor tFAW can
hold the next HC ACTs, and BE turns come between full write patterns as well
as read patterns (specification, section 4.3). BE still gets no service
under HC backlogs of alternating or randomly mixed directions, and too
little against BE rows in every bank, and one of eight random-direction
streams with BE rows waiting reaches 98 cycles over 16 HC bursts against 96.
Run `test=alternate` fails on these cases, so coverage and mutants cannot be
measured (`signoff/pending`).

Trial B1 changed the class decision on the bench in 18 steps and merged
none of them (record of trial B1). BE turns at each change of direction,
whose column takes its place among the HC columns in the order of the ACTs,
gave 20 to 34 BE column commands in 4,000 and 6,000 cycles of alternating
and random backlogs with every BE service case within 95 cycles over 16 HC
bursts, but left BE service against rows in every bank short under HC
reads and writes, and random-direction streams with BE rows at up to 102
cycles. Its last state (step 18) passes every run but run alternate, which
fails only on a 400-cycle window without a BE column in each alternating
backlog (12 and 8 BE columns), with every 16-burst distance within 96
cycles, and no bound is derived for it. A pattern that keeps its direction
once, passing the head while it has slack, brought the random-direction
streams with BE idle from 90 to 82 cycles. The RTL states are kept as
patches in `runs/`. The trial's traffic showed a fault of d1cbfa3 that no
case of the bench shows on it: a command selected in the cycle before a
clk_ddr reset reaches the logic still goes to the DFI, after a one-cycle
reset once the reset has been released (record of trial B1, section 3).

The flow's hold sessions after global route stop their incremental route
after 20 congestion iterations (R22's ran 62 minutes without an end), and
the clock pin step no longer stacks buffers on pins that its first buffer
cannot bring under the target (run record R23 and R24, section 2). R24, R23's
placement with double width and spacing on the clock trunk nets, needed
neither clock pin buffers nor most of the hold buffers (1,548 func and 20
shift at FF against 2,424 and 380), but its detailed route did not converge
(6,672 Rect Only markers on M4 to M7 in the first pass) and was stopped; the
rule stays in the flow behind `CLOCK_TRUNK_RULE=1`, off by default (section
3 of that record, and trials T4 to T7 for its figures at global route).
Double width is not among the widths that the technology allows on M4 to
M7. At five times the minimum width, the next allowed, on the 45 longest
trunk nets, the global route of trial T8 did not remove its overflow in 80
minutes, nor with that width on M6 and M7 alone in 60 minutes (trial T9),
and the change was not kept (section 6 of that record).

The tree stage now removes the tree builder's delay buffers and balances
each subtree with delay cells of its own, places each driver of leaf
buffers at the centre of its loads, and feeds outlying leaf buffers, such as
the clk_cpu reset synchronizer's, over branches of their own (commit
4a4fb55). Run R25 took R23's placement through the tree stage, global route,
hold repair and detailed route of that flow, which ended with 0 router
violations after eight passes. Routed and extracted at SS it gives
insertion of 417.1, 423.5 and 386.9 ps and skew of 93.2, 110.0 and 53.3 ps
on clk_ddr, clk_cpu and clk_io, 91.6 ps from clk_cpu to clk_ddr, 75.9 ps
from clk_ddr to clk_io and SRAMs 51.7 to 83.0 ps ahead, and every clock
figure at FF meets its limit (record of trials T10 to T18 and run R25).
Run R26, the whole flow of e0c1449 with this tree stage and through the
eco stage, fill and sign-off, gives at SS 417.1, 429.1 and 387.1 ps of
insertion and 93.2, 115.5 and 53.3 ps of skew on clk_ddr, clk_cpu and
clk_io, 95.9 ps from clk_cpu to clk_ddr, 75.8 ps from clk_ddr to clk_io
and SRAMs 51.7 to 83.0 ps ahead; at FF every clock figure meets its limit
(run record R26).

In R26 the eco stage ran as one make stage. Its func rounds 1 to 3 put 14,
5 and 1 HB1 delay cells on hold endpoints under the 6.5 ps target, most of
them at write data pins of the BE write buffer macros, and each repair
route ended with 0 violations; round 4 found every target met, and the
shift rounds 5 to 7 and the func round 8 found nothing to repair. The eco
rounds and the tree stage name each inserted buffer's net apart from the
buffer, and every flow stage that writes a database stops on a net that
carries an instance's name (`flow/scripts/names.tcl`, planted fault in
`make check-names-fault`).

Open, with the best figure and its cause:

| Item | Best figure | Cause |
|---|---|---|
| Clock insertion delay | 417.1 ps on clk_ddr and 429.1 on clk_cpu at SS (R26), limits 350 and 420; clk_io 387.1, met; best extracted 415.3 on clk_ddr (R18), 416.8 on clk_cpu (R17); with the clock trunk rule 395.6, 391.6 and 402.8 ps at SS on global-route estimates (T7) | the trees start about 140 ps after the pin, and the last trunk nets to far leaf buffers run 130 to 185 um on M4 and M5 at about 20 ohm/um (record of trials T4 to T7); the rule that halves their resistance does not yet route (R24) |
| Clock skew | 93.2 and 115.5 ps within clk_ddr and clk_cpu and 95.9 ps from clk_cpu to clk_ddr at SS (R26); clk_io 53.3 and clk_ddr to clk_io 75.8, met; every skew met at FF; best 75.8 within clk_ddr (R18), 80.2 within clk_cpu (R17); 84.5, 73.6 and 71.1 ps with the trunk rule on estimates (T7) | as above, and the clk_cpu to clk_ddr pair stays at the hand-off registers `hc_hand_row`, whose leaf net the driver move lengthened to 162 um at global route (R25) |
| SRAM clock offset | 51.7 to 83.0 ps ahead at SS (R26) against 50 to 70; best 48.9 to 64.4 (R18) | the per-SRAM delay cells are set on placement estimates |
| Mixed-direction HC streams | one of eight random-direction streams with BE rows waiting reaches 98 cycles over 16 HC bursts (limit 96); no closed bound for random directions | patterns of one or two bursts change direction, each change waits for a turnaround, and a credit charged for a whole pattern at its start lets patterns of different sizes 16 bursts apart take most of the margin (specification, section 6.1; run record R23 and R24, section 1); with BE idle HC alone takes up to 90 cycles, so a BE turn has at most 6 cycles in such windows (trial B1) |
| BE service under alternating or mixed HC backlogs | no BE column command in 4,000 cycles of an alternating backlog, 1 with random directions, 0 to 14 in 6,000 cycles against BE rows in every bank | BE turns need full patterns of one direction, and under a full-rate backlog every bank is within its tRC, write recovery or the guard window for nearly all of its 80-cycle reuse (specification, section 4.3); free BE ACTs open rows whose column never finds a slot and clear the turn wait (trial B1) |
| clk_ddr reset of one cycle | a DFI command can follow the release of a one-cycle clk_ddr reset ahead of the precharge-all, seen only with the traffic of trial B1 | the reset reaches the logic two cycles after the pin, and the command selected before it still issues; mended in the trial by dropping the chip selects from the synchronizer's first retimed stage, not merged (record of trial B1) |
| Refresh-drain case | one WRA 13 cycles late on f58c139 in the single write pass at the end of run `refresh_slack` | which pass shows the defect depends on the cycle at which the case starts, so a change to the earlier cases of that run can move it away |
| Surviving mutants | 5 of the 50 drawn on R20's RTL survive (numbers 19, 28, 106, 109 and 110) | 110 is proved equivalent; for the others no case can be written from the specification, and the reasons are arguments (`tb/runs.txt`); not drawn on the current RTL |

RTL is frozen at commit d1cbfa3, the last change to `rtl/`. An RTL change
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
on it, `signoff run --early` on it, and the name check of the flow stages on
its planted fault (`make check-names-fault`: a net named as its buffer must
stop the check, and Yosys must refuse that netlist). Every flow stage that
writes a database first checks that no net carries an instance's name. The full placement, with timing and
repair, is the `place` stage of the flow. On a clean clone of commit 5c68c97
the former test command, which ran both in turn and the full placement,
passed in 33 minutes on eight threads. A clean clone of commit e6c20d0 passed `.ci/run`, with an empty
HOME, in 19.0 minutes (6709288: 17.2 minutes); clean clones of c4a979b
and ca39af3 passed it in 7.2 and 6.8 minutes on this machine, one of
84986d7 in 9.4 minutes beside a release run, one of 24219d5 in 5.9
minutes, one of 5871937 in 8.5 minutes beside a sign-off run, one of bd61fa3 in 10.6 minutes beside a layout run, one of b727562 in 7.4 minutes, one of 322d240 in 9.5 minutes with run `test=alternate` open, and one of fdb3f6c in 12.3 minutes beside an eco round, one of 63c1a46 in 7.7 minutes, one of f41da9a in 11.5 minutes, and one of c30d2a1 in 11.6 minutes beside the synthesis of run R26.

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
