MBIST: a withdrawn hold and the status word at rst_n
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two faults of ``u_mbist`` were found after release 1.5. Both are mended in ``rtl/mbist_ctrl.sv`` alone, and each has
runs in ``make sim-mbist`` (``tests/mbist_runs.py`` with ``tb/mbist_leave_tb.sv`` and ``tb/mbist_status_tb.sv``),
which CI runs.

A withdrawn hold cut a weight packet. The controller dropped ``hold_req`` whenever its request fell, in ``HOLD``
too, before ``hold_ack``. The top restarts the core on the fall of ``hold_req``, so ``logic_rst_n`` and
``egress_rst_n`` reset the egress while a weight packet was open and a beat was waiting for ``wgt_tready``. Every way
of leaving ``MBIST_RUN`` did it: another instruction, a ``trst_n`` pulse and Test-Logic-Reset through ``jtag_tms``.
Now ``HOLD`` keeps ``hold_req`` until ``hold_ack`` and then returns to ``IDLE``, so the restart comes only after the
egress has ended its packet. A request that returns in time continues the run. ``hold_req`` now falls only in states
that ``hold_ack`` has passed, or under ``rst_n``.

A status capture that met ``rst_n`` read DONE with every macro passing. ``rst_n`` cleared ``done`` and the fail flags
on one edge. The TAP brings ``done`` into ``tck`` through two flops but reads the flags straight from ``clk`` while
its copy of ``done`` is set, so for up to two ``tck`` edges it saw the old DONE beside cleared flags. The flags are
now loaded on the edge on which ``done`` rises and on no other, with no reset, so they are stable whenever the
synchronized ``done`` is set. The crossing keeps its structure (the same two synchronizers and the same qualified
capture), and no flip-flop was added. Before the first run, the status word still reads 0x0000, because the flags
read 0 while DONE is 0.

.. list-table::
   :header-rows: 1

   * - Run
     - Before (commit ``7d11f72``)
     - After
   * - ``mbist_leave_tb``, SERVED 2 to 4, ITERATIONS 1, stall after 2 to 8 beats, leave 500 to 2,500 cycles after
       the load by IDCODE, ``trst_n`` with ``jtag_tms`` high, or ``jtag_tms``; and one leave and return
     - 10 of 10 fail, ``wgt_tvalid 0 with beat N of a packet offered and not taken`` a few cycles after the leave
     - 10 of 10 pass, the stalled packet ends with ``wgt_tlast`` and the next subband matches the model
   * - ``mbist_status_tb``, ``u_work[1]`` failing, ``rst_n`` from -40 to +25 ns of the edge into Capture-DR
     - fails, 0x1000 at every offset from -20 to +16 ns (0x1000 at +2 ns)
     - passes, 0x1200 from -20 to +25 ns, 0x0000 at -40 and -30 ns
   * - ``mbist_status_tb``, ``u_chan_buf[6]`` failing, the same offsets
     - fails, 0x1000 from -20 ns
     - passes, 0x1040
   * - ``mbist_status_tb``, no fault, +2 and +10 ns
     - passes, 0x1000
     - passes, 0x1000
   * - ``make sim``
     - not run
     - 28 of 28 as expected
   * - sign-off bench on the RTL (``--only bench``, own output folder)
     - not run
     - 17 of 17 items passed
   * - ``make reset-runs`` (Verilator, random start, 2 to 8 edges)
     - not run
     - 168 of 168 passed
   * - four-state control outputs on the RTL (``checks/control_x.py --rtl``)
     - not run
     - passes

Lines of the runs before the mend::

    FAIL  mbist_leave_tb SERVED 2 stall after 2 beats, leave by idcode after 500 cycles (2.1 s): ERROR at cycle 26718: wgt_tvalid 0 with beat 2 of a packet offered and not taken
    FAIL  mbist_leave_tb SERVED 3 stall after 2 beats, leave by trst after 2500 cycles (1.4 s): ERROR at cycle 28520: wgt_tvalid 0 with beat 2 of a packet offered and not taken
    rst_n at +2.0 ns from the edge into Capture-DR: MBIST_STATUS 0x1000
    mbist-runs: 1 of 13 passed

The fail flags of ``u_mbist`` now have no reset. The reset audit and the crossings check of sign-off judge the final
netlist, and were not run, because no layout was built. MBIST through the TAP on the final netlist (``make
gate-mbist``) was not run for the same reason. The sign-off configuration's crossing entry for ``u_mbist.fail*`` gives
the reason that the flags hold while done is high, which is still true, but it does not say that they hold through
``rst_n``.
