Dottyback-SLNR releases
=======================

Release 1.6
-----------

Release 1.6 mends six defects of release 1.5's RTL and puts the weights' side band on the notch's west-facing edge,
so that the weights stand on both notch edges. It is laid out again in the frozen outline with release 1.5's flow.
Its figures come from run ``release-1.6b``, which is ``make signoff SIGNOFF_FLAGS=--record`` from an empty build
folder in a fresh clone of commit ``0364984``. The run's record is ``runs/release-1.6.rst``.

Verdict
~~~~~~~

The sign-off command ended ``SIGNOFF OPEN dottyback (not signed off): 26 passed; open: mutants, goals; not
applicable: lock, frozen, antenna, levels, faults, record``. Every check of timing, power, layout, crossings,
equivalence and gate-level simulation passed, and so did the release's own goals (setup at least +31.0 ps, hold at
least +12.1 ps, no router or DRC violation). Every own check passed, and make ended with exit 0, in 111 minutes. The block is not signed off:

- ``mutants``: 25 of 30 caught against 26, on release 1.3's draw with its survivors. The control-logic bar is met
  (16 of 20).
- ``goals``: 3 lanes x 9,055 cycles, 27,165 lane-cycles per user-subband against 22,000.

What changed from 1.5
~~~~~~~~~~~~~~~~~~~~~

- At ``LANES`` 4 and 5, two users in flight no longer corrupt one user's weights. A solve row now releases its
  result slot once, in its last round, which at ``LANES`` 3 moves the workload figure from 9,053 to 9,055 cycles a
  user-subband.
- With full-scale channels and a large ``DIAG_FLOOR``, Q's diagonal saturates as the plan defines instead of
  wrapping at 40 bits, so the weights and the clamp flag follow the definition.
- A beat marked first with ``chan_tlast`` that cuts an open packet raises ``SHORT_COUNT`` by two.
- When ``CLEAR_COUNTS`` meets an event on one ``clk`` edge, the counter is cleared first and then counts the event,
  and ``LAST_SUBBAND`` takes the subband's index.
- Leaving ``MBIST_RUN`` before ``STATUS.TEST_HOLD`` rises completes the hold, so an open weight packet is sent to
  its end, and the core then restarts with no March.
- ``MBIST_STATUS`` never shows DONE without the run's fail flags. The flags hold through ``rst_n`` and the restart,
  and show only while DONE is set.
- ``wgt_tuser`` stands on the notch's west-facing edge, x 132.58 um, y 93.1 to 110.5 um, on M4 and M6. Names, pin
  order, the abstract's size and the die are release 1.5's, and the pins' hashes are in ``eco/release-1.6-pins.sha256``.
- The interface states the latencies of the counters, STATUS, ``CLEAR_COUNTS`` and ``chan_tready``, the reads of
  reserved bits, the answer order of subbands and the range of single intervals.
- The power recovery keeps 32 ps of setup slack (30 ps in release 1.5) and every swapped cell's output transition
  within 256 ps.
- Setup +32.5 ps and hold +15.3 ps worst over four modes and three corners (+34.4 and +13.8 ps in release 1.5).
  Sign-off power in the sustained window is 95.48 mW (96.15 mW in release 1.5).
- The SHA-256 of the final DEF is committed (``eco/release-1.6.sha256``), so that the next metal-only fix starts
  from exactly this layout.

Hand-off views
~~~~~~~~~~~~~~

Manifest from run ``release-1.6b``.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``dottyback.gds``
     - 154,527,590
     - ``3d4ac6d5b495e5f7efe8bf2235987a2da9d8b19e7b15a6e88848bb099c073049``
   * - ``dottyback.v``
     - 25,020,970
     - ``15a09cc34ad9c80369a60e82bbeaa45fd055dc29de0a28ec3d413fe549e9f414``
   * - ``dottyback.lef``
     - 2,601,560
     - ``276e0e4df2dfeb3cc9c7caf65378d7abfb14f5f6dc80e1ae0a91116558b0afdf``
   * - ``dottyback_SS.lib``
     - 729,175
     - ``246836e41bdf0b10b88320b936a1d436276225283820e5c9c29ee5121a6be1f0``
   * - ``dottyback_FF.lib``
     - 745,335
     - ``72fea87a7c5749f9d829a3638b7dec81b7bedeb05fc9065d5c7f1451327f32eb``
   * - ``dottyback_SS.spef``
     - 189,154,779
     - ``a76d237206fb0a2ed299772891e1b32911fc8c51c327b0fc6f23b0303f7adbd4``
   * - ``dottyback_FF.spef``
     - 189,154,779
     - ``a76d237206fb0a2ed299772891e1b32911fc8c51c327b0fc6f23b0303f7adbd4``
   * - ``dottyback_func.sdc``
     - 128,964
     - ``92cb62bfd5ad1fcbf9beffd05878027f3729b67588ced67d6e21c6e07dbfd98c``
   * - ``dottyback_shift.sdc``
     - 290,180
     - ``c1348896dccccc9f8e229468d8658249a81eaebfb2b761d1ff9b84d5cb7b6d53``
   * - ``dottyback_capture.sdc``
     - 290,180
     - ``c255f09865798a12736bbb4c9953733370d32fcc030efcd75182150ec2649a42``
   * - ``dottyback_mbist.sdc``
     - 128,964
     - ``ad1b61d510fd1c735385138e9d9e05d3eeea463472b8d2f59cd2f59fc6f89e68``
   * - ``dottyback_scan_chains.tsv``
     - 1,270,745
     - ``a0b514ef73804679048fd1dbded410d738c9f16979ad5ba5f9db819eb64e80f8``
   * - ``dottyback_scan_chains.rst``
     - 1,937
     - ``29c9f2405f9dae2d2f80236d9d094cf49fce6ed6733ecbd19719ad7574eb802a``
   * - ``dottyback_tap.tsv``
     - 444
     - ``fe3cceda22f0fe1da030d5370985629e53f05781f4ad297d762b87649bc22029``
   * - ``dottyback_tap.rst``
     - 1,029
     - ``c2d084cecb7b5872c5269fc497389991c5b1f7a21851223ec26ffe646f63464a``
   * - ``dottyback_mbist_status.tsv``
     - 864
     - ``4f3f588e43fa12a1be75a9ae44fde5a7a960fcadc6c3c35802abee1b62524728``
   * - ``dottyback_mbist_status.rst``
     - 1,593
     - ``b8612984595751f322b0170097b2b58bed76b477c78dea4c2e783087d4687cfe``
   * - ``dottyback_spares.tsv``
     - 18,376
     - ``838f2e545a9b2c11d90581c891cd0cb3303ad6a2d2794aa8422bfff9da466601``

Known misses
~~~~~~~~~~~~

- The throughput goal at steady state: 3 lanes x 9,055 cycles, 27,165 against 22,000.
- The interface's mean interval holds only while every served user has a channel.
- The global routes end one track over the held-back capacity on one gcell edge, against none in release 1.5. The
  edge keeps free tracks, and detailed routing ends clean.
- The all-modules mutant bar: 25 of 30 against 26, with release 1.3's survivors.
- Release 1.3's own setup target (+39.5 ps) stays missed at +32.5 ps.
- With ``rst_n`` and ``reg_rst_n`` both of one edge, ``chan_tready`` and ``cfg_irq`` follow the configuration's
  values from before the reset for up to two edges, by design. The power-up sequence of the integration notes
  avoids it, and a metal-only fix with five spare cells would close it (plan, Spare cells).
- The lists of release 1.3 hold for the precision study, the timing models and the zero-delay power.

Release 1.5
-----------

Release 1.5 is the next base layout of the block, as for a new mask set. Its RTL is release 1.3's with the reset of
``diag_valid`` that release 1.4 added by ECO, now in ``rtl/``, and its function is release 1.4's. It is laid out
again in release 1.3's outline with release 1.3's pins and pin order, carries 28 clusters of spare cells for later
metal-only fixes, and draws less power. Its figures come from run ``release-1.5b``, which is ``make signoff
SIGNOFF_FLAGS=--record`` from an empty build folder in a fresh clone of commit ``48c3dcc``. The run's record is
``runs/release-1.5.rst``.

Verdict
~~~~~~~

The sign-off command ended ``SIGNOFF OPEN dottyback (not signed off): 26 passed; open: mutants, goals; not
applicable: lock, frozen, antenna, levels, faults, record``. Every check of timing, power, layout, crossings,
equivalence and gate-level simulation passed, and so did the release's own goals (setup at least +31.0 ps, hold at
least +12.1 ps, no router or DRC violation). Every own check passed, and make ended with exit 0, in 111
minutes. The block is not signed off:

- ``mutants``: 25 of 30 caught against 26, on release 1.3's draw with its survivors. The control-logic bar is met
  (16 of 20).
- ``goals``: 3 lanes x 9,053 cycles, 27,159 lane-cycles per user-subband against 22,000.

What changed from 1.4
~~~~~~~~~~~~~~~~~~~~~

- ``rtl/`` holds the reset of ``u_xbar.diag_valid``, exactly as release 1.4's patch had it, and synthesis folds it
  into the register's data logic. The reset ECO's patch, configuration, base hash and stage are gone from the tree.
- A new layout in the same outline, with the same pins, pin order and abstract size as releases 1.3 and 1.4 (``make
  pin-hashes``). The abstract's obstructions and every view's contents are new.
- 28 clusters of spare cells (two NAND2, one NOR2, two inverters, two AND2, one AO22, one buffer, one flip-flop on
  ``clk`` and a tie cell each), every register within 36.0 um of one (plan, Spare cells). Their list is a new
  hand-off view, ``dottyback_spares.tsv``, and ``make eco-metal`` runs a metal-only fix that uses them.
- The clock trees have no SLVT buffers, and a recovery stage swaps cells with setup slack to higher threshold
  flavours. Sustained power falls from 100.42 to 96.44 mW, and SLVT cells from 19.84% to 6.68% of instances.
- Setup +34.4 ps and hold +13.8 ps worst over four modes and three corners (+31.0 and +12.7 ps in release 1.4).
- The SHA-256 of the final DEF is committed (``eco/release-1.5.sha256``), so that the next metal-only fix starts
  from exactly this layout.

Hand-off views
~~~~~~~~~~~~~~

Manifest from run ``release-1.5b``.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``dottyback.gds``
     - 157,186,286
     - ``96f105ffd0b1591deaefa6c059018d33a8a0b8a3d4519e7e3527fff3d7a30f35``
   * - ``dottyback.v``
     - 25,042,050
     - ``a7c290f381f24160c13883f137c9f68ae6af6f7d9927174c6d9c87d1d645d32f``
   * - ``dottyback.lef``
     - 2,664,899
     - ``bebde0137fe64a08bd84add7f0731b96566926c53edc18ce9a45ab17d0f2778a``
   * - ``dottyback_SS.lib``
     - 713,457
     - ``fa98d404167de46ad1cf626209d3ee212d61b926e29e67b20852360ee87df1a6``
   * - ``dottyback_FF.lib``
     - 708,800
     - ``1789c138d189d264424f2455e401d154433be736ef2184d55d1a9621bb355212``
   * - ``dottyback_SS.spef``
     - 194,674,390
     - ``c28d9df9d6628321188c33b88de017d4146b69efe78fa582316da067419bf30a``
   * - ``dottyback_FF.spef``
     - 194,674,390
     - ``c28d9df9d6628321188c33b88de017d4146b69efe78fa582316da067419bf30a``
   * - ``dottyback_func.sdc``
     - 127,588
     - ``2ca588e0a70ab1d0e21771d67f53ec3eff3b0c8ee6d6497f9b85c3d7884e8c26``
   * - ``dottyback_shift.sdc``
     - 288,787
     - ``6b6cd9ed1de152746bacba8abf1783755fd4ce3bee76421531e0f591cae7f56e``
   * - ``dottyback_capture.sdc``
     - 288,787
     - ``8a3d3a26e861900e61d933a1b0e5f260511fe6b71602192a28d8dc580cbca75e``
   * - ``dottyback_mbist.sdc``
     - 127,588
     - ``5957df3835029474aceac0e7273af7275c7788cc2cc29daf53ba5947060bb3e8``
   * - ``dottyback_scan_chains.tsv``
     - 1,270,567
     - ``31b5d5909489d53a4ffb0db564f212a441aaa3c0716351ff80c93ba6bc3ed716``
   * - ``dottyback_scan_chains.rst``
     - 1,937
     - ``36f59c60cb9f66c1e8f8045337b58136e0ddbf10f2d0785712f8a1ee4e91ae33``
   * - ``dottyback_tap.tsv``
     - 444
     - ``fe3cceda22f0fe1da030d5370985629e53f05781f4ad297d762b87649bc22029``
   * - ``dottyback_tap.rst``
     - 1,029
     - ``c2d084cecb7b5872c5269fc497389991c5b1f7a21851223ec26ffe646f63464a``
   * - ``dottyback_mbist_status.tsv``
     - 864
     - ``4f3f588e43fa12a1be75a9ae44fde5a7a960fcadc6c3c35802abee1b62524728``
   * - ``dottyback_mbist_status.rst``
     - 1,593
     - ``b8612984595751f322b0170097b2b58bed76b477c78dea4c2e783087d4687cfe``
   * - ``dottyback_spares.tsv``
     - 18,376
     - ``d8be420cd6b5afa26e6bd0c4cad05bad011e81d977034eff6f980c1a3026a850``

Known misses
~~~~~~~~~~~~

- The throughput goal at steady state: 3 lanes x 9,053 cycles, 27,159 against 22,000.
- The all-modules mutant bar: 25 of 30 against 26, with release 1.3's survivors.
- Release 1.3's own setup target (+39.5 ps) stays missed at +34.4 ps.
- With ``rst_n`` and ``reg_rst_n`` both of one edge, ``chan_tready`` and ``cfg_irq`` follow the configuration's
  values from before the reset for up to two edges, by design. The power-up sequence of the integration notes
  avoids it, and a metal-only fix with five spare cells would close it (plan, Spare cells).
- The lists of release 1.3 hold for the precision study, the timing models and the zero-delay power.

Release 1.4
-----------

Release 1.4 is release 1.3's routed layout with the crossbar's ``diag_valid`` given a reset by a functional ECO
(plan, Resets, Reset ECO). It keeps release 1.3's pins, outline, placement and clock tree, and its abstract is
release 1.3's, byte for byte. Its RTL is release 1.3's with ``eco/reset.patch``, and ``rtl/`` holds release 1.3's
unchanged. Its figures come from run ``release-1.4``, which is ``make signoff SIGNOFF_FLAGS=--record`` from an empty
build folder in a fresh clone of commit ``4b92271``. The run rebuilt release 1.3's final layout to the same
SHA-256, applied the ECO and signed off the ECO configuration (``signoff/dottyback_eco.toml``). The run's record
is ``runs/eco-reset.rst``.

Verdict
~~~~~~~

The sign-off command ended ``SIGNOFF OPEN dottyback_eco (not signed off): 27 passed; open: mutants, goals; not
applicable: lock, antenna, levels, faults, record``. Its frozen items, equivalence with the patched synthesis and
the patched RTL, and every check of timing, power, layout, crossings and gate-level simulation passed. Every own check passed, and make ended with exit 0, in 84 minutes. The
block is not signed off:

- ``mutants``: 25 of 30 caught against 26, with release 1.3's survivors. The control-logic bar is met (16 of 20).
- ``goals``: 3 lanes x 9,053 cycles, 27,159 lane-cycles per user-subband against 22,000. The ECO's own goals (cells
  added at most 8, none moved, setup at least +31.0 ps, hold at least +12.1 ps, no router or DRC violation) are
  met.

What changed from 1.3
~~~~~~~~~~~~~~~~~~~~~

- ``u_xbar.diag_valid`` resets with ``logic_rst_n``. The ECO adds one AND gate in front of its D pin, taking the
  reset from an existing net of the logic reset 3.0 um away, in the place of three fillers. No other cell moved, and
  three nets were routed again.
- The core resets completely from a single sampled edge of ``rst_n``, in the runs on the patched RTL and on the
  ECO's netlist. The integration notes still ask for two ``clk`` edges, so that the synchronizer samples the reset
  cleanly on at least one, and now ask for ``rst_n`` to stay low until the fifth ``reg_clk`` edge after ``reg_rst_n``
  falls at power-up (integration notes, Power-up and resets).
- Every register without a reset of its own is classed as data or control in the plan (Resets), with the control bit
  that qualifies each data register. The reset audit, the one-edge reset audit and the netlist reset checks join the
  own checks of ``make signoff``.
- The interface (Resets) states the minimum assertion of each reset, from which edge its effects are counted, what
  scan mode holds and that ``trst_n`` must be asserted at power-up.
- Timing, power and drop are release 1.3's: setup +31.0 ps and hold +12.7 ps worst over four modes and three
  corners, 100.42 mW sustained, VDD drop 1.59% at 1.25 times.

Hand-off views
~~~~~~~~~~~~~~

Manifest from run ``release-1.4``. ``make handoff-lef`` compares the LEF with release 1.3's, written from the
rebuilt release 1.3 layout by the same script, file to file, and they are identical. That rebuilt LEF also equals
the LEF of run ``release-1.3``, byte for byte.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``dottyback.gds``
     - 155,584,392
     - ``71b32686ab89e1359b1dc4b3385e042b2e5fc6ea903b62765dbcda1ea360c763``
   * - ``dottyback.v``
     - 25,090,035
     - ``d276d0826d988b7f478feb9ea03527894bbb2a4912d086737d2ddac8c026e38d``
   * - ``dottyback.lef``
     - 3,135,976
     - ``c97c2045e7f0559e4572b4821970b799ee6220d76209a537fb3339203b635d60``
   * - ``dottyback_SS.lib``
     - 712,441
     - ``93751fd8b8861e8e58b5965f16297d253900b14b97bb2699c16e058f6cbfb83b``
   * - ``dottyback_FF.lib``
     - 719,847
     - ``c93fa136e33c7b0cbcd1400562ab1cf8dc718943e60bbb4dbec53c1db76fdef9``
   * - ``dottyback_SS.spef``
     - 191,619,092
     - ``4be643ea323515dc0f2eea78c4094c43375812dc533a430c97e6bbeb46c7a642``
   * - ``dottyback_FF.spef``
     - 191,619,092
     - ``4be643ea323515dc0f2eea78c4094c43375812dc533a430c97e6bbeb46c7a642``
   * - ``dottyback_func.sdc``
     - 126,375
     - ``a586a18c370ccb48bfafc17e36d0c427b0fa8549a7fc0c95975a07eaa8ae9c18``
   * - ``dottyback_shift.sdc``
     - 287,910
     - ``2641b7eb96ff6ecd9acc2f46dfd4c3a15c2d7f6142e52937f3db391490c604d8``
   * - ``dottyback_capture.sdc``
     - 287,910
     - ``c93b2e70d7b2b1dd16e720cbba3a4d674e0e1e14051161ba784569657b325168``
   * - ``dottyback_mbist.sdc``
     - 126,375
     - ``a65f3c83b821a3077a2c46cf343c69354178545b8779f287b72cec108fc4ab00``
   * - ``dottyback_scan_chains.tsv``
     - 1,270,428
     - ``61c93f7091da79cb5a5e530dd278e00ce6230e66858a1cd794a13021ef26d5a3``
   * - ``dottyback_scan_chains.rst``
     - 1,937
     - ``8fc83f3db40b6fe582725a8c5e1957b5ca6b1a01eee7eb4b391aa0f3f1849447``
   * - ``dottyback_tap.tsv``
     - 444
     - ``fe3cceda22f0fe1da030d5370985629e53f05781f4ad297d762b87649bc22029``
   * - ``dottyback_tap.rst``
     - 1,029
     - ``c2d084cecb7b5872c5269fc497389991c5b1f7a21851223ec26ffe646f63464a``
   * - ``dottyback_mbist_status.tsv``
     - 864
     - ``4f3f588e43fa12a1be75a9ae44fde5a7a960fcadc6c3c35802abee1b62524728``
   * - ``dottyback_mbist_status.rst``
     - 1,593
     - ``b8612984595751f322b0170097b2b58bed76b477c78dea4c2e783087d4687cfe``

Known misses
~~~~~~~~~~~~

- The throughput goal at steady state: 3 lanes x 9,053 cycles, 27,159 against 22,000.
- The all-modules mutant bar: 25 of 30 against 26, with release 1.3's survivors.
- Release 1.3's own setup and power targets stay missed, since the ECO leaves timing and power as they were.
- With ``rst_n`` and ``reg_rst_n`` both of one edge, ``chan_tready`` and ``cfg_irq`` follow the configuration's
  values from before the reset for up to four edges, until the configuration clears, by design. The power-up
  sequence of the integration notes avoids it.
- The lists of release 1.3 hold for the precision study, the timing models and the zero-delay power.

Release 1.3
-----------

Release 1.3 is the ``dottyback`` block with its sequencer's issue logic rebuilt for timing margin and area, with
release 1.2's schedule cycle for cycle (plan, Issue structure). It is a new netlist in the frozen outline, with the
pins, macros and clock structure of release 1.2. Its figures come from run ``release-1.3``, which is ``make signoff
SIGNOFF_FLAGS=--record`` from an empty build folder in a fresh clone of commit ``a3f2b4c``. The run's record is
``runs/release-1.3.rst``, and the work that led to it is in ``runs/sequencer-rework.rst``.

Verdict
~~~~~~~

The sign-off command ended ``SIGNOFF OPEN dottyback (not signed off): 26 passed; open: mutants, goals; not applicable: lock, frozen, antenna, levels, faults, record``. Every own check passed, and make ended with exit 0. The block is not signed off:

- ``mutants``: 25 of 30 caught against 26. The control-logic bar is met (16 of 20).
- ``goals``: 3 lanes x 9,053 cycles, 27,159 lane-cycles per user-subband against 22,000.

What changed from 1.2
~~~~~~~~~~~~~~~~~~~~~

- The sequencer steps each context once, forms its wave-start and port claims from registers, forms requests by
  lane, and ends a step from the requests (plan, Issue structure). The schedule is release 1.2's (``make
  issue-trace``), so the workload figure (9,053 cycles), the power window and the weights are unchanged.
- Synthesis builds once at the core clock, at high effort: 73,906 cells against 86,560, with the estimate met and
  no relaxed aim.
- Setup +31.0 ps and hold +12.7 ps worst over four modes and three corners, against +14.9 and +12.1 ps. The
  flow's repair aims 40 ps above zero before routing and 30 ps in the ECO, and the ECO repairs the slew of the
  scan-mode wires to the clock gates' test enables.
- Global routing ends with 0 and 0 tracks (3 and 1 in release 1.2).
- Power 100.42 mW sustained and 94.64 mW in MBIST, with a drop at 1.25 times of VDD 1.59% and VSS
  1.38% (100.07 mW, 94.44 mW, 1.59% and 1.37%). The power is not lower, because the repair for the setup
  target sized cells up and took more SLVT cells.
- The reciprocal square root's valid bits reset with the diagonal unit, and the integration notes ask for two
  ``clk`` edges of ``rst_n`` in place of eight (run ``reset-length``).
- The interface (Weight stream) states the throughput bound as a mean over the steady state.
- The unused clock-gate wrapper is gone from the RTL; synthesis inserts every clock gate (plan, Clocks).

Hand-off views
~~~~~~~~~~~~~~

Manifest from run ``release-1.3``. The final DEF's PINS section equals release 1.2's, byte for byte. The LEF files of the two releases were not compared.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``dottyback.gds``
     - 155,583,714
     - ``cdc9e3ec61b53bbc717b329d1a93de867201e5ad6e6ba9241c63ff791b1ba4ee``
   * - ``dottyback.v``
     - 25,089,976
     - ``798dda87d4712a67fe08adf2817cc4b6c0abc9d652c96ddced6a91d3bd606a7f``
   * - ``dottyback.lef``
     - 3,135,976
     - ``c97c2045e7f0559e4572b4821970b799ee6220d76209a537fb3339203b635d60``
   * - ``dottyback_SS.lib``
     - 712,441
     - ``9fa251d5db3b50dfd87c8de11bead07ea1f05bdc63f15541ea4a0c2c992a60d5``
   * - ``dottyback_FF.lib``
     - 719,847
     - ``34430e520e86f9da16fe6c6dc8dfa83e3d99b4f7583418e16177eb83f4835df4``
   * - ``dottyback_SS.spef``
     - 191,618,184
     - ``50e8b86b42849b487eb1d9e994fa827ee6939b42071744717382344700633b9e``
   * - ``dottyback_FF.spef``
     - 191,618,184
     - ``50e8b86b42849b487eb1d9e994fa827ee6939b42071744717382344700633b9e``
   * - ``dottyback_func.sdc``
     - 126,375
     - ``a586a18c370ccb48bfafc17e36d0c427b0fa8549a7fc0c95975a07eaa8ae9c18``
   * - ``dottyback_shift.sdc``
     - 287,910
     - ``2641b7eb96ff6ecd9acc2f46dfd4c3a15c2d7f6142e52937f3db391490c604d8``
   * - ``dottyback_capture.sdc``
     - 287,910
     - ``c93b2e70d7b2b1dd16e720cbba3a4d674e0e1e14051161ba784569657b325168``
   * - ``dottyback_mbist.sdc``
     - 126,375
     - ``a65f3c83b821a3077a2c46cf343c69354178545b8779f287b72cec108fc4ab00``
   * - ``dottyback_scan_chains.tsv``
     - 1,270,428
     - ``61c93f7091da79cb5a5e530dd278e00ce6230e66858a1cd794a13021ef26d5a3``
   * - ``dottyback_scan_chains.rst``
     - 1,937
     - ``8fc83f3db40b6fe582725a8c5e1957b5ca6b1a01eee7eb4b391aa0f3f1849447``
   * - ``dottyback_tap.tsv``
     - 444
     - ``fe3cceda22f0fe1da030d5370985629e53f05781f4ad297d762b87649bc22029``
   * - ``dottyback_tap.rst``
     - 1,029
     - ``c2d084cecb7b5872c5269fc497389991c5b1f7a21851223ec26ffe646f63464a``
   * - ``dottyback_mbist_status.tsv``
     - 864
     - ``4f3f588e43fa12a1be75a9ae44fde5a7a960fcadc6c3c35802abee1b62524728``
   * - ``dottyback_mbist_status.rst``
     - 1,593
     - ``b8612984595751f322b0170097b2b58bed76b477c78dea4c2e783087d4687cfe``

``make readback`` read them back in 20 fresh sessions of the router and the timer, every view without error, and
every endpoint and port bit timed in every session.

Known misses
~~~~~~~~~~~~

- The throughput goal at steady state: 3 lanes x 9,053 cycles, 27,159 against 22,000.
- Release 1.3's own setup target: +31.0 ps against at least +39.5 ps (+39.6 ps on the trial netlist of
  ``6193abd``).
- The all-modules mutant bar: 25 of 30 against 26.
- Release 1.3's own power target (lower than release 1.2's): 100.42 mW sustained against 100.07 mW.
- The precision study's own bound, which four of its nine channel sets miss at the chosen defaults.
- The timing models carry no derate on their clock-to-output arcs and leave out the exceptions given with ``-to``.
- Power and drop come from zero-delay activity and the macro's typical-only Liberty.

What was not run
~~~~~~~~~~~~~~~~

The list of release 1.0 holds, and the run's ``record`` check compared nothing, since the run renewed the figures.
The setup figure was not tried on other placements.

Release 1.2
-----------

Release 1.2 is release 1.1's block, tested for the race between the ingress and the next subband's start, with the
throughput and the power window taken at steady state. Its RTL, constraints, flow and synthesis script are release
1.1's, and the rebuild gives release 1.1's final DEF again, byte for byte. Its figures come from run
``release-1.2``, which is ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder in a fresh clone of
commit ``a9d4ded``. The run's record is ``runs/eco-headroom.rst``.

Verdict
~~~~~~~

The sign-off command ended ``SIGNOFF OPEN dottyback (not signed off): 26 passed; open: mutants, goals; not
applicable: lock, frozen, antenna, levels, faults, record``. Every check of timing, slew, power, layout, crossings,
equivalence, gate-level simulation and coverage passed. Every own check passed, and make ended with exit 0. The
block is not signed off:

- ``mutants``: 23 of 30 caught against 26. The control-logic bar is met (14 of 20).
- ``goals``: 3 lanes x 9,053 cycles, 27,159 lane-cycles per user-subband against 22,000. The check now sees the
  steady state, so it fails, and the goal stays on the pending list.

What changed from 1.1
~~~~~~~~~~~~~~~~~~~~~

- No change to the block. The start of a subband copies the headroom of user slot 15 one cycle before the ingress
  writes it, but no output reads it, so no ECO was needed. The interface (Channel stream) states the rule between a
  completed packet and the start.
- The workload run streams six subbands and prints the mean interval over the steady state, without the first and
  the last. The throughput figure rises from 7,308 to 9,053 cycles per user-subband, which is the steady state that
  release 1.1 measured by hand (9,049).
- The power of the sign-off command and of ``make workload-power`` is taken over one subband in the middle of the
  steady state: 99.79 mW in sign-off and 100.07 mW in ``make workload-power``, against 99.54 and 99.88 before. The
  drop at 1.25 times is unchanged at 1.59% on VDD and 1.37% on VSS.
- The interface (Weight stream) states the steady-state throughput at ``LANES`` 3, at most 9,060 cycles a
  user-subband.
- The integration notes ask for ``rst_n`` low for at least eight ``clk`` edges, in place of four.

Hand-off views
~~~~~~~~~~~~~~

Manifest from run ``release-1.2``. Every view equals release 1.1's, except the dates in the GDS's library and cell
headers and in the SPEF's header line, which hold the time they were written. The LEF is identical.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``dottyback.gds``
     - 160,945,844
     - ``37805c4f8d9740a8c7100554ca1e776dd0a529573c76ceaff21cf67ebaa4a1cd``
   * - ``dottyback.v``
     - 24,218,971
     - ``a98cf7a464913075bbaa2b1cdf5d82ff322e9ea2a61aa377397a0a68e40ece43``
   * - ``dottyback.lef``
     - 3,450,267
     - ``016578ba10e2f7e161940a77a790a8ab03822a52cde3cb1fed7db082ef26a41f``
   * - ``dottyback_SS.lib``
     - 743,359
     - ``7897cb136f3611a3e05d24745a0024fc7eaba5d53d2e9c6b4d1de9a30945d336``
   * - ``dottyback_FF.lib``
     - 741,733
     - ``d075fb76946a9d5fcb182bf0a07e3b106bcba1667d89fa824767c561033322d8``
   * - ``dottyback_SS.spef``
     - 203,773,543
     - ``73e0840322260017c26fc149b505e189fe21221a6990a6253e1ed1346643be3a``
   * - ``dottyback_FF.spef``
     - 203,773,543
     - ``73e0840322260017c26fc149b505e189fe21221a6990a6253e1ed1346643be3a``
   * - ``dottyback_func.sdc``
     - 125,911
     - ``24f221dbdaf0fb2288d5037ca1f8f062ee0de002dcafe235f5dbe9d3aa6e940b``
   * - ``dottyback_shift.sdc``
     - 287,328
     - ``a3ba100041112c9e2d78e62faf2412bfa09b9eb47de6088add02f063ea49719b``
   * - ``dottyback_capture.sdc``
     - 287,328
     - ``22ae08e331e49d17021c9b0bfe3eda9377754d9521f325f015b432a7a7313244``
   * - ``dottyback_mbist.sdc``
     - 125,911
     - ``9db78fd068e018b6bdca9e265f263790cb6bd33e2fcf4eee8df40c6c0d8a187f``
   * - ``dottyback_scan_chains.tsv``
     - 1,258,750
     - ``64cb8d0482b782b42c82bfdfce7a164350a26bcebdae1935b0585c4b0ac9756a``
   * - ``dottyback_scan_chains.rst``
     - 1,937
     - ``30931e608e43dddadce72fd6f715721920ba89a2f9d7b9b0dcad2da3a4fe12a9``
   * - ``dottyback_tap.tsv``
     - 444
     - ``fe3cceda22f0fe1da030d5370985629e53f05781f4ad297d762b87649bc22029``
   * - ``dottyback_tap.rst``
     - 1,029
     - ``c2d084cecb7b5872c5269fc497389991c5b1f7a21851223ec26ffe646f63464a``
   * - ``dottyback_mbist_status.tsv``
     - 864
     - ``4f3f588e43fa12a1be75a9ae44fde5a7a960fcadc6c3c35802abee1b62524728``
   * - ``dottyback_mbist_status.rst``
     - 1,593
     - ``b8612984595751f322b0170097b2b58bed76b477c78dea4c2e783087d4687cfe``

``make readback`` read them back in 20 fresh sessions of the router and the timer, every view without error, and
every endpoint and port bit timed in every session.

Known misses
~~~~~~~~~~~~

- The throughput goal at steady state: 3 lanes x 9,053 cycles, 27,159 against 22,000.
- The all-modules mutant bar: 23 of 30 against 26.
- Global-route overflow of 3 tracks in the first route and 1 after repair, each with free tracks beside it.
  Detailed routing and DRC are clean.
- The precision study's own bound, which four of its nine channel sets miss at the chosen defaults.
- The timing models carry no derate on their clock-to-output arcs and leave out the exceptions given with ``-to``.
- Power and drop come from zero-delay activity and the macro's typical-only Liberty.

What was not run
~~~~~~~~~~~~~~~~

The list of release 1.0 holds, and the run's ``record`` check compared nothing, since the run renewed the figures.
The ingress probe of ``test=late_headroom`` runs only in the four-state runs of ``make sim``, not in the sign-off
command's runs of the second testbench.

Release 1.1
-----------

Release 1.1 is the ``dottyback`` block with a second user in flight: the routed layout of commit ``8cd5691``, its
hand-off views, and the interface and integration notes of this repository. Its figures come from run
``release-1.1``, which is ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder in a fresh clone of
``8cd5691``, in 90 minutes. The run's record is ``runs/release-1.1.rst``.

Verdict
~~~~~~~

The sign-off command ended ``SIGNOFF OPEN dottyback (not signed off): 27 passed; open: mutants; not applicable:
lock, frozen, antenna, levels, faults, record``. Every check of timing, slew, power, layout, crossings, equivalence,
gate-level simulation, coverage and the goals passed. Every own check passed, and make ended with exit 0. The block
is not signed off:

- ``mutants``: 22 of 30 caught against 26, and 12 of 20 in control logic against 14, on the draw of the new
  sequencer.
- ``goals``: the check passes on the workload run's last subband (7,308 cycles, 21,924 lane-cycles), but the steady
  state is 9,049 cycles per user-subband (27,146 lane-cycles against 22,000), so the goal stays on the pending list.

What changed from 1.0
~~~~~~~~~~~~~~~~~~~~~

- The sequencer has two program contexts, so the next user starts while the present one finishes, and the next
  subband's R runs beside the last user of a subband. The steady state falls from 9,882 to 9,049 cycles per
  user-subband, and the cells after synthesis rise from 63,294 to 86,560 in the frozen outline.
- MBIST_RUN lets the core finish both user-subbands in flight, and the hold can take up to about 13,700 cycles
  (interface, Memory BIST). ``reg_rst_n`` lets every subband whose R has started finish.
- In ``shift`` and ``capture`` the constraints hold scan mode on the logic pins behind the TAP's register and leave
  the clock gates' test enables unknown, so that OpenSTA times every register behind a gate. Chip integration's
  timer now times every endpoint and port bit of every mode.
- The views' SPEF is the sign-off command's extraction of the final layout, so the views read sign-off's slack.
- Setup falls from +39.5 to +14.9 ps and hold from +14.4 to +12.1 ps. Global-route overflow falls from 11 and 3
  tracks to 3 and 1.

Hand-off views
~~~~~~~~~~~~~~

Manifest from run ``release-1.1``:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``dottyback.gds``
     - 160,945,844
     - ``ab5b3ab0bf87ccb987e5f005e93aab4366856ff1df6d9b0241eb080835e46499``
   * - ``dottyback.v``
     - 24,218,971
     - ``a98cf7a464913075bbaa2b1cdf5d82ff322e9ea2a61aa377397a0a68e40ece43``
   * - ``dottyback.lef``
     - 3,450,267
     - ``016578ba10e2f7e161940a77a790a8ab03822a52cde3cb1fed7db082ef26a41f``
   * - ``dottyback_SS.lib``
     - 743,359
     - ``7897cb136f3611a3e05d24745a0024fc7eaba5d53d2e9c6b4d1de9a30945d336``
   * - ``dottyback_FF.lib``
     - 741,733
     - ``d075fb76946a9d5fcb182bf0a07e3b106bcba1667d89fa824767c561033322d8``
   * - ``dottyback_SS.spef``
     - 203,773,543
     - ``b05a97de6b8f48613806e87622414f3fbcf1a00845e84a34d6dd4fb9a82bef56``
   * - ``dottyback_FF.spef``
     - 203,773,543
     - ``b05a97de6b8f48613806e87622414f3fbcf1a00845e84a34d6dd4fb9a82bef56``
   * - ``dottyback_func.sdc``
     - 125,911
     - ``24f221dbdaf0fb2288d5037ca1f8f062ee0de002dcafe235f5dbe9d3aa6e940b``
   * - ``dottyback_shift.sdc``
     - 287,328
     - ``a3ba100041112c9e2d78e62faf2412bfa09b9eb47de6088add02f063ea49719b``
   * - ``dottyback_capture.sdc``
     - 287,328
     - ``22ae08e331e49d17021c9b0bfe3eda9377754d9521f325f015b432a7a7313244``
   * - ``dottyback_mbist.sdc``
     - 125,911
     - ``9db78fd068e018b6bdca9e265f263790cb6bd33e2fcf4eee8df40c6c0d8a187f``
   * - ``dottyback_scan_chains.tsv``
     - 1,258,750
     - ``64cb8d0482b782b42c82bfdfce7a164350a26bcebdae1935b0585c4b0ac9756a``
   * - ``dottyback_scan_chains.rst``
     - 1,937
     - ``30931e608e43dddadce72fd6f715721920ba89a2f9d7b9b0dcad2da3a4fe12a9``
   * - ``dottyback_tap.tsv``
     - 444
     - ``fe3cceda22f0fe1da030d5370985629e53f05781f4ad297d762b87649bc22029``
   * - ``dottyback_tap.rst``
     - 1,029
     - ``c2d084cecb7b5872c5269fc497389991c5b1f7a21851223ec26ffe646f63464a``
   * - ``dottyback_mbist_status.tsv``
     - 864
     - ``4f3f588e43fa12a1be75a9ae44fde5a7a960fcadc6c3c35802abee1b62524728``
   * - ``dottyback_mbist_status.rst``
     - 1,593
     - ``b8612984595751f322b0170097b2b58bed76b477c78dea4c2e783087d4687cfe``

``make readback`` read them back in 20 fresh sessions of the router and the timer, every view without error, and
every endpoint and port bit timed in every session. ``make test-handoff-readback`` saw the check fail on each
spoiled copy.

Known misses
~~~~~~~~~~~~

- The throughput goal at steady state: 3 lanes x 9,049 cycles, 27,146 against 22,000. The workload run's figure
  takes a subband with no R beside it.
- The mutant bars on the new sequencer's draw: 22 of 30 and 12 of 20.
- Global-route overflow of 3 tracks in the first route and 1 after repair, each with free tracks beside it.
  Detailed routing and DRC are clean.
- The precision study's own bound, which four of its nine channel sets miss at the chosen defaults.
- The timing models carry no derate on their clock-to-output arcs and leave out the exceptions given with ``-to``.
- Power and drop come from zero-delay activity and the macro's typical-only Liberty.

What was not run
~~~~~~~~~~~~~~~~

The list of release 1.0 holds, and the run's ``record`` check compared nothing, since the run renewed the figures.

Release 1.0
-----------

Release 1.0 is the ``dottyback`` block as chip integration takes it: the routed layout of commit ``aa0485d``, its
hand-off views, and the interface and integration notes of this repository. Its figures come from run
``release-1.0``, which is ``make signoff`` from an empty build folder in a fresh clone of ``aa0485d``, with an empty
HOME, in 65 minutes. The run's record is ``runs/release-1.0.rst``.

Verdict
~~~~~~~

The sign-off command ended ``SIGNOFF OPEN dottyback (not signed off): 27 passed; open: mutants, goals; not
applicable: lock, frozen, antenna, levels, faults``. Every check of timing, power, layout, crossings, equivalence,
gate-level simulation and coverage passed. The two open items are on the pending list, each after three attempts:

- ``goals``: 29,646 lane-cycles per user-subband against 22,000.
- ``mutants``: 25 of 30 mutants caught against 26, and 16 of 20 in control logic against 14.

The lock check has no lock folder beside a fresh clone and gives N/A. The kit has no antenna rules, the
configuration freezes nothing, the block has no hardened level below it, and the run lists no fault. Every own
check of ``make signoff`` passed, and make ended with exit 0, so the block is not signed off only because of the two
open items.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Release 1.0
   * - Setup, every mode and corner, 5% derates
     - WNS >= 0 at 1.0172 ns
     - +39.5 ps
   * - Hold, every mode and corner
     - WNS >= 0
     - +14.4 ps
   * - Static IR drop at 1.25 times the worse workload
     - 3% per rail
     - VDD 1.58%, VSS 1.37% (sustained workload, 95.54 mW); sign-off 1.20% at its own 95.4 mW
   * - Power, slow corner
     - reported
     - 95.54 mW sustained, 91.38 mW MBIST on all twelve macros
   * - Clock tree
     - one ``clk`` branch per leg
     - legs' means 298.4 and 285.0 ps at SS, ``reg_clk`` 283.4 ps; skew 79.6 ps, port skew 35.8 ps
   * - Outline and utilization
     - frozen L of 264.06 x 176.04 um
     - die 46,485 um², 61.22% of the L routed
   * - Standard cells
     - about 50,000 (estimate)
     - 63,294 after synthesis, 80,030 placed with scan, trees, repairs and taps
   * - SLVT share
     - at most 28%
     - 15.70%
   * - Global-route overflow
     - none
     - 11 tracks in the first route, 3 after repair (missed, see below)
   * - DRC and LVS
     - no class of error beyond a stock block's
     - 0 violations, LVS passes
   * - Scan
     - 16 chains within 2%, lockup latches
     - 906 to 907 flip-flops a chain, 2 lockup latches; shift through every chain passes on the final netlist
   * - MBIST and TAP
     - pass or fail per macro
     - good memories pass, each of the twelve macros failing alone is named, on the final netlist
   * - Control outputs after reset
     - never unknown
     - none unknown on the RTL or the final netlist
   * - Coverage
     - 90% of lines and branches
     - 98.5% of lines, 96.5% of branches
   * - Throughput goal
     - at most 22,000 lane-cycles
     - 29,646 (missed, pending)
   * - Testbench mutants
     - 26 of 30, 14 of 20 in control logic
     - 25 of 30, 16 of 20 (missed, pending)

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` wrote the views into ``build/handoff`` from the routed database. The integration notes describe each
one. Their manifest from run ``release-1.0``:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``dottyback.gds``
     - 139,242,492
     - ``2f52cb0fc9807e923d0f2ac8cbea4bcb1311722c8b7de702f7979533b6e607f2``
   * - ``dottyback.v``
     - 25,882,311
     - ``04470c1284b80b95081e6aaffc00907fee6b8d6de1b124baed1e5d823fb419a1``
   * - ``dottyback.lef``
     - 2,583,827
     - ``8e185da71251b80d1d7498d108bda85945f4b0072e5f551b3ac2be1d7af7eaa0``
   * - ``dottyback_SS.lib``
     - 703,995
     - ``0b60481168da76e3a6cd0511b7af95b99dd7bae3441d97055667d7a6781c162e``
   * - ``dottyback_FF.lib``
     - 712,233
     - ``5aa0a717cabe3f56a4702aa8432a90a0158a54df9ef30c03940b22cd9dad784e``
   * - ``dottyback_SS.spef``
     - 116,320,878
     - ``ce84da194593bc1662d4d7412e6d2f126fad3c9920c090d5b6c33f6011aeb4cc``
   * - ``dottyback_FF.spef``
     - 116,321,016
     - ``131e2a815e836953b9d5867cff64ed5a5d1be5c43b6f12b74848778e01e258f4``
   * - ``dottyback_func.sdc``
     - 127,233
     - ``a706283111b982a474027ebdca93f5502df34a89d955f5086c328ea08a8fb530``
   * - ``dottyback_shift.sdc``
     - 114,008
     - ``20647ff3161d179dbe0abc069142fbb9e01e4b06e6ef5f6738bb9e1e776fdf9a``
   * - ``dottyback_capture.sdc``
     - 114,008
     - ``014a14ddad379104ea21622dc067dd5099a65fa0e967a7198a854e48664f6069``
   * - ``dottyback_mbist.sdc``
     - 127,233
     - ``ab9dd3013eb71b45d7fedccb2b03c6e5e80cfca94a43102a791c206b3fba4c4b``
   * - ``dottyback_scan_chains.tsv``
     - 1,132,557
     - ``a1176922b28037f555390b6bfaa4bd34197e0b0ad8b65e780d38d0b33af20d58``
   * - ``dottyback_scan_chains.rst``
     - 1,921
     - ``71259cf16c531622a09034a8ad90aa46d43189e5f037026f878e935930309fed``
   * - ``dottyback_tap.tsv``
     - 444
     - ``fe3cceda22f0fe1da030d5370985629e53f05781f4ad297d762b87649bc22029``
   * - ``dottyback_tap.rst``
     - 1,029
     - ``c2d084cecb7b5872c5269fc497389991c5b1f7a21851223ec26ffe646f63464a``
   * - ``dottyback_mbist_status.tsv``
     - 864
     - ``4f3f588e43fa12a1be75a9ae44fde5a7a960fcadc6c3c35802abee1b62524728``
   * - ``dottyback_mbist_status.rst``
     - 1,593
     - ``b8612984595751f322b0170097b2b58bed76b477c78dea4c2e783087d4687cfe``

``make readback`` read them back in 20 fresh sessions of the router and the timer (OpenSTA): a top with one
instance of the block at SS and FF in every mode, and the block with its netlist, SPEF and constraints at each
corner and mode. Every view was read without error, and every one of the 300 port bits was constrained in every
session. ``make test-handoff-readback`` saw the check fail on six spoiled copies of the views.

Known misses
~~~~~~~~~~~~

- The throughput goal: 3 lanes x 9,882 cycles per user-subband, 29,646 against 22,000, after two sequencer designs
  and a modelled second user in flight (7,852 cycles, not built).
- The mutant bar: 25 of 30 caught, one short of 26, after three rounds of tests. The five survivors cannot change
  any output.
- Global-route overflow of 11 tracks in the first route and 3 after repair, each a single track with free tracks
  beside it. Detailed routing and DRC are clean.
- The precision study's own bound, which four of its nine channel sets miss at the chosen defaults.
- OpenSTA leaves the registers behind the clock gates untimed in the scan modes, and with them 292 of the 300 port
  bits. The router and the sign-off tool time them.
- The timing models carry no derate on their clock-to-output arcs and leave out the exceptions given with ``-to``.
  The top must add up to 28 ps late at SS and 16 ps early at FF.
- Power and drop come from zero-delay activity and the macro's typical-only Liberty.

What was not run
~~~~~~~~~~~~~~~~

- No antenna check: the kit has no antenna rules.
- No comparison with the locked limits inside the run, which has no lock folder beside a fresh clone. The limits in
  ``signoff/dottyback.limits.toml`` are the ones that the run applied.
- No LVS of devices: the kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins.
- No timing of the scan modes through the models, which are written for the functional mode only. The scan modes
  are timed flat, in the block sessions of the read-back and in sign-off.
- No dynamic IR drop and no glitch power.
- No test of the block inside a chip: the top of the read-back only links and constrains one instance.
- The testbench runs only ``LANES = 3``.
