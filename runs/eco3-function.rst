ECO 3 function checks
=====================

A first beat may bind to a tile that was enabled when the beat was accepted,
and such a tile is not drained while the beat waits (Lashings-NFA
specification, section Dispatcher, and Lashings-NFA interface
specification, section Cluster registers). Releases 1.2 to 1.5 bound a
first beat by the present enables alone and did not look at the input
register or its skid entry for the drain status. A one-beat packet that
found no tile and waited while its tile was disabled therefore waited for
good behind an open packet whose TLAST beat stood behind it in the skid
entry, and the disabled tile read drained. ECO 3 (``eco/eco3/rtl.patch``)
carries the enables of the acceptance cycle with each beat, lets rule 3
choose among the tiles enabled then or now, and holds those tiles undrained
while such a beat waits.

The directed case ``murphi_3`` stands for the model's counterexample, but
its ``CTRL`` write reaches the cluster only between phases, after every
result of the phase has left, when no beat waits. It never reached the
fault, and it passes on every release.

The testbench gains the ``late_disable`` test (``eco/eco3/tb.patch``). It
holds ``m_res_ready`` at 0, so that the tiles stop with bytes queued, and
disables tile 1 while a first beat accepted under its enable waits. Every
case checks that every result leaves, that no ``STATUS`` read shows tile 1
drained while the beat waits, and that ``STATUS`` reads ``0x000001fe`` once
the results are out (tile 1 drained after the beat, tile 0 holding its last
flow).

.. list-table::
   :header-rows: 1

   * - Case
     - Waiting beat
     - Tiles when it is accepted
   * - one-beat packet
     - flow 63, one byte, in the input register, with the TLAST beat of
       flow 60 behind it in the skid entry
     - tile 0 holds the open packet of flow 60, tile 1 holds flow 61 with
       flow 62 queued
   * - two-beat packet
     - as above with an 8-byte first beat, and the TLAST beat of flow 63
       offered after the disable
     - as above
   * - input register
     - a new packet of flow 61, waiting for the save of flow 61
     - tile 0 holds flow 61 with flow 62 queued, tile 1 is idle and enabled
       for this beat alone
   * - skid entry
     - flow 63, behind that packet of flow 61 accepted before tile 1 was
       enabled
     - as above

The sign-off allows twelve bench runs and the bench has twelve, so
``late_disable`` runs at the end of the ``directed`` run, and
``+test=late_disable`` runs it alone. It adds 9.8 us of simulated time
(8,332 core cycles), about 1 s of the bench's wall time, and the case files
are ECO 2's.

Before and after
----------------

The bench of ECO 3 was built once on ECO 2's RTL (``build/eco2/src/rtl``)
and once on ECO 3's, outside the sign-off command, and run with
``+test=late_disable +cases=tests/cases/eco2``. A copy of the bench that
runs one case at a time was used for the cases after the first, since a
failing case ends the run.

.. list-table::
   :header-rows: 1

   * - Case
     - ECO 2's RTL
     - ECO 3's RTL
   * - one-beat packet
     - ``tile 1 read drained while flow 63 waits, STATUS 000001fe`` and
       ``5 expected results did not arrive`` (flow 63 and the last four
       bytes of flow 60)
     - pass
   * - two-beat packet
     - ``tile 1 read drained while flow 63 waits, STATUS 000001fe`` and
       ``stream stalled at beat 0 of 1``
     - pass
   * - input register
     - ``tile 1 read drained while flow 61 waits, STATUS 000001fe``
     - pass
   * - skid entry
     - ``tile 1 read drained while flow 63 waits, STATUS 000001fe``
     - pass

Only the first two cases stop the stream on ECO 2's RTL. In the last two the
waiting beat binds to tile 0 once its next slot frees, so only the drain
status is wrong.

Each new term of the patch was then removed by hand, one at a time, in
one-off builds of the bench (not committed).

.. list-table::
   :header-rows: 1

   * - Fault
     - Failing cases
   * - a beat's enables not taken at acceptance (all zero)
     - all four
   * - rule 3 by the present enables alone
     - one-beat and two-beat packet (the stream stops)
   * - the drain status without the input register's beat
     - input register
   * - the drain status without the skid entry's beat
     - skid entry
   * - the live save not held by a beat in the input register
     - none

The hold of the live save keeps a save from starting in the cycle of a new
binding to that tile. Without it the tile's live flow is saved earlier and
the waiting beat binds to the emptied tile, with the same results and drain
status, so no test at the ports tells the two apart. Only the exact cycle in
which both would start differs, and no case places it.

Function sign-off
-----------------

The function checks were run at commit de6d87b on the copy that
``make eco3`` builds (``build/eco3/src/``, ECO 2's sources with both patches
of ECO 3, and ``tests/cases/eco2``), at four jobs:

.. code-block:: text

   signoff run signoff/nfa_cluster_eco3.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/nfa_cluster_eco3.function

Every check that ran passed, in 29 min 31 s, with the machine's load
between 8 and 10 from other runs.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 9 s
   PASS  bench        16 of 16 items passed, 148 s
           note: the runs took 54 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 194 s
   PASS  mutants      2 of 2 items passed, 1766 s
           note: all: set aside by rule, without proof, and redrawn: 13, 18. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 96 (control): ../../var/cache/lashings-nfa/h-bench-build/eco3/src/rtl/nfa_cluster.sv:52: swap_rst_n stuck at 1

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 2
     - ECO 3
   * - lines (bar 90%)
     - 100% (995)
     - 100% (997)
   * - branches (bar 90%)
     - 99.75% (398 of 399)
     - 99.75% (398 of 399)
   * - mutants, all and control (bars 85% and 70%)
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - first-byte latency (limit 12 cycles)
     - 11 cycles
     - 11 cycles
   * - stream rate on the throughput run (at least 7 bytes per cycle)
     - 8.000 bytes per cycle
     - 8.000 bytes per cycle
   * - simulated time of the twelve bench runs
     - 352.1 us
     - 361.9 us

The uncovered branch is still the release's hold arm of a class row word
(``nfa_cfg_ctrl.sv``, ``else if (word_load)``).

The set-aside mutants and the survivor are those of ECO 2, and the
survivor is still the release's mutant 96, which the run record Function
coverage and mutants proves equivalent under the cluster's reset order. No
mutant of the draw lies in the lines that ECO 3 adds, so the faults above,
put in by hand, stand in for them. The two lines that ECO 3 adds to the
count are covered.

Not run
-------

Gate-level runs, the four-state simulation and every layout check of ECO 3
were not run here, nor the patched model's unit tests, since the ECO changes
no model or vector. The Murphi models were not run again.
