Tile placement, first run
=========================

The first run of ``rtu_tile`` through detailed placement (tile RTL of commit b00b559, flow as committed in
3f51a1c) used ``make -f flow/lib/block.mk BLOCK=rtu_tile detail_place``: the 37,679-cell netlist, 7,453 flops swapped
to SDFH scan flops and stitched by location into four chains of 1,863 or 1,864 flops, a 92.448 x 110.160 um outline
at 58.3% utilization, timing-driven global placement and ``repair_design``.

.. image:: tile_place_1.png
   :width: 300

.. code-block:: text

   stage 5_detail_place, 46008 cells
   Design area 6409 um^2 66% utilization.
   setup at slow: wns -478.8 ps, tns -99282.1 ps
   hold: worst slack -9.7 ps
      -478.8  invsign_s7[0]$_DFF_P_/QN                 exit_part_s8[26]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - Stage pair
     - Failing endpoints
     - Worst slack (ps)
   * - s7 to s8 (box near, far and exit)
     - 62
     - -479
   * - s1 to s2 (multiplier product)
     - 73
     - -361
   * - s3 to s1 (unit results through operand muxes into the adder)
     - 123
     - -257
   * - s8 to ``tr_data`` (box hit)
     - 1
     - -224
   * - s6 to s1 (operand muxes into the multiplier)
     - 300
     - -175

Diagnosis
---------

The misses are logic depth, not placement: the same paths fail before placement with ideal wires (s7 to s8 at -456
ps, multiplier s1 to s2 at -410 ps). Three causes were found in the reports.

- The box stage 7 widened each far bound by two ``next_up`` steps in series and then reduced entry and exit by two
  compare-select steps in series, and stage 8 did one more compare-select before the hit compare.
- In the multiplier's second stage ABC rebuilt the hand-written prefix adder into a chain of about 35 gates.
- Synthesis merged the per-unit operand-select registers (for example ``sel_mul0_s9``) with ``valid_s`` flops of
  the same input, so one flop drives the operand muxes of several units.

Fix
---

The box test now widens in one add, ranks the nears in stage 7 and decides the hit from parallel near-far compares
in stage 8 (commit after 3f51a1c). The FP unit stages and the select registers are the next run's work.

Not checked in this run: clock tree, routing, hold repair.
