Top with the SLVT tile tree and M6/M7 clock layers, to global route
===================================================================

We rebuilt the tile and then the top from the fourth tree's RTL and floorplan with two clock changes read from
the fourth tree's sign-off and flat timing (``runs/top_route_4.rst``): the tile's tree from ICGx4 gates and SLVT
buffers (commit 49eaac2), and the top's clock layers M6 and M7 with a trunk rule of double spacing at the minimum
width (commit 9af1a5a, on the branch ``clk-latency``, not on main). The top's hold margin from the AXI ports under
the shift constraints went to 30 ps (49eaac2). The tile ran at eight threads (its tree stage at two), the top at
eight. The top was judged at global route and not taken further.

.. image:: top_cts_5.png
   :width: 600

The picture is the placed top drawn by ``flow/lib/picture.py``.

Tile
----

.. code-block:: text

   [INFO FLW-0050] Clock gates made ICGx4: 50.
   tree stage, flops after the pin at SS (estimate):  186 to 269 ps   (LVT tree and ICGx1: 235 to 332 ps)
   stage 8_detail_route: setup -23.6 ps, hold 1.7 ps (flow, extracted); wire 259,720 um; 39.7 min at 8 threads, 16.4 GB
   ECO (threshold swaps): setup 20.4 ps, hold 6.0 ps (flow, extracted)
   slow view, clock tree path: 141.4 to 200.9 ps   (the signed-off tile's: 189.4 to 252.6 ps)

``signoff run signoff/rtu_tile.toml -j 3`` on this tile: SIGNOFF FAIL on its record alone (power 8.68 mW, recorded
8.29 mW), then with ``--record``:

.. code-block:: text

   SIGNOFF PASS rtu_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   setup +25.4 ps, hold +4.0 ps, latency 219.0 ps, skew 50.9 ps, port skew 18.4 ps, clock slew 29.3 ps, drop 0.173%
   cell area 6,761.5 um2, wire 259,720 um, power 8.68 mW (8.29 mW with the LVT tree)
   SLVT 3,803 of 45,350 standard cells, 8.4% (scripts/slvt_share.tcl)

Top, tree stage and global route
--------------------------------

.. code-block:: text

   [INFO FLW-0042] Leaves over 40 um split by 20 um squares: 119.
   [INFO FLW-0032] Tile clock pins at 367.0 ps, their flops at 538.2 ps, latest leaf net at 536.6 ps.
   [INFO FLW-0034] Register arrivals: first 523.6, tenth percentile 527.5, mean 536.0, ninetieth 545.4, last 553.2 ps.
   [INFO RSZ-0032] Inserted 5411 hold buffers.
   [INFO FLW-0085] hold from the listed ports at fast under doilyn_rtu.shift.sdc, after repair: 31.0 ps   (fourth tree: 10.9)
   global route: 0 overflow after 30 extra iterations, 2,138,015 um   (fourth tree: 1,770,109 um)
   stage 7_global_route: setup at slow: wns -184.5 ps (AXI ready outputs, both corners in one session)
     -137.7  u_core_reset.rst$_DFF_P_/QN          u_fill.g_node_beat[2].gate.gate/ENA
     -130.2  u_broadcast.axis_z_c2[0]$_DFF_P_/QN  u_broadcast.g_lane[3].lane[257]$_SDFF_PN0_/D   (1,144.9 ps of slew at the D pin)

The tree stage put the registers 43 ps earlier than the fourth tree's (553.2 against 596.5 ps last), from the
tile's shorter window. Global route needed 30 extra iterations for its overflow and left 21% more wire; its setup
aside from the AXI ready outputs is -137.7 ps against -54.4 ps on the fourth tree, on the reset register's fanout
into the fill beat gates and on a broadcast lane net whose slew the route stage's repair left at 1.14 ns. The
global-route estimate of the clock (``estimate_parasitics -global_routing``) put the tile pins at 399 to 460 ps,
and 459 to 468 ps on the fourth tree, whose routed pins came at 362 ps at sign-off: the estimate cannot tell the
two trunks apart. Which of the changes, if any, caused the extra wire and the setup loss was not found in this
session; the top was not routed in detail, and its clock figures are estimates only.

A detailed route of this run was started at the end of the session (twelve threads) for its routed clock figures.
Its first pass took 26 minutes and left 15,708 violations (the fourth tree's: 17,843), and it was stopped there,
since the remaining passes could not end within the session; nothing of it is kept.
