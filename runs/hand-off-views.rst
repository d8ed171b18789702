Hand-off views and their readback
=================================

``make hand-off`` now builds each level's views from its sign-off outputs,
and ``make hand-off-readback`` times the cluster's LEF and Liberty against
its routed design. Both were run at commit fcd8a7f on an intermediate build
of both levels, not on the final ``make signoff`` run, so every figure below
is to be taken again from that run.

Inputs and commands
-------------------

The layouts were those in the build folder, made before the tile pin
buffers of commit e07d065. The tile is the first-pass tile (its sign-off
netlist has the same checksum as in the run record Power and static IR
drop).

.. list-table::
   :header-rows: 1

   * - Input
     - sha256
   * - tile, ``6_final.def``
     - 0f41ecc5e1bd
   * - top, ``6_final.def``
     - 3836c226a992
   * - tile, sign-off ``layout/final.v``
     - 5d2fb6b6afec
   * - top, sign-off ``layout/final.v``
     - 1daf26188318

No whole sign-off run of these layouts existed, so each level's sign-off was
run for its parasitics alone, into a folder of the hand-off. That run
exports the netlist and extracts the SPEF exactly as a whole run does, and
records the checksum of the DEF that it read.

.. code-block:: text

   signoff run signoff/nfa_tile.toml --only parasitics -j 2 --out build/hand-off/signoff/nfa_tile
   signoff run signoff/nfa_cluster.toml --only parasitics -j 2 --out build/hand-off/signoff/nfa_cluster
   make hand-off FLOW_THREADS=2 TILE_SIGNOFF=build/hand-off/signoff/nfa_tile \
       CLUSTER_SIGNOFF=build/hand-off/signoff/nfa_cluster \
       -o build/flow/results/asap7/nfa_cluster/base/6_final.gds \
       -o build/flow/results/asap7/nfa_tile/base/6_final.gds
   make hand-off-readback

The two extractions took 8.7 and 12.2 minutes, the hand-off 56 s and the
readback 30 s. The checkout's layout scripts (commits 7ec929d and e07d065)
were newer than the build, and ``make -n hand-off`` listed the top's layout
from placement on. The ``-o`` options keep both layouts as built, so the
hand-off wrote only the cluster's views and copied the files.

What was built
--------------

Each level's folder under ``build/hand-off`` holds the files below, and
``SHA256SUMS`` beside them lists their checksums.

.. list-table::
   :header-rows: 1

   * - File
     - Source
     - ``nfa_tile``
     - ``nfa_cluster``
   * - ``LEVEL.gds``
     - the flow's ``6_final.gds``
     - 38d091a98b5d
     - b36924109e5c
   * - ``LEVEL.lef``
     - the routed layout's abstract
     - 025c33a4e49c
     - 62fbdf75f06d
   * - ``LEVEL.SS.lib``, ``.TT.lib``, ``.FF.lib``
     - one session a corner
     - 8bc0c2e6b2e8, 33349d9d2958, 38f4467ded1a
     - ed3ae3674daf, b64b989c9b32, e17dc6ccdf11
   * - ``LEVEL.v``
     - sign-off ``layout/final.v``
     - 5d2fb6b6afec
     - 1daf26188318
   * - ``LEVEL.SS.spef``, ``.TT.spef``, ``.FF.spef``
     - sign-off ``parasitics/``
     - 9d1ca686cab7 (all three)
     - 7897214013d6 (all three)
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - ``constraints/``
     - c10e3a3357b6, 55b889dd876d
     - dc4c7cc675ec, 99e516d4b894

The platform has one set of extraction rules, so the three SPEF files of a
level are the same file. The cluster's abstract is 546.264 x 293.76 um with
210 signal pins, 117 on M4 along the west edge (y = 67.212 to 226.524 um) and
93 on M5 along the south edge (x = 1.980 to 31.260 um, ``core_clk`` at
x = 1.980 um). Its supplies are the ends of the M8 and M9 straps at the die
edge, and M1 to M9 are obstructed over the whole outline.

Without the sign-off folders the target stops before it writes anything:

.. code-block:: text

   signoff_layout: missing build/signoff/nfa_cluster/report.json, build/signoff/nfa_cluster/layout/final.v, ...; run the level's sign-off first
   make: *** [tools/route.mk:121: build/flow/results/asap7/nfa_cluster/base/views/nfa_cluster.lef] Error 1

A copy of the tile's ``report.json`` with one digit of the DEF's checksum
changed stopped it with ``the sign-off run in ... read another
6_final.def``.

The readback
------------

For each mode and corner, one session reads the cluster's LEF, checks that
its pins and directions match the Liberty's, and times the cluster's
Liberty of that corner on ``tests/cases/nfa_cluster_wrapper.v``. A second
session times the sign-off netlist with the SPEF of that corner and the
tile's view of that corner. Both read the handed-off SDC with ideal clocks
and then propagate them, so that every port delay counts from the clock
edge at the port. Each writes every port's worst setup and hold slack, and
``scripts/view_compare.py`` compares them port by port: setup at SS and TT,
hold at TT and FF.

Cause and fix
~~~~~~~~~~~~~

The first readback, with views written like the tile's (without the SDC's
derates), failed on 1,008 port figures besides the resets. Every output
agreed within 1.2 ps, and every input was optimistic in the view. The run
was repeated for this record with ``flow/hand_off/write_views.tcl`` writing
into ``build/hand-off/underated-views`` from the same parasitics:

.. code-block:: text

   view_compare: fail: func SS setup: ring_out_ready has 5147.85 ps in the view and 5093.86 ps routed, +53.99 ps
   view_compare: fail: func SS setup: s_axis_tdata[0] has 1030.56 ps in the view and 985.77 ps routed, +44.79 ps
   view_compare: fail: func SS setup: ring_in_data[0] has 5979.56 ps in the view and 5967.04 ps routed, +12.52 ps
   func   TT     hold   scan_in                   10       0   -394.49   -427.69  +35.66  scan_in[3]

With the derate lines taken out of both sessions' SDC, the same views
agreed within 3.75 ps at every port but the resets. The timer derates a
model's delay arcs from the SDC that times it, but not its setup and hold
checks. A view written without derates therefore lacks 5% of the clock and
data delay behind each input pin, which is 12 ps on the ring inputs and
up to 54 ps on the core-domain inputs.

The cluster's views are now written by ``flow/hand_off/write_cluster_views.tcl``,
which keeps the SDC's derates. The tile's views are unchanged, because the
top is laid out and signed off with them.

Reading the recipe also showed that the cluster's views had been written
with no Liberty for the tiles and SRAMs, because the make variable that
named them per corner expanded to nothing. They now read the tile's view
of their own corner and both SRAM models. The effect of the old views was
not measured.

.. list-table::
   :header-rows: 1

   * - Views
     - Largest difference, inputs
     - Largest difference, outputs
     - Faults at 5 ps
   * - without derates
     - +53.99 ps (``ring_out_ready``, setup, SS), +35.66 ps
       (``scan_in[3]``, hold, TT)
     - 1.21 ps
     - 1,008
   * - without derates, both sessions without derates
     - 3.75 ps
     - 1.2 ps
     - 0 but the resets
   * - with derates (kept)
     - 3.97 ps (``scan_in[7]``, setup, SS)
     - 1.21 ps (``m_res_data[31]``, setup, SS)
     - 0

Result
~~~~~~

Lines of ``build/hand-off/readback/compare.rpt`` (slack in ps, ports
counted from the clock edge at the port):

.. code-block:: text

   mode   corner check  ports                  count untimed      view    routed    diff  largest at
   func   SS     setup  core_rst_n                 1       0   1201.26   1051.98 +149.28  core_rst_n, not judged
   func   SS     setup  m_res_data                32       0   -445.07   -443.87   -1.21  m_res_data[31]
   func   SS     setup  ring_in_data              32       0   5434.64   5434.57   +0.16  ring_in_data[12]
   func   SS     setup  s_axis_tdata              64       0    962.87    963.01   -2.29  s_axis_tdata[54]
   func   SS     setup  scan_in                   10       0    843.43    845.31   -3.97  scan_in[7]
   func   SS     setup  scan_out                  10       0   -264.46   -263.90   -0.94  scan_out[4]
   func   FF     hold   m_res_ready                1       0   -365.52   -365.15   -0.37  m_res_ready
   func   FF     hold   s_axis_tdata              64       0   -367.98   -368.25   +1.80  s_axis_tdata[54]
   func   FF     hold   scan_in                   10       0   -367.58   -369.01   +2.98  scan_in[3]
   func   FF     hold   scan_out                  10       0    160.75    160.74   -0.48  scan_out[2]
   view_compare: 160 port groups compared, tolerance 5 ps, 0 faults
   VIEW READBACK PASS

The negative figures are those of this reference. Counted from the mean
clock arrival at the registers, as the SDC does at sign-off, an input's
hold slack and an output's setup slack are higher by that arrival (about
600 ps at SS). ``scan_en`` is held by case analysis and ``s_axis_tkeep[0]``
is read by nothing, so both are untimed on both sides.

The resets are not judged. The SDC bounds them to their synchronizers with
``set_max_delay -ignore_clock_latency``, and a model whose checks contain
the clock tree can't hold such a bound, so the view reads them higher by
the synchronizers' clock latency (149.3 ps at SS, 113.5 ps at TT).

Failing inputs
~~~~~~~~~~~~~~

Each bad input below failed the readback (exit 2 from make):

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - the SS Liberty with both timing groups of ``m_res_valid`` removed
     - ``func SS setup: m_res_valid has no path in the view`` (and in
       shift), ``VIEW READBACK FAIL``
   * - the SS Liberty with 20 ps added to the setup tables of
       ``s_axis_tvalid``
     - ``func SS setup: s_axis_tvalid has 862.89 ps in the view and
       882.57 ps routed, -19.68 ps`` (and in shift), ``VIEW READBACK FAIL``
   * - the routed folder without ``nfa_cluster.FF.spef``
     - ``error: missing file .../nfa_cluster.FF.spef``, then
       ``view_compare: missing file .../routed.func.FF.txt``
   * - a slack of ``12.5ps`` in a routed table (``view_compare.py`` alone)
     - ``routed.func.SS.txt:4: unparsed slack '12.5ps'``, exit 1

The bad views were copies in ``build/hand-off/bad-views``, given as
``READBACK_VIEWS`` with a ``READBACK_DIR`` of their own.

Tile clock pin to flops
-----------------------

For the integration notes the tile's clock tree was timed alone on its
sign-off netlist and SPEF, with its functional SDC less the
``set_driving_cell`` lines, so that the edge at the pin is ideal. In a
session of the layout tool's timer for each corner:

.. code-block:: text

   read_liberty (each cell library of the corner)
   read_verilog build/hand-off/signoff/nfa_tile/layout/final.v
   link_design nfa_tile
   set ::clock_tree_built 1
   read_sdc nfa_tile.func.sdc without set_driving_cell
   set_propagated_clock [all_clocks]
   read_spef build/hand-off/signoff/nfa_tile/parasitics/CORNER.spef
   report_clock_latency -clock core_clk -digits 1
   unset_timing_derate
   report_clock_latency -clock core_clk -digits 1

.. list-table::
   :header-rows: 1

   * - Corner
     - Nominal, earliest to latest flop
     - With 5% derates, early to late
   * - SS
     - 187.6 to 230.1 ps
     - 178.2 to 241.6 ps
   * - TT
     - 135.0 to 166.4 ps
     - 128.2 to 174.7 ps
   * - FF
     - 105.1 to 130.5 ps
     - 99.9 to 137.0 ps

At the top the pin sees the slew of the top's last clock buffer, which is
why the flat figures of the run record Clock insertion across the hierarchy
are 15 to 20 ps higher (205 to 233 ps nominal at SS).

Not checked
-----------

* The figures come from an intermediate build, and the sign-off outputs
  from runs of the parasitics check alone. The final ``make signoff``
  runs both targets on its own layouts and whole sign-off runs.
* The readback compares pin names and directions of LEF and Liberty, and
  port timing. Pin shapes against the GDS, the Liberty's capacitances,
  limits and power, and the tile's views were not compared.
* The tile's views keep their optimism at the tile's inputs. The run record
  Flat clock skew and the flat hold gap measured it at up to 18 ps, on
  paths with 57 ps or more of hold slack.
