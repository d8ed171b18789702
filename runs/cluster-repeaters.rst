Top-level repeaters
===================

The routed top of the record Cluster first pass has 65,131 standard cells,
of which 41,872 carry the names of the layout tool's repairs, against
22,375 cells from synthesis. This record breaks those buffers down by cause
and by net group, removes the ones that no limit or timing path needs, and
gives the size that the top is planned at from now on.

Method
------

``scripts/repeater_breakdown.tcl`` reads a placed or routed database with
the slow libraries and the SDC, estimates the wires (placement or global
route) and follows every repair buffer back to the net that the repairs
started from. The cause comes from the repair that named the buffer and, for
the design repair, from the limits that its net broke before any repair.
Those limits are taken by the same script from the globally placed database
(``3_3_place_gp.odb``) of the first pass. The group comes from the net's
driver and the pins behind the buffer:

.. list-table::
   :header-rows: 1

   * - Group
     - Pins that place a buffer in it
   * - class rows
     - tile ``cls_*`` inputs, class SRAM ``rd_out``
   * - context
     - tile ``ctx_*`` pins, every pin of the context SRAMs
   * - configuration
     - tile ``cfg_*`` pins, class SRAM ``wd_in``
   * - results
     - tile ``res_*`` pins, ``m_res_*`` ports
   * - clock and scan
     - nets from the scan and clock ports, and nets that reach scan
       inputs, scan enables and clock pins alone
   * - other
     - the rest, mostly the units' own nets along the spine

The script stops on a missing file and on a line of the limit report or of
the earlier limits that it cannot read; both were seen (a missing database,
and a limits file with a line of two fields).

Every run below started from the synthesized netlist and the tile views of
the first pass, in a folder of its own, by

.. code-block:: text

   make FLOW_WORK=build/exp/repeaters/RUN FLOW_THREADS=4 \
     CLUSTER_CONFIG=COPY/config.mk CLUSTER_ROUTE_CONFIG=COPY/route.mk flow-cluster-grt

where ``COPY`` holds the run's copy of ``flow/nfa_cluster``, so that the
clock tree files stayed as they were at commit 09c92ab while they changed in
the checkout. The run ``base`` has the flow of 09c92ab. It repeats the first pass exactly: the same counts
at every repair and the same buffers in the routed netlist.

Causes
------

The limits are the kit's Liberty limits, since neither the SDC nor the
specification's limits set a slew, capacitance or fanout limit of their own:
320 ps of transition on every standard cell pin, capacitance by cell (23 fF
for the smallest to 1,475 fF for BUFx24), 227 ps on the SRAM inputs, and the
tile view's own limits on its pins (238 to 320 ps in, 92 fF on its
outputs). The 60 ps rule of sign-off covers clock pins only.

Before repair, on placement wires, 3,461 nets broke a slew limit and 1,143 a
capacitance limit. The design repair still buffered 7,441 nets with 39,653
buffers. Besides the limits, the layout tool's repair buffers nets among
hardened blocks against crosstalk from their neighbours, and it does so
without being asked, on nets into blocks and over them. It aims at edges of
some 70 ps and cuts long wires for it. No check of sign-off asks for this,
and no limit is near those edges. A class row from ``u_cls_mem5`` to tile 5
shows it (placement wires, positions in um, slew in ps):

.. code-block:: text

   drv u_cls_mem5.u_sram/rd_out[222]   (175.4, 135.7)  slew  9.5
   ld  max_length52191/A               (185.9, 157.7)  slew 12.7
   ld  max_length52192/A               (185.9, 173.4)  slew 22.9
   ld  max_length14846/A               (186.1, 189.0)  slew 22.9
   ld  max_length14849/A               (203.1, 189.5)  slew 28.4
   ld  max_length14848/A               (236.5, 189.5)  slew 39.5
   ld  rebuffer48332/A                 (253.3, 189.5)  slew 24.0
   ld  rebuffer48333/A                 (253.3, 217.1)  slew 34.2
   ld  u_tile5/cls_row[222]            (253.4, 232.2)  slew 60.4

The SRAM model drives up to 500 fF within 227 ps, so no class row broke a
limit, and without the crosstalk repair the same net reaches the tile pin at
32 ps with no buffer.

The repair buffers of ``base`` at global route, by cause and group:

.. list-table::
   :header-rows: 1

   * - Cause
     - class rows
     - context
     - configuration
     - results
     - clock and scan
     - other
     - total
   * - slew broken before repair
     - 6
     - 4,038
     - 436
     - 1,104
     - 355
     - 1,695
     - 7,634
   * - slew and capacitance broken
     - 0
     - 4,494
     - 432
     - 603
     - 67
     - 5,971
     - 11,567
   * - no limit broken
     - 0
     - 1,525
     - 137
     - 3
     - 22
     - 638
     - 2,325
   * - wire length, limit broken
     - 0
     - 22
     - 1
     - 1
     - 1
     - 3
     - 28
   * - wire length, no limit broken
     - 3,664
     - 180
     - 85
     - 8
     - 16
     - 748
     - 4,701
   * - setup
     - 337
     - 3,812
     - 639
     - 653
     - 542
     - 4,597
     - 10,580
   * - hold
     - 0
     - 480
     - 158
     - 3
     - 3,106
     - 1,290
     - 5,037
   * - total
     - 4,007
     - 14,551
     - 1,888
     - 2,375
     - 4,109
     - 14,942
     - 41,872

No net broke a capacitance limit alone, and no fanout limit is set, so those
rows are empty. The first five rows are the design repair. Its nets that did
break a limit got 5.3 buffers each in the context group and 6.3 in the
results group, which is several times what the limit needs, as the next
section shows.

Trials
------

Each trial below was judged on the placement's design repair, in a session
on the first pass's ``3_3_place_gp.odb``, before a flow run was spent on it:

.. list-table::
   :header-rows: 1

   * - Trial
     - Reason
     - Design repair buffers
   * - as the flow runs
     - reference
     - 39,653
   * - a maximum wire length of 300 or 1,000 um
     - 7,554 nets were cut as long wires with no length limit set
     - 40,794 (more nets cut, rejected)
   * - every buffer size offered to the repair
     - the repair used BUFx3 for most buffers
     - 39,400 (rejected)
   * - no margin on limits tighter than the cells' own
     - 961 nets were buffered for meeting their limits narrowly
     - 39,653 (rejected)
   * - crosstalk repair off
     - no limit or check asks for it
     - 10,096

Turning the crosstalk repair off is a setting of the layout tool, so it
belongs in ``tools/``. It is not committed there yet. The resize hook
(``flow/nfa_cluster/release_regions.tcl``) now sources a file of the layout
tool's own settings named by ``LAYOUT_TOOL_TCL``. Runs ``t2`` to ``t5``
gave that one setting at the start of the same hook, and run ``t7`` through
the variable. It is kept in the database, so the clock tree and global route
stages keep it.

With the crosstalk repair off alone (run ``t2``), 12 pins of 7 nets broke
their slew limit on the global routes, up to 472 ps on a 42 um net beside
the context SRAMs that read 139 ps on placement wires. Hold closed at
+6.9 ps after the reroute, where the repair had reached +10.8 ps. The hook
``flow/nfa_cluster/post_global_route.tcl`` (commit 4efe7b8) therefore runs
the design repair on global-route wires when any pin breaks a limit there,
and only then. The full repair at that step had buffered 25,600 nets in the
first pass. It also repairs timing twice, each time followed by the
incremental reroute (run ``t3`` had a single pass and ended at +15.9 ps of
setup and +2.6 ps of hold after the reroute, from +42.8 ps and about
+10 ps before it).

Setup repair at placement sizes the cells to 0 failing endpoints (+18.7 ps)
and then rebuilds the buffer trees of the long nets, removing 3,696 buffers
and adding 7,628. Asking it for no buffering (run ``t4``) did not stop
this, and the repair still rebuilt those trees (4,332 removed, 8,357
added). These
trees also keep the slew limits on the tile outputs, so they stay.

Result
------

Run ``t5`` has the flow of commit 4efe7b8 with the crosstalk repair off.
Run ``t7`` repeats it with the committed hook files unchanged and gives the
same database at global route. Run ``t6`` has commit 4efe7b8 alone, as the
flow stands until the setting is in ``tools/``.

.. list-table::
   :header-rows: 1

   * - Global route
     - ``base``
     - ``t6`` (4efe7b8)
     - ``t5``, ``t7``
   * - design repair at placement
     - 39,653 buffers in 7,441 nets
     - the same
     - 10,096 buffers in 3,997 nets
   * - instances after placement
     - 79,691
     - 79,691
     - 50,913
   * - pins over a limit before the design repair on routes
     - 0
     - 0
     - 18 pin checks (125 buffers in 120 nets)
   * - setup WNS, TNS
     - +23.6 ps, 0
     - +86.7 ps, 0
     - +67.0 ps, 0
   * - hold WNS
     - +10.2 ps
     - +11.6 ps
     - +10.8 ps
   * - gcell edges over the adjusted capacity (first route, after repair)
     - 198, 170
     - 198, 144
     - 90, 77
   * - slew, capacitance and fanout pins over a limit
     - 0
     - 0
     - 0
   * - repair buffers
     - 41,872
     - 42,261
     - 18,147

Every edge over the adjusted capacity has free tracks, by one track each.
The repair buffers of ``t5`` at global route, which are also those of its
routed netlist:

.. list-table::
   :header-rows: 1

   * - Cause
     - class rows
     - context
     - configuration
     - results
     - clock and scan
     - other
     - total
   * - slew broken before repair
     - 3
     - 1,388
     - 156
     - 469
     - 221
     - 658
     - 2,895
   * - slew and capacitance broken
     - 1
     - 554
     - 101
     - 86
     - 20
     - 1,190
     - 1,952
   * - no limit broken on placement wires
     - 0
     - 594
     - 60
     - 2
     - 10
     - 546
     - 1,212
   * - wire length
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - setup
     - 3
     - 3,941
     - 161
     - 654
     - 250
     - 3,379
     - 8,388
   * - hold
     - 0
     - 170
     - 3
     - 1
     - 1,564
     - 1,962
     - 3,700
   * - total
     - 7
     - 6,647
     - 481
     - 1,212
     - 2,065
     - 7,735
     - 18,147

``t5`` was then routed and finished (``flow-cluster-final``, 0 violations
after detailed routing) and judged on its results by

.. code-block:: text

   signoff run signoff/nfa_cluster.toml --only slack,electrical -j 3 \
     -D cluster_results=build/exp/repeaters/t5/results/asap7/nfa_cluster/base \
     -D tile_results=... -D tile_views=...   (the first pass's tile)

which gave

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 222 s
   PASS  slack        36 of 36 items passed, 222 s
   figures: period_ns=1.176 setup_slack_ns=0.094933 hold_slack_ns=0.002854

The worst slew is 290.5 ps at SS (limit 320) and the worst load 12.3 fF of
23.0 fF, so no margin on the limits is needed in the repairs
(``SLEW_MARGIN`` and ``CAP_MARGIN`` stay unset). Setup is +94.9 ps against
+86.1 ps in the first pass. Hold is +2.9 ps at FF, against +7.3 ps, on the
ring input ``ring_in_data[23]`` into ``u_ring_node``.

What stays, and why
-------------------

* Class rows: 7 buffers, 3 of them for setup. The SRAM drives each row to
  its tile pin within every limit.
* Context: each tile's 256 save bits run some 245 um to the store at the
  spine's centre, driven by the tile's output pins (92 fF), which the top
  cannot size. ``u_tile4/ctx_save_data[0]`` read 435 ps at the pin and
  931 ps at its load before repair, and four inverters of the setup repair
  now carry it at 97 to 135 ps. Of the group's 3,941 setup buffers, 2,903
  are on nets driven by the store's logic (the restore broadcast to the
  tiles and the SRAM write data) and 1,038 on the tiles' save outputs.
* Configuration: the tile ``cfg_*`` buses and the class SRAMs' write data,
  whose inputs allow 227 ps, 1.1 buffers a net.
* Results: 32 bits and their handshake from each tile to the arbiter in the
  west strip, some 390 um, 2.1 buffers a net.
* Clock and scan: the ``scan_en`` tree, the scan outputs of the tiles to
  the south-west corner, and 1,564 hold buffers between scan flops.
* Other: the units' own nets along the spine, including selects of several
  hundred loads, and hold at flops of the dispatcher and swap controller.

The 1,212 buffers on nets that met their limits on placement wires are the
repair's allowance for routes longer than placed. The global routes of
``t5`` show that it is needed, since 18 pin checks still broke a limit there. Hold
repair aims 10 ps past 0 (``HOLD_SLACK_MARGIN``), so some of the 3,700 hold
buffers pad paths that met. That margin was not changed here.

Open and unchecked
------------------

* The setting that turns the crosstalk repair off is not yet in ``tools/``.
  Until it is, the flow builds ``t6``, with 42,261 repair buffers.
* ``t5`` was judged by the slack and electrical checks only, and its hold at
  FF fell from +7.3 ps to +2.9 ps. The other sign-off checks, the flat
  timing and clock reports and the layout checks were not run on it.
* The runs used the tile views of the first pass. The tile views written
  since then without the doubled derates were not used.
* The hold buffers that only pad paths which met by less than the 10 ps
  margin were not counted apart from the others.

Planned size
------------

The top level is planned at 40,522 standard cells, not counting its clock
tree: its 22,375 cells from synthesis and 18,147 repeaters. Of those,
4,847 keep the kit's slew limit on long nets from tile and SRAM pins, 1,212
keep it on routes that run longer than placed, 8,388 close setup and 3,700
close hold, 1,564 of them between scan flops.
