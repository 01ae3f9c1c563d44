===================================================================
Eco trials R4 to R6 and run R7: routing only the changed nets
===================================================================

1 Runs
------

Each of the four runs takes the routed database of run R2 (flow of commit
e219981 up to the hold sessions at global route, detailed route of commit
f762cae) and runs the eco stage on it from the first round, on twelve
threads:

* R4: the stage of commit b0daf6a, which keeps the wires of clock trunk
  nets near a change and reroutes every other net of a cell within 3 um of
  one. Stopped in its first round's detailed route.
* R5: the first version of the held route of section 2, with an M2 strip
  along the macro edge. Its first round ran to the end; the second round
  was stopped in its repairs when its checks had shown the clock buffers'
  miss of section 4.
* R6: the held route with the clock buffer beside the flip-flops and the
  strip on M2 and M3, with the held nets' guides cleared. Stopped after
  its second round, which left seven nets unrouted (section 5).
* R7: the stage of commit b9db39e, which keeps the held nets' guides and
  checks the third round's database in a fourth session. Its third round
  met the stage's targets; finish, the views and the whole sign-off run
  followed (sections 6 and 7).

R2's own eco round is not part of these runs. R2 stays the best
signed-off database unless section 5 says otherwise.

2 The held route
----------------

The eco stage's detailed route had been the cause of every miss that R3
left. Given a routed block with some nets unrouted, the detailed router
reroutes other nets beside them, the clock trunks among them (R3: 2,692
nets handed to it and 196 violations left after 64 passes, 122 of them
against the rails), and a pin it names in DRT-1231 restarts the whole route
(``[ERROR DRT-1231] Pin u_hc_frontend.hc_rsp_rdata\[220\]$_SDFF_PN0_/SI does
not have access point``, in R2, R3 and R4). A wire of type FIXED or a
dont_touch net does not stop it.

The router leaves special wiring alone and routes around it. Each round of
the stage now:

1. repairs as before, then legalizes with every unchanged placed cell
   locked, so that only new and resized cells move (R3: 13 unchanged cells
   moved and each cost its nets' wires);
2. removes the wires of the nets on new, moved or resized cells, of the
   nets in the router's last violations, and of every net with a wire on
   M1, V1 or M2 within 50 nm of a new or moved cell; the rule of R2 to R4,
   every net of every cell within 3 um, is gone;
3. routes those nets globally, as before;
4. holds every other routed net: its wire is taken off the net and kept,
   the same shapes (read with the wire path iterator, wire ends and vias as
   drawn) are added as the net's special wiring, the net is marked special
   and its global-route guides are cleared;
5. runs the detailed router, then removes the special shapes, clears the
   special mark and gives each held net its own wire back.

Two tool faults had to be met on the way, both in a scratch session on
R2's eco database with 33 nets unrouted:

* With the guides of the held nets left in, the router stopped before its
  first pass: ``[ERROR DRT-0218] Guide is not connected to design for net
  _025803_`` and a thousand more. The guides of a held net are therefore
  cleared.
* With the guides cleared, the router ran all 64 passes and then crashed
  while it wrote its access points back to the database::

     Signal 11 received
      2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
      3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)
      4# drt::io::Writer::updateDb(odb::dbDatabase*, drt::RouterConfiguration*, bool, bool)
      5# drt::TritonRoute::endFR()

  The database had been read from the routed .odb, whose access points
  the route stage's router had written. With every instance terminal's
  preferred access points and every library pin's access cleared before
  the route (``clearPrefAccessPoints``, ``clearPinAccess``), the router
  computed and wrote them afresh and ended without a fault. This is a
  fault of the tool; the workaround is in ``eco.tcl``.

In that scratch session the held route took 76,107 nets as 1,499,235
special shapes in 30 seconds, and the router ended with one violation after
its 64 passes, on one of the 33 nets. No held net lost or changed a shape:
every net of more than one pin had a wire afterwards.

3 Trial R4
----------

R4 ran the stage of commit b0daf6a. Its first round found the same misses
as R3's (hold -0.7 ps on one endpoint, nine register clock pins over 55 ps
at TT, the worst 112.2 ps, one router violation) and made the same repairs.
Leaving the clock trunk nets' wires near a change took the rerouted nets
only from 2,692 to 2,688. The detailed route stopped on DRT-1231 at
``u_hc_frontend.hc_rsp_rdata[220]/SI`` in its first pass, as in R2 and R3,
and its second attempt had 5,199 violations after the first pass (R3:
5,389). It was stopped there for the held route.

4 Trial R5
----------

R5's first round made R4's repairs with the held route. It rerouted 52
nets, 34 of them for a wire at a new or moved cell, held 76,097 nets as
1,498,065 special shapes, and the detailed router went 217, 17, 7, 4 and 2
violations, then held at 2 to the 64th pass (15 minutes, 17.1 GB peak).
Both violations were on ``u_buffers.u_hc_rbuf_hi.read_data[244]``, the net
of R2's last violation:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_buffers.u_hc_rbuf_hi.u_macro net:u_buffers.u_hc_rbuf_hi.read_data\[244\]
     bbox = (178.5110, 123.6510) - (178.5240, 123.6690) on Layer M2
   violation type: Short
     srcs: obstruction:  net:u_buffers.u_hc_rbuf_hi.read_data\[244\]
     bbox = (178.4940, 123.6510) - (178.5110, 123.6690) on Layer M2

The net leaves its SRAM pin on M4 at the macro's left edge (x = 178.524
um), drops by a V3 via to the M3 track next to the edge (x = 178.497) and
runs along it, and its via down to M2 there reaches to 13 nm of the
macro's M2 obstruction, against a spacing of 18 nm. The same net's M4
track further out is taken by ``read_data[240]``. In R2 the via stood at
y = 132.1 um; with a blockage over that marker (R4) the router moved it
down the same track; with the 30 nm M2 strip along the whole edge (R5) it
put it at y = 123.7 um over the strip. The strip is therefore drawn on M3
too, which shuts the edge track itself; a via on the next track out keeps
19 nm to the strip.

Round 2's checks on round 1's database gave:

.. code-block:: text

   Clock slew at TT: worst 63.3 ps over 11897 register clock pins, 9 over 55 ps
   hold  default all      WNS     -5.4 ps  TNS       -5.4 ps       1 failing

The BUFx12 that round 1 put at the driver of each listed pin's net had not
met the target: ``be_hand_line[5]`` went from 58.2 to 63.3 ps, and flip-flops
of the same leaf nets that had not been listed came to 55.3 to 57.7 ps.
The new net from the BUFx12 at 83.6 um to the flip-flop at 153.5 um was
routed on 32.5 um of M2, 33.7 um of M4 and 12.2 um of M3, where R2's tree
net had used M4 and M6. The slew there comes from the long wire, so a
driver at its near end cannot fix it. The clock buffer now goes beside the
listed flip-flops (one BUFx4 at the centre of the listed pins of one net)
and drives only short wires. Round 2 was stopped in its repairs, and the
hold miss of 5.4 ps at ``u_hc_frontend.toggle_seen/SI`` (a net rerouted in
round 1) was left to the next run's rounds.

5 Trial R6
----------

R6's first round made the repairs of R5's, with one BUFx4 for the six
listed flip-flops of ``clknet_2_2_0_u_be_frontend.hand_clk`` at their
centre (155.5, 31.6 um) and one each for the other three nets, and the
strip on M2 and M3. It rerouted 33 nets (20 for a wire at a new cell) and
the router went 132, 14, 3, 2, 2 and then 1 violation to the 64th pass (15
minutes, 14.8 GB peak): a short on M3 between ``read_data[244]``, now on
the next track out, and the end of a held wire of ``read_data[178]``.

Round 2's checks on round 1's database:

.. code-block:: text

   Clock slew at TT: worst 58.4 ps over 11897 register clock pins, 7 over 55 ps
   hold  default all      WNS      0.0 ps  TNS        0.0 ps       0 failing

Hold was met and the nine pins of round 1 were gone from the list. The
seven pins now listed are the other flip-flops of
``clknet_2_1_0_u_be_frontend.hand_clk``, whose net round 1 had rerouted for
its new buffer: the global router of the round put it on 89 um of M4 and
15.5 um of M6, where the tree's route had 31 um of M4 and 74 um of M6, and
their slew rose from under 55 to 56.4 to 58.4 ps. Round 2 gave them one
BUFx4 and rerouted 12 nets, ``read_data[178]`` and ``read_data[244]``
among them; the router went 28, 6, 1 and 0 violations. The stage then
stopped on its own check:

.. code-block:: text

   [WARNING ODB-0232] Net u_buffers.u_hc_rbuf_hi.read_data\[178\] is not routed.
   ... seven nets in all
   Error: eco.tcl, 449 nets are left unrouted

Each of the seven had been held in round 1, so its guides had been cleared,
and the incremental global router of round 2 routes only nets whose pins
changed, so it had none: the detailed router leaves a net without guides
unrouted and says nothing. The guides of a held net are now kept and given
back after the route, and the stage stops before the detailed route if a
net to route has none.

6 Run R7
--------

R7 ran the stage of commit b9db39e on R2's routed database from the first
round, twelve threads, in 34.5 minutes for the whole stage. Its first round
is R6's (the same repairs, 33 nets rerouted, the same single short left);
legalization moved the six new cells and no other.

.. list-table:: Eco rounds of R7
   :header-rows: 1

   * - Round
     - Checks of the database read
     - Repairs
     - Nets rerouted
     - Router violations, first passes and end
     - Route time
   * - 1
     - hold -0.7 ps on 1 endpoint; 9 clock pins over 55 ps, worst 112.2 ps; 1 router violation
     - 4 BUFx4 for the 9 pins, 2 HB1, M2 and M3 strips along the left side of ``u_hc_rbuf_hi``
     - 33
     - 132, 14, 3, 2; 1 at the 64th pass
     - 15.7 min, 16.9 GB
   * - 2
     - hold met; 7 clock pins over 55 ps, worst 58.4 ps; 1 router violation
     - 1 BUFx4 for the 7 pins, 1 HB1 (8.4 ps, a data pin of one of them)
     - 12
     - 56, 3, 0
     - 2.3 min, 11.3 GB
   * - 3
     - hold met; worst register clock pin 45.9 ps at TT, none over 55; no router violation
     - none
     - 0
     - n/a
     - n/a

The third round's database passed on as the stage's result. Its checks are
the stage's own: hold at FF in the func mode on the stage's extraction,
the register clock pins' slew at TT on the same parasitics, and the
detailed router's report of the second round.

7 Sign-off of R7
----------------

``make finish`` (fill, GDS, final database and SPEF) and ``make views``
(four threads, each view read back) ran on R7's eco database, and the whole
sign-off run (``signoff run signoff/skylark_dmc.toml -j 10``, 49.5 minutes)
beside the views:

.. code-block:: text

   SIGNOFF FAIL skylark_dmc (not signed off): 25 passed; failed: drc, slack, clocks; open: routing; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... power_mw=81.537 period_ns=1.25 setup_slack_ns=0.009532 hold_slack_ns=0.005189 timed_endpoints=55527 ...

.. list-table:: Checks that did not pass on R7
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - nothing fails under the pending row of R2 (``remove the row``)
     - hold is met: the row is removed
   * - clocks
     - nothing fails under the pending row of R2
     - every register clock pin is within 60 ps at TT: the row is removed
   * - drc
     - ``rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 :
       20nm' at (31.27, 26.86)``; the deck ran on 88 of 437 windows
     - the M3 landing of the V3 via of ``eco_clock_2_022793``, the net that
       round 2's BUFx4 drives, centred at (31.257, 26.892) um, stands about
       14 nm corner to corner from the M3 landing of a V2 via of the held
       net ``_004670_``
   * - routing (open under R2's row)
     - ``Corner_Spacing`` M2 1, M3 6, M5 1, M6 1, between a rerouted net
       (``clknet_2_2_0_u_be_frontend.hand_clk``, ``eco_clock_2_022793``,
       ``eco_hold_1_122792`` and others) and a neighbour; one M3 short
       between ``_012355_`` and an obstruction at 178.500, 154.800 um
     - the eco router ended each round with no violation, so it did not
       report these corners against the held nets' special wiring; the
       short is the M3 strip of round 1 along the left side of
       ``u_hc_rbuf_hi``, which overlaps the end of a held wire at the
       macro's top corner and stays in the database after the route

R2's M2 spacing violation at ``read_data[244]`` is gone, and so are R2's
hold and clock slew misses. The worst paths of R7, as the sign-off run
timed them (ps):

.. list-table:: Worst paths of R7 by mode and corner
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Worst setup path
     - Hold
     - Worst hold path
   * - func, SS
     - +9.5
     - ``u_be_scheduler.be_cmd_ba[1]`` to ``u_cmd_issue.g_bank[6].u_act_timer.count[1]``
     - +19.4
     - ``u_be_frontend.write_col[1]`` to ``u_be_frontend.be_hand_col[1]``
   * - func, TT
     - +280.1
     - ``div_sync`` to ``u_clkgen.phase_hold``
     - +15.4
     - ``u_be_frontend.write_col[1]`` to ``u_be_frontend.be_hand_col[1]``
   * - func, FF
     - +351.5
     - ``div_sync`` to ``u_clkgen.phase_hold``
     - +5.2
     - ``u_dfi_datapath.captured_data[139]`` to ``u_buffers.u_hc_rbuf_hi.u_macro``
   * - shift, SS
     - +5,084.0
     - ``be_rsp_ready`` to ``u_be_frontend.u_rdata_gate``
     - +19.4
     - as func
   * - shift, FF
     - +5,404.1
     - n/a
     - +5.2
     - as func

The worst hold path at SS and TT now ends at ``be_hand_col[1]``, one of
the flip-flops whose clock round 2 gave a BUFx4. The static
IR drop was 13.7 mV on VDD and 13.6 mV on VSS (1.96% and 1.94% of 0.7 V;
R2 1.96% and 1.95%), and the power check read 81.54 mW at TT, as R2.

``make checks`` on R7's final database: the floorplan and scan check passed
(as R2), and the clock figures failed on the pending misses only. The
checks after it were then run with ``make -k`` on the same database: the
SLVT share is 0.03% (limit 28%), the scan shift through all 16 chains
passed with no wrong bit, and the four-state simulation passed. The clock
figures (ps, extracted, flip-flop clock pins):

.. code-block:: text

   Clock figures at the slow corner, parasitics final.spef, in ps
   clock      flops  earliest    latest     limit   skew  limit  result
   clk_ddr     7870     326.0     441.0       350  115.0     80  miss
   clk_cpu     2726     340.3     471.7       420  131.4     80  miss
   clk_io      1291     332.7     453.3       420  120.5     80  miss
   SRAM clock pins, mean clk_ddr flip-flop arrival 388.6 ps
   clk_cpu against clk_ddr 81 ps, clk_ddr against clk_io 93 ps
   fast corner: skew 89.8, 104.3 and 91.8 ps, latest 294.3, 315.2 and 300.0 ps

The clk_cpu insertion rose from 467.5 to 471.7 ps. Each clock buffer of the
eco stage adds one buffer's delay at the flip-flops it drives; which of
them sets the new latest arrival was not traced. The views of R7 were written and read back (``make views``,
``views.read`` written); the integration notes still give R2's figures.

8 What was not done
-------------------

* The eco stage does not see the routing check's corner spacing between a
  rerouted net and a held one, and its blockage strips stay in the final
  database. The next step is to read those violations from the restored
  database in each round and reroute both nets, and to remove the strips
  after the route. Neither is written or run.
* R7's eco stage ran on R2's routed database; the flow of this commit from
  the floorplan on, and ``make signoff`` from a clean checkout, were not
  run.
* R5 and R6 were stopped in their rounds; their figures are the stage's own.
