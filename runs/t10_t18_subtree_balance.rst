=================================================================
Trials T10 to T18 and run R25: subtree balance in the tree stage
=================================================================

The clock figures regressed between release 1.1 (R18) and R23. The trials
take R23's placement (RTL of d1cbfa3, rebuilt from commit 94716d2 with
``make place``) through the tree stage of ``cts.tcl`` and a global route
with the flow's layers and adjustments, without repair or hold buffers, on
six threads. Figures come from ``scripts/clock_figures.tcl`` with
``CLOCK_SPEF=global_route`` at SS and FF, nominal delays. No trial reached
detailed route or extraction.

1 Cause
-------

The reference trial T10 is the flow of 94716d2. Its tree stage gave the
same figures as R23's and T8's tree stage (clk_ddr 357.2 to 438.4 ps, skew
81.2 ps at SS on placement estimates). Three faults of the tree show in it,
each on R23's placement. The lines below walk clock paths cell by cell:
the cell, the length of the net that it drives (h placed half-perimeter,
g global-route guides, in um), its fanout, and the slew and arrival where
that net reaches the next cell of the path, in ps at SS.

The tree builder balances every gated subtree against the register tree of
its clock with delay buffers (``delaybuf_*``), and heads each register tree
with a buffer of one load (``clkbuf_regs_*``), both judged on its own
estimates. On clk_cpu they sit on every register path and make the
register tree later than the gated subtrees, which the tree stage's
grouping of the registers by their subtree shows (SS, placement
estimates):

.. code-block:: text

   clk_cpu regs                              1504  min  380.6 mean  429.6 max  466.5
   clk_cpu u_hc_frontend.u_port_gate          635  min  347.4 mean  380.7 max  402.0
   u_clkgen.u_cpu_gate.u_cell(ICGx4)   ->h57 f2 s52 a158
   delaybuf_14_clk_ddr(BUFx24)         ->h9  f1 s14 a193
   clkbuf_regs_1_clk_cpu(BUFx24)       ->h2  f1 s11 a218

The clk_cpu reset synchronizer stands at (107, 35) um by the south reset
pins, far from every other clk_cpu register. The tree builder hangs its
leaf buffer on the H-tree net ``clknet_3_4_0_clk_cpu_regs``, whose six other
leaf buffers drive the east pass-through stage at x 212 to 220 um. At global
route that net takes 243 um of route and gives all seven leaf buffers 218 ps
of slew, so the synchronizer and the east stage are the latest clk_cpu
registers (T10, global route, SS):

.. code-block:: text

   clknet_3_4_0_clk_cpu_regs  guide 242.8 um  hpwl 182.0 um  loads 7  slew 218.1 ps  driver (185.6, 96.5)
   clkbuf_3_4_0_clk_cpu_regs(BUFx24)   ->g243 f7 s218 a454
   clkbuf_leaf_78_clk_cpu_regs(BUFx24) ->g1  f2 s21  a508
   u_clkgen.u_cpu_reset_sync.synchronizer[0] and [1] at (106.7, 34.4) and (107.0, 34.7)

Where an H-tree point falls on an SRAM, the buffer there is legalized to
the edge of the macro, and the net from it to its leaf buffers carries the
whole distance. The latest clk_ddr registers sit behind such a net, whose
buffer stands in the band between the SRAM rows 70 um south of its loads:

.. code-block:: text

   clknet_5_27_0_clk_ddr_tree_regs  guide 110.0 um  loads 4  slew 102.7 ps  driver (134.1, 102.2), loads at x 149 to 163, y 165 to 176
   clkbuf_5_27_0_clk_ddr_tree_regs(BUFx24) ->g110 f4 s102 a380
   clock_split_2118502(BUFx24)             ->g21  f4 s23  a428
   clkbuf_leaf_123_clk_ddr_tree_regs       ->g23  f20 s22 a462

Two other explanations were tried and rejected. R18's ``cts.tcl``
(e312fb2) on this placement clones the clk_cpu divider gate again, as in
R19 (T11: ``clone_1_u_clkgen.u_cpu_gate.u_cell`` at (78.9, 26.2) um,
earliest clk_ddr register 206.4 ps, skew 274.1 ps at the tree stage), so the root cells must stay fixed and R18's tree cannot be rebuilt
here. The split rule of c2295ac is not the cause either: without its slew
criterion (T12) every figure at global route was worse, clk_io by 147 ps.

2 Changes
---------

The tree stage now corrects the tree builder's result in four steps, in
this order, before the existing split, SRAM branch and root alignment:

* the tree builder's delay buffers and one-load register tree heads are
  removed;
* every buffer that drives leaf buffers is moved to the centre of its loads
  when it stands 15 um or more from it;
* a leaf buffer more than 40 um from the main group of its net, holding at
  most a third of the net's registers, is fed from the head of its subtree
  through a BUFx24 of its own, with BUFx4 delay cells up to the mean
  arrival of the registers that stay;
* each subtree (the registers behind one functional clock gate, or the rest
  of a clock) gets BUFx4 delay cells at its head until its mean arrival is
  within 12 ps of the latest subtree of its clock.

The trials built these one at a time. The table gives each trial's change
and its tree stage at SS on placement estimates (latest and skew in ps).

.. list-table:: Trials and their tree stage, SS, placement estimates (ps)
   :header-rows: 1

   * - Trial
     - Change
     - clk_ddr
     - clk_cpu
     - clk_io
   * - T10
     - flow of 94716d2 (reference)
     - 438.4 / 81.2
     - 455.2 / 118.1
     - 410.1 / 38.1
   * - T11
     - ``cts.tcl`` of e312fb2 (R18)
     - 480.6 / 274.1
     - 509.0 / 114.0
     - 471.8 / 62.0
   * - T12
     - T10 without the split's slew criterion
     - 443.7 / 81.2
     - 448.0 / 135.3
     - 414.9 / 38.1
   * - T13
     - T10, delay buffers removed, subtree delay
     - 417.4 / 81.2
     - 430.0 / 101.4
     - 410.3 / 40.8
   * - T14
     - T13 with outlying leaf buffers branched from the root cell
     - 422.9 / 84.3
     - 432.5 / 101.4
     - 405.1 / 33.6
   * - T15
     - T14 with drivers of leaf buffers at the centre of their loads
     - 425.7 / 68.0
     - 434.7 / 83.3
     - 439.1 / 43.5
   * - T16
     - T15, branches from the head of the subtree, subtree delay last
     - 425.0 / 67.9
     - 431.4 / 83.3
     - 411.2 / 18.3
   * - T17
     - the committed script without the drivers' move
     - 419.4 / 81.1
     - 430.0 / 100.9
     - 400.7 / 31.6
   * - T18
     - the committed script (4a4fb55)
     - 410.9 / 72.5
     - 412.7 / 83.3
     - 387.5 / 19.1

The next table gives the same trials after global route. Skews between
clocks count the flip-flops on paths between clk_ddr and each divided
clock; the SRAM columns give how far the SRAM clock pins lead the mean
clk_ddr flip-flop. Setup and hold are the worst slack on the route's
estimates before any repair, setup at SS and hold at FF. Every route ended
with no overflow.

.. list-table:: Trials at global route, SS (ps)
   :header-rows: 1

   * - Trial
     - clk_ddr
     - clk_cpu
     - clk_io
     - clk_cpu to clk_ddr
     - clk_ddr to clk_io
     - SRAMs ahead
     - Setup, hold
   * - T10
     - 461.9 / 100.7
     - 508.0 / 146.2
     - 431.3 / 53.2
     - 99.3
     - 71.1
     - 59.5 to 85.8
     - -169.2, -92.8
   * - T12
     - 489.0 / 121.1
     - 494.5 / 154.2
     - 578.2 / 192.9
     - 108.6
     - 63.7
     - 61.4 to 88.2
     - -171.2, -194.7
   * - T13
     - 442.2 / 103.0
     - 461.2 / 128.5
     - 440.8 / 66.4
     - 93.7
     - 85.3
     - 41.9 to 67.8
     - -166.0, -109.7
   * - T14
     - 442.3 / 101.0
     - 489.3 / 140.6
     - 442.8 / 66.0
     - 120.3
     - 81.5
     - 43.7 to 70.8
     - -171.8, -129.4
   * - T15
     - 447.2 / 87.1
     - 479.0 / 126.9
     - 464.7 / 63.0
     - 88.7
     - 74.8
     - 39.5 to 67.3
     - -189.3, -106.1
   * - T16
     - 449.8 / 88.1
     - 464.3 / 112.1
     - 454.4 / 68.9
     - 79.7
     - 58.1
     - 37.7 to 66.1
     - -191.6, -90.1
   * - T17
     - 444.9 / 103.1
     - 461.4 / 107.8
     - 420.4 / 57.2
     - 112.4
     - 52.8
     - 43.1 to 69.5
     - -170.5, -117.1
   * - T18
     - 432.8 / 91.1
     - 449.0 / 97.9
     - 408.4 / 47.3
     - 77.7
     - 59.4
     - 48.9 to 74.1
     - -187.6, -85.8

At FF, T18 gave clk_ddr 276.4 / 66.5, clk_cpu 282.7 / 68.2 and clk_io
257.9 / 37.6 ps, 49.4 and 50.9 ps between the clocks, and the SRAMs 39.1 to
53.0 ps ahead (T10: 302.0 / 80.1, 330.0 / 101.5, 281.9 / 47.6, 66.4, 52.6,
37.9 to 61.1).

What the trials showed:

* Removing the delay buffers with the subtree delay (T13) took 20 ps from
  clk_ddr and 47 ps from clk_cpu at global route, but left clk_io and the
  clk_ddr to clk_io skew worse.
* Branches from the root cell (T14) were made before the delay buffers
  were removed, so the removal moved the rest of each subtree and not the
  branches. Taken from the head of the subtree and made before the subtree
  delay (T16), they move with it.
* The drivers' move (T15 against T13 and T14, T18 against T17) took 12 to
  16 ps from the skew within clk_ddr and 5 to 35 ps from the clk_cpu to
  clk_ddr skew, but cost 17 to 23 ps of setup before repair.
* T17 left the hand-off registers of the HC front end on a net of 16
  flip-flops over 90 um, and the clk_cpu to clk_ddr skew rose to 112.4 ps
  at ``hc_hand_row[14]``, the pair that R23 reported.

3 Run R25
---------

R25 is ``make cts`` and ``make grt`` of 4a4fb55 on the same placement, with
the tree stage's repair and hold sessions and the global route stage's
repair, on six threads.

The tree stage printed the branches and subtree cells of T18, cell for
cell, and its repair and hold sessions then ran as before. The table sets
R25's stages beside the same stages of 94716d2 on this placement (T10's
database taken through ``make cts`` and ``make grt``) and beside R23's log
for the hold stage at global route, which T10 did not run.

.. list-table:: Stages of R25 against the flow of 94716d2
   :header-rows: 1

   * - Figure
     - 94716d2
     - R25
   * - Setup at SS before the tree stage's repair
     - -129.0 ps
     - -148.2 ps
   * - Hold at FF before repair, func, tree stage
     - -67.4 ps, 2,217 endpoints
     - -53.5 ps, 2,348 endpoints
   * - Hold buffers of the tree stage, func and shift
     - 4,749 and 610
     - 3,881 and 1,093
   * - Setup at SS at global route, before and after repair
     - -134.7 ps, -0.0 ps (1 endpoint)
     - -127.2 ps, -0.3 ps (1 endpoint)
   * - Slew violations after the global route stage
     - 1
     - 0
   * - Overflow, wire
     - 0, 1,072,486 um
     - 0, 1,070,859 um
   * - Clock pin step at global route (TT)
     - R23: pins left at up to 53.2 ps after two passes
     - 8 pins over 50 ps (53.3 ps), none after the second pass (47.5 ps)
   * - Hold at FF before repair at global route, func and shift
     - R23: 2,424 and 380 buffers added
     - -20.6 and -22.7 ps, 2,022 and 593 buffers added, 0 failing after
   * - Setup at SS in the hold stage, before and after SLVT swaps
     - R23: -72.9 and +22.1 ps, 1,796 cells
     - -91.9 and +22.4 ps, 2,395 cells

The clock figures at global route follow, at SS, in ps, for the global
route stage's database (before the clock pin step) and for the hold
stage's (after it).

.. list-table:: Clock figures of R25 at global route, SS (ps)
   :header-rows: 1

   * - Figure
     - 94716d2, global route stage
     - R25, global route stage
     - R25, hold stage
     - R18, extracted
     - Limit
   * - clk_ddr insertion, skew
     - 462.2, 101.1
     - 432.6, 90.6
     - 432.6, 90.8
     - 415.3, 75.8
     - 350, 80
   * - clk_cpu insertion, skew
     - 507.0, 163.9
     - 442.6, 110.3
     - 450.7, 118.4
     - 447.5, 107.9
     - 420, 80
   * - clk_io insertion, skew
     - 448.3, 70.0
     - 421.7, 51.7
     - 421.7, 51.7
     - 438.2, 93.8
     - 420, 80
   * - clk_cpu to clk_ddr
     - 94.9
     - 94.2
     - 101.9
     - 61.5
     - 80
   * - clk_ddr to clk_io
     - 69.9
     - 54.9
     - 54.7
     - 88.2
     - 80
   * - SRAMs ahead of the clk_ddr mean
     - 58.8 to 86.4
     - 48.2 to 74.6
     - 48.2 to 74.6
     - 48.9 to 64.4
     - 50 to 70 designed

At FF the hold stage's database gave clk_ddr 280.7 / 70.9, clk_cpu
282.5 / 80.6 and clk_io 265.6 / 37.7 ps, 67.9 and 48.6 ps between the
clocks, and the SRAMs 37.0 to 53.7 ps ahead.

The repairs and hold buffers took back part of T18's gain on clk_cpu. The
worst clk_cpu to clk_ddr pair is again ``hc_hand_row[14]`` to
``u_hc_queue.row[0][126]``, as in R23: the latest clk_cpu registers now
hang behind ``clkbuf_2_3_0_clk_cpu_regs``, whose net to the two buffers
below it grew to 162 um of route (106 ps of slew) when those buffers moved
to the centre of their loads, and the clock pin step put BUFx4 cells on
eight hand-off registers. The latest clk_ddr registers sit behind the
branch of ``clknet_1_0__leaf_u_dfi_datapath.high_hold_clk``, whose three
delay cells, set on placement estimates, came 9 ps late there and more at
global route. A limit on how far a driver may move from its parent, and
branch delay set with a margin for routing, are the next changes to try.

4 Detailed route of R25
-----------------------

R25's hold-stage database was then taken through ``flow/scripts/route.tcl``
on eight threads, by hand, and extracted by ``flow/scripts/extract.tcl``.
The detailed route ended with 0 violations after eight passes (28,935,
4,091, 2,895, 105, 18, 2, 2, 0; R23: 27,832 and 3,262 in its first two of
seven) and ``check_antennas`` found none. ``scripts/clock_figures.tcl`` read
the routed database with that extraction. The eco stage, fill and sign-off
were not run on it.

.. list-table:: Clock figures of R25 routed and extracted (ps)
   :header-rows: 1

   * - Figure
     - R25, SS
     - R25, FF
     - R23, SS
     - R18, SS
     - Limit
   * - clk_ddr insertion, skew
     - 417.1, 93.2
     - 272.5, 72.0
     - 446.8, 109.5
     - 415.3, 75.8
     - 350, 80
   * - clk_cpu insertion, skew
     - 423.5, 110.0
     - 268.0, 75.5
     - 488.8, 158.9
     - 447.5, 107.9
     - 420, 80
   * - clk_io insertion, skew
     - 386.9, 53.3
     - 244.4, 37.9
     - 411.9, 72.1
     - 438.2, 93.8
     - 420, 80
   * - clk_cpu to clk_ddr
     - 91.6
     - 61.5
     - 121.2
     - 61.5
     - 80
   * - clk_ddr to clk_io
     - 75.9
     - 63.2
     - 77.3
     - 88.2
     - 80
   * - SRAMs ahead of the clk_ddr mean
     - 51.7 to 83.0
     - not read
     - 67.6 to 95.6
     - 48.9 to 64.4
     - 50 to 70 designed

At SS the worst clk_cpu to clk_ddr pair is
``u_hc_frontend.hc_hand_row[3]`` to ``u_hc_queue.row[0][99]``. Every figure
at FF meets its limit. The parasitic reader gave 489 STA-1652 warnings on
four nets of the clock pin step (``grt_clock_023719`` and three others):
``insert_buffer`` numbered each net as its buffer, so the reader took the
nodes of those nets for pins of the cells, and their wires were left out of
the figures. The clock pin step now names its nets apart
(``grt_clock_net_``), which no run has yet used.

5 Not run
---------

Apart from the detailed route of section 4, every figure here is a
global-route estimate; in R23 the extracted figures came 15 to 19 ps under
its global route on insertion and 9 to 22 ps over it on the skews. Routed
and extracted, R25 is over R18 on the clk_ddr insertion (by 1.8 ps) and
skew, the clk_cpu skew (by 2.1 ps) and the clk_cpu to clk_ddr skew, and
under it on the clk_cpu and clk_io insertion and on the skews of clk_io
and from clk_ddr to clk_io. At SS the clk_io insertion and skew and the
clk_ddr to clk_io skew meet the specification's limits.

``runs/clock_r25.png`` shows the clock nets of R25's routed database, drawn
by ``scripts/clock_picture.tcl`` and scaled to 600 pixels wide by
``scripts/scale_picture.py``.
