=================================================================
Run R19: HC pattern selection, restart, settings, refresh bound
=================================================================

R19 is the layout run of release 1.2 on commit a636224. It carries six RTL
mends, a new outline for the larger netlist and the scan shift check on the
final database. Flow stages and constraints are those of R18.

1 RTL mends and their bench results
-----------------------------------

Each mend was checked with the bench of its commit, with Verilator builds of
the working tree between commits. The figures below are the bench's own
lines. The tests were written from the specification against the RTL of
release 1.1 (commit f44752f), where each failed.

HC bandwidth with mixed directions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On f44752f a sequential stream with each direction drawn at random reached
112 cycles over 16 bursts with BE idle, and the workload run's figure rose
to 27 with such a stream in it. The pattern engine took, for each bank
group, the oldest ready entry of the head's direction among the eight oldest
entries. An entry passed by younger ones started just before the entry 16
lines behind it, in the same bank, whose ACT then held the rest of its
pattern for write recovery or tRC.

Three changes were tried in turn on the run alternate (two seeds with BE
idle, one with BE row hits pending) and the run workload:

.. list-table:: Largest 16-burst distance in cycles
   :header-rows: 1

   * - RTL
     - Seed 1, BE idle
     - Seed 2, BE idle
     - BE pending
     - Workload
   * - f44752f
     - 112
     - 104
     - 112
     - 108
   * - Free banks only, eight oldest entries
     - 98
     - 104
     - 100
     - 98
   * - and bank-group rotation
     - 95 to 98
     - 91 to 100
     - 92 to 93
     - 91 to 99
   * - and the whole queue, closed banks only (a636224)
     - 93
     - 91
     - 92
     - 92

The spread in the second and third rows comes from the alignment of
the traffic, which the other changes of the same builds moved. Only the last
row passes every case. A non-head entry now joins a pattern only while its
bank is closed, its activate timer has expired and no HC column to it is
queued, and the candidates come from every waiting entry of the queue. The
slots activate from the bank group after the previous pattern's last ACT.
The three-cycle BE activate slot in the guard window also held HC ACTs by
tFAW once patterns were small (an HC ACT 11 cycles late at cycle 16,683 of a
trial), and is replaced by a slot that opens only while the credit is more
than tFAW less three tRRD_S from covering the next pattern.

The outline grew with the selection logic. Synthesis gave 8,059.1 um2 of
cells against 7,746.3 um2, so 52.8% of the old core, which the floorplan
check failed (limit 52% +- 0.5). The core is now 679 rows by 4,075 sites
(220.050 x 183.330 um, die 42,103.0 um2, 52.00%).

BE service under a full-rate HC backlog (open)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With HC keeping 32 sequential reads outstanding at the credit rate and BE
16 random reads, BE gets no column command in 12,500 cycles on f44752f and
on a636224. Traces of the trial builds showed the cause beyond the tFAW slot
that the defect named. A bank that HC activated is within tRC for 37 cycles
and is held by the guard window from 38 cycles after that ACT, when the
pattern two ahead loads, so it is free for BE for about one cycle in 80. A
BE activate there also holds the next HC pattern's fourth ACT by tFAW (8 to
14 cycles), and its read waits behind queued HC columns until the window's
early precharge closes the row.

.. list-table:: Attempts on the BE service case
   :header-rows: 1

   * - Attempt
     - BE column commands in 12,500 cycles
     - HC, workload run
   * - First-ready BE misses (kept in a636224)
     - 0
     - 92
   * - BE turn after four full patterns, next credit pattern held for the BE
       activate and its read (five variants)
     - 0 to 9
     - 95 to 105
   * - Turn with the row kept out of the window until its read, the read
       allowed ahead of a queued HC read still in tRCD, hold of 21 or 26
       cycles, turn after every fourth or fifth full pattern (five variants)
     - 0 to 18
     - 93 to 100

None met one BE column in every 400 cycles without breaking the HC figure,
so the case stands in ``signoff/pending`` with the coverage and mutant checks,
which need every run to pass.

Restart, response limit, settings and refresh
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The ports open in the cycle after the restart's REF is on the DFI, so a
  request accepted after a clk_ddr reset no longer waits for the restart. A
  budget0 read after a 4-cycle reset was served 642 cycles after acceptance
  on f44752f, and within its budget of 500 on a636224.
* The BE port counts the response on its output in the limit of 64, so it
  stops at 64 with ``be_rsp_ready`` low (65 on f44752f).
* The configuration registers and their cycle table keep their values
  through a clk_ddr reset and return to reset values only when all three
  resets are low together. On f44752f a DDR4-3200AC setting gave 28 commands
  with default timings after three resets.
* The REF lateness bound of specification section 4.4 replaces the 52
  cycles that the issue's input broke (60 and 64 cycles on f44752f). W is 438
  cycles with the reset values and ``w_service`` resets to 440.

2 Run R19
---------

R19 is ``make signoff NUM_CORES=12`` in a clean clone of commit a636224,
started with an empty ``build/`` at 00:15. The clock tree stage stopped after
18 minutes::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_clkgen.u_io_gate.u_cell/ENA' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net io_phase

On the new outline the placer put the phase flip-flops of the divider next
to the south pins that feed them (``div_sync``), 92 um from the divider
gates at the clock root, and ``repair_design`` could not buffer a wire whose
load is a fixed root cell. The tree stage now puts a BUFx4 at each divider
gate's enable before the root cells are fixed (commit 8032960). That commit
was pulled into the same clone and ``make signoff`` resumed from the
placement database, whose inputs had not changed.

The resumed run took 150.6 minutes on twelve threads: synthesis to
placement were taken from the first attempt, whose placed database was
written from identical inputs. The global route stage swapped 531 LVT
cells to SLVT for setup at SS (560 SLVT cells, 0.74%, at the end). The
detailed route ended with 0 violations. The eco stage needed three repair
rounds and a check round:

.. list-table:: Eco rounds of R19
   :header-rows: 1

   * - Round
     - Found at FF or SS
     - Repair
   * - 1
     - hold -2.1 ps on 5 endpoints, 40 under the 6.5 ps target; 14 inputs
       over 310 ps of slew at SS, 11 of them leaf clock buffers on
       ``clknet_3_5_0_clk_cpu_regs``
     - 40 HB1 cells, 14 BUFx4
   * - 2
     - hold -35.9 ps on 5 endpoints after round 1's clk_cpu buffers
     - 4 HB1 cells
   * - 3
     - hold -2.9 ps on 4 endpoints
     - 4 HB1 cells
   * - 4
     - setup +63.2 ps at SS, hold met, worst slew 294.5 ps at SS, clock pin
       slew 49.3 ps at TT
     - none

The make target returned 2: the sign-off run that it starts beside the
views and the checks was stopped, since the bench of commit 8032960 still
had two cases that the merge of the testbench additions had broken, and the
clock figure check failed (section 3). Views were written and read back,
and the project's other checks passed: floorplan and scan, output port slew
(worst 30.8 ps at ``be_rsp_write``), SLVT share, four-state simulation,
mutant equivalence, and the scan shift through the 16 chains of the final
database (11,935 scan flip-flops, traced through up to 354 cells a chain
that the later stages inserted), with its planted fault failing chain 5.

3 Clock figures
---------------

The clock figures regressed against R18 on every count:

.. list-table:: Clock figures, extracted, SS (FF)
   :header-rows: 1

   * - Figure
     - R18
     - R19
   * - clk_ddr latest, skew
     - 415.3, 75.8
     - 523.2 (353), 320.3 (233)
   * - clk_cpu latest, skew
     - 447.5, 107.9
     - 476.6, 115.9 (97)
   * - clk_io latest, skew
     - 438.2, 93.8
     - 511.6, 107.8 (95)
   * - clk_ddr to clk_cpu, to clk_io
     - 61.5, 88.2
     - 174.6 (138.5), 111.1 (106.5)
   * - SRAMs ahead of the mean clk_ddr flip-flop
     - 48.9 to 64.4
     - 56.5 to 81.7

The tree stage already reported 256 ps of clk_ddr skew on placement
estimates (226 to 482 ps). The earliest clk_ddr flip-flop arrives at
202.8 ps and the worst cross-clock pair is the clk_cpu reset synchronizer
in the clock generator. The cause on the new outline was not traced. The rows in
``signoff/pending`` carry these figures.

4 Sign-off
----------

``signoff run --record -j 14`` ran in a clone of commit f66d1d3 with
R19's ``build/``, in which the BE service case had moved from run
``test=workload`` to ``test=alternate`` so that the workload run gives the
activity for power and IR drop. A first sign-off run on commit ac78758 was
stopped after 14 minutes, when power and IR drop had stopped on that case in
the workload run. Its checks:

.. list-table:: Sign-off of R19's final database
   :header-rows: 1

   * - Check
     - Result
   * - size, structure, placement, crossings, design, equiv, grid, lvs,
       electrical, parasitics, corners, slack, power, macros, drc, rtl, ir,
       routing
     - passed
   * - bench
     - open: run ``test=alternate`` on its BE service case
   * - coverage, mutants
     - open: not measured, since the alternate run does not pass
   * - gatesim
     - failed on the same case in run ``test=alternate`` on the synthesized
       and the final netlist (22 of 24 items); the rows that list it were
       added to ``signoff/pending`` after the run
   * - exceptions, clocks, constrained, sdc, goals
     - passed

Figures from the run's reports: setup +63.2 ps at SS; hold +6.9 ps at FF,
+15.9 at TT and +18.6 at SS over func and shift; 82.2 mW at TT; IR drop
13.8 mV (1.97%) on each rail. The run took 32.7 minutes and ended::

   SIGNOFF FAIL skylark_dmc (not signed off): 23 passed; failed: gatesim; open: bench, coverage, mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

With the gatesim rows now in ``signoff/pending`` the same results read as
SIGNOFF OPEN; no run was made to show it. ``runs/signoff.csv`` holds the
run's 15 figures (``--record``, so the record check was not applicable).

``.ci/run`` passed on a clean clone of commit 5871937, with an empty HOME,
in 8.5 minutes beside the sign-off run.
