Lashings-NFA interface specification
====================================

This document gives every port and register of ``nfa_cluster`` and
``nfa_tile``, the ring frame format, and the outcome wherever two requests can
meet on one resource. Behaviour behind the ports is in the Lashings-NFA
specification.

Cluster ports
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1176 ps, enters at the south-west corner
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 10 ns
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``s_axis_tvalid``
     - in
     - 1
     - core
     - beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - core
     - beat accepted when both are 1; 0 in core reset
   * - ``s_axis_tdata``
     - in
     - 64
     - core
     - bytes, lane j in bits 8j+7:8j
   * - ``s_axis_tkeep``
     - in
     - 8
     - core
     - contiguous mask from lane 0; bit 0 is read only by ``KEEP_ERROR``
       (from release 1.5)
   * - ``s_axis_tlast``
     - in
     - 1
     - core
     - last beat of the flow's packet
   * - ``s_axis_tuser``
     - in
     - 8
     - core
     - flow ID
   * - ``m_res_valid``
     - out
     - 1
     - core
     - result valid; a result stays valid and unchanged until it is taken;
       0 in core reset
   * - ``m_res_ready``
     - in
     - 1
     - core
     - result taken when both are 1
   * - ``m_res_data``
     - out
     - 32
     - core
     - result, format in the specification
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - ring word valid
   * - ``ring_in_ready``
     - out
     - 1
     - ring
     - ring word taken when both are 1; 0 in ring reset
   * - ``ring_in_data``
     - in
     - 32
     - ring
     - ring word
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - ring word valid; 0 in ring reset
   * - ``ring_out_ready``
     - in
     - 1
     - ring
     - ring word taken when both are 1
   * - ``ring_out_data``
     - out
     - 32
     - ring
     - ring word
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; forces every clock gate on
   * - ``scan_in``
     - in
     - 10
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 10
     -
     - scan chain outputs

Scan chains 0 to 7 are core-domain chains, chain k running through the top's
flops near tile k and then through ``u_tile<k>``'s two chains. Chain 8 holds
the rest of the top's core-domain flops and chain 9 the ring-domain flops.
From release 1.5 chain 2 also holds the flop of ``KEEP_ERROR``, one more bit
per load.
The scan outputs are driven only after scan insertion; the RTL ties them to 0.

Tile ports
----------

All tile signals are in the ``core_clk`` domain. Timing at these pins is
given in the specification under tile boundary timing.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset from the top's synchronizer, active low
   * - ``cls_valid``
     - in
     - 1
     - a byte's class row is present
   * - ``cls_first``
     - in
     - 1
     - first byte of a swapped-in flow's packet: exchange live and shadow
   * - ``cls_last``
     - in
     - 1
     - last byte of a packet
   * - ``cls_row``
     - in
     - 256
     - class row of the byte
   * - ``ctx_rest_valid``
     - in
     - 1
     - restore beat present
   * - ``ctx_rest_beat``
     - in
     - 1
     - beat number (0 state vector, 1 counters, offset and tag)
   * - ``ctx_rest_flow``
     - in
     - 8
     - flow being restored
   * - ``ctx_rest_data``
     - in
     - 256
     - restore beat
   * - ``ctx_save_grant``
     - in
     - 1
     - save beat granted
   * - ``ctx_save_beat``
     - in
     - 1
     - beat number
   * - ``ctx_save_live``
     - in
     - 1
     - save the live context instead of the shadow
   * - ``ctx_save_data``
     - out
     - 256
     - save beat, two cycles after its grant, zero otherwise
   * - ``res_valid``
     - out
     - 1
     - result pulse
   * - ``res_credit``
     - in
     - 1
     - one result credit returned
   * - ``res_data``
     - out
     - 32
     - result
   * - ``res_full``
     - out
     - 1
     - the result FIFO holds a result: stop class bytes
   * - ``cfg_valid``
     - in
     - 1
     - configuration request
   * - ``cfg_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``cfg_addr``
     - in
     - 10
     - configuration word address
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_rdata``
     - out
     - 32
     - read data, from two cycles after the request
   * - ``tile_busy``
     - out
     - 1
     - any byte, context beat or result inside the tile
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 2
     - scan chain inputs
   * - ``scan_out``
     - out
     - 2
     - scan chain outputs, 0 in the RTL

The tile's result FIFO holds eight results, and ``res_full`` is 1 in every
cycle in which it holds at least one. The specification derives both from the
tile's loop in its section Result FIFO depth.

Tile configuration words
------------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Bits
     - Field
   * - ``0x000 + i``
     - W-1:0
     - ``pred``: bit d-1 admits state i-d
   * -
     - 2W-1:W
     - ``eps``: bit W+d-1 admits an epsilon hop from state i-d
   * -
     - 2W
     - ``self``
   * -
     - 2W+1
     - ``start``: active on every byte
   * -
     - 2W+2
     - ``anchor``: active on the flow's first byte
   * -
     - 2W+3
     - ``accept``
   * - ``0x100 + k``
     - 7:0
     - counter k ``lo``
   * -
     - 15:8
     - counter k ``hi``
   * -
     - 19:16
     - counting state, 16k + this value
   * -
     - 23:20
     - exit state, 16k + this value
   * -
     - 24
     - counter enable

Bits not listed, and predecessor or epsilon bits whose source would lie below
state 0, read 0 and ignore writes. Other addresses read 0 and ignore writes.
Configuration words are not reset.

Ring frames
-----------

The ring is a daisy chain of 32-bit stages with valid and ready. On both ring
ports a word, once valid, stays valid and unchanged until it is taken. A frame
is two words, header then data, and a node never interleaves the words of two
frames on its output.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Request
     - Response
   * - header
     - 31
     - 0
     - 1
   * -
     - 30:27
     - hop count
     - 0
   * -
     - 26
     - 1 write, 0 read
     - as in the request
   * -
     - 25:18
     - ignored
     - 0
   * -
     - 17:16
     - 0
     - status
   * -
     - 15:0
     - register address
     - as in the request
   * - data
     - 31:0
     - write data (reads: ignored)
     - read data (writes, and every status but ``OK``: 0)

A node takes a request whose hop count is 0 and forwards any other request
with its hop count lowered by one. Responses are forwarded unchanged. Frames
for other nodes leave in the order in which they arrived. The cluster answers
every request it takes with one response, in the order the requests were
taken. It holds at most four requests that are not yet
answered, counting those still in its input buffer and a response still on
its output. While it holds four, ``ring_in_ready`` is 0 before every header
word, so a fifth request waits on ``ring_in_ready``, and so do frames for
other nodes behind it. The data word of a frame whose header was taken is
always accepted.

.. list-table::
   :header-rows: 1

   * - Status
     - Name
     - Meaning
   * - 0
     - ``OK``
     - done
   * - 1
     - ``REJECTED``
     - rule write or BIST start while a tile is enabled or not drained, or
       while BIST runs; no effect
   * - 2
     - ``UNKNOWN``
     - no register at that address, or a read of a broadcast address; no effect
   * - 3
     - ``ABORTED``
     - lost to a core reset

Cluster registers
-----------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - ``0x0000``
     - ``CTRL``
     - RW
     - 7:0 tile enable, reset 0
   * - ``0x0001``
     - ``STATUS``
     - R, bit 16 W1C
     - 7:0 tile drained; 15:8 tile has a bound flow or queued bytes; 16
       ``KEEP_ERROR``, reset 0 (from release 1.5); 31:17 read 0
   * - ``0x0002``
     - ``FLOW_RESET``
     - W
     - 7:0 flow; answered once the reset has taken effect; reads 0
   * - ``0x0003``
     - ``BIST``
     - RW
     - write bit 0 = 1 starts, and a write with bit 0 clear is answered
       ``OK`` and starts nothing; read 0 running, 1 done, 2 pass, 15:4 fail
       by macro (4 to 11 class macros 0 to 7, 12 to 15 context macros 0
       to 3)
   * - ``0x0004``
     - ``CLASS_ROW``
     - RW
     - 3:0 tile (0 to 7, 8 all tiles, 9 to 15 none), 15:8 byte value
   * - ``0x0010 + k``
     - ``CLASS_DATA``
     - RW
     - bits 32k+31:32k of the row being assembled, k = 0 to 7; writing
       word 7 writes the row into the selected class SRAMs
   * - ``0x8000 + 0x800 t + a``
     - ``TILE_CFG``
     - RW
     - tile configuration word a (0 to ``0x3FF``) of tile t (t = 8 for all
       tiles, write only)

Bits not listed in ``CTRL``, ``CLASS_ROW`` and ``BIST`` read 0 and ignore
writes.

A tile is drained when it is disabled, its FIFO and byte issue are empty, it
is not busy, it holds no bound flow (its last flow has been saved and
released), and no beat accepted while it was enabled waits in the
dispatcher's input register or its skid entry. Writes to ``CLASS_DATA`` word
7 and to ``TILE_CFG``, and a BIST
start, are rejected unless every tile is drained. Writes to ``CLASS_ROW`` and
``CLASS_DATA`` words 0 to 6 are always accepted. ``BIST`` reads are always
accepted.

``KEEP_ERROR`` (``STATUS`` bit 16, release 1.5) is set at the end of every
core cycle in which a beat is accepted (``s_axis_tvalid`` and
``s_axis_tready`` both 1) whose ``s_axis_tkeep`` is none of ``8'h01``,
``8'h03``, ``8'h07``, ``8'h0f``, ``8'h1f``, ``8'h3f``, ``8'h7f`` and
``8'hff``. An all-zero mask sets it too. The beat itself is processed as in
release 1.4: the dispatcher takes lane 0 and every lane up to the highest
kept one, so its results, ``s_axis_tready``, latency and throughput do not
change. The flag stays set until a write to ``STATUS`` with bit 16 set
clears it. A write with bit 16 clear leaves it, and every other bit of
``STATUS`` stays read-only. A ``STATUS`` write is answered ``OK`` with read
data 0. A read returns the flag as it stands in the core cycle in which the
configuration controller executes the request, so a beat accepted in cycle n
shows in a read executed in cycle n+1 or later.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two packets of one flow
     - the second waits for the first to close; it continues in the same
       tile if the flow is still its tail flow, else it waits for the save
       and binds afresh
   * - save and restore of one flow
     - the restore starts only after the save is written; the dispatcher
       binds no flow that is being saved
   * - results of several tiles in one cycle
     - one leaves per cycle, round robin; order between tiles is free
   * - several accepting states active after one byte
     - one result, with bit 15 set; the match ID is the highest of the
       states from release 1.3 (ECO 1), the lowest in release 1.2
   * - configuration or BIST against traffic
     - rejected unless every tile is drained
   * - flow reset against traffic of that flow
     - the reset waits for the flow's open or queued packet and its save,
       a packet still waiting in the dispatcher included (release 1.7).
       Every packet of the flow taken before the answer either is waited
       for and continues the flow's saved context, or starts the flow at
       offset 0; none continues from the context that the reset cleared
   * - ring request against a core reset
     - answered ``ABORTED``
   * - configuration request against a ring reset
     - abandoned, no response; a write already applied stays applied
   * - a bad keep mask accepted in the cycle in which a ``STATUS`` write
       with bit 16 set clears ``KEEP_ERROR``
     - the flag ends set, because a set wins over a clear in the same cycle
   * - ``KEEP_ERROR`` against a core reset
     - cleared, and reads return 0 until the next bad beat is accepted
   * - ``KEEP_ERROR`` against a ring reset alone
     - kept
   * - ``STATUS`` write with bit 16 set, abandoned by a ring reset
     - no effect, the flag stays as it was

Changes by release
------------------

Release 1.3 (ECO 1) changes one field at the ports. Bits 23:16 of
``m_res_data`` and of the tile's ``res_data`` carry the highest active
accepting state, where release 1.2 gives the lowest. Every port, the
register map, the ring frames, the flag in bit 15, the flow ID and offset
fields, result order and latency are the same in both releases.

Release 1.5 (ECO 2) adds ``KEEP_ERROR`` in ``STATUS`` bit 16, a sticky flag
for accepted beats whose keep mask is not contiguous from lane 0, cleared by
a write of one to that bit or by a core reset. Bits 31:17 of ``STATUS`` read
0 as before. In releases 1.2 to 1.4 a ``STATUS`` write is answered ``OK`` and
has no effect. ``s_axis_tkeep[0]`` is read by the flag alone. Every result,
``s_axis_tready``, latency and throughput are those of release 1.4 on every
stream, streams with bad masks included, and the rest of the register map is
unchanged.

Release 1.6 (ECO 3) changes when a tile reads drained and where a first beat
may bind. A first beat may bind to a tile that was enabled when it was
accepted, and a tile is not drained while a beat accepted under its enable
waits in the dispatcher's input register or its skid entry. In releases 1.2
to 1.5 a first beat binds only to a tile enabled at the time of its binding,
and a tile may read drained while such a beat waits, so a packet accepted
just before a tile is disabled can wait behind an open packet whose TLAST
beat stands behind it, and the stream stops. Ports, the register map, ring
frames, results, latency and throughput are those of release 1.5.

Release 1.7 (ECO 4) changes when a flow reset is answered. The reset waits
for a first beat of its flow in the dispatcher's skid entry as well as in
its input register, and a packet of the flow taken in the cycle in which
the reset completes starts at offset 0. In releases 1.2 to 1.6 the reset
is answered while such a beat waits in the skid entry, so that packet
starts at offset 0 where it should continue from the flow's saved context,
and a packet taken in the completion cycle continues from the context that
the reset has just cleared. Ports, the register map, ring frames, latency
and throughput are those of release 1.6.
