==========================================
Run R26: the whole flow in one command
==========================================

R26 is ``make signoff NUM_CORES=12`` in a clean clone of commit e0c1449
(RTL d1cbfa3, the tree stage of 4a4fb55), from 07:14 to 12:40 on this
machine: synthesis to the final database in 4 hours 27 minutes, then the
sign-off run on eight threads beside the views and the project's own checks
on four. No stage was run by hand.

1 Stages
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis to placement
     - 07:31
     - 53.1% synthesized on the outline, 57.1% placed
   * - clock tree with setup and hold repair
     - 07:56
     - 82,522 instances
   * - global route, clock pin step, hold sessions
     - 08:25
     - setup +22.4 ps at SS after 2,395 SLVT swaps; hold 0 failing in each session; 85,279 instances
   * - detailed route
     - 09:37
     - 0 violations after eight passes (28,935 / 4,091 / 2,895 / 105 / 18 / 2 / 2 / 0)
   * - eco rounds 1 to 3 (func)
     - 11:12
     - 14, 5 and 1 HB1 delay cells on hold endpoints under 6.5 ps (1.8 to 6.5 ps), 13 of 14, 5 of 5 and 1 of 1 at ``wd_in`` pins of the BE write buffer macros; each repair route ended with 0 violations; setup at SS from -17.7 ps on the routed database to +5.8 ps after 164 SLVT swaps in round 1
   * - eco round 4 (func check), rounds 5 to 7 (shift), round 8 (func check)
     - 11:38
     - every target met, nothing to repair
   * - fill, GDS, final database
     - 11:41
     - 545,739 instances with fill
   * - sign-off run, views, own checks
     - 12:40
     - section 2

Every stage that writes a database printed its name check, the last one
"Names: 545739 instances and 83543 nets, no net named as an instance".

2 Sign-off
----------

``SIGNOFF FAIL skylark_dmc (not signed off): 23 passed; failed: record;
open: bench, coverage, mutants, gatesim; not applicable: lock, frozen,
antenna, rebuilt, levels, faults``.

- rtl, structure, crossings, equiv, power, ir, parasitics (3 of 3 at SS, TT
  and FF) and the gate-level builds passed on the final netlist.
- slack 39 of 39: setup +5.8 ps at SS (``u_cmd_issue.faw_pointer[0]`` to
  ``u_cmd_issue.g_bank[11].u_act_timer.count[1]``), hold +7.0 ps at FF,
  +12.4 ps at TT and +19.8 ps at SS in both modes.
- ir: 13.7 mV, 1.95% on VDD and on VSS. power: 82.9 mW. size: 60,776
  cells, buffers and ties aside, 12,298 registers; 66,573 synthesized.
- gatesim 22 of 24: run ``test=alternate`` on both netlists, as the bench
  (pending rows).
- record 16 of 18: setup slack 5.8 ps against R20's recorded 44.8 (pending
  row), and the pending row of the cell area, under which nothing failed
  (11,116 um2 against R20's 10,939): "remove the row". The row is removed
  from ``signoff/pending``; no sign-off run has been made since.

Views: GDS, LEF, both netlists and the four Liberty models were read back.
Own checks: port slew worst 30.1 ps at ``be_rsp_error``, SLVT 3.78%, scan
shift 16 chains with 12,290 scan flip-flops and its planted fault failing
chain 5, four-state outputs known; the clock figure check failed at SS on
its five pending misses.

3 Clock figures
---------------

``scripts/clock_figures.tcl`` on the final database and ``final.spef``:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS (ps)
     - FF (ps)
     - Limit (ps)
   * - clk_ddr insertion / skew
     - 417.1 / 93.2
     - 272.5 / 72.1
     - 350 / 80
   * - clk_cpu insertion / skew
     - 429.1 / 115.5
     - 268.1 / 75.5
     - 420 / 80
   * - clk_io insertion / skew
     - 387.1 / 53.3
     - 244.5 / 37.9
     - 420 / 80
   * - clk_cpu to clk_ddr
     - 95.9
     - 61.5
     - 80
   * - clk_ddr to clk_io
     - 75.8
     - 63.2
     - 80
   * - SRAMs ahead of the mean clk_ddr flip-flop
     - 51.7 to 83.0
     - 43.3 to 61.6
     - 50 to 70

``route_r26.png`` is the final database drawn by ``scripts/route_picture.tcl``.
