Top placement, first run
========================

The top ``doilyn_rtu`` was taken through synthesis, floorplan, power grid, global and detailed placement and a global
route, on RTL from before commit cd93572 (it lacks the collect fix and the registered counter events) and with tile
views written from the tile's global placement of ``runs/tile_place_1.rst``. The flow scripts of this run were not
committed.

.. image:: top_place_1.png
   :width: 450

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Die
     - 547.776 x 365.040 um (1.50 to 1)
   * - Top region
     - 135.5 um wide
   * - Synthesized cells
     - 21,030, including 18 macros and 7,052 flops
   * - Placed standard cells
     - 26,890, of which 7,178 buffers
   * - Utilization at the floorplan
     - 7.4% of 49,466 um2 of rows, against 52%
   * - Setup after placement, slow corner
     - WNS -143.1 ps, TNS -1,553 ps, 25 endpoints
   * - Global route overflow (M2 to M7)
     - 2,742, of which M6 2,234
   * - Setup after global route
     - WNS -358.5 ps, TNS -8,538 ps

Diagnosis
---------

- Utilization: the tile array and the 1.5 to 1 outline fix the die, and the rows in the top region and in the
  channels hold about eleven times the top's cell area.
- M6 overflow: each M5-to-M8 via stack of the top's power grid lands on M6 and blocks every M6 track under the M8
  straps.
- Setup after placement: ``req_data[422]`` to ``req_ready`` at -143 ps, a path with 127 ps between the input and output
  budgets; counter paths from ``req_data[422]`` and ``res_ready`` at -137 and -126 ps.
- Setup after global route: the broadcast to the far tile (``u_tile_2_3/bc_ray[128]``) at -358 ps.

Fix
---

The counter events are registered in the top (commit after cd93572). The next run restricts rows to the logic strips
and repeater bands, shrinks the grid's via landings, and places the ready select at its pins.

Not run: clock tree, IR drop, detailed routing.
