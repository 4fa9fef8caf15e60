Top tree stage with the fill stage and split clock leaves
=========================================================

We took the top to the tree stage on the branch ``fill-stage`` (commits 313b298, 3dd7c15 and b71fcd3 on top of
76d555f), at four threads in a build folder of its own, with the tile of ``runs/signoff_full_1.rst``. It answers two
misses of the third tree's sign-off (``runs/top_route_3.rst``): setup into the fill beat clock gates (-110.6 ps) and
the clock-pin slew of the collect registers (289 ps at TT against 60). Figures here are the tree stage's own, on
estimated parasitics at the slow corner; the run stopped at the tree stage, so nothing below has been routed or
signed off.

.. image:: top_cts_4.png
   :width: 600

Causes
------

- The fill beat registers' clock gates took their enables straight from ``fill_valid`` and ``fill_addr``, which
  arrive 470 ps into the cycle, and a gate is clocked ahead of its registers. The fill stage (313b298) registers the
  port first, so that no fill input reaches a gate enable, and keeps every cycle at the port.
- The tree stage of the full run of ``runs/signoff_full_1.rst`` had 54 register clock pins over 50 ps. Each of the
  worst lay on a leaf whose registers or driver spread over 100 um or more (a collect leaf of 7 registers 145 um
  across at 310 ps). The builder gives a small net one leaf however far apart its sinks lie, and the collect and
  broadcast registers that the placer puts along a tile row's channel form lines a tile wide.

Fixes
-----

- Gates in the top region keep their registers there and get copies on the array's taps for the registers in the
  array (the copies rose from 14 to 24).
- After the builder, every leaf whose driver and registers span more than 40 um (``wide_leaf``) gets a BUFx8 for
  the registers in each 20 um square, at most 16 registers to one (75 leaves split).

The first try of the leaf split measured the registers' span alone and split 34 leaves; 65 pins stayed over 50 ps,
on leaves whose buffer the builder had left tens of um from its registers. Counting the driver fixed that.

Results
-------

.. code-block:: text

   [INFO FLW-0037] Moved 66 clock gates and registers in the array onto 9 trunk taps, 24 of the gates copies.
   [INFO FLW-0042] Leaves over 40 um split by 20 um squares: 75.
   [INFO FLW-0034] Register arrivals: first 580.7, tenth percentile 583.2, mean 590.9, ninetieth 599.0, last 607.2 ps.
   [INFO RSZ-0032] Inserted 11549 hold buffers.
   clock pins 7813, over 50 ps at slow: 0          (worst 39.8 ps, clock_leaf0_507_delay0_clk, 5 sinks)
   worst from the fill port: 52.2 ps at u_fill.wait_q[1]$_SDFFE_PP0P_/D
   worst clock gate enable: 3.4 ps from u_broadcast.valid_c2$_SDFF_PP0_/QN to u_broadcast.g_lane[3].u_gate_lane.gate_copy1/ENA

.. list-table::
   :header-rows: 1

   * - Tree stage (slow corner, estimated)
     - Full run (76d555f)
     - Fill stage
     - Fill stage, gate copies
     - Fill stage, gate copies, leaf split
   * - Register clock pins over 50 ps
     - 54 (worst 310.3 ps)
     - not measured
     - 190 (worst 155.2 ps)
     - 0 (worst 39.8 ps)
   * - Register arrivals
     - 570.1 to 617.9 ps
     - 562.2 to 610.7 ps
     - 558.8 to 611.6 ps
     - 580.7 to 607.2 ps
   * - Worst slack from the fill port
     - -108.9 ps (gate enable)
     - -14.5 ps (``u_fill.wait_q[1]``)
     - not measured
     - +52.2 ps
   * - Hold buffers
     - 13,641 (legalised in the wider window)
     - 11,939
     - 11,661
     - 11,549

The clock pins and the fill port were measured by a scratch script on each stage's database (propagated clock,
placement parasitics with the clock wires at M7's RC, one corner), which is not part of the project. The flow's own
worst setup at this stage, -182.3 ps, is the AXI ready outputs, which read wrong with both corners in one session
(``runs/top_cts_3.rst``); the scan links from tile scan outputs to fill beat registers read -70.8 ps here only
because the flow frees ``scan_en``.

Open
----

- Not routed, not signed off. The gate copies lengthen the copied gates' enable nets into the array.
- The fill stage leaves the completion logic (``fill_valid`` and ``fill_addr`` into ``u_fill.wait_q`` and
  ``pending_index_q``) on the port's cycle, with 52.2 ps of slack at this stage.
