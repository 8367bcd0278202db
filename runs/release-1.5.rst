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

