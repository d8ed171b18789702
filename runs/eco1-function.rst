ECO 1 function checks
=====================

ECO 1 makes the match ID the highest active accepting state. The function
checks of both levels were run on the patched copy that ``make eco1`` builds
from commit 966d8f1 (``build/eco1/src/``, with ``tests/cases/eco1``), and the
release's own checks were run beside them on the same machine for
comparison, each at four jobs:

.. code-block:: text

   signoff run signoff/nfa_tile_eco1.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/tile_eco1_function
   signoff run signoff/nfa_cluster_eco1.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/cluster_eco1_function
   signoff run signoff/nfa_tile.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/tile_base_function
   signoff run signoff/nfa_cluster.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/cluster_base_function

Every check that ran passed at both levels. The lock check gave N/A in these
runs, because the working tree that ran them has no locked copy beside it.
It was run once more, alone, for both ECO configurations in a clone of
2ddaf16 (the configurations and sources of 966d8f1) with a copy of the
locked files beside it, and passed there. ``rtl/`` is unchanged from the
release (``git diff`` of ``rtl/`` against 32ba493 is empty).

.. code-block:: text

   nfa_tile_eco1
   PASS  coverage     3 of 3 items passed, 132 s
   PASS  bench        15 of 15 items passed, 149 s
   PASS  mutants      2 of 2 items passed, 548 s
           note: survivor 93 (control): ../wt-eco-func-build/eco1/src/rtl/nfa_tile.sv:50: core_rst_n stuck at 1 in 'cls_valid & core_rst_n', in the logic of cls_valid_q
           note: survivor 100 (control): ../wt-eco-func-build/eco1/src/rtl/nfa_tile_ctx.sv:61: u_ctx.restore_valid stuck at 1 in 'restore_valid & ~restore_beat', in the logic of u_ctx.restore_state
   nfa_cluster_eco1
   PASS  bench        16 of 16 items passed, 107 s
   PASS  coverage     3 of 3 items passed, 124 s
   PASS  mutants      2 of 2 items passed, 1498 s
           note: all: set aside by rule, without proof, and redrawn: 13, 18. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 96 (control): ../wt-eco-func-build/eco1/src/rtl/nfa_cluster.sv:52: swap_rst_n stuck at 1

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Figure
     - Release 1.2
     - ECO 1
   * - tile
     - lines and branches (bar 90%)
     - 100% (170) and 100% (59)
     - 100% (170) and 100% (59)
   * - tile
     - mutants, all and control (bars 85% and 70%)
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - cluster
     - lines and branches
     - 100% (990) and 99.75% (396 of 397)
     - 100% (990) and 99.75% (396 of 397)
   * - cluster
     - mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - both
     - first-byte latency (limit 12 cycles)
     - 11 cycles
     - 11 cycles
   * - both
     - stream rate on the throughput run (at least 7 bytes per cycle)
     - 8.000 bytes per cycle
     - 8.000 bytes per cycle
   * - both
     - simulated time of the twelve bench runs
     - 291 us
     - 313 us

The tile's draw is the same in both releases, mutant for mutant and with the
same verdicts, since the ECO moves only the line numbers of the reducer.
Fourteen of the tile's mutants and four of the cluster's lie in
``nfa_accept_reduce``, eight of them in the two changed loops (the
assignments of ``group_lowest`` and ``first_group``), and every one is
caught. The cluster's draw is also the release's, and three of its mutants
(27, 93 and 103) that hung a run in the release fail one in the ECO. The
survivors are the release's (93 and 100 in the tile, 96 in the cluster),
which the run record Function coverage and mutants compares with the design
by proof. The cluster's uncovered branch is the hold arm of a class row
word, left uncovered there for the reason given in that record.

New tests
---------

The testbench needs one change beyond the new cases. Its BIST sweep computes
its own results, and at a dwell state with a side path two accepting states
are active, so the sweep now expects the side path's end as the match ID.
The ``directed`` test runs seven ``match`` cases after its own, and the
``backpressure`` test runs ``match_fifo_full`` after its case, under the
same long stalls of ``m_res_ready``. The cases and their rule set are
described beside the vectors (ECO 1 testbench vectors). Together they add
22 us of simulated time, 14 us of it in ``directed``, which is still the
longest run at 119 us.

The bench with the release's reducer in place of the patched one fails 5 of
the 12 runs on the ECO 1 vectors (``latency``, ``bist``, ``config``,
``backpressure`` and ``directed``), each on an unexpected result such as
``unexpected result 00008008 (flow 0, match 0, offset 8)`` in ``latency``,
whose first byte after a restore now reports state 9. This was a one-off
build outside the sign-off command, not committed.

The result FIFO never holds all eight entries. A monitor bound to the
reducer for one run, and not committed, read at most seven in every tile in
``backpressure`` and in ``match_fifo_full``, where all eight tiles held
seven results for about 250 cycles. Seven is the most that can arrive,
because the top stops the class bytes one cycle ahead of the rule
(Lashings-NFA specification, section Result FIFO depth). In ``directed``
with ``m_res_ready`` held high, ``match_fifo_full`` reached six, which is
why it runs in ``backpressure``.

Cost in CI
----------

The test command gains five steps: the patched copy (under 1 s), the patched
model's unit tests (34 s), the ECO vectors' check (3 s), and the function
steps of both levels on ECO 1. At four jobs the ECO's function steps took
550 s and 1,500 s, against 541 s and 1,454 s for the release's own, on a
machine at a load of 10 to 27 from other work. Their checks and draws are
the release's, on a bench with 8% more simulated time, so each ECO function
step costs about as much as the release step of its level. The test
command's time therefore grows by about the time of its two release function
steps, close to doubling the function part of CI.

Not run
-------

Gate-level simulation, and every check after synthesis, were not run for
ECO 1. Scan shift through the changed registers is left to the scan shift
simulation of the ECO's netlists. ``scripts/ci_test.sh`` was not run as a
whole, and the steps were not timed at 15 jobs.
