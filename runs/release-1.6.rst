Release 1.6
===========

Release 1.6 mends six defects of the RTL, puts the weight pins on both notch edges, and lays the design out again
in the frozen outline. Each defect has a test that fails on release 1.5's RTL and passes after the mend. The flow is
release 1.5's, with the side band's pins moved and the power recovery's margin raised from 30 to 32 ps.

Targets
-------

These targets were set before the first full run. They are release 1.5's: the sign-off configuration
(``signoff/dottyback.toml``) holds setup at least +31.0 ps, hold at least +12.1 ps, and no router or deck DRC
marker. The pins may change only where the weights' edges call for it, and the RTL only where a defect's test fails.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.6 (``release-1.6b``)
     - State
   * - Setup, every mode and corner, at least +31.0 ps
     - +32.5 ps
     - met
   * - Hold, at least +12.1 ps
     - +15.3 ps
     - met
   * - Router DRC, deck DRC
     - 0 and 0
     - met
   * - Global-route overflow, none
     - 1 track on one gcell edge, first route and after repair
     - missed
   * - Weights on both notch edges
     - 67 pins on the south-facing edge, 8 on the west-facing edge
     - met
   * - A failing test for each defect, passing after the mend
     - six tests, each failing on release 1.5's RTL
     - met
   * - Sustained power at most 100.07 mW
     - 95.76 mW (``make workload-power``), 95.48 mW in sign-off
     - met

Defects
-------

The six defects were found by tests written against the interface and the plan. The sections below give each
cause, the mend and its test. Every test runs in CI: ``make lanes`` (defect 1), ``make sim`` with the new
``full_scale_tb`` run, also a run of the sign-off bench (defect 2), ``make count-runs`` (defects 3 and 4) and
``make sim-mbist`` (defects 5 and 6).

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

Counters: one beat that discards two packets, and a clear that meets an event
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

MBIST: a withdrawn hold and the status word at rst_n
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two faults of ``u_mbist`` were found after release 1.5. Both are mended in ``rtl/mbist_ctrl.sv`` alone, and each has
runs in ``make sim-mbist`` (``tests/mbist_runs.py`` with ``tb/mbist_leave_tb.sv`` and ``tb/mbist_status_tb.sv``),
which CI runs.

A withdrawn hold cut a weight packet. The controller dropped ``hold_req`` whenever its request fell, in ``HOLD``
too, before ``hold_ack``. The top restarts the core on the fall of ``hold_req``, so ``logic_rst_n`` and
``egress_rst_n`` reset the egress while a weight packet was open and a beat was waiting for ``wgt_tready``. Every way
of leaving ``MBIST_RUN`` did it: another instruction, a ``trst_n`` pulse and Test-Logic-Reset through ``jtag_tms``.
Now ``HOLD`` keeps ``hold_req`` until ``hold_ack`` and then returns to ``IDLE``, so the restart comes only after the
egress has ended its packet. A request that returns in time continues the run. ``hold_req`` now falls only in states
that ``hold_ack`` has passed, or under ``rst_n``.

A status capture that met ``rst_n`` read DONE with every macro passing. ``rst_n`` cleared ``done`` and the fail flags
on one edge. The TAP brings ``done`` into ``tck`` through two flops but reads the flags straight from ``clk`` while
its copy of ``done`` is set, so for up to two ``tck`` edges it saw the old DONE beside cleared flags. The flags are
now loaded on the edge on which ``done`` rises and on no other, with no reset, so they are stable whenever the
synchronized ``done`` is set. The crossing keeps its structure (the same two synchronizers and the same qualified
capture), and no flip-flop was added. Before the first run, the status word still reads 0x0000, because the flags
read 0 while DONE is 0.

.. list-table::
   :header-rows: 1

   * - Run
     - Before (commit ``7d11f72``)
     - After
   * - ``mbist_leave_tb``, SERVED 2 to 4, ITERATIONS 1, stall after 2 to 8 beats, leave 500 to 2,500 cycles after
       the load by IDCODE, ``trst_n`` with ``jtag_tms`` high, or ``jtag_tms``; and one leave and return
     - 10 of 10 fail, ``wgt_tvalid 0 with beat N of a packet offered and not taken`` a few cycles after the leave
     - 10 of 10 pass, the stalled packet ends with ``wgt_tlast`` and the next subband matches the model
   * - ``mbist_status_tb``, ``u_work[1]`` failing, ``rst_n`` from -40 to +25 ns of the edge into Capture-DR
     - fails, 0x1000 at every offset from -20 to +16 ns (0x1000 at +2 ns)
     - passes, 0x1200 from -20 to +25 ns, 0x0000 at -40 and -30 ns
   * - ``mbist_status_tb``, ``u_chan_buf[6]`` failing, the same offsets
     - fails, 0x1000 from -20 ns
     - passes, 0x1040
   * - ``mbist_status_tb``, no fault, +2 and +10 ns
     - passes, 0x1000
     - passes, 0x1000
   * - ``make sim``
     - not run
     - 28 of 28 as expected
   * - sign-off bench on the RTL (``--only bench``, own output folder)
     - not run
     - 17 of 17 items passed
   * - ``make reset-runs`` (Verilator, random start, 2 to 8 edges)
     - not run
     - 168 of 168 passed
   * - four-state control outputs on the RTL (``checks/control_x.py --rtl``)
     - not run
     - passes

Lines of the runs before the mend::

    FAIL  mbist_leave_tb SERVED 2 stall after 2 beats, leave by idcode after 500 cycles (2.1 s): ERROR at cycle 26718: wgt_tvalid 0 with beat 2 of a packet offered and not taken
    FAIL  mbist_leave_tb SERVED 3 stall after 2 beats, leave by trst after 2500 cycles (1.4 s): ERROR at cycle 28520: wgt_tvalid 0 with beat 2 of a packet offered and not taken
    rst_n at +2.0 ns from the edge into Capture-DR: MBIST_STATUS 0x1000
    mbist-runs: 1 of 13 passed

The fail flags of ``u_mbist`` now have no reset. The reset audit and the crossings check of sign-off judge the final
netlist, and were not run, because no layout was built. MBIST through the TAP on the final netlist (``make
gate-mbist``) was not run for the same reason. The sign-off configuration's crossing entry for ``u_mbist.fail*`` gives
the reason that the flags hold while done is high, which is still true, but it does not say that they hold through
``rst_n``.


Weight pins on both notch edges
-------------------------------

The requirements place the weights on the two notch edges. Release 1.5 had all 75 on the south-facing edge, and
the floorplan check held them to that edge alone. The side band (``wgt_tuser``, 8 pins) now stands on the
west-facing edge, 4 to 22 um north of the inner corner, on M4 and M6. The data and handshake stay on the
south-facing edge. ``make check-floorplan`` now gives each group its edges with their layers and fails when a listed
edge holds none of the group's pins. Its test moves the side band to the south-facing edge in a copy and sees the
check fail with ``none on notch_west``.

Half of the weights on the west-facing edge had overflowed the global routes at the inner corner in run
``route-legs``. The side band alone was tried in run ``pins-trial`` on release 1.5's netlist, from the placed
design on, against the same netlist with release 1.5's pins (both at eight threads):

.. list-table::
   :header-rows: 1

   * - Pins
     - Global-route overflow, first routes
     - After repair
     - Setup at global route (ps)
     - Router DRC
     - Sign-off setup (ps)
   * - release 1.5's
     - 7,246 tracks
     - 1 track
     - +28.0
     - not routed
     - not run
   * - side band on the west-facing edge
     - 6,018 tracks
     - 1 track
     - +42.3
     - 0
     - +25.6 (``--only parasitics,slack``)

The side band's outputs kept at least +260.9 ps of their 360 ps budget at global route (``wgt_tuser[6]``). The
setup figures of the two rows differ by the flow's scatter on a changed placement, which the run record of release
1.5 measured at up to 13 ps on one netlist, and not by the side band, whose paths are not among the worst.

First layout of the release RTL
-------------------------------

The main build of commit ``7c96f0c``'s inputs (the last flow input changed in ``6cc7b01``) gave, at eight threads:

.. code-block:: text

   synthesis:      73,084 cells, 16,360 registers (the synthesis estimate misses the clock by 8 ps before layout)
   global route:   timing after repair on global routes: setup 35.2 ps (TNS 0.0), hold 12.0 ps (TNS 0.0)
                   overflow 1 track on 1 gcell edge; utilization 50.3%
   detailed route: Number of violations = 0
   ECO:            timing before the ECO: setup 24.6 ps, hold 10.9 ps; after: setup 25.0 ps, hold 15.3 ps
   recovery:       recover: after, setup 24.2 ps (25.0 before), hold 15.3 ps (15.3 before)
   sign-off:       parasitics and slack passed, setup_slack_ns=0.032465 hold_slack_ns=0.015271

Its final DEF's SHA-256 and the pins' hashes of its abstract and DEF are committed in ``eco/release-1.6.sha256``
and ``eco/release-1.6-pins.sha256``. The worst setup paths of run ``pins-trial`` ran through the reciprocal square
root's multiplier (``u_diag.u_rsqrt.x_1`` to ``xs_high_2``, 33 cells deep, mostly full adders), logic-bound rather
than wire-bound.

First full run
--------------

Run ``release-1.6`` was ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder in a fresh clone of
commit ``7c96f0c``. Its layout equalled the first layout above, and sign-off failed one check:

.. code-block:: text

   FAIL  electrical   21 of 25 items passed, 1780 s
           fail slew/func/SS: 1 pins over; worst rebuffer4582/Y 0.3341 ns (at most 0.32)
   SIGNOFF FAIL dottyback (not signed off): 25 passed; failed: electrical; open: mutants, goals; not applicable: lock, frozen, antenna, levels, faults, record

``rebuffer4582`` is an INVx1 that drives a 68 um wire to ``u_chan_buf[1]``'s ``addr_in[6]``, behind two hold
buffers. The ECO stage left it SLVT. Its path had 400 ps of setup slack, so the power recovery swapped it to LVT and
then to RVT, and the router's own timer then read 351 ps on its output. The recovery judged setup alone. It now
takes back a swap whose output transition exceeds 256 ps, the 80% margin that the ECO stage's repair keeps, and
ends in an error when any pin is over its limit (``f0c093b``). A copy of the stage with the bound lifted stopped
on the same layout with ``recover: 1 pins over their transition limit``. With the bound the cell stays SLVT, the
router's final setup and hold stay +24.2 and +15.3 ps, and ``signoff run --only parasitics,slack,electrical`` on the
new layout passed all 25 electrical items with the same setup and hold. The own checks of the first run that had
finished before it was stopped, to free the machine for the next, had passed: the final DEF's hash, equivalence,
scan and MBIST on the final netlist, control outputs after reset and both reset audits.

Release run
-----------

Run ``release-1.6b`` is ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder in a fresh clone of
commit ``0364984``, at eight threads. Its final DEF has the SHA-256 of ``eco/release-1.6.sha256``.

.. code-block:: text

   PASS  electrical   25 of 25 items passed, 1716 s
   PASS  slack        84 of 84 items passed, 1720 s
   OPEN  mutants      1 of 2 items passed, 1735 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  power        5 of 5 items passed, 2028 s
   PASS  ir           2 of 2 items passed, 2153 s
   OPEN  goals        5 of 6 items passed, 0 s
           fail lane_cycles_per_user_subband: 27165 (at most 22000)
           note: power_mw = 95.483, with no bound
   figures: ... synth_cells=73072 ... cell_area_um2=14955 wire_length_um=8.1312e+05 power_mw=95.483 period_ns=1.0172 setup_slack_ns=0.032465 hold_slack_ns=0.015271 ... lane_cycles_per_user_subband=27165
   SIGNOFF OPEN dottyback (not signed off): 26 passed; open: mutants, goals; not applicable: lock, frozen, antenna, levels, faults, record

Every own check passed, and make ended with exit 0 after 111 minutes: base check, final equivalence, scan shift,
MBIST through the TAP, control outputs, reset audit and one-edge audit, final layout, workload power, clock report,
hand-off and read-back, spares, pin hashes, timer correlation, the netlist reset runs, and every fault test. The
router's own figures were setup +25.0 ps before the recovery and +24.2 ps after it, hold +15.3 ps, and 50.6%
utilization at the last legalization. The global routes ended one track over the held-back capacity on one gcell
edge, in the first route and after repair, where release 1.5 ended with none:

.. code-block:: text

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

The edge keeps free tracks and detailed routing ends without violations, but the review's target is none, so the
item is open (pending list, ``global_route_overflow``). The layout was not run again for it.

``make workload-power`` read 95.76 mW for the sustained window of 72,528 cycles and 90.28 mW for MBIST on all
twelve macros, and a static drop of 1.58% on VDD and 1.37% on VSS at 1.25 times the sustained power. SLVT cells are
5.93% of 94,516 instances, and every one of 16,362 registers lies within 36.4 um of a full spare cluster.

Timer correlation
~~~~~~~~~~~~~~~~~

``make timer-correlation`` on the release layout (excerpt):

.. code-block:: text

   Mode   Check  Parasitics      Endpoints  Unmatched  Mean (ps)  Worst (ps)  95% (ps)
   func   setup  Own extraction  200        0          6.2        45.9        9.8
   func   setup  Sign-off's      200        0          1.1        37.2        4.1
   func   hold   Own extraction  200        0          -0.6       -1.6        1.1

The least functional setup difference (sign-off minus the router on its own extraction) is +1.2 ps
(``u_seq.loading_bank[1][9]``, 36.4 against 35.3 ps), so the recovery's 32 ps keeps at least 33.2 ps at sign-off on
the paths that it touches. Hold at sign-off lies up to 1.6 ps under the router's.

Worst paths
~~~~~~~~~~~

``make signoff-paths`` of the release run, the five worst setup endpoints with their logic depth:

.. code-block:: text

   slack ps  depth  modes       corner  startpoint -> endpoint
       32.5     33  func/mbist  SS      u_seq.wv_base[1][0] -> u_seq.issue_pipe[0][2][72]
       34.4     16  func/mbist  SS      u_seq.issue_pipe[3][2][1] -> u_xbar.b_data[8]
       34.9     28  func/mbist  SS      u_seq.wv_base[1][1] -> u_seq.work_addr[11]
       35.0     26  func/mbist  SS      u_seq.rt_tok[61] -> u_seq.part_max[1][7]
       35.8     29  func/mbist  SS      u_seq.wv_base[1][0] -> u_seq.issue_pipe[0][1][11]

None of the new logic is among them. The limit on Q's diagonal loading reaches ``u_seq.loading_bank`` at +36.4 ps,
and the counters' clear is not among the 200 worst.

Not run
-------

- No ``--release`` run, which would fail on the open items.
- Synthesis at ``LANES`` 4 and 5 and any layout of them.
- The layout was not run again for the one track over the held-back capacity.
- The sign-off run of the first full run was stopped during its own checks, once the electrical miss was known; its
  workload power, hand-off and read-back did not run.

.. list-table:: Release 1.5 against release 1.6
   :header-rows: 1

   * - Figure
     - Release 1.5 (``release-1.5b``)
     - Release 1.6 (``release-1.6b``)
   * - Cells after synthesis (sign-off's count)
     - 72,925
     - 73,072
   * - Worst setup, every mode and corner
     - +34.4 ps
     - +32.5 ps
   * - Worst hold
     - +13.8 ps
     - +15.3 ps
   * - Router's final setup and hold
     - +27.6 and +14.3 ps
     - +24.2 and +15.3 ps
   * - Sign-off power, sustained window
     - 96.15 mW
     - 95.48 mW
   * - Cell area, wire length
     - 15,103 um², 844,911 um
     - 14,955 um², 813,121 um
   * - Router and deck DRC markers
     - 0 and 0
     - 0 and 0
   * - Mutants, all modules and control logic
     - 25 of 30, 16 of 20
     - 25 of 30, 16 of 20, the same survivors
   * - Coverage, lines and branches, every bench
     - 99.1% and 97.7%
     - 99.1% and 97.6%
