=====================================================================
Run R9: clock pins and macro edges repaired ahead of the detailed route
=====================================================================

1 Run
-----

R9 takes the global-route database of run R2 (flow of commit e219981 up to
global route) and runs the flow of commit f0c5d66 from there: the new clock
pin step and the hold sessions at global route, the detailed route with the
macro edge strips, the eco stage, ``make finish``, ``make views``, the
whole sign-off run and ``make checks``, twelve threads for the flow stages.
The detailed route shared the machine with R8's second sign-off run (four
jobs) for its first 65 minutes.

2 Why R8 needed three eco rounds
--------------------------------

R8's eco stage spent 109 minutes on two repair rounds, each of whose
detailed routes passes twice over the whole block (run record R8,
section 4). Every repair of those rounds could have been made before the
detailed route:

* Nine register clock pins over the slew target at TT (worst 112.2 ps at
  ``u_hc_frontend.hc_rsp_rdata[19]``), and seven more in round 2 on the
  same ``hand_clk`` leaf nets once the first buffers had split them.
* One M2 spacing violation that R2's detailed router left at the end of
  its 46 passes beside the pin edge of ``u_hc_rbuf_hi``, which only the
  eco stage's blockage strips cleared.
* One hold endpoint at -0.7 ps, a scan link into
  ``u_cmd_issue.g_bank[0].u_act_timer.count[3]``. The hold repair at global
  route leaves about 2,400 scan links between 15 and 17.5 ps (2,433 in
  R9), and extraction moved this one by at least 15.7 ps.

On R2's global-route parasitics the nine pins of round 1 read 57.5 to
134.7 ps at TT, each 0.4 to 22.5 ps above its extracted figure, and no
other register clock pin read over 55 ps. Global-route estimates can
therefore find them.

3 Fix
-----

Commit f0c5d66 adds a clock pin step ahead of the hold sessions at global
route (``grt_clock.tcl``, a session of its own at TT). Register clock pins
over 50 ps on global-route parasitics share one BUFx4 per clock net at
their centre, the eco stage's repair, and the step repeats until none is
left. The hold sessions that follow see the moved clock arrivals. The
detailed route draws 30 nm M2 and M3 strips outside the pin side of every
macro, the strips that cleared R2's violation in the eco stage, and removes
them after routing. The hold margin at global route stays 15 ps, since 20 ps
would add repairs on 4,840 endpoints, 4,249 of them scan links.

The clock pin step on R2's global route:

.. code-block:: text

   Pass 1: clock slew at TT worst 134.7 ps over 11897 register clock pins, 14 over 50 ps
   Pass 2: clock slew at TT worst 82.6 ps over 11897 register clock pins, 9 over 50 ps
   Pass 3: clock slew at TT worst 46.7 ps over 11897 register clock pins, 0 over 50 ps

Pass 1 put four BUFx4 on the nine pins of R8's round 1, where that round
had put them, and a fifth on five more ``hand_clk`` pins at 50.1 to
51.8 ps. The rerouted remainder of one leaf net then read 81.1 to 82.6 ps
at seven pins, the pins of R8's round 2, and pass 2 put one buffer there
and one on two pins at 52.3 ps. The step took 2 minutes. The first attempt stopped
with signal 8 in ``dpl::Opendp::pointOffMacro``, called by
``insert_buffer`` for a single load before any placement command had built
the detailed placer's grid. The step now legalizes the unchanged database
once first, which moves no cell.

4 Detailed route and eco stage
------------------------------

The table compares the detailed routes of R2 and R9.

.. list-table:: Detailed routes of R2 and R9
   :header-rows: 1

   * - Run
     - Violations after passes 1 to 5
     - Passes
     - Last violations
     - Time
   * - R2
     - 27,647, 3,978, 2,906, 103, 2
     - 46
     - 1 (M2 spacing at ``u_hc_rbuf_hi``)
     - 102.5 minutes
   * - R9
     - 27,416, 4,221, 2,962, 105, 9
     - 18
     - 0
     - 105.4 minutes, 65 of them beside a sign-off run

The hold sessions at global route inserted 2,975 hold buffers in func mode
at FF, 503 in shift mode at FF and one in shift mode at SS (R2: 2,982, 502
and none), for 77,821 instances before the detailed route.

The eco stage's first round read R9's routed database and its own
extraction, and passed it on unchanged in 3.5 minutes:

.. code-block:: text

   Clock slew at TT: worst 46.7 ps over 11897 register clock pins, 0 over 55 ps
   hold  default all      WNS      0.0 ps  TNS        0.0 ps       0 failing
   Hold, clock slew and the router's rules are met on the routed layout, nothing to repair

5 Sign-off of R9
----------------

``make finish`` wrote R9's final database, GDS and SPEF. The whole
sign-off run (``signoff run signoff/skylark_dmc.toml -j 8``, repository at
commit e5b1b02) then ran beside ``make views`` and ``make checks`` on four
threads, 67 minutes in all:

.. code-block:: text

   SIGNOFF PASS skylark_dmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... wire_length_um=8.5922e+05 power_mw=81.53 period_ns=1.25 setup_slack_ns=0.008538
   hold_slack_ns=0.000236 timed_endpoints=55527 exceptions=7 excepted_endpoints=16

The table gives the worst paths as the run timed them.

.. list-table:: Worst paths of R9 by mode and corner (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Worst setup path
     - Hold
     - Worst hold path
   * - func, SS
     - +8.5
     - ``u_be_scheduler.be_cmd_ba[0]`` to ``u_cmd_issue.g_bank[6].u_act_timer.count[1]``
     - +20.2
     - ``u_be_frontend.write_row[0]`` to ``u_be_frontend.be_hand_row[0]``
   * - func, TT
     - +279.3
     - ``div_sync`` to ``u_clkgen.phase_hold``
     - +13.4
     - ``u_dfi_datapath.captured_data[174]`` to the SI pin of ``u_cmd_issue.g_bank[0].u_act_timer.count[3]``
   * - func, FF
     - +352.8
     - ``div_sync`` to ``u_clkgen.phase_hold``
     - +0.2
     - as at TT
   * - shift, SS
     - +5,091
     - ``be_rsp_ready`` to ``u_be_frontend.u_rdata_gate``
     - +20.2
     - as func
   * - shift, FF
     - +5,411.9
     - ``be_rsp_ready`` to ``u_be_frontend.u_rdata_gate``
     - +0.2
     - as func

Hold at FF passed with +0.2 ps, against +5.1 ps in R8, on the scan link
that missed by 0.7 ps in R2: from ``u_dfi_datapath.captured_data[174]``
to a bank timer of ``u_cmd_issue``, 5 um apart. The launching flip-flop
hangs on the gated DFI capture clock, at 212.5 ps at FF, and the capturing
one on the main clk_ddr tree, at 269.1 ps. The link's 54.8 ps of data delay
covers that skew less the reconvergence credit, with no hold cell on it,
since the hold repair at global route saw the link above its 15 ps margin.
The eco stage judges hold met at zero slack, so it passed R9's routed
database without repair, and the link keeps no margin for the chip's own
timing. The routing check
found no violation, short or open, the DRC deck no marker, and IR drop,
power (81.53 mW at TT), electrical rules and clock slew passed as in R8.

The project's checks passed on R9 except the clock figures, which fail on
the pending misses only (ps, extracted, flip-flop clock pins):

.. code-block:: text

   Clock figures at the slow corner, parasitics final.spef, in ps
   clk_ddr     7870     332.7     447.2       350  114.5     80  miss
   clk_cpu     2726     345.0     485.1       420  140.1     80  miss
   clk_io      1291     338.6     462.0       420  123.4     80  miss
   clk_cpu/clk_ddr      13397      79.5     80  ok
   clk_ddr/clk_io        6875      92.7     80  miss
   fast corner: skew 89.6, 111.7 and 94.2 ps, latest 299.7, 325.8 and
   307.4 ps; clk_cpu/clk_ddr 69.1 and clk_ddr/clk_io 72.3 ps

The SRAM clock pins stand beside these figures as follows (ps, extracted,
against the mean clk_ddr flip-flop arrival of 395.1 ps at SS and 254.2 ps
at FF; a positive lead is a pin clocked before that mean).

.. list-table:: SRAM clock arrivals of R9
   :header-rows: 1

   * - Pin
     - SS
     - Lead at SS
     - FF
     - Lead at FF
   * - ``u_be_mask`` rclk
     - 325.5
     - 69.6
     - 201.8
     - 52.4
   * - ``u_be_rob_hi`` clk
     - 351.7
     - 43.4
     - 228.3
     - 26.0
   * - ``u_be_rob_lo`` clk
     - 356.1
     - 39.0
     - 232.0
     - 22.2
   * - ``u_be_wbuf_hi`` clk
     - 327.5
     - 67.6
     - 208.8
     - 45.4
   * - ``u_be_wbuf_lo`` clk
     - 328.5
     - 66.6
     - 209.7
     - 44.5
   * - ``u_hc_mask`` rclk
     - 342.7
     - 52.4
     - 216.6
     - 37.7
   * - ``u_hc_rbuf_hi`` clk
     - 406.8
     - -11.7
     - 276.7
     - -22.4
   * - ``u_hc_rbuf_lo`` clk
     - 406.4
     - -11.3
     - 276.3
     - -22.0
   * - ``u_hc_wbuf_hi`` clk
     - 364.7
     - 30.4
     - 240.3
     - 14.0
   * - ``u_hc_wbuf_lo`` clk
     - 363.6
     - 31.5
     - 239.2
     - 15.0

The two flip-flops of the clk_cpu reset synchronizer are the latest
clk_cpu sinks at 485.1 ps, 40 ps behind the next (445.1 ps), against
467.6 ps in R8; without them the clk_cpu skew at SS would be 100.1 ps.
Their clock path spends 100.8 ps from the repair buffer ``wire13855`` to
the output of their leaf buffer ``clkbuf_leaf_80_clk_cpu_regs``, which
drives only the two flip-flops, against 35 to 48 ps for each level above
it, so a long wire ahead of that leaf buffer makes the difference. The
cross-clock skew between clk_cpu and clk_ddr meets its limit in R9, so its
pending row is removed. The workload power by clock domain came to
49.46 mW at SS and 53.36 mW at TT (``make analysis-power``), the static
drop maps (``ir_vdd_r9.png``, ``ir_vss_r9.png``) equal R8's, and the
views were written and read back, with the model comparison in the
integration notes.

6 Stage times
-------------

The table gives each stage's time for the release run estimate, from a
clean clone of commit cb5de91 up to global route (``make synth`` to
``make grt``, twelve threads, global route beside a CI run) and from R9
after it.

.. list-table:: Stage times on twelve threads
   :header-rows: 1

   * - Stage
     - Time (minutes)
     - Run
   * - synthesis
     - 4.1
     - clean clone
   * - floorplan, power grid, scan
     - 3.9
     - clean clone
   * - placement
     - 15.4
     - clean clone
   * - clock tree with setup and hold repair
     - 9.1
     - clean clone
   * - global route with repair
     - 23.6
     - clean clone
   * - clock pins and hold at global route
     - 13
     - R9
   * - detailed route
     - 116
     - R9, with the incremental repair ahead of it
   * - eco stage, one checking round
     - 3.5
     - R9
   * - fill, GDS, final database
     - 4.5
     - R9
   * - sign-off run beside views and checks
     - 67
     - R9, views 18.5 and checks 6 minutes of it

7 What was not done
-------------------

The whole flow was not run from a clean checkout. By the table above,
``make signoff`` takes about 4.3 hours on twelve threads where the eco
stage only checks: 56 minutes to global route, 13 at global route, 105 to
116 in the detailed route, 8 for the eco check and ``make finish``, and 67
for the sign-off run. A repair round of the eco stage would add 45 to 60
minutes.

* R9 starts from R2's global route, which a clean checkout does not give
  again. The clean clone's synthesis and scan databases equal R2's, but
  its placement turned two flip-flops of ``u_hc_frontend.hc_rsp_rdata``
  the other way (the placement stage's inputs changed after R2's
  placement was made, before commit e219981), and its global route then holds 74,491 instances
  against R2's 74,335, with setup met at SS as in R2. The release run will
  therefore route another database than R9's, and whether its eco stage
  only checks is not known.
* The hold margin of 0.2 ps at FF is not repaired: the eco stage's
  criterion is zero slack.
* Clock insertion and skew remain missed (``signoff/pending``).
