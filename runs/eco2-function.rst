ECO 2 function checks
=====================

ECO 2 adds ``KEEP_ERROR`` in ``STATUS`` bit 16 at the top. The function
checks of the top were run at commit ce0aef0 on the copy that ``make eco2``
builds (``build/eco2/src/``, release 1.3's sources with ECO 2 added, and
``tests/cases/eco2``), at four jobs:

.. code-block:: text

   signoff run signoff/nfa_cluster_eco2.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/nfa_cluster_eco2.function

Every check that ran passed, in 24 min 23 s, while another sign-off run at
eight jobs shared the machine (load 13 to 20).

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        16 of 16 items passed, 121 s
   PASS  coverage     3 of 3 items passed, 141 s
   PASS  mutants      2 of 2 items passed, 1461 s
           note: all: set aside by rule, without proof, and redrawn: 13, 18. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 96 (control): ../../var/cache/lashings-nfa/h-func-build/eco2/src/rtl/nfa_cluster.sv:52: swap_rst_n stuck at 1

The patched model's unit tests (``make eco2-model-test``, 50 tests, 27 s)
and the vectors' check (``make eco2-vectors-check``, all 243 files and the
figures table match, 2 s) passed at the same commit. A first run of the
same command at 42bb123, before two changes that make the bench's reads of
the flag stricter, gave the same verdicts, figures and draw.

Results
-------

The ECO 1 column of coverage and mutants is the run record ECO 1 function
checks (966d8f1). Its simulated time is from the bench alone, run at 42bb123
(``signoff run signoff/nfa_cluster_eco1.toml --only design,bench -j 2``),
whose ECO 1 sources are those of ce0aef0.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1
     - ECO 2
   * - lines (bar 90%)
     - 100% (990)
     - 100% (995)
   * - branches (bar 90%)
     - 99.75% (396 of 397)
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
     - 313.6 us
     - 352.1 us

The uncovered branch is the release's, the hold arm of a class row word
(``nfa_cfg_ctrl.sv``, ``else if (word_load)``). Every line and branch that
ECO 2 adds is covered. The draw is mutant for mutant that of the ECO 1
configuration in the run of 77051b4 (run record Release 1.4 sign-off run),
apart from line numbers, and none of its mutants lies in the new logic.
Mutants 27, 93 and 103, which fail a run there, hang one here, which also
counts as caught. The survivor is the release's mutant 96, which the run
record Function coverage and mutants proves equivalent under the cluster's
reset order.

Throughput and latency do not move, since the bench runs of those figures
send only legal masks and the flag touches no path of the stream. The keep
cases send 50 beats with bad masks, and every result of them is the model's,
so the dispatcher processes a bad beat as release 1.4 does.

New tests
---------

The ``directed`` run adds the ``keep_masks`` and ``keep_traffic`` cases
(ECO 2 testbench vectors), and every ``STATUS`` read of every case now
checks bits 31:16. The tests of the flag against resets, clears and a
waiting beat run at the end of ``resets_core`` and ``resets_ring``, and are
listed in the ECO notes, section ECO 2. In this run the clear's EXECUTE
cycle was found at delay 10 and the ring reset's abandoning cycle at delay
8 (bench lines ``KEEP_ERROR: set and clear met at delay 10`` and
``KEEP_ERROR: a ring reset at delay 8 abandons a write``). The added tests
cost 38.5 us of simulated time, 28.3 us of it in ``resets_ring``, which
rises to 53.5 us against 126.5 us for ``directed``.

Because the draw missed the new logic, twelve faults were put into it by
hand, one at a time, in one-off builds of the bench of ce0aef0 outside the
sign-off command (not committed), and the runs ``directed``,
``resets_core`` and ``resets_ring`` were run on each. Every fault failed at
least one run.

.. list-table::
   :header-rows: 1

   * - Fault
     - Failing run and first error
   * - the clear wins over a set in one cycle
     - ``resets_ring``: a clear won over a bad beat taken in its EXECUTE
       cycle
   * - the clear without ``ring_up``
     - ``resets_ring``: KEEP_ERROR read 0 after a clear cut by a ring reset
       at delay 8
   * - the clear without ``state == EXECUTE``
     - ``resets_ring``: a read missed a bad beat taken at delay 0
   * - the clear on any ``STATUS`` write
     - ``directed``: ``keep_masks`` phase 2
   * - the clear on a ``STATUS`` read with bit 16 in its data word
     - ``directed``: ``keep_masks`` phase 2
   * - the set without ``s_axis_tready``
     - ``resets_ring``: KEEP_ERROR read 1 while a bad beat waits on
       ``s_axis_tready``
   * - the set without ``s_axis_tvalid``
     - ``resets_ring``: KEEP_ERROR read 1 before the first bad beat
   * - ``8'h07`` replaced by ``8'h06`` among the legal masks
     - ``directed``: ``keep_masks`` phase 1, legal masks only
   * - the flag cleared by a ring reset
     - ``resets_ring``: read 0 in the first ring cycle after a ring reset
   * - the flag kept through a core reset
     - ``resets_core``: read 1 in the first ring cycle after a core reset
   * - bit 16 read as 0
     - all three runs
   * - the flag read in bit 17
     - all three runs: bits 31:17 are not 0

Cost in CI
----------

The test command gains four steps: the patched copy (under 1 s), the
patched model's unit tests (27 s), the vectors' check (2 s) and the ECO's
function step, which took 1,463 s here at four jobs. The test command's run
that the README names (commit 8b74bdd, six sign-off jobs) took 1,770 s,
1,092 s of it in the release top's function step, which took 1,454 s at
four jobs in the run record ECO 1 function checks. Scaled the same way, the
ECO 2 step takes about 1,100 s at six jobs, so the test command would take
about 48 min, against the aim of about 25 min, which the release's steps
alone already exceed.

Mutants are most of that cost (1,461 s of the step here). CI therefore
keeps ECO 2's lock, design, bench and coverage and leaves its mutants to the
whole run of its configuration in ``make signoff`` (commit b82f334), as
ECO 1's top is left there, which adds about 4 min instead of 19. The rest of the excess lies in the
release steps, whose sources are frozen, and is not changed here.

Four-state simulation
---------------------

The three runs that test the flag were also run once in the project's
four-state simulator, on the patched RTL and bench of ce0aef0 with the
kit's clock gate model and no timing, outside the sign-off command.
``directed``, ``resets_core`` and ``resets_ring`` printed ``BENCH PASS``
with the same delays, and the bench compares the flag with ``!==``, so it
is never unknown where a read takes it.
``make sim-reset-x SIM_RTL_DIR=build/eco2/src/rtl
SIM_MODEL_DIR=build/eco2/src/tb/models`` passed on the patched RTL
(``reset_x: 4 of 4 control outputs unknown before reset, 2579 core samples,
300 ring samples, 0 failures``).

The bench on the final netlist
------------------------------

The release 1.5 run (run record Release 1.5 sign-off run) signed ECO 2 off
at commit 3f5b651, whose bench is that of b0f9557, before the two bench
fixes above. The bench of commit b82f334 was then run through the design,
bench and gate-level checks of ``nfa_cluster_eco2`` on the ECO'd top of a
development build whose DEF and netlist are byte for byte those of the
release run (``signoff run signoff/nfa_cluster_eco2.toml --only
lock,design,bench,gatesim -j 2``):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 301 s
   PASS  gatesim      24 of 24 items passed, 614 s

A clean-clone run of the test command at b82f334 ran the ECO's lock,
design, bench and coverage as the ``function-cluster-eco2`` step (144 s at
three jobs), and CI leaves its mutants to ``make signoff``.

Not run
-------

The tile's checks were not run for ECO 2, since the tile does not change.
The ECO's function step was not timed at six jobs.
