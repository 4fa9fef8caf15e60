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

``signoff run signoff/doilyn_rtu.toml -j 12`` ran on this layout in about 65 minutes:

.. code-block:: text

   PASS  size, design, equiv, bench, gatesim, coverage, rtl, placement, mutants, crossings, parasitics,
         corners, grid, exceptions, constrained, sdc, power
   FAIL  structure    only because its pending row is no longer needed (removed since)
   FAIL  lvs          only because its pending row is no longer needed (removed since): no shorts
   FAIL  macros       only because its pending row is no longer needed (removed since)
   fail setup/func/SS: -0.098867 ns, fill_valid to u_fill.g_triangle_beat[1].gate.gate/ENA; 70 of 23316 endpoints miss
   fail hold/func/FF: -0.053984 ns, u_broadcast.bc_kind[9]$_DFF_P_/QN to u_tile_2_1/bc_kind; 880 of 23316 endpoints miss
   fail removal/func/FF: -0.022088 ns, axi_rst_n to u_axi_reset.meta$_DFF_PN1_/SETN; 2 of 4 endpoints miss
   fail slew/func/SS: 90 pins over; worst _27047_/Y 0.4989 ns (at most 0.32)
   fail slew/func/TT: 144.15 ps (at most 60), u_collect.first_q[234]$_DFF_P_/CLK; 182 of 7851 pins over   (clock pins)
   fail drop/VDD: 2.0557 % (at most 2), 14.4 mV at clock_register_feed2 (128.25, 157.95)
   fail drop/VSS: 2.1037 % (at most 2), 14.7 mV at clkload552 (59.886, 208.98)
   fail rule/M6.W.2: 77 of 'Max. vertical width of M6 : 640nm' at (90.42, 228.28) ...
   fail rule/M4.W.3, M5.AUX.3, M5.W.3, M6.W.3, M7.W.3, V7.M7.EN.1: 23, 24, 5, 24, 4 and 12 markers

Against the first tree's sign-off (``runs/top_route_1.rst``): LVS is clean (42 shorts before), the grid's V6
spacing faults are gone (2,488 before), the drop fell from 2.97% to 2.10%, setup from -428.4 to -98.9 ps and
hold from -95.4 to -54.0 ps. The remaining DRC markers sit on wide wires (the clock trunk's double-width rule
gives widths that are even multiples of the minimum, M4.W.3 to M7.W.3) and at the SRAM grid's M6 (M6.W.2); this is
read from the rules' names and places, not yet checked shape by shape. The clock pins' slew at the typical corner
(144 ps against 60 on 182 of 7,851 register clock pins, worst in the collect registers) and the latency and skew
figures of the clocks check were not yet printed. Flat timing, which reads this run's netlist and parasitics, has
not run.

The run ended:

.. code-block:: text

   SIGNOFF FAIL doilyn_rtu (not signed off): 20 passed; failed: structure, macros, routing, lvs, record;
     open: ir, drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults
   fail rules/Rect_Only/M5: 75 ... clock_row0_tiles01_clk at 250.566 10.332 um ...   (routing: the router's 89)
   fail setup_slack_ns: -0.098867, recorded as -0.42839 (within 0.0187)             (record: better than recorded)
   figures: clock_latency_ns 0.5317, clock_skew_ns 0.1392, port_skew_ns 0.0458, clock_slew_ps 144.1,
            hold_slack_ns -0.0912 (removal included), ir_drop_pct 2.104, drc_violations 169

The clock latency (531.7 ps) is within 595 ps and the port skew (45.8 ps) within 46.85 ps; the skew (139.2 ps)
is not. The router's 89 violations lie on the clock trunk's double-width wires (Rect_Only on M2, M4 and M5, one
M4 spacing to VDD). structure, macros and lvs failed only on pending rows that are no longer needed, now removed.

Flat timing
-----------

``bash scripts/flat_timing.sh`` (four threads, commit 2374368) read this run's sign-off netlist and parasitics and
the tile's (``runs/tile_route_2.rst``) for all twelve instances, one sta session a corner:

.. code-block:: text

   flat_timing slow: 609639 instances, 12 tiles linked
   FIGURE setup_wns_slow             -185.4 ps  >= 0.0    FAIL at u_fill.g_triangle_beat[1].gate.gate/ENA
   FIGURE hold_wns_slow               -35.9 ps  >= 0.0    FAIL at u_axi_reset.meta$_DFF_PN1_/SETN
   FIGURE clock_insertion_slow        734.9 ps  <= 595.0  FAIL at u_tile_2_0/u_s25[5]$_DFF_P_/CLK
   FIGURE clock_skew_slow             217.6 ps  <= 100.0  FAIL earliest at u_triangle_store.vertex_sram.macro/clk
   FIGURE setup_wns_fast              -33.2 ps  >= 0.0    FAIL at u_fill.g_triangle_beat[1].gate.gate/ENA
   FIGURE hold_wns_fast               -73.3 ps  >= 0.0    FAIL at u_tile_2_1/sel_add1_s0[1]$_DFF_P_/D
   FIGURE clock_insertion_fast        535.1 ps  <= 595.0  PASS at u_tile_2_0/g_adder[3].adder.valid_s1$_SDFF_PP0_/CLK
   FIGURE clock_skew_fast             202.5 ps  <= 100.0  FAIL earliest at u_triangle_store.vertex_sram.macro/clk

   clock arrivals, ps        slow: earliest  latest     fast: earliest  latest
   top (7,857 flops)               517.4     669.6            332.6     471.7
   u_tile_0_0 .. u_tile_0_3        620.1     685.6            440.4     489.8
   u_tile_1_0 .. u_tile_1_3        597.5     654.5            413.2     454.8
   u_tile_2_0 .. u_tile_2_3        660.1     734.9            477.7     535.1

Flat, the tiles' flops come 60 to 200 ps later than the tiles' model put them at the tree stage (540 ps), and the
third row's latest: the tile clock pins were driven in pairs over 52 um from one buffer, and their slew (169 ps at
the fast corner on ``u_tile_2_1/clk`` at sign-off) slows each tile's own root. The same slew gives the model's
95 ps of hold time at the tiles' inputs, so flat hold at the fast corner misses by 73 ps at the broadcast kind
inputs of ``u_tile_2_1``. The skew's earliest pin is an SRAM clock, which the tree clocks ahead of its registers
on purpose (``sram_clock_lead``). These findings set the third tree's changes (commit 2374368): one buffer per tile
clock pin, triple-width trunk wires on M6 and M7 only, a stronger last buffer on each leaf delay chain, and hold to
aclk repaired in a fast-corner session.
