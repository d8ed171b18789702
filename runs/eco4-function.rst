ECO 4 function checks
=====================

A flow reset waits until its flow has no open or queued packet and no beat
waiting in the dispatcher (Lashings-NFA specification, section Swap
controller and context store). Releases 1.2 to 1.6 looked for such a beat in
the input register alone. A packet of the flow that waited in the skid entry,
behind a first beat that found no tile, therefore did not hold the reset. The
flow's valid bit was cleared and the reset answered while the packet waited,
and the packet then bound with the initial context, so its results started
again at offset 0 instead of continuing the saved offset. ECO 4
(``eco/eco4/rtl.patch``) holds the reset while a beat of its flow waits in
the skid entry as well.

The testbench gains the ``reset_skid`` test (``eco/eco4/tb.patch``). It uses
the rule set of ``late_disable``, in which every byte from ``'0'`` to
``'7'`` gives one result with its offset. With tiles 0 and 1 enabled, flow 104 sends
a 23-byte packet, and the disable that follows saves its context at offset 23.
The tiles are enabled again and ``m_res_ready`` is held at 0. Flow 100 opens
a packet on tile 0, flow 101 sends 24 bytes to tile 1 with flow 102 queued
behind it, and tile 1 stops on the held results. A 6-byte packet of flow 104
is then taken, and the ``FLOW_RESET`` write of flow 104 is sent four cycles
later. After 300 ring cycles the results are released and the TLAST beat of
flow 100 is offered.

.. list-table::
   :header-rows: 1

   * - Case
     - Where the packet of flow 104 waits
     - ``s_axis_tready`` before the release
   * - skid entry
     - in the skid entry, behind a one-beat packet of flow 103 that finds no
       tile
     - 0
   * - input register
     - in the input register, alone
     - 1

Each case checks that every result arrives, with offsets 23 to 28 for the
queued packet of flow 104, that the reset is answered only after the last
of those results, and that a 3-byte packet of flow 104 sent after the answer
gives offsets 0 to 2. Since no beat is offered after the packet of flow 104,
``s_axis_tready`` at 0 before the release shows that the packet stayed in the
skid entry while the reset waited. The input register case keeps the
release's own rule under test.

``reset_skid`` runs at the end of the ``directed`` run, after
``late_disable``, since the sign-off allows twelve bench runs and all twelve
are in use. ``+test=reset_skid`` runs it alone. It adds 11.05 us of
simulated time (9,398 core cycles) to the ``directed`` run, about 1.4 s of
its wall time in the sign-off run below.

Before and after
----------------

The bench of ECO 4 was built once on ECO 3's RTL (``build/eco3/src/rtl``)
and once on ECO 4's (``build/eco4/src``), outside the sign-off command, and
run with ``+test=reset_skid +cases=tests/cases/eco2``. A failing case ends
the run, so a copy of the bench that runs the input register case first was
used for that case on ECO 3's RTL.

.. list-table::
   :header-rows: 1

   * - Case
     - ECO 3's RTL
     - ECO 4's RTL
   * - skid entry
     - ``skid entry: reset of flow 104 answered with 6 results of its
       queued packet still to come``; for each of offsets 0 to 5
       ``unexpected result 68000000 (flow 104, match 0, offset 0)`` and
       ``result 68000000 lies in no packet of flow 104``; then ``6 expected
       results did not arrive`` (``68000017`` to ``6800001c``)
     - pass, the reset answered 28 cycles after the last result of the
       queued packet
   * - input register
     - pass, answered 29 cycles after that result
     - pass, answered 29 cycles after that result

On ECO 3's RTL ``s_axis_tready`` read 0 before the release as well, so the
test reaches the waiting packet on both. The check of ``s_axis_tready`` was
seen to fail once in a copy of the bench that expects the opposite level in
each case (``skid entry: s_axis_tready is 0 while flow 104 waits`` and
``input register: s_axis_tready is 1 while flow 104 waits``).

The whole ``directed`` run passed on ECO 4's RTL in the same build, in
147 us of simulated time.

Function sign-off
-----------------

The function checks were run at commit 377b3ae on the copy that ``make
eco4`` builds (``build/eco4/src/``, ECO 3's sources with both patches of
ECO 4, and ``tests/cases/eco2``), at four jobs. ECO 4 had no sign-off
configuration of its own at that commit, so ECO 3's configuration with
``design_eco4.json`` as its design was used.

.. code-block:: text

   signoff run signoff/nfa_cluster_eco4.toml --only lock,design,bench,coverage -j 4 --out build/signoff/nfa_cluster_eco4.function

Every check that ran passed, in 2 min 56 s.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        16 of 16 items passed, 146 s
           note: the runs took 49 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 175 s

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 3
     - ECO 4
   * - lines (bar 90%)
     - 100% (997)
     - 100% (997)
   * - branches (bar 90%)
     - 99.75% (398 of 399)
     - 99.75% (398 of 399)
   * - first-byte latency (limit 12 cycles)
     - 11 cycles
     - 11 cycles
   * - stream rate on the throughput run (at least 7 bytes per cycle)
     - 8.000 bytes per cycle
     - 8.000 bytes per cycle
   * - simulated time of the twelve bench runs
     - 361.9 us
     - 373.0 us

The uncovered branch is still the release's hold arm of a class row word
(``nfa_cfg_ctrl.sv``, ``else if (word_load)``). The term that ECO 4 adds
lies within a line that was already counted, so the line count is
unchanged.

Not run
-------

Mutants were not run, so no mutant has been drawn on ECO 4's RTL. ECO 3's
RTL differs from ECO 4's only by the new term, so the run above on ECO 3's
RTL stands for that term removed. Gate-level runs, the four-state
simulation and every layout check of ECO 4 were not run, nor the model's
unit tests, since the ECO changes no model or vector. The Murphi models were
not run again, and they leave out the skid entry.
