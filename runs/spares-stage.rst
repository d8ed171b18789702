Spare stage trials
==================

The spare stage (``flow/spares/spare_layout.tcl``, planned by
``scripts/spare_plan.py``) was brought up on a copy of the release 1.3
build of af6ffce (run record Release 1.3 sign-off run), first by hand with
the stage's scripts and then through ``make flow-tile-spares-final`` at the
scripts of commit 38994eb. The release 1.4 figures are those of the
one-command run (run record Release 1.4 sign-off run); this record keeps
what the trials decided.

Plan
----

The first plan of the top stopped with no room for a group near
(139.5, 148.6) um. The planner keyed rows by height, so the twelve row
segments that share a height between the macros were read as one. Keyed by
height and start, it stopped at the same point for another reason: the
narrow segments between two memories' back edges (2.9 um wide) are cut by
M5 via-stack bands into pieces under 1.1 um, where no ``SDFHx1`` (1.35 um)
fits. The cells there belong to the class memory wrappers and the column
logic, which the top's cover does not include (Lashings-NFA specification,
section Spare cells), so the cover was set to the logic regions named
there, and a cell still out of reach now gets a group within half the reach
of it.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare and tie cells
     - Area
     - Fill cells removed
     - Farthest covered cell, worst kind
   * - tile (all 24,388 cells covered)
     - 32
     - 480
     - 43.9 um2
     - 547
     - 15.88 um (``flop``)
   * - top (6,015 cells of the logic regions covered)
     - 79
     - 1,185
     - 108.3 um2
     - 1,092
     - 15.82 um (``ao22``)

The reach report fails on the tile's layout with group ``spare_g005_``
taken out (``make spare-reach-probe``):

.. code-block:: text

   tielo_logic       31        20.84  output712
   tielo_flop        31        19.76  input172
   spare_reach: fail, farthest 22.33 um against 20.0 um

Frozen check
------------

With every removed fill cell under ``frozen.except``, the sign-off command
failed the list itself, because its placement check does not count fill:

.. code-block:: text

   fail listed: 547 frozen.except names that match no change: FILLER_127_656, FILLER_127_678, ...
   fail clock_tree: 32 changes: spare_g000_flop_0 (added), spare_g001_flop_0 (added), ...

The removed fill is therefore listed in the stage's ``fill_removed.txt``
only, and ``except`` names the spare flops, which the clock tree item counts
as added sinks although their clock pins are tied. A first tile run also
stopped on a tie net that had its tie cell's name; the nets are now
``spare_gNNN_logic_tie`` and ``spare_gNNN_flop_tie``.

Wires beside the ties
---------------------

The router moves neighbours' wires aside to reach the spares' pins. On the
tile 183 nets were routed again for 64 tie nets, on every layer from M1 to
M6, so only V0 is held in the tile's ``frozen`` table. At the top 327 nets
moved for 158 tie nets, on M1 to M7; V7 and above are held. The router also
redrew near-pin pieces of non-default-rule wires as taper (0.4 um of one net
in the tile, 23.3 um of 21 nets at the top), which are clock nets; the clock
tree's cells and sinks are unchanged and pass the ``frozen`` check. Three
ways to hold the neighbours were tried on the tile and changed nothing (183
nets each time): ``dont_touch`` on every signal net through the database,
the same through ``set_dont_touch``, and the layout tool's edit session in
place of the incremental global route and detailed route. Most spares stand
under M2 wires of their neighbours (422 of the tile's 480, none under M1),
so the tie pins' M1 to M2 access crosses them. Holding the neighbours would
need the scratch-session method of routing the tie nets against the others
made special, which was not tried.

Top cover by module
-------------------

The first release 1.4 run covered at the top only the cells named after the
logic regions' modules, which in the flat netlist are the registers and
clock gates. ``scripts/spare_cover.py`` now takes the regions' gates from
the netlist as well (Lashings-NFA specification, section Spare cells,
Reach). Two versions were tried on release 1.3's top from the build of that
run (38994eb), each followed by the planner, the stage, the reach report and
the sign-off command's ``placement``, ``frozen``, ``slack`` and ``routing``
checks alone (``--only``). The first (22a3406) gave a gate the module of the
named cells nearest to it in either direction. A reading of it (Lashings-NFA
design review, cases S13 to S19) found gates beside the memories lost to the
memory's vote and gates of the byte issue units taken in, so the second
(32786df) gives a gate the owner of what it feeds, a memory the module of
its instance, and a gate that feeds only tiles and ports the owner of what
feeds it.

.. list-table::
   :header-rows: 1

   * - Top
     - First release 1.4 run
     - Nearest named cells
     - What each gate feeds
   * - covered cells
     - 6,015
     - 14,459
     - 15,045 (6,015 named)
   * - given apart (narrow gap)
     - none
     - 2
     - 6, 24.2 to 44.5 um
   * - groups, spare and tie cells
     - 79, 1,185
     - 182, 2,730
     - 211, 3,165 (289.2 um2, 4.71% of the cell area)
   * - farthest covered cell
     - 15.82 um (73.0 um over the gates)
     - 15.93 um
     - 17.04 um (``tielo_flop``)
   * - rows used, without and with spares
     - 9.22%, 9.38%
     - 9.22%, 9.59%
     - 9.22%, 9.64%
   * - nets rerouted (bound)
     - 327 (632)
     - 614 (1,456)
     - 721 (1,688)
   * - setup SS, hold FF
     - +90.1 ps, +15.5 ps
     - +89.5 ps, +15.5 ps
     - +90.7 ps, +15.5 ps

The first plan with a cover by module stopped with no room for a group near
(138.5, 158.1). That gate and the others in the 4.98 um gap between class
memories 0 and 5 are now left out of the cover and listed apart, and the
reach report gives their distance against a bound of 50 um. The first
cover also took 334 clock tree cells, reached over the tree's upper nets,
which carry no register's clock pin, and one scan output buffer; they are
now left out with the repeaters. With the second cover the reach report
fails on the top without group ``spare_g010_`` (22.36 um), and the tile's
probe still fails without ``spare_g005_`` (22.33 um). The detailed route of
the tie nets ended with no violation both times, and the second trial's
checks read:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 57 s
   PASS  frozen       14 of 14 items passed, 140 s
           note: clock_tree: frozen.except allows 211 changes
   PASS  slack        36 of 36 items passed, 152 s
   PASS  routing      6 of 6 items passed, 446 s

The whole sign-off of the second layout is in the one-command run that
follows (run record Release 1.4 sign-off run).

Not run here
------------

The trials ran no whole sign-off on the top with spares; the one-command
run does.

Pictures
--------

``runs/nfa_tile_spares.png`` and ``runs/nfa_cluster_spares.png`` show the
release 1.4 run's layouts with the spares in red, drawn by
``scripts/spare_picture.py`` (``make spare-pictures``); the top's macros are
blue.

.. image:: nfa_tile_spares.png
   :width: 500

.. image:: nfa_cluster_spares.png
   :width: 600
