=========================
Synthesis and queue depth
=========================

1 Runs
------

Two ORFS synthesis runs (ASAP7, corner WC, LVT with SLVT allowed, DFFHQx4 not
used, flat) were made on the full RTL with four threads. The only change
between them is ``BE_QUEUE_DEPTH`` on ``skylark_dmc``. The figures come from
the flow's ``synth_stat.txt``.

.. list-table:: Synthesis at the two queue depths
   :header-rows: 1

   * - Run
     - BE_QUEUE_DEPTH
     - Cells
     - Flip-flops
     - Clock gates
     - Area (um2)
     - Time
   * - S1
     - 32
     - 69,127
     - 12,744
     - 14
     - 21,475
     - 5 min 31 s
   * - S2
     - 16
     - 60,356
     - 11,888
     - 14
     - 20,410
     - 4 min 3 s

Area includes the ten macros (12,908 um2). Flip-flops include the eight
asynchronous-reset flip-flops of the reset synchronizers.

2 Diagnosis
-----------

The plan sized the block at about 50,000 placed instances. Placement adds
taps, end caps and repair buffers (about 2,600 taps and end caps on this core
alone), so even the smallest legal depth lands above the plan. The BE queue
costs about 550 cells an entry. Among the legal depths of 16 to 48, 16 comes
nearest 50,000, and the HC guarantee does not depend on it.

3 Fix and effect
----------------

``BE_QUEUE_DEPTH`` is 16 from commit f6d1b9a. The command side was also
trimmed in the same commit (drop masks reported one line a cycle, no
per-entry deadline base), which took its synthesized cells from 35,267 to
31,094 in unit synthesis. The BE row-hit rate falls with the depth; it is
not measured yet.

4 Not checked
-------------

BE row-hit rate at each depth, and cell counts by unit in the flat run (unit
counts above come from unit synthesis, not from the flat netlist).
