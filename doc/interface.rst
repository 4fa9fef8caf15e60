Doilyn-RTU interface
====================

The unit has one clock input, two resets, three valid/ready streams on the west edge (requests, results and fills),
an AXI4-Lite slave on the south edge and sixteen scan chains. Every stream transfers a word at a rising edge of
``clk`` at which its valid and ready are both high. Cycle numbers below count from the cycle of the request
handshake (cycle 0), and a cycle ends on the rising edge that starts the next one.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 0.937 ns. Every other clock is derived from it.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asserted asynchronously, released on ``clk``.
   * - ``req_valid``
     - in
     - 1
     - A request is offered.
   * - ``req_ready``
     - out
     - 1
     - The offered request is accepted at this edge if ``req_valid`` is high. It depends on ``req_data[422]``.
   * - ``req_data``
     - in
     - 512
     - Request word.
   * - ``res_valid``
     - out
     - 1
     - A result is presented, for exactly one cycle.
   * - ``res_ready``
     - in
     - 1
     - The result is taken. A result that meets ``res_ready`` low is dropped.
   * - ``res_data``
     - out
     - 288
     - Result word.
   * - ``fill_valid``
     - in
     - 1
     - A fill beat is offered.
   * - ``fill_ready``
     - out
     - 1
     - The fill beat is accepted at this edge if ``fill_valid`` is high.
   * - ``fill_addr``
     - in
     - 12
     - Store, entry and beat of the fill beat.
   * - ``fill_data``
     - in
     - 128
     - Fill beat.
   * - ``axi_clk_en``
     - in
     - 1
     - High in the ``clk`` cycle that ends on a rising edge of the AXI clock ``aclk``, so high in every
       second cycle.
   * - ``axi_rst_n``
     - in
     - 1
     - AXI reset, active low, asserted asynchronously, released on ``aclk``.
   * - ``s_axi_*``
     - 
     - 
     - AXI4-Lite slave on ``aclk``: ``awvalid``, ``awready``, ``awaddr[11:0]``, ``wvalid``, ``wready``,
       ``wdata[31:0]``, ``wstrb[3:0]``, ``bvalid``, ``bready``, ``bresp[1:0]``, ``arvalid``, ``arready``,
       ``araddr[11:0]``, ``rvalid``, ``rready``, ``rdata[31:0]``, ``rresp[1:0]``. ``awprot`` and ``arprot``
       are not present.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Low in functional operation.
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs.

The AXI clock is ``clk`` gated by ``axi_clk_en``, so the AXI ports are timed against the rising edges of ``clk``
that follow a cycle with ``axi_clk_en`` high. The driver of ``axi_clk_en`` must keep it high in exactly every second
cycle. The phase is free, but it must not change while an AXI transfer is open.

Request word
------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [95:0]
     - Origin x, y, z, each binary32, x in the low word
   * - [191:96]
     - Inverse direction x, y, z
   * - [287:192]
     - Origin times inverse direction x, y, z (not used)
   * - [383:288]
     - Shear constants Sx, Sy, Sz
   * - [415:384]
     - t-max
   * - [417:416], [419:418], [421:420]
     - Axis permutation kx, ky, kz. The value 3 reads as 2.
   * - [422]
     - Kind: 0 node, 1 triangle
   * - [430:423]
     - Node or triangle index
   * - [446:431]
     - Tag, returned with the result
   * - [511:447]
     - Reserved, ignored

Result word
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [15:0]
     - Tag of the request
   * - [16]
     - Kind: 0 node, 1 triangle
   * - [17+65i+64:17+65i]
     - Node, sorted child i (i = 0 to 3): {link[31:0], distance[31:0], hit}, hit in the lowest bit
   * - [17]
     - Triangle hit
   * - [49:18], [81:50], [113:82], [145:114]
     - Triangle T, det, U and V
   * - [177:146]
     - Triangle ID
   * - other bits
     - 0

Children are sorted with hits first by increasing distance, compared as the unsigned bits [30:0], ties in child
order, then misses in child order. A miss carries distance 0 and its link. The arithmetic and the hit rules are in
the specification.

Latency and ordering
--------------------

A node request accepted in cycle 0 has ``res_valid`` high in cycle 16, a triangle request in cycle 36, whatever the
mix of requests. Results therefore return in the order of their due cycles, not of their requests.

Only one result may be due in a cycle. The unit keeps a vector of the due cycles of the requests in flight and holds
``req_ready`` low for a request whose kind's due cycle is already taken, that is for a node 20 cycles after a
triangle was accepted. Such a request is never accepted and discarded; it stays offered until ready rises. A cycle
in which a valid node is offered while its due cycle is taken is counted in ``SLOT_STALL_COUNT`` and sets ``STATUS``
bit 2, whatever else holds its flag low.

``req_ready`` is the registered flag of the kind in ``req_data[422]``, so it may change within a cycle in which
``req_data`` changes. The flag of a kind is low when no tiles are free for it, when its due cycle is taken, for one
cycle when a store write has waited (see the fill port), when ``CTRL.enable`` is 0 and during a core reset.
The traversal unit may offer a request and withdraw it before it is accepted.

A result is presented for one cycle only. If ``res_ready`` is low in that cycle, the result is dropped, counted in
``DROP_COUNT`` and ``STATUS`` bit 1 is set. The unit never holds a result back, because a later result may be due
in the next cycle.

Fill port
---------

``fill_addr[2:0]`` is the beat, ``fill_addr[10:3]`` the entry and ``fill_addr[11]`` the store (0 node, 1
triangle). A node entry takes beats 0 to 6, beat b holding record bits [128b+127:128b]. A triangle entry takes beats
0 to 2, and beat 2 holds record bits [319:256] in ``fill_data[63:0]``, with ``fill_data[127:64]`` ignored. A beat
with a higher number is accepted and dropped.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Record bits
     - Node entry
   * - [192c+191:192c]
     - Child box c (c = 0 to 3): lo x, y, z, then hi x, y, z
   * - [768+32c+31:768+32c]
     - Link of child c

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Record bits
     - Triangle entry
   * - [95:0], [191:96], [287:192]
     - Vertices A, B and C, each x, y, z
   * - [319:288]
     - Triangle ID

Beats are held per store by beat number, and the last beat of a store (6 or 2) writes the entry that its own
address names from the held beats. Beats need not arrive in order, and a beat that is not resent keeps the value
last received for that beat number (zero after a core reset). Beats of the two stores may be interleaved.

The entry is written to every macro of its store in one cycle. If the last beat is accepted in cycle a, the write
takes place in the first cycle from a + 1 on in which no request reads that store (a request reads its store in its
cycle 1). If the store is read in cycles a + 1 to a + 4, the ready flag of the kind that reads it is low in cycle
a + 5, and the write takes place at the latest in cycle a + 6. Each such cycle is counted in ``BUBBLE_COUNT``.

The write cycle w is the ordering point. A request accepted in cycle w - 1 or earlier reads the old entry, one
accepted in cycle w or later the new one. For a node the link word is written in cycle w + 13, the cycle in which
a request accepted in cycle w - 1 reads its links, so every request sees the boxes and links of one version of the
node. The link words wait in a queue of three entries, and a node written in cycle w holds its link word in the
queue in cycles w + 1 to w + 13. ``fill_ready`` is low from cycle a + 1 through the write cycle w, while the link
queue is full, and during a core reset. A fill of the entry that a request in flight is reading does not change
that request's result.

Resets
------

Both resets are asserted asynchronously and pass two asynchronous flops and two ordinary flops of their own clock,
so the internal resets assert and release on a clock edge. The ports of a domain refuse transfers from the fall of
its reset pin until its internal reset is released, except the fill port, which refuses from the second clock edge
after the fall.

If ``rst_n`` falls before clock edge e1, ``req_ready`` and ``res_valid`` are low from the fall, so no request is
accepted at e1 or later. The last result presented is the one due in the cycle that ends at the edge before e1. The
fall is asynchronous and reaches these ports through the synchronizer's asynchronous flop within 380 ps (checked by
``scripts/reset_fall.tcl`` on the routed top), so they refuse at e1 when ``rst_n`` falls at least 800 ps before it,
that is up to 137 ps after the edge before e1. A later fall within the 360 ps input budget is refused from the edge
after e1. Because the L1 may then see ``req_ready`` high at e1, the grant decides a request offered at e1 from its
ready flag alone, whichever value the L1 saw, and drops it with the others in flight.

``fill_ready`` takes the reset from the synchronizer's first ordinary flop, which takes the fall at e1 for every fall
within the input budget. ``fill_ready`` therefore keeps its value up to e1 and is low from the cycle after e1 until
the release, so the fill port refuses from e2. A beat offered at e1 while ``fill_ready`` is high is transferred, as at any other edge.
A last beat completes its entry, which is written with its link word, and any other beat is cleared with the held
beats. The L1 and the unit see the same handshake at every edge, whenever ``rst_n`` falls.

The core's internal reset asserts at e2, and the AXI readies follow it, so they are low from the cycle after e2 and an
AXI handshake can still take place at e2 if it is a rising edge of ``aclk``.

If ``axi_rst_n`` falls before ``aclk`` edge a1, the AXI readies, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low from
the fall, so no AXI handshake takes place at a1 or later. The fall reaches these ports within 344 ps, which a fall
within the 750 ps input budget leaves before a1 (``scripts/reset_fall.tcl``). After the release, ``s_axi_bvalid`` and ``s_axi_rvalid``
stay low until a transfer accepted after it is answered. The AXI reset asserts at a2 and returns ``CTRL`` and
``TILE_EN`` to their reset values at a3. The ready flags act on these values from the second ``clk`` cycle after
a3.

If ``rst_n`` rises before clock edge e1, the core's internal reset is released at edge e4, ``fill_ready`` can be high
from the cycle after e4, and ``req_ready`` from the cycle after e5, so the first request can be accepted at edge e6.
The AXI readies rise with ``fill_ready``, and the first AXI handshake takes place at the next rising edge of
``aclk``. The AXI reset counts edges of ``aclk`` in the same way: released at ``aclk`` edge a4, the readies are high
after it and the first handshake is at a5.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - Effect
   * - Core (``rst_n``)
     - Drops every request in flight (their results never appear), clears the grant state, the due-cycle vector, the
       held fill beats, the counters and ``STATUS``, and holds ``req_ready``, ``fill_ready``, ``res_valid`` and
       the AXI readies low. The stores keep their contents. A complete fill entry and its link word are still
       written, and the write sequencer is cleared when the reset has lasted 32 cycles, so ``rst_n`` must be held
       low for at least 40 cycles at power-on.
   * - AXI (``axi_rst_n``)
     - Returns ``CTRL`` and ``TILE_EN`` to their reset values (enabled, all tiles on), ends any open AXI transfer
       without a response, and holds the AXI readies, ``s_axi_bvalid`` and ``s_axi_rvalid`` low. Requests,
       results, fills and counters continue, and ``STATUS`` keeps its flags.

An AXI access while the core is in reset waits, because the AXI readies are low while either domain is in reset.
It completes after both resets have ended.

Registers
---------

The registers are 32 bits wide at word addresses. Address bits [1:0] are ignored. Byte strobes apply to writable
bytes. Reads of unmapped addresses return 0, writes to them and to read-only fields are ignored, and every response
is OKAY.

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 12 46

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ``ID``
     - RO
     - 0x52545501
     - Identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0x1
     - Bit 0 enable: while 0, both ready flags are low and requests are held off, and requests in flight complete.
       Bit 1 clear: writing 1 clears every counter, and the bit reads 0.
   * - 0x008
     - ``TILE_EN``
     - RW
     - 0xFFF
     - Bit g enables tile g (g = row x 4 + column, row 0 south, column 0 west). Operations in flight on a tile
       that is switched off complete. A node needs one enabled tile in each column.
   * - 0x00C
     - ``STATUS``
     - RO, W1C
     - 0x0
     - Bit 1 a result was dropped. Bit 2 a request was held off by its due cycle. Both are sticky and cleared
       by writing 1. Bit 0 reads 0. (A core reset cannot be read here, because the AXI port is held off
       during it.)
   * - 0x010
     - ``NODE_COUNT``
     - RO
     - 0
     - Node requests accepted
   * - 0x014
     - ``TRIANGLE_COUNT``
     - RO
     - 0
     - Triangle requests accepted
   * - 0x018
     - ``DROP_COUNT``
     - RO
     - 0
     - Results dropped at ``res_ready`` low
   * - 0x01C
     - ``SLOT_STALL_COUNT``
     - RO
     - 0
     - Cycles in which a valid request was held off by its due cycle
   * - 0x020
     - ``FILL_COUNT``
     - RO
     - 0
     - Fill entries written
   * - 0x024
     - ``BUBBLE_COUNT``
     - RO
     - 0
     - Cycles in which a ready flag was held low for a store write

The counters are 32 bits and wrap. They count in the core clock domain, are cleared by a core reset and by
``CTRL`` bit 1, and keep their value through an AXI reset.

A write takes effect at the later of its AW and W handshakes. If the previous write's response is still waiting for
``bready`` then, the write waits too and takes effect at that response's handshake. Cycle 0 of a write is the cycle
that ends on that edge, and cycle 0 of a read the cycle that ends on its AR handshake. Both are rising edges of
``aclk``, and the cycles below are ``clk`` cycles. A change of ``CTRL`` or ``TILE_EN`` acts on the ready flags from
cycle 2 of the write.

Events reach the counters with different delays, so the figures differ by register. The table gives, for each
counter and ``STATUS`` bit, the last event cycle that a read includes and the first event cycle that is left counted
after a write of ``CTRL`` bit 1 (for the counters) or of 1 to the ``STATUS`` bit. Events before that cycle are
cleared. The figures are the same for either phase of ``aclk``.

.. list-table::
   :header-rows: 1
   :widths: 28 40 16 16

   * - Register
     - Event cycle
     - Last cycle read
     - First cycle kept
   * - ``NODE_COUNT``, ``TRIANGLE_COUNT``
     - Request handshake
     - -2
     - 2
   * - ``DROP_COUNT``, ``STATUS`` bit 1
     - Result presented while ``res_ready`` is low
     - -2
     - 2
   * - ``SLOT_STALL_COUNT``, ``STATUS`` bit 2
     - Valid node offered while its due cycle is taken
     - -2
     - 2
   * - ``FILL_COUNT``
     - Write cycle w of the entry
     - -1
     - 3
   * - ``BUBBLE_COUNT``
     - Ready flag held low for a store write
     - -1
     - 3

Scan
----

In shift mode ``scan_en`` is high and every clock gate is open. Chain k runs from ``scan_in[k]`` through scan chains
3k, 3k + 1 and 3k + 2 of the tiles (tile chain n is chain n mod 4 of tile n div 4) and flops of the top to
``scan_out[k]``. The chains' order is set by placement and listed by the flow. The asynchronous flops of the two
reset synchronizers are not on any chain. ``rst_n`` and ``axi_rst_n`` are held high while the chains shift; the
shift constraints time nothing from them.
