Placement with a synthesis margin
=================================

Two runs of ``make place`` on the RTL of commit ``c74e2b1``, at eight threads, at the slow corner with ideal clocks.
The first used the synthesis settings of that commit. The second differs only in the synthesis script, which adds
late cell derates 5% over those of the constraints (commit ``3953674``), and in the zero budget of ``trst_n`` on
``tck`` (commit ``26f32ff``), which touches no path inside the clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without margin
     - With margin
   * - Cells after synthesis
     - 67,154
     - 67,958
   * - Synthesis area, with macros (um²)
     - 18,393.8
     - 18,479.6
   * - Global placement, WNS / TNS (ps)
     - -48.7 / -386.9
     - -33.2 / -1,610.8
   * - Detailed placement, WNS / TNS (ps)
     - -49.3 / -529.2
     - -21.4 / -43.7
   * - Failing setup endpoints
     - not counted
     - 6
   * - Hold, WNS / TNS (ps)
     - not counted
     - -4.1 / -29.6
   * - Die (um)
     - 262.44 x 174.96
     - 264.06 x 176.04

Cause
-----

Synthesis met the clock by its own estimate of the layout with 1 ps to spare. To do that it built the last adder
of the lanes' product stage, which adds the two partial products into ``ri_2`` and ``ir_2``, as a ripple of full
adders. Placement adds wire and slew that the estimate does not hold, and that chain failed by 48.7 ps:

.. code-block:: text

   Startpoint: u_lanes.u_lane[0].u_mac.ri_low_1[8]$_DFF_P_
   Endpoint: u_lanes.u_lane[0].u_mac.ri_2[31]$_DFF_P_
        1    0.9   56.2   27.4  127.4 ^ _083203_/CON (FAx1_ASAP7_75t_L)
        ...  (22 more full adders)
        1    0.7   29.3   33.3  993.2 ^ _115994_/Y (XOR2x1_ASAP7_75t_L)
                              944.6   data required time
                              -48.7   slack (VIOLATED)

Fix
---

The RTL was left alone, because a 32-bit add in one cycle is no long path for the process. Synthesis now works
under late cell derates of 1.10 on the logic and 1.15 on the macro, against 1.05 and 1.10 in the constraints, so
it keeps room for what the layout adds. The cost is 804 cells and 0.5% of area, and the sizing script grew the die
by 1.62 um in width and 1.08 um in height to hold the L at 54%.

Result
------

Detailed placement is now 21.4 ps short of the 1.0172 ns clock, 2.1% of the period, inside the 5% that placement
is held to. ``make report`` lists the failing endpoints:

.. code-block:: text

   u_ingress.chan_tready$_DFF_P_/D          948.34  969.78  -21.44 (VIOLATED)
   u_diag.u_rsqrt.yr_low_4[22]$_DFF_P_/D    946.97  956.20   -9.23 (VIOLATED)
   u_seq.job_a[2][4]$_DFFE_PP_/D            963.64  971.30   -7.66 (VIOLATED)
   u_seq.bits_max[4]$_DFFE_PP_/D            949.15  952.71   -3.56 (VIOLATED)
   u_diag.u_rsqrt.yr_low_4[21]$_DFF_P_/D    940.25  941.67   -1.42 (VIOLATED)

The worst path now starts at ``chan_tuser[0]``. The channel budget leaves 477 ps inside the block, and the path
spends 128 ps in six inverters that carry the first-beat flag from its west pin into the ingress logic before
eight gates decide the next ``chan_tready``. That is a path from a port into logic, which the clock tree will not
mend. Taking the ready decision from the registered beat, as the headroom peak already is, is the fix to weigh
before the first routed run.

Checks on the placed design
---------------------------

``make equivalence`` proved the placed netlist equal to the RTL with ``scan_en`` held at 0 and the twelve macros
compared at their pins. ``make check-floorplan`` passed every item (58.00% placed over the L, pins on their edges,
macros upright and facing across their channels, 16 chains of 905 to 906 flops, 2 lockup latches, no TAP flop in a
chain). ``signoff run --early`` on the placed DEF:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 8 s
   PASS  exceptions   3 of 3 items passed, 308 s
   PASS  constrained  33 of 33 items passed, 308 s
           note: timed by set_max_delay alone, with no port budget: reg_rst_n, rst_n, trst_n
   PASS  sdc          40 of 40 items passed, 308 s
   figures: timed_endpoints=1.2448e+05 exceptions=17 excepted_endpoints=44014 max_delays_ns=33.052

Unchecked
---------

The hold figures are with ideal clocks and are not meaningful before the clock tree. Nothing was routed, so there
is no routing overflow or DRC count. The global placement overflow figure is the placer's density overflow
(0.0998 at the end of the timing-driven pass), not routing congestion.
