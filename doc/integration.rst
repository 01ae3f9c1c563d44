===============================
Skylark-DMC integration notes
===============================

1 Block
-------

``skylark_dmc`` is one flat hard block with ten SRAM macros. Its die measures
223.074 by 186.570 um (core 218.754 by 182.250 um), sized from the synthesized
netlist. It has 3,428 signal pins, routes signals on M1 to M7 and uses M8 and
M9 for power only, so no chip signal can cross it on those layers. The HC port
is on the north edge, the BE port and the L3 bus input on the west edge, the
DFI, clock and resets on the south edge, and the L3 bus output and scan pins on
the east edge. Two instances are used on the chip, one per memory channel.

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
The routed block of run R1 misses these limits, with 407 ps on clk_ddr and
442 ps on clk_cpu at SS, and its views carry those figures.
``scan_clk`` (100 MHz) is used only in test with ``scan_mode`` high.

3 Divider synchronization
-------------------------

``div_sync`` is a one-cycle pulse on clk_ddr that the chip sends to this block,
the cluster's divider and the I/O hub's divider in the same cycle. Each
receiver samples it at the clk_ddr edge where clk_cpu and clk_io rise
together. Its input delay at this block is 625 ps.

The chip must send ``div_sync`` after it releases the resets that follow
power-up, no earlier than the interface specification gives in section 10, and
after each exit from scan mode, because the block's clk_cpu and clk_io domains
stay in reset until then. This first pulse holds the block's clk_cpu for one
extra period even when it is in phase, so the L3 response bus drops one word at
it. L3 traffic must therefore start after that pulse. Later pulses in phase
have no effect. A pulse out of phase lengthens one divided period and sets
``dfi_status_phase_error``, which stays set until the next clk_ddr reset and
should be reported to the system as a clocking fault.

4 Resets
--------

The three active-low resets are asynchronous and each may be asserted alone.
At power-up all three must be asserted together. The usual hookup is the
cluster's reset on ``cpu_rst_n``, the I/O hub's on ``io_rst_n`` and the memory
subsystem's on ``ddr_rst_n``. Each reset path from the chip is bounded to
1,250 ps from the pin to the block's synchronizer.

A clk_ddr reset returns the configuration registers to the values of the
default device (DDR4-3200AA, 8 Gb x8), so software must write the
configuration again after one. With another device, the commands issued after
such a reset use the default timings until that is done. What each port sees
during a reset is given in the interface specification, section 9.

5 PHY duties
------------

The controller relies on the abutted PHY for the following:

* DRAM power-up, mode registers, ZQ calibration and training, finished before
  ``dfi_init_complete`` rises, and control of CKE, RESET_n and ODT.
* Keeping the DRAM initialized across a clk_ddr reset of the controller, or
  holding ``dfi_init_complete`` low while it initializes the DRAM again.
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

7 Power
-------

VDD and VSS are block pins on M9, vertical straps 1.6 um wide with a VDD and a
VSS strap every 21.6 um across the block. The chip's grid connects to them from
above. The block's static IR drop is at most 2% of the supply at its M9 pins,
and the chip must hold its drop to those pins within its share, because
the two add. The block draws 79.8 mW at the typical corner with the
activity of the testbench's workload run (sign-off power check of run R1),
of which 34.4 mW are the macros' figures of the specification. The static
drop at that power passed the sign-off check.

8 Scan
------

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]`` on the
east edge. A chain stays within one clock domain. In test, ``scan_mode`` is held
high, ``scan_en`` is high during shift, and ``scan_clk`` clocks all registers.
Only the ``shift`` mode is timed for test, with input and output delays of
4,000 ps on scan_clk. The chains hold 786 or 787 flip-flops on clk_ddr, 681
on clk_cpu and 644 or 645 on clk_io, so one pattern shifts in about 7.9 us.

9 Hand-off views
----------------

The Makefile builds the views below from a clean checkout.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 24 76

   * - View
     - Contents
   * - GDS
     - Final layout. The SRAM and register file cells are empty, because the
       kit ships no layout for them, and must be replaced by the chip's
   * - LEF
     - Abstract with the signal pins on M4 and M5, power pins on M9 and
       obstructions over the block
   * - Liberty
     - Timing models at SS (0.63 V, 100 C) and FF, each written in a session
       with one corner and from constraints without a driving cell on the
       clock port
   * - Netlist
     - Final Verilog netlist with scan
   * - SPEF
     - Extracted parasitics at each corner
   * - SDC
     - Constraints for the ``func`` and ``shift`` modes

10 Status
---------

The sign-off status is given in the README.
