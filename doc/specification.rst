=========================
Skylark-DMC specification
=========================

1 Design
--------

Skylark-DMC is a mixed-criticality DDR4-3200 memory controller for one 64-bit
channel, hardened as one flat ASAP7 block named ``skylark_dmc`` at 800 MHz. It
is planned at about 50,000 placed instances and holds ten SRAM macros.

High-criticality (HC) requests arrive on a 512-bit port at 400 MHz (clk_cpu)
and are served by fixed closed-page patterns of four bursts to four bank
groups, so their service time has a bound that does not depend on address
locality. Best-effort (BE) requests arrive on a 256-bit port at 200 MHz
(clk_io) and are served first-ready, first-come with an open page between HC
patterns. A slack monitor decides in each clk_ddr cycle which class owns the
command bus. The controller drives a DFI 1:2 interface at 800 MHz to an
abutted PHY. A 544-bit response bus from the L3 to the I/O hub passes through
the block in two register stages.

Closed-page access with bank interleaving is the usual choice where locality
cannot be assumed, and interleaving hides the precharge behind the accesses to
other banks (Efficient real-time SDRAM performance, slides 7 and 8). A
guarantee of this kind rests on a restriction of the access pattern, and its
efficiency is traded against locality for the other traffic (same reference,
slide "conclusions"). Here the restriction is the address map, which spreads
an HC stream over the bank groups, and BE keeps the locality that the open
page gives.

Ports, transfer rules, registers and the outcome of requests that meet on one
address or resource are specified in the interface specification.

2 Memory device and timing
--------------------------

The reset values of the timing registers are those of DDR4-3200AA (22-22-22)
with 8 Gb x8 devices, one rank and no ECC. The channel has 4 bank groups of 4
banks, 65,536 rows and 1,024 columns, so a 64-byte line address has 27 bits
and the channel holds 8 GiB. One clk_ddr cycle is 2 tCK (1.25 ns), and a BL8
burst occupies the data bus for 2 clk_ddr cycles.

Row commands (ACT, PRE, PREA, REF) are issued on DFI phase p0 and column
commands (RD, RDA, WR, WRA) on phase p1. The timing registers hold device
values in tCK. A constraint of T tCK from command A to command B is converted
into clk_ddr cycles with the phases taken into account::

   cycles(A to B) = ceil((T + phase(A) - phase(B)) / 2),   phase(p0) = 0, phase(p1) = 1

Every count is rounded up, tREFI included, and is at least one cycle. The
conversion is held in a registered table so that it stays off the issue path.
The table below gives each constraint with the reset values.

.. list-table:: DRAM timing with the reset values
   :header-rows: 1
   :widths: 30 30 12 12

   * - Constraint
     - From, to
     - tCK
     - Cycles
   * - tRCD
     - ACT (p0) to RD or WR (p1)
     - 22
     - 11
   * - tRP
     - PRE or PREA (p0) to ACT or REF (p0)
     - 22
     - 11
   * - tRAS
     - ACT to PRE, one bank
     - 52
     - 26
   * - tRC
     - ACT to ACT, one bank
     - 74
     - 37
   * - tRRD_S, tRRD_L
     - ACT to ACT, other or same bank group
     - 4, 8
     - 2, 4
   * - tFAW
     - first to fifth ACT
     - 34
     - 17
   * - tCCD_S, tCCD_L
     - column to column (p1 to p1)
     - 4, 8
     - 2, 4
   * - tRTP
     - RD (p1) to PRE (p0)
     - 12
     - 7
   * - Write recovery, CWL + 4 + tWR
     - WR (p1) to PRE (p0)
     - 44
     - 23
   * - CWL + 4 + tWTR_S
     - WR to RD, other bank group
     - 24
     - 12
   * - CWL + 4 + tWTR_L
     - WR to RD, same bank group
     - 32
     - 16
   * - CL + 4 + 2 - CWL
     - RD to WR
     - 12
     - 6
   * - tRTP + tRP, and tRC
     - RDA (p1) to ACT (p0), one bank
     - 34
     - 18, and 37 after the ACT
   * - CWL + 4 + tWR + tRP
     - WRA (p1) to ACT (p0), one bank
     - 66
     - 34
   * - tRFC
     - REF to any command
     - 560
     - 280
   * - tREFI
     - REF to REF
     - 12,480
     - 6,240

CL is 22 tCK and CWL 16 tCK. The timing registers must describe a DDR4
device, so ``t_rc`` is at least ``t_ras`` + ``t_rp`` and ``t_rrd_l``,
``t_ccd_l`` and ``t_wtr_l`` are at least ``t_rrd_s``, ``t_ccd_s`` and
``t_wtr_s``. DRAM initialization and training belong to the PHY. The
controller asserts ``dfi_init_start`` after its reset and issues no command
before ``dfi_init_complete`` is high.

3 Units
-------

Each unit is one or more modules, one module per file, in ``rtl/``. The table
gives the units with their clocks and functions.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 14 68

   * - Unit
     - Clock
     - Function
   * - clkgen
     - clk_ddr root
     - Divider phase counter, clock gates for clk_cpu and clk_io, matched
       buffer for clk_ddr, scan clock mux, three reset synchronizers
   * - hc_frontend
     - clk_cpu
     - HC port registers, address decode, configuration packet decode, arrival
       stamp, buffer line allocation, in-order responses
   * - hc_queue
     - clk_ddr
     - 16 entries in arrival order with command, bank group, bank, row,
       column, buffer line, effective deadline (16 bits) and same-line vector
   * - be_frontend
     - clk_io
     - BE port registers, two-beat line assembly, address decode, in-order
       return from the reorder buffer
   * - be_queue
     - clk_ddr
     - ``BE_QUEUE_DEPTH`` entries (16, range 16 to 48) with address, direction,
       buffer line, age and row-hit flag
   * - slack_monitor
     - clk_ddr
     - Cycle counter ``now``, slack of the queue head against W, HC burst
       credit, guard window, class select
   * - pattern_engine
     - clk_ddr
     - Selection and fixed schedule of HC read and write patterns
   * - be_scheduler
     - clk_ddr
     - First-ready first-come selection of BE row hits, then misses
   * - cmd_issue
     - clk_ddr
     - 16 bank timers, open-row table, tRRD, tCCD, tWTR and tFAW windows,
       refresh, DFI command phases p0 and p1
   * - dfi_datapath
     - clk_ddr
     - Write data and mask from the buffers to the DFI, read data from the DFI
       to the buffers
   * - buffers
     - clk_ddr
     - Eight 64x256 SRAMs and two 64x64 register files with their free lists
   * - cfg_regs
     - clk_ddr
     - DRAM timing, address map, deadline budgets, W and credit settings
   * - l3_passthru
     - clk_cpu
     - Two register stages of 544 bits without reset

Both queues are held in the clk_ddr domain. A front end passes each request to
its queue through handoff registers that the queue samples in the clk_ddr
cycle after the divided clock's edge.

4 Service rules
---------------

4.1 HC queue and patterns
~~~~~~~~~~~~~~~~~~~~~~~~~

The HC queue holds 16 entries in arrival order. Each entry carries an
effective deadline (section 5) and a vector of older entries to the same line,
computed at enqueue. The head is the oldest entry not yet started.

A pattern always includes the head. From every waiting entry of the queue it
adds, for each bank group not yet in the pattern, the oldest entry of the
head's direction whose bank is free, up to four bursts. A bank is free when
it is closed, its activate timer has expired and no HC column command to it
is still to come. An entry that younger ones have passed can otherwise start just
before the entry 16 lines behind it, which lies in the same bank under the
default map, and that entry would hold the later ACTs of its pattern for tRC
or write recovery. An entry that has an older unissued entry to the same line
is skipped. An HC request has started
when its pattern is loaded into the pattern engine, in the cycle after the
slack monitor starts the pattern.

Two entries are to one line when their decoded bank group, bank, row and
column are equal, so two addresses that meet on one location after a map
change are ordered as well. The check covers reads as well as writes, and two
reads of one line are served in arrival order too. The same-line vector is
masked by the entries still waiting each time it is used, so the bit of an
entry that has started, even in the cycle of the new entry's enqueue, no
longer holds anything back. An entry leaves the queue once it has started and
every older entry has left. Each departure, dropped entries included, counts
in ``hc_q_freed``, which the front end compares with its own count of
requests handed off.

The pattern first precharges any row that BE left open in its banks, and no
pattern ACT goes to a bank that the open-row table shows open. It then issues
its ACTs in bank-group order, starting from the group after that of the
previous pattern's last ACT, and its RDA or WRA in the order of the ACTs, each
command as soon as its own timing constraints allow and each RDA or WRA at
least two cycles after its ACT. A bank timer that holds one ACT also holds the
ACTs after it. The rotation puts the first column command of a pattern that
follows one in the other direction into another bank group than the last
write, where the write-to-read turnaround is tWTR_S. With the reset timings
and free banks, a full pattern issues its ACTs on p0 in cycles t, t+2, t+4 and
t+6 and its column commands on p1 in cycles t+11, t+13, t+15 and t+17. The next pattern can start once the current
one has issued all its ACTs. Responses return to the port in request order.

An HC ACT enters its row in the open-row table and marks the bank as owed an
HC column command. cmd_issue issues no BE command to an owed bank, and the
HC column command clears the mark while its auto-precharge closes the bank,
so BE never uses a row that HC opened.

The address map places the bank group in line-address bits 1:0 and the bank in
bits 3:2 by default, so a sequential HC stream touches all 16 banks before it
uses one again.

4.2 BE queue and scheduler
~~~~~~~~~~~~~~~~~~~~~~~~~~

The BE queue holds ``BE_QUEUE_DEPTH`` entries with their age. Each entry's
row-hit flag follows the open-row table in cmd_issue. A new entry takes its
flag from the table as the table stands when the entry is captured. Each ACT,
PRE, PREA and auto-precharge then updates the flags of every entry of its
bank, the new entry included, in the cycle after it issues. A flag can
therefore lag the table by one cycle, so cmd_issue issues a BE column command
only to a bank that the table shows open. A stale flag costs a cycle and never
reaches a closed bank or another row, because an ACT comes at least tRP after
the precharge that cleared the flags of its bank. The scheduler issues the
oldest row hit first, and otherwise the oldest miss whose bank can take its
first command (PRE if a BE row is open, ACT once the bank's activate timer has
expired and no HC pattern still has to activate it, then RD or WR). It never passes an older BE request to the same line, because
two requests to one line share bank and row and are therefore both hits or
both misses, so be_queue keeps no same-line vector. Rows stay
open after a BE access. A BE request has started when its column command has
been issued, and it then leaves the queue. BE has no latency or bandwidth
guarantee.

BE commands take the command slots that HC leaves free, also while a pattern
runs. A BE PRE can take any free p0 slot, and a BE ACT a free p0 slot while no
HC pattern is being started or activated, or while the next ACT of a pattern
waits for its bank and the BE ACT cannot delay it (section 4.3). A BE RD can
take a p1 slot while no HC column command waits, and a BE WR only while, in
addition, no activated HC bank waits for its column command, so that the
write-to-read turnaround never falls inside a pattern. The column command of
a row opened in a BE turn goes ahead of HC column commands, a read ahead of
either direction and a write ahead of HC writes only (section 4.3). No BE
command goes to a bank whose HC column command is still to come.

The queue depth sets most of the area that can vary. It is 16, chosen by trial
synthesis (section 10.1). The BE row-hit rate follows the depth and the HC
guarantee does not.

4.3 Class decision and credit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slack monitor starts an HC pattern in the next cycle when the current
pattern has issued all its ACTs, no refresh drain is under way (section 4.4)
and any of the following holds:

a. The head's effective deadline less ``now`` is at most W (register
   ``w_service``).
b. The burst credit covers the bursts of the candidate pattern, which is as
   full as the waiting entries allow (section 4.1).
c. HC holds a request, BE has none eligible and no BE turn is due. A BE
   request is eligible unless the guard window holds its bank.

Otherwise BE issues its row hits and misses. The decision path (bank-timer
select for the target banks, the 16-bit compare and the class select into
cmd_issue) is registered once and fits in one clk_ddr cycle, because an HC
pattern must be able to start in the next cycle.

The credit counts bursts. It gains one burst every ``credit_period`` cycles
(5 by default, which is 4 bursts in 20 cycles) and saturates at 8. Every HC
pattern, whichever condition started it, is charged its burst count when it is
loaded. The credit does not fall below zero.

The guard window protects the banks of the next credit pattern. It is open
while an HC request waits and the credit will cover a full pattern of four
bursts within ``guard_window`` cycles (24 by default), or already does. In the
window BE issues no command to a bank that holds one of the eight oldest
waiting HC entries. It opens a row in another bank only where neither tRRD nor
tFAW can hold the next HC ACTs, or in a BE turn. cmd_issue precharges any row
that BE left open in those banks in a free p0 slot, also while an earlier
pattern runs. Section 6.1 shows that a credit pattern then starts at most 12
cycles late. While HC stays backlogged the window stays open, so BE then works
in the other banks. A sequential stream at the full credit rate leaves almost
none: every bank is then within tRC of its last HC ACT or held by the window,
apart from about one cycle a pattern. BE is then served in turns, which come
only between full patterns of one direction.

cmd_issue keeps the age of the ACT in each of the four tFAW slots. The next HC
ACTs are those of the loaded pattern still to be activated, then those of the
candidate, at most four. The first of them can come no earlier than the credit
wait, and no earlier than 9 cycles when each bank it can use is more than 8
cycles from leaving its activate timer. The others follow at tRRD_S. A BE ACT
issued now would move HC ACT j (counted from 0) into the tFAW slot of the ACT
one newer than without it, and the fourth into its own slot. The BE ACT goes
when none of the next HC ACTs reaches such a slot before that slot frees,
unless it would have waited as long without the BE ACT, and the first is at
least tRRD_L away. It then delays no HC ACT, so it also goes while a loaded
pattern waits for a bank.

A BE turn is due once BE requests have waited 128 cycles without a BE column
command while HC held a request. It lasts while HC waits for the credit of
its next pattern, and only while that pattern and the last two loaded
patterns are full patterns of one direction and HC has issued at least 32
bursts in the last 164 cycles, so that no turn falls where turnarounds have
used the margin of the 16-burst distance (section 6.1). In a turn the
scheduler presents the oldest BE miss whose bank leaves its activate timer
within eight cycles, and the next pattern does not start while that ACT is
presented, up to tFAW plus three tRRD_S (23 cycles with the reset values)
after the first ACT of the last pattern. Between write patterns it presents
only a miss to a bank that no BE write waits for, so that the row's first
column command is a read.

The ACT may go to a bank that the guard window holds if an HC column command
of the turn's direction closed that bank and the bank leaves its activate
timer at most five cycles before, or 12 cycles between write patterns. In a
stream of the class of section 6.1 the next HC ACT to that bank comes 16
requests, 80 cycles at the credit rate, after the last. After an RDA the bank
is free 37 cycles after its ACT, so a BE row opened within five cycles closes
before that ACT. After a WRA it is free 45 cycles after its ACT, so a BE read
row opened within 12 cycles holds that ACT by at most 45 + 12 + 37 - 80 = 14
cycles. The ACT never goes to a bank of the loaded or the candidate pattern.
The row keeps its first BE column command until tRAS, also once the window
holds the bank. A read goes ahead of HC column commands on p1, and while it
waits for the write-to-read turnaround after an HC write, HC writes wait for
it, but only while BE may issue and no HC column command is owed to its
bank. A write goes ahead of HC writes. The turn ends with the BE ACT or the BE
column command, and the wait of 128 cycles starts again.

A backlog of alternating directions therefore gets no turn, and one with
directions mixed at random gets few. BE requests to banks that the guard
window holds then wait as long as the backlog lasts. A backlog of writes gets
turns only for reads to banks that no BE write waits for. BE has no service
bound under HC backlogs, and the testbench measures it (run alternate). The
table gives the BE column commands it found and their largest gap, with 16
BE reads to random lines waiting for 4,000 cycles (12,500 with HC reads), and
with 48 BE requests to one row in each bank, 30% of them writes, for 6,000
cycles.

.. list-table:: BE column commands under HC backlogs
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - HC backlog
     - Random lines, commands
     - Random lines, largest gap
     - Fixed rows, commands
     - Fixed rows, largest gap
   * - Reads
     - 71
     - 660
     - 4
     - 3,062
   * - Writes
     - 25
     - 182
     - 14
     - 3,424
   * - Alternating
     - 0
     - 4,000
     - 0
     - 6,000
   * - Drawn at random
     - 1
     - 2,524
     - 3
     - 3,360

4.4 Refresh
~~~~~~~~~~~

Refresh is all-bank. It falls due every tREFI (6,240 cycles), counted from the
cycle before the first REF after reset is on the DFI, so the due times do not
drift when one REF is late. After a change of ``t_refi`` the next due time is
kept, and the new interval counts from it. A drain begins 40 cycles before a
refresh falls due. No HC pattern is loaded from 37 cycles before the due time,
and no BE command is on the DFI from then on. A pattern that has already
started completes, PREA is issued if a row is open, and REF is issued when the
refresh falls due, never earlier. No command is issued for tRFC (280 cycles)
after the REF. Refresh is never postponed, so a window of W contains at most
one refresh.

With nothing in flight the REF is on the DFI 2 cycles after the due time.
Otherwise it waits for the work started before the drain. When the last
pattern is loaded, up to four column commands of earlier patterns can still be
queued, with a turnaround between each two of them. One of that pattern's banks
can then wait for write recovery after the last of them, and the REF waits for
write recovery after the pattern's own last WRA. In cycle counts of section 2
(c_rcd for tRCD, c_wtr_l, c_rtw, c_rrd_s and c_wra for WRA to ACT) the REF is
therefore at most::

   L = C + 2 x c_wra + 3 x c_rrd_s + c_rcd - 36
   C = max(c_rcd + c_wtr_l + c_rtw + max(c_wtr_l, c_rtw), 2 x (c_wtr_l + c_rtw))

cycles after the due time, where C bounds the queued column commands. With the
reset values C is 49 and L is 98.

5 Deadlines and W
-----------------

5.1 Deadlines
~~~~~~~~~~~~~

``now`` is a free-running 16-bit clk_ddr cycle counter, reset by the clk_ddr
reset. The HC front end stamps each request with the value of ``now`` in the
clk_ddr cycle that ends at the accepting clk_cpu edge, and the queue sets its
deadline to the stamp plus the budget that ``hc_req_budget`` selects
(``budget0`` to ``budget3``). When a request is enqueued, every older entry
whose effective deadline is later than the new deadline minus ``hc_step`` times
its distance is lowered to that value. The distance is the number of entries
taken between the two plus one, counting started entries and configuration
packets. It is never smaller than the count of waiting entries alone, so the
lowering errs on the early side. The head therefore carries the tightest
deadline of the backlog. Deadlines are compared as signed 16-bit differences,
so the head is urgent when its deadline less ``now`` is at most W.

An HC request is served when its RDA or WRA is on the DFI. It must be served
no later than the cycle in which ``now`` equals its deadline.

5.2 Worst-case service W
~~~~~~~~~~~~~~~~~~~~~~~~

W bounds the time from the cycle in which condition (a) holds until the
pattern's last column command is on the DFI. It is the sum of seven parts, each
taken at its worst, which bounds every order in which they can overlap. The
table gives the parts in clk_ddr cycles with the reset values.

.. list-table:: Parts of W
   :header-rows: 1
   :widths: 26 58 16

   * - Part
     - Worst case
     - Cycles
   * - BE burst in flight
     - BE opened a needed row in the last cycle, which cannot close for tRAS
       (26). A BE WR holds its bank for 23 and a BE RD for 7.
     - 26
   * - Precharge of rows left open by BE
     - tRP before the ACT
     - 11
   * - Read-write turnaround
     - BE WR before an HC RD in the same bank group
     - 16
   * - Refresh drain
     - No pattern starts in the 40 cycles before a refresh falls due
     - 40
   * - One refresh
     - tRFC
     - 280
   * - Late REF
     - The REF is at most L cycles late (section 4.4). The first three parts
       cannot occur once the drain has begun, so the lateness counts only
       beyond their sum, L - 53 with these timings.
     - 45
   * - The pattern
     - Decision and row request registers (2), first ACT to fourth column
       command, 3 x tRRD_S + tRCD (17), and the DFI output register (1)
     - 20
   * - Total
     -
     - 438

The reset value of ``w_service`` is 440, which leaves 2 cycles. With other
device timings W must be derived again from the same parts, the late REF as
max(0, L less the sum of the first three parts) with L from section 4.4, and
written before traffic starts.

5.3 Deadline step
~~~~~~~~~~~~~~~~~

Two HC requests to one bank cannot be served closer together than the bank
allows. After a WRA, the next ACT to that bank waits 34 cycles and its column
command follows 11 cycles later, so the two column commands are at least 45
cycles apart. After an RDA the spacing is set by tRC, 37 cycles. Read-write
turnaround in one bank group (16 cycles) is hidden inside these spacings. The
step must therefore be at least 45 cycles, and it also exceeds the 20-cycle
spacing of credit patterns. The reset value of ``hc_step`` is 48, which leaves
3 cycles. With other timings the minimum step is::

   hc_step >= ceil((CWL + 4 + tWR + tRP + 1) / 2) + ceil((tRCD - 1) / 2)

5.4 Feasible budgets
~~~~~~~~~~~~~~~~~~~~

Let n be the largest number of HC requests that a requester keeps
outstanding (at most 16). A new request can find n - 1 entries ahead of it.
Its arrival lowers the head to the new deadline less (n - 1) x ``hc_step``,
and the head is served in time only if that leaves at least W when the lowered
deadline reaches the slack monitor. The compare sees it 7 cycles after the
cycle whose ``now`` is the stamp: 4 until the queue captures the request, 1 to
add the budget, 1 to lower the older entries and 1 for the head-deadline
register. A set of budgets is feasible for that requester when every budget
it uses satisfies::

   budget >= 7 + W + (n - 1) x hc_step,   and budget < 32,768

The upper bound keeps the 16-bit compare exact. With the reset values (W of
440 and a step of 48) a full queue needs 1,167 cycles, which ``budget2``
(2,000) and ``budget3`` (4,000) meet. ``budget1`` (1,000) is feasible for at
most 12 outstanding requests and ``budget0`` (500) for at most 2, which suits
a requester that keeps one or two urgent requests in flight. The ports take
no request until the restart after a clk_ddr reset has issued its REF
(interface specification, section 6.4), so the budgets hold from the first
request after a reset as well. After power-up or a full reset the restart's
REF holds off every other command for 512 cycles, the largest tRFC that
``t_rfc`` can describe, and the ports open only once that time has passed.

6 Bandwidth and latency
-----------------------

6.1 HC bandwidth guarantee
~~~~~~~~~~~~~~~~~~~~~~~~~~

While the HC queue stays backlogged with a stream in which no bank appears
twice among any 16 consecutive requests, and whose requests are all reads, all
writes, or reads and writes alternating request by request, the column command
of any HC burst and that of the 16th HC burst after it are at most 96 cycles
apart, unless a refresh falls between them. A stream of sequential lines under
the default address map is such a stream. Streams that reuse a bank sooner
are bound by tRC and write recovery instead. Every 96-cycle window that begins
after the first burst of the backlog therefore holds at least 16 HC bursts.
This is the guarantee of four bursts per 24 cycles. It is derived for these
streams only. Streams whose direction changes at other requests, such as runs
of several requests of one direction or directions drawn at random for each
request, are covered at the end of this section. The table shows the limits
that set the distance over 16 bursts.

.. list-table:: Cycles over 16 HC bursts
   :header-rows: 1
   :widths: 62 18

   * - Limit
     - Cycles
   * - Data bus, one burst every 2 cycles
     - 32
   * - tFAW, four ACTs in 17 cycles
     - 68
   * - Credit, one burst every 5 cycles (patterns 20 cycles apart)
     - 80
   * - Credit, with one pattern 12 cycles later than the one 16 bursts before
     - 92
   * - Credit, with one pattern 14 cycles late behind a BE turn (section
       4.3)
     - 94
   * - Alternating reads and writes, a two-burst read and a two-burst write
       pattern every 22 cycles
     - 88
   * - Guarantee
     - 96

The late start follows from the guard window. A row that BE opened in one of
the pattern's banks just before the window cannot close before tRAS, so the
pattern's ACT comes at most 26 + 11 - 24 - 1 = 12 cycles after the credit
covers it. A BE write in those banks before the window delays it by at most
34 - 24 - 1 = 9 cycles. In the window BE opens a row only where neither tRRD
nor tFAW can hold the next HC ACTs (section 4.3), except for the one ACT of a
BE turn. That ACT comes at most 23 cycles after the first ACT of the last
pattern, so tFAW holds the last ACT of the next pattern until at most 40
cycles after it, 14 cycles after the 26 of a pattern on credit alone. Between
write patterns the turn's read comes at most 34 cycles after that first ACT,
by tRCD after the BE ACT or by tWTR_L after the last HC write, and the next
pattern's writes follow it by tRTW, at most 9 cycles later than on credit
alone. The row then holds the ACT of a later pattern to its bank by at most
14 cycles (section 4.3). The first two delays fall on the next pattern and
the third on a later one, so no pattern comes more than 14 cycles late. Turns
are at least 128 cycles apart, and the credit that accrues meanwhile lets the
next patterns start once tFAW allows. A BE write to another bank costs at most
4 cycles of turnaround. A late start below 20 cycles loses no credit, because
the credit needs 20 cycles to climb from 4 to its limit of 8.

With alternating directions the turnaround sets the rate (reads in cycles 11
and 13, writes in 19 and 21, the next reads in 33 and 35), and the credit,
which accrues faster, does not hold HC back. Charging the credit per burst keeps
two-burst patterns at the full rate.

With directions mixed in this way a pattern takes, for each bank group, the
oldest waiting entry of the head's direction from the whole queue whose bank
is free (section 4.1). An entry passed by younger ones therefore never stalls
a pattern on the bank that the entry 16 lines before it used, and the bank-group
rotation keeps each turnaround from write to read at tWTR_S. No bound is
derived for such streams, and the guarantee is not met in all of them while
BE requests wait. With directions drawn at random, patterns often hold one or
two bursts and most of them change direction, so the turnarounds (12 cycles from a write to a read and 6
from a read to a write) take most of the 16 cycles that the credit leaves, and
tFAW and tWTR_L take the rest in some windows. While BE requests wait, every
pattern starts on credit, and a BE turn (section 4.3) can still come after
three full patterns of one direction. Its ACT can hold the last ACT of the
next pattern by tFAW, and its row can hold a bank whose next HC ACT comes sooner than 16
requests after the last, which the passing of entries allows in such streams.
The delay of the turn then comes on top of the turnarounds. The testbench
measures these streams from sequential lines, and the table gives the largest
distances it found. The guarantee is missed by up to 2 cycles with
directions drawn at random and 48 BE requests waiting.

.. list-table:: Measured 16-burst distances with mixed directions
   :header-rows: 1
   :widths: 62 18

   * - Run, directions and BE traffic
     - Cycles
   * - alternate, drawn at random, BE idle, two stream seeds of 40,000 cycles
     - 90
   * - alternate, drawn at random, BE row hits pending, 20,000 cycles
     - 95
   * - alternate, drawn at random, 48 BE requests to one row in each bank,
       eight stream seeds of 24,000 cycles (one of them above 96)
     - 98
   * - workload, six phases of runs of 4 to 16 requests of one direction and
       four phases drawn at random, BE row hits pending
       (``hc_pattern_cycles`` 24)
     - 94

The guarantee is 33% of the DFI peak of one line every two cycles. When a
backlog begins with credit available, its first burst is on the DFI within 48
cycles (37 to close a row that BE has just opened, 11 to the column command),
or within W when a refresh falls due first.

The testbench prints ``FIGURE hc_pattern_cycles N`` in the workload run, where
N is the largest distance from one HC burst's column command to the 16th
burst's after it, divided by four and rounded up, taken while HC stays
backlogged with BE row hits pending and no refresh between them. The limit is
24.

6.2 Idle latency
~~~~~~~~~~~~~~~~

An HC read or write that meets no contention must drive its ACT on the DFI at
most 8 clk_ddr cycles after the port accepted it. Cycle 0 is the clk_ddr edge
that is also the accepting clk_cpu edge, and the ACT is launched by the DFI
output register at edge 8 at the latest. The cycles are allocated as follows.

.. list-table:: Idle latency allocation
   :header-rows: 1
   :widths: 66 14

   * - Step
     - Cycles
   * - Port register to handoff register (one clk_cpu period)
     - 2
   * - Handoff into hc_queue
     - 1
   * - Class decision register (condition c)
     - 1
   * - Pattern load and row request register in pattern_engine
     - 1
   * - DFI output register
     - 1
   * - Margin
     - 2
   * - Total
     - 8

The testbench prints ``FIGURE hc_idle_act_cycles N``, where N is the larger
latency of a lone read and a lone write. The limit is 8.

7 Clocks
--------

7.1 Clocks and modes
~~~~~~~~~~~~~~~~~~~~

The clock names below are used in all constraints, limits and documents.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 46 12 14 14

   * - Clock
     - Source
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - clk_ddr
     - Port ``clk_ddr`` from the memory PLL
     - 1.25 ns
     - 40 ps
     - 8 ps
   * - clk_cpu
     - Clock gate in clkgen, divide by 2, generated from clk_ddr
     - 2.5 ns
     - 75 ps
     - 8 ps
   * - clk_io
     - Clock gate in clkgen, divide by 4, generated from clk_ddr
     - 5.0 ns
     - 150 ps
     - 8 ps
   * - scan_clk
     - Port ``scan_clk``
     - 10 ns
     - 150 ps
     - 8 ps

Mode ``func`` has the three functional clocks. Mode ``shift`` has scan_clk
alone, selected ahead of the clock gates by ``scan_mode``, with ``scan_en``
high. ``scan_mode`` and ``scan_en`` are static in each mode.

7.2 Divider and phases
~~~~~~~~~~~~~~~~~~~~~~

The divider counter ``div_count[1:0]`` runs on the clk_ddr root ahead of the
trees and has no reset. Its next value is 0 when ``div_sync`` is high and
``div_count + 1`` otherwise. clk_cpu rises at a clk_ddr edge when the count
before that edge is odd, and clk_io when it is 3, so both rise together at the
edge from 3 to 0. The gated clocks are high for half a clk_ddr period (625 ps).
In constraints they are generated clocks of clk_ddr with edges 1, 2 and 5
(clk_cpu) and 1, 2 and 9 (clk_io).

A ``div_sync`` pulse that finds the count out of phase forces it to 0, sets
the sticky status output ``dfi_status_phase_error`` and holds both gate
enables low until the new phase gives a clk_io edge, so a divided period can
only lengthen. No domain reset touches the counter, so its phase is the
cluster's and the I/O hub's, and the divided clocks need no output port.

The count is unknown after power-up and after scan shift. A flag on the clk_ddr
root, without reset, marks that state. It is set while ``scan_mode`` is high or
all three reset inputs are asserted together, and cleared by the first
``div_sync`` after neither holds. While it is set, every pulse holds the gates
in the same way whether in phase or not, no pulse sets the status output, and
the clk_cpu and clk_io synchronizers are held in reset. The status therefore
never reports the arbitrary power-up count. The interface specification,
section 10, gives the edges as the ports see them.

clkgen exports ``cpu_phase`` and ``io_phase`` (the gate enables, high in the
clk_ddr cycle that ends with a divided edge) and ``cpu_edge`` and ``io_edge``
(high in the clk_ddr cycle after a divided edge). A clk_ddr register that
samples a clk_cpu signal with ``cpu_edge`` captures it exactly once, 1.25 ns
after launch.

7.3 Roots and cross-clock timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

clk_cpu and clk_io leave clkgen through integrated clock gates whose enables
come from the counter. clk_ddr leaves through a buffer of matched delay, so the
three roots start together. The SRAM clock pins are on the clk_ddr tree.

All paths between the functional clocks are timed as synchronous paths. There
is no false path among them and no multicycle path, so each crossing is timed
to the tightest pair of edges, 1.25 ns. A crossing takes the setup
uncertainty of its capturing clock. The table gives what remains of the edge
for the path when the skew between the clocks is at its limit.

.. list-table:: Cross-clock budgets
   :header-rows: 1
   :widths: 28 16 18 14 24

   * - Path
     - Edges apart
     - Setup uncertainty
     - Skew limit
     - Left for the path
   * - clk_ddr to clk_ddr
     - 1,250 ps
     - 40 ps
     - in the tree
     - 1,210 ps
   * - clk_cpu or clk_io to clk_ddr
     - 1,250 ps
     - 40 ps
     - 80 ps
     - 1,130 ps
   * - clk_ddr to clk_cpu
     - 1,250 ps
     - 75 ps
     - 80 ps
     - 1,095 ps
   * - clk_ddr to clk_io
     - 1,250 ps
     - 150 ps
     - 80 ps
     - 1,020 ps
   * - clk_cpu to clk_cpu
     - 2,500 ps
     - 75 ps
     - in the tree
     - 2,425 ps
   * - clk_io to clk_io
     - 5,000 ps
     - 150 ps
     - in the tree
     - 4,850 ps

No path is intended between clk_cpu and clk_io. One that appears is timed to
2.5 ns. A crossing also has a hold check at the common edge, where the skew
between the trees (up to 80 ps) plus 8 ps must be covered by the path's
delay. The SRAMs have a typical-only model with 218 ps from clock to output
and 50 ps setup, derated by 10%. This leaves about 900 ps for the logic after
a macro output and about 1,100 ps for the logic before a macro input (estimate
from that model).

7.4 Clock tree budgets
~~~~~~~~~~~~~~~~~~~~~~

Insertion delay is at most 350 ps on clk_ddr and 420 ps on clk_cpu and clk_io.
Skew is at most 80 ps within each clock and between clk_ddr and each divided
clock at flip-flops on paths between them. Each figure is taken at the
flip-flop clock pins, every flip-flop of the clock included. The SRAM clock
pins and the functional clock gates are left out, because the SRAMs are
clocked early on purpose (see below) and the gates are taps inside the tree.
The project's own scripts measure the
figures from the routed database at the slow and fast corners, with nominal
delays.

Every clock starts at the ``clk_ddr`` pin and passes the scan multiplexer.
clk_ddr then passes its matched buffer (BUFx12), and each divided clock its
divider gate (ICGx4), which stand side by side at the centre of the block, so
that the three trees start from one point and at one level. The tree builder
builds each tree below its root cell. The table gives the
latency budget per level at the slow corner on placement estimates, beside
the median clk_ddr flip-flop behind a functional clock gate in run R1,
extracted. The budgets sum
to 320 ps for clk_ddr and 390 ps for the divided clocks, which leaves 30 ps for
the difference between estimates and extraction.

.. list-table:: Clock latency budget per level, slow corner
   :header-rows: 1
   :widths: 34 26 13 13 14

   * - Level
     - Cells in run R1
     - R1, ps
     - clk_ddr, ps
     - Divided, ps
   * - Pin to the scan multiplexer output
     - port driver, AO22x2
     - 82.0
     - 80
     - 80
   * - Root cell
     - BUFx12 or ICGx4
     - 38.9
     - 40
     - 40
   * - Trunk to the functional clock gates
     - two BUFx24
     - 69.7
     - 60
     - 70
   * - Functional clock gate
     - ICGx3
     - 37.6
     - 40
     - 40
   * - Branches below the gate
     - two BUFx24
     - 71.5
     - 60
     - 90
   * - Leaf buffer and its net
     - BUFx24, 32 flip-flops
     - 71.4
     - 40
     - 70
   * - Total
     -
     - 371.2
     - 320
     - 390

The pin, the scan multiplexer and the root cell take about 120 ps before
the first tree buffer. The clk_ddr pin stands at the middle of the south
edge, about 95 um from the root cells, and the constraints' driving cell
(a BUFx4) drives that wire to the scan multiplexer. The wire and the place
of the multiplexer are floorplan and tree choices, not fixed by the RTL.
A multiplexer at the pin with a BUFx24 driving the wire was 8 ps later on
placement estimates, and root cells at the pin took 32 ps from clk_ddr and
clk_io but put clk_cpu, whose registers lie along the north edge, 14 ps
later, so the root cells stay at the centre (run record R16, section 2).
The leaf is where R1 lost most against the budget, since its clusters held
32 flip-flops over up to 50 um. Leaf clusters are therefore at most 20
flip-flops within 30 um, and a net of more than twelve leaf buffers is split
into groups of about six.

Three corrections follow the tree builder, because its own estimates do not
see what global routing does to long clock nets. Its delay buffers are
removed, and each subtree (the registers behind one functional clock gate,
or the rest of a clock) gets BUFx4 delay cells at its head until its mean
arrival lies within 12 ps of the latest subtree of its clock. A buffer that
drives leaf buffers is placed at the centre of its loads, since an H-tree
point that falls on an SRAM leaves it at the edge of the macro. A leaf
buffer more than 40 um from the main group of its net, holding at most a
third of the net's registers, is fed over a branch of its own from the head
of its subtree, with delay cells up to the mean arrival of the registers
that stay. The clk_cpu reset synchronizer by the south edge is such a case.

The SRAMs are clocked 60 ps ahead of the mean clk_ddr flip-flop arrival at
the slow corner. Each SRAM input is driven straight from a flip-flop and
needs 50 ps of hold, while the read data, with over 200 ps from clock to
output, has the time to spare. The SRAM clock pins have a branch of their
own from the output of the clk_ddr root cell: a BUFx24 beside the root
cells drives a BUFx12 at each SRAM, BUFx4 delay cells ahead of an SRAM's
BUFx12 bring it within 12 ps of the latest SRAM, and BUFx4 delay cells
ahead of the BUFx24 set the offset of all of them. The designed offset is 50 to 70 ps, and the run
records give the measured arrival of each SRAM clock pin beside the
flip-flop figures.

8 Resets
--------

Each clock domain has an asynchronous active-low reset (``ddr_rst_n``,
``cpu_rst_n``, ``io_rst_n``). Each passes through a synchronizer of two
flip-flops with asynchronous assertion and synchronous release, followed by two
plain flip-flops in the same domain, so each consumer sees an assertion and a
release that are synchronous to its clock. These are the only flip-flops with
an asynchronous reset, because no ASAP7 scan flip-flop has one. All other
flip-flops use a synchronous reset, except the pass-through stages, the
divider counter and its flag, which have none. In scan mode the asynchronous
inputs are held inactive.

The ready and response-valid registers of each port act on the first of the
two plain flip-flops, one edge ahead of the rest of the domain, so that no
transfer is taken and no response is shown while the logic behind the port is
in reset. Copies re-timed into the other domains serve the queues and the
front ends. A clk_ddr reset shorter than a divided period is held on the
clk_ddr side until the next edge of each divided clock has sampled it, so
neither front end can miss one.

The clk_cpu and clk_io synchronizers are also held in reset while the divider
waits for its first ``div_sync`` (section 7.2). The behaviour of a reset of one
domain alone, as each port sees it, is specified in the interface
specification, section 9.

After every clk_ddr reset, command issue runs the restart sequence of the
interface specification, section 6.4, before any other command. The
configuration registers flag ``t_rfc`` and ``t_rp`` as unknown from a full
reset until software writes each of them, and the restart uses the largest
tRFC and tRP for an unknown value. A second flag, which only a full reset
sets, selects the largest tRFC for the restart's REF and holds both ports
until it has passed. The REF wait counts the cycles since the last REF and
compares them with the tRFC of the current ``t_rfc``, so a value written
after a REF applies to it.

9 Memories
----------

Ten macros hold the data, all clocked by clk_ddr. The table lists them.

.. list-table:: Macros
   :header-rows: 1
   :widths: 32 22 14 32

   * - Instances
     - Macro
     - Size (um)
     - Contents
   * - u_hc_wbuf_lo, u_hc_wbuf_hi
     - fakeram7_64x256
     - 33.25 x 46.8
     - HC write data
   * - u_hc_rbuf_lo, u_hc_rbuf_hi
     - fakeram7_64x256
     - 33.25 x 46.8
     - HC read data
   * - u_be_wbuf_lo, u_be_wbuf_hi
     - fakeram7_64x256
     - 33.25 x 46.8
     - BE write data
   * - u_be_rob_lo, u_be_rob_hi
     - fakeram7_64x256
     - 33.25 x 46.8
     - BE read data, returned in request order
   * - u_hc_mask
     - fakeregfile_64x64
     - 8.36 x 28.0
     - HC byte masks, 64 bits a line
   * - u_be_mask
     - fakeregfile_64x64
     - 8.36 x 28.0
     - BE byte masks, 64 bits a line

Each buffer is a pair of single-port SRAMs holding the low and high halves of
64 lines. Its port is shared in fixed clk_ddr slots. The cycle after a clk_cpu
edge belongs to the front-end side and the other cycle to the DFI side, so
each side can move a full line in each clk_cpu period. The BE front end uses
the cycle after a clk_io edge, which is also a front-end cycle and which every
clk_io period contains, even one that ``div_sync`` has lengthened. This covers
the DFI peak of one line every two cycles and the HC port's line in each
clk_cpu cycle. Since the DFI side has one slot in two cycles and the SRAM
outputs are registered, write data reaches the DFI 4 cycles after the write
command at the earliest, which is the smallest ``dfi_wrlat``. The SRAMs have
no write mask, and byte masks reach the DRAM as ``dfi_wrdata_mask``. The macros
are instantiated behind wrapper modules, and their behavioural models are
written for the project. Their pins are on M4 along the west edge, and they
obstruct M1 to M4.

Each buffer has a free list of 64 lines in buffers. A front end is offered
free lines and takes one when it hands its request to the queue. The DFI
side sets the line's done bit when the write data has been read out or the
read data written. The front end frees the line when it gives the response,
for writes as for reads. An HC line is freed with its response, a BE write
line when its acknowledge is presented and a reorder-buffer line when the
second beat of its response is presented. A free line has its done bit clear,
so the bit is clear whenever the line is taken again, and a freed line is
offered again no earlier than two cycles later. Error responses free no line,
because the clk_ddr reset that causes them has already emptied every free
list.

A clk_cpu or clk_io reset marks every line that its class holds as orphaned.
A dropped entry's line is freed as the entry leaves the queue, and any other
orphaned line as soon as its done bit is set. The lines of started commands
therefore return when their bursts complete, their read data being
discarded, and no line stays held by a request that no longer exists.

Read data of both classes pass through one in-order queue of 32 entries in
dfi_datapath, which holds every read in flight. Each entry names the class and
the line, and marks data to be discarded after a reset.

10 Floorplan
------------

10.1 Size and core
~~~~~~~~~~~~~~~~~~

The BE queue depth sets most of the area that can vary, so it was set by
trial synthesis of the full design against the plan of about 50,000 placed
instances. The table gives the cell counts of the ORFS synthesis in ASAP7,
both taken before placement.

.. list-table:: Cells after synthesis
   :header-rows: 1
   :widths: 40 30

   * - ``BE_QUEUE_DEPTH``
     - Cells
   * - 32
     - 69,127
   * - 16
     - 60,356

Both counts exceed the plan. Within the accepted range of 16 to 48, a depth of
16 comes nearest to it, so ``BE_QUEUE_DEPTH`` is 16.

The core is a rectangle 1.2 times wider than tall, sized for 52% utilization
of standard cells and macros. The macros take 8 x 1,556.1 + 2 x 234.1 =
12,917 um2. The outline is derived from the netlist of the frozen RTL, as
the table shows, and is fixed as numbers in the floorplan script: a later
netlist keeps it, and the script reports its utilization against it. The
floorplan check accepts a later netlist that fills 50 to 54% of the core,
the 2% tolerance of the die-area goal. The
height is a whole number of rows, and the width takes up the rounding.

.. list-table:: Core size, from the synthesis of the frozen RTL
   :header-rows: 1
   :widths: 60 30

   * - Item
     - Value
   * - Cells (8,059.1 um2) and macros after synthesis
     - 20,976.1 um2
   * - Core area at 52%
     - 40,338.7 um2
   * - Height, sqrt(area / 1.2), rounded to 679 rows of 0.27 um
     - 183.330 um
   * - Width, area / height, rounded to 4,075 sites of 0.054 um
     - 220.050 um
   * - Die, with a margin of 2.16 um on each side
     - 224.370 x 187.650 um (42,103.0 um2)
   * - Utilization, aspect ratio
     - 52.00%, 1.200

10.2 Macro placement
~~~~~~~~~~~~~~~~~~~~

The macros form two rows across the middle of the core. Each buffer pair is
placed face to face, the low half mirrored (MY) on the west and the high half
unrotated (R0) on the east, so both pin edges face one shared channel, where
the buffer's slot muxes and registers are placed. Each register file stands
east of its write-buffer pair in MY, with its pins facing the gap between the
pairs. The table lists each row from west to east.

.. list-table:: Macro rows
   :header-rows: 1
   :widths: 14 86

   * - Row
     - Instances from west to east (orientation)
   * - North
     - u_hc_wbuf_lo (MY), u_hc_wbuf_hi (R0), u_hc_mask (MY), u_hc_rbuf_lo (MY),
       u_hc_rbuf_hi (R0)
   * - South
     - u_be_wbuf_lo (MY), u_be_wbuf_hi (R0), u_be_mask (MY), u_be_rob_lo (MY),
       u_be_rob_hi (R0)

A row of four SRAMs and a register file is 141.4 um wide, which leaves 77.4 um
for the two pair channels, the gap by the register file, the halos and the
west and east edge strips. A pair channel holds about 1,000 flip-flops and 500
muxes (estimate), about 13 um wide at 60% density. Halos are 2 um on the
pinless sides, and the pin channels are kept free of other cells. Macros are
placed by script from queries of their instance names.

10.3 Bands and the pass-through bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two macro rows take 93.6 um of the height, which leaves 88.7 um for three
bands. The middle band holds slack_monitor, pattern_engine and the clock root
and takes 12% of the core height (21.9 um). The rest is shared 55 to 45
between the south band, which holds be_queue, be_scheduler, cmd_issue and
dfi_datapath with the DFI registers on the south edge (36.7 um), and the north
band, which holds the HC port registers, hc_frontend and hc_queue (30.0 um).
be_frontend stands at the west end of the south band, next to the BE write
pair.

The first pass-through stage stands at the west edge and the second at the
east edge. The 544 wires between them run on M6, the horizontal layer above
the macros' M1 to M4 obstructions, at the height of their pins (section 10.4).
That band is 78.3 um tall and holds 1,224 M6 tracks at 0.064 um. The power
grid's via stacks under the M8 straps block about 9% of them, so the bus uses
about half of the tracks that remain.

10.4 Pins
~~~~~~~~~

Pins are placed by script on their edges in the order of their buses, on M5
on the north and south edges and on M4 on the east and west edges. The counts
follow from the port table of the interface specification.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 10 44 10 12 12 12

   * - Edge
     - Ports
     - Pins
     - Edge length
     - Length per pin
     - Pitch used
   * - North
     - ``hc_`` (608 in, 517 out)
     - 1,125
     - 223.1 um
     - 0.198 um
     - 0.144 um
   * - West
     - ``be_`` (318 in, 261 out), ``l3_rsp_in``
     - 1,123
     - 186.6 um
     - 0.166 um
     - 0.144 um
   * - South
     - ``dfi_`` (258 in, 338 out), ``clk_ddr``, ``div_sync``, three resets
     - 601
     - 223.1 um
     - 0.371 um
     - 0.288 um
   * - East
     - ``l3_rsp_out``, ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - 579
     - 186.6 um
     - 0.322 um
     - 0.144 and 0.288 um

The block has 3,428 signal pins. The north edge offers just over four tracks
(0.192 um) per pin and the west edge fewer, so their pins take three tracks
(0.144 um), which fills 162 um of each edge. On the west edge the ``be_`` pins
take the lower 83.4 um next to the BE pair, and ``l3_rsp_in`` takes 78.3 um
above them. The ``l3_rsp_out`` pins stand at the same heights on the east edge,
at the same pitch, so the bus runs straight. The south and east edges use six
tracks (0.288 um) for the remaining pins.

11 Port timing
--------------

Each input and output on the four data interfaces is registered at the block
edge. A few inputs also reach control registers through one 2:1 choice. The
request valid and command inputs (``hc_req_valid``, ``hc_req_cmd``,
``be_req_valid``, ``be_req_write``) feed the ready registers and the clock-gate
enables of the port registers, so that ready can fall right after a
configuration packet and stay high between the two beats of a BE write.
``be_rsp_ready`` feeds the load enable of the BE response registers. These
paths are timed within the same input budget. Port delays count from the mean
clock arrival at the port registers, so the insertion delay does not enter the
budget. The table gives each
interface's delays and what remains of the period after the delay and the
setup uncertainty. For an input this covers the path from the pin to the port
register, and for an output the clock-to-output delay and the path to the pin.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 14 14 13 16 13 16 14

   * - Interface
     - Clock
     - Input delay
     - Left for input
     - Output delay
     - Left for output
     - Edge
   * - ``hc_``
     - clk_cpu
     - 1,250 ps
     - 1,175 ps
     - 1,250 ps
     - 1,175 ps
     - north
   * - ``be_``
     - clk_io
     - 2,000 ps
     - 2,850 ps
     - 2,250 ps
     - 2,600 ps
     - west
   * - ``dfi_``
     - clk_ddr
     - 550 ps
     - 660 ps
     - 450 ps
     - 760 ps
     - south
   * - ``l3_rsp_``
     - clk_cpu
     - 1,100 ps
     - 1,325 ps
     - 1,300 ps
     - 1,125 ps
     - west in, east out

The minimum input and output delays are 0 ps, so the port registers carry the
hold check. The remaining pins are constrained as the next table gives.

.. list-table:: Other pins
   :header-rows: 1
   :widths: 30 70

   * - Pin
     - Constraint
   * - ``div_sync``
     - clk_ddr input, input delay 625 ps (half the period). Its register sits
       at the clock root, where the clock arrives earlier than the mean, so the
       path from the pin must be short.
   * - ``ddr_rst_n``, ``cpu_rst_n``, ``io_rst_n``
     - Asynchronous. Maximum delay of 1,250 ps from the pin to the
       synchronizer, ignoring clock latency, with no hold check.
   * - ``scan_in``, ``scan_out``
     - scan_clk, input and output delay 4,000 ps in ``shift``
   * - Data interface pins in ``shift``
     - scan_clk, input and output delay 4,000 ps, since the tester drives and
       strobes them on scan_clk
   * - ``scan_mode``, ``scan_en``
     - Static, set by case analysis (0 in ``func``, 1 in ``shift``)

Each input, clock inputs included, is driven by BUFx4_ASAP7_75t_L. Each
output drives 2.3 fF, which is the input of a BUFx4 (about 0.55 fF) and 10 um
of wire at 0.17 fF per um, because each neighbour buffers its boundary nets
with a BUFx4 within 10 um of the edge.

12 Power and IR drop
--------------------

Signals route on M1 to M7, and M8 and M9 carry only the power grid, fed over
block pins on M9. Static IR drop is at most 2% of the supply on each rail. The
check runs at the typical corner (0.70 V), which sets 14 mV per rail. The
table gives the power that the grid carries.

.. list-table:: Power carried by the grid
   :header-rows: 1
   :widths: 60 30

   * - Item
     - Value
   * - Eight 64x256 SRAMs at 4.0 mW
     - 32.0 mW
   * - Two 64x64 register files at 1.2 mW
     - 2.4 mW
   * - Standard cells (estimate before the workload's activity)
     - 15 mW
   * - Current per rail at 0.70 V
     - about 71 mA
   * - Current of one 64x256 SRAM
     - 5.7 mA

The grid has the layers below. M6 and M7 carry no straps, so they stay free
for the pass-through bus and the vertical signals over the macros.

.. list-table:: Power grid
   :header-rows: 1
   :widths: 12 20 40 14 14

   * - Layer
     - Direction
     - Use
     - Width
     - Pitch per pair
   * - M1, M2
     - along the rows
     - Standard-cell rails
     - 0.018 um
     - 0.54 um
   * - M5
     - vertical
     - Straps over the whole core, joined to the M2 rails and over each macro
       to its M4 power pins
     - 0.12 um
     - 5.4 um
   * - M8
     - horizontal
     - Straps
     - 0.5 um
     - 10.8 um
   * - M9
     - vertical
     - Straps and block pins
     - 0.5 um
     - 10.8 um

The largest drop is in the via stacks over the SRAMs. About 24 stacks from M8
to M5 serve each net of one SRAM, and a single-cut stack (V5 to V7) has 28.2
ohm in the kit's RC settings, so a 64x256 SRAM drops about 6.7 mV with single
cuts and half that with two cuts at each level. The rails drop less than 0.1 mV
between straps. The figure rests on the estimate above until the sign-off power
run gives the activity. In a hierarchy the chip's drop adds to the block's, so
the chip keeps its share to the M9 pins.

13 Threshold voltage
--------------------

LVT is the main threshold and is not limited. SLVT is used by timing repair
only and is at most 28% of instances. The project's own script counts the
share from the final netlist.

14 Scan
-------

All flip-flops except the reset synchronizers are scan flip-flops in 16
chains. A chain stays within one clock domain, so no shift path crosses
between trees, and chain lengths within a domain differ by at most 10%.
Chains are shared out between the domains so that the longest chain is as
short as possible, with at least one chain for each domain, and are stitched by
location. The table gives the split that the estimate leads to. The first
synthesis's counts replace it.

.. list-table:: Scan chains (estimate)
   :header-rows: 1
   :widths: 18 26 16 20 20

   * - Domain
     - Flip-flops (estimate)
     - Chains
     - Scan ports
     - Longest chain
   * - clk_ddr
     - 8,000
     - 10
     - 0 to 9
     - 800
   * - clk_cpu
     - 2,500
     - 4
     - 10 to 13
     - 625
   * - clk_io
     - 1,150
     - 2
     - 14 and 15
     - 575

Shifting one pattern takes 800 cycles of scan_clk (8 us). Functional clock
gates take ``scan_en`` as their test enable and the two divider gates take
``scan_mode``, so all registers are clocked by scan_clk in ``shift``.
``scan_out`` is tied to 0 in the RTL and connected when the chains are
stitched.

15 Targets
----------

The table lists the targets and what measures each.

.. list-table:: Targets
   :header-rows: 1
   :widths: 50 22 28

   * - Target
     - Limit
     - Measured by
   * - HC pattern cycles (``hc_pattern_cycles``)
     - 24
     - testbench, workload run
   * - HC idle latency (``hc_idle_act_cycles``)
     - 8
     - testbench, idle run
   * - Setup and hold in ``func`` and ``shift``, SS and FF
     - no violation
     - sign-off command
   * - Port budgets, static IR drop per rail
     - sections 11 and 12
     - sign-off command
   * - Insertion delay, clk_ddr and divided clocks
     - 350 ps, 420 ps
     - own script
   * - Skew within a clock and between clk_ddr and a divided clock
     - 80 ps
     - own script
   * - SLVT share of instances
     - 28%
     - own script
   * - Utilization, aspect ratio
     - 52%, 1.2
     - own script
   * - Signals on M8 or M9
     - none
     - own script

16 Protocol models
------------------

The ordering, ownership and reset rules of the two request classes were
model-checked with rumur before the RTL was written, and a transaction-level
reference model gives the outcome at the ports. ``make model`` runs all three
outside CI. The table lists what each model covers.

.. list-table:: Models
   :header-rows: 1
   :widths: 16 84

   * - Model
     - Contents
   * - messages
     - Messages between each front end, its queue, the buffers and the DFI,
       in every order that the three clock domains allow, with a reset of
       each domain at any point
   * - pipeline
     - hc_queue, pattern_engine, be_queue with its scheduler, the open-row
       table and the reorder buffer, stepped one clk_ddr cycle at a time
   * - reference
     - Port-level outcome of each request, used by the testbench as its
       scoreboard

Both Murphi models check ownership (a line has at most one owner and is taken
only when free), data (no column command passes an older request of its class
to the same line, and each response reads its own line), order (responses
leave each port in request order, with errors exactly where the reset rules
place them) and deadlock. A message that the receiving state does not expect
is an error. The sizes are the smallest at which requests of one class meet on
a line, a pattern can pass an older request and a reset meets started and
unstarted work. The table gives them with the results.

.. list-table:: Model sizes and results
   :header-rows: 1
   :widths: 14 50 16 10 10

   * - Model
     - Size
     - States
     - Time
     - Result
   * - messages
     - 3 live requests a class, queue depth 2, 2 lines a buffer, 2 line
       locations, response order of 2, one port a run
     - 765,020
     - 44 s
     - no error
   * - pipeline
     - HC queue and window of 3, BE queue of 3, 2 bank groups of one bank,
       2 rows, 2 lines a buffer, read latency 2, 3 requests a port
     - 1,789,165
     - 128 s
     - no error
   * - reference
     - self-test
     - 74 checks
     - < 1 s
     - 74 passed

Each model leaves out the parts below, which the testbench covers instead.

* messages checks the two ports in separate runs, since they share only the
  read-data queue and the clk_ddr reset. It has no clock timing, bank groups,
  byte masks or address map, a pattern holds at most two bursts, and a BE read
  response is one transfer.
* pipeline starts idle and takes 3 requests a port, so it does not cover a
  queue refilled over a long run. Its window equals its queue, so the boundary
  of the eight-entry window is left to the reference model. tRCD and tRP are 2
  cycles, a refresh acts as a precharge, the slack monitor is a free input,
  the guard window acts only with a due HC pattern, BE responses are never
  held, and configuration packets, resets and the handoff are left out.
* The reference model has no cycle timing.

The rules that the models forced are stated where they belong: the same-line
check, pattern precharge and HC activates in section 4.1, row-hit flags in
section 4.2, deadline lowering in section 5.1, buffer lines and the read-data
queue in section 9, and the port-level outcomes of resets and configuration
packets in the interface specification, sections 7 to 9. Each counterexample
that a model found is a directed testbench case, listed in the design review,
section 2.
