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
