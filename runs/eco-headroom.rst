Ingress headroom hazard: tested on release 1.1, no ECO needed
============================================================

Release 1.1 listed a race between the channel ingress and the start of a subband. The ingress records the headroom
of user slot 15 two cycles after a packet completes, while an idle sequencer can copy the set's headroom into its
shadow bank one cycle after ``set_full`` rises. A stale headroom would give a user a wrong exponent, and the weights
of that user would be wrong. The race was tested on the release 1.1 RTL, unchanged, before any patch was written.
The copy is stale as feared, but no output reads it, so release 1.2 has no ECO and hands off the release 1.1
database again.

The case and the run
--------------------

The case ``late_headroom`` (``python3 model/gen_cases.py``) has four subbands of eight served users. User slot 15 is
a neighbor whose largest sample has 14, 10, 6 and 12 bits, so its headroom is 1, 5, 9 and 3, and it differs from the
set's value before in every subband. The served slots take 9 to 16 bits, shifted in each subband. The generator
checks both properties.

``test=late_headroom`` of the second testbench writes the configuration and ``ENABLE`` first and then streams. It
makes R start on the cycle after ``set_full`` rises three times: subband 0 on the idle core after ``ENABLE``,
subband 2 in mid-stream (its packet is held back until subband 1 has sent the packet of user 6, so that the
sequencer waits for the set beside the last user of subband 1), and subband 3 on the core gone idle again. Subband
1 follows subband 0 back to back. Every weight packet is compared with the model.

A probe (``tb/ingress_probe.sv``) reads the RTL's signals. For every start it prints the cycle, counted from the
cycle T in which the last beat is taken, of each value that the start copies or first reads against the cycle in
which the ingress writes it. These are the set's subband index, the headroom of slot 15 and the last 16 beats in the
channel macros. It fails the run where the design reads a value before the ingress has written it, and it counts
every read of the headroom copy by the forward solve. ``make sim`` builds it into the four-state runs of the RTL.
The sign-off command's runs of the second testbench compare the weights without it, because its mutant builds do
not keep the RTL's signal names.

What the runs show
------------------

Run ``late-headroom``: the four-state simulator, ``test=late_headroom`` on the RTL of release 1.1 at commit ``9931899`` (lines shortened)::

   start 0 on set 0, subband index 70, context 0 (other S_IDLE): last beat taken in cycle T=1203; set_full T+1;
     copy T+2; subband index written T+1, copied 70, set holds 70; slot 15 headroom written T+3, copied x,
     set holds 1; first read of the set T+6; beats written/first read 1020:T+0/T+589 1021:T+1/T+589
     1022:T+2/T+654 1023:T+3/T+719; least margin over the last 16 beats 80 cycles (beat 1009)
   start 2 on set 0, subband index 72, context 0 (other S_RUN in S_F_NEXT, user 7 of subband index 71): last beat
     taken in cycle T=143634; set_full T+1; copy T+2; subband index written T+1, copied 72, set holds 72;
     slot 15 headroom written T+3, copied 1, set holds 9; first read of the set T+415; ... least margin over the
     last 16 beats 490 cycles (beat 1009)
   start 3 on set 1, subband index 73, context 0 (other S_IDLE): ... copy T+2; ... slot 15 headroom written T+3,
     copied 5, set holds 3; ... least margin over the last 16 beats 80 cycles (beat 1009)
   start 3 (subband index 73): slot 15 headroom copied 1 cycle before its write and never read; the forward
     solve read slots 0 1 2 3 4 5 6 7, and slots >= SERVED are never read
   4 starts; the forward solve read the headroom 32 times, 0 of them of a slot >= SERVED
   BENCH PASS

.. list-table:: Values that a start copies or first reads, against the ingress's write
   :header-rows: 1

   * - Value
     - Ingress writes it
     - The start copies or first reads it
     - Outcome
   * - ``set_full``
     - edge T+1
     - seen in cycle T+1, copy on edge T+2
     - the earliest start, at each of the three timed starts
   * - Subband index
     - edge T+1, with ``set_full``
     - copied on edge T+2
     - correct at every start, with no cycle to spare
   * - Headroom of slot 15
     - edge T+3
     - copied on edge T+2
     - stale at starts 0, 2 and 3 (x, 1 and 5 in place of 1, 9 and 3), and never read
   * - Headroom of slots 0 to 7
     - at least 509 cycles before T
     - read by each user's forward solve
     - 32 reads, each equal to the set's final value
   * - Last 16 beats in the macros
     - edges T-15 to T+3
     - first read 80 cycles after the write at the least (490 at the mid-stream start)
     - no read before its write

The core reads the headroom only at the start of a served user's forward solve, for slots 0 to ``SERVED - 1``, and
``SERVED`` is at most 8. Slot 15 is always a neighbor-cell user, which only adds to the total covariance, and the
covariance takes its exponent from the data, not from the headroom. No interlock holds the copy back. The stale
nibble is harmless because nothing reads it. The plan lists it under Hazards (Last headroom) for any later change
that reads a neighbor slot's headroom, and the interface document (Channel stream) gives the rule between a
completed packet and the start.

Verilator, with the probe built in by hand (``--binary --timing -O2``), printed the same cycles. The only difference
is the uninitialized copy at start 0, which reads 0 there. The sign-off command's coverage check ran all twelve
runs of the second testbench, ``late_headroom`` included, in Verilator and passed them.

Bad inputs
----------

Each fault below was planted in a copy of the RTL or bench outside the checkout, and each run ended ``BENCH
FAIL``:

.. list-table::
   :header-rows: 1

   * - Fault
     - What reported it
   * - ``set_subband`` written two edges late (T+3)
     - the probe (``copied subband index x at edge 1205, and ingress wrote 70 at edge 1206``), and packets with the
       wrong index
   * - Ingress's macro writes delayed by 100 cycles
     - the probe (``macro u_chan_buf[2] address 248 read at edge 1271 before ingress wrote it``). The weights still
       matched, because the stale words fall in R's first pass only, which finds the diagonal's exponent
   * - All 16 headroom nibbles written with slot 15's
     - the probe (``forward solve read headroom x of slot 0``), and weight mismatches
   * - Sequencer runs one user more than ``SERVED``
     - the probe (``forward solve read the headroom of slot 8, SERVED is 8``), and weight mismatches
   * - Bench without the pause before subband 2
     - the run (``R of subband 2 started 53699 cycles after set_full, not on the next cycle``)

The case generator's own check failed, as it should, when slot 15 was given the same value in subbands 0 and 2.
The probe's figure of the least margin over the whole set counts only reads that come after some write of the word,
so on a faulty design it can read better than the last 16 beats do. Its errors are reported on their own.

Why there is no ECO
-------------------

Every run passed on the release 1.1 RTL, and the one stale value is never read, so there is no race to remove.
The database of release 1.1 therefore stays the one that is handed off. Nothing was written to ``eco/``, no ECO
stage or ECO sign-off configuration was added, and no patch went to review. The rebuild from this commit's
unchanged RTL, constraints, flow and synthesis script gives the release 1.1 final DEF again, byte for byte (SHA-256
``4173d0ff267e10e7c92e8a67d7d2dfbd0160ae3eed99f225f53ffadd2060f0ea``), in ``make gds`` from an empty build folder.

The assertion ``power_tag``
---------------------------

With Verilator's random register start, the assertions of the sequencer can fail at the falling edge of 1.017 ns
and never later. They are judged when the core's synchronized reset reads 1. The reset synchronizer is two flops
without a reset of their own. Until the port's 0 has passed both flops, on the second rising edge at 1.525 ns, the
core's reset is the flops' start value, and the assertions are enabled for that one sample. There the sequencer's
own registers have just been reset, but ``diag_valid`` and ``diag_tag`` come from registers without a reset (the
valid pipe of the reciprocal square root, the tag pipe of the diagonal unit), so ``power_tag`` sees a result for
a sequencer in ``S_IDLE``. The four-state simulator starts those flops at x, so the core's reset is x and the
assertions are off. Only the assertion is judged before reset acts.

``+verilator+rand+reset+1`` sets every register to ones. Random values need ``+verilator+rand+reset+2`` with
``+verilator+seed+N``. Over 200 seeds of ``test=axi``, the core's reset read 1 at 1.017 ns in 77 and an assertion of
the sequencer failed there in 27 (``power_tag`` 15 times, ``ready_known`` 7, ``loop_within_16`` 2, ``pivot_bank`` 2,
``lanes_apart`` 1). Over all twelve runs of the design's bench with seeds 1 to 20, no assertion failed after 1.525
ns, and all 240 runs passed with the error limit raised. A hash of the sequencer's control state and of every port
output from 20 ns on was the same for all seeds and for a zero start, so no start value reaches the control or the
ports once reset has acted. No RTL change is needed, and, with no ECO, the assertion stays as it is and is listed.

The same probe found that a short mid-run ``rst_n`` trips ``power_tag`` too. The valid pipe without reset needs five
edges after the sequencer's reset to clear. With ``rst_n`` low for 4, 5 or 6 edges while a power-iteration read was
in flight, a stale result arrived after the release while the sequencer was idle, and the assertion failed. With 7
or 8 edges it did not. The sequencer reads ``diag_valid`` only in states that it cannot reach within a few cycles
of a reset, so the stale result is ignored, but that was read from the code and watched for 12 cycles only. The
integration notes ask for a reset of 8 edges or more.

A later change resets the valid bits of the reciprocal square root and holds the sequencer's assertions until the
core's reset has acted. The run record Core reset length gives its runs from random starts and with ``rst_n`` of 1 to
8 edges, on release 1.2 and on the change, and the integration notes now ask for two edges.

Release run
-----------

Run ``release-1.2`` is ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder in a fresh clone of commit
``a9d4ded``. The final DEF has the SHA-256 of release 1.1's. Its own checks all passed, and make ended with exit 0.
The run took 121 minutes: about 4 to rebuild the layout, about 72 in the sign-off command, whose ``rtl`` check took
70 beside the others, and about 45 in the own checks, of which ``workload-power`` took 32, most of them to dump its
window of 72,506 cycles (3.4 GB).

::

   PASS  equiv        6 of 6 items passed, 254 s
   PASS  electrical   25 of 25 items passed, 1265 s
   PASS  slack        84 of 84 items passed, 1271 s
   PASS  gatesim      24 of 24 items passed, 1396 s
   PASS  power        5 of 5 items passed, 1717 s
   PASS  ir           2 of 2 items passed, 1822 s
   OPEN  mutants      1 of 2 items passed, 1846 s
   PASS  rtl          7 of 7 items passed, 4203 s
   OPEN  goals        1 of 2 items passed, 0 s
   SIGNOFF OPEN dottyback (not signed off): 26 passed; open: mutants, goals; not applicable: lock, frozen, antenna, levels, faults, record

.. list-table:: Release 1.1 against release 1.2
   :header-rows: 1

   * - Figure
     - ``release-1.1`` (``8cd5691``)
     - ``release-1.2`` (``a9d4ded``)
   * - Final DEF, SHA-256
     - ``4173d0ff...a1a23d29b``
     - the same
   * - Setup, worst over four modes and three corners
     - +14.9 ps
     - +14.9 ps
   * - Hold, worst over four modes and three corners
     - +12.1 ps
     - +12.1 ps
   * - Global-route overflow, first route and after repair
     - 3 and 1 tracks
     - 3 and 1 tracks
   * - DRC (router and deck)
     - 0
     - 0
   * - Cells after synthesis
     - 86,560
     - 86,560
   * - Workload figure, cycles per user-subband
     - 7,308 (last subband)
     - 9,053 (steady state over six subbands)
   * - Goal check, lane-cycles per user-subband
     - 21,924, passed
     - 27,159, open
   * - Power in sign-off, SS
     - 99.54 mW over the whole workload run
     - 99.79 mW over one steady-state subband
   * - Power in ``make workload-power``, sustained, SS
     - 99.88 mW over the last user-subband
     - 100.07 mW over one steady-state subband
   * - Static drop at 1.25 times the worse workload
     - VDD 1.59%, VSS 1.37%
     - VDD 1.59%, VSS 1.37%
   * - Mutants, all modules and control logic
     - 22 of 30, 12 of 20
     - 23 of 30, 14 of 20
   * - Coverage, lines and branches
     - 98.7%, 97.1%
     - 98.7%, 97.2%
   * - Testbench runs in ``make sim``
     - 24
     - 25

The hand-off views equal release 1.1's except for the dates that the GDS and the SPEF carry in their headers. The
GDS differs only in the date fields of its library record and its 285 cell records.
