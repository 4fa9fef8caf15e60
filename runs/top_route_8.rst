Top with the reset fall mended: rst_n on the west edge, synchronizers beside their pins
======================================================================================

This run lays out the top of the current RTL (f53fb77) once more, after ``scripts/reset_fall.tcl`` had failed on both
routed tops of ``runs/signoff_full_3.rst``. The tile is the one of that record (sources of 822068a, SIGNOFF PASS);
its views were not rebuilt. The build folder held the third full run's stages, and the top was started again from
its floorplan (its synthesis kept, since the RTL and ``flow/lib/synth.tcl`` have not changed).

Trial tree stages
-----------------

Before the run, the tree stage was tried twice in scratch folders on the second start's placed database
(``5_detail_place`` of e24b890, with both synchronizers' asynchronous flops beside their pins on the south edge),
followed by the stage's two hold sessions and ``scripts/reset_fall.tcl`` on the result (estimated parasitics):

.. code-block:: text

   trial 1: both synchronizers clocked 110 ps (slow) ahead of the registers' mean, the AXI one through a copy
            of the AXI clock gate
            rst_n to req_ready 356.3, res_valid 413.1, fill_ready 437.0 ps      axi_rst_n to the AXI ports 471.2 to 518.7 ps
   trial 2: the core's 140 ps ahead, the AXI's 90, the repeaters on the pins' way moved beside the flops
            rst_n to req_ready 352.4, res_valid 361.1, fill_ready 409.3 ps      axi_rst_n to the AXI ports 510.7 to 536.1 ps

No buffer was left on the way from ``rst_n`` to its synchronizer (the removal at fast read +12.8 ps in trial 1). The
AXI synchronizer, clocked early, reached the AXI registers' enables through its hold logic before aclk's later
leaves: the fast-corner session for aclk read -64.6 ps of hold there and put six to eight buffers after its QN, on
the fall's way to the AXI ports, while the shift-mode session put three to five more on the pin's way for the
removal from ``axi_rst_n``, which the shift constraints budget at clk's earlier mean. In trial 1 a repeater that
placement had left 30 um from ``rst_n``'s pin took 64 ps of the core fall.

fc2a76a therefore clocks only the core synchronizer early (through its own buffer on the register tree), keeps the
AXI one on its leaf, moves the repeaters on each pin's way beside its synchronizer, and holds both reset pins high
in the shift constraints (case analysis; ``signoff run --early`` on the placed top passed its sdc, exceptions,
constrained and placement checks in both modes with it).

First start (fc2a76a, rst_n on the south edge)
----------------------------------------------

Floorplan to tree stage at twelve threads. On the tree stage's database:

.. code-block:: text

   rst_n     fall to req_ready      330.5 ps, at most 380: pass
   rst_n     fall to res_valid      371.6 ps, at most 380: pass
   rst_n     fall to fill_ready     410.5 ps, at most 330: FAIL
   axi_rst_n fall to s_axi_awready  280.0 ps, at most 344: pass     (the other AXI ports 281.1 to 304.8 ps)

The AXI ports met their bound. ``fill_ready`` sits 321 um up the west edge: from QN the fall took 287 ps over a
repeater at 160 um and a BUFx24 at 249 um, and one hold buffer (35 ps) stood on the pin's way. The run was stopped
in its global route.

Second start (304f64d, rst_n on the west edge)
----------------------------------------------

304f64d puts ``rst_n`` on the west edge right before ``res_valid``, in the middle of the three ports that its fall
takes low (``req_ready`` at 104 um, ``res_valid`` at 205 um, ``fill_ready`` at 321 um), and the placement step puts
the synchronizer's flops beside it. ``make -f flow/lib/block.mk BLOCK=doilyn_rtu NUM_CORES=12
build/flow/doilyn_rtu/8_trunk.odb`` from the floorplan:

.. code-block:: text

   [INFO FLW-0011] Die 567.216 x 378.000 um, top region 141.1 um, central strip 9.26 um.
   [INFO FLW-0022] Moved u_core_reset.meta$_DFF_PN1_, u_core_reset.sync$_DFF_PN1_ beside rst_n.
   [INFO FLW-0022] Moved u_axi_reset.meta$_DFF_PN1_, u_axi_reset.sync$_DFF_PN1_ beside axi_rst_n.
   [INFO FLW-0034] Register arrivals: first 524.1, tenth percentile 532.6, mean 540.8, ninetieth 550.2, last 563.1 ps.
   [INFO FLW-0046] Moved input28150 on the way from rst_n beside u_core_reset.sync$_DFF_PN1_.
   [INFO FLW-0046] Moved input27663 on the way from axi_rst_n beside u_axi_reset.sync$_DFF_PN1_.
   [INFO FLW-0045] u_core_reset.sync$_DFF_PN1_ clocked at 410.7 ps (target 401.3, registers' mean 541.3) from clock_leaf0_589_delay2_clk at 389.8 ps.
   [INFO RSZ-0032] Inserted 9837 hold buffers.                       (tree stage)
   [INFO FLW-0063] hold to aclk at fast, after repair: 11.7 ps       (32 buffers)
   [INFO FLW-0085] hold from the listed ports at fast under doilyn_rtu.shift.sdc, after repair: 31.1 ps   (189 buffers)

``scripts/reset_fall.tcl`` on the tree stage's database (``CHECK_STAGE=6_cts``) passes on every port:

.. code-block:: text

   rst_n     fall to req_ready      235.3 ps, at most 380: pass
   rst_n     fall to res_valid      305.8 ps, at most 380: pass
   rst_n     fall to fill_ready     273.6 ps, at most 330: pass
   axi_rst_n fall to s_axi_awready  282.7 ps, at most 344: pass
   axi_rst_n fall to s_axi_wready   309.0 ps, at most 344: pass
   axi_rst_n fall to s_axi_arready  283.9 ps, at most 344: pass
   axi_rst_n fall to s_axi_bvalid   307.6 ps, at most 344: pass
   axi_rst_n fall to s_axi_rvalid   308.7 ps, at most 344: pass

   rst_n (in) 3.25, input28150 (BUFx2) 26.75, u_core_reset.sync SETN to QN 39.48, then a buffer, AND4x1,
   BUFx6f, BUFx24, BUFx6f and the output buffer: 273.56 ps at fill_ready

No buffer stands between the pin's input buffer and SETN. The global route converged after 4 extra iterations (wire
1,713,096 um); its repair ended at -293.9 ps on six endpoints, the AXI ready outputs' two-corner reading among
them, and the report after it names a path from ``u_broadcast.kind_c1`` to the fill unit's triangle beat registers at
-296.5 ps, 463.7 ps of it in one repeater (``wire25499``, BUFx16f) on a net of high fanout.

The detailed route converged in six passes and 63.6 minutes at twelve threads (peak 30.7 GB), and the trunk route
gave no clock net a new guide:

.. code-block:: text

   violations after each pass   17547  2792  1646  77  18  0
   stage 8_detail_route, setup at slow (flow, both corners loaded):
     rst_n to u_core_reset.sync (recovery)         +356.42 slack
     u_axi_reset.sync to s_axi_rvalid (bound)      +13.73 slack
     u_core_reset.rst to s_axi_arready             -281.48 slack  (the AXI ready outputs' two-corner reading)
     u_fill.pending_q to g_triangle_beat[0].beat_q[102]   -192.62 slack

The last path ends in 386.2 ps through the repeater ``wire25499`` (BUFx16f at 102, 160 um), of which nearly all is
the wire into it: the net from ``place18363`` (BUFx5, 62 um away) was routed over 113 segments, mostly on M2 and M3,
with 11.4 kOhm and 48 fF in the extracted parasitics, where x = 102 um is the 9.26 um strip between the SRAM
columns.

``scripts/reset_fall.tcl`` on the routed database with its parasitics (``CHECK_STAGE=8_detail_route``) passes:

.. code-block:: text

   rst_n     fall to req_ready      210.4 ps, at most 380: pass
   rst_n     fall to res_valid      264.9 ps, at most 380: pass
   rst_n     fall to fill_ready     253.8 ps, at most 330: pass
   axi_rst_n fall to s_axi_awready  284.7 ps, at most 344: pass
   axi_rst_n fall to s_axi_wready   298.1 ps, at most 344: pass
   axi_rst_n fall to s_axi_arready  286.8 ps, at most 344: pass
   axi_rst_n fall to s_axi_bvalid   309.6 ps, at most 344: pass
   axi_rst_n fall to s_axi_rvalid   312.0 ps, at most 344: pass

First ECO (9_eco)
-----------------

``make -f flow/lib/block.mk BLOCK=doilyn_rtu NUM_CORES=12 build/flow/doilyn_rtu/9_eco.odb`` from 8_trunk. The ECO
session (``flow/lib/hold_eco.tcl``) on the extracted routed database:

.. code-block:: text

   [INFO FLW-0070] routed: setup -281.5 ps at slow, hold -54.0 ps at fast
   [INFO RSZ-0034] Found 145 slew violations.
   [INFO RSZ-0038] Inserted 822 buffers in 882 nets.
   [INFO FLW-0071] round 0: 910 buffers; hold -68.3 ps at fast, setup -281.3 ps at slow
   [INFO FLW-0071] round 7: 1 buffers; hold -3.7 ps at fast, setup -281.3 ps at slow
   [INFO FLW-0072] 1977 hold buffers in all; 43 inputs left short of hold where setup had less than 40 ps
   [INFO FLW-0074] 2799 new cells and 13 resized; 6535 nets to route again

The ECO's route (``flow/lib/eco_route.tcl``) stopped after 22 minutes with DRT-1231 (a pin without an access point,
``u_grant.triangle_q[0][42]/SE``, on a net that the ECO had not changed); the stage destroyed that net's wires and
routed again. That second route did not converge:

.. code-block:: text

   violations after each pass   35659  19584  18377  16487  16364  16347  (then 16347 in each pass to the twelfth)
   shorts on M2 to M7 (2432, 1812, 1397, 954, 1520, 766 after the fifth pass), eolKeepOut, metal and cut spacing

The stage was written with those violations; extracted, the flow read setup -273.4 ps at slow (the AXI ready
outputs' two-corner reading; -80.2 ps otherwise, ``u_collect.first_q[255]`` to ``scan_out[14]``) and hold +2.9 ps at
fast, and slews up to 718.5 ps remain on the fill unit's link registers. ``scripts/reset_fall.tcl`` on it passes
(212.6, 265.9 and 253.6 ps to the core ports, 270.8 to 296.6 ps to the AXI ports). The stage's second session
(``flow/lib/eco_reroute.tcl``), a detailed route in a session of its own, which on the fifth tree had taken 1,599
such violations to 0, stopped at once with DRT-1231 on the same pin, and make deleted 9_eco.odb (its DEF,
netlist and SPEF of the first session stay in the build folder).

In the ECO's placed database (``9_eco_placed.odb``) the flop ``u_grant.triangle_q[0][42]`` (SDFHx1, x 10.746 to
12.096 um, row at y 93.69 um) has the ECO's hold buffer ``eco_hold_0_88040404`` (BUFx2) abutting it on its west
side, at 10.476 to 10.746 um. The router named a second such pin in its first session,
``u_fill.g_triangle_beat[0].beat_q[32]/SE`` (x 103.518 to 104.868 um, row at y 52.38 um): there the cell abutting on
the west, ``hold37525``, comes from the tree stage and stood there in the routed database, where the pin was
reached, and no cell of the ECO lies within 2 um. So abutment by an ECO cell does not explain both; the cause was not
found. Both pins are scan enables (SE of SDFHx1). A next attempt starts from finding
why the router's pin access fails there (for example by routing the ECO's placed database with only those nets
changed).

Checks on the routed database without ECO (8_trunk)
---------------------------------------------------

.. code-block:: text

   CLONE_INPUT=build/flow/doilyn_rtu/8_trunk.v sta -no_init -exit scripts/clone_list.tcl
     clone_list: 22 clones of doilyn_rtu ...; PASS
   CHECK_DB=build/flow/doilyn_rtu/8_trunk.odb openroad -exit -no_init scripts/slvt_share.tcl
     SLVT 362 of 47322 standard cells, 0.8%; PASS
   make -f flow/lib/block.mk BLOCK=doilyn_rtu CHECK_STAGE=8_trunk check_floorplan   (with fc976b1)
     note: utilization 7.6% at the floorplan, 14.4% now with taps and repair, on 53914 um2 of rows
     note: chain 0 to 15: 487 or 488 flops, 3 tile chains each
     FAIL: starting utilization 7.6% is off the 52% target          (the listed miss; nothing else fails)

Before fc976b1 the floorplan check stopped on the top with ``invalid command name "vt_tag"`` before judging anything.

Sign-off of the routed database without ECO (8_trunk)
------------------------------------------------------

``make -f flow/lib/block.mk BLOCK=doilyn_rtu NUM_CORES=12 FINAL_STAGE=8_trunk gds``, then ``signoff run
signoff/doilyn_rtu.toml -D stage=8_trunk -j 12 --out build/signoff/doilyn_rtu_8_trunk`` (62 minutes), for the
figures of the current RTL's layout; this stage has had no hold or slew repair after routing, so its hold and slew
misses are expected:

.. code-block:: text

   SIGNOFF FAIL doilyn_rtu (not signed off): 25 passed; failed: clocks; open: ir, slack, electrical, record
   PASS  lock, size, design, structure, equiv, placement, bench, gatesim, coverage, rtl, mutants, grid, lvs,
         crossings, parasitics, corners, power, macros, exceptions, constrained, sdc, drc, routing
   FAIL  clocks       port_skew/func/SS/clk: 131.0 ps (at most 46.85), u_core_reset.sync CLK at 354.4, mean 485.4;
                      2 of 854 port registers over (100.5 ps at TT, 84.1 ps at FF)
   OPEN  slack        setup/func/SS -192.6 ps, u_fill.pending_q to u_fill.g_triangle_beat[0].beat_q[102]; 73 of 23,205 endpoints
                      output_setup/func/SS -114.3 ps, u_core_reset.rst to s_axi_arready; 4 of 333 endpoints (-20.6 ps at FF)
                      hold/func/SS -55.7 ps, u_collect.triangle_c35[47] to triangle_c35[108]/SI; 130 endpoints (331 at FF)
   OPEN  electrical   slew over 320 ps on 232 pins at SS (worst wire25499/A 727.6 ps), 158 at TT, 148 at FF
   OPEN  ir           VDD 2.18% (15.2 mV at clkbuf_0_u_collect.g_tag[10].clk_stage, (98.2, 174.7) um),
                      VSS 2.40% (16.8 mV at clkbuf_3_0_0_clock_register_feed2_clk_regs, (1.7, 90.7) um)
   figures: cell_area_um2=7176.3 wire_length_um=1.6314e+06 power_mw=183.45 setup_slack_ns=-0.19262 hold_slack_ns=-0.055664

The OPEN items are those that ``signoff/pending`` lists from the older top; the figures are this layout's. Crossings
pass with the reset pins held high in shift mode.

The clocks check fails because of fc2a76a: the core reset synchronizer's two flops take ``rst_n`` and so count as
port registers, and the sign-off holds every port register within 46.85 ps of their mean clock arrival. Clocked
ahead by design, they came 131.0 ps early at SS and 84.1 ps at FF. The lead that the removal check wants must
therefore stay within that window; with ``rst_n`` now among its ports, the fall has 76 to 170 ps to spare on the
routed top (253.8 ps to ``fill_ready`` against 330), which is room for a short delay on the pin's way instead. This
was found after the run, and no layout with a smaller lead has been made.

After the sign-off: a trial tree stage with a smaller lead
----------------------------------------------------------

The tree stage and its two hold sessions were run once more in a scratch folder on this run's placed database, with
``reset_clock_lead`` at 55 in place of 140 (12 threads), followed by ``scripts/reset_fall.tcl`` and a scratch session
at each corner (functional constraints, estimated parasitics):

.. code-block:: text

   [INFO FLW-0045] u_core_reset.sync$_DFF_PN1_ clocked at 487.3 ps (target 486.3, registers' mean 541.3)
   sync CLK arrival, late and early       slow 510.9 / 443.3 ps (lead 140: 433.1 / 373.8)
                                          fast 322.5 / 281.8 ps (lead 140: 277.4 / 241.4)
   removal at u_core_reset.sync SETN      fast -4.6 ps after the stage (lead 140: +6.6 ps)
   rst_n     fall to req_ready      291.8 ps, at most 380: pass
   rst_n     fall to res_valid      362.0 ps, at most 380: pass
   rst_n     fall to fill_ready     336.2 ps, at most 330: FAIL       (two hold buffers, 62 ps, on the pin's way)

Against the routed sign-off with 140, the flops move 73 ps later at SS and 43 ps at FF (midway between early and
late), which would still leave them about 57 ps before the port registers' mean at SS, against 46.85. The window
that port skew leaves and the delay that the removal check then wants on the pin's way do not fit the fall to
``fill_ready`` (321 um up the west edge) with ``rst_n`` at 205 um. ``flow/doilyn_rtu/setup.tcl`` now holds 40 for the
SS window, not laid out; the fall then wants more room, for example ``rst_n`` nearer ``fill_ready``, which has not
been tried.
