Top on the SLVT-tree tile with the trunk on M6 and M7, to the detailed route and sign-off
=======================================================================================

The top was rebuilt from its floorplan on the tile of 9293781 (ICGx4 gates and SLVT clock buffers, latency 219.0 ps
at its own sign-off) with the trunk alone on M6 and M7 (d26c1b7, first on a branch as da96149): the clock layers are
M6 to M7, the trunk keeps double spacing at the minimum width, and every clock net outside the trunk takes the
signal type, so that the global router routes the register tree, the taps' subtrees and the delay chains on the
signal layers as before. The run took the floorplan and placement of a first rebuild on main's flow (run A below,
stopped at global route) and ran the tree, global route and detailed route at four and twelve threads. The
functional SDC of bd37058 (setup from ``scan_in`` false) was read from the detailed route on; the tree and global
route read the SDC before it.

.. image:: top_route_5.png
   :width: 600

The picture is the routed top (8_detail_route) drawn by ``flow/lib/picture.py``: the trunk's and the broadcast's
wires over the channels, the SRAM columns and the top's logic in the west region.

Why the trunk moved
-------------------

An OpenROAD session read the fourth tree's ECO database with sign-off's SS parasitics (scratch script, corner slow
alone) and compared each register's clock arrival with the tree stage's placement estimate (clock wires at M7's
resistance, as ``flow/lib/cts.tcl`` sets it):

.. code-block:: text

   fourth tree       estimate     routed (sign-off SPEF)
   tile clock pins   356 - 360    416 - 428 ps      trunk on M4 and M5 at the minimum width, 60 to 70 ps late
   array leaves on the trunk's taps (broadcast lanes, gate copies)   +30 to +100 ps against the estimate
   region leaves (collect, fill)                                     -15 to -28 ps against the estimate

The trunk and everything hung on its taps came late by what M4 and M5 cost over M7, which both spread the top's
registers (538.7 to 672.5 ps flat) and pushed the tiles' flops out. The record of the fourth tree
(``runs/top_route_4.rst``) gives the tile pins as 362 ps from an earlier scratch measurement; the comparison above,
made with the same sign-off parasitics, reads 416 to 428 ps, and the flat figures of this run (below) agree with it.

Run A: main's flow on the new tile (stopped)
--------------------------------------------

Main's flow at 4e854f4, seven threads. The new tile changed the placement: the global placement ended at an
HPWL of 1,566 mm against 1,328 mm on the fourth tree (3,645 iterations against 3,037), and the detailed placement at
1,745,686 um against 1,435,149 um, with the same floorplan, pins and settings. The tile's LEF pins are unchanged; the
cause was not found. A try that set the tiles' clock pins to minus the middle of their window while the clock is
ideal was wrong and dropped: OpenSTA already takes the model's clock tree path off an ideal clock at a block
(``macro clock tree delay -141.4`` in the path report). Run A reached global route (2,098,439 um, setup -188.0 ps at
the AXI ready outputs) and was stopped, since run B took its placement.

Run B: tree stage and global route
----------------------------------

.. code-block:: text

   [INFO FLW-0037] Moved 61 clock gates and registers in the array onto 7 trunk taps, 23 of the gates copies.
   [INFO FLW-0032] Tile clock pins at 367.0 ps, their flops at 538.2 ps, latest leaf net at 536.6 ps.
   [INFO FLW-0035] Balancing round 0: 1115 leaf nets delayed toward 538.2 ps.
   [INFO FLW-0034] Register arrivals: first 523.6, tenth percentile 527.5, mean 536.0, ninetieth 545.4, last 553.2 ps.
   [INFO FLW-0043] 22 trunk nets keep the clock type, 4858 other clock nets take the signal type.
   [INFO RSZ-0032] Inserted 9322 hold buffers.
   [INFO FLW-0085] hold from the listed ports at fast under doilyn_rtu.shift.sdc, after repair: 30.2 ps
   stage 6_cts, 68362 cells     setup at slow: wns -161.0 ps     hold: worst slack 10.0 ps
   global route: 0 overflow after 17 extra iterations, 21.9% of the resources, 2,128,733 um, 20 minutes
   stage 7_global_route, 68946 cells   setup at slow: wns -185.1 ps (AXI ready outputs); next -115.0 ps,
     u_core_reset.rst to u_fill.g_triangle_beat[1].beat_q[119]; hold -51.3 ps (flow, both corners)

The trunk's global-route guides lie on M6 and M7, with via stacks at the buffers' pins (read from the database).

Detailed route
--------------

Twelve threads, 79.6 minutes, peak 32.1 GB:

.. code-block:: text

   violations after each pass: 15608 2739 1175 48 4 1 1 0
   Total wire length = 1978438 um.   [INFO ANT-0002] Found 0 net violations.
   setup at slow: wns -174.1 ps (AXI ready outputs, both corners in one session); next -74.5 ps,
     u_collect.g_row[31].row[2] to u_collect.first_q[53]      (the flow's report now reads the SPEF)
   hold: worst slack -43.4 ps (flow, both corners)

The same comparison on the flow's SPEF of this route, corner slow alone:

.. code-block:: text

   run B             estimate     routed (flow SPEF)
   tile clock pins, rows 0 and 1   359.5 - 373.8   359.8 - 375.1 ps
   tile clock pins, row 2          367.2 - 367.7   423.9 - 427.4 ps
   top registers                   505 - 570       487.6 - 570.6 ps

On M6 and M7 the trunk now comes when the tree stage says, except in row 2. There each of the row's east-west stages
takes about twice its row-0 twin (``clock_row2_feed`` to ``clock_row2_relay`` 42.7 ps against 21.0 ps; relay to
spine 31.9 against 21.0; spine to the pair buffers 32.8 against 18.6): the routed DEF shows those nets leaving the
row's channel (y 250) for M6 tracks 16 to 28 um south of it, over the tiles of row 1, and coming back up on M7. Row
1's nets leave their channel by about 18 um too, at no measurable cost, and row 0's run along the die's south edge.
The cause is open. The channels are not markedly fuller in row 2: M6 wire between x = 250 and 460 um within
each channel's 8 um band of the routed DEF (scratch count) is 13,433 um on 1,286 nets in row 2's channel,
12,281 um on 1,094 nets in row 1's and 12,048 um on 433 nets along row 0, against some 26,000 um of tracks. The
trunk's double spacing needs three free tracks over each 100 um run, which the many short M6 pieces at the tiles'
south-edge pins may break; that was not tested.

Sign-off of the detailed route
------------------------------

``signoff run signoff/doilyn_rtu.toml -D stage=8_detail_route -j 12`` (configuration of d02100f, pending list of
the fourth tree) on 8_detail_route and its GDS (``make FINAL_STAGE=8_detail_route gds``), 63 minutes:

.. code-block:: text

   SIGNOFF FAIL doilyn_rtu (not signed off): 23 passed; failed: crossings, routing, ir, clocks; open: slack, electrical, record
   fail crossings unlisted/func: scan_in[15] (asynchronous) to u_tile_2_3.scan_in[1]; 16 crossings       (see below)
   fail routing: nothing fails under the pending row doilyn_rtu:routing: remove the row
   fail clocks: nothing fails under the pending row doilyn_rtu:clocks: remove the row
   fail drop/VSS: 2.0814 % (at most 2), 14.6 mV at u_tile_2_0 (198, 311.544)             (VDD passes)
   fail setup/func/SS: -0.07453 ns, u_collect.g_row[31].row[2]$_DFF_P_/QN to u_collect.first_q[53]$_DFF_P_/D; 28 of 23197 endpoints miss
   fail output_setup/func/SS: -0.018878 ns, u_core_reset.rst$_DFF_P_/QN to s_axi_awready; 3 of 333 endpoints miss
   fail hold/func/FF: -0.037441 ns, tile_rst[8]$_DFF_P_/QN to u_tile_2_0/rst; 96 of 23213 endpoints miss
   fail hold/func/SS: -0.032085 ns, u_broadcast.bc_issue[8]$_SDFF_PP0_/QN to u_broadcast.bc_issue[11]$_SDFF_PP0_/SI; 6 endpoints
   fail slew/func/SS: 62 pins over; worst u_fill.g_node_beat[0].beat_q[119]$_DFF_P_/D 0.7596 ns (at most 0.32)
   figures: clock_latency 480.5 ps, clock_skew 92.7 ps, port_skew 41.4 ps (at most 46.85), clock_slew 53.2 ps (at most 60),
            setup -74.5 ps SS (+30.7 TT, +59.3 FF), hold -37.4 ps FF, power 186.2 mW, cell area 7371.5 um2, wire 1,978,439 um
   PASS drc, lvs, placement, macros, grid, power, parasitics, corners, exceptions, constrained, sdc, levels

Against the fourth tree as routed (``runs/top_route_4.rst``): the clocks check passes now (port skew 41.4 ps against
54.0 on the fourth tree's collect register), routing passes again with the trunk's double spacing on M6 and M7,
functional hold went from 272 endpoints at -61.4 ps to 96 at -37.4 ps, the removal miss at ``axi_rst_n`` in shift
mode is gone (the tree stage's 30 ps margin from the listed ports), and setup into the far tile no longer binds: the
worst setup path is inside the top, from a collect row register to a ``first_q`` register that the placer put in
the array, through a chain of BUFx3 and BUFx5 cells of the LVT flavour (142 and 117 ps each). The VSS drop rose from
1.99% to 2.08% with the power (179.6 to 186.2 mW on the ECO'd fourth tree; the tree's 1,115 delayed leaves). The
worst slew is on the core reset's net into the fill beat registers: its last buffer, ``place19473``, drives 55.5 fF
over a wire whose delay is 243 ps; the global route's repair reported the same pins at 772 ps and left them.

The crossings failure came from bd37058: a false path makes an input asynchronous for the crossing check. The
configuration lists ``scan_in`` as a static crossing in functional mode, with the flat check as its proof (817b241),
and ``signoff run --only crossings`` on the same database then passed (3 of 3 items; "listed with a reason, and
not verified: static/scan_in"). The pending rows for routing and clocks were removed, and ir added.

Flat timing
-----------

``scripts/flat_timing.sh`` (flow of bd37058, four threads) on both levels' sign-off netlists and parasitics, the tile of
9293781 in all twelve places:

.. code-block:: text

   flat_timing slow: 16 endpoints of 16 scan inputs, each an SI pin with SE held at 0
   FIGURE setup_wns_slow              -74.5 ps  >= 0.0    FAIL at u_collect.first_q[53]$_DFF_P_/D
   FIGURE hold_wns_slow               -32.1 ps  >= 0.0    FAIL at u_broadcast.bc_issue[11]$_SDFF_PP0_/SI
   FIGURE clock_insertion_slow        640.6 ps  <= 595.0  FAIL at u_tile_2_2/det_pos_s27$_DFF_P_/CLK
   FIGURE clock_skew_slow             155.2 ps  <= 100.0  FAIL earliest at u_node_store.link_sram.macro/clk
   FIGURE setup_wns_fast               59.3 ps  >= 0.0    PASS
   FIGURE hold_wns_fast               -45.9 ps  >= 0.0    FAIL at u_tile_2_0/valid_s[1]$_SDFF_PP0_/D (from tile_rst[8])
   FIGURE clock_insertion_fast        465.4 ps  <= 595.0  PASS
   FIGURE clock_skew_fast             171.4 ps  <= 100.0  FAIL earliest at u_collect.g_tag[11].g_index.index[7]$_DFF_P_/CLK

   clock arrivals, ps                 slow earliest  latest      fast earliest  latest
   top (7,801 flops and the SRAMs)           485.3    570.6             294.0    393.5
   tiles of rows 0 and 1                     518.0    588.3             361.5    417.4
   tiles of row 2                            583.9    640.6             426.9    465.4

Against the fourth tree (694.2 ps and 155.6 ps at slow): the insertion fell by 54 ps, and the tiles of rows 0 and 1
now end at 588.3 ps, inside the 595 ps limit; row 2's trunk detour (above) puts its tiles 52 ps later, which sets both
the insertion and the skew, and the fast corner's hold misses into tile 2_0. The earliest clock pin at slow is an
SRAM's, which the tree clocks ahead of its registers on purpose (``sram_clock_lead``, 50 ps); the flat check counts it
like any register. The setup miss from ``scan_in[15]`` (-175.3 ps on the fourth tree) is gone under the false path,
and the check above proves it on this netlist. With the pins' arrivals from the flow's SPEF (above), the tiles' flops
of rows 0 and 1 come 140 to 195 ps after their pins at slow, derate included, inside the model's window of 141.4 to
200.9 ps.

Scan shift
----------

``scripts/scan_shift.sh doilyn_rtu 8_detail_route`` on this run's routed netlist (after the tile's, on its routed
netlist): ``16 chains hold all 98895 scan flops``, ``PASS: 16 chains shifted 6693 cycles``, ``scan_shift: PASS``.
The SLVT share of the routed top is 1.8% (``scripts/slvt_share.tcl``: SLVT 903 of 48979 standard cells).

What follows
------------

- Keep row 2's trunk in its channel, or balance the rows against the routed trunk (a routed-database step that
  delays rows 0 and 1 would only add insertion); then the insertion at slow would be about 588 ps on this tile.
- The skew then rests on the SRAMs' early clock (485 ps) and the top's spread (485 to 571 ps at slow).
- Setup: the collect paths into the array's ``first_q`` registers (BUFx3 chains of LVT) and the core reset's net into
  the fill beat registers (759.6 ps of slew) are for the ECO stage, which has not run on this tree.
- Hold: 96 endpoints at FF, mostly into tile 2_0 from ``tile_rst[8]`` and the broadcast kind registers.
