Dottyback-SLNR design review
============================

The plan was reviewed against the requirements before any design work, by reviewers who had no part in writing it. They worked concrete cases through the plan (ordinary operation, limits, errors and mode changes, and budgets), recomputed its budgets and reported only faults that they could show with a failing case. Every finding was fixed in the plan and the interface document, or kept with a reason. Rows 15 to 19 were found after the review and are handled in the same way.

Testbench runs are named by their ``+test`` plusarg, for example ``test=workload``. Every high finding has a test or run that covers it.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The throughput count left out the forward solve of the start vector, and the serial chain of 8 to 10 cycles per column stays exposed in columns 16 to 31 even with two users interleaved. Recounted, a user-subband takes 22,800 to 24,600 lane-cycles against the limit of 22,000.
     - high
     - The triangular solves are taken out of the iteration. G = L^-1 H_k is formed once by four independent forward solves, and a single back solve follows the iteration. About 17,000 multiply-accumulates, or 18,500 lane-cycles.
     - cycle model, ``test=workload`` (``FIGURE`` lines against the limit)
   * - 2
     - A factor memory delivers one word (two entries of L) a cycle, which cannot feed four lanes on one user. Column by column, a Cholesky needs about 3,240 accesses in 2,976 cycles. The macro has no write mask, so a lone 32-bit write costs a read and a write.
     - high
     - The Cholesky takes two columns a pass, so every word read feeds two multiply-accumulates (about 1,750 accesses). Rows j and j+1 are held in registers. The plan carries a bandwidth row for every memory and phase.
     - cycle model, ``test=workload``
   * - 3
     - Both users kept their working vectors in ``u_work[3]``. A pair of solves needs about 328 accesses in 264 cycles, with the channel products on the same port.
     - high
     - G overwrites H_k in the channel set being processed and is read four words a cycle. Vectors are held in lane registers during the iteration.
     - cycle model, ``test=workload``
   * - 4
     - A lone user at 30 dB with the floor at the noise level. R is stored at 16 bits, and its rounding moves the eigenvalues of Q_k by up to about 23 LSB, so Q_k was indefinite in most random draws and a negative pivot reached the reciprocal square root.
     - high
     - Diagonal loading D = max(NOISE_FLOOR, DIAG_FLOOR), with DIAG_FLOOR 12 LSB by default, as the precision study chose. A pivot at or below zero is clamped, counted in ``PIVOT_COUNT`` and flagged in the weight packet.
     - ``make study`` (SLNR loss, 0 to 30 dB), ``test=lone_user`` (lone user and forced non-positive pivot)
   * - 5
     - ``reg_rst_n`` in iteration 8 of 10 returns the count to 6, so an equality stop never fires and the core hangs. A one-cycle ``reg_clk`` strobe is seen on two ``clk`` edges.
     - medium
     - The core shadows its configuration in ``clk`` at every subband start and keeps it through ``reg_rst_n``. Signals from ``reg_clk`` to ``clk`` are levels or toggles, and signals back are levels, counts or sticky flags.
     - ``test=rst_reg``, ``test=cfg_change``, ``test=axi`` (one clear per command), sign-off crossings
   * - 6
     - ``rst_n`` at beat 7 of a weight packet drops ``wgt_tvalid`` without ``wgt_tlast``, and the receiver joins the next packet to it. On the channel side, the first beat after release (beat 600 at the source) is taken as beat 0, and every later subband is offset.
     - high
     - Both streams mark the first beat in ``tuser``. After reset, ingress discards beats until a first beat. The beat count is checked at ``chan_tlast``, and a short or long packet discards the set and is counted.
     - ``test=rst_core`` (reset in mid-packet on each stream, transfer in the first cycle after release), ``test=short_packet``
   * - 7
     - ``MBIST_RUN`` loaded at channel beat 300 takes all twelve macros while ``chan_tready`` stays high. The other 724 beats are accepted and lost, and egress sends weights computed from March data.
     - high
     - ``MBIST_RUN`` first holds the core at a user-subband boundary, with the open channel and weight packets finished, and only then runs. Afterwards the core restarts as after ``rst_n``.
     - ``test=mbist_traffic``, ``test=mbist_fault``, MBIST simulation on the final netlist
   * - 8
     - The scan-mode level passed through a scanned ``sync_2ff``. The first shift clock loads chain data into it, the clock gates and reset bypass drop out, and the shift fails although timing under case analysis passes.
     - high
     - Scan mode is a static TAP level and is not synchronized. The TAP and scan-mode flops are not scanned, and no chain ends on a synchronizer's first stage.
     - scan-shift simulation through every chain on the final netlist, sign-off crossings
   * - 9
     - Twelve macros at 6 mW are 2.6 W/mm2 over the L, near 3.7 W/mm2 with logic, and about 12 W/mm2 along the west column. Scaled from a 50 um bump array that measured 1.3% at under half this density, the drop is 3 to 8% against the 2.4% bar.
     - high
     - The grid is sized from the drop equation: wide, dense M8 and M9, M7 over every macro column and the lanes, M5 and M6 over each macro, and bumps modelled as pad footprints. Drop is checked on the first placed design.
     - sign-off power and ir at the slow corner: 1.25% on VDD and 1.12% on VSS against 2.4% (run ``route-third``), after 2.66% and 3.10% in ``route-second`` moved the bump rule
   * - 10
     - The first limits could pass IR without testing the requirement. They had no feed points, took macro power from the Liberty (about 2.8 mW, under half of 6 mW), and the planned run added 6 mW on top for 8.8 mW a macro.
     - high
     - Power is taken at the slow corner with 3.23 mW added to each macro, so an active macro counts 6 mW. The bump feed points join the limits with the outline at RTL freeze. The power script reports both workloads, and the worse one is signed off.
     - sign-off power and ir, power script on ``test=workload`` and the MBIST run
   * - 11
     - A cell ceiling of 100,000 lets a netlist three times the estimate pass.
     - medium
     - None. The ceiling is kept, because synthesis settings alone move the count by half and a tighter bar could fail a correct design. The planned 50,000 is held by the count at first synthesis and the choice of LANES against it.
     - cell count at first synthesis, in the run table and the README
   * - 12
     - The 16-cycle diagonal loop did not fit its own pipeline. After the broadcast, operand, multiply, combine, accumulate, shift and write stages give 19 cycles.
     - medium
     - The scaling multiply bypasses the accumulator into a rounder with a fixed shift, the reciprocal square root's exponent is folded into the column's exponent, and the unit has 5 stages. That gives 15 cycles.
     - testbench assertion on the loop count, in every run
   * - 13
     - The constraints assumed no skew between the ``clk`` and ``reg_clk`` ports, although the divider is outside the block and hold uncertainty is only 8 ps.
     - medium
     - The 25 ps either way that the integration notes allow between the two ports is added to the uncertainty of every path between ``clk`` and ``reg_clk``, because the sign-off tool takes no source latency window on a generated clock.
     - sign-off timing in every mode at the slow, typical and fast corners: ``reg_clk`` port registers within 10.3 ps of their mean, hold +6.7 ps (run ``route-third``)
   * - 14
     - The 888 macro inputs need 50 ps of hold at every corner, which takes 1,800 to 4,400 hold buffers that the estimate left out.
     - low
     - The buffers are counted in the area estimate, and the wrappers' input registers are placed at the macro pins.
     - hold at the fast corner in sign-off timing, which passes at every macro input (run ``route-third``)
   * - 15
     - Power iteration from the first channel vector. With cross-polarized ports on separate halves of the array, the whitened ports are orthogonal, so an iterate that starts on the weaker port stays there for good. A zero first vector gives the reciprocal square root of zero.
     - high
     - Power iteration runs on the 4x4 Gram matrix G^H G from all four unit vectors, and the start with the largest growth is kept. Then v = G u. A user with no valid start, or with zero power after the back solve, gets zero weights and a flag.
     - ``test=lone_user`` (cross-polarized case), ``make study``
   * - 16
     - After a discarded channel packet, or ``rst_n`` alone, the weights can be applied to the wrong subband, because packets carry no subband identity.
     - high
     - ``chan_tuser`` carries the subband index on beat 0. Egress returns it with the user slot in ``wgt_tuser`` of beats 0 and 1.
     - ``test=short_packet``, ``test=rst_core``
   * - 17
     - ``reg_rst_n`` near a subband start can load default or mixed configuration into the core's shadow registers.
     - medium
     - The core sees ``reg_rst_n`` through a two-stage ``clk`` synchronizer and stops copying. The configuration registers clear synchronously on the fifth ``reg_clk`` edge, after the core has stopped.
     - ``test=rst_reg``
   * - 18
     - With ``trst_n`` released through a synchronizer, the TAP misses its first two ``tck`` edges.
     - medium
     - The TAP resets asynchronously, straight from ``trst_n``. Release ``trst_n`` with ``jtag_tms`` high.
     - ``test=rst_tap``
   * - 19
     - Three lanes with a fixed half-and-half split between the two users in flight leave one user on a single lane, and the throughput limit is missed.
     - high
     - Users are taken one at a time, and every lane can take any job of the user in progress in every cycle, so no lane is left idle by a fixed split. This brought a user-subband from 26,286 to 9,882 cycles at 3 lanes. The limit is still missed, at 29,646 lane-cycles, and stays on the pending list with the cycle model's account of where the cycles go.
     - cycle model at 3, 4 and 5 lanes, ``test=workload`` (``FIGURE`` lines)

Review of the second user in flight
-----------------------------------

The schedule with a second user in flight (plan, Second user in flight) was reviewed against the requirements before any RTL, by a reviewer who had no part in it. The reviewer worked the concrete cases of ``rst_n`` and ``reg_rst_n`` alone, MBIST_RUN, a discarded channel packet, weight back-pressure, a configuration change at the subband start, the diagonal loop and the bank and port budgets through the plan and the cycle model, and checked the model's figure. The model's faults were fixed in the model, and each new check was seen to fail once on the old code. The design faults went into the plan's Hazards list before the schedule was built in release 1.1. The corrected model gave 7,852 cycles per user-subband, against 7,538 before the review, and the built schedule gives 7,308 in the workload run (plan, Second user in flight).

The reviewer found no fault in ``rst_n`` alone (every program clears, and the weights in flight are lost as the interface says), in the parity of the factor areas under a change of ``SERVED``, in the macro addresses of the two factor areas, or in the token queue (it peaks at four). No schedule within the same resources was found that reaches 7,333 cycles.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The model started the next subband's R when the last user to finish was admitted, not the last user of the subband. R of subband 1 wrote ``u_work[0]`` from cycle 54,649 while user 7 of subband 0 still read R there in Q until 61,274.
     - high
     - The model now takes the last user by subband and slot, and asserts that no entry of R is written before that user's Q has ended. The figure rose from 7,538 to 7,620 cycles per user-subband.
     - model assertion, seen to fail with the old start rule
   * - 2
     - The three-lane power rounds ignored the shared result slots. With two programs, 114 power waves ended on a lane whose two slots were both held (first at cycle 67,403, lane 1).
     - medium
     - Every wave now takes a slot whenever more than one program is in flight, and a power wave keeps it until its one-lane partner has rounded it.
     - model assertion that no wave ends on a lane with both slots held
   * - 3
     - The clamp reciprocal in ``chol_diag`` is single and untagged. The next R's clamp steps reload it while the last user of the present subband still factors, and a pivot clamped after that is scaled for the next subband's loading. A pivot that reaches the diagonal unit inside the clamp window is taken as the clamp value.
     - high
     - The plan's Hazards list asks for two clamp registers chosen by subband parity and a requester tag on every diagonal-unit result. The built sequencer has both, and every diagonal-unit read carries its requester's bank, not the bank in use.
     - ``two_user_tb`` runs ``clamp_floor`` (NOISE_FLOOR changed at every subband start, clamped pivots in the last user, against the reference model) and ``clamp_lone`` (one served user beside the next R), and the assertions ``clamp_tag``, ``pivot_tag`` and ``pivot_bank`` in ``seq_ctrl``. Both runs failed on the first two-context build, which took the bank in use (runs/two-user.rst).
   * - 4
     - The diagonal loop's read-back of ``u_work[3]`` met another program's read of that macro in 136 of 1,024 columns. With the older program's address first, the loop takes 17 cycles and ``loop_within_16`` fails.
     - high
     - The pivot write and read-back now take ``u_work[3]`` ahead of every wave and late word in the model, and the plan states that priority.
     - model assertion that the loop's write and read-back are never delayed, and ``two_user_tb`` run ``loop_users`` (8 users, three subbands back to back, two users in flight, under ``loop_within_16``). The loop peaks at 16 cycles.
   * - 5
     - Late initial words looked only at the writer, while the words of L were counted as stall cycles. 50 late words found no free cycle on their macro.
     - medium
     - The words of L now go through the writer eight cycles after their wave's dispatch.
     - the model's assertion that no late word misses its accumulate stage
   * - 6
     - The RTL gates a Cholesky column's last term on the whole retire pipe, which holds the other program's tokens in 498 of 992 gated first waves. Under weight back-pressure the retire engine stops in its output state, and a fixed 20-cycle turnaround would read a column that is not yet written.
     - medium
     - The plan's Hazards list now states the gate as this program's previous column having landed, by tag.
     - ``two_user_tb`` run ``stall_out`` (``wgt_tready`` held low for over 10,000 cycles three times while a packet is partly sent, with two users in flight, against the reference model). The built column gate follows the writer by column and row, but no run is known to hold a term on it, so a fault in the gate may not be caught.
   * - 7
     - The writer queue was unbounded in the model (up to 8 jobs), while the RTL has 3 entries, and the tokens that wait for an idle writer were not modelled.
     - low
     - The model's writer is a queue of three jobs with the RTL's idle rule for those tokens, with two users.
     - ``model/test_cycle_model.py`` (figure pinned at 7,852)
   * - 8
     - With doubled configuration shadows, ``reg_rst_n`` can make the sequencer skip the copy at the next R's start, which would then run on the shadows of two subbands before.
     - medium
     - The plan's Hazards list now says to copy from the other bank when the copy is skipped.
     - ``two_user_tb`` runs ``reg_reset`` (pulses of ``reg_rst_n`` at offsets taken from the observed packets, with starts inside the reset) and ``reset_shadow``. The copy from the other bank is built. With two users in flight the run's channel sets are used up after seven trials, so the trial that starts from idle with the copy skipped is left out.
   * - 9
     - With set A full until its last user ends, a short packet for the next subband leaves A as the only full set, and the present start test would run R on A again and send duplicate packets.
     - medium
     - The plan's Hazards list now says that the next R takes the other set, and only once it is full.
     - ``two_user_tb`` run ``short_late`` (a short packet and a packet without its first beat, in both orders, at four offsets during the last users of a subband). It also found that the next R's register word and the last user's memory word could share the one initial-value bus in a cycle, which is fixed, with the assertion ``one_initial_word``.
   * - 10
     - The interface does not say what MBIST_RUN does to two users and the next R in flight, and the hold grows from about 9,900 cycles to about 20,000.
     - medium
     - The plan's Hazards list gives the outcome (admit no new program, finish both users, abandon the next R), and the interface (Memory BIST) states it with the hold measured in the built schedule, up to 13,668 cycles.
     - ``two_user_tb`` runs ``mbist_next`` (MBIST_RUN at four points around the last packet and the next R, counting packets and hold time) and ``mbist_restart``. The second found that the ingress took the first beat of a packet on the edge on which the restart resets it, which is fixed.

Release 1.2
-----------

Release 1.2 changes no RTL, constraint, flow or synthesis script, so no design was put to review. The race that
release 1.1 listed between the ingress's headroom of user slot 15 and the start of the next subband was tested on
the release 1.1 RTL. The start copies that headroom one cycle before the ingress writes it, but no output reads it,
so the race needed no fix.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - An idle sequencer starts R on the cycle after ``set_full`` rises and copies the headroom of user slot 15 from the packet before, which the ingress replaces one cycle later (x, 1 and 5 in place of 1, 9 and 3 at three starts).
     - none
     - No fix. The core reads only the headroom of served users, slots below ``SERVED`` (at most 8), so slot 15 is always a neighbor. The plan's Hazards list (Last headroom) and the interface (Channel stream) state the rule for later changes.
     - ``two_user_tb`` run ``late_headroom`` with the ingress probe in ``make sim`` (``runs/eco-headroom.rst``)

Release 1.3
-----------

Release 1.3 changes the sequencer's issue logic (plan, Issue structure). That subsection was given, with the plan's Built schedule and Hazards, the interface document and the requirements, to one reviewer who had no part in it and saw no RTL. The reviewer worked cases through the text and reported nine findings and eight claims without evidence. Each was checked against the RTL and the runs below. Five findings were faults of the text only, where the design already did what the reviewer asked, and the text now says so. Two changed the interface or the plan's figures, and none changed the RTL. The claims without evidence got the runs and assertions named in the last column (run ``issue-trace``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - An older wave held at its gate still forms requests, and the read address takes the older context's request while the younger is served on that memory. A pivot read-back or a retire write on a memory with a pending wave request takes the wave's address.
     - high (text)
     - No RTL change. "Issuing" means holding lanes, gated or not, and the younger context gives way to every request of such a wave, so it is never served there. Sequencer reads and writes take the port ahead of the waves in the port merge, and no wave is served on a busy memory. The plan now says both.
     - assertion ``read_address``; run ``issue-trace`` (every port request and address equal to release 1.2's in all 27 runs)
   * - 2
     - The token held for one cycle is invisible to the solo, MBIST and phase-end drain checks and to the queue room, so a solo wave or MBIST could start beside a retiring wave, or a token could be lost under back-pressure.
     - high (text)
     - No RTL change. The first stage of the delay line marks the wave in the hold cycle, and every drain check reads the delay line. The queue-room assertion covers the held token, and the hold is reset. The plan now says so.
     - assertions ``token_seen`` and ``token_room``; runs ``stall_out``, ``backpressure``, ``mbist_next``, ``rst_core``
   * - 3
     - The step end from requests as listed omits release 1.1's rule that the younger context waits while the older one asks for the initial-value bus.
     - high (text)
     - The RTL has the rule. The plan's list now gives every term of the step end by context.
     - assertion ``step_served`` (step end equal to the grants' form in every run)
   * - 4
     - ``start_want`` formed from a context's own registers would leave out the solo wait and the held slot of the other context, so the schedule would change.
     - medium (text)
     - No RTL change. The place that ``start_want`` reads carries the checks of release 1.2's ``fit``, and ``start_want`` includes the solo waves. The plan now says so.
     - run ``issue-trace``; assertion ``one_start``
   * - 5
     - An alignment wave that takes its shift at its start could use an exponent that a late growth of the last solve row changes.
     - medium (text)
     - No RTL change. The alignment waves start only once the solve's rows have left the retire engine and are never gated. The plan now says so.
     - run ``issue-trace``; the testbench's weights against the reference model
   * - 6
     - The interface's throughput bound of 72,480 cycles a subband "at most" is broken by one interval of the workload run (72,506 cycles).
     - medium
     - The interface now states the bound as a mean over the steady state, which is what the throughput run checks, and names the longest interval.
     - ``two_user_tb`` run ``throughput``
   * - 7
     - The block's cell count lies far above the specification's estimate of 50,000, so the outline and utilization would not hold.
     - none
     - The figures are of the whole block. The outline is frozen and placement reports its utilization in every run (50.7% in ``release-1.3``). The lane count is set in the plan (Lane count).
     - ``make check-floorplan``
   * - 8
     - The 150-cycle cost given for registered requests is the cost of taking out the ``ahead`` rule, not of registering the requests.
     - low
     - The figure is removed, and the plan says that registered requests were not modelled.
     -
   * - 9
     - Two figures were rounded down (13% for 13.8%, 1.01% for 1.02%), and release 1.2's synthesis row was built under a relaxed aim.
     - low
     - Corrected. The table notes that the relaxed row does not compare.
     -

The claims that lacked evidence now have it: the cycle-for-cycle schedule (run ``issue-trace``), the claims of the older step (assertion ``one_start``, run ``issue-trace``), one start and one port a cycle (``one_start``, ``one_port``), the runs behind ``step_served`` and ``read_address`` (``make sim``, sign-off's bench, coverage and mutant runs), the token's path to the retire engine (``token_seen``) and the synthesis estimate (runs ``sequencer-rework`` and ``release-1.3``). The packed-order table is built from the search itself at elaboration. No testbench run brings both contexts to the memory port in one cycle, even with the younger context's port claim ignored, so ``one_port`` was seen to fail only on a copy that sets the flag of both contexts.

Areas the review did not reach
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Area
     - Where it stands
   * - Crowding at the bend (about 2,500 to 3,000 um2 of cells near 4,000 um2 of space)
     - The first global route overflowed by 2,998 tracks on M2, M4 and M6 above the two macro pairs of the south edge. The placer's routability pass halved that, and detailed routing ends without violations (runs ``route-first`` to ``route-third``). The lanes are not kept at the bend, since the placer does not hold them there without a region (the plan's Floorplan section).
   * - Port skew
     - Covered by sign-off timing, which checks the port budgets and the skew at the port registers in every mode. The ``clk`` to ``reg_clk`` window is row 13.
   * - Accumulator and block-exponent overflow
     - The plan's Arithmetic section now defines every shift and saturation and keeps every accumulated value within 40 bits, the diagonal of Q with the loading limited to 32,768. The model stops with an error when an accumulator leaves 40 bits, and ``make study`` reports the widest value and the saturations at every step for users at 0 to 30 dB. The RTL matches the model bit for bit in every testbench case. Channels at full scale on all 16 slots, with ``DIAG_FLOOR`` 65,535, are covered by ``test=full_scale``.
   * - Long back-pressure on the weight stream
     - Covered by ``test=backpressure``. The core stalls, nothing is lost, and ``chan_tready`` stays low once both channel sets are full.
   * - Exact scan-chain counts
     - Placement stitches 16 chains of 905 and 906 flops with 2 lockup latches, and ``make check-floorplan`` holds them to the 2% bound in CI (run ``place-margin``). ``make gate-scan`` shifts a pattern through every chain of the final netlist, and ``make final-layout`` checks the lengths and a lockup latch at every change of clock or leg on the routed design (run ``route-legs``).

Release 1.4
-----------

Release 1.4 resets the crossbar's ``diag_valid`` by a functional ECO on release 1.3's routed database (plan, Resets). Before the database was changed for the release, the requirements, the interface document, the plan's Resets section (with the class of every register without a reset of its own and the plan of the ECO) and the patch were given to one reviewer who had no part in the work and saw no RTL or run. The reviewer reported ten findings. The ECO stage had been tried on the same patch while it was written. The plan that the reviewer read formed ``logic_rst_n`` anew from two gates beside the reset flops. The ECO now takes the nearest existing net of it, which keeps its new wires short and the hand-off abstract unchanged, and no finding depends on that choice.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A ``rst_n`` pulse shorter than a ``clk`` period, or one that falls in the first synchronizer flop's setup window, is sampled by no edge or takes effect an edge late. The interface allowed a reset "at any time" and promised the third edge. A short ``reg_rst_n`` can reach ``u_sync_cfgrst`` and miss ``u_rst_reg``.
     - medium (text)
     - The interface now asks for each reset held for at least two edges of its clock with the clock running, says that the core resets completely from one sampled edge, and counts edges from the first that samples the reset, one later when the fall meets the first flop's setup window. The integration notes' reset length follows the runs (target table of run ``eco-reset``).
     - run ``reset-length`` at one and two edges on the patched RTL and the ECO's netlist
   * - 2
     - Only one directed run found ``diag_valid``. The audit holds the resets asserted, so its 652 flops defined on a later edge are exactly those that can carry a stale value through a one-edge reset, and they were classed by reading the RTL.
     - high
     - ``make reset-one-edge``: every flop unknown, one reset edge, idle inputs, then 30 edges. No flop that the reset defined may turn unknown, and no output may be unknown except data outputs whose valid is low. It is run on both netlists.
     - ``make reset-one-edge`` on release 1.3's netlist and on the ECO's
   * - 3
     - The table omits registers without reset, such as the ``CLEAR_COUNTS`` toggle and ``u_sync_cfgrst``, yet sums to the audit's count.
     - medium (text)
     - Both reset on the first edge with every reset asserted (the toggle from the core reset, the synchronizer from ``core_rst_n``), so they are not in the audit's list. The plan now defines the table's population by the audit, and the counters keep their values under ``reg_rst_n`` alone, as the interface says.
     - ``make reset-audit``; the testbench's ``rst_reg`` run
   * - 4
     - The netlist runs of ``reset-length`` cannot fail: the netlist has none of the RTL's assertions, and the weights stay right in release 1.3 too.
     - medium
     - The netlist runs read the crossbar's and the diagonal unit's flops by name and fail when ``diag_valid`` is not 0 after a reset edge, or a diagonal result returns before a new request. One-edge pulses land while a request is in flight.
     - ``make reset-runs-netlist`` on release 1.3's netlist (fails) and on the ECO's (passes)
   * - 5
     - The ECO chooses AND or OR from the RTL's reset value. A flop that stores the complement would be held at 1.
     - low
     - Synthesis keeps every register's polarity (the plan now says so), and the equivalence proofs would stop a wrong phase.
     - ``make eco-equivalence``; sign-off ``equiv`` and ``rtl``
   * - 6
     - The plan re-runs only ``reset-length`` on the ECO, though scan shift, MBIST and the four-state run are required on the final netlist.
     - medium (text)
     - Every own check runs on the ECO's netlist and layout in ``make signoff``, and the plan now lists them.
     - ``make signoff`` (``gate-scan``, ``gate-mbist``, ``control-x``, ``workload-power``)
   * - 7
     - The interface says that scan mode holds the core in reset, and also that patterns set the resets through the synchronizers. If scan mode forced the reset, the rebuilt ``logic_rst_n`` would lack that term.
     - medium (text)
     - Scan mode holds only egress in reset and stops ingress. ``logic_rst_n`` has no scan term in the RTL, and the ECO takes an existing net of it. The interface now says so.
     - sign-off ``equiv`` and ``rtl``; ``make gate-scan``
   * - 8
     - "None of them needs the others" is false at power-up: without ``trst_n``, scan mode and the test hold are unknown.
     - medium (text)
     - The interface now makes ``trst_n`` at power-up the condition, as the integration notes' power-up steps already do.
     - ``make control-x`` (all three resets asserted at the start)
   * - 9
     - The ECO runs on a rebuilt database. If placement or routing differed, the ECO would start from another layout.
     - low
     - The ECO stage and ``make signoff`` stop unless the rebuilt final DEF has release 1.3's SHA-256 (``eco/release-1.3.sha256``). The fillers that the ECO displaces are listed in the build folder.
     - ``make base-check``
   * - 10
     - The interface says that only ``rst_n`` and ``CLEAR_COUNTS`` clear the counters, and its MBIST section adds the restart. ``STATUS`` reads 0 at reset but ``CORE_RESET`` is 1 while ``rst_n`` holds. The plan spoke of a third ``reg_clk`` stage where there are two after the synchronizer.
     - low (text)
     - The text now names the restart, says which reset values the read-only registers have, and names ``config_rst_delay``.
     - the testbench's ``rst_core``, ``rst_reg`` and ``mbist_traffic`` runs

Release 1.5
-----------

Release 1.5 lays the design out again with the reset of ``diag_valid`` in the RTL, spare cells for metal-only
fixes and a power recovery stage (plan, Spare cells, Clock trees and Routing). Three findings on the record of
release 1.4 came first. The plan's Spare cells, Clock trees, Routing and Resets sections and the scripts behind them
were then given to one reviewer who had no part in the work and saw no run or report. The reviewer reported nine
findings, numbered 4 to 12 below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The record of release 1.4 counts 147 passing runs of a copy of the RTL whose sequencer overwrote its 129
       registers without reset in every reset cycle, a copy that was not kept.
     - medium (text)
     - A committed generator writes that copy under the build folder, and ``make reset-runs-overwrite`` runs 168
       reset runs (the 147 and the clamp window) and 28 four-state runs on it. A copy that also overwrites the
       sequencer's state fails 117 of 168.
     - ``make reset-runs-overwrite``, ``make test-reset-runs-overwrite`` (run record Reset ECO, Overwrite check)
   * - 2
     - The router's timer and sign-off's differ on single paths (+22.0 against +45.0 ps on
       ``u_diag.pivot_pipe[4]`` to ``u_xbar.b_data[79]``), and the repair margins were set from a setup aim.
     - medium
     - ``make timer-correlation`` compares the two timers on the 200 worst setup and hold endpoints of ``func`` and
       ``shift``. The power recovery's margin comes from its table of release 1.4 and is checked on release 1.5's.
     - ``make timer-correlation`` (run record of release 1.5, Timer correlation)
   * - 3
     - The worst setup paths of release 1.4 are 31 cells deep, and the RTL is locked.
     - medium (text)
     - The record gives what the new placement and the freer repair do for them, with the depth of the ten worst
       paths of the release run.
     - ``make signoff-paths`` (run record of release 1.5, Worst paths)
   * - 4
     - ``take_spare`` freed a spare's inputs without taking off the hold that the placement stage gives spares and
       tie nets, so every metal-only fix stopped before its first change.
     - high
     - The hold comes off the taken spare and back onto the tie net around the change. A trial fix routes three nets
       and passes the frozen check with base layers kept.
     - ``make eco-metal ECO_EDITS=eco/trial_buffer.tcl``; sign-off ``frozen`` on the trial
   * - 5
     - An AND gate with the synchronized configuration reset does not close the one-edge window: that input is high
       again before the configuration clears.
     - medium
     - The plan's fix takes ``handshake_rst_n``, ``config_rst_delay[0]`` and ``config_rst_n``, which are all high
       only outside the window, through a NAND, an inverter and a NOR gate, and applies the result with an AND gate
       on each output: five cells of one cluster.
     - plan, Spare cells; not built
   * - 6
     - The grid does not promise 30 um beside the notch: a place just west of it can lie 42 um from the nearest
       kept point.
     - medium
     - The plan now says so, and the reach rests on the check of the placed registers, which fails beyond 40 um.
       The grid rule was kept, since the release's layout was built with it (farthest register 36.0 um).
     - ``make spares``, ``make spares-placed``
   * - 7
     - The recovery stage's floor falls below its 30 ps margin when the layout starts under it, and new
       near-critical paths full of RVT cells lie outside the sample that set the margin.
     - medium
     - Release 1.5's layout starts at +28.0 ps and ends at +27.6 ps. The correlation is measured again on the
       recovered layout, and the sign-off's setup figure is the test.
     - ``make timer-correlation`` on the release layout; sign-off ``slack``
   * - 8
     - ``take_spare`` freed every input, so a spare used in part would float.
     - medium
     - It frees only the inputs named, and the stage stops on a freed input left open.
     - a spoiled edit that frees one input and connects none stops the stage
   * - 9
     - The spare flip-flop serves ``clk`` alone and has no reset.
     - low
     - The plan names the limit. A fix in ``reg_clk`` or ``tck`` would move a spare's clock pin with its own skew
       check.
     - plan, Spare cells
   * - 10
     - The ECO stage printed its slack and routing result but never failed on them.
     - low
     - It fails on a routing violation or a negative slack.
     - ``flow/eco_metal.tcl``
   * - 11
     - The plan gives the core reset as acting on the third edge, while the synchronizer can sample a fall an edge
       late.
     - low (text)
     - The interface counts edges from the first edge that samples the reset. The plan's statement is read the same
       way.
     - run ``reset-length``
   * - 12
     - The spoiled netlist for the netlist reset runs might pass a run with a two-edge reset, since ``diag_valid``
       copies a request that has already reset.
     - low
     - The reset check reads ``diag_valid`` after the first reset edge, so the spoiled copy fails all 8 runs, those
       of two edges included.
     - ``make test-reset-runs-netlist``

Release 1.6
-----------

Release 1.6 takes findings from tests written against the interface and the plan, and from a reading of the
documents against the RTL and the runs. Rows 1 to 8 changed the RTL, the pins or comments, and each RTL row has a
test that fails on release 1.5's RTL. Rows 9 to 14 changed only the documents.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - At ``LANES`` 4 and 5, with two users of one subband in flight, one user's weights differ from the reference
       model in most parts, because a solve row's result slot is released a second time when its bit length grows.
     - high
     - The slot is released once, in the round that shows no growth (plan, Phases).
     - ``make lanes`` (``LANES`` 3, 4 and 5)
   * - 2
     - At full scale with ``DIAG_FLOOR`` 65,535, Q's diagonal wraps at 40 bits, and the user is flagged as clamped.
     - high
     - The loading added to Q's diagonal is limited to 32,768, which saturates Q[i][i] either way (plan,
       Leakage-plus-noise matrix).
     - ``test=full_scale`` in sign-off's bench and ``make sim``
   * - 3
     - A first-flagged beat with ``chan_tlast`` that cuts an open packet raises ``SHORT_COUNT`` by 1, not 2.
     - medium
     - Ingress passes a count of two events, and the counters add it with saturation.
     - ``make count-runs``
   * - 4
     - A subband whose last weight beat meets ``CLEAR_COUNTS`` is never counted, and ``LAST_SUBBAND`` keeps the old
       index.
     - medium
     - The clear acts first and the events of its edge are counted after it, which the interface states.
     - ``make count-runs``
   * - 5
     - Leaving ``MBIST_RUN`` while the hold waits for a stalled weight packet cuts the packet.
     - high
     - The hold is completed before the restart, and the interface says what leaving early does.
     - ``make sim-mbist``
   * - 6
     - An ``MBIST_STATUS`` capture that meets ``rst_n`` reads DONE with no fail flag.
     - medium
     - The fail flags change only as DONE rises and hold through ``rst_n``, and the interface states the reads.
     - ``make sim-mbist``
   * - 7
     - Every weight pin stands on the notch's south-facing edge, and the floorplan check accepts that edge alone.
     - medium
     - The side band moves to the west-facing edge, and the check fails when either edge holds no weight pin.
     - ``make check-floorplan`` and its test
   * - 8
     - The SDC and the register file's comments say that the AXI4-Lite handshake outputs fall as ``reg_rst_n``
       asserts.
     - low (text)
     - Both say that they fall after the second ``reg_clk`` edge.
     - none
   * - 9
     - The interface gives a single interval at most a few dozen cycles over the mean, while intervals range from
       about 57,000 to 86,000 cycles when served users are absent.
     - medium (text)
     - The interface gives the range and the number of intervals over which the mean holds (run ``doc-figures``).
     - run ``doc-figures``
   * - 10
     - The plan gives the reciprocal square root to about 14 bits and k[j] as 0..14.
     - low (text)
     - About 11 bits, and -1..14, with -1 only for a clamped pivot with D of 32,768 or more.
     - ``make test-model``
   * - 11
     - The plan gives the global router's held-back shares and the ``reg_clk`` delay buffer's delay wrongly.
     - low (text)
     - The shares are those of ``flow/grt.tcl``, and the delay is the release run's.
     - none
   * - 12
     - The interface gives no latency for the counters, STATUS, ``CLEAR_COUNTS`` and ``chan_tready``.
     - medium (text)
     - Bounds added, checked against the RTL and the probe of run ``doc-figures``.
     - run ``doc-figures``
   * - 13
     - The interface leaves out the reads of reserved bits, ``LAST_SUBBAND`` under a clear, the edge on which the
       write channels rise, the response at ``reg_rst_n``, the answer order of subbands and the interval at
       ``LANES`` 4 and 5.
     - low (text)
     - Each is stated where a reader looks.
     - none
   * - 14
     - The interface leaves open whether the packets already in the egress buffer count among those that can begin
       after ``MBIST_RUN`` is loaded, and the edge from which ``reg_rst_n`` holds the copy back.
     - low (text)
     - Both are stated.
     - ``make sim-mbist``
