Top to GDS on the third tree
============================

This run took the global-routed top of ``runs/top_cts_3.rst`` through detailed routing (flow of 071da87), the hold
ECO on the routed database (``flow/lib/hold_eco.tcl``, flow of 9f50119) and GDS, with the routed tile of
``runs/tile_route_2.rst``, and ran ``signoff run signoff/doilyn_rtu.toml`` and the project's flat timing on it.

Detailed route
--------------

Twelve threads, 60.8 minutes, peak 30.7 GB:

.. code-block:: text

   violations after each pass: 18895 3691 2496 193 20 1 1 0
   Total wire length = 1619829 um.   Total number of vias = 569264.
   [INFO ANT-0002] Found 0 net violations.
   stage 8_detail_route, 1657923 cells (fill included)
   setup at slow: wns -151.4 ps, tns -452.4 ps        (both corners in one session)
   hold: worst slack -72.8 ps
   -151.4  u_core_reset.rst$_DFF_P_/QN   s_axi_arready                        (aclk output)
     29.5  req_data[422]                 req_ready
     93.8  fill_addr[11]                 u_fill.g_node_beat[0].gate.gate/ENA

The route converged with no violations in seven passes; the second tree's route had stopped at 89, all on the
trunk's double-width wires, which this tree no longer has.
