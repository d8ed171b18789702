Release 1.0 sign-off run
========================

One ``make signoff`` run built both levels from a clean checkout of commit
e07d065, with an empty build folder, and ran the sign-off command at each
level with ``--record``, the project's own scripts and the hand-off. It
started at 19:16:45 and ended at 23:02:36, 3 h 46 min (225 min 51 s) in all, on 15 cores
with eight layout threads and six sign-off jobs. Only helper work of one or
two threads ran beside it.

.. code-block:: text

   git clone <repository> release
   cd release && ln -s <empty folder> build
   make signoff

Summary
-------

The run's own summary lines:

.. code-block:: text

   ok    tile-layout (195 s)
   ok    tile-signoff (4776 s)
         SIGNOFF PASS nfa_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   ok    cluster-layout (566 s)
   FAIL  cluster-signoff (6052 s), see build/signoff-all/cluster-signoff.log
         SIGNOFF FAIL nfa_cluster (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record
   ok    flat-timing (122 s)
   FAIL  flat-clock (35 s), see build/signoff-all/flat-clock.log
   ok    layout-checks (36 s)
   ok    power-report (1559 s)
   ok    ir-report (18 s)
   ok    sim-reset-x (2 s)
   ok    sim-scan-tile (47 s)
   ok    sim-scan-cluster (63 s)
   ok    sim-bist-cluster (60 s)
   ok    hand-off (19 s)
   failed steps: cluster-signoff flat-clock
   12 passed, 2 failed

The tile's sign-off gives SIGNOFF PASS. The top's gives SIGNOFF FAIL on one
check, ``clocks``, whose slew item at TT reads 61.39 ps against its bar of
60 ps on 2 of 6,552 clock pins, both behind the gated leaf buffer
``clkbuf_leaf_2__11737_``. The first of them, ``u_swap_ctrl.rest_waiting[1]``,
sits at the end of that leaf's longest wire and is also the latest sink of
the flat clock report. The earlier whole sign-off run of the top passed
this check on the tree grown with the layout tool's crosstalk buffering on
(``cluster-first-pass.rst``), so the miss came with the tree of the new
placement (``cluster-repeaters.rst``). The flat clock report fails on
insertion and skew (``clock-closure.rst``). Both stand in
``signoff/pending``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
     - Flat
   * - setup slack, functional mode at SS
     - +70.5 ps
     - +75.8 ps
     - +69.34 ps
   * - hold slack at FF
     - +7.9 ps
     - +6.94 ps
     - +6.93 ps
   * - setup slack, shift mode at SS
     - +4,524.7 ps
     - +4,912.3 ps
     - +4,911.21 ps
   * - placed and routed cells
     - 24,308
     - 42,895
     -
   * - cell area, utilization
     - 4,397 um2, 64.5%
     - 5,913 um2, 58.1% with the macros
     -
   * - router and DRC violations
     - 0 and 0
     - 0 and 0
     -
   * - static IR drop at sign-off's full load
     - 0.07%
     - 1.07%
     -
   * - clock insertion and skew
     -
     -
     - 709.0 ps and 106.1 ps credited (136.4 ps without, 46.4 ps nominal)
   * - lines, branches, mutants (all, control)
     - 100%, 100%, 100%, 90%
     - 100%, 99.7%, 96.7%, 95%
     -

Flat hold at FF now agrees with the top's own figure within 0.01 ps,
because the flat run counts the port budgets from the top's register
(``flat-clock-and-hold.rst``). The clock balance stage buffered the clock
pins of ``u_tile2``, ``u_tile3``, ``u_tile6`` and ``u_tile7``, as in the trial
build, and the tile pins arrive at 423.0 to 434.7 ps nominal at SS.

The project's own scripts ran on the release layouts: flat timing in both
modes at SS and FF (pass), the flat clock report (fail), the layout checks
(pass), the power ratios on steady windows (idle 10.0% and two tiles 28.8%
of full load at SS, full load 31.8 mW of standard cells, pass), static IR at
1.25 times full load (VDD 2.23% and VSS 1.83% for both levels together,
pass), the four-state reset run, the scan shift through the tile's two
chains and the cluster's ten, and BIST on the final netlist (pass). The
hand-off step ran the hand-off target of commit e07d065, which copies the
flow's single SPEF. The hand-off of later commits, with the sign-off
netlist and SPEF for each corner and the readback of the cluster's views,
was run afterwards in the same checkout on the same layouts:

.. code-block:: text

   make hand-off hand-off-readback FLOW_THREADS=4 \
       -o build/flow/results/asap7/nfa_cluster/base/6_final.gds \
       -o build/flow/results/asap7/nfa_tile/base/6_final.gds
   view_compare: 160 port groups compared, tolerance 5 ps, 0 faults
   VIEW READBACK PASS

The checkout was first brought to commit a14f7cc, whose layout inputs
equal those of e07d065. The ``-o`` options keep both layouts as built,
because the pull gave the layout scripts newer dates. The largest
difference between the cluster's views and its routed design is 3.97 ps
(setup of ``scan_in[7]`` at SS), and the two resets are not judged, as the
record Hand-off views and their readback explains.

The top's mutant check drew a survivor that earlier draws did not list
(13, ``u_tile3.core_rst_n`` stuck at 1 in the logic of ``cls_first_q``). The
check passes at 29 of 30, over its bar, and the survivor is listed as open
in the README; no test for it was written in this release.

``runs/signoff.csv`` was copied from the run's checkout, and its top rows
changed from the first pass as the repeater change and the new tree moved
them (cell area 8,750.7 to 5,913.2 um2, setup 86.1 to 75.8 ps, hold 7.25
to 6.94 ps).
