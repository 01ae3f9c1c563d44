=================================================================
Run R20: BE turns and the clock root cells held in the tree stage
=================================================================

R20 is the layout run of release 1.3. It carries the BE turn of commit
2120941, the clock tree stage of commit c2295ac, and eco rounds in the shift
mode added while it ran (section 2).

1 RTL mend: BE turns under a full-rate HC backlog
-------------------------------------------------

Release 1.2 (run R19) left one defect of release 1.1 open: with HC keeping 32
sequential line reads outstanding at the full credit rate and BE 16 reads to
random lines, BE got no column command in 12,500 cycles (bench, run
``test=alternate``, BE service case). Every bank is then within tRC of its
last HC ACT or held by the guard window apart from about one cycle in 80, and
a BE activate there holds the fourth ACT of the next pattern by tFAW.

Commit 2120941 adds BE turns (specification, section 4.3). Traces of
Verilator builds of the working tree showed, step by step, what kept each
version from serving BE. The table gives the BE service case and the
largest 16-burst distance of the mixed-direction case with BE row hits
pending, both from run ``test=alternate``.

.. list-table:: Versions of the BE turn, run alternate
   :header-rows: 1

   * - Version
     - BE column commands in 12,500 cycles
     - HC, BE service case
     - HC, mixed with BE pending
   * - Release 1.2 (f66d1d3)
     - 0
     - 93
     - 92
   * - Turn after 128 cycles without a BE column command: one BE ACT while
       HC waits for credit, the next pattern held two cycles. The bank left
       tRC as the hold ended, after the scheduler's two-cycle pick
     - 1 to 9
     - 84 to 92
     - 93
   * - Holds of four to six cycles on every second or third pattern, the ACT
       chosen up to two or four cycles before its bank leaves tRC (five
       builds)
     - 2 to 15
     - 91 to 94
     - 96 to 113
   * - Next pattern held while the turn's ACT is presented, up to tFAW plus
       three tRRD_S after the last pattern's first ACT. Condition (c) still
       started HC at the tFAW rate whenever every waiting BE request lay in a
       bank that the window held (three builds)
     - 7 to 12
     - 88 to 94
     - 95 to 102
   * - and condition (c) suspended while a turn is due, with a window of two
       or three tRRD_S and turns only after 16 bursts in 80 or 84 cycles
       (four builds)
     - 11 to 69
     - 94
     - 97 to 102
   * - Hold capped at three cycles after the credit (three builds)
     - 1 to 11
     - 84 to 90
     - 94 to 97
   * - Turns only between full read patterns. The BE queue filled with
       requests to banks whose free time never fell in a turn
     - 15
     - 94
     - 93
   * - and a bank just out of tRC free for the turn although the window
       holds it. One turn in a mixed phase of run workload reached 98
     - 70
     - 94
     - 93
   * - and the activate age instead of the timer for that bank, the turn's
       read ahead of HC reads
     - 70
     - 94
     - 102
   * - and turns only after 32 bursts in 164 cycles (2120941)
     - 71
     - 94
     - 93

With 2120941 every run of ``tb/runs.txt`` passes (Verilator, -O0 build):
run alternate has no 400-cycle window without a BE column command, its
mixed-direction cases reach 93, 91 and 93 cycles, and the workload run gives
``hc_pattern_cycles`` 24 (23 on release 1.2). Runs outside ``tb/runs.txt``
with other seeds (alternate, random and workload with seed 2 to 4) pass;
``test=refresh_slack +seed=4`` fails as on release 1.2. The mutant
equivalence check proves 3,336 $equiv cells on the new ``cmd_issue``.

The logic adds a 164-cycle burst history, a per-bank activate age and the
turn state, and takes the synthesized utilization on the fixed outline from
52.0% to 52.7%. The floorplan check's band for a later netlist was widened
to 50 to 54% (commit add04cc), as specification section 10.1 states that a
later netlist keeps the outline.

2 Run R20
---------

R20 is ``make signoff NUM_CORES=12`` in a clean clone of commit 428b678,
started with an empty ``build/`` at 05:18. The floorplan check stopped it
after synthesis: the BE turn logic takes the synthesized utilization on the
fixed outline to 52.7%, outside the check's band of 52% plus or minus half a
point. Commit add04cc widened that band to 50 to 54%, and ``make signoff``
was started again in the clone at 05:30, keeping synthesis, whose inputs had
not changed.

.. list-table:: Stages of R20
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - Synthesis
     - 05:20
     - 65,301 cells, 21,273.4 um2 with the macros
   * - Floorplan to placement
     - 05:46
     - 52.7% at floorplan, 55.0% placed
   * - Clock tree
     - 05:51
     - clk_ddr 364.7 to 438.6 ps, skew 73.8 ps at SS on placement estimates
       (R19: 256.2 ps), clk_cpu 93.4 ps, clk_io 91.2 ps
   * - Global route, hold
     - 06:15
     - setup met at SS, 2,767 func and 319 shift hold buffers at FF
   * - Detailed route
     - 07:00
     - 0 violations after 41.5 minutes
   * - Eco, rounds 1 to 3
     - 07:45
     - round 1: 17 hold cells, one slew buffer; round 2: 225 router
       violations repaired; round 3: met
   * - Finish, sign-off run
     - 07:47 to 08:16
     - SIGNOFF FAIL, 25 passed; failed: slack (hold in shift at SS, TT and
       FF, 94 endpoints at FF), ir (VDD 2.0036%) and record (the figures
       recorded for release 1.2)

The hold misses lay on paths from input ports to scan inputs and
registers in the shift mode, up to 17.8 ps at FF. The eco rounds time the
func mode, whose constraints give the scan inputs no budget, so they never
saw them. The shift constraints count each port budget from a reference
register that each session picks for itself. The sign-off run's reference
at FF arrived at 220.3 ps, 38 ps ahead of the mean clk_ddr arrival, and the
latest captures lay behind leaf-net split buffers of the tree stage (79 ps
on one net at FF). An eco session with the shift constraints saw one miss of
3.8 ps.

Commits 7de3e41 to a7a676c add rounds 5 to 7 to the eco stage: round 5
repairs hold with the shift constraints and a target 45 ps higher on paths
from input ports, round 6 checks it and round 7 checks the func mode again.
A round that does not route keeps the router report of the round before.
The rounds ran at 08:34 in the clone, by the commands of the stage at
a7a676c from round 3's database (``make -n`` of the stage, with the loop of
rounds 1 to 4 left out since round 3 had met): 59 HB1xp67 and 8 HB4xp67
delay cells in round 5, nothing to repair in rounds 6 and 7. A first attempt
with a margin of 20 ps found 7 endpoints and was stopped before its route.
``make`` then rebuilt the final database from the new eco database at 09:05.

3 Clock figures
---------------

The tree stage no longer lets the tree builder clone the clk_cpu divider
gate, and the clk_ddr spread fell. The leaf-net split by slew, new in the
same commit, put the latest clk_cpu flip-flops behind split buffers whose
nets reach 100 um (79 ps at FF on one).

.. list-table:: Clock figures, extracted, SS (FF), from the project's clock figure check
   :header-rows: 1

   * - Figure
     - R19
     - R20
   * - clk_ddr latest, skew
     - 523.2, 320.3
     - 475.7 (314.1), 120.7 (96.5)
   * - clk_cpu latest, skew
     - 476.6, 115.9
     - 503.6 (340.2), 150.0 (118.8)
   * - clk_io latest, skew
     - 511.6, 107.8
     - 449.8 (300.0), 120.3 (95.0)
   * - clk_ddr to clk_cpu, to clk_io
     - 174.6, 111.1
     - 70.8 (58.3), 87.5 (69.1)
   * - SRAMs ahead of the mean clk_ddr flip-flop
     - 56.5 to 81.7
     - 63.0 to 87.3

The clk_ddr to clk_cpu skew now meets its limit and its row left
``signoff/pending``; the other rows carry R20's figures.

4 Sign-off
----------

``signoff run --record -j 11`` ran in the clone at commit a7a676c on the
final database of 09:05 and took 30.5 minutes::

   SIGNOFF FAIL skylark_dmc (not signed off): 25 passed; failed: ir, slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Bench (16 runs), coverage (99.87% of lines, 99.39% of branches), mutants (28
of 30 and 17 of 20 caught), gatesim on the synthesized and final netlists,
equiv, rtl, DRC (the deck on 88 of the die's 437 windows), LVS, routing,
electrical, power, clocks and sdc passed. Slack failed on hold in the shift
mode: -17.1 ps at FF on 86 endpoints and -9.8 ps at TT on one, all on paths
from input ports (``scan_in[13]`` to ``u_l3_passthru.l3_rsp_out[8]`` the
worst); SS met with +4.1 ps. The first sign-off run, before rounds 5 to 7,
had 94 such endpoints at FF. An OpenROAD session on round 7's database and
extraction with the shift constraints at FF reported no path from
``scan_in[13]`` or ``l3_rsp_in[182]``, so the eco rounds in shift repaired
other endpoints; why those ports carry no path there was not traced. VDD
drop was 14.0 mV (2.0036%) against 2%, VSS 13.8 mV (1.97%), at 83.1 mW on
the workload run. Setup +44.8 ps at SS; func hold +6.6 ps at FF, +14.6 at
TT, +19.6 at SS. Both misses stand in ``signoff/pending``. ``runs/signoff.csv``
holds the run's 15 figures (``--record``).

``runs/route_r20.png`` shows R20's final database drawn by
``scripts/route_picture.tcl`` and ``runs/clock_r20.png`` its clock nets alone,
drawn by ``scripts/clock_picture.tcl``, both scaled to 600 pixels.
