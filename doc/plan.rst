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

Every step is exact integer arithmetic followed by a rounding that is defined below, so the order in which the lanes add products never changes a result. The reference model and the RTL compute exactly these values. Complex operations apply to the I and Q parts alike. All accumulators are 40 bits wide, and every sum that the lanes accumulate fits in them. The one defined sum that can need more, that of Q[i][i] under a large loading, is accumulated with the loading limited, which gives the same Q[i][i] (see Leakage-plus-noise matrix).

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

``RSQRT(P)`` takes an integer P > 0 of up to 40 bits and returns a mantissa y and a shift t with 1/sqrt(P) = y * 2^(-t-22), to about 11 bits.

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

D can reach 65,535 and sR 23, so the sum inside Q[i][i] can need 41 bits. The lanes therefore start the diagonal from ``(Rs[i][i] + min(D, 32768)) * 2^sR``, which stays below 2^39. This gives the same Q[i][i], because P[i][i] is part of R[i][i] and ``Rs[i][i] * 2^sR`` is above ``R[i][i] - 2^sR``. The sum is then above ``(D - 1) * 2^sR``, so Q[i][i] saturates to 32,767 whenever D is 32,768 or more, with the limited loading as with the full one.

Cholesky factor
~~~~~~~~~~~~~~~

Q = L L^H with L in 1.15 format. Columns j = 0..31 in order:

1. Pivot: ``d = Q[j][j] * 2^15 - sum over m < j of |L[j][m]|^2``. If d <= 0, d is replaced by ``max(D, 1) * 2^15``, the pivot is counted in ``PIVOT_COUNT``, and the user's packet is flagged.
2. Reciprocal: (y[j], t) = RSQRT(d), k[j] = 7 - t, so k[j] is -1..14, and -1 only for a clamped pivot with D of 32,768 or more. Only y[j] and k[j] are stored for the diagonal.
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

Precision study
~~~~~~~~~~~~~~~

The precision study (``make study``, in ``model/study.py``) runs the fixed-point model and a double-precision SLNR
precoder on the same channel sets and reports the SLNR loss of every served user. The sets go from 0 to 30 dB, with
a strong lone user, two users at 30 dB and the cross-polarized case. The bound is a mean loss of at most 0.1 dB and
a 99th percentile of at most 0.5 dB in every set. The study chooses the smallest iteration count that meets the
bound wherever the diagonal floor allows it, and then the floor with the smallest loss. It chose ``ITERATIONS`` 8 and
``DIAG_FLOOR`` 12, which are the reset values of the registers.

.. list-table:: SLNR loss at ITERATIONS 8 and DIAG_FLOOR 12, in dB, from ``make study``
   :header-rows: 1

   * - Channel set
     - Users
     - Mean
     - 99th percentile
     - Bound
   * - mixed 0 to 30 dB
     - 256
     - 0.191
     - 1.807
     - missed
   * - all at 0 dB
     - 96
     - 0.005
     - 0.042
     - met
   * - all at 10 dB
     - 96
     - 0.006
     - 0.150
     - met
   * - all at 20 dB
     - 96
     - 0.062
     - 0.481
     - met
   * - all at 30 dB
     - 96
     - 0.215
     - 2.091
     - missed
   * - lone user at 30 dB
     - 80
     - 0.013
     - 0.088
     - met
   * - two users at 30 dB
     - 160
     - 0.419
     - 0.726
     - missed
   * - cross-polarized
     - 80
     - 0.065
     - 0.487
     - met
   * - cross-polarized, started from G e1 as first planned
     - 80
     - 9.881
     - 17.195
     - missed

Four sets miss the bound at every floor and count. The double-precision precoder with the same diagonal loading in
place of the noise loses nearly as much on the mixed and 30 dB sets (0.180 and 0.208 dB mean), so there the loss
comes from the loading that keeps Q_k positive with R stored at 16 bits, not from the iteration. The two users at 30
dB lose 0.42 dB although loading alone costs 0.001 dB, which points to the 16-bit rounding of R and Q_k at that
dynamic range. These misses are listed in the README. Every accumulator value stays within 37 of the 40 bits, and
no value is limited by saturation at the chosen floor.

Units
-----

Every unit is one module in its own file. The instance names below are the ones that the constraints and flow scripts look for. ``LANES`` (3 to 5, 3 in this design) is a parameter of the top and is passed down.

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
     - phase programs for the six steps, lane and bank scheduling of one user at a time, with every lane free to take any job of it, configuration shadows copied at each subband start, and the hold for MBIST and scan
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
     - pivot read, floor and clamp, and broadcast of the scale to the lanes. It keeps one clamp reciprocal for each subband parity and returns every result with the tag of the program that asked for it.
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
   * - ``sync_2ff``
     - ``u_sync_mbist``, ``u_sync_cfgrst``, two in ``u_tap``
     - two-flop synchronizer
   * - ``reset_sync``
     - ``u_rst_core``, ``u_rst_reg``
     - reset taken through two flops of its clock, so that it asserts and releases on the second edge

Channel buffers ``u_chan_buf[0..3]`` form channel set A and ``u_chan_buf[4..7]`` set B. The four work memories are ``u_work[0..3]``.

A memory wrapper registers the request at its input and the read data at its output. Data of a read requested in cycle t is valid in ``rdata`` from cycle t+3 until the next read data arrives. A read and a write to the same address in one request write the new data and return the old.

Schedule
--------

The sequencer runs one subband at a time and, within it, one served user at a time. A subband starts with the total covariance R. Each served user then runs the user phases in order, from Q to the weight beats, and the next user starts only when the last write of the previous one has landed. Within a phase the sequencer issues waves. A wave gives each of its lanes one accumulation of a fixed number of terms, and the next wave issues while the retire engine rounds, scales and writes the results of the one before. Two result slots in every lane let two waves be in flight in this way. Users never overlap, however, and each phase waits for the retire engine to drain before the next phase starts.

Some of the state that a second user in flight needs is built, although one user runs at a time. Each user has its own factor area (memory map below). The subband shadows (set, subband index, headroom, ``SERVED``, ``ITERATIONS``, ``NOISE_FLOOR``, ``DIAG_FLOOR``, the R shift and the loading) are kept in two banks, and a subband start fills the other bank and then uses it. When the configuration is not copied at that start (``reg_rst_n`` or ``ENABLE`` low), that bank is filled from the bank in use, never left with the values of two subbands before. The diagonal unit keeps the clamp reciprocal of each bank, and each of its results carries the tag of its requester (the R phases of a bank, or the user of a factor area), which assertions in ``seq_ctrl`` check against the program that takes it. Each request also names the bank of its requester (a pivot, the bank of its token) rather than the bank in use, because the next R changes the bank in use while the last user of the present subband still factors. The token queue of the retire engine holds four tokens and the writer three jobs, and assertions check that neither overflows.

Phases
~~~~~~

.. list-table:: Phases of a subband, as ``seq_ctrl`` issues them
   :header-rows: 1
   :widths: 18 37 20 25

   * - Phase
     - Work of the lanes
     - Reads
     - Writes
   * - Diagonal of R
     - 32 diagonal entries, 64 terms each, ``LANES`` antennas a wave, then the exponent and the reciprocal of the pivot clamp value
     - channel set
     - ``u_work[3]`` (clamp value)
   * - Entries of R
     - 16 waves of the pass words (two diagonal entries and the entry between them), then the other 480 entries packed over all lanes in the packed order of the memory map, 64 terms each
     - channel set
     - ``u_work[0]``
   * - Q
     - the same 528 entries, four terms each, with R as the initial value, at most four lanes
     - channel set, ``u_work[0]``
     - ``u_work[1]``, ``u_work[2]``, ``u_work[3]``
   * - Cholesky
     - columns 0 to 31 in order. The first wave of a column holds the pivot on lane 0 and the next rows on the other lanes, and later waves take up to four rows (three at ``LANES`` 3).
     - ``u_work[1]``, ``u_work[2]``, ``u_work[3]``
     - ``u_work[1]``, ``u_work[2]``, ``u_work[3]``
   * - Forward solve
     - rows 0 to 31, one lane for each of the four vectors. At ``LANES`` 3 a row is a wave of three vectors and a wave of one.
     - channel set, ``u_work[1]``
     - channel set (G over ``H_k``)
   * - Alignment of G
     - 128 one-term waves, ``LANES`` elements a wave
     - channel set
     - channel set
   * - Gram matrix
     - the four diagonal entries for the exponent, then the ten entries of the upper triangle, 32 terms each
     - channel set
     - registers
   * - Power iteration
     - ``ITERATIONS`` + 1 steps of the four starts, interleaved, four lanes (three and one at ``LANES`` 3), then the growth compares
     - registers
     - registers
   * - Steered vector
     - 32 rows of four terms for the exponent, then the same rows again, rounded
     - channel set
     - ``u_work[3]``
   * - Back solve
     - rows 31 down to 0 on lane 0 alone
     - ``u_work[1]``, ``u_work[3]``
     - ``u_work[3]``
   * - Alignment and power of w
     - 32 one-term waves, then the power of w on lane 0 and its reciprocal square root
     - ``u_work[3]``
     - ``u_work[3]``
   * - Weight beats
     - 32 one-term waves scaled by the reciprocal, sent as 16 beats
     - ``u_work[3]``
     - egress

A wave's terms issue one a cycle when every memory that the lanes name is asked for one word. The crossbar serves one address of each macro and one initial-value word a cycle, so lanes that need two words of one macro, or two initial words, cost an extra cycle. Three rules hold the serial phases back:

- The last real term of a Cholesky wave waits until the writer has written the rows of the previous column that the wave reads. The writer reports the column and the highest row of every word of L that it writes, so the gate follows that column by tag and does not wait for other tokens in the retire engine. In the workload run this gate never held a term, because the rows a wave reads were always written by an earlier wave of the previous column.
- The last term of a solve row waits until the row before it is in its holding register, 20 cycles after that row's last term in the forward solve at ``LANES`` 3 (21 from four lanes on) and 17 in the back solve. The last term reads the row before from that register (``hold_g`` and ``hold_odd_g`` forward, ``hold_w`` and ``hold_even_w`` back) four cycles after it issues, so it can issue before the register is loaded. The retire engine rounds a row at the exponent it has before the row's last bit length is known, three cycles later. When that bit length shows growth, it restores the exponent and rounds the row again from its result slot. The slot is released once, in the round that shows no growth, so no wave of either user can end in it between the two rounds. When a row's exponent grows, the next row starts again from its first term.
- A wave's last term waits until the wave two before it in the same phase has been dispatched to the retire engine, because its result slot is still in use. This limits the one-term waves of the alignment and output phases to one every five cycles.

Work and cycles
~~~~~~~~~~~~~~~

The table is the output of the cycle model (``python3 model/cycle_model.py``). It gives, for each phase, the complex multiply-accumulates of the algorithm and the cycles per user-subband at 8 served users and 8 iterations, the workload of the testbench. The R phases run once per subband and count an eighth. Lane use is MACs over lanes times cycles at ``LANES`` 3, the value built. The model issues each wave through a copy of the sequencer's request resolver, so bank conflicts are counted exactly. It takes the latencies listed above from the RTL, and it takes the rows whose solve exponent grows (33 forward and 17 back in 8 users) from the workload run, because they depend on the data.

.. list-table:: Work and cycles per user-subband, from the cycle model
   :header-rows: 1
   :widths: 28 10 12 12 12 12

   * - Phase
     - MACs
     - Lane use at 3
     - Cycles at 3 lanes
     - Cycles at 4 lanes
     - Cycles at 5 lanes
   * - Diagonal of R
     - 256
     - 0.92
     - 93
     - 68
     - 60
   * - Entries of R
     - 4,224
     - 0.78
     - 1,812
     - 1,284
     - 1,276
   * - Q
     - 2,112
     - 0.67
     - 1,046
     - 768
     - 768
   * - Cholesky
     - 5,456
     - 0.61
     - 2,998
     - 2,418
     - 2,418
   * - Forward solve
     - 1,984
     - 0.43
     - 1,522
     - 978
     - 978
   * - Alignment of G
     - 128
     - 0.19
     - 225
     - 169
     - 140
   * - Gram matrix
     - 448
     - 0.66
     - 225
     - 159
     - 126
   * - Power iteration
     - 576
     - 0.25
     - 758
     - 362
     - 362
   * - Steered vector
     - 256
     - 0.62
     - 137
     - 107
     - 97
   * - Back solve
     - 496
     - 0.19
     - 854
     - 854
     - 854
   * - Alignment and power of w
     - 64
     - 0.17
     - 127
     - 111
     - 108
   * - Weight beats
     - 32
     - 0.15
     - 73
     - 57
     - 54
   * - Total
     - 16,032
     - 0.54
     - 9,870
     - 7,336
     - 7,241
   * - Testbench, workload run
     -
     -
     - 9,882
     - 7,342
     - 7,255

In release 1.0 the testbench's workload run printed ``FIGURE user_subband_cycles`` as the time between the last weight packets of the last two subbands divided by the served users, which with one user at a time is the steady state (release 1.2 takes the mean over the steady state, see Built schedule). The figures at 4 and 5 lanes come from the same run on a copy of the RTL with only the ``LANES`` default of the top changed. The model is within 0.2% of all three, and ``model/test_cycle_model.py`` fails if it strays by more than 1%. Per phase, the model is within 2% of the cycles that a monitor of the sequencer's state counted in the same runs, except the alignment of w at 5 lanes (6% low). The monitor is not part of the testbench.

Memory bandwidth
~~~~~~~~~~~~~~~~

Every macro port takes one access a cycle, read or write. The sequencer's resolver grants at most one address of each macro a cycle, and a write from the retire engine holds off the reads of its macro (and of ``u_work[2]`` when it writes ``u_work[1]``) in that cycle, so no port is ever asked twice. The table gives the mean reads (r) and writes (w) a cycle of each phase at ``LANES`` 3, from the cycle model. The four macros of the channel set being processed carry nearly equal loads, and their largest is shown. The other channel set only takes ingress writes, one word a beat, 256 words a macro in every subband.

.. list-table:: Reads and writes per cycle, LANES 3, from the cycle model
   :header-rows: 1
   :widths: 24 16 15 15 15 15

   * - Phase
     - Channel set, each macro
     - ``u_work[0]``
     - ``u_work[1]``
     - ``u_work[2]``
     - ``u_work[3]``
   * - Diagonal of R
     - 0.45 r
     -
     -
     -
     - one word each way
   * - Entries of R
     - 0.46 r
     - 0.02 w
     -
     -
     -
   * - Q
     - 0.40 r
     - 0.32 r
     - 0.24 w
     - 0.24 w
     - 0.03 w
   * - Cholesky
     -
     -
     - 0.67 r, 0.09 w
     - 0.66 r, 0.09 w
     - 0.02 r, 0.01 w
   * - Forward solve
     - 0.34 r, 0.01 w
     -
     - 0.65 r
     -
     -
   * - Alignment of G
     - 0.10 r, 0.07 w
     -
     -
     -
     -
   * - Gram matrix
     - 0.53 r
     -
     -
     -
     -
   * - Power iteration
     -
     -
     -
     -
     -
   * - Steered vector
     - 0.31 r
     -
     -
     -
     - 0.12 w
   * - Back solve
     -
     -
     - 0.58 r
     -
     - 0.58 r, 0.02 w
   * - Alignment and power of w
     -
     -
     -
     -
     - 0.43 r, 0.13 w
   * - Weight beats
     -
     -
     -
     -
     - 0.29 r

No port is near its limit on average. The stalls come from the crossbar's one address per macro and one initial word per cycle, which the model counts, and not from port bandwidth.

Memory map
~~~~~~~~~~

Every macro is 256 words of 64 bits. A channel word holds two antennas (I and Q of each, as on the channel stream). A matrix word holds two 16-bit complex entries, or a 40-bit raw value in bits [39:0].

.. list-table:: Contents of the twelve macros
   :header-rows: 1
   :widths: 22 18 60

   * - Macro
     - Address
     - Contents
   * - ``u_chan_buf[0..3]`` (set A), ``u_chan_buf[4..7]`` (set B)
     - 0 to 255
     - address ``{u, v, a[4:3]}`` holds antennas a and a+1 (a even) of vector v of user slot u, in macro ``(a[2:1] + v) mod 4`` of the set. The rotation by v puts the four vectors of one antenna pair in four macros. G, and then the aligned G, overwrite ``H_k`` of the user being served in place.
   * - ``u_work[0]``
     - 0 to 239
     - entries of R off the pass words: address ``r(r-1) + m`` holds ``R[m][2r]`` in the lower half and ``R[m][2r+1]`` in the upper half, for m < 2r
   * - ``u_work[0]``
     - 240 to 255
     - pass word of rows 2r and 2r+1 at 240 + r: ``R[2r][2r]`` in [15:0], ``R[2r+1][2r+1]`` in [31:16] and ``R[2r][2r+1]`` in [63:32]
   * - ``u_work[1]``
     - 0 to 255
     - row pair p of factor area ``p mod 2``: Q of the user in the layout of R, then the factor L over it, entry ``L[i][m]`` where Q held ``Q[m][i]``. The pass word keeps ``L[2r+1][2r]`` in [63:32]. The diagonal of L is not stored.
   * - ``u_work[2]``
     - 0 to 255
     - row pair p of factor area ``1 - (p mod 2)``, in the same layout
   * - ``u_work[3]``
     - 0 to 31
     - area 0: ``Q[j][j] * 2^15``, then the pivot accumulator d of column j, as 40-bit values
   * - ``u_work[3]``
     - 32 to 47
     - area 0: the rounded steered vector vs, two rows a word
   * - ``u_work[3]``
     - 48 to 63
     - area 0: the back-solve result w, then the aligned w, two rows a word
   * - ``u_work[3]``
     - 64
     - area 0: the power P of w, read back once into the diagonal unit
   * - ``u_work[3]``
     - 65
     - the clamp value ``max(D, 1) * 2^15`` of the subband, read back once into the diagonal unit
   * - ``u_work[3]``
     - 128 to 192
     - area 1, in the same order as area 0
   * - ``u_work[3]``
     - 66 to 127, 193 to 255
     - unused

Served user n, counted over all subbands since reset, uses factor area ``n mod 2``. The factor is split over ``u_work[1]`` and ``u_work[2]`` by row pair, so that a Cholesky wave reads two row pairs a cycle, and no copy is written. A write of the factor therefore holds off the reads of its own macro only. The even row pairs take 120 words and the odd ones 136, so each macro holds exactly 256 words for the two areas.

The 240 pair words of R and Q are issued in the order of the table ``PACKED_WORD`` in ``seq_ctrl``, each word's two entries one after the other. A word whose two antenna pairs differ by a multiple of four (48 of the 240) needs two words of one channel macro in every term, whatever the order. The table puts these words last and pairs them, and keeps the address order for the others. It is the order that ``packed_order`` in ``model/cycle_model.py`` gives for three lanes a wave.

The block has no other memory. The sequencer keeps in registers row j of L for the later waves of a column (32 words), ``y`` and ``k`` of every column, the row exponents of both solves, the ten entries of Ms and the iterates of the four starts.

Diagonal loop
~~~~~~~~~~~~~

When the first wave of column j retires, the retire engine writes the pivot accumulator d to ``u_work[3]`` at address j of the user's factor area (j, or 128 + j) and reads it back, which brings it to the crossbar's diagonal register. The loop below runs from that read to the first write of the scaled column. It closes in exactly 16 cycles, counted with both ends included, and the assertion ``loop_within_16`` in ``seq_ctrl`` checks the count on every column. The cycles are those of the RTL, in which each step below is registered at the end of its cycle.

.. list-table:: Diagonal loop, cycle by cycle
   :header-rows: 1
   :widths: 8 52 40

   * - Cycle
     - Sequencer, memory and lanes
     - Crossbar and diagonal unit
   * - 1
     - The sequencer asks ``u_work[3]`` for word j, and the loop count starts.
     -
   * - 2
     - The request passes the sequencer's port register into the wrapper's input register.
     -
   * - 3
     - The macro reads word j.
     -
   * - 4
     - The wrapper registers the read data.
     -
   * - 5
     -
     - The crossbar registers d and its bit length.
   * - 6
     -
     - The diagonal unit checks d for zero or sign and finds the shift t. The reciprocal unit normalizes d.
   * - 7
     - The sequencer takes ``k = 7 - t`` and issues the scaling term to lanes 1 and up.
     - The reciprocal unit looks up the seed.
   * - 8
     - The sequencer sets the rounding shift ``15 - k``.
     - Newton step, first stage
   * - 9
     - The lanes shift their held column sums.
     - Newton step, second stage
   * - 10
     - The lanes round the sums and saturate them to 16 bits.
     - Newton step, third stage
   * - 11
     - The scaling term takes y as its second operand at the crossbar. The sequencer stores y and k for the column.
     - ``y = RSQRT(d)`` is valid.
   * - 12
     - The lanes capture the rounded sum and y.
     -
   * - 13
     - The lanes start the product, and the sequencer queues the column's writes.
     -
   * - 14
     - The lanes finish the product, and the writer takes the job.
     -
   * - 15
     - The lanes round the product by 14 bits, and the writer chooses the first word.
     -
   * - 16
     - The first word of column j (``L[j+1][j]``, in the pass word) is written to ``u_work[1]`` and ``u_work[2]``.
     -

The loop would be on the critical path of a column whose first wave has fewer real terms than the 20-cycle turnaround while the column before it has a single wave. No column of 32 rows has both, so the loop only sets the pace of the retire engine. Cycles 1 to 5 only bring d back from ``u_work[3]``, where the retire engine wrote it in the cycle before the loop starts.

Lane count
~~~~~~~~~~

``LANES`` is 3, the lane count nearest the specification's estimate of about 50,000 cells. The first synthesis gave 62,361 cells at 3 lanes, 75,545 at 4 and 88,178 at 5, and the synthesis in the flow now gives 67,340 cells at 3 lanes.

.. list-table:: Lane count against cycles
   :header-rows: 1

   * - ``LANES``
     - Cells, first synthesis
     - Cycles per user-subband, release 1.0
     - Cycles per user-subband, built schedule
     - Lanes times cycles, built schedule
   * - 3
     - 62,361
     - 9,882
     - 9,290
     - 27,870
   * - 4
     - 75,545
     - 7,342
     - 6,949
     - 27,796
   * - 5
     - 88,178
     - 7,255
     - 6,686
     - 33,430

The cycles are the workload run's ``FIGURE user_subband_cycles``, at 4 and 5 lanes on a copy of the RTL with only the ``LANES`` default of the top changed. The built schedule is that of the sections above: split factor areas, packed order of R and Q, the row gate of the Cholesky waves and the solve rows taken from holding registers with early rounding. Its packed order is the one for three lanes a wave at every lane count. The list scheduler of the cycle model gives 9,351 cycles for it at 3 lanes (0.7% above the run), but 7,577 at 4 lanes and 7,274 at 5 (9% above), which has not been traced, so ``model/test_cycle_model.py`` holds the built schedule to the run at 3 lanes only.

A fourth lane saves 26% of the cycles, and a fifth only 1.2% more. Q, the Cholesky factor, the forward solve and the power iteration use at most four lanes, and the back solve uses one. A fifth lane therefore helps only R, the Gram matrix and the short phases.

Throughput
~~~~~~~~~~

The specification's goal is that lanes times cycles per user-subband be at most 22,000 (5,500 cycles at 4 lanes). The built schedule gives 3 x 9,290 = 27,870 in the testbench's workload run at ``LANES`` 3, which misses the goal by 27%. Release 1.0 gave 3 x 9,882 = 29,646. The rest of this section analyses the schedule of release 1.0, from which the built schedule differs only in the changes named under Lane count. The lanes are idle about 45% of the time at 3 lanes. If every lane worked in every cycle, the issued terms would take 5,467 cycles at 3 lanes (16,401 lane-cycles), so the goal needs the lanes busy at least 74% of the time.

The time goes to phases that wait on a chain of results rather than on the lanes. The Cholesky factor (30% of the cycles) waits 20 cycles per column for the column before it while the columns are short. The forward solve (15%) is held to one row per 28 cycles up to row 21, and at 3 lanes every row also waits for the one-lane wave of its fourth vector. The back solve (9%) runs on one lane and is held to one row per 24 cycles for its first 20 rows. The power iteration (8%) steps once per 19 cycles at 3 lanes, because its three-lane wave waits for the slot of the step before. The alignment and output phases run at about one wave per five cycles. The entries of R lose 3,200 cycles per subband (22% of the phase) to bank conflicts of the packed entry pairs.

The following changes were not made. The savings are the first estimates of the one-user cycle model at ``LANES`` 3, in cycles per user-subband.

.. list-table:: Further ideas, not implemented
   :header-rows: 1
   :widths: 60 40

   * - Change
     - Estimated saving
   * - A second user in flight in the long phases: the Q and Cholesky waves of the next user issue in the lane cycles that the forward solve, power iteration, back solve and short phases leave idle (7,720 lane-cycles a user). This needs a second factor area, and ``u_work[2]`` is at present the factor's copy.
     - up to about 2,500
   * - Overlap of the next subband's R with the last user: once the last user's Q has read R, ``u_work[0]`` is free, and R of the next channel set can use the 10,948 lane-cycles that the rest of that user leaves idle.
     - up to about 450
   * - Order of the packed entries of R and Q so that the lanes of a wave never need two words of one macro
     - 550
   * - Shorter retire paths of the solves and the column write-back, 8 cycles each
     - 120 forward, 118 back, 94 Cholesky
   * - Late capture of initial values, so that a wave whose lanes need different initial words does not stall its first term on the one initial-value bus
     - 20

The goal needs 2,549 cycles fewer than 9,882 at 3 lanes. The next section models all five ideas together, with a second user in flight, in a list scheduler of the cycle model. With every idea in they remove 2,030 cycles there, and 2,075 with the diagonal of the next R moved up as well, and the goal stays 474 cycles (6.5%) away, because the lanes themselves are then nearly full. The schedule was therefore not built in release 1.0, whose goal stayed on the pending list at 29,646 lane-cycles. Release 1.1 built it (Second user in flight, Built schedule).

Second user in flight
~~~~~~~~~~~~~~~~~~~~~

This is the schedule that the previous section names as the only change big enough for the goal. It was worked out in the cycle model before any RTL, and the model shows that it misses the goal. The subsections from Schedule to Lanes for the older user describe that reviewed schedule, and ``python3 model/cycle_model.py --two-users --lanes 3 --bandwidth`` prints their tables. Each idea can be switched off (``--no-r-overlap``, ``--no-packing``, ``--long-retire``, ``--no-late-initial``, ``--no-scale-slot``), and ``--one-user`` runs the same list scheduler with the second user disabled. All figures are model estimates at ``LANES`` 3, 8 served users and 8 iterations, taken over two subbands. A sequencer with two program contexts has since been built at commit ``05a6b0c`` with simpler issue rules, and it misses the goal by more (Built schedule).

The RTL now has the parts of this schedule that serve one user at a time as well: the factor areas split by row pair (user n in area n mod 2, no copy), the packed order of R and Q, two banks of subband shadows, one clamp reciprocal per subband parity with tagged results of the diagonal unit, a token queue of four, and a Cholesky gate by column and row through the writer. The solves reach turnarounds of 20 cycles forward and 17 back in another way than the short retire below, through holding registers and early rounding. With one user at a time they give 9,290 cycles per user-subband in the workload run, which the list scheduler gives as 9,351 with ``--one-user --layout split --packing --held-solve --row-gate --early-round``.

The result is 7,852 cycles per user-subband, or 23,555 lane-cycles. That misses the specification's goal of 22,000 (7,333 cycles) by 7.1%. No combination of the ideas reaches it, and the best variant found (the next subband's diagonal of R beside the last user's Q, ``--r-diag-early``) gives 7,807. The limit is the lanes. The waves hold 20,213 lane-cycles per user-subband for 16,032 MACs, so the schedule cannot go below 6,738 cycles even with every lane held in every cycle. The model keeps the lanes held 86% of the time, where the goal needs 92%. The review of this schedule (design review, Review of the second user in flight) corrected the model on five points and raised the figure from 7,538 to 7,852.

Schedule
^^^^^^^^

The sequencer runs up to two served users at once, and the R phases of the next subband beside them. Programs are in flight in the order they started (the R phases of a subband, then users 0 to 7). Each cycle, the oldest program is served first. It forms a wave from the free lanes, or continues the wave it is issuing. The next program then takes the lanes, macro addresses and initial-value word that are left. Every lane can take a job of either program in any cycle. When two or more programs are in flight, a wave of any of them can be narrower than the phase's normal width if only some lanes are free. The pass waves of R and Q are the exception, because their three results form one word and must issue together.

A user starts when the R phases of its subband have ended and the user two places before it has finished, because only two factor areas exist. User n uses factor area ``n mod 2`` (n counted over all subbands). The R phases of the next subband start when the last user's Q has ended, because ``u_work[0]`` is free from then on. They may run beside the last two users. The next subband's first user starts when these R phases have ended.

The younger user enters a phase only after the older user has ended the phase named in the table below. The younger user waits for the phase itself, because the wave state of that phase, the diagonal unit and the factor's row buffer exist once. It also waits for the last phase that reads a register the phase writes, because those registers are not doubled. The Cholesky factor and the forward solve are not held back by the registers ``y_col``, ``k_col`` and the solve exponent, because these are doubled.

.. list-table:: Phase that the older user must have ended before the younger one enters a phase
   :header-rows: 1
   :widths: 30 30 40

   * - Phase of the younger user
     - Phase of the older user
     - Reason
   * - Q
     - Q
     - wave state of Q
   * - Cholesky
     - Cholesky
     - one diagonal unit, one row buffer ``row_buffer``
   * - Forward solve
     - Alignment of G
     - ``e_fwd`` and ``exp_g`` are single
   * - Alignment of G
     - Alignment of G
     - wave state
   * - Gram matrix
     - Power iteration
     - ``ms`` is single
   * - Power iteration
     - Steered vector
     - iterates ``u_all`` and ``u_star`` are single
   * - Steered vector
     - Steered vector
     - wave state
   * - Back solve
     - Alignment and power of w
     - ``e_back``, ``exp_w`` and ``hold_w`` are single
   * - Alignment and power of w
     - Weight beats
     - power of w and its reciprocal are single
   * - Weight beats
     - Weight beats
     - packets leave in user order

The result slots of each lane, the retire engine, the writer and the diagonal unit are shared by all programs. A wave's last term waits until the wave two before it on each of its lanes has been dispatched, whichever program issued it. The retire engine takes tokens in the order their waves ended.

Phases
^^^^^^

The phases and their work do not change. Each user's waves read its own factor area and its own range of ``u_work[3]``. The entries of R and Q are issued in the packed order of the memory map. The turnaround of a forward row is 20 cycles and that of a back row is 16. This needs two changes to the retire engine for the solves:

- The row is rounded at its present exponent without the three-cycle wait (``RT_WAIT``) for its bit length. When the bit length shows growth, the row is rounded again from its result slot. The next row restarts in that case, as it does today.
- The scaled value of the row goes from the lane's scale output straight into ``hold_g`` or ``hold_w``, so that the next row does not wait for the write and read of the word.

The Cholesky turnaround stays at 20 cycles, because the diagonal loop keeps its 16 cycles.

Work and cycles
^^^^^^^^^^^^^^^

The table gives, for each phase, the MACs, the lane-cycles that the phase's waves hold (stalls included), the mean span of the phase of one user (from its start to its end, with the other program running beside it), the lane use within the lane-cycles held, the share of the span during which another program holds lanes, and the cycles in which a wave of the phase waits on a port taken by the other program. The R phases count an eighth.

.. list-table:: Work and cycles per user-subband at LANES 3, two users in flight
   :header-rows: 1
   :widths: 28 10 10 10 10 12 12

   * - Phase
     - MACs
     - Lane-cycles held
     - Span
     - MACs per lane-cycle
     - Span shared
     - Cycles waiting on the other program
   * - Diagonal of R
     - 256
     - 257
     - 121
     - 0.99
     - 0.34
     - 0
   * - Entries of R
     - 4,224
     - 5,057
     - 1,717
     - 0.84
     - 0.02
     - 0
   * - Q
     - 2,112
     - 2,615
     - 1,555
     - 0.81
     - 0.37
     - 50
   * - Cholesky
     - 5,456
     - 7,416
     - 4,935
     - 0.74
     - 0.46
     - 40
   * - Forward solve
     - 1,984
     - 2,727
     - 1,715
     - 0.73
     - 0.45
     - 164
   * - Alignment of G
     - 128
     - 128
     - 1,307
     - 1.00
     - 0.79
     - 0
   * - Gram matrix
     - 448
     - 459
     - 323
     - 0.98
     - 0.66
     - 0
   * - Power iteration
     - 576
     - 580
     - 4,351
     - 0.99
     - 0.89
     - 0
   * - Steered vector
     - 256
     - 257
     - 285
     - 0.99
     - 0.77
     - 1
   * - Back solve
     - 496
     - 573
     - 844
     - 0.87
     - 0.81
     - 5
   * - Alignment and power of w
     - 64
     - 88
     - 207
     - 0.72
     - 0.74
     - 0
   * - Weight beats
     - 32
     - 56
     - 162
     - 0.58
     - 0.62
     - 0
   * - Per user-subband
     - 16,032
     - 20,213
     - 7,852
     - 0.68 of 3 lanes
     - 0.86 of the lanes held
     - 260

The lane-cycles held count the scaling terms of the factor that run on lanes no wave holds. The spans add up to more than the cycles per user-subband, because two users and the next R overlap. The latency-bound phases of the older user (power iteration, alignment of G, steered vector) take much longer than alone, because the younger user's Cholesky waves hold the lanes that the older user's next wave needs. The older user has priority only when a wave is formed and never takes lanes back.

The list scheduler was first checked against the phase model with the second user, the overlap of R, the packed order, the short retire, late capture and the scaling term in free cycles all disabled. It gives the same figures within 0.6% on every phase and 0.16% on the total (9,886 against 9,870 cycles, and 9,882 in the workload run). ``model/test_cycle_model.py`` checks this comparison at 2% and the two-user figure (7,852) at 1%. With two users the scheduler asserts that the next R writes ``u_work[0]`` only after the last user's Q, that no wave ends on a lane whose two result slots are held, and that the diagonal loop's write and read-back of ``u_work[3]`` are never delayed.

.. list-table:: List scheduler with one user against the phase model, LANES 3
   :header-rows: 1

   * - Phase
     - Phase model
     - List scheduler
   * - Diagonal of R
     - 92.9
     - 93.1
   * - Entries of R
     - 1,811.8
     - 1,811.8
   * - Q
     - 1,046.0
     - 1,046.0
   * - Cholesky
     - 2,998.0
     - 3,014.0
   * - Forward solve
     - 1,522.0
     - 1,522.0
   * - Alignment of G
     - 225.0
     - 225.0
   * - Gram matrix
     - 225.0
     - 225.0
   * - Power iteration
     - 758.0
     - 758.0
   * - Steered vector
     - 137.0
     - 137.0
   * - Back solve
     - 854.0
     - 854.0
   * - Alignment and power of w
     - 127.0
     - 127.0
   * - Weight beats
     - 73.0
     - 73.0
   * - Total
     - 9,869.9
     - 9,885.9

Memory bandwidth
^^^^^^^^^^^^^^^^

Every macro port still takes one access a cycle. The resolver grants one address of each macro a cycle over all programs, and the older program's address wins. A write of the retire engine holds off the reads of its macro by the other program in that cycle. The writes of a program to a macro that its own wave reads are counted as whole stall cycles, as in the one-user model. The table gives the mean reads (r) and writes (w) a cycle of each phase over its span, at ``LANES`` 3. The four macros of a channel set carry nearly equal loads, and their largest is shown for the set that the phase reads.

.. list-table:: Reads and writes per cycle of each phase, LANES 3, two users in flight
   :header-rows: 1
   :widths: 24 16 15 15 15 15

   * - Phase
     - Channel set, each macro
     - ``u_work[0]``
     - ``u_work[1]``
     - ``u_work[2]``
     - ``u_work[3]``
   * - Diagonal of R
     - 0.20 r
     -
     -
     -
     -
   * - Entries of R
     - 0.26 r
     - 0.03 w
     -
     -
     -
   * - Q
     - 0.15 r
     - 0.22 r
     - 0.08 w
     - 0.08 w
     - 0.02 w
   * - Cholesky
     -
     -
     - 0.41 r, 0.03 w
     - 0.41 r, 0.03 w
     - 0.01 r, 0.01 w
   * - Forward solve
     - 0.15 r
     -
     - 0.30 r
     - 0.29 r
     -
   * - Alignment of G
     - 0.01 r, 0.01 w
     -
     -
     -
     -
   * - Gram matrix
     - 0.20 r
     -
     -
     -
     -
   * - Power iteration
     -
     -
     -
     -
     -
   * - Steered vector
     - 0.08 r
     -
     -
     -
     - 0.11 w
   * - Back solve
     -
     -
     - 0.29 r
     - 0.29 r
     - 0.59 r, 0.02 w
   * - Alignment and power of w
     -
     -
     -
     -
     - 0.26 r, 0.08 w
   * - Weight beats
     -
     -
     -
     -
     - 0.13 r

The initial words captured late (524 a user) are among these reads. They take their macro ahead of every wave's reads, and the diagonal loop's write and read-back of the pivot take ``u_work[3]`` ahead of both, so that the loop keeps its 16 cycles. The writer is a queue of three jobs that writes one word a cycle, and the words of L go through it eight cycles after their wave's dispatch. The tokens of the first Cholesky wave of a column, the Gram matrix, the power iteration, both solves and the output wait for an idle writer. The retire engine is busy 27% of the cycles, so a second retire engine is not needed. Waves wait 260 cycles per user-subband on a port that the other program holds, most of them in the forward solve, Q and the Cholesky factor, where both users read the channel set or both factor macros.

Memory map
^^^^^^^^^^

Every macro is 256 words of 64 bits, with the word formats of the present plan.

.. list-table:: Contents of the twelve macros, two users in flight
   :header-rows: 1
   :widths: 22 18 60

   * - Macro
     - Address
     - Contents
   * - ``u_chan_buf[0..3]`` (set A), ``u_chan_buf[4..7]`` (set B)
     - 0 to 255
     - as today. Both users in flight read their own ``H_k`` at user slot k, and G overwrites ``H_k`` in place.
   * - ``u_work[0]``
     - 0 to 255
     - R of the subband, in the layout of today. The next subband's R overwrites it once the last user's Q has ended.
   * - ``u_work[1]``
     - 0 to 255
     - row pair p of factor area ``p mod 2``, at the addresses of today (``r(r-1) + m`` and 240 + r). It holds the even row pairs of area 0 and the odd row pairs of area 1.
   * - ``u_work[2]``
     - 0 to 255
     - row pair p of factor area ``1 - (p mod 2)``, at the same addresses. It holds the odd row pairs of area 0 and the even row pairs of area 1.
   * - ``u_work[3]``
     - 0 to 64
     - range of factor area 0: pivots and d (0 to 31), vs (32 to 47), w (48 to 63), power of w (64)
   * - ``u_work[3]``
     - 65
     - clamp value of the subband, read back once into the diagonal unit
   * - ``u_work[3]``
     - 128 to 192
     - range of factor area 1, in the same order as area 0
   * - ``u_work[3]``
     - 66 to 127, 193 to 255
     - unused

Each factor area is split over ``u_work[1]`` and ``u_work[2]`` by row pair, as the copy is split today. A Cholesky wave therefore still reads two row pairs a cycle, and no copy is written. The even row pairs hold 120 words and the odd ones 136, so each macro holds exactly 256 words. Because every row pair of both areas sits in both macros, the two users always compete for the same two macros. Placing area 0 in ``u_work[1]`` and area 1 in ``u_work[2]`` instead gives 9,461 cycles per user-subband (against 8,262 for the split, both without the other ideas), because a Cholesky wave then needs two words of one macro.

The 480 packed entries of R and Q are issued word by word in the order below (addresses in ``u_work[0]``), each word's two entries one after the other, three entries a wave at ``LANES`` 3. A word whose two antenna pairs differ by a multiple of four (48 of the 240 words) needs two words of one channel macro in every term, whatever the order. The order puts these words last and pairs them, so that 32 waves rather than 50 need two words of one macro, which is the least for this channel layout. The sequencer would hold the order in a table of 240 entries of 8 bits. ``packed_order`` in ``model/cycle_model.py`` gives it.

Sequencer state
^^^^^^^^^^^^^^^

.. list-table:: Registers doubled for the second user in flight
   :header-rows: 1
   :widths: 40 15 45

   * - Registers
     - Bits
     - Why
   * - ``y_col[32]``, ``k_col[32]``
     - 704
     - written by the younger user's Cholesky while the older user's solves read them
   * - ``exponent``, ``bits_max``, ``spec_restart``, ``solve_pending``
     - 18
     - the younger user's forward solve can run beside the older user's back solve
   * - wave state: ``wv_kind``, ``wv_lanes``, ``wv_terms``, ``wv_real``, ``wv_t``, ``pending``, ``job_a``, ``job_b``, ``job_c``, ``job_diag``, ``column``, ``row_next``, ``first_wave``, ``pivot_mode``, ``wave_two``, ``start``, ``iteration``, state and count
     - about 106
     - two waves issue in one cycle
   * - ``user``, factor area
     - 5
     - addresses of ``H_k``, the factor area and the ``u_work[3]`` range
   * - ``user_pivots``
     - 6
     - pivot flags of each user's packet
   * - user tag in the retire tokens and writer jobs
     - about 6
     - the retire engine must pick the user's ``y_col``, ``k_col`` and addresses
   * - configuration shadows: ``subband_now``, ``headroom_now``, ``served``, ``iterations``, ``noise_floor``, ``diag_floor``, ``shift_r``, ``loading``
     - 150
     - the next subband's R runs while the last users of this one still use their shadows
   * - wave state of the next subband's R, a third issue context
     - about 60
     - R runs beside two users
   * - Total
     - about 1,055
     -

The other registers stay single, which the phase rule above makes safe: ``row_buffer`` (1,024 bits), ``e_fwd`` and ``e_back`` (640), ``ms`` (320), ``u_all``, ``u_cur`` and ``u_star`` (768), ``hold_g``, ``hold_w`` and ``hold_pair`` (192), and the growth compare state. Doubling them as well would remove the waits of the phase rule at a cost of about 3,000 more bits.

The doubled registers and their multiplexers add roughly 2,500 to 3,000 cells. The larger cost is in the request path: the resolver takes the requests of two waves in one cycle (18 at ``LANES`` 3 in place of 9), with the older wave's addresses first, and the request formation of each lane is done for both programs. The token queue of the retire engine holds two tokens today and must grow to about four, because two programs end waves independently. The model does not limit the token queue.

Gain of each idea
^^^^^^^^^^^^^^^^^

With every idea in, the model gives 7,852 cycles per user-subband at ``LANES`` 3 (23,555 lane-cycles), and 7,807 with the diagonal of the next R moved beside the last user's Q. Both miss the specification's goal of 22,000 lane-cycles (7,333 cycles), by 7.1% and 6.5%. The ladder below turns the ideas on in the order shown, with the switches of ``model/cycle_model.py``. It is not monotonic. The short retire of the solves, on top of the packed order, costs 287 cycles, and the model does not show which interaction causes that. The moves between rows are therefore changes of the whole schedule, not the worth of one idea alone.

.. list-table:: Gain of each idea, LANES 3, in the order applied
   :header-rows: 1
   :widths: 48 13 13 13 13

   * - Schedule
     - Cycles per user-subband
     - Gain
     - Lane-cycles held
     - Lanes held
   * - One user at a time, list scheduler
     - 9,886
     -
     - 21,357
     - 0.72
   * - Second user in flight, factor areas split by row pair
     - 8,348
     - 1,538
     - 21,760
     - 0.87
   * - Next subband's R beside the last user
     - 8,345
     - 3
     - 21,855
     - 0.87
   * - Next subband's R beside the last two users (a third program in flight)
     - 8,228
     - 117
     - 21,777
     - 0.88
   * - Packed order of R and Q
     - 8,039
     - 189
     - 21,187
     - 0.88
   * - Short retire of the solves (turnaround 20 forward, 16 back)
     - 8,326
     - -287
     - 21,352
     - 0.86
   * - Late capture of initial values
     - 8,023
     - 303
     - 20,294
     - 0.84
   * - Scaling term of the factor in a free cycle of its own lanes
     - 7,852
     - 171
     - 20,213
     - 0.86
   * - Diagonal of the next R beside the last user's Q (``--r-diag-early``)
     - 7,807
     - 45
     - 20,235
     - 0.86

Late capture of initial values. A lane adds its initial value when its first term reaches the accumulator, three cycles after the term's operands are captured. The initial word can therefore arrive up to three cycles after the first term issues, and every wave with an initial value has at least four terms, so it still arrives before the lane's next first term. The first term issues once its two operands are granted, and the initial words still missing are captured later, one word a cycle on the initial-value bus, earliest deadline first, ahead of every wave's reads of their macro. A first term leaves its words for later only if they and the words already waiting meet their deadlines in the cycles that the writer leaves free on their macros. The writer's jobs for the next three cycles are already queued, because a job is queued at least four cycles before its write. About 524 initial words a user are captured late. The RTL needs the following:

- per lane, a late initial-value register with its source, address, mode, conjugate, shift and added value (41 bits) and a two-bit age count, in the issue stage of ``seq_ctrl``
- in the resolver, the late words served first, on ``c_source`` and on their macro's address, oldest first
- in the step logic, a first term done when its a and b requests are granted and the missing c requests fit the window (the words waiting, the writer's queued jobs on their macros)
- in the issue record, ``c_cap`` and the c fields set from the late register in a cycle in which the lane issues no term
- an assertion that no late word is older than three cycles when it is captured

The lanes do not change, because ``init_re`` is read only by the accumulate stage.

Scaling term of the factor. A lane computes one product a cycle, so the scaling term cannot issue in the same cycle as another term on its lanes. It can only take a cycle of its own lanes in which they capture no operands. This needs a scaling register of 32 bits in each lane that keeps the rounded sum. The term then issues up to three cycles after its dispatch, before the next factor token (at least four cycles later) rounds into that register. The writer's delay for the column grows by the same count. Only the term's own lanes are taken, and not the whole issue cycle. The scaling term of a column's first wave stays at cycle 7 of the diagonal loop, because the loop has no slack. When no free cycle comes in time, the term takes its lanes at its deadline, and the wave that holds them restarts its term, as today. Of about 195 scaling terms a user (the factor issues more, narrower waves with two users in flight), 63 find a free cycle and 133 take their lanes, because the next wave is usually issuing on the same lanes when the term is due. A second product path for the scaling term (two 16 by 16 multipliers and the rounding by 14 in each lane) would free every scaling cycle, but it adds multipliers to every lane and is not counted.

The lanes bind. The waves hold 20,213 lane-cycles per user-subband, 1.26 times the 16,032 MACs, so even with every lane held in every cycle the schedule could not go below 6,738 cycles. The model holds the lanes 86% of the time. Reaching 7,333 would need 92%. Most of the lane-cycles beyond the MACs are held inside waves, where a second user cannot use them: the Cholesky factor (about 1,960, scaling terms that take their lanes, the words of L written back and waits for two words of one macro), the entries of R (833, the 48 words whose antenna pairs share a macro), the forward solve (743) and Q (503). The lane-cycles left idle fall where the older user runs a latency-bound phase and the younger user has no wave ready. The power iteration is where the review's corrections cost most. Its span grows from about 1,700 to 4,350 cycles, because its waves keep their result slots until the one-lane partner's token has rounded them, and its tokens wait for the writer to drain the other user's words of L. Taking the writer's idle rule, its depth of three and the held power slots out of the model together gives 7,650, which shows how much of the miss the RTL's present retire and writer structure cause.

Lanes for the older user and gated starts
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Two further rules of the list scheduler were modeled against the 86% lane occupancy, each alone and both together (``--reserve`` and ``--gated-start``).

Lanes kept for the older user (``--reserve``). While the older user is in a latency-bound phase (forward solve, alignment of G, Gram matrix, power iteration, steered vector, back solve, alignment and power of w, weight beats), the younger user may form a wave only if the lanes that it then holds leave at least the older user's round width free (three lanes at ``LANES`` 3, one in the back solve). The rule is checked at wave formation only, and a wave already issuing keeps its lanes. It needs the older user's phase class (one bit, decoded from its state) and its round width (two bits), and a compare in the wave-forming logic, about 3 register bits.

Gated start (``--gated-start``). A wave with a last-term gate (the previous column of the factor landed, by tag, the previous solve row stored, or the result slot of the wave two before on each of its lanes dispatched) is formed only when every gate is already open, in place of the present start that leads the gate by the wave's nominal length. It adds no registers, because the gate signals exist for the last term and are only read earlier.

.. list-table:: Lane rules at LANES 3, 8 served users, 8 iterations, over two subbands
   :header-rows: 1
   :widths: 36 22 14 14 14

   * - Schedule
     - Rule added
     - Cycles per user-subband
     - Lane-cycles held
     - Lanes held
   * - Every idea (the reviewed schedule)
     - none
     - 7,852
     - 20,213
     - 0.86
   * - Every idea
     - lanes kept for the older user
     - 8,724
     - 19,914
     - 0.76
   * - Every idea
     - gated start
     - 8,788
     - 20,734
     - 0.79
   * - Every idea
     - both
     - 9,880
     - 20,016
     - 0.68
   * - Second user in flight, factor areas split by row pair
     - none
     - 8,348
     - 21,760
     - 0.87
   * - Second user in flight, factor areas split by row pair
     - lanes kept for the older user
     - 9,351
     - 21,349
     - 0.76
   * - Second user in flight, factor areas split by row pair
     - gated start
     - 9,555
     - 22,323
     - 0.78
   * - Second user in flight, factor areas split by row pair
     - both
     - 10,981
     - 21,621
     - 0.66

Both rules make every schedule slower, and neither reaches the specification's goal of 7,333 cycles. Kept lanes leave the lanes idle while the older user waits on its own results, so the younger user's Cholesky runs later and the pair of users takes about 870 cycles more. The gated start lengthens every column and row of the chains by the wave's length, about 940 cycles more. The model also shows that last terms waiting on their gates cost little. With every idea in, last terms hold their lanes on a closed gate for only 6 lane-cycles a user, because the present start already leads the gate by the wave's length. The lane-cycles held beyond the MACs are stalls inside the waves (ports, written words of L, scaling terms), which neither rule removes. The reviewed schedule with every idea (7,852) stays the best at ``LANES`` 3.

The same rules on the rows of the ladder, in cycles per user-subband, give the same order for a partial build of the ladder:

.. list-table:: Lane rules on the ladder of ideas, LANES 3, cycles per user-subband
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Schedule
     - No rule
     - Lanes kept
     - Gated start
     - Both
   * - Second user in flight, factor areas split by row pair
     - 8,348
     - 9,351
     - 9,555
     - 10,981
   * - Next subband's R beside the last user
     - 8,345
     - 9,322
     - 9,282
     - 10,810
   * - Next subband's R beside the last two users
     - 8,228
     - 9,318
     - 9,211
     - 10,810
   * - Packed order of R and Q
     - 8,039
     - 9,083
     - 9,085
     - 10,633
   * - Short retire of the solves
     - 8,326
     - 8,865
     - 9,050
     - 10,172
   * - Late capture of initial values
     - 8,023
     - 8,782
     - 8,844
     - 9,953
   * - Scaling term of the factor in a free cycle
     - 7,852
     - 8,724
     - 8,788
     - 9,880

``model/test_cycle_model.py`` pins the eight figures of the first table at 1%. The scheduler asserts that a younger wave never takes kept lanes, and that with gated starts no last term waits on a gate. Each assertion was seen to fail once, on a rule off by one lane and on a start that ignored the gates.

Built schedule
^^^^^^^^^^^^^^

The sequencer of commit ``05a6b0c`` has two program contexts, one for each factor area. The R phases of a subband take the context that the user two places before them has left, so at most two programs are in flight and the next R runs beside the last user only. The phase rule is the one in the table above. The contexts issue under the following rules, which are simpler than those of the reviewed schedule:

- A wave takes its lanes in the cycle before its first term, the older context first. A context forms a wave only on lanes that the other context does not hold.
- A wave of R's or Q's packed entries or of the factor starts the next wave of its phase on its own lanes in the cycle of its last term. The other context sees those lanes free only when the phase ends or waits.
- The first wave of a Cholesky column, of a forward row and of a power step needs its full width.
- Two result slots serve all lanes and are taken in turn as waves start. The three-lane wave of a forward row or power step keeps its slot until the row's token has rounded it, and while it does, the other context starts no wave that would take that slot.
- A gated wave starts as soon as it can and holds its lanes until its gate opens.
- The growth compare and the power of w run alone, once the other context's wave and the retire pipe have drained.
- Every scaling term stops all lanes for one cycle.
- Initial values are not captured late, the factor's scaling term has no free-cycle slot, and the solves take the row before from holding registers with early rounding (turnarounds of 20 cycles forward and 17 back).

Release 1.1 (commit ``8cd5691``) adds four rules for timing and for two hazards that its runs found. Each only delays the younger context. The younger context gives way to every memory request of an issuing older wave, served or not, and its last term waits while the older wave is at its last term. A younger wave starts only when the older context neither starts one nor may start one by streaming. The one initial-value bus carries one word a cycle, a register word included, and the younger context waits while the older one asks for it. Every diagonal-unit read carries its requester's bank.

The cycle model has these rules as options of the list scheduler. Run ``python3 model/cycle_model.py --two-users --lanes 3 --layout split --packing --long-retire --held-solve --early-round --row-gate --no-late-initial --no-scale-slot --contexts`` for the built schedule. ``model/test_cycle_model.py`` holds its steady state to the workload run at 1%.

.. list-table:: Built schedule at LANES 3, workload runs against the cycle model
   :header-rows: 1

   * - Figure
     - Run, ``05a6b0c``
     - Run, ``8cd5691``
     - Run, release 1.2
     - Cycle model
   * - Cycles per user-subband, steady state
     - 8,981
     - 9,049
     - 9,053
     - 8,999
   * - Lane-cycles per user-subband, steady state
     - 26,942
     - 27,146
     - 27,159
     - 26,998
   * - Cycles per user-subband, last subband
     - 7,244
     - 7,308
     - 7,312
     - 8,838
   * - Lane-cycles held per user-subband
     - 23,016
     - not traced
     - not traced
     - 23,836

The steady state misses the specification's goal of 22,000 lane-cycles by 23%, and it is only 2.6% below the 9,290 cycles of one user at a time. The workload run streams the six subbands of case ``workload_long`` and prints the interval between the last packets of each pair of subbands. Its ``FIGURE user_subband_cycles`` is the mean interval per served user without the first interval, which fills the pipeline, and without the last. The runs of ``05a6b0c`` and ``8cd5691`` streamed three subbands and printed the last interval, and their steady-state figures above are taken from the second subband. In release 1.2 the subbands complete at cycles 87,943, 160,362, 232,763, 305,269, 377,636 and 436,131, so (377,636 - 160,362) / 24 gives 9,053.

The last subband is much shorter because, with two programs in flight, the R phases of a subband run beside the last user of the subband before, and in the run that user ends only after them. Its back solve reaches its last row while R's pass entries alternate with its rows, and R's packed entries then keep all three lanes for about 12,400 cycles, so that row waits until they are done. The last subband's window therefore starts after its own R, and no next R runs beside it. In the model the last user's back solve is a few rows further on when R's entries start, so it ends during the pass entries and the model's last-subband figure includes most of that R. ``model/test_cycle_model.py`` holds the model's steady state over the six subbands to the run's within 1% (8,999.4 against 9,053, 0.6%), and the second testbench's ``throughput`` run holds its own seven subbands to the model within 1% and to the interface's 9,060 cycles.

The power window of the sign-off command and of ``make workload-power`` is the middle interval of the steady state, from the end of subband 2 to the end of subband 3 (72,528 cycles in release 1.6), which the run prints as ``FIGURE power_from_ns`` and ``FIGURE power_to_ns``. It holds every phase of one subband once.

With the built one-user changes, the reviewed schedule gives 7,804 cycles in the model (first row below), 14% below the run's steady state. Four ideas that ``--two-users`` turns on are not built and add 770 cycles, and the issue rules of the two contexts add 425 more.

.. list-table:: From the reviewed schedule to the built one, LANES 3, steady state
   :header-rows: 1
   :widths: 46 24 15 15

   * - Schedule
     - Switches added
     - Cycles per user-subband
     - Lane-cycles held
   * - Reviewed schedule with the built one-user changes
     - ``--two-users --lanes 3 --layout split --packing --held-solve --row-gate --early-round``
     - 7,804
     - 20,450
   * - Solve rows from holding registers with early rounding
     - ``--long-retire``
     - 7,813
     - 20,414
   * - R phases in one of the two contexts
     - ``--r-after-two``
     - 7,827
     - 20,413
   * - No late capture of initial values
     - ``--no-late-initial``
     - 8,443
     - 21,437
   * - Scaling term in its own wave
     - ``--no-scale-slot``
     - 8,574
     - 22,001
   * - Issue rules of the two contexts
     - ``--contexts``
     - 8,999
     - 23,836

The rules of the contexts interact, so the table below takes each one out of the built schedule alone (``--without NAME``). The two result slots shared by all lanes cost most, because a forward row or power step of the older user stops the younger user's starts until the row's token has rounded. Taking out the wave that keeps its lanes (``chained``) or the early start of gated waves (``held_gate``) makes the schedule slower, because the younger user's Q and factor are the longest chain of each pair and these rules let them run ahead of the older user's short waves.

.. list-table:: Each rule of the contexts taken out alone, LANES 3, steady state
   :header-rows: 1

   * - Rule taken out
     - Cycles per user-subband
     - Lane-cycles held
   * - none
     - 8,999
     - 23,836
   * - ``ahead`` (lanes taken in the cycle before the first term, which ``chained`` also needs)
     - 9,149
     - 23,699
   * - ``chained``
     - 9,374
     - 25,076
   * - ``whole_first``
     - 9,019
     - 24,090
   * - ``slot_pair``
     - 8,538
     - 22,896
   * - ``solo``
     - 8,878
     - 23,962
   * - ``scale_stall``
     - 8,935
     - 23,701
   * - ``held_gate``
     - 9,128
     - 22,435

The phase spans and lane-cycles held per user-subband of the second subband come from a trace of the sequencer's phase states in the same workload run. The lane-cycles agree within 4% in total. The spans differ more. In the run every user finishes Q during the steered vector of the user before it and factors during that user's back solve. The model alternates, and every second user finishes Q before the older user's power iteration and factors beside it. That moves time from Q and the back solve to the Gram matrix and the power iteration. The back solve of the run also holds the last user's wait for the next R.

.. list-table:: Phases of the built schedule per user-subband, LANES 3, steady state
   :header-rows: 1

   * - Phase
     - Span, run
     - Span, model
     - Lane-cycles held, run
     - Lane-cycles held, model
   * - Diagonal of R
     - 394
     - 227
     - 268
     - 272
   * - Entries of R
     - 1,723
     - 1,739
     - 5,022
     - 5,026
   * - Q
     - 3,380
     - 2,718
     - 2,908
     - 2,942
   * - Cholesky
     - 3,449
     - 3,250
     - 8,416
     - 8,251
   * - Forward solve
     - 1,494
     - 1,902
     - 2,835
     - 3,040
   * - Alignment of G
     - 235
     - 412
     - 511
     - 903
   * - Gram matrix
     - 233
     - 808
     - 448
     - 465
   * - Power iteration
     - 831
     - 2,219
     - 1,423
     - 1,568
   * - Steered vector
     - 992
     - 564
     - 274
     - 320
   * - Back solve
     - 4,470
     - 2,272
     - 665
     - 700
   * - Alignment and power of w
     - 294
     - 186
     - 174
     - 190
   * - Weight beats
     - 347
     - 143
     - 72
     - 159
   * - Per user-subband
     -
     -
     - 23,016
     - 23,836

In the workload run every younger program entered its phases only after the older one had ended the phase that the phase rule names (230 phase entries), and each R wrote ``u_work[0]`` only after the last user of the subband before had ended Q.

Issue structure
^^^^^^^^^^^^^^^

Release 1.2 stepped each context in both orders. The ``if (older)`` arms of the phase sequencer called ``step_context`` four times, and the younger context's step read the older one's through two blocking flags, one for the wave that starts in a cycle and one for the sequencer's memory port. Its timing then rested on the draw of synthesis (runs ``two-user-synth`` and ``sequencer-measure``). Release 1.3 keeps the built schedule and its rules, cycle for cycle, and changes how the contexts reach them.

- Claims from registers. Before either step, each context forms its next wave from its own registers: the width that its phase asks for, placed on the lanes that the other context leaves free (``next_place``). The place already leaves out the slot that the other context's held wave keeps and every start beside a context that runs alone or waits to, as release 1.2's ``fit`` did. From that it states whether it wants to start a wave (``start_want``, including a solo wave of the growth compare or the power of w) and whether it wants the memory port (``port_want``). The older context's claims are granted. The younger context may start a wave only while the older one neither wants to start one nor may start one by streaming (``start_ok``), and may take the port only while the older one does not want it (``port_ok``). Each context is then stepped once, context 0 first in the text, with no blocking variable between the two steps. The claims are the conditions under which release 1.2's older step started a wave or took the port, so the younger context waits in the same cycles as before. Assertions check that at most one wave starts and one context takes the port in a cycle (``one_start``, ``one_port``), and run ``issue-trace`` compared the issue state of every cycle with release 1.2's in every testbench run, equal in all of them up to release 1.5 (commit ``7d11f72``). From release 1.6 a solve row keeps its result slot until its last round, a few cycles longer, so the traces differ from release 1.2's. Two contexts can't take the port in one cycle by construction. A context's ``port_want`` is the disjunction of the guards of the four branches of its step that take the port, without the grant: ``S_CLAMP_WRITE``, and ``S_PP_POST`` with a nonzero power, under ``fsm_write_ok``, and ``S_CLAMP_READ`` and ``S_PP_READ`` under ``fsm_read_ok``. Each of those branches also needs ``port_ok``, which for the younger context is false in every cycle in which the older one's ``port_want`` holds. No testbench run brings both contexts to want the port in one cycle (the clamp of one subband's R and the power of a user's w would have to meet), so the younger context's wait is not exercised, and ``one_port`` has failed only on a planted flag.
- Lanes, not contexts, form requests. Each lane generates the requests of the wave that holds it, of either context, from that context's registers and its own place in the wave (``lane_ctx``, ``lane_pos``). Release 1.2 generated requests for both contexts on every lane, which the measurement put at 7,916 cells with the resolver's 10,518 beside them. The resolver now serves the nine entries of the three lanes once, each with the context of its lane, and the pending flags are kept by lane.
- Step end from requests. A step ends when every pending request is served. Release 1.2 found that at the end of the resolver, from the grants. Release 1.3 finds it from the requests alone, in parallel with the grants. The step of a context ends unless one of its pending requests meets a memory that is taken, two of its pending requests name different words of one memory, two of its pending initial words differ, its initial word waits while the older context asks for the bus (younger context only), or its initial word falls on a lane that took one in the last three cycles. A scaling term holds every step, as before. An assertion (``step_served``) holds the two forms equal in every run.
- Addresses from requests. A memory's read address is that of the older context's first pending request for it, else the younger context's, without waiting for the grants. An issuing wave is one that holds its lanes, whether or not its term issues in the cycle (a gate, a full slot or a scaling term can hold it), so the younger context is never served on a memory that such a wave asks for. A sequencer write or read of the memory still takes the port ahead of every wave, and no wave is served on it in that cycle. The address is therefore right whenever a wave's read is served (assertion ``read_address``).
- Retire hand-over. The context whose wave may end in a cycle is known from the term counters, since the younger context's last term waits while the older one is at its last term. The token of an ended wave is held for one cycle before the queue takes it. The first stage of the retire engine's delay line marks the wave in that cycle, so every check that waits for the retire engine to drain (a solo wave, the MBIST hold, a phase end) still sees it (assertion ``token_seen``). The retire engine takes a token only once the delay line shows its results ready, eight cycles after the last term, and the queue-room assertion covers the held token.
- Operand shifts. The alignment waves of G and w compute their operand shifts when they start. They start only after every row of their solve has left the retire engine, and they are never gated, so the exponents are final. A solve term carries the exponents that it reads at issue through the first stage of the issue pipe, and the shift is formed there from those values.
- Packed order. The places of the packed words of R and Q come from one table built at elaboration, in place of a search on every wave.

The younger context's grants still read the older context's requests of the same cycle (the memories that it asks for), but not its grants. Both contexts' requests come from their registers through the same depth of logic, so the younger context's resolver waits only for the older context's request decode. Registering the requests would need each term's requests a cycle before the term, from the state that the step writes in that same cycle, and it was not modelled.

No simplification of the built schedule is taken back. A trial that stopped only the lanes of a scaling term, in place of every lane, gave 9,041 cycles in the workload run (12 fewer), where the cycle model gave 8,949 (50 fewer, ``--scale-lanes``). The model then stood 1.02% under the run, outside its 1% check, so the trial was not kept. The other simplifications change the lanes, the result slots or the retire engine, and this release changes only the issue logic.

.. list-table:: Synthesis at the core clock, one try, high effort
   :header-rows: 1

   * - Sequencer
     - Standard cells
     - Estimate against the core clock
   * - Release 1.2
     - 75,604
     - missed by 146 ps, aim relaxed
   * - Claims from registers, step end and addresses from requests, hand-over, shifts and packed order
     - 75,472
     - met
   * - With requests formed by lane (release 1.3)
     - 73,344
     - met

Synthesis trades every picosecond that the estimate leaves for area, so a met estimate always shows a few picoseconds to spare. Release 1.2's row was built under a relaxed aim, and its count does not compare with the others. Two builds of one module differ by up to about 1,000 cells (run ``sequencer-measure``). The cycle model needs no change, since the schedule is that of release 1.2. Its figure stays 8,999 cycles per user-subband, and the workload run gives 9,053 as before.

Hazards
^^^^^^^

The cases below must be handled by a sequencer with two programs in flight, the built one included. None of them arises with one user at a time.

- Discarded channel packet. The next subband's R may start only on a set that has been swapped in. When the ingress discards a packet, the sequencer must wait for the next complete one, with the last users of the present subband still running. The ingress must also hold off writing the set of the present subband until its last user has finished with ``H_k`` and G, because that set is refilled while the next R reads the other one.
- Reset with two users in flight. A core reset drops both users and the next R. The egress must not send a packet of the younger user, and the interface document must say which users of the subband get a packet.
- MBIST hold. The hold must wait until every program in flight has drained its tokens and writes. It cannot freeze one user while the other runs, because both share the lanes, result slots and retire engine.
- Weight back-pressure. A full egress stalls the retire engine in ``RT_OUT``. This stops every program, including the younger user's pivot tokens, and its Cholesky columns then wait longer than 20 cycles. The younger user keeps its factor area throughout. The egress buffer must take a whole packet before the older user's output phase starts, or the output beats must leave the retire engine free.
- Configuration change at the subband start. The next subband's shadows are copied when its R starts, while the last users of the present subband still run. Their noise floor, iteration count and served count must come from the old shadows. A change of ``SERVED`` also changes the parity of the factor areas.
- Diagonal loop. Only one Cholesky runs at a time, by the phase rule. The reciprocal square root is also used by the clamp value of the next R and by the power of w of the older user. The Cholesky loop must win that arbitration, or its 16 cycles are broken.
- Result slots. A lane's two result slots can hold waves of both users. The younger user's wave must not end on a lane whose older slot holds a token that waits on the retire engine.
- Bank and port budgets. Both users read ``u_work[1]`` and ``u_work[2]`` (0.43 accesses a cycle each over a subband) and the channel set. A write of one user's retire holds off the other user's reads of that macro, and today's rule that a write to ``u_work[1]`` also holds ``u_work[2]`` goes away with the copy.
- Token queue. Two programs can end waves in the same cycles, so the retire engine's token queue and the writer's queue must be deeper than today, and the assertion that they never overflow must cover both users.
- Clamp value. ``chol_diag`` holds one clamp reciprocal, which the next R reloads while the last user of the present subband still factors. Keep two, chosen by subband parity, and tag every request of the diagonal unit so that each result reaches the program that asked for it. Every request must also carry its requester's bank, because a pivot clamped after the next R has started would otherwise take that R's reciprocal.
- Diagonal loop port. The pivot's write and read-back of ``u_work[3]`` must take that macro ahead of every wave, or the loop takes 17 cycles.
- Column gate. A Cholesky column's last term must wait for this program's previous column to land, by tag, and not for the whole retire pipe or a fixed count, which weight back-pressure breaks.
- Skipped copy. When ``reg_rst_n`` makes the sequencer skip the shadow copy at the next R's start, it must copy from the other bank.
- Next set. The next R takes the channel set other than the present one, and only once that set is full, so that a discarded packet cannot run the present subband again.
- MBIST outcome. Loading MBIST_RUN admits no new program, finishes both users (two weight packets) and abandons the next R. The hold can then take about 20,000 cycles, against about 9,900 today.
- Last headroom. An idle sequencer starts the next R one cycle after the set is full, and copies the set's headroom then, while the ingress records the headroom of user slot 15 one cycle later. The copy can hold slot 15's headroom of the packet before. Only served users' headroom is read, and slot 15 is a neighbor slot, because ``SERVED`` is at most 8. Any later change that reads a neighbor slot's headroom must delay the start or the copy by two cycles.

The model leaves out the following. The diagonal unit is not a resource in it, so its arbitration between the pivots, the clamp value of the next R and the power of w costs nothing. The writes a program makes to the macros its own waves read are still counted as the calibrated stall cycles of the one-user model as well. A solve row whose exponent grows adds its mean restart time as a delay with the lanes free. The token queue of the retire engine is not bounded (it reaches four).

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

``tck`` is asynchronous to both. The MBIST request enters ``clk`` through ``u_sync_mbist``, and the TAP brings MBIST done and running into ``tck`` through its own synchronizers. The controller loads its fail flags on the ``clk`` edge on which done rises and on no other, and the TAP captures them only while its synchronized done is high, so they are stable whenever it reads them. The scan-mode level is not synchronized. It is static during scan and changes only while the core is held.

The RTL instantiates no clock gate. Synthesis turns the enables of register groups into ICGx1_ASAP7_75t_R gates on ``clk``, with the test enable tied low, and the placement stage's scan insertion moves every test enable to scan mode, so gated registers pass the clock in shift and capture. The scan stage stops with an error on a gate whose test enable is anything else.

Resets
------

Each reset is asynchronous to the clocks, may come at any time, and can be released in any order. A reset synchronizer takes ``rst_n`` or ``reg_rst_n`` through two flops of its clock, and the flops behind it reset synchronously from the second, so a reset takes effect on the third edge after it falls and ends on the third edge after it rises, counted from the first edge that samples it. Only the TAP resets asynchronously. A synchronizer that asserted at once would let the raw reset reach the data input of every flop of its domain at any moment. The two-flop form keeps the raw reset to the synchronizer, which the crossing check verifies. The effects at the ports, with their cycle counts, are in the Resets section of the interface document.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Reset
     - Path
     - Alone it does
   * - ``rst_n``
     - ``u_rst_core`` in ``clk``
     - Every control register of ``clk`` resets on the third ``clk`` edge, and data registers keep their values (Registers without reset, below). Ingress, sequencer, lanes, egress and MBIST return to idle, the channel sets and the weights in flight are lost, and the four counters clear. The registers in ``reg_clk`` keep their values, and ``STATUS.CORE_RESET`` is high. After release, ingress waits for a beat marked first, and egress starts with a new packet.
   * - ``reg_rst_n``
     - ``u_rst_reg`` in ``reg_clk``, two further ``reg_clk`` stages (``config_rst_delay``) for the configuration, and ``u_sync_cfgrst`` in ``clk``
     - The AXI4-Lite ready and valid outputs fall after the second ``reg_clk`` edge, and the handshake flops reset on the third. The core sees the reset through ``u_sync_cfgrst`` and stops copying configuration. The configuration registers clear on the fifth ``reg_clk`` edge. The core finishes the subband in progress with its shadow values and then holds, because ``CONTROL.ENABLE`` is 0. Core state and counters are untouched.
   * - ``trst_n``
     - none, straight to the TAP
     - The TAP enters Test-Logic-Reset with IDCODE as its instruction, and scan mode and the MBIST request fall. If MBIST was requested, the core restarts as after ``rst_n`` once the hold is complete. The core and registers are otherwise untouched.

The order within ``reg_rst_n`` matters. The output of ``u_sync_cfgrst`` falls on the second or third ``clk`` edge after ``reg_rst_n``. The fifth ``reg_clk`` edge comes at least eight ``clk`` periods after ``reg_rst_n``. The core therefore stops copying at least five ``clk`` cycles before any configuration field changes, and a subband never starts with default or mixed values.

The TAP takes ``trst_n`` without a synchronizer, because a synchronized release would make it miss its first two ``tck`` edges. Release ``trst_n`` with ``jtag_tms`` high, so that the TAP stays in Test-Logic-Reset whatever happens on the edge nearest the release. The constraints treat ``trst_n`` as an asynchronous input. Its wires are bounded to one ``tck`` period (20 ns), and it has no removal check, because the TAP stays in Test-Logic-Reset on whichever edge first sees the release.

No reset bypasses its synchronizer, in scan mode either. The synchronizers' flops are scan cells, so a pattern sets each domain's reset through the chain, and the raw resets reach only the synchronizers in every mode.

Registers without reset
~~~~~~~~~~~~~~~~~~~~~~~

The synchronous resets act on the edge after the synchronizer's second flop falls, so a reset of one captured edge lasts one cycle inside. A register that resets defines its value on that edge. One that only copies registers that reset, such as a pipe behind a valid bit, is defined an edge or more later, and after a one-edge reset it may still carry a value from before the reset into the first cycles of the run.

A register is control when its value, without a write after reset, can start a transfer, a request, a memory access, a state change, a count or an output. Every control register must reset on the first edge. The others are data: each is written before it is read after any reset, and the table names the control bit that guarantees it. Data registers have no reset, because a reset on their wide buses would cost area and timing on the lanes' and the sequencer's critical paths and change nothing that leaves the block.

``make reset-audit`` finds the registers without a reset of their own in a netlist. It holds every reset asserted, scan and MBIST modes off and every other input and register unknown, simulates the netlist's logic in three values for eight edges, and gives each flip-flop the edge that first defines it. On release 1.3's final netlist it found 1,937 of 16,359 flip-flops defined on the first edge, 652 on a later edge and 13,770 never, in 261 registers of 424. The table holds every register that the first edge leaves undefined with every reset asserted together. A register that only one reset clears, such as the counters' clear toggle, which only ``rst_n`` clears, is defined there and has no row. Bits in the table are summed over instances (three lanes and twelve memories). Synchronizers, the delayed configuration reset and a register whose reset synthesis merged into its data logic have rows of their own kind. One of them is control: ``diag_valid`` in the crossbar copies the sequencer's diagonal request on every edge. After a one-edge reset, a request held in it reaches the diagonal unit's freshly cleared pipe and returns a result to the idle sequencer, whose assertion ``power_tag`` fails (run ``reset-length``). Release 1.4 reset it by a functional ECO, and the RTL of release 1.5 holds the same reset (Reset of ``diag_valid``, below). The table classes every other register.

.. list-table:: Registers without a reset of their own, release 1.3
   :header-rows: 1
   :widths: 13 33 7 13 34

   * - Module
     - Registers
     - Bits
     - Class
     - Qualifier or reason
   * - ``chan_ingress``
     - ``subband``
     - 7
     - data
     - ``in_packet``, set only by the first beat, which writes it
   * - ``chan_ingress``
     - ``set_subband``, ``set_headroom``
     - 142
     - data
     - ``set_full``, because the sequencer copies only a full set
   * - ``chan_ingress``
     - ``write_set``, ``write_macro``, ``write_addr``, ``write_data``
     - 75
     - data
     - ``write_req``, the only qualifier of the buffer write (macro select and address)
   * - ``chan_ingress``
     - ``taken_user``, ``taken_first``, ``taken_end``, ``taken_set``, ``beat_peak``, ``peak_user``, ``peak_first``, ``peak_end``, ``peak_set``
     - 30
     - data
     - ``write_req``, then ``peak_valid``
   * - ``chan_ingress``
     - ``user_peak``
     - 16
     - data
     - ``peak_valid`` with ``peak_first``, because the first beat after a reset overwrites it
   * - ``seq_ctrl``
     - ``set_bank``, ``subband_bank``, ``headroom_bank``, ``shift_r_bank``, ``loading_bank``
     - 190
     - data
     - the R of each bank, which runs first because ``next_needs_r`` resets to 1. ``set_bank`` selects the channel set to release.
   * - ``seq_ctrl``
     - ``chan_addr``, ``work_addr``, ``port_wdata``
     - 160
     - data
     - ``chan_req``, ``work_req`` and their write enables (memory addresses)
   * - ``seq_ctrl``
     - ``rd_addr``, ``rd_src``, ``rd_kind``, ``rd_tag``, ``rd_bank``
     - 17
     - data
     - ``rd_en``, a one-cycle flag (port select and address)
   * - ``seq_ctrl``
     - ``take_kind``, ``take_tag``, ``take_bank``
     - 20
     - data
     - ``take_diag``. They reach the diagonal unit beside ``u_xbar.diag_valid``, which has no reset before release 1.4.
   * - ``seq_ctrl``
     - ``wr_src``, ``wr_addr``, ``wr_kind``, ``wr_p``, ``wr_q``, ``wr_c``, ``wr_scale``
     - 25
     - data
     - ``wr_en``, a one-cycle flag (port select and address)
   * - ``seq_ctrl``
     - ``wx_src``, ``wx_addr``, ``wx_kind``, ``wx_p``, ``wx_q``, ``wx_scale``, ``wx_ctx``, ``wx_column``, ``wx_row``
     - 34
     - data
     - ``wx_en`` (port select and address)
   * - ``seq_ctrl``
     - ``wp_job``, ``wp_delay``
     - 63
     - data
     - ``wp_valid``, a one-cycle flag
   * - ``seq_ctrl``
     - ``wq``, ``wq_delay``
     - 189
     - data
     - ``wq_count``, because a write starts only from an entry below it
   * - ``seq_ctrl``
     - ``hold_ctx``, ``hold_lane``, ``hold_pair``, ``wx_hold_lane``, ``wx_hold_scale``
     - 72
     - data
     - ``hold_take`` and ``wx_hold``
   * - ``seq_ctrl``
     - ``job_a``, ``job_b``, ``job_c``, ``job_diag``, ``job_shift``
     - 108
     - data
     - ``wv_issue``, because requests are formed only for the lanes that a wave holds
   * - ``seq_ctrl``
     - ``wv_kind``, ``wv_t``, ``wv_terms``, ``wv_real``, ``wv_slot``, ``wv_owns``, ``wv_solve``, ``wv_row_last``, ``wv_col``, ``wv_start``, ``pending``
     - 87
     - data
     - ``wv_issue``, ``wv_gate``, ``wv_pipe`` and ``wv_fresh``, which gate each use (term counts and kinds)
   * - ``seq_ctrl``
     - ``row_buffer``
     - 1,024
     - data
     - ``first_wave``, because only the later waves of a Cholesky column read what its first wave loaded
   * - ``seq_ctrl``
     - ``tok_next``, ``job_e``, ``tok_held``
     - 189
     - data
     - ``last_issue`` and ``wv_pipe``, then ``tok_held_valid``
   * - ``seq_ctrl``
     - ``tok_q``
     - 252
     - data
     - ``tok_count`` and ``ready_count``, because dispatch and the busy test read only the entries below them
   * - ``seq_ctrl``
     - ``rt_tok``, ``rt_count``, ``rt_lane``, ``k_cur``, ``solve_n_used``
     - 76
     - data
     - ``rt_state``, idle after reset, whose steps write them before they read them
   * - ``seq_ctrl``
     - ``k_col``, ``y_col``
     - 1,408
     - data
     - ``rt_state``, written in each column's pivot step before its later tokens and solves
   * - ``seq_ctrl``
     - ``round_shift_q``, ``round_slot_q``, ``y_cur``
     - 24
     - data
     - ``round_go`` and ``scale_go``, one-cycle flags
   * - ``seq_ctrl``
     - ``dl_lanes``, ``dl_start``, ``dl_area``
     - 72
     - data
     - ``dl_valid``, ``dl_measure`` and ``dl_pow``, which gate the writes of ``bits_max`` and ``bits_pow`` that they index
   * - ``seq_ctrl``
     - ``job_next``, ``column``, ``elem_next``, ``word_r``, ``row_next``, ``first_wave``, ``iteration``, ``count``, ``beats_left``
     - 73
     - data
     - ``state``, idle after reset, because each counter is set on entry to the states that compare its end
   * - ``seq_ctrl``
     - ``exponent``, ``exp_g``, ``exp_w``, ``e_fwd``, ``e_back``, ``shift_m``, ``grow_p``, ``t_p``, ``y_p``, ``y_out``, ``bits_max``, ``bits_pow``, ``user_pivots``, ``user_zero``
     - 777
     - data
     - ``state``, because each phase writes them before the state that reads them (``user_zero`` chooses the zero packet)
   * - ``seq_ctrl``
     - ``ms``, ``u_all``, ``u_star``, ``part_max``, ``zs_max``, ``pow_done``, ``pow_umax``, ``pow_ns``, ``start``, ``best_valid``, ``best_zmax``, ``best_umax``, ``best_ns``, ``cur_zmax``, ``cur_umax``, ``cur_ns``
     - 1,217
     - data
     - ``state``, because the Gram phase and ``S_P_START`` write them and ``best_valid`` is cleared before each decision
   * - ``seq_ctrl``
     - ``hold_g``, ``hold_odd_g``, ``hold_w``, ``hold_even_w``
     - 320
     - data
     - the solve order, which ``wv_gate`` keeps (operands only)
   * - ``seq_ctrl``
     - ``beat_data``, ``beat_first``, ``beat_user``, ``beat_area``, ``beat_bank``
     - 70
     - data
     - ``beat_valid``
   * - ``seq_ctrl``
     - ``sent_push_flags``, ``sent_push_subband``, ``sent_flags``, ``sent_subband``
     - 45
     - data
     - ``sent_push``, then ``sent_head`` and ``sent_tail``
   * - ``seq_ctrl``
     - ``landed_column``, ``landed_row``
     - 10
     - data
     - ``landed_valid``
   * - ``seq_ctrl``
     - ``clear_seen``
     - 1
     - control, reset in the RTL
     - loads ``clear_toggle`` in reset and in run, and synthesis merged the two branches into a plain flop
   * - ``bank_xbar``
     - ``diag_valid``
     - 1
     - control
     - none in release 1.3. The reset ECO of release 1.4 reset it from ``logic_rst_n``, and the RTL does so from release 1.5 on.
   * - ``bank_xbar``
     - ``a_data``, ``b_data``, ``c_data``
     - 256
     - data
     - ``lane_a_cap``, ``lane_b_cap`` and ``lane_c_cap`` of the sequencer
   * - ``bank_xbar``
     - ``diag_data``, ``diag_bits``
     - 46
     - data
     - ``diag_valid``, then the valid pipe of ``u_rsqrt``
   * - ``chol_diag``
     - ``kind``, ``bank``, ``request``
     - 5
     - data
     - ``u_xbar.diag_valid``, which they follow. Before release 1.4 a stale ``kind`` can load a clamp value or flag a pivot.
   * - ``chol_diag``
     - ``tag_pipe``, ``bank_pipe``
     - 15
     - data
     - ``load_pipe``, ``pivot_pipe`` and the valid pipe of ``u_rsqrt``
   * - ``chol_diag``
     - ``early_t``
     - 6
     - data
     - ``rt_state`` of the sequencer, which reads it at a fixed time after its own pivot read
   * - ``rsqrt_unit``
     - ``t_1``, ``x_1``, ``t_2``, ``y0_2``, ``xs_low_2``, ``xs_high_2``, ``t_3``, ``y0_3``, ``r_3``, ``t_4``, ``yr_low_4``, ``yr_high_4``, ``out_t``, ``out_y``
     - 190
     - data
     - ``valid_1`` to ``valid_4`` and ``out_valid``
   * - ``cmac_lane``
     - ``a_re``, ``a_im``, ``b_re``, ``b_im``
     - 192
     - data
     - ``fire_0`` to ``fire_3``, because products move on only with them
   * - ``cmac_lane``
     - ``init_re``, ``init_im``
     - 240
     - data
     - ``fire_3`` with ``first_3``
   * - ``cmac_lane``
     - ``first_0``, ``last_0``, ``conj_0``, ``negate_0``, ``slot_0``, ``scale_0``, ``first_1``, ``last_1``, ``conj_1``, ``negate_1``, ``slot_1``, ``scale_1``, ``first_2``, ``last_2``, ``conj_2``, ``negate_2``, ``slot_2``, ``scale_2``, ``first_3``, ``last_3``, ``negate_3``, ``slot_3``, ``scale_3``
     - 69
     - data
     - ``fire_0`` to ``fire_3``, because each action ANDs a flag with the valid bit of its stage
   * - ``cmac_lane``
     - ``rr_high_1``, ``ii_high_1``, ``ri_high_1``, ``ir_high_1``, ``rr_low_1``, ``ii_low_1``, ``ri_low_1``, ``ir_low_1``, ``rr_2``, ``ii_2``, ``ri_2``, ``ir_2``, ``sum_re_3``, ``sum_im_3``
     - 1,176
     - data
     - ``fire_1`` to ``fire_3``
   * - ``cmac_lane``
     - ``acc_re``, ``acc_im``
     - 240
     - data
     - ``fire_3``, read only after the first term has overwritten them
   * - ``cmac_lane``
     - ``result_re``, ``result_im``, ``result_slot``
     - 483
     - data
     - ``result_valid`` and the state of the sequencer
   * - ``cmac_lane``
     - ``scale_out``
     - 96
     - data
     - ``fire_2`` with ``scale_2``, read in the solve and output states only
   * - ``blk_exp``
     - ``magnitude_re``, ``magnitude_im``, ``bits``
     - 258
     - data
     - ``measure_q`` and ``bits_valid``, then ``dl_measure`` of the sequencer
   * - ``blk_exp``
     - ``half_re``, ``half_im``, ``out_re``, ``out_im``
     - 204
     - data
     - ``round_q`` and ``out_valid``
   * - ``wgt_egress``
     - ``beats``
     - 2,048
     - data
     - ``whole_packets`` and ``out_beat``
   * - ``wgt_egress``
     - ``headers``
     - 48
     - data
     - ``header_write`` and ``header_read``, because the sequencer marks the first beat after a reset
   * - ``wgt_egress``
     - ``wgt_tdata``
     - 64
     - data
     - ``wgt_tvalid``, because the port carries no meaning while it is low
   * - ``cfg_regs``
     - ``write_word``, ``write_data``, ``write_strobe``
     - 46
     - data
     - ``write_address_held`` and ``write_data_held``
   * - ``cfg_regs``
     - ``read_word``, ``cfg_rdata``
     - 42
     - data
     - ``read_address_held`` and ``rvalid_q``. ``cfg_rdata`` carries no meaning while ``cfg_rvalid`` is low.
   * - ``cfg_regs``
     - ``subband_count_q``, ``short_count_q``, ``pivot_count_q``, ``zero_count_q``, ``last_subband_q``, ``status_q``
     - 74
     - data
     - ``read_address_held`` and ``irq_enable``. They sample core registers that reset, on each ``reg_clk`` edge.
   * - ``cfg_regs``
     - ``ctrl_enable``, ``irq_enable``, ``cfg_served``, ``cfg_iterations``, ``cfg_noise_floor``, ``cfg_diag_floor``, ``cfg_irq``
     - 59
     - reset by a later edge
     - ``config_rst_n``, two ``reg_clk`` edges after the handshake reset, to let the core stop copying first
   * - ``cfg_regs``
     - ``config_rst_delay``
     - 1
     - reset delay
     - none, because it shifts ``handshake_rst_n`` into ``config_rst_n`` (second stage only)
   * - ``reset_sync``
     - ``held`` (``u_regs.u_rst_reg``)
     - 1
     - reset synchronizer
     - none, because its output is the reset of ``reg_clk``
   * - ``sram_256x64``
     - ``address_q``, ``wdata_q``
     - 864
     - data
     - ``request_q`` and ``write_q`` (macro address)
   * - ``sram_256x64``
     - ``bist_address_q``, ``bist_data_q``
     - 108
     - data
     - ``bist_mode_q`` and ``bist_request_q``
   * - ``sram_256x64``
     - ``expect_at_macro``, ``expect_at_output``
     - 24
     - data
     - ``check_at_macro`` and ``check_at_output``, which gate the comparator
   * - ``sram_256x64``
     - ``rdata``
     - 768
     - data
     - ``read_at_macro``, and ``check_at_output`` for the comparator
   * - ``sync_2ff``
     - ``meta``, ``q`` (``u_tap.u_sync_done``, ``u_tap.u_sync_running``)
     - 4
     - synchronizer
     - none, because they are read only at Capture-DR of ``MBIST_STATUS``, long after they refill from ``clk`` flops that reset
   * - ``reset_sync``
     - ``held`` (``u_rst_core``)
     - 1
     - reset synchronizer
     - none, because its output is the core reset

The twelve fail flags of ``u_mbist`` have no reset in the present RTL, which the table of release 1.3 does not show. They are data, loaded on the edge on which ``done`` rises, and read only while the TAP's synchronized done is high (Memory BIST, below).

Reset of ``diag_valid``
~~~~~~~~~~~~~~~~~~~~~~~

The crossbar takes ``logic_rst_n`` as ``rst_n``, as the sequencer and the diagonal unit do, and ends its register block
with ``if (!rst_n) diag_valid <= 1'b0;``, so that the reset overrides the copy of the request. Release 1.4 added
this reset as a functional ECO on release 1.3's routed layout, with one AND gate in front of the register, and left
the RTL of release 1.3 unchanged. Release 1.5 holds those lines in ``rtl/`` and lays the design out again, and
synthesis folds the reset into the register's data logic (``u_xbar.diag_valid$_SDFF_PP0_``). Release 1.4 stays
buildable from its commit ``4b92271``.

``make reset-audit`` checks that ``diag_valid`` has a reset of its own in the final netlist
(``eco/control_registers.txt``), and ``make test-reset-audit`` spoils copies of the netlist to show that it can fail.
``make reset-runs-netlist`` runs core resets of one and two edges on the final netlist with the bench's reset checks
on its flops, and ``make test-reset-runs-netlist`` runs them on a copy whose ``diag_valid`` copies the request with
no reset, as in release 1.3, where every run must fail.

One-edge reset audit
~~~~~~~~~~~~~~~~~~~~

``make reset-one-edge`` shows what a reset of one captured edge leaves unknown in the netlist that ``RESET_NETLIST`` names. It starts with every register unknown. It first holds the register reset alone for six ``reg_clk`` edges, as the power-up sequence of the integration notes holds it, so that the configuration has cleared. It then applies one edge with the synchronizers' outputs, ``trst_n``, scan mode and MBIST mode as ``reset-audit`` holds them, releases every reset and runs 30 more edges with the inputs idle (no valid asserted, every ready high, ``scan_en`` low) and every data input unknown. ``jtag_tms`` stays high, so the TAP must stay in Test-Logic-Reset by its own logic, and ``reg_clk`` rises on every second edge. The check fails on a flip-flop that the reset edge defines and a later edge leaves unknown, and on an output that is unknown after the release. A data output is not checked while its valid (``wgt_tvalid``, ``cfg_rvalid``, ``cfg_bvalid`` or ``jtag_tdo_en``) is 0, and ``scan_out`` is not checked in functional mode.

``one_edge.tsv`` lists each finding with the edge on which it turns unknown, the unknown registers that feed it on that edge, and its origins, which are those registers followed back through earlier findings. The origins name every unknown register reached, including data registers that a defined valid would mask. Note that three-valued simulation can also report an unknown where reconvergent logic gives a defined value, so you judge each finding from the listing. A run takes about 30 s.

.. list-table:: One-edge reset, 30 edges after the reset edge
   :header-rows: 1
   :widths: 40 20 20 20

   * - Finding
     - Release 1.3
     - Release 1.4 (ECO)
     - Release 1.5
   * - ``u_diag``: ``load_pipe``, ``pivot_pipe``, the valid stages of ``u_rsqrt``, ``clamp_y`` and ``clamp_t``
     - 59 flip-flops, from edge 2
     - none
     - none
   * - With the register reset also of one edge: ``u_ingress.chan_tready``, the outputs ``chan_tready`` and ``cfg_irq``
     - unknown after edges 1 to 5
     - unknown after edges 1 to 5
     - ``cfg_irq`` unknown after edges 1 and 2, ``chan_tready`` after edges 2 and 3

In release 1.3 the value that ``diag_valid`` holds from before the reset enters the diagonal unit's pipe on edge 2 and moves down it one stage per edge. Its result loads ``clamp_y`` and ``clamp_t`` on edge 7, and they keep the unknown value to the end of the run. The idle sequencer ignores the result, so none of its flip-flops turns unknown. The ECO's reset of ``diag_valid`` removes all 59, and so does the same reset in the RTL of release 1.5.

When the register reset lasts one edge too, ``chan_tready`` and ``cfg_irq`` are unknown for a few edges in every netlist, because the configuration registers clear two ``reg_clk`` edges after the handshake flops, by design (Resets). Until then ``CONTROL.ENABLE`` and ``cfg_irq`` keep their values from before the reset, and the ingress, which has already left its reset, follows that enable. At power-up those values are unknown, so the integration notes ask for ``rst_n`` to be released no earlier than the fifth ``reg_clk`` edge after ``reg_rst_n`` falls. A ``reg_rst_n`` alone in operation leaves ``CONTROL.ENABLE`` at its written value for those edges, which is the interface's stated order. A metal-only fix can close the window with five spare cells of one cluster (Spare cells).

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

The layout scripts read a fifth set, ``constraints/layout.sdc``, which sign-off never reads. It has the clocks of ``func`` with scan mode 0, and leaves ``scan_en`` and the MBIST mode free, with the scan ports at 40% of the core clock. Placement, the clock trees and every repair then see the shift and MBIST paths at the core clock, and hold repair covers them too. The flow times setup at the slow corner and hold at the slow and fast corners from the clock-tree stage on.

Scan
----

The ``clk`` and ``reg_clk`` flops are stitched into 16 chains, from ``scan_in[n]`` to ``scan_out[n]``. The chains are ordered by placement, and none is longer than the mean by more than 2%. Balanced chains must span both legs of the L. A lockup latch (DLLx1) sits wherever a chain passes between ``clk`` and ``reg_clk`` or between the two legs' branches of the clock tree. The TAP's flops and the scan-mode register are not scanned, so shifting cannot change the test controls. No chain ends on a synchronizer's first stage.

The kit's scan flop (SDFHx1) has only an inverted output and no reset, so chains invert between cells. The flops that reset synchronously take their reset as logic in front of D. A flop with an asynchronous reset cannot be swapped for SDFHx1 directly.

While scan mode is high, the clock gates pass the clock, ``chan_tready`` and ``wgt_tvalid`` are forced low, MBIST is off, and the core is held in reset functionally. ``scan_en`` selects shift.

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

A run starts when ``MBIST_RUN`` becomes the TAP instruction. The request enters ``clk`` through ``u_sync_mbist`` and raises ``hold_req``. Ingress finishes an open channel packet and takes no new one, the core finishes the user-subband it is on, and egress finishes its open weight packet. When all are idle, the core raises ``hold_ack``. The controller then takes the macros with ``bist_mode``, clears the wrappers' fail flags and runs the March. It loads its own twelve fail flags from the wrappers on the edge on which ``done`` rises. These have no reset, and neither ``rst_n`` nor the next run's start changes them, because the TAP reads them for up to two ``tck`` edges after ``done`` falls. When the instruction changes away from ``MBIST_RUN``, ``hold_req`` falls and the core re-initializes as after ``rst_n``. A request that is withdrawn before ``hold_ack`` keeps ``hold_req`` high until ``hold_ack`` rises, so that egress ends its open packet before the restart.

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

The L was sized for 54% utilization, counted as standard cells, taps and macros over the area of the L. The sizing script (``flow/size_floorplan.py``) reads the netlist of ``make synth``, takes every cell's size from the kit's LEF files and writes the sizes that the floorplan uses. Since the RTL freeze it keeps the frozen outline and reports the utilization that the present netlist gives in it, together with the height that the netlist alone would call for. ``make floorplan`` runs it first, and you never set the die by hand. The figures below are from the present netlist.

.. list-table:: Area to place, from ``make synth`` and the sizing script
   :header-rows: 1

   * - Item
     - Count
     - Area (um²)
   * - Standard cells
     - 73,072
     - 11,547.5
   * - Macros, ``fakeram_256x64`` of 16.72 x 42.0 um
     - 12
     - 8,426.9
   * - Taps and end caps, estimated
     - 4,104
     - 119.7
   * - Total
     -
     - 20,094.1

At the freeze, with 67,946 cells and 18,763.9 um² to place, 54% called for an L of 34,748 um². A 3:2 box of height h has an L of three quarters of 1.5 h², or 1.125 h², and h comes to 175.7 um. Because the tap count depends on the length of the rows, the script repeats this until it settles. It then rounds h to a multiple of 1.08 um, so that the notch's south edge, at half the height, falls on a row boundary with an even number of rows below it.

.. list-table:: Outline, from the sizing script
   :header-rows: 1

   * - Item
     - Value
   * - Box
     - 264.06 x 176.04 um (4,890 sites by 652 rows), 46,485.1 um²
   * - Notch
     - x 132.03 to 264.06, y 88.02 to 176.04
   * - L
     - 34,863.8 um²
   * - Utilization of the synthesized netlist
     - 57.64% of the L (53.82% at the freeze)

The placer and sign-off report utilization over the whole box, which includes the empty notch. The project's own check (``flow/check_floorplan.py``, run by ``make check-floorplan``) therefore measures it over the L. It fails when the die differs from the frozen outline, and it prints the sized utilization and that of the placed design.

The netlist shrank from 67,946 to 63,294 cells when the reset synchronizers lost their scan bypass (Resets), since the core's reset then comes straight from a flop. The rows stop one row short of the south and north edges of the box, so that the rails on their outer edges stay inside the die, and the macros against those edges lie partly outside the rows. The sizing does not count what the flow adds after synthesis. The scan flip-flops that replace the plain ones, the lockup latches, the scan-enable buffers and the placer's repairs add about 1,500 um², and ``make check-floorplan`` measures 62.67% over the L after ``make place`` (21,850 of 34,864 um², run ``release-1.6b``). The clock trees and the repairs on the tree and on the routes add more, and ``make final-layout`` gives the figure of the routed design.

Notch
~~~~~

Nothing is placed or routed in the notch. The rows of the west leg stop at the notch's west edge, and a placement blockage covers the whole notch. Routing obstructions on every layer, M1 to M9, start 0.90 um inside it, at x 132.93 and y 88.92, so that the rail along its south edge keeps its vias. At 0.54 um their edge cut the global router's cells at the inner corner in half, where the wires between the legs turn, and those cells overflowed. The power grid stops at these obstructions, and no bump is placed where its pad would reach into the notch. ``make check-floorplan`` fails if any cell or pin lies in the notch.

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
     - west edge, y 3.0 to 174.5
     - M4, M6
   * - weights out
     - ``wgt_tdata``, ``wgt_tvalid``, ``wgt_tready``, ``wgt_tlast``, 67
     - south-facing notch edge, y 88.57, x 136.3 to 191.6
     - M5, M7
   * - weights out, side band
     - ``wgt_tuser``, 8
     - west-facing notch edge, x 132.58, y 93.1 to 110.5
     - M4, M6
   * - clocks and resets
     - ``rst_n``, ``clk``, ``reg_clk``, ``reg_rst_n``, ``tck``, west to east
     - south edge, x 155.5 to 161.9
     - M5, M7
   * - TAP and scan
     - ``trst_n``, ``jtag_*``, ``scan_*``, 38
     - south edge, x 165.3 to 190.5
     - M5, M7
   * - AXI4-Lite
     - ``cfg_*``, 107
     - south edge, x 191.1 to 262.8
     - M5, M7

The weight pins stand on both edges of the notch's routing obstruction, so that the engine's buffers in the notch reach them over a short wire. Data, ``wgt_tvalid``, ``wgt_tready`` and ``wgt_tlast`` stand on the south-facing edge, from 3 um to 60 um east of the inner corner, facing egress, which the placer puts in the east of the south leg. The eight side-band pins (``wgt_tuser``) stand on the west-facing edge, from 4 um to 22 um north of the corner. Their wires turn the inner corner, where the wires between the legs already crowd, so only the side band, which changes once a packet, goes there. With half of the weights on that edge, the global routes overflowed at the corner. With the side band alone, global routing of one netlist ends with the same overflow as with every weight pin on the south-facing edge, and the side band's outputs keep over 260 ps of their budget there (run ``pins-trial``). The clock and reset pins are on the south edge, 2 um east of ``u_work[1]`` and about 25 um east of the inner corner, at the foot of the bend. The clock tree's root will be there, so that its two main branches, one per leg, start from it. ``clk`` (x 157.12) and ``reg_clk`` (x 158.54) stand side by side, which helps the chip hold the skew between them within 25 ps. ``make check-floorplan`` holds every group to its edges and their layers, fails when an edge of a group holds none of its pins, and holds the clocks and resets to within a quarter of the box's width of the bend.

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

Each rail has its own bumps at 50 um pitch over the whole L. The VDD array lies on the 50 um grid from the block's south-west corner, and the VSS array is offset from it by 25 um in x and in y. The chip's arrays run on over the block's edges, so a bump counts where its centre lies on the L, and it feeds the grid through the M9 straps under the part of its 16 um pad that lies on the block. This gives 18 VDD and 16 VSS bumps. Each bump feeds the grid at the middle of every M9 strap of its rail under its pad, at the pad's centre and 7 um either side of it, where those points lie on the block. ``make grid`` writes these feed points, and ``make bumps`` copies them into the sign-off configuration.

The first layout counted only bumps whose whole pad lay on the L, with the VDD array offset by 25 um from the corner. The south-west corner then had no VDD bump within 50 um and the north end of the west leg no VSS bump within 45 um, and the drop analysis of sign-off measured 2.66% on VDD at ``u_chan_buf[0]`` and 3.10% on VSS at ``u_work[3]``, against 2.4% (run ``route-second``).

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

Spare cells
-----------

The layout carries spare cells, so that a later fix of a few gates can be made in the metal layers alone, with every
cell, implant and fill shape of the base layers kept. The mix follows from the changes that such a fix of this block
must be able to make:

.. list-table:: Spare cell mix, per cluster (``flow/spares.tsv``)
   :header-rows: 1
   :widths: 22 10 68

   * - Cell
     - Count
     - Change it serves
   * - ``NAND2x1``
     - 2
     - a gate in a control path, or an AND or OR with the inverters
   * - ``NOR2x1``
     - 1
     - a gate in a control path, or an OR of two enables
   * - ``INVx1``
     - 2
     - an inverted enable, the inverted select of a two-input select, or Q from the flip-flop's QN
   * - ``AND2x2``
     - 2
     - an ANDed enable, such as ``chan_tready`` and ``cfg_irq`` held low until the configuration reset clears
   * - ``AO22x1``
     - 1
     - a two-input select, with one inverter for the select
   * - ``BUFx4``
     - 1
     - a buffer on a long net
   * - ``DFFHQNx1``
     - 1
     - a register, clocked by ``clk`` from the tree
   * - ``TIELOx1``
     - 1
     - the cluster's tie cell, which holds every spare input low

The one-edge reset finding (One-edge reset audit) is the case that sets the count of AND gates. With the register
reset of one edge, ``chan_tready`` and ``cfg_irq`` follow the configuration from before the reset until the
configuration registers clear. The register file's ``handshake_rst_n``, ``config_rst_delay[0]`` and
``config_rst_n`` are all high only outside that window. A NAND gate of the first two, an inverter on the third and a
NOR gate of those two results give one enable, and an AND gate in front of each output applies it. That takes five
cells of one cluster, both AND gates included. Every spare is
LVT, the flavour of most of the logic, because a metal-only fix can't change a cell's implant later. LVT is fast
enough for a control path and leaks about a sixth of SLVT.

The clusters stand on a checkerboard grid over the whole box, from its south-west corner: points 30 um apart in x and
y, every other one kept. Away from the notch every place then lies within 30 um (Manhattan) of a grid point. The
rest of the 40 um reach allows for the cluster's own width (about 4 um) and for points that fall on a macro or in
the notch's blockage, which move to the nearest free row stretch that holds the cluster whole. Points more than
15 um into the notch are left out. The notch's edges lie 12 um past a grid line in x and 28 um past one in y, so a
place just west of the notch can lie up to 42 um from the nearest kept point, and the grid alone does not promise
the reach there. The check below measures the placed registers instead: the farthest lies 36.0 um from a full
cluster in release 1.5. This gives 28 clusters of 11 cells each, 308 cells and 30.6 um², 0.2% of the standard-cell
area.

``flow/spares.tcl`` places them in the placement stage, after the second global placement and before legalization,
repair and the clock tree. It finds the free stretches by query, from the rows less the macros' halos and the hard
blockages, and puts each cluster's cells side by side in one row. Their use in the layout is as follows:

- Every input of a cluster's gates, and the flip-flop's D, is on the net of the cluster's own ``TIELOx1``. The tie
  nets are held against repair, which would otherwise buffer a tie cell that drives 19 pins.
- Outputs are left open.
- The gates and tie cells are held against repair (dont_touch), which could otherwise resize or remove cells without
  a load.
- The flip-flop's clock is on ``clk`` before the trees are built, so the tree builder hangs it on its leg's tree and
  balances it like any register. It is left free, because the tree builder stops on a sink that is held. Timing
  repair then gives it RVT, since it has no timed path, and the power recovery stage gives it LVT again. It serves
  ``clk`` alone, with no reset of its own: a fix in ``reg_clk`` or ``tck``, or one that needs an asynchronous reset,
  has no spare register, and moving a spare's clock pin to another tree is a clock-net change with its own skew
  check.
- The flip-flops are plain ``DFFHQNx1`` and stay out of the scan chains. A flip-flop with a tied input tests nothing,
  and the chains' lengths and order are a hand-off view that a spare must not change. A fix that uses one adds an
  unscanned register, which its record must list.

A metal-only fix starts from the final layout, whose DEF must equal ``eco/release-1.5.sha256`` (``make base-check``).
``make eco-metal ECO_EDITS=FILE`` runs ``flow/eco_metal.tcl``, which reads the layout with its extraction, sources the
edits, and refuses any cell that is new, removed, resized, moved or flipped. In the edits, ``take_spare TYPE X Y
PINS`` takes the unused spare of that type nearest the place and frees the named inputs from the tie net (all of them
when none are named), and the router's netlist commands connect it. The stage stops on a freed input left open,
routes only the nets whose pins changed, on the layers of the flow, and fails on a routing violation or a negative
slack. A trial (``eco/trial_buffer.tcl``) that puts a spare buffer in front of the port buffer of ``chan_tready``
routed three nets without a violation, and the sign-off command's frozen check found base layers, ports, pins, pin
order and outline unchanged (run record of release 1.5, Metal-only ECO trial). The fix's sign-off
configuration then holds the layout to the start with ``[frozen]``, ``start = "build/flow/final.def"`` and
``keep = ["base_layers", "ports", "pins", "pin_order", "outline"]``, so that the same cells stand in the same places,
fill included.

``make spares`` measures the final layout and writes the spare list, a hand-off view. Each cluster must hold the mix
exactly, each spare input must be on its own cluster's tie net, each output must be open, and every placed register
must lie within 40 um (Manhattan, to the farthest cell of the cluster) of a full cluster. ``make spares-placed`` runs
the same check on the placed design in CI.

Clock trees
-----------

The trees are built by ``make cts`` on the placed design, with clock wires estimated on M5 and buffers of x4, x8 and x12 drive. From release 1.5 the tree builder may not use SLVT buffers or inverters. It had built the leaves behind the 1,995 clock gates from about 2,900 SLVT ``BUFx12f`` cells, which drove five or six registers each and leaked 1.3 mW at SS of the 14.1 mW that the tree drew in the sustained workload (run record of release 1.5, Power). ``clk`` has one main branch for each leg of the L. Its sinks are split between two x12 branch buffers, ``clk_branch_west`` and ``clk_branch_south``, each placed at the middle of its leg's sinks. A scan register goes to the leg that its chain was stitched for, and a clock gate to the leg of the registers behind it, so a chain passes between the two branches only at a lockup latch. Other sinks go by place. Each leg's tree is built with its branch buffer as the root, while the buffer is off the port, so that the tree builder balances that leg's gated branches against the rest of it and gathers no sink of the other leg. The trunk from the port to the two branch buffers is buffered afterwards. The leg that the trunk reaches first is then delayed by x4 buffers at its branch buffer's input until the mean arrivals of the two legs are within 16 ps, half the delay of one such buffer, because a finer limit sent the loop from one leg to the other.

The twelve macros are taken off ``clk`` before the trees are built, so that the tree builder does not give them a tree of their own and clock them far ahead of the registers. Each macro is then hung on the nearest leaf of its leg's ungated tree through an x8 buffer beside that leaf, so that the wire out to the macro slows no register's clock. Leaves behind a clock gate are never used.

``reg_clk`` reaches far fewer registers than ``clk`` and its tree is much shorter. Paths between the two clocks are timed as synchronous, so the stage delays ``reg_clk`` at its port by a chain of x4 buffers until the mean arrival at its registers is within 15 ps of that of ``clk``. Each buffer of the chain adds about 31 ps (run ``release-1.6``, where ``reg_clk`` arrived 178.1 ps ahead of ``clk`` without the chain and six buffers brought it to 10.5 ps behind). ``tck`` has its own small tree.

``make clock-report`` measures insertion delay and skew on the final layout with extracted wires, one corner in each router session, for each branch and for the registers that take or drive each group of ports. The table below is its output at the slow corner in the functional mode. Skew is the spread of arrivals within the row.

.. list-table:: Clock arrival at the slow corner, from ``make clock-report`` (run ``route-legs``)
   :header-rows: 1

   * - Branch
     - Pins
     - Arrival (ps)
     - Mean (ps)
     - Skew (ps)
   * - ``clk``, west leg
     - 8,140
     - 250.7 to 310.0
     - 277.6
     - 59.4
   * - ``clk``, south leg
     - 6,119
     - 260.3 to 318.9
     - 285.5
     - 58.7
   * - ``clk``, macros of the west leg
     - 10
     - 306.8 to 341.8
     - 326.2
     - 35.0
   * - ``clk``, macros of the south leg
     - 2
     - 305.5 to 338.3
     - 321.9
     - 32.8
   * - ``reg_clk``, behind 4 delay buffers
     - 239
     - 271.0 to 290.9
     - 278.9
     - 19.9
   * - ``tck``
     - 52
     - 120.5 to 124.4
     - 121.2
     - 3.9

Within each leg the tree spreads arrivals over about 59 ps at the slow corner and 35 ps at the fast one, against 31 ps for the single tree of run ``route-third``. The spread includes the skew that the tree builder spends on timing where it pays. The registers at the ports and the port budgets are given in the integration notes.

Routing
-------

``make grt`` routes globally on M2 to M7, with 20% of M2, M5 and M7, 30% of M3, and 15% of M4 and M6 held back for the detailed router, then repairs antennas, setup and hold on the global routes and legalizes. ``make route`` routes in detail on the same layers. ``make eco`` extracts the routed layout, reads the extraction at both corners, repairs hold (and setup, where it misses) and routes again only the nets whose cells or pins changed. ``make recover`` then saves power on the routed layout without touching a wire. It swaps SLVT cells to their LVT twins, and LVT cells to RVT, in passes from the cells with most setup slack down, and takes back every swap that leaves a path through the cell under 32 ps at the slow corner. It leaves the cells between the ports and their registers (2,082 in release 1.5) as they are, because the router's timer and sign-off's take the port budgets from different reference registers and read those paths up to 44 ps apart. In the first recovery, swaps on the path from ``chan_tuser[0]`` left it at +28.9 ps at sign-off, where the router read more than 40 ps. The cells of the three flavours have the same pins and shapes, so only the implant changes. Sign-off read the functional endpoints of release 1.5 up to 0.7 ps below the router's timer on its own extraction, so 32 ps keeps the setup target of 31 ps. Repair of setup from release 1.5 may swap pins and rebuild cones of logic, which took the router's final slack of the same netlist and tree from +13.2 to +25.3 ps, and the final netlist is proved equal to the RTL (``make final-equivalence``). ``make final`` fills every row, writes the netlist and the extracted parasitics, and ``make gds`` streams the GDS with the platform's layer map.

The global routes crowd in two places. Above the macro pairs of the south edge, the crossbar's and the sequencer's port registers gather, and the wires of each pair leave its channel there. At the notch's inner corner, every wire between the north of the west leg and the east of the south leg turns. Run ``route-legs`` ended its global route with 1,824 tracks of overflow against the reduced capacity, nearly all of it on the horizontal layers in those two places. The placement now holds the logic over the south pairs and beside the corner to 55% and keeps it out of 5 um along the notch's edges near the corner (``flow/place.tcl``), of the weight pins only the side band stands on the notch's west-facing edge, the notch's obstruction starts 0.90 um in, and the held-back shares follow the detailed router's measured fill without a marker (up to 64% of M4 and M6 and 32% of M2 in those two places, and 59% of M5 and 56% of M7 at the west leg's clock hub). Run ``route-closure`` ends its global route with 11 tracks of overflow on 11 edges and 3 after the repair, one track each, and every such edge still has free tracks. Detailed routing ends without violations.

RTL freeze
----------

The RTL was frozen at commit ``c74e2b1``. From there on an RTL change needs a reason from a report, a review or a failing test, and the run record that follows it gives that reason. Three changes have been made since, all recorded in run ``route-closure``. The crossing check, run with the reset scheme, showed that the raw resets reached the data inputs of their domains, so the reset synchronizers now take the reset through two plain flops (``78f16be``) and have no scan bypass (``b80d0cd``). The timing report of the next layout then showed the path from ingress to the discarded-packet counter 30 ps short, so that event is registered in ingress (``34d61ef``). The second user in flight, the third attempt at the throughput goal, was modelled and not built in release 1.0, and built in release 1.1 for the throughput that it adds, with its runs' fixes recorded in ``runs/two-user.rst`` (Second user in flight, Built schedule). It gives 86,560 cells after synthesis, 62.3% of the frozen L by the sizing's measure and 70.76% routed. The outline stays as frozen.

.. list-table:: Design at RTL freeze
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells after synthesis
     - 67,946 (10,224.0 um²), with 12 macros
   * - Die
     - 264.06 x 176.04 um box, with the notch from x 132.03 um and y 88.02 um removed
   * - L
     - 34,863.8 um²
   * - Utilization over the L
     - 53.82% of cells, taps and macros as synthesized, for the target of 54%
   * - Present RTL (``34d61ef``)
     - 63,294 standard cells after synthesis (9,973.9 um²), 53.10% of the frozen L

Checks of the routed layout
---------------------------

``make signoff`` runs the sign-off command and then the project's own checks. Scan shift through every chain and MBIST through the TAP, with good memories and with each macro failing in turn, run on the final netlist in the simulator. A short four-state run on the RTL and on the final netlist checks that no control output is unknown after reset. ``make final-layout`` measures utilization over the L, the SLVT share, the chains' lengths and a lockup latch at every change of clock or leg, from the routed DEF. ``make workload-power`` gives the power of the sustained workload and of MBIST on all twelve macros and the static drop at 1.25 times the worse. ``make spares`` holds the spare clusters to their mix, ties and reach, ``make pin-hashes`` holds the abstract's pins and size and the final DEF's pins and outline to release 1.3's, ``make base-check`` compares the final DEF with the committed SHA-256, ``make final-equivalence`` proves the final netlist equal to the RTL, and ``make timer-correlation`` compares the router's timer with sign-off's on the worst endpoints. Each check has a fault test that spoils its input and expects it to fail, except the base check and the equivalence proof, whose failures are those of the tools that they run. The block is flat, so the command's own timing is its flat timing, and no timing across a hierarchy is needed.
