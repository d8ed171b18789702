Cluster placement
=================

The cluster placed through detailed placement, with the eight tiles as
macros from the placed tile's abstract and timing model (``WINDOW`` = 6) and
the twelve SRAMs. The figures below come from ``make flow-cluster-check``
(after ``make flow-tile-abstract``) on the committed RTL and constraints, 8
threads, in 1 min 19 s. Clocks are ideal, parasitics are placement
estimates, and the tile model carries no clock insertion yet.

.. image:: nfa_cluster_placed.png

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Figure
   * - die
     - 535.09 x 223.83 um, core 1.08 um inside it
   * - tile
     - 119.23 x 60.75 um, MX below the spine and R0 above it
   * - channel between tiles
     - 11.988 um
   * - spine
     - 100.17 um, macros 84 um tall, 8.1 um above and below them
   * - pins
     - 117 on the west edge, 93 on the south edge, ``core_clk`` at x = 1.98 um
   * - bumps
     - 44 (22 VDD, 22 VSS), at 25 + 50 k um
   * - placed instances
     - 61,210, of which 10,797 taps and 29,258 buffers
   * - scan
     - 5,855 flops of the top, chains 0 to 8 with 594 or 595 each and chain 9
       (ring clock) with 501; chains 0 to 7 continue through their tile's
       two chains

All 25 checks of ``scripts/check_floorplan.py`` pass on the placed DEF.

Placement of the spine's units
------------------------------

On the first placements the placer put every spine unit at the stream pins
on the west edge and the result arbiter at the east end of the spine:

.. code-block:: text

   u_byte_issue3                   20  x    8.3  y  150.0
   u_dispatch.g_fifo\[3\]         276  x    5.8  y  182.4
   u_swap_ctrl                     89  x   16.4  y   94.9
   u_result_arb                  1162  x  488.7  y  111.8

(register counts and mean positions in um, from the trial netlist of the
committed RTL before its last changes). Regions now hold each column's byte
issue and beat FIFOs in its class pair's gap, the swap controller, context
store and BIST engine in the context pairs' gaps, and the result arbiter,
dispatcher and configuration controller in the west strip. A first try made
each region as large as its whole area of the spine, and detailed placement
failed (DPL-0036, 5,040 sites short), because the placer keeps every other
cell out of a region. Each region is now only as tall as its registers need
at 60%.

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

With the committed RTL the placed cluster has a WNS of -1,530 ps and a TNS of
-1,753 ns over 4,413 endpoints, and hold is met (+12.7 ps). The failing
endpoints fall into these groups, each a path that crosses much of the die
within one cycle:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst slack (ps)
     - Path
   * - class SRAM inputs of columns 2 and 3 (``u_cls_mem2/3/6/7.u_sram/wd_in``, 256 each)
     - -1,530
     - ``u_mbist.running`` (centre) selects the test mux in every class
       wrapper, so one register drives about 3,000 mux inputs spread over
       the spine
   * - dispatcher state (``u_dispatch.head``, ``fill``, ``live_valid``, ``skid``, ``reserved``)
     - -1,313
     - the beat FIFOs' pointers and fill counts are kept in the dispatcher at
       the west end, while the FIFO words and the byte issue that pops them
       stand in the columns, so each pop goes out and back in one cycle
   * - beat FIFO words (``u_dispatch.g_fifo[k]``, 610 endpoints)
     - -439
     - the write enables come from the dispatcher at the west end to the
       columns, up to column 3, in the cycle of the decision
   * - ``u_mbist.pass``, ``u_mbist.fail``
     - -1,312
     - ``u_mbist.bist_expect`` is compared with the read data of all twelve
       macros and reduced into one register in the same cycle
   * - ``u_swap_ctrl.ctx_rest_flow``, ``op_flow``, context macro addresses
     - -1,209
     - the swap controller (centre) waits on binding state from the
       dispatcher (west) within the cycle
   * - ``u_cfg_ctrl.rsp_rdata``
     - -1,157
     - the read data of all eight tiles is selected into one register at the
       west end in the cycle after the request

At the tile pins, the class rows and the save OR bus meet, while the restore
broadcast misses by up to 194 ps (``u_tile4/ctx_rest_data``, 153 pins) and
the configuration bus by up to 448 ps (``u_tile7/cfg_wdata``). Each group needs a register stage where its path crosses the
spine (per wrapper for the BIST select and compare, per column for the FIFO
pointers and the read return), which is a change to the RTL.

With the tile's views written without driving cells
----------------------------------------------------

``make flow-cluster-early`` placed the cluster again after the tile's three
corner models were written from its SDC without ``set_driving_cell``
(61,573 instances). WNS moved to -1,949 ps and TNS to -1,567 ns, with the
configuration read return now worst (``u_cfg_ctrl.request_addr[11]`` to
``u_cfg_ctrl.rsp_rdata[15]``) and the same groups behind it. The early
sign-off on that placed DEF passed every check it runs:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 17 s
           note: only taps were judged, by the rows and by the 50756 of 50756 cells that lie on one
   PASS  constrained  19 of 19 items passed, 96 s
   PASS  sdc          21 of 21 items passed, 97 s
   PASS  exceptions   3 of 3 items passed, 97 s
   SIGNOFF PARTIAL nfa_cluster (not signed off): 5 passed; ...

Not run
-------

No clock tree, routing, extraction or timing repair after placement. The
tile model is that of the placed tile with ideal clocks, so tile boundary
paths lack the tile's insertion delay. The cluster's instance count (61,210
with taps) is far above the plan's 18,000 for the top's own logic, mostly
buffers on long wires of the broadcast buses.
