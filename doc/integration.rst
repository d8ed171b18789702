Lashings-NFA integration notes
==============================

Lashings-NFA (``nfa_cluster``) is one regular-expression cluster of the
inspection chip, placed four times. It takes packets from the parser on a
64-bit stream port, sends match results to the result queue, and is loaded
and tested over the chip's register ring. The ports, registers and frame
format are given in the Lashings-NFA interface specification, and the
behaviour in the Lashings-NFA specification. These notes give what the chip
around the cluster must provide and how software uses it.

Both levels pass the sign-off command. The clock insertion and skew across
the hierarchy meet the specification's limits on the layout flow's
extraction and miss them on the sign-off command's, whose extraction takes
the wide clock wires at the default width, so the design is not signed off.
Figures marked with a run come from the run record of that title. The
release 1.2 run (run record Release 1.2 sign-off run) built the layouts that
these notes describe, from commit f53da28, and the later sections give what
releases 1.3 to 1.7 change; the release 1.5 run (run record Release 1.5
sign-off run) rebuilt releases 1.2 to 1.5 from commit 3f5b651, the second
release 1.6 run (run record Release 1.6 second sign-off run) built release
1.4's tile and release 1.6's new top from commit 84cbcba, and the release
1.7 run (run record Release 1.7 sign-off run) built release 1.4's tile and
release 1.7's new top from commit 14659c6.

Physical interface
------------------

The cluster is a hard macro with its supplies on M8 and M9. Its abstract
(run record Hand-off views and their readback) gives these figures.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - outline
     - 546.264 x 293.76 um, origin at the south-west corner
   * - west edge pins
     - 117 on M4, 0.48 x 0.024 um, between y = 67.212 and 226.524 um:
       ``s_axis_*`` and ``m_res_*``
   * - south edge pins
     - 93 on M5, 0.024 x 0.48 um, between x = 1.980 and 31.260 um:
       ``core_clk`` (at x = 1.980 um), ``ring_clk``, both resets, the ring
       ports, ``scan_en``, ``scan_in`` and ``scan_out``
   * - north and east edges
     - no pins
   * - signal routing inside
     - M1 to M7, with M1 to M9 obstructed over the whole outline
   * - M8 (horizontal) and M9 (vertical)
     - supply straps only, 2 um wide at a 10 um pitch on each layer, VDD
       centred at 3 + 10k um and VSS at 7 + 10k um from the die's
       south-west corner, reaching every edge

The abstract gives each supply only as the straps' ends at the die edge.
The chip connects its bumps to the straps inside the outline, from the
positions above or the GDS.

The bumps form one array at a 50 um pitch over the whole cluster, centred at
x = 25 + 50i um and y = 25 + 50j um, with VDD where i + j is even and VSS
where it is odd (33 of each). Each bump lands on its own rail's M9 strap,
which lies 2 um west of the bump's centre for VDD and 2 um east for VSS.
The chip must keep its own M8 and M9 use over the cluster to this pattern,
and route no signal there.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, functional
     - Period, shift
     - Entry
   * - ``core_clk``
     - 1176 ps (850 MHz)
     - 10 ns
     - south edge, x = 1.980 um, where the chip's spine delivers it
   * - ``ring_clk``
     - 10 ns (100 MHz), asynchronous to ``core_clk``
     - 10 ns
     - south edge

``core_clk`` runs from the south-west corner along a placed trunk of two
buffers to the root at the centre of the spine. From there a placed H-tree
on a wide rule reaches the eight tile clock pins over equal wire, and the
top's own tree reaches its registers and SRAMs, balanced after routing to
the middle of the tile flops' band. The neighbouring clusters are balanced
to its insertion. The figures below are at SS, from the ``core_clk`` port
to every flop and SRAM clock pin, tile flops included, and the skew is that
of the worst pair with the derate of their common path credited.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow's extraction
     - Sign-off parasitics
     - Limit
   * - insertion, nominal
     - 511.1 to 541.0 ps (mean 524.8); top flops 511.4 to 540.5 ps, SRAMs
       513.3 to 531.6 ps, tile pins 299.5 to 301.8 ps
     - 541.5 to 589.2 ps (mean 563.1); tile pins 327.5 to 346.4 ps
     -
   * - insertion, with 5% derates
     - early 465.4 ps, late 568.1 ps
     - early 488.9 ps, late 618.6 ps
     - 600 ps
   * - skew, nominal spread
     - 29.9 ps
     - 47.7 ps
     -
   * - skew, with 5% derates
     - 89.9 ps with the common path credited (102.7 ps without)
     - 105.5 ps (129.7 ps without)
     - 100 ps

These come from the flat clock report of the release run (run record
Release 1.2 sign-off run), with the tiles on their sign-off parasitics and
the top on two extractions of the same layout. The sign-off command's
extraction takes the trunk's and H-tree's 0.16 um wires at the default
width, with 3.2 to 3.9 times their resistance (run record Sign-off
extraction of the wide clock rule), so its figures miss both limits. The
layout flow's extraction, which follows the width, meets both, and stands
in for the limits. The hand-off SPEF is the sign-off command's, so a chip
that times the cluster flat with it sees the later figures. The cluster's
timing views fold the sign-off insertion into their arcs.

Each tile's tree adds this much from its clock pin to its flops, timed on
the tile alone with an ideal edge at the pin, as its timing views of the
release run give it. At the top the pin sees the slew of the H-tree's pair
buffer, and the same flops read 211.5 to 239.5 ps nominal at SS on the
flow's extraction.

.. list-table::
   :header-rows: 1

   * - Corner
     - Nominal
     - With 5% derates, early to late
   * - SS
     - 187.6 to 230.1 ps
     - 178.2 to 241.6 ps
   * - TT
     - 135.0 to 166.4 ps
     - 128.2 to 174.7 ps
   * - FF
     - 105.1 to 130.5 ps
     - 99.9 to 137.0 ps

Port budgets
------------

The budgets below are the chip's share of each port path, as the cluster's
SDC sets them. Every minimum is 0. Each delay counts from the clock's mean
arrival at the cluster's own registers, so the chip's registers on the far
side must be clocked at that arrival. Each handed-off SDC names the
register that stands for it at its corner. In the release run the top's
registers arrive at 557.7 ps mean, nominal at SS on the sign-off
parasitics (522.3 ps on the flow's extraction); the FF figure was not
measured for this release, and was 382.8 ps on the first-pass layouts (run
record Flat clock skew and the flat hold gap). The setup uncertainty is 35 ps and the hold uncertainty 8 ps in
both modes. Inputs are driven by ``BUFx4_ASAP7_75t_L``. Outputs carry
4 fF, and ``m_res_*`` 10 fF.

.. list-table::
   :header-rows: 1

   * - Mode
     - Interface
     - Ports
     - Clock
     - Budget outside the cluster
   * - func
     - stream
     - ``s_axis_tvalid``, ``tdata``, ``tkeep``, ``tlast``, ``tuser`` in,
       ``s_axis_tready`` out
     - ``core_clk``
     - 440 ps each way
   * - func
     - results
     - ``m_res_valid``, ``m_res_data`` out, ``m_res_ready`` in
     - ``core_clk``
     - 620 ps each way
   * - func
     - ring
     - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4 ns each way
   * - func
     - scan, chains 0 to 8
     - ``scan_in[8:0]`` in, ``scan_out[8:0]`` out
     - ``core_clk``
     - 588 ps in, 235 ps out
   * - func
     - scan, chain 9
     - ``scan_in[9]``, ``scan_out[9]``
     - ``ring_clk``
     - 5 ns each way
   * - func
     - test mode
     - ``scan_en``
     - none
     - held at 0
   * - shift
     - every port but the clocks, resets and ``scan_en``
     - core-domain ports and chains 0 to 8, ring ports and chain 9
     - ``core_clk``, ``ring_clk``
     - 4 ns each way
   * - shift
     - test mode
     - ``scan_en``
     - none
     - held at 1
   * - both
     - resets
     - ``core_rst_n``, ``ring_rst_n``
     - asynchronous
     - at most one clock period (1176 ps in func, 10 ns in shift) from the
       port to the synchronizers inside, with no hold check

The parser must therefore stand next to the west edge, and the result
queue may stand across the die.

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
       flow valid bits, ``CTRL`` (every tile disabled), a BIST run and
       ``BIST`` (the rules must then be loaded again)
     - class rows, tile configuration, the context store's rows,
       ``CLASS_ROW`` and the class row being assembled
     - ``s_axis_tready`` and ``m_res_valid`` are 0
   * - ``ring_rst_n``
     - the ring node, the request in the configuration controller, the class
       row being assembled
     - all traffic on the stream and result ports
     - ``ring_in_ready`` and ``ring_out_valid`` are 0

A ring request that a core reset cuts off is answered with status
``ABORTED`` and must be sent again. After a core reset the tiles must be
enabled again by a write to ``CTRL``. Because the flow valid bits are
cleared, every flow starts from the initial context. A request that a ring
reset cuts off gets no response, and a write that was already applied stays
applied.

Stream input
------------

The parser must keep this contract, which the testbench asserts:

* At most one packet is open for each enabled tile, and the limit is lowered
  before a tile is disabled.
* Beats of one flow arrive in order, with ``s_axis_tuser`` naming the flow.
  Beats of different flows may interleave freely.
* ``s_axis_tkeep`` is contiguous from lane 0.

A packet counts as open from the cycle in which its first beat is first
offered until its TLAST beat is transferred. With more open packets than
enabled tiles the port can block for good, because a first beat that no tile
can take holds up the last beats of the open packets behind it. The rated
rate of at least seven bytes per cycle holds for 256-byte packets from 64
flows with eight packets open. The rated rate assumes that the open packets'
beats are taken in turn. With each beat from a random open packet the rate
falls to about 5.3 bytes per cycle, because the input blocks behind a full
beat FIFO (run record Throughput with random interleave).

Results
-------

At most one result leaves per cycle on ``m_res_*``. Results of one packet leave in byte order, and results of
different tiles in a free order. When a flow's successive packets run in
different tiles, the byte offset in the result gives their order. No result
is dropped: when ``m_res_ready`` stays low the cluster stops taking beats.
The latency limit of 12 cycles applies to the first byte of a beat (11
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
outstanding for each cluster.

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
write, with every tile disabled and drained, by writing 1 to ``BIST``
(``0x0003``) over the ring. ``BIST`` is then read until bit 1 (done) is 1.
Bit 2 is 1 when every macro passed, and bits 15:4 name the failing macros (4
to 11 the class macros, 12 to 15 the context macros). In the testbench's run
on the cluster's netlist with the tile's netlist in every tile, polled every
50 ring cycles, the fifth read returned ``0x00000006`` (run record Own
simulations). ``CTRL`` must not be written while BIST runs, because the
cluster does not refuse that write. BIST overwrites the class rows and every
context, so the rules must be loaded again afterwards.

Scan
----

To shift, hold ``scan_en`` at 1, which forces every clock gate on, keep both
resets high, and run ``core_clk`` and ``ring_clk`` at 10 ns. Each chain
shifts on its own clock, one bit per rising edge. Every scan flop has only
an inverted output, so a chain's output is inverted when its length is odd.
The lengths below are those of releases 1.6 and 1.7, whose new runs of the
top stitched the top's flops again to the same counts, and which the scan
shift simulation of each netlist loads and checks (second release 1.6 run,
release 1.7 run). In releases 1.2 to 1.5 chains 0 to 6 hold
7,385 flops (7,386 in chain 2 from release 1.5), chain 7 holds 7,380 and
chain 8 holds 672.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Content
   * - 0 to 6
     - ``core_clk``
     - 7,387 each (odd)
     - the top's flops near tile k, then both chains of ``u_tile<k>``
   * - 7
     - ``core_clk``
     - 7,381 (odd)
     - the same for tile 7
   * - 8
     - ``core_clk``
     - 674 (even)
     - the rest of the top's core-domain flops
   * - 9
     - ``ring_clk``
     - 501 (odd)
     - the ring-domain flops

A load of the longest chain takes 73.9 us at 100 MHz.

Power and IR drop
-----------------

The figures come from the testbench's idle, two-tile and full-load runs on
the release run's layouts of both levels (run record Release 1.2 sign-off
run, ``make power-report`` and ``make ir-report``), each taken over a
steady window of 2,000 or 4,000 cycles that moves by under 0.1% when
halved. Full load is 64-byte packets from 64 flows on all eight tiles, with
every packet swapping its context, and the class SRAMs read in every cycle
of its window. The SRAM models carry no power, so every figure that holds
the SRAMs is an estimate, and the activity leaves out glitches.

Standard-cell power in mW. A tile row is one copy (``u_tile0``, busy in the
two-tile run).

.. list-table::
   :header-rows: 1

   * - Run
     - Corner
     - Level
     - Internal
     - Switching
     - Leakage
     - Total
   * - idle
     - SS
     - top cells / each tile / whole
     - 1.154 / 0.026 / 1.358
     - 0.818 / 0.012 / 0.917
     - 0.236 / 0.097 / 1.013
     - 2.208 / 0.135 / 3.288
   * - idle
     - TT
     - top cells / each tile / whole
     - 1.425 / 0.032 / 1.677
     - 1.032 / 0.016 / 1.157
     - 0.021 / 0.008 / 0.084
     - 2.478 / 0.055 / 2.919
   * - two tiles
     - SS
     - top cells / busy tile / whole
     - 1.671 / 1.404 / 4.637
     - 1.258 / 1.154 / 3.649
     - 0.259 / 0.092 / 1.026
     - 3.189 / 2.650 / 9.313
   * - two tiles
     - TT
     - top cells / busy tile / whole
     - 2.066 / 1.756 / 5.772
     - 1.589 / 1.462 / 4.617
     - 0.023 / 0.007 / 0.086
     - 3.678 / 3.225 / 10.475
   * - full load
     - SS
     - top cells / each tile / whole
     - 3.224 / 1.544 / 15.561
     - 5.106 / 1.234 / 14.941
     - 0.236 / 0.092 / 0.968
     - 8.566 / 2.869 / 31.470
   * - full load
     - TT
     - top cells / each tile / whole
     - 3.980 / 1.932 / 19.416
     - 6.390 / 1.564 / 18.854
     - 0.021 / 0.007 / 0.081
     - 10.392 / 3.503 / 38.351

In the two-tile run the six idle tiles draw what a tile draws when idle.
The SRAMs add, as estimates at every corner, nothing when idle, 8.000 mW
with two tiles busy and 33.505 mW at full load (32 mW of class macros and
1.505 mW of context macros). Full load with every SRAM at its full figure
is 69.5 mW at SS, 76.4 mW at TT and 87.1 mW at FF (estimate).

.. list-table::
   :header-rows: 1

   * - Standard-cell power against full load
     - Limit
     - SS (judged)
     - TT
   * - idle
     - 15%
     - 10.4%
     - 7.6%
   * - two of eight tiles busy
     - 40%
     - 29.6%
     - 27.3%

The static drop is taken at FF, where full load is highest, at 1.25 times
full load: 108.9 mW at the top (estimate, each SRAM at its full figure) and
5.61 mW in the busiest tile. The top is fed at the bump points above, the
tile over its M6 supply pins. The 3% limit is shared between the levels, as
2.25% for the top and 0.75% for the tile at this load.

.. list-table::
   :header-rows: 1

   * - Rail
     - Top
     - Tile
     - Both
     - Limit
   * - VDD
     - 13.30 mV, 1.73%
     - 2.44 mV, 0.32%
     - 15.74 mV, 2.04%
     - 3%
   * - VSS
     - 13.00 mV, 1.69%
     - 2.52 mV, 0.33%
     - 15.52 mV, 2.02%
     - 3%

Hand-off views
--------------

``make hand-off`` writes these files for ``nfa_tile`` and ``nfa_cluster``
into ``build/hand-off/LEVEL/``, with their checksums in
``build/hand-off/SHA256SUMS``. It runs after each level's sign-off and stops
when that run is missing or was made on another layout.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``LEVEL.gds``
     - layout, with the tile and SRAM layouts merged into the cluster's
   * - ``LEVEL.lef``
     - abstract with pins and obstructions
   * - ``LEVEL.SS.lib``, ``LEVEL.TT.lib``, ``LEVEL.FF.lib``
     - timing model of each corner
   * - ``LEVEL.v``
     - netlist after scan stitching and routing, as sign-off wrote it
   * - ``LEVEL.SS.spef``, ``LEVEL.TT.spef``, ``LEVEL.FF.spef``
     - sign-off's parasitics of the netlist; the kit has one set of
       extraction rules, so the three hold the same values
   * - ``LEVEL.MODE.CORNER.sdc``
     - the constraints of each mode (``func``, ``shift``) at each corner
       (``SS``, ``TT``, ``FF``), complete in themselves

Each SDC is the level's constraint file for its mode, with the register
that the port delays count from written in. The project's own files find
that register, the one nearest the mean clock arrival, when they are read,
and the handed-off files name the one that the level's sign-off found.
It differs between corners, so each corner has a file of its own. The
register counts once ``clock_tree_built`` is set to 1 before the file is
read, as at the level's sign-off. Otherwise the port delays count from the
clock port, which is how a timing model is timed.

Both levels' models are written from their sign-off parasitics with the 5%
derates of their SDC. A model takes the derates into its setup and hold
checks and keeps its delay arcs nominal. The chip therefore times the
cluster with its own derates, like any cell, and the cluster's SDC derates
each tile once in the same way.

``make hand-off-readback`` reads both levels back in both modes. It times
each level's LEF and Liberty against its sign-off netlist and SPEF, with the
handed-off SDC less its input drivers and ideal clocks, because a driver
sees a model's pin as one lumped load. It then times the sign-off netlist
with the handed-off SDC and with the project's on the built tree. In the run
of commit 22cbb87 on the tile of the release run and a top rebuilt from its
clock tree with the tile's new views (run record Hand-off views and their
readback, section Derates in the tile's views), the tile's ports agreed with
its routed design within 0.70 ps and the cluster's within 1.08 ps. The
handed-off SDC gave the project's slack at every port, mode and corner. The
cluster's resets are not judged, because their bound to the synchronizers
ignores the clock latency, and the model reads them 113 to 147 ps higher.
The reset paths are covered by the cluster's own sign-off.

The SRAM models are typical only, so timing through the macros carries a
10% derate and is an estimate.

Status
------

The design is not signed off. The flat clock report on the sign-off
parasitics misses the clock insertion and skew limits across the hierarchy,
as above, and both stand in ``signoff/pending``. In releases 1.2 to 1.5 the
same report on the layout flow's extraction met both (568.9 ps and
89.9 ps), so the sign-off command's extraction was their only reason.
Release 1.6's new top gives 581.6 ps and 91.4 ps on the flow's extraction
and 634.0 ps and 111.4 ps on the sign-off parasitics (run record Release
1.6 second sign-off run, section Clock of the new top), and release 1.7's
562.4 ps and 93.6 ps, and 636.2 ps and 123.1 ps (run record Release 1.7
sign-off run), for the same reason. On the sign-off parasitics the tile
pins of release 1.7 spread over 21.9 ps where the flow's extraction has
4.7 ps, through the routes of single H-tree nets (run record Clock of
ECO 4's top). Setup and hold across the hierarchy are met in every mode at SS
and FF on both extractions.

Timing figures leave out crosstalk: the top's crosstalk repair is off and no
crosstalk analysis is run.

ECO 1 (release 1.3)
-------------------

Release 1.3 changes one field at the ports. Bits 23:16 of ``m_res_data``
carry the highest active accepting state, where release 1.2 gives the
lowest, because the rule compiler numbers the accepting states of a rule set
in rising priority (Lashings-NFA interface specification, section Changes by
release). Every port, the register map, the ring frames, the flag in bit 15,
result order, latency and throughput are the same in both releases.

The change lies in each tile's accept reducer (``nfa_accept_reduce``), whose
registers keep their names. These 136 registers of every tile hold something
else from release 1.3 on:

.. list-table::
   :header-rows: 1

   * - Registers in ``u_accept_reduce``
     - Flops
     - Content from release 1.3
   * - ``reduce_lowest[g]``, g = 0 to 15
     - 64
     - highest hit member of group g
   * - ``g_entry[e].stored[23:16]``, e = 0 to 7
     - 64
     - match ID of a queued result
   * - ``res_data[23:16]``
     - 8
     - match ID at the tile's result port

How the change is made
~~~~~~~~~~~~~~~~~~~~~~

ECO 1 is made on the routed databases of the release 1.2 run (run record
Release 1.2 sign-off run), whose RTL and scripts stay as they are. The
patched RTL is synthesized by the release's synthesis script, and the
netlist step gives that netlist the layout's scan cells and chains, so the
chains keep their order without a new stitch. The layout tool's netlist
update then takes the routed tile onto the new netlist with every cell of
the start held in place, the router wires the changed nets, the fillers are
placed again, and the flow's final stage writes the tile's GDS, DEF, netlist
and SPEF. The stage fails when a removed cell lies outside the release's
fan-in of the 136 registers, or when the removed cells differ from the list
that the tile's ECO configuration excepts from its frozen layout. The top's
routed database is release 1.2's own, and its final stage runs again only to
merge the new tile GDS. All eight tile instances take the same new views.

The figures of this section come from the release 1.3 run, ``make signoff``
of commit af6ffce in a clean checkout (run record Release 1.3 sign-off run),
unless another run is named. A development build of the same stages on the
release 1.2 run's databases gave the same ECO, cell for cell.

Hand-off views
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - View
     - ``nfa_tile``
     - ``nfa_cluster``
   * - GDS
     - changed
     - changed, with the new tile GDS merged
   * - LEF
     - unchanged, byte-identical to release 1.2's
     - unchanged
   * - Liberty at SS, TT and FF
     - changed, written from the ECO's sign-off parasitics
     - changed: the tile's area and arcs of up to 0.2 ps through the new
       tile views
   * - netlist
     - changed
     - unchanged, since the top's DEF is byte-identical to release 1.2's
   * - SPEF at SS, TT and FF
     - changed
     - unchanged but for the date line, for the same reason
   * - SDC for each mode and corner
     - changed in the register named for the mean clock arrival (the
       ECO'd tree's mean picks another register); the constraints are
       otherwise the same
     - unchanged

Size and run time
~~~~~~~~~~~~~~~~~

The top's own layout does not change. Its ECO configuration allows no cell
to be added, removed, resized or moved and no net to be routed again, and
its DEF is byte-identical to release 1.2's. The tile
changes as below, against the bounds that its ECO configuration sets.

.. list-table::
   :header-rows: 1

   * - Tile figure
     - ECO 1
     - Bound
   * - registers that change function
     - 136
     -
   * - register and port inputs that the netlist update gives another
       signal
     - 96
     -
   * - gates that the netlist update brings from the new netlist
     - 204
     -
   * - cells removed
     - 305
     - at most 1,039, the release layout's fan-in of the 136 registers
   * - cells added
     - 385, of which 4 are buffers for slew
     - at most 819, the patched synthesis' fan-in of the 136 registers
   * - cells resized, cells moved
     - 0 and 0
     - 0 and 0
   * - nets routed again
     - 1,557
     - at most 2,906
   * - placed cells, utilization
     - 24,388 and 64.5%, against 24,308 in release
       1.2
     -
   * - setup at SS
     - +69.3 ps, against +70.5 ps in release 1.2
     - at least +64.5 ps
   * - hold at FF
     - +7.5 ps, against +7.9 ps in release 1.2
     - at least +5.0 ps

Every cell that left the tile lies in the release layout's fan-in of the
changed registers.

.. list-table::
   :header-rows: 1

   * - Level
     - Step
     - ECO 1
     - Full rebuild
   * - tile
     - synthesis
     - 18 s
     - 10.0 s
   * - tile
     - netlist step
     - about 39 s with the ECO layout stage and its checks (the make
       step's 75 s less synthesis and final stage)
     - none
   * - tile
     - layout up to the routed database
     - in the row above
     - 49.1 s: floorplan 2.6 s, placement 12.8 s, clock tree 15.5 s,
       global and detailed route and fill 17.9 s, netlist read 0.3 s
   * - tile
     - final stage
     - 18 s: fill 1.5 s, GDS merge 9.9 s, report 6.5 s
     - 9.0 s
   * - tile
     - in all
     - 75 s (make step), against 130 s for the release tile's make step in
       the same run
     - 68.1 s
   * - top
     - synthesis
     - none
     - 16.2 s
   * - top
     - layout up to the routed database
     - none
     - 113.7 s: floorplan 3.4 s, placement 38.6 s, clock tree 10.8 s,
       global and detailed route and fill 60.5 s, netlist read 0.3 s
   * - top
     - final stage
     - 30 s: fill 1.2 s, GDS merge 18.4 s, report 10.3 s
     - 23.7 s
   * - top
     - in all
     - 40 s (make step), against 286 s for the release top's make step in
       the same run
     - 153.6 s

The full rebuild figures are those of the release 1.2 run of f53da28. Each
layout figure is the sum of the elapsed times that the flow prints at the
end of the level's stage logs. The synthesis log prints no time, so the
synthesis figure runs from the file list that is written just before
synthesis starts to the last write of its log, by the files' times. The
release run's own make steps, which add file handling and the layout
pictures, took 99 s for the tile and 195 s for the top. Views, sign-off and
the project's scripts run in both and are left out. In the release 1.3 run,
where both ran side by side under the same load, the ECO took 58% of the
time of the tile's full rebuild and 14% of the top's. Its main gain is that
every cell outside the changed fan-in keeps its place and wires, which the
sign-off command's ``frozen`` check proves against release 1.2 at the tile,
and a byte comparison of the DEF at the top. The top's ECO configuration has
no ``frozen`` table, because ECO 1 makes no change in the top's own layout.
A comparison of the two routed tile netlists proves that only the 136
registers above differ from release 1.2 (run record Scope of ECO 1).

Limits of this release
~~~~~~~~~~~~~~~~~~~~~~

The layouts of release 1.3 hold no spare cells, so no later change can be
made on them in metal alone. Release 1.4 adds them (section Spare cells
(release 1.4)).

The sign-off command judges no antennas at either level, and the wires that
the ECO adds are not checked for them either. In the release 1.2 run its
report reads, at the tile and at the top:

.. code-block:: text

   N/A   antenna      the kit has no antenna rules

Flat checks on both extractions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flat timing and flat clock checks across the hierarchy are given on the
sign-off command's parasitics and on the layout flow's extraction of the
top, because the sign-off extraction takes the clock's wide wires at the
default width (section Clocks above). The release 1.2 figures come from the
release 1.2 build of f53da28, read with the scripts of commit da2bb6a (run
record Flat timing and clock on the layout flow's extraction), and the
release 1.3 figures from the release 1.3 run of af6ffce (run record Release
1.3 sign-off run). The tiles
read their own sign-off parasitics in every column.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2, sign-off parasitics
     - Release 1.2, flow's extraction
     - Release 1.3, sign-off parasitics
     - Release 1.3, flow's extraction
   * - setup WNS, func, SS
     - +59.31 ps
     - +64.69 ps
     - +59.20 ps
     - +64.58 ps
   * - hold WNS, func, FF
     - +7.84 ps
     - +7.90 ps
     - +7.47 ps
     - +7.47 ps
   * - setup WNS, shift, SS
     - +4,867.97 ps
     - +4,831.53 ps
     - +4,867.97 ps
     - +4,831.53 ps
   * - hold WNS, shift, FF
     - +7.84 ps
     - +7.90 ps
     - +7.47 ps
     - +7.47 ps
   * - flat clock at SS, insertion and credited skew
     - 618.6 ps and 105.5 ps, fail
     - 568.1 ps and 89.9 ps, pass
     - 619.4 ps and 106.3 ps, fail
     - 568.9 ps and 89.9 ps, pass
   * - flat clock at FF, insertion and credited skew
     - 411.7 ps and 80.6 ps, pass
     - 353.2 ps and 71.1 ps, pass
     - 411.8 ps and 80.7 ps, pass
     - 353.2 ps and 71.1 ps, pass
   * - mean clock arrival of ``core_clk`` (port reference), SS and FF
     - 546.6 ps and 359.6 ps
     - 512.8 ps and 319.1 ps
     - 546.6 ps and 359.6 ps
     - 512.8 ps and 319.1 ps

The two flat clock limits on the sign-off parasitics stay in
``signoff/pending`` with the sign-off extraction as their reason, as in
release 1.2. The ECO moves flat hold at FF from +7.84 ps to +7.47 ps, the
tile's own hold going from +7.9 ps to +7.5 ps, and the mean clock arrival
not at all.

Spare cells (release 1.4)
-------------------------

Release 1.4 is release 1.3 with groups of spare cells in both levels, placed
in the fill space of release 1.3's routed layouts. Function, ports, timing
views' pins, outlines, the tile's LEF, the scan chains and the clock tree are
those of release 1.3. The group, its reach and the rules of placement are
given in the Lashings-NFA specification, section Spare cells.

Where the groups lie
~~~~~~~~~~~~~~~~~~~~

In the tile the groups stand on a grid of about 15 um by 15 um, eight across
and four up, each in the fill nearest its grid point. At the top they cover
the logic regions, whose registers and clock gates are known by name and
whose gates are given their module through the netlist (Lashings-NFA
specification, section Spare cells): the west strip (result arbiter,
configuration controller, the dispatcher's ingress and the ring node, which reaches
along the strip beside the outer tiles), the spine bands
that hold the dispatcher's beat FIFOs, and the columns between the memories
and the memory band's edges, where the swap controller, the context store's
control and the gates of their paths to the memories lie. No group stands
within 1 um of a macro, within 5 um of a memory's pin edge, under the
channels' placement blockages or under an M5 strap's via stack.

In the release 1.4 run (run record Release 1.4 sign-off run) the groups
reach the covered cells as below, against the specification's 20 um,
measured between cell centres (``make spare-reach``).

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Covered cells
     - Farthest cell from a spare of its worst kind
   * - tile
     - 32
     - all 24,388
     - 15.88 um (``flop``)
   * - top
     - 211
     - 15,045 registers, clock gates and gates of the logic regions
     - 17.04 um (``tielo_flop``)
   * - top of release 1.6 (second release 1.6 run)
     - 210
     - 15,032, as above
     - 16.79 um (``tielo_flop``)
   * - top of release 1.7 (release 1.7 run)
     - 207
     - 15,243, as above
     - 18.09 um (``tielo_flop``)

Six covered gates lie in the 4.98 um gap between class memories 0 and 5,
where no group fits (one in release 1.6's new top, 43.52 um from a spare
of its worst kind; in release 1.7's new top three gates lie in gaps under
6 um between memories, 38.48 to 43.66 um from a spare). They are 24.2 to 44.5 um from a spare of their worst kind, and
a change to one of them takes the group's ``BUFx4f`` for the wire. The
top's repeaters are not covered: 1,718 of those on the covered modules'
routes lie beyond 20 um, up to 78.4 um, on long routes to the ports and
between the tile rows and the memory band. A change on such a route is
made at one of its ends.

Using a spare in a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A change finds the spares of one kind by name (``spare_g*_nand2_*``, for
example) and takes the one nearest to the logic that it changes. It
disconnects the inputs it needs from the group's tie net, connects them and
the output to the functional nets, and leaves the other inputs on the tie
net. Only wires and vias change, so the change's configuration can keep
``base_layers`` in its ``frozen`` table, with release 1.4's DEF as the start.
A spare that is used keeps its name, which the change's records must map to
its new function. A wire longer than the reach is judged by the slack and
slew of its paths at SS and takes the group's ``BUFx4f`` only where it fails
that test, since a change of some 20 spares takes them from several groups
and each group has one ``BUFx4f``.

A spare flop is harder. Its ``CLK`` must leave the tie net and join a leaf
net of the register tree in its clock domain, normally the output of the
clock gate whose registers it joins, so the change is a change of the clock
tree: that leaf gains a sink and wire, the tree's skew and insertion must be
checked again at the level and flat, and the sign-off configuration must
list the flop under ``frozen.except`` for its clock tree. ``D`` and ``QN``
go to the logic. ``SE`` and ``SI`` stay tied unless the change also
stitches the flop into a scan chain, and an unstitched flop and the logic
that only it observes are untested (Lashings-NFA specification, section
Scan). The flop has no reset, so a change that needs one must build it into
``D``.

ECO 2 (release 1.5)
-------------------

Release 1.5 adds one register bit at the top and changes nothing else that
the chip sees. ``STATUS`` bit 16, ``KEEP_ERROR``, is set after a core cycle
that accepts a beat whose ``s_axis_tkeep`` is not contiguous from lane 0,
and is cleared by writing 1 to it or by a core reset (Lashings-NFA interface
specification, sections Cluster registers and Where requests meet). Results,
``s_axis_tready``, latency, throughput, the ports, the pins, the outline, the
tile and both abstracts are release 1.4's, and the top's LEF is byte for byte
the same.

How the change is made
~~~~~~~~~~~~~~~~~~~~~~

ECO 2 is made in metal alone on release 1.4's routed top, from 27 spare gates
and one spare flop in nine groups (run record ECO 2 stage on release 1.4's
top). Every cell and fill cell stays where release 1.4 put it. The change's
wiring, and the few wires that the router moved aside for it, lie on M1 to
M4 and the vias V1 to V3, so its mask list is M1, V1, M2, V2, M3, V3 and M4.
V0 and every layer from V4 up are release 1.4's, and the sign-off
configuration ``nfa_cluster_eco2`` holds them with ``base_layers`` against
release 1.4's DEF. Nets that gain a pin and have wire on M5 or above keep
that wire and gain a branch on the lower layers.

.. list-table::
   :header-rows: 1

   * - Spare
     - Function in release 1.5
   * - ``spare_g134_inv_2``, ``spare_g134_inv_0``, ``spare_g124_inv_1``,
       ``spare_g124_inv_2``, ``spare_g113_inv_0``, ``spare_g113_inv_2``,
       ``spare_g113_inv_1``
     - ``s_axis_tkeep[1]`` to ``[7]`` inverted
   * - ``spare_g113_buf_0``
     - the input buffer of ``s_axis_tkeep[0]``, which no cell read before
   * - ``spare_g134_oai22_0``, ``spare_g124_oai22_0``,
       ``spare_g113_oai22_0``, ``spare_g114_oai22_0``
     - a hole in lanes 0 to 2, 2 to 4, 4 to 6, and lane 7 over a gap or
       lane 0 clear
   * - ``spare_g124_nor2_1``, ``spare_g113_nor2_0``, ``spare_g113_aoi22_0``
     - legal mask, and the set term of an accepted beat with a bad mask
   * - ``spare_g126_nor2_0``, ``spare_g115_nand2_0``, ``spare_g115_nor2_1``,
       ``spare_g115_nand2_1``, ``spare_g115_inv_0``
     - the clear term of a ``STATUS`` write with bit 16 set, while the ring
       is up
   * - ``spare_g115_nor2_0``, ``spare_g115_ao22_0``
     - next state with the core reset
   * - ``spare_g126_nor2_1``, ``spare_g116_nand2_1``, ``spare_g116_nor2_0``,
       ``spare_g127_nand2_1``, ``spare_g127_ao22_0``
     - the flag on response bit 16 of a ``STATUS`` read
   * - ``spare_g103_flop_0``
     - the ``KEEP_ERROR`` register

The flop's clock is ``clknet_leaf_46_clock_top_root19136``, a leaf of the
free-running core tree, and its reset and enable are built into its data
input. It is stitched into scan chain 2 between
``u_dispatch.tile_drained[6]`` and ``u_dispatch.tile_drained[7]``, on the
same leaf, so chain 2 has 7,386 flops and its output is no longer inverted
(section Scan). The other 3,137 spare and tie cells of the top, 242 flops
among them, remain for later changes.

In the release 1.5 run the top meets setup with 91.3 ps at SS and hold with
15.5 ps at FF (release 1.4: 90.7 ps and 15.5 ps). Its worst setup path is
release 1.4's, from ``m_res_ready`` into the result arbiter, and the flag's
paths are not among the 15 worst that the sign-off reports. Nothing that the chip
times at the top's pins changes: the port budgets, the timing views' arcs
and the flat clock figures are release 1.4's.

ECO 3 (release 1.6)
-------------------

Release 1.6 changes where a first beat may bind and when a tile reads
drained. A first beat may bind to a tile that was enabled when the beat was
accepted, and a tile is not drained while a beat accepted under its enable
waits in the dispatcher's input register or its skid entry (Lashings-NFA
interface specification, sections Cluster registers and Changes by
release). Software that disables a tile and waits for ``STATUS`` to show
it drained needs no change: the wait now also covers beats that the
dispatcher had already accepted. Ports, the register map, results,
latency and throughput are those of release 1.5.

The change adds 16 registers to the dispatcher, which the top's spare
cells can't give, so the top of release 1.6 is a new run of the release's
flow on the patched RTL, with release 1.4's tile, and with release 1.4's
spare stage on the new routed top. Its floorplan, pins and outline are
release 1.2's, and its LEF is byte for byte the same. Its netlist, GDS,
SPEF, Liberty and SDC are new, and so are the top's scan chains (section
Scan) and its 210 spare groups, all free, which a later metal-only change
uses as section Using a spare in a metal-only change gives. ECO 2's flag
``KEEP_ERROR`` is built of synthesized cells in release 1.6, and the spare
map of section ECO 2 (release 1.5) holds for release 1.5 alone.

In the second release 1.6 run the top meets setup with 48.8 ps at SS and hold
with 14.0 ps at FF (release 1.5: 91.3 ps and 15.5 ps), and flat timing
gives +48.51 ps and +7.45 ps on the sign-off parasitics. The port budgets
and the timing views' pins are unchanged. The flat clock insertion is
later than release 1.5's by 12.7 ps on the flow's extraction and 14.5 ps
on the sign-off parasitics, and the skew wider by 1.5 ps and 5.0 ps
(section Status).

ECO 4 (release 1.7)
-------------------

Release 1.7 changes when a flow reset is answered. The reset waits for a
packet of its flow that still waits in the dispatcher's skid entry, and a
packet of the flow taken as the reset completes starts the flow at offset
0 (Lashings-NFA interface specification, sections Where requests meet and
Changes by release). Software that resets a flow and keeps its packets back
until the answer, as the parser must, sees no change. Ports, the register
map, results, latency and throughput are those of release 1.6.

The top of release 1.7 is again a new run of the release's flow, on the RTL
with ECO 3's and ECO 4's patches, with release 1.4's tile and the spare
stage on the new routed top. Its floorplan, pins, outline and LEF are
release 1.2's, and its scan chain lengths release 1.6's. Its netlist, GDS,
SPEF, Liberty and SDC are new, and so are its 207 spare groups, all free.
Each band of the H-tree has a root buffer of its own, and the wide clock
rule keeps 0.2 um to other wires (Lashings-NFA specification, section
Clocking).

In the release 1.7 run the top meets setup with 26.0 ps at SS and hold
with 15.9 ps at FF (release 1.6: 48.8 ps and 14.0 ps), and flat timing
gives +25.46 ps and +7.41 ps on the sign-off parasitics. The port budgets and the timing views' pins are
unchanged. On the flow's extraction the flat clock insertion is 562.4 ps
and the skew 93.6 ps (release 1.6: 581.6 ps and 91.4 ps), with the tile
pins at 290.7 to 295.4 ps nominal. On the sign-off parasitics the same
report reads 636.2 ps and 123.1 ps (release 1.6: 634.0 ps and 111.4 ps):
that extraction puts the tile pins 47 to 67 ps later than the flow's and
21.9 ps apart, the south pair of tiles 0 and 1 the latest (section Status).
