=====================================
Hand-off views read back, run V1
=====================================

1 Run
-----

Run V1 is ``make views`` on the final database of R1 (commit 4bb4342 flow)
with two threads, in a build folder of its own that holds links to R1's
``final.odb`` and ``final.spef`` and a copy of its GDS. It is the first run
of the views stage with the read-back and the comparison of the timing
models against the block. It took 17 min 13 s (8 min 44 s for the four view
sessions, 8 min 29 s for the read-back and the two comparison sessions),
with a peak of 1.6 GB.

2 Cause and fix
---------------

The views stage of R1 wrote a func model per corner. Read back under a
wrapper in OpenSTA, the SS model fails:

.. code-block:: text

   FAIL model: hc inputs have no setup arc
   FAIL model: be outputs have no clock-to-output arc
   FAIL model: l3_rsp inputs have no setup arc
   read_models: 9 failures

write_timing_model makes an arc only to a clock pin of the model. The HC,
BE and L3 registers are clocked by clk_cpu and clk_io, which are defined on
the divider gates inside the block, so their arcs were dropped without a
message. Only the DFI pins and ``div_sync`` had arcs. The views stage now
removes the two generated clocks before it writes the model, so that
clk_ddr is propagated through the divider gates to the same registers. The
block's own capture latency at the register of ``hc_req_wdata[0]`` is
229.4 ps either way (SS, without parasitics).

The abstract covered M8 and M9 with one obstruction each, over the M9
supply pins. Those two layers now carry the M8 straps as supply pins and
obstructions only between the straps. The shift mode has a model of its
own, and the netlist is also written with every physical cell.

.. list-table:: Views of R1 before and after
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Pins with setup arcs, SS model (HC, BE, L3, DFI)
     - 0, 0, 0, 258
     - 608, 318, 544, 258
   * - Outputs with clock-to-output arcs, SS model (HC, BE, L3, DFI)
     - 0, 0, 0, 330
     - 517, 261, 544, 330
   * - Supply pin layers in the abstract
     - M9, under an obstruction
     - M8 and M9, obstructions between the straps
   * - Shift-mode models
     - none
     - SS and FF
   * - Physical netlist
     - none
     - 556,956 instances, 482,436 of them fill
   * - Views stage
     - 3 min 41 s a corner, no read-back
     - 17 min 13 s with read-back and comparison

3 Not checked
-------------

The read-back was seen to fail on the SS model above and on an abstract,
a GDS and a model cut to half their length (``make read-views-fault``). No
broken netlist, SDC or SPEF was planted. The offset of 57 to 108 ps between
the models and the block on the HC, BE and L3 pins (integration notes,
section 9.1) was not traced. The shift models have arcs on only 4 of the 16
``scan_in`` pins, and the block's own timing in the shift mode finds no
path from the other scan inputs that were probed either. That was not
traced. No chip-level run has used
the views.
