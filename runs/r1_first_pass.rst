=========================================
First full pass to GDS and sign-off, R1
=========================================

1 Run
-----

Run R1 is ``make finish`` and ``make views`` on commit 4bb4342 with twelve
threads, followed by the whole sign-off run (``signoff run`` with
``--record``, ten jobs). It is the first pass that reached a routed
database, GDS and every sign-off check. The hold repair after the tree used
the HB delay cells for the first time, and the global router kept more
room on M2 and M3 than in C1.

The table below gives each stage of the flow with its time and result.

.. list-table:: Stages of R1
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 4 min
     - 59,792 cells, 20,344 um2 with the macros
   * - floorplan, power grid, scan, placement
     - 19 min
     - 68,157 instances, 56% of the core, setup met on ideal clocks
   * - clock tree and setup repair
     - 5 min
     - 68,665 instances, setup met
   * - hold repair, func
     - 2 min
     - 5,308 buffers (C1: 11,586); before repair -141.7 ps on 2,607 endpoints
   * - hold repair, shift
     - 1 min
     - 547 buffers; before repair -29.0 ps on 201 endpoints
   * - global route
     - 15 min
     - no overflow, 997,368 um, M2 45.4% used, setup met
   * - detailed route
     - 76 min
     - 0 violations after six passes, peak 31 GB
   * - fill, GDS, extraction
     - 5 min
     - 556,956 instances with 482,436 fill cells

The detailed router converged where C1 did not. Its violations fell from
22,039 after the first pass to 2,617, 1,431, 93, 9 and 0:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22039.
   [INFO DRT-0199]   Number of violations = 2617.
   [INFO DRT-0199]   Number of violations = 1431.
   [INFO DRT-0199]   Number of violations = 93.
   [INFO DRT-0267] cpu time = 13:16:31, elapsed time = 01:15:33, memory = 26501.59 (MB), peak = 31013.62 (MB)

2 Sign-off of the routed database
---------------------------------

The whole sign-off run took 59 minutes. Lock, size, design, crossings,
bench, coverage, equiv, placement, grid, LVS, parasitics, corners, power,
macros, IR drop, gatesim, routing, DRC, mutants, rtl, exceptions,
constrained, sdc and goals passed. Four checks failed, as the table shows.

.. list-table:: Checks that failed on R1
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - structure
     - 8 constant outputs
     - ``dfi_act_n_p1`` and seven command address bits are constant by the
       DDR4 encoding and were not listed
   * - slack
     - hold -59.1 ps at FF, 86 endpoints in func and 99 in shift; setup met
       with 15.0 ps on clk_ddr
     - the hold repair after the tree used placement estimates; the worst
       paths end at scan inputs of the L3 pass-through and the HC front end
   * - electrical
     - 55 pins over the 320 ps slew limit at SS; 16 ports without a buffer
     - long data nets after routing; ``scan_out`` driven by the last scan
       flip-flop of each chain
   * - clocks
     - 14 register clock pins over 60 ps of slew at TT, worst 214.7 ps
     - one clk_cpu branch net drives 18 leaf buffers and one flip-flop; two
       leaf nets of the HC front end and one of the L3 pass-through are too
       long

Port skew at the port registers passed at every corner (clk_ddr 36.4 ps
against 62.5 ps, clk_cpu 55.8 ps against 125 ps, clk_io 20.7 ps against
250 ps at SS). Static IR drop passed, with the macro power of the
specification and the supplies fed over the M9 pins.

The worst setup and hold paths of each mode and corner, as the sign-off
run timed them with extracted parasitics, are given below (ns).

.. list-table:: Worst paths of R1 by mode and corner
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Worst setup path
     - Hold
     - Hold misses
   * - func, SS
     - +0.0150
     - ``u_be_scheduler.be_cmd_ba[1]`` to ``u_cmd_issue.g_bank[14].u_act_timer.count[5]``
     - -0.0371
     - 15
   * - func, TT
     - +0.3431
     - ``div_sync`` to ``u_clkgen.phase_hold``
     - -0.0508
     - 30
   * - func, FF
     - +0.4018
     - ``div_sync`` to ``u_clkgen.phase_hold``
     - -0.0591
     - 86
   * - shift, SS
     - +4.9575
     - ``be_rsp_ready`` to ``u_be_frontend.u_rdata_gate`` enable
     - -0.0371
     - 23
   * - shift, TT
     - +5.2040
     - ``be_rsp_ready`` to ``u_be_frontend.u_rdata_gate`` enable
     - -0.0508
     - 40
   * - shift, FF
     - +5.3350
     - ``be_rsp_ready`` to ``u_be_frontend.u_rdata_gate`` enable
     - -0.0591
     - 99

Every worst hold path of R1 runs from ``u_hc_frontend.hc_hand_stamp[5]`` to
the scan input of ``u_l3_passthru.west_stage[424]``, a chain link between
two clk_cpu flip-flops whose clock arrivals differ by more than the hold
repair after the tree had estimated.

3 Clock figures
---------------

The project's clock script measured the routed database with the extracted
parasitics of R1. The table gives the latest insertion delay and the skew
of each clock.

.. list-table:: Clock figures of R1 from extracted parasitics (ps)
   :header-rows: 1

   * - Figure
     - clk_ddr
     - clk_cpu
     - clk_io
     - Limit
   * - Latest insertion, SS
     - 406.7
     - 442.3
     - 379.5
     - 350, 420, 420
   * - Skew within the clock, SS
     - 91.4
     - 142.9
     - 58.8
     - 80
   * - Skew against clk_ddr, SS
     - n/a
     - 95.5
     - 82.4
     - 80
   * - Latest insertion, FF
     - 268.0
     - 317.2
     - 249.1
     - 350, 420, 420
   * - Skew within the clock, FF
     - 74.8
     - 111.7
     - 48.6
     - 80
   * - Skew against clk_ddr, FF
     - n/a
     - 82.6
     - under 80
     - 80

The clk_cpu tree holds the HC port registers on the north edge and both
L3 pass-through stages on the west and east edges, so its leaves lie
farther from the root than those of the other clocks. The LVT tree of
clk_ddr reaches 407 ps at SS against 350 ps.

The project's own checks were run on the final database of R1 and its
extracted parasitics (``make checks``). The floorplan and scan check, the
SLVT share (0%), the scan shift through all 16 chains of the placed
netlist and the four-state simulation passed. The clock figures missed
six limits at SS and two at FF, as the table shows. ``make checks-faults``
was then run on the same database, and each of the five checks failed on
its planted fault: a rotated and moved macro, a pin on the wrong edge and
a broken chain for the floorplan check, four delay cells ahead of one
clk_ddr flip-flop, SLVT cells over the share, a scan enable tied low in
chain 5, and a status flag without its reset.

4 Fix that follows
------------------

The misses of slack, electrical and clocks are repaired on the routed
database by a scripted stage, ``eco`` (section 5). The constant outputs are
listed in the sign-off configuration with their reasons, and the structure
check then passed on the final netlist of R1 (``signoff run --only
structure``, 7 of 7 items, 8 constant outputs listed). Insertion delay
and skew need a new tree: smaller leaf clusters (the tree builder's
diameter of 50 um leaves nets of 30 flip-flops over 60 ps at TT), the
L3 pass-through stages on branches of their own, and the split of the
upper clk_cpu levels that the ECO does by hand. That needs a pass from the
tree onward and was not run.

One part of it was tried on the placed database of R1: the tree stage
alone, with leaf clusters of at most 20 sinks and 30 um instead of 32 and
50 um, in a scratch folder (trial T1, not committed). The table compares
the tree stage's own estimates (placement parasitics, clock wires on M5,
SS) of R1 and T1. The tree of T1 was not repaired, routed or extracted.

.. list-table:: Clock estimates of the tree stage, R1 against trial T1 (ps)
   :header-rows: 1

   * - Figure
     - R1
     - T1
   * - clk_ddr latest insertion, skew
     - 403.9, 57.4
     - 394.0, 45.7
   * - clk_cpu latest insertion, skew
     - 449.8, 135.8
     - 407.8, 84.0
   * - clk_io latest insertion, skew
     - 396.7, 47.0
     - 403.7, 68.0
   * - clk_ddr against clk_cpu, skew
     - 66.1
     - 81.9
   * - clk_ddr against clk_io, skew
     - 45.9
     - 67.4

Smaller clusters halve the worst clk_cpu skew and bring its insertion
under 420 ps on the estimate, but clk_ddr stays about 45 ps over 350 ps and
the skews against clk_ddr grow. The clk_ddr insertion needs a shallower
tree from the root, not smaller leaves alone.

5 Repair on the routed database
-------------------------------

The stage ``eco`` reads the routed database of R1, extracts its
parasitics, repairs and routes the changed nets again. Its first forms did
not finish, as the table shows. Each was stopped by hand.

.. list-table:: Forms of the eco stage tried on R1
   :header-rows: 1

   * - Form
     - Repairs
     - Nets to route again
     - Result
   * - fast corner, hold only
     - 102 hold buffers
     - 882
     - incremental global route in minutes; stopped in detailed routing to
       add the other repairs
   * - both corners, scan output buffers, split of the overloaded clk_cpu
       branch net, slew and hold
     - 495 hold buffers, 13 slew buffers, 2 clock buffers, 16 port buffers
     - 4,205
     - incremental global route still in maze routing after 36 minutes,
       also when limited to 10 rounds
   * - the same, guides built afresh for all nets
     - as above
     - 4,205
     - detailed router at 1,081,667 violations and 34 GB after 30% of its
       first pass
   * - fast corner, port buffers, clock split, slew and hold
     - 309 hold buffers
     - 3,577
     - incremental global route still in maze routing after 8 minutes
   * - fast corner, port buffers and hold
     - 176 hold buffers, 16 port buffers
     - 949
     - incremental global route in 2 minutes; detailed router at 276,219
       violations and 25 GB after 30% of its first pass
   * - the same, parasitics extracted in a session of their own
     - 176 hold buffers, 16 port buffers
     - 949
     - detailed router at 8,938 violations and 23 GB after 30% of its first
       pass, at the pace of a route from scratch; stopped to end the session

The split of the clk_cpu branch net moved the latency of 19 leaves and
brought new hold misses, so the hold buffers tripled, and the incremental
global router did not converge on that many nets near the crowded west
and north edges.

The violations of the detailed router came from the stage itself: it
extracted parasitics in the session that then routed, and extraction
rewrites the wires it reads (OpenROAD bug report "extract_parasitics corrupts
the routing it measures"). With the parasitics taken from a session of
their own (``extract.tcl``), the first pass found 8,938 violations at 30%
instead of 276,219, but it still visits the whole block like a route from
scratch, about 75 minutes with the passes that follow. The committed stage
is this last form, as ``make eco``, outside the chain that ``make finish``
follows, so the final database of R1 carries no repair.

6 Not checked
-------------

No repaired database exists, so the misses of section 2 stand as R1 found
them. The hand-off views of R1 were written (``make views``) but not read
back by another tool. Gate-level simulation and power used the final
netlist of R1; no timing-annotated simulation was run.
