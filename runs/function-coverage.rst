Function coverage and mutants
=============================

The function checks were run on the RTL at both levels, first at commit
079559e and again at commit e2cd6cb, which adds the hops case and the word
probes of the BIST test. Every run used four jobs:

.. code-block:: text

   signoff run signoff/nfa_tile.toml --only lock,design,bench --out build/signoff/tile.function
   signoff run signoff/nfa_cluster.toml --only lock,design,bench --out build/signoff/cluster.function
   signoff run signoff/nfa_cluster.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/cluster.mutants
   signoff run signoff/nfa_tile.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/tile.mutants
   signoff run signoff/nfa_cluster.toml --only lock,design,bench --out build/signoff/cluster.hops
   signoff run signoff/nfa_tile.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/tile.mutants2
   signoff run signoff/nfa_cluster.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/cluster.mutants2

The first two ran before ad64dfa and 079559e committed the bench and the
vectors that they judged, and the files differ from those commits in two
comments only. ``cluster.hops`` ran on the files of e2cd6cb. Every bench run
passed at both levels. The RTL was last changed at ed3974d.

Results
-------

The mutant figures before this work are those that the open items listed.
The draw is the same in every run, since the RTL did not change.

.. list-table::
   :header-rows: 1

   * - Level
     - Figure
     - Before
     - 079559e
     - e2cd6cb
   * - cluster
     - mutants, all (bar 85%)
     - 22 of 30 (73%)
     - 30 of 30 (100%)
     - 30 of 30 (100%)
   * - cluster
     - mutants, control (bar 70%)
     - not listed
     - 19 of 20 (95%)
     - 19 of 20 (95%)
   * - cluster
     - lines (bar 90%)
     - not run
     - 99.19% (982 of 990)
     - 99.19% (982 of 990)
   * - cluster
     - branches (bar 90%)
     - not run
     - 97.98% (389 of 397)
     - 97.98% (389 of 397)
   * - tile
     - mutants, all
     - 86.7%
     - 27 of 30 (90%)
     - 30 of 30 (100%)
   * - tile
     - mutants, control
     - 70%
     - 14 of 20 (70%)
     - 18 of 20 (90%)
   * - tile
     - lines and branches
     - 100% and 100%
     - 100% (170) and 100% (59)
     - 100% (170) and 100% (59)
   * - both
     - simulation time of the twelve bench runs
     - not recorded
     - 18.2 s to 24.7 s in three runs
     - 22.3 s to 23.8 s in three runs

The cluster's mutant check still ended FAIL at e2cd6cb, only because the
open item of its score was still listed:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 102 s
   FAIL  mutants      2 of 3 items passed, 1166 s
           fail pending/*: nothing fails under the pending row nfa_cluster:mutants: remove the row
           note: all: set aside by rule, without proof, and redrawn: 13, 18. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 96 (control): rtl/nfa_cluster.sv:52: swap_rst_n stuck at 1

That item and the one for coverage in CI were then closed. The test
command's two function steps now run ``lock,design,bench,mutants,coverage``.

Cluster survivors
-----------------

The earlier survivors were single-instance mutants of a counter, the binding
table and the BIST drain. At 079559e the counter mutants of the draw fail
the ``directed`` run, which now holds the ``counters`` and ``window`` cases.
The BIST drain mutant and three of the five binding-table mutants fail the
``bist`` run, which now runs BIST twice and holds a flow reset behind an
open packet on each tile. The ``config`` run, which now stalls
``m_res_ready`` at random, catches four mutants, and ``resets_core``, which
now holds the ring output through a core reset, catches the two of the ring
node's lost-response count.

Tile survivors
--------------

At 079559e the tile kept nine survivors. Five were enables of a state word's
clock gate held high in part, so that a read of the word, a write of an
unmapped tile word with the same low eight address bits, or both, would
load the word. The BIST test now reads every state word with all ones in
the data word of the frame, writes all ones to every unmapped word from
``0x200`` to ``0x2ff`` of the broadcast tile, and checks every word read.
A word that loads takes all ones, so its state starts and accepts on every
byte of the sweep's walk. The other two were a lost epsilon term of state 8
at distance 1 in the first hop and a self-loop held off at state 93, which
the hops case now reaches. The seven were run one by one on a bench rebuilt
with these tests, and each failed:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Failing run
   * - 4
     - ``hop1`` term of state 8 at distance 1 stuck at 0
     - ``directed``
   * - 6
     - ``self_ok[93]`` stuck at 0
     - ``directed``
   * - 10, 108
     - word gate enable of states 217 and 66 stuck at 1 but for the address
     - ``bist``
   * - 95
     - ``write_request`` stuck at 1 in the word gate of state 179
     - ``bist``
   * - 99, 106
     - ``state_space`` stuck at 1 in the word gates of states 135 and 172
     - ``bist``

Survivors that remain
---------------------

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Change
     - Why no bench run reaches it
   * - cluster, 96
     - ``swap_rst_n`` stuck at 1
     - A core reset at the specification's minimum length lasts longer than
       any save or restore, and it clears every request that reaches the swap
       controller, so the controller is idle when the reset ends. Only its
       round-robin pointer keeps its value, and the first restore after the
       reset, which always comes before any save, overwrites it.
   * - tile, 93
     - ``core_rst_n`` stuck at 1 in ``cls_valid & core_rst_n``
     - The byte issue unit and the tile take their resets from registers
       loaded in the same cycle, so ``cls_valid`` is never high in the first
       cycle of a tile's reset. A byte taken then would meet a zero class row
       and be cleared by the tile's own reset one cycle later.
   * - tile, 100
     - ``restore_valid`` stuck at 1 in ``restore_valid & ~restore_beat``
     - The restore beat flag holds 1 after every restore, because both beats
       are always sent. It holds 0 only from a start without reset or after a
       core reset between the two beats, and in both cases the next restore
       comes before the next packet's first byte.

The tile's two survivors can only be reached at the tile's own ports, which
the bench drives only through the cluster.

Time of the function steps
--------------------------

The CI steps run the same checks at ``-j $(nproc)``. At four jobs the tile
took 6 min 7 s and the cluster 19 min 28 s at e2cd6cb (18 min 46 s at
079559e), of which the mutants took 366 s and 1166 s. The two steps
together take about 26 minutes at four jobs, over the 20 minutes that CI
aims at in all. The hops case added about 2 s to the ``directed`` run
(6.6 s in ``cluster.function``, 8.9 s in ``cluster.hops``), and the word
probes about 0.5 s to the ``bist`` run. The twelve runs stay under the 40 s
that ``design.json`` gives the bench.

Not run
-------

The steps were not timed at 15 jobs, and ``scripts/ci_test.sh`` was not run
as a whole. Gate-level simulation was not run. The cluster's check was not
run again after its open item was closed. Coverage of the cluster misses
eight branches of the configuration controller: a ring reset while a request
is in each of its states past ``IDLE``, and a class row write to a tile
select from 9 to 15. Mutants 13 and 18 of the cluster were set aside by the
command's rule and replaced in the draw.
