Sequencer rework
================

Release 1.3 rebuilds the sequencer's issue logic (plan, Issue structure) for timing margin and area, under the
testbench of release 1.2. This record states the release's targets, taken before its first layout run of record,
and keeps the synthesis, simulation and layout trials that led to the RTL of the release. Release 1.2's figures
come from run ``release-1.2`` and, for synthesis, from run ``sequencer-measure``.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Item
     - Release 1.2
     - Target of release 1.3
   * - Synthesis
     - free period, best of four tries
     - the core clock, one try, estimate met with no relaxation
   * - Standard cells after synthesis
     - 86,560
     - at most 75,000
   * - Setup, worst over four modes and three corners, routed and extracted
     - +14.9 ps
     - at least +39.5 ps
   * - Hold, same
     - +12.1 ps
     - at least +12.1 ps
   * - Steady-state throughput, workload run
     - 9,053 cycles a user-subband
     - at most 9,053 cycles
   * - Global-route overflow, first route and after repair
     - 3 and 1 tracks
     - 0 and 0
   * - Outline, pin places, macro places, clock structure
     - frozen
     - unchanged; the LEF's pins equal to release 1.2's
   * - Power and IR drop in the steady-state window
     - 99.79 mW, VDD 1.59%
     - measured, and lower with the smaller netlist

Synthesis trials
----------------

Each row is one build at the core clock, with the flow's libraries and cell limits, in a copy of the synthesis
script outside the flow. A relaxed build misses the clock, and synthesis then lets every path miss by as much, so
its worst paths do not show where the design is slow. The first four rows are at medium effort, the effort of
release 1.0's flow.

.. list-table::
   :header-rows: 1
   :widths: 44 12 14 30

   * - RTL
     - Effort
     - Cells
     - Estimate against the core clock
   * - Release 1.2 (run ``sequencer-measure``)
     - medium
     - 79,330
     - missed by 232 ps, relaxed
   * - Each context stepped once, claims from registers
     - medium
     - 78,595
     - missed by 277 ps, relaxed (``wv_kind`` to a clock gate of the token queue)
   * - Token held a cycle, wave end's context from the term counters
     - medium
     - 79,423
     - missed by 104 ps, relaxed (``wv_t`` to the enable of ``wv_t``)
   * - Step end from requests, shifts at the wave start, packed-place table
     - high
     - 76,429
     - met
   * - Release 1.2
     - high
     - 75,604
     - missed by 146 ps, relaxed
   * - All changes but the lane view (addresses from requests, solve shifts a stage late)
     - high
     - 75,472
     - met
   * - Release 1.3, requests formed by lane
     - high
     - 73,344
     - met
   * - Release 1.3
     - medium
     - 76,263
     - missed by 136 ps, relaxed (``wv_base`` through the lane view to the issue pipe)

The free-period build of the same trial RTL (``synthesize -tradeoff 30``, one try) reached 858 ps at 89,756 cells,
with the lanes' multipliers as the latest path, so the logic can meet the clock. At medium effort the build under
a given clock relaxes its aim on the first paths that miss, and the rest follows. High effort meets the clock in
one try, and the synthesis script now builds that way. A trial that kept the sequencer's wave registers out of
clock gating gained 18 ps at medium effort and was not needed at high effort.

Cells by module
---------------

The flow's netlist falls from 86,560 cells (release 1.2) to 73,251. Most of that is the way synthesis builds: release
1.2's RTL in one try at high effort gives 75,604 cells (relaxed), against 86,560 at a free period that went 21 ps
below the clock. Held to one setting, the modules kept and a free period no lower than the core clock (builds
``core`` and ``core-1.3`` of ``make synth-measure``, 109 and 67 s), the rework takes 2,627 cells out of the
sequencer:

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Release 1.2
     - Release 1.3
     - Change
   * - seq_ctrl
     - 1
     - 44,274
     - 41,647
     - -2,627
   * - cmac_lane
     - 3
     - 16,336
     - 16,826
     - +490
   * - sram_256x64, without the macros
     - 12
     - 4,489
     - 4,483
     - -6
   * - blk_exp
     - 3
     - 4,390
     - 4,399
     - +9
   * - wgt_egress
     - 1
     - 3,902
     - 3,911
     - +9
   * - bank_xbar
     - 1
     - 3,427
     - 3,425
     - -2
   * - rsqrt_unit
     - 1
     - 1,955
     - 2,011
     - +56
   * - top, with jtag_tap, mbist_ctrl, sync_2ff and reset_sync
     - 1
     - 1,115
     - 1,126
     - +11
   * - chan_ingress
     - 1
     - 1,071
     - 1,070
     - -1
   * - cfg_regs
     - 1
     - 617
     - 628
     - +11
   * - chol_diag
     - 1
     - 252
     - 243
     - -9
   * - Total, with lane_array
     - 
     - 81,829
     - 79,771
     - -2,058

The sequencer's saving is the second request generator and resolver. The lanes moved by 490 cells with the same
text, inside the spread of about 1,000 cells between two builds of one module (run ``sequencer-measure``). The
sequencer therefore still carries most of the second context's cost, and the target of 75,000 cells is met by the
build at the core clock rather than by the RTL alone.

Schedule
--------

``make issue-trace`` runs every four-state run of both benches on the sequencer before the rework (commit
``3cdb1ed``) and on this one, with a probe bound into the sequencer that writes the contexts' states, term
counters, lanes, step ends and older context, every memory request and address, the lane controls and the weight
valid at every change. All 27 traces are equal, for example 418,216 changes of state in ``test=workload``, so the
rework keeps release 1.2's schedule cycle for cycle. Which context is older is left out while both are idle, where
the rework writes it differently and nothing reads it. The workload run gives 9,053 cycles per user-subband, with
the subbands completing at the cycles of release 1.2.

The trace was seen to differ on a bad input: a copy that stops only the lanes of a scaling term differs in 25 of the
27 runs (2 runs never start a wave). That copy was also the trial of taking back the scaling stall (plan, Issue
structure), which gave 9,041 cycles in the workload run against 8,949 in the cycle model (``--scale-lanes``), 1.02%
apart, and was not kept.

Assertions
----------

Each new assertion of the sequencer was seen to fail once on a copy of the RTL with one planted fault, in
``test=loop_users`` of the second testbench unless named:

.. list-table::
   :header-rows: 1

   * - Assertion
     - Planted fault
     - Result
   * - ``step_served``
     - the younger context's step end ignores the older context's initial word
     - fails at the first such cycle
   * - ``read_address``
     - the younger context's address wins a memory
     - fails
   * - ``one_start``
     - the younger context may start beside the older one
     - fails, with ``lanes_apart`` in the same cycle
   * - ``token_seen``
     - the held token is valid a cycle late
     - fails
   * - ``one_port``
     - the younger context may take the port beside the older one
     - passes in ``loop_users``, ``throughput``, ``clamp_floor``, ``clamp_lone``, ``short_late``, ``mbist_next``,
       ``reset_shadow``, ``zero_hold``, ``workload``, ``lone_user`` and ``cfg_change``, because no run brings both
       contexts to the port in one cycle; it fails only on a copy that sets the port flag of both contexts
       (``clamp_floor``)

The mutant check's model of the first committed RTL (``6285af7``) had a combinational loop through ``start_ok`` and
``port_ok``, where an assignment indexed by the older context read back the variable that it wrote. Written per
context (``6193abd``), the model's loop check finds no problem, and the trace and the four-state runs are unchanged.

Layout trials
-------------

The trials ran the flow of release 1.2 on the trial netlists, in the frozen outline, and sign-off's ``slack`` and
``electrical`` checks with their own output folders.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Trial
     - Overflow, first route and after repair
     - Router, setup / hold after the ECO (ps)
     - Sign-off setup (ps)
     - Sign-off hold (ps)
     - Electrical
   * - Release 1.2's flow, netlist without the lane view
     - 1 and 1
     - -7.6 / +13.3
     - not run
     - not run
     - not run
   * - Release 1.2's flow, netlist with the lane view
     - 0 and 0
     - +6.3 / +14.4
     - +18.0
     - +14.0
     - 38 pins over the slew limit
   * - Setup margins of 40 ps in the tree's and the global routes' repair and 30 ps in the ECO, scan mode freed
       for the ECO's slew repair; release 1.3's netlist (73,251 cells)
     - 0 and 0
     - +31.7 / +14.2
     - +39.6
     - +13.6
     - pass

The first netlist with the lane view met setup at sign-off with 18.0 ps, where the router's timer read its final
layout at 6.3 ps, and failed the electrical check on one net:

.. code-block:: text

   fail slew/func/SS: 38 pins over; worst max_length21256/A 0.476 ns (at most 0.32), clockgate$_1822/SE 0.4756 ns (at most 0.32)

One INVx1 drove 30 clock gates' test enables and a long wire. The router's timer gave those pins 34 ps, because the
layout constraints hold the scan-mode register constant and the timer then carries no slew on its wires, while
sign-off limits their slew in every mode. The ECO now frees scan mode for its slew repair and holds it again after.

Release 1.2's repair aimed 10 ps (tree, none) above zero, and its ECO 8 ps, while sign-off read the router's final
layout 12 ps better. The target of 39.5 ps at sign-off gives the margins of the repair stages directly: 40 ps in the
tree's and the global routes' repair, and 30 ps in the ECO after the hold buffers. The tree's repair reached
+13.4 ps and the global routes' +33.6 ps, and the ECO ended at +31.7 ps by the router's timer and +39.6 ps at
sign-off (``setup_slack_ns=0.03958``), 0.1 ps over the target. Utilization rose from 50.3% to 50.7%. The netlist of
commit ``6193abd`` is the same as that of this trial, and so is its final DEF.

.. code-block:: text

   PASS  electrical   25 of 25 items passed, 1069 s
   PASS  slack        84 of 84 items passed, 1070 s
   figures: period_ns=1.0172 setup_slack_ns=0.03958 hold_slack_ns=0.013555

Not run
-------

- The trials ran sign-off's slack and electrical checks only. The full sign-off of release 1.3 is run
  ``release-1.3``.
- The layout trials were not repeated with other seeds, and the margin of 0.1 ps over the setup target rests on
  one placement.
