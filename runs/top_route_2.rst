Top to GDS on the second clock tree
===================================

This run took the global-routed top of ``runs/top_cts_2.rst`` (commit e77a850) through detailed routing and GDS,
with the routed tile of ``runs/tile_route_2.rst``, and started ``signoff run signoff/doilyn_rtu.toml`` on it.

Detailed route
--------------

Fourteen threads, the passes held to twelve (``route_iterations``), 50.5 minutes, peak 38.7 GB:

.. code-block:: text

   violations after each pass: 17738 3788 2597 264 139 113 108 103 103 103 100 92 89
   Total wire length = 1603680 um.
   stage 8_detail_route, 1667509 cells (fill included)
   setup at slow: wns -130.1 ps, tns -381.3 ps       (both corners in one session)
   hold: worst slack -90.2 ps
   -130.1  u_core_reset.rst$_DFF_P_/QN   s_axi_arready
     22.0  req_data[422]                 req_ready
     88.7  fill_valid                    u_fill.g_node_beat[2].gate.gate/ENA

The route ends with 89 violations: the pass limit stopped it before it converged, unlike the first tree's route
(``runs/top_route_1.rst``), which reached none in eight passes. On the extracted layout, the fill port's enables
into the fill beat gates, which missed by up to 143 ps on global-route parasitics, pass by 88.7 ps; the only setup
misses the flow reports are the AXI ready outputs, timed against aclk, whose latency the two-corner session mixes
(``runs/top_cts_2.rst``).

Sign-off
--------

The sign-off run had not ended when this record was committed.
