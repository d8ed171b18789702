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
