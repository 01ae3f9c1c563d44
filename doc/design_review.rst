==========================
Skylark-DMC design review
==========================

1 Result
--------

The plan was reviewed against the requirements before design work. The review
worked concrete cases through it step by step and recomputed its budgets, and a
second review read it again for faults of the same kind. Every case below
failed in the plan as it then stood. The first review's cases are numbered by
kind (O for ordinary operation, L for limits, errors and mode changes, B for
budgets), and the second review's cases are S1 to S6. The table gives the
failing case, its severity, the fix now in the design (or the reason for none)
and the testbench run or script that covers it. Runs are named by their
plusarg, for example ``+test=workload``. The figures of the fixes are derived
in the specification.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - O1
     - HC backlogged with budgets of 1,000 to 2,000 cycles and BE row hits
       always pending. The slack rule lets BE run until each head is within W,
       so HC gets 16 bursts in 600 to 1,700 cycles instead of 96.
     - serious
     - HC credit forces patterns at a fixed rate whatever the slack. The
       credit is now counted in bursts (S2).
     - ``+test=workload`` with BE saturated and the largest budgets.
       ``hc_pattern_cycles`` at most 24 and an assertion that every
       backlogged 96-cycle window without refresh holds 16 HC bursts.
   * - O2
     - HC alternates reads and writes (line fill and write-back). Patterns of
       one burst with turnaround give about 2.7 bursts per 24 cycles, and a
       figure that counts pattern starts still passes.
     - serious
     - A pattern takes up to four requests of the head's direction in
       different bank groups from the oldest eight, and does not pass an older
       request to the same line. Responses stay in order. The figure counts
       bursts.
     - ``+test=alternate`` with the 16-burst assertion
   * - O3
     - Read R1 with budget 4,000 is followed by R2 with budget 500 while BE is
       saturated. The monitor sees only R1 and lets BE run, so R2 is late by
       about 3,100 cycles.
     - serious
     - On enqueue every older entry's effective deadline is lowered to the new
       deadline less one step for each position between them. The step is now
       48 cycles (S3).
     - ``+test=refresh_slack``, with the deadline assertion on all HC
       requests
   * - O4
     - A packet lowers budget 1 while eight requests wait ahead of it, and the
       next request with that budget is stamped with the old value. A map
       change likewise sends a later read elsewhere than an earlier write.
     - serious
     - ``hc_req_ready`` is low from a packet's acceptance until it takes
       effect.
     - ``+test=config``. A packet followed at once by a request, checking its
       deadline, and a map change with a write and a read of one line.
   * - L1
     - ``ddr_rst_n`` or a late ``div_sync`` clears the divider at count 2.
       clk_cpu pulses on two consecutive clk_ddr edges and both divided clocks
       end 180 degrees off the cluster and the hub.
     - serious
     - Only ``div_sync`` sets the counter. An out-of-phase pulse closes the
       divider gates until the new phase, so periods only lengthen, and sets a
       status bit. The divided domains stay in reset until the first
       ``div_sync`` after a full reset or scan mode. Because the count is
       unknown then, that pulse always closes the gates and never sets the
       status bit.
     - ``+test=div_sync`` with ``div_sync`` and ``ddr_rst_n`` at each of the
       four counts in traffic, asserting the periods and the phase. The
       four-state simulation script with ``div_sync`` before and after the
       reset release.
   * - L2
     - A clk_ddr reset alone during a BE batch leaves a row open while the
       bank table restarts idle. An HC read in the first cycle after release
       activates an open bank.
     - serious
     - After release, read data is ignored, then PREA and one REF precede
       any other command. Refresh is never postponed, so no debt is lost.
     - ``+test=ddr_reset`` with the DDR4 timing checker, a reset during a BE
       batch and an HC read in the first cycle after release
   * - L3
     - With queue pointers split over two domains, a clk_cpu reset alone
       clears the write pointer only. The read side sees 26 stale entries, and
       a clk_ddr reset alone issues entries again.
     - serious
     - Both queues are in the clk_ddr domain. A clk_cpu or clk_io reset drops
       unstarted entries, frees their lines and discards the read data of
       started ones.
     - ``+test=ddr_reset``, ``+test=cpu_reset`` and ``+test=io_reset``, each
       with three HC and three BE entries queued. No stale or repeated DFI
       command, and the first response after release answers the first request
       after release.
   * - L4
     - A clk_cpu reset alone clears the pass-through stages, so an L3
       response sent during it is lost, although the bus has no ready.
     - serious
     - The pass-through stages have no reset.
     - ``+test=cpu_reset`` with L3 traffic through the reset, every word out
       two cycles later
   * - L5
     - An HC read accepted just after reset waits through a PHY
       initialization of 40,000 cycles. Its 16-bit deadline wraps and it looks
       far from due.
     - minor
     - Both ports hold ready low until ``dfi_init_complete``.
     - ``+test=long_init``, an initialization longer than 32,768 cycles with an
       access in the first cycle after it
   * - B1
     - The locked limits hold no insertion delay, skew, SLVT share,
       utilization or aspect ratio, so a tree of 480 ps insertion passes them.
     - serious as reported
     - None in the limits, which are locked. The command's clock figures count
       one level's registers and do not measure skew between clk_ddr and the
       divided clocks at flip-flops on paths between them. The project's own
       scripts measure each of these targets, and each miss is listed as
       pending.
     - The project's own scripts in ``make signoff`` and the floorplan check
       in CI, each seen to fail once on a bad input
   * - B2
     - W allows one refresh, but with postponement a catch-up issues two to
       nine refreshes in a row, and a head with slack W is late by up to
       2,240 cycles.
     - serious
     - Refresh falls due every tREFI and is not postponed. Traffic drains
       from 40 cycles before it falls due and REF is issued at the due time,
       late at most by the work started before the drain (specification,
       section 4.4), so W holds one tRFC, the drain and that lateness (440
       cycles).
     - ``+test=refresh_slack``, an HC request at slack W as a refresh falls
       due, asserting service by the deadline
   * - B3
     - The latency figure measures a lone read only, so a lone write whose ACT
       comes at cycle 10 passes.
     - minor
     - ``hc_idle_act_cycles`` is the larger of a lone read and a lone write.
     - ``+test=idle`` with both
   * - S1
     - Sequential HC reads with long deadlines and BE row hits pending. BE
       reopens a bank of the next credit pattern and writes to it one cycle
       before the pattern falls due, which delays its ACT by over 30 cycles.
       Credits arrive at exactly the guaranteed rate, so 16 bursts span
       126 cycles.
     - serious
     - A guard window opens 24 cycles before the credit covers a full
       pattern. In it BE issues nothing to the banks of the eight oldest
       waiting HC requests, and opens rows in other banks only in the three
       cycles after an HC pattern's last ACT. cmd_issue precharges BE rows
       in those banks in free p0 slots. The credit of one burst every 5
       cycles leaves margin for a pattern that still starts late, at most 12
       cycles.
     - ``+test=workload`` with BE write hits in the next pattern's banks just
       before each credit pattern, and the 16-burst assertion
   * - S2
     - HC alternates reads and writes to sequential lines, so with the default
       map the reads lie in bank groups 0 and 2 and the writes in 1 and 3.
       Each pattern holds two bursts but is charged a whole credit, which
       gives 8 bursts in 96 cycles.
     - serious
     - The slack monitor counts credit in bursts (one every 5 cycles,
       saturating at 8) and charges every pattern its burst count when it is
       loaded. A credit start needs only that the credit covers the candidate,
       which is as full as the eight oldest entries allow. A two-burst read
       and a two-burst write pattern fit in 22 cycles.
     - ``+test=alternate`` with the 16-burst assertion
   * - S3
     - Write H with a long budget, then write N to another row of the same
       bank with deadline D, while a refresh uses W in full. H's deadline is
       lowered only to D - 24, but N's column command must follow H's by at
       least 44 cycles, so N is 14 cycles late. Without a refresh the unused
       tRFC hides the fault.
     - serious
     - The step is derived from the worst same-bank spacing (45 cycles) and
       set by ``hc_step`` (48 by default), applied once for each position up
       to and including the new entry. hc_queue keeps each deadline relative
       to a base that grows by one step at each enqueue, so lowering the
       backlog takes one compare per entry.
     - ``+test=refresh_slack`` with this pair and a refresh that uses W in
       full
   * - S4
     - A reset input falls just before a clk_ddr edge in mid-traffic. Its
       synchronizer asserts at once into synchronous logic, so some queue
       valid bits see the flush on that edge and some free-list bits do not.
       Lines are leaked or freed twice, and nothing repairs them.
     - serious
     - Each reset passes through two plain flip-flops in its domain after the
       synchronizer, so assertion and release are both synchronous wherever
       the reset is used. Ready and response valid act on the first of them,
       so no transfer is taken while the port's logic is in reset. A clk_ddr
       reset shorter than a divided period is held until both front ends have
       sampled it.
     - ``+test=cpu_reset`` and ``+test=io_reset`` with the reset asserted at
       each clk_ddr phase in traffic, checking that each buffer line is
       allocated once after release. The clock-domain crossing check of
       sign-off.
   * - S5
     - A REF is issued and a clk_ddr reset alone follows a few cycles later.
       Recovery waits only tRC before PREA and REF, while the DRAM is busy
       until tRFC ends, so both commands are illegal.
     - serious
     - After release cmd_issue waits 64 cycles for read data in flight, then
       the larger of tRC and tRFC, before PREA. REF follows after tRP.
     - ``+test=ddr_reset`` with a reset just after a REF, checked by the DDR4
       timing checker
   * - S6
     - Timers count whole clk_ddr cycles while commands use both phases. A
       read on p1 followed after tRTP by a precharge on p0 is 11 tCK apart
       where 12 are required, and the reverse phase choice breaks tRCD.
     - serious
     - Row commands go on p0 and column commands on p1. The timing registers
       hold tCK, and cfg_regs converts each constraint with the phases of
       both commands into a registered table of cycle counts, rounded up
       (tREFI included) and at least one cycle.
     - All runs, because the DDR4 model checks each timing in tCK.
       ``+test=random`` mixes the phase pairs.

2 Protocol model counterexamples
--------------------------------

The protocol models (specification, section 16) failed on each case below
before the rule in the third column was adopted. Each case is a directed case
in the testbench run named in the last column.

.. list-table:: Model counterexamples
   :header-rows: 1
   :widths: 7 37 32 24

   * - Id
     - Failing case
     - Fix in the design
     - Covered by
   * - C1
     - cpu reset while an HC read waits in the handoff register, or after its
       data arrived but before its response. Its line is never freed.
     - A cpu or io reset orphans every held line of its class, and each
       returns when dropped or when its done bit is set.
     - ``+test=cpu_reset``, 40 resets, then 64 free lines in each HC buffer
   * - C2
     - io reset with one to three BE reads queued. The front end's count of
       handed-off requests restarts at zero while ``be_q_freed`` keeps
       counting, so ready stays low or the queue overflows.
     - The count is not reset by the front end's own reset. Dropped entries
       count in ``be_q_freed`` and ``hc_q_freed``. A request taken at the
       second edge of the reset is neither counted nor handed off, since the
       handoff needs the port's own reset low.
     - ``+test=io_reset``, then 32 reads back to back (the same for cpu
       reset and HC)
   * - C3
     - Packet waiting when a clk_ddr reset clears the completion toggle. The
       front end sees the change before the reset and answers the packet as
       applied.
     - A toggle change counts only while the clk_ddr reset, read from the
       clk_ddr hold register, is low, so the register file's reset answers
       no packet.
     - ``+test=ddr_reset``, response with ``hc_rsp_error`` = 1 and
       ``budget0`` back at its reset value
   * - C4
     - Packet applied, cpu reset, second packet. A toggle copy reset with
       clk_cpu answers the second packet at once.
     - The toggle copy has no reset, and a packet waits for the next change
       after its acceptance.
     - ``+test=cpu_reset``, ready low until the packet takes effect and the
       next deadline uses the new budget
   * - C5
     - BE read outstanding, clk_ddr reset, a write and a read to one line
       right after release. The old error response frees the new read's line.
     - Error responses free no line.
     - ``+test=ddr_reset``, gap after release swept
   * - C6
     - BE read answered, the next read takes the same reorder line and is
       answered at once with the old data.
     - A line's done bit is clear whenever the line is taken.
     - ``+test=random``, data checked
   * - C7
     - First beat of a BE write taken, clk_ddr reset, second beat after
       release handed off on a line that the reset freed.
     - The second beat is taken and answered with an error, writing nothing.
     - ``+test=ddr_reset``, old data read back
   * - C8
     - BE read enqueued in the cycle in which its bank is activated or
       precharged keeps a stale row-hit flag.
     - The new entry's flag follows the command of its capture cycle, and a
       BE column command needs an open bank in the table.
     - ``+test=random``, gap of 0 to 7 clk_io cycles swept, DDR4 timing
       checker
   * - C9
     - BE row hits pending when a refresh falls due. The PREA closes the row
       and a burst goes to a closed bank.
     - Every ACT, PRE, PREA and auto-precharge updates the row-hit flags.
     - ``+test=refresh_slack``, DDR4 timing checker
   * - C10
     - HC read, HC write to line X, HC read of X, credit pattern due. The two
       reads pair and pass the write.
     - A pattern skips an entry with an older waiting entry to the same line.
     - ``+test=alternate``, BE saturated, data checked
   * - C11
     - BE leaves a row open in the bank of an HC read to another row, also
       when the read arrives as BE activates that bank. The HC ACT goes to
       an open bank.
     - A pattern precharges rows that BE left open before any ACT, and no
       BE ACT is issued while a pattern is activating.
     - ``+test=workload``, DDR4 timing checker

3 Figures found consistent
--------------------------

The first review also recomputed the macro area, core size, cell estimate, pin
counts per edge, M6 tracks for the pass-through bus, port budgets, SRAM paths,
the slack decision path and the DDR4 timing table, and found them consistent.
The second review's cases were found by reading, and each is covered by the
run named above. The changes made while the RTL was written have not been
through the same review: the refresh drain and the W of 440 cycles with its
lateness part, the guard-window and credit-start rules in their present form,
the HC pattern selection from the whole queue with free banks only, the
ports held until the restart REF, the configuration kept through a clk_ddr
reset, the divider rule for the first ``div_sync`` after a full reset, and
the BE queue depth of 16.
