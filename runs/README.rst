Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - grant_model
     - cycle model only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - tile_synthesis
     - synthesis
     - not timed
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,144 um2
   * - tile_place_1
     - detailed placement
     - -478.8 ps
     - -99,282 ps
     - -9.7 ps (ideal clock)
     - n/a
     - n/a
     - 6,409 um2
   * - top_place_1
     - global route
     - -143.1 ps placed, -358.5 ps routed
     - -1,553 ps placed
     - -26 ps (ideal clock)
     - 2,742
     - n/a
     - 547.8 x 365.0 um
   * - tile_place_2
     - detailed placement
     - -3.7 ps
     - -3.7 ps
     - -9.6 ps (ideal clock)
     - n/a
     - n/a
     - 6,292 um2
   * - top_place_2
     - global route (without the blockages; with them global placement did not converge)
     - -137.7 ps placed, -154.4 ps routed
     - -6,552 ps placed
     - -27.1 ps (ideal clock)
     - 25,343
     - n/a
     - 547.8 x 365.0 um
   * - tile_cts_1
     - clock tree (global route stopped after 45 minutes)
     - +1.6 ps
     - 0 ps
     - -19.0 ps
     - not finished
     - n/a
     - 7,403 um2
   * - top_cts_1
     - clock tree, global route (no overflow); detailed route stopped
     - -32.9 ps routed before the tree; -476.4 ps after it
     - -195,928 ps after the tree
     - -312.0 ps
     - 0
     - n/a
     - 547.8 x 365.0 um
   * - tile_route_1
     - GDS and sign-off (one item fails)
     - +34.6 ps (sign-off, slow)
     - 0 ps
     - +2.3 ps (sign-off, fast)
     - 0
     - 0
     - 6,872 um2
   * - top_route_1
     - GDS and sign-off (fails)
     - -501.8 ps (flow, slow)
     - -62,846 ps
     - -237.3 ps
     - 0
     - 0 (router); 42 LVS shorts
     - 547.8 x 365.0 um
   * - tile_route_2
     - GDS and sign-off (SIGNOFF PASS)
     - +15.5 ps (sign-off, slow)
     - 0 ps
     - +5.9 ps (sign-off, fast)
     - 0
     - 0
     - 6,877 um2
   * - top_cts_2
     - clock tree (second design), global route (no overflow); repair stopped, rerun not finished
     - -22.8 ps placed (ideal clock); -166.6 ps after the tree, two corners; -115.1 ps one corner
     - -3,717 ps after the tree
     - +6.0 ps after the tree's repair
     - 0
     - n/a
     - 547.8 x 365.0 um
   * - top_route_2
     - GDS and sign-off (SIGNOFF FAIL); flat timing
     - -98.9 ps (sign-off, slow)
     - 1,419 ps over 70 endpoints
     - -54.0 ps (sign-off, fast)
     - 0
     - 89 (router); LVS clean; 169 DRC markers in 7 rules
     - 547.8 x 365.0 um
   * - top_cts_3
     - global route
     - -216.4 ps (estimated; aclk outputs, two-corner artifact); fill enables -141.7 ps
     - -2,954 ps
     - -64.1 ps (estimated, two corners)
     - 0
     - n/a
     - 152,836 um2 (72%, tiles and SRAMs included)
   * - top_route_3
     - GDS and sign-off (SIGNOFF FAIL); flat timing; hold ECO stopped in its route
     - -110.6 ps (sign-off, slow); flat -168.6 ps
     - 1,917 ps over 125 endpoints
     - -73.2 ps (sign-off, fast)
     - 0
     - 0 (router); LVS clean; 0 DRC markers in judged rules
     - 547.8 x 365.0 um
   * - top_cts_4
     - tree stage (fill stage and split clock leaves, branch ``fill-stage``)
     - -182.3 ps (flow, AXI ready outputs); from the fill port +52.2 ps
     - 789.5 ps
     - 10.0 ps (flow margin)
     - not routed
     - not routed
     - 68,065 cells
   * - signoff_full_1
     - ``make signoff`` from an empty build folder: tile to GDS and SIGNOFF PASS; top stopped in its detailed route
     - tile +29.8 ps (sign-off); top -212.9 ps (flow, global route)
     - tile 0
     - tile +3.3 ps (sign-off)
     - 0 (top global route)
     - tile 0; top 1,772 router violations after six passes
     - tile 6,806.8 um2 of cells
   * - top_route_4
     - detailed route and sign-off (fill stage, split clock leaves, outer straps): SIGNOFF FAIL
     - -43.5 ps (sign-off, SS); flat -175.3 ps
     - 83.6 ps over 4 endpoints (sign-off)
     - -61.4 ps (sign-off, FF, 272 endpoints); removal -11.9 ps in shift
     - 0
     - 0 router violations; DRC and LVS pass
     - 7,292.5 um2 of top cells
   * - top_route_4_eco
     - ECO on the routed top (slew, swaps, 2,029 hold buffers) and sign-off: SIGNOFF FAIL, routing fails
     - -96.5 ps (sign-off, SS)
     - 455.7 ps over 13 endpoints (sign-off)
     - -23.8 ps (sign-off, FF, 2 endpoints); -14.8 ps in shift
     - n/a
     - 25 spacing violations on M6 and M7 at sign-off; 1 router violation
     - 7,505.1 um2 of top cells
   * - top_cts_5
     - global route (SLVT tile tree, M6/M7 clock layers, branch clk-latency)
     - -184.5 ps (flow, AXI ready outputs); -137.7 ps otherwise
     - 5,329 ps (flow)
     - -32.6 ps (flow estimate)
     - 0 after 30 extra iterations
     - not routed
     - 64,954 cells
   * - top_route_5
     - detailed route and sign-off (SLVT-tree tile, trunk alone on M6 and M7): SIGNOFF FAIL
     - -74.5 ps (sign-off, SS); flat -74.5 ps
     - 695.8 ps over 28 endpoints (sign-off)
     - -37.4 ps (sign-off, FF, 96 endpoints); flat -45.9 ps fast
     - 0 after 17 extra iterations
     - 0 router violations; DRC, LVS and routing pass
     - 7,371.5 um2 of top cells
   * - top_route_6
     - trunk route along comb guides, ECO and sign-off of 9_eco (flow of 1be4c76): SIGNOFF OPEN
     - -74.6 ps (sign-off, SS)
     - 745.2 ps over 29 endpoints (sign-off)
     - +8.7 ps (sign-off, FF), met
     - n/a
     - ECO route 1,599, then 0 after a second route; DRC, LVS and routing pass
     - 7,531.4 um2 of top cells
   * - top_route_7
     - second ECO (sizing at the slow corner, clock delays for skew, M8 stripes through the tiles' centres) and sign-off of 10_eco (flow of 99477e2): SIGNOFF OPEN
     - -1.5 ps (sign-off, SS); output setup -21.1 ps
     - 3.5 ps over 3 endpoints (sign-off); output setup 55.7 ps over 3
     - +2.8 ps (sign-off, FF), met
     - n/a
     - ECO route 0 after seven passes; DRC, LVS and routing pass
     - 7,676.4 um2 of top cells
   * - signoff_full_2
     - ``make signoff`` from an empty build folder on a replaced machine (01fc6dd; the top from its tree stage with 8a33116, from its global route with 9bb2bc2): tile to GDS and SIGNOFF PASS within its record; top routed (0 violations after eight passes), in its first ECO at the time of writing
     - tile +25.7 ps (sign-off); top -308.3 ps (flow, global route, AXI ready outputs), -202.5 ps otherwise
     - tile 0
     - tile +4.0 ps (sign-off); top -71.1 ps (flow, global route)
     - top 0 after 14 extra iterations (M6 and M7 at 0.15); 0 only in the third round of 30 at 0.25
     - tile 0; top 0 router violations
     - tile 6,761.5 um2 of cells; top 67,371 cells after the tree
   * - signoff_full_3
     - Empty build folder on a replaced machine, after the reset hold at the ports (f53fb77; flow and constraints of 45b56ec), in parts: tile to GDS and hand-off views and its ``make signoff`` steps, SIGNOFF PASS within its record; top routed (0 violations after eight passes), then started again from its floorplan (e24b890) after ``scripts/reset_fall.tcl`` failed on it (347.0 ps to ``fill_ready``, 438 to 465 ps to the AXI ports); second start routed (0 violations after seven passes), ``scripts/reset_fall.tcl`` failing on it (504 to 532 ps, hold buffers on the pins' way to the synchronizers), in its first ECO at the time of writing
     - tile +30.0 ps (sign-off); top, first start: -257.8 ps (flow, detailed route, AXI ready outputs), -3.8 ps otherwise; second start: -242.4 ps (flow, detailed route, AXI ready outputs), -68.9 ps (reset synchronizer to ``fill_ready``)
     - tile 0; top, first start: -775.1 ps, second start: -789.3 ps (flow, detailed route)
     - tile +3.5 ps (sign-off); top, first start: -36.1 ps (flow, detailed route); second start: -60.1 ps (flow, detailed route)
     - top 0 after 9 extra iterations (first start) and after 5 (second)
     - tile 0; top 0 router violations in both starts
     - tile 6,761.5 um2 of cells; top 65,652 cells after the tree
   * - top_route_8
     - Top of the current RTL started again from its floorplan with ``rst_n`` on the west edge and the reset synchronizers beside their pins (304f64d; the tile of signoff_full_3): routed (0 violations after six passes), ``scripts/reset_fall.tcl`` passing on it; first ECO (9_eco) not finished: its route stopped with DRT-1231, 16,347 violations after the retry; sign-off of 8_trunk SIGNOFF FAIL (port skew of the early-clocked reset synchronizer, 131.0 ps against 46.85)
     - -281.5 ps (flow, detailed route, AXI ready outputs), -192.6 ps otherwise (a net routed over 113 segments on M2 and M3 between the SRAM columns)
     - -4,796.3 ps (flow, detailed route)
     - -55.7 ps (flow, detailed route)
     - 0 after 4 extra iterations
     - 0 router violations
     - 152,785 um2 of design area (flow report, tiles and SRAMs included)
   * - top_route_9
     - Top of the RTL of e7c88df (fill unit accept) with each reset synchronizer's second flop out of the removal check and its first flop set through its own buffer (48b23f7, 90a04ef; the tile of signoff_full_3, SIGNOFF PASS again with the current bench): routed (0 violations after seven passes), first ECO routed after a DRT-1231 stop (cell moved aside, new session, 0 violations after nine passes), ``scripts/reset_fall.tcl``, clone list and SLVT share passing on 9_eco; sign-off of 9_eco: LVS, DRC, bench, gate simulation, hold, port skew and IR drop pass, setup (-96.2 ps, 11 endpoints), AXI ready outputs (-53.8 ps) and slew (12 pins) open
     - -96.2 ps (sign-off of 9_eco, SS; AXI ready outputs -53.8 ps); -209.8 ps in the flow's two-corner report
     - -795.0 ps (flow, detailed route)
     - +8.8 ps at FF, +4.2 ps at SS (sign-off of 9_eco)
     - 0 after 11 extra iterations
     - 0 router violations (detailed route and 9_eco)
     - 153,006 um2 of design area (flow report of 9_eco, tiles and SRAMs included)
   * - top_route_10
     - Second and third ECO stages on the layout of top_route_9 (RTL of e7c88df): 10_eco (sizing at slow, 547 clock stages, 2,164 hold buffers; its route ended at 8 violations in a second session after a DRT-1231 stop), 11_eco with two clock stages ahead of aclk's gate for the AXI ready outputs (a15cdf7), routed with 0 violations; ``scripts/reset_fall.tcl``, clone list and SLVT share pass on 11_eco; GDS and hand-off views built from it; its sign-off started at a15cdf7
     - -6.7 ps (flow, slow corner alone, before the third ECO's route: the AXI ready outputs); -181.6 ps in the flow's two-corner report after the route
     - -538.0 ps (flow, two-corner report of 11_eco)
     - -0.8 ps at fast (flow, two-corner report of 11_eco)
     - n/a (ECO stages)
     - 0 router violations (11_eco); 8 left on 10_eco
     - 52,917 standard cells (11_eco)
   * - top_route_11
     - Fourth ECO stage (12_eco) on the layout of top_route_10 (RTL of e7c88df, flow of 3dba5d8): the core reset's register one stage up its clock delay chain, the result collector's tag-8 leaf buffer halfway to its registers, 274 hold buffers; routed with 0 violations; reset fall, clone list and SLVT share pass on it; GDS and hand-off views built from it; sign-off at ccf2927 ends in SIGNOFF PASS (29 passed, figures recorded)
     - +7.1 ps at SS (sign-off; registers +19.6 ps); -158.5 ps in the flow's two-corner report
     - 0 (sign-off); -468.4 ps in the flow's two-corner report
     - +2.6 ps at FF, +8.5 ps at SS (sign-off)
     - n/a (ECO stage)
     - 0 router violations; sign-off's DRC and routing pass
     - 53,212 placed cells, 7,695.2 um2 of standard cells (sign-off)
   * - top_route_12
     - Fifth ECO stage (13_eco) on 12_eco of top_route_11, for the RTL of fde325b (flow of 356438d): the AND4 ahead of ``fill_ready`` loses its input from the core synchronizer's asynchronous flop and becomes an AND3; routed with 0 violations; reset fall (no path to ``fill_ready``), clone list and SLVT share pass on it; GDS and hand-off views built from it; sign-off at 356438d ends in SIGNOFF PASS (29 passed, figures recorded); the tile's sign-off run again with the new bench, SIGNOFF PASS
     - +7.1 ps at SS (sign-off; registers +19.6 ps); -158.4 ps in the flow's two-corner report
     - 0 (sign-off); -468.3 ps in the flow's two-corner report
     - +2.7 ps at FF, +8.6 ps at SS (sign-off)
     - n/a (ECO stage)
     - 0 router violations; sign-off's DRC and routing pass
     - 53,212 placed cells, 7,695.2 um2 of standard cells (sign-off)
