Lashings-NFA specification
==========================

Lashings-NFA is the regular-expression cluster of a deep packet inspection
chip, built in ASAP7 for a core clock of 850 MHz. A cluster contains eight
identical engine tiles (``nfa_tile``), hardened once and placed eight times,
and a top level (``nfa_cluster``) with the shared logic and twelve SRAM
macros. Each tile runs a compiled automaton of 256 states on one byte per
cycle. Packets arrive on a 64-bit AXI4-Stream port, matches leave on a 32-bit
result port, and rules and configuration load over a register ring on its own
clock. The ports and registers are given in the Lashings-NFA interface
specification; this document gives the behaviour, the pipeline and the
physical plan.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
     - Value
   * - Top level
     - ``nfa_cluster``
     - tiles ``u_tile0`` to ``u_tile7``
   * - Hardened partition
     - ``nfa_tile``
     - instantiated with no parameter override
   * - Core clock
     - ``core_clk``
     - 1176 ps (850 MHz), same port name at both levels
   * - Ring clock
     - ``ring_clk``
     - 10 ns (100 MHz), asynchronous to ``core_clk``
   * - Modes
     - ``func``, ``shift``
     - in ``shift`` both clocks run at 10 ns and ``scan_en`` is 1
   * - Predecessor window
     - ``WINDOW``
     - 8, a localparam of ``nfa_pkg`` (allowed 6 to 12)

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous at the
ports. Each passes a two-stage synchronizer in its own domain and then drives
synchronous resets, because no ASAP7 scan flop has an asynchronous reset. Each
reset is also synchronized into the other domain, where it clears that side of
every crossing FIFO.

A core reset clears the dispatcher, the bindings, the beat FIFOs, the flow
valid bits, the swap controller, the tile state, the result buffers and the
configuration controller's request in progress. ``CTRL`` returns to 0, so every
tile comes out of reset disabled. Tile configuration words and SRAM contents
are kept. While the core domain is in reset ``s_axis_tready`` and
``m_res_valid`` are 0. When the ring node sees a core reset, it answers every
request that it has passed to the core and not yet answered with status
``ABORTED``, and it takes no new request for the core until the core reset has
been released and seen in the ring domain.

A ring reset clears the ring node and the ring side of the crossing FIFOs.
Traffic on the stream and result ports continues. While the ring node is in
reset ``ring_in_ready`` and ``ring_out_valid`` are 0. When the configuration
controller sees a ring reset, it abandons the request that it holds (a write
that has not yet been applied is dropped, a write already applied stays), it
discards the response, and it clears the class row assembly buffer and
``CLASS_ROW``. It takes no new request until the ring reset has been released
and seen in the core domain.

Every clock gate whose flops have a reset is forced on while its domain's
synchronized reset is asserted, so a gated tile still resets. Every gate is
also forced on by ``scan_en``.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must be held low for at least 40 ns, four ``ring_clk`` cycles,
whichever domain it belongs to. The core reset needs two core cycles for its
synchronizer, one for the reset register at the tile boundary, one for the
clock gate latches to open and one to clear the flops, which is five core
cycles (5.9 ns). It must also reach the ring side of the crossing FIFOs and
the ring node, through a two-stage synchronizer in the ring domain: two ring
cycles to pass it, one for the reset to act, and one more because the
asynchronous edge can fall just after a ring edge. That gives 40 ns. The ring
reset needs the same four ring cycles in its own domain, and its copy in the
core domain is seen within three core cycles of the ring domain's.

After either reset is released, the first transfer on every port is accepted
normally. A transfer offered in the first cycle after release waits on the
port's ready like any other.

Stream input
------------

A beat carries one to eight bytes of one flow, named by ``s_axis_tuser``.
``s_axis_tkeep`` is a contiguous mask from lane 0 (``8'h01``, ``8'h03`` up to
``8'hff``); other values are not supported. The byte in lane j is
``s_axis_tdata[8j+7:8j]`` and bytes are processed in lane order. ``TLAST``
ends the flow's packet. A packet is open from its first beat to its TLAST
beat.

The upstream parser must respect two rules:

* beats of one flow arrive in order, and beats of different flows may
  interleave in any order;
* at most one packet is open for each enabled tile, so at most eight, and the
  parser lowers this limit before it disables a tile.

With more open packets the input can block behind a first beat that no tile
can take. The testbench asserts both rules.

Automaton
---------

Each tile holds a state vector ``a[255:0]``, sixteen 8-bit counters and a
32-bit byte offset for the flow that it is running (its live context). For
each byte, the class row ``c[255:0]`` marks the states whose character class
admits that byte. With ``W`` = ``WINDOW``, ``first`` = 1 when the flow's byte
offset is 0, and every index below 0 taken as an inactive state:

.. code-block:: text

   h0[i] = (a[i] & self_ok[i])
         | OR over d = 1..W of (a[i-d] & pred[i][d])
         | start[i]
         | (anchor[i] & first)
         | exit[i]
   h1[i] = h0[i] | OR over d = 1..W of (h0[i-d] & eps[i][d])
   h2[i] = h1[i] | OR over d = 1..W of (h1[i-d] & eps[i][d])
   a'[i] = c[i] & h2[i]

``self_ok[i]`` is ``self[i]``, except for the counting state of an enabled
counter, where it is ``self[i] & (cnt < hi)``.

Counter k serves states 16k to 16k+15. Its configuration word gives ``lo``,
``hi``, a counting state s = 16k + ``count_state`` and an exit state
t = 16k + ``exit_state``, and an enable. With the counter enabled:

.. code-block:: text

   exit[t]  = a[s] & (cnt >= lo)
   cnt'     = a'[s] ? (a[s] ? min(cnt + 1, hi) : 1) : 0

The exit enters ``h0`` of the exit state, ahead of both epsilon hops. A
disabled counter holds 0 and drives no exit. The counter's value
counts the bytes for which the counting state has been active without a
break, and it saturates at ``hi``. The pattern ``a{3}b`` uses state 0 for
``a`` (self-loop, counting state of counter 0, lo = hi = 3) and state 1 for
``b`` as the exit state, with no predecessor bit from state 0 to state 1.

After each byte the tile reports a match when any accepting state is active
in ``a'``. The match ID is the lowest active accepting state, and the flag is
set when more than one accepting state is active. The byte offset of the flow
then advances by one.

Configuration per state is ``pred[W]``, ``eps[W]``, ``self``, ``start``,
``anchor`` and ``accept``, 2W+4 bits, 20 at W = 8. A predecessor or epsilon
bit whose source state would lie below 0 is not stored. The counter words add
25 bits for each counter.

Results
-------

A result is 32 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:24
     - flow ID
   * - 23:16
     - match ID (lowest active accepting state)
   * - 15
     - more than one accepting state active
   * - 14:0
     - low 15 bits of the byte offset of the matching byte in its flow

Results of one packet leave in byte order. Results of different tiles
interleave in a free order. When a flow's successive packets run in different
tiles, the results of the later packet can leave before the last results of
the earlier one, and the offsets give their order. No result is ever dropped.

Data flow
---------

Dispatcher
~~~~~~~~~~

``nfa_dispatch`` registers each accepted beat and decides its tile in the next
cycle. Its binding table holds for each tile a live flow (whose context the
tile holds or will hold once its queued bytes are processed) with a
packet-open bit, one queued next flow with its own packet-open bit, and a
flow being saved. A flow is bound to at most one tile, as live, next or being
saved. The tail flow of a tile is its next flow if it has one, else its live
flow.

A beat that is not a first beat belongs to the open packet of its flow, which
is the tail flow of exactly one tile, and goes to that tile's beat FIFO. A
first beat of flow f is placed by the first rule that applies:

1. f is the tail flow of a tile and that packet is closed: the beat goes to
   that tile's FIFO as a continuation, with no swap.
2. f is bound to a tile in another role (live with another flow queued behind
   it, or being saved): the beat waits until f's save has been written, and
   then binds as an unbound flow.
3. f is unbound: the beat binds f as the next flow of an enabled tile whose
   next slot is free and whose tail packet is closed, preferring a tile with
   no live flow, then the lowest tile number. It goes to that tile's FIFO
   marked as a swap, and a restore of f is requested.

``s_axis_tready`` is 0 while the target FIFO is full, while a first beat
waits under rule 2, and while a first beat finds no tile under rule 3. Each
beat FIFO holds four beats, enough to cover the decision and issue loop.

Byte issue
~~~~~~~~~~

``nfa_byte_issue`` (one per tile) takes one byte per cycle from the head of
its FIFO and reads the tile's class SRAM with it. A first byte marked as a
swap waits until the restore of its flow has been sent to the tile, and then
goes with ``cls_first``. The class SRAM is enabled only when a byte is
issued, so an idle tile's SRAM takes no reads. Issue stops while the tile's
``res_full`` is 1 and while the tile is disabled and drained.

Swap controller and context store
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The context store holds one row per flow across four ``fakeram_256x128``
macros: the state vector in macros 0 and 1, the counters in macro 2, and the
offset and flow tag in macro 3. Macros 0 and 1 form pair A, macros 2 and 3
pair B. A context moves in two 256-bit beats: beat 0 is pair A, beat 1 is
pair B. Each pair performs one read or one write per cycle.

``nfa_swap_ctrl`` serves, one operation at a time:

* a save of the context that a tile exchanged out at a packet boundary
  (from its shadow register), which releases that binding once both beats
  are written and sets the flow's valid bit;
* a save of a disabled, idle tile's live flow (from its live register), which
  releases that binding; a tile is drained only after this save;
* a restore into a tile's shadow register for a newly bound next flow, after
  any save pending from that tile's shadow has been granted. A flow whose
  valid bit is clear restores the initial context (all zeros, with its flow
  tag) without a read;
* a flow reset from the configuration controller.

Saves go before restores. Save data reaches the store on an OR bus along the
spine; each tile's beat is merged only in the cycle that its registered grant
names, and a tile drives zeros in every other cycle.

A flow reset of f waits until f has no open or queued packet and no save in
progress. If f is then the resident live flow of a tile, its binding is
released without a save. The valid bit of f is then cleared and the reset is
answered. The parser must not send f's packets while the reset is pending;
if it does, the reset waits for them.

Result arbiter
~~~~~~~~~~~~~~

``nfa_result_arb`` holds a four-entry buffer for each tile and returns a
credit to the tile for each entry that it frees. It serves the tiles round
robin into a registered output on ``m_res_*``. A tile sends a result only when
it holds a credit. The tile's own result FIFO raises ``res_full`` early enough
that every byte already issued when byte issue sees it still finds room.

Configuration and rule changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All tiles run one rule set. Class rows and tile configuration are written only
while every tile is disabled and drained; a write at any other time is
answered ``REJECTED`` and has no effect. BIST starts only under the same
condition. After an accepted rule write or a BIST run, the next write to
``CTRL`` that enables any tile first clears every flow's valid bit, so no
context saved under the old rules is restored under the new ones.

Tile boundary timing
--------------------

Every tile input and output is registered inside the tile, except
``core_clk``, ``core_rst_n`` and ``scan_en``. Cycles below are counted at the
tile's pins.

* Class bundle: ``cls_valid``, ``cls_first``, ``cls_last`` and ``cls_row``
  belong together in one cycle n. The state update for that byte lands at the
  edge that ends cycle n+1.
* Exchange: a byte with ``cls_first`` is computed from the shadow context.
  After it the live context is the updated shadow, and the shadow holds the
  old live context for saving.
* Restore: a beat at cycle r (``ctx_rest_valid``, ``ctx_rest_beat``,
  ``ctx_rest_flow``, ``ctx_rest_data``) is written into the shadow at the edge
  that ends cycle r+1. A ``cls_first`` byte may follow at cycle r+1 after the
  last restore beat. Restore beat b may come no earlier than the save grant of
  beat b that empties the shadow.
* Save: a grant at cycle m (``ctx_save_grant``, ``ctx_save_beat``,
  ``ctx_save_live``) puts beat b of the shadow, or of the live context with
  ``ctx_save_live``, on ``ctx_save_data`` in cycle m+2. ``ctx_save_data`` is
  zero in every other cycle. The grant for a shadow save may come from the
  cycle after the exchanging ``cls_first`` byte. A live save is granted only
  while the tile is idle.
* Results: ``res_valid`` is a one-cycle pulse with ``res_data``. The tile
  holds ``RES_CREDITS`` (4) credits after reset and regains one for each
  ``res_credit`` pulse.
* Result stop: if ``res_full`` is 1 in cycle n, ``cls_valid`` is 0 from cycle
  n+4 on for as long as ``res_full`` stays 1.
* Configuration: a request at cycle n (``cfg_valid``, ``cfg_write``,
  ``cfg_addr``, ``cfg_wdata``) is applied at the edge that ends cycle n+1, and
  a read's data is on ``cfg_rdata`` from cycle n+2 until the next read.
* Busy: ``tile_busy`` is 1 from cycle n+2 for a class byte, restore beat or
  save grant at cycle n, and stays 1 while any byte, context beat or result
  is inside the tile.

Context beats:

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Content
   * - 0
     - 255:0
     - state vector
   * - 1
     - 127:0
     - counters, counter k in bits 8k+7:8k
   * - 1
     - 159:128
     - byte offset
   * - 1
     - 167:160
     - flow tag
   * - 1
     - 255:168
     - zero

Latency
-------

For the first byte of a beat whose flow has a saved context, with the cluster
otherwise idle and ``m_res_ready`` high, counted in core cycles from the
beat's transfer:

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - 0
     - beat in the input register
   * - 1
     - binding decided, beat in the tile FIFO, restore request registered
   * - 2, 3
     - context pairs A and B read
   * - 4
     - byte 0 addresses the class SRAM
   * - 5
     - class row registered at the tile boundary
   * - 6
     - state update from the shadow context
   * - 7, 8
     - accept reduction, tile result register
   * - 9, 10
     - result buffer, arbiter and output register

The limit of 12 cycles applies to a byte that finds its tile free, which is
the first byte of a beat. Byte k of the same beat waits k cycles behind the
earlier bytes, because the tile consumes one byte per cycle; that wait is
contention and is reported separately.
