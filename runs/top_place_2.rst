Top placement, second run
=========================

The second run of ``doilyn_rtu`` (RTL of commit c7e99f0 less the testbench, 22,934 synthesized cells, tile views
from the global-placed tile of ``runs/tile_place_1.rst``) tried the floorplan that the utilization target asks for,
and a grid with smaller via landings on M6.

Floorplan with hard blockages
-----------------------------

Hard placement blockages cover the top region outside a west logic strip (7.87 um) and a central strip (9.69 um),
and the channels outside a 1.08 um repeater band down the middle of each channel west of a tile column. The
floorplan reads 4,086 um2 of cells on 7,872 um2 of open rows, 51.9%, and ``scripts/check_floorplan.tcl`` (now
counting only rows outside hard blockages) reads 52.1%.

Global placement did not converge on it, and we stopped it three times (densities 0.70 and 0.90, and with the
channels blocked as well). Overflow fell to 0.63, then the placer's timing pass added about 7,600 buffers
(13 to 17% more area) and overflow rose again to 0.93 to 0.96. The strips hold the logic at about 64% before any
repair, which leaves the repair no room.

Fallback without blockages
--------------------------

The same netlist, floorplan and grid with the blockages removed placed normally.

.. image:: top_place_2.png
   :width: 450

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run, no blockages
   * - WNS after global placement and repair
     - n/a
     - +6.6 ps
   * - WNS after detailed placement
     - -143.1 ps
     - -137.7 ps (137 endpoints)
   * - WNS after global route
     - -358.5 ps
     - -154.4 ps
   * - Global route overflow
     - 2,742 (10 iterations)
     - 25,343, M6 21,426 (5 iterations)
   * - Hold, ideal clock
     - -26 ps
     - -27.1 ps

``req_ready`` now has +9.9 ps (its select cells moved beside the pins) and the broadcast to ``u_tile_2_3`` +124 ps.
The remaining misses run through chains of repeaters into the result path (``u_collect``) and from the triangle
axis select into the lane registers. The 2x2 via stacks freed only 1.4% of M6; the new overflow lies in gcells over
the tiles with a capacity of 3 tracks, together with about 9,500 new repeaters, and up to 2,987 nets cross the cut
east of column 0 against the plan's 2,200. The cause is not confirmed.

Open: a placement that converges inside the strips, the M6 overflow over the array, the clock tree and hold.
