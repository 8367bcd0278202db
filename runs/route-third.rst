Third routed layout and sign-off run
====================================

The flow of commit ``ee18782``, with the delay chain on ``reg_clk``, a buffer between each macro and its leaf, the
scan outputs buffered and every bump whose centre lies on the L, from synthesis to GDS in about 15 minutes at eight
threads. ``signoff run`` in full took 37 minutes.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Other
   * - Synthesis
     -
     -
     - 67,946 cells, 14,548 registers
   * - Detailed placement, ideal clocks
     - -48.5 (73 endpoints, TNS -1,251.6)
     - +6.4
     - 58.04% of the L, SLVT 11.4% of 74,478 instances
   * - Clock trees, before repair
     - -181.5
     - -56.9
     - ``reg_clk`` 172.9 ps ahead of ``clk``, then -15.6 ps behind 6 delay buffers
   * - Clock trees, after repair
     - +23.6
     - +10.0
     -
   * - Global routing, after repair
     - +13.7
     - +10.3
     - overflow 1,699 tracks, at most 5 on one edge
   * - Detailed routing
     -
     -
     - 0 violations

The placed slack is the layout mode's, which times the shift paths and ``scan_en`` at the core clock too. The worst
path is the rounding stage of lane 2's block exponent (``u_exp.half_im``), 48.5 ps short, inside the 5% that
placement is held to. The repairs after the clock tree close it.

Sign-off
--------

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 543 s
   PASS  equiv        6 of 6 items passed, 734 s
   PASS  gatesim      24 of 24 items passed, 1304 s
   PASS  drc          3 of 3 items passed, 1465 s
   PASS  routing      5 of 5 items passed, 1532 s
   PASS  electrical   25 of 25 items passed, 1602 s
   PASS  slack        84 of 84 items passed, 1608 s
   PASS  power        5 of 5 items passed, 1644 s
   PASS  ir           2 of 2 items passed, 1755 s
   PASS  rtl          7 of 7 items passed, 2074 s
   PASS  clocks       44 of 44 items passed, 2189 s
   SIGNOFF FAIL dottyback (not signed off): 26 passed; failed: crossings, record; open: mutants, goals

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst over the four modes and three corners
     - +24.4 ps (``func``, SS, ``u_seq.wv_col[2]`` to ``u_seq.tok_q[0][13]``)
   * - Hold slack, worst over the four modes and three corners
     - +6.7 ps
   * - Static drop at 1.25 times the workload
     - 1.25% on VDD at ``u_work[3]``, 1.12% on VSS at ``u_chan_buf[1]`` (2.4% allowed)
   * - Power of the workload run
     - 92.4 mW at SS, 100% of 355,399 pins annotated
   * - Port skew, ``clk`` and ``reg_clk``
     - 16.7 ps and 10.3 ps from the mean, against 50.9 ps and 101.7 ps
   * - Clock slew at TT
     - 27.5 ps at most, against 60
   * - Cell area, wire length
     - 12,594 um², 689,250 um
   * - Router and DRC
     - 0 violations, 0 opens, 0 shorts; the deck's 258 rules on 98 of the 486 windows of 10 um, with 107,533
       markers in 14 rules that stock blocks break too, which the check does not judge

Crossings failed only on ``rst_n``, for the reason that ``route-second`` found for ``reg_rst_n``: the synchronizer
asserts at once and the registers behind it take the reset synchronously. It is now a listed crossing with its
reason, which the check prints as not verified. ``record`` needs a first run with ``--record``, which
``signoff-record`` is.

Recorded run
------------

``signoff run --record`` on the same layout, with ``rst_n`` listed as the crossing above (commit ``70ee150``),
wrote the first row of ``runs/signoff.csv``:

.. code-block:: text

   PASS  crossings    15 of 15 items passed, 355 s
   PASS  slack        84 of 84 items passed, 1628 s
   PASS  ir           2 of 2 items passed, 1878 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN dottyback (not signed off): 27 passed; open: mutants, goals; not applicable: frozen, antenna,
   levels, faults, record

Every check passes but the two items on the pending list.

