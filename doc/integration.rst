===============================
Skylark-DMC integration notes
===============================

1 Block
-------

``skylark_dmc`` is one flat hard block with ten SRAM macros. Its die measures
224.370 by 187.650 um (core 220.050 by 183.330 um), fixed at RTL freeze from
the synthesized netlist. It has 3,428 signal pins, routes signals on M1 to M7
and uses M8 and M9 for power only, so no chip signal can cross it on those
layers. Two instances are used on the chip, one per memory channel.

The pins sit on the routing tracks of their layer at a pitch of at least
0.048 um, M5 on the north and south edges and M4 on the west and east edges.
Each group takes the span of its edge given in the table, measured from the
south-west corner of the die, and its buses follow in the order of the
interface specification, bit 0 first. The abstract (LEF view) gives each
pin's exact place.

.. list-table:: Pin map
   :header-rows: 1
   :widths: 12 10 22 56

   * - Edge
     - Layer
     - Span (um)
     - Pins
   * - north
     - M5
     - 4.56 to 109.90
     - HC requests (``hc_req_*``), 609 pins
   * - north
     - M5
     - 114.53 to 219.77
     - HC responses (``hc_rsp_*``), 516 pins
   * - west
     - M4
     - 5.71 to 88.15
     - BE port (``be_*``), 579 pins
   * - west
     - M4
     - 93.89 to 159.43
     - L3 response bus input (``l3_rsp_in``), 544 pins
   * - east
     - M4
     - 93.89 to 159.43
     - L3 response bus output (``l3_rsp_out``), 544 pins, opposite its input
   * - east
     - M4
     - 15.60 to 55.70
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``, 34 pins
   * - south
     - M5
     - 4.66 to 94.06
     - DFI write data, mask and enable, 289 pins
   * - south
     - M5
     - 94.42 to 105.24
     - DFI phase 0 command, init and status, 26 pins
   * - south
     - M5
     - 106.56 to 117.82
     - ``div_sync``, ``ddr_rst_n``, ``clk_ddr``, ``scan_clk``, ``cpu_rst_n``,
       ``io_rst_n``
   * - south
     - M5
     - 119.14 to 129.91
     - DFI phase 1 command and ``dfi_rddata_en``, 24 pins
   * - south
     - M5
     - 130.27 to 219.72
     - DFI read data and valid, 257 pins

The DFI pins face the PHY, which abuts the south edge. The PHY's pins must
follow the order of this edge, or the chip needs a routing channel between
the two blocks. The DFI budgets of section 6 (450 ps output, 550 ps input)
count the PHY's own path from its pin to its first register.

2 Clocks
--------

``clk_ddr`` comes from the memory PLL, the same source as the PHY's DFI clock.
The block generates clk_cpu and clk_io itself. The cluster and the I/O hub
generate theirs from the same clk_ddr with their own dividers, and
``div_sync`` keeps all of them in one phase, so the HC and BE ports are
synchronous with their neighbours.

The port budgets count from the mean clock arrival at the block's port
registers. The chip's clock tree must therefore balance its receivers
against that arrival, which is the block's insertion delay given in its
Liberty view (at most 350 ps on clk_ddr and 420 ps on the divided clocks).
The routed block of run R23, the layout of the current RTL, meets the limit
on clk_io and misses it on clk_ddr and clk_cpu. Its latest flip-flop clock
arrivals are 446.8, 488.8 and 411.9 ps at SS on clk_ddr, clk_cpu and
clk_io, measured from the ``clk_ddr`` pin with extracted parasitics (the
project's clock figure check), and its earliest are 337.3, 329.9 and
339.8 ps, so the chip's tree must allow for up to 159 ps of spread inside
the block on clk_cpu. Release 1.1 (run R18) gave 415.3, 447.5 and 438.2 ps
at SS. The SRAM clock pins arrive 67.6 to 95.6 ps ahead of the mean clk_ddr
flip-flop arrival at SS. No views of R23 were written.
``scan_clk`` (100 MHz) is used only in test with ``scan_mode`` high.

3 Divider synchronization
-------------------------

``div_sync`` is a one-cycle pulse on clk_ddr that the chip sends to this block,
the cluster's divider and the I/O hub's divider in the same cycle. Each
receiver samples it at the clk_ddr edge where clk_cpu and clk_io rise
together. Its input delay at this block is 625 ps.

The chip must pulse ``div_sync`` after every release that follows a time when
all three resets were low together, no earlier than the interface
specification gives in section 10, and after each exit from scan mode. Until
that pulse the divider waits for it, and the block's clk_cpu and clk_io
domains stay in reset. The pulse that ends the wait holds the block's clk_cpu
for one extra period even when it is in phase, so the L3 response bus drops
one word at it. L3 traffic must therefore start after that pulse. A pulse in
phase outside that wait has no effect, so a pulse after every reset release is
safe. A pulse out of phase lengthens one divided period and sets
``dfi_status_phase_error``, which stays set until the next clk_ddr reset and
should be reported to the system as a clocking fault.

4 Resets
--------

The three active-low resets are asynchronous and each may be asserted alone.
At power-up all three must be asserted together. The usual hookup is the
cluster's reset on ``cpu_rst_n``, the I/O hub's on ``io_rst_n`` and the memory
subsystem's on ``ddr_rst_n``. Each reset path from the chip is bounded to
1,250 ps from the pin to the block's synchronizer.

The configuration registers keep their values through a clk_ddr reset alone,
since the DRAM keeps its timings, and return to the values of the default
device (DDR4-3200AA, 8 Gb x8) only when all three resets are asserted
together. After such a full reset software must write the configuration
again before traffic starts. After a clk_ddr reset both ports stay not ready
until the restart's REF, and after power-up or a full reset until that REF's
tRFC has passed (interface specification, section 6.4). The table gives the
cycle of that REF on the DFI, counted from the release of ``ddr_rst_n`` with
``dfi_init_complete`` high, and the time after it in which no other command is
issued.

.. list-table:: Restart after a reset
   :header-rows: 1
   :widths: 40 30 30

   * - Reset
     - REF after the release
     - No command after the REF
   * - clk_ddr alone, ``t_rfc`` and ``t_rp`` not written since a full reset
     - 615 cycles (769 ns)
     - tRFC
   * - clk_ddr alone, reset timings written
     - 362 cycles (453 ns)
     - 280 cycles (350 ns)
   * - clk_ddr alone, programmed timings
     - 71 cycles + max(tRC, tRFC) + tRP
     - tRFC
   * - Power-up or all three resets together
     - 615 cycles (769 ns)
     - 512 cycles (640 ns)

After power-up or a full reset the restart assumes the largest tRFC and tRP
that the registers can describe, so it suits any device, and the ports open
about 1,130 cycles (1.4 us) after the release. A restart after a clk_ddr reset
alone does the same until software has written ``t_rfc`` and ``t_rp``. What each port sees during a
reset is given in the interface specification, section 9.

5 PHY duties
------------

The controller relies on the abutted PHY for the following:

* DRAM power-up, mode registers, ZQ calibration and training, finished before
  ``dfi_init_complete`` rises, and control of CKE, RESET_n and ODT.
* Keeping the DRAM initialized across a clk_ddr reset of the controller, or
  holding ``dfi_init_complete`` low while it initializes the DRAM again.
* Accepting a write command whose ``dfi_wrdata_en`` cycles a clk_ddr reset of
  the controller cuts.
* Translating phases p0 and p1 into two DDR4 command slots per clk_ddr cycle.
* Write data that follows ``dfi_wrlat`` (4 cycles by default, 4 to 15) and
  read data returned as two ``dfi_rddata_valid`` cycles per burst, in command
  order and within 64 cycles of the read command, with ``dfi_rden`` (6 cycles
  by default) matched to the PHY's read path.
* Applying ``dfi_wrdata_mask`` as the DRAM data mask, where 1 leaves a byte
  unwritten.

The interface has no DFI update, low-power or parity handshake, and the
controller issues no mode-register command, self-refresh or ZQ calibration
after initialization. Periodic ZQ calibration is therefore not available
through this block.

6 Port timing
-------------

The chip must meet the budgets below, which are the block's external delays.
An input must arrive at the pin within the input delay after the clock edge,
and an output leaves the pin with the output delay left for the chip's path
and the receiving register's setup.

.. list-table:: Budgets for the chip
   :header-rows: 1
   :widths: 18 16 22 22 22

   * - Interface
     - Clock
     - Input delay
     - Output delay
     - Edge
   * - ``hc_``
     - clk_cpu
     - 1,250 ps
     - 1,250 ps
     - north
   * - ``be_``
     - clk_io
     - 2,000 ps
     - 2,250 ps
     - west
   * - ``dfi_``
     - clk_ddr
     - 550 ps
     - 450 ps
     - south
   * - ``l3_rsp_``
     - clk_cpu
     - 1,100 ps
     - 1,300 ps
     - west in, east out
   * - ``div_sync``
     - clk_ddr
     - 625 ps
     -
     - south

The minimum delays are 0 ps. The block's views assume that each input is
driven by BUFx4_ASAP7_75t_L and that each output drives 2.3 fF, so the chip
buffers each boundary net with a BUFx4 within 10 um of the edge. The HC cluster
is far from the block, so the chip's HC path needs repeaters to fit in
1,250 ps.

Inside the block, run R23e meets setup with +5.3 ps at SS and hold in
both modes at every corner, with +6.7 ps in the func mode and +6.1 ps in
the shift mode at FF (its sign-off run).
The Liberty views carry no internal path, so
a chip flow that times the block flat, with its netlist and SPEF, sees the
block's hold margin as it stands.

Earlier runs: R17 met setup with +46.8 ps at SS and hold with +5.0 ps at
FF, R15 +43.3 ps and +5.5 ps, R14 +40.4 ps and +5.6 ps, R11 +10.9 ps and +4.6 ps.

The interface specification, section 11, limits the transition of every
output to 200 ps at SS with the views' load of 2.3 fF. The constraints of both
modes carry that limit, so the sign-off run's electrical check holds every
output to it, and the project's port slew check (``scripts/port_slew.tcl``,
part of ``make checks``) lists each output over it. The placement stage fixes
each output buffer at its pin.

Run R15, the release 1.0 database, was made before the limit and misses it
on the five outputs below, whose buffers the placer had left far from their
pins. The chip's receiving buffer within 10 um of the edge must accept these
slews from that database.

.. list-table:: Outputs of run R15 over 200 ps at SS
   :header-rows: 1
   :widths: 30 20 50

   * - Output
     - Slew
     - Buffer distance from the pin
   * - ``scan_out[10]``
     - 333.5 ps
     - 249 um
   * - ``be_rsp_last``
     - 313.9 ps
     - 136 um
   * - ``be_rsp_error``
     - 312.4 ps
     - 130 um
   * - ``l3_rsp_out[519]``
     - 248.4 ps
     - 141 um
   * - ``be_rsp_valid``
     - 230.9 ps
     - 118 um

Run R10 gave 428.6 ps on ``scan_out[10]`` and 328.9 ps on ``be_rsp_error``.
In run R18, with the buffers fixed at their pins from placement on, every
output is at most 31.3 ps at SS with extracted parasitics (``be_rsp_write``;
R17 31.0 ps).

7 Power
-------

VDD and VSS are block pins on M9, vertical straps 1.6 um wide with a VDD and a
VSS strap every 21.6 um across the block. The chip's grid connects to them from
above. The block's static IR drop is at most 2% of the supply at its M9 pins,
and the chip must hold its drop to those pins within its share, because
the two add. The block draws 81.5 mW at the typical corner with the
activity of the testbench's workload run (sign-off power check of run R11;
81.5 mW in R2, R8, R9 and R10, 81.6 mW in R14 and R15), of which 34.4 mW are the macros' figures of
the specification. The project's own analysis of R10 by clock domain, with
the activity of the same run and the macro read outputs left without
activity, gives 49.4 mW at SS and 53.3 mW at TT (run record R10, section 3; R2's groups are in
run record R3, section 3). The static drop at the sign-off power passed
the sign-off check: 1.96% on VDD and 1.95% on VSS at worst, at the HC mask
register file (runs R10 and R11, as R2, R8 and R9; the maps are
``ir_vdd_r10.png`` and ``ir_vss_r10.png`` of the run record).

8 Scan
------

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]`` on the
east edge. A chain stays within one clock domain. In test, ``scan_mode`` is held
high, ``scan_en`` is high during shift, and ``scan_clk`` clocks all registers.
Only the ``shift`` mode is timed for test, with input and output delays of
4,000 ps on scan_clk. The chains hold 792 or 793 flip-flops on clk_ddr, 681
on clk_cpu and 644 or 645 on clk_io, so one pattern shifts in about 7.9 us.

9 L3 pass-through
-----------------

The 544-bit L3 response bus enters on the west edge and leaves on the east
edge at the same height, 93.15 to 158.36 um from the south edge. It passes
two register stages on clk_cpu, one beside each edge, so a word presented in
one clk_cpu cycle appears on the output exactly two cycles later, in every
cycle. The bus has no handshake and its registers no reset. The chip's L3
side meets the
input budget of 1,100 ps, and the I/O hub side receives the output with
1,300 ps of the clk_cpu period used outside.

Between the stages the 544 wires cross the macro field on M6, the
horizontal layer above the macros' obstructions. The band holds 1,224 M6
tracks, of which the power grid's vias under the M8 straps block about 9%,
so the bus takes about half of the remaining M6 tracks there. No chip net
can use M1 to M7 over the block in any case.

10 SRAM models
--------------

The eight 64x256 SRAMs and two 64x64 register files are the kit's fakeram
macros, with a typical-corner Liberty model only. The same model is read at
SS and FF, derated by 10% early and late. Every figure that passes through a
macro is therefore an estimate: setup and hold at the macro pins, the read
paths that start at a macro, the macro power (34.4 mW by the specification's
figures) and the IR drop, whose worst node is at the HC mask register file
(section 7). The chip's own macros must replace the empty cells of the GDS
and must meet the timing of these models, or the block must be timed again
with their views.

11 Hand-off views
-----------------

``make views`` writes the views below into ``build/views/`` from the final
database and then reads each of them back with the tool that uses it.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 18 30 52

   * - View
     - File
     - Contents
   * - GDS
     - ``skylark_dmc.gds``
     - Final layout with its filler cells. The SRAM and register file cells
       are empty, because the kit ships no layout for them, and must be
       replaced by the chip's
   * - LEF
     - ``skylark_dmc.lef``
     - Abstract with the signal pins on their edges (M4 on the east and west
       edges, M5 on the north and south edges) and VDD and VSS pins on M8
       and M9. M1 to M7 are obstructed over the whole block, and M8 and M9
       between the supply straps
   * - Liberty, func
     - ``skylark_dmc_slow.lib``, ``skylark_dmc_fast.lib``
     - Timing models of the ``func`` mode at SS (0.63 V, 100 C) and FF
   * - Liberty, shift
     - ``skylark_dmc_shift_slow.lib``, ``skylark_dmc_shift_fast.lib``
     - Timing models of the ``shift`` mode, with arcs on ``scan_clk``
   * - Netlist
     - ``skylark_dmc.v``
     - Final netlist with scan, without filler, tap and end cells
   * - Netlist, physical
     - ``skylark_dmc_physical.v``
     - Every instance of the layout with its supply pins, for layout
       comparison
   * - SPEF
     - ``skylark_dmc_slow.spef``, ``skylark_dmc_fast.spef``
     - Parasitics of the final layout. The kit has one set of extraction
       rules, so both files hold the same extraction
   * - SDC
     - ``skylark_dmc_func.sdc``, ``skylark_dmc_shift.sdc``
     - Constraints of the ``func`` and ``shift`` modes, as the block is signed
       off with them

Each model is written in a session with one corner's libraries and from its
mode's constraints without the input driving cell. A Liberty cell cannot
hold a clock generated inside it, so every arc of the func models is related
to ``clk_ddr``, including those of the ``hc_``, ``l3_rsp_`` and ``be_`` pins,
whose registers are on clk_cpu and clk_io. These arcs count from the
clk_ddr edge that starts the divided period, in the phase that ``div_sync``
sets. The chip must therefore time paths through the ``hc_`` and ``l3_rsp_``
pins with a setup multiplier of 2 and paths through the ``be_`` pins with a
multiplier of 4, each with a hold multiplier one less, so that hold stays at
the launching edge. The models
carry no clock uncertainty and no OCV derate, because write_timing_model
sets the derates aside (section 11.1 gives what that leaves out). Each model
also carries the block's clock insertion delay as its clock tree path. With
an ideal clock at the chip the timer moves every check of the model by that
delay, so the arcs hold as section 11.1 gives them only with a propagated
clock.

The shift models are separate libraries of the same cell, because a Liberty
cell cannot hold the case analysis of ``scan_mode`` and ``scan_en`` that
separates the two modes. The chip links them in its shift mode in place of
the func models. In run R1 they carry arcs on 4 of the 16 ``scan_in`` pins
and 7 of the 16 ``scan_out`` pins. The other chains start or end at
flip-flops behind the functional clock gates. With ``scan_mode`` held at 1 by
case analysis, the gates' test enable is 1, and OpenSTA then passes no clock
edge through them, so it leaves those flip-flops untimed in the shift mode
(from ``scan_in[8]`` to the SI pin of ``u_dfi_datapath.captured_data[59]``,
for example, on R1's final database). The sign-off run times them, and the
flow's hold repair frees ``scan_mode`` for that reason, but write_timing_model
is OpenSTA and writes no arc for them. The chip must time those scan ports
from the block's shift SDC and netlist rather than from the shift models. Since commit 20c958e the views stage reads
libraries without the condition on the clock gate arcs, as the sign-off run
does, so that later views carry those arcs too; no views have been written
with it yet.

The views are read back as follows, and the views stage fails when any of
them cannot be read:

* KLayout reads the GDS and requires the top cell ``skylark_dmc`` with
  shapes on M1 to M9 and V1 to V8, pin shapes, filler cells and the ten
  macros.
* OpenROAD reads the kit's technology, cell and macro LEFs and then the
  abstract in a fresh session. It requires class BLOCK, every signal pin on
  the boundary on M4 or M5, VDD and VSS on M8 and M9 and the obstructions
  above. It then links each netlist against the cell LEFs and the SS
  Liberty, compares its ports with the abstract's pins, and reads both SDC
  files and both SPEF files on the logical netlist.
* OpenSTA links each timing model under a top module that holds one
  ``skylark_dmc`` and times every port from its clock pin. Each interface
  of the mode must have setup, hold and clock-to-output arcs.

``make read-views-fault`` cuts the abstract, the GDS and the slow model to
half their length and expects each of the three reads to fail.

11.1 Timing models against the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The func models were compared with the block's own timing at the same
corner. The block was timed in OpenROAD on the final database with its final
parasitics and the func constraints without their port budgets and input
driving cell, one corner in each session. Every data port was then given a
zero input or output delay on the edge at the ``clk_ddr`` pin, and the clock
uncertainty was set to zero, which is how write_timing_model measures its
arcs. The model was timed in the same way in OpenSTA under the wrapper
module, with a propagated clock. Both sides time a crossing from clk_ddr to
a divided clock to the tightest pair of edges, 1,250 ps apart, and each
output drives 2.3 fF.

Setup is the worst time that an input must arrive before the clock edge at
the pin, hold the worst time that it must stay after that edge, and clock to
output the latest output arrival after the edge. A positive difference means
that the model asks more of the chip than the block does. The block's own
figure is also given without the 5% OCV derate of the func constraints.

The first table gives the comparison at SS, from the final database of run
R19 and the models written from it (R20's views were written and read back
by its views stage but not tabulated here) (the tables are generated by
``scripts/model_table.py`` from the views stage's comparison files). Record V1 gives an earlier comparison
for run R1, made with the fault described below.

.. list-table:: Timing models against the block at SS, run R19
   :header-rows: 1
   :widths: 22 18 12 12 14 22

   * - Interface
     - Figure
     - Model (ps)
     - Block (ps)
     - Difference (ps)
     - Block without derate (ps)
   * - HC, north
     - setup
     - 74.0
     - 110.5
     - -36.5
     - 74.0
   * - HC, north
     - hold
     - 309.3
     - 331.1
     - -21.8
     - 309.3
   * - HC, north
     - clock to output
     - 618.2
     - 641.6
     - -23.4
     - 611.1
   * - BE, west
     - setup
     - 455.9
     - 502.0
     - -46.1
     - 455.9
   * - BE, west
     - hold
     - 264.2
     - 292.9
     - -28.7
     - 264.2
   * - BE, west
     - clock to output
     - 765.9
     - 796.4
     - -30.5
     - 758.5
   * - L3 pass-through
     - setup
     - 126.4
     - 172.1
     - -45.7
     - 126.4
   * - L3 pass-through
     - hold
     - 311.2
     - 333.5
     - -22.2
     - 311.2
   * - L3 pass-through
     - clock to output
     - 792.2
     - 824.7
     - -32.5
     - 785.4
   * - DFI, south
     - setup
     - -129.4
     - -100.1
     - -29.2
     - -129.4
   * - DFI, south
     - hold
     - 291.1
     - 314.4
     - -23.2
     - 291.1
   * - DFI, south
     - clock to output
     - 779.9
     - 811.1
     - -31.3
     - 772.5
   * - ``div_sync``
     - setup
     - -160.9
     - -132.0
     - -28.9
     - -160.9
   * - ``div_sync``
     - hold
     - 276.3
     - 302.1
     - -25.8
     - 276.3

.. setup and hold equal the block without derate: True; clock to output above it by 6.8 to 7.4 ps

The second table gives the same comparison at FF.

.. list-table:: Timing models against the block at FF, run R19
   :header-rows: 1
   :widths: 22 18 12 12 14 22

   * - Interface
     - Figure
     - Model (ps)
     - Block (ps)
     - Difference (ps)
     - Block without derate (ps)
   * - HC, north
     - setup
     - 7.0
     - 27.4
     - -20.4
     - 7.0
   * - HC, north
     - hold
     - 195.4
     - 211.7
     - -16.3
     - 195.4
   * - HC, north
     - clock to output
     - 352.2
     - 366.4
     - -14.2
     - 348.9
   * - BE, west
     - setup
     - 281.9
     - 310.4
     - -28.4
     - 281.9
   * - BE, west
     - hold
     - 185.8
     - 206.4
     - -20.6
     - 185.8
   * - BE, west
     - clock to output
     - 459.4
     - 478.8
     - -19.4
     - 456.0
   * - L3 pass-through
     - setup
     - 1.7
     - 28.3
     - -26.6
     - 1.7
   * - L3 pass-through
     - hold
     - 187.9
     - 207.9
     - -20.0
     - 187.9
   * - L3 pass-through
     - clock to output
     - 518.1
     - 540.6
     - -22.5
     - 514.9
   * - DFI, south
     - setup
     - -87.2
     - -79.1
     - -8.1
     - -87.2
   * - DFI, south
     - hold
     - 186.8
     - 201.1
     - -14.3
     - 186.8
   * - DFI, south
     - clock to output
     - 468.3
     - 488.2
     - -19.8
     - 464.9
   * - ``div_sync``
     - setup
     - -120.2
     - -103.4
     - -16.7
     - -120.2
   * - ``div_sync``
     - hold
     - 179.2
     - 194.7
     - -15.5
     - 179.2

.. setup and hold equal the block without derate: True; clock to output above it by 3.2 to 3.4 ps

On every interface the models' setup and hold equal the block's timing
without derate, and their clock to output lies 6.1 to 7.9 ps above it at SS
and 3.2 to 3.8 ps at FF, a small pessimism whose cause was not traced. The rest of each difference is therefore the 5% OCV
derate of the func constraints, which the models leave out. It makes the
models optimistic by up to 39.5 ps at SS (HC setup) and 21.5 ps at FF
(BE setup), so the chip must apply its own OCV derate to the models' arcs, or
keep the margins of the Block column.

The first comparison of R2, written before this one, showed a further
offset of 108 to 159 ps on the HC, BE and L3 interfaces, as if their port
registers were clocked later in the model. The offset came from the
comparison script and not from the models. It set the source latency of
every clock to zero, and for the generated clocks clk_cpu and clk_io that
removed their latency from the ``clk_ddr`` pin to the divider gates, which
the models carry. The script now zeroes the source latency of clk_ddr
only. The tables above compare R19's final database and models with the
corrected script (``compare_models.tcl``, one corner a session, run by the
views stage of R19); R18's and R15's tables came from the views stage of
8d140b3 and are not repeated here. R11's tables, made the same way, differed
from R15's by up to 103.0 ps at SS and 54.8 ps at FF on the HC input setup
(block figures 257.4 and 88.3 ps in R11, 154.4 and 33.5 ps in R15), and by
at most 24.2 ps elsewhere (L3 hold at SS); the cause of the HC difference
was not traced. R10's tables differed from R11's by
at most 5.5 ps (DFI clock to output at SS). R9's differed from R10's by up to 114.5 ps, on the HC input
setup at SS (143 ps in R9, 257 ps in R10), and by 51 ps on the L3
clock to output at SS. R10 routes another placement than R9 (run record
R10, section 2), and the cause of the HC difference was not traced.

12 Status
---------

The sign-off status is given in the README.
