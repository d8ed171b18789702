Lashings-NFA release 1.3
========================

Release 1.3 makes the match ID of every result the highest active accepting
state, where release 1.2 gives the lowest. The change is made as ECO 1 on
the routed databases of release 1.2, which stays frozen. The tile is changed
once in its accept reducer and its eight copies take the new views, while
the top's own layout is release 1.2's. Every figure comes from the release
1.3 run, ``make signoff`` of commit af6ffce in a clean checkout with an empty
build folder, which built release 1.2's databases and the ECO in one command
(run record Release 1.3 sign-off run), unless another run is named.

Changes from release 1.2
------------------------

Bits 23:16 of ``m_res_data`` and of the tile's ``res_data`` carry the
highest active accepting state, because the rule compiler numbers the
accepting states of a rule set in rising priority (Lashings-NFA
specification, sections Automaton and Accept reduction). The flag in bit 15,
the other result fields, the ports, the register map, latency and
throughput are unchanged (Lashings-NFA interface specification, section
Changes by release).

In ``nfa_accept_reduce`` the first stage takes the highest hit member of
each group and the second stage the highest group with a hit. Every
register keeps its name. In each tile 136 registers hold something else:
``reduce_lowest`` (64 flops), bits 23:16 of the eight result FIFO entries
(64) and bits 23:16 of ``res_data`` (8). The reference model takes the
highest accepting state, and its vectors for this release are in
``tests/cases/eco1`` (ECO 1 testbench vectors). Twelve result files of the
release cases change, and eight match cases are added for no, one and
several accepting states, both ends of the state range, a counter's
accepting exit, the first byte after a restore and a full result FIFO. The
testbench's BIST sweep now expects the side path's accepting end at a dwell
state.

The change was read by a reader who had no part in it (Lashings-NFA design
review, section Highest accepting state (ECO 1)).

The ECO
-------

The RTL, model and testbench changes are patches against the frozen files,
applied by ``make eco1`` to a copy in the build folder (Engineering changes,
section ECO 1). The patched RTL is synthesized by the release's synthesis
script, and the netlist step gives that netlist the layout's scan cells and
chains. The layout tool's netlist update takes the routed tile onto the new
netlist with every cell of the start held in place, the router wires the
changed nets, the fillers are placed again, and the flow's final stage
writes the tile's GDS, DEF, netlist and SPEF. The stage fails when a removed
cell lies outside the release's fan-in of the 136 registers, or when the
removed cells differ from those that the tile's ECO configuration excepts.
The top's final stage runs again on release 1.2's routed database only to
merge the new tile GDS.

Each level has its own sign-off configuration, ``nfa_tile_eco1`` and
``nfa_cluster_eco1``. Both include the level's locked limits, freeze the
release 1.2 layout in a ``[frozen]`` table and add the ECO's own goals. The
tile may remove at most the 1,039 cells of the release layout's fan-in of
the changed registers and add at most the 819 gates of the patched
synthesis' fan-in, and may resize or move none. The top may change nothing.

The tile lost 305 cells and gained 385 (381 and 4 buffers for slew),
resized and moved none and routed 1,557 nets again. Its setup at SS fell
from +70.5 ps to +69.3 ps and its hold at FF from +7.9 ps to +7.5 ps. The
tile's LEF and the top's DEF are byte for byte release 1.2's. A frozen check judges a change against the layout that it
started from, and ECO 1 makes no change in the top's own layout, so the
top's ECO configuration has no ``[frozen]`` table and no goals on its
figures. The top's ECO stage compares its DEF with release 1.2's byte for
byte instead, and fails on any difference. In the first run of this
release the configuration still froze the top, and the sign-off command
refused the start because its bytes equal the final DEF (run record ECO 1
on release 1.2). The Lashings-NFA integration notes, section ECO 1 (release 1.3), give
the ECO's size and its run time against a full rebuild of each level.

The layouts hold no spare cells, so no later change can be made on them
in metal alone. Release 1.4 adds spare cells.

Release 1.3 is closed. The top's ECO configuration without a ``[frozen]``
table gives SIGNOFF PASS in the release 1.4 run (``make signoff`` of commit
38994eb, run record Release 1.4 first sign-off run), which builds release 1.3
again from a clean checkout. Its frozen item reads:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   SIGNOFF PASS nfa_cluster_eco1: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A comparison of release 1.2's routed tile netlist with the ECO'd one proves
that they differ at exactly the data pins of the 136 changed registers, with
27,926 of 28,062 compare points proved equal and none undecided (run record
Scope of ECO 1).

Delivered
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - the frozen release 1.2 sources, scripts and vectors
     - ``rtl/``, ``tb/``, ``model/``, ``tests/cases/``, ``flow/``,
       ``scripts/``, ``tools/``
   * - the ECO's patches to RTL, model and testbench
     - ``eco/``
   * - the ECO 1 vectors
     - ``tests/cases/eco1/``
   * - the ECO's netlist step, cone check and stages
     - ``scripts/``, ``tools/``
   * - sign-off configurations of the ECO and the open items
     - ``signoff/``
   * - GDS, netlist, Liberty at SS, TT and FF, and SPEF of the tile, and
       GDS of the cluster, all new, with the unchanged views of release
       1.2
     - ``make hand-off-eco1``, built into ``build/hand-off-eco1/`` beside
       release 1.2's in ``build/hand-off/``, and not committed

Verification
------------

Done so far:

* The review of ECO 1 (cases E1 to E11), the fixes that it asked for, and
  a case in the ECO's vectors for each review case.
* The bench, coverage and mutants on the patched design at both levels
  (run record ECO 1 function checks).
* At commit 0c4ded3 the patched model passes its 44 unit tests, and a fresh
  run of its generator matches all 198 files of ``tests/cases/eco1``
  (``make eco1-model-test`` and ``make eco1-vectors-check``).
* The ECO's stages on release 1.2's databases, in which every removed cell
  lies in the release's fan-in of the changed registers and the removed
  cells equal the configuration's except list.
* Flat timing and the flat clock report at SS and FF on both extractions of
  release 1.2 (run record Flat timing and clock on the layout flow's
  extraction). Nothing misses on the flow's extraction.

In the release 1.3 run:

* The sign-off command on both ECO configurations, with the bench on the
  ECO vectors (the BIST sweep after its fix included), coverage, mutants,
  the netlist simulations, equivalence of the final netlist with the
  patched synthesis, and at the tile the ``frozen`` check and the goals.
* The scan shift simulations through every chain of the ECO's netlists with
  the release's chain reports, the four-state reset simulation and BIST on
  the final netlists (``make eco1-sim-*``).
* Flat timing and the flat clock report at SS and FF on both extractions,
  the layout checks, the power ratios and IR, the hand-off views and their
  readback, on both designs.

Results of the release run
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Release 1.2
     - Release 1.3 (ECO 1)
   * - tile sign-off
     - SIGNOFF PASS, setup +70.5 ps at SS, hold +7.9 ps at FF, 24,308
       cells, 64.5%
     - SIGNOFF PASS, frozen check and goals included, setup +69.3 ps,
       hold +7.5 ps, 24,388 cells, 64.5%
   * - top sign-off
     - SIGNOFF PASS, setup +91.3 ps at SS, hold +15.5 ps at FF, 42,006
       cells
     - SIGNOFF OPEN with the frozen check and the goals on its figures
       pending ('tool:'), every other check passed; setup +91.3 ps, hold
       +15.5 ps, 42,006 cells. Without the ``[frozen]`` table, SIGNOFF PASS
       with the same figures in the release 1.4 run
   * - tile ECO: cells removed, added, resized, moved, nets routed again
     -
     - 305, 385, 0, 0, 1,557; every removed cell in the release's fan-in
       of the 136 changed registers
   * - tile LEF, top DEF against release 1.2
     -
     - both byte for byte the same
   * - ECO steps against a full rebuild, in the same run
     -
     - tile 75 s against 130 s, top 40 s against 286 s
   * - bench on the ECO vectors, coverage, mutants, netlist simulations,
       equivalence
     - pass
     - pass at both levels; tile coverage 100% and 100%, mutants 100% and
       90%; cluster 100% and 99.7%, mutants 100% and 95%; latency 11
       cycles, 8.0 bytes per cycle
   * - flat timing, sign-off parasitics: setup at SS, hold at FF
     - +59.31 ps, +7.84 ps
     - +59.20 ps, +7.47 ps
   * - flat timing, flow's extraction: setup at SS, hold at FF
     - +64.69 ps, +7.90 ps
     - +64.58 ps, +7.47 ps
   * - flat clock at SS, sign-off parasitics
     - fail: 618.6 ps, 105.5 ps
     - fail: 619.4 ps, 106.3 ps (pending, 'tool:')
   * - flat clock at SS, flow's extraction
     - pass: 568.1 ps, 89.9 ps
     - pass: 568.9 ps, 89.9 ps
   * - flat clock at FF, sign-off parasitics and flow's extraction
     - pass: 411.7 ps, 80.6 ps and 353.2 ps, 71.1 ps
     - pass: 411.8 ps, 80.7 ps and 353.2 ps, 71.1 ps
   * - idle and two-tile power at SS
     - 10.4% and 29.6% of full load
     - 10.4% and 29.6%; full load 31.5 mW of standard cells
   * - IR at 1.25 times full load
     - VDD 2.04%, VSS 2.02%
     - VDD 2.04%, VSS 2.02%
   * - layout checks, scan shift, four-state reset, BIST on the final
       netlists
     - pass
     - pass
   * - hand-off readback
     - tile within 0.70 ps, cluster within 1.08 ps
     - tile within 0.69 ps, cluster within 1.08 ps (run after the run, see
       the run record)

The release 1.2 column is that of the same run, and the same as the release
1.2 run of f53da28 in every figure. The release 1.2 figures of flat timing
and the flat clock at FF were first read with the scripts of commit da2bb6a
on that run's build (run record Flat timing and clock on the layout flow's
extraction).

Open items
----------

The flat clock limits on the sign-off parasitics stay in ``signoff/pending``
with a tool reason, now with the figures of both releases. The top's frozen
check stood there too until its configuration dropped the ``[frozen]``
table, after this release's run.

.. list-table::
   :header-rows: 1

   * - Row
     - Figure in release 1.2 (release 1.3)
     - Cause
   * - ``flat_clock_insertion``
     - 618.6 ps (619.4 ps) late-derated at SS against 600 ps, and
       568.1 ps (568.9 ps) on the flow's extraction, which stands in
     - the sign-off command's extraction takes the 0.16 um wires of the
       clock trunk and H-tree at the default width, with 3.2 to 3.9 times
       the resistance that the layout flow's extraction gives them (run
       record Sign-off extraction of the wide clock rule)
   * - ``flat_clock_skew``
     - 105.5 ps (106.3 ps) with the common path credited against 100 ps,
       and 89.9 ps (89.9 ps) on the flow's extraction
     - the same extraction of the wide clock wires
   * - ``nfa_cluster_eco1:frozen`` and its goals ``cells_*`` and
       ``nets_rerouted``
     - none in release 1.2; the top's DEF is byte for byte release 1.2's
     - the sign-off command refuses a start whose bytes equal the final
       DEF; the top's ECO stage compares the two DEFs instead, and the
       frozen check passes all 29 items on a copy of the start that
       differs by a comment line (run record ECO 1 on release 1.2)

The review cases below stay open (Lashings-NFA design review, sections
Clock balance at the tile pins, Leaf buffer copies at far registers,
Designed clock distribution and leaf balance, and Balance both ways). They
concern the clock balance stage and the top's clock, whose scripts are
frozen with release 1.2, and ECO 1 keeps the top's layout as that stage left
it.

.. list-table::
   :header-rows: 1

   * - Case
     - State
   * - C2
     - The stage extracts, adds some 600 delay buffers, routes, repairs and
       extracts again in one session. Splitting it into a session that
       decides and one that edits and routes is open.
   * - C4
     - The leaf delays balance the top's registers and the band resize the
       tile pins. Balancing the pins to the top's registers less the tile's
       view insertion is open.
   * - F10
     - A far register's copy still takes its leaf's own cell. No far
       register was found in the trial build.
   * - D4
     - The stage reports the top's arrivals against its target after the
       reroute (FLW-0986) but fails on none of them, and leaves are aimed
       by their mean. The flat clock report judges the result.
   * - D6
     - The stage reads the view's clock paths without the library's time
       unit, and its 1.05 late derate repeats the SDC. Both levels' views
       are written in ps.
   * - D9
     - The credited skew is 89.9 ps on the flow's extraction in release
       1.2, 10 ps under the limit. The stage fails on nothing in the top's
       range against its target.
   * - D10
     - Upsized leaves are read once, right after their own swap, and drift
       later when siblings are upsized (median +2.3 ps over 97 leaves on
       the trial build of 5887fcc).
   * - D11
     - A trunk or H-tree net that fails its length match twice is only
       logged (FLW-0989), and a net already long before the stage is not
       seen. The tile pins' spread check and the flat clock report bound
       the effect.
