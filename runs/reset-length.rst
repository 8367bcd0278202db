Core reset length: result valid bits reset, checks held until the reset acts
=============================================================================

The diagonal unit returns each reciprocal square root five cycles after its request, through the valid pipe of the
reciprocal unit and the tag pipe beside it. In release 1.2 neither pipe had a reset. After a short ``rst_n``, or from
a random start, a result could reach a sequencer that had just been reset, and the sequencer's assertion
``power_tag`` failed on it. The integration notes therefore asked for eight ``clk`` edges of ``rst_n``. The valid bits
now clear in reset, the sequencer's assertions wait until the core's reset has acted, and run ``reset-length`` shows
that two edges of ``rst_n`` are enough.

Cause
-----

Two paths led to the failure, both described in the run record of the ingress headroom hazard (The assertion
``power_tag``).

From a random start, the reset synchronizer, which has no reset of its own, can read 1 before the port's 0 has passed
it. The assertions were enabled by that 1 and judged at the falling edge of 1.017 ns. Where the synchronizer's second
flop also started at 1, no register had been reset yet, and any assertion could fail (``ready_known``,
``loop_within_16``, ``pivot_bank``, ``lanes_apart``). Where it started at 0, the sequencer had one reset edge behind
it, but the valid pipe still held its start values, and ``power_tag`` saw a result while the sequencer was in
``S_IDLE``.

In mid-run, the valid pipe kept shifting through the reset. A diagonal read in flight when the core's reset began
left the pipe after the release whenever ``rst_n`` was shorter than seven edges, and ``power_tag`` failed on it.

Fix
---

.. list-table::
   :header-rows: 1

   * - Module
     - Change
   * - ``rsqrt_unit``
     - New input ``rst_n``. ``valid_1`` to ``valid_4`` and ``out_valid`` clear synchronously in reset. Data, shifts
       and the tag pipe keep no reset, and a result still leaves five cycles after its request.
   * - ``chol_diag``
     - Passes its own reset, the core's logic reset that also resets the sequencer, to the reciprocal unit.
   * - ``seq_ctrl``
     - Flag ``reset_seen``, declared with the value 0, which every simulator applies from a random start too. Any
       ``clk`` edge with ``rst_n`` low sets it. Every assertion is disabled while ``rst_n`` or ``reset_seen`` is not
       1. Only the assertions read the flag.

A synthesis of commit ``5210b76`` (the team's synthesis script at four threads, outside the flow) has no register for
``reset_seen`` and warns that its start value is not held by cells. The five valid flops are mapped as flops with a
synchronous reset.

The runs
--------

The testbench ``reset_length_tb`` drives ``rst_n`` low from time 0 for exactly ``+reset_edges=N`` rising ``clk``
edges, with ``reg_rst_n`` low for four ``reg_clk`` edges and ``trst_n`` released with ``jtag_tms`` high. It then
writes the configuration of the case ``lone_user`` and checks its weight packet against the model. With
``+pulses=M``, it streams the same channel set M more times and pulses ``rst_n`` low for N edges at a given number of
cycles before the first weight beat of the run from power-up, one cycle later each time. No weight packet may follow a
pulse. After the last pulse the case runs once more, and its weights and its latency must equal the first run's.

``make reset-runs`` (``tests/reset_runs.py``) builds the bench once in Verilator and runs every point with
``+verilator+rand+reset+2`` and a seed of its own:

* 15 random starts for each length from 2 to 8 edges, 105 in all, each with the case run from power-up;
* three random starts for each length with 41 pulses from 100 to 60 cycles before the first weight beat (``power``),
  across the power read, which enters the diagonal unit 79 cycles before the weights;
* three random starts for each length with 41 pulses from 3,780 to 3,740 cycles before it (``factor``), across a
  pivot read of one of the factor's last columns, 3,756 cycles before the weights.

A run fails on any failed assertion, ``$error`` or bench error, and the error limit is raised so that every assertion
that fails in a run is listed. The 147 runs take about 100 seconds at four processes, a third of it in the build.

.. code-block:: text

   python3 tests/reset_runs.py --out build/reset_runs --jobs 4              (make reset-runs)
   python3 tests/reset_runs.py --rtl RELEASE/rtl --out build/reset_runs_1.2   (RELEASE from git archive a9d4ded rtl)
   python3 tests/reset_runs.py --lengths 1 --out build/reset_runs_1

Results
-------

Passed runs of each kind, on the RTL of release 1.2 (``a9d4ded``), on that RTL with the sequencer of ``5210b76``
alone, and on ``d16cb00``:

.. list-table::
   :header-rows: 1

   * - ``rst_n`` edges
     - Release 1.2: random starts, ``power``, ``factor``
     - Sequencer fix alone
     - Both fixes
   * - 2
     - 5/15, 0/3, 0/3
     - 6/15, 0/3, 0/3
     - 15/15, 3/3, 3/3
   * - 3
     - 7/15, 0/3, 0/3
     - 7/15, 0/3, 0/3
     - 15/15, 3/3, 3/3
   * - 4
     - 9/15, 0/3, 0/3
     - 9/15, 0/3, 0/3
     - 15/15, 3/3, 3/3
   * - 5
     - 13/15, 0/3, 0/3
     - 13/15, 0/3, 0/3
     - 15/15, 3/3, 3/3
   * - 6
     - 13/15, 0/3, 0/3
     - 13/15, 0/3, 0/3
     - 15/15, 3/3, 3/3
   * - 7
     - 13/15, 3/3, 3/3
     - 14/15, 3/3, 3/3
     - 15/15, 3/3, 3/3
   * - 8
     - 13/15, 3/3, 3/3
     - 14/15, 3/3, 3/3
     - 15/15, 3/3, 3/3
   * - All
     - 85 of 147
     - 88 of 147
     - 147 of 147

On release 1.2, ``power_tag`` failed after the pulses in all 30 pulse runs from 2 to 6 edges, and at power-up in
40 runs over all lengths. ``loop_within_16``, ``pivot_bank``, ``ready_known`` and ``lanes_apart`` failed at 1.017 ns
in four runs, where nothing had been reset. With the sequencer's fix alone these four pass, but ``power_tag`` still
fails at power-up in 38 runs (at 1.017 ns, or just after a short reset) and after the pulses in the same 30 runs, so
both changes are needed.
Lines from the runs (Verilator prints the time in ps, rounded to the ns):

.. code-block:: text

   release 1.2
      1/147 FAIL  edges2_seed1_start [loop_within_16, power_tag, ready_known]: [1000] %Error: seq_ctrl.sv:3339:
                  Assertion failed in reset_length_tb.dut.u_seq.loop_within_16
     95/147 FAIL  edges8_seed95_start [power_tag]: [1000] %Error: seq_ctrl.sv:3353: Assertion failed in
                  reset_length_tb.dut.u_seq.power_tag
   sequencer fix alone
      1/147 FAIL  edges2_seed1_start [power_tag]: [7000] %Error: seq_ctrl.sv:3363: Assertion failed in
                  reset_length_tb.dut.u_seq.power_tag
   both fixes
   reset runs: 147 of 147 passed; lengths passing every run: 2, 3, 4, 5, 6, 7, 8

One edge of ``rst_n`` is too short. With both fixes, ``--lengths 1`` passed 14 of 15 random starts and none of the
six pulse runs, each failing once on ``power_tag``, although every weight packet was right. The crossbar's register
of diagonal requests has no reset. A request that it holds on the one reset edge enters the cleared valid pipe on the
next edge, after the release, and arrives while the sequencer is idle. A second edge clears it, because the
sequencer's request register is reset on the first. A probe of the first failing pulse run (seed 16) shows it:

.. code-block:: text

   cycle 432924  logic reset 0 (its only edge), sequencer's take_diag 1000, crossbar diag_valid 0, valid_1 0
   cycle 432925  logic reset 1, take_diag 0000, crossbar diag_valid 1, valid_1 0
   cycle 432926  logic reset 1, crossbar diag_valid 0, valid_1 1, sequencer idle; power_tag fails five cycles on

Two edges are therefore the shortest ``rst_n`` that passes every run, and the integration notes ask for two. A reset
of the crossbar's register would remove the one-edge case, but it was left as it is.

Sign-off and the four-state runs
--------------------------------

The sign-off configuration runs three entries of the bench as another testbench: two edges from a random start (seed
5), and twelve pulses from 86 to 75 cycles before the weights at two edges (seed 2) and at five (seed 9). Sign-off
puts its own seed first, and the later seed of the entry replaces it. The ``coverage`` and ``mutants`` checks run these
entries, and ``bench`` runs only the design's own testbench. In ``signoff run --only coverage`` all three passed.
``make sim`` runs them in the four-state simulator, where the registers start unknown and not at random. There, on the
RTL of release 1.2, both pulse entries failed on ``power_tag`` and the random-start entry passed. On ``d16cb00``
all 28 runs of ``make sim`` passed, and so did ``signoff run --only design,bench``. ``signoff run --only mutants``
(17 minutes at four cores) caught 23 of 30 and 14 of 20 with the same survivors as before, so the item listed as
pending is unchanged.

Not checked
-----------

The bench was not run on the synthesized or the final netlist, and the layout was not rebuilt with the changed RTL.
The pulse windows were placed from a trace of the diagonal unit's requests on this RTL. The ``power`` window follows
the weights, to which the power read has a fixed path, but the ``factor`` window moves with the column schedule, so
a change of the sequencer needs a new trace before the windows can be trusted. The runs use the case ``lone_user``
only, with ``reg_rst_n`` always four ``reg_clk`` edges long.

Release 1.3
-----------

The sequencer of release 1.3 keeps release 1.2's schedule, and a new trace confirms that the pulse windows still
cross the diagonal reads. ``python3 tests/reset_runs.py --trace`` builds the bench with ``+define+DIAG_TRACE``, lists
every diagonal read of the run from power-up (seed 2, two edges) in cycles ahead of the first weight beat, and prints
the diagonal pipe at the edge where each one-edge pulse resets the core:

.. list-table::
   :header-rows: 1

   * - Request
     - Memory read
     - ``diag_take``
     - Crossbar ``diag_valid``
     - Result
   * - Clamp value
     - 20,928
     - 20,924
     - 20,923
     - 20,918
   * - Pivot of column 29
     - 3,760
     - 3,756
     - 3,755
     - 3,750
   * - Pivot of column 30
     - 3,727
     - 3,723
     - 3,722
     - 3,717
   * - Power
     - 83
     - 79
     - 78
     - 73

Pulse n of a window resets the core on the edge ``pulse_lead`` - n - 3 cycles ahead of the weights. Pulse 18 of the
``power`` window and pulse 21 of the ``factor`` window reset it with the request in the last ``take_diag`` stage, the
one-edge case of the crossbar's unreset ``diag_valid``, so both windows stay as they were. A third window,
``clamp`` (41 pulses from 20,945 cycles ahead), puts the clamp read in the same place at pulse 18:

.. code-block:: text

   power pulse 18, reset 79 cycles ahead of the weights: diag_take stages 1000, crossbar diag_valid 0, reciprocal valid pipe 00000
   factor pulse 21, reset 3756 cycles ahead of the weights: diag_take stages 1000, crossbar diag_valid 0, reciprocal valid pipe 00000
   clamp pulse 18, reset 20924 cycles ahead of the weights: diag_take stages 1000, crossbar diag_valid 0, reciprocal valid pipe 00000

The bench now counts the ``clk`` edges of every ``rst_n`` assertion, and a run fails unless ``rst_n`` was asserted
once at power-up and once for each pulse, each time for exactly ``+reset_edges`` edges. Its weight sink and port
checks now follow the core's reset, which acts two edges behind ``rst_n``. The earlier checks were keyed to ``rst_n``
itself. They ended an open weight packet on the first edge with ``rst_n`` low, while the core sends for two more
edges, and at one edge they would have failed a channel beat taken on the first edge after the release, before the
core's reset acts.

Runs at one and two edges on release 1.3 (``--lengths 1,2``), on a copy with a draft of the reset patch that resets
only the crossbar's ``diag_valid`` (``make reset-runs-eco RESET_PATCH=...``), and on the final netlist of run
``release-1.3`` from an unknown start (``make reset-runs-netlist``). Each cell gives passed runs of random starts (one
unknown start for the netlist) and of the ``power``, ``factor`` and ``clamp`` windows:

.. list-table::
   :header-rows: 1

   * - ``rst_n`` edges
     - Release 1.3 RTL
     - With ``diag_valid`` reset
     - Final netlist, four-state
   * - 1
     - 14/15, 0/3, 0/3, 3/3
     - 15/15, 3/3, 3/3, 3/3
     - 1/1, 1/1, 1/1, 1/1
   * - 2
     - 15/15, 3/3, 3/3, 3/3
     - 15/15, 3/3, 3/3, 3/3
     - 1/1, 1/1, 1/1, 1/1
   * - Time at four jobs
     - 33 s with the build
     - 38 s with the build
     - 821 s

On the RTL, ``power_tag`` failed at power-up in one run and after the pulses in all six ``power`` and ``factor`` runs,
the 7 of 21 one-edge runs seen before. The clamp read's stray result carries a clamp tag, which no assertion
judges, and the weights after it were right. ``make reset-runs`` (2 to 8 edges, now 168 runs) passed 168 of 168 in
75 s.

``make reset-runs-leave-out`` on the draft patch builds the patched copy and a copy without its one reset line, two at
a time, and runs 24 points of each at one and two edges (55 s):

.. code-block:: text

   register    module file    1 edge  2 edges  assertions fired (runs)                         first error
   (none)      (whole patch)   24/24    24/24  none                                            none
   diag_valid  bank_xbar.sv    17/24    24/24  power_tag at power-up (1), power_tag later (6)  edges1_seed1_start: [8000] %Error: seq_ctrl.sv:3563: Assertion failed in reset_length_tb.dut.u_seq.power_tag: 'assert' failed.

The netlist passed every run, but it carries none of the sequencer's assertions, so a stray result that leaves the
weights right passes there. A probe of the netlist's flops in the ``clamp`` run at one edge (outside the repository)
showed the crossbar's ``diag_valid`` unknown on cycle 4, after the one reset edge at power-up, and the unknown reaching
the reciprocal unit's ``out_valid`` on cycle 9, with no effect on any output. No run failed through the pessimism of
the four-state simulation. The ``power`` and ``factor`` runs took 600 to 820 s each and the starts 20 s. The same
runs on the RTL in the four-state simulator fail at one edge on ``power_tag`` in both windows and pass from the
unknown start.

Not checked: the netlist runs use one unknown start for each point and no random starts, and the leave-out table was
made only for the draft patch, since the reset patch of the ECO does not exist yet.

Reset checks on the netlist
---------------------------

The netlist runs above could not fail on the fault that they are meant to find. The netlist carries none of the
sequencer's assertions, and the stray result after a one-edge reset leaves the weights right, so release 1.3's final
netlist passed every run. The runner now compiles the bench with ``+define+NETLIST_RESET_CHECK`` for every netlist
run, and the bench then reads these flip-flops of the netlist by instance name at every falling ``clk`` edge. Each is a
scan cell with only a QN output, so the bench takes the inverse of QN, and an unknown stays unknown.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Flip-flop instance
     - Use
   * - ``u_rst_core.held$_DFF_P_``, ``restart$_SDFF_PP0_``
     - The core's reset acts on the next edge while ``held`` is 0 or ``restart`` is 1. Check ``core_reset_known``
       fails if either is unknown once a reset has acted.
   * - ``u_xbar.diag_valid$_DFF_P_``
     - Check ``diag_valid_reset`` fails unless it is 0 after every edge on which the core's reset acts.
   * - ``u_diag.u_rsqrt.out_valid$_SDFF_PP0_``
     - The diagonal unit's result valid. Check ``diag_result`` fails unless it is 0 from the first reset edge until
       ``u_seq.take_diag[3]`` carries a new request, and also fails on an unknown ``take_diag[3]`` in that time.
   * - ``u_seq.take_diag[0]`` to ``[3]``, ``u_diag.u_rsqrt.valid_1`` to ``valid_4``
     - Printed where each reset starts to act, as ``core reset N acts on the next edge``.

Every check fails on an unknown value, because a register without reset stays unknown from the unknown start. The
error names the check, the register, its value and the cycle.

The netlist runs now take, instead of the whole windows, the one pulse of each window that finds the request in the
last ``take_diag`` stage: ``power`` pulse 18, ``factor`` pulse 21 and ``clamp`` pulse 18, each run alone with
``+pulse_lead`` set to 83, 3,760 or 20,928. A pulse run fails if the bench prints any other ``take_diag`` value for
its reset, so a change of the schedule shows up as a failure and not as a run that misses the hazard.
``--whole-windows`` runs every pulse. You run the checks with:

.. code-block:: text

   make reset-runs-netlist NETLIST=...                (the ECO's final netlist by default)
   make test-reset-runs-netlist RELEASE_NETLIST=...   (release 1.3's final netlist by default)

The second target passes only when the reset checks fail every run of release 1.3's netlist, at power-up in the start
and after the pulse in each pulse run. Both are among the own checks of ``make signoff``. Each cell below gives the
passed runs of the unknown start and of the three pulses:

.. list-table::
   :header-rows: 1

   * - ``rst_n`` edges
     - Release 1.3 final netlist
     - ECO final netlist
   * - 1
     - 0/1, 0/1, 0/1, 0/1
     - 1/1, 1/1, 1/1, 1/1
   * - 2
     - 0/1, 0/1, 0/1, 0/1
     - 1/1, 1/1, 1/1, 1/1
   * - Time at four jobs
     - 65 to 85 s (13 to 47 s a run)
     - 64 to 77 s (13 to 48 s a run)

On release 1.3, ``diag_valid_reset`` failed in all eight runs, at power-up and again at the pulse, and
``diag_result`` failed in the four one-edge runs, at power-up and after the pulse. At two edges the second reset edge
clears the crossbar's register before its request reaches the reciprocal unit, so no result leaves, as in the RTL
runs. The one-edge ``power`` run of release 1.3:

.. code-block:: text

        2  core reset 1 acts on the next edge: u_seq.take_diag xxxx, u_xbar.diag_valid x, u_rsqrt valid pipe xxxxx
   ERROR at cycle 3: reset check diag_valid_reset: u_xbar.diag_valid x after a core reset edge
   ERROR at cycle 8: reset check diag_result: u_diag.u_rsqrt.out_valid x, 5 cycles after the last core reset edge and before a new diagonal request
    45392  core reset 2 acts on the next edge: u_seq.take_diag 1000, u_xbar.diag_valid 0, u_rsqrt valid pipe 00000
   ERROR at cycle 45393: reset check diag_valid_reset: u_xbar.diag_valid 1 after a core reset edge
   ERROR at cycle 45398: reset check diag_result: u_diag.u_rsqrt.out_valid 1, 5 cycles after the last core reset edge and before a new diagonal request

The ECO's AND gate holds ``diag_valid`` at 0 on every reset edge, from the unknown start too, and no check fired. The
whole ``power``, ``factor`` and ``clamp`` windows at one edge also passed on the ECO's netlist (463, 444 and 59 s, run
side by side), and their notes place the request in the last ``take_diag`` stage at pulse 18, 21 and 18.

Not checked: the whole windows at two edges on either netlist, and the whole windows of release 1.3's netlist. The
bench names the flip-flops as release 1.3's synthesis named them, so a netlist from a new synthesis may need new
names, and a name that the simulator can't find stops the run before the bench starts, which the runner counts as a
failure.
