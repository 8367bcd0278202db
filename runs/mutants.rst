Testbench mutants
=================

``make mutants`` runs the sign-off command's mutant check on the RTL with the testbench of this commit. It draws 30
mutants over all modules, of which the benches must catch 26, and 20 in control logic, of which they must catch 14.
The first three rows of the table below are on the RTL of ``c74e2b1``. The third comes from
``signoff run signoff/dottyback.toml --only mutants --out build/signoff/mut_b``, which took 4 minutes 37 seconds. The
last row is the mutant check of the ``make signoff`` run from an empty build folder in run ``route-closure``, on the
RTL of ``34d61ef``, whose reset synchronizers have no scan bypass.

.. list-table::
   :header-rows: 1

   * - Testbench
     - All modules
     - Control logic
   * - Twelve runs as first written
     - 24 of 30
     - 15 of 20
   * - With the ``headroom`` case and the idle first-and-last beat
     - 25 of 30
     - 16 of 20
   * - With the register file checked in scan mode
     - 25 of 30
     - 17 of 20
   * - RTL of ``34d61ef``, scan-mode check withdrawn
     - 25 of 30
     - 16 of 20

.. code-block:: text

   fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   pass control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

None of the five survivors of the all-modules draw can change an output under any inputs (see Survivors below), so
no test can close the gap of one mutant with this draw, and the item stays on the pending list.

Added tests
-----------

Mutant 3 gave a user whose largest sample has exactly 5 bits a headroom of 8 instead of 10, so the forward solve
started 2 bits lower. No case had a served user at that peak length. The ``headroom`` case, run at the end of
``test=lone_user``, has served users at every peak length from 1 to 16 bits, and its expected weights come from the
model. The mutant fails on subband 0, user 4, beat 0.

Mutant 90 counted a first-and-last beat as a short packet while it was not taken. ``test=short_packet`` now offers
such a beat while ``CONTROL.ENABLE`` is 0, checks that it is not taken and that ``SHORT_COUNT`` stays 0, then enables
the core and checks that the count is exactly 1.

Mutant 106 held the register file in reset for the whole of scan mode, where ``reg_rst_n`` should reach the
configuration flip-flops without the synchronizer and its two extra stages. ``test=tap`` now works the register file
while ``SCAN_MODE`` is current and ``scan_en`` is low, as in a capture cycle. With ``reg_rst_n`` high, the
configuration written before scan mode must read back unchanged and a new ``NOISE_FLOOR`` must be taken. One
``reg_clk`` edge of ``reg_rst_n`` low must then bring back every reset value. The mutant fails with::

   ERROR at cycle 35847: tap: configuration in scan mode with reg_rst_n high: register 0x010 reads 0x00000008, expected 0x00000002 under mask 0xffffffff

The same three errors came first from a copy of the RTL with ``reg_rst_n`` replaced by 0 in that line, run with
the changed bench outside the checkout. The interface document gives the AXI4-Lite outputs no meaning in scan mode,
because in shift they follow the chain data. The check reads them only with ``scan_en`` low, where every flip-flop
takes its functional value.

The register-file check was withdrawn later. On the final netlist the clock gates pass the clock in scan mode, as
the plan specifies, so a clock-gated register does not hold in a capture cycle, and sign-off's gate-level run of
``test=tap`` failed on it (``register 0x010 reads 0x00000001, expected 0x00000002``). The RTL has no clock gates, which
is why the check passed there. Mutant 106 is no longer drawn, because the reset synchronizers lost their scan bypass.
With the new RTL the draw has the same five survivors over all modules, and 99, 105, 107 and 110 in control logic
(110 is the step-count compare of 99 in the logic of another register).

The ``faint`` case (users far under 0 dB) and the check of the workload's steady state against the schedule's
figure were added first and caught none of the survivors. Both stay, because they test the specification. The
schedule check was seen to fail once, with its table set to 9,881: ``workload: 9882 cycles per user-subband, over
the schedule's 9881``.

With the scan-mode check the twelve runs take 6.7 seconds of simulation together (``rtl_simulation_s`` from
``signoff run signoff/dottyback.toml --only lock,design,bench --out build/signoff/mut_b_bench``), against 7.2 before,
and the workload still gives 9,882 cycles per user-subband.

Survivors
---------

Each mutant below passed all twelve runs. The reasons are from the RTL, and they hold for every input sequence,
not only for the runs. Where a figure comes from a monitor, it is a monitor of the sequencer that is not part of the
testbench, run with ``test=workload``, ``lone_user``, ``rst_core``, ``backpressure``, ``short_packet`` and
``cfg_change``.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Mutant
     - Change
     - Why no input sequence shows it
   * - 2, ``mbist_ctrl``
     - the address clears in IDLE instead of CLEAR
     - The address is read only in MARCH, and MARCH is reached only through IDLE, HOLD and CLEAR in that order.
       The mutant clears the address in every IDLE cycle, and HOLD and CLEAR keep it, so MARCH starts at address 0
       in both designs. Reset also gives 0.
   * - 7, ``blk_exp`` of lane 1
     - bit lengths 4 to 7 read as 0 to 3
     - A wave's bit length is the largest over its lanes. The exponents of R and the Gram matrix, max(0, B - 15),
       and the solves' shift, max(0, B + k - 29) with k at most 14, are 0 for every B under 16. Only the NORM of
       the power iteration and of the steered vector acts at small B, and its input is either zero or has at least
       12 bits. The first step gives 2^14 times an integer column of Ms. After it, every iterate has a part of at
       least 2^13, and for a Hermitian Ms the ratio of the length of Ms u to that of u never falls below that of
       the first step, which is the length of a nonzero integer column. The steered vector is A u* with u* of the
       same size. The smallest nonzero input of NORM was 22 bits in the monitored runs, and 14 bits in the model
       over 3,000 subbands of weak, cross-polarized, one-antenna and repeated vectors.
   * - 23, ``seq_ctrl`` writer queue
     - the third entry's delay stops at 2
     - Only Cholesky jobs carry a delay (7), and the retire engine launches them at least four cycles apart, so
       when a third job enters the queue the oldest was launched at least 8 cycles earlier. That job's delay has
       run out, and it leaves after at most two writes (three at 5 lanes). The third entry therefore moves up
       with a delay of 6 or more, and slot 2 never holds the value 2. The monitor saw at most two jobs queued in any cycle.
   * - 25, ``seq_ctrl`` result slots
     - the forward solve's second wave of a row leaves ``next_slot`` at 1
     - At 3 lanes a row is a wave of three vectors and a wave of one. The mutant can exchange the labels of the
       two result slots from the next row on. Both slots are alike: each token names its slot, and the round and
       hold steps read the slot that the token names. The solve's row gate holds every row until the row before
       it has left both slots, so no wave waits on a slot longer than in the design. A copy of the RTL with this
       change gives the same 9,882 cycles per user-subband in ``test=workload``.
   * - 26, ``u_work[1]`` address bit 4
     - one address bit inverted at every access
     - Only this register addresses that memory (MBIST has its own address), so the words are only stored in
       other places. The Q phase writes all 256 words of each user before any of them is read. A check of the
       plan's Memory map would have to read the memory's contents, and the bench may not reach inside the
       design. A probe of that kind failed the design check with ``bench/inside: 1 places where the bench reaches
       inside the design``.
   * - 99 (control), ``seq_ctrl``
     - a step-count compare stuck at 0
     - The count enters the alignment of w at 0 and rises by ``lanes_for(32 - job_next)``, so it stops at exactly
       32, where the change adds ``lanes_for(0)``, which is 0.
   * - 105 and 108 (control)
     - ``k_cur`` and ``bits_pow`` also change while ``rst_n`` is low
     - Neither has a reset value. ``k_cur`` is written at step 6 of each column's diagonal loop, before its use at
       step 7 and by the column's later waves. ``bits_pow`` is cleared at the start of the power iteration and at
       every normalization before it is read.

The benches simulate only 3 lanes, so the 4- and 5-lane branches of the sequencer are not run at all.

Built schedule
--------------

The built schedule's sequencer (RTL of ``b1d8a72``) moved the draw, and the benches then caught 23 of the 30
mutants over all modules. Both rows below come from
``signoff run signoff/dottyback.toml --only mutants -j 4 --out build/signoff/mut``, which took 502 and 475 seconds.
The first row ran on ``0d9c609``, whose RTL and benches are those of ``4af239e``. The second ran on ``dca9519``,
which adds the run ``reset_shadow`` to the second-user bench.

.. list-table::
   :header-rows: 1

   * - Benches
     - All modules
     - Control logic
   * - Twelve runs and the second-user bench's seven
     - 23 of 30
     - 17 of 20
   * - With ``reset_shadow``
     - 24 of 30
     - 17 of 20

.. code-block:: text

   fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   note: all: 76.7% by the design's own bench alone, which is what binds at a release

The design's own bench alone still catches 23, because the new run is in the second-user bench, which counts for
this check but not at a release.

Mutant 27 gave the served-user shadow of bank 0 the reset value 10 instead of 8. Every start that copies the
configuration overwrites the shadow, so the reset value shows only when the first subband after ``rst_n`` starts
with the copy skipped. ``test=reset_shadow`` runs two subbands on configuration B, pulses ``rst_n`` and fills the
next set with configuration C written and ``ENABLE`` at 0. It then sets ``ENABLE`` on the ``reg_clk`` edge after
``reg_rst_n`` falls, as trial 7 of ``test=reg_reset`` does. The subband must run on the reset values and send
eight packets with the weights that the model gives for them. The case generator checks that the reset values and
configuration C differ in the first beat of every packet, so a start that took the copy fails the run too. On the
mutant the core sends ten packets, and the run fails in the mutant check with::

   ERROR at cycle 141243: unexpected weight packet (beat 0 tuser 0x01, data 0xf3a4f719dd701246)

The run passes on the design in 0.8 seconds in ``make sim``, where all 21 runs pass, and in the mutant check. The
interface document now states the outcome, in its Resets and Configuration and the core sections.

Survivors of the built schedule
-------------------------------

None of the six survivors below can change an output under any input sequence, so no test can catch them, and the
all-modules bar stays two short and on the pending list. Mutants 2, 7 and 26 are in modules that the sequencer
work does not touch. Mutants 22, 24 and 25 are in the sequencer and will be drawn again on its next version. Where
a figure comes from a monitor, the monitor is a copy of the second-user bench built outside the checkout that
reads the sequencer's registers or prints the cycle of every weight packet. It is not part of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Mutant
     - Change
     - Why no input sequence shows it
   * - 2, ``mbist_ctrl``
     - the address clears in IDLE instead of CLEAR
     - The state compare of the CLEAR branch matches IDLE instead, so the address is cleared in every IDLE cycle
       and kept in CLEAR. MARCH is reached only from CLEAR, CLEAR only from HOLD and HOLD only from IDLE, and
       neither HOLD nor CLEAR changes the address, so every March C- starts at address 0 in both designs. An
       abandoned run returns to IDLE, which clears it again. The address reaches ``bist_addr`` and the element
       end only in MARCH.
   * - 7, ``blk_exp`` of lane 1
     - bit lengths 4 to 7 read as 0 to 3
     - Bit 2 is lost after the stage of bit 10, so only lengths 4 to 7 change, and a wave's length is the
       largest over its lanes. The exponents of R and the Gram matrix, max(0, B - 15), and the solves' shift,
       max(0, B + k - 29) with k at most 14, are 0 for every B under 16. Only the normalizations of the power
       iteration and of the steered vector act at small B. The first step gives 2^14 times an integer column of
       Ms, and for a Hermitian Ms the ratio of the length of Ms u to that of u never falls below that of the
       first step, which is at least 1. Every later input therefore has a part of at least 2^11. The steered
       vector is A u*, with u* of the same size and a Rayleigh quotient of at least 1. The model test
       ``test_norm_input_length`` holds every such input to zero or at least 8 bits over 32 subbands of faint,
       lone-sample, repeated-vector and one-antenna channels, and the shortest nonzero input there is 24 bits.
   * - 22, ``seq_ctrl`` writer queue
     - the third entry's delay stops at 2
     - Only Cholesky jobs carry a delay (7), and the retire engine launches them at least four cycles apart, so
       when a third job enters the queue the oldest was launched at least 8 cycles earlier and leaves after at
       most two writes. The third entry therefore never holds the value 2. The monitor saw its delay at 0 in every
       cycle after reset of the second-user bench's eight runs.
   * - 24, ``seq_ctrl`` result slots
     - the forward solve's second wave of a row leaves ``next_slot`` at 1
     - At 3 lanes a forward row is a held wave of three vectors and a wave of one, which flip ``next_slot``
       twice, so the design gives every row the same pair of slots. The mutant gives every row from the second
       on the slots in the other order when the solve started on slot 0, and all later waves then have their
       labels exchanged. Both slots are alike: each token names its slot, and the round and hold steps read the
       slot that the token names. The row gate holds each row's last real term until the row before it has left both
       slots, so no wave waits on a slot longer than in the design. With the monitor, ``test=loop_users``,
       ``clamp_floor`` and ``reset_shadow`` send every weight packet in the same cycle on the design and on
       mutants 22 and 24.
   * - 25, ``u_work[1]`` address bit 4
     - one address bit inverted at every access
     - Only this register addresses that memory in functional mode, so each word is only stored in another place.
       MBIST has its own address and leaves every word at 0. A difference would need an output that depends on a
       word that no functional write has set since power-up. Such an output would also fail sign-off's gate-level
       runs, which fill the memories at random.
   * - 26, ``chol_diag``
     - the reset value of the clamp shift of bank 1 is 4 instead of 0
     - The clamp value is used only for a pivot that is not positive. Every subband start reads the clamp word
       of its own bank into the unit (states S_CLAMP_WRITE to S_CLAMP_WAIT) thousands of cycles before its first
       pivot, and ``rst_n`` returns the sequencer to idle together with the unit. No pivot can therefore read a
       reset value.

The control-logic draw passes with 17 of 20. Its survivors 99, 106 and 109 are the earlier draw's 99, 105 and 108
(the step-count compare, ``k_cur`` and ``bits_pow``), whose reasons are given above.

Two-context sequencer
---------------------

The sequencer with two program contexts (RTL of ``8cd5691``) drew new mutants in ``seq_ctrl``. Both rows below come
from ``signoff run signoff/dottyback.toml --only mutants -j 6``. Run ``mutants-two-user`` ran on ``8cd5691``. Run
``mutants-zero-hold`` ran on ``f6e3bd0``, which adds the runs ``throughput`` and ``zero_hold`` to the second-user
bench and leaves the RTL as it was. It took 664 seconds.

.. list-table::
   :header-rows: 1

   * - Run
     - Benches
     - All modules
     - Control logic
   * - ``mutants-two-user``
     - Twelve runs and the second-user bench's nine
     - 22 of 30
     - 12 of 20
   * - ``mutants-zero-hold``
     - With ``throughput`` and ``zero_hold``
     - 23 of 30
     - 14 of 20

.. code-block:: text

   fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   pass control: 70 % (at least 70), 14 of 20 caught (2 others proved equivalent)

The control-logic bar now passes. The all-modules bar stays three short, and no test found here closes it (see the
survivors below).

The sequencer steps the older context first in each cycle, and each order has its own copy of the step's logic, so
a mutant in ``step_context`` changes one context in one order only. Where the record below names the copy, it was
found with copies of the RTL outside the checkout that carry the change in one copy of the step at a time. The
copy whose verdicts and weight-packet cycles match those of the check's mutant in every run is the one named.

Added tests
~~~~~~~~~~~

``test=throughput`` streams the workload's three channel sets with eight served users and the default configuration
(case ``throughput``), and measures the cycles per user-subband as the design's own workload run does: the cycles
between the last weight packets of the last two subbands, divided by the served users. It fails when the lanes times
that figure exceed the specification's 22,000 lane-cycles. The design gives 7,308 cycles at 3 lanes (21,924
lane-cycles), the same figure as the design's own workload run. Like that run it takes the last subband, in which
no R of a next subband runs beside the last users. The second subband of the same run, which has the next R beside
it, took 72,393 cycles (9,049 a user-subband), so the run holds the goal as the design's own bench states it and not
at steady state. Mutant 24 inverts bit 4 of the drain count's compare in the second context, so that each drain of
a wave that runs alone takes 16 cycles more. The run fails on it with::

   ERROR at cycle 219425: throughput: 3 lanes x 7340 cycles per user-subband, over 22,000 lane-cycles

``test=zero_hold`` runs three subbands (case ``zero_hold``). The last served user of the first two has no channel,
and ``wgt_tready`` is held low from before the first packet of each of them for 80,000 cycles. The first two packets
then fill the egress, and the zero user waits in its zero packet, which takes no lanes and leaves the retire engine
free. The next subband's R and its first user run meanwhile, and that user goes on as the younger user as far as the
phase rule lets it, up to the end of its back solve. When the hold ends, the zero user ends and the next user starts
in the context that it leaves, beside a user that is past its Cholesky factor. With three served users the two zero
users fall in different contexts. User 0 of the second and third subbands has one vector 10 dB above its other
three. Its largest diagonal entry of the Gram matrix exceeds the other three together and lies less than the first
antenna's term above a power of two, so the exponent of Ms rests on that entry and on every term of its sum. The
case generator checks both properties and the zero flags. The run catches two mutants:

- Mutant 106 inverts the match of S_Q_START in the logic of ``user_zero``, so the flag is cleared in the other
  states and set only for a cycle. The zero packet leaves without its flag::

     ERROR at cycle 80187: zero_hold result 0 (set 0, SERVED 3, ITERATIONS 8, NOISE_FLOOR 0x00000000, DIAG_FLOOR 12) user 2, subband index 125: packet differs (tuser 0x05 0xfa, expected 0x25 0xfa)

- Mutant 103 starts the waves of the Gram diagonal at term 1 in the copy of the step that runs for context 0
  while context 1 is the older. The first term is lost and the lane keeps the accumulator of its last wave, so
  the measured bit length and the exponent of Ms change. A younger user reaches the Gram diagonal only while the
  older user cannot end, which no other run brings about::

     ERROR at cycle 160443: zero_hold result 2 (set 2, SERVED 2, ITERATIONS 8, NOISE_FLOOR 0x00000000, DIAG_FLOOR 12) user 0, subband index 127: beat 0 wgt_tdata 0xfa7a095d0afbf69c, expected 0x0a53fc97f18fffd5

Each of the three was also applied by hand to a copy of the RTL outside the checkout and run with the committed
bench. The drain count of the second context inverted at bit 4 failed ``throughput`` at 7,340 cycles. The zero flag
cleared in every state but S_Q_START failed ``zero_hold`` on the same packet as above. The first term skipped in both
younger copies failed ``zero_hold`` at subband 1, user 0. The unchanged RTL passes both runs, and ``make sim`` passes
all 24 runs, among them ``throughput`` in 1.5 seconds and ``zero_hold`` in 1.2 seconds.

A first version of ``zero_hold`` used users of like vectors, and mutant 103 passed it. There the one-lane wave of
the fourth vector followed on lane 0 and added the first wave's result, which kept the bit length. The same case
without the hold (Gram edges in back-to-back subbands) failed a hand copy that skips the first term in every copy
of the step, because there the older user measures the diagonal, and passed the check's mutant, so it was not
kept. A ``zero_users`` case (a zero user in
each context without a hold) caught mutant 106 too and was dropped because ``zero_hold`` covers it.

Survivors of the two-context sequencer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The counts below come from a monitor that is not part of the testbench: a copy of the RTL outside the checkout with
counters in the sequencer, run with all 23 runs of both benches. Mutants 2 and 7 are in modules that did not change
and keep the reasons given under the built schedule. Mutant 29 is the earlier draw's 22, the third entry of the
writer queue, and keeps its reason there. The monitor saw entries 1 and 2 of the writer queue at a delay of 2 in no
cycle of the 23 runs, where entry 0 holds it in every Cholesky job.

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - Mutant
     - Change
     - Why no input sequence shows it
   * - 22
     - bit 5 of the second context's state stuck at 0 in the match of S_P_WAVE, in the logic of ``elem_next``
     - S_P_WAVE is code 23, whose bit 5 is 0, so the match differs only for code 55. The state takes only the
       48 codes of its type, and its default arm returns to S_IDLE.
   * - 17
     - the grant of a shared word stuck at 0 for the initial-value word of lane 1 and an operand word of lane 2
     - At 3 lanes the two are never one word. The initial value is asked for only at term 0. Q takes it from
       ``u_work[0]`` and its operands from the channel memories. The forward solve reads vectors 1 and 2, whose
       words differ in address. The Cholesky wave reads entry (a, j) for lane 1 and entry (a + 1, 0) or row j of
       term 0 for lane 2, which share a word only in column 0, where the wave has no real term. The back solve, the
       power of w and the output run on one lane. The monitor never saw the two words equal.
   * - 102
     - the phase compare inverted in the admission of a user, in the logic of ``cbank``, in the older context's copy
     - The compare matters only when the other context is busy. A context that is idle while the other is busy is
       never the older, because a start makes the context that was already busy the older, a user's end makes the
       other context the older, and while R runs no user can start in the other context. The copy of the older
       context therefore never sees the changed compare, and the monitor never saw an idle older context beside a
       busy one. The same change in the younger context's copy fails ``zero_hold`` with weights of the wrong set.
   * - 104
     - the wave start of the power iteration stuck at 0 in the logic of ``wv_gate``
     - The start clears ``wv_gate``, which is already 0. The waves of G, the Gram matrix and the growth compare
       clear it, and only the Cholesky factor and the solves set it. The monitor saw it at 0 in every cycle of
       S_P_WAVE.
   * - 109
     - bit 0 of ``rd_kind`` inverted in the copy of the step that runs first, where no state writes it
     - ``rd_kind`` then toggles in cycles without a read. It is read only into the crossbar's kind pipeline, whose
       value the diagonal unit uses only in the cycle of a read, and every read writes ``rd_kind`` on the same edge
       as ``rd_en``, in both contexts and in the retire engine.
   * - 111
     - the wave start of the power of w stuck at 1 in the logic of ``wv_col``
     - ``wv_col`` is written with ``column`` in every cycle of S_PP_WAVE. The last waves before it, the alignment
       of w, already set it to ``column``, which holds 0 since the end of the back solve. The monitor saw the two
       equal in every cycle of S_PP_WAVE.

Four survivors can change the schedule or an output, and no test was found for them:

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - Mutant
     - Change
     - Why it stays
   * - 0
     - the end of the Gram matrix's waves never seen, in a younger context's copy
     - The younger user cannot leave S_MA_WAVE until it becomes the older. Only ``zero_hold`` brings a younger user
       to the end of S_MA_WAVE (26 cycles in the monitor, none in the other 22 runs). The mutant sends the same
       weights there and delays the last two packets of the run by 4,926 and 1,522 cycles. With a ready weight
       stream the younger user reaches its forward solve only after the older has ended, so the throughput does
       not change. The interface gives no bound on the latency of a user that waits for a held stream.
   * - 20
     - ``slot_hold`` written on the other result slot, in a younger context's copy
     - The older context's copies of the same change stall every run. The younger user issues a held wave of the
       forward solve or the power iteration only while the older cannot end (136 last terms in ``zero_hold``, none
       elsewhere). The older then sits in its zero packet and starts no wave, so no wave takes the unmarked slot.
       The younger user's solves end thousands of cycles before the hold does. A test would have to end the hold
       inside that user's forward solve, which depends on this schedule's cycle counts.
   * - 90
     - ``!rt_dispatch`` stuck at 1 in ``fsm_write_ok``
     - The write of the clamp word at an R start may then meet a launch of the retire engine. Only the launch of a
       column's first wave writes in the same cycle and drops the clamp word, and a pivot must then clamp in that
       subband with a loading that differs from the subband before. In the 23 runs the clamp write met a launch in
       4 cycles of ``clamp_floor`` and never a column's first wave. A test would have to time the R start to a
       cycle of the other user's factor.
   * - 92
     - the streamed start of a Cholesky wave keeps the last row of the wave before, in the logic of
       ``wv_row_last``
     - The gate of the wave's last term then checks the rows of the wave before instead of its own. The gate
       opens anyway once the column's first wave has written, and the rows of the previous column were written
       long before in every run. A copy with the change in every copy of the step gives the same packet cycles
       and weights as the design in all 11 runs of the second-user bench. A test would need the writer to lag
       the previous column by more than a wave, which no input sequence was found to cause.

The benches simulate only 3 lanes, so the 4- and 5-lane branches of the sequencer are not run at all, and the
reasons for mutants 17 and 29 hold at 3 lanes only.

Steady-state throughput against the cycle model
-----------------------------------------------

``test=throughput`` bounded lanes times the cycles of the last subband by 22,000 lane-cycles, which repeats the
sign-off goals check and measures the subband that has no next R beside it. The run now streams seven channel sets
(the workload's three and four more, case ``throughput``) with eight served users and the default configuration. It
prints the interval between the last packets of each pair of subbands, leaves out the first interval (pipeline
fill) and the last, and holds the mean of the other four per served user within 1% of the cycle model's figure.
The case generator runs the built two-user schedule of the cycle model (``BUILT_TWO``) over the same seven subbands
and writes the cycles of that window to ``steady.hex`` in the case folder. The model takes the number of subbands,
the served users and the iterations, and not the channel data, so its restarts on exponent growth are averages.

.. list-table::
   :header-rows: 1

   * - Subbands
     - Design (cycles)
     - Model (cycles)
   * - 0 to 1, left out
     - 72,393
     - 71,995
   * - 1 to 2
     - 72,392
     - 71,995
   * - 2 to 3
     - 72,459
     - 71,995
   * - 3 to 4
     - 72,427
     - 71,995
   * - 4 to 5
     - 72,407
     - 71,995
   * - 5 to 6, left out
     - 58,487
     - 70,703

.. code-block:: text

   508369  throughput: 9052.7 cycles per user-subband over subbands 2 to 5 at 3 lanes
   508369  throughput: model 8999.4, difference 0.59%

The last packets of the seven subbands end at cycles 87,804, 160,197, 232,589, 305,048, 377,475, 449,882 and
508,369. With a copy of the case folder whose ``steady.hex`` held a window 2% longer (293,740 cycles in place of
287,980), the run failed with::

   ERROR at cycle 508369: throughput: 9052.7 cycles per user-subband, more than 1% from the model's 9179.4

Run ``thru-mutants`` (``signoff run signoff/dottyback.toml --only mutants -j 6``, 700 seconds) on the same RTL and
draw as ``mutants-zero-hold``. A second run of the same command, with the design's own bench taking the workload
run over the six subbands of ``workload_long``, gave the same verdict for every mutant in 717 seconds:

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
   * - ``mutants-zero-hold``, 22,000 lane-cycle bound
     - 23 of 30
     - 14 of 20
   * - ``thru-mutants``, held to the model within 1%
     - 22 of 30
     - 14 of 20

.. code-block:: text

   fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)

Mutant 24 (the drain count of the second context inverted at bit 4) now survives. It adds 256 cycles to every
interval (32 a user-subband), and its window gives 9,084.7 cycles per user-subband, 0.95% above the model, where
the design sits 0.59% above it. The old bound caught it only because the last subband moved from 7,308 to 7,340
cycles, over the 7,333 that 22,000 lane-cycles allow. Mutants 0 and 20 end every subband of the run in the same
cycle as the design, so no tolerance on this figure catches them. Both act only while a younger user runs beside an older one that cannot end,
which needs a held weight stream, as their entries under Survivors of the two-context sequencer give.

The interface document now states the block's steady-state throughput at ``LANES`` 3, at most 9,060 cycles a
user-subband (Weight stream), and ``test=throughput`` holds the design to it beside the model check. With the
bound set to 9,050 in a copy of the bench, the run failed with ``throughput: 9052.7 cycles per user-subband, over
the interface's 9050``. Run ``mutants-12`` (``signoff run signoff/dottyback.toml --only mutants``, 414 seconds, on the
same draw) catches mutant 24 there again:

.. code-block:: text

   fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
   * - ``mutants-12``, the model check and the interface's throughput
     - 23 of 30
     - 14 of 20

Mutants 0 and 20 survive, and five more (2, 7, 17, 22 and 29) cannot change any output, as given under Survivors of
the two-context sequencer. The all-modules bar stays on the pending list.


Reworked sequencer
------------------

The reworked sequencer (plan, Issue structure, and run record Sequencer rework) moved the draw again. Run
``mutants-13`` is ``signoff run signoff/dottyback.toml --only mutants -j 4`` on the RTL and benches of ``e1e6e06``,
which took 722 seconds.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
   * - ``mutants-12``, two-context sequencer
     - 23 of 30
     - 14 of 20
   * - ``mutants-13``, reworked sequencer
     - 25 of 30
     - 16 of 20

.. code-block:: text

   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   pass control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)
   note: control: 65.0% by the design's own bench alone, which is what binds at a release

No test was added. None of the five survivors of the all-modules draw can change an output, so the bar stays one
mutant short on this draw and on the pending list. Three of the four control survivors cannot change an output
either, and no test was found for mutant 90. The control bar passes with both benches, but the design's own bench
alone catches 13 of 20, one under the release bar, because mutants 100, 101 and 106 are caught only by the
second-user bench.

Where a survivor exists in one copy of ``step_context``, the copy was read from the check's mutated model. Context
0 steps first in the sequencer's block, so its copy is the one whose multiplexers take the register itself. Figures
from a monitor come from a copy of the RTL outside the checkout with counters in the sequencer, run with the twelve
runs of the second-user bench and with ``test=workload``, ``rst_core``, ``backpressure``, ``lone_user`` and
``cfg_change``. The monitor is not part of the testbench.

Survivors of the reworked sequencer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - Mutant
     - Change
     - Why no input sequence shows it
   * - 2, ``mbist_ctrl``
     - the address clears in IDLE instead of CLEAR
     - The module has not changed, and the reason given under Survivors of the built schedule holds.
   * - 7, ``blk_exp`` of lane 1
     - bit lengths 4 to 7 read as 0 to 3
     - The module has not changed, and the mutated model still drops bit 2 after the stage of bit 10. The rework
       changed no line that reads ``lane_bits``, ``bits_max`` or ``bits_pow``, so the exponents and shifts
       listed under Survivors of the built schedule are the same, and that reason holds.
   * - 26
     - bit 3 of ``job_next`` inverted in ``job_next[x] < 8'd32``, in the logic of ``start_want``
     - The compare is true exactly when bits 7 to 5 are 0, so bit 3 never changes its result. The mutant equals
       the design for every value, in every cycle. The check's proof did not settle it in its time.
   * - 28
     - the third entry of the writer queue stops counting down at a delay of 2
     - Only ``w_go`` reads the delays, and only that of entry 0. The mutant keeps entry 2 at 2 where the design
       goes on to 1 and 0. A pop moves entry 2 to entry 1 less one (1 against 0), and entry 1 reaches entry 0
       either after counting down to 0 or through a pop that takes one more off, so entry 0 receives 0 in both.
       A push writes the same delay into its entry in both. Entry 0 therefore holds the same delay in every
       cycle, for any schedule, which replaces the launch-spacing reason given for this entry before.
   * - 29, ``u_work[2]`` address bit 4
     - one address bit inverted at every functional access
     - The reason given under Survivors of the built schedule for ``u_work[1]`` holds: each word is only stored
       in another place, and MBIST has its own address.
   * - 95
     - in context 0's copy, the arm of S_CLAMP_READ in the logic of ``rd_tag`` taken in every other state and not
       in S_CLAMP_READ
     - Outside its two read states the copy writes the clamp tag whenever the port is free to it, and every other
       read writes its own tag later in the block. The only read that can carry a wrong tag is context 0's clamp
       read, which keeps the tag of the cycle before. In the cycle of the clamp write, ``fsm_write_ok`` holds, so
       the retire engine is idle and the copy writes the clamp tag, which no other read replaces, because
       context 0 has the port. The read then issues in the next cycle unless context 1 takes the port by
       arriving in S_PP_POST in that very cycle. The power-of-w wave before S_PP_POST runs alone for at least 32
       cycles with the port free, so context 0 writes its clamp word within four cycles of that wave's start
       if its R1 waves are done, and otherwise after context 1's read. The monitor saw context 0 in S_CLAMP_READ
       for exactly one cycle every time.
   * - 102
     - the wave start of the power iteration does not clear ``wv_gate``
     - Only the Cholesky factor and the forward and back solves set ``wv_gate``. Between the forward solve and
       S_P_WAVE the context issues at least one wave of G, which clears it, and the back solve comes after the
       power iteration. Reset clears it too, so it is already 0 at every start of S_P_WAVE.
   * - 103
     - in context 0's copy, bit 0 of ``rd_kind`` inverted in every cycle in which that context does not read
     - ``rd_kind`` then toggles while idle. The three reads (context 0's, context 1's later in the block and the
       retire engine's last) each write it in the cycle of ``rd_en``. The diagonal unit uses the kind only
       under ``diag_valid`` (the clamp load and the pivot flag) and in ``early_t``, which the retire engine takes
       at count 6 of the diagonal loop, in the slot of its own pivot read. The unit's ``early_pivot`` goes to no
       load at the top.

No test was found for mutant 90:

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - Mutant
     - Change
     - Why it stays
   * - 90
     - ``!rt_dispatch`` stuck at 1 in ``fsm_write_ok``
     - The clamp write of an R start can then meet a launch of the retire engine. Only the launch of a column's
       first wave writes in its own cycle, and its write wins, so the new clamp word is lost and a clamped pivot
       of that subband would take the clamp value of the subband before. The power-of-w write cannot meet a
       launch, because its wave starts with the pipeline empty and runs alone. The monitor saw the clamp write
       wait on a launch in 4 cycles of ``clamp_floor``, and on a column's first wave in none. In ``clamp_lone``
       the first R beside a factor starts one cycle after that factor's S_C_START, the earliest start that the
       phase rule allows, and its R1 waves get only the lanes that the factor leaves. The clamp write then comes
       83 cycles after the factor's last first-wave launch there and in ``lone_user``. The other 64 R starts
       that follow a factor in the monitored runs write their clamp word 2,346 cycles or more after its last
       first-wave launch. No input was found that ends the R1 waves inside the older user's factor.

The benches simulate only 3 lanes, so the 4- and 5-lane branches of the sequencer are not run at all, and the
figures of the monitor hold at 3 lanes only. ``make sim`` passes all 28 four-state runs on this commit.

The reset ECO
-------------

Run ``mutants-14`` is ``signoff run signoff/dottyback_eco.toml --only mutants`` on the patched RTL of the reset ECO
(run record Reset ECO) with the benches of ``3b128d6``, which took 597 seconds. The patch adds a reset input to the
crossbar and one reset line, and the draw is release 1.3's: the same mutants survive.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 597 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
           note: control: 65.0% by the design's own bench alone, which is what binds at a release

The check's notes name survivors 2, 7, 26, 28 and 29 of the all-modules draw, and 90, 95, 102 and 103 of the
control draw, so the control bar passes with 16 of 20.

Each survivor is the one of the same number under Survivors of the reworked sequencer, on the same line of the same
module, and its reason there holds, because the patch changes no line that any of them reads. No mutant of the draw
falls on the new reset line. The all-modules bar stays one mutant short and on the pending list, now also under the
ECO configuration's name.

Release 1.5
-----------

The release run of release 1.5 (run ``release-1.5b``, below in the run record of release 1.5) drew its mutants on
the RTL with the reset of ``diag_valid`` rolled in, which is the reset ECO's patched RTL, and the draw is the same:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
           note: control: 65.0% by the design's own bench alone, which is what binds at a release

The survivors are 2, 7, 26, 28 and 29 of the all-modules draw, and 90, 95, 102 and 103 of the control draw, as in
run ``mutants-14``. The reasons under Survivors of the reworked sequencer hold for each, since the rolled-in lines
are the patch's and no survivor reads them, and mutant 90 still has no test. The all-modules bar stays one mutant
short and on the pending list, and the control bar passes with 16 of 20 (13 by the design's own bench alone).

Release 1.6
-----------

The mutant check of run ``release-1.6b`` on the mended RTL draws the same mutants as release 1.3 and leaves the same
survivors: 25 of 30 over all modules (2, 7, 26, 28 and 29) and 16 of 20 in control logic (90, 94, 101 and 102).
The design's own bench alone catches 83.3% and 65.0%.

.. code-block:: text

   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   note: survivor 2 (all): rtl/mbist_ctrl.sv:110: bit 1 of a constant inverted in 'CLEAR: begin', in the logic of u_mbist.address
   note: control: 65.0% by the design's own bench alone, which is what binds at a release
