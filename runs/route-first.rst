First routed layout and sign-off run
====================================

The first pass through clock trees, routing, fill and GDS, on the RTL of commit ``c74e2b1`` with the flow of commit
``b620e0c``, at eight threads, followed by ``signoff run`` in full. Every stage from synthesis to GDS took about ten
minutes; the sign-off run took 25.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Other
   * - Detailed placement, ideal clocks
     - -44.3
     - -4.0
     - placer density overflow 0.0998
   * - Clock trees, before repair
     - -202.0
     - -132.4
     - clk 322 to 352 ps, skew 30.0 ps; reg_clk 164 to 183 ps; tck 83 to 94 ps
   * - Clock trees, after repair
     - +3.7
     - +10.1
     - 635 hold buffers
   * - Global routing, after repair
     - +14.8
     - +11.7
     - overflow 1,554 tracks, at most 5 on one edge
   * - Detailed routing
     -
     -
     - 0 violations after 5 passes
   * - Extracted, slow corner, functional mode
     - +74.5
     - -31.1
     -

The global route of the placement without the routability pass overflowed by 2,998 tracks, nearly all on the
horizontal layers M2, M4 and M6 above the two macro pairs of the south edge, where the 278 wires of each pair leave
its channel and turn towards the lanes. The routability pass of the placer swells cells there. It halved the
overflow and cost 23 ps of placed slack, which the repair after the clock tree took back.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL dottyback (not signed off): 15 passed; failed: gatesim, equiv, rtl, structure, crossings, power,
   ir, parasitics, slack, clocks, electrical, exceptions, record; open: mutants, goals

The checks that passed include coverage (90% of lines and branches), lvs, routing, macros, grid, placement, sdc,
constrained, corners and size. The failures have these causes:

.. list-table::
   :header-rows: 1

   * - Check
     - Seen
     - Cause and fix
   * - rtl, structure, crossings, equiv, gatesim, power, ir, parasitics
     - the netlist reader stops: a wire and a cell are both named ``scan_enable_chain_0``
     - the scan-enable buffers took their nets' names; they are now named ``*_buffer``
   * - electrical
     - 95 ports meet logic with no buffer; five hold buffers see up to 382 ps of slew against 320
     - ``buffer_ports`` after the scan stitching, and ``repair_design`` after hold repair on the global routes
   * - slack
     - hold -16.3 ps at the fast corner into ``u_chan_buf[6]``; hold -67.0 ps in shift mode from ``scan_in[1]``; an
       output hold of -52.0 ps at ``scan_out[15]``
     - the flow repaired hold at the slow corner in the functional mode only. The clock, routing and final stages
       now load the fast corner too, and the flow reads a layout mode of the constraints with ``scan_en`` and the
       MBIST mode free, so that shift and MBIST paths get hold repair
   * - clocks
     - clock slew at the typical corner up to 95.5 ps against 60, at 64 of 14,550 pins
     - the leaves that the macros were hung on drive wires of up to 50 um; ``repair_clock_nets`` now buffers them
   * - exceptions
     - six exceptions reported without a reason
     - the constraints were edited while the run read them, which moved the line numbers; the next run decides
   * - record
     - ``runs/signoff.csv`` has no row
     - recorded once the run is clean enough to be worth keeping

The sign-off figures of this run: setup slack +10.6 ps, hold slack -67.0 ps (worst over modes and corners), cell
area 12,209 um², wire length 684,230 um, 46,485 um² of die.
