===========================================================
Runs R12 and R13: second release run, and setup at SS
===========================================================

1 Run R12
---------

R12 is ``make signoff NUM_CORES=12`` as one command in a clean clone of
commit de54e7a, whose flow is that of f7d2dc1 (the eco stage with slew
repair at SS, run record R10 and R11). It started at 02:53 with an empty
``build/`` and was stopped at 06:14, 35 minutes into the first eco round,
because its routed database missed setup at SS, which the eco stage of
that commit neither judges nor repairs (section 2). The sign-off run would
have failed its timing check.

The table gives the stage times, read from the time stamps of each
stage's database.

.. list-table:: Stage times of R12 on twelve threads
   :header-rows: 1

   * - Stage
     - End
     - Time (minutes)
   * - synthesis
     - 02:56
     - 3.0
   * - floorplan, power grid, scan
     - 02:59
     - 2.9
   * - placement
     - 03:14
     - 14.6
   * - clock tree with setup and hold repair
     - 03:22
     - 7.9
   * - global route with repair
     - 03:43
     - 21.6
   * - clock pins and hold at global route
     - 03:57
     - 14.2
   * - detailed route, with the incremental repair ahead of it
     - 05:39
     - 101.5

Placement again differs from R10's. Global route held 74,344 instances
(R10: 74,335). The clock pin step put 6 BUFx4 on 9 register clock pins over
50 ps at TT, as in R10. The hold sessions at global route inserted 3,581
hold buffers in func mode at FF and 404 in shift mode at FF (R10: 2,777 and
413), for 78,489 instances before the detailed route (R10: 77,525). The
detailed route took 8 passes and ended with no violation:

.. code-block:: text

   Violations after passes 0 to 7: 31,396, 5,925, 4,311, 281, 77, 64, 64, 0

2 Setup at SS on the routed database
------------------------------------

The route stage's report ahead of the detailed route, on global-route
parasitics, already showed the miss:

.. code-block:: text

   Timing before detailed route
   setup slow    clk_ddr  WNS    -27.5 ps  TNS     -103.6 ps       5 failing

R10 had no failing endpoint at the same point. On the eco stage's own
extraction of the routed database (``eco_1.spef``), timed at SS with the
func SDC, the same five endpoints fail:

.. code-block:: text

   u_pattern_engine.candidate_line[3][4]$_DFF_P_/D   -32.65 (VIOLATED)
   u_pattern_engine.candidate_line[3][1]$_DFF_P_/D   -24.24 (VIOLATED)
   u_pattern_engine.candidate_line[3][3]$_DFF_P_/D   -22.83 (VIOLATED)
   u_pattern_engine.candidate_col[3][1]$_DFF_P_/D    -21.26 (VIOLATED)
   u_pattern_engine.candidate_col[3][4]$_DFF_P_/D    -12.92 (VIOLATED)

The worst path runs from ``u_hc_queue.valid[2]`` through the candidate
selection of the pattern engine and holds four HB4xp67 delay cells of the
hold repair at global route, with 339 ps between them:

.. code-block:: text

     1    1.3   38.1   68.2  824.0 ^ hold20804/Y (HB4xp67_ASAP7_75t_L)
     1    1.2   34.9  106.6  982.3 v hold20805/Y (HB4xp67_ASAP7_75t_L)
     1    0.7   27.0   80.0 1548.2 v hold19375/Y (HB4xp67_ASAP7_75t_L)
     1    1.0   32.1   83.7 1673.6 v hold19376/Y (HB4xp67_ASAP7_75t_L)
                            -32.6   slack (VIOLATED)

Each hold session at global route loads one corner, so the FF session that
placed these cells could not see setup at SS. The first two stand inside
the path, ahead of a gate whose other fanout reached a hold endpoint. In
R10 the same sessions happened to leave setup met. The eco stage of
de54e7a timed hold at FF and slew at SS only, so it would have passed the
miss to the sign-off run.

3 Fix
-----

Commit 111277c adds an SS session to each eco round
(``setup_cells.tcl``, on the round's extraction). It takes the worst path
to every endpoint under 5 ps of setup slack, lists the LVT cells on it
outside the clock network, and swaps them to their SLVT twins, timing
again after each pass, until no endpoint is under the margin. An LVT cell
and its SLVT twin have the same outline and pins (their LEFs differ only
in the threshold-voltage implant layer), so the round applies the list
without moving a cell or rerouting a net, and the next round's hold
session at FF sees the faster cells. The session fails the stage where
swaps cannot bring setup to zero.

Tried on R10's final database with a margin of 20 ps, the session swapped
67 cells in one pass and took setup at SS from +10.9 to +42.1 ps.

The cause lies in the hold repair at global route, which can place a
delay cell on a path with little setup margin at SS. That repair was not
changed in this run.

4 Run R13
---------

R13 takes R12's routed database and runs the eco stage of commit 94ed5eb
(twelve threads). A first attempt on 111277c stopped at once, because the
database keeps the brackets of a flattened instance name escaped, so the
first swapped instance was not found. 94ed5eb looks the name up in both
forms.

The first round's SS session swapped 59 cells in one pass:

.. code-block:: text

   Setup at SS before swaps: worst -32.6 ps
   Pass 1: 5 endpoints under 5 ps, 59 cells swapped, worst now 12.4 ps

With the swaps applied, hold at FF stayed met, with one scan input at
4.5 ps under the 5 ps margin. The round put one BUFx4 on the one pin over
the slew target (``_059300_/B``, 332.9 ps at SS) and one delay cell on that
scan input, and rerouted 11 nets. The detailed route took 79 minutes and
ended its 64 passes with 137 M2 spacing violations:

.. code-block:: text

   Violations after passes 0 to 2: 161, 137, 298, then 137 through pass 64
   137 violation type: Metal Spacing (117 against VDD or VSS, on clock and signal nets)

None of the markers lies within 0.1 um of a swapped cell. Their cause was
not traced. The second round found setup at SS at +12.4 ps with nothing
left to swap, hold at FF met, the worst slew at SS 300.5 ps and the worst
register clock pin slew at TT 49.8 ps, and then stopped on the nets of the 137
violations:

.. code-block:: text

   Error: eco.tcl, 468 net VDD has no global-route guides

The round takes every net that a marker names, the supply nets too, and
its check that each rerouted net has guides fails on VDD, which the global
router never routes. The eco stage leaves the supply nets out of the
router's violations in no commit so far. ``make finish`` and the sign-off
run were therefore not reached, and R13 has no sign-off figure.

5 What was not done
-------------------

* No sign-off run was made on R12 or R13. The last SIGNOFF PASS is R11
  (R10's routed database with the eco stage of f7d2dc1).
* The eco stage of 94ed5eb has repaired setup on one database only. Its
  round there left M2 spacing violations against the supply nets, and the
  next round stopped on them, so the eco stage fails on R12's database.
* The hold repair at global route still places delay cells without a view
  of setup at SS, which is the cause of R12's miss.
* Clock figures, views, IR maps and power were not measured on R12 or R13.
* The output port buffers of R10 stand far from their ports:
  ``scan_out_buffer_103402`` drives ``scan_out[10]`` from (53.7, 129.6) um to
  the east edge at x = 222.5 um, and ``output1750`` drives ``be_rsp_error``
  from (126.5, 54.5) um to the west edge, which explains their 428.6 and
  328.9 ps at SS. The placement stage does not hold the port buffers at
  their ports.
