Third full sign-off run: the reset hold at the ports
====================================================

The RTL changed after the freeze at f53fb77: the three reset runs of the testbench (one run, ``reset_pulse``, since
b3ab1aa) failed on the RTL before it, with transfers taken while a short reset pulse was working through the
synchronizers (DR-19 in ``doc/design_review.rst``). Each synchronizer now gives a hold from the pin's fall to the
release, which takes ``req_ready``, ``fill_ready`` and ``res_valid`` low for a core reset and the AXI readies,
``bvalid`` and ``rvalid`` low for an AXI reset. The change touches the top's modules only (``rtu_reset_sync``,
``rtu_grant``, ``rtu_fill``, ``rtu_axi``, ``doilyn_rtu``); the tile's sources are those of 822068a. The flow now also
writes each level's hand-off views (netlist, SPEF and each mode's SDC beside the LEF and Liberty, 2c0938c), and
``scripts/reset_fall.tcl`` bounds the fall of ``rst_n`` to the three core ports (45b56ec).

The machine had been replaced again, so the build folder started empty. The run was made in parts rather than as one
``make signoff``, because the top's layout had to start before the RTL's last documents and checks were written:

- The tile's flow, ``make -f flow/lib/block.mk BLOCK=rtu_tile gds views`` at eight threads, from 05:19 to 06:29 UTC
  (sources of 822068a).
- The top's synthesis by hand (``make -f flow/lib/block.mk BLOCK=doilyn_rtu synth``) beside the tile's flow, on the
  RTL of f53fb77.
- The top's layout, ``make -f flow/lib/block.mk BLOCK=doilyn_rtu NUM_CORES=12 gds handoff``, from its floorplan on
  the tile's views, with the flow and constraints of 45b56ec.
- The tile's steps of ``make signoff`` beside it (``make -k -j 2 step-signoff-tile step-clone-list-tile
  step-floorplan-tile step-scan-shift-tile step-slvt-share-tile step-stage-report-tile step-reset-xcheck``), the
  sign-off at three threads.

Early sign-off of the synthesized top
-------------------------------------

A first version of the constraints gave the fall of ``rst_n`` a 200 ps input budget, so that the hold's path from
the south-edge pin to the west-edge ports would fit in one cycle. ``signoff run --early`` of the synthesized top
refused it:

.. code-block:: text

   FAIL  sdc          19 of 20 items passed, 84 s
           fail input_delay/func: rst_n: [0, 0.2] ns as written at SS (min at most 0, max at least 0.36)

The fall keeps the 360 ps budget. A bound by ``set_max_delay`` matched no path, since OpenSTA leaves the
synchronizer's set arc out of path tracing unless ``sta_preset_clear_arcs_enabled`` is set (seen on a two-cell
netlist), so the constraints leave that path out and ``scripts/reset_fall.tcl`` checks it with the variable set:
320 ps from pin to ``req_ready`` and ``res_valid``, 270 ps to ``fill_ready``. With the constraints of 723d54b the
early sign-off passes its sdc, exceptions and constrained checks. On the top's power-grid stage (unplaced, no wires)
the check reads:

.. code-block:: text

   rst_n fall to req_ready   130.5 ps, at most 320: pass
   rst_n fall to res_valid   131.9 ps, at most 320: pass
   rst_n fall to fill_ready  139.0 ps, at most 270: pass

Tile
----

The tile's flow took 70 minutes at eight threads. The detailed route did not repeat the previous run's exactly
(routed setup -19.5 ps against -11.6 ps there), and the ECO session read:

.. code-block:: text

   [INFO FLW-0040] routed: setup -19.5 ps at slow, hold 2.5 ps at fast
   [INFO FLW-0041] after the swap: setup 29.8 ps at slow, hold 2.5 ps at fast

``signoff run signoff/rtu_tile.toml -j 3``: **SIGNOFF PASS rtu_tile: 27 passed; not applicable: frozen, macros,
antenna, rebuilt, levels, goals, faults**, within the recorded figures without a new ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - Second full run (``runs/signoff_full_2.rst``)
   * - setup at SS
     - +30.0 ps
     - +25.7 ps
   * - hold at FF
     - +3.5 ps
     - +4.0 ps
   * - clock latency, skew, port skew
     - 219.2, 50.9, 18.0 ps
     - 218.9, 50.6, 18.4 ps
   * - IR drop
     - 0.173%
     - 0.172%
   * - wire, cell area, power
     - 259,754 um, 6,761.5 um2, 8.681 mW
     - 259,786 um, 6,761.5 um2, 8.686 mW

The tile's own steps: clone list (34 clones), floorplan check, scan shift (4 chains of 1,898 flops, 2,410 cycles),
SLVT 3,786 of 45,350 cells (8.3%) and the reset X-check pass. The stage report fails with a band of 697.1 ps over 34
stages against 100 ps (RTL cause, ``signoff/pending``). The tile's hand-off views (``build/flow/rtu_tile/views``)
hold the LEF, the three Liberty models, the netlist, the SPEF and both modes' SDC.

Top, first start
----------------

.. code-block:: text

   [INFO FLW-0011] Die 567.216 x 378.000 um, top region 141.1 um, central strip 9.26 um.
   [INFO FLW-0013] Cells 4091 um2 on about 54443 um2 left for rows, 7.5%.
   [INFO FLW-0012] Ports beside req_ready: req_data[422], req_valid, req_ready.
   [INFO FLW-0034] Register arrivals: first 530.3, tenth percentile 532.7, mean 540.4, ninetieth 548.6, last 557.2 ps.
   [INFO FLW-0031] u_triangle_store.vertex_sram.macro clocked at 447.6 ps (target 490.4) from clock_gate88_delay2_clk at 406.9 ps, 19.6 um away.
   [INFO FLW-0031] u_triangle_store.id_sram.macro clocked at 470.2 ps (target 490.4) from clock_gate39_delay3_clk at 415.9 ps, 37.7 um away.
   [INFO FLW-0031] u_node_store.link_sram.macro clocked at 466.3 ps (target 490.4) from clock_gate90_delay2_clk at 427.4 ps, 9.9 um away.
   [INFO FLW-0031] u_node_store.g_box\[2\].sram.macro clocked at 379.3 ps (target 490.4) from clknet_leaf_16_clock_register_feed2_clk at 318.6 ps, 42.8 um away.
   [INFO FLW-0031] u_node_store.g_box\[1\].sram.macro clocked at 468.4 ps (target 490.4) from clock_gate90_delay2_clk at 427.4 ps, 13.4 um away.
   [INFO FLW-0031] u_node_store.g_box\[0\].sram.macro clocked at 460.2 ps (target 490.4) from clock_gate40_delay3_clk at 413.4 ps, 28.9 um away.
   [INFO RSZ-0032] Inserted 8417 hold buffers.                         (second full run: 10,700)
   stage 6_cts, 65652 cells     setup at slow: wns -278.9 ps, tns -943.2 ps     hold: worst slack 10.0 ps
   [INFO FLW-0062] hold to aclk at fast, before repair: -16.3 ps       (35 buffers)
   [INFO FLW-0084] hold from 107 listed ports at fast under doilyn_rtu.shift.sdc, before repair: -21.9 ps   (153 buffers)
   [INFO GRT-0018] Total wirelength: 1678652 um
   [INFO FLW-0010] global route: setup -289.0 ps, hold -25.2 ps

The floorplan to the global route took 34 minutes (06:30 to 07:04). The global route cleared its overflow after 9
extra iterations. Its worst setup path, at -286.9 ps, runs from the core's internal reset to ``s_axi_arready``, the
reading of the AXI ready outputs that the flow's sessions with both corners loaded have shown in every build (the
second ECO's sign-off read -21.1 ps there, ``signoff/pending``); the next is -51.9 ps, from tile 2_3 into the result
collector. ``u_node_store.g_box[2]`` came out 111 ps ahead of its target, hung on a register-tree leaf at 318.6 ps;
its write paths have not been examined.

The detailed route converged in eight passes and 65.8 minutes at twelve threads (peak 31.1 GB), with the CI
check of beee764 running beside it at the lowest priority:

.. code-block:: text

   violations after each pass   15400  2285  1240  50  6  2  2  0
   stage 8_detail_route         setup at slow: wns -257.8 ps, tns -775.1 ps     hold: worst slack -36.1 ps

The worst setup path is again the core reset to ``s_axi_arready``; the next is -3.8 ps, from the core reset into a
beat register of the fill unit (``u_fill.g_node_beat[5].beat_q[18]``), the endpoint family of the second ECO's -1.5
ps. The second full run's routed top read -385.9 ps on the broadcast into tile 2_3 at this stage. The trunk route
gave no clock net a new guide, and the first ECO's session added 1,111 hold buffers (hold +8.1 ps at fast in the
flow, two inputs left short where setup had less than 40 ps) and swapped 55 cells:

.. code-block:: text

   [INFO FLW-0096] 0 clock nets get new guides and a new route.
   [INFO FLW-0072] 1111 hold buffers in all; 2 inputs left short of hold where setup had less than 40 ps
   [INFO FLW-0074] 1928 new cells and 2 resized; 4676 nets to route again

``scripts/reset_fall.tcl`` on the detailed route's database failed:

.. code-block:: text

   rst_n     fall to req_ready      283.9 ps, at most 380: pass
   rst_n     fall to res_valid      350.1 ps, at most 380: pass
   rst_n     fall to fill_ready     347.0 ps, at most 330: FAIL
   axi_rst_n fall to s_axi_awready  438.2 ps, at most 344: FAIL
   axi_rst_n fall to s_axi_rvalid   465.0 ps, at most 344: FAIL      (wready, arready, bvalid: 452.2 to 463.0 ps)

(With the bounds of 45b56ec, 320 ps and 270 ps and no AXI ports, ``res_valid`` failed too.) No flow step repairs
these paths, since OpenSTA does not trace the set arc. On the way to ``fill_ready`` the set-to-QN delay was 119 ps
on a long wire from the flop at the pin's end of the core, and the AXI synchronizer sat far from its pin: about 300
ps from pin through QN, against 215 to 247 ps from the flop's clock to the AXI ports. The run was stopped at 08:33 in
the first ECO's route. e24b890 places each synchronizer's asynchronous flops beside their pin at the placement stage
and holds the clocked path from the second flop to the ports to 280 ps (230 ps to ``fill_ready``, 250 ps to the AXI
ports) in the functional constraints. The early sign-off of the synthesized top passes its sdc, exceptions and
constrained checks with them.

Top, second start
-----------------

The top's layout was started again at 08:33 from its floorplan (its synthesis kept), with the flow and constraints
of e24b890. The floorplan to the global route took 31 minutes:

.. code-block:: text

   [INFO FLW-0022] Moved u_core_reset.meta$_DFF_PN1_, u_core_reset.sync$_DFF_PN1_ beside rst_n.
   [INFO FLW-0022] Moved u_axi_reset.meta$_DFF_PN1_, u_axi_reset.sync$_DFF_PN1_ beside axi_rst_n.
   [INFO FLW-0031] u_node_store.g_box\[2\].sram.macro clocked at 466.5 ps (target 489.3) from clock_gate94_delay2_clk at 413.2 ps, 36.6 um away.
   [INFO FLW-0044] Register arrivals with the SRAMs hung: first 528.8, mean 539.8, last 560.7 ps.
   [INFO RSZ-0032] Inserted 8837 hold buffers.
   [INFO GRT-0018] Total wirelength: 1728143 um                          (5 extra iterations)
   [INFO FLW-0010] global route: setup -271.9 ps, hold -108.7 ps

The new bound is not met: from the core synchronizer's flop to ``fill_ready`` the tree stage read -158.5 ps and the
global route -145.8 ps, a path of 388.5 ps at the tree stage against 230 (75.6 ps to QN, then a buffer, an AND4x1 at
98.7 ps and a BUFx12f at 100.7 ps on the way up the west edge, about 310 um from the pin). The tree stage's timing
repair spent its passes on the AXI ready outputs' reading (-251.8 ps) and stopped with RSZ-0062. The hold estimate
before the detailed route is -108.7 ps, on the result collector's scan inputs, against -25.2 ps in the first start.

The detailed route converged in seven passes and 59.0 minutes (peak 30.6 GB):

.. code-block:: text

   violations after each pass   16343  2473  1296  62  3  3  0
   stage 8_detail_route         setup at slow: wns -242.4 ps, tns -789.3 ps     hold: worst slack -60.1 ps
   u_core_reset.sync to fill_ready (bound)    -68.89 slack
   u_core_reset.rst to s_axi_wready           -242.44 slack  (the AXI ready outputs' reading)
   req_data[422] to req_ready                 -16.55 slack

``scripts/reset_fall.tcl`` on it fails on every port, worse than in the first start:

.. code-block:: text

   rst_n     fall to req_ready      504.4 ps, at most 380: FAIL
   rst_n     fall to res_valid      513.2 ps, at most 380: FAIL
   rst_n     fall to fill_ready     527.7 ps, at most 330: FAIL
   axi_rst_n fall to s_axi_awready  505.6 ps, at most 344: FAIL     (the other AXI ports 506.8 to 532.4 ps)

   rst_n (in)                                   3.99
   hold29032 ... hold29035 (six BUFx2), wire   237.22   at u_core_reset.sync SETN: 241.21
   u_core_reset.sync QN                        57.34
   BUFx10, AND4x1, BUFx6f, BUFx12f, output    228.11   at fill_ready: 527.65

With the flops beside the pin, the pin's path to their SETN was short enough that the removal check (the release,
with its minimum input delay of 0 at the registers' mean clock arrival, against the flops' later clock) failed, and
the tree stage's hold repair put six hold buffers on that path (241.2 ps); in shift mode the AXI synchronizer's
SETN read -39.4 ps before the same repair. The buffers delay the fall as much as the release. The way from the flop
to ``fill_ready`` improved under its bound (228.1 ps from QN against 294 in the first start) but still misses it by
68.9 ps. A fix has to keep the release's removal margin without delaying the fall, for example by clocking the
synchronizers from an earlier point of the tree than the registers' mean; it has not been tried. 124e3af takes the
placement step out again for the next run and keeps the bound. The picture in the README
(``runs/signoff_full_3.png``) is this database.

The trunk route gave no clock net a new guide, and the first ECO's session added 1,154 hold buffers (hold +10.0 ps
at fast in the flow, no input left short):

.. code-block:: text

   [INFO FLW-0072] 1154 hold buffers in all; 0 inputs left short of hold where setup had less than 40 ps
   [INFO FLW-0074] 1962 new cells and 4 resized; 4625 nets to route again

Not yet run
-----------

At the time of writing the second start was in its first ECO's route. The top's later ECO stages, GDS, hand-off views and
sign-off, flat timing, the top's clone list, floorplan check, scan shift, SLVT share and ``scripts/reset_fall.tcl``
on the final top have not run in this build.
