=============================================
Clock tree and global route, trial run C1
=============================================

1 Run
-----

Run C1 took the placed database of P1 (RTL of commit b0e34de with part of
f6d1b9a) through the clock tree, hold repair in both modes and global
routing with the back-end stages of commit c2df039, on eight threads. It is
a trial run in a scratch folder, not ``make``, so its figures guide the next
run and sign nothing off. Its detailed route was ended after 93 minutes.

.. list-table:: Stages of C1
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS clk_ddr, slow (ps)
     - Instances
     - Result
   * - clock tree and setup repair
     - 6 min 35 s
     - -25.7 before repair, 0 after
     - 69,389
     - clk_cpu and clk_io met
   * - hold repair, func
     - 2 min 19 s
     - 0
     - 80,975
     - 11,586 hold buffers
   * - hold repair, shift
     - 1 min 16 s
     - 0
     - 81,893
     - 918 hold buffers
   * - global route and repair
     - 23 min 44 s
     - -45.6 before repair, 0 after
     - 81,893 and repair
     - no overflow, 1,051,186 um, M2 46% used, 0 antenna violations
   * - detailed route
     - over 90 min, not finished
     - n/a
     - n/a
     - 27,390 violations after the first pass, 14,887 at 60% of the second

2 Clock figures
---------------

Two estimates were made on the tree before repair, both with parasitics
estimated from placement and not extracted. The project's clock script
takes the platform's clock-wire estimate of 51 ohm/um; the back-end stage's
own report takes clock wires on M5. Both measure from the clk_ddr port to
the flip-flops' clock pins at the slow corner.

.. list-table:: Clock figures of C1 at the slow corner, estimates (ps)
   :header-rows: 1

   * - Figure
     - clk_ddr
     - clk_cpu
     - clk_io
     - Limit
   * - Latest insertion, project's script
     - 479
     - 596
     - 515
     - 350, 420, 420
   * - Latest insertion, M5 clock wires
     - 402
     - 435
     - 423
     - 350, 420, 420
   * - Skew within the clock, project's script
     - 129
     - 246
     - 144
     - 80
   * - Skew within the clock, M5 clock wires
     - 57
     - 102
     - 83
     - 80
   * - Skew against clk_ddr, project's script
     - n/a
     - 181
     - 158
     - 80
   * - Skew against clk_ddr, M5 clock wires
     - n/a
     - 74
     - 83
     - 80

3 Diagnosis
-----------

The two estimates differ by up to 190 ps because of the clock-wire
resistance they assume, so neither can judge the targets; only extracted
parasitics can. Both show insertion over the limit: an LVT tree reaches
about 400 ps on clk_ddr at SS.

The 11,586 hold buffers of the func mode sit almost all at the input ports
(``l3_rsp_in`` 513, ``hc_req_wdata`` 512, ``be_req_wdata`` 256,
``dfi_rddata`` 256). The SDC's minimum input delay of 0, counted from the
mean register arrival, together with the 5% derates leaves about 25 ps to
add even at a register on the mean. They are not caused by skew between the
clocks, since the divided trees were matched to clk_ddr before repair.

The global route is clean, but the detailed router's first pass left
27,390 violations and its second pass was at 14,887 after 93 minutes (26 GB
of memory), when the run was ended to free the machine. Where the
violations lie was not examined; the hold buffers crowd M2 (46% used at
global route).

4 Fix that follows
------------------

The minimum input delay of 0 is the specification's bound (the sign-off
limits allow no larger value), so the port hold margin has to come from the
layout: port registers on an early branch of their clock, and hold repair
with delay cells rather than chains of buffers. Measure the tree on
extracted parasitics before changing it. Route from the global-route
database of the second trial, whose tree matched clk_cpu to clk_ddr within
56 ps on the M5 estimate. Not done in this run.

5 Not checked
-------------

Extracted parasitics, the fast corner, the final netlist, and every
sign-off check after placement.
