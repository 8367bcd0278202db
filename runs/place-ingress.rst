Placement with the channel input unregistered
=============================================

Run of ``make place`` on the RTL with LANES 4 and the first schedule, before the schedule rework. It reached
detailed placement and failed the slow corner by 181.5 ps, with 15.1 ns of total negative slack.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
   * - Synthesis estimate
     - -320.6
     -
   * - Global placement
     - -177.4
     - -14,237.4
   * - Detailed placement
     - -181.5
     - -15,087.5

Every failing path started at a ``chan_tdata`` bit and ended at ``u_ingress.beat_peak``. The channel budget of
510 ps leaves about 440 ps inside the block, and the headroom of each user slot was computed from the port through
two five-input ORs and a chain of AND-OR gates before the first register:

.. code-block:: text

   Startpoint: chan_tdata[2] (input port clocked by clk)
   Endpoint: u_ingress.beat_peak[5]$_DFF_P_
                         510.0  510.0 v input external delay
        3   10.5   96.6   82.0  614.2 v _095035_/Y (OR5x1_ASAP7_75t_SL)
        3    3.8   45.2   82.3  696.5 v _095038_/Y (OR5x1_ASAP7_75t_SL)
       ...
                              1123.7   data arrival time
                               946.2   data required time
                              -177.4   slack (VIOLATED)

The fix was made in the RTL: ingress now takes the headroom peak from the registered beat, one cycle later, which
costs nothing because the peak is needed only at the end of the user slot. The next placement (``place-first``) has
no path from a channel port into logic deeper than the input register.
