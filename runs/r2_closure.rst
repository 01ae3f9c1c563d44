=====================================
Closure pass to GDS and sign-off, R2
=====================================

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

The whole sign-off run (``signoff run --record``, ten jobs) on the final
database after the first eco round took 66 minutes. It ended SIGNOFF FAIL
with 24 checks passed: lock, size, structure, placement, design, crossings,
bench, equiv, coverage, grid, LVS, parasitics, corners, macros, power
(81.5 mW at TT), gatesim, IR drop, DRC, mutants, rtl, exceptions,
constrained, sdc and goals (die area 41,488 um2). The table gives the rest.

.. list-table:: Checks that did not pass on R2
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - hold -1.1 ps at FF in func and shift, 1 of 26,092 endpoints; setup
       met with 9.6 ps at SS
     - the chain link of section 5, which the first eco round passed over
   * - clocks
     - 1 of 11,887 register clock pins over 60 ps of slew at TT, 112.2 ps
       at ``u_hc_frontend.hc_rsp_rdata[19]`` (R1: 14 pins, up to 214.7 ps);
       port skew passed
     - the tree builder hung this flip-flop on a branch net of the gated
       ``rdata_clk`` subtree with 12 loads and 43 fF, not on a leaf
   * - routing
     - one M2 spacing violation, 13 by 18 nm
     - the detailed router's last violation (section 3), at the obstruction
       of an SRAM whose GDS cell is empty
   * - electrical
     - nothing fails under it
     - R1's pending row was still listed; it is removed

The worst paths of each mode and corner, as the sign-off run timed them,
are given below (ps).

.. list-table:: Worst paths of R2 by mode and corner
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Worst setup path
     - Hold
     - Worst hold path
   * - func, SS
     - +9.6
     - ``u_be_scheduler.be_cmd_ba[1]`` to ``u_cmd_issue.g_bank[6].u_act_timer.count[1]``
     - +24.5
     - ``u_be_frontend.write_row[8]`` to ``u_be_frontend.be_hand_col[4]``
   * - func, TT
     - +280.0
     - ``div_sync`` to ``u_clkgen.phase_hold``
     - +12.1
     - ``u_dfi_datapath.captured_data[174]`` to the SI of ``count[3]``
   * - func, FF
     - +351.5
     - ``div_sync`` to ``u_clkgen.phase_hold``
     - -1.1
     - the same
   * - shift, SS
     - +5,080.6
     - ``be_rsp_ready`` to the ``u_be_frontend.u_rdata_gate`` enable
     - +24.0
     - ``scan_in[4]`` to ``u_cmd_issue.open_row[247]``
   * - shift, TT
     - +5,291.6
     - the same
     - +12.1
     - ``captured_data[174]`` to the SI of ``count[3]``
   * - shift, FF
     - +5,404.7
     - the same
     - -1.1
     - the same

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

6 Clock figures
---------------

The project's clock script measured the final database with its extracted
parasitics (``make checks``), nominal delays, at every flip-flop clock pin
of each clock, the reset synchronizers' included and the SRAMs and clock
gates left out. The table gives R2 beside R1.

.. list-table:: Clock figures from extracted parasitics (ps)
   :header-rows: 1

   * - Figure
     - clk_ddr
     - clk_cpu
     - clk_io
     - Limit
   * - Earliest / latest, SS, R2
     - 326.0 / 441.0
     - 334.1 / 467.5
     - 333.2 / 453.2
     - latest 350, 420, 420
   * - Skew within the clock, SS, R2 (R1)
     - 115.0 (91.4)
     - 133.4 (142.9)
     - 120.0 (58.8)
     - 80
   * - Skew against clk_ddr, SS, R2 (R1)
     - n/a
     - 81.5 (95.5)
     - 93.0 (82.4)
     - 80
   * - Earliest / latest, FF, R2
     - 204.5 / 294.3
     - 207.2 / 311.5
     - 208.7 / 299.9
     - latest 350, 420, 420
   * - Skew within the clock, FF, R2 (R1)
     - 89.7 (74.8)
     - 104.4 (111.7)
     - 91.2 (48.6)
     - 80
   * - Skew against clk_ddr, FF, R2
     - n/a
     - 70.0
     - 72.3
     - 80

The extracted figures are 40 to 60 ps later than the tree stage's estimates
of section 2, where R1's were about 15 ps later: the latest clk_ddr
flip-flop went from 396.1 ps estimated to 441.0 ps extracted. Eight limits
miss at SS and three at FF, and they stand as pending rows. The cross-clock
skew passes at FF. The clock pin slew and the port-register skew of the
sign-off run are given in section 4.

The SRAM clock pins arrive as the next table gives, against the mean
clk_ddr flip-flop arrival (388.7 ps at SS, 248.8 ps at FF). Six of the ten
are 30 to 70 ps ahead at SS, as the taps intend; the HC write buffers are
30 ps ahead, and the HC read buffers, whose tap net lies farther from the
root, arrive 12 ps after the mean at SS and 23 ps after it at FF. Their
input hold and read paths are met in the sign-off run.

.. list-table:: SRAM clock arrivals, R2 (ps)
   :header-rows: 1

   * - Clock pin
     - SS
     - Ahead of the mean, SS
     - FF
     - Ahead of the mean, FF
   * - ``u_be_mask`` rclk
     - 318.7
     - 70.0
     - 196.0
     - 52.8
   * - ``u_be_wbuf_lo`` / ``_hi``
     - 322.0 / 321.0
     - 66.7 / 67.7
     - 204.1 / 203.2
     - 44.7 / 45.6
   * - ``u_be_rob_lo`` / ``_hi``
     - 350.6 / 346.1
     - 38.1 / 42.6
     - 227.3 / 223.5
     - 21.5 / 25.3
   * - ``u_hc_mask`` rclk
     - 337.7
     - 51.1
     - 212.4
     - 36.4
   * - ``u_hc_wbuf_lo`` / ``_hi``
     - 358.7 / 359.1
     - 30.0 / 29.6
     - 235.1 / 235.5
     - 13.7 / 13.3
   * - ``u_hc_rbuf_lo`` / ``_hi``
     - 400.6 / 401.1
     - -11.9 / -12.4
     - 271.3 / 271.8
     - -22.5 / -23.0

7 Project checks
----------------

``make checks`` on R2's final database: the floorplan and scan check passed
(core 218.38 x 181.98 um, aspect 1.200, 52.0% at synthesis and 55.6%
placed; 16 chains of 786 or 787, 681 and 644 or 645 flip-flops), the SLVT
share is 0.03% (limit 28%), the scan shift through all 16 chains of the
placed netlist passed with no wrong bit, and the four-state simulation
passed (control outputs known in all 600 cycles after reset). The clock
figures failed as section 6 gives. ``make checks-faults`` was then run on
the same database and views, and each of the six checks (floorplan, clock
figures, SLVT share, scan shift, four-state and the views' read-back) failed
on its planted fault, as it must (exit status 0).

8 Second eco round and what was not done
----------------------------------------

After the sign-off run, the eco stage's second round was run on the first
round's database with freshly extracted parasitics (commit fd269a8). It
found the same chain link at -1.1 ps and put an HB1 delay cell at the SI
pin of ``count[3]``, the only endpoint under its 5 ps margin, and rerouted
235 nets. That round's detailed route was still running when this record
was written, so no database with the delay cell has been extracted, checked
or signed off. The routing violation at the SRAM pin is not addressed by it.

Not done in R2: the clock trunk built by script and the early branch for
the input port registers (the specification's latency budget stands
against R2's figures, which miss it); hold repair after global route with a
margin derived from measured differences (15 ps was chosen, and the
estimate of -53.0 ps against the extraction's -1.1 ps after repair shows
the margin held for all but one endpoint); the workload power by clock
domain and the IR maps were made on R1 (runs/r1_analyses.rst) and not
repeated on R2; ``make signoff`` was not run as one command from a clean
checkout, since the flow takes about four hours and R2's stages were run
one by one.
