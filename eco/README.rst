Engineering changes
===================

Release 1.2 is frozen. Its ``rtl/``, ``model/``, ``tb/`` and ``tests/cases/``
stay as they are, so that make still rebuilds its results and its own
bench, model and vectors keep passing. Each later change is an ECO, kept
here as patches against those frozen files. Make applies them to a copy in
the build folder, and the ECO has sign-off configurations and vectors of its
own.

ECO 1
-----

ECO 1 is the change of release 1.3. The match ID (result bits 23:16) becomes
the highest active accepting state, where release 1.2 gives the lowest
(Lashings-NFA specification, sections Automaton and Accept reduction).

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
   * - ``eco1/rtl.patch``
     - ``nfa_accept_reduce`` takes the highest hit member of each group and
       then the highest group with a hit; every register keeps its name
   * - ``eco1/model.patch``
     - the reference model takes the highest accepting state, its unit
       tests expect that, and the generator adds the ``match`` cases
   * - ``eco1/tb.patch``
     - the BIST sweep expects the side path's accepting end at a dwell
       state, the ``directed`` test runs the ``match`` cases, and the
       ``backpressure`` test runs ``match_fifo_full`` after its own case

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make eco1``
     - ``build/eco1/src/`` with ``rtl/``, ``tb/`` and ``model/`` patched,
       and ``tests/cases`` there linked to ``tests/cases/eco1``
   * - ``make eco1-vectors``, ``make eco1-vectors-check``
     - write or compare ``tests/cases/eco1/``
   * - ``make eco1-model-test``
     - the patched model's unit tests
   * - ``make eco1-function``
     - design and bench checks of both levels on the patched sources

``make eco1`` keeps a hash of every input's content and builds the copy
again only when one of them changes. Patches apply with no fuzz, and a
hunk that does not apply stops make with an error before the old copy is
replaced.

The sign-off configurations ``signoff/nfa_tile_eco1.toml`` and
``signoff/nfa_cluster_eco1.toml`` include the locked limits of their level
and name the design descriptions ``designs/nfa_tile_eco1.json`` and
``design_eco1.json``, which read the patched files from ``build/eco1/src/``
and run the bench on ``tests/cases/eco1``. Every sign-off run of ECO 1
therefore needs ``make eco1`` first.

``eco1_scope.txt`` names the scope of ECO 1 in the routed tile: the 136
registers whose next state it alters, and the result bits 23:16 that they
drive. ``make eco1-scope`` compares release 1.2's routed tile netlist with
the ECO'd one register by register, and fails unless they differ at exactly
the data pins of those registers. ``make eco1-scope-list`` writes the list
from the register names that the ECO stage takes.

Scan shift through the changed registers is not simulated on the RTL. It is
covered by the scan shift simulation of the ECO's netlists.

ECO 2
-----

ECO 2 is the change of release 1.5, made in metal alone from the top's
spare cells on release 1.4's layout. ``STATUS`` bit 16 (``KEEP_ERROR``) is
set by every accepted beat whose keep mask is not contiguous from lane 0,
and cleared by a write of one to it or by a core reset (Lashings-NFA
interface specification, sections Cluster registers and Where requests
meet). The patches apply on top of ECO 1's, so the patched sources are
release 1.3's with ECO 2 added.

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
   * - ``eco2/rtl.patch``
     - ``nfa_cluster`` forms ``keep_error_set`` from the stream handshake
       and the mask, and ``nfa_cfg_ctrl`` holds ``keep_error`` on the
       ungated core clock and reads it in ``STATUS`` bit 16; no other
       register changes
   * - ``eco2/model.patch``
     - the model processes a bad beat from lane 0 to its highest kept lane,
       keeps the flag and gives bits 31:16 of each ``STATUS`` read; the
       generator writes them into the ring files and adds the ``keep``
       cases, and the unit tests cover the flag
   * - ``eco2/tb.patch``
     - the testbench takes beats of any mask, checks ``STATUS`` reads
       against the ring files, runs the ``keep`` cases in ``directed``, and
       adds the tests of the flag against resets and clears below

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make eco2``
     - ``build/eco2/src/`` with ``rtl/``, ``tb/`` and ``model/`` of
       ``build/eco1/src/`` patched, and ``tests/cases`` there linked to
       ``tests/cases/eco2``
   * - ``make eco2-vectors``, ``make eco2-vectors-check``
     - write or compare ``tests/cases/eco2/``
   * - ``make eco2-model-test``
     - the patched model's unit tests
   * - ``make eco2-function``
     - design, bench, coverage and mutant checks of the top on the patched
       sources

``make eco2`` builds ECO 1's copy first, keeps a hash of its inputs and of
ECO 1's, and fails on a hunk that does not apply, as ``make eco1`` does.

The testbench tests that need the flag at a given cycle run in
``resets_core`` and ``resets_ring``, after the tests of the release.

.. list-table::
   :header-rows: 1

   * - Test
     - Run
     - Check
   * - core reset
     - ``resets_core``
     - a bad beat in mid-traffic sets the flag; a core reset alone under
       traffic clears it, and a read sent in the first ring cycle after
       the reset reads 0; a bad beat offered in the first core cycle after
       the next reset sets it
   * - ring reset
     - ``resets_ring``
     - a ring reset alone under traffic keeps the flag, and a read in the
       first ring cycle after it reads 1; a bad beat in the first core
       cycle after a ring reset sets it
   * - set and clear in one cycle
     - ``resets_ring``
     - described below; the beat taken in the clear's EXECUTE cycle leaves
       the flag set, and one taken a cycle earlier does not
   * - clear abandoned by a ring reset
     - ``resets_ring``
     - described below; a clear cut in its EXECUTE cycle leaves the flag
       set, and one cut a cycle later clears it
   * - beat waiting on ``s_axis_tready``
     - ``resets_ring``
     - with every tile disabled the dispatcher holds two first beats and
       stops the stream, and a bad third beat that waits does not set the
       flag until the tiles are enabled and it is taken

Neither the EXECUTE cycle nor the cycle in which a ring reset reaches the
configuration controller shows at the ports, so the bench finds them. The
two clocks return to one phase every 147 ring cycles (1.47 us at 1176 ps),
and a request sent at that point of the pattern reaches EXECUTE the same
number of core cycles after the ring takes its data word. A ``STATUS`` read
sent that way shows a bad beat only if the beat is taken before EXECUTE, so
a search over the beat's delay finds the EXECUTE cycle. The clears
are then sent the same way with the beat in that cycle and in the one
before. For the ring reset the bench searches the delay at which a
``CTRL`` write first survives a reset, since ``CTRL`` is written on the same
condition as the clear, and then cuts clears at that delay and one before.

The sign-off configuration ``signoff/nfa_cluster_eco2.toml`` includes the
locked limits of the top and names ``design_eco2.json``, which reads the
patched files from ``build/eco2/src/`` and runs the bench on
``tests/cases/eco2``. Its function part is that of the spare stage's
configuration without the allowance for an unread ``s_axis_tkeep[0]``,
which the flag now reads. The part after the line ``layout: see below``
belongs to the layout of the change. The tile does not change and has no
ECO 2 configuration.

ECO 3
-----

ECO 3 is the change of release 1.6. A first beat may bind to a tile that
was enabled when the beat was accepted, and a tile is not drained while a
beat accepted under its enable waits in the dispatcher's input register or
its skid entry (Lashings-NFA specification, section Dispatcher). The
patches apply on top of ECO 2's. The change needs registers that the spare
cells can't give, so the top is laid out again from the patched RTL, with
release 1.4's tile and the spare stage on the new top
(``tools/update_eco3.mk``).

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
   * - ``eco3/rtl.patch``
     - each beat of ``nfa_dispatch``'s input register and skid entry
       carries the tile enables of its acceptance cycle; rule 3 offers the
       tiles enabled then or now, the drain status waits for such a beat in
       either entry, and a live save waits for one in the input register
   * - ``eco3/tb.patch``
     - the ``late_disable`` test, with ``m_res_ready`` held at 0 and tile 1
       disabled while a first beat accepted under its enable waits, at the
       end of the ``directed`` run

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make eco3``
     - ``build/eco3/src/`` with ``rtl/`` and ``tb/`` of ``build/eco2/src/``
       patched, and ``tests/cases`` there linked to ``tests/cases/eco2``,
       since the change needs no new vector
   * - ``make eco3-model-test``
     - the model's unit tests on the copy
   * - ``make eco3-function``
     - design, bench, coverage and mutant checks of the top on the patched
       sources

The sign-off configuration ``signoff/nfa_cluster_eco3.toml`` includes the
locked limits of the top and names ``design_eco3.json``. Its layout part
freezes the new run's own top before the spare stage, as release 1.4's
configuration froze release 1.3's. ECO 1's top stage, the spare stage on
release 1.3's top and ECO 2's metal stage are no longer built by ``make
signoff`` or run in CI; they run as ``make signoff`` ran them at commit
1d9c197.

ECO 4
-----

ECO 4 is the change of release 1.7. A flow reset waits for a beat of its
flow in the dispatcher's skid entry as well as in its input register, and a
beat of the flow taken in the cycle in which the reset completes starts the
flow afresh (Lashings-NFA specification, section Swap controller and context
store). The patches apply on top of ECO 3's. The top is laid out again from the patched
RTL with release 1.4's tile and the spare stage on the new top
(``tools/update_eco4.mk``), so that the layout carries ECO 3's change and
ECO 4's together.

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
   * - ``eco4/rtl.patch``
     - ``nfa_dispatch`` holds the flow reset while the skid entry holds a
       beat of the reset's flow, and binds a beat of a flow whose valid bit
       is being cleared as unsaved (``head_saved``)
   * - ``eco4/tb.patch``
     - the ``reset_skid`` test at the end of the ``directed`` run: a packet
       waiting in the skid entry and in the input register when the reset
       is sent, and packets taken in the cycle in which the reset completes
       and a cycle earlier

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make eco4``
     - ``build/eco4/src/`` with ``rtl/`` and ``tb/`` of ``build/eco3/src/``
       patched, and ``tests/cases`` there linked to ``tests/cases/eco2``,
       since the change needs no new vector
   * - ``make eco4-model-test``
     - the model's unit tests on the copy
   * - ``make eco4-function``
     - design, bench, coverage and mutant checks of the top on the patched
       sources

The sign-off configuration ``signoff/nfa_cluster_eco4.toml`` includes the
locked limits of the top and names ``design_eco4.json``. Its layout part
freezes the new run's own top before the spare stage. ECO 3's top stage
(release 1.6's layout, ``tools/update_eco3.mk`` and
``signoff/nfa_cluster_eco3.toml``) is no longer built by ``make signoff`` or
run in CI; it runs as ``make signoff`` ran it at commit be56b9f.
