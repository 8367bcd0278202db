Runs
====

Every run that decided something, failed ones included. Placement timing is at the slow corner (SS, 0.63 V, 100 C)
with 5% derates, ideal clocks and wires estimated from placement, and the overflow column gives the placer's final
density overflow. For the routed runs, WNS and hold are the sign-off command's worst over every mode and corner,
overflow is the global router's, and DRC counts the router's checker and the deck's judged markers.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um²)
   * - ``synth-lanes``
     - ``874d7d7``
     - synthesis at 3, 4 and 5 lanes
     - not kept
     - not kept
     - not kept
     -
     -
     - 62,361 / 75,545 / 88,178 cells
   * - ``place-ingress``
     - before ``ff1ad37``
     - detailed placement
     - -181.5
     - -15,087.5
     - not kept
     - not kept
     -
     - not kept
   * - ``place-first``
     - ``8ea09db``
     - detailed placement
     - -29.8
     - -129.2
     - -5.8
     - not kept
     -
     - not kept
   * - ``place-margin``, before
     - ``c74e2b1``
     - detailed placement
     - -49.3
     - -529.2
     - not counted
     - 0.0988
     -
     - 18,393.8 after synthesis, with macros
   * - ``place-margin``, after
     - ``26f32ff``
     - detailed placement
     - -21.4
     - -43.7
     - -4.1
     - 0.0998
     -
     - 20,129.6 placed, with macros and taps

   * - ``route-first``
     - ``b620e0c``
     - routed, sign-off
     - +10.6
     - 0
     - -67.0
     - 2,998 before the routability pass, 1,554 after
     - 0
     - 12,209
   * - ``route-second``
     - ``ee18782``, in part
     - routed, sign-off
     - +24.3
     - 0
     - -68.8
     - 1,768
     - 0
     - 12,535
   * - ``route-third``
     - ``ee18782``
     - routed, sign-off
     - +24.4
     - 0
     - +6.7
     - 1,699
     - 0
     - 12,594
   * - ``route-branches``
     - ``99391c6``
     - routed, sign-off
     - +15.3
     - 0
     - +10.9
     - 1,703
     - 0
     - 12,675
   * - ``route-legs``
     - ``1a2206d``
     - routed, sign-off and own checks
     - +20.8
     - 0
     - +11.2
     - 1,824
     - 0
     - 12,707
   * - ``route-closure``
     - ``a83a556``
     - routed, sign-off from an empty build folder and own checks
     - +39.5
     - 0
     - +14.4
     - 11, and 3 after repair
     - 0
     - 12,825
   * - ``release-1.0``
     - ``aa0485d``
     - release: sign-off from an empty build folder, own checks and the read-back of the views
     - +39.5
     - 0
     - +14.4
     - 11, and 3 after repair
     - 0
     - 12,825
   * - ``grt-overflow-1``
     - ``aa0485d``
     - global route
     - +37.2 (router)
     -
     - +12.0 (router)
     - 19, and 13 after repair
     -
     - not counted
   * - ``grt-overflow-2``
     - ``aa0485d``
     - global route
     - +22.0 (router)
     -
     - +12.0 (router)
     - 8, and 6 after repair
     -
     - not counted
   * - ``grt-overflow-3``
     - ``83dde25``
     - routed (router only)
     - +17.0 (router)
     -
     - +15.0 (router)
     - 0, and 0 after repair
     - 0
     - not counted
   * - ``views-1.0``
     - ``aa0485d`` and ``02b1cfe``
     - sign-off timing on release 1.0's final DEF, hand-off views
     - +39.5
     - 0
     - +14.4
     -
     -
     - 12,825
   * - ``route-split``
     - ``4af239e``
     - routed, sign-off from an empty build folder and own checks (electrical failed)
     - +29.8
     - 0
     - +12.0
     - 0, and 0 after repair
     - 0
     - 13,179
   * - ``two-user-route``
     - ``ecfbc71``
     - routed (router only)
     - +16.2 (router)
     -
     - +14.3 (router)
     - 0, and 0 after repair
     - 0
     - not counted
   * - ``two-user-slew``
     - ``6df0605``
     - routed, sign-off slack and electrical only
     - +14.3
     - 0
     - +6.3
     - 0, and 0 after repair
     - 0
     - not counted
   * - ``release-1.1``
     - ``8cd5691``
     - release: sign-off from an empty build folder, own checks and the read-back of the views
     - +14.9
     - 0
     - +12.1
     - 3, and 1 after repair
     - 0
     - 16,150
   * - ``late-headroom``
     - ``9931899``
     - simulation of the race between the ingress's slot-15 headroom and the next start, on release 1.1's RTL
     -
     -
     -
     -
     -
     -
   * - ``release-1.2``
     - ``a9d4ded``
     - release: sign-off from an empty build folder, own checks and the read-back of the views; the final DEF of
       ``release-1.1`` rebuilt byte for byte
     - +14.9
     - 0
     - +12.1
     - 3, and 1 after repair
     - 0
     - 16,150
   * - ``sequencer-measure``
     - ``d8fb857``
     - synthesis only: cells by module and by sequencer function against release 1.0, and one try at the core clock
     - -232 (one try, synthesis estimate)
     -
     -
     -
     -
     - 86,560 / 81,817 at the core clock's period / 79,330 in one try (cells)
   * - ``reset-length``
     - ``d16cb00``
     - simulation: ``rst_n`` of 1 to 8 ``clk`` edges from random starts and in mid-run, on release 1.2's RTL and with
       the reciprocal unit's valid bits reset
     -
     -
     -
     -
     -
     -
   * - ``reset-length``, release 1.3
     - ``70ab267``
     - simulation: ``rst_n`` of 1 and 2 ``clk`` edges on release 1.3's RTL, with the crossbar's ``diag_valid`` reset,
       and on the final netlist from an unknown start; pulse windows traced again
     -
     -
     -
     -
     -
     -
   * - ``reset-length``, netlist checks
     - ``db3f14c``
     - simulation: the bench's reset checks on the flip-flops of release 1.3's and the ECO's final netlists, ``rst_n``
       of 1 and 2 ``clk`` edges from an unknown start and at the pulse of each window with a request in flight
     -
     -
     -
     -
     -
     -
   * - ``sequencer-rework``
     - ``6193abd``
     - synthesis trials at the core clock, issue trace and layout trials of the reworked sequencer; sign-off's slack
       and electrical checks only, on the trial layout
     - +39.6
     - 0
     - +13.6
     - 0, and 0 after repair
     - 0
     - 73,251 (cells)
   * - ``release-1.3``
     - ``a3f2b4c``
     - release: sign-off from an empty build folder, own checks and the read-back of the views, on the reworked
       sequencer
     - +31.0
     - 0
     - +12.7
     - 0, and 0 after repair
     - 0
     - 14,984
   * - ``eco-reset``, trials
     - ``3b128d6``
     - ECO stage on release 1.3's final layout with the reset patch, in three forms; sign-off's frozen, equivalence,
       slack, electrical, DRC and routing checks on the last
     - +31.0
     - 0
     - +12.7
     - 0 (incremental)
     - 0
     - 14,984 (1 cell added)
   * - ``mutants-14``
     - ``3b128d6``
     - mutants of the ECO configuration on the patched RTL
     -
     -
     -
     -
     -
     - 25 of 30, 16 of 20
   * - ``release-1.4``
     - ``4b92271``
     - release: release 1.3 rebuilt to the same final DEF, the reset ECO, sign-off of the ECO configuration from an
       empty build folder, own checks and the read-back of the views
     - +31.0
     - 0
     - +12.7
     - 0 (incremental)
     - 0
     - 14,984
   * - ``eco-reset``, overwrite check
     - ``a7e9c21``
     - simulation: ``rst_n`` of 2 to 8 ``clk`` edges and the four-state runs on a copy of the RTL that overwrites the
       sequencer's 129 registers without reset in reset (168 of 168, 28 of 28), and a copy with the state's reset
       taken out, which fails 117 and 18 of them
     -
     -
     -
     -
     -
     -
   * - ``release-1.5``, trial layouts
     - ``86dd6a9`` and scratch copies
     - routed: seven trials of clock tree, setup repair and margins on the rolled-in netlist with spares, the
       router's final setup on its own extraction from -21.6 to +28.0 ps (run record of release 1.5)
     -
     -
     -
     -
     -
     -
   * - ``release-1.5``
     - ``bc299f1``
     - release attempt: new layout with spares, LVT clock trees and power recovery, sign-off and own checks from an
       empty build folder; the setup goal failed on the ``chan_tuser[0]`` input path that the recovery slowed
     - +28.9
     - 0
     - +13.8
     - 0 and 0
     - 0
     - 15,103
   * - ``release-1.5b``
     - ``48c3dcc``
     - release: as ``release-1.5`` with the port paths kept out of the recovery, sign-off, own checks, hand-off and
       read-back
     - +34.4
     - 0
     - +13.8
     - 0 and 0
     - 0
     - 15,103
   * - ``release-1.6``, defect tests
     - ``7d11f72`` and ``6cc7b01``
     - simulation: the six defects' tests on release 1.5's RTL (each fails) and on the mended RTL (each passes), at
       ``LANES`` 3, 4 and 5 for the slot release
     -
     -
     -
     -
     -
     -
   * - ``pins-trial``
     - ``d981085``, on release 1.5's netlist
     - routed: the side band on the notch's west-facing edge against release 1.5's pins on one netlist, global-route
       overflow 1 and 1 track after repair, no routing violation
     - +25.6
     -
     - +12.2
     - 1 track
     - 0
     -
   * - ``release-1.6``
     - ``7c96f0c``
     - release attempt: the mended RTL laid out with the weights on both notch edges, sign-off from an empty build
       folder; the electrical check failed on one pin that the power recovery had weakened
     - +32.5
     - 0
     - +15.3
     - 0 and 0
     - 0
     - 14,955
   * - ``release-1.6b``
     - ``0364984``
     - release: as ``release-1.6`` with the recovery's transition bound, sign-off, own checks, hand-off and
       read-back
     - +32.5
     - 0
     - +15.3
     - 0 and 0
     - 0
     - 14,955
   * - ``doc-figures``
     - ``7d11f72``
     - simulation: subband intervals of 49 streams on Gaussian channel sets, latencies by a probe, and the model's
       reciprocal square root over its inputs
     -
     -
     -
     -
     -
     -

The records are ``route-first.rst``, ``route-second.rst``, ``route-third.rst``, ``route-branches.rst``,
``route-legs.rst``, ``route-closure.rst``, ``release-1.0.rst``, ``grt-overflow.rst``, ``views-1.0.rst``,
``two-user.rst``, ``release-1.1.rst``, ``eco-headroom.rst`` (``late-headroom`` and ``release-1.2``),
``sequencer-measure.rst``, ``reset-length.rst``, ``sequencer-rework.rst``, ``release-1.3.rst``, ``eco-reset.rst`` (``eco-reset``, its overwrite check and ``release-1.4``), ``release-1.5.rst`` (its trial layouts, ``release-1.5`` and ``release-1.5b``), ``release-1.6.rst`` (the defect tests, ``pins-trial``, ``release-1.6`` and ``release-1.6b``), ``mutants.rst``, ``doc-figures.rst``, ``synth-lanes.rst``, ``place-ingress.rst``,
``place-first.rst`` and ``place-margin.rst``. The figures of ``place-first`` and of ``synth-lanes`` come from their
run logs at the time, which were not kept.
