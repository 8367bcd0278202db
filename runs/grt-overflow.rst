Global-route overflow at the bend
=================================

Release 1.0 (run ``release-1.0``) ends its first global route with 11 tracks over the reduced capacity on 11 gcell
edges, and with 3 after the repair on the global routes. Every such edge still has free tracks, and detailed routing
ends without violations. Runs ``grt-overflow-1`` and ``grt-overflow-2`` start from the placement, clock and routing
stages of ``release-1.0`` and redo placement, clock trees and global routing only. Neither brings the overflow to
zero, and neither change is kept in the flow. Run ``grt-overflow-3`` holds back less of M5 and M7 in the global route
and ends with no overflow on the netlist of the built schedule.

Where the overflow is
---------------------

The congestion report of ``release-1.0`` (``build/flow/congestion.rpt``) names no layer for an edge, so the layers
come from the route's summary: 3 tracks on M2, 3 on M3, 1 on M5 and 4 on M7, so 8 of the 11 are on vertical layers.

.. code-block:: text

   M3              833363        299976           36.00%             0 /  1 /  3
   M7              508871        123783           24.33%             0 /  1 /  4
   Total          3915336       1235989           31.57%             1 /  3 / 11
   [INFO GRT-9011] Tightest area (86.6, 63.8) (88.9, 66.1) um: 103% of what detailed routing can fill

The edges fall in two groups, both in the western half of the bend, between the west pair (``u_chan_buf[3]``) and
the north macros:

- x 59 to 66 um, y 86 to 92 um: 6 vertical edges (3 of them in one column at x 64.4 um), and 2 of the 3 left after
  repair. The west leg's main clock buffer ``clk_branch_west`` stands at (64.7, 87.5), with the root buffers of 18
  gated clock nets and 17 clock gates in the 14 by 12 um around it. Their trunks run on M4 to M7. The M7 straps
  (0.544 um every 3.78 um) stand at x 61.48 and 65.26 um, and the column at x 64.4 um lies just west of the second.
- x 65 to 89 um, y 61 to 70 um, above the west pair and the mouth of its channel: 2 horizontal and 2 vertical
  edges. The tightest area lies just west of x 89.4 um, where the 55% density limit over the south pairs begins.
  The vertical edge at (65.0, 67.3) lies under the M7 strap at 65.26 um and has a capacity of 12 tracks, against 23
  to 25 beside it.

The eleventh edge is a horizontal one at (102.6, 83.8).

Cell density is ordinary at both groups (0.34 to 0.61 over 6 by 6 um, against a mean of 0.61 where there are cells),
while the wire demand, the pin bounding boxes' wire length per area, lies between the 90th and 99th percentile of
the die. The nets that cross the edges are local and mid-length crossbar and sequencer nets (median bounding box
17 to 53 um, longest 161 um), not a few long ones. Drawn over the die, the demand is highest in x 55 to 110 um,
y 55 to 95 um, and low inside the 55% limit to the east.

The detailed router of ``release-1.0`` filled these shares of the tracks without a marker (a count of the routed
DEF's signal wires in each window):

.. list-table:: Share of tracks filled by detailed routing, run ``release-1.0``
   :header-rows: 1

   * - Window (um)
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - x 58 to 68, y 84 to 94
     - 29%
     - 52%
     - 61%
     - 59%
     - 48%
     - 56%
   * - x 62 to 92, y 58 to 72
     - 32%
     - 45%
     - 65%
     - 45%
     - 64%
     - 30%
   * - x 20 to 40, y 100 to 120 (quiet)
     - 14%
     - 31%
     - 24%
     - 37%
     - 19%
     - 36%

With the straps and 30% held back, the global router offers roughly 58% of the M7 tracks and 65% of M5 there, close
to what the detailed router filled over the whole window, so single gcells over that mean overflow in the global
route while the detailed router still finds room.

Runs
----

``grt-overflow-1`` set the global route's layer hold-backs (M2, M3, M5 and M7 30%, M4 and M6 15%) before the
routability pass of placement, on the reasoning that the placer judged crowding against the full layers. The placer's
own estimate hardly moved (top 1% of its routes at 1.215 of the target against 1.260), and the overflow rose to 19
tracks, mostly on other edges of the same two groups. The placer evidently does not judge crowding against these settings,
or the gain is below the noise of one placement.

``grt-overflow-2`` moved the west edge of the 55% limit from the middle of the west pair's channel to 8 um west of
the west pair, so that it covers the second group. Every vertical overflow went, and the first group shrank to one
horizontal edge at (62.1, 86.6), next to the west leg's clock buffers. The rest moved to the notch's inner corner
and to the work pair's channel:

.. code-block:: text

   Total          3914994       1257603           32.12%             3 /  0 /  8
   [INFO GRT-9011] Tightest area (125.4, 45.6) (127.7, 47.9) um: 106% of what detailed routing can fill
   timing after repair on global routes: setup 22.0 ps (TNS 0.0), hold 12.0 ps (TNS 0.0)

The report lists five edges for the eight tracks. Four lie in the gcell column at x 132.2 um, y 82 to 88 um, against the notch's west edge, crossed
by sequencer nets that turn at the corner (median bounding box 52 to 70 um). It also cost 16.9 ps of setup after
the repair and 766 instances, so it misses the timing bar as well as the overflow goal.

.. list-table:: Global route, slow corner, from each run's ``build/flow/grt.log``
   :header-rows: 1

   * - Run
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - First route
     - After repair
     - Setup / hold at first route (ps)
     - Setup / hold after repair (ps)
     - Instances, utilization after repair
   * - ``release-1.0``
     - 3
     - 3
     - 0
     - 1
     - 0
     - 4
     - 11
     - 3
     - +3.8 / -15.5
     - +38.9 / +12.0
     - 81,567, 45.8%
   * - ``grt-overflow-1``
     - 6
     - 7
     - 1
     - 3
     - 2
     - 0
     - 19
     - 13
     - +9.9 / -2.8
     - +37.2 / +12.0
     - not counted, 45.6%
   * - ``grt-overflow-2``
     - 3
     - 0
     - 2
     - 0
     - 3
     - 0
     - 8
     - 6
     - -7.6 / -11.2
     - +22.0 / +12.0
     - 82,333, 46.0%

The layer columns give the first route's overflow in tracks. Each run took about 2 minutes 20 seconds with 4 threads
(``grt-overflow-2``: placement 18 s, clock trees 75 s, global routing 43 s).

Cause
-----

The overflow is wire demand, not cell density. The bend's western half carries the crossbar and sequencer nets
between the lanes and the macros on the west, south and north edges, and two features take capacity from it at
fixed places: the west leg's clock hub near (64, 87) with its M4 to M7 trunks beside the M7 straps, and the mouth of
the west pair's channel. A placement that spreads the logic there pushes the same nets into the notch's inner corner,
as ``grt-overflow-2`` showed, and the density limits of earlier runs have each moved a few tracks between these
places. A fix that a new netlist of this size also takes has to give the bend's western half more vertical room
rather than move its logic.

Fix
---

The global route holds back 20% of M5 and M7 in place of 30%, since the detailed router of ``release-1.0`` filled
up to 59% of M5 and 56% of M7 in the two windows without a marker, and 30% held back offered only about 58% and 65%
there. M2 and M3 keep 30%, because detailed routing filled at most 52% of them in those windows. The grid stage
also deletes the congestion reports of an earlier run, since the router writes none when nothing overflows.

Run ``grt-overflow-3`` is the whole flow with this setting on the RTL of the built schedule (the sequencer with split
factor areas and the packed order, 64,928 cells after synthesis), in the build folder of the main checkout. The
first global route ends with no overflow after five extra iterations, and the route after repair has none either.
Detailed routing ends with no violations.

.. code-block:: text

   [INFO GRT-9038] Overflow: 3 tracks on 3 gcell edges, 0 edges short of tracks.
   Total          4082749       1247227           30.55%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (126.5, 44.5) (128.8, 46.7) um: 103% of what detailed routing can fill; 0.0% of the die is above 100%.
   timing after global routing: setup 9.4 ps (TNS 0.0), hold -15.8 ps (TNS -49.4)
   timing after repair on global routes: setup 24.9 ps (TNS 0.0), hold 12.0 ps (TNS 0.0)
   [INFO DRT-0199]   Number of violations = 0.
   final: setup 17.0 ps, hold 15.0 ps

.. list-table:: Global-route overflow, before and after
   :header-rows: 1

   * - Run
     - Netlist
     - M5 and M7 held back
     - First route (tracks)
     - After repair (tracks)
     - Setup / hold after repair (ps)
   * - ``release-1.0``
     - release 1.0
     - 30%
     - 11
     - 3
     - +38.9 / +12.0
   * - ``grt-overflow-3``
     - built schedule
     - 20%
     - 0
     - 0
     - +24.9 / +12.0

The netlist changed between the two rows, so the slack of the two rows is not a measure of the setting. The worst
paths after repair in ``grt-overflow-3`` are a lane's multiplier register and the input budget of ``chan_tready``,
neither at the places that overflowed. The tightest area is now the notch's inner corner, at 103% of what detailed
routing fills there.

Not checked
-----------

Runs ``grt-overflow-1`` and ``-2`` did not run detailed routing, so their effect on route markers and extracted timing
is unknown. The layer of each overflowing edge was not read from the router, only the totals per layer. The setting
was not tried on the netlist of release 1.0 through detailed routing.

Two-context netlist
-------------------

The sequencer with two program contexts adds about 30% to the standard-cell area (86,560 cells after synthesis in
release 1.1). With the setting above, its first netlist overflowed M2 and M6 by 3 tracks each at x 73 to 84 um,
y 47 to 57 um, just above the west pair (``u_chan_buf[3]``), where 172 of the 624 cells in the window are timing
repair's buffers. The global route now holds back 20% of M2 as well, since the detailed router of ``release-1.0``
filled at most 32% of M2 in the crowded windows. Run ``two-user-route`` then routed that netlist with no overflow.
Release 1.1's netlist, another draw of synthesis (the best of four at a free period), overflows the same place by
one track on M4 and two on M6.

.. list-table:: Global-route overflow of the two-context netlists
   :header-rows: 1

   * - Run
     - M2 held back
     - First route (tracks)
     - After repair (tracks)
     - Setup / hold after repair (ps)
   * - ``two-user-route``, first
     - 30%
     - 6 (M2 3, M6 3)
     - 2
     - +25.1 / +12.0
   * - ``two-user-route``
     - 20%
     - 0
     - 0
     - +24.5 / +12.0
   * - ``release-1.1``
     - 20%
     - 3 (M4 1, M6 2)
     - 1
     - +14.9 / +12.0

.. code-block:: text

   release-1.1, build/flow/grt.log
   M4              763901        354033           46.35%             1 /  0 /  1
   M6              567797        228584           40.26%             1 /  0 /  2
   [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

Every edge still has free tracks, and detailed routing of release 1.1 ends with no violations. No setting was tried
on release 1.1's netlist, so the overflow goal stays missed there, with M4 and M6 (15% held back) above the west
pair as the next place to look.
