Counters: one beat that discards two packets, and a clear that meets an event
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A beat marked first and last that cuts an open packet ends that packet as short and is a short packet of its own, so
``SHORT_COUNT`` must rise by two. Ingress ORed the two discards into one bit (``cut_short``), registered it as the
one-bit ``short_seen``, and the sequencer added one. Ingress now registers the number of discards of the beat as the
two-bit ``short_events`` (``cut_open`` for the open packet, ``cut_lone`` for the one-beat packet), and the sequencer
adds it through ``count_up``, which holds a saturating counter at 0xFFFF when a rise of two crosses the top. No other
counter can take two events on one edge: a weight packet ends at most every 16 cycles, and the retire engine counts
at most one clamped pivot a cycle.

The sequencer's counter block took its event branch only while ``clear_seen`` equalled ``clear_toggle``. On the edge
where ``CLEAR_COUNTS`` reached the counters, every event of that edge was dropped, the update of ``last_subband``
included, so a subband whose last weight beat was taken one edge earlier was never counted and ``LAST_SUBBAND`` kept
the index before it. The block now clears first and counts the events of the same edge after the clear, for all four
counters, and ``last_subband`` follows every counted subband. The interface's Registers section states that order.

The tests are new runs of the counter testbench (``make count-runs``, in ``make ci``, about 20 s). ``cut_open`` cuts
a packet after 300 beats and in place of beat 1,023 and checks the single discards beside them. ``short_saturate``
counts 65,532 one-beat packets and then three cuts, which must read 0xFFFE, 0xFFFF and 0xFFFF. Each ``clear_`` run
sweeps the event's count from four edges before to four edges after the edge on which the clear reaches the counters,
which the testbench finds from the clear toggle. ``clear_subband`` holds beat 15 of the one weight packet (``SERVED``
1, ``ITERATIONS`` 1, subband 13 counted before subband 14) and takes it on the planned edge. ``clear_zero`` sends user
0 as zeros, ``clear_short`` takes one-beat packets and cuts, and ``clear_pivot`` places the clear against the first
of the 32 clamped pivots of the pivot case at ``DIAG_FLOOR`` 0. Lines from the runs before the fixes::

    ERROR at cycle 385: cut_open: beats 0 to 299, then a beat marked first and last: SHORT_COUNT rose by 1 to 1, expected a rise of 2
    ERROR at cycle 65667: short_saturate: cut 1: register 0x028 reads 0x0000fffd, expected 0x0000fffe
    ERROR at cycle 44529: subband index 14, count on the clear's edge: LAST_SUBBAND 13, expected 14
    ERROR at cycle 44529: subband index 14, count on the clear's edge: SUBBAND_COUNT 0, expected 1
    ERROR at cycle 139: 1 discarded packet, count on the clear's edge: SHORT_COUNT 0, expected 1
    ERROR at cycle 44239: first clamped pivot, count on the clear's edge: PIVOT_COUNT 31, expected 32

.. list-table::
   :header-rows: 1

   * - Run
     - Before the fixes
     - After the short count's fix
     - After both fixes
   * - ``cut_open``
     - fails, rise of 1 for each cut
     - passes
     - passes
   * - ``short_saturate``
     - fails, 0xFFFD after the first cut
     - passes
     - passes
   * - ``clear_subband``
     - fails on the clear's edge only (``LAST_SUBBAND`` 13, ``SUBBAND_COUNT`` 0)
     - same
     - passes (14 and 1)
   * - ``clear_zero``
     - fails on the clear's edge only (``ZERO_COUNT`` 0)
     - same
     - passes
   * - ``clear_short``
     - fails on the clear's edge, and a cut counts 1 after it
     - fails on the clear's edge only
     - passes
   * - ``clear_pivot``
     - fails on the clear's edge only (31 of 32 pivots)
     - same
     - passes
   * - ``make sim``
     - not run
     - not run
     - 28 of 28
   * - ``make test-model``
     - not run
     - not run
     - 68 passed
   * - sign-off bench and coverage (RTL)
     - not run
     - not run
     - 17 of 17 and 3 of 3 (lines 98.7%, branches 96.1%)
   * - ``make reset-runs``, ``make test-reset-runs``
     - not run
     - not run
     - 168 of 168, 18 passed

A copy whose short count adds two under the old test against 0xFFFF alone fails ``short_saturate`` (0x0000 after the
second cut). The overwrite copy still finds the plan's 129 sequencer registers without reset. The counter testbench reads the clear toggle and the pivot event inside the design, so it stays out of
the sign-off bench. The weights of its subband runs are not compared with the model, because no case holds
``ITERATIONS`` 1; only their user, subband index and ``wgt_tlast`` are checked. Synthesis, timing and the layout were
not run for this change, so the path through the counters' new clear multiplexer is unchecked, and so are mutants,
the equivalence check and the netlist simulations.
