Cluster first pass
==================

The top level was taken from its placement through the clock tree, global
and detailed routing, the final stage and the GDS merge with the routed tile
of ``tile-first-pass.rst``, and then through one whole sign-off. Both levels
were rebuilt from a clean build folder, with 8 threads, by

.. code-block:: text

   make synth-tile flow-tile-final flow-tile-views flow-tile-routed-image
   make synth-cluster flow-cluster-final flow-cluster-routed-image
   signoff run signoff/nfa_tile.toml -j 4 --out build/signoff/nfa_tile
   signoff run signoff/nfa_cluster.toml -j 4 --out build/signoff/nfa_cluster

The tile came out with the same DEF, netlist and sign-off figures as in
``tile-first-pass.rst``, and its whole run again ended SIGNOFF PASS, now
with the ``record`` item comparing all 22 figures. The top's flow took under
two minutes from the floorplan to the GDS (detailed routing 24 s), so each
fix below was judged on a full build of the top in a folder of its own.

Global route
------------

The first build stopped at global route with setup missed by 111 ps
(TNS -6,223 ps). The flow's design repair at that step had buffered 25,607
nets, 27,453 buffers, for edge rates over the blocks and for long wires,
though no net broke a slew or capacitance limit. The timing repair that
followed started from -560 ps, removed 9,809 of those buffers and ended at
-80 ps, and its hold buffers and the reroute took it to -111 ps. The worst
paths ran from the dispatcher in the west strip to the swap controller at
the spine's centre, through 20 to 30 buffers at about 1,200 ps/mm, where
the router's best wire takes 370 ps/mm.

The top now skips that step's design repair and repairs timing alone in
``flow/nfa_cluster/post_global_route.tcl``. All three variants started from
the same clock tree:

.. list-table::
   :header-rows: 1

   * - Global-route step
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - flow's design and timing repair
     - -111.4
     - -6,223
     - met
   * - no repair
     - -58.7
     - -345.7
     - 49 ends fail
   * - timing repair only (kept)
     - +48.2
     - 0
     - +11.5

Every gcell edge stayed within its real tracks. 170 edges exceed the
adjusted capacity (the 25% and 10% reserves) by one track each.

Tile pins
---------

Detailed routing then stopped with DRT-0073: none of the 7,224 tile pins had
an access point. The tile's M5 pins stand on its own M5 tracks (0.012 +
0.048 k um), and the tiles stood at x = 33.102 + 131.22 c um, off the top's
M5 grid. ``scripts/cluster_floorplan.py`` now puts each tile on a grid of
0.432 um (both the M5 pitch and the site width) and exits if any tile pin is
off the top's tracks. The column pitch fell to 130.896 um, the channels to
11.664 um and the die to 546.264 x 293.76 um. The bump array did not change.

Final report and IR drop
------------------------

The final report stopped with PSM-0021, because the platform gives M8 and M9
no resistance. ``flow/nfa_cluster/pre_final_report.tcl`` gives them the
extraction rules' 8.4e-3 and 8.9e-3.

The first whole sign-off then failed on the static drop of VDD:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 899 s
           fail drop/VDD: 7.9924 % (at most 1.8), 55.9 mV at clock_trunk_449873 (269.406, 146.61)

VSS read 1.75% on the same structure. The drop was 23 mV or more at every
cell, 42 mV on average even within 5 um of a bump, and 50 to 56 mV over the
spine, where the SRAMs' 67 mW (estimate) is drawn. One M8 and one M9 pair of
1.6 um straps for each 50 um bump line carried all of it. The grid now has
pairs of 2 um straps (the LEF's widest) at a 10 um pitch on M8 and M9, every
fifth pair under a bump line, so the bump points are unchanged:

.. list-table::
   :header-rows: 1

   * - M8 and M9
     - VDD drop
     - VSS drop
     - Setup WNS, routed (flow)
   * - 1.6 um pairs at 50 um
     - 7.99%
     - 1.75%
     - +80.6 ps
   * - 2 um pairs at 10 um
     - 1.32%
     - 1.03%
     - +82.1 ps

The power and IR scripts' cross-check (``power-ir.rst``) found that the
figure for the old grid depends on how a bump point meets the straps. With
the points 2 um off the M8 and M9 crossings, OpenROAD's own analysis read
62.7 mV on VDD and 12.7 mV on VSS. With the points on the crossings it read
about 12 mV on both. Part of the old 8% was therefore the point model, not
the grid. The new grid passes with the points where they were.

Equivalence
-----------

The ``equiv`` and ``rtl`` checks failed on 8 of 7,316 macro inputs, the
tiles' ``scan_in[0]``. After stitching, each tile's first chain is fed by
the last top flop of its chain, where the RTL feeds it from the port. A tile
reads ``scan_in`` only while ``scan_en`` is 1, which its own sign-off
proves, so the cluster's ``[[inserted]]`` entry now holds those pins at 0
with ``scan_en``. Listing them under ``ports`` was refused, since ports
there must be the top's.

Clock insertion
---------------

The top's tree follows the plan: a trunk of five BUFx24 on M6 and M7 from
the south-west port to the spine's centre, and the tree builder's tree
below it with the tile pins balanced by the tiles' slow views (188 to
232 ps behind the pin). ``make flat-clock`` on the sign-off views gives:

.. code-block:: text

   group     sinks    entry      min     mean      max     skew      early       late     skew
   top        6051        -    584.3    602.3    615.3     31.0      533.1      646.1    113.0
   sram         12        -    591.3    600.8    608.9     17.6      544.4      639.3     94.9
   u_tile2    6712    370.4    573.5    587.3    601.5     28.0      522.3      631.5    109.3
   u_tile6    6712    381.0    586.7    599.8    613.9     27.3      534.7      644.6    109.9
   all       59759        -    573.5    595.5    615.3     41.8      522.3      646.1    123.8
   fail: late insertion 646.062 ps over the 600 ps limit
   fail: skew 123.8 ps over the 100 ps limit

On the extracted layout without derates, the trunk takes 223 ps to the
centre (the plan's 140 ps), the tree then 150 ps to the tile pins and 360
to 390 ps to the top's flops, which it balances to the tiles' flops, and
the tiles add 203 to 233 ps. The 5% derates alone put 60 ps between two
sinks of 600 ps, so the skew limit leaves about 40 ps of nominal skew, and
42 ps were measured. The same tree on the first grid read 674 ps and 76 ps
nominal, so the figures move by some 60 ps with the placement.
Two trials, measured at global route on the router's estimates without
derates, moved little:

.. list-table::
   :header-rows: 1

   * - Trial
     - Tile pins (ps)
     - Top flops (ps)
     - SRAMs (ps)
   * - as built
     - 438 to 464
     - 564 to 776
     - 681 to 713
   * - trunk at twice the width and spacing
     - 397 to 445
     - 521 to 727
     - 640 to 719
   * - BUFx24 added to the tree's cells
     - 471 to 492
     - 595 to 764
     - 705 to 737

Wider cells at the tile's own tree (BUFx16f, a larger leaf fanout, or a
slew aim of 60 to 80 ps) moved the tile's tree by 10 ps at most. Closing
both limits needs a different tree, not a setting: a trunk and tile tree
of about 100 ps less together, and a tree for the top's flops whose
branches share most of their path. This stays open with its figures.

Sign-off
--------

The first whole run on the final layout failed only ``mutants``, because
the pending row of the earlier mutant score was still listed while nothing
failed under it, and ``record``, since ``runs/signoff.csv`` had no row for
the cluster. With the row removed, the same layout was judged again by
``signoff run signoff/nfa_cluster.toml -j 8 --record``, which took 47
minutes and wrote 21 figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 285 s
   PASS  coverage     3 of 3 items passed, 323 s
   PASS  ir           2 of 2 items passed, 954 s
   PASS  gatesim      24 of 24 items passed, 663 s
   PASS  mutants      2 of 2 items passed, 2276 s
   PASS  drc          3 of 3 items passed, 2325 s
           note: the deck ran on 330 of the die's 1650 windows; --seed draws others
           note: 265990 markers lie in 15 rules that stock blocks break too, and are not judged
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nfa_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The DRC deck judged a fifth of the die's windows, as sign-off draws them.
The project's own scripts ran on the sign-off views of both levels
(``make flat-timing flat-clock power-report ir-report layout-checks
sim-reset-x sim-scan-tile sim-scan-cluster sim-bist-cluster hand-off``).
All pass but ``flat-clock``. The flat hold at FF is 1.1 ps, against 7.3 ps
at the top and 7.9 ps inside the tile when each level is timed alone.
That gap was not traced.

Result
------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Top level
   * - stage reached
     - GDS, whole sign-off run
   * - die, core utilization
     - 546.264 x 293.76 um, 59.9% with the macros
   * - standard cells (without taps and fill)
     - 65,131 placed (8,751 um2), of which 42,079 timing repair buffers;
       22,375 synthesized
   * - clock tree
     - 591 buffers, 140 clock gates
   * - overflow at global route
     - none beyond the real tracks
   * - detailed route
     - 0 violations
   * - setup WNS, func SS / TT / FF (sign-off)
     - +86.1 / +213.6 / +278.7 ps, TNS 0
   * - setup WNS, shift SS / TT / FF (sign-off)
     - +4,919.8 / +5,258.9 / +5,449.0 ps, TNS 0
   * - hold WNS, SS / TT / FF, both modes (sign-off)
     - +25.9 / +17.1 / +7.3 ps
   * - flat timing (both netlists and parasitics, the layout tool's timer)
     - func SS +69.3 ps, FF hold +1.1 ps, shift SS +4,910.3 ps; all pass
   * - DRC (sign-off deck, 330 of 1,650 windows)
     - 0; 265,990 markers in 15 rules that stock blocks break too
   * - static drop (sign-off, full load)
     - VDD 1.32%, VSS 1.03% (limit 1.8%)

Open and unchecked
------------------

* Flat clock insertion and skew, as above.
* The top has 65,129 standard cells against the 36,000 planned, because the
  placement's design repair put 39,151 buffers on 7,270 long nets across
  the spine. The sign-off size check counts the synthesized netlist only.
* The flow's global-route report shows the slack before the repair hook,
  since the flow writes it first; the hook prints the slack after it.
