Dottyback-SLNR plan
===================

Dottyback-SLNR computes, for each served user of a subband, the downlink precoder that maximizes the signal-to-leakage-plus-noise ratio (SLNR). The block is one flat level, ``dottyback``, on ASAP7 at 983.04 MHz. Ports, registers and stream formats are in the interface document.

Algorithm
---------

A subband carries 16 user slots. The first ``SERVED`` slots (up to 8) hold the users that the block serves, and the other slots hold users of neighbor cells. Every slot brings four channel vectors of 32 antennas, from two UE ports at two PRB samples. For served user k, with ``H_k`` its four vectors, the block finds the weight vector w that maximizes

``SLNR(w) = (w^H H_k H_k^H w) / (w^H Q_k w)``

where ``Q_k`` is the covariance of every other user in the subband plus noise. It does so in six steps.

1. Total covariance. ``R`` is the sum of ``h h^H`` over the four vectors of all 16 slots. It is formed once per subband and shared by every served user. Only the upper triangle (528 entries) is kept, at 16 bits under one exponent.
2. Leakage and loading. ``Q_k = R - H_k H_k^H + D``, where the loading D is the larger of ``NOISE_FLOOR`` and ``DIAG_FLOOR``. Rounding R to 16 bits can move the eigenvalues of ``Q_k`` by up to about 23 LSB (32 times 0.71 LSB). Without the loading, a strong user with no neighbors often leaves ``Q_k`` indefinite, and the default floor of 24 LSB covers that.
3. Cholesky. ``Q_k = L L^H``, left-looking, two columns a pass. A factor memory gives one word (two entries of L) a cycle, and with two columns every word read feeds two multiply-accumulates. Each pivot goes through the reciprocal square root, and only ``1/L_jj`` is stored. A pivot at or below zero is clamped to the floor, counted and flagged, and the user still gets a packet.
4. Whitening. ``G = L^-1 H_k``, by four forward solves with independent right-hand sides. The lanes work on the four in turn, which hides the serial chain within each row. G overwrites ``H_k`` row by row in the channel set being processed, because ``H_k`` is not read again.
5. Power iteration. With ``x = L^H w`` the ratio becomes ``(x^H G G^H x) / (x^H x)``, which is largest at the principal eigenvector of ``G G^H``. G has only four columns, so that eigenvector is ``G u``, where u is the principal eigenvector of the 4x4 Gram matrix ``G^H G``. The block forms the Gram matrix, runs ``ITERATIONS`` steps of power iteration on it from each of the four unit vectors, keeps the start with the largest growth and forms ``v = G u``.
6. Back solve and normalizer. ``w = L^-H v`` is scaled to unit power with one reciprocal square root and rounded to 16-bit I and Q.

This departs from the first plan in two places. The first plan ran a forward and a back solve inside every iteration and missed the throughput limit. The solves now run once each, in steps 4 and 6, and give the same iterates. Its iteration also ran on 32-element vectors, ``v <- G (G^H v)``, from one start, the whitened first channel vector. With cross-polarized ports on separate halves of the array, ``G^H G`` is block diagonal, and an iterate that starts on the weaker port never reaches the stronger one. An all-zero first vector gives zero power and the reciprocal square root of zero. With four starts, at least one has a component along the principal eigenvector. A start that collapses to zero is dropped, and a user with no valid start gets zero weights and a flag in its packet. The 4x4 iteration also takes far fewer multiply-accumulates than the 32-element one.

Arithmetic
----------

Every step is exact integer arithmetic followed by a rounding that is defined below, so the order in which the lanes add products never changes a result. The reference model and the RTL compute exactly these values. Complex operations apply to the I and Q parts alike. All accumulators are 40 bits wide, and no value defined here needs more.

Notation
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Name
     - Meaning
   * - ``bitlen(x)``
     - 0 for x = 0, else floor(log2 \|x\|) + 1
   * - ``maxabs(S)``
     - the largest \|I\| or \|Q\| over every complex value in S
   * - ``rnd(x, s)``
     - floor((x + 2^(s-1)) / 2^s) for s > 0, and x * 2^-s (exact) for s <= 0
   * - ``fl(x, s)``
     - floor(x / 2^s) for s >= 0, and x * 2^-s (exact) for s < 0
   * - ``sat16(x)``
     - x limited to -32768 .. 32767
   * - ``conj(x)``
     - complex conjugate

Channels ``h[u][v][i]`` are 16-bit I and Q (user slot u 0..15, vector v 0..3, antenna i 0..31). Ingress also records the headroom of each user slot, ``z[u] = 15 - bitlen(maxabs(h[u]))``, limited to 0..15.

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

``RSQRT(P)`` takes an integer P > 0 of up to 40 bits and returns a mantissa y and a shift t with 1/sqrt(P) = y * 2^(-t-22), to about 14 bits.

1. Normalize: b = bitlen(P), t = ceil((b - 16) / 2), x = fl(P, 2t). Then 2^14 <= x < 2^16.
2. Seed: y0 = SEED[x >> 10], where SEED[i] = round(2^14 * sqrt(64 / (i + 0.5))) for i = 16..63 (32268 down to 16448).
3. Newton step: s = (y0 * y0) >> 14, q = (x * s) >> 16, r = 3 * 2^14 - q, y1 = (y0 * r) >> 15.
4. Limit: y = min(y1, 32767).

Total covariance
~~~~~~~~~~~~~~~~

For i <= j, ``R[i][j] = sum over u, v of h[u][v][i] * conj(h[u][v][j])``, over all 16 user slots. The exponent is ``sR = max(0, bitlen(max_i R[i][i] + NOISE_FLOOR) - 15)`` and the stored entry is ``Rs[i][j] = sat16(rnd(R[i][j], sR))``. The 32 diagonal entries are real. Because \|R[i][j]\| never exceeds the largest diagonal entry, the diagonal is computed first and fixes sR.

Leakage-plus-noise matrix
~~~~~~~~~~~~~~~~~~~~~~~~~

The loading is ``D = max(rnd(NOISE_FLOOR, sR), DIAG_FLOOR)``, in LSBs of Rs. For served user k and i <= j, with ``P[i][j] = sum over v of h[k][v][i] * conj(h[k][v][j])``:

``Q[i][j] = sat16(rnd(Rs[i][j] * 2^sR - P[i][j] + (i == j ? D * 2^sR : 0), sR))``

Below the diagonal, Q[i][j] = conj(Q[j][i]).

Cholesky factor
~~~~~~~~~~~~~~~

Q = L L^H with L in 1.15 format. Columns j = 0..31 in order:

1. Pivot: ``d = Q[j][j] * 2^15 - sum over m < j of |L[j][m]|^2``. If d <= 0, d is replaced by ``max(D, 1) * 2^15``, the pivot is counted in ``PIVOT_COUNT``, and the user's packet is flagged.
2. Reciprocal: (y[j], t) = RSQRT(d), k[j] = 7 - t, so k[j] is 0..14. Only y[j] and k[j] are stored for the diagonal.
3. Column, for i > j: ``acc = Q[i][j] * 2^15 - sum over m < j of L[i][m] * conj(L[j][m])``, ``a = sat16(rnd(acc, 15 - k[j]))``, ``L[i][j] = sat16(rnd(a * y[j], 14))``.

The shift 15 - k[j] puts the accumulator into 16 bits at the column's scale, and the multiply by y[j] then always shifts by 14.

Forward solve
~~~~~~~~~~~~~

G = L^-1 H[k] for the four vectors c = 0..3 of user k. Each row i has one exponent e[i], shared by the four vectors, and a running exponent E starts at -z[k]. Rows i = 0..31 in order:

1. For each c: ``acc[c] = fl(h[k][c][i], E - 15) - sum over m < i of L[i][m] * fl(G[m][c], E - e[m])``.
2. ``B = bitlen(maxabs(acc[0..3]))`` and ``n = max(0, B + k[i] - 29)``.
3. For each c: ``a = sat16(rnd(acc[c], 15 - k[i] + n))`` and ``G[i][c] = sat16(rnd(a * y[i], 14))``.
4. e[i] = E + n, then E = e[i].

The exponent grows only when a row would overflow, so the largest rows keep full precision. The final E is written EG.

Gram matrix
~~~~~~~~~~~

With the rows aligned, ``A[i][c] = fl(G[i][c], EG - e[i])``, and for c <= d, ``M[c][d] = sum over i of conj(A[i][c]) * A[i][d]``. Then ``sM = max(0, bitlen(max_c M[c][c]) - 15)``, ``Ms[c][d] = sat16(rnd(M[c][d], sM))`` for c <= d, and Ms[d][c] = conj(Ms[c][d]).

Power iteration
~~~~~~~~~~~~~~~

``NORM(z)`` scales a set of values so that its largest part is about 2^14: B = bitlen(maxabs(z)), and every element becomes rnd(z, B - 14). A set of zeros stays zero, and its shift is taken as -14.

Each of the four starts s = 0..3 begins with u = 2^14 at element s and zeros elsewhere, and runs ``ITERATIONS`` times ``u = NORM(Ms u)``, where ``Ms u`` is exact. It then forms ``zs = NORM(Ms u)`` with shift ns, ``zmax = maxabs(zs)`` and ``umax = maxabs(u)``. A start with umax = 0 is invalid. The chosen start is the valid one with the largest growth ``zmax * 2^ns / umax``, compared exactly, and the lower s on a tie. Its zs is the iterate u*. If no start is valid, the user's weights are zero and the packet is flagged.

Starting from every unit vector means that at least one start has a component on the principal eigenvector, so a channel whose ports reach separate antennas is not stuck on the weaker port. For a converged iterate the growth equals the Rayleigh quotient.

Back solve and output
~~~~~~~~~~~~~~~~~~~~~

1. ``v[i] = sum over c of A[i][c] * u*[c]``, then vs = NORM(v) over all 32 rows.
2. Solve L^H w = vs with a running exponent E that starts at 0, rows i = 31 down to 0: ``acc = fl(vs[i], E - 15) - sum over m > i of conj(L[m][i]) * fl(w[m], E - e[m])``, then B, n, a, w[i] and e[i] exactly as in the forward solve, with the single vector in place of four. The final E is EW.
3. ``Aw[i] = fl(w[i], EW - e[i])`` and ``P = sum over i of |Aw[i]|^2``. If P = 0, the weights are zero and the packet is flagged.
4. (y, t) = RSQRT(P), and the weight of antenna i is ``sat16(rnd(Aw[i] * y, t + 7))``, so the vector has unit power in 1.15 format.

Units
-----

Every unit is one module in its own file. The instance names below are the ones that the constraints and flow scripts look for. ``LANES`` (3 to 5, 4 by default) is a parameter of the top and is passed down.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Module
     - Instance
     - Function
   * - ``dottyback``
     - top
     - ports, memory wrappers, synchronizers and the units below
   * - ``chan_ingress``
     - ``u_ingress``
     - AXI4-Stream slave for channels. It writes the set being filled, records each slot's headroom and the subband index, checks the beat count at ``chan_tlast`` and swaps the sets at the end of a complete packet.
   * - ``seq_ctrl``
     - ``u_seq``
     - phase programs for the six steps, lane and bank scheduling of two users in flight, configuration shadows copied at each subband start, and the hold for MBIST and scan
   * - ``lane_array``, ``cmac_lane``
     - ``u_lanes``, with ``u_lane[0]`` to ``u_lane[LANES-1]``
     - complex multiply-accumulate lanes with 16-bit I and Q operands, 40-bit accumulators, and conjugate and subtract options. Any lane can take any task in every cycle.
   * - ``blk_exp``
     -
     - leading-zero count and shift from a 40-bit accumulator to 16-bit storage, with one exponent per row, vector or matrix
   * - ``bank_xbar``
     - ``u_xbar``
     - registered crossbar between the twelve memory ports and the lanes, the diagonal unit and egress
   * - ``chol_diag``
     - ``u_diag``
     - pivot read, floor and clamp, and broadcast of the scale to the lanes
   * - ``rsqrt_unit``
     - ``u_diag.u_rsqrt``
     - RSQRT of the Arithmetic section in five pipeline stages, one operation a cycle
   * - ``wgt_egress``
     - ``u_egress``
     - AXI4-Stream master for weights, with a two-packet buffer and the flags, user slot and subband index in ``wgt_tuser``
   * - ``cfg_regs``
     - ``u_regs``
     - AXI4-Lite slave on ``reg_clk``, configuration, command, status and capability registers, and the interrupt
   * - ``mbist_ctrl``
     - ``u_mbist``
     - March C- on all twelve macros at once, and the hold handshake with the core
   * - ``jtag_tap``
     - ``u_tap``
     - IEEE 1149.1 TAP with the instructions in the TAP section
   * - ``sram_256x64``
     - ``u_chan_buf[0..7].u_ram``, ``u_work[0..3].u_ram``
     - macro ``fakeram_256x64`` (``u_macro``) with input and output registers, the BIST multiplexer and a comparator with a sticky fail flag
   * - ``clock_gate``
     -
     - ICGx1_ASAP7_75t_R, with scan mode on its SE pin
   * - ``sync_2ff``
     - ``u_sync_mbist``, ``u_sync_cfgrst``, two in ``u_tap``
     - two-flop synchronizer
   * - ``reset_sync``
     - ``u_rst_core``, ``u_rst_reg``
     - reset asserted at once and released after two edges of its clock, bypassed in scan mode

Channel buffers ``u_chan_buf[0..3]`` form channel set A and ``u_chan_buf[4..7]`` set B. The four work memories are ``u_work[0..3]``.

A memory wrapper registers the request at its input and the read data at its output. Data of a read requested in cycle t is valid in ``rdata`` from cycle t+3 until the next read data arrives. A read and a write to the same address in one request write the new data and return the old.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Scan period
     - Domain
   * - ``clk``
     - 1.0172 ns (983.04 MHz)
     - 10 ns
     - ingress, sequencer, lanes, crossbar, diagonal unit, egress, memories, MBIST
   * - ``reg_clk``
     - 2.0345 ns (491.52 MHz)
     - 10 ns
     - ``cfg_regs``
   * - ``tck``
     - 20 ns (50 MHz)
     - 20 ns
     - ``jtag_tap``

``reg_clk`` is ``clk`` divided by 2 outside the block, with aligned rising edges. The constraints declare it as a generated clock of ``clk`` on its own port. The sign-off tool takes no source latency window on a generated clock, so the 25 ps either way that the integration notes allow between the two ports is added to the uncertainty of every path between ``clk`` and ``reg_clk`` (55 ps for setup and 33 ps for hold). Paths between ``clk`` and ``reg_clk`` are timed and need no synchronizer. A ``reg_clk`` cycle spans two ``clk`` edges, however. Every signal from ``reg_clk`` to ``clk`` must therefore be a level or a toggle, because a one-cycle strobe would be seen twice. Every signal from ``clk`` to ``reg_clk`` must be a level, a count or a sticky flag, because a one-cycle pulse can fall between ``reg_clk`` edges. The configuration reaches the core through shadow registers in ``clk``, copied at each subband start.

``tck`` is asynchronous to both. The MBIST request enters ``clk`` through ``u_sync_mbist``, and the TAP brings MBIST done and running into ``tck`` through its own synchronizers. The fail flags are captured only while the synchronized done is high, when they are stable. The scan-mode level is not synchronized. It is static during scan and changes only while the core is held.

Clock gates are ``clock_gate`` wrappers. Scan mode drives their test enable, so they pass the clock in shift and capture.

Resets
------

Each reset is asserted asynchronously, may come at any time, and can be released in any order. The ``clk`` and ``reg_clk`` flops reset synchronously from a reset synchronizer's output. Only the synchronizers and the TAP reset asynchronously. The effects at the ports, with their cycle counts, are in the Resets section of the interface document.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Reset
     - Path
     - Alone it does
   * - ``rst_n``
     - ``u_rst_core`` in ``clk``
     - Every ``clk`` flop resets on the first ``clk`` edge. Ingress, sequencer, lanes, egress and MBIST return to idle, the channel sets and the weights in flight are lost, and the four counters clear. The registers in ``reg_clk`` keep their values, and ``STATUS.CORE_RESET`` is high. After release, ingress waits for a beat marked first, and egress starts with a new packet.
   * - ``reg_rst_n``
     - ``u_rst_reg`` in ``reg_clk``, a third ``reg_clk`` stage for the configuration, and ``u_sync_cfgrst`` in ``clk``
     - The AXI4-Lite handshake flops reset on the first ``reg_clk`` edge. The core sees the reset through ``u_sync_cfgrst`` and stops copying configuration. The configuration registers clear on the third ``reg_clk`` edge. The core finishes the subband in progress with its shadow values and then holds, because ``CONTROL.ENABLE`` is 0. Core state and counters are untouched.
   * - ``trst_n``
     - none, straight to the TAP
     - The TAP enters Test-Logic-Reset with IDCODE as its instruction, and scan mode and the MBIST request fall. If MBIST was requested, the core restarts as after ``rst_n``. The core and registers are otherwise untouched.

The order within ``reg_rst_n`` matters. The output of ``u_sync_cfgrst`` falls on the second or third ``clk`` edge after ``reg_rst_n``. The third ``reg_clk`` edge comes at least four ``clk`` periods after it. The core therefore stops copying at least one ``clk`` cycle before any configuration field changes, and a subband never starts with default or mixed values.

The TAP takes ``trst_n`` without a synchronizer, because a synchronized release would make it miss its first two ``tck`` edges. Release ``trst_n`` with ``jtag_tms`` high, so that the TAP stays in Test-Logic-Reset whatever happens on the edge nearest the release. The constraints treat ``trst_n`` as an asynchronous input. Its wires are bounded to one ``tck`` period (20 ns), and it has no removal check, because the TAP stays in Test-Logic-Reset on whichever edge first sees the release.

In scan mode both reset synchronizers are bypassed, so ``rst_n`` and ``reg_rst_n`` reach the flops straight from the tester.

Modes
-----

Setup and hold must close in every mode at the slow and fast corners. Scan mode below is the output of the TAP's scan-mode register, and MBIST mode is ``bist_mode`` from ``u_mbist``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
     - Ports timed
   * - ``func``
     - ``clk`` 1.0172 ns, ``reg_clk`` 2.0345 ns, ``tck`` 20 ns
     - ``scan_en`` 0, scan mode 0, MBIST mode 0
     - ``chan_``, ``wgt_``, ``cfg_``, ``jtag_``
   * - ``shift``
     - ``clk`` and ``reg_clk`` 10 ns from the tester, ``tck`` 20 ns
     - ``scan_en`` 1, scan mode 1
     - ``scan_``, ``jtag_``
   * - ``capture``
     - as ``shift``
     - ``scan_en`` 0, scan mode 1
     - ``scan_``, ``jtag_``
   * - ``mbist``
     - as ``func``
     - MBIST mode 1, scan mode 0
     - ``chan_``, ``wgt_``, ``cfg_``, ``jtag_``

Scan
----

The ``clk`` and ``reg_clk`` flops are stitched into 16 chains, from ``scan_in[n]`` to ``scan_out[n]``. The chains are ordered by placement, and none is longer than the mean by more than 2%. Balanced chains must span both legs of the L. A lockup latch (DLLx1) sits wherever a chain passes between ``clk`` and ``reg_clk`` or between the two legs' branches of the clock tree. The TAP's flops and the scan-mode register are not scanned, so shifting cannot change the test controls. No chain ends on a synchronizer's first stage.

The kit's scan flop (SDFHx1) has only an inverted output and no reset, so chains invert between cells. The flops that reset synchronously take their reset as logic in front of D. A flop with an asynchronous reset cannot be swapped for SDFHx1 directly.

While scan mode is high, the clock gates pass the clock, the reset synchronizers are bypassed, ``chan_tready`` and ``wgt_tvalid`` are forced low, MBIST is off, and the core is held in reset functionally. ``scan_en`` selects shift.

The RTL leaves ``scan_en`` and ``scan_in`` unconnected and ties ``scan_out`` low. The scan script swaps the flops after the floorplan, stitches the chains by location after the first global placement, connects the scan ports and buffers ``scan_en``.

Memory BIST
-----------

``u_mbist`` runs March C- on all twelve macros at once, at the core clock. Each element below is applied to every address before the next begins.

.. list-table::
   :header-rows: 1

   * - Element
     - Address order
     - Operations
   * - 1
     - up
     - write 0
   * - 2
     - up
     - read 0, write 1
   * - 3
     - up
     - read 1, write 0
   * - 4
     - down
     - read 0, write 1
   * - 5
     - down
     - read 1, write 0
   * - 6
     - up
     - read 0

That is 10 operations a word, or 2,560 over the 256 words. The background bit is written to, and expected on, all 64 bits. The controller broadcasts address, data and expected values, and each wrapper registers them in its own stage and compares its macro's read data locally. A mismatch on any bit sets the wrapper's sticky fail flag.

A run starts when ``MBIST_RUN`` becomes the TAP instruction. The request enters ``clk`` through ``u_sync_mbist`` and raises ``hold_req``. Ingress finishes an open channel packet and takes no new one, the core finishes the user-subband it is on, and egress finishes its open weight packet. When all are idle, the core raises ``hold_ack``. The controller then takes the macros with ``bist_mode``, clears the fail flags and runs the March. ``done`` and the twelve fail flags hold until the next run starts. When the instruction changes away from ``MBIST_RUN``, ``hold_req`` falls and the core re-initializes as after ``rst_n``.

A run keeps all twelve macros active at once. This is one of the two workloads for which the power grid is signed off.

TAP
---

``u_tap`` follows IEEE 1149.1 on ``tck`` and resets asynchronously from ``trst_n``. Its instruction register has 4 bits and captures 0b0001. ``jtag_tdo`` comes from a flop on the falling edge of ``tck``, and ``jtag_tdo_en`` is high in Shift-IR and Shift-DR. Scan mode and the MBIST request are registered levels that change at Update-IR. There is no boundary-scan register.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
     - Length
     - Effect
   * - ``IDCODE``
     - 0b0001
     - identification, captures 0x1D07_B001
     - 32
     - instruction after Test-Logic-Reset
   * - ``SCAN_MODE``
     - 0b1000
     - bypass
     - 1
     - scan mode high
   * - ``MBIST_RUN``
     - 0b1001
     - bypass
     - 1
     - MBIST request high
   * - ``MBIST_STATUS``
     - 0b1010
     - status, captures [11:0] fail, [12] done, [13] running
     - 16
     - none
   * - ``BYPASS``
     - 0b1111 and every unused code
     - bypass, captures 0
     - 1
     - none

Fail bits 0 to 7 belong to ``u_chan_buf[0..7]`` and bits 8 to 11 to ``u_work[0..3]``. The status register captures the fail flags only while the synchronized done is high, and zeros otherwise.

Floorplan
---------

The block is an L. It is a 3:2 box with the north-east quarter notched out, and the weight-application engine's buffers stand in the notch. Coordinates below are in um from the south-west corner of the box, with x to the east and y to the north.

Size
~~~~

The L is sized for 54% utilization, counted as standard cells, taps and macros over the area of the L. The sizing script (``flow/size_floorplan.py``) reads the netlist of ``make synth``, takes every cell's size from the kit's LEF files and writes the sizes that the floorplan uses. ``make floorplan`` runs it first, and you never set the die by hand. The figures below are from the present netlist.

.. list-table:: Area to place, from ``make synth`` and the sizing script
   :header-rows: 1

   * - Item
     - Count
     - Area (um²)
   * - Standard cells
     - 67,340
     - 10,152.7
   * - Macros, ``fakeram_256x64`` of 16.72 x 42.0 um
     - 12
     - 8,426.9
   * - Taps and end caps, estimated
     - 3,863
     - 112.7
   * - Total
     -
     - 18,692.3

At 54% the L must hold 18,692.3 / 0.54 = 34,615 um². A 3:2 box of height h has an L of three quarters of 1.5 h², or 1.125 h², and h comes to 175.4 um. Because the tap count depends on the length of the rows, the script repeats this until it settles. It then rounds h to a multiple of 1.08 um, so that the notch's south edge, at half the height, falls on a row boundary with an even number of rows below it.

.. list-table:: Outline, from the sizing script
   :header-rows: 1

   * - Item
     - Value
   * - Box
     - 262.44 x 174.96 um (4,860 sites by 648 rows), 45,916.5 um²
   * - Notch
     - x 131.22 to 262.44, y 87.48 to 174.96
   * - L
     - 34,437.4 um²
   * - Utilization of the synthesized netlist
     - 54.28% of the L

The placer and sign-off report utilization over the whole box, which includes the empty notch (44.1% after detailed placement in ``make place``). The project's own check (``flow/check_floorplan.py``, run by ``make check-floorplan``) therefore measures it over the L. It fails when the sized utilization is more than one point from 54%, and it also prints the figure of the placed design.

The sizing does not count what the flow adds after synthesis. The scan flip-flops that replace the plain ones, the lockup latches, the scan-enable buffers and the placer's repairs add about 1,500 um², and ``make check-floorplan`` measures 58.69% over the L after ``make place`` (20,211 of 34,437 um²). The floorplan inserted 3,087 taps and end caps (1,465 and 1,622) against the 3,863 estimated, which moves utilization by less than 0.1%.

Notch
~~~~~

Nothing is placed or routed in the notch. The rows of the west leg stop at x 131.22, and a placement blockage covers the whole notch. Routing obstructions on every layer, M1 to M9, start 0.54 um (two rows) inside it, at x 131.76 and y 88.02, so that the rail along its south edge keeps its vias. The power grid stops at these obstructions, and no bump is placed where its pad would reach into the notch. ``make check-floorplan`` fails if any cell or pin lies in the notch.

Macros
~~~~~~

The twelve macros line the outer edges of the L. Every macro has its 139 signal pins on M4, along its west side in R0. M4 runs horizontally, so a macro must stand upright (R0, MY, MX or R180) for the M4 tracks to reach its pins. The flow uses R0, with the pins to the west, and MY, with the pins to the east. Macro origins are snapped to 0.432 um in x and 2.16 um in y, which keeps them on the sites, the rows and the M4 tracks.

Every macro's pins face either the logic or a pin channel that it shares with a facing macro. The wrapper's input and output registers, and the hold buffers that the 888 macro inputs need, must sit close to the pins. A facing pair puts both macros' pins into one channel. Where two pairs meet, their backs abut (``u_chan_buf[4]`` and ``u_work[0]``, ``u_chan_buf[6]`` and ``u_work[2]``), and no strip of the edge is lost between them.

.. list-table:: Macro places, from ``make floorplan``
   :header-rows: 1

   * - Macro
     - Place
     - Origin x, y (um)
     - Orientation
     - Pins face
   * - ``u_chan_buf[0]``
     - west edge
     - 0, 0
     - MY
     - east, the logic
   * - ``u_chan_buf[1]``
     - west edge
     - 0, 43.2
     - MY
     - east, the logic
   * - ``u_chan_buf[2]``
     - west edge
     - 0, 86.4
     - MY
     - east, the logic
   * - ``u_chan_buf[3]``
     - south edge, west part
     - 67.824, 0
     - MY
     - east, channel with ``u_chan_buf[4]``
   * - ``u_chan_buf[4]``
     - south edge, west part
     - 93.312, 0
     - R0
     - west, channel with ``u_chan_buf[3]``
   * - ``u_work[0]``
     - south edge, under the bend
     - 110.16, 0
     - MY
     - east, channel with ``u_work[1]``
   * - ``u_work[1]``
     - south edge, under the bend
     - 135.216, 0
     - R0
     - west, channel with ``u_work[0]``
   * - ``u_chan_buf[7]``
     - east edge of the south leg
     - 245.376, 21.6
     - R0
     - west, the logic
   * - ``u_chan_buf[5]``
     - north edge of the west leg
     - 46.656, 131.76
     - MY
     - east, channel with ``u_chan_buf[6]``
   * - ``u_chan_buf[6]``
     - north edge of the west leg
     - 72.144, 131.76
     - R0
     - west, channel with ``u_chan_buf[5]``
   * - ``u_work[2]``
     - north edge, beside the notch
     - 88.992, 131.76
     - MY
     - east, channel with ``u_work[3]``
   * - ``u_work[3]``
     - north edge, beside the notch
     - 114.48, 131.76
     - R0
     - west, channel with ``u_work[2]``

The channel buffers take the west edge, beside the channel pins, and the west parts of the south and north edges. ``u_chan_buf[7]`` takes the east edge of the south leg, the outer edge that is left. The work memories hold R and the two factors, which the diagonal loop and the lanes read on every pass, and they pair up on both sides of the bend. The south pair is centred on the notch's x, and the north pair ends at it. Their nearer sides are 45.5 um below and 44.3 um above the inner corner at (131.22, 87.48).

The channels are set 8.64 um wide and measure 8.34 to 8.77 um once the macros are snapped (``make check-floorplan``, which requires at least 6 um). A pair's 278 signal wires leave the channel at its open end, towards the middle of the L, on the vertical layers. Across 8.64 um there are 240 M3, 180 M5 and 135 M7 tracks, 555 in all. The wires take about half of them, which leaves room for the power straps that cross the channel.

The rows are cut 2 um around every macro, which gives each macro a halo of 2 um that no standard cell enters. A soft placement blockage covers each of the four pin channels, so that global placement keeps the logic out of them and leaves them to the wires.

Pins
~~~~

Pins on an edge that runs north to south use the horizontal layers M4 and M6, and pins on an edge that runs east to west use the vertical layers M5 and M7. Every pin then sits on a track of its layer's own direction that leaves the edge. Where a macro stands against the west edge, only M6 is free, because the macro blocks M1 to M4. Signals route on M2 to M7, and M8 and M9 carry power only. The pin script (``flow/pins.tcl``) spreads each group evenly over the free tracks of its span.

.. list-table:: Pin sides, from ``make place``
   :header-rows: 1

   * - Interface
     - Ports
     - Edge and span
     - Layers
   * - channels in
     - ``chan_*``, 75
     - west edge, y 3.0 to 173.1
     - M4, M6
   * - weights out
     - ``wgt_*``, 37
     - west-facing notch edge, x 131.66, y 89.5 to 127.0
     - M4, M6
   * - weights out
     - ``wgt_*``, 38
     - south-facing notch edge, y 87.92, x 133.2 to 170.8
     - M5, M7
   * - clocks and resets
     - ``rst_n``, ``clk``, ``reg_clk``, ``reg_rst_n``, ``tck``, west to east
     - south edge, x 154.8 to 161.2
     - M5, M7
   * - TAP and scan
     - ``trst_n``, ``jtag_*``, ``scan_*``, 38
     - south edge, x 164.2 to 189.0
     - M5, M7
   * - AXI4-Lite
     - ``cfg_*``, 107
     - south edge, x 189.9 to 261.1
     - M5, M7

The weight pins stand on the edge of the notch's routing obstruction, within 40 um of the inner corner, so that the engine's buffers in the notch reach them over a short wire. The clock and reset pins are on the south edge, 2 um east of ``u_work[1]`` and about 25 um east of the inner corner, at the foot of the bend. The clock tree's root will be there, so that its two main branches, one per leg, start from it. ``clk`` (x 156.25) and ``reg_clk`` (x 157.88) stand side by side, which helps the chip hold the skew between them within 25 ps. ``make check-floorplan`` holds every group to its edge and layers, and the clocks and resets to within a quarter of the box's width of the bend.

Logic
~~~~~

The floorplan fixes only the macros, the pins and the blockages. The logic is placed by the timing-driven placer, with no region or fence, and settles by its connections. Ten of the twelve macros stand in the west leg, and the units that move most of the memory data settle there too. In the placed design of ``make place``:

- The lanes' registers lie in the west leg, between the west column and the paired macros. Lane 0 is in its south half, and lanes 1 and 2 are mostly in its north half.
- The crossbar's registers are in the middle of the west leg, between the lanes and the macro pairs.
- The sequencer spreads over both legs, with about half of its registers in the south leg.
- The diagonal unit and the weight egress are in the east half of the south leg.
- The register file and the TAP are beside their pins on the south edge, and the MBIST controller is beside ``u_work[1]``.

The plan first put the lanes, the diagonal unit and the sequencer at the bend, between the two work pairs. The placer does not keep them there without a region. The worst setup path after placement, -29.8 ps at the slow corner with ideal clocks, runs inside lane 2. The diagonal unit and the egress sit 50 um or more from the factor memories and from the weight pins. If their paths fail after the clock tree, a region for them is the first change to try.

Power grid
----------

The grid is sized by hand from the static drop equation. The sizing script (``flow/size_grid.py``) takes the outline from the floorplan's sizes, prints the drop of every part of the path from the bumps to the rails, and writes the widths, pitches and bumps that ``flow/grid.tcl`` builds. ``make grid`` runs both, and the figures below are its printout. This is a hand estimate. No drop analysis has run on a layout yet, and the logic power in it is the plan's estimate of 30 mW until the project's power script measures it on the workload run.

Budget
~~~~~~

The specification's limit is 3% per rail at 1.25 times the power of the worse workload. Because static drop scales with current, this is 2.4% at the workload's own power. The sustained workload and MBIST on all twelve macros are the two workloads, and an active macro counts 6 mW. The estimate takes all twelve macros active together with the whole logic estimate, which covers both workloads.

.. list-table:: Power and budget, from ``make grid``
   :header-rows: 1

   * - Item
     - Value
   * - Supply at the slow corner
     - 0.63 V
   * - Macros, 12 at 6 mW
     - 72 mW
   * - Logic, the plan's estimate
     - 30 mW
   * - Power at 1.25 times the workload
     - 127.5 mW
   * - Current per rail
     - 202.4 mA
   * - Budget per rail, 3% of 0.63 V
     - 18.9 mV
   * - Mean current density over the L
     - 5.88 uA/um²
   * - Logic, over the L outside the macros
     - 2.29 uA/um²
   * - Macro, over its own area
     - 16.95 uA/um²
   * - Worst bump cell, 50 x 50 um with a facing pair of macros
     - 10.53 uA/um²

Bumps
~~~~~

Each rail has its own bumps at 50 um pitch over the whole L, and the VDD array is offset from the VSS array by 25 um in x and in y. A bump is modelled as a 16 um pad footprint and counts only where the whole pad lies on the L, which gives 9 VDD and 12 VSS bumps. Each bump feeds the grid at the middle of every M9 strap of its rail under its pad, at the pad's centre and 7 um either side of it. ``make grid`` writes these feed points for the drop analysis, 54 for VDD and 72 for VSS.

Straps and cuts
~~~~~~~~~~~~~~~

VDD and VSS straps alternate. One rail's straps on a layer are a pitch apart, and the two rails are half a pitch apart. The share of the layer is both rails' width over the pitch.

.. list-table:: Straps, from ``make grid``
   :header-rows: 1

   * - Layer
     - Where
     - Width (um)
     - Pitch per rail (um)
     - Share of the layer
   * - M1, M2
     - rails on every row
     - 0.018
     - 0.54
     -
   * - M5
     - over the L
     - 0.12
     - 5.4
     - 4%
   * - M6
     - over the L
     - 0.288
     - 5.4
     - 11%
   * - M7
     - over the L
     - 0.544
     - 7.56
     - 14%
   * - M8
     - over the L, power only
     - 1.6
     - 7.56
     - 42%
   * - M9
     - over the L, power only
     - 1.6
     - 7.56
     - 42%
   * - M5
     - over each macro, down to its M4 pins
     - 0.12
     - 1.08
     - 22%
   * - M6
     - over each macro
     - 0.288
     - 2.16
     - 27%

The upper vias are spread at a cut pitch that keeps them to the deck's spacing. The estimate counts the cuts that fit in each crossing at that pitch.

.. list-table:: Cut pitches, from ``make grid``
   :header-rows: 1

   * - Vias
     - Cut pitch (um)
     - Cuts at a crossing
   * - M6 to M7
     - 0.078
     - 28
   * - M7 to M8
     - 0.078
     - 147
   * - M8 to M9
     - 0.114
     - 196

``make grid`` warns that four M6 to M7 vias on VSS are left out along the east side of ``u_work[1]``. The grid still checks as connected.

Drop
~~~~

Sheet resistances come from the kit's resistance per length times the minimum width (M1 1.268, M2 0.832, M5 0.463, M6 0.380 and M7 0.401 ohm/sq). M8 and M9 are not in the kit's table and are given M7's value. One rail's M8 and M9 straps act as a sheet of 0.401 x 7.56 / 1.6 = 1.89 ohm/sq. A cut is 17.2 ohm for V2 and V3, 11.8 ohm for V4 and V5, 8.2 ohm for V6 and V7 and 6.3 ohm for V8.

The mesh from a bump is treated as a disc of the bump cell's area, of radius a = 50 / sqrt(pi) = 28.2 um, fed at the pad's edge, b = 8 um, and drawing a uniform density J:

``V = J * Rs / 2 * (a^2 * ln(a / b) - (a^2 - b^2) / 2)``

A strap of width W and pitch P, fed from both ends by straps S apart, drops ``J * P * (Rs / W) * S^2 / 8`` at its middle. A via drops the current of its crossing's area times the cut resistance, divided by the cuts. J is the worst bump cell's density on every level above the rails, and the logic density on the rails and their via stacks.

.. list-table:: Drop per rail at 1.25 times the workload, from ``make grid``
   :header-rows: 1

   * - Part of the path
     - Drop (mV)
   * - M8 and M9 mesh from the bumps
     - 6.35
   * - M7 straps between M8 straps
     - 0.42
   * - M6 straps between M7 straps
     - 0.54
   * - M5 straps between M6 straps
     - 0.80
   * - M1 and M2 rails between M5 straps
     - 0.13
   * - V2 to V4 stack at a rail
     - 0.31
   * - V5 at an M5 and M6 crossing, two cuts
     - 1.81
   * - V6 at an M6 and M7 crossing
     - 0.13
   * - V7 at an M7 and M8 crossing
     - 0.03
   * - V8 at an M8 and M9 crossing
     - 0.02
   * - Total, against 18.9 mV
     - 10.53 (56%)

A macro's own path below M7 (its M6 and M5 straps and the V4 cuts onto its pins) drops 0.47 mV, against 3.72 mV for the logic's path below M7. The logic's path therefore sets the total. Adding the worst drop of every level as though they met at one point overstates the total. The estimate models a bump cell in the middle of the array, however. Because a pad cannot overhang the die or the notch, the strips along the edges are farther from a bump of their rail. The farthest points are the south-west corner for VDD and the north end of the west leg beside ``u_work[3]`` for VSS, about 70 um from the nearest bump against 35 um inside the array. The drop analysis on the first placed design must show these corners within the budget before routing is worth starting.
