Release 1.1: the second user in flight, signed off in every mode but the mutant bars
===================================================================================

Run ``release-1.1`` is ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder in a fresh clone of commit
``8cd5691``, with the session's HOME. It took 89 minutes 59 seconds and ended with make exit 0. The sign-off command's
``rtl`` check alone took 72 minutes at 86,560 cells, against 30 minutes at 63,294 in release 1.0. ``--record``
wrote the run's figures to ``runs/signoff.csv``, so its ``record`` check compared nothing, and the file was committed
after the run. The changes since release 1.0 are the sequencer with two program contexts, the scan modes'
constraints and the views' SPEF from the integration findings, 20% of M2, M5 and M7 held back in the global route,
slew repair with long-wire buffering in the ECO, synthesis at a free period, and the floorplan check holding the frozen
outline (runs ``two-user.rst``, ``grt-overflow.rst`` and ``views-1.0.rst``).

Sign-off
--------

::

   PASS  equiv        6 of 6 items passed, 227 s
   PASS  electrical   25 of 25 items passed, 1347 s
   PASS  slack        84 of 84 items passed, 1355 s
   PASS  gatesim      24 of 24 items passed, 1391 s
   PASS  drc          3 of 3 items passed, 1419 s
   OPEN  mutants      0 of 2 items passed, 1931 s
   PASS  rtl          7 of 7 items passed, 4306 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN dottyback (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, levels, faults, record

The goals check passes on the workload run's ``FIGURE user_subband_cycles 7308``, which takes the last of three
subbands. With two users in flight no next R runs beside that subband, and the steady state over the second subband
is 9,049 cycles per user-subband (27,146 lane-cycles against 22,000), so the throughput goal was listed again on the
pending list after the run (plan, Second user in flight, Built schedule).

.. list-table:: Release 1.0 against release 1.1
   :header-rows: 1

   * - Figure
     - ``release-1.0`` (``aa0485d``)
     - ``release-1.1`` (``8cd5691``)
   * - Setup, worst over four modes and three corners
     - +39.5 ps
     - +14.9 ps
   * - Hold, worst over four modes and three corners
     - +14.4 ps
     - +12.1 ps
   * - Cells after synthesis
     - 63,294
     - 86,560
   * - Placed cell area (sign-off)
     - 12,825 um²
     - 16,150 um²
   * - Utilization of the frozen L, routed, with macros
     - 61.22%
     - 70.76%
   * - Instances, routed
     - 80,042
     - 104,755
   * - SLVT share
     - 15.70%
     - 17.88%
   * - Power, sign-off / sustained workload at SS
     - 95.4 / 95.54 mW
     - 99.5 / 99.88 mW
   * - Static IR drop at 1.25 times the worse workload
     - VDD 1.58%, VSS 1.37%
     - VDD 1.59%, VSS 1.37%
   * - Clock skew at the registers / port registers (sign-off)
     - 79.6 / 35.8 ps
     - 66.0 / 31.0 ps
   * - Global-route overflow, first route / after repair
     - 11 / 3
     - 3 / 1
   * - Workload run, ``FIGURE user_subband_cycles``
     - 9,882
     - 7,308
   * - Cycles per user-subband at steady state (second subband)
     - 9,882
     - 9,049
   * - Mutants, all modules / control logic
     - 25 of 30 / 16 of 20
     - 22 of 30 / 12 of 20 (a new draw)
   * - Coverage, lines / branches (sign-off)
     - 98.5% / 96.5%
     - 98.7% / 97.1%

The setup margin falls by 24.6 ps because the two contexts deepen the sequencer's issue logic, whose worst path by
the synthesis estimate runs from a context's term count to the clock gates of the registers that a wave's last term
updates (runs ``two-user.rst``). The hold margin falls by 2.3 ps. Both still meet the requirement.

Test on the final netlist
-------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make gate-scan``
     - shift through all 16 chains in the traced order, 1,009 flip-flops on chain 0 and 1,010 on the others, lockup
       latches on chains 9 and 15; pass in 2 s of simulation
   * - ``make gate-mbist``
     - good memories read ``0x1000``; each of the twelve macros failing alone reads DONE and its own bit; pass
   * - ``make control-x``
     - no control output unknown after reset in 1,325 cycles, on the RTL and on the final netlist
   * - ``make workload-power``
     - sustained workload 99.88 mW, MBIST 94.44 mW; drop at 1.25 times the worse (124.85 mW) VDD 10.04 mV (1.59%),
       VSS 8.64 mV (1.37%) against 3%
   * - ``make clock-report``
     - at SS, west leg mean 304.8 ps and south leg 305.7 ps, skew 65.7 and 45.8 ps; ``reg_clk`` 326.1 ps
   * - ``make final-layout``
     - frozen outline, 70.76% of the L with macros, SLVT 17.88%, chains of 1,009 to 1,010
   * - Router, final stage
     - setup +6.7 ps, hold +12.3 ps on its own extraction; detailed routing with no violations

Hand-off views
--------------

``make handoff`` wrote 17 views (manifest in the release notes). The SS and FF SPEF are the same file, since the
sign-off command's extraction uses one set of RC rules for both corners. ``make readback`` read them back in 20
sessions of the router and the timer, every view without error and every endpoint and port bit timed in every mode,
and ``make test-handoff-readback`` saw the check fail on each spoiled copy.

Not run
-------

- The lock check had no lock folder beside the fresh clone and gave N/A.
- The run's ``record`` check compared nothing, since ``--record`` renewed the figures.
- The throughput goal's steady-state figure comes from the completion cycles that the workload run prints, not from
  a check of the sign-off command.
- No setting was tried against the global-route overflow of this netlist.
