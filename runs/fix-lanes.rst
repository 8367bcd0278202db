Result slots of solve rows at LANES 4 and 5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At ``LANES`` 4 and 5, with two users of one subband in flight, one user's weight packet could differ from the
reference model in most of its parts, and its clamp flag could be wrong. Every such case passed at ``LANES`` 3, the
only lane count that the testbench built.

The retire engine rounds a solve row (``RT_SOLVE``) at ``rt_count`` 0, before the row's last bit length is known,
and released the row's result slot in the same cycle. When the bit length showed growth at ``rt_count`` 3, the round
ran again from ``rt_count`` 0 and released the slot a second time. Between the two rounds a wave of the other user
could take the slot, so the second release cleared that wave's claim. The next wave on the same slot then passed its
last-term check and wrote its result over one that had not been rounded. At ``LANES`` 5 this happened to the
one-lane alignment waves of w while the other user ran its forward solve, and one entry of w took the value of the
next.

The slot is now released once, at ``rt_count`` 3 of the round whose bit length shows no growth, which is after that
round's read. Until then the slot stays busy, so no wave can end in it and every later round reads the row's own
result. The release at ``rt_count`` 4 of a row of two waves runs only in that last round and was already single. The
other retire states have one round each.

The new test is ``make lanes`` (``tests/lanes_runs.py`` and ``tb/lanes_tb.sv``). It builds the top at ``LANES`` 3, 4
and 5 and runs three cases from the reference model at each: ``lanes_gauss`` and ``lanes_crosspol`` (SERVED 8,
ITERATIONS 1, NOISE_FLOOR 0, DIAG_FLOOR 12, each set sent after the last packet of the subband before) and
``lanes_overlap`` (SERVED 1 to 3, sets back to back). It compares every weight part, tuser with its flags and the
counters, and checks that a row rounded a second time reads each result slot unchanged. That check failed at every
lane count on a copy of the RTL whose second round starts 12 cycles late.

.. code-block:: text

   before  FAIL  LANES 4 +test=gauss (14.1 s): ... result 0 ... user 5, subband index 40: 64 of 64 weight parts differ
   before  FAIL  LANES 5 +test=overlap (6.0 s): ... result 1 (set 1, SERVED 2 ...) user 1: 17 of 64 weight parts differ
   before  lane runs: 3 of 9 passed
   after   pass  LANES 4 +test=gauss (18.1 s): 48 packets right, 0 wrong; 8550 rounds of solve rows, 870 of them a second read of a slot
   after   lane runs: 9 of 9 passed

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``make lanes``, ``LANES`` 3
     - 3 of 3 runs, 114 of 114 packets
     - 3 of 3 runs, 114 of 114 packets
   * - ``make lanes``, ``LANES`` 4
     - 0 of 3 runs, 107 of 114 packets
     - 3 of 3 runs, 114 of 114 packets
   * - ``make lanes``, ``LANES`` 5
     - 0 of 3 runs, 105 of 114 packets
     - 3 of 3 runs, 114 of 114 packets
   * - ``make sim``
     - not run on this branch
     - 28 of 28 as expected
   * - Throughput run, ``LANES`` 3
     - 9,052.7 cycles a user-subband
     - 9,055.0 cycles a user-subband
   * - ``issue-trace`` against release 1.2
     - 27 of 27 equal
     - 5 of 27 equal

The slot of every solve row is now held three cycles longer, which costs 2.3 cycles a user-subband in the throughput
run and moves the sign-off bench figure to 9,055 (interface limit 9,060). It also moves the issue state of most runs
a few cycles from release 1.2's, so ``issue-trace`` no longer finds them equal. A trial that only skipped the
repeated release passed ``make lanes`` as well, kept the throughput at 9,052.7 and left 26 of 27 traces equal, but
its second round reads a slot released before, which is safe only because a wave that takes the slot writes it
nine cycles after the release and the second read comes after five. It was not kept.

``make test-model`` passes, and ``signoff run signoff/dottyback.toml --only lock,design,bench,coverage`` gives
``SIGNOFF PARTIAL dottyback (not signed off): 4 passed`` with lock, design, bench and coverage passed. Synthesis,
mutants, the equivalence check and the layout flow were not run on this change, and ``LANES`` 4 and 5 are covered
only by the three cases above, not by the sign-off bench.
