=======================================
Workload power and static IR drop of R1
=======================================

1 Run
-----

Both analyses read run R1, the routed database of commit 4bb4342 with its
extracted SPEF. Power is computed at SS (0.63 V, 100 C) and TT (0.7 V,
25 C) with the switching activity of the testbench's workload run. The IR
drop maps present the per-rail voltage files that the sign-off run of R1
wrote, without solving the grid again. The targets are ``analysis-power``
and ``analysis-ir`` of ``scripts/analysis.mk``, with ``POWER_DB`` and
``POWER_SPEF`` set to the final database and SPEF of R1, on two threads.

2 Activity
----------

The workload run was simulated on the RTL with Verilator, and a SAIF of
every net of ``skylark_dmc`` was written from the start to the end of the
six recorded backlog phases. The window is 25,530 ns, or 20,424 clk_ddr
cycles, and the run printed the same figure as the sign-off bench:

.. code-block:: text

   cycle 20955: O1 R5-1 15907 backlogged 96-cycle windows, 3581 distances over 16 HC bursts, largest 91 cycles from cycle 17972
   FIGURE hc_pattern_cycles 23

Flip-flop outputs were annotated by name, since synthesis keeps each
register's RTL path with a suffix for the mapped type (for example
``u_slack_monitor.threshold[9]$_SDFF_PP0_``). The kit flip-flops drive QN,
so each was given the complement of the RTL bit's duty. Macro pins were
annotated by the port names of the behavioural models, and input ports by
their own names. The timer propagated the activity through all other
logic, and the clocks came from the SDC of mode func. The share of pins
that took the activity of the simulation is given below.

.. list-table:: Annotated pins
   :header-rows: 1

   * - Pins
     - Annotated
     - Total
     - Share
   * - flip-flop outputs
     - 10,532
     - 11,887
     - 88.6%
   * - macro input pins except clocks
     - 2,398
     - 2,398
     - 100%
   * - macro output pins
     - 0
     - 2,176
     - 0%
   * - input ports except ``clk_ddr``
     - 1,751
     - 1,751
     - 100%

The 1,355 flip-flops left out have no RTL name to match. Synthesis packed
the entry arrays of ``u_hc_queue`` and ``u_be_queue`` (row, col, line, bank,
bank group, key and same-line flags, 1,337 bits) into two wide registers
each, recoded the refresh state of ``u_cmd_issue`` into six bits, and
renamed twelve bits of the reorder free list and three others. Their
outputs were left to the timer's own propagation.

The timer keeps the 2,176 read data outputs of the macros at unknown
activity, which it counts as no switching, whatever is set on them or on
the pins that they drive. The read data nets and the first gate input on
each of them therefore carry no switching in the figures below, and the
power of the logic that reads the buffers is understated. Of 243,346 pins
the timer reports 225,979 as propagated, 12,930 as annotated, 4,352 as
unknown (the macro outputs and their loads), 84 with the origin input
and one as clock. The SAIF counts each net's initial value as one
toggle at the window start, which adds at most one transition in 20,424
cycles.

3 Power
-------

The table gives the power of each clock domain and of the macros at both
corners. Each domain holds its registers, its clock tree from the
``clk_ddr`` port or from its divider gate down to the register clock pins,
and the logic that feeds only its registers and clock gates. The data
inputs of the macros count as clk_ddr logic. The sign-off figure of R1 is
for the whole workload run at TT with the sign-off run's own activity.

.. list-table:: Workload power of R1 (mW)
   :header-rows: 1

   * - Group
     - Cells
     - SS
     - TT
   * - clk_ddr registers
     - 7,870
     - 6.49
     - 7.71
   * - clk_ddr clock tree
     - 323
     - 3.58
     - 4.37
   * - clk_ddr logic
     - 39,202
     - 4.94
     - 5.59
   * - clk_cpu registers
     - 2,726
     - 1.84
     - 2.18
   * - clk_cpu clock tree
     - 128
     - 1.14
     - 1.41
   * - clk_cpu logic
     - 8,179
     - 1.67
     - 2.00
   * - clk_io registers
     - 1,291
     - 0.27
     - 0.29
   * - clk_io clock tree
     - 73
     - 0.22
     - 0.26
   * - clk_io logic
     - 5,137
     - 0.09
     - 0.05
   * - logic feeding more than one domain
     - 554
     - 0.05
     - 0.03
   * - logic driving output ports only
     - 3,374
     - 0.30
     - 0.35
   * - eight fakeram7_64x256 (estimate)
     - 8
     - 18.35
     - 18.35
   * - two fakeregfile_64x64 (estimate)
     - 2
     - 8.87
     - 8.87
   * - fill and tap cells
     - 488,089
     - 0.00
     - 0.00
   * - total (estimate)
     - 556,956
     - 47.80
     - 51.44
   * - sign-off run of R1, ``test=workload``
     -
     -
     - 79.84

By domain the totals are 15.00 mW (clk_ddr), 4.65 mW (clk_cpu) and
0.57 mW (clk_io) at SS, and 17.67, 5.58 and 0.59 mW at TT. The standard
cells take 20.58 mW at SS and 24.22 mW at TT. The macro rows are estimates
because the kit has one typical view of each SRAM, which was read at both
corners. The power of each macro is given below.

.. list-table:: Macro power of R1, SS and TT (mW, estimate)
   :header-rows: 1

   * - Instance
     - Macro
     - Power
   * - ``u_buffers.u_hc_wbuf_lo.u_macro``
     - fakeram7_64x256
     - 2.29
   * - ``u_buffers.u_hc_wbuf_hi.u_macro``
     - fakeram7_64x256
     - 2.29
   * - ``u_buffers.u_hc_rbuf_lo.u_macro``
     - fakeram7_64x256
     - 2.29
   * - ``u_buffers.u_hc_rbuf_hi.u_macro``
     - fakeram7_64x256
     - 2.30
   * - ``u_buffers.u_be_wbuf_lo.u_macro``
     - fakeram7_64x256
     - 2.29
   * - ``u_buffers.u_be_wbuf_hi.u_macro``
     - fakeram7_64x256
     - 2.29
   * - ``u_buffers.u_be_rob_lo.u_macro``
     - fakeram7_64x256
     - 2.30
   * - ``u_buffers.u_be_rob_hi.u_macro``
     - fakeram7_64x256
     - 2.29
   * - ``u_buffers.u_hc_mask.u_macro``
     - fakeregfile_64x64
     - 4.44
   * - ``u_buffers.u_be_mask.u_macro``
     - fakeregfile_64x64
     - 4.43

The eight SRAMs are within 0.01 mW of each other although their traffic
differs, and 0.129 mW of each figure is leakage.

4 Static IR drop
----------------

The sign-off run of R1 solved each rail at a 0.7 V supply and reported
these lines:

.. code-block:: text

   Net              : VDD
   Total power      : 7.98e-02 W
   Worstcase IR drop: 1.37e-02 V
   Percentage drop  : 1.96 %
   Net              : VSS
   Total power      : 7.98e-02 W
   Worstcase IR drop: 1.36e-02 V
   Percentage drop  : 1.95 %

The table gives the worst node of each rail from its voltage file. On both
rails it is the supply node of the HC mask register file, which the solver
places at the centre of the macro. The next is the same node of the BE
mask register file (12.60 mV on VDD, 13.19 mV on VSS). The worst standard
cell node is 12.13 mV on VDD at (143.53, 87.75) um, at a clk_ddr tree
buffer, and 8.04 mV on VSS at (106.33, 142.56) um.

.. list-table:: Worst static IR drop of R1
   :header-rows: 1

   * - Rail
     - Drop (mV)
     - Drop (% of 0.7 V)
     - Location (um)
     - Node
     - Picture
   * - VDD
     - 13.71
     - 1.96
     - 99.60, 130.56
     - ``u_buffers.u_hc_mask.u_macro``
     - ``ir_vdd_r1.png``
   * - VSS
     - 13.62
     - 1.95
     - 99.60, 130.56
     - ``u_buffers.u_hc_mask.u_macro``
     - ``ir_vss_r1.png``

Each picture shows the die, with the largest drop in every 1 um square on
a scale from 0 (dark blue) to 14 mV (red), which is 2% of 0.7 V. Squares
without a standard cell rail node are grey, so the macros appear grey with
their single supply node at the centre. The circle marks the worst node.

.. figure:: ir_vdd_r1.png

   VDD drop of R1, 0 to 14 mV

.. figure:: ir_vss_r1.png

   VSS drop of R1, 0 to 14 mV

5 Not run
---------

The activity bench stops at the end of the window, so the drain and the
bench's final checks did not run in it. They ran in the sign-off bench.
No gate-level activity was simulated, so glitches are not in the figures.
The IR pictures rest on the power that the sign-off run gave each
instance, and the grid was not solved again at the power computed here.

The table gives the time of each step.

.. list-table:: Run time on two threads
   :header-rows: 1

   * - Step
     - Time
   * - activity bench build, workload run and SAIF table
     - 7 min 45 s (the run itself 2.6 s)
   * - power at SS
     - 4 min 8 s
   * - power at TT
     - 3 min 40 s
   * - IR pictures of both rails
     - 26 s
