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
* The tile's views kept their optimism at the tile's inputs. The run record
  Flat clock skew and the flat hold gap measured it at up to 18 ps, on
  paths with 57 ps or more of hold slack. The section below removes it.

Derates in the tile's views
---------------------------

The tile's views were written from an SDC without its
``set_timing_derate`` lines, on the view that the top's SDC derates the
model's arcs. The timer puts a session's derates into a model's setup and
hold checks and leaves its delay arcs nominal, and it derates no check of a
model at the top. The slow Liberty written with and without the derates
differs only in the setup, hold, pulse-width and period tables (18,212
lines), and not in one line of ``cell_rise``, ``cell_fall`` or transition.
Without derates the tile's checks lacked its 5%, and the top read every
tile input optimistic. The top's derates on the delay arcs are the only
ones that these arcs get, so the top's SDC keeps them, and with the tiles
read as netlists the same lines derate every leaf cell of the tiles once.

``flow/hand_off/write_views.tcl`` now keeps the derates, as the cluster's
writer does. The readback of the tile, new in this change, showed two more
differences. The views were written from the flow's SPEF, which moved the
tile's output slack by up to 9.6 ps against the sign-off SPEF, so they are
now written from the tile's sign-off parasitics after its sign-off run. The
SDC's input drivers see a view's pin as one lumped load, which cost up to
16 ps at the tile's inputs (``ctx_save_live`` at SS: 33.32 ps through
``BUFx4_ASAP7_75t_L`` into the view against 17.15 ps into the routed net),
so the readback leaves the drivers out where a view is compared.

The handed-off SDC sourced the sign-off command's helper for the mean clock
arrival. ``scripts/hand_off_sdc.tcl`` now reads the project's SDC on the
sign-off database and SPEF, takes the register that the helper picks, and
writes the project's text with that register in place of the helper. The
register differs between corners (the tile's are
``u_cfg.g_counter[5].word[6]`` at SS, ``u_cfg.g_state[110].start_bit`` at
TT and ``u_cfg.g_state[95]...eps_bit`` at FF), and one register taken with
all three corners loaded moved the tile's port slack by 12.45 ps at SS, so
each mode and corner has a file of its own.

The first version of the generator ran in the layout tool on the sign-off
netlist, and the readback compared its files with the project's SDC in the
same tool, where both agreed. That tool's timer picks other registers near
the mean than the sign-off command's: in the tile at SS ``cls_row_q[172]``
against ``u_cfg.g_counter[5].word[6]``, whose mean arrivals agree within
0.01 ps but whose early and late arrivals lie 3.5 ps apart (211.35 and
247.79 ps against 207.80 and 251.32 ps). The generator and the readback's SDC comparison now run in OpenROAD on the
sign-off database, with sign-off's copy of the sequential cells, and every
register that they pick, at both levels in both modes and at every corner,
is the one in the sign-off run's own constraints.

Inputs and commands
~~~~~~~~~~~~~~~~~~~

The layout, sign-off and flat runs used the scripts of commit f96cd1c, and
the hand-off and readback those of commit 22cbb87, in the build folder of the release build
of commit ae16e44, with at most 6 threads. The tile is the release tile
(``6_final.def`` 0f41ecc5e1bd) and its sign-off run. The top was laid out
again from its clock tree on the release placement with the new views
(``6_final.def`` 044a96204ff0, no router violations). The ``-o`` options
keep synthesis and placement as built, because the comment added to the
top's SDC would otherwise synthesize and place the top again.

.. code-block:: text

   make flow-tile-views FLOW_WORK=build/flow FLOW_THREADS=4 -o TILE/6_final.gds
   make flow-cluster-final FLOW_WORK=build/flow FLOW_THREADS=4 -o TOP/3_place.def -o TOP/3_place.odb \
       -o TILE/6_final.gds                                                   (4 min 57 s)
   signoff run signoff/nfa_cluster.toml --only timing,macros -j 6 \
       --out build/signoff/nfa_cluster.hand-off                              (7 min 26 s)
   make hand-off FLOW_WORK=build/flow FLOW_THREADS=2 CLUSTER_SIGNOFF=build/signoff/nfa_cluster.hand-off \
       -o TOP/3_place.def -o TOP/3_place.odb -o TOP/4_cts.odb -o TILE/6_final.gds   (8 min 33 s)
   make hand-off-readback-nfa_tile FLOW_WORK=build/flow (same -o)            (9 min 16 s)
   make hand-off-readback-nfa_cluster FLOW_WORK=build/flow CLUSTER_SIGNOFF=build/signoff/nfa_cluster.hand-off \
       (same -o)                                                             (10 min 46 s)
   make flat-timing FLOW_WORK=build/flow FLAT_THREADS=2 CLUSTER_SIGNOFF=build/signoff/nfa_cluster.hand-off (same -o)

Here TILE and TOP stand for ``build/flow/results/asap7/LEVEL/base``. The
tile's views were written again after a comment in their script changed,
and came out byte for byte the same, which is why ``4_cts.odb`` is held.
The sign-off run gave ``SIGNOFF PARTIAL`` with all nine checks passing
(parasitics, electrical, slack, corners, macros, clocks, constrained,
exceptions, sdc). The new views are c04cba462a71 (SS), 5c49abb0ec24 (TT)
and e8f68eb5881c (FF), against 8bc0c2e6b2e8, 33349d9d2958 and 38f4467ded1a
before.

Results
~~~~~~~

Worst slack in ps, functional mode (shift mode has the same hold and more
setup slack). The top's figures are its sign-off's, the flat ones from
``make flat-timing``. Before is the release build of commit ae16e44.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - tile sign-off, setup SS / hold FF (layout unchanged)
     - +70.5 / +7.90
     - +70.5 / +7.90
   * - top sign-off, setup SS / hold FF
     - +64.6 / +6.94
     - +79.8 / +9.06
   * - top sign-off, setup TT / hold TT, setup FF / hold SS
     - +214.6 / +16.5, +280.8 / +29.5
     - +207.7 / +19.1, +276.4 / +28.4
   * - flat, setup SS / hold FF
     - +64.43 / +6.93
     - +69.25 / +7.90
   * - flat, setup FF / hold SS
     - +280.25 / +29.56
     - +274.93 / +28.40
   * - worst tile input at the top, setup SS / hold FF
     - +162.98 / +72.66
     - +192.56 / +58.25

The flat setup figure after is a tile's own path
(``u_tile6/u_counter_bank.g_counter[4].live_below_hi``), the top's worst
is its own. The last row counts every input pin of every tile copy but the
clock, 4,544 in all. On the release layout alone, with only the views
changed, the top's slack at the tile inputs moved by -25.91 to +1.07 ps at
SS (setup) and -16.34 to -0.54 ps at FF (hold), and its worst tile input
went to +149.60 ps (SS setup) and +64.66 ps (FF hold).

Each input pin's slack at the top against the worst path through the same
pin in the flat run, top minus flat, in ps:

.. list-table::
   :header-rows: 1

   * - Layout, views
     - Setup SS
     - Hold FF
   * - release, old views
     - -30.09 to +26.08
     - -0.75 to +30.28
   * - release, new views
     - -23.92 to +1.91
     - -12.25 to +14.24
   * - top rebuilt, new views
     - -34.12 to +1.69
     - -12.31 to +19.52

The views no longer read the tile's checks optimistic. What is left at FF
lies on 30 of the 4,544 pins (the ``ctx_rest_*`` and ``ctx_save_*``
controls), each with 90.9 ps or more of hold slack at the top. It was traced
on ``u_tile0/ctx_save_live`` (+16.23 ps). The top's last buffer on that net
(``rebuffer21269``, ``BUFx3_ASAP7_75t_L``) takes 45.32 ps and the wire
7.97 ps into the view's lumped pin load, against 37.45 ps into the routed
net of the flat run, so the data reaches the tile 15.84 ps later at the
top. This is the lumped pin load above, which no Liberty model avoids, and
it makes setup at the top pessimistic by up to 34 ps in the same way.

Lines of the readback's reports (``build/hand-off/readback/LEVEL/``):

.. code-block:: text

   func   SS     setup  ctx_save_data            256       0     49.16     49.84   -0.70  ctx_save_data[245]
   view_compare: view against routed, 208 port groups compared, tolerance 2 ps, 0 faults
   view_compare: handed against project, 312 port groups compared, tolerance 0.01 ps, 0 faults
   func   TT     setup  m_res_data                32       0   -181.68   -180.60   -1.08  m_res_data[30]
   func   SS     setup  core_rst_n                 1       0   1229.26   1082.10 +147.16  core_rst_n, not judged
   view_compare: view against routed, 160 port groups compared, tolerance 5 ps, 0 faults
   view_compare: handed against project, 240 port groups compared, tolerance 0.01 ps, 0 faults

.. list-table::
   :header-rows: 1

   * - Readback
     - Largest difference
     - Result
   * - tile views against the routed tile
     - 0.70 ps (``ctx_save_data[245]``, setup, SS)
     - pass at 2 ps
   * - cluster views against the routed cluster
     - 1.08 ps (``m_res_data[30]``, setup, TT), resets aside
     - pass at 5 ps
   * - handed-off SDC against the project's, both levels
     - 0.00 ps at every port, mode and corner
     - pass at 0.01 ps

With the drivers left out, the cluster's largest difference fell from
3.97 ps to 1.08 ps. The resets still read 112.8 to 147.2 ps higher in the
view, for the reason given above.

Failing inputs
~~~~~~~~~~~~~~

Each of these failed ``make hand-off-readback-nfa_tile`` (exit 2):

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - the release views, without derates and from the flow's SPEF
     - 5,976 faults; every input 4.02 to 19.12 ps optimistic, as
       ``func SS setup: cls_first`` at +19.12 ps; outputs -9.59 to
       +5.44 ps
   * - views with derates from the flow's SPEF
     - 1,812 faults; inputs within 5 ps, outputs up to -9.59 ps
   * - the layout tool's files of the first version, functional mode
     - 5,364 faults in the SDC comparison, every port 3.48 to 3.61 ps off,
       as ``func SS setup: cfg_addr[0] has 365.32 ps in handed and
       361.84 ps in project``
   * - the SS file given as ``nfa_tile.func.FF.sdc`` (first version,
       comparison in the layout tool)
     - 1,772 faults in the SDC comparison, as ``func FF setup:
       cfg_addr[0] has 460.80 ps in handed and 455.17 ps in project``
   * - the hand-off folder without ``nfa_tile.shift.TT.sdc``
     - ``error: missing file .../nfa_tile.shift.TT.sdc`` in three
       sessions, then ``view_compare: missing file
       .../view.shift.TT.txt``, ``VIEW READBACK FAIL``

``scripts/hand_off_sdc.tcl`` given a handed-off SDC in place of the
project's stopped with ``sources the helper 0 times, not once`` (exit 1).
The bad inputs were copies under ``build/before/``, given as
``READBACK_VIEWS_nfa_tile`` or ``READBACK_ROUTED_nfa_tile``.

Not checked
~~~~~~~~~~~

* The top was laid out again from its clock tree on the release placement,
  which the earlier views had timed, and only its timing checks, the macro
  check and flat timing were run. Flat clock insertion and skew, power,
  IR, DRC, LVS and the simulations of the new top were not run, and the
  figures elsewhere in the documents remain those of the release run.
* The flow ran at 4 threads, not 8, and the sign-off at 6 jobs.
* The missing-file and views cases ran with the first version of the
  SDC comparison, in the layout tool. Only the case of the layout tool's
  files was run against the OpenROAD comparison.
* The view-writing session reads the flow's SDC, in which ``scan_en`` is
  free. The readback covers the result in both modes, and the effect was
  not looked at further.
