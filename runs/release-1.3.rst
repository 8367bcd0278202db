Release 1.3
===========

Run ``release-1.3`` is ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder in a fresh clone of commit
``a3f2b4c``, the sequencer with its reworked issue logic (plan, Issue structure; run record ``sequencer-rework``).
The sign-off command ended ``SIGNOFF OPEN dottyback (not signed off): 26 passed; open: mutants, goals; not applicable: lock, frozen, antenna, levels, faults, record``. Every own check passed, and make ended with exit 0. The run took 120 minutes. Its log begins with 20 lines of an attempt on the same commit that
was started a minute earlier in the same folder and stopped when the folder was cloned afresh; that attempt's
synthesis found its output folder gone and ended. The run's netlist equals a synthesis of the same commit in
another folder, byte for byte.

::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 28 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 52 s
   PASS  placement    4 of 4 items passed, 63 s
   PASS  structure    7 of 7 items passed, 72 s
   PASS  coverage     3 of 3 items passed, 101 s
   PASS  grid         7 of 7 items passed, 102 s
   PASS  equiv        6 of 6 items passed, 318 s
   PASS  crossings    14 of 14 items passed, 358 s
   PASS  lvs          7 of 7 items passed, 771 s
   PASS  macros       7 of 7 items passed, 898 s
   PASS  gatesim      24 of 24 items passed, 1568 s
   PASS  parasitics   3 of 3 items passed, 1623 s
   PASS  electrical   25 of 25 items passed, 1624 s
   PASS  slack        84 of 84 items passed, 1635 s
   PASS  corners      17 of 17 items passed, 1635 s
   PASS  drc          3 of 3 items passed, 1659 s
   PASS  routing      5 of 5 items passed, 1798 s
   OPEN  mutants      1 of 2 items passed, 1861 s
   PASS  power        5 of 5 items passed, 2297 s
   PASS  constrained  33 of 33 items passed, 2339 s
   PASS  exceptions   3 of 3 items passed, 2339 s
   PASS  clocks       44 of 44 items passed, 2340 s
   PASS  sdc          40 of 40 items passed, 2340 s
   PASS  ir           2 of 2 items passed, 2419 s
   PASS  rtl          7 of 7 items passed, 3233 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        1 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN dottyback (not signed off): 26 passed; open: mutants, goals; not applicable: lock, frozen, antenna, levels, faults, record

Release 1.2 against release 1.3
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``release-1.2`` (``a9d4ded``)
     - ``release-1.3`` (``a3f2b4c``)
   * - Synthesis
     - free period, best of four tries; 996 ps, 21 ps under the clock
     - the core clock, one try at high effort; the estimate meets the clock with 2 ps to spare
   * - Standard cells after synthesis
     - 86,560
     - 73,906
   * - Sequencer cells, modules kept, free period no lower than the core clock
     - 44,274 (81,829 in all)
     - 41,647 (79,771 in all)
   * - Setup, worst over four modes and three corners, routed and extracted
     - +14.9 ps
     - +31.0 ps
   * - Hold, same
     - +12.1 ps
     - +12.7 ps
   * - Global-route overflow, first route and after repair
     - 3 and 1 tracks
     - 0 and 0 tracks
   * - DRC (router and deck)
     - 0
     - 0
   * - Placement utilization after the ECO (router's report)
     - 53.2%
     - 50.7%
   * - SLVT share of the routed instances
     - 17.88% of 104,755
     - 19.84% of 95,042
   * - Power in sign-off, SS, one steady-state subband
     - 99.79 mW
     - 100.14 mW
   * - Power in ``make workload-power``, sustained and MBIST, SS
     - 100.07 and 94.44 mW
     - 100.42 and 94.64 mW
   * - Static drop at 1.25 times the worse workload
     - VDD 1.59%, VSS 1.37%
     - VDD 1.59%, VSS 1.38%
   * - Workload figure, cycles per user-subband at steady state
     - 9,053
     - 9,053
   * - Mutants, all modules and control logic
     - 23 of 30, 14 of 20
     - 25 of 30, 16 of 20
   * - Coverage, lines and branches
     - 98.7%, 97.2%
     - 99.1%, 97.7% (98.7% and 96.1% by the locked testbench alone)
   * - Runs in ``make sim``
     - 25
     - 28
   * - Pins of the final DEF (its PINS section)
     - final DEF ``4173d0ff...``
     - the same, byte for byte

Power is not lower. The sustained workload draws 100.42 mW against 100.07 mW, and sign-off's power over the same
window is 100.14 mW against 99.79 mW, while the drop at 1.25 times stays at VDD 1.59% and VSS 1.38%. The
repair that the setup target asks for sized cells up and swapped more of them to SLVT (19.84% of 95,042 instances against
17.88% of 104,755), which outweighs the 13,000 fewer cells. The power target of this release stays on the pending
list.

The schedule is release 1.2's, cycle for cycle (``make issue-trace``), so the workload figure, the power window and
the goal check are unchanged. The repair aimed at the setup target gives most of the margin. The
cells fell mostly because synthesis builds once at the core clock (run ``sequencer-rework``, Cells by module).

Setup target
------------

The release's own target of at least +39.5 ps of setup at sign-off is missed at +31.0 ps. Three attempts were
made, each on the routed and extracted layout with sign-off's slack check:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Router's final setup
     - Sign-off setup
   * - Release 1.2's repair margins (10 ps before routing, 8 ps in the ECO), first netlist of the rework
     - +6.3 ps
     - +18.0 ps
   * - Margins of 40 ps in the tree's and the global routes' repair and 30 ps in the ECO, commit ``6193abd``
     - +31.7 ps
     - +39.6 ps
   * - The same flow on commit ``a3f2b4c``, with four more registers reset
     - +23.8 ps
     - +31.0 ps

The last netlist differs from the second by the resets of four registers. The placement moved with it, the repair
on the global routes ended at +44.0 ps against +33.6 ps, and the detailed routes and the ECO then lost 20 ps where
they had lost 2 ps. The worst paths at sign-off are in the functional mode at SS. The target stays on the pending
list with both figures.

Changes on the way
------------------

The first release run, on commit ``8660738``, ended its sign-off ``SIGNOFF OPEN`` with 26 checks passed, but the
own check ``workload-power`` failed before it measured anything:

.. code-block:: text

   FAIL  sustained: bench run on the netlist (7 s): ERROR at cycle 19271: unknown value on a stream output

In the four-state simulation of the final netlist the whole sequencer turned unknown at cycle 19,261, ten cycles
before the first weight packet. Following the unknown nets back from a state register reached two registers without
a reset, ``held_slot[1]`` and ``slot_hold_ctx[1]``. Release 1.2 read them only inside the step of a context whose
wave was waiting to start, where the simulation of the RTL masks an unknown condition. The reworked next-wave logic
reads them for both contexts in every cycle, and the netlist's gates carry the unknown on. Commit ``a3f2b4c`` resets
both pairs, and the synthesized netlist then ran past that cycle without an unknown. The fix changes the netlist, so
this run rebuilt the layout. An earlier run, on commit ``e1e6e06``, stopped in its coverage check, where Verilator's
random start left the flags of the new checks ``one_start`` and ``one_port`` set through reset (commit ``9909633``).

Not run
-------

The list of release 1.0 holds. The run's ``record`` check compared nothing, since the run renewed the figures. The
issue trace (27 of 27 traces equal to commit ``3cdb1ed``'s) and the reset-length runs (147 of 147) are outside
``make signoff`` and were run again on ``a3f2b4c`` with ``make issue-trace`` and ``make reset-runs``. The margin of
the setup target was not tried on other placements.
