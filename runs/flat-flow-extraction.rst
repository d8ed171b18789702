Flat timing and clock on the layout flow's extraction
=====================================================

The top's clock trunk and H-tree run on ten nets of the 0.16 um wide rule.
The sign-off command's extractor takes them at the default width, and the
layout flow's extraction follows the width (run record Sign-off extraction
of the wide clock rule). Until this run only the flat clock report at SS
read the flow's extraction of the top. Flat timing and the top's port
references read the sign-off parasitics, and the flat clock report had
never run at FF. Every flat check now runs on either extraction:

.. list-table::
   :header-rows: 1

   * - Target
     - Top's parasitics
     - Corners and modes
   * - ``make flat-timing``
     - sign-off
     - SS and FF, func and shift
   * - ``make flat-timing-flow-extraction``
     - the flow's ``6_final.spef``
     - SS and FF, func and shift
   * - ``make flat-clock``, ``make flat-clock-fast``
     - sign-off
     - SS, FF
   * - ``make flat-clock-flow-extraction``, ``make
       flat-clock-flow-extraction-fast``
     - the flow's ``6_final.spef``
     - SS, FF

In the flow-extraction runs the top reference step reads the same SPEF as
the flat session, so the port budgets count from that extraction's mean
clock arrival. The tiles always read the tile's sign-off parasitics. Each
level has one extraction, read at both corners. The flat clock report at
FF is held to the same limits as at SS, although the specification states
them at SS only.

Inputs
------

Every figure below comes from the release 1.2 build release5-build, made by
``make signoff`` of commit f53da28 in a clean checkout, read with the
scripts of commit da2bb6a in the layout tool's timer on four threads, two
sessions at a time. Each target was run as

.. code-block:: text

   make FLOW_WORK=<release5-build>/flow TILE_SIGNOFF=<release5-build>/signoff/nfa_tile \
       CLUSTER_SIGNOFF=<release5-build>/signoff/nfa_cluster FLAT_THREADS=4 <target>

and each session took 11 to 16 s. Single paths that the reports do not list
were timed in the same flat session, on the same inputs, with
``report_checks -from -to``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Sign-off parasitics
     - Flow's extraction
   * - setup WNS, func, SS
     - +59.31 ps
     - +64.69 ps
   * - hold WNS, func, SS
     - +25.58 ps
     - +28.91 ps
   * - setup WNS, shift, SS
     - +4,867.97 ps
     - +4,831.53 ps
   * - hold WNS, shift, SS
     - +25.58 ps
     - +28.91 ps
   * - setup WNS, func, FF
     - +281.33 ps
     - +289.38 ps
   * - hold WNS, func, FF
     - +7.84 ps
     - +7.90 ps
   * - setup WNS, shift, FF
     - +5,422.92 ps
     - +5,411.46 ps
   * - hold WNS, shift, FF
     - +7.84 ps
     - +7.90 ps
   * - flat clock at SS: insertion, credited skew
     - 618.6 ps, 105.5 ps (fail)
     - 568.1 ps, 89.9 ps (pass)
   * - flat clock at FF: insertion, credited skew
     - 411.7 ps, 80.6 ps (pass)
     - 353.2 ps, 71.1 ps (pass)
   * - skew without credit, nominal spread, SS
     - 129.7 ps, 47.7 ps
     - 102.7 ps, 29.9 ps
   * - skew without credit, nominal spread, FF
     - 91.7 ps, 42.5 ps
     - 78.3 ps, 37.3 ps
   * - tile clock pins, SS
     - 327.5 to 346.4 ps
     - 299.5 to 301.8 ps
   * - tile clock pins, FF
     - 237.4 to 257.5 ps
     - 186.5 to 194.8 ps
   * - top's own registers, nominal mean, SS and FF
     - 557.7 ps, 365.9 ps
     - 522.3 ps, 324.1 ps
   * - mean clock arrival of ``core_clk`` (reference), SS
     - 546.6 ps
     - 512.8 ps
   * - mean clock arrival of ``core_clk`` (reference), FF
     - 359.6 ps
     - 319.1 ps
   * - mean clock arrival of ``ring_clk`` (reference), SS and FF
     - 174.5 ps, 106.4 ps
     - 173.9 ps, 105.4 ps

Every flat timing session passes on both extractions with no negative
slack and no unconstrained endpoint. The flat clock report on the sign-off
parasitics at SS still fails both limits with the figures of the release
run, and passes at FF. On the flow's extraction it passes at both corners.
The sign-off figures match the release run (+59.31 ps setup, +7.84 ps
hold at FF).

The top reference step prints the mean arrival over the top's registers,
with the tiles as their timing views, and the register that the port
delays count from:

.. code-block:: text

   sign-off parasitics, SS
   top_reference: core_clk {u_result_arb.g_buf[7].g_slot[0].slot_data[22]$_DFF_P_/CLK}
   top_reference: core_clk mean arrival 546.639 ps, reference 546.638 ps (early 507.003, late 586.272)
   flow's extraction, SS
   top_reference: core_clk {u_ctx_store.save_beat[147]$_DFF_P_/CLK}
   top_reference: core_clk mean arrival 512.775 ps, reference 512.774 ps (early 477.726, late 547.822)
   sign-off parasitics, FF
   top_reference: core_clk {u_result_arb.g_buf[0].g_slot[3].slot_data[14]$_DFF_P_/CLK}
   top_reference: core_clk mean arrival 359.582 ps, reference 359.582 ps (early 334.356, late 384.808)
   flow's extraction, FF
   top_reference: core_clk {u_result_arb.g_buf[4].g_slot[2].slot_data[9]$_DFF_P_/CLK}
   top_reference: core_clk mean arrival 319.110 ps, reference 319.110 ps (early 297.343, late 340.877)

The flat clock report on the flow's extraction at FF:

.. code-block:: text

   flat_clock: nfa_cluster core_clk FF worst pair: late 353.185 ps at u_byte_issue2.byte_index[1]$_DFFE_PP_/CLK, early 274.871 ps at u_tile7/u_counter_bank.g_counter[12].live_at_lo$_DFF_P_/CLK
   flat_clock: nfa_cluster core_clk FF last common pin clock_trunk_119371/Y, derate difference 7.3 ps credited
   flat_clock: nfa_cluster core_clk FF insertion 353.185 ps, skew 71.1 ps with the common path credited, 78.3 ps without, 37.3 ps nominal
   FLAT CLOCK PASS

Boundaries
----------

Each flat timing session now keeps the worst port paths and the worst
paths through the tile pins in reports of their own. The worst of each in
the functional mode:

.. list-table::
   :header-rows: 1

   * - Paths
     - Sign-off parasitics
     - Flow's extraction
   * - input ports, setup at SS
     - +89.43 ps
     - +98.36 ps
   * - input ports, hold at FF
     - +19.51 ps
     - +27.01 ps
   * - output ports, setup at SS
     - +189.40 ps
     - +163.05 ps
   * - output ports, hold at SS
     - +125.06 ps
     - +112.39 ps
   * - through tile pins, setup at SS
     - +164.97 ps
     - +156.57 ps
   * - through tile pins, hold at FF
     - +36.38 ps
     - +64.24 ps

Paths that moved
----------------

The paths below moved most between the extractions. Arrivals are those of
the launch and capture clock pins (for a port, its reference register),
with the capture edge's period taken off.

.. list-table::
   :header-rows: 1

   * - Path, check
     - Sign-off: launch, capture, slack
     - Flow's: launch, capture, slack
   * - ``u_tile2/group_first_q[4]`` to
       ``u_tile2/u_counter_bank.g_counter[4].live_below_hi``, setup, SS
     - 611.1, 514.6, +59.31 ps
     - 559.2, 474.8, +64.69 ps
   * - ``u_tile2/u_ctx.save_data[148]`` to ``u_tile2/save_live_q`` (SI),
       hold, FF
     - 341.4, 403.4, +7.84 ps
     - 285.5, 334.3, +12.80 ps
   * - ``g_column[0].valid[0]`` to ``u_tile0/cfg_valid_q``, hold, FF
     - 340.4, 404.3, +36.38 ps
     - 304.3, 334.3, +69.96 ps
   * - ``u_result_arb.m_res_data[12]`` to the port ``m_res_data[12]``,
       setup, SS
     - 583.9, 507.0, +206.32 ps
     - 548.3, 477.7, +163.05 ps
   * - ``m_res_ready`` to ``u_result_arb.read_ptr[3]``, setup, SS
     - 586.3, 505.8, +89.43 ps
     - 547.8, 475.6, +98.36 ps
   * - ``u_ctx_store.u_ctx_mem0`` to ``u_tile0/rest_data_q[37]``, setup,
       SS
     - 599.0, 528.5, +181.99 ps
     - 553.7, 486.1, +156.57 ps

Most differences start at the wide-rule nets. On the flow's extraction the
tile pins come 28 to 45 ps earlier at SS and 51 to 63 ps earlier at FF,
most at ``u_tile0`` to ``u_tile3``, and the top's own registers some 35 ps
and 42 ps earlier. The reference mean moves with the top's registers, by
33.9 ps at SS and 40.5 ps at FF, and so do both ends of a port path, which
is why the input ports gain only 5 to 9 ps.

The tile's clock pin feeds its root gate and its own buffer
``clkbuf_0_core_clk``. On the sign-off parasitics the edge at the pin is
slower (110.9 ps of slew at ``u_tile2/clkbuf_0_core_clk/A`` at SS against
76.0 ps), which delays the buffer's branch more than the gate's. Paths that
launch on one branch and capture on the other lose the difference, 5.4 ps
on the worst setup path at SS and 5.0 ps on the ``save_live_q`` hold path
at FF. That path sets the flat hold of +7.84 ps on the sign-off parasitics,
below the tile's own +7.90 ps, which is the worst on the flow's extraction.
The far tile pins also move more than the top's configuration registers
that feed them, so hold into ``u_tile0`` at FF reads 36.38 ps on the
sign-off parasitics against 69.96 ps.

The output ports lose 43 ps of setup and 13 ps of hold at SS, nearly all
of it in the credit against the reference register. Their capture edge is
the reference register's early arrival, and the timer credits the clock
path that the launch register shares with it.
On the sign-off parasitics the reference hangs on the same leaf buffer
(``clkbuf_leaf_13_clock_top_root19136``) as the result output registers,
with 62.5 ps of credit. On the flow's extraction the reference
``u_ctx_store.save_beat[147]`` branches off at ``clock_top_root19370``,
with 19.4 ps. Input ports take no credit against the reference on either
extraction.

The data nets carry some 8% more capacitance in the flow's extraction
(run record Sign-off extraction of the wide clock rule), which slows the
long spine paths. The context restore path from ``u_ctx_mem0`` to
``u_tile0`` takes 914.8 ps from the macro's clock to the flop against
888.5 ps, so it loses 25.4 ps while its clock ends move together. The
shift-mode setup WNS drops by 36 ps on a ``ring_clk`` port path with
4.8 us of slack for the same reason, while the ring clock arrivals differ
by under 2 ps.

No check misses on the flow's extraction, so nothing here goes to the
ECO. The clock differences come from the sign-off extractor's width for
the wide rule, which stays in ``signoff/pending`` with a tool reason, and
the fix at that cause is an extraction that takes the rule's width. No change
to the design or the constraints follows from it. Should the tile hold at
FF ever need margin on slower clock wires, the fix would be the slew at the
tile clock pins (the drive of the last H-tree buffers), not hold buffers on
the tile's paths.

Not run
-------

* The sign-off command itself, and the TT corner.
* The flat clock report of ``ring_clk``, and of ``core_clk`` in the shift
  mode. The scan shift SDC forces every gate on, so its arrivals equal the
  functional mode's.
* The tiles on their own flow extraction. Every run reads the tile's
  sign-off parasitics.
* Single paths were traced in the functional mode only. The shift sessions
  give the same hold figures and references.
