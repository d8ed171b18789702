Release 1.3 sign-off run
========================

One ``make signoff`` run built release 1.2's databases and ECO 1 on them
from a clean checkout of commit af6ffce, with an empty build folder. It
started at 21:00:46 and ended at 23:38:54, 2 h 38 min, on 15 cores with
eight layout threads and six sign-off jobs, while a run of the test command
shared the machine for part of the time. The ECO's steps run beside the
release's, each once its inputs exist, so the lines below interleave. Every
release 1.2 figure of this run equals that of the release 1.2 run of
f53da28 (run record Release 1.2 sign-off run).

.. code-block:: text

   ok    tile-layout (130 s)
   ok    tile-eco1-layout (75 s)
   ok    tile-signoff (2200 s)
         SIGNOFF PASS nfa_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   ok    tile-views (17 s)
   ok    tile-eco1-signoff (2215 s)
         SIGNOFF PASS nfa_tile_eco1: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
   ok    tile-eco1-views (15 s)
   ok    cluster-layout (286 s)
   ok    cluster-eco1-layout (40 s)
   ok    cluster-signoff (3914 s)
         SIGNOFF PASS nfa_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   FAIL  cluster-eco1-signoff (3878 s), see build/signoff-all/cluster-eco1-signoff.log
         SIGNOFF FAIL nfa_cluster_eco1 (not signed off): 27 passed; failed: frozen, goals; not applicable: lock, antenna, rebuilt, faults, record
   ok    flat-timing (72 s)
   ok    eco1-flat-timing (70 s)
   ok    flat-timing-flow-extraction (80 s)
   ok    eco1-flat-timing-flow-extraction (84 s)
   FAIL  flat-clock (23 s), see build/signoff-all/flat-clock.log
   FAIL  eco1-flat-clock (25 s), see build/signoff-all/eco1-flat-clock.log
   ok    flat-clock-fast (23 s)
   ok    eco1-flat-clock-fast (25 s)
   ok    flat-clock-flow-extraction (25 s)
   ok    eco1-flat-clock-flow-extraction (25 s)
   ok    flat-clock-flow-extraction-fast (25 s)
   ok    eco1-flat-clock-flow-extraction-fast (26 s)
   ok    eco1-layout-checks (23 s)
   ok    extraction-compare (91 s)
   ok    layout-checks (21 s)
   ok    eco1-power-report (547 s)
   ok    eco1-ir-report (9 s)
   ok    eco1-sim-reset-x (2 s)
   ok    power-report (503 s)
   ok    eco1-sim-scan-tile (25 s)
   ok    ir-report (10 s)
   ok    sim-reset-x (1 s)
   ok    sim-scan-tile (26 s)
   ok    eco1-sim-scan-cluster (38 s)
   ok    sim-scan-cluster (33 s)
   ok    eco1-sim-bist-cluster (35 s)
   FAIL  hand-off-eco1 (11 s), see build/signoff-all/hand-off-eco1.log
   ok    sim-bist-cluster (28 s)
   FAIL  eco1-hand-off-readback (181 s), see build/signoff-all/eco1-hand-off-readback.log
   ok    hand-off (595 s)
   ok    hand-off-readback (1384 s)
   failed steps: cluster-eco1-signoff flat-clock eco1-flat-clock hand-off-eco1 eco1-hand-off-readback
   36 passed, 5 failed


Failures
--------

The flat clock report on the sign-off parasitics fails both limits in both
designs (618.6 ps and 105.5 ps for release 1.2, 619.4 ps and 106.3 ps for
release 1.3), as in release 1.2. The report on the flow's extraction, which
stands in, passes in both (568.1 ps and 89.9 ps, 568.9 ps and 89.9 ps).
Both stay in ``signoff/pending`` with their 'tool:' reason.

The ECO'd top passes every check but two. Its frozen check ends in an error,
because the sign-off command refuses a start whose bytes equal the final
DEF, and ECO 1 leaves the top's DEF byte for byte as released:

.. code-block:: text

   ERROR frozen       0 of 1 items passed
           error run: frozen.start is the final layout itself
   ERROR goals        4 of 9 items passed
           error cells_added: this run measured no figure cells_added; ...

The goals on the frozen check's figures then have no figure. Commits
1cef538 and 991548f list both as pending with a 'tool:' reason, and the
top's ECO final stage compares its DEF with the release's byte for byte
(2ad83e0).

The ECO's hand-off failed on an ordering fault of the script. It compares
the ECO'd top's LEF with the release's, which the release's hand-off had not
written yet, and its readback then had no hand-off to read. Commit 8531574
runs the ECO's hand-off after the release's.

Follow-up steps
---------------

After the run, these steps ran on the same build, each as its own command.

A second checkout of 991548f, whose build folder was a link to this run's,
ran the ECO'd top's sign-off again with the pending rows, into
``build/signoff/nfa_cluster_eco1-open``:

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 11 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   OPEN  goals        4 of 9 items passed, 0 s
   SIGNOFF OPEN nfa_cluster_eco1 (not signed off): 27 passed; open: frozen, goals; not applicable: lock, antenna, rebuilt, faults, record

It took 3,609 s, ended at 23:59, and wrote its row to ``runs/signoff.csv``.

A make call in that second checkout, whose files were newer than the run's
results, also built the ECO'd tile's stages and views again at 23:14 and
removed the ECO'd top's results before it stopped on the views folder (the
fault that commit 9163730 mends). The tile's DEF came out byte for byte the
one that its sign-off read, and its GDS differs from it only in the dates
that the GDS writer records. The top's ECO final stage was run again in the
run's own checkout (35 s), with the same DEF, byte for byte the release's.
The ECO's hand-off and its readback then ran in the run's own checkout:

.. code-block:: text

   hand-off-eco1 rc=0 572 s
   eco1-hand-off-readback rc=0 1487 s
   VIEW READBACK PASS

Hand-off views
--------------

Against release 1.2's hand-off, the ECO'd tile's GDS, netlist, Liberty at
SS, TT and FF, SPEF and SDC change, the SDC only in the register named for
the mean clock arrival. Its LEF is the same file. The top's GDS and Liberty
change (the tile's area and arcs by up to 0.2 ps), its SPEF only in the
date line, and its LEF, netlist and SDC are the same files.

Readback
--------

The release's views agree with its routed design within 0.70 ps at the tile
and 1.08 ps at the cluster, and the ECO's within 0.69 ps and 1.08 ps. The handed-off
SDC gives the project's slack in every session.

Not run
-------

The TT corner of the flat checks, the ring clock's and the shift mode's
clock reports, and the proof that only the 136 registers differ from
release 1.2.
