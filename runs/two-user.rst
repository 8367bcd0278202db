Second user in flight, built
============================

Runs ``two-user-synth``, ``two-user-route`` and ``two-user-slew`` take the sequencer with two program contexts (plan,
Second user in flight) from its first netlist to a routed layout that sign-off's timing and electrical checks pass.
Each started from an empty build folder, or redid the stages that its change reached. The bench runs that the build
needed are listed at the end.

Netlist out of reach
--------------------

The first two-context netlist missed the clock by 315 ps by the synthesis estimate, and synthesis then relaxed its
aim for the whole clock, so the lanes' multipliers, which met with 11 ps to spare in the one-user netlist, missed by as
much. The synthesis log also reported combinational loops through the resolver's ``leader``, ``grant`` and
``c_first_found``, because the two contexts were resolved in one loop whose index followed the older context.

.. code-block:: text

   one user       65,743 cells, area 18,594.2, met with 11 ps to spare
   two contexts   81,339 cells, area 20,458.0, missed by 315 ps (u_seq.wv_col[1] to u_seq.next_slot)

Kept wires on the resolver's outputs showed where the time went. The younger context's requests waited for the older
context's served requests, its start waited for the older context's start, which hangs on its resolver, and the
issue enable entered the resolver first. The sequencer now resolves the two contexts side by side, with the younger
giving way to every request of an issuing older wave, served or not. Its last term waits while the older context is
at its last term, and its wave start waits while the older context starts a wave or may start one by streaming
(``older_may_stream``). Each context's step is written with a constant index, and the issue enable gates the grants
last. Each change only delays the younger context.

.. list-table:: Synthesis estimates of the sequencer's steps
   :header-rows: 1

   * - Netlist
     - Fixed clock, 1,017 ps
     - Free period
   * - Contexts resolved in one loop
     - missed by 315 ps
     - not run
   * - Resolved by rank, younger stepped as if the older had started and as if not
     - missed by 159 ps
     - not run
   * - Side by side, issue enable last
     - missed by 103 ps, then by 283 ps after a small change (relaxed)
     - 1,028 ps
   * - Younger start against ``older_may_stream``
     - missed by 249 ps (relaxed)
     - 1,001 ps, area 21,430.8

At the fixed clock the netlist fell into the relaxed build by turns, so synthesis now runs with a free period and
keeps the best of four draws (tools/). The workload run went from 7,244 to 7,308 cycles per user-subband with these changes.

Layout
------

``two-user-route`` placed and routed that netlist with the flow of release 1.0 and then with 20% of M2 held back in
the global route in place of 30%. The first global route overflowed M2 and M6 by 3 tracks each at x 73 to 84 um,
y 47 to 57 um, where the detailed router of release 1.0 had filled at most 32% of M2.

.. code-block:: text

   M2 30%   overflow 6 first route, 2 after repair   setup +25.1 ps  hold +12.0 ps after repair
   M2 20%   overflow 0 first route, 0 after repair   setup +24.5 ps  hold +12.0 ps after repair
            detailed route 0 violations, router final setup +16.2 ps, hold +14.3 ps

Slew at the far loads
---------------------

The sign-off command's electrical check failed on release 1.0's flow with the built schedule's one-user netlist (run
``route-split``, commit ``4af239e``), with four pins over the 320 ps limit at SS:

.. code-block:: text

   fail slew/func/SS: 4 pins over; worst load_slew17017/A 0.3772 ns (at most 0.32), rebuffer322/A 0.3512 ns

All four sit on one 40 fF net from a BUFx2 to three loads 50 to 65 um away. The router's timer put the far load at
160 ps on an extraction of the same net within 4% of sign-off's (37.5 against 36.1 fF, 3.5 kOhm in both), so no
slew margin in the router reaches it. The ECO now buffers every wire over 80 um and repairs slew with a 20% margin on
the extracted wires. On the two-context layout that put 740 buffers into 640 nets, and ``two-user-slew`` (sign-off's
slack and electrical checks alone, with their own output folder) passes both:

.. code-block:: text

   PASS  electrical   25 of 25 items passed
   PASS  slack        84 of 84 items passed
   figures: period_ns=1.0172 setup_slack_ns=0.014346 hold_slack_ns=0.006276

The worst hold is an input-port path at FF, ``chan_tdata[21]`` to ``u_ingress.write_data[21]``, where sign-off
measures the input delay from a south-leg port register whose clock arrives 22 ps before the capturing register's on
the west leg. The router's session reads it with more than 12 ps to spare, so its hold repair does not touch it. A
trial with an 18 ps hold margin in the ECO left the path and its 6.4 ps as they were.

Bench runs
----------

The build needed these fixes, each found by a run of the second testbench and checked against the reference model:

.. list-table::
   :header-rows: 1

   * - Run
     - Cause
     - Fix
   * - ``clamp_floor``
     - A pivot clamped after the next R had flipped the bank in use took the next subband's clamp reciprocal.
     - Every diagonal-unit read carries its requester's bank; assertion ``pivot_bank``.
   * - ``clamp_lone``
     - The same fault in a one-user subband beside the next R, which the locked ``lone_user`` run missed because
       both of its subbands share a configuration.
     - The same fix; new case folder.
   * - ``short_late``
     - The next R's register word took the initial-value bus in the cycle in which the last user's back solve took
       it from memory, so two lanes of R started from the back solve's word.
     - Register words claim the bus, and the crossbar skips zero words.
   * - ``short_late``, ``reg_reset``
     - The testbench's own timing assumed one user at a time (a window after user 1's packet, and a resume that
       waited for a channel set that the case did not have).
     - Testbench only; trial 7 of ``reg_reset`` (a start from idle with the copy skipped) is left out in the
       two-user schedule.
   * - ``mbist_next``
     - Two weight packets begin after MBIST_RUN, since both users in flight finish.
     - Interface, Memory BIST: at most two user-subbands, hold up to 13,668 cycles in that run.

Not run
-------

The trials above ran sign-off's timing and electrical checks only. The full sign-off of the two-context layout is run
``release-1.1``.
