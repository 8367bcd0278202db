First placement of the pipelined core
=====================================

The first ``make place`` on the pipelined sequencer of commit ``ff1ad37``, with the flow and constraints of commit
``8ea09db``, at eight threads. The channel input is registered before the headroom peak, as ``place-ingress``
asked.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
   * - Global placement
     - -27.0
     - -107.2
   * - Detailed placement
     - -29.8
     - -129.2

The worst path ran through the product stage of lane 2, from ``u_lanes.u_lane[2].u_mac.ir_low_1[8]`` to
``ir_2[31]``. Hold with ideal clocks was -5.8 ps. SLVT cells were 8.0% of instances after synthesis and 5.0% after
placement. Scan stitching made 16 chains of 905 and 906 flops, with 2 lockup latches, and left out the 52 TAP flops
and the 4 reset synchronizer flops. The floorplan check measured 58.69% utilization over the L.

The run reached the 5% target. ``signoff run --early`` on this placement failed on the constraints of ``trst_n``,
which then had the port budget of the TAP's data inputs. The constraints now treat it as an asynchronous reset,
bounded to one ``tck`` period without a removal check, as the plan's Resets section explains, and the early run of
``place-margin`` passes. The log of the run was not kept, so the figures above are
as recorded at the time, and the full path report is not available.
