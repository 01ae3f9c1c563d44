==================================
Closure pass to GDS and sign-off, R2
==================================

1 Run
-----

Run R2 is the flow of commit e219981 from the floorplan on, with the route
stage of commit f762cae, eight threads up to the hold sessions and twelve for
the detailed route. Synthesis was not run again: its inputs are those of R1,
so R2 starts from the same netlist of 59,792 cells. The placement ran before
CI's quick placement mode was added to ``place.tcl``, which leaves the full
placement as it was.

R2 takes the fixes that R1's sign-off run asked for:

* The outline is fixed at 674 rows by 4,044 sites (core 218.376 by 181.980
  um, die 41,488.3 um2), derived once from the frozen netlist.
* Every ``scan_out`` port gets a BUFx4 in the placement stage, and the stage
  stops if a switching output has no buffer.
* The chains are stitched again on the timed placement, so that a chain link
  joins neighbours. In R1 every worst hold path was a chain link across the
  block, stitched on the quick placement of the scan step.
* Leaf clusters of at most 20 flip-flops within 30 um (R1: 32 within 50 um),
  and a clock net of more than twelve leaf buffers is split.
* Slew and capacitance repair with 20% margins at global route and again
  before the detailed route.
* Hold repair on global-route parasitics, one corner and mode a session,
  with a margin of 15 ps.
* An ``eco`` stage in the chain to the final database, which checks hold on
  the routed database with its own extracted parasitics.

The table gives each stage with its time and result.

.. list-table:: Stages of R2
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - floorplan, power grid, scan, placement
     - 22 min
     - 68,185 instances, 22,103 um2 (56%), setup met on ideal clocks
   * - clock tree and setup repair
     - 8 min
     - 68,982 instances, setup met
   * - hold repair after the tree, func and shift, FF
     - 3 min
     - 4,694 and 516 buffers; before repair -59.8 ps on 2,522 endpoints (R1:
       -141.7 ps on 2,607) and -9.4 ps on 179
   * - global route with repair
     - 26 min
     - no overflow, 975,467 um (R1 997,368), M2 45.0% used; setup -12.0 ps
       on 2 endpoints, then met; 85 slew violations, 143 buffers
   * - hold repair at global route, four sessions
     - 11 min
     - func FF -53.0 ps on 1,115 endpoints, 2,982 buffers; shift FF -20.0 ps
       on 60, 502 buffers, 2 left at -4.4 ps; func and shift SS met
   * - slew repair before the detailed route
     - 4 min
     - 37 slew violations, 60 buffers; none left, setup met

2 Clock trees
-------------

The tree stage reports each clock's arrivals at its flip-flops on placement
estimates, with nominal delays. The table compares R2's trees with trial T1
(the same settings on R1's placement) and with R1's own trees.

.. list-table:: Tree estimates at SS, least / mean / latest and skew (ps)
   :header-rows: 1

   * - Clock
     - R1 tree (R1 placement)
     - T1 (R1 placement)
     - R2 (R2 placement)
   * - clk_ddr
     - 406.7 latest, 91.4 (extracted)
     - 348.2 / 365.9 / 394.0, 45.7
     - 339.3 / 376.1 / 396.1, 56.8
   * - clk_cpu
     - 449.8 latest, 135.8
     - 323.8 / 360.1 / 407.8, 84.0
     - 333.6 / 373.1 / 466.5, 132.9
   * - clk_io
     - 379.5 latest, 58.8 (extracted)
     - 335.8 / 370.7 / 403.7, 68.0
     - 342.9 / 376.9 / 416.6, 73.7
   * - clk_ddr against clk_cpu
     - 95.5 (extracted)
     - 81.9
     - 67.2
   * - clk_ddr against clk_io
     - 82.4 (extracted)
     - 67.4
     - 73.2

On R2's placement the clk_cpu skew comes from two flip-flops. The first two
stages of the clk_cpu reset synchronizer stand beside their pin on the south
edge, far from every other clk_cpu flip-flop, and the tree builder hung their
leaf buffer on a branch in the west through a BUFx16f repeater 152 um away.
They arrive at 476.8 ps, against 411.5 ps for the latest other clk_cpu
flip-flop:

.. code-block:: text

   level 0 net clknet_leaf_80_clk_cpu_regs driver clkbuf_leaf_80_clk_cpu_regs at 105354 4320
   level 1 net net13854 driver wire13855 BUFx16f_ASAP7_75t_L at 7560 58590 loads 2
   level 2 net clknet_3_1_0_clk_cpu_regs driver clkbuf_3_1_0_clk_cpu_regs at 29160 87750

Two trials on R2's placement, tree stage only, looked for a fix. The first
moved every leaf buffer more than 60 um from its parent's driver to the
nearest net that drives leaf buffers. It moved seven, three of them onto a
net next to the clk_cpu root, which made those leaves early instead, and was
dropped. The second (T3) placed the reset synchronizer flip-flops beside the
root cells before the tree. clk_cpu then measured 343.6 / 383.2 / 442.6 ps
with 99.0 ps of skew, but clk_ddr against clk_cpu rose from 67.2 to 98.2 ps
and clk_ddr from 56.8 to 62.5 ps. Neither was taken into R2, whose trees were
built already, and the skew rows stay open with the figures below.

The pin, the scan multiplexer and the root cell take about 121 ps at SS
before the first tree buffer in every run, and the tree builder's H-tree then
needs three to five BUFx24 levels across the block. With leaves of 20
flip-flops, clk_ddr still reaches about 395 ps on estimates against its
limit of 350 ps. The specification's clocking section gives the budget per
level beside R1's breakdown.

3 Detailed route
----------------

The detailed route took 102 minutes on twelve threads, with a peak of
31.5 GB. Its violations fell from 27,647 after the first pass (R1: 22,039)
to 3,978, 2,906, 103 and 2, and one stayed to the 64th pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 27647.
   [INFO DRT-0199]   Number of violations = 3978.
   [INFO DRT-0199]   Number of violations = 2906.
   [INFO DRT-0199]   Number of violations = 103.
   [INFO DRT-0267] cpu time = 17:47:28, elapsed time = 01:42:27, memory = 26982.46 (MB), peak = 31481.62 (MB)
   violation type: Metal Spacing
           srcs: inst:u_buffers.u_hc_rbuf_hi.u_macro net:u_buffers.u_hc_rbuf_hi.read_data\[244\]
           bbox = (178.5110, 132.1020) - (178.5240, 132.1200) on Layer M2

The one left is 13 by 18 nm of M2 between a read data wire and the
obstruction of the SRAM ``u_hc_rbuf_hi`` at its pin. The SRAM's GDS cell is
empty, since the kit ships no layout for it, so the layout's DRC sees no
shape there. The last 50 passes spent about 15 minutes on it.

4 Sign-off of the final database
--------------------------------

5 Repair on the routed database
-------------------------------

In R2 the stage found one endpoint at -0.7 ps in the func mode at FF with
extracted parasitics, a chain link from ``u_dfi_datapath.captured_data[174]``
to the scan input of ``u_cmd_issue.g_bank[0].u_act_timer.count[3]``, whose
clocks arrive 56 ps apart. The global-route estimate had met it. One HB
delay cell mended it:

.. code-block:: text

   hold  default all      WNS     -0.7 ps  TNS       -0.7 ps       1 failing
   [INFO RSZ-0032] Inserted 1 hold buffers.
   hold  default all      WNS      0.0 ps  TNS        0.0 ps       0 failing

The first detailed route of the repair stopped after eight minutes:

.. code-block:: text

   [ERROR DRT-1231] Pin u_hc_frontend.hc_rsp_rdata\[220\]$_SDFF_PN0_/SI does not have access point

That flip-flop was neither moved nor resized. The stage now removes the
wires of every net within 3 um of a changed cell (256 nets here), and on a
DRT-1231 it removes the wires of the named pin's net and routes again. The
second attempt routed in 54 minutes: 381, 136, 133 and 3 violations, then
the same M2 spacing at the SRAM pin as in section 3 to the 64th pass. The
whole stage, with its extraction, took 80 minutes.

The ``eco`` stage now stands between the detailed route and the final
database. It extracts the routed database's parasitics in a session of its
own, then times hold in the func mode at FF with those parasitics, the
scan enable and chain inputs free so that every chain link keeps its hold
check. Where hold is met, the routed database passes on unchanged. Where it
is not, the stage repairs hold, removes the wires of every net on a new,
moved or resized cell, routes them globally and runs the detailed router.

In R1 that detailed route worked over the whole block. The router read a
guide for every net, and its first pass found violations at the rate of a
fresh route:

.. code-block:: text

   [INFO DRT-0157] Number of guides:     757373
   Rerouting 949 nets

The detailed router has no incremental mode, and its first pass routes every
net within each window of the die again, whatever its state. The
maintainers say as much in the OpenROAD issue thread "Does OR support si,
power consumption analysis, and eco?" ("We do not have a traditional eco
router. We have some work on incremental routing."). An ECO therefore costs
one full detailed route, about 75 to 95 minutes here. The workaround is to
repair before the detailed route, which R2 does at global route one corner
and mode at a time, and to keep the ECO's repair for what the extracted
parasitics still show.
