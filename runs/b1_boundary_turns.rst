========================================================
Trial B1: BE turns at changes of direction, on the bench
========================================================

Trial B1 changes the class decision of the RTL of commit d1cbfa3 in steps
and runs every line of ``tb/runs.txt`` after each step, on the RTL alone
(``signoff run --only bench``). No step is merged and none is laid out.
Steps 12 to 15 and steps 16 to 18 are two lines that both start from step
11. The states after step 18 and step 13 are kept as
``runs/b1_boundary_turns.patch`` and ``runs/b1_direction_stay.patch``, each
written by ``git diff d1cbfa3 -- rtl`` on that state, so that it applies to
the RTL of the head of this repository.

1 Causes found in the traces
----------------------------

Three causes were read from the DFI command traces of run alternate
(``+trace_from`` and ``+trace_to``) on commit d1cbfa3.

The credit holds a pattern that follows a fast stretch of one direction. In
the stream of the 101-cycle window of the defect report, a four-burst
pattern waits 15 cycles for its credit and the next 15 bursts change
direction nearly every pattern, at 86 cycles. With BE idle every pattern
starts as soon as the engine can take it, and the same streams stay within
90 cycles.

A BE row that a turn opens has no fixed place among the HC column commands.
A turn read whose tRCD ends during an HC write pattern holds the rest of
that pattern, so it pays the write-to-read and the read-to-write turnaround
inside one pattern (a 20-cycle loss at cycle 135560 of step 2). A BE ACT
that comes after the last HC column of a pattern holds the next pattern for
its own tRCD and can meet tWTR_L (16 cycles lost at cycle 262113 of step 4).

Under alternating backlogs a BE ACT granted in a free slot, with no turn,
opens a row whose column never finds a p1 slot free of HC columns. The row
is closed at tRAS by the guard window, and the ACT clears the 128-cycle
turn wait, so no turn is ever armed.

2 Steps
-------

Each step keeps the ones before it, unless the table says otherwise.

.. list-table:: Steps of trial B1
   :header-rows: 1
   :widths: 8 92

   * - Step
     - Change
   * - 1
     - A pattern whose direction differs from the last loaded pattern's
       starts on credit alone (later steps: only while four HC entries wait
       and the credit is not zero).
   * - 2
     - A BE turn is due after 16 HC bursts since the last turn at any change
       of direction, besides the turns between full patterns of one
       direction.
   * - 3
     - The column of a turn row goes after the HC columns activated before
       its ACT and ahead of those activated after it.
   * - 4
     - Turn-row hits go first in be_scheduler. While the head's slack
       exceeds W + 128 cycles and its bank is busy, the oldest entry with a
       free bank leads the pattern.
   * - 5, 6
     - The ACT of a turn at a change of direction comes within tRRD_S + 2
       cycles of the last HC ACT (step 5), then within twice the number of
       HC banks owed a column (step 6).
   * - 7, 8
     - Turns between patterns of one direction keep the column rules of
       d1cbfa3, with step 3 only for turns at a change of direction.
   * - 9, 10
     - Every BE ACT of a turn marks its row, and only an ACT made while a
       turn is armed clears the turn wait.
   * - 11
     - A turn row at a change of direction keeps its place until its column
       issues, for at most 63 cycles, instead of losing it at tRAS.
   * - 12
     - While the head's slack exceeds W + 128 cycles, one pattern may keep
       the last pattern's direction, passing the head, when at least three
       bank groups hold free entries of that direction. It starts as a
       change of direction does.
   * - 13
     - HC columns wait for a turn column only while BE may issue it, so not
       in a refresh drain.
   * - 14
     - As step 13, with two bank groups of free entries enough for a pattern
       to keep its direction.
   * - 15
     - As step 13, with one bank group enough.
   * - 16
     - From step 11: a change of direction starts a pattern early only while
       eight HC entries wait. A turn-row write goes ahead of HC columns of
       either direction once tRTW has passed, and no turn opens a row in a
       bank that a waiting HC request holds where a BE write waits.
   * - 17
     - Between full write patterns a credit turn may open a write row in a
       held bank released within 12 cycles (4 between read patterns).
   * - 18
     - Both DFI chip selects are dropped from the first retimed stage of the
       clk_ddr reset synchronizer, one cycle before the reset reaches the
       rest of the logic.

3 Figures
---------

The table gives run alternate for commit d1cbfa3 and each step: the largest
16-burst distance in cycles of the alternating backlog with BE row hits
pending (case O2), of the random-direction streams with BE idle and with BE
row hits pending, of the BE service cases and of the eight random-direction
streams with BE rows in every bank, and the BE column commands of the BE
service cases (random lines: 4,000 cycles, 12,500 with HC reads; fixed rows:
6,000 cycles) in the order reads, writes, alternating, random. Step 9 gave
the figures of step 8, and step 10 those of step 8 but for 110 cycles in
the streams with BE rows (four of eight above 96).

.. list-table:: Run alternate after each step
   :header-rows: 1
   :widths: 10 8 8 8 8 10 24 24

   * - Step
     - O2
     - Idle
     - Pending
     - Service
     - Fixed rows
     - BE columns, random lines
     - BE columns, fixed rows
   * - d1cbfa3
     - 88
     - 90
     - 95
     - 94
     - 98
     - 71, 25, 0, 1
     - 4, 14, 0, 3
   * - 1
     - 88
     - 90
     - 93
     - 94
     - 96
     - 68, 25, 0, 1
     - 9, 7, 0, 0
   * - 2
     - 88
     - 96
     - 104
     - 108
     - 110
     - 70, 24, 23, 23
     - 7, 6, 30, 31
   * - 3
     - 88
     - 90
     - 105
     - 106
     - 105
     - 70, 25, 1, 20
     - 35, 18, 18, 31
   * - 4
     - 88
     - 94
     - 94
     - 96
     - 102
     - 69, 25, 22, 22
     - 35, 20, 32, 32
   * - 5
     - 88
     - 93
     - 93
     - 95
     - 106
     - 71, 25, 5, 20
     - 35, 11, 0, 29
   * - 6
     - 88
     - 93
     - 94
     - 94
     - 103
     - 70, 25, 1, 20
     - 35, 14, 9, 28
   * - 7
     - 88
     - 94
     - 94
     - 96
     - 99
     - 70, 0, 9, 19
     - 19, 2, 1, 33
   * - 8
     - 88
     - 94
     - 94
     - 94
     - 104
     - 70, 25, 5, 20
     - 7, 22, 3, 32
   * - 11
     - 92
     - 94
     - 103
     - 95
     - 102
     - 69, 25, 20, 21
     - 15, 4, 33, 34
   * - 12
     - 92
     - 87
     - 124
     - 94
     - 98
     - 68, 25, 3, 20
     - 1, 11, 34, 34
   * - 13
     - 92
     - 87
     - 95
     - 94
     - 106
     - 70, 25, 5, 21
     - 6, 0, 34, 34
   * - 14
     - 88
     - 84
     - 100
     - 111
     - 108
     - 70, 24, 19, 21
     - 7, 17, 31, 33
   * - 15
     - 92
     - 85
     - 101
     - 94
     - 113
     - 72, 25, 18, 19
     - 11, 19, 25, 36
   * - 16
     - 88
     - 93
     - 93
     - 95
     - 99
     - 70, 25, 12, 21
     - 34, 19, 22, 31
   * - 17
     - 88
     - 93
     - 93
     - 95
     - 96
     - 70, 25, 12, 21
     - 34, 35, 8, 32
   * - 18
     - 88
     - 93
     - 93
     - 95
     - 96
     - 70, 25, 12, 21
     - 34, 35, 8, 32

Step 4 was the first to give BE service under every direction mix with
every BE service case within 96 cycles, but a 400-cycle window of the
fixed-row write backlog still had no BE column, and four of the eight
random-direction streams with BE rows went above 96 (largest 102). Step 11
gives 20 to 34 BE columns in the alternating and random mixes, with every
BE service case within 95 cycles, and leaves BE service under HC reads and
writes against fixed rows short (15 and 4) and two of the eight streams
above 96 (102 and 97).

Step 12 is the only change that shortened HC's own service of mixed
directions: with BE idle the random-direction streams came within 87 and 86
cycles over 16 bursts, against 90 on d1cbfa3 and 94 and 92 after step 4,
because a pattern that keeps its direction saves a turnaround. In step 12 a
turn column held the HC columns through a refresh drain, in which BE may
not issue, until the 63-cycle limit (124 cycles at cycle 100364); step 13
removes that, and the streams with BE rows then reach 106 cycles. The
figures move by several cycles between steps that change rules far from
the windows that they measure, so none of them is taken as a bound. Step 14
brought the streams with BE idle to 82 and 84 cycles, while with BE waiting
they reached 100 to 111 cycles, and run workload failed again. Step 15 gave
82 and 85 cycles with BE idle and up to 113 with BE rows; in that window
(from cycle 266049) no HC ACT came for 31 cycles after a turn ACT whose
column never issued, and the cause of that pause was not found.

Steps 16 to 18 followed the traces of step 11. The case of run
refresh_slack queues exactly four reads after urgent writes, so with four
waiting entries taken as a backlog its read pattern started before its slack
came down to W (step 16 mends it). Under HC reads against rows in every
bank a turn opened a row whose oldest hit was a BE write, which could only
go ahead of HC writes, and the row was closed unused at tRAS in ten turns
in a row (``142553 ACT bank 14``, ``142582 PRE bank 14``). The 103 and
102-cycle windows came from BE write rows in banks that waiting HC requests
held, which kept the bank for write recovery (``104131 ACT bank 2``,
``104144 WR``, ``104167 PRE``, then no HC ACT from 104202 to 104232). Under
HC writes against rows in every bank every bank free for a BE ACT is held
by the eight oldest HC entries, so a turn found no miss to present once
every BE bank had a write waiting (step 17). The changed traffic of step 17
then showed a fault of d1cbfa3 in run ddr_reset: the reset reaches the
logic two cycles after the pin, so a command selected just before it still
reaches the DFI, after a one-cycle reset only once the reset has been
released (``ddr reset asserted`` 37630, ``released`` 37631, ``p1 RD bank 0``
37632, before the precharge-all). Step 18 mends it in the trial. On
d1cbfa3 no case of the bench shows it.

After step 18 every run passes except run alternate, with two BENCH FAIL
lines: a 400-cycle window without a BE column in each alternating backlog
(12 BE columns with random lines, 8 with rows in every bank). Every
16-burst distance in run alternate is within 96 cycles. In the alternating
backlog the pattern repeats every 88 cycles, and the bank that an HC column
of the turn's direction closed leaves its timer only at the end of the
window in which a turn ACT may come, so the BE miss reaches the command
request one cycle after the next pattern has started. Three mends of that
were tried and not kept: a window held open up to tFAW (a distance of
104), held open while a presented ACT waits (102, and run workload failed)
and a pattern held while a turn bank that a BE miss needs is free (102).
Choosing the turn bank one pattern ahead may mend it. Step 18's clk_ddr
reset path was checked by the bench alone, not by the crossing or
equivalence checks.

4 Open
------

The figures point at the number of direction changes as the term that a
bound must hold. With a change at every pattern, as under strict
alternation, where the reads of sequential lines lie in two bank groups and
so do the writes, 16 bursts take 4 x (2 + 6 + 2 + 12) = 88 cycles of column
time, which leaves 8 cycles for everything BE does. If a direction is kept
for two patterns, the same stream takes 2 x (2 + 2 + 2 + 6 + 2 + 2 + 2 + 12)
= 60 cycles of column time, under the 68 cycles that tFAW sets for 16 ACTs,
so tFAW binds and 28 cycles remain for one BE turn in each 16 bursts.
That rule passes the head by one pattern, which the plan forbids (a pattern always includes the oldest
entry), so it needs the design review of a change to the architecture and
a W that covers the extra pattern, and it has not been tried beyond steps
12, 14 and 15.

Run alternate fails after every step, and run refresh_slack fails in steps
1 to 15: its case of heads 441 and 460 cycles from their deadlines with a slow
credit spent sees the ACT before the slack is down to ``w_service``, since a
change of direction starts a pattern without the credit that case relies
on. Run workload failed in steps 3 to 6 (98 cycles over 16 bursts, a BE
write turn between two read patterns) and in step 14, and passed in the
other steps. No bound on
the 16-burst distance is derived for any step, the gate-level runs, coverage
and mutants were not run, and no step was synthesized.
