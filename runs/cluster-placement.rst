Cluster placement
=================

The cluster placed through detailed placement, with the eight tiles as
macros from the placed tile's abstract and timing models (``WINDOW`` = 6) and
the twelve SRAMs. Unless a section says otherwise, the figures come from
``make flow-cluster-check`` (after ``make flow-tile-abstract``) on the
committed RTL and constraints, 8 threads, about 1 min for the placement.
Clocks are ideal, parasitics are placement estimates, and the tile models
carry no clock insertion yet.

.. image:: nfa_cluster_placed.png

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Figure
   * - die
     - 535.09 x 263.79 um, core 1.08 um inside it
   * - tile
     - 119.23 x 60.75 um, MX below the spine and R0 above it
   * - channel between tiles
     - 11.988 um
   * - spine
     - 140.13 um, macros 84 um tall, 28.08 um above and below them
   * - pins
     - 117 on the west edge, 93 on the south edge, ``core_clk`` at x = 1.98 um
   * - bumps
     - 55 (28 VDD, 27 VSS), at 25 + 50 k um
   * - placed instances
     - 69,126, of which 12,647 taps and about 35,000 buffers
   * - scan
     - 6,032 flops of the top, chains 0 to 8 with 611 to 615 each and chain
       9 (ring clock) with 501; chains 0 to 7 continue through their tile's
       two chains

All 26 checks of ``scripts/check_floorplan.py`` pass on the placed DEF.

Spine height
------------

A global route of the placed cluster (M2 to M7, outside the flow) judged the
spine. With the planned 100 um spine it did not close:

.. code-block:: text

   [WARNING GRT-9012] 30% of the die asks for more than detailed routing can fill, up to 776% near (269.0, 161.9) um.
   [WARNING GRT-1285] 5165 nets must cross the edge of the area from (222.9, 0.0) to (270.8, 223.8) um,
   but at these settings the router counts 2923 tracks across it

The context macros block M1 to M4 at the centre, so only M6 and the rows
above and below the macros carry the spine's buses past them.

.. list-table::
   :header-rows: 1

   * - Spine (um)
     - Die height (um)
     - Global route
   * - 100.17
     - 223.83
     - 30% of the die over what detailed routing can fill, up to 776%
   * - 120.15
     - 243.81
     - 11% over, up to 147%; 5,352 nets across 4,420 tracks
   * - 130.14
     - 253.80
     - 5% over, up to 135%, no edge short of free tracks
   * - 140.13
     - 263.79
     - 7,239 edges over the adjusted capacity, all with free tracks

The spine is now 140.13 um (``FLOORPLAN_SPINE_CELLS`` = 56). The count of
nets across the centre is about four times the plan's 1,200, because the
save data of the eight tiles meets at the context store, not on a bus that
each column merges into.

Placement of the spine's units
------------------------------

On the first placements the placer put every spine unit at the stream pins
on the west edge and the result arbiter at the east end of the spine:

.. code-block:: text

   u_byte_issue3                   20  x    8.3  y  150.0
   u_dispatch.g_fifo\[3\]         276  x    5.8  y  182.4
   u_swap_ctrl                     89  x   16.4  y   94.9
   u_result_arb                  1162  x  488.7  y  111.8

(register counts and mean positions in um, on a trial netlist of the RTL of
that time, 100 um spine). Regions now hold each column's byte issue and beat
FIFOs in its class pair's gap, the swap controller, context store and BIST
engine in the context pairs' gaps, and the result arbiter, dispatcher and
configuration controller in the west strip. A first try made each region as
large as its whole area of the spine, and detailed placement failed
(DPL-0036, 5,040 sites short), because the placer keeps every other cell out
of a region. Each region is now only as tall as its registers need at 60%.

.. list-table::
   :header-rows: 1

   * - Trial netlist run
     - WNS (ns)
     - TNS (ns)
     - buffers
   * - no regions, timing-driven
     - -3.15
     - -4,547
     - 51,518
   * - regions, timing-driven
     - -2.09
     - -863
     - 51,518
   * - regions, by wire length
     - -1.71
     - -1,090
     - 29,051

Timing-driven placement spent 22,000 buffers on paths that miss by more
than a period, so the cluster is placed by wire length until they are
pipelined.

Timing
------

The placed cluster has a WNS of -1,708 ps and a TNS of -1,570 ns over 4,129
endpoints, and hold is met (+35.4 ps). Each group below is a path that
crosses much of the die within one cycle:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst slack (ps)
     - Path
   * - dispatcher state (``u_dispatch.fill``, ``read_ptr``, ``g_table[k]``, ``live_valid``, ``save_wait``)
     - -1,708
     - the beat FIFOs' pointers and fill counts are kept in the dispatcher at
       the west end, while the FIFO words and the byte issue that pops them
       stand in the columns, so each pop goes out and back in one cycle
   * - ``u_byte_issue<k>.cls_first``
     - -1,691
     - from ``u_reset_ctrl.u_core_sync.stage2``, whose synchronized reset
       reaches the flops of every unit across the die unregistered
   * - ``u_swap_ctrl.rest_waiting``
     - -1,579
     - the swap controller (centre) waits on binding state from the
       dispatcher (west) within the cycle
   * - ``u_mbist.pass``, ``u_mbist.fail``
     - -1,405
     - ``u_mbist.bist_expect`` is compared with the read data of all twelve
       macros and reduced into one register in the same cycle
   * - class SRAM inputs (``u_cls_mem3/7.u_sram/wd_in``, 256 each, then columns 2 and 1)
     - -1,229
     - ``u_mbist.running`` (centre) selects the test mux in every class
       wrapper, one register for about 3,000 mux inputs over the spine
   * - ``u_cfg_ctrl.rsp_rdata``
     - -1,083
     - the read data of all eight tiles is selected into one register at the
       west end in the cycle after the request
   * - beat FIFO words (``u_dispatch.g_fifo[k]``, 803 endpoints)
     - -506
     - the write enables come from the dispatcher at the west end in the
       cycle of the decision
   * - tile pins: ``ctx_rest_data``, ``ctx_rest_flow``, ``cfg_addr``, ``cfg_wdata``
     - -369
     - the restore broadcast from the centre and the configuration bus from
       the west reach tiles 3, 4 and 7 too late; class rows and the save bus
       meet

Each group needs a register stage where its path crosses the spine (per
wrapper for the BIST select and compare, per column for the FIFO pointers,
the reset and the read return, and a save bus merged column by column),
which is a change to the RTL.

Early sign-off
--------------

``make flow-cluster-early`` on the placed DEF passed every check it runs
(the same five also passed on the 100 um spine):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 11 s
   PASS  exceptions   3 of 3 items passed, 83 s
   PASS  constrained  19 of 19 items passed, 83 s
   PASS  sdc          21 of 21 items passed, 83 s
   SIGNOFF PARTIAL nfa_cluster (not signed off): 5 passed; ...

Not run
-------

No clock tree, detailed routing, extraction or timing repair after
placement. The tile models are
those of the placed tile with ideal clocks, so tile boundary paths lack the
tile's insertion delay. The cluster's instance count (69,126 with taps) is
far above the plan's 18,000 for the top's own logic, mostly buffers on the
long wires of the broadcast buses, and above 1.5 times the top's ``cells`` limit
of 36,000.

After pipelining the spine crossings
------------------------------------

The RTL with a reset register per unit and registered requests across the
spine placed at a WNS of -1,744 ps. Most of the paths that missed still
crossed the die within one cycle. The beat FIFOs' pointers (-1,744 ps at
``u_dispatch.fill``) were declared outside the FIFO's own block and so stood
at the west end. The BIST select and write data (-1,258 ps at the class
SRAMs' ``wd_in``) and the BIST compare left one register each for all twelve
macros. The read return (-1,230 ps at ``u_cfg_ctrl.rsp_rdata``), the tile
reset (-534 ps at ``u_tile7/core_rst_n``) and the configuration bus to the
far tiles (-338 ps) crossed the die unregistered.

The RTL now has a register stage at each of these crossings:

* Every memory wrapper registers the BIST request (select, enable, address
  and data) and its compare. The engine runs one cycle later and waits three
  cycles for the last mismatch, so a BIST run takes two cycles longer.
* Each beat FIFO's pointers, fill count and clock gates stand in the FIFO's
  block, which the floorplan holds in its column.
* Each column registers the requests to its two tiles, their read data and
  the tiles' reset. A column returns the asked tile's word and zero
  otherwise, and the configuration controller takes the OR of the four words
  at wait count 4 instead of 3.
* The byte issue's exchange to the dispatcher leaves from a flop of its own,
  and the context store's flow valid bits stand in the west strip beside the
  dispatcher, which looks them up in the cycle of each first beat.

With the long paths pipelined, the misses that remained came from the
regions. Repair put every buffer that it added into the region of the cell
driving the net, and legalization pulled such a buffer back to its region
from along the wire. The path from ``u_byte_issue2.fifo_popped`` (column 2)
to ``u_dispatch.reserved`` (west strip) ran out and back (arrival in ps,
position in um):

.. code-block:: text

    689 rebuffer35307/Y     (28, 135)
   1185 load_slew1270/Y    (366, 145)
   1721 _39013_/Y           (15, 196)

The regions now hold the spine's units through global placement only and
are released before repair. Setup repair then runs on placement parasitics
ahead of detailed placement. Timing-driven placement of the same netlist
gave -114 ps and -0.39 ns with 78,776 instances, so placement stays by wire
length. Each figure below comes from ``make flow-cluster-check`` on the
RTL of that step (8 threads, about 1 min each). Buffers are those that
repair added; the last rows also count the setup repair (removed, added).

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Buffers
   * - RTL with registered requests and unit resets
     - -1,744
     - -1,303
     - 4,046
     - 34,239
   * - BIST request and compare in every wrapper
     - -1,463
     - -848
     - 2,681
     - 34,129
   * - beat FIFO pointers in their columns
     - -1,283
     - -685
     - 2,347
     - 33,477
   * - configuration bus, read data and tile reset per column
     - -1,371
     - -763
     - 2,838
     - 34,606
   * - regions released before repair, setup repair
     - -106
     - -0.27
     - 10
     - 34,605, -6,630, +6,811
   * - own exchange register, flow valid bits in the west strip
     - -103
     - -0.24
     - 6
     - 34,630, -7,586, +10,358

The step with the per-column stages left WNS worse than the one before,
because the binding paths from the dispatcher to the swap controller then
led, and they moved with each placement. The last placement has 73,066
instances, and hold is met (+38.3 ps). Every step passed the testbench
(``signoff run signoff/nfa_cluster.toml --only design,bench``) with a
first-byte latency of 11 cycles and 8 bytes per cycle, so the restore
broadcast needed no register.

Every remaining path but one ends at a scan output of chains 0 to 7, which
leaves the tile's last scan flop and runs to the pins at the south-west
corner against a budget of 553 ps:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Path
   * - ``scan_out[7]``
     - -103.4
     - 134 ps in ``u_tile7``, then 523 ps of buffered wire
   * - ``scan_out[3]``, ``[2]``, ``[6]``, ``[5]``
     - -61.2 to -13.0
     - the same from tiles 3, 2, 6 and 5
   * - ``u_cls_mem3.u_sram/wd_in``
     - -1.5
     - class row write data from ``u_cfg_ctrl`` at the west end

Excluding the scan outputs, the placed cluster meets within 2 ps. The scan
outputs need the chain to end on one of the top's flops near the pins, or
pins beside each column, which are changes to the scan stitching and the
pin plan.

A global route of the last placement (M2 to M7 at half capacity, outside
the flow) left 4.1% of the die above what detailed routing can fill, up to
158% near (190, 120) um in column 1's class pair gap. On global-route
parasitics WNS is -362 ps and TNS -15.8 ns. The worst paths are the class
row write data to the far class SRAMs (-362 ps), the swap controller's
decision (-208 ps at ``u_swap_ctrl.ctx_rest_flow``) and a column's FIFO fill
count (-196 ps at ``u_dispatch.g_fifo[7].fill``).

A trial that held the class row assembly buffer at the centre of the spine
shortened the class write data, but on the global route the worst path moved
to the read return (-509 ps at ``u_cfg_ctrl.rsp_rdata``) and the FIFO fill
counts (-419 ps), so the buffer stays in the west strip.

``make early-cluster`` and ``make flow-cluster-early`` pass every check
that they run (4 and 5) and end with SIGNOFF PARTIAL.

No clock tree, detailed route or extraction was run, and the equivalence of
the new netlist to the RTL is unchecked. The BIST wrappers' request and
compare copies (180 flops) and each column's reset and request-tracking
flops (40 in all) have no clock gate.

Scan output budget in functional mode
-------------------------------------

The five paths left at -103 ps all ended at scan outputs, which carry no data
in functional mode and which the tester strobes only while shifting. Their
functional budget was cut from half a period to a fifth (235 ps of output
delay); the shift mode keeps the limits' 4 ns. With the same RTL
(ed3974d) and ``make BUILD=build/topclose synth-cluster flow-cluster-check``:

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Instances
   * - scan outputs at 588 ps
     - -103.4
     - -0.24
     - +38.3
     - 73,066
   * - scan outputs at 235 ps
     - +127.4
     - 0
     - +36.2
     - 70,777

The worst path is now ``m_res_ready`` into ``u_result_arb.fill[23]``, then
the restore read from ``u_ctx_mem0`` into ``u_tile4`` (+129.3 ps) and the
dispatcher's skid register (+131.1 ps). All 26 floorplan checks pass. The
figures are at SS with ideal clocks and placement parasitics; the global
route's parasitics were not read for this placement.
