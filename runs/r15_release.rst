===========================================================
Run R15: the release run as one command
===========================================================

1 What was run
--------------

R15 is ``make signoff NUM_CORES=12`` in a clean clone of commit 8d140b3,
started at 19:01:03 with an empty ``build/``, as one command under
``/usr/bin/time -v``. The flow is that of run R14 (run record R14); the
commits between 13b92f4 and 8d140b3 change no flow, constraint or RTL
file, only the README, the run records, the integration notes, the text
of the pending rows and the slack figures of ``runs/signoff.csv``
(renewed from R14). The command ran every stage from
synthesis to the final database, then the views and the project's checks
on four threads beside the sign-off run on eight, and ended at 20:56:42:

.. code-block:: text

   SIGNOFF PASS skylark_dmc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   make[1]: *** [Makefile:169: signoff-side] Error 2
   Elapsed (wall clock) time (h:mm:ss or m:ss): 1:55:39
   Maximum resident set size (kbytes): 32205652

``make`` returned 2, because the project's clock figure check fails on
the clock insertion and skew targets of ``signoff/pending`` (section 4).
Every other check of the project passed. The lock check is not applicable
in a clone outside the project's working folder; ``signoff lock`` passes in
the main checkout.

2 Stages
--------

The table gives the stage times, read from the time stamps of each stage's
database.

.. list-table:: Stage times of R15 on twelve threads
   :header-rows: 1

   * - Stage
     - End
     - Time (minutes)
   * - synthesis
     - 19:02:49
     - 1.8
   * - floorplan, power grid, scan
     - 19:04:18
     - 1.5
   * - placement
     - 19:11:11
     - 6.9
   * - clock tree with setup and hold repair
     - 19:15:11
     - 4.0
   * - global route with repair
     - 19:26:47
     - 11.6
   * - clock pins and hold at global route
     - 19:32:17
     - 5.5
   * - detailed route, with the incremental repair ahead of it
     - 20:07:16
     - 35.0
   * - eco stage, two rounds
     - 20:27:42
     - 20.4
   * - finishing (fill, final database)
     - 20:27:56
     - 0.2
   * - sign-off run beside the views and the checks
     - 20:56:42
     - 28.8

The global route stage wrote another database than R14's (79,795,733
bytes; R14 79,657,542), as run record R14 notes for three earlier
attempts; the two runs had parted at the placement stage already, by the
flip of one cell (section 6). The clock pin step found 9 register clock pins
over 50 ps at TT, as R12 and R14, and ended after three passes (worst
130.8, then 82.6, then 46.1 ps). The hold sessions then inserted 2,760
hold buffers in func mode at FF and 435 in shift mode at FF (R14: 3,581
and 404), for 78,021 instances (R14: 78,489). The func session at SS found
setup at SS at +2.4 ps on global-route parasitics (R14: -27.5 ps) and
swapped 205 cells:

.. code-block:: text

   Setup at SS before swaps: worst 2.4 ps
   Pass 1: 29 endpoints under 20 ps, 205 cells swapped, worst now 47.9 ps

The route stage's slew repair inserted 30 buffers in 21 nets and resized
one cell. The detailed route ended with no violation after eight passes:

.. code-block:: text

   Violations after passes 0 to 7: 28,275, 4,639, 3,402, 153, 12, 9, 9, 0

3 The eco stage
---------------

The first round found on its extraction of the routed database setup at
SS +43.3 ps with nothing to swap, hold met at FF, every register clock pin
under its target (worst 44.3 ps at TT), and three pins over the 310 ps slew
target at SS. It put a BUFx4 on each, rerouted 13 nets and routed them
without the tree builder's non-default rule on the 47 nets that keep their
wires (run record R14, section 3):

.. code-block:: text

   BUFx4 at 58.0 143.6 on u_l3_passthru.west_stage[315] for place12633/A, slew 310.1 ps at SS
   BUFx4 at 46.5 64.7 on _021277_ for _059315_/B, slew 313.4 ps at SS
   BUFx4 at 162.1 123.4 on net12549 for u_l3_passthru.l3_rsp_out[232]$_DFF_P_/D, slew 318.4 ps at SS
   Rerouting 13 nets, 7 of them for wires at a new or moved cell
   47 nets that keep their wires are routed without their non-default rule
   Violations after passes 0 and 1: 5, 0

The detailed route of the round took 11.4 minutes; no DRT-1231 restart
occurred. The second round found every target met and passed the
database on:

.. code-block:: text

   Clock slew at TT: worst 44.3 ps over 11897 register clock pins, 0 over 55 ps
   Slew at SS: worst 307.5 ps over 175846 input pins, 0 over 310 ps
   Setup at SS: worst 43.3 ps, 0 cells to swap to SLVT
   Setup, hold, slew, clock slew and the router's rules are met on the routed layout, nothing to repair

4 Sign-off and checks
---------------------

The sign-off run passed every check on the first attempt; its setup at SS
(+43.3 ps) lies within 2% of the period of the recorded +40.4 ps of R14,
so the record check passed (17 of 17 items) without a new record.

.. list-table:: Worst paths of R15 by mode and corner, sign-off run (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Worst setup path
     - Hold
     - Worst hold path
   * - func, SS
     - +43.3
     - ``u_be_scheduler.be_cmd_bg[0]`` to ``u_cmd_issue.g_bank[5].u_pre_timer.count[5]``
     - +27.6
     - ``u_be_frontend.write_col[4]`` to ``u_be_frontend.be_hand_col[4]``
   * - func, TT
     - +279.9
     - ``div_sync`` to ``u_clkgen.phase_hold``
     - +18.8
     - ``u_cmd_issue.g_bank[1].u_act_timer.count[1]`` to ``count[3]`` of the same timer
   * - func, FF
     - +352.1
     - ``div_sync`` to ``u_clkgen.phase_hold``
     - +5.5
     - ``u_dfi_datapath.captured_data[50]`` to the SRAM ``u_buffers.u_be_rob_hi.u_macro``
   * - shift, SS
     - +5,088.1
     - ``be_rsp_ready`` to ``u_be_frontend.u_rdata_gate``
     - +19.3
     - ``l3_rsp_in[427]`` to ``u_l3_passthru.west_stage[427]``
   * - shift, TT
     - +5,285.1
     - as at SS
     - +18.8
     - as func at TT
   * - shift, FF
     - +5,391.7
     - as at SS
     - +5.5
     - as func at FF

Other figures of the sign-off run: worst slew 307.5 ps at SS
(``place12643/A``, limit 320), worst register clock pin slew 44.3 ps at
TT (limit 60), IR drop 1.96% on VDD and 1.95% on VSS, power 81.58 mW at
TT on the workload run, 863,400 um of wire and 824,236 vias, no router,
routing or DRC violation (the deck on 88 of the die's 437 windows), LVS
passed, 72,392 placed cells with 10,319 um2 of cell area, mutants 28 of 30
and 19 of 20 caught.

The project's checks passed the floorplan and scan check, the SLVT share
(220 instances, 0.30%), scan shift through the 16 chains, the four-state
simulation, the mutant equivalence and the read-back of the views, and
failed on the clock figures, whose rows are in ``signoff/pending``:

.. code-block:: text

   clock      SS: insertion  limit  skew  limit    FF: skew
   clk_ddr        453 ps      350   128    80          101
   clk_cpu        468 ps      420   131    80          105
   clk_io         428 ps      420    90    80           62 (met)
   clk_cpu/clk_ddr                   89    80           78 (met)
   clk_ddr/clk_io                   104    80           82

clk_io's insertion (428 ps) and skew at SS (90 ps) are the best of any
run; clk_ddr's and clk_cpu's lie between R10's and R14's. The tree
scripts are R14's, so the spread between R10, R14 and R15 comes from the
placement and the hold cells that each run's global route gives the same
scripts; no cause within the tree was traced.

The SRAM clock pins arrive up to 70.0 ps ahead of the mean clk_ddr
flip-flop arrival at SS (389.8 ps), and the two HC read buffer halves
17.0 and 16.2 ps behind it.

5 Views
-------

The views stage wrote each corner and mode in a session of its own and
read every view back. Its comparison of the timing models with the block
is in the integration notes (timing models against the block at SS and FF,
run R15), generated by ``scripts/model_table.py`` from the stage's
``compare_slow.txt`` and ``compare_fast.txt``. The models' setup and hold
equal the block's timing without derate; their clock to output lies 5.9 to
7.8 ps above it at SS and 2.7 to 3.7 ps at FF.

``scripts/port_slew.tcl`` on R15's final database and extraction, with the
func SDC's 2.3 fF on every output at SS, read:

.. code-block:: text

   Output port slew at SS: 1676 ports, 1 over 320 ps
     scan_out[10]               333.5 ps
     be_rsp_last                313.9 ps
     be_rsp_error               312.4 ps

(R10: ``scan_out[10]`` 428.6 ps, ``be_rsp_error`` 328.9 ps.) The output
ports carry no Liberty limit, so neither the flow nor the sign-off run
judges them.

6 Where R14 and R15 part
------------------------

Both runs started from the same commit's inputs on twelve threads. Their
databases were compared stage by stage (``md5sum``, then ``write_def`` of
the first that differ and ``diff``):

.. code-block:: text

   synth, floorplan, pdn, scan   identical
   place       same size; one cell's orientation differs:
               _078543_ NAND2x1_ASAP7_75t_L ( 124848 58590 ) S in R14, FS in R15
   cts_tree    identical (its detailed placement sets each cell to its row's orientation)
   cts_setup   same size; three flip-flops' orientation differs (S against FS),
               u_dfi_datapath.be_stage_data[191], u_hc_frontend.hc_rsp_rdata[24] and [27]
   cts_func, cts  same size, differ
   grt         79,657,542 against 79,795,733 bytes

Every location is equal; only the flip of a cell differs, and both stages
end with ``detailed_placement`` and ``optimize_mirroring``. A flipped cell
moves its pins, so the repair after it sees other parasitics, and from
the clock tree's hold repair on the runs take other paths (section 2: 2,760
against 3,581 hold buffers).

A probe then ran the placement stage twice side by side (``place.tcl`` of
8d140b3 from R15's ``scan.odb``, six threads each, in folders of their
own), with a copy of the script that writes the database just before and
just after ``optimize_mirroring``:

.. code-block:: text

   before optimize_mirroring   identical in both sessions (md5 d47be775...)
   after optimize_mirroring    differ: _078543_ ( 124848 58590 ) S in one, FS in the other
   HPWL before and after       682,958.8 and 676,101.3 um (-1.0%), read in a fresh session

So ``optimize_mirroring`` decides that one cell's flip differently in two
sessions from the same placement; it is the first cell that R14 and R15
differ in. Run in a fresh session on the saved database from before it,
the command gave FS four times out of four, and eight repeats of
``detailed_placement`` and ``optimize_mirroring`` on R15's placement
database, on one and on twelve threads, agreed with each other, so the
choice depends on the state that the placement session brings to the
command, not on the database alone. The pull request "dpl: make optimize_mirroring
deterministic" of the OpenROAD repository (merged in June 2026) names the
same command; whether the installed build (26Q2) holds that change was
not established. Leaving ``optimize_mirroring`` out of the placement and
clock tree stages (about 1% of HPWL at placement) and judging the change
by a second run is the next step; the flow was not changed after R15.

7 What R15 is and is not
------------------------

R15 is the single command from a clean checkout that the release asks
for, and its sign-off run passed on the first attempt. It leaves open:

* the clock insertion and skew targets above (``signoff/pending``), so
  ``make signoff`` and ``make checks`` exit with an error;
* repeatability at a fixed thread count: ``optimize_mirroring`` flips one
  cell either way in two sessions from the same placement, and the runs
  part from there (section 6);
* ``scan_out[10]``'s 333.5 ps at SS with the views' load, which no check
  judges;
* hold at FF of +5.5 ps, met with the eco stage's 5 ps margin only where an
  endpoint misses.

``signoff run --release`` on R15's final database, in the same clone,
with its own ``--out`` (21:26 to 21:52, twelve jobs), ended:

.. code-block:: text

   PASS  record       17 of 17 items passed
   SIGNOFF PASS skylark_dmc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
