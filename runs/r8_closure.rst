==================================================================
Eco trials R8a to R8c and run R8: routing with every net in view
==================================================================

1 Runs
------

The three trials take R7's eco database (section 2) and run the detailed
router on it in a scratch session, twelve threads. Run R8 takes the routed
database of run R2 (flow of commit e219981 up to the hold sessions at
global route, detailed route of commit f762cae) and runs the eco stage of
commit a143b85 on it from the first round, twelve threads, followed by
``make finish``, ``make views`` and the whole sign-off run. R2's and R7's
eco rounds are not part of R8.

2 Why the held route missed corner spacing
------------------------------------------

R7's eco router ended each round with no violation, but the sign-off
routing check found nine corner spacing violations on R7's final database.
Each lies between a net that the eco stage rerouted and a net that it held.
The wires of every net were compared between R2's routed database and R7's
eco database: 42 nets changed (the nets of both rounds and the clock and
hold buffers' new nets). Of the sixteen nets that the violations name,
seven are among them, and the nine held ones kept every shape.

The detailed router did not report the corner spacing rule of M2 to M6
(``CORNERSPACING CONVEXCORNER``, 20 nm on M2 and M3, 40 nm on M4 to M7)
between a routed wire and special wiring. The tenth violation, an M3 short
between the held net ``_012355_`` and an obstruction at 178.500, 154.800 um,
is the stage's own M3 strip along the left side of ``u_hc_rbuf_hi``, which
stayed in the database.

3 Trials
--------

Three routes of R7's eco database looked for one in which the router sees
every rule. The table gives what each routed as ordinary nets and how it
ended.

.. list-table:: Trials on R7's eco database
   :header-rows: 1

   * - Trial
     - Ordinary nets
     - Result
   * - R8a
     - every net, with its wire, none unrouted
     - stopped in the first pass, at 20%, by ``[ERROR DRT-1231] Pin
       u_hc_frontend.hc_rsp_rdata\[220\]$_SDFF_PN0_/SI does not have
       access point``, the pin that stopped R2 to R4
   * - R8b
     - the 42 rerouted nets and the 1,964 nets with a wire within 100 nm of
       them, all with their wires; the other 74,140 nets held as special
       wiring
     - 608 violations after the first pass (10 minutes) on wires that the
       route stage had left clean: 529 eolKeepOut and 65 end-of-line
       spacing, all at special wiring, 9 metal spacing and 5 corner
       spacing; stopped
   * - R8c
     - every net, with the 42 rerouted nets and ``_006420_``, the net of
       the DRT-1231 pin, left without wires
     - first pass in 18.1 minutes at 30.0 GB, 457 violations, no
       DRT-1231; stopped in the second pass

R8b shows that special wiring is not a faithful stand-in for a routed net
in this router: it misses corner spacing against it and reports line-end
rules that the same shapes meet as ordinary wires. R8c shows that a route
with every net in view runs once the net of the DRT-1231 pin has lost its
wire. Each pass over the whole block costs about 18 to 24 minutes there,
against 4 minutes for the held route.

The eco stage of commit a143b85 therefore routes each round's nets with
every other net as an ordinary routed net. On DRT-1231 it removes the
named pin's net's wire and starts the route again, at most three times,
as the eco stage of R2 did. It removes its blockage strips after the
route.

4 Run R8
--------

R8 ran the stage in 145 minutes (10:36 to 13:01), against 34.5 minutes in
R7. Round 1 made R7's repairs, the same cells at the same places. Round 2,
like R7's, put one BUFx4 on seven clock pins and one HB1, with other pins
and figures. The table gives each round.

.. list-table:: Eco rounds of R8
   :header-rows: 1

   * - Round
     - Checks of the database read
     - Repairs
     - Nets rerouted
     - Router violations, each pass to the end
     - Route time, peak memory
   * - 1
     - hold -0.7 ps on 1 endpoint; 9 clock pins over 55 ps, worst 112.2 ps at TT; 1 router violation (R2's M2 spacing)
     - 4 BUFx4 for the 9 pins, 2 HB1, M2 and M3 strips along the left side of ``u_hc_rbuf_hi``
     - 33, then ``_006420_`` after DRT-1231 in the first attempt's first pass
     - 397, 138, 133, 2, 0
     - 6 minutes to the DRT-1231 stop, then 46.1 minutes, 32.1 GB
   * - 2
     - hold met; 7 clock pins over 55 ps, worst 63.6 ps; no router violation
     - 1 BUFx4 for the 7 pins, 1 HB1 (5.9 ps, a data pin of one of them)
     - 10
     - 159, 85, 80, 9, 9, 0
     - 62.5 minutes, 33.5 GB
   * - 3
     - hold met; worst register clock pin 45.9 ps at TT, none over 55 ps; no router violation
     - none
     - 0
     - n/a
     - n/a

The first two passes of each route cover every window of the block and
take 20 to 24 minutes each. Unchanged cells stay locked while the placer
legalizes, as in R7. The third round's database passed on as the stage's
result.

5 Sign-off of R8
----------------

``make finish`` (fill, GDS, final database and SPEF) ran on R8's eco
database, then the whole sign-off run (``signoff run
signoff/skylark_dmc.toml -j 10``, 70 minutes) and ``make views`` (four
threads, every view read back) beside it:

.. code-block:: text

   SIGNOFF FAIL skylark_dmc (not signed off): 27 passed; failed: routing, drc; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... power_mw=81.537 period_ns=1.25 setup_slack_ns=0.009532 hold_slack_ns=0.005145 timed_endpoints=55527 ...
   FAIL  drc          3 of 4 items passed, 2173 s
           fail pending/*: nothing fails under the pending row skylark_dmc:drc: remove the row
   FAIL  routing      5 of 6 items passed, 2633 s
           fail pending/*: nothing fails under the pending row skylark_dmc:routing: remove the row

Both checks failed only on their pending rows from R7. The routing check
found 0 rule violations, 0 shorts and 0 of 76,153 signal nets open, and
the DRC deck no marker in the rules that it judges (it ran on 88 of the
die's 437 windows). Both rows are removed. The run was not repeated with
the rows removed. The table gives the worst paths as the run timed them.

.. list-table:: Worst paths of R8 by mode and corner (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Worst setup path
     - Hold
     - Worst hold path
   * - func, SS
     - +9.5
     - ``u_be_scheduler.be_cmd_ba[1]`` to ``u_cmd_issue.g_bank[6].u_act_timer.count[1]``
     - +18.8
     - ``u_be_frontend.write_col[1]`` to ``u_be_frontend.be_hand_col[1]``
   * - func, TT
     - +280.2
     - ``div_sync`` to ``u_clkgen.phase_hold``
     - +14.7
     - ``u_be_frontend.be_hand_row[10]`` to the SI pin of ``u_be_frontend.be_hand_col[2]``
   * - func, FF
     - +352.7
     - ``div_sync`` to ``u_clkgen.phase_hold``
     - +5.1
     - ``u_dfi_datapath.captured_data[139]`` to ``u_buffers.u_hc_rbuf_hi.u_macro``
   * - shift, SS
     - +5,083.9
     - ``be_rsp_ready`` to ``u_be_frontend.u_rdata_gate``
     - +18.8
     - as func
   * - shift, FF
     - +5,405.3
     - n/a
     - +5.1
     - as func

The static IR drop was 13.7 mV on VDD and 13.6 mV on VSS (1.96% and 1.95%
of 0.7 V) at the HC mask register file, the power check read 81.54 mW at
TT, and every register clock pin stayed within 60 ps at TT (worst 45.9 ps
at ``u_be_frontend.be_hand_col[6]``), as in R7.

6 Project checks and clock figures
----------------------------------

``make -k checks`` on R8's final database: the floorplan and scan check,
the SLVT share (0.03%, limit 28%), the scan shift through all 16 chains
(no wrong bit) and the four-state simulation passed. The clock figures
failed on the pending misses only (ps, extracted, flip-flop clock pins):

.. code-block:: text

   Clock figures at the slow corner, parasitics final.spef, in ps
   clk_ddr     7870     325.4     440.9       350  115.6     80  miss
   clk_cpu     2726     339.9     467.6       420  127.7     80  miss
   clk_io      1291     333.0     453.0       420  120.0     80  miss
   SRAM clock pins, mean clk_ddr flip-flop arrival 388.4 ps
   clk_cpu/clk_ddr      13397      81.7     80  miss
   clk_ddr/clk_io        6875      93.1     80  miss
   fast corner: skew 90.1, 100.4 and 91.3 ps, latest 294.3, 311.5 and
   300.1 ps; clk_cpu/clk_ddr 69.8 and clk_ddr/clk_io 72.2 ps

The clk_cpu latest arrival is back at R2's figure (467.6 ps; R2 467.5,
R7 471.7); which of R7's clock buffers had raised it was not traced. The
views were written and read
back, and the integration notes now give R8's model comparison.

7 Sign-off again, power and IR drop
-----------------------------------

The whole sign-off run was repeated on the same final database with the
two rows removed (``signoff run signoff/skylark_dmc.toml -j 4``, repository
at commit a432daf, 92 minutes beside a detailed route of twelve threads):

.. code-block:: text

   SIGNOFF PASS skylark_dmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_hc_pattern_cycles=23 bench_hc_idle_act_cycles=6 synth_cells=59782 die_area_um2=41488
   core_area_um2=39740 cell_area_um2=10291 wire_length_um=8.594e+05 power_mw=81.537 period_ns=1.25
   setup_slack_ns=0.009532 hold_slack_ns=0.005145 timed_endpoints=55527 exceptions=7 excepted_endpoints=16

The routing check took 3,931 s and found no violation, the DRC deck no
marker, and every figure equals the first run's. The clock insertion and
skew rows of ``signoff/pending`` are the project's own checks, which the
sign-off run does not judge, so they do not appear in its verdict.

The workload power by clock domain (``make analysis-power``, R8's final
database and SPEF, the same activity as R3) came to 49.46 mW at SS and
53.37 mW at TT, the figures of R2 to the second decimal, since the eco
stage added seven cells. The drop maps of this sign-off run
(``ir_vdd_r8.png``, ``ir_vss_r8.png``) put the worst drop of both rails,
13.74 mV on VDD and 13.64 mV on VSS, at the HC mask register file
(99.60, 130.56 um), and the next at the BE mask register file.

8 What was not done
-------------------

* ``make signoff`` from a clean checkout was not run. By the stage times of
  R2 and R8 it takes about seven and a half hours on twelve threads, two
  of them in the eco stage's full passes. Repairs made before the detailed
  route (R2's one hold endpoint at -0.7 ps, the nine register clock pins
  over the slew target and the M2 spacing at ``u_hc_rbuf_hi``) would leave
  the eco stage only its check, and were not tried.
* Power by clock domain and the IR maps were not made again for R8; the
  record of R3 gives them for R2.
* R8a to R8c were stopped as the table gives; their figures are the
  router's own.
