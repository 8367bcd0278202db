Second routed layout and sign-off run
=====================================

The flow of ``route-first`` with the scan-enable buffers renamed, port buffers, the fast corner and the layout mode
of the constraints in the clock, routing and final stages, and ``repair_clock_nets`` after the macros were hung on
the tree. The constraints and scripts were those of commit ``ee18782`` except for the reg_clk delay chain, the
macro clock buffers, the bump rule and the sign-off entries, which this run called for.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Other
   * - Detailed placement, ideal clocks
     - -40.9
     -
     - 157 input and 119 output buffers
   * - Clock trees, after repair
     - -3.1
     - +10.0
     - 3,216 hold buffers, for the shift paths and the fast corner
   * - Global routing, after repair
     - +12.0
     - +10.1
     - overflow 1,768 tracks
   * - Detailed routing
     -
     -
     - 0 violations

.. code-block:: text

   SIGNOFF FAIL dottyback (not signed off): 20 passed; failed: rtl, structure, crossings, ir, slack, clocks,
   electrical, record; open: mutants, goals
   figures: setup_slack_ns=0.024286 hold_slack_ns=-0.068824 power_mw=92.279 cell_area_um2=12535
            wire_length_um=6.8319e+05

Gate-level simulation of the final netlist, equivalence, parasitics, power and the exceptions now pass, and hold
passes at every corner in every mode but one output.

.. list-table::
   :header-rows: 1

   * - Check
     - Seen
     - Cause and fix
   * - slack
     - output hold of -68.8 ps at ``scan_out[15]`` in shift and capture, from ``u_regs.write_data[26]``
     - ``reg_clk`` arrived about 170 ps before ``clk``, whose mean arrival the port budgets count from. The clock
       stage now delays ``reg_clk`` at its port until the two are within 16 ps.
   * - clocks
     - clock slew at the typical corner of 78.5 ps against 60, at 28 pins beside ``u_chan_buf[6]``
     - the leaf that the macro hung on drove a 35 um wire; each macro now hangs on an x8 buffer beside its leaf
   * - ir
     - 2.66% on VDD at ``u_chan_buf[0]`` and 3.10% on VSS at ``u_work[3]``, against 2.4%
     - the corners had no bump of their rail within 45 to 50 um; each rail now takes every bump whose centre lies
       on the L, with VDD on the 50 um grid from the corner (plan, Bumps)
   * - electrical
     - the 16 ``scan_out`` ports had no buffer
     - ``buffer_ports`` passes over them; the placement stage now buffers them itself
   * - rtl
     - 2,027 registers' next states differ, and 658 have no partner, in the sequencer, lanes, crossbar and
       diagonal unit
     - synthesis retimes and copies these registers; both equivalence checks prove the netlists, so the units are
       listed as retimed
   * - structure
     - ``cfg_araddr[1:0]`` and ``cfg_awaddr[1:0]`` are never read
     - listed: registers are 32-bit words
   * - crossings
     - 645 unlisted crossings in capture mode, and ``reg_rst_n`` reaching the register file through the
       synchronizer's asynchronous assertion
     - ``clk`` and ``reg_clk`` are declared related, the functional inputs are listed for capture, and
       ``reg_rst_n`` is listed as another scheme with its reason
