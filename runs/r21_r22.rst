==========================================================================
Runs R21 and R22: clock gates timed in the shift mode, and a stopped layout
==========================================================================

R21 takes R20's placement through the flow of commit 20c958e, in which every
timed session reads sequential libraries whose clock gate arcs carry no
condition, and signs it off. R22 is the layout run of commit 58ac510 with
the RTL mends of this round; it was stopped in the hold stage after global
route (section 3).

1 Shift-mode hold from input ports
----------------------------------

R20's sign-off run missed hold in the shift mode on 86 endpoints at FF (down
to -17.1 ps), all on paths from ``scan_in`` and ``l3_rsp_in`` to clk_cpu and
clk_io registers. An OpenROAD session on R20's ``eco_7.odb`` with
``eco_7.spef``, the FF libraries of the platform and the shift constraints
reported "No paths found" from ``scan_in[13]`` and a worst hold slack of
+9.25 ps. The platform's sequential libraries put the condition
``(ENA) + (!ENA * SE)`` on the CLK to GCLK arcs of the clock gates. The shift
mode holds ``scan_mode`` at 1, so the test enable of the clk_cpu and clk_io
divider gates is 1, and OpenSTA passes no clock edge through them: every
register behind them was untimed in the flow's shift sessions. The sign-off
run reads copies of those libraries without the condition. With the same
copies, the session above reported -17.12 ps on ``scan_in[13]`` to
``u_l3_passthru.l3_rsp_out[8]/SI``, the sign-off run's figure, and a total of
-411.6 ps.

Commit 20c958e adds ``flow/scripts/libraries.tcl``: each timed session reads
run-time copies of the sequential libraries in ``FLOW_DIR/liberty`` with the
condition taken out (40 arcs a library), and the stage stops if a library
holds none. The shift eco rounds drop the 45 ps port margin of a7a676c,
which had stood in for the unknown cause. The func mode is unchanged: R21's
tree stage repaired the same 4,219 func hold endpoints as R20's, with the
same figures.

2 VDD drop
----------

R20's worst VDD drop, 14.0 mV at ``clkbuf_3_4_0_clk_ddr_tree_regs`` (147.2,
87.75), lay on the rail at y 87.75 um, the first row above
``u_be_rob_lo``. The 43 instances under 687.5 mV all sat on that rail
between x 141 and 151 um. The core's M5 straps stopped 2.0 um from the
macros, at y 87.732 um, and pdngen put no via stack on that rail, so it was
fed every 43.2 um, and the same held for the row above the HC SRAMs at
y 156.87 um. With a halo of 1.5 um (commit 20c958e) on R20's floorplan, the
rails above every macro get their via stacks; the longest VDD rail stretch
without one falls from 43.2 to 10.1 um (VSS 10.2 um, unchanged), and pdngen
gives no warning. At 1.0 um two M5 to M6 vias beside ``u_be_mask`` were
left out (PDN-0110). The next worst point of R20 away from those rails was
the HC mask register file at 13.8 mV (1.97%) on both rails.

No layout with the new grid has reached the IR check: R21 keeps R20's
grid, and R22 was stopped before routing.

3 Run R22
---------

R22 is ``make signoff NUM_CORES=12`` in a clean clone of 58ac510, started
at 16:17 beside the last stages of R21 (8 threads). The netlist holds the
restart after a full reset and the BE activate rule of this round.

.. list-table:: Stages of R22
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - Synthesis
     - 16:19
     - 65,541 cells, 20,991.5 um2 with the macros
   * - Floorplan to placement
     - 16:34
     - 52.8% at floorplan, 57% placed (22,921 um2), 75,488 instances
   * - Clock tree and hold
     - 16:58
     - func: 4,331 hold buffers (-64.9 ps before); shift: 1,521 hold
       buffers (-39.4 ps before, 1,086 endpoints)
   * - Global route
     - 17:22
     - 1,127,158 um, 80,420 nets, 8.6 minutes
   * - Hold at FF, func
     - 17:26
     - 2,732 hold buffers (-59.4 ps before)
   * - Hold at FF, shift
     - stopped at 18:30
     - 585 hold buffers (-27.4 ps before, 163 endpoints), 145 of the
       endpoints repaired being D pins of ``u_l3_passthru.west_stage``,
       ``u_hc_frontend.hc_fill_data`` and ``u_be_frontend.be_fill_data``
       behind input ports

The detailed placement after that repair moved cells by 14,899.8 um in all
(20.0 um at most; R21's session: 526.7 um and 4.2 um), and the incremental
global route that followed ran for 62 minutes on one thread in the maze
router (``FastRouteCore::mazeRouteMSMD`` under
``GlobalRouter::updateDirtyRoutes``, seen with gdb) without finishing. The
run was stopped at 18:30, since it could no longer finish its sign-off run
within the working session. The cause is not traced further. The repaired
paths are real in the sign-off run's shift mode: the scan flip-flops' D hold
checks carry no condition on SE, and R20's sign-off run missed hold on
``l3_rsp_in[135]`` to ``u_l3_passthru.west_stage[135]``. The density around the L3 port registers on the west edge and the size of
that repair in one session are the likely causes of the displacement; neither
was tested.

4 Run R21
---------

R21 is R20's placement, in a clone of 20c958e, taken through the stages of
that commit from the clock tree on 8 threads (``make -o build/flow/place.odb``),
then ``make -o build/flow/place.odb signoff NUM_CORES=12`` from the routed
database. R21's RTL, bench and grid are R20's; only the timed sessions'
libraries and the eco margin differ.

.. list-table:: Stages of R21
   :header-rows: 1

   * - Stage
     - Result
   * - Clock tree and hold
     - func as R20 (4,219 buffers); shift: 178 buffers (-11.6 ps before,
       2 endpoints; R20: 295 buffers, -7.7 ps, 52 endpoints)
   * - Hold at FF after global route
     - func: 2,856 buffers (-27.1 ps before); shift: 241 buffers (-7.7 ps
       before, 1 endpoint)
   * - Detailed route
     - 0 violations
   * - Extraction of the routed database, FF, shift constraints
     - worst hold -0.35 ps on one endpoint
       (``u_slack_monitor.burst_history[43]/SI``), against -17.1 ps on 86
       endpoints in R20's sign-off run; func worst +2.63 ps before the eco
       stage
   * - Eco stage
     - round 1 (func): one endpoint at -0.3 ps, five delay cells; round 2
       met; round 5 (shift): 45 endpoints under the 6.5 ps target, all met
       before repair, 45 delay cells, mostly on ``l3_rsp_in`` to
       ``u_l3_passthru.west_stage`` D pins; rounds 6 and 7 met
   * - Sign-off run
     - 19:23 to 19:56, 12 threads less the side jobs

The sign-off run (``signoff run``, from ``make signoff``) gave SIGNOFF FAIL
with 26 checks passed. Slack failed only on two items: the pending rows for
shift hold at FF and TT had nothing left under them. ir was open on the
pending row for VDD.

.. list-table:: Sign-off figures of R21
   :header-rows: 1

   * - Figure
     - R20
     - R21
   * - Setup, SS
     - +44.8 ps
     - +40.6 ps
   * - Hold, func, FF / TT / SS
     - +6.6 / +14.6 / +19.6 ps
     - +6.9 / +15.2 / +21.0 ps
   * - Hold, shift, FF / TT / SS
     - -17.1 / -9.8 / met
     - +6.0 / +9.4 / +6.9 ps
   * - VDD drop
     - 2.0036% (14.0 mV)
     - 2.1023% (14.7 mV) at the same buffer, R20's grid
   * - Power, workload run, TT
     - 83.1 mW
     - 83.0 mW
   * - Placed cells
     - 77,411
     - 76,932

Bench, coverage, mutants, gatesim, equivalence, DRC, LVS, routing, clocks
and the rest passed; R21's RTL and bench are R20's.

The ``make signoff`` command of R21 ran without the ``-o`` of the stages
before it in its side jobs, so the hand-off views' make began to build the
flow again from a new floorplan with the grid of 20c958e. It was stopped at
19:45 in its global route, before it reached the final database that the
sign-off run read. R21 therefore has no views and no project checks, and its
clock figures were not taken.

5 Open
------

- The current RTL (f58c139) is not laid out, and no layout has the grid of
  20c958e. The next layout needs the cause of R22's slow incremental global
  route.
- BE service under alternating and mixed HC backlogs and the 98-cycle
  random-direction stream keep run ``test=alternate`` failing
  (``signoff/pending``).
- The clock figures of R20 stand; no change to the tree stage was made.
