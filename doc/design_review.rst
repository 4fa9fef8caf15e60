Design review
=============

The plan was reviewed against the requirements by working concrete cases through it. Each row gives the failing
case, its severity, the fix now in the specification, and the test or run that covers it. A cover named as a
testbench run refers to ``tb/doilyn_rtu_tb.sv``, run through ``signoff run --only bench``. The status column says
what has been run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover and status
   * - DR-1
     - The form b x invd - o x invd cancels. With o_x = 1000.0, hi_x = 1000.0001220703125 and invd_x = 0.7 the far
       bound is 6.10e-5 against an exact 8.54e-5, so a ray entering at 7.0e-5 misses.
     - high
     - The box test is (b - o) x invd, far bound widened by two ulps. The origin-times-inverse-direction field is
       carried and not used.
     - ``model/test_model.py`` (review case and a sweep of 100,000 grazing tests: 0 wrong misses, 2,605 for the
       cancelling form), run. Testbench run ``grazing`` (``tests/cases/grazing``, 1,021 requests), passes.
   * - DR-2
     - Link words of back-to-back node entries overwrite each other, and a core reset between box and link write drops
       the link write.
     - high
     - Three-entry link queue, ``fill_ready`` low while it is full, link write exactly 13 cycles after the box write,
       and a write sequencer that finishes its work before it takes a core reset.
     - Testbench runs ``fill_traffic`` (nodes 24 to 27 written back to back through the link queue) and
       ``reset_core`` (link write of node 20 across a core reset), pass. Unit test ``tests/unit/run_fill.sh``, passes.
   * - DR-3
     - A triangle in cycle t owns the return slot that a node in cycle t + (L_T - L_N) needs, so a random 50% mix
       collides.
     - high
     - The full-rate mixed stream is defined by the rule that triangle cycles repeat every L_T - L_N = 20 cycles.
     - ``model/grant_check.py``, run. Testbench run ``workload``: ``FIGURE mixed_rate 1.000``, passes.
   * - DR-4
     - Whole rows as node groups with a ready that needs both kinds placeable run T T T N at 0.80.
     - high
     - A node takes one tile of each column in any row. Ready is selected by the request's kind from two registered
       flags. The grant's cycle model runs node-only, triangle-only and every spacing that divides 20 at 1.0 before
       the grant RTL.
     - ``model/grant_check.py``, run: node-only, triangle-only and spacings 2, 4, 5, 10 and 20 at 1.000. Testbench
       runs ``workload`` and ``spacing`` on the RTL, 1.000 for the workload's mix and each spacing, pass. Unit test
       ``tests/unit/run_grant.sh``, passes.
   * - DR-5
     - One busy bit per array and cycle forbids two triangles that use different multipliers in one cycle.
     - high
     - Forbidden distances are computed per unit (each multiplier, each adder and the result port). The triangle table
       is modulo 7 on every unit.
     - ``rtu_model.schedule.check_tables`` and the independent unit-claim check in ``rtu_model.grant``, run.
   * - DR-6
     - M = 2 cannot sustain one request a cycle (triangle interval 10).
     - medium
     - ``MULTS_PER_TILE`` is 3.
     - First synthesis of the tile at M = 3: 37,679 cells (``runs/tile_synthesis.rst``), run.
   * - DR-7
     - Three-beat triangle fills during node traffic drop ``req_ready`` one cycle in three.
     - medium
     - A complete entry is written in the first cycle in which its store is not read, and only the ready flag of the
       kind that reads that store is held low, after 4 waiting cycles.
     - Testbench run ``fill_traffic``: the triangle fill costs no node cycle, three node fills cost three, passes.
   * - DR-8
     - Tile pins on the west edge make every lane return west on M6, 94% of the tracks at the first column cut.
     - medium
     - Broadcast inputs on the tile's south edge on M5, lanes turning on M7 over their column.
     - First top global route (``runs/top_place_1.rst``): the lanes cross the column cuts on M6 and M7; the
       overflow there came from the power grid's via landings on M6, still open.
   * - DR-9
     - The top's area was underestimated (scan flops of 0.36 um2).
     - medium
     - Top region about 110 um wide.
     - First top synthesis, 21,030 cells (``runs/top_place_1.rst``). The utilization target is still open.
   * - DR-10
     - Output budgets read against the full insertion delay.
     - medium
     - Budgets count from the mean clock arrival at the level's registers, as the sign-off command applies them.
     - Sign-off clocks check, not yet run.
   * - DR-11
     - A degenerate triangle (A = B = C) gives U = V = W = det = T = 0 and hits.
     - medium
     - det = 0 is a miss.
     - ``model/test_model.py`` (36,490 degenerate cases miss), run. Testbench run ``corners``, passes.
   * - DR-12
     - Several figures of the plan were wrong (triangle interval at M = 4, spare triangle cycles, typical-only SRAM model).
     - low
     - Figures corrected in the specification.
     - Specification tables.
   * - DR-13
     - A wrong ``axi_clk_en`` phase shrinks the AXI input window or makes the AXI logic take each beat twice.
     - low
     - The integration notes state the phase rule.
     - Testbench assertion on the phase in every run, passes, and fails on a skipped toggle.
   * - DR-14
     - A node held off by a forced fill bubble moves one cycle and lands on a triangle's return slot. The plan accepted
       it and discarded it, and the traversal unit waits for a result that never comes.
     - high
     - The return-slot vector is part of each ready flag, and ``req_ready`` is selected by the request's kind. Nothing
       accepted is discarded.
     - ``rtu_model.grant`` (ready includes the slot), run. Testbench run ``slot`` (8 held-off nodes), passes.
   * - DR-15
     - The plan's triangle latency counted only the dependency chain. With the multiplier conflicts of a modulo-7
       table, T is ready at tile cycle 27, not 24.
     - high
     - The complete table was searched (``model/schedule_search.py`` with z3): 27 is the shortest, and U and V leave in
       the beat before T and det. The triangle latency is 36 of the allowed 40.
     - ``model/grant_check.py`` (table check), run.
   * - DR-16
     - Three nodes to one triangle (a triangle every fourth cycle) cannot run at one request a cycle, because a
       modulo-7 table only guarantees a second triangle on a tile at multiples of 7.
     - high
     - The search also required the triangle table to be free of self collisions at 8, 10, 16, 20 and 24, and L_T -
       L_N is set to 20. Every spacing that divides 20 runs at 1.0.
     - ``model/grant_check.py``, run: spacing 4 at 1.000. Spreads of 7, 8, 9 and 13 triangles in 20 (0.769 to 0.870)
       and the burst of 8 in 20 (0.588) miss requirement 1. They are listed in the script with their rates, and the
       check fails if the list stops matching. Testbench run ``spacing`` measures the burst of 8 on the RTL at
       0.589 (``runs/signoff.csv``). Open.
   * - DR-17
     - An asynchronous reset assertion reaches synchronously reset flops at any point in the cycle.
     - medium
     - Each reset synchronizer output passes two ordinary flops of its domain before use. The port hold of DR-19 is
       the one exception, and it reaches only port outputs, flops that the same reset clears, and one-cycle
       flags. State that outlives a reset (the stores, the write sequencer, the configuration under a core reset and
       the counter clear toggles under an AXI reset) takes such a flag's output, one cycle later, never the hold.
     - ``rtl/rtu_reset_sync.sv`` (two ordinary flops after the two asynchronous ones). Testbench runs ``reset_core``
       and ``reset_axi`` (each reset alone in mid-traffic), pass, and so does the sign-off crossings check on the
       top's final stage. Open weakness: a flag that takes the hold at the edge where the pin falls has one cycle to
       settle before the state behind it reads it, against two ordinary flops in the synchronizer. No figure of the
       settling margin has been worked out.
   * - DR-18
     - A core reset while a complete fill entry waits for its write slot discards it, although the L1 saw every beat
       accepted.
     - medium
     - A core reset discards only a partly received entry. The write sequencer writes complete entries and their links
       before it takes the reset. ``fill_ready`` and the fill unit's accept both take the reset from the
       synchronizer's first ordinary flop, so the port refuses from e2 after a fall of ``rst_n`` and a beat offered at
       e1 while ``fill_ready`` is high is taken on both sides. A last beat taken there has its entry written, and any
       other beat is cleared with the held beats.
     - Testbench runs ``reset_core`` (node 20's last beat just before the reset is written) and ``reset_pulse`` (its
       first part, also run alone as ``reset_fill``: a last beat offered at e1 of an early or a late fall, the
       entry read back as the handshake at e1 gives, with the entry sent again after the release and ``fill_ready``
       compared with the interface notes in every cycle), pass. ``scripts/reset_fall.tcl`` fails if the fall of
       ``rst_n`` reaches ``fill_ready``.
   * - DR-19
     - A reset pulse shorter than the synchronizer's two clocked stages lets the ports take transfers that the late
       internal reset then drops. With ``rst_n`` low at one edge, a request and a fill beat are accepted at that edge
       and the next, and the request's result never appears. An AXI reset that holds no ``aclk`` edge lets a write to
       ``TILE_EN`` be answered OKAY and then undone, and a response held by ``rready`` low stays valid after the
       release.
     - high
     - Each synchronizer gives a hold from the pin's fall to the release. It takes ``req_ready`` and ``res_valid`` low
       for a core reset, and the AXI readies, ``bvalid`` and ``rvalid`` low for an AXI reset. ``fill_ready`` follows
       the core synchronizer's first ordinary flop instead (DR-18), which takes every pulse at the next edge. The
       fall of ``rst_n`` reaches its ports within 380 ps (``scripts/reset_fall.tcl``), so they refuse at every edge
       at least 800 ps after the fall, and that of ``axi_rst_n`` within 344 ps. For that, ``rst_n`` sits on the west
       edge beside the ports it takes low, the synchronizers' asynchronous flops stand beside their pins, and only
       the first of them is checked for removal and set through a buffer of its own, so that the removal's hold
       delay lies off the fall's way.
     - Testbench run ``reset_pulse`` (core pulses of zero to three edges, AXI pulses of zero and one ``aclk``
       edge, held responses across AXI pulses of one and two), passes. ``scripts/reset_fall.tcl`` passes on the
       final stage of the top, 13_eco of ``runs/top_route_12.rst`` (206.2 and 242.2 ps to ``req_ready`` and
       ``res_valid``, 201.7 to 210.0 ps to the AXI ports, no path to ``fill_ready``). Closed.
