=============================================
Clock tree and global route, trial run C1
=============================================

1 Run
-----

Run C1 took the placed database of P1 (RTL of commit b0e34de with part of
f6d1b9a) through the clock tree, hold repair in both modes and global
routing with the back-end stages of commit c2df039, on eight threads. It is
a trial run in a scratch folder, not ``make``, so its figures guide the next
run and sign nothing off. Its detailed route was still running when this
record was written.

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

The project's clock script measured the tree before repair, with
parasitics estimated from placement (not extracted), from the clk_ddr port
to the flip-flops' clock pins.

.. list-table:: Clock figures of C1 at the slow corner, estimates
   :header-rows: 1

   * - Figure
     - clk_ddr
     - clk_cpu
     - clk_io
     - Limit
   * - Latest insertion (ps)
     - 479
     - 596
     - 515
     - 350, 420, 420
   * - Skew within the clock (ps)
     - 129
     - 246
     - 144
     - 80
   * - Skew against clk_ddr on paths between them (ps)
     - n/a
     - 181
     - 158
     - 80

3 Diagnosis
-----------

The tree builder balances each clock on its own, so nothing holds the
divided trees to the clk_ddr tree, and every clk_ddr to clk_cpu path sees
up to 181 ps of skew. The 11,586 hold buffers follow from that skew and
from the shift paths: ``repair_timing -hold`` inserted most of them on
``u_dfi_datapath`` and front-end data flip-flops whose capture clock
arrives late. The global route is clean, but the detailed router's first
pass left 27,390 violations and its second pass was still at 14,887 after
90 minutes. Where the violations lie was not examined; the 12,504 hold
buffers placed after the tree are the first suspect.

4 Fix that follows
------------------

Balance the three trees against each other (one trunk from clkgen with the
divider gates near the leaves, or latency targets on the divided roots),
which should remove most hold buffers, then route again. Not done in this
run.

5 Not checked
-------------

Extracted parasitics, the fast corner, the final netlist, and every
sign-off check after placement.
