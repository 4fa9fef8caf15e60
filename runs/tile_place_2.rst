Tile placement, second run
==========================

The second run of ``rtu_tile`` took in three changes after ``runs/tile_place_1.rst``: the box test's new stage 7
and 8 logic, the FP units mapped by ABC as modules of their own (``flow/lib/synth.tcl``) with the adder's alignment
steered by the exponent compare alone and the multiplier's rounding written as one AND per carry, the operand-select
registers kept apart in synthesis (``SYNTH_KEEP_REGISTERS``), and ``repair_timing -setup`` after global placement.

The FP units mapped on their own gave +141 to +291 ps per stage with a 150 ps allowance for the operand muxes,
where the flat tile had given -67 to -394 ps. ABC relaxes every path up to the slowest path of the netlist it maps,
so in one flat tile the unit stages took on the delay of the slowest tile logic.

.. code-block:: text

   stage 5_detail_place, 42573 cells
   Design area 6292 um^2 60% utilization.
   setup at slow: wns -3.7 ps, tns -3.7 ps
   hold: worst slack -9.6 ps
        -3.7  g_adder[1].adder.result_s3[6]$_SDFF_PP0_/QN g_multiplier[0].multiplier.rows_s1[0][13]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Synthesized cells
     - 37,679
     - 40,736
   * - Cells after placement
     - 46,008
     - 42,573
   * - Utilization after placement
     - 66%
     - 60%
   * - WNS at the slow corner, placement parasitics
     - -478.8 ps
     - -3.7 ps
   * - TNS
     - -99,282 ps
     - -3.7 ps

The last path runs from an adder's result through an operand mux into a multiplier's first stage. The repair used
some SLVT cells; their share is not counted yet. Not checked in this run: clock tree, routing, hold repair.
