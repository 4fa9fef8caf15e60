Fifth tree: the trunk routed again along comb guides, and the ECO stage
=======================================================================

This run starts from the fifth tree's routed database (``runs/top_route_5.rst``, 8_detail_route of the flow of
d26c1b7) and runs the two stages that 093a836 adds or changes: the trunk route (``flow/lib/trunk_route.tcl`` with
``flow/doilyn_rtu/trunk_guides.tcl``, stage 8_trunk) and the ECO (``flow/lib/hold_eco.tcl`` and
``flow/lib/eco_route.tcl``, stage 9_eco), both at twelve threads:
``make -f flow/lib/block.mk BLOCK=doilyn_rtu NUM_CORES=12 -o build/flow/doilyn_rtu/8_detail_route.odb -o
build/flow/doilyn_rtu/rtu_tile_top.lef build/flow/doilyn_rtu/8_trunk.odb``, then the same with the target ``eco``.
The ECO's second route (below) ran as a scratch script with the content of ``flow/lib/eco_reroute.tcl`` less its
check of the route report, which was committed after it.

Trunk route
-----------

The global router had taken the trunk's east-west nets out of their channels (27 to 29 um for row 2's relay and
spine, 17 to 25 um for row 1's). ``channel_guides`` gave the ten clock_trunk nets whose guides left their pins by
more than 3 um new guides: a band of seven gcells (4 um) on M6 and M7 through the driver, along the channel, and a
leg on both layers to each pin. The detailed router then routed those nets again on the routed database:

.. code-block:: text

   [INFO FLW-0096] 10 clock nets get new guides and a new route.
   violations after each pass: 1773 778 669 24 3 3 0; 75 minutes, peak 40.2 GB; wire 1,978,399 um
   stage 8_trunk: setup at slow -174.2 ps (AXI ready outputs, both corners in one session), hold -55.6 ps (flow)

The nets now stay in their channels (routed y of row 2's relay 246.8 to 252.2 um, spine 247.4 to 252.7 um; row 1's
relay 125.0 to 128.1 um). Their delay did not fall. Clock arrivals at the trunk's buffers and the tiles' clock pins,
flow SPEF, slow corner alone (scratch session):

.. code-block:: text

   tile clock pins      fifth tree as routed     after the trunk route
   row 0                372 - 375 ps             374 - 377 ps
   row 1                360 - 373 ps             394 - 423 ps    (tiles 0 and 1 latest)
   row 2                424 - 427 ps             413 - 417 ps

   stage (slow)                      row 0 before   row 1 before/after    row 2 before/after
   feed output to relay input        21.0     20.2 / 39.4           42.7 / 35.2
   relay output to spine input       21.0     19.5 / 26.5           31.9 / 36.4

In the channel the router weaves: row 1's relay net, one straight M6 run on the global router's track over row 0's
tiles before, now holds 36 M6 and 31 M7 pieces and 83 vias (besides the pin stacks' M2 to M5 pieces). The
channels hold the rows of M6 landings of the supply stacks where the M8 stripes cross the M5 straps (special M6
shapes counted in the routed DEF at y 124.5 and 128.0 um in row 1's channel, 61 each, and at 244.5, 248.0 and
252.0 um in row 2's), and about half their M6 tracks carry signal wire (against 10 to 30% over the tiles, counted by
1 um slices in the routed DEF), so a band through the channel's middle crosses both rows of landings. The global
router's own choice for row 1 (one M6 run at y 109.4 um, between the landing rows of 108.0 and 124.5 um over row 0's
tiles) was the faster one. At this stage the comb guides therefore made row 1 later by 35 to 50 ps and row 2
earlier by 10 ps; the latest tile pin went from 427 to 423 ps.

The ECO's routes (below) rerouted these nets once more, inside their channels, and straightened them: on 9_eco row
1's relay net has 4 M6 pieces and 19 vias (y 126.0 to 127.8 um), row 2's relay and spine 4 and 2 M6 pieces (y 248.6
to 250.5 um). The same scratch measurement on 9_eco and its flow SPEF:

.. code-block:: text

   tile clock pins on 9_eco      row 0 369.5 - 372.5 ps    row 1 354.9 - 362.5 ps    row 2 371.1 - 373.5 ps
   feed output to relay input    row 0 21.0 ps             row 1 17.3 ps             row 2 17.4 ps

So the trunk now runs in its channels at the tree stage's estimate in all three rows (flat timing below agrees). Which
of the two ECO routes straightened it was not traced.

ECO
---

``hold_eco.tcl`` on 8_trunk with the flow's SPEF of that stage, both corners in one session (10 minutes):

.. code-block:: text

   [INFO FLW-0070] routed: setup -174.2 ps at slow, hold -55.6 ps at fast        (AXI ready outputs in setup)
   [INFO RSZ-0034] Found 52 slew violations.   [INFO RSZ-0038] Inserted 791 buffers in 791 nets.
   [INFO FLW-0042] round 0: 143 cells swapped; round 1: 1                          (port and aclk paths left alone)
   [INFO RSZ-0094] Found 10 endpoints with setup violations.
   [INFO RSZ-0051] Resized 23 instances: 23 up, 0 up match, 0 down, 0 VT          (sizeup, under the incremental route)
   [INFO FLW-0071] rounds 0 to 7: 816 223 112 70 49 39 5 1 buffers; hold -58.4 ... +10.0 ps at fast
   [INFO FLW-0072] 1315 hold buffers in all; 0 inputs left short of hold where setup had less than 40 ps
   [INFO FLW-0074] 2106 new cells and 26 resized; 5069 nets to route again

Two ways of upsizing were tried first in scratch sessions on the fifth tree's routed database. The resizer's
``repair_timing -sequence sizeup`` crashed (signal 11 in the global router's callback on ``swapMaster``) when no
incremental route was open; with ``global_route -start_incremental`` it ran in 23 s after ``repair_design`` and took
the collect paths off the list of misses (worst of the core clock -52.4 ps, at a fill clock gate's enable, against
-61.0 ps after ``repair_design`` alone). Doubling the drive of every cell on each short path, without judging each
move, made the worst of the core clock -158.3 ps, since the larger inputs loaded the nets ahead of them; it was
dropped.

``eco_route.tcl`` then routed the changed nets (twelve threads, 67 minutes, peak 33.9 GB). Its first route stopped
after two passes (25,898 and 1,897 violations) at DRT-1231, a pin without an access point
(``u_fill.g_triangle_beat[1].beat_q[44]$_DFF_P_/SE``); the stage took that net's wires away and routed again:

.. code-block:: text

   violations after each pass: 20833 4731 3064 1713 1599, then 1599 in passes 6 to 12, each taking no time
   1,599 left: 532 metal spacing, 429 cut spacing (318 on V6), 362 shorts (259 on M2), 211 end-of-line keep-out;
     394 of them against VDD or VSS, many with the new hold buffers' nets, spread over the die
   [INFO FLW-0070] after the ECO, extracted: setup -174.5 ps at slow, hold 6.1 ps at fast

A detailed route in a session of its own on that written stage (a scratch script, committed afterwards as
``flow/lib/eco_reroute.tcl``, which ``make`` now runs where the ECO's route leaves violations) took them to none
(twelve threads, 58 minutes, peak 33.9 GB):

.. code-block:: text

   violations after each pass: 558 558 558 5 1 1 0      (the 558: spacing on M1 and M2, clock nets beside the rails)
   [INFO ANT-0002] Found 0 net violations.
   [INFO FLW-0070] after the second route, extracted: setup -174.6 ps at slow, hold 6.9 ps at fast
   stage 9_eco (flow report): worst of the core clock at slow -74.6 ps, u_broadcast.g_lane[2].lane[147] to
     u_tile_1_2/bc_lane[147]; -53.5 ps u_core_reset.rst to u_fill.g_node_beat[2].gate.gate/ENA; -50.9 ps
     u_broadcast.bc_ray[70] to u_tile_2_3/bc_ray[70]; slew over 320 ps on 5 pins shown, worst 386.5 ps at place23284/A

.. image:: top_route_6.png
   :width: 600

The picture is 9_eco after the second route, drawn by ``flow/lib/picture.py``.

Against the routed fifth tree the flow reads the collect unit's setup misses gone, hold met at the fast corner (+6.9
ps against -43.4), and most slew misses repaired; the core reset's paths into the fill unit stay about -54 ps, and
broadcast paths into tiles 1_2, 0_2 and 2_3 now miss by up to 75 ps; on the routed fifth tree none of them was among
sign-off's 28 misses. Their cause was not analysed in this run.

Sign-off
--------

``make gds`` (9_eco) and ``signoff run signoff/doilyn_rtu.toml -j 12`` (configuration of d02100f and 817b241,
pending list of the fifth tree), 57 minutes:

.. code-block:: text

   SIGNOFF OPEN doilyn_rtu (not signed off): 26 passed; open: ir, slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults
   fail setup/func/SS: -0.074591 ns, u_broadcast.g_lane[2].lane[147]$_DFF_P_/QN to u_tile_1_2/bc_lane[147]; 29 of 23197 endpoints miss
   fail output_setup/func/SS: -0.019306 ns, u_core_reset.rst$_DFF_P_/QN to s_axi_awready; 3 of 333 endpoints miss
   fail slew/func/SS: 20 pins over; worst place23284/A 0.3865 ns (at most 0.32); TT: 5 pins, 0.3329 ns
   fail drop/VSS: 2.0814 % (at most 2), 14.6 mV at u_tile_2_0 (198, 311.544)
   fail record: setup, hold, cell area, power, wire length, exceptions and excepted endpoints against the first tree's
   figures: setup -74.6 ps SS (+30.3 TT, +58.9 FF); hold +8.7 ps FF (+13.2 TT, +22.0 SS); shift mode met at every corner;
            clock latency 480.7 ps, skew 77.0 ps, port skew 45.0 ps (at most 46.85), clock slew 54.4 ps;
            power 186.4 mW, cell area 7531.4 um2, wire 1,982,886 um
   PASS drc, lvs, routing, clocks, crossings, placement, macros, grid, power, parasitics, corners, exceptions,
        constrained, sdc, levels, goals, bench, coverage, gatesim, mutants, equiv, rtl, design, structure, size, lock

Every item that is not met lies under a pending row, so the verdict is OPEN rather than FAIL, for the first time at
the top. Against the fifth tree as routed: hold is met in both modes at every corner (was -37.4 ps on 96 endpoints at
FF and -32.1 ps at SS), the collect unit's setup misses and the slew on the core reset's net are gone (slew misses
from 62 pins to 20, worst from 759.6 to 386.5 ps), DRC, LVS and routing still pass after 2,106 new cells, and the
clock figures held (port skew 45.0 ps against 41.4, inside 46.85). The worst setup moved to the broadcast into the
tiles (-74.6 ps, 29 endpoints); the AXI ready outputs stay at -19.3 ps, since the ECO leaves port paths alone.

The SLVT share of 9_eco is 2.0% (``scripts/slvt_share.tcl``: SLVT 1025 of 51085 standard cells, PASS). The scan
shift of 9_eco's netlist (``scripts/scan_shift.sh doilyn_rtu 9_eco``, default time-out) found ``16 chains hold all
98895 scan flops`` and then ended in ``scan_shift: FAIL (simulation stopped at the time-out of 3600 s)``: the
simulation of 6,693 shift cycles did not finish within the script's default hour (the fifth tree's took longer than
that too). It counts as not run; it is to be run again with ``SCAN_TIMEOUT`` raised.

What follows
------------

- The trunk: in a new build the global route stage now gives the trunk its comb guides ahead of the first detailed
  route; whether that first route weaves in the channels as the trunk route did here, or runs straight as after the
  ECO's routes, is to be judged there by the tile pins' arrivals (rows 0 to 2 within a few ps of 370 ps at slow).
- Skew: the top's earliest flops (485 ps at slow, in the fill unit) against the tiles' latest (588 ps).
- Setup: the broadcast paths into tiles 1_2, 0_2 and 2_3 and the core reset's paths into the fill unit's clock
  gates and beat registers (-50 to -75 ps in the flow) are left; the upsizing pass found 10 endpoints and resized
  23 cells.
- The VSS drop of the fifth tree's sign-off rises by tile row (7.7, 11.8 and 14.6 mV at the tiles of rows 0, 1
  and 2, read from sign-off's ``VSS.voltage.csv``), while the top's own cells stay under 11.3 mV; that pattern was
  not explained in this run.

Flat timing
-----------

``scripts/flat_timing.sh`` (one corner each, six threads) on both levels' sign-off netlists and parasitics, the
top's 9_eco and the tile of 9293781 in all twelve places:

.. code-block:: text

   flat_timing slow: 16 endpoints of 16 scan inputs, each an SI pin with SE held at 0
   FIGURE setup_wns_slow             -125.7 ps  >= 0.0    FAIL at u_tile_0_2/lane4_s0[19]$_DFF_P_/D
   FIGURE hold_wns_slow                22.0 ps  >= 0.0    PASS
   FIGURE clock_insertion_slow        588.4 ps  <= 595.0  PASS at u_tile_2_0/det_pos_s27$_DFF_P_/CLK
   FIGURE clock_skew_slow             103.3 ps  <= 100.0  FAIL earliest at u_fill.g_node_beat[2].beat_q[104]$_DFF_P_/CLK
   FIGURE setup_wns_fast               58.9 ps  >= 0.0    PASS
   FIGURE hold_wns_fast                 5.4 ps  >= 0.0    PASS at u_tile_0_0/tmax_s10[20]$_DFF_P_/D
   FIGURE clock_insertion_fast        417.0 ps  <= 595.0  PASS
   FIGURE clock_skew_fast             122.4 ps  <= 100.0  FAIL earliest at u_collect.g_tag[11].g_index.index[7]$_DFF_P_/CLK

   clock arrivals, ps         slow earliest  latest      fast earliest  latest
   top (7,801 flops)                 485.1    563.2             294.6    377.0
   tiles of row 0                    529.8    588.0             376.2    417.0
   tiles of row 1                    514.8    577.6             358.7    401.7
   tiles of row 2                    531.5    588.4             376.5    414.8

   worst setup at slow: u_broadcast.g_lane[2].lane[147] to u_tile_0_2/lane4_s0[19] -125.7 ps and to u_tile_1_2
   -124.1 ps; u_broadcast.bc_ray[70] to u_tile_2_3/origin_z_s0[6] -113.8 ps

Against the fifth tree as routed (640.6 ps, 155.2 ps, hold -32.1 and -45.9 ps): the insertion now meets its limit
at both corners, flat hold is met at both, and the skew falls to 103.3 ps at slow and 122.4 ps at fast, set by the
top's earliest flops against the tiles' latest. Flat setup reads the broadcast into the tiles 51 ps worse than
sign-off does through the tile's model (-125.7 against -74.6 ps).
