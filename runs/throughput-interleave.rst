Throughput with random interleave
=================================

The rated throughput case takes the beats of its eight open packets in turn.
This run keeps its workload (the same 128 packets of 256 bytes from 64 flows,
the same rules and eight packets open) and takes each beat from an open
packet drawn at random instead. The cases come from
``scripts/throughput_interleave.py`` on the patched model of ECO 3, which
first checks that its packets give back the rated case's beats when taken in
turn. Each seed ran the bench's ``throughput`` test on ECO 3's RTL in the
simulator at two threads, on the files of the commit that adds this record:

.. code-block:: text

   make throughput-interleave

The order is outside the rated case, so the bench's bound of 7.0 bytes per
cycle does not apply to it, and each run ends in BENCH FAIL on that bound
alone. Every one of the 123 results of each run matched the model. The lines
of seed 1:

.. code-block:: text

   throughput phase 0: 417 ring requests, 4096 beats, 123 results
   FIGURE stream_bytes_per_cycle 5.337
   ERROR at 15866.0 ns: 5.337 bytes per cycle is below 7.0
   FIGURE cycles 13491

Results
-------

The beats in turn are the rated case of ``tests/cases/eco2``, run on the same
RTL with the same simulator command.

.. list-table::
   :header-rows: 1

   * - Beat order
     - Seed
     - Stream rate (bytes per cycle)
     - Test cycles
   * - in turn (rated case)
     -
     - 8.000
     - 11,447
   * - random
     - 1
     - 5.337
     - 13,491
   * - random
     - 2
     - 5.378
     - 13,444
   * - random
     - 3
     - 5.313
     - 13,519
   * - random
     - 7
     - 5.336
     - 13,492

The four seeds lie within 0.07 of each other, so the documents give about
5.3 bytes per cycle. In turn, each tile gets one beat every eight cycles,
exactly the rate at which it consumes them. In random order one tile can
get several beats in a row, and its beat FIFO of four beats fills. The input
register then holds a beat that cannot be placed, ``s_axis_tready`` falls,
and the other tiles drain their FIFOs and wait. The rate is not a
requirement, and the rated case still runs at 8.000.

The target was also run with a case writer that writes nothing, and it
failed on the empty seed folder (``seed 1: no rate``, exit 2). With one
result of seed 1 changed, the bench reported the unexpected result and no
rate, and the target failed the same way. Only RTL was run, at one packet
size and four seeds. The netlists were not run with this order.
