Release 1.1 sign-off run
========================

One ``make signoff`` run built both levels from a clean checkout of commit
a51c774, with an empty build folder, and ran the sign-off command at each
level with ``--record``, the project's own scripts, the hand-off and the
readback of the cluster's views. It started at 03:07:32 and ended at
04:44:07, 1 h 37 min in all, on 15 cores with eight layout threads and six
sign-off jobs, with nothing else running.

An earlier whole run of commit 63fb9ef (00:49:37 to 02:22:05, with two
proof runs of one or two threads beside it) gave the same DEF at both levels
(equal checksums), the same ``runs/signoff.csv``, the same layout picture and
the same figures in every step. The two runs' sign-off reports differ only
in the time that the RTL simulation took. Between the two commits the clock
balance stage was changed to take its database objects by handle, to stop
on a leaf whose loads are all far, and to log each added buffer, none of
which changed the layout.

.. code-block:: text

   git clone <repository> release
   cd release && ln -s <empty folder> build
   make signoff

Against the release 1.0 run, the layout inputs changed in one place: the
clock balance stage after detailed routing now gives registers far from
their leaf buffer a copy of that buffer and measures the clock again after
its reroute (commit c91406d, run record Clock insertion across the
hierarchy, section Clock slew at the far registers).

Summary
-------

The run's own summary lines:

.. code-block:: text

   ok    tile-layout (87 s)
   ok    tile-signoff (1131 s)
         SIGNOFF PASS nfa_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   ok    cluster-layout (297 s)
   ok    cluster-signoff (3473 s)
         SIGNOFF PASS nfa_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   ok    flat-timing (70 s)
   FAIL  flat-clock (25 s), see build/signoff-all/flat-clock.log
   ok    layout-checks (25 s)
   ok    power-report (573 s)
   ok    ir-report (9 s)
   ok    sim-reset-x (1 s)
   ok    sim-scan-tile (19 s)
   ok    sim-scan-cluster (30 s)
   ok    sim-bist-cluster (29 s)
   ok    hand-off (13 s)
   ok    hand-off-readback (12 s)
   failed steps: flat-clock
   14 passed, 1 failed

Both levels give SIGNOFF PASS. The only failing step is the flat clock
report, on the insertion alone:

.. code-block:: text

   flat_clock: nfa_cluster core_clk SS worst pair: late 702.228 ps at u_swap_ctrl.op_flow[2]$_DFFE_PP_/CLK, early 572.614 ps at u_tile1/u_ctx.save_data[94]$_DFF_P_/CLK
   flat_clock: nfa_cluster core_clk SS last common pin clock_trunk_420942/Y, derate difference 30.3 ps credited
   flat_clock: nfa_cluster core_clk SS insertion 707.915 ps, skew 99.3 ps with the common path credited, 135.3 ps without, 45.4 ps nominal
   flat_clock: nfa_cluster core_clk SS fail: late insertion 707.915 ps over the 600 ps limit

The insertion stays in ``signoff/pending`` with its cause and the three
attempts made on it (run record Clock insertion across the hierarchy).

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
     - +64.6 ps
     - +64.43 ps
   * - hold slack at FF
     - +7.9 ps
     - +6.94 ps
     - +6.93 ps
   * - setup slack, shift mode at SS
     - +4,524.7 ps
     - +4,912.3 ps
     - +4,911.21 ps
   * - clock slew at TT, largest
     - 38.87 ps
     - 41.99 ps
     -
   * - placed and routed cells
     - 24,308
     - 42,896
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
     - 707.9 ps and 99.3 ps credited (135.3 ps without, 45.4 ps nominal)
   * - lines, branches, mutants (all, control)
     - 100%, 100%, 100%, 90%
     - 100%, 99.7%, 100%, 95%
     -

The clock balance stage's lines equal those of the trial build in the run
record (two registers moved to ``clock_far_130076``, legalized at (266.706,
151.740), the tile pins of
``u_tile2``, ``u_tile3``, ``u_tile6`` and ``u_tile7`` buffered, the tile pins
at 438.4 to 452.0 ps and the largest register clock slew 53.3 ps at SS after
the reroute, with derates). The top's worst setup path now ends at
``u_swap_ctrl.ctx_rest_flow[7]``, on the leaf whose long wire was removed
(64.6 ps, against 75.8 ps in the release 1.0 run).

The project's own scripts ran on these layouts: flat timing in both modes at
SS and FF (pass), the flat clock report (fail on insertion), the layout
checks (pass, 98.95% of flops behind clock gates, no SLVT cell), the power
ratios on steady windows (idle 10.0% and two tiles 28.8% of full load at SS,
7.1% and 26.5% at TT, full load 31.754 mW of standard cells at SS and
33.505 mW of SRAMs by estimate, pass), static IR at 1.25 times full load at
FF (VDD 2.30%, top 1.99% and tile 0.32%; VSS 1.85%, top 1.52% and tile
0.33%; pass), the four-state reset run, the scan shift through the tile's
two chains and the cluster's ten, and BIST on the final netlist (pass). The
readback of the cluster's views compared 160 port groups with no fault; the
largest difference is 3.98 ps (setup of ``scan_in[7]`` at SS), and the two
resets are not judged, as the record Hand-off views and their readback
explains.

The top's mutant check set mutant 13 aside again, as the draws before the
release 1.0 run had done; the survivor of that run came from the proof's
time limit on a loaded machine (run record Function coverage and mutants,
section Cluster survivor 13). Survivor 96 stays, proved equal to the design
outside the check.

``runs/signoff.csv`` and ``runs/nfa_cluster_routed.png`` were copied from
the run's checkout. Against the release 1.0 run the csv's top rows moved
with the copied leaf buffer only (setup 75.8 to 64.6 ps, cell area 5,913.15
to 5,913.39 um2). The tile's rows and picture are unchanged.

Not run in this checkout: the protocol models and the equivalence proofs of
the mutant survivors, which no layout input changes. The top's sign-off
report gives 31.6 s of RTL simulation in this run and 36.3 s in the run of
63fb9ef, against the sign-off command's guidance of 40 s for all bench runs
together.
