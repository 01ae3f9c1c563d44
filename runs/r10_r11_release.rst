=================================================================
Runs R10 and R11: release run from a clean checkout, and its repair
=================================================================

1 Run R10
---------

R10 is the release run: ``make signoff NUM_CORES=12`` as one command in a
clean clone of commit d66752d, with an empty ``build/``. It rebuilt every
stage from synthesis to GDS, then ran the whole sign-off run (``-j 8``)
beside ``make views`` and ``make -k checks`` on four threads. For the last
28 minutes of its sign-off run, R11's eco stage (twelve threads) and a power
analysis (two threads) shared the machine. It took 265.4 minutes and
ended:

.. code-block:: text

   SIGNOFF FAIL skylark_dmc (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: bench_hc_pattern_cycles=23 bench_hc_idle_act_cycles=6 synth_cells=59782 die_area_um2=41488
   core_area_um2=39740 cell_area_um2=10254 wire_length_um=8.5982e+05 power_mw=81.488 period_ns=1.25
   setup_slack_ns=0.010905 hold_slack_ns=0.004061 timed_endpoints=55527 exceptions=7 excepted_endpoints=16

The lock check is not applicable in a clone outside the project's working
folder, since the locked originals are not found there. In the main
checkout it passes, as in R8 and R9.

The table gives the stage times, read from the time stamps of each
stage's database.

.. list-table:: Stage times of R10 on twelve threads
   :header-rows: 1

   * - Stage
     - End
     - Time (minutes)
   * - synthesis
     - 20:39
     - 3.8
   * - floorplan, power grid, scan
     - 20:42
     - 3.2
   * - placement
     - 20:56
     - 13.8
   * - clock tree with setup and hold repair
     - 21:05
     - 9.2
   * - global route with repair
     - 21:24
     - 18.2
   * - clock pins and hold at global route
     - 21:33
     - 9.6
   * - detailed route, with the incremental repair ahead of it
     - 23:13
     - 99.9
   * - eco stage, one repair round and one checking round
     - 00:08
     - 54.6
   * - fill, GDS, final database and SPEF
     - 00:09
     - 1.4
   * - sign-off run beside views (15 minutes) and checks (6 minutes)
     - 01:01
     - 51.7

The estimate of run record R9, section 7, was 4.3 hours with an eco stage
that only checks. The eco stage of R10 had one repair round.

2 Layout
--------

The placement of R10 is not R2's. Its global route holds 74,335
instances, as R2's did, but the clock pin step at global route found 9
register clock pins over 50 ps at TT in its first pass (R2's global
route: 14), and put 6 BUFx4 on them in three passes. A second clean
clone of commit cb5de91 had given another placement again (74,491
instances at global route), so placement does not repeat exactly from one
clean clone to the next, even at twelve threads.

The hold sessions at global route inserted 2,777 hold buffers in func mode
at FF, 413 in shift mode at FF and one in shift mode at SS (R9: 2,975, 503
and one), for 77,525 instances before the detailed route. The detailed
route took 24 passes (R9: 18) and ended with no violation:

.. code-block:: text

   Violations after passes 0 to 4: 26,659, 4,081, 2,876, 106, 12
   then 1 through pass 22, and 0 after pass 23

The eco stage's first round found hold missed at two SRAM data inputs:

.. code-block:: text

   hold  default all      WNS     -0.9 ps  TNS       -1.3 ps       2 failing
   HB1xp67_ASAP7_75t_L at u_buffers.u_hc_rbuf_lo.u_macro/wd_in[2], slack -0.9 ps
   HB1xp67_ASAP7_75t_L at u_buffers.u_be_rob_lo.u_macro/wd_in[2], slack -0.5 ps
   HB1xp67_ASAP7_75t_L at u_cmd_issue.g_bank[0].u_act_timer.count[3]$_SDFF_PP0_/SI, slack 2.0 ps
   HB1xp67_ASAP7_75t_L at u_buffers.u_hc_rbuf_hi.u_macro/wd_in[2], slack 2.3 ps
   HB1xp67_ASAP7_75t_L at u_buffers.u_be_rob_lo.u_macro/wd_in[146], slack 4.9 ps

It rerouted 19 nets in 52 minutes (violations 322, 143, 134 and 0 after
passes 0 to 3), and the second round found hold, clock slew and the
router's rules met.

3 Sign-off of R10
-----------------

Every check passed except the electrical check, which found two pins over
the slew limit at SS in both modes:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 550 s
        fail slew/func/SS: 2 pins over; worst eco_hold_1_422469/Y 0.3324 ns (at most 0.32), place12643/A 0.3206 ns (at most 0.32)
        fail slew/shift/SS: 2 pins over; worst eco_hold_1_422469/Y 0.3324 ns (at most 0.32), place12643/A 0.3206 ns (at most 0.32)

The first pin is the output of the last delay cell of the eco round, on
``u_be_rob_lo`` pin ``wd_in[146]``. The eco stage placed each delay cell at
the location of the endpoint's instance, which for an SRAM is the macro's
origin at its lower left corner. The cell was legalized beside that
corner, at (128.68, 38.88) um, and drove a wire up the macro's edge to the
pin. The second pin is the input of the buffer ``place12643`` on the L3
pass-through bit 325, which the scan multiplexer at (6.64, 157.41) um drives
over 130 um of wire to (111.83, 132.57) um. The global-route repair had
estimated it under the limit, and R9 had it at 0.3168 ns, so it lay at the
limit in both runs. The eco stage did not look at signal slew.

Timing passed in both modes at every corner. The table gives the worst
paths as the sign-off run timed them.

.. list-table:: Worst paths of R10 by mode and corner (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Worst setup path
     - Hold
     - Worst hold path
   * - func, SS
     - +10.9
     - ``u_be_scheduler.be_cmd_bg[0]`` to ``u_cmd_issue.g_bank[6].u_act_timer.count[1]``
     - +27.9
     - ``u_be_frontend.u_outstanding.entries[29][3]`` to the SI pin of ``entries[58][6]``
   * - func, TT
     - +281.2
     - ``div_sync`` to ``u_clkgen.phase_hold``
     - +17.6
     - as at SS
   * - func, FF
     - +353.5
     - ``div_sync`` to ``u_clkgen.phase_hold``
     - +4.1
     - ``u_dfi_datapath.be_stage_data[26]`` to the SI pin of ``u_dfi_datapath.hc_stage_data[13]``
   * - shift, SS
     - +5,072.6
     - ``be_rsp_ready`` to ``u_be_frontend.u_rdata_gate``
     - +23.5
     - ``scan_in[4]`` to the SI pin of ``u_cmd_issue.open_row[247]``
   * - shift, FF
     - +5,383.8
     - ``be_rsp_ready`` to ``u_be_frontend.u_rdata_gate``
     - +4.1
     - as func at FF

IR drop (1.96% on VDD, 1.95% on VSS, at the HC mask register file),
power (81.49 mW at TT), clock slew (worst 45.7 ps at TT), routing, DRC (on
88 of the die's 437 windows) and LVS passed. The drop maps are
``ir_vdd_r10.png`` and ``ir_vss_r10.png``. The project's power analysis of
R10's final database by clock domain (``make analysis-power``, activity of
the workload run) gave 49.42 mW at SS and 53.31 mW at TT (R9: 49.46 and
53.36).

4 Clock figures of R10
----------------------

The project's checks passed except the clock figures, whose misses stand
in ``signoff/pending`` (ps, extracted, flip-flop clock pins):

.. code-block:: text

   Clock figures at the slow corner, parasitics final.spef, in ps
   clk_ddr     7870     321.0     440.4       350  119.4     80  miss
   clk_cpu     2726     330.9     462.9       420  132.0     80  miss
   clk_io      1291     329.9     501.6       420  171.7     80  miss
   clk_cpu/clk_ddr      13397      81.8     80  miss
   clk_ddr/clk_io        6875      96.7     80  miss
   fast corner: skew 92.9, 104.0 and 139.2 ps, latest 293.2, 306.4 and
   344.4 ps; clk_cpu/clk_ddr 71.3 and clk_ddr/clk_io 75.1 ps

clk_ddr insertion (440.4 ps) is the best of any run, but clk_io is 40 ps
later than in R9. Its latest sinks are the 256 flip-flops of
``u_be_frontend.be_fill_data`` at the west edge, at 501.6 ps. Their leaf
buffer ``clkbuf_leaf_12_u_be_frontend.port_clk`` shows 143.3 ps of delay
for 12.5 fF of load. Its input net comes from the split buffer
``clock_split_2213878`` at (46.3, 64.8) um, which drives five leaf buffers
at x = 3 to 5 um and one at x = 127.5 um, so the 143 ps are the wire from
the middle of the block to its west edge. As in R9's clk_cpu reset
synchronizer, a long wire ahead of a leaf buffer makes the latest sink. The
clk_cpu reset synchronizer is again the latest clk_cpu sink, at 462.9 ps
against 426.0 ps for the next.

The SRAM clock pins stand beside these figures as follows (ps, extracted,
against the mean clk_ddr flip-flop arrival of 384.1 ps at SS and 244.5 ps
at FF; a positive lead is a pin clocked before that mean).

.. list-table:: SRAM clock arrivals of R10
   :header-rows: 1

   * - Pin
     - SS
     - Lead at SS
     - FF
     - Lead at FF
   * - ``u_be_mask`` rclk
     - 313.9
     - 70.1
     - 191.1
     - 53.4
   * - ``u_be_rob_hi`` clk
     - 344.5
     - 39.6
     - 221.5
     - 23.0
   * - ``u_be_rob_lo`` clk
     - 353.9
     - 30.2
     - 229.6
     - 15.0
   * - ``u_be_wbuf_hi`` clk
     - 312.6
     - 71.5
     - 194.8
     - 49.8
   * - ``u_be_wbuf_lo`` clk
     - 313.3
     - 70.8
     - 195.4
     - 49.1
   * - ``u_hc_mask`` rclk
     - 330.9
     - 53.2
     - 206.0
     - 38.5
   * - ``u_hc_rbuf_hi`` clk
     - 392.2
     - -8.1
     - 263.5
     - -19.0
   * - ``u_hc_rbuf_lo`` clk
     - 391.7
     - -7.6
     - 263.0
     - -18.4
   * - ``u_hc_wbuf_hi`` clk
     - 343.9
     - 40.2
     - 221.7
     - 22.8
   * - ``u_hc_wbuf_lo`` clk
     - 344.6
     - 39.5
     - 222.3
     - 22.3

The SLVT share (0.02%), floorplan and scan check, scan shift through the
16 chains, four-state simulation and the mutant equivalence passed.

5 Fix
-----

Commit f7d2dc1 adds a session to each eco round (``slew_pins.tcl``, SS,
on the round's extraction) that lists every cell input over 310 ps, 10 ps
under the limit. The round puts one BUFx4 halfway between the net's
driver and the centre of its listed pins, so that the long wire is split,
and the stage passes a database on only when this list is empty too. Delay
cells for hold now stand at their pin's location, which for an SRAM lies
on the macro's edge. On R10's routed database the new session found:

.. code-block:: text

   Slew at SS: worst 320.6 ps over 175348 input pins, 1 over 310 ps

The output ports were left out of the list, since they carry no Liberty
limit and the sign-off check does not judge them. Read with the SDC's load
of 2.3 fF at SS, two of them are over 320 ps (``be_rsp_error`` 328.9 ps
and ``scan_out[10]`` 428.6 ps); this is noted in the integration notes.

6 Run R11
---------

R11 takes R10's routed database and runs the eco stage and ``make finish``
of commit f7d2dc1 (twelve threads), then the whole sign-off run (``-j 9``)
beside ``make views`` and ``make -k checks`` on four threads. Its first eco
round found the same five hold endpoints as R10's and the one slew pin:

.. code-block:: text

   Slew at SS: worst 320.6 ps over 175348 input pins, 1 over 310 ps
   0 register clock pins and 1 pins over their slew targets, 0 router violations
   BUFx4 at 59.3 145.1 on u_l3_passthru.west_stage[325] for place12643/A, slew 320.6 ps at SS

The delay cells now stood at their pins. The round rerouted 25 nets
(violations 258, 130, 128 and 0 after passes 0 to 3) in 59.6 minutes, and
the second round passed the database on:

.. code-block:: text

   Slew at SS: worst 288.6 ps over 175354 input pins, 0 over 310 ps
   Hold, slew, clock slew and the router's rules are met on the routed layout, nothing to repair

The eco stage took 65.4 minutes and ``make finish`` 4.5. The sign-off run
ended:

.. code-block:: text

   SIGNOFF PASS skylark_dmc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: ... wire_length_um=8.5951e+05 power_mw=81.486 period_ns=1.25 setup_slack_ns=0.010905
   hold_slack_ns=0.004645 timed_endpoints=55527 exceptions=7 excepted_endpoints=16

The run took 55 minutes. The worst slew at SS is 288.6 ps
(``_075653_/A``). Setup is +10.9 ps at SS on R10's path, and hold +4.6 ps
at FF, +27.9 ps at SS and +17.6 ps at TT, on R10's paths. The clock
figures equal R10's within 0.1 ps (clk_ddr latest 440.5 ps, clk_ddr
against clk_io 96.8 ps at SS), so the pending rows stand. The views were
written and read back, and their model comparison in the integration notes
differs from R10's by at most 5.5 ps. The project's checks passed except
the clock figures. The mutant check caught 28 of 30 and 18 of 20 (R10: 19
of 20); in R11 the bank 6 activate-timer mutant survived again, which the
project's equivalence check shows equivalent.

7 What was not done
-------------------

* The release run of the current flow (commit f7d2dc1 or later) from a
  clean checkout was not made. R11 reuses R10's routed database. The
  commit changes only the eco stage, so every stage before it runs the
  same scripts, but a new clean run would place and route another
  database (section 2).
* Placement does not repeat exactly between clean clones, so a further
  clean run routes another database again.
* Clock insertion and skew remain missed (``signoff/pending``).
* Hold at FF keeps only +4.6 ps in R11. The eco stage repairs to 5 ps
  where an endpoint misses, and judges hold met at zero slack.
* Two output ports read over 320 ps of slew at SS with the SDC's load
  (section 5). No check judges them.
* ``signoff run --release`` was not run, since items are open.
