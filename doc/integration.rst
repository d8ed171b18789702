Lashings-NFA integration notes
==============================

Lashings-NFA (``nfa_cluster``) is one regular-expression cluster of the
inspection chip, placed four times. It takes packets from the parser on a
64-bit stream port, sends match results to the result queue, and is loaded
and tested over the chip's register ring. The ports, registers and frame
format are given in the Lashings-NFA interface specification, and the
behaviour in the Lashings-NFA specification. These notes give what the chip
around the cluster must provide and how software uses it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Entry
     - Notes
   * - ``core_clk``
     - 1176 ps (850 MHz)
     - south-west corner
     - delivered there by the chip's clock spine; insertion at most 600 ps
       and skew at most 100 ps, to balance with the neighbouring clusters
   * - ``ring_clk``
     - 10 ns (100 MHz)
     - south edge
     - asynchronous to ``core_clk``, any phase

In the scan shift mode both clocks run at 10 ns and ``scan_en`` is 1, which
forces every clock gate on. The cluster has ten scan chains on ``scan_in``
and ``scan_out``. Every stage of a chain inverts, because the scan flops have
only an inverted output.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low. Either can be asserted
asynchronously, alone or with the other, and each must be held low for at
least 40 ns. Release is synchronized inside the cluster.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
     - Ports during reset
   * - ``core_rst_n``
     - stream and result traffic, flow bindings and contexts in the tiles,
       flow valid bits, ``CTRL`` (every tile disabled)
     - class rows, tile configuration, the context store's rows
     - ``s_axis_tready`` and ``m_res_valid`` are 0
   * - ``ring_rst_n``
     - the ring node, the request in the configuration controller, the class
       row being assembled
     - all traffic on the stream and result ports
     - ``ring_in_ready`` and ``ring_out_valid`` are 0

A ring request that a core reset cuts off is answered with status
``ABORTED`` and must be sent again. After a core reset the tiles must be
enabled again by a write to ``CTRL``. Because the flow valid bits are
cleared, every flow starts from the initial context.

Stream input
------------

The parser must keep this contract, which the testbench asserts:

* At most one packet is open for each enabled tile, and the limit is lowered
  before a tile is disabled.
* Beats of one flow arrive in order, with ``s_axis_tuser`` naming the flow.
  Beats of different flows may interleave freely.
* ``s_axis_tkeep`` is contiguous from lane 0.

With more open packets than enabled tiles the port can block for good,
because a first beat that no tile can take holds up the last beats of the
open packets behind it. The rated rate of at least seven bytes per cycle
holds for 256-byte packets from 64 flows with eight packets open. The port's
input delay budget is 440 ps, so the parser must be adjacent to the west
edge.

Results
-------

At most one result leaves per cycle on ``m_res_*``, with an output delay
budget of 620 ps. Results of one packet leave in byte order, and results of
different tiles in a free order. When a flow's successive packets run in
different tiles, the byte offset in the result gives their order. No result
is dropped: when ``m_res_ready`` stays low the cluster stops taking beats.
The latency limit of 12 cycles applies to the first byte of a beat (10
cycles in the plan). Rule sets are expected to fire about once per packet,
because eight busy tiles can produce more results than one per cycle.

Register ring
-------------

The cluster is one node of the chip's daisy-chained ring. A request carries a
hop count, which is the number of nodes that it must pass before the one that
takes it. Every node takes a request whose hop count is 0 and lowers the hop
count of any other by one, and responses pass every node unchanged. The
cluster answers each request it takes with exactly one response, in the order
of the requests. It holds at most four unanswered requests, and while it
holds four its node takes no further frame, including frames for nodes
further along. The ring master should therefore keep at most four requests
outstanding for each cluster. The ring ports have 4 ns of
the ring period on each side.

Loading rules
-------------

Every tile runs the same rule set, and rules are written only while every
tile is disabled and drained. A rule write at any other time is answered
``REJECTED`` and has no effect.

1. The parser lowers its open-packet limit to zero and closes its open
   packets.
2. Write ``CTRL`` = 0.
3. Read ``STATUS`` until bits 7:0 are all 1. A tile is drained once its bytes
   and results have left and its last flow has been saved.
4. For each byte value b, write ``CLASS_ROW`` with tile 8 (all tiles) and
   byte b, then ``CLASS_DATA`` words 0 to 7. Word 7 writes the row.
5. Write each tile configuration word through the broadcast address
   (``TILE_CFG`` with t = 8): the state words ``0x000`` to ``0x0FF`` and the
   counter words ``0x100`` to ``0x10F``.
6. Write ``CTRL`` with the tiles to enable, and raise the parser's limit to
   their number.

A full load is about 2,600 ring writes. The first ``CTRL`` write after a rule
change that enables a tile clears every flow's valid bit, so no context saved
under the old rules is restored under the new ones.

Flow reset
----------

When a flow ID is reused for a new connection, write its number to
``FLOW_RESET``. The response comes once the flow's context has been dropped,
and its next packet starts from the initial context. The parser must send no
packet of that flow until the response has arrived. If it does, the reset
waits until that packet has finished. Other flows are not affected.

Memory BIST
-----------

BIST runs March C- on all twelve macros at once. It is started like a rule
write, with every tile disabled and drained, by writing 1 to ``BIST``, and
``BIST`` is read until bit 1 (done) is 1. Bit 2 is 1 when every macro passed,
and bits 15:4 name the failing macros. ``CTRL`` must not be written while
BIST runs, because the cluster does not refuse that write. BIST overwrites
the class rows and every context, so the rules must be loaded again
afterwards.

Physical interface
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - outline
     - about 520 x 215 um (plan)
   * - stream and result pins
     - west edge
   * - ring, clocks, resets and scan pins
     - south edge, ``core_clk`` at the south-west corner
   * - signal routing
     - M1 to M7, with M8 and M9 for power only
   * - power
     - M8 and M9 meshes, fed from VDD and VSS bumps alternating at a 50 um
       pitch over the whole cluster
   * - static drop
     - at most 3% per rail at 1.25 times full-load power

Hand-off views
--------------

The Makefile builds these views for ``nfa_tile`` and ``nfa_cluster`` from
the routed databases.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - layout, with the tile and SRAM layouts merged into the cluster's
   * - LEF
     - abstract with pins and obstructions
   * - Liberty
     - timing view at the SS, TT and FF corners
   * - netlist
     - Verilog netlist after scan insertion and routing
   * - SPEF
     - extracted parasitics for each corner
   * - SDC
     - constraints for the ``func`` and ``shift`` modes

The SRAM views are typical only, so timing through the macros carries a 10%
derate and is an estimate, and every power figure that includes the SRAMs is
an estimate.

Status
------

The design is not signed off yet.
