=================================================================
Runs R23 and R24: the RTL of this round and the clock trunk rule
=================================================================

R23 is the layout run of the RTL of commit d9f05e6, which carries the
restart and turn-read mends of this round (section 1). R24 takes R23's
placement through the flow with the clock trunk rule and the
resistance-aware global route of trials T4 to T7 (section 3).

1 RTL and bench of this round
-----------------------------

After a full reset, the REF wait of commit 1ee9197 loaded 512 cycles at
every REF until software wrote ``t_rfc``. A block left at its reset values
then missed HC deadlines in the runs idle, refresh_slack and cpu_reset, and
the restart checks of runs ddr_reset and div_sync failed. Commit d1cbfa3
replaces it: the REF wait counts the cycles since the last REF and compares
them with the tRFC of the current ``t_rfc`` (``cycles_rfc_next`` of
``cfg_regs``, so a write applies from the next cycle), and only the restart
takes the largest tRFC and tRP while the register is unwritten since a full
reset, also after a clk_ddr reset alone. The same commit lets a BE turn read
hold HC writes only while BE may issue. The mutant equivalence proof covers
3,425 ``$equiv`` cells after it.

The bench gained a late-configuration case in run config (a DDR4-3200AC
16 Gb device through full resets, software silent until the first periodic
REF, then a clk_ddr reset alone before ``t_rfc`` is written), with 15 BENCH
FAIL lines on f58c139 (130 commands inside the device's tRFC), and a
refresh-drain case at the end of run refresh_slack, in which every HC column
command from 37 cycles before the due time to the REF must come at the
earliest cycle its own timings allow. On f58c139 one WRA of its single write
pass comes 13 cycles late; which pass fails there depends on the cycle at
which the case starts (6 of 16 write passes failed when the case ran alone
with 24 passes), so a change to the earlier cases of that run can move the
failure away. On commit eace828 every line of ``tb/runs.txt`` passes except
the three lines of run alternate, which give the same 7 BENCH FAIL lines as
before (BE service under alternating, random-direction and fixed-row
backlogs, and one random-direction stream at 98 cycles).

A pattern rule in rounds was tried for the BE service and random-direction
cases of run alternate and not kept. The engine took the ready entries among
the eight oldest as a round, the last pattern's direction first and one turn
in the round, and the credit was charged per HC ACT instead of per pattern
at its start. The eight random-direction streams with BE rows waiting then
gave 89 to 91 cycles over 16 HC bursts (93 to 98 before) and run workload
hc_pattern_cycles 23, but run refresh_slack failed its W probe (the ACT of
a round of three probe reads came after 13 cycles of slow credit instead of
29 or more), BE reads against an HC read backlog fell from 71 column
commands to 12, and the alternating and random-direction backlogs still
gave BE no column command. The reasoning behind the trial, which is not a
proof, is that a credit charged for a whole pattern at its start lets a
pattern of one burst and one of four, 16 bursts apart, take 95 cycles before
any turnaround, and that under a full-rate sequential backlog each bank is
within its tRC, write recovery or the guard window for all but about six
cycles of its 80-cycle reuse, so a BE miss in a fixed slot between rounds
delays an HC ACT past the margin with the reset timings.

2 Run R23
---------

R23 is ``make signoff NUM_CORES=10`` in a clean clone of d9f05e6, started at
21:53. Synthesis gave 66,583 cells and placement 57% utilization. The tree
stage added 4,749 func and 610 shift hold buffers. At global route setup
at SS was -134.7 ps on clk_ddr (471 endpoints, act timer counts of
``cmd_issue``), against -41.9 ps in R22, and the stage's repair brought it to
-0.0 ps.

The clock pin step then stopped the run twice. Its first pass put one BUFx4
on 15 flip-flops of ``clknet_3_3__leaf_u_hc_frontend.hand_clk``; eight of
them read 53.2 to 48.4 ps at TT afterwards, the same figures as before the
buffer, and each later pass put one more BUFx4 on the same spot with the
same loads, until the step gave up after three passes. A cap of eight pins
a group (af653a5) did not change this. Since 1f1bdee a pin that stays over
the 50 ps target behind its own buffer gets no second one, and the step
ends once no other pin is over, failing only above the 60 ps limit. R23 was
resumed from ``grt.odb`` at 1f1bdee: two passes, 6 pins left at up to
53.2 ps. The hold sessions at global route added 2,424 func and 380 shift
buffers at FF and 5 at SS, each incremental route ending without
congestion, and the SLVT swaps of the func session at SS took setup from
-72.9 to +22.1 ps with 1,796 cells.

The detailed route ended at 00:12 with 0 violations after seven passes
(first pass 27,832, second 3,262; R20 17,452 and 3,186). The eco stage's
first round, run beside R24's detailed route, was killed by the kernel for
memory at about 00:30 (make error 137); its detailed route alone peaks at
33.4 GB. It was run again alone from ``route.odb`` at 01:10 on twelve
threads. On its extraction hold at FF was met with one endpoint under the
6.5 ps target (4.2 ps at the SI pin of ``u_cmd_issue.open_row[142]``), no
clock or signal pin over its slew target and no router violation. The round
put one HB1 delay cell there, and its detailed route then ended with 17
violations (shorts and end-of-line markers on M2 to M4 between x 107 and
124 um by the south edge) after all 64 passes, in 29 minutes. The second
round began the same repair again, and with the stages left (rounds 2 and 5
to 7, fill and a sign-off run of about 35 minutes) no result could come
before this round's end, so the stage was stopped at 01:53. The routed
database, whose one endpoint under the eco target still meets hold, went
to fill and the final database in place of the eco stage's output
(``eco.odb`` copied from ``route.odb``), and the sign-off run read that
(section 4).

3 Run R24
---------

R24 is ``make signoff NUM_CORES=8`` in a clean clone of 708bf6c, which
takes the clock trunk rule of trials T4 to T7 (double width and spacing on
M4 to M7 for every clock net that drives only clock cells, and the
resistance-aware first global route), started at 23:17 from a copy of
R23's databases up to placement, beside R23's detailed route. The tree
stage set the rule on 207 nets and added the same 4,749 func and 610 shift
hold buffers as R23, since placement estimates do not see the rule. At
global route setup at SS was -135.7 ps before repair and -1.2 ps after it.
The clock pin step found no pin over 50 ps (worst 44.7 ps at TT, R23
101.3 ps), the hold sessions added 1,548 func and 20 shift buffers at FF
(R23 2,424 and 380), and the SLVT swaps took setup at SS from -1.2 to
+24.2 ps with 956 cells (R23 1,796).

The detailed route did not converge in time. Its first pass ended with
36,064 violations (R23 27,832), of which 6,672 were Rect Only markers on M4
to M7 that R23 does not have, and more spacing, short and end-of-line
markers on M5 to M7 (M6 Metal Spacing 558 against 40). The second pass
still had 23,398 violations at 70% after 23 minutes, where R23's second
pass ended with 3,262. The run was stopped at 01:09, so that R23 could take
the machine for its eco stage and sign-off, since the two had not fit in
memory together (section 2). The wide wires meet a rule of the upper layers
that the default width does not; the rule is kept in the flow behind
``CLOCK_TRUNK_RULE=1``, off by default (commit fdb3f6c), until a width that
the router takes is found.

4 Sign-off of R23
-----------------

The sign-off run (``signoff run signoff/skylark_dmc.toml -j 12``, 36
minutes) read R23's final database, made from the routed database as
section 2 gives, and gave SIGNOFF FAIL with 21 checks passed:

* slack: setup +5.0 ps at SS, func hold +4.2, +11.2 and +12.8 ps at FF, TT
  and SS, shift hold +12.8 ps at SS and +5.1 ps at TT, and -4.3 ps at FF on
  one endpoint, ``l3_rsp_in[524]`` to ``u_l3_passthru.west_stage[524]``,
  which the eco stage's shift rounds would have taken;
* ir: VDD 13.7 mV (1.954%), within 2%; the check failed only because the
  VDD pending row had nothing left under it, and the row is removed;
* gatesim: run alternate fails on the gate-level netlists as it does on the
  RTL; record: R20's setup slack and cell area differ from R23's;
* DRC, LVS, routing, electrical, power (83.0 mW at TT), clocks, placement,
  equivalence and the design checks pass; bench, coverage and mutants are
  open by their pending rows.

The project's checks on the final database: clock figures at SS, extracted,
clk_ddr 337.3 to 446.8 ps (skew 109.5), clk_cpu 329.9 to 488.8 ps (158.9),
clk_io 339.8 to 411.9 ps (72.1, met), clk_cpu to clk_ddr 121.2 ps and
clk_ddr to clk_io 77.3 ps (met); at FF skew 85 and 114 ps on clk_ddr and
clk_cpu; SRAM clock pins 67.6 to 95.6 ps ahead of the mean clk_ddr
flip-flop at SS. SLVT 2.72%, output ports worst 31.7 ps. The worst
clk_cpu to clk_ddr pair starts at ``u_hc_frontend.hc_hand_row[14]``, one of
the flip-flops whose clock pins the clock pin step left at up to 53.2 ps.

5 Eco rounds 5 to 8 on R23's routed database
--------------------------------------------

The eco stage's shift and func rounds were then run by hand on R23's routed
database with the stage's own scripts and settings at 1f1bdee, eight
threads, one round a session.

Round 5 (shift mode) found on its extraction 23 endpoints under the 6.5 ps
target, 22 ``u_l3_passthru.west_stage`` D pins from -4.3 to 6.4 ps and the
SI pin of ``u_cmd_issue.open_row[142]`` at 4.2 ps, and put an HB1 delay
cell on each. Its detailed route stopped once on DRT-1231 (no access point
for the SE pin of ``u_cfg_regs.t_rc[2]``), started again with that net's
wire removed, as the stage does, and then ran all 64 passes, from 353
violations after the first to 75 from the fourth on, each later pass taking
no time. The 75 (shorts, end-of-line and keep-out markers on M2 to M6) lie
at the two insertion sites, by the west edge at y 150 to 170 um and at
x 107 to 131 um by the south edge, where round 1 had left its 17 shorts
around the cell at ``open_row[142]``.

Round 6 was first run as the check round that the stage had then, and
failed on those 75 violations. Run as a second repair round, it rerouted
the nets of the 75 violations with new global-route guides together with
the nets of 23 more HB1 cells (endpoints of its extraction still under
6.5 ps, none failing), 155 nets in all, and its detailed route ended with 0
violations after six passes (670, 26, 7, 2, 2, 0) in 20 minutes. Round 7 (shift) and round 8 (func) then found setup,
hold, slew, clock slew and the router's rules met. Commit 4e64fcd makes this
the stage's order: rounds 5 and 6 repair the shift mode, 7 checks it and 8
checks the func mode.

The final database from round 8 (finish.tcl) was signed off with
``signoff run signoff/skylark_dmc.toml -j 8`` in the checkout of 1f1bdee
(42 minutes): SIGNOFF FAIL with 22 checks passed. The table compares it
with the run of section 4.

.. list-table:: Sign-off of R23 before and after eco rounds 5 to 8
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Routed database
     - After round 8
   * - Setup at SS
     - +5.0 ps
     - +5.3 ps
   * - Func hold at FF, TT, SS
     - +4.2, +11.2, +12.8 ps
     - +6.7, +12.4, +12.8 ps
   * - Shift hold at FF, TT, SS
     - -4.3, +5.1, +12.8 ps
     - +6.1, +12.4, +12.8 ps
   * - Cell area
     - 11,178 um2
     - 11,181 um2
   * - Power at TT
     - 83.0 mW
     - 83.0 mW
   * - Failed checks
     - slack, gatesim, record, ir
     - gatesim, record, ir

The slack check now passes. Gatesim fails on run alternate as the bench
does, and record on R20's setup slack and cell area. The ir check failed
only because that checkout still held the VDD pending row, which main has
removed; the drop is met. The clock figures of section 4 stand, since the
rounds changed no clock net.

6 Trials T8 and T9, the trunk rule at a width the technology allows
-------------------------------------------------------------------

The technology's width tables allow on M4 to M7 only the minimum width and
five times it and more (0.120 um on M4 and M5, 0.160 um on M6 and M7), so
the double width of R24 is not a legal width there. T8 took the tree stage
on R23's placement with the rule at five times the minimum width and double
spacing on M4 to M7, only on the 45 trunk nets whose pins span 60 um or
more, and the resistance-aware global route. The tree stage gave at SS on
placement estimates clk_ddr 357.2 to 438.4 ps (skew 81.2), clk_cpu 337.1 to
455.2 ps (118.1) and clk_io 372.0 to 410.1 ps (38.1). The global route then
ran 69 iterations to remove overflow, dropped the rule on
``clknet_1_1_0_clk_cpu_regs`` (GRT-0273) and began its iterations again,
and was stopped after 80 minutes. A wire of that width blocks about three
routing tracks, and the change was not kept.

Trial T9 took the same rule with the wide width on M6 and M7 only, M4 and
M5 at the minimum. The tree stage gave the same figures as T8, since its
estimates do not see the rule, and the global route again did not remove
its overflow: 63 iterations in 60 minutes (R23 needed 9 and R24, with the
double width on 207 nets, 10), when it was stopped. Neither width table
entry above the minimum suits these trunks, so the clock insertion and skew
targets wait for a change to the tree itself.

7 Pattern rules tried on the bench after R23
--------------------------------------------

Two pattern rules were built on the RTL of R23 and run through every line
of ``tb/runs.txt``. Neither gives BE service under alternating, random or
fixed-row HC backlogs, so neither is merged. They stay on the branches
roundA (commits 5b6d3b5 and 23aed7d) and startB (650f8c1 and e3e0a71) of
this repository.

Rounds (roundA). The ready entries among the eight oldest form a round,
fixed when its first pattern loads on credit. A round continues the last
pattern's direction and turns once, and the credit is charged per HC ACT,
each ACT waiting for its burst. Bank reuse is kept because at least eight
entries older than line L + 16 still wait when the round after line L's is
fixed, so L + 16 comes nine ACTs (45 cycles) after L. The derived bound over
16 bursts is 95 cycles for sequential lines of any direction mix, except
where a BE write issued while no HC column command waits delays the next
HC read by tWTR_L (up to 100) and for class streams with more than two
column pairs in one bank group per round.

Start rule (startB). The head joins a pattern only while its bank is free
or leaves its activate timer within 8 cycles, a slot whose bank is still in
its timer lets the others activate first, and a BE turn also needs the last
16 HC column commands in the next pattern's direction. No bound is derived
for random directions.

The table gives the largest 16-burst distance and the BE column commands
that run alternate measured (seed 1). Every other line of ``tb/runs.txt``
passes with both rules, and run alternate fails on the BE service cases
with both (with rounds also on one 96-cycle window short of 16 HC bursts in
a refresh drain, which the bench does not leave out).

.. list-table:: Pattern rules on the bench
   :header-rows: 1
   :widths: 46 18 18 18

   * - Measure
     - R23's RTL
     - Rounds
     - Start rule
   * - Random directions, BE idle, cycles
     - 90
     - 82
     - 92
   * - Random directions, 48 BE rows waiting, eight seeds, cycles
     - 98
     - 93
     - 96
   * - BE columns, random lines, reads / writes
     - 71 / 25
     - 71 / 24
     - 69 / 25
   * - BE columns, random lines, alternating / random
     - 0 / 1
     - 0 / 0
     - 0 / 2
   * - BE columns, fixed rows, reads / writes / alternating / random
     - 4 / 14 / 0 / 3
     - 8 / 14 / 0 / 0
     - 2 / 19 / 0 / 2

BE turns allowed under any direction mix were tried with both rules. Turns
at round boundaries gave 0 to 24 BE column commands in 4,000 cycles, and
turns at write-to-read changes or behind a tracked margin gave 10 to 26
but took HC to 97 to 109 cycles over 16 bursts. At a credit of one burst in
5 cycles HC's ACTs alone take 80 of the 96 cycles, each write-to-read change
adds about 7 cycles of column backlog at that pace, and a BE row in a bank
that the next HC ACTs need holds that ACT by up to tRC. Under a full-rate
backlog of mixed directions those costs together exceed the 16 cycles left,
so a mend needs a rule that gives BE its slot from the HC margin in a way
that a derivation bounds, which neither rule found.
