===========================================================
Run R14: third release run
===========================================================

1 Changes ahead of the run
--------------------------

Run R12 (run record R12 and R13) routed with setup missed at SS behind the
hold delay cells of the FF sessions at global route, and the eco stage of
R13 stopped in its second round on a supply net. Three changes were made
for R14, each after a stopped attempt of ``make signoff NUM_CORES=12`` in
a clean clone:

* Setup at SS at global route (commit c04a4b9, moved in 4ddc235). The
  func session at SS of the hold stage at global route
  (``grt_hold.tcl``) swaps the LVT cells of the worst path to every
  endpoint under 20 ps of setup at SS to their SLVT twins, after its own
  hold repair, with the procedure that the eco stage's SS session uses
  (``slvt_swap.tcl``). The margin covers R12's 5.2 ps between the
  global-route estimate (-27.5 ps) and extraction (-32.6 ps). An LVT cell
  and its SLVT twin have the same outline and pins, so no guide or wire
  changes. The first attempt (c04a4b9) made the swaps ahead of the hold
  repair, and the repair stopped:

  .. code-block:: text

     Setup at SS before swaps: worst 2.3 ps
     Pass 1: 28 endpoints under 20 ps, 194 cells swapped, worst now 47.6 ps
     [ERROR EST-0104] inconsistent parasitics state
     Error: grt_hold.tcl, 79 EST-0104

  A new ``estimate_parasitics -global_routing`` after the swaps, and
  swaps made inside the incremental global route, both stopped the same
  way in trials on the attempt's database; swaps after the repair ran
  through.

* Supply nets in the eco stage (c04a4b9). A router violation that names
  VDD or VSS passes only its signal net to the reroute; R13's second round
  had stopped with ``net VDD has no global-route guides``.

* Clock pin buffers grouped by place (e096a72). The second attempt (4ddc235)
  stopped in the clock pin step at global route (``grt_clock.tcl``):
  the tree builder had hung ``u_be_frontend.be_hand_write`` on a leaf net
  at 132.6, 87.8 um, about 100 um from seven other listed flip-flops of
  the same net near 30, 28 um. One BUFx4 at the centre of all eight
  stood 14 um from the seven and raised the eighth from 69.5 to 198.4 ps,
  and the next passes put buffers on the same spot:

  .. code-block:: text

     Pass 1: clock slew at TT worst 129.1 ps over 11897 register clock pins, 23 over 50 ps
     Pass 2: clock slew at TT worst 198.4 ps over 11897 register clock pins, 10 over 50 ps
     Pass 4: clock slew at TT worst 198.4 ps over 11897 register clock pins, 8 over 50 ps
     Error: grt_clock.tcl, 123 register clock pins over 50.0 ps remain after 3 passes

  The listed pins of a net now form groups of pins within 20 um of the
  group's first pin, each with its own buffer (``pin_groups.tcl``, used
  by the eco stage's clock pin repair too). On the attempt's global-route
  database the step then ended after three passes with the worst pin at
  46.0 ps and none over 50 ps.

The global route stage is not repeatable here: from the same clock tree
database (the same size in every attempt) on twelve threads, it wrote
databases of 79,701,583, 79,486,732 and 79,657,542 bytes in the first
attempt, the second and R14. The clock pin step after it found 23 pins
over 50 ps in the second attempt and 9 in R14, as in R12. R14's figures from there to the detailed route
match R12's (section 2). The cause was not traced.

2 Run R14 through the detailed route
------------------------------------

R14 is ``make signoff NUM_CORES=12`` in a clean clone of commit e096a72,
started at 14:38 with an empty ``build/``. The table gives the stage times,
read from the time stamps of each stage's database.

.. list-table:: Stage times of R14 on twelve threads
   :header-rows: 1

   * - Stage
     - End
     - Time (minutes)
   * - synthesis
     - 14:39:36
     - 1.4
   * - floorplan, power grid, scan
     - 14:40:47
     - 1.2
   * - placement
     - 14:47:14
     - 6.5
   * - clock tree with setup and hold repair
     - 14:51:04
     - 3.8
   * - global route with repair
     - 14:59:47
     - 8.7
   * - clock pins and hold at global route
     - 15:05:22
     - 5.6
   * - detailed route, with the incremental repair ahead of it
     - 15:45:44
     - 40.4

The clock pin step put buffers on the 9 register clock pins over 50 ps at
TT in three passes (worst 134.3, then 82.6, then 46.1 ps). The hold
sessions inserted 3,581 hold buffers in func mode at FF and 404 in shift
mode at FF, as in R12, for 78,489 instances. The func session at SS then
found setup at SS at -27.5 ps on global-route parasitics, R12's figure,
and swapped 251 cells:

.. code-block:: text

   Setup at SS before swaps: worst -27.5 ps
   Pass 1: 32 endpoints under 20 ps, 251 cells swapped, worst now 50.2 ps

The route stage's slew repair inserted 74 buffers and resized 11 cells. Its
timing report ahead of the detailed route shows setup met at SS; its hold
line (-64.6 ps at FF, 111 endpoints) comes from a session with both corners
loaded, where a divided clock takes the slow corner's latency up to its
divider gate at the fast corner too, and is not a figure of the flow. A
session with the fast corner alone (``report_hold`` in func mode,
global-route parasitics) gave -6.2 ps on one endpoint both before and
after the swaps, within the eco stage's repair. The detailed route ended
with no violation after eight passes, the same counts as R12:

.. code-block:: text

   Violations after passes 0 to 7: 31,396, 5,925, 4,311, 281, 77, 64, 64, 0

3 The eco stage
---------------

The eco stage of e096a72 found on its extraction of the routed database:
setup at SS +40.4 ps with nothing to swap (R12: -32.6 ps), hold at FF met
with one scan input at 4.5 ps under the 5 ps margin, and the one slew pin
of R13 (``_059300_/B``, 332.9 ps at SS). It put a BUFx4 on that pin and a
delay cell on the scan input and rerouted 11 nets. The detailed route then
left 137 Metal Spacing markers through its 64 passes, the count of R13, and
after a DRT-1231 restart (no access point for the SI pin of the unchanged
flip-flop ``u_pattern_engine.hc_col_line[4]``). The markers:

.. code-block:: text

   137 Metal Spacing: 92 on M2, 44 on M1, 1 on M3
   117 against VDD or VSS; every marker on one of 47 clock nets
   (clknet_0_*, clk_cpu, clk_io, delaynet_*, u_clkgen.clk_root, ...),
   the other source one of 10 signal nets in the other 20

All 47 nets carry the tree builder's non-default rule (CTS_NDR_*: 36 nm
spacing on M1 to M3, twice the technology's 18 nm), and none of them was
among the nets that the round rerouted. One marker read in full,
``clknet_0_clk_cpu_regs`` against VDD at 145.60, 89.38 um on M1, spans
the 18 nm between the rail's edge (y 89.379 um) and the clock net's
shape: legal by the technology's spacing, short of the rule's. No wire
runs on M1, so the M1 markers are pin or via shapes. The route stage's
router had ended with none of them. The second round of that stage was
stopped at 16:31: it would have rerouted the 47 clock nets, as R3's
second round did with the same result (run record R3, section 2).

Commit 13b92f4 routes the nets that keep their wires without their
non-default rule during the eco stage's detailed route and restores the
rules before the database is written; a rerouted net keeps its rule. The
clone was moved to 13b92f4 at 16:34, and ``make signoff NUM_CORES=12``
run again in it. The stages up to the detailed route have the same inputs
in both commits and were not run again; the eco stage started from R14's
routed database. Its first round made the same repairs, rerouted the same
11 nets, and routed in two passes (13, then 0 violations, 12 minutes):

.. code-block:: text

   47 nets that keep their wires are routed without their non-default rule
   Rerouting 11 nets, 7 of them for wires at a new or moved cell
   Violations after passes 0 and 1: 13, 0

The second round found every target met on its own extraction and passed
the database on:

.. code-block:: text

   Setup at SS before swaps: worst 40.4 ps
   Slew at SS: worst 300.5 ps over 176357 input pins, 0 over 310 ps
   Clock slew at TT: worst 49.8 ps over 11897 register clock pins, 0 over 55 ps
   hold  default all      WNS      0.0 ps  TNS        0.0 ps       0 failing
   Setup, hold, slew, clock slew and the router's rules are met on the routed layout, nothing to repair

Finishing placed 464,855 fill cells (543,420 instances) and wrote the
final database at 16:56.

4 Sign-off of R14
-----------------

The sign-off run beside the views and the project's checks (``make
signoff``, from 16:56 to 17:24) passed every check but one:

.. code-block:: text

   FAIL  record       16 of 17 items passed
           fail setup_slack_ns: 0.040412, recorded as 0.009566 (within 0.025)
   SIGNOFF FAIL skylark_dmc (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``runs/signoff.csv`` held the slack figures of R2. Setup at SS had moved
from +9.6 to +40.4 ps, more than 2% of the 1.25 ns period, by the SLVT
swaps at global route. As the sign-off command asks after a change that
moves a figure, ``signoff run --only slack --record`` (its own ``--out``,
5.6 minutes) renewed the three slack figures from the same database
(setup +40.4 ps, hold +5.6 ps), and the whole sign-off run was made again
on twelve jobs from 17:35 to 18:01:

.. code-block:: text

   PASS  record       17 of 17 items passed
   SIGNOFF PASS skylark_dmc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in a clone outside the project's working
folder; ``signoff lock`` passes in the main checkout. The routing check
notes that it holds nets with a non-default rule to the LEF's spacing, as
the eco stage's route now does for the nets that keep their wires.

.. list-table:: Worst paths of R14 by mode and corner, second sign-off run (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Worst setup path
     - Hold
     - Worst hold path
   * - func, SS
     - +40.4
     - ``u_be_scheduler.be_cmd_bg[0]`` to ``u_cmd_issue.g_bank[5].u_pre_timer.count[5]``
     - +20.5
     - ``u_be_frontend.write_col[4]`` to ``u_be_frontend.be_hand_col[4]``
   * - func, TT
     - +278.7
     - ``div_sync`` to ``u_clkgen.phase_hold``
     - +13.4
     - as at SS
   * - func, FF
     - +350.5
     - ``div_sync`` to ``u_clkgen.phase_hold``
     - +5.6
     - ``u_dfi_datapath.captured_data[163]`` to the SRAM ``u_buffers.u_be_rob_hi.u_macro``
   * - shift, SS
     - +5,078.4
     - ``be_rsp_ready`` to ``u_be_frontend.u_rdata_gate``
     - +20.5
     - as func at SS
   * - shift, FF
     - +5,395.9
     - ``be_rsp_ready`` to ``u_be_frontend.u_rdata_gate``
     - +5.6
     - ``u_be_frontend.write_col[4]`` to ``u_be_frontend.be_hand_col[4]``

Other figures of the run: worst slew 300.5 ps at SS (limit 320), worst
register clock pin slew 49.8 ps at TT (limit 60), IR drop 1.96% on VDD
and 1.95% on VSS at the HC mask register file, power 81.58 mW at TT on the
workload run, 857,391 um of wire and no router, routing or DRC violation
(the deck on 88 of the die's 437 windows), LVS passed, 72,903 placed
cells, SLVT 0.38% of instances (project check), mutants 28 of 30 and 19 of
20 caught.

The project's checks (``make -k checks``, beside the first sign-off run)
passed the floorplan and scan check, the SLVT share, scan shift through
the 16 chains, the four-state simulation and the mutant equivalence, and
failed on the clock figures, which are listed in ``signoff/pending``:

.. code-block:: text

   clock      SS: insertion  limit  skew  limit    FF: skew
   clk_ddr        468 ps      350   141    80          113
   clk_cpu        502 ps      420   160    80          140
   clk_io         455 ps      420   120    80           92
   clk_cpu/clk_ddr                  119    80          100
   clk_ddr/clk_io                   118    80           95

These are worse than R10's on clk_ddr and clk_cpu (440 and 463 ps,
skews 119 and 132 ps at SS). R14's clock tree comes from the same tree
scripts as R10's on another placement; the cause of the difference was not
traced.

5 What R14 is and is not
------------------------

R14 is one clean clone, run from an empty ``build/``. The stages up to the
detailed route ran as ``make signoff`` of commit e096a72; the eco stage,
finishing, the views, the project's checks and the first sign-off run ran
as ``make signoff`` of commit 13b92f4 in the same clone, whose changes from
e096a72 lie in the eco stage alone, so the make file's content stamps kept
every stage before it. It is therefore not the single command from a clean
checkout that the release asks for. Its times: 67.6 minutes to the routed
database (14:38 to 15:46), 21.3 minutes for the passing eco stage and
finishing (16:35 to 16:56), 28 minutes for the first sign-off run beside
the views and checks, and 26.5 minutes for the second. The first eco attempt
(16:00 to 16:31) was stopped.

``signoff run --release`` on the same database, in the same clone, with
its own ``--out`` (18:07 to 18:33, twelve jobs), ended:

.. code-block:: text

   SIGNOFF PASS skylark_dmc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
