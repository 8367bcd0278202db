Release 1.5
===========

Release 1.5 is the next base layout, as for a new mask set. The RTL is release 1.3's with the reset of the
crossbar's ``diag_valid`` rolled in, exactly as release 1.4's ECO patch had it, and the design is laid out again in
release 1.3's outline with release 1.3's pins. The layout carries spare cells for later metal-only fixes, and the
flow recovers power that release 1.3 gave up for setup margin. The function is release 1.4's.

Targets
-------

These targets were set before the first full run. The sign-off configuration (``signoff/dottyback.toml``) holds
the figures of setup, hold, router violations and DRC among them as goals, from commit ``bc299f1`` on.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Item
     - Release 1.4
     - Target of release 1.5
   * - RTL
     - release 1.3's and the ECO patch
     - the locked files, which hold that patch
   * - Pins, pin order, outline
     - release 1.3's
     - identical to release 1.3's (``make pin-hashes``)
   * - Spare cells
     - none
     - every register within 40 um of a full cluster, with the mix and count that the plan derives (Spare cells)
   * - Setup, worst of four modes and three corners
     - +31.0 ps
     - at least +31.0 ps
   * - Hold, the same
     - +12.7 ps
     - at least +12.1 ps
   * - Router violations, global-route overflow, DRC
     - 0, 0 and 0
     - 0, 0 and 0
   * - Utilization over the L, by the router's last legalization
     - 50.71%
     - at most 54%, spares in
   * - SLVT share of instances
     - 19.84%
     - at most 28%
   * - Sustained power, drop at 1.25 times
     - 100.42 mW, VDD 1.59%
     - at most 100.07 mW, drop within the locked 3%
   * - Reset audit, one-edge audit, netlist reset runs, control outputs
     - pass on the ECO's netlist
     - pass on the new netlist, each check seen to fail once in this tree
   * - Scan, MBIST and TAP on the final netlist
     - pass
     - pass
   * - Mutants
     - 25 of 30, 16 of 20
     - on the new draw, every survivor with a better test or its argument in ``runs/mutants.rst``

The targets were set as goals in ``signoff/dottyback.toml`` of commit ``bc299f1``, the commit of the first full
run, before that run started; this table was committed while it ran.

Power of release 1.4
--------------------

The sustained workload's power in run ``release-1.4`` (``make workload-power``, steady-state window of 72,506
cycles at SS, 0.63 V), as the router's power report splits it. The macros' add of 38.76 mW, which brings each active
macro to the specification's 6 mW, comes on top of the table's 61.66 mW.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Internal
     - Switching
     - Leakage
     - Total
   * - Macros (Liberty)
     - 31.80
     - 0.11
     - 1.55
     - 33.41
   * - Clock tree (buffers and clock gates)
     - 8.06
     - 4.74
     - 1.30
     - 14.10
   * - Registers
     - 6.49
     - 0.55
     - 0.09
     - 7.13
   * - Other logic
     - 2.46
     - 3.39
     - 1.17
     - 7.02

The clock tree drew more than the registers and the other logic together. Of its 4,900 cells, 1,995 were the RVT
clock gates of synthesis, and 2,917 were SLVT ``BUFx12f`` leaf buffers. The tree builder had put one after every clock
gate, driving five or six registers each, and those buffers carried nearly all of the tree's 1.30 mW of leakage
(a ``BUFx12f`` in SLVT leaks about six times its LVT twin at SS). The other logic leaked 1.17 mW, 1.33 mW by the
Liberty's mean state leakage, of which SLVT cells (19.84% of instances) held nine tenths.

Two changes follow from the table, both in scripted stages:

1. The tree builder may not use SLVT buffers or inverters (``flow/cts.tcl``). It built the gated leaves from LVT
   ``BUFx12f`` cells, and the clock group fell from 15.3 to 11.6 mW in the router's estimate of the clock tree stage
   with a default activity (internal 9.02 to 6.44 mW, leakage 1.27 to 0.21 mW).
2. ``make recover`` swaps cells with setup slack from SLVT to LVT and from LVT to RVT on the routed layout, keeping
   30 ps on every path it touches (plan, Routing). The cells' pins and shapes are the same in every flavour, so no
   wire moves.

Trial layouts
-------------

The flow was tried in scratch folders on the rolled-in netlist with the spares placed, from the placed design on,
with the router's final setup slack on its own extraction as the measure. Each row is one run at eight threads.

.. list-table::
   :header-rows: 1

   * - Clock tree
     - Setup repair
     - Margins (ps), tree, global routes, ECO
     - Tree stage
     - Global routes
     - Routed
     - Final
   * - LVT
     - no pin swaps
     - 40, 40, 30
     - +4.5
     - +8.3
     - +2.2
     - +2.3
   * - SLVT (release 1.4's)
     - no pin swaps
     - 40, 40, 30
     - +29.2
     - +27.6
     - +10.1
     - +11.3
   * - SLVT up to x6
     - no pin swaps
     - 40, 40, 30
     - +30.4
     - +20.5
     - +5.0
     - +13.2
   * - SLVT up to x6
     - pin swaps and rebuilt cones
     - 40, 40, 30
     - +41.5
     - +39.6
     - +24.5
     - +25.3
   * - LVT
     - pin swaps and rebuilt cones
     - 40, 40, 30
     - +33.8
     - +28.0
     - +25.4
     - +28.0
   * - SLVT up to x6
     - pin swaps and rebuilt cones
     - 50, 50, 35
     - +42.8
     - +34.2
     - +21.3
     - +25.4
   * - LVT
     - pin swaps and rebuilt cones
     - 50, 50, 35
     - +30.2
     - +21.5
     - +21.0
     - -21.6

Freeing setup repair to swap pins and rebuild cones of logic gave 12 to 25 ps, whatever the tree. Its final netlist
is proved equal to the RTL in about 20 s (``make final-equivalence``). Higher margins gave nothing on the routed
layout, and with the LVT tree the ECO stage's repair at 35 ps left the input path into ``u_ingress.chan_tready``
21.6 ps short after routing. The fifth row is the release's flow. A further run that held the spare flip-flops
against repair after the tree gave +14.7 ps: the repair's order changed with it, which shows how far single runs
scatter (+14.7 to +28.0 ps on one netlist). The flow keeps the fifth row's settings, which repeat exactly at eight
threads, and gives the spare flip-flops their flavour back in the recovery stage.

Timer correlation
-----------------

``make timer-correlation`` times the 200 worst setup endpoints (SS) and hold endpoints (FF) of a sign-off run in
``func`` and ``shift`` with the router's timer, on the layout's own extraction and on the sign-off run's parasitics,
one session per mode, corner and parasitics. On release 1.4 (run ``release-1.4``), in ps, sign-off's slack less the
router's:

.. list-table::
   :header-rows: 1

   * - Mode, check
     - Parasitics
     - Mean
     - Least
     - Largest
     - 95% of sizes
   * - ``func`` setup
     - router's own
     - +9.9
     - +2.4
     - +40.3
     - 14.5
   * - ``func`` setup
     - sign-off's
     - +0.7
     - 0.0
     - +23.0
     - 2.6
   * - ``func`` hold
     - router's own
     - -0.6
     - -1.6
     - +0.1
     - 1.2
   * - ``shift`` setup
     - router's own
     - +11.6
     - -3.6
     - +49.7
     - 27.4
   * - ``shift`` hold
     - router's own
     - -0.6
     - -1.6
     - +0.1
     - 1.2

On the functional endpoints sign-off read setup at least 2.4 ps above the router's timer on its own extraction and
hold at most 1.6 ps below it. The recovery's 30 ps therefore held the target of 31 ps with 1.4 ps to spare, and the
flow's hold margin of 12 ps at the ECO stage, with the router's final +14.3 ps, left 12.7 ps. The large setup
differences come from two causes. On sign-off's own parasitics the two timers agree except on 21 endpoints: the 18
shift ports (``scan_out``, ``jtag_tdo``, ``jtag_tdo_en``), whose port budgets the two timers take from different
reference registers, and three functional paths whose gate delays differ (``u_xbar.b_data[79]`` by 23.0 ps). The
router's own extraction gives about 9% more capacitance than sign-off's and costs about 10 ps of setup on the
functional endpoints.

The sample covered only the 200 worst endpoints of release 1.4, and the first full run of release 1.5 showed what
it missed: the input paths, which the router reads with another budget reference (below).

First full run
--------------

Run ``release-1.5`` is ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder in a fresh clone of commit
``bc299f1``. It rebuilt the final DEF to the committed SHA-256 and ended ``SIGNOFF FAIL dottyback (not signed off):
26 passed; failed: goals; open: mutants``. Every check of timing, power, layout, crossings, equivalence and
gate-level simulation passed, and the goal of setup failed:

::

   fail setup_slack_ns: 0.028882 (at least 0.031)
   28.9 func SS u_ingress.write_macro[1]$_DFF_P_/D <- chan_tuser[0]
   32.6 func SS u_ingress.chan_tready$_SDFF_PP0_/D <- chan_tuser[0]
   34.3 func SS u_ingress.taken_first$_DFF_P_/D <- chan_tuser[0]
   34.4 func SS u_seq.issue_pipe[0][1][81]$_SDFF_PP0_/D <- u_seq.wv_base[1][0]$_SDFFE_PP0P_/QN

The three worst endpoints are input paths from ``chan_tuser[0]``, whose cells the recovery had swapped to LVT and
RVT (``NOR2x1``, ``NAND2x1`` and ``FAx1`` in RVT in sign-off's path). Sign-off took the port budget of 510 ps from
the clock of ``u_lanes.u_lane[1].u_mac.rr_low_1[0]``, at 354.8 ps, while the capture register's clock came at
287.3 ps. The router's timer took another reference register and read more than 40 ps on these cells, so the
recovery passed them. Every internal path stayed at +34.4 ps or more.

The recovery now leaves the 2,082 cells between the ports and their registers as they are (commit ``dfb0a7f``), and
the stages before it are unchanged. Sign-off's timing alone (``signoff run --only parasitics,slack``) then read
setup +34.4 ps and hold +13.8 ps on the new layout, and the release run below was started on commit ``48c3dcc``.

Metal-only ECO trial
--------------------

``make eco-metal ECO_EDITS=eco/trial_buffer.tcl`` puts the spare buffer nearest the port buffer of ``chan_tready``
(``spare_c26_buf_0``, 13.1 um away) in front of it, on the final layout of the first full run. A trial of this kind
keeps the function, so it can be judged without a new RTL. The stage routed three nets without a violation and ended
with setup +7.9 ps and hold +14.3 ps in the router's timer, the setup on the output path that the buffer lengthens.
A sign-off configuration like ``signoff/dottyback.toml`` with the trial's DEF and
``[frozen] start = "build/flow/final.def"`` and ``keep = ["base_layers", "ports", "pins", "pin_order", "outline"]``,
run with ``--only frozen``, passed every item:

::

   PASS  frozen       5 of 5 items passed, 121 s
           pass base_layers: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=3

The first try stopped in ``take_spare`` on the hold that the placement stage puts on spares (fixed in ``a490b44``).
An edit that frees a spare input and leaves it open, and one that adds a cell, each stop the stage. The trial is
not part of the release, and no functional fix was tried.

Release 1.5
-----------

Run ``release-1.5b`` is ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder in a fresh clone of
commit ``48c3dcc``, started at 16:38 and ended with exit 0 after 111 minutes; the own checks of the first full run
shared the machine for its first 45 minutes. The final DEF has the committed SHA-256
(``3a22cb9f...a194``, ``make base-check``).

::

   PASS  equiv        6 of 6 items passed, 260 s
   PASS  slack        84 of 84 items passed, 1462 s
   OPEN  mutants      1 of 2 items passed, 1524 s
   PASS  power        5 of 5 items passed, 2140 s
   PASS  ir           2 of 2 items passed, 2260 s
   PASS  rtl          7 of 7 items passed, 2651 s
   OPEN  goals        5 of 6 items passed, 0 s
   figures: synth_cells=72925 cell_area_um2=15103 power_mw=96.152 setup_slack_ns=0.034369 hold_slack_ns=0.013821
   SIGNOFF OPEN dottyback (not signed off): 26 passed; open: mutants, goals; not applicable: lock, frozen, antenna,
   levels, faults, record

Every own check passed: base check, final equivalence, scan shift, MBIST through the TAP, control outputs, reset
audit and one-edge audit, final layout, workload power, clock report, hand-off and read-back, spares, pin hashes,
timer correlation, the netlist reset runs, and every fault test. The router's own figures were setup +28.0 ps
before the recovery and +27.6 ps after it, hold +14.3 ps, global-route overflow 0 and 0, no routing violation, and
51.0% utilization at the last legalization.

Power
-----

The sustained workload in ``make workload-power`` of the release run, split as for release 1.4 (mW):

.. list-table::
   :header-rows: 1

   * - Group
     - Internal
     - Switching
     - Leakage
     - Total
     - Release 1.4
   * - Macros (Liberty)
     - 31.80
     - 0.08
     - 1.55
     - 33.43
     - 33.41
   * - Clock tree
     - 5.87
     - 4.75
     - 0.21
     - 10.83
     - 14.10
   * - Registers
     - 6.53
     - 0.61
     - 0.10
     - 7.23
     - 7.13
   * - Other logic
     - 2.20
     - 3.38
     - 0.66
     - 6.23
     - 7.02

With the macros' add of 38.76 mW the sustained workload draws 96.44 mW against 100.42 mW, and sign-off's own
figure is 96.15 mW against 100.14 mW. The target of at most 100.07 mW is met in the first attempt, spares in. The
clock tree's leakage fell from 1.30 to 0.21 mW and its internal power from 8.06 to 5.87 mW, since LVT buffers draw
less in each edge. The recovery swapped 7,655 cells from SLVT to LVT and 10,336 from LVT to RVT in the first full
run, and the other logic's leakage fell from 1.17 to 0.53 mW there; leaving the 2,082 port-path cells alone took
it back to 0.66 mW in the release. SLVT cells fell from 19.84% to 6.68% of instances. The static drop at 1.25
times is VDD 1.58% and VSS 1.36% (1.59% and 1.38% in release 1.4).

Timer correlation of release 1.5
--------------------------------

``make timer-correlation`` in the release run, sign-off's slack less the router's, in ps:

.. list-table::
   :header-rows: 1

   * - Mode, check
     - Parasitics
     - Mean
     - Least
     - Largest
     - 95% of sizes
   * - ``func`` setup
     - router's own
     - +9.0
     - +0.7
     - +40.0
     - 11.5
   * - ``func`` setup
     - sign-off's
     - +0.8
     - -0.1
     - +24.4
     - 2.7
   * - ``func`` hold
     - router's own
     - -0.6
     - -2.3
     - +0.1
     - 1.3
   * - ``shift`` setup
     - router's own
     - +11.8
     - -3.0
     - +57.6
     - 33.7
   * - ``shift`` hold
     - router's own
     - -0.6
     - -2.3
     - +0.1
     - 1.3

The least functional setup difference fell from +2.4 to +0.7 ps (``u_ingress.chan_tready``, 42.2 against
41.6 ps), so the recovery's 30 ps keeps 29.7 ps or more at sign-off on the paths that it touches, not the 31 ps it
was set for. The release meets its target because the worst endpoints, at +34.4 ps, are paths that the recovery
left slower than 30 ps in the router. The next layout's recovery margin should take this table's +0.7 ps, that is
31 ps. Hold at sign-off lies up to 2.3 ps under the router's, so the router's final +14.3 ps gives at least
+12.0 ps; sign-off reads +13.8 ps. The largest functional difference is on ``u_seq.next_slot`` (sign-off +42.6 ps,
router +2.6 ps on its own extraction and +18.2 ps on sign-off's parasitics), a path whose gate delays the two
timers compute apart.

The correlation session reads the parasitics before the constraints, as sign-off does, and the flow reads them the
other way round. The port budgets pick their reference register when the constraints are read, so the flow's own
timing of the port paths can differ from this table's router column; that is how the first recovery slowed the
``chan_tuser`` paths.

Spare placement
---------------

28 clusters on the 30 um checkerboard, each of the mix and a tie cell, 308 cells and 30.6 um² (0.20% of the
standard-cell area). Points on macros moved up to 44.6 um to the nearest free row stretch that holds a cluster. On
the final layout every one of 16,361 registers lies within 40 um of a full cluster:

::

   distance to the nearest full cluster, um   registers
       0 to    10                          1709
      10 to    20                          6148
      20 to    30                          7362
      30 to    40                          1142
   worst register u_lanes.u_lane\[1\].u_mac.result_im\[0\]\[28\]$_DFFE_PP_, 36.04 um from cluster c20
   pass  504 of 504 spare inputs on their cluster's tie net
   pass  280 of 280 spare outputs open

The spare flip-flops hang on 28 leaves of the ``clk`` tree, and the spare list is the hand-off view
``dottyback_spares.tsv``. The layout picture frames each cluster.

Worst paths
-----------

``make signoff-paths`` of the release run, with the logic depth from the router's timer on sign-off's parasitics:

::

   slack ps  depth  modes                   corner  startpoint -> endpoint
       34.4     30  func/mbist              SS      u_seq.wv_base[1][0]$_SDFFE_PP0P_/QN -> u_seq.issue_pipe[0][1][81]$_SDFF_PP0_/D
       36.6     30  func/mbist              SS      u_seq.wv_base[1][0]$_SDFFE_PP0P_/QN -> u_seq.issue_pipe[0][2][72]$_SDFF_PP0_/D
       36.8     26  func/mbist              SS      u_lanes.u_lane[0].u_mac.result_re[0][12]$_DFFE_PP_/QN -> u_seq.state[0][4]$_SDFFE_PP0P_/D
       37.0     31  func/mbist              SS      u_seq.wv_base[1][0]$_SDFFE_PP0P_/QN -> u_seq.issue_pipe[0][0][72]$_SDFF_PP0_/D
       37.2     36  func/mbist              SS      u_seq.wv_base[1][0]$_SDFFE_PP0P_/QN -> u_seq.pending[8]$_DFFE_PP_/D
       37.2     22  func/mbist              SS      u_lanes.u_lane[1].u_mac.u_exp.magnitude_im[1]$_DFFE_PP_/QN -> u_lanes.u_lane[1].u_mac.u_exp.bits[0]$_DFFE_PP_/D
       37.5     17  func/mbist              SS      u_lanes.u_lane[0].u_mac.b_im[2]$_DFFE_PP_/QN -> u_lanes.u_lane[0].u_mac.ii_low_1[22]$_DFF_P_/D
       37.5     30  func/mbist              SS      u_seq.bank$_SDFFE_PP0P_/QN -> u_seq.loading_bank[1][11]$_DFFE_PP_/D
       37.5     30  func/mbist              SS      u_seq.bank$_SDFFE_PP0P_/QN -> u_seq.loading_bank[0][11]$_DFFE_PP_/D
       37.7     23  func/mbist              SS      u_lanes.u_lane[0].u_mac.b_re[3]$_DFFE_PP_/QN -> u_lanes.u_lane[0].u_mac.rr_low_1[24]$_DFF_P_/D

   slack ps  depth  modes                   corner  startpoint -> endpoint
       13.8      0  func/shift/capture/mbist  FF      u_lanes.u_lane[1].u_mac.ri_2[17]$_DFF_P_/QN -> u_chan_buf[1].u_ram.rdata[20]$_DFFE_PP_/SI
       13.9      0  func/shift/capture/mbist  FF      u_seq.k_col[1][138]$_DFFE_PP_/QN -> u_seq.k_col[1][36]$_DFFE_PP_/SI
       14.2      0  func/shift/capture/mbist  FF      u_lanes.u_lane[1].u_mac.ii_high_1[0]$_DFF_P_/QN -> u_lanes.u_lane[1].u_mac.ii_low_1[9]$_DFF_P_/SI
       14.2      0  func/shift/capture/mbist  FF      u_lanes.u_lane[2].u_mac.ii_high_1[0]$_DFF_P_/QN -> u_lanes.u_lane[2].u_mac.ii_high_1[3]$_DFF_P_/SI
       14.5      0  func/shift/capture/mbist  FF      u_seq.issue_pipe[4][1][40]$_SDFF_PP0_/QN -> u_seq.issue_pipe[4][1][44]$_SDFF_PP0_/SI

The deep paths of the sequencer are still the worst: 30 and 31 cells from ``u_seq.wv_base`` to the issue pipe and
from ``u_seq.bank`` to ``loading_bank``, where release 1.4's worst ran 31 cells from ``u_seq.shift_r_bank`` to
``loading_bank`` at +31.0 ps. The RTL is locked, so the placement did not shorten them. The freer repair rebuilt
their cones and kept them 3.4 to 6.5 ps above release 1.4's worst, and the ``loading_bank`` paths now stand at
+37.5 ps. The worst hold endpoints are scan inputs beside their chain predecessors, with no logic between.

Release 1.4 against release 1.5
-------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4 (run ``release-1.4``)
     - Release 1.5 (run ``release-1.5b``)
     - Target
   * - RTL
     - release 1.3's and the ECO patch
     - the locked files
     - met
   * - Pins, pin order, outline
     - release 1.3's
     - release 1.3's (``make pin-hashes``)
     - met
   * - Spare cells
     - none
     - 28 clusters, 308 cells, every register within 36.0 um
     - met
   * - Setup, worst of four modes and three corners
     - +31.0 ps
     - +34.4 ps
     - met (at least +31.0)
   * - Hold, the same
     - +12.7 ps
     - +13.8 ps
     - met (at least +12.1)
   * - Router violations, overflow, DRC
     - 0, 0 and 0
     - 0, 0 and 0
     - met
   * - Utilization over the L, router's last legalization
     - 50.71%
     - 51.0%
     - met (at most 54%)
   * - SLVT share
     - 19.84%
     - 6.68% of 96,233
     - met (at most 28%)
   * - Sustained power, drop at 1.25 times
     - 100.42 mW, VDD 1.59%
     - 96.44 mW, VDD 1.58%
     - met (at most 100.07 mW)
   * - Reset audit, one-edge audit, netlist reset runs, control outputs
     - pass on the ECO's netlist
     - pass on the new netlist; ``test-reset-audit``, ``test-reset-runs-netlist`` and ``test-gate-checks`` fail
       their spoiled copies, and the one-edge audit fails with a one-edge register reset
     - met
   * - Scan, MBIST and TAP on the final netlist
     - pass
     - pass
     - met
   * - Mutants
     - 25 of 30, 16 of 20
     - 25 of 30, 16 of 20, the same survivors with their arguments in ``runs/mutants.rst``
     - all modules missed, pending

Not run or not checked
----------------------

- No functional metal-only fix was tried; the trial only inserts a spare buffer, and its sign-off covered the frozen
  check alone.
- The one-edge audit's finding with a one-edge register reset (``cfg_irq`` and ``chan_tready``) was not fixed, and
  its five-cell fix was not built.
- The timer correlation covers the 200 worst endpoints of ``func`` and ``shift`` only, not ``capture`` or
  ``mbist``, and not the port paths as the flow itself times them.
- The trial layouts ran once each; their spread (+14.7 to +28.0 ps on one netlist) was not measured over more draws.
- The control-logic survivors and mutant 90 were not revisited; the draw is release 1.3's.
