ECO 4 function checks
=====================

A flow reset waits until its flow has no open or queued packet and no beat
waiting in the dispatcher (Lashings-NFA specification, section Swap
controller and context store). Releases 1.2 to 1.6 looked for such a beat in
the input register alone. A packet of the flow that waited in the skid entry,
behind a first beat that found no tile, therefore did not hold the reset. The
flow's valid bit was cleared and the reset answered while the packet waited,
and the packet then bound with the initial context, so its results started
again at offset 0 instead of continuing the saved offset. The first change of
ECO 4 (``eco/eco4/rtl.patch``) holds the reset while a beat of its flow waits
in the skid entry as well.

A beat taken in the cycle in which the reset completes is not held by it,
since it reaches the input register only in the next cycle. It bound while
the flow's valid bit was being cleared, read the bit still set and restored
the saved context. The reset was answered OK, and the context that the
packet saved afterwards kept the flow going, so the packet after the answer
continued at offset 29 instead of starting at 0. The second change of ECO 4
binds such a beat as unsaved (``head_saved`` in ``nfa_dispatch``), so the
reset counts as before it and its packet starts the flow afresh.

Test
----

The testbench's ``reset_skid`` test (``eco/eco4/tb.patch``) uses the rule set
of ``late_disable``, in which every byte from ``'0'`` to ``'7'`` gives one
result with its offset. Flow 104 sends a 23-byte packet on tiles 0 and 1,
and the disable that follows saves its context at offset 23. The tiles are
then enabled again.

In the first two cases ``m_res_ready`` is held at 0. Flow 100 opens a packet
on tile 0, flow 101 sends 24 bytes to tile 1 with flow 102 queued behind it,
and tile 1 stops on the held results. A 6-byte packet of flow 104 is then
taken, and the ``FLOW_RESET`` write of flow 104 is sent four cycles later.
After 300 ring cycles the results are released and the TLAST beat of flow
100 is offered.

In the last two cases the results flow freely and the tiles are idle. The
reset is sent at the aligned point of the two clocks (Engineering changes,
section ECO 2), and the 6-byte packet of flow 104 is offered a number of
core cycles (the delay) after the ring edge that takes the reset's data
word. Neither the completion cycle nor the one before it shows at the ports,
so the bench searches the delay from 0 to 32 for the last one at which the
flow's next packet, sent after the answer, starts at 0. The reset counts as
after the packet up to that delay and not from the next, on either RTL. The
search gave delay 10 for the cycle before the completion and 11 for the
completion cycle, in nine trials.

.. list-table::
   :header-rows: 1

   * - Case
     - Where the packet of flow 104 waits
     - Expected results of flow 104
   * - skid entry
     - in the skid entry, behind a one-beat packet of flow 103 that finds no
       tile, with ``s_axis_tready`` at 0 before the release
     - 23 to 28, the answer, then 0 to 2
   * - input register
     - in the input register, alone, with ``s_axis_tready`` at 1
     - 23 to 28, the answer, then 0 to 2
   * - cycle before the completion
     - taken at delay 10, held by the reset
     - 23 to 28, the answer, then 0 to 2, with the answer later than in
       the completion cycle case
   * - completion cycle
     - taken at delay 11, not held
     - 0 to 5, the answer OK, then 6 to 8

Every case also checks that the reset is answered OK and that no
unexpected result arrives. In the first two cases ``s_axis_tready`` before the release
shows where the packet waited, since no beat is offered after it.

``reset_skid`` runs at the end of the ``directed`` run, after
``late_disable``, since the sign-off allows twelve bench runs and all twelve
are in use. ``+test=reset_skid`` runs it alone.

Before and after
----------------

The bench was built outside the sign-off command on ECO 3's RTL
(``build/eco3/src/rtl``), on ECO 3's RTL with the first change of ECO 4
alone, and on ECO 4's RTL (``build/eco4/src``), and run with
``+test=reset_skid +cases=tests/cases/eco2``. ECO 3's RTL ran the bench of
commit 377b3ae, which has the first two cases only. A failing case with
missing results ends the run, so a copy of that bench that runs the input
register case first was used for that case on ECO 3's RTL.

.. list-table::
   :header-rows: 1

   * - Case
     - ECO 3's RTL
     - first change alone
     - ECO 4's RTL
   * - skid entry
     - ``skid entry: reset of flow 104 answered with 6 results of its
       queued packet still to come``; for each of offsets 0 to 5
       ``unexpected result 68000000 (flow 104, match 0, offset 0)`` and
       ``result 68000000 lies in no packet of flow 104``; then ``6 expected
       results did not arrive`` (``68000017`` to ``6800001c``)
     - pass, the reset answered 28 cycles after the last result of the
       queued packet
     - pass, answered 28 cycles after that result
   * - input register
     - pass, answered 29 cycles after that result
     - pass, answered 29 cycles after that result
     - pass, answered 29 cycles after that result
   * - cycle before the completion
     - not run, the skid entry case ends the run
     - pass, answered 55 cycles after the data word
     - pass, answered 55 cycles after the data word
   * - completion cycle
     - not run
     - ``cycle in which the reset completes (delay 11): flow 104 gave
       offsets 23 to 28, then 29 to 31 after the answer, expected 0 to 5,
       then 6 to 8``
     - pass, answered 47 cycles after the data word

The check of ``s_axis_tready`` was seen to fail once in a copy of the bench
that expects the opposite level in each case. Each check of the last two
cases was seen to fail once in a copy of the bench with every condition
inverted, for example ``cycle before the reset completes (delay 10): reset
answered before the last result of the packet`` and ``cycle in which the
reset completes (delay 11): reset answered 47 cycles after its data word,
not before 55 as when held``.

Function sign-off
-----------------

The function checks were run at commit eeefff8 on the copy that ``make
eco4`` builds (``build/eco4/src/``, ECO 3's sources with the patches of
ECO 4, and ``tests/cases/eco2``), at four jobs, with ECO 4's own sign-off
configuration.

.. code-block:: text

   signoff run signoff/nfa_cluster_eco4.toml --only lock,design,bench,coverage -j 4 --out build/signoff/nfa_cluster_eco4.function

Every check that ran passed, in 3 min 26 s.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        16 of 16 items passed, 169 s
           note: the runs took 52 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 204 s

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
     - 387.4 us

The last two cases take 13,208 core cycles (15.5 us), mostly in the waits
for the aligned point, and the first two about 9,400. The ``directed`` run
now simulates 161.8 us, against 147 us at commit 377b3ae. In the sign-off
run it took 22.7 s, and all twelve runs 52 s, against 49 s at that commit. The machine was shared, so these wall times vary by a few
seconds from run to run. The uncovered branch is still the release's hold
arm of a class row word (``nfa_cfg_ctrl.sv``, ``else if (word_load)``).

Known weaknesses
----------------

* A live save still looks at the input register alone, by design
  (specification, section Dispatcher). No case was found in which this
  gives a wrong result at the ports.
* The reset's answer is not ordered against results still in the result
  path. The bench sees it after the packet's last result only because the
  answer crosses to the ring clock.
* In the input register case ``s_axis_tready`` is 1, so the ports cannot
  show that the packet waited there rather than bound at once.
* The completion cycle is found from the ports by the search, not from the
  dispatcher's signals. That the packet was taken in it is shown by the
  failure of the first change alone, whose offsets 29 to 31 no other cycle
  gives.

Not run
-------

Mutants were not run, so no mutant has been drawn on ECO 4's RTL. Gate-level
runs, the four-state simulation and every layout check of ECO 4 were not
run, nor the model's unit tests, since the ECO changes no model or vector.
The last two cases were not run on ECO 3's RTL. The Murphi models were not
run again, and they leave out the skid entry.
