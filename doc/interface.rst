Dottyback-SLNR interface
========================

This document specifies what you see at the ports and registers of ``dottyback``. It is complete enough to verify the block from. Arithmetic and internal structure are in the plan.

Ports
-----

Every input is expected to be driven by a BUFx4_ASAP7_75t_R and every output to see 4 fF.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 983.04 MHz (1.0172 ns)
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, ``clk`` divided by 2 outside the block, rising edges aligned with ``clk``
   * - ``tck``
     - in
     - 1
     -
     - TAP clock, 50 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register reset, active low
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low
   * - ``chan_tdata``
     - in
     - 64
     - ``clk``
     - channel samples, two antennas a beat
   * - ``chan_tvalid``
     - in
     - 1
     - ``clk``
     - channel beat valid
   * - ``chan_tready``
     - out
     - 1
     - ``clk``
     - channel beat accepted when high with ``chan_tvalid``
   * - ``chan_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a channel packet
   * - ``chan_tuser``
     - in
     - 8
     - ``clk``
     - first-beat flag and subband index
   * - ``wgt_tdata``
     - out
     - 64
     - ``clk``
     - weights, two antennas a beat
   * - ``wgt_tvalid``
     - out
     - 1
     - ``clk``
     - weight beat valid
   * - ``wgt_tready``
     - in
     - 1
     - ``clk``
     - weight beat taken when high with ``wgt_tvalid``
   * - ``wgt_tlast``
     - out
     - 1
     - ``clk``
     - last beat of a weight packet
   * - ``wgt_tuser``
     - out
     - 8
     - ``clk``
     - first-beat flags, user and subband index
   * - ``cfg_awaddr``, ``cfg_araddr``
     - in
     - 12
     - ``reg_clk``
     - AXI4-Lite byte addresses
   * - ``cfg_awvalid``, ``cfg_wvalid``, ``cfg_bready``, ``cfg_arvalid``, ``cfg_rready``
     - in
     - 1
     - ``reg_clk``
     - AXI4-Lite handshakes
   * - ``cfg_awready``, ``cfg_wready``, ``cfg_bvalid``, ``cfg_arready``, ``cfg_rvalid``
     - out
     - 1
     - ``reg_clk``
     - AXI4-Lite handshakes
   * - ``cfg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``cfg_wstrb``
     - in
     - 4
     - ``reg_clk``
     - write byte strobes
   * - ``cfg_bresp``, ``cfg_rresp``
     - out
     - 2
     - ``reg_clk``
     - responses, OKAY (0) or SLVERR (2)
   * - ``cfg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data
   * - ``cfg_irq``
     - out
     - 1
     - ``reg_clk``
     - interrupt, active high level
   * - ``jtag_tms``, ``jtag_tdi``
     - in
     - 1
     - ``tck``
     - TAP mode select and data in, sampled on the rising edge
   * - ``jtag_tdo``
     - out
     - 1
     - ``tck``
     - TAP data out, changes on the falling edge
   * - ``jtag_tdo_en``
     - out
     - 1
     - ``tck``
     - high in Shift-DR and Shift-IR
   * - ``scan_en``
     - in
     - 1
     - ``clk``, ``reg_clk``
     - scan shift enable, used only in scan mode
   * - ``scan_in``
     - in
     - 16
     - ``clk``, ``reg_clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk``, ``reg_clk``
     - scan chain outputs, low in functional mode

Channel stream
--------------

A channel packet carries one subband: 16 user slots, each with four channel vectors of 32 antennas. That is 2,048 complex samples in exactly 1,024 beats. Beat ``b`` holds user ``u = b[9:6]``, vector ``v = b[5:4]`` and antennas ``2p`` and ``2p+1`` with ``p = b[3:0]``. Vector ``v`` is UE port ``v[1]`` at PRB sample ``v[0]``.

.. list-table::
   :header-rows: 1

   * - Bits of ``chan_tdata``
     - Content
   * - [15:0]
     - antenna ``2p``, I, signed, 1.15 format
   * - [31:16]
     - antenna ``2p``, Q
   * - [47:32]
     - antenna ``2p+1``, I
   * - [63:48]
     - antenna ``2p+1``, Q

.. list-table::
   :header-rows: 1

   * - Bits of ``chan_tuser``
     - Beat 0
     - Other beats
   * - [0]
     - 1, first beat of a packet
     - 0
   * - [7:1]
     - subband index, 0 to 127
     - ignored

User slots 0 to ``SERVED - 1`` are served users. The other slots are neighbor-cell users, which only add to the total covariance. An absent user is sent as zeros.

``chan_tready`` is high when the block is out of reset, not held for MBIST or scan, and a channel set is free or being filled. Between packets it is also low while ``CONTROL.ENABLE`` is 0. A packet that has started is always accepted to its end, whatever ``ENABLE`` does. ``chan_tready`` follows a change of ``ENABLE`` within 3 ``clk`` cycles of the ``reg_clk`` edge that writes it. When both channel sets are full, it rises at the latest 8 ``clk`` cycles after the last weight beat of the subband that frees a set.

A packet is complete when ``chan_tlast`` comes with beat 1,023. It is short when ``chan_tlast`` comes earlier, and long when beat 1,023 has no ``chan_tlast``. A short packet ends at its ``chan_tlast``. A long packet is ended at beat 1,023, and every further beat is discarded until the next beat marked first. In both cases the set being filled is discarded, ``SHORT_COUNT`` counts one, and no weights are produced for that subband. A beat marked first in the middle of a packet ends the packet as short and starts a new one with that beat.

A subband can start on the cycle after its packet completes, which is two cycles after the last beat is taken. Every value that the subband reads from its channel set is written by then, or long before it is read. The set is marked full on the same edge that records its subband index. The last beats reach the macros by the third edge after they are taken, and the subband's R reads them first at least 80 cycles later. The headroom of a user slot is recorded on the third edge after the slot's last beat. For user slot 15 that is one edge after the earliest start, so the copy that the core takes at its start can hold the slot's headroom from the packet before. The core reads the headroom of served users only, whose last beats come at least 512 beats before the end of the packet, so the weights never depend on that copy (run ``late_headroom`` of the second testbench).

Weight stream
-------------

The block sends one weight packet for each served user of each complete subband, in user order. Subbands are answered in the order in which their packets complete. A packet is 16 beats and holds the 32 complex weights of one user, scaled to unit power. Beat ``b`` holds antennas ``2b`` and ``2b+1`` in the same layout as the channel stream. ``wgt_tlast`` is high on beat 15.

.. list-table::
   :header-rows: 1

   * - Bits of ``wgt_tuser``
     - Beat 0
     - Beat 1
     - Beats 2 to 15
   * - [0]
     - 1, first beat
     - 0
     - 0
   * - [3:1]
     - user slot, 0 to 7
     - subband index [2:0]
     - 0
   * - [4]
     - a pivot of this user's factor was clamped
     - subband index [3]
     - 0
   * - [5]
     - the weight vector is zero (no signal from this user)
     - subband index [4]
     - 0
   * - [7:6]
     - 0
     - subband index [6:5]
     - 0

A packet is sent only once all 16 beats are buffered, and its first beat leaves two cycles after the sixteenth is ready. The block never drops ``wgt_tvalid`` inside a packet except through ``rst_n`` or scan mode. ``wgt_tdata`` and ``wgt_tuser`` hold while ``wgt_tvalid`` is high and ``wgt_tready`` is low. While the weight stream is held off, the core stalls, and no weights or channel sets are lost. Once the core is stalled and both channel sets are full, ``chan_tready`` stays low.

When channel packets arrive back to back and ``wgt_tready`` stays high, the block at ``LANES`` 3 with eight served users and eight iterations completes subbands at a mean interval of at most 72,480 cycles over any eight consecutive intervals of the steady state, which is 9,060 cycles a user-subband. This holds while every served user has a channel. A single interval can then be a few dozen cycles longer (72,528 in the workload run). The steady state leaves out the first subband, which fills the pipeline, and the last, beside which no next subband runs.

When some served users have no channel, so that their weights are zero, single intervals vary with the data between about 57,000 and 86,000 cycles, and the mean is not bounded by 72,480. On Gaussian channel sets with some slots absent, the mean over eight consecutive intervals reached 73,740 cycles and over seventeen 72,750 (run ``doc-figures``). At ``LANES`` 4 and 5 the interval is not specified.

Registers
---------

The registers are on AXI4-Lite at ``reg_clk``. Address bits [1:0] are ignored. ``cfg_wstrb`` selects the bytes written. An address that is not in the table returns SLVERR, and a write to it changes nothing. A write to a read-only register returns OKAY and changes nothing. Bits outside the fields read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``IDENT``
     - RO
     - 0x534C_4E52
     - block identifier
   * - 0x004
     - ``CAPABILITY``
     - RO
     - see fields
     - [3:0] LANES, [7:4] most served users (8), [15:8] antennas (32), [23:16] user slots (16)
   * - 0x008
     - ``CONTROL``
     - RW
     - 0
     - [0] ENABLE, [1] IRQ_ENABLE
   * - 0x00C
     - ``COMMAND``
     - WO
     - 0
     - [0] CLEAR_COUNTS: writing 1 clears the four counters once; reads return 0
   * - 0x010
     - ``SERVED``
     - RW
     - 8
     - [3:0] served users, 1 to 8; a write whose bits [3:0] are 0 or above 8 leaves the field unchanged
   * - 0x014
     - ``ITERATIONS``
     - RW
     - 8
     - [3:0] power iterations, 1 to 15; a write of 0 leaves the field unchanged
   * - 0x018
     - ``NOISE_FLOOR``
     - RW
     - 0
     - [31:0] noise power, in units of 2^-30 (the product of two full-scale samples is 2^30)
   * - 0x01C
     - ``DIAG_FLOOR``
     - RW
     - 12
     - [15:0] least diagonal loading, in LSBs of the stored total covariance
   * - 0x020
     - ``STATUS``
     - RO
     - 0
     - [0] CORE_BUSY, [1] CORE_RESET, [2] TEST_HOLD, [3] SET_FULL, [8] SHORT_SEEN, [9] PIVOT_SEEN, [10] ZERO_SEEN
   * - 0x024
     - ``SUBBAND_COUNT``
     - RO
     - 0
     - [15:0] subbands whose weights were all sent, wrapping
   * - 0x028
     - ``SHORT_COUNT``
     - RO
     - 0
     - [15:0] discarded channel packets, saturating
   * - 0x02C
     - ``PIVOT_COUNT``
     - RO
     - 0
     - [15:0] clamped pivots, saturating
   * - 0x030
     - ``ZERO_COUNT``
     - RO
     - 0
     - [15:0] zero weight vectors sent, saturating
   * - 0x034
     - ``LAST_SUBBAND``
     - RO
     - 0
     - [6:0] subband index of the last subband counted in ``SUBBAND_COUNT``. ``CLEAR_COUNTS`` leaves it, and ``rst_n`` and the restart after MBIST clear it to 0.

The reset values of the read-only registers are those read once every reset has ended and the core is idle. While ``rst_n`` holds the core, ``STATUS.CORE_RESET`` reads 1, and ``reg_rst_n`` alone leaves the counters as they are.

``STATUS.CORE_BUSY`` is high while a subband is being processed or weights wait in the egress buffer. ``CORE_RESET`` is high while ``rst_n`` holds the core. ``TEST_HOLD`` is high while MBIST or scan mode holds the core. ``SET_FULL`` is high while a complete channel set waits for the core. ``SHORT_SEEN``, ``PIVOT_SEEN`` and ``ZERO_SEEN`` are high while the matching counter is not zero.

``cfg_irq`` is high while ``CONTROL.IRQ_ENABLE`` is 1 and any of ``SHORT_SEEN``, ``PIVOT_SEEN`` or ``ZERO_SEEN`` is high. Clear it with ``COMMAND.CLEAR_COUNTS``.

A write of 1 to ``CLEAR_COUNTS`` is passed to the core as a toggle, which ``reg_rst_n`` does not change, so a register reset never clears the counters. The four counters live in the ``clk`` domain and are cleared only by ``rst_n``, by ``COMMAND.CLEAR_COUNTS`` and by the restart after MBIST. ``reg_rst_n`` does not clear them.

A counter and its SEEN bit change within 24 ``clk`` cycles of the event: the last beat of a discarded packet, the last weight beat of a subband or of a zero-weight packet, and, for a clamped pivot, the first weight beat of its user at the latest. ``CLEAR_COUNTS`` acts within 12 ``clk`` cycles of the ``reg_clk`` edge that writes it. A read returns ``clk``-domain values at most 6 ``clk`` cycles older than the edge on which ``cfg_rvalid`` rises.

When ``CLEAR_COUNTS`` and an event reach a counter on the same ``clk`` edge, the counter is cleared first and the event is counted after it.

Configuration and the core
--------------------------

The core copies ``SERVED``, ``ITERATIONS``, ``NOISE_FLOOR`` and ``DIAG_FLOOR`` into its own shadow registers when it starts a subband. A write takes effect from the next subband start, and a subband always runs with one consistent set of values. A write whose register changes on the same ``clk`` edge as the copy is not seen by that subband. ``CONTROL.ENABLE`` is not shadowed: the core starts a subband only while it is 1, and a subband that has started always finishes. ``reg_rst_n`` holds the copy back from the third ``clk`` edge after it falls, and a subband that starts from then on runs on the shadowed values of the subband before it. That is every subband whose packet's last beat is taken on the second ``clk`` edge after the fall or later, and an earlier one that waited for the core. Because ``rst_n`` returns the shadow registers to the registers' reset values, the first such subband after ``rst_n`` runs on those.

AXI4-Lite
---------

The slave takes one write and one read at a time. The address and data may come in either order or together. ``cfg_awready`` falls when the address is taken and ``cfg_wready`` when the data is taken, and both rise on the ``reg_clk`` edge that takes the write response. The register is written on the ``reg_clk`` edge after both have been taken, and ``cfg_bvalid`` rises on the same edge. ``cfg_arready`` is high while no read response is pending. ``cfg_rvalid`` rises on the edge after the address is taken, with the data of that edge. When a write and a read of the same register are taken on the same edge, the read returns the value before the write. The next write is taken only after ``cfg_bready``, and the next read only after ``cfg_rready``.

Resets
------

Each reset may be asserted and released at any time while its clock runs. ``rst_n`` and ``reg_rst_n`` pass through a two-flop synchronizer in their own domain, both ways, and ``trst_n`` resets the TAP directly. Once ``trst_n`` has been asserted after power-up, none of them needs the others. A reset acts only if its synchronizer samples it. Hold ``rst_n`` low for at least two ``clk`` edges and ``reg_rst_n`` for at least two ``reg_clk`` edges, so that the first flop samples it cleanly on at least one edge even when the fall comes inside that flop's setup window. The core resets completely from one sampled edge. Edge counts below are from the first edge that samples the reset, so a fall inside the setup window of the first flop delays them by one edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - While asserted
     - After release
   * - ``rst_n``
     - Core, ingress, egress and MBIST to idle. Channel sets and weights in flight are lost. ``chan_tready`` and ``wgt_tvalid`` are low from the third ``clk`` edge after ``rst_n`` falls. A transfer taken on the first three edges is lost with the rest. Registers keep their values, the core's shadow registers take the registers' reset values, and ``STATUS.CORE_RESET`` is high. The four counters clear.
     - Ingress discards beats until one marked first. Egress starts with a packet marked first. ``chan_tready`` may be high from the third ``clk`` edge after release.
   * - ``reg_rst_n``
     - AXI4-Lite ready and valid outputs low from the second ``reg_clk`` edge after ``reg_rst_n`` falls. The configuration registers return to their reset values on the fifth. The core stops copying configuration before they change, finishes every subband whose R has started with its shadowed values (the last users of one subband and the next subband, when its R runs beside them) and then holds, because ``ENABLE`` is 0. A transfer that has no response by the first ``reg_clk`` edge after the fall gets none. A response that shows on that edge is withdrawn from the second, so reset the master with the block.
     - The AXI4-Lite ready outputs rise on the third ``reg_clk`` edge after release, so the first transfer is taken on the fourth.
   * - ``trst_n``
     - TAP in Test-Logic-Reset, instruction IDCODE, scan mode and MBIST request dropped.
     - The TAP follows ``jtag_tms`` from the first rising ``tck`` edge. Release ``trst_n`` with ``jtag_tms`` high.

Test access port
----------------

The TAP follows IEEE 1149.1. Its instruction register has 4 bits and captures 0b0001. It has no boundary-scan register, so EXTEST and SAMPLE/PRELOAD are not provided. Every data register shifts least significant bit first.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register bits
     - Captures
     - Effect
   * - ``IDCODE``
     - 0b0001
     - 32
     - 0x1D07_B001
     - none
   * - ``SCAN_MODE``
     - 0b1000
     - 1
     - 0
     - scan mode while the instruction is current
   * - ``MBIST_RUN``
     - 0b1001
     - 1
     - 0
     - requests MBIST while the instruction is current
   * - ``MBIST_STATUS``
     - 0b1010
     - 16
     - the MBIST status word
     - none
   * - ``BYPASS``
     - 0b1111 and every unused code
     - 1
     - 0
     - none

``SCAN_MODE`` and ``MBIST_RUN`` select a 1-bit register that behaves as ``BYPASS``. ``MBIST_STATUS`` captures the status word below. Its fail flags, one per macro, read 0 while DONE is 0.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``FAIL[0]``
     - channel buffer ``u_chan_buf[0]`` failed
   * - 1
     - ``FAIL[1]``
     - channel buffer ``u_chan_buf[1]`` failed
   * - 2
     - ``FAIL[2]``
     - channel buffer ``u_chan_buf[2]`` failed
   * - 3
     - ``FAIL[3]``
     - channel buffer ``u_chan_buf[3]`` failed
   * - 4
     - ``FAIL[4]``
     - channel buffer ``u_chan_buf[4]`` failed
   * - 5
     - ``FAIL[5]``
     - channel buffer ``u_chan_buf[5]`` failed
   * - 6
     - ``FAIL[6]``
     - channel buffer ``u_chan_buf[6]`` failed
   * - 7
     - ``FAIL[7]``
     - channel buffer ``u_chan_buf[7]`` failed
   * - 8
     - ``FAIL[8]``
     - work memory ``u_work[0]`` failed
   * - 9
     - ``FAIL[9]``
     - work memory ``u_work[1]`` failed
   * - 10
     - ``FAIL[10]``
     - work memory ``u_work[2]`` failed
   * - 11
     - ``FAIL[11]``
     - work memory ``u_work[3]`` failed
   * - 12
     - ``DONE``
     - the run has ended
   * - 13
     - ``RUNNING``
     - a run is in progress
   * - 15:14
     - none
     - 0

Memory BIST
-----------

Loading ``MBIST_RUN`` asks the core to stop. Ingress takes no new channel packet and finishes one in progress. The core starts no new user-subband and finishes the ones in flight, which are at most two, so up to two weight packets, besides the at most two that the egress buffer already holds, can begin after the load. If the core has begun the total covariance of the next subband, that work is dropped. Egress finishes its open weight packet. ``STATUS.TEST_HOLD`` then rises, ``chan_tready`` is low, and March C- runs on all twelve macros at once at the core clock (10 operations a word). DONE rises when it ends. When the instruction changes away from ``MBIST_RUN``, the core restarts as after ``rst_n``, and the contents of every macro are lost. The hold can take the rest of two user-subbands that run side by side, the rest of a channel packet and the draining of the weight stream, which waits for ``wgt_tready``. It is longest when ``MBIST_RUN`` is loaded as the second of two users starts. In the ``mbist_next`` run of the second-user testbench (commit dfa95a6, 8 iterations) the hold took up to 13,668 ``clk`` cycles. Wait for ``STATUS.TEST_HOLD`` and then at least 3,000 ``clk`` cycles before you load ``MBIST_STATUS``. Loading it ends ``MBIST_RUN``. A run that had not finished is abandoned, and DONE and RUNNING then read 0, so RUNNING is seen only by a chain that keeps ``MBIST_RUN`` in this TAP. Because the request is a level, a ``rst_n`` during ``MBIST_RUN`` starts the run again. The four counters are cleared by the restart, as by ``rst_n``.

The fail flags are set when DONE rises, and both hold until the next run starts or ``rst_n``. The restart after MBIST leaves them as they are, so ``MBIST_STATUS`` reads the run's word after ``MBIST_RUN`` has ended. ``rst_n`` clears DONE and RUNNING, and the fail flags then read 0. A capture that meets ``rst_n`` reads either the run's whole word or 0x0000, never DONE without the run's fail flags. Before the first run after ``rst_n``, ``MBIST_STATUS`` reads 0x0000.

If the instruction changes away from ``MBIST_RUN`` before ``STATUS.TEST_HOLD`` has risen, the hold is still completed. Ingress, the core and egress finish as above, and egress sends its open weight packet to its end as ``wgt_tready`` allows. Once all are idle, the core restarts as after ``rst_n``, and no March runs. ``STATUS.TEST_HOLD`` is then high for at most two ``clk`` cycles, so a read may miss it, and RUNNING reads 0 from the change of instruction. Every way of leaving the instruction acts alike: another instruction, a ``trst_n`` pulse and Test-Logic-Reset through ``jtag_tms``. Loading ``MBIST_RUN`` again before the hold is complete continues the run.

Scan mode
---------

While ``SCAN_MODE`` is current, ingress refuses channel beats, egress is held in reset and clock gates pass the clock. The rest of the core is reset only through the synchronizers. ``rst_n`` and ``reg_rst_n`` still pass through their synchronizers, whose flip-flops are on the chains, so a pattern sets each domain's reset by the data it shifts into them. ``scan_en`` then selects shift. The tester loads ``SCAN_MODE``, stops ``tck``, runs scan on ``clk`` and ``reg_clk`` at up to 100 MHz, and leaves scan mode through the TAP. The TAP's flip-flops and the scan-mode flip-flop are not on any chain. In scan mode the AXI4-Lite outputs, ``cfg_irq``, ``wgt_tdata``, ``wgt_tlast`` and ``wgt_tuser`` follow the shifted data and carry no meaning. Hold ``rst_n`` and ``reg_rst_n`` low while you enter and leave scan mode, so that the block starts from reset afterwards.
