Runs
====

Every run that decided something, failed ones included. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5%
derates, ideal clocks and wires estimated from placement. No run has been routed yet, so there is no routing
overflow or DRC count; the overflow column gives the placer's final density overflow.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um²)
   * - ``synth-lanes``
     - ``874d7d7``
     - synthesis at 3, 4 and 5 lanes
     - not kept
     - not kept
     - not kept
     -
     -
     - 62,361 / 75,545 / 88,178 cells
   * - ``place-ingress``
     - before ``ff1ad37``
     - detailed placement
     - -181.5
     - -15,087.5
     - not kept
     - not kept
     -
     - not kept
   * - ``place-first``
     - ``8ea09db``
     - detailed placement
     - -29.8
     - -129.2
     - -5.8
     - not kept
     -
     - not kept
   * - ``place-margin``, before
     - ``c74e2b1``
     - detailed placement
     - -49.3
     - -529.2
     - not counted
     - 0.0988
     -
     - 18,393.8 after synthesis, with macros
   * - ``place-margin``, after
     - ``26f32ff``
     - detailed placement
     - -21.4
     - -43.7
     - -4.1
     - 0.0998
     -
     - 20,129.6 placed, with macros and taps

The records are ``synth-lanes.rst``, ``place-ingress.rst``, ``place-first.rst`` and ``place-margin.rst``. The
figures of ``place-first`` and of ``synth-lanes`` come from their run logs at the time, which were not kept.
