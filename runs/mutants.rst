Testbench mutants
=================

``make mutants`` runs the sign-off command's mutant check on the RTL of commit ``c74e2b1`` with the testbench of
this commit. It draws 30 mutants over all modules, of which the benches must catch 26, and 20 in control logic, of
which they must catch 14.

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

.. code-block:: text

   fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

The all-modules draw misses the bar by one mutant and is on the pending list.

Added tests
-----------

Mutant 3 gave a user whose largest sample has exactly 5 bits a headroom of 8 instead of 10, so the forward solve
started 2 bits lower. No case had a served user at that peak length. The ``headroom`` case, run at the end of
``test=lone_user``, has served users at every peak length from 1 to 16 bits, and its expected weights come from the
model. The mutant fails on subband 0, user 4, beat 0.

Mutant 90 counted a first-and-last beat as a short packet while it was not taken. ``test=short_packet`` now offers
such a beat while ``CONTROL.ENABLE`` is 0, checks that it is not taken and that ``SHORT_COUNT`` stays 0, then enables
the core and checks that the count is exactly 1.

The ``faint`` case (users far under 0 dB) and the check of the workload's steady state against the schedule's
figure were added first and caught none of the survivors. Both stay, because they test the specification. The
schedule check was seen to fail once, with its table set to 9,881: ``workload: 9882 cycles per user-subband, over
the schedule's 9881``.

Survivors
---------

Every output port was compared in every cycle of every run between the design and each mutant below, and none
differed. The reasons are from reading the RTL.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no test reaches it
   * - 2, ``mbist_ctrl``
     - the address clears in IDLE instead of CLEAR
     - every way into CLEAR passes IDLE and then HOLD, which keeps the address, so MARCH always starts at 0
   * - 7, ``blk_exp`` of lane 1
     - bit lengths 4 to 7 read as 0 to 3
     - the exponents of R, the Gram matrix and the solves act only above 15 bits, and a normalized iterate has at
       least about 11 bits
   * - 23, ``seq_ctrl`` writer queue
     - the third entry's delay stops at 2
     - with 3 lanes the queue never holds three jobs (its count reached 3 in no cycle of any run)
   * - 25, ``seq_ctrl`` result slots
     - every wave takes slot 1
     - the slot bookkeeping follows the change, and the one place where two waves share a slot already waits in the
       forward solve; issue times were identical
   * - 26, ``u_work[1]`` address bit 4
     - one address bit inverted at every access
     - only this register addresses that memory, and no word is read before it is written
   * - 99 (control), ``seq_ctrl``
     - a step-count compare stuck at 0
     - in that state the count is exactly 32, so the change adds zero
   * - 105 and 108 (control)
     - no reset of ``k_cur`` and ``bits_pow``
     - both are written before they are read
   * - 106 (control), ``cfg_regs``
     - the reset bypass of scan mode stuck low
     - it acts only in scan mode, where the AXI4-Lite outputs have no meaning

The benches simulate only 3 lanes, so the 4- and 5-lane branches of the sequencer are not run at all.
