==================================================
Eco trial R3 and analyses of R2's final database
==================================================

1 Run
-----

Run R3 takes the routed database of run R2 (flow of commit e219981 up to the
hold sessions at global route, detailed route of commit f762cae) and runs the
eco stage of commit 5fa3891 on it from the start, on twelve threads. R2's
own eco rounds are not part of R3: its first round is done again with the
new stage. R3 ended after its first round and the checks of its second
round, for the reasons of section 2, so it has no final database, views or
sign-off run. R2 stays the best signed-off database.

The eco stage of R2 repaired hold only. R2's sign-off run left three items
open: hold -1.1 ps at FF on one chain link, one register clock pin at
112.2 ps of slew at TT against 60, and one M2 spacing violation beside an
SRAM. Each round of the stage now reads three lists from the database that
it repairs, each from a session of its own:

* hold at FF in the func mode with the scan enable and chain inputs free,
  on parasitics extracted from the routed database (as in R2);
* register clock pins over 55 ps of slew at TT on the same parasitics
  (``clock_pins.tcl``; 5 ps under the limit of 60);
* the detailed router's violations of the stage before (the route stage's
  report in the first round).

A round repairs where any list is not empty:

* Each listed clock pin gets a BUFx12 of its own, placed at the driver of its
  net, so that the buffer drives the long wire to the flip-flop. The data
  pins of those flip-flops take a hold margin of 20 ps, since their clock
  now comes one buffer later.
* Each hold endpoint under 5 ps gets an HB1 delay cell at its pin (HB4
  under -10 ps), from the extracted timing.
* A router violation between a net and a macro's obstruction gets a
  blockage on its layer over the marker, 50 nm larger on each side and
  outside the macro. Every net in the router's violations loses its wires.
* As in R2, the wires of every net within 3 um of a changed cell are
  removed, the nets are routed globally and the detailed router runs, and
  a pin without access point (DRT-1231) costs its net's wires and a new
  attempt.

2 Eco round 1
-------------

The first round read R2's routed database with its extracted parasitics:

.. code-block:: text

   Clock slew at TT: worst 112.2 ps over 11897 register clock pins, 9 over 55 ps
   hold  default all      WNS     -0.7 ps  TNS       -0.7 ps       1 failing
   9 register clock pins over the slew target, 1 router violations

The nine clock pins are ``u_hc_frontend.hc_rsp_rdata[19]`` (112.2 ps, on a
branch net of the gated rdata_clk tree, 60 um from the branch buffer),
seven flip-flops of the BE handshake registers (57.1 to 58.5 ps, 77 to 100
um from the buffer of their leaf net) and ``u_hc_frontend.u_decode.
keep_low[0]`` (55.1 ps). The setup slack of every path that these
flip-flops launch was at least 696 ps. The round added nine BUFx12 clock
buffers, an HB1 at the SI pin of ``u_cmd_issue.g_bank[0].u_act_timer.
count[3]`` (-0.7 ps) and one at ``u_buffers.u_hc_rbuf_lo.u_macro/wd_in[24]``
(+2.0 ps), and an M2 blockage of 63 by 118 nm at the marker beside
``u_hc_rbuf_hi``. Legalization moved 13 cells. The neighbour rule then
removed the wires of 2,692 nets (R2's first round: 256).

Two versions of the marker repair were run. The first put a 0.1 um M2
blockage along the whole pin edge of each of the ten macros. Its detailed
route went 5,558 and 551 violations in the first two passes, stopped on
DRT-1231 at two pins that the round had not touched
(``u_cfg_regs.cycles_rfc[1]/D`` and ``u_pattern_engine.slot_line[3][3]/SI``),
started again and went 6,031, 1,024, 950, 563 and 532, then 488 after the
eleventh pass. It was stopped there. The second version, the blockage at the
marker only, is the one in commit 5fa3891. Its route stopped on DRT-1231 at
``u_hc_frontend.hc_rsp_rdata[220]/SI`` in the first pass (as in R2) and on
the same two pins in the third, and its third attempt went 5,389, 438, 404,
203 and 196 violations, and then stayed at 196 (200 at two passes) to the
64th pass. That attempt took 61 minutes, and the stage 134 minutes up to the
second round's checks.

The 196 violations left:

.. list-table:: Router violations after R3's first round
   :header-rows: 1

   * - Kind and layer
     - Count
   * - Metal spacing, M2 / M1 / M3 / M4
     - 90 / 37 / 14 / 2
   * - End-of-line keep-out, M2 / M3 / M5 / M4
     - 12 / 8 / 6 / 3
   * - Short, M3 / M2 / M4
     - 9 / 4 / 2
   * - End-of-line spacing, M3 / M2
     - 3 / 2
   * - Cut spacing, V4 / V5 / V3
     - 2 / 1 / 1

VDD or VSS is one of the two sources in 122 of them, and the other is most
often a clock trunk net: ``clk_cpu``, ``clknet_0_clk_ddr_tree``,
``clknet_0_clk_io``, ``clknet_0_clk_cpu_regs`` and the divided trees' first
nets near the divider gates (about 105, 50 to 60 um). These trunk nets carry
the tree's non-default rule of double spacing. They were not changed; their
wires were removed because one of their pins sits within 3 um of a new or
moved cell, and in a block that is otherwise routed the router then cannot
fit them again beside the rails. The rest are read data nets of the BE
write buffers and nets beside the moved cells.

The second round's checks on the first round's database, with its own
extraction, gave:

.. code-block:: text

   Clock slew at TT: worst 56.6 ps over 11897 register clock pins, 7 over 55 ps
   hold  default all      WNS     -5.0 ps  TNS       -6.0 ps       2 failing
   7 register clock pins over the slew target, 196 router violations

The clock buffers met the slew limit: the worst register clock pin went
from 112.2 to 56.6 ps at TT (limit 60). Hold, however, now missed by 5.0 ps
on two endpoints after the reroute, and the router left 196 violations.
The second round was stopped before its detailed route: another round of
about an hour, with the sign-off run after it, did not fit the time left.
The database is therefore not a candidate for sign-off.

Next, from this: the neighbour rule must leave nets with a non-default rule
(the clock trunks, 47 nets in R2's routed database, each of the trunk nets
named above among them) alone. The eco stage now does so for the nets of
neighbours; the nets of new, moved or resized cells still all lose their
wires. That change has not been run yet. The DRT-1231 retry restarts the whole detailed route
each time (three attempts here), so the pins that it names in one run
should lose their wires before the first attempt of the next.


3 Workload power of R2
----------------------

``make analysis-power`` read R2's final database and SPEF
(``POWER_DB`` and ``POWER_SPEF`` set, four threads) with the switching
activity of the workload run, the same Verilator SAIF window of 25,530 ns
as R1's analysis (the run printed ``FIGURE hc_pattern_cycles 23``). The
groups and the annotation are as in the record of R1's analyses: 10,532 of
11,887 flip-flop outputs, every macro input and input port annotated, and
the 2,176 macro read outputs left without activity, so the logic that reads
the buffers is understated.

.. list-table:: Workload power of R2 (mW)
   :header-rows: 1

   * - Group
     - Cells
     - SS
     - TT
   * - clk_ddr registers
     - 7,870
     - 6.47
     - 7.71
   * - clk_ddr clock tree
     - 513
     - 4.86
     - 5.86
   * - clk_ddr logic
     - 41,590
     - 5.06
     - 5.73
   * - clk_cpu registers
     - 2,726
     - 1.81
     - 2.14
   * - clk_cpu clock tree
     - 197
     - 1.41
     - 1.70
   * - clk_cpu logic
     - 7,980
     - 1.61
     - 1.93
   * - clk_io registers
     - 1,291
     - 0.26
     - 0.29
   * - clk_io clock tree
     - 103
     - 0.29
     - 0.34
   * - clk_io logic
     - 5,752
     - 0.09
     - 0.06
   * - logic feeding more than one domain
     - 767
     - 0.07
     - 0.04
   * - logic driving output ports only
     - 3,421
     - 0.31
     - 0.35
   * - eight fakeram7_64x256 (estimate)
     - 8
     - 18.35
     - 18.35
   * - two fakeregfile_64x64 (estimate)
     - 2
     - 8.87
     - 8.87
   * - fill and tap cells
     - 472,825
     - 0.00
     - 0.00
   * - total (estimate)
     - 545,045
     - 49.46
     - 53.36
   * - sign-off run of R2, ``test=workload``
     -
     -
     - 81.54

The total is 49.46 mW at SS and 53.36 mW at TT (R1: 47.80 and 51.44). The
clk_ddr clock tree grew from 323 to 513 cells with R2's smaller leaf
clusters and split nets, and its power from 4.37 to 5.86 mW at TT. The macros' figures are the specification's
estimates from their typical-only models and are the same at both corners.
The sign-off power check of R2 reads 81.54 mW at TT, 28 mW above this
figure. It takes its own activity from the whole workload run, with the
macro outputs switching, and those two differences are not separated here.


4 Static IR drop of R2
----------------------

The sign-off run of R2 wrote the voltage of every rail node (545,045 on
each rail). ``make analysis-ir RUN_NAME=r2`` drew them over the abstract's
macro outlines (``ir_vdd_r2.png`` and ``ir_vss_r2.png``, 14 mV full scale):

.. code-block:: text

   VDD worst drop 13.74 mV, 1.96% of 0.7 V, at (99.60, 130.56) um, u_buffers.u_hc_mask.u_macro
   VSS worst drop 13.64 mV, 1.95% of 0.7 V, at (99.60, 130.56) um, u_buffers.u_hc_mask.u_macro

The worst node of each rail is the supply pin of the HC mask register file,
between the two HC buffer SRAMs of the upper row, as in R1 (1.96%), where
the macros' estimated currents meet the densest logic. The limit is 2% per rail.

5 Timing models against the block
---------------------------------

The comparison of the models with the block (integration notes, section
11.1) was made again on R2's final database and models with the corrected
script of commit 5fa3891, one corner a session. The first comparison had
zeroed the source latency of clk_cpu and clk_io as well as that of clk_ddr,
which took the divider gates' latency out of the block's HC, BE and L3
figures and showed an offset of 108 to 159 ps that was not in the models.
With the fault removed, every setup and hold figure of the models equals the
block's figure without derate, at SS and at FF, and clock to output lies 3
to 8 ps above it. What remains is the 5% OCV derate that the models leave
out, at most 41 ps at SS and 24 ps at FF.

6 What was not done
-------------------

* No database of this session passed sign-off. R3's first round met the
  clock slew limit but left 196 router violations and a 5.0 ps hold miss,
  and its second round was stopped before routing (section 2).
* ``make signoff`` was not run as one command from a clean checkout. The
  flow takes about four hours, with the sign-off run after it, and a
  session must start it at once to finish.
* The clock insertion and skew targets were not attempted again; they stand
  in ``signoff/pending`` with R2's figures after three tree designs.
* The power and IR analyses above are of R2, not of a signed-off database.
