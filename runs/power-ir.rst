Power and static IR drop
========================

The idle, two-tile and static IR targets are not measured by the sign-off
command, so ``make power-report`` and ``make ir-report`` measure them on the
sign-off netlists and parasitics of both levels, with the tile's netlist in
all eight copies. The activity comes from the testbench in the simulator, and
the standard-cell power from the timer with parasitics at SS, TT and FF. The
ratios are judged at SS and reported at TT. The SRAMs' Liberty gives their
clock pins an internal power of 2.4 mW each, which stands for no real figure
and is left out of every standard-cell sum. Each SRAM is given the stated
4 mW (``fakeram7_256x256``) or 1.5 mW (``fakeram_256x128``) for an access in
every cycle instead, so every figure that holds them is an estimate.

Steady windows
--------------

The earlier full-load window held the whole ``workload`` case, 48 packets
in 499 cycles, with its fill and drain. Its class SRAMs read in 77% of its
cycles, and a busy tile of the two-tile run drew 2.56 mW against 2.20 mW for
a tile at full load. The two-tile window also began at the first beat.

Each run now takes a long case that ``scripts/power_cases.py`` writes with the
reference model, on the load rule set of the ``workload`` case (75.9% of the
states active) and its 64-byte packets. The testbench runs it as ``+test=power
+power_case=NAME``, which checks every result like the workload test but
leaves out its check of four results in a row on the result port, since a long
full load sees such runs (four here). The recording window is found by
``scripts/power_window.sv`` in a first, whole run of the case. It opens once a
given number of beats has been taken and must close before the last beat is
offered. The run is then simulated up to the window's end and up to its
middle, recording from its start, and both are analysed at SS. A window whose
first half moves the standard-cell power by more than 1% fails the report. The
same module counts the reads and writes of every SRAM at its enable pins in
the window, and the report requires each count to match the enable's share in
the activity file to within 1%.

.. list-table::
   :header-rows: 1

   * - Run
     - Traffic
     - Window
     - Class SRAM reads
     - Context SRAM accesses
   * - idle
     - configuration, ``CTRL`` = ``0xff``, no beats
     - 2,000 cycles, the testbench's own, from 100 cycles after the last
       ring response
     - 0%
     - 0
   * - two_tiles
     - 2 flows of 80 packets, two open, each flow resident in its own tile
       (tiles 0 and 1), all tiles enabled
     - 4,000 cycles after 32 beats
     - 100% on tiles 0 and 1, 0% on the others (25.0% of all)
     - 0
   * - workload (full load)
     - 64 flows of 12 packets, eight open, beats round robin, so that every
       packet swaps
     - 4,000 cycles after 1,024 beats (every flow's first packet and 64 more)
     - 100% on every tile
     - 504 reads and 499 writes in each macro (25.1% of cycles)

Full load takes one beat per cycle in its window, eight bytes per cycle, and
the results come at 1.0 per packet in both runs with traffic (774 in 768
packets, and 165 in 160). Halving the window gave these figures at SS:

.. list-table::
   :header-rows: 1

   * - Run
     - Whole window, mW
     - First half, mW
     - Change
   * - idle
     - 3.634
     - 3.634
     - 0.00%
   * - two_tiles
     - 10.039
     - 10.042
     - +0.03%
   * - workload
     - 35.255
     - 35.285
     - +0.09%

A window that opens at the first beat and lasts 400 cycles shows why the
skip is needed: its class SRAMs read in 97.5% of its cycles, the context
macros only take the first saves (40 writes, no reads), and its standard-cell
power is 30.89 mW at SS, 3.71% below its first half.

Power
-----

Standard-cell power in mW, from the run of commit 3fbfd7e below. Each tile
is one copy of ``nfa_tile``. At full load the eight copies lie within
2.845 to 2.862 mW at SS and 3.473 to 3.495 mW at TT, and ``u_tile0`` is
given. In the two-tile run ``u_tile0`` and ``u_tile1`` are busy (2.649 and
2.663 mW at SS) and the other six draw what an idle tile draws.

.. list-table::
   :header-rows: 1

   * - Run, corner
     - Level
     - Internal
     - Switching
     - Leakage
     - Total
   * - idle, SS
     - top cells
     - 1.128
     - 0.800
     - 0.629
     - 2.556
   * -
     - each tile
     - 0.025
     - 0.012
     - 0.097
     - 0.135
   * -
     - whole
     - 1.329
     - 0.899
     - 1.406
     - 3.634
   * - idle, TT
     - top cells
     - 1.392
     - 1.009
     - 0.055
     - 2.456
   * -
     - each tile
     - 0.031
     - 0.016
     - 0.008
     - 0.055
   * -
     - whole
     - 1.640
     - 1.135
     - 0.119
     - 2.894
   * - two_tiles, SS
     - top cells
     - 1.834
     - 1.473
     - 0.612
     - 3.919
   * -
     - busy tile (``u_tile0``)
     - 1.403
     - 1.154
     - 0.092
     - 2.649
   * -
     - idle tile (``u_tile2`` to ``u_tile7``)
     - 0.025
     - 0.012
     - 0.097
     - 0.135
   * -
     - whole
     - 4.797
     - 3.863
     - 1.379
     - 10.039
   * - two_tiles, TT
     - top cells
     - 2.274
     - 1.856
     - 0.054
     - 4.184
   * -
     - busy tile (``u_tile0``)
     - 1.755
     - 1.461
     - 0.007
     - 3.224
   * -
     - idle tile (``u_tile2`` to ``u_tile7``)
     - 0.031
     - 0.016
     - 0.008
     - 0.055
   * -
     - whole
     - 5.977
     - 4.884
     - 0.117
     - 10.977
   * - full load, SS
     - top cells
     - 5.055
     - 6.803
     - 0.535
     - 12.393
   * -
     - tile (``u_tile0``)
     - 1.543
     - 1.228
     - 0.092
     - 2.862
   * -
     - whole
     - 17.383
     - 16.606
     - 1.267
     - 35.255
   * - full load, TT
     - top cells
     - 6.305
     - 8.505
     - 0.049
     - 14.858
   * -
     - tile (``u_tile0``)
     - 1.931
     - 1.557
     - 0.007
     - 3.495
   * -
     - whole
     - 21.733
     - 20.927
     - 0.108
     - 42.769

The SRAM estimates scale each macro's figure by its share of cycles with an
access, a write counted as a read. They are the same at every corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Class SRAMs, mW (estimate)
     - Context SRAMs, mW (estimate)
     - Total, mW (estimate)
   * - idle
     - 0
     - 0
     - 0
   * - two_tiles
     - 8.000
     - 0
     - 8.000
   * - full load
     - 32.000
     - 1.505
     - 33.505

.. list-table::
   :header-rows: 1

   * - Ratio of standard-cell power
     - Limit
     - SS (judged)
     - TT
   * - idle to full load
     - 15%
     - 10.3%
     - 6.8%
   * - two of eight tiles busy to full load
     - 40%
     - 28.5%
     - 25.7%

``POWER RATIOS PASS``. Full load with every SRAM at its full figure (38 mW,
estimate) is 73.3 mW at SS, 80.8 mW at TT and 92.7 mW at FF, where the
standard cells draw 54.69 mW, so the IR drop is taken at FF.

Busy tile at two tiles and at full load
---------------------------------------

Both tiles read their class SRAM in every cycle of the window and see about
one result per packet, yet a tile at full load draws 2.86 mW at SS and a busy
tile of the two-tile run 2.65 mW, 8% less. The difference is the context
swap. At full load every 64-byte packet swaps, so each tile takes a restore
of two 256-bit beats and gives a save every 64 cycles. In the two-tile run
each flow stays resident and the context buses are quiet. Grouped by instance
name, ``u_tile0`` at SS gains 40 uW in its context logic (``u_ctx``), 32 uW
in the restore data registers (``rest_data_q``), 40 uW in the hold buffers
and 29 uW in the buffers on its input pins, and 8 uW in its output buffers,
which is 149 of the 213 uW. The rest is spread over the repair buffers and
unnamed logic. The earlier opposite result (2.56 against 2.20 mW) came from
the full-load window's fill and drain, in which a tile read in 77% of its
cycles.

Static IR drop
--------------

The loads are 1.25 times full load at FF, 115.9 mW (estimate) at the top,
where each tile copy and each SRAM is one load and each SRAM draws its full
figure, and 5.60 mW in the tile, which takes the cell powers of its busiest
copy (``u_tile0``). The top is fed at the 33 bump points of each rail in
``signoff/nfa_cluster.toml``, the tile over the whole of its M6 supply pins.

.. code-block:: text

   static IR drop at 1.25 times full load, FF, 0.77 V; top 115.866 mW with SRAM estimates, tile u_tile0 5.600 mW

   rail    top mV   top %  tile mV  tile %   sum mV   sum %  limit %
   VDD      13.10   1.70%     2.44   0.32%    15.54   2.02%      3.0
   VSS      12.70   1.65%     2.52   0.33%    15.22   1.98%      3.0

   shares of the specification at this load: top 2.25%, tile 0.75%
   IR DROP PASS

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole-case windows (commit a8b2e3b)
     - Steady windows (commit 3fbfd7e)
   * - full-load window
     - 499 cycles from the first beat
     - 4,000 cycles after 1,024 beats
   * - class SRAM reads at full load
     - 77%
     - 100%
   * - full load, standard cells, SS
     - 26.7 mW
     - 35.3 mW
   * - tile at full load, SS
     - 2.20 mW
     - 2.85 to 2.86 mW
   * - busy tile of the two-tile run, SS
     - 2.56 mW
     - 2.65 and 2.66 mW
   * - idle to full load, SS
     - 13.6%
     - 10.3%
   * - two tiles to full load, SS
     - 36.6%
     - 28.5%
   * - IR drop, VDD, both levels
     - 13.89 mV (1.80%)
     - 15.54 mV (2.02%)
   * - IR drop, VSS, both levels
     - 13.55 mV (1.76%)
     - 15.22 mV (1.98%)

The steady full load is 32% higher, so both ratios fall and both drops
rise. Each level stays within its share of the limit.

Run and inputs
--------------

The figures come from one command at commit 3fbfd7e, on the sign-off views
of both levels:

.. code-block:: text

   make power-report ir-report

It ran one session of two threads at a time. The nine simulations took
5.2 minutes (58 s idle, 103 s two tiles, 153 s full load),
the ten power analyses 3.3 minutes and the four drop analyses 6 s, 9.3
minutes in all. The report requires every input to have
the same checksum at the end of the power analysis and of the drop analysis
as at the start of the simulations, so a layout rebuilt during the run fails
it rather than mixing views.

.. list-table::
   :header-rows: 1

   * - Input
     - sha256
   * - top, sign-off ``layout/final.v``
     - 6572a34164d9
   * - top, sign-off ``parasitics/SS.spef`` (``TT`` and ``FF`` are the same
       file)
     - 1204203c267a
   * - top, sign-off ``layout/final.def``
     - bb53aa6dc3a3
   * - tile, sign-off ``layout/final.v``
     - 5d2fb6b6afec
   * - tile, sign-off ``parasitics/SS.spef`` (``TT`` and ``FF`` are the same
       file)
     - a707cc66362f
   * - tile, sign-off ``layout/final.def``
     - 64c329193c14
   * - tile, ``views/nfa_tile.lef``
     - 025c33a4e49c

Every pin had simulated activity, and 30 of 269,542 nets (tie cells and
unused outputs) had no parasitics.

Failures on bad inputs
----------------------

Each check was run on a broken input and failed:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - a full-load window opening at the first beat, 400 cycles long
     - ``workload: the first half of the window gives -3.71%, over 1%``,
       ``POWER RATIOS FAIL``, exit 1
   * - a full-load window of 5,150 cycles, which outlasts the beats
     - ``the traffic ended inside the power window, at beat 6144``, exit 1
   * - a full-load window of 8,000 cycles, which outlasts the run
     - ``the run ended inside the power window, at beat 6144``, exit 1
   * - a two-tile recording log without the count of ``u_cls_mem1``
     - ``no count of the window's cycles or of all 12 SRAMs``,
       ``POWER RATIOS FAIL``, exit 1
   * - a power run's checksum list with one changed digit
       (``make ir-report``)
     - ``the power run's inputs have changed since it ran``, exit 2
   * - ``POWER_TOP_SPEF`` naming no file (``make power-report``)
     - ``missing input .../SS.spef``, exit 2
   * - the workload's activity with tile ``u_tile3`` cut out
     - ``976092 of 1087268 pins have simulated activity, under 99%``,
       ``POWER RATIOS FAIL``, exit 1
   * - a line added to an activity report
     - ``unparsed line 'saif 12 pins of 40'``, exit 1
   * - ``IR_BUMPS`` with one bump for each rail (``make ir-report``)
     - 311 mV (40.39%) on VDD at the top, ``IR DROP FAIL``, exit 2
   * - an analysis log without its ``Worstcase IR drop`` line
     - ``no line 'Worstcase IR drop'``, ``IR DROP FAIL``, exit 1

The two window lengths were run at commit 3fbfd7e, and the halving, count
and checksum checks on the scripts of commits 81b6ce0 and 0e6a4ee. The last
five were run at commit 2d084a5 on the earlier windows, and their
checks are unchanged.

Cross-check of the top's drop
-----------------------------

On the top's layout of 10:32, before commit 61deb54 made M8 and M9 2 um
straps at a 10 um pitch, OpenROAD's ``analyze_power_grid`` was run on the
same loads and sources. It gave 12.7 mV on VSS but 62.7 mV on VDD, with the
whole VDD grid about 45 mV low, even beside a bump. With each VDD source
given a size of 10 um, or moved 2 um onto the crossing of its M9 and M8
straps, it gave 11.7 and 12.2 mV. The VDD figure therefore depends on how a
source of no size is attached, and the bump points of the sign-off
configuration sit 2 um off the strap crossings on both rails.

Not checked
-----------

- The specification gives no minimum packet size, so full load keeps the
  64-byte packets of the ``workload`` case.
- The top's parasitics are one extraction, read at SS, TT and FF alike, and
  so are the tile's.
- The activity comes from simulations without cell delays, so glitch power
  is left out.
- The idle window is the testbench's fixed 2,000 cycles. Its halving test
  passes with no change, because nothing but the clocks toggles in it.
- In the top's drop analysis each tile copy and each SRAM draws its load at
  its own supply pins, and the grid inside the tile is taken from the tile's
  analysis alone. The two drops are added, as the specification shares them.
- The layouts are being rebuilt (the tile's clock tree and the top's
  repeaters). The figures above are from the layouts named by the checksums,
  and the command above reruns them on the new ones with no variable.
- ``make power-placed-top`` (power of a placed top before routing) was not
  run on the top.
