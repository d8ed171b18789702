Power and static IR drop
========================

The idle, two-tile and static IR targets are not measured by the sign-off
command, so ``make power-report`` and ``make ir-report`` measure them. The
activity comes from the testbench's own ``idle``, ``two_tiles`` and
``workload`` runs in the simulator, on the top's routed netlist with the
tile's signed-off netlist in all eight copies. Each run is simulated twice,
and the second time its activity is recorded from the first beat of traffic
(or from the bench's window in the idle run), so that the configuration load
is not averaged in. Standard-cell power is taken with parasitics at SS, TT
and FF and judged at SS. The SRAMs' Liberty gives their clock pins an
internal power of 2.4 mW each, which stands for no real figure and is left
out of every standard-cell sum. The SRAMs are given the stated 4 mW and
1.5 mW instead, scaled by the share of cycles with the enable asserted in the
power table and at the full figure in the IR loads. Every figure that holds
them is an estimate.

Inputs
------

The run took the top's final layout that the layout flow wrote at 11:51,
with the M8 and M9 grid of commit 61deb54, and the tile's signed-off views.
The scripts are those of commit 2d084a5. The top's sign-off views do not
exist yet, so the top's netlist, SPEF and DEF came from the flow's results:

.. code-block:: text

   make power-report POWER_TOP_NETLIST=build/flow/results/asap7/nfa_cluster/base/6_final.v \
       POWER_TOP_SPEF=build/flow/results/asap7/nfa_cluster/base/6_final.spef
   make ir-report POWER_TOP_NETLIST=build/flow/results/asap7/nfa_cluster/base/6_final.v \
       IR_TOP_DEF=build/flow/results/asap7/nfa_cluster/base/6_final.def

.. list-table::
   :header-rows: 1

   * - Input
     - sha256
   * - top, ``6_final.v``
     - b33948457fbe
   * - top, ``6_final.spef`` (one extraction, read at all three corners)
     - 415479e71f53
   * - top, ``6_final.def``
     - 1a40c7f6723f
   * - tile, sign-off ``layout/final.v``
     - 5d2fb6b6afec
   * - tile, sign-off ``parasitics/SS.spef`` (``TT`` and ``FF`` are the same
       file)
     - a707cc66362f
   * - tile, sign-off ``layout/final.def``
     - 64c329193c14
   * - tile, ``views/nfa_tile.lef``
     - 025c33a4e49c

The power report took 2.5 minutes (1.5 for the six simulations) and the IR
report 4 s. Every pin had simulated activity, and 29 of 269,542 nets (tie
cells and unused outputs) had no parasitics. Once both levels are signed
off, the inputs default to their sign-off views, and the final run needs no
variable:

.. code-block:: text

   make power-report
   make ir-report

Power
-----

.. code-block:: text

   run        window ns pins simulated  SS std mW  TT std mW SRAM mW (estimate) class SRAMs reading
   idle            2352        100.00%      3.639      2.900              0.000                   0
   two_tiles       1886        100.00%      9.820     10.700              7.662                   2
   workload         587        100.00%     26.936     32.300             25.501                   8

   idle at SS by level, mW: top 2.561, u_tile0 0.135, ... u_tile7 0.135
   workload at SS by level, mW: top 9.280, u_tile0 2.202, ... u_tile7 2.203

.. list-table::
   :header-rows: 1

   * - Ratio of standard-cell power
     - Limit
     - SS (judged)
     - TT
   * - idle to full load
     - 15%
     - 13.5%
     - 9.0%
   * - two of eight tiles busy to full load
     - 40%
     - 36.5%
     - 33.1%

``POWER RATIOS PASS``. At idle the top's own cells draw 2.56 mW and an idle
tile 0.135 mW. The clock group of the whole cluster, tiles included, is
2.0 mW of the 3.64 mW at idle. Full load with every SRAM at its full figure is
65 mW at SS, 70 mW at TT and 79 mW at FF (estimate), so the IR drop is taken
at FF.

Static IR drop
--------------

The loads are 1.25 times full load at FF, 99.1 mW (estimate) at the top,
where each tile copy and each SRAM is one load, and 4.29 mW in the tile,
which takes the cell powers of its busiest copy (``u_tile4``). The top is
fed at the 33 bump points of each rail in ``signoff/nfa_cluster.toml``, the
tile over the whole of its M6 supply pins.

.. code-block:: text

   rail    top mV   top %  tile mV  tile %   sum mV   sum %  limit %
   VDD      12.20   1.58%     1.89   0.25%    14.09   1.83%      3.0
   VSS      11.80   1.53%     1.95   0.25%    13.75   1.79%      3.0

   shares of the specification at this load: top 2.25%, tile 0.75%
   IR DROP PASS

Before and after the top's new grid
-----------------------------------

The same run was made on the top's layout of 10:32, before commit 61deb54
made M8 and M9 2 um straps at a 10 um pitch.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of 10:32
     - Layout of 11:51
   * - idle to full load, SS
     - 13.8%
     - 13.5%
   * - two tiles to full load, SS
     - 36.6%
     - 36.5%
   * - top drop, VDD
     - 16.10 mV (2.09%)
     - 12.20 mV (1.58%)
   * - top drop, VSS
     - 15.40 mV (2.00%)
     - 11.80 mV (1.53%)

On the layout of 10:32, OpenROAD's ``analyze_power_grid`` was run on the
same loads and sources as a cross-check. It gave 12.7 mV on VSS but 62.7 mV
on VDD, with the whole VDD grid about 45 mV low, even beside a bump. With
each VDD source given a size of 10 um, or moved 2 um onto the crossing of
its M9 and M8 straps, it gave 11.7 and 12.2 mV. The VDD figure therefore
depends on how a source of no size is attached, and the bump points of the
sign-off configuration sit 2 um off the strap crossings on both rails. The
analysis of this record gave 14.5 mV with the 10 um sources.

Failures on bad inputs
----------------------

Each report was run on a broken input and failed:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - ``POWER_TOP_SPEF`` naming no file (``make power-report``)
     - ``missing input .../SS.spef``, exit 2 after the simulations
   * - the workload's activity with tile ``u_tile3`` cut out
     - ``workload.SS: 976092 of 1087268 pins have simulated activity, under
       99%`` at all three corners, ``POWER RATIOS FAIL``, exit 1. The copy
       left without activity drew 2.61 mW where the others drew 2.20 mW
   * - a line added to an activity report
     - ``unparsed line 'saif 12 pins of 40'``, then ``idle at SS: no
       ratio``, exit 1
   * - a workload activity file with a broken bracket
     - the power session stopped at the file, exit 2
   * - ``IR_TOP_DEF`` naming no file (``make ir-report``)
     - ``missing input .../final.def``, exit 2
   * - ``IR_BUMPS`` with one bump for each rail (``make ir-report``)
     - 311 mV (40.39%) on VDD and 263 mV (34.16%) on VSS at the top, each
       over its share and the sum over 3%, ``IR DROP FAIL``, exit 2
   * - an analysis log without its ``Worstcase IR drop`` line
     - ``no line 'Worstcase IR drop'``, ``IR DROP FAIL``, exit 1

With the top as RTL (``POWER_TOP_NETLIST=``), on the tile's routed netlist
and its own SPEF, the eight copies alone gave 6.0% and 33.4% at SS, and the
tile's drop was the same 1.89 and 1.96 mV. Both reports then end
``INCOMPLETE`` and exit 1, because the top's cells are left out.

Not checked
-----------

- The top's parasitics are one extraction from the layout flow, read at SS,
  TT and FF alike. The sign-off's per-corner SPEF replaces it once the top
  is signed off.
- The workload's window is 499 cycles and holds the fill and drain of its
  48 packets, so the class SRAMs read in 77% of its cycles, and a busy tile
  of the two-tile run draws more (2.56 mW) than a tile at full load
  (2.20 mW). This makes the ratios larger and the IR loads of the standard
  cells smaller than a steady full load would.
- The activity comes from simulations without cell delays, so glitch power
  is left out.
- In the top's analysis each tile copy and each SRAM draws its load at its
  own supply pins, and the grid inside the tile is taken from the tile's
  analysis alone. The two drops are added, as the specification shares
  them.
- ``make power-placed-top`` (power of a placed top before routing) was not
  run on the top. Its script ran on the tile's placed DEF.

Run on the sign-off views
-------------------------

Once both levels had their whole sign-off runs (``cluster-first-pass.rst``),
``make power-report`` and ``make ir-report`` ran again with no variable, on
the sign-off netlists and SPEF files of both levels and the same layout:

.. code-block:: text

   ratio of standard-cell power    limit  SS (judged)           TT
   idle / full load                  15%        13.6%         9.0%
   two_tiles / full load             40%        36.6%        33.2%
   POWER RATIOS PASS

   rail    top mV   top %  tile mV  tile %   sum mV   sum %  limit %
   VDD      12.00   1.56%     1.89   0.25%    13.89   1.80%      3.0
   VSS      11.60   1.51%     1.95   0.25%    13.55   1.76%      3.0
   IR DROP PASS

Full load was 26.7 mW of standard cells at SS, and the IR loads 98.8 mW at
FF with the SRAM estimates.
