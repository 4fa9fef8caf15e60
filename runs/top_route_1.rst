Top to GDS, first full run
==========================

This run routed the clock-tree database of ``runs/top_cts_1.rst`` (global route without repair), streamed it with
the routed tile of ``runs/tile_route_1.rst``, and ran ``signoff run signoff/doilyn_rtu.toml`` on it. It is the
dirty first pass that the plan asks for: the clock tree misses its limits, and the run shows what else fails.

Detailed route
--------------

The first attempt, at five threads beside the tile's own detailed route, was stopped by the kernel for memory
(27 GB resident) in its second pass. The second, at fourteen threads with the passes held to twelve, reached no
violations in eight passes and 49 minutes (peak 31.8 GB):

.. code-block:: text

   violations after each pass: 16787 3177 2093 88 16 15 15 0
   Total wire length = 1569434 um.
   setup at slow: wns -501.8 ps, tns -62845.5 ps
   hold: worst slack -237.3 ps

Two faults of older scripts were mended on the routed database before sign-off, since the run started from a
database made before the fixes: ten nets left behind on the ``scan_out`` ports were renamed (``flow/lib/scan.tcl``
now does it at stitching), and 25 clock nets that carried the name of their buffer were renamed, since Yosys
could not read the written netlist (``flow/doilyn_rtu/clock.tcl`` now names them apart). Fill takes 1.6 million
filler cells, because the top keeps every row of its mostly empty region.

Sign-off
--------

Equivalence with the synthesized netlist, the bench, coverage and mutants pass at the top. The first items that
fail on their own:

.. code-block:: text

   fail constant_output: 15 constant outputs not listed under [[allow]] what = "constant_output": res_data[277], ...
   fail unread_input: 187 unread inputs not listed under [[allow]] what = "unread_input": req_data[192], ...
   fail shorts: 42 shorts: net21957 to net27063 to net27866 to the inside of u_tile_1_3, bc_lane[87] to net22438 ...

The constant outputs and unread inputs are the result word's zero bits and the request word's unused and reserved
fields of ``doc/interface.rst``, which need ``[[allow]]`` entries. The shorts run through the inside of the tiles.
The top reads a tile abstract whose M5 obstruction was cut back to a strip along the pin edge, so its wires can
meet the tile's own M5 shapes there, and the M1 to M4 obstruction of that abstract (from the tile's placement)
ends 0.98 um short of the routed tile's east edge. We take these to be the cause; it is not confirmed.

The whole run ended in SIGNOFF FAIL. Apart from the rows that it no longer needed, the failing items are:

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Sign-off
   * - Setup, slow corner
     - 0
     - -428.4 ps, 1,139 of 23,262 endpoints (``u_fill.bubble`` to the AXI counters)
   * - Hold, fast corner
     - 0
     - -95.4 ps, 1,759 endpoints (fill beats to the node-box SRAM write data)
   * - Clock latency, skew, slew
     - 595 ps, 100 ps, 60 ps
     - 731 ps, 381 ps, 163 ps
   * - Slew on signal pins
     - 320 ps
     - 107 pins over, worst 1.03 ns on the lane clock gates' test enables
   * - Port buffers
     - every port
     - 114 ports without one
   * - IR drop
     - 2%
     - 2.89% on VDD, 2.97% on VSS, at the triangle ID SRAM
   * - DRC
     - 0
     - 2,488 of V6.S.1-2-3 at the grid's M6 to M7 vias
   * - LVS
     - no shorts
     - 42 shorts
   * - Tile abstract
     - the LEF the layout was made with
     - 11 differences (the top read its cut-back copy)

Router violations were 0, placed cells 48,455 and power 174 mW on the workload.

Open
----

- The clock tree (``runs/top_cts_1.rst``) and with it setup and hold.
- A tile abstract that keeps the top's wires off the tile's metal while leaving M6 its tracks.
- ``[[allow]]`` entries for the specified constant outputs and unread inputs, port buffers, and a -cut_pitch on
  the grid's M6 to M7 connections.
- Flat timing across the levels, the top's scan shift on the routed netlist, and the starting utilization.
