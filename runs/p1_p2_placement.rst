=====================
Placement, P1 and P2
=====================

1 Runs
------

Both runs place the full design on the floorplan of the specification (core
218.4 x 182.0 um, 52% at the floorplan, ten macros in two rows) with four
threads. P1 ran global placement in timing- and routability-driven mode; P2
is ``make flow-ci`` with routability mode off. Timing is at the slow corner
with ideal clocks, 5% OCV and the specification's uncertainty.

.. list-table:: Placement runs
   :header-rows: 1

   * - Run
     - Routability mode
     - Placement time
     - WNS clk_ddr / clk_cpu / clk_io (ps)
     - Instances
     - Global route
   * - P1
     - on
     - 25 min 12 s
     - -12.8 / 0 / 0
     - 68,888
     - not run
   * - P2, scratch
     - on
     - 22 min 3 s
     - +17.7 / +452 / +387
     - 68,422
     - 977,237 um, no overflow
   * - P2, scratch
     - off
     - 15 min 51 s
     - +65.7 / +486 / +421
     - 68,316
     - 917,519 um, no overflow
   * - P2
     - off
     - 16 min 50 s
     - +52.4 / +430 / +344
     - 68,354
     - no overflow (estimate)

2 Diagnosis
-----------

P1 reported ``Minimum observed routing congestion: 1.4512`` and ``could not
reach target`` in its routability passes, yet the estimate of the wiring
demand (``place_p2_rudy.png``) shows the hot spots only in the pin lanes of
the read-buffer pairs, and both placements routed globally without overflow.
The routability passes cost six minutes and 6% of wire length.

The worst clk_ddr path of P2 runs from ``u_be_scheduler.be_cmd_ba[0]`` to
``u_cmd_issue.g_bank[13].u_act_timer.count[5]`` through 20 cells (+52.4 ps).
The divided clocks keep more than 340 ps.

3 Fix and effect
----------------

Routability mode is off from P2 on. The cells by unit of a hierarchical
synthesis with the same settings (63,744 cells, 6% above the flat run) are
led by ``u_cmd_issue`` (11,540), ``u_hc_queue`` (10,305) and
``u_dfi_datapath`` (8,088). Of the 68,354 placed instances, 5,658 are taps
and end caps, about 3,400 port buffers and 7,921 the inverters after the
flip-flops' QN outputs.

4 Not checked
-------------

Timing with a clock tree and extracted parasitics. The placement stage does
not time shift mode, since OpenSTA passes no edge through a clock gate whose
test enable is held at 1. Sign-off times it.
