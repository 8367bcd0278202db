Q's diagonal at full scale
~~~~~~~~~~~~~~~~~~~~~~~~~~

With every I and Q part of all 16 slots at full scale, ``NOISE_FLOOR`` 0xFFFFFFFF and ``DIAG_FLOOR`` 65,535, sR is 23
and D is 65,535. The sequencer's K_Q phase started each diagonal entry of Q from ``Rs[i][i] + D`` (``INIT_REAL_LO``
and ``INIT_REAL_HI`` with the loading as ``c_add``), and the lane shifted that left by sR into its 40-bit
accumulator. (Rs + D) * 2^sR reached 6.9e11 against 2^39 = 5.5e11, so the top bits were lost. Q[i][i] came out as
-32,768, all 32 pivots were clamped, the packet was flagged, and the weights equalled the definition's with Q's sum
wrapped to 40 signed bits. The reference model had no answer either: it stopped with ``AccumulatorOverflow`` (a sum
of 41 bits).

The definition itself needs no change. P[i][i] is part of R[i][i], and ``Rs[i][i] * 2^sR`` is above
``R[i][i] - 2^sR``, so the defined sum is above ``(D - 1) * 2^sR`` and Q[i][i] saturates to 32,767 whenever D is
32,768 or more. The sequencer now limits each bank's loading to 32,768 for Q's diagonal (``diagonal_loading``),
which keeps the start at or below 65,535 * 2^23, under 2^39. The pivot clamp still takes the full D. The compare
sits on the bank registers ahead of the context's bank select, so it adds no logic to the select's path into the
issue pipe and none to the lanes' ``c_data`` to ``init_re`` path, both among the worst paths of release 1.5. No
other initial value that a lane shifts can pass 40 bits: the off-diagonal starts of Q reach 2^38, and those of the
factor and the solves stay under 2^31. The model now forms Q[i][i] from the definition in unbounded integers and
holds the lanes' limited sum to 40 bits.

New case ``full_scale`` (from ``model/gen_cases.py``) holds one full-scale channel set with ``SERVED`` 1 and
``ITERATIONS`` 1, run with ``DIAG_FLOOR`` 65,535 and then 32,769. Bench ``full_scale_tb`` runs it in ``make sim``
and in the sign-off bench, and compares the packet, its clamp flag, ``PIVOT_COUNT``, ``SUBBAND_COUNT``,
``LAST_SUBBAND`` and ``STATUS`` with the model. In ``make sim`` a probe also checks that all 32 writes of Q's
diagonal hold 32,767. Model tests ``test_accumulator_limit`` and ``test_diagonal_limit`` cover the model.

Before the fix (commit ``c9e7da3``), four-state simulator:

.. code-block:: text

   22273  result 0 (NOISE_FLOOR 0xffffffff, DIAG_FLOOR 65535): antenna 0 weight (-7405, 1770), model (-3896, 7705)
   ERROR at cycle 22273: result 0 (NOISE_FLOOR 0xffffffff, DIAG_FLOOR 65535): tuser 0x11 0x50, expected 0x01 0x50 (clamp flag is bit 4)
   ERROR at cycle 22361: result 0 (NOISE_FLOOR 0xffffffff, DIAG_FLOOR 65535): PIVOT_COUNT reads 0x00000020, expected 0x00000000
   ERROR at cycle 22369: result 0 (NOISE_FLOOR 0xffffffff, DIAG_FLOOR 65535): 32 writes of Q's diagonal, 32 not 32767 (first -32768)
   FAIL  full_scale_tb +test=full_scale (0.9 s): ERROR at cycle 22273: result 0 (NOISE_FLOOR 0xffffffff, DIAG_FLOOR 65535): beat 0 wgt_tdata 0x0e1618b206eae313, expected 0xeea213d71e19f0c8
   four-state runs: 28 of 29 as expected

After the fix (commit ``8f27a37``):

.. code-block:: text

   22270  result 0 (NOISE_FLOOR 0xffffffff, DIAG_FLOOR 65535): antenna 0 weight (-3896, 7705), model (-3896, 7705)
   22367  result 0 (NOISE_FLOOR 0xffffffff, DIAG_FLOOR 65535): 32 writes of Q's diagonal, 0 not 32767
   pass  full_scale_tb +test=full_scale (1.4 s): BENCH PASS
   four-state runs: 29 of 29 as expected

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - ``full_scale``, ``DIAG_FLOOR`` 65,535: weight beats equal to the model
     - 0 of 16
     - 16 of 16
   * - Clamp flag, ``PIVOT_COUNT``, pivot bit of ``STATUS``
     - set, 32, set (0x200)
     - clear, 0, clear
   * - Q's diagonal in the four-state runs
     - 32 of 32 at -32,768
     - 32 of 32 at 32,767
   * - ``full_scale``, ``DIAG_FLOOR`` 32,769
     - passes (sum under 2^39)
     - passes (limit active)
   * - Verilator, ``full_scale_tb`` without the probe
     - BENCH FAIL, 19 errors
     - BENCH PASS
   * - ``make sim``
     - 28 of 29
     - 29 of 29
   * - ``make test-model``
     - model stops with ``AccumulatorOverflow`` at ``DIAG_FLOOR`` 50,176 and 65,535
     - 72 passed
   * - Sign-off bench and coverage on the RTL
     - not run
     - 17 of 17 and 3 of 3 items passed, both arms of the limit reached

A synthesis of each tree in one try at the core clock (``make build/measure/qdiag-before/dottyback.v
MEASURE_SOURCE=build/qdiag_before/rtl MEASURE_KIND=fixed`` on a copy of commit ``c9e7da3``'s ``rtl/``, and
``qdiag-after`` with ``MEASURE_SOURCE=rtl``) gives
76,377 and 76,231 cells. Its timing report, with ideal clocks and wires estimated by fan-out, lists the 1,000 worst
endpoints down to -140 and -157 ps, and no bit of ``c_add`` in the issue pipe is among them in either build. Single
tries differ by more than the change, so this shows only that the new compare does not lie on the worst paths.

Not run: the layout and sign-off timing, equivalence, gate-level runs and mutants. ``make study`` was not repeated,
because no value changes at the diagonal floors it uses. ``make issue-trace`` was not run. Its base tree (commit
``3cdb1ed``) adds the full loading to Q's diagonal as well, so the new run will fail on that tree, and the comparison
will report the run as failed. The bench runs at
``LANES`` 3 alone. ``make reset-runs-overwrite`` passed with the new run (29 of 29 four-state runs).
