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
     - 6, a localparam of ``nfa_pkg`` (allowed 6 to 12)

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous at the
ports. Each passes a two-stage synchronizer in its own domain and then drives
synchronous resets, because no ASAP7 scan flop has an asynchronous reset. Each
reset is also synchronized into the other domain, where it clears that side of
every crossing FIFO.

A core reset clears the dispatcher, the bindings, the beat FIFOs, the flow
valid bits, the swap controller, the tile state, the result buffers and the
configuration controller's request in progress. ``CTRL`` returns to 0, so
every tile comes out of reset disabled, and ``KEEP_ERROR`` (release 1.5)
returns to 0. Tile configuration words, SRAM contents, ``CLASS_ROW`` and the
class row being assembled are kept. A core reset stops BIST and clears
``BIST`` to 0. The rules must then be loaded again. While the core domain is
in reset ``s_axis_tready`` and ``m_res_valid`` are 0. When the ring node sees
a core reset, it answers every request that it has passed to the core and not
yet answered with status ``ABORTED``. A request that it takes during the core
reset waits in its input buffer, with the frames behind it, until the release
has been seen in the ring domain, and is then passed to the core and answered
normally.

A ring reset clears the ring node and the ring side of the crossing FIFOs.
Traffic on the stream and result ports continues. While the ring node is in
reset ``ring_in_ready`` and ``ring_out_valid`` are 0. When the configuration
controller sees a ring reset, it abandons the request that it holds (a write
that has not yet been applied is dropped, a write already applied stays), it
discards the response, and it clears the class row assembly buffer and
``CLASS_ROW``. It takes no new request until the ring reset has been released
and seen in the core domain. ``KEEP_ERROR`` keeps its value through a ring
reset, and a ``STATUS`` write that a ring reset abandons does not clear it.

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
``8'hff``). The byte in lane j is ``s_axis_tdata[8j+7:8j]`` and bytes are
processed in lane order. ``TLAST`` ends the flow's packet. A packet counts as
open from the cycle in which its first beat is first offered until its TLAST
beat is transferred.

A beat with any other mask, ``8'h00`` included, breaks that rule. It is still
processed as if its mask ran from lane 0 to its highest kept lane, so lane 0
is always taken. From
release 1.5 (ECO 2) such a beat also sets the sticky flag ``KEEP_ERROR`` in
``STATUS`` bit 16 (Lashings-NFA interface specification, sections Cluster
registers and Where requests meet). The flag is the only reader of
``s_axis_tkeep[0]``, and it changes neither the results nor the timing of
the stream.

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
in ``a'``. From release 1.3 (ECO 1) the match ID is the highest active
accepting state, because the rule compiler numbers the accepting states of a
rule set in rising priority and software takes the rule of highest priority.
Release 1.2 gives the lowest active accepting state. In both releases the
flag is set when more than one accepting state is active. The byte offset of
the flow then advances by one.

Configuration per state is ``pred[W]``, ``eps[W]``, ``self``, ``start``,
``anchor`` and ``accept``, 2W+4 bits, 16 at W = 6. A predecessor or epsilon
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
     - match ID (highest active accepting state, lowest in release 1.2)
   * - 15
     - more than one accepting state active
   * - 14:0
     - low 15 bits of the byte offset of the matching byte in its flow

Results of one packet leave in byte order. Results of different tiles
interleave in a free order. When a flow's successive packets run in different
tiles, the results of the later packet can leave before the last results of
the earlier one, and the offsets give their order. No result is ever dropped.

Accept reduction
~~~~~~~~~~~~~~~~

``nfa_accept_reduce`` takes the hits ``a' & accept`` in 16 groups of 16
states and reduces them in two registered stages. The first stage registers,
for every group, whether it has a hit, whether it has more than one, and the
index of one hit member. The second stage selects one group with a hit and
forms the result word from the group number and that group's member index.
The flag is set when the selected group has several hits or more than one
group has a hit.

.. list-table::
   :header-rows: 1

   * - Register
     - Release 1.2
     - Release 1.3 (ECO 1)
   * - ``reduce_any[g]``
     - group g has a hit
     - unchanged
   * - ``reduce_several[g]``
     - group g has more than one hit
     - unchanged
   * - ``reduce_lowest[g]``
     - lowest hit member of group g
     - highest hit member of group g
   * - second stage selection
     - lowest group with a hit
     - highest group with a hit

ECO 1 keeps every register name, so ``reduce_lowest`` holds the highest
member from release 1.3 on. Register names map one to one between the two
releases for equivalence checking and scan chain order. Latency, the result
FIFO and its credits are the same in both releases.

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
flow. When the byte issue sends a swap byte, the next flow becomes live and
the live flow becomes the flow being saved. The open bit moves with its flow,
including a write in the cycle of the exchange.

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

A first beat may bind to a tile that was enabled when the beat was accepted.
Every beat carries the tile enables of its acceptance cycle. A tile is not
drained while a beat accepted under its enable waits in the input register or
its skid entry, and it starts no live save while such a beat waits in the
input register.
Rule 1 also applies to a disabled tile that is not yet drained, so a resident
flow's next packet continues there and the tile drains after it.

``s_axis_tready`` is registered, and the input register has one skid entry.
When its beat cannot be placed (the target FIFO is full, or a first beat waits
under rule 2 or finds no tile under rule 3), one more beat is taken into the
skid entry, and ``s_axis_tready`` is then 0 until the input register's beat
moves. Each beat FIFO holds four beats, enough to cover the decision and issue
loop.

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

Restores go before saves, so that a restore overlaps the drain of the
previous packet. A restore into a tile whose own shadow save has not yet been
granted waits for that save. Among requests of one kind the tiles take turns.
A flow's restore still follows its own save, because its binding is held
until the save has been written. Save data reaches the store on an OR bus
along the spine. Each tile's beat is merged only in the cycle that its
registered grant names, and a tile drives zeros in every other cycle.

A flow reset of f waits until f has no open or queued packet, no byte that
has left the byte issue and not yet reached the tile's state update, no beat
in the input register or its skid entry and no save requested or in
progress. If f is the resident
live flow of a tile that has a next flow, or of a disabled tile, the reset
also waits until f's save has been written. If f is then the resident live
flow of an enabled tile, its binding is released without a save. The valid
bit of f is then cleared and the reset is answered. A first beat of f taken
in the cycle in which the reset completes counts as after the reset, and its
packet starts f afresh. A waiting reset does not hold the swap controller.
The parser must not send f's packets while the reset is pending; if it does,
the reset waits for them.

A live save moves the tile's live flow to being saved, so a first beat of that
flow waits under rule 2 and then binds afresh. No live save is requested in a
cycle in which the dispatcher places a beat into that tile's FIFO, and it is
granted only while the tile holds no byte.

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
answered ``REJECTED`` and has no effect. Every accepted write to
``CLASS_DATA`` word 7 or to ``TILE_CFG`` counts as a rule write, whatever tile
or word it selects. BIST starts only under the same condition. After an
accepted rule write or a BIST run, the next write to ``CTRL`` that enables
any tile first clears every flow's valid bit, so no context saved under the
old rules is restored under the new ones.

Flow-context protocol
---------------------

The bindings, the resident flows and their next slots, the saves and
restores, the grants on the save bus and the store's one operation at a time
form the protocol that moves flow contexts. It is model-checked in Murphi by
two models, which ``make model`` runs. Both run at two tiles and three flows,
the smallest size at which two flows compete for one tile while a third
waits. The message model has the dispatcher, byte issue, swap controller,
store and tiles exchanging messages over ordered links, and a message that
its receiver does not expect is an error. The pipeline model steps every
register of those units once per core cycle, with the tables and timing of
this specification and no stall or bypass beyond those stated here.

Each copy of a context (live or shadow register, a beat in flight, a store
row) carries its flow and how far it is behind the flow's latest version.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - ownership
     - a flow is bound to at most one tile in one role, and an unbound flow's
       latest context is its store row (valid bit set) or the initial context
       (valid bit clear)
   * - data
     - every byte runs on the latest version of its own flow, and no save or
       restore moves a context that is behind
   * - order
     - the beats of one context move in beat order, no restore beat
       overwrites a shadow beat before its grant, and no save beat reaches
       the bus outside the cycle that its grant names
   * - progress
     - the cluster can always reach a quiet state (stream drained, flow reset
       answered, disabled tiles drained), and in the pipeline model no cycle
       without input leaves waiting work unchanged

The pipeline model found three faults in the rules as first written, and the
rules above carry its fixes:

* A TLAST beat placed in the cycle in which the byte issue moves its flow
  from next to live was lost, so the packet stayed open and the tile took no
  other flow. The open bit now moves with its flow, including a write in the
  cycle of the exchange.
* A flow reset that released a resident flow without a save could meet, in
  the same cycle, the exchange that moves that flow to being saved (a next
  flow queued behind it) or the live save of its disabled tile, and the old
  context was written back after the reset. The reset now waits for those
  saves.
* A one-beat packet accepted just before a tile was disabled waited for a
  tile with a closed tail while the TLAST beat of the open packet stood
  behind it, so the stream stopped although the parser kept its limit. A
  first beat now binds by the enables at its acceptance, and such a tile is
  not drained until the beat is placed.

The models leave out the bytes and the automaton (a context is only its flow
and version), the input register's skid entry, class rows, results, credits
and ``res_full``, the core and ring resets, scan and BIST. Their beat FIFOs
hold two beats instead of four. They clear a reset flow's valid bit in the
cycle in which the reset completes, where the RTL clears it a cycle later
and binds a beat of the flow in that cycle as unsaved, so they cannot reach
that cycle. The regular pipeline run keeps one tile
enabled and so has no rule write, which the message model checks, and it
leaves out the reachability proof of the quiet state, which takes about eight
minutes more. The state counts, run times and the seeded faults that each
model must find are recorded with the models (Flow-context protocol models,
sections Results and What the models leave out), and each counterexample is
named there as a directed bench case.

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

Result FIFO depth
~~~~~~~~~~~~~~~~~

The tile's result FIFO holds eight results, and ``res_full`` is 1 in every
cycle in which the FIFO holds at least one result. Both figures follow from
the loop between ``res_full`` and the class bytes.

A byte at the tile pins in cycle k is registered in cycle k+1, updates the
state vector at the end of that cycle, is reduced in cycles k+2 and k+3, and
enters the FIFO at the end of cycle k+3. With a threshold of L results, let n
be the last cycle in which ``res_full`` is 0, so the FIFO holds at most L-1
results in cycle n. The stop rule still admits bytes up to cycle n+4, and the
bytes of cycles n-3 to n+4 were not yet counted in cycle n. These eight bytes
can each produce a result while the tile holds no credit, so the FIFO must
hold L+7 results. The tile uses L = 1 and eight entries. A larger threshold
would only need a deeper FIFO, because the FIFO holds a result only while all
``RES_CREDITS`` credits are in use.

The top registers ``res_full`` once, and the issue and class read stages add
two cycles, so the top stops the class bytes from cycle n+3, one cycle ahead
of the rule.

Latency
-------

Latency counts from the beat's transfer to its result's transfer. For the
first byte of a beat whose flow has a saved context, with the cluster
otherwise idle and ``m_res_ready`` high, the steps fall on these core clock
edges:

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
   * - 11
     - result transferred on ``m_res_*`` (``m_res_ready`` high)

The limit of 12 cycles applies to a byte that finds its tile free, which is
the first byte of a beat. Byte k of the same beat waits k cycles behind the
earlier bytes, because the tile consumes one byte per cycle; that wait is
contention and is reported separately.

Throughput
----------

The peak rate of the cluster is eight bytes per cycle, since the stream port
takes one 64-bit beat per cycle and each of the eight tiles consumes one byte
per cycle. The requirement is at least seven bytes per cycle on the rated
workload: 256-byte packets drawn from 64 flows, with eight packets open and
their beats interleaved. The rated rate assumes that the open packets' beats
are taken in turn. With each beat from a random open packet the rate falls to
about 5.3 bytes per cycle, because the input blocks behind a full beat FIFO
(run record Throughput with random interleave).

With 64 flows on eight tiles nearly every packet needs a swap. The restore is
hidden behind the drain of the previous packet. A first beat binds as the
tile's next flow as soon as the tile's tail packet is closed, its restore
reaches the shadow register about four cycles later (section Latency), and
the exchange at the packet boundary takes no cycle. A tile therefore loses
cycles only when its beat FIFO runs empty at a packet boundary, and then it
waits for the binding and the class read, about three cycles. The plan
assumes about three lost cycles per packet and tile:

.. code-block:: text

   8 x 256 / (256 + 3) = 7.9 bytes per cycle      (plan)
   8 x 256 / 7 - 256   = 36 lost cycles allowed per packet and tile

The swap controller serves one operation at a time. A restore holds it for
two cycles and a save for six (the grants, the two cycles to the save beats
and the two writes), so a swap costs eight cycles. At the rated load the
store serves about eight swaps in every 256 cycles and is busy for about 64
of them. On 64-byte packets that all swap, eight swaps would need all 64
cycles, so the store, and not the tiles, sets the rate of such a workload.
The throughput run measures the rate (``FIGURE stream_bytes_per_cycle``).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Wrapper
     - Macro
     - Size (um)
     - Count
     - Use
   * - ``u_cls_mem0`` to ``u_cls_mem7``
     - ``nfa_class_mem``
     - ``fakeram7_256x256``
     - 33.25 x 84
     - 8
     - class rows of one tile, read once per issued byte, written by
       configuration
   * - ``u_ctx_store.u_ctx_mem0`` to ``u_ctx_mem3``
     - ``nfa_ctx_mem``
     - ``fakeram_256x128``
     - 16.72 x 84
     - 4
     - flow contexts, one row per flow

Every macro has one port that performs one read or one write per cycle. The
wrapper contains the BIST test mux, which takes over the port while BIST
runs.

Both macros have a typical view only, so their arcs carry a 10% derate in
place of the 5% used for the cells. Read data is valid 218 ps after the clock,
240 ps with the derate. Every input needs 50 ps of hold at every corner, which
is met with delay cells in front of the macro pins. The class macros alone
have about 2,100 input pins, so these cells are a visible part of the top's
cell count.

The SRAM models carry no power. The plan uses 4 mW for a ``fakeram7_256x256``
and 1.5 mW for a ``fakeram_256x128`` reading every cycle, and every figure
that contains them is an estimate. At full load every class macro reads in
every cycle, and the context macros are counted at the full 1.5 mW each,
which gives 38 mW (estimate). An idle tile's class macro takes no reads. The
idle and two-tile ratios are taken on standard-cell power, and the SRAM
estimates are reported beside them.

Floorplan
---------

Tile
~~~~

The tile outline is derived from its cell area. Every figure in this
subsection is a plan, and the floorplan script derives the final outline from
the synthesized netlist with the same rules.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Plan
     - Derivation
   * - flops
     - about 6,700
     - 4,480 configuration at W = 6, about 900 state, counter and shadow,
       about 830 boundary registers, about 450 in the accept reducer
   * - flop area
     - about 2,400 um2
     - SDFHx1 after the scan swap, 0.36 um2 each
   * - other cells
     - about 13,300, 1,300 um2
     - next-state logic, configuration read mux, clock gates and buffers,
       about 0.1 um2 each
   * - cell area
     - about 3,700 um2
     - about 20,000 instances
   * - core area
     - about 6,400 um2
     - 3,700 / 0.58
   * - outline
     - about 114 x 57 um
     - 2:1, rounded to rows of 0.27 um and sites of 0.054 um

Every signal pin lies on one long edge, the edge that faces the spine, with
the clock pin at its middle. In the tile's own frame that is the south edge.
There are 902 signal pins. On M5, with one pin on every second track (96 nm),
they need 87 um of the 114 um edge. The pins follow the data flow along the
edge, and bit i of ``cls_row``, ``ctx_rest_data`` and ``ctx_save_data`` stand
side by side, because all three serve state i.

The tile routes on M1 to M6.

Cluster
~~~~~~~

.. code-block:: text

   N  [ tile4 R0 ]  [ tile5 R0 ]  [ tile6 R0 ]  [ tile7 R0 ]   pins south
   W  spine: class SRAM pair and byte issue in each column,
   |         swap controller and context store in the centre
   |  [ tile0 MX ]  [ tile1 MX ]  [ tile2 MX ]  [ tile3 MX ]   pins north
   S  core_clk and ring node at the south-west corner

The tiles stand in two rows of four. Column c holds tile c (south row, MX) and
tile c+4 (north row, R0), so that every tile's pin edge faces the spine
between the rows. The class SRAMs of both tiles of a column form a pair in the
spine under that column. They are not rotated, and the west macro of a pair is
mirrored so that both pin edges face the byte-issue logic between them.
Rotated fakeram pins are not used until a trial route shows them reachable.
Each memory pair leaves a gap of 22 um between its pin edges, which holds only
the SRAM wrappers' own logic (write data select and BIST compare). The rest of
each column's logic (byte issue, beat FIFO and register stages) stands in the
bands of the spine above and below the SRAM row.
The four context macros form two such pairs with the swap controller, one on
each side of the spine's centre line, and the class pairs of the two middle
columns stand beside them, away from the centre. The dispatcher, the result arbiter and the configuration controller
sit in a strip along the west edge, and the ring node at its south end.
Soft blockages keep the placer out of the mouths of the channels between the
tiles. The floorplan script reads the tile's abstract and derives every
position from it.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Plan
     - Derivation
   * - column pitch
     - 130.9 um
     - routed tile width 119.23 um and a channel of 11.66 um, the widest
       under the 12 um limit that keeps each tile on a grid of 0.432 um, so
       that its M5 pins meet the top's M5 tracks and its edges the sites
   * - spine height
     - 170.1 um
     - 84 um macros and 86 um of cells in the bands above and below them;
       with the routed tile's abstract, 140 um overflowed at global route,
       and 170.1 um with a 32 um west strip left every edge within its free
       tracks (the cluster congestion record)
   * - die width
     - 546.26 um
     - west strip 32.18 + 4 x 119.23 + 3 x 11.66 = 544.1 um, and the edge
       margins
   * - die height
     - 293.76 um
     - 60.75 + 170.1 + 60.75 = 291.6 um, and the edge margins
   * - memory pair widths
     - 88.5 um and 55.4 um
     - two class macros (66.5 um) or two context macros (33.4 um), each
       with the 22 um gap

The buses along the spine are the densest routing of the top. Between columns
0 and 1 it carries about 1,200 wires: the restore bus (273), the save OR bus
and its grants (266), the results and credits of six tiles (210), the
configuration bus with six read buses (241), the beat broadcast to the beat
FIFOs (about 80) and the status signals. The fakeram macros block M1 to M4,
so over them only M6 runs east-west. M6 gives about 1,300 tracks over the
84 um macro height, and the 16 um beside the macros add about 580 on M4 and
M6. After the power straps about 1,350 tracks remain, so congestion in the
spine is judged at global route before any detailed route. This assumes that
each beat FIFO is placed in its own column and written from one broadcast of
the input beat.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - stream (``s_axis_*``, 83) and results (``m_res_*``, 34), within the
       height of the spine
   * - south
     - ``core_clk`` at the south-west corner, the other clocks and resets,
       the ring ports (68), ``scan_en``, ``scan_in`` and ``scan_out``
   * - north, east
     - none

Signals of the top route on M1 to M7. M8 and M9 carry power only.

Clocking
--------

``core_clk`` enters at the south-west corner. A placed trunk carries it to
the root at the centre of the spine, and from the root two designed branches
leave side by side: an H-tree to the eight tile clock pins and the top's own
tree to its registers and SRAMs. The trunk and the H-tree are placed by
script, sized from the wire's RC at SS and routed on M6 and M7 at 0.16 um
(the layers' width table) with 0.2 um spacing, each net held to the length
of its pins' box plus a tenth so that the router does not detour it. At the
table's own 0.072 um spacing the band nets took up to 11 fF of coupling to
the signal wires beside them, and the south band twice the north's.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells (BUFx24)
     - Route
   * - trunk
     - one beside the port, one midway along the trunk's way
     - two spans of 198 um: north through the west strip to the south
       band's line, east along it and north to the root
   * - H-tree root
     - two at the root, one for each band
     - each 20 um east and 63 um north or south to its band buffer
   * - band buffers
     - one in each band, midway between the tile pins and the SRAM row
     - 131 um east and west to the pair buffers
   * - pair buffers
     - one for each pair of columns in each band
     - 65 um east and west and 22 um to the two tile pins
   * - top root
     - one at the root
     - the tree builder grows the top's tree from it, held to 40 ps of skew;
       the balance after routing matches its leaves to the tile flops

Every tile pin is 301 um of wire from the root, so the H-tree reaches all
eight over equal wire by construction. Each band has a root buffer and a
net of its own, because on one net for both bands the router once joined
the south band through the north one, and that band's way from the root
grew from 82 to 163 um. The south band holds rows at every
point of the trunk's way, and each span can take any monotone route.

The wide rule is what makes this fast. On the extracted wires a 197 um span
carries about 680 ohm and 43 fF (about 3.4 ohm and 0.22 fF a micron with
its vias), against 11.9 ohm a micron at the default width, and its wire adds
about 15 ps, so each stage is mostly the BUFx24 itself (36 to 50 ps at SS,
by its input slew and load). The trunk's way is 396 um and the root is
301 um from each tile pin, so the path needs at least five stages: the
port's buffer, one more trunk buffer, the root, the band and the pair.
With 15 ps of wire a stage, that comes to about 260 ps to the tile pins,
and 300 to 310 ps were measured.

After detailed routing the flow extracts the wires and balances both
branches against the tile flops (``flow/nfa_cluster/clock_balance.tcl``):

* The target is the middle of the tile flops' band: the tile pins' mean
  arrival plus the middle of the shortest and longest clock path that the
  tile's timing view gives at the pins' slew, with the SDC's late derate.
* Every leaf driver of the top's registers and SRAMs whose sinks arrive
  more than 7 ps before the target gets up to three sized delay buffers
  ahead of its clock input. On the placement estimates the top's tree is
  balanced within the tree builder's bound, but on routed wires the west
  strip comes some 40 ps before the registers among the SRAMs at the
  centre.
* Every leaf buffer whose sinks arrive more than 7 ps after the target
  takes the stronger buffer that brings them nearest the target with their
  clock slew within 60 ps at SS. The tree builder pads every branch toward
  its slowest, so it is held only to 40 ps of skew and its late leaves are
  brought in here.
* First, a band buffer whose tile pins lead the other band's by more than
  3 ps is taken down in size, to no cell that leaves more than 75 ps of
  slew at SS (about 60 ps at TT) at its tile pins. The pair buffers below
  it keep the edge at the tile pins sharp. The leaf target is taken after.
* A tile pin still more than 10 ps ahead of the latest gets a buffer at the
  pin, and a register whose clock slew exceeds 60 ps at SS moves to a copy
  of its leaf buffer placed beside it.
* The new cells are legalized alone and their nets routed again, those
  whose pins lie within 60 um on M2 to M6, so that they leave the M7 tracks
  on which the trunk and the H-tree climb. Setup and hold are repaired on
  the extracted wires, and a trunk or H-tree net that the router took up
  and gave back longer is routed once more. The stage extracts once more,
  reports the top's arrivals against the target, and fails if a register's
  clock slew is over 60 ps at SS, a tile pin's over 75 ps, or the tile pins
  spread over 20 ps.

The sign-off command's extraction takes the wide rule's wires at the
default width. On the same DEF, rules and via resistances, its build of the
extractor gives each trunk and H-tree net 3.2 to 3.9 times the resistance
and 0.55 to 0.62 times the capacitance of the layout flow's build, while
all other nets agree within 1% in resistance and the flow's build gives
them 7.6% more capacitance (``make extraction-compare``, run record
Sign-off extraction of the wide clock rule): 2,579 ohm for a 196 um span,
13.2 ohm a micron, where the sheet resistance at 0.16 um gives about
2.4 ohm a micron before vias. On its parasitics the tile pins of release
1.7 arrive 47 to 67 ps later than on the flow's and 21.9 ps apart, a branch
that jogs on its way to a pin the latest, and the flat clock report misses
both limits. The flat clock report runs on both extractions (``make flat-clock``
and ``make flat-clock-flow-extraction``); the one on the flow's extraction
stands in for the limits, which stay in ``signoff/pending`` with a reason
that names the sign-off command's extraction.

The budget below is nominal at SS, from the port with its driving cell.
Only the trunk up to its midway buffer is common to the tile flops and the
top's registers, so the credited skew of a pair is their nominal difference
plus about 5% of the later arrival and 9% of the earlier one (the early
derate and the faster early edge together), less about 12 ps of credit.
With both bands near 540 ps that is about 60 ps on top of the nominal
spread, so the spread must stay under about 35 ps. A tile's own flops
spread over 26 ps (212.6 to 238.7 ps from the pin in the flat report, the
view's 201 to 243 ps being its bounds), which leaves about 9 ps for the
tile pins and the top's registers.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Budget
     - Measured
     - Limit
   * - trunk, port to the root buffers, nominal
     - 125 ps
     - 107.0 ps
     -
   * - H-tree, root to the tile pins, nominal
     - 190 ps
     - 164.1 to 168.8 ps
     -
   * - tile pins, nominal
     - 315 ps
     - 290.7 to 295.4 ps
     -
   * - tile tree, nominal (the view's shortest and longest path)
     - 190 to 245 ps
     - 201 to 243 ps
     -
   * - top's registers and SRAMs, nominal
     - within the tile flops' band
     - 503.9 to 534.8 ps
     -
   * - insertion with the 5% late derate
     - 580 ps
     - 562.4 ps
     - 600 ps
   * - skew, nominal, over every flop and SRAM clock pin of the flat design
     - 35 ps
     - 33.2 ps
     -
   * - skew with OCV, the common path credited
     - 95 ps
     - 93.6 ps
     - 100 ps

The measured figures come from the flat clock report on the flow's own
extraction of the release 1.7 run (run record Release 1.7 sign-off run).
The trunk and H-tree rows are the same layout timed stage by stage without
derates in OpenSTA with the tile's timing view, which reads the tile pins
about 20 ps earlier than the flat report, whose pins carry the tiles' own
clock nets. On the sign-off parasitics the tile pins come at 340.2 to
362.1 ps, the insertion at 636.2 ps and the skew at 123.1 ps, as above. The
tile's
tree stays as it was: a placed tree of word-gate copies reached 204 ps at
its latest register but widened the tile's own spread, which the skew
cannot take (run record Clock tree inside the tile).

Each tile has one clock gate at the root of its working logic. It is off while
the tile is idle and forced on during reset. The boundary registers, the
configuration words and the shadow registers have gates of their own, and
``scan_en`` forces every gate on. The root gate's delay is part of the tile's
insertion budget.

The skew of a pair of sinks is the late arrival at one less the early
arrival at the other, with the derate of their common clock path removed, as
the timer does for a path. The skew of the design is that of its worst pair
over every flop and SRAM clock pin, tile flops included. The insertion is the
latest late-derated arrival at any of those pins, from the ``core_clk`` port.

The tile's configuration words sit behind two gates, the configuration gate
and the word's own gate, and their tree sets the tile's latest register at
about 243 ps from its pin. One gate level for those words would
clock all 2,176 word gates of the cluster in every cycle, at about 4 mW of
idle power, which the idle limit does not allow (run record Clock insertion
across the hierarchy). ``ring_clk`` has a small tree of its own for the ring
node and the ring side of the crossing FIFOs, and is not balanced against
``core_clk``.

Power and IR drop
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
   * - ``nfa_tile``
     - rails on M1 and M2, straps on M5 and M6 at a pitch of 5.4 um, supply
       pins on M6
   * - ``nfa_cluster``
     - M7 straps over the tiles' M6 pins, M8 and M9 meshes of 2 um straps
       at a pitch of 10 um with every fifth pair under a bump line, and a
       macro grid that joins the SRAMs' M4 supply pins

The bumps form one array at a pitch of 50 um over the whole die, with VDD and
VSS alternating in a checkerboard. Each rail's nearest bumps are therefore
71 um apart. This is the stricter of the two readings of the bump map.

Static drop scales with current, so the limit of 3% at 1.25 times full load
is 2.4% at full load. It is shared between the levels, because their drops
add. The top is given 1.8%, from the bumps to the tile and SRAM supply pins,
and the tile 0.6%, from its M6 pins to its rails. Both are measured on the
full-load workload at the corner where full-load power is highest.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Plan
     - Limit
   * - full-load power, standard cells
     - about 25 mW
     -
   * - full-load power, SRAMs
     - 38 mW (estimate)
     -
   * - idle, standard cells
     -
     - 15% of full load
   * - two of eight tiles busy, standard cells
     -
     - 40% of full load
   * - flops behind clock gates
     -
     - at least 92%
   * - static drop at full load, top
     - 1.8%
     - 3% at 1.25 times full load, both levels together
   * - static drop at full load, tile
     - 0.6%
     -

The idle and two-tile ratios are judged at SS and 100 C, where leakage is
about seven times that at TT, and are reported at TT. Threshold voltages are
chosen to keep leakage within them. Configuration flops and slack-rich logic
use RVT, the state loop uses LVT, and SLVT is used only on paths that need it.
SLVT must stay at or below 32% of the instances of each level. The
configuration flops alone are about 27% of the tile's instances.

Scan
----

Every flop is replaced by a scan flop. ASAP7's SDFH has only the inverted
output QN, so every stage of a chain inverts, and the shift simulation
compares each chain's output with the parity of its length. There is one
chain per clock domain and segment. The tile has two chains, and the cluster
has the ten chains given in the Lashings-NFA interface specification, section
Cluster ports. Chain k of the cluster runs through the top's flops near tile k
and then through both chains of that tile.

Chains are stitched by location after global placement. No chain ends on the
first stage of a synchronizer, so that no port is driven from a stage that
can go metastable. At W = 6 the tile's two chains hold about 3,350 flops
each, and the longest cluster chain about 7,300, which is 73 us per load at
the 100 MHz shift clock (plan).

From release 1.4 each group of spare cells holds a spare flop (section Spare
cells), 32 in the tile and 211 at the top, none of them in a chain. Their
inputs are tied low and their outputs are open, so no test pattern loads or
observes them and their faults are untestable by construction. The chains,
their lengths and the coverage of the functional logic are those of release
1.3. A change that puts a spare flop into service must also stitch it into a
chain, or its register and the logic behind it stay untested.

From release 1.5 the spare flop that holds ``KEEP_ERROR`` (ECO 2) is in
chain 2, between ``u_dispatch.tile_drained[6]`` and
``u_dispatch.tile_drained[7]``, which share its clock leaf. Chain 2 then has
673 top flops and 7,386 in all, an even length, so its output is no longer
inverted. The other chains are as in release 1.4, and 242 spare flops stay
out of the chains.

Release 1.6's new run of the top stitches the top's flops again by
location, with ECO 3's 16 registers and ``KEEP_ERROR`` among them: chains 0
to 6 hold 674 top flops and 7,387 in all, chain 7 holds 668 and 7,381,
chain 8 holds 674 and chain 9 501. Its 210 spare flops and the tile's 32
stay out of the chains. Release 1.7's new run of the top stitches them
again to the same counts, and its 207 spare flops stay out.

Timing budgets
--------------

State loop
~~~~~~~~~~

The state update is a one-cycle loop, because the next byte needs its
result. From the state flops it passes the present-state mux (live or
shadow), the predecessor terms into ``h0``, the two epsilon hops and the class
AND, back to the state flops.

.. code-block:: text

   1176 ps period
    -35 ps setup uncertainty
    -90 ps clock-to-output and setup (about)
   ----
   1051 ps, divided by 1.05 for the late derate: about 1000 ps

``h0`` has W+4 terms and each hop W+1, so the loop is about 12 levels of
logic. In LVT at SS a level takes 40 to 50 ps, which leaves about 400 ps for
the wire and fan-out of the state bits, each of which feeds the W states
above it. The loop is planned in LVT because SLVT leakage at SS and 100 C
would break the idle power ratio.

Ports
~~~~~

Budgets at the ports count from the clock at the registers, at SS with
35 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside
     - Inside
   * - stream inputs (``s_axis_*``)
     - 440 ps
     - 701 ps from the pin to the input register
   * - result outputs (``m_res_*``)
     - 620 ps
     - 521 ps from the output register to the pin
   * - ring ports, each way
     - 4 ns
     - 5.965 ns of the 10 ns ring period
   * - tile pins, both ways
     - 600 ps in the top
     - 541 ps in the tile

Every tile pin is registered on both sides, so the period is split about
evenly between the spine and the tile, and the spine's share holds the
channel wire. On the class rows the top's 600 ps hold the derated SRAM read
of 240 ps, which leaves 360 ps for the wire from the macro pins to the tile
pins.

Size
----

.. list-table::
   :header-rows: 1

   * - Level
     - Planned
     - ``cells`` in the limits
     - Size check
   * - ``nfa_tile``, W = 6
     - 24,308
     - 40,000
     - 60,000
   * - ``nfa_cluster``, own logic
     - 40,522
     - 36,000
     - 54,000

The tile was estimated at about 20,000 instances. It synthesizes to 19,687
cells at the smallest window allowed (W = 6), and placement, the clock tree
and repair bring the routed tile to 24,308 instances, the planned size from
the first pass on (run record Tile first pass). The top is planned at its
22,375 cells from synthesis and 18,147 repeaters, not counting its clock tree.
Of those repeaters, 4,847 keep the kit's slew limit on long nets from tile and
SRAM pins, 1,212 keep it on routes that run longer than placed, 8,388 close
setup and 3,700 close hold, 1,564 of them between scan flops (run record
Top-level repeaters). Eight tiles and the top's own logic then make about
235,000 placed instances, beside the twelve macros. ``cells`` was set at twice
each first estimate on purpose, because synthesis settings alone move the
count by half, and the size check of sign-off allows 1.5 times ``cells``. The
predecessor window moves the tile size the most. Each state holds 2W+4
configuration bits, 16 at W = 6 and 28 at W = 12, and the loop's fan-in grows
with W. W does not change throughput. The window was planned at 8 and is set
to 6, because trial synthesis at 6 to 12 brought the placed tile nearest the
estimate at 6 (run record Tile synthesis and the predecessor window).

RTL freeze
----------

The RTL is frozen at commit ed3974d, the last commit that changed ``rtl/``,
once both levels were routed and signed off with it and the testbenches
reached 99.2% of the cluster's lines and 98.0% of its branches (100% and
100% in the tile). A later RTL change needs a reason from a report, a
review or a failing test, and that reason goes in its commit message.

Release 1.2 is frozen, and ``rtl/``, ``tb/``, ``model/`` and ``tests/cases/``
keep its files, so that make still rebuilds its results. Later changes are
ECOs. Each is applied by make as patches from ``eco/`` to a copy of the
frozen files in the build folder, and has sign-off configurations of its
own. ECO 1, the change of release 1.3, takes the highest active accepting
state as the match ID (section Accept reduction). Its vectors are in
``tests/cases/eco1/``.

ECO 2, the change of release 1.5, is made in metal alone from the top's spare
cells on release 1.4's layout. It adds ``KEEP_ERROR`` to ``STATUS`` (section
Stream input): one register on the free-running core clock in
``nfa_cfg_ctrl``, set from the keep mask of each accepted beat and read in
``STATUS`` bit 16. No other register changes and the tile does not change.
Its vectors are in ``tests/cases/eco2/``.

Spare cells
-----------

From release 1.4 both levels carry spare cells, so that a late change can be
made in metal alone, with the base layers of release 1.4 kept. The spares are
placed in groups in the fill space of release 1.3's routed layouts. Every
functional cell and every cell of the clock tree stay where they are.

Group
~~~~~

Every group holds the same cells, all in the RVT flavour of the rest of the
logic. The mix follows the 385 cells that ECO 1 added to the tile: 158
inverters, 165 AND-OR and OR-AND cells of one or two levels (``AO331``,
``OA331``, ``AO32``, ``OA332``, ``AO21``, ``OA211``, ``OAI21``), 33 simple
gates (``OR3``, ``AND2``, ``NAND2``, ``NOR2``, ``AND4``), 25 tie cells and 4
hold buffers. A change that needs state takes a flop of the kind that every
register of the design uses.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Reason
   * - ``inv``
     - ``INVx1``
     - 3
     - Inverters were two fifths of ECO 1's cells, mostly for polarity
   * - ``nand2``
     - ``NAND2xp5``
     - 2
     - Two-input AND and OR functions, with the inverters
   * - ``nor2``
     - ``NOR2xp33``
     - 2
     - As ``nand2``
   * - ``aoi22``
     - ``AOI22xp5``
     - 1
     - One AND-OR level with inversion, in place of ECO 1's AO and OA cells
   * - ``oai22``
     - ``OAI22xp5``
     - 1
     - One OR-AND level with inversion
   * - ``ao22``
     - ``AO22x1``
     - 1
     - A 2:1 multiplexer with an inverter on the select, since ASAP7 has no
       multiplexer cell
   * - ``xor2``
     - ``XOR2xp5``
     - 1
     - Compare and parity bits
   * - ``buf``
     - ``BUFx4f``
     - 1
     - Drives an ECO wire across the group's reach (0.9 ps/fF at SS, against
       6.4 ps/fF for ``INVx1``), or serves as a hold delay
   * - ``flop``
     - ``SDFHx1``
     - 1
     - The scan flop that holds 6,402 of the tile's 6,712 registers
   * - ``tielo_logic``
     - ``TIELOx1``
     - 1
     - Ties every input of the group's logic spares (26 pins)
   * - ``tielo_flop``
     - ``TIELOx1``
     - 1
     - Ties the spare flop's ``CLK``, ``D``, ``SE`` and ``SI``

A group is 15 cells and 1.37 um2. Every spare input is tied low through a tie
cell of its own group, never straight to a rail. The spare flop's clock pin is
tied low, so it takes no clock power, and ``SDFHx1`` has no reset pin, so it
is never reset. Spare outputs are left open. A spare flop is in no scan chain
(section Scan). Spare cells are named ``spare_gNNN_KIND_I`` and the tie cells
``spare_gNNN_tielo_logic`` and ``spare_gNNN_tielo_flop``, where NNN numbers
the group, and the tie nets are ``spare_gNNN_logic_tie`` and
``spare_gNNN_flop_tie``. An ECO script finds a level's spares of one kind by
the pattern ``spare_g*_KIND_*``.

A change that puts a spare flop into service takes its clock pin off the tie
net and joins it to a leaf of the clock gate that the new register needs.
That is often not the nearest leaf, because most leaves of the tile lie
below the configuration gate, and at the top the nearest leaf can belong to
the ring clock. The wire adds load to the leaf and delay to all its sinks,
so the flat clock report is taken again after such a change.

ECO 2 (release 1.5) is the first change that uses spares. It takes 27 gates
and one flop at the top and leaves 3,137 spare and tie cells there and the
tile's 480 as they were. Its flop joins a leaf of the free-running core tree
with its enable built into its data input, and it is stitched into scan
chain 2 (section Scan).

Reach
~~~~~

A spare serves a change only if the wire to it and back fits the path's
slack. A spare within 20 um of a cell adds at most 40 um of wire to a path.
At SS an ``INVx1`` spare drives 20 um of wire (0.17 fF/um) and one pin in
about 36 ps, and the path's own driver takes about 11 ps more for the wire
into the spare, so such a change fits a path with 50 ps of slack, which is
most of the tile's paths (worst setup slack 69.3 ps at SS in release 1.3).
A longer wire is judged by the slack and slew of its paths at SS, and takes
the group's ``BUFx4f`` only where it fails that test. The reach is therefore 20 um,
taken as the Manhattan distance between cell centres, from every covered
cell to the nearest spare of each kind.

In the tile every cell is covered. At the top the logic regions are
covered: the dispatcher (``u_dispatch``, its beat FIFOs in the spine
included), the swap controller, the context store with its memories' address
and data logic, the result arbiter, the ring node and the configuration
controller. In the flat netlist only a region's registers and clock gates
keep their module's name. A numbered gate belongs to what it feeds: the
registers, clock gates and memories nearest to it downstream, over every
net that is not a clock. A memory belongs to the module of its instance and
a tile to none, so a gate that feeds only tiles and ports belongs to what
feeds it. A gate is covered when at least half of its owners lie in the
covered modules. The top's repeaters and clock tree cells, the byte issue
units and the class memory wrappers are not covered, since a change of
function does not reach them.

A covered cell in a gap narrower than 6 um between two memories side by
side has no group within reach. The gap between class memories 0 and 5 is
4.98 um wide, and the memories' 1 um halos, the taps and an M5 strap pair
leave spans of about 1 um there, narrower than the spare flop. Such cells
are reported apart and must lie within 50 um of a spare of each kind. A
change to one of them runs a wire of up to 100 um through the group's
``BUFx4f``, and its path's slack must be checked, or it needs new base
layers.

Placement
~~~~~~~~~

Groups are aimed at the points of a grid of about 16 um over the die, one
for each point that is the nearest to some covered cell. The reach alone
would allow a grid of about 20 um. The finer grid puts at least two groups
within reach of nine covered cells in ten at both levels, three at the
median, so that a change of a few dozen cells finds enough spares of one
kind. Each member is
placed on the free sites nearest to its group's point, within 6 um, and a
covered cell that is still farther than the reach from some kind gets a
group of its own within 10 um of it. Sites count as free where the start
layout has fill (``FILLER``, ``DECAP``). Sites are never used under the
M5 straps' via stacks (the strap and 0.15 um on each side), within 1 um of a
macro, within 5 um of a memory's pin edge, where the memories' input hold
buffers go, or under the channels' placement blockages, which keep the
channels' routing reserve. A group needs a free span at least as wide as
``SDFHx1`` (1.35 um), which the rows between back-to-back class memories do
not have, because an M5 strap pair splits them into spans of about 1 um. A
covered cell that timing repair left under a channel's blockage, with no room
outside it within 10 um, takes its group on the free sites under that
blockage. The planner stops with an error when a covered cell has no room
for a group within 10 um. The tie nets are the only new nets, and the fill is placed
again in the sites that the groups leave. The router may move the wires of
other nets beside the tie pins, clock nets among them, so the timing and the
clock figures are taken again on the layout with spares.
