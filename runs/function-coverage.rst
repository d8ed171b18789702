Function coverage and mutants
=============================

The function checks were run on the RTL at both levels, first at commit
079559e, again at commit e2cd6cb, which adds the hops case and the word
probes of the BIST test, and last at commit c179081, which adds the cases of
the configuration controller. The last two runs used three jobs, the others
four:

.. code-block:: text

   signoff run signoff/nfa_tile.toml --only lock,design,bench --out build/signoff/tile.function
   signoff run signoff/nfa_cluster.toml --only lock,design,bench --out build/signoff/cluster.function
   signoff run signoff/nfa_cluster.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/cluster.mutants
   signoff run signoff/nfa_tile.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/tile.mutants
   signoff run signoff/nfa_cluster.toml --only lock,design,bench --out build/signoff/cluster.hops
   signoff run signoff/nfa_tile.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/tile.mutants2
   signoff run signoff/nfa_cluster.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/cluster.mutants2
   signoff run signoff/nfa_cluster.toml --only lock,design,bench,coverage,mutants -j 3 --out build/func/cluster
   signoff run signoff/nfa_tile.toml --only lock,design,bench,coverage,mutants -j 3 --out build/func/tile

The first two ran before ad64dfa and 079559e committed the bench and the
vectors that they judged, and the files differ from those commits in two
comments only. ``cluster.hops`` ran on the files of e2cd6cb. The last two ran
on a bench that differs from c179081 in the wording of three comments. Every
bench run passed at both levels. The RTL was last changed at ed3974d.

Results
-------

The mutant figures before this work are those that the open items listed.
The draw is the same in every run, since the RTL did not change. The bench
times of c179081 were taken while the machine carried other work (a load of
about 15 on 15 cores), so they are slower than the earlier ones for the same
runs. Its simulated time is 291 us against 275 us at e2cd6cb.

.. list-table::
   :header-rows: 1

   * - Level
     - Figure
     - Before
     - 079559e
     - e2cd6cb
     - c179081
   * - cluster
     - mutants, all (bar 85%)
     - 22 of 30 (73%)
     - 30 of 30 (100%)
     - 30 of 30 (100%)
     - 30 of 30 (100%)
   * - cluster
     - mutants, control (bar 70%)
     - not listed
     - 19 of 20 (95%)
     - 19 of 20 (95%)
     - 19 of 20 (95%)
   * - cluster
     - lines (bar 90%)
     - not run
     - 99.19% (982 of 990)
     - 99.19% (982 of 990)
     - 100% (990 of 990)
   * - cluster
     - branches (bar 90%)
     - not run
     - 97.98% (389 of 397)
     - 97.98% (389 of 397)
     - 99.75% (396 of 397)
   * - tile
     - mutants, all
     - 86.7%
     - 27 of 30 (90%)
     - 30 of 30 (100%)
     - 30 of 30 (100%)
   * - tile
     - mutants, control
     - 70%
     - 14 of 20 (70%)
     - 18 of 20 (90%)
     - 18 of 20 (90%)
   * - tile
     - lines and branches
     - 100% and 100%
     - 100% (170) and 100% (59)
     - 100% (170) and 100% (59)
     - 100% (170) and 100% (59)
   * - both
     - simulation time of the twelve bench runs
     - not recorded
     - 18.2 s to 24.7 s in three runs
     - 22.3 s to 23.8 s in three runs
     - 26.5 s and 31.4 s in two runs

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

Configuration controller
------------------------

At e2cd6cb coverage missed eight branches of ``nfa_cfg_ctrl``. Commit
c179081 adds four cases, written from the specification's sections on
resets and from the interface specification's register table, and they
reach seven of the eight. Each new check was seen to fail once on a copy
of the RTL with a fault in the branch that it reaches (the copies stay in
``build/func/dev``, and the RTL itself is unchanged).

.. list-table::
   :header-rows: 1

   * - Line, branch
     - Condition
     - Case, run
     - Fault, first error
   * - 115, else
     - ``CLASS_ROW`` selects tile 9 to 15
     - a row of all ones for byte 0x11 committed to each select, before
       the held flow resets send that byte, ``bist``
     - every select writes all tiles: ``unexpected result 20008000 (flow
       32, match 0, offset 0)``
   * - 165, elsif
     - ring reset in ``EXECUTE``
     - a ring reset in each core cycle from 4 to 20 after the frame of a CTRL
       write that invalidates (hit at 9) and of a tile read (hit at 9),
       ``resets_ring``
     - ``EXECUTE`` waits out the reset: ``tile 1 word 5 read 00000000
       after a ring reset at core cycle 9 of kind 0``
   * - 178, cond_else
     - ring reset in ``ENABLE``
     - the same sweep, CTRL write, hit at cycle 10
     - ``ENABLE`` waits out the reset: ``tile 1 word 5 read 00000000 after
       a ring reset at core cycle 10 of kind 0``
   * - 186, elsif
     - ring reset in ``TILE_READ``
     - the same sweep, tile read, hit at cycles 10 to 14
     - ``TILE_READ`` waits out the reset: ``CTRL read 0000a000 after a ring
       reset at core cycle 10 of kind 1``
   * - 193, else
     - ``RESPOND`` while the response FIFO is not ready
     - a core reset in each core cycle from 6 to 16 after the frame of a
       ``STATUS`` read, hit at 11, ``resets_core``
     - no fault tried
   * - 182, cond_then, and 254, if
     - a flow reset abandoned by a ring reset
     - a flow reset held by an open packet on tile 7, a ring reset, a CTRL
       read queued, then the packet closes, ``bist``
     - the abandoned flow reset is answered: ``CTRL read after the abandoned
       flow reset gave status 0, data 00000000``

In the ring sweep each trial is checked by a read of a tile word written
beforehand and by a read of ``CTRL``, which must hold 0 or, for the CTRL
write, 1. A response that outlived the reset would answer one of these
reads in place of its own. The first sweep checked ``CTRL`` alone, and the
three ring faults then passed, because a stale response of a write answers
a read with 0; the read of the known word was added for that reason. The
core sweep checks that the read is answered ``OK`` or ``ABORTED`` and never
lost. The ``RESPOND`` branch is reached only in the first cycle of a core
reset, when the FIFO's write side is already in reset and the request is
lost to the reset anyway, so no fault there changes what the ports show.

Which trial reaches which state was read once from a monitor bound into
the controller for that purpose and not committed. The sweeps are wider
than that by at least four core cycles on each side.

Line 331 (the hold arm of a class row word) is left uncovered, because no
input in functional mode reaches it. The word's clock gate is enabled by
exactly the two other arms, a word load or a ring reset, so the register
is clocked only when one of them applies. The hold arm runs only while
``scan_en`` forces the gate on, and the interface specification gives
``scan_en`` to scan shift, where the netlist's flops shift instead.

Mutant survivors
----------------

The three survivors are unchanged: 96 at the cluster, and 93 and 100 at the
tile. No bench test tells them from the design, so each was compared with
the design by an equivalence proof of the unit that holds it, with the
inputs limited to what the cluster gives that unit. The mutants are
made from ``rtl/`` by ``tb/proofs/mutants.py``, and the proofs run with one
command, which is not part of CI:

.. code-block:: text

   PROOF_JOBS=1 TMPDIR=/tmp tb/proofs/run.sh build/func/proofs

It ran at one job because a second prover ran beside it (see 100 below).
An earlier run of the same command at two jobs was stopped before the
tile's proof of 100, because its test of the prover's verdict missed a
message in lower case. Its results agree with those below, and its proof of
96 took 1,298 s of the prover. The proof of 100 on a cut of the tile,
described below, was run later at f9d0159, at two jobs and with its four
tasks named:

.. code-block:: text

   PROOF_JOBS=2 TMPDIR=/tmp tb/proofs/run.sh <folder> m100_shadow \
     m100_shadow_cover m100_shadow_no_limits m100_shadow_always_equal

Each miter holds the design and the mutant side by side on the same
inputs, and asks for the output pins to match in every cycle from the end
of the first reset on. Every reset lasts at least eight core cycles (the
specification's minimum gives 34), and the inputs change only after a
rising edge. Inputs are otherwise free, except for the limits in the table.
A variant of each miter must fail, to show that the proof can fail. For 96
each limit is dropped by one of two variants, for 100 all of its limits are
dropped at once, and 93, which needs no limit, is compared with a tile that
has a fault the bench catches.

The swap controller's miter models the kit's clock gate as its latch and
AND gate, with the clock toggling at every second step of the solver, and
it is proved by property-directed reachability from any start state of
both copies. For the tile, ``tb/proofs/ungate.py`` gives every gated
register the plain clock and the enables of the gates above it, which is
what the latch gates do when the enables settle between edges. The tile's
miters then have one clock and start from zeros. The whole-tile miters are
proved by signal correspondence, which pairs the two tiles' equal registers,
followed by ABC's combined prover with a time-out of 3600 s (``run.sh`` gives
the steps). The cut for 100 is proved by property-directed reachability with
the same time-out.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Unit and limits
     - Result
     - Variants that must fail
   * - 96, ``swap_rst_n`` stuck at 1
     - ``nfa_swap_ctrl`` from any start. From the second cycle of a reset
       the dispatcher sends no request or binding, and after a reset a tile
       asks for a restore or a save only from the cycle of its first
       binding on. Data pins are compared in the cycles that their readers
       take them (restore pins with a restore valid, save pins with a grant,
       SRAM addresses with their enables).
     - proved (``m96``) in 1,547 s of the prover, 2,133 s for the whole
       task
     - resets of one cycle (``m96_short_reset``, refuted at solver step 9)
       and saves before a binding (``m96_no_bind_first``, refuted at step
       37)
   * - 93, ``core_rst_n`` stuck at 1 in ``cls_valid & core_rst_n``
     - ``nfa_tile`` from a start of zeros, with no other limit
     - equivalent (``m93``) after 452 s
     - ``cls_valid_q`` cleared on a packet's last byte (``m93_bad``): not
       equivalent after 10 s, output asserted in frame 10
   * - 100, ``restore_valid`` stuck at 1 in ``restore_valid & ~restore_beat``
     - ``nfa_tile`` from a start of zeros. From the second cycle of a reset
       no byte, restore beat or save grant arrives. Beat 1 comes exactly in
       the cycle after beat 0, and a first byte or a save of the shadow
       comes only after a pair of beats since the last reset.
     - proved (``m100_shadow``) on a cut of the tile in 461 s of the
       prover, 506 s for the whole task. The whole tile had ended undecided
       after 3,141 s.
     - no limits, on the whole tile (``m100_no_restore_first``): not
       equivalent after 8 s, output asserted in frame 10. No limits, on the
       cut (``m100_shadow_no_limits``): save data differ at solver step 20.
       Shadow vectors equal in every cycle (``m100_shadow_always_equal``):
       refuted at step 23.

The cover tasks (``m96_cover``, ``m93_cover``, ``m100_cover``) show that the
limits leave the cases of interest open. For 96 they reach a save, a
restore from the SRAMs, a restore picked by the round-robin pointer and a
save picked from two that wait, each after a reset. For the tile they reach
the mutant's own condition after the first reset, followed by a first byte
and by a result. On the cut of 100 (``m100_shadow_cover``) the mutant's
shadow vector differs from the design's at step 11.

The limits come from the cluster and were read from its RTL, not proved.
The dispatcher, the byte issue units, the swap controller and the tile
columns take their resets from the registers ``dispatch_rst_n``,
``issue_rst_n``, ``swap_rst_n`` and the column ``rst_n`` of ``nfa_cluster``,
which are all loaded from ``core_rst_sync_n`` in the same cycle, and each
unit clears the named outputs with its reset. The dispatcher sets a tile's
restore request in the same cycle as its binding, and its save request only
for a tile with a live flow, which a binding made. The swap controller sends
the two restore beats in consecutive cycles and starts no save between
them, and it holds a restore into a tile whose save still waits. The byte
issue unit holds a packet's first byte until the restore is sent, and the
dispatcher binds no new flow to a tile before that byte has been issued.

The earlier argument for 93 was wrong. It held that ``cls_valid`` is never
high in the first cycle of a tile's reset. ``cls_valid`` is a register of
the byte issue unit, which its own reset clears only at the end of that
cycle, so a byte in flight is at the tile's pins while the tile's pin reset
is already low. The mutant then sets ``cls_valid_q`` while the tile's
boundary reset is low, which clears every register that it feeds, except
the offset and flow of the accept reducer's update stage, and those are
loaded again with the next byte before they are read. The proof of 93 needs
no limit on the inputs, so from a start of zeros the mutant cannot be told
from the design at the tile's own pins.

Mutant 100 loads the shadow state vector whenever the last restore beat
that the tile registered was beat 0, valid or not. The limits are needed
because of the reset. Restore beat 0 in the last cycle of a reset, beat 1
alone in the first cycle after it and then a save of the shadow would tell
the two apart: the mutant loads the shadow from beat 0 while the tile's
boundary reset is still low, and the design does not. The cluster never
sends this, because the swap controller is in reset from the second cycle
of the tile's reset until the first cycle after it.

On the whole tile the proof of 100 ended undecided. Signal correspondence
pairs only registers that are equal in every reachable state, and the two
tiles' shadow vectors are not. After a reset, and before the first pair of
beats, the mutant can load its shadow from a stale beat, which no reader
takes before the next pair overwrites it. Every register downstream of the
shadow vector is then left unpaired as well. The run folds the limits into
the property before signal correspondence, so that step cannot use them.
Further attempts were made by hand on the same model, outside ``run.sh``:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Registers left of 13,991
     - Outcome
   * - ``run.sh`` (``m100``)
     - 7,630 in the reduced miter that the prover wrote
     - undecided after 3,141 s
   * - the same steps beside the first run
     - 7,630
     - undecided after 2,237 s
   * - property-directed reachability on that reduced miter
     - 7,630
     - stopped after about three minutes, to free its job for the next
       attempt
   * - limits used as constraints in signal correspondence (``scorr -c``),
       then ``fold`` and the same prover
     - 8,734
     - no answer in its 3,000 s time-out

The same variant without limits was also refuted beside the run, in 12 s.
The whole-tile proof of 100 stays in ``run.sh`` as a listed miss, so the
run still ends in failure on it. The cut below decides the mutant on the
units that its change can reach.

The cut (``tb/proofs/shadow_miter.sv``) holds one design tile, with the
inputs, resets and limits of the tile's miter copied unchanged, and beside
it the three units that the mutant's difference can reach: the mutant's
context unit and a copy of the state array and of the counter bank. The copies are wired to
each other as in the tile, and every other input of theirs is taken from the
design tile's own signal at the same unit pin. The shadow vector and the
shadow running bits reach only the state array and the counter bank. The
rest of the tile reads the three units only through the state vector, the
byte offset and flow tag, the save data and the save pending flag, and the
miter asks for each of these to equal the design's in every cycle from the
start. When they do, a mutant tile's logic outside the three units sees in
every cycle the same values as the design's, and its three units see the
same inputs as the copies. The root gate's enable is the one input that
depends on these units, through the save pending flag, which is compared.
By induction over the cycles from the common start, the mutant tile's
registers then equal the design's outside the three units and the copies'
within them, so its pins equal the design's. The cut adds no limit.

The prover was given a strengthening, written as further assertions of the
miter, so that it proves them with the rest. The pair flag is the miter's
own, the one that its limits use.

.. list-table::
   :header-rows: 1

   * - Invariant
     - Reason
   * - The copied context unit's offsets, flow tags, shadow counters and
       limit bits, and the copied counter bank's live registers, equal the
       design's.
     - Both take the same values under the same enables.
   * - When the shadow vectors or running bits differ, the pair flag is
       clear.
     - Only the stale load makes them differ, and beat 0 of a pair loads
       both copies from the same beat.
   * - On an exchange, and with a save grant that is not for the live
       context, the shadow vectors and running bits match.
     - The first byte and the save of the shadow come only after a pair.
   * - While the pair flag is set, the last beat that the tile registered
       was beat 1.
     - Beat 1 sets the flag, and a reset or beat 0 clears it.
   * - A valid beat 1 at the tile's pins, with no reset in the cycle before,
       finds a valid beat 0 in the tile's restore registers.
     - The limits send beat 1 only in the cycle after beat 0.

With these the prover closed the proof at its eighth frame, on a model of
8,043 registers and 83 assertions. Both variants that must fail were run
with property-directed reachability too. The one without limits also drops
the strengthening, so that it fails on an output of the cut, here the save
data.

.. code-block:: text

   [mutants_m100_shadow] engine_0: Property proved.  Time =   460.65 sec
   [mutants_m100_shadow] DONE (PASS, rc=0)
   [mutants_m100_shadow_cover] engine_0: Reached cover statement in step 11
   [mutants_m100_shadow_no_limits] failed assertion at shadow_miter.sv:217 step 20
   [mutants_m100_shadow_always_equal] failed assertion at shadow_miter.sv:260 step 23

The proof of 100 rests on the same limits and on the same model of the
clock gates as the whole-tile miters. The step from the cut to the whole
tile is the induction argument above, which no prover checked. The
whole-tile tasks of 93 and 96 were not run again after the change to
``run.sh``. Two attempts to reach, on the cut, a first byte and a save of
the shadow after the stale load (a cover search and a bounded check) were
stopped after 36 and 48 minutes without an answer, at steps 15 and 13, so
those cases are covered only by the whole-tile cover task. Survivor
100 is now proved equal to the design at the tile's pins, within the limits.

Cluster survivor 13
-------------------

The cluster's mutant check in the Release 1.0 sign-off run listed mutant 13
as a survivor, where every earlier draw had set it aside. The draw, the RTL
and the bench were the same in all of these runs. The check was run again
alone, at two jobs and with its own output folder outside ``build/``, on the
RTL and bench of commit 79042a7:

.. code-block:: text

   signoff run signoff/nfa_cluster.toml --only mutants -j 2 --out <folder>

   PASS  mutants      2 of 2 items passed, 2370 s
           note: all: set aside by rule, without proof, and redrawn: 13, 18. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 96 (control): rtl/nfa_cluster.sv:52: swap_rst_n stuck at 1

   13,all,set aside,,"rtl/nfa_tile.sv:76: u_tile3.core_rst_n stuck at 1 in 'if (!core_rst_n) begin', in the logic of u_tile3.cls_first_q"

Mutant 13 passed all twelve bench runs, the last of them ``directed``. For a
survivor of the bench, the check builds a model that follows the mutant's
difference through the design and asks a model checker whether it can reach
an output. It asks twice, first with scan held off and the SRAM macros taken
as kit RAMs, then without these assumptions. Each attempt is limited to 66 s
of CPU time on this design, and two attempts without an answer leave the
mutant a survivor. A second run of the same command was stopped after
mutant 20, once the proofs of 13 had ended.

.. list-table::
   :header-rows: 1

   * - Run, machine load
     - Scan held off
     - Without assumptions
     - Verdict
   * - first run, 3 to 5 on 15 cores
     - dies, 17.1 s in the prover
     - no answer in either attempt
     - set aside
   * - second run, about 9
     - dies, 23.2 s in the prover
     - no answer in either attempt
     - set aside
   * - the first question's model alone, about 9
     - dies, 26.4 s in the prover, 50.4 s of CPU time for the whole command
     -
     -
   * - two copies of it side by side, about 9
     - dies, 48.1 s and 49.7 s of CPU time
     -
     -

The limit counts CPU time, so the number of jobs does not decide the verdict
by itself. It acts through the load, which stretches the CPU time of each
proof, and at a load of about 9 the proof already used three quarters of its
limit. The release run's sign-off of the cluster ran all of its checks at
six jobs, and its proof logs were overwritten by a later build, so its time
is not known. A proof that took about 30% more CPU time than
here would have left 13 a survivor, which is the likely cause.

The mutant changes no output while ``scan_en`` is 0. It removes the reset
arm of ``cls_first_q`` in ``nfa_tile``. The class bundle's gate is enabled by
``cls_valid | ~core_rst_n``, so in every cycle of a reset at the tile's pins
the register takes the ``cls_first`` pin in place of 0. The byte issue unit
is reset in the same cycle as the tile, so a first byte in flight can hold
``cls_first`` high at the first edge of the reset, and the mutant's
``cls_first_q`` is then 1 for one cycle. The same edge clears
``cls_valid_q``, and the edge that next takes a byte loads ``cls_first_q`` in
both designs alike. The two designs can differ only while ``cls_valid_q`` is
0, and only the context unit reads the flag:

.. list-table::
   :header-rows: 1

   * - Reader of the first flag
     - Why it takes nothing from the mutant
   * - the exchange of live and shadow context
     - ANDed with ``cls_valid_q``
   * - live offset and flow tag
     - gate opens on a byte or the tile's reset, which takes the reset arm
   * - accept reducer's update stage
     - gate opens on a byte only
   * - anchor term of the state update
     - the state gate opens on a byte or the reset, when the class row is 0
   * - counters, through the next state
     - gate opens on a byte or the reset, which takes the reset arm
   * - save beats
     - made from the live and shadow words, not from the flag

With ``scan_en`` at 1 every gate is open, and a stale first flag after a
reset would select the shadow offset, flow and anchor term in cycles without
a byte. That is the only way for the difference to reach a port. The
specification gives ``scan_en`` to scan shift, where the netlist's flops
shift instead, and the sign-off configuration holds it at 0 outside scan. No
bench run can test this case, because ``scan_en`` at 1 in gate-level
simulation shifts the chains. No test was added, and the survivor comes from
the proof's time limit on a loaded machine, not from a gap in the bench.

The twelve bench runs took 39.7 s together in a bench check at one job at
commit 9e4424f, whose RTL and bench are those of 79042a7, at a load of about
9, against 31.4 s at c179081. That is just under the 40 s that
``design.json`` gives the bench.

.. code-block:: text

   signoff run signoff/nfa_cluster.toml --only design,bench -j 1 --out <folder>

   PASS  design       14 of 14 items passed, 28 s
   PASS  bench        16 of 16 items passed, 162 s

The question without assumptions was never answered, so 13 stays set aside
and is not proved equal. The release run's proof times are inferred, not
read. Gate-level simulation was not run.

Time of the function steps
--------------------------

The CI steps run the same checks at ``-j $(nproc)``. At c179081 the checks
were run at three jobs on a loaded machine:

.. code-block:: text

   nfa_cluster
   PASS  bench        16 of 16 items passed, 166 s
   PASS  coverage     3 of 3 items passed, 190 s
   PASS  mutants      2 of 2 items passed, 1742 s
   nfa_tile
   PASS  bench        15 of 15 items passed, 128 s
   PASS  coverage     3 of 3 items passed, 136 s
   PASS  mutants      2 of 2 items passed, 538 s

These times are not comparable with the 102 s and 1166 s of the cluster at
e2cd6cb, which ran at four jobs on a quiet machine. The new cases add 16 us
of simulated time to the 275 us of the twelve runs (13 us in
``resets_ring``, 2 us in ``bist``, 1 us in ``resets_core``), about 6%. The
mutant and coverage checks repeat the runs, so the function steps of the
test command should grow by about as much, roughly 0.7 minutes on the 12
minutes of the cluster's step. That is an estimate, since the test command was
not timed again. The twelve runs took 31.4 s together in the cluster's run and
26.5 s in the tile's, under the 40 s that ``design.json`` gives the bench.

Not run
-------

``scripts/ci_test.sh`` was not run as a whole, and the steps were not timed
at 15 jobs. Gate-level simulation was not run. Line 331 of the
configuration controller stays uncovered, for the reason given above. No
fault was tried for the ``RESPOND`` branch of line 193. Mutants 13 and 18 of
the cluster were set aside by the command's rule and replaced in the draw.

The limits of the proofs rest on the cluster's RTL as read, not on a proof
of the cluster. The proofs use a reset of eight cycles rather than the
specification's 34, which covers every longer reset, and the tile's proofs
start from zeros, not from any state. No variant drops a single limit of
100. The proofs ran on the RTL of ed3974d, which is the RTL of this commit
as well. They read ``rtl/`` when they run, so a change of the tile or of
the swap controller needs them run again. Mutant 100 stays open.
