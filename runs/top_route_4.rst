Top with the fill stage and split clock leaves, to the detailed route
=====================================================================

We rebuilt the top from its RTL with the fill stage, the gate copies and the leaf split merged (b78443e) and the
extra M5 straps on the outer sides of the SRAM columns only (3d9c41f), at twelve threads, with the tile of
``runs/signoff_full_1.rst``. The run answers the detailed route that did not converge in that full run and takes the
changes of ``runs/top_cts_4.rst`` past the tree stage.

.. image:: top_route_4.png
   :width: 600

The picture is the global-routed top drawn by ``flow/lib/picture.py``.

Tree stage and global route
---------------------------

.. code-block:: text

   [INFO FLW-0090] M5 strap pairs on the outer sides of the SRAMs: 3 of 3.
   [INFO FLW-0037] Moved 58 clock gates and registers in the array onto 8 trunk taps, 21 of the gates copies.
   [INFO FLW-0042] Leaves over 40 um split by 20 um squares: 74.
   [INFO FLW-0034] Register arrivals: first 569.0, tenth percentile 572.4, mean 580.3, ninetieth 589.1, last 596.5 ps.
   [INFO RSZ-0032] Inserted 12371 hold buffers.                          (legalised in the default window)
   [INFO FLW-0062] hold to aclk at fast, before repair: -20.9 ps         (after: 10.1 ps)
   [INFO FLW-0084] hold from 107 listed ports at fast under doilyn_rtu.shift.sdc, before repair: 3.3 ps   (after: 10.9 ps)
   stage 6_cts, 69505 cells              setup at slow: wns -199.2 ps   hold: worst slack 10.0 ps
   global route: 0 overflow, 18.1% of the resources used, 1,770,109 um
   stage 7_global_route, 69707 cells     setup at slow: wns -186.4 ps   hold: worst slack -42.6 ps
     -186.4  u_core_reset.rst$_DFF_P_/QN          s_axi_arready        (AXI ready outputs, both corners in one session)
      -54.4  u_broadcast.axis_x_c2[0]$_DFF_P_/QN  u_broadcast.g_lane[2].lane[2]$_DFF_P_/D
      -47.5  u_broadcast.bc_ray[90]$_DFF_P_/QN    u_tile_2_3/bc_ray[90]

At the tree stage no register clock pin is over 50 ps at the slow corner (worst 39.8 ps; 54 pins and 310 ps in the
full run), measured by the scratch script of ``runs/top_cts_4.rst``. The fill port's enables no longer bind, but its
completion path does at the tree stage: -98.4 ps from ``fill_addr[0]`` to ``u_fill.wait_q[1]``, through two hold
buffers (BUFx2, 156 ps) that the tree stage's repair put on the port's net ahead of its fanout, for the hold of the
fill stage's registers. The global route's setup repair left only the AXI ready outputs below -54.4 ps; the hold
figure there is the flow's estimate, which the route stage does not repair (``route_hold_repair`` 0).

.. list-table::
   :header-rows: 1

   * - Figure (flow)
     - Full run (``runs/signoff_full_1.rst``)
     - This run
   * - Hold buffers at the tree stage
     - 13,641 (wider legalisation window)
     - 12,371
   * - Register arrivals, tree stage
     - 570.1 to 617.9 ps
     - 569.0 to 596.5 ps
   * - Worst setup at global route, AXI ready outputs aside
     - -141.7 ps (collect), -134.7 ps into a fill beat gate
     - -54.4 ps (broadcast lane)
   * - Global route wire
     - 1,812,804 um
     - 1,770,109 um

Detailed route
--------------

Twelve threads, 63.7 minutes, peak 30.1 GB; the route converged (the full run's stopped at 1,772 after six passes):

.. code-block:: text

   violations after each pass: 17843 2889 1892 110 41 11 2 2 0
   Total wire length = 1657480 um.   [INFO ANT-0002] Found 0 net violations.
   setup at slow: wns -166.7 ps (AXI ready outputs, both corners in one session); next 20.3 ps, req_data[422] to req_ready
   hold: worst slack -78.9 ps (flow, both corners)

No GDS was streamed and nothing of this run has been signed off; sign-off and flat timing are the next step.
