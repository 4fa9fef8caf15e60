Tile synthesis and sizing
=========================

We synthesized ``rtu_tile`` at ``MULTS_PER_TILE`` = 3 (commit b00b559) with ``make -f flow/lib/block.mk
BLOCK=rtu_tile synth``: Yosys with ``read_slang``, ``abc_speed`` mapping onto the LVT cells at the slow corner for a
937 ps clock, flops on DFFHQNx1 (the scan swap follows at the floorplan).

The first attempt stopped with an assertion in ``write_verilog``: Yosys had turned the tile's unpacked delay-line
arrays (``tmax_s``, ``m_szc_s``, ``u_s``, ``v_s``, ``inside_s``) into memories. We replaced them by one named register
per stage (``tmax_s7`` and so on), which also keeps the ``_s<N>`` stage suffix on every flop.

.. code-block:: text

   37679 5.14E+03 cells
    7453 2.17E+03   DFFHQNx1_ASAP7_75t_L
    6802    297.519 INVx1_ASAP7_75t_L
    1914    139.531 BUFx2_ASAP7_75t_L
    1546    202.866 MAJx2_ASAP7_75t_L
      50     13.122 ICGx1_ASAP7_75t_R

Sizing
------

The tile has 37,679 cells and 5,144 um2 before scan, 40% above the plan's 27,000. The parameter cannot close the
gap. ``MULTS_PER_TILE`` = 2 cannot hold one request a cycle with this grant (the design review's finding, and the
plan's table), and one multiplier with its operand muxes is about 3,800 cells, so 4 would give about 41,500 cells and
a new reservation table. We keep ``MULTS_PER_TILE`` = 3, the value nearest 27,000 within the accepted 3 or 4.

Most of the excess is storage, not arithmetic. The tile holds 7,453 flops, because the operands of the 28-cycle
triangle schedule wait in delay lines for their turn on a shared unit, and ASAP7's flops have only an inverted output,
so synthesis adds about one inverter a flop (6,802). The tile's estimate in the plan counted neither. The larger tile
moves the outline: at 58% utilization the tile is about 90 x 110 um instead of 71 x 85 um.

Not checked in this run: timing (the netlist was not timed), scan, placement.
