Reset ECO
=========

Release 1.4 is release 1.3's routed layout with one control register given a reset by a functional ECO (plan,
Resets, Reset ECO). The RTL, constraints, flow and synthesis script of release 1.3 stay as they are, and make
rebuilds its final layout. The patch and the ECO stage work on copies in the build folder.

Targets
-------

These targets were set before the first run of the ECO stage on the reset patch, and the ECO configuration
(``signoff/dottyback_eco.toml``) holds the sign-off's figures among them as goals.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.3
     - Target of release 1.4
   * - Control registers without reset
     - 1 (``u_xbar.diag_valid``) of 261 registers without a reset of their own, in the audit of the final netlist
     - none, or each with its reason and run in the plan
   * - Shortest ``rst_n`` that passes every reset run
     - 2 edges (1 edge fails 7 of 21 runs)
     - 1 edge in the runs on the patched RTL and on the ECO's netlist; the integration notes' figure from those runs
       and from what the reset synchronizer can capture
   * - Rebuilt base
     - run ``release-1.3``, final DEF SHA-256 ``90372fff...f5e4c``
     - the same SHA-256
   * - Frozen items (ports, pins, pin order, outline, clock tree, placement)
     - none
     - every item passes, 0 cells moved
   * - Cells added
     - none
     - at most 8: the patch's AND gate, the two gates that form the logic reset, and up to five buffers of repair
   * - Setup, worst of four modes and three corners
     - +31.0 ps
     - at least +31.0 ps, or the ECO's paths that cost it named here
   * - Hold, the same
     - +12.7 ps
     - at least +12.1 ps
   * - Router violations, global-route overflow, DRC
     - 0, 0 and 0
     - 0, 0 and 0
   * - LEF of the hand-off
     - release 1.3's
     - identical to it, file to file
   * - Power and IR drop in the steady-state window
     - 100.42 mW, VDD 1.59%
     - measured
   * - Mutants
     - 25 of 30 and 16 of 20
     - on the ECO configuration's draw, every survivor with a test or its argument in ``runs/mutants.rst``

Audit
-----

``make reset-audit`` on release 1.3's final netlist holds every reset asserted, scan and MBIST modes off and every
other input and register unknown, and simulates eight edges in three values. Of 16,359 flip-flops, 1,937 are defined
on the first reset edge, 652 on a later edge, because they copy registers that reset, and 13,770 never. They belong
to 261 of 424 registers, and the plan (Resets, Registers without reset) gives each its class and the control bit
that qualifies it. Two readings of the RTL, one of the sequencer and one of the other units, found one control
register without a reset of its own: the crossbar's ``diag_valid`` (1 bit), which the first edge leaves unknown and
the second defines. Every other register is data, a synchronizer, the delayed configuration reset, or a register
whose reset synthesis built into its data logic.

Overwrite check
~~~~~~~~~~~~~~~

``make reset-runs-overwrite`` shows that the sequencer does not depend on the values of its registers without a reset
of their own. ``tests/overwrite_copy.py`` reads every ``always_ff`` block of ``seq_ctrl``, with the tasks that they
call, and lists each register that is neither assigned in the branch of ``if (!rst_n)`` nor assigned a constant on
every edge. It stops with an error on any statement or module item that it does not read, and on a count other than
129. It then writes a copy of the RTL to ``build/overwrite/rtl`` in which every edge with ``rst_n`` low assigns each of
these registers a value mixed from a seed, the cycle count and the element. The four-state runs give each run its
number as ``+overwrite_seed``, and Verilator's runs draw the seed from their own random seed. The target runs the
reset-length grid and every entry of ``make sim`` on the copy. It then traces the first register of each changed
block at every reset edge for two seeds in both simulators, and fails if a traced value is unknown, repeats from one
cycle to the next or is the same for both seeds.

On commit ``a7e9c21`` the reader found 213 registers in 19 ``always_ff`` blocks and 8 tasks: 70 reset in the reset
branch, 14 cleared on every edge (such as ``wr_en`` and ``rd_en``) and 129 without a reset, 6,620 bits at three lanes.
These are, name for name, the 129 registers of the plan's table for ``seq_ctrl`` other than ``clear_seen``. The table
gives 6,522 bits because it counts the netlist's flip-flops. The 98 bits that the netlist lacks are all in the rows of
the token and writer-job registers and of ``beat_user``, whose top bit no output reads.

.. list-table::
   :header-rows: 1

   * - Runs on the overwrite copy
     - Passed
   * - ``reset-length``, 2 to 8 edges: random starts, ``power``, ``factor`` and ``clamp`` windows
     - 105/105, 21/21, 21/21, 21/21 (168 of 168)
   * - The same at one edge (``--lengths 1``)
     - 24 of 24
   * - Four-state runs of ``dottyback_tb`` (with the spoiled run, which fails as it must) and ``two_user_tb``
     - 25 of 25
   * - Four-state runs of the three ``reset_length_tb`` entries
     - 3 of 3
   * - Trace, seeds 1 and 2 in each simulator
     - known, new every reset cycle, different for each seed

The 147 runs of the earlier statement were the random starts and the ``power`` and ``factor`` windows. Release 1.3
added the ``clamp`` window, so the grid now holds 168. The target took 106 seconds at four jobs: 17 s for the build,
51 s for the 168 runs and 34 s for the 28 four-state runs. You repeat the one-edge runs with
``python3 tests/reset_runs.py --rtl build/overwrite/rtl --lengths 1 --out build/overwrite/reset_runs_1``.

.. code-block:: text

   overwrite: 129 registers, 6620 bits at LANES=3
   reset runs on build/overwrite/rtl: 168 of 168 passed, 204 s of runs; lengths passing every run: 2, 3, 4, 5, 6, 7, 8
   four-state runs: 28 of 28 as expected
   overwrite trace: values change every reset cycle and differ between seeds 1 and 2 in both simulators

``make test-reset-runs-overwrite`` (88 s) shows that the check can fail. Ten spoiled inputs each stop the reader with
their own message, among them a ``repeat`` statement, a plain ``always`` block, a reset read in a compound
condition, a register written by two blocks, a function that writes a register and a reset line taken out (130
registers, 129 expected). A copy that also overwrites ``state`` of both contexts, with its reset line taken out,
fails 117 of the 168 reset runs (all 63 pulse runs and 54 of the 105 random starts) and 18 of the 28 four-state runs.
The bench finds a first packet with the wrong ``tuser`` (63 runs), a weight packet after a pulse (45) or a packet that
never comes (9). A random start can pass, because the default branch of ``step_context`` returns a value that is no
phase state to ``S_IDLE``.

.. code-block:: text

      1/168 FAIL  edges2_seed1_start (0.0 s): ERROR at cycle 1369: lone_user subband 0 (index 0) user 0 beat 0: wgt_tuser 0x11, expected 0x01
   reset runs on build/test_overwrite/fault/rtl: 51 of 168 passed, 155 s of runs; lengths passing every run: none

The check covers the sequencer alone. The registers without reset of the other units in the plan's table are not
overwritten.

Reset runs before and after the patch
-------------------------------------

Run ``reset-length`` (run record Core reset length, section Release 1.3) gives the number of runs passed from random
starts and in the ``power``, ``factor`` and ``clamp`` pulse windows, at four jobs:

.. list-table::
   :header-rows: 1

   * - Edges of ``rst_n``
     - Release 1.3 RTL
     - Patched RTL
     - Patched RTL without the reset line
   * - 1
     - 14/15, 0/3, 0/3, 3/3
     - 15/15, 3/3, 3/3, 3/3
     - 17 of 24 (``power_tag``)
   * - 2
     - 15/15, 3/3, 3/3, 3/3
     - 15/15, 3/3, 3/3, 3/3
     - 24 of 24

``make reset-one-edge`` starts every register unknown, holds the register reset alone for six ``reg_clk`` edges,
resets the core for one edge and runs 30 more with the inputs idle (plan, One-edge reset audit). On release 1.3's
netlist it fails on 59 flip-flops of the diagonal unit's pipe behind ``diag_valid``, and on the ECO's netlist it
passes. With the register reset also of one edge, ``chan_tready`` and ``cfg_irq`` follow the configuration's values
from before the reset in both netlists until the configuration clears two ``reg_clk`` edges after the handshake, as
designed. The integration notes' power-up now keeps ``rst_n`` low until the fifth ``reg_clk`` edge after
``reg_rst_n`` falls.

Review
------

Before the release's ECO run, the requirements, the interface document, the plan's Resets section and the patch went
to one reviewer who had no part in the work. The ten findings, their fixes and the runs that cover them are in the
design review (Release 1.4). Three changed checks: the one-edge audit (finding 2), netlist runs that read the
crossbar's and the diagonal unit's flops (finding 4), and a hash check of the rebuilt base (finding 9). The others
corrected the interface, the integration notes and the plan.

The ECO stage
-------------

The stage was written on the same patch in three forms. The hand-off abstract's obstructions are the union of the
routed shapes on each layer, implant layers included, so the form decided whether the LEF stayed release 1.3's.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Form
     - Cells, nets
     - LEF against release 1.3's
   * - ``logic_rst_n`` formed anew beside the reset flops (an inverter and an AND gate), the reset gate beside
       ``diag_valid``, nets on M2 to M7
     - 3 cells, 6 nets, 18 fillers displaced
     - 143 lines differ, on the implant layers and on M5 and M7
   * - The same, new cells in the fillers' flavour, new nets on M2 to M4
     - 3 cells, 6 nets, 8 fillers
     - 46 lines differ, on M3 and M5, where the long reset net and the two reset flops' nets were routed again
   * - The gate takes the nearest existing net of ``logic_rst_n`` (38 such nets, found by their function)
     - 1 cell, 3 nets, 3 fillers
     - identical

In the last form the stage takes 40 seconds at eight threads. Its log gives:

.. code-block:: text

   timing before the ECO: setup 23.8 ps (TNS 0.0), hold 12.9 ps (TNS 0.0)
   eco: u_xbar.diag_valid$_DFF_P_ takes the logic reset active low from net12680, 3.02 um away
   eco: reset gates on 1 registers and 0 clock gate enables
   eco: cells added AND2x2_ASAP7_75t_R 1
   eco: cells of the release moved or changed 0
   eco: 3 nets to route
   eco: 3 fillers of the release displaced
   eco final: setup 23.8 ps, hold 12.9 ps

The router's timer reads setup and hold on its own extraction, which is why its figures differ from sign-off's. The
repair step that follows placement estimates every wire from placement, and there found 122 endpoints under its
30 ps setup margin and one hold endpoint, all on cells of the release that it may not change, so it changed nothing.
The displaced fillers are ``FILLER_305_2199``, ``FILLER_305_2201`` and ``FILLER_305_2203``. Sign-off's frozen
placement does not count fillers, so the configuration names none. The detailed router ended with no violation, and
the incremental global route reported no overflow.

Proofs
~~~~~~

``make eco-equivalence`` proved the ECO's netlist equal to the patched RTL in 33 seconds. That proof holds the
resets for four rounds and lets the reference start in any state after them, so it cannot tell a missing reset of
``diag_valid``: the same job on release 1.3's netlist against the patched RTL ended inconclusive (exit 2) after
1,597 seconds, with no relation found between the registers, which is no pass and no counterexample. Sign-off's ``equiv`` compares next states register by register, and it does
tell: run with release 1.3's final layout in place of the ECO's, it failed in 292 seconds with

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 292 s
           fail registers: 1 of 16359 registers' next states differ from the synthesised netlist: u_xbar.diag_valid

while on the ECO's layout it passed 6 of 6.

Release 1.4
-----------

Run ``release-1.4`` is ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder in a fresh clone of commit
``4b92271``. It rebuilt release 1.3's final layout, whose DEF had release 1.3's SHA-256, applied the ECO, whose
final DEF equals that of the trials byte for byte, and signed off the ECO configuration. A first attempt on commit
``e35bcf7`` stopped after sign-off had failed ``design``, ``bench`` and nine other checks: ``make signoff`` did not
build the patched RTL and its synthesis, which the ECO configuration reads. Commit ``4b92271`` makes them
prerequisites. The sign-off command ended:

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        17 of 17 items passed, 17 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 51 s
   PASS  size         2 of 2 items passed, 54 s
   PASS  structure    7 of 7 items passed, 66 s
   PASS  coverage     3 of 3 items passed, 145 s
   PASS  frozen       6 of 6 items passed, 258 s
   PASS  equiv        6 of 6 items passed, 387 s
   PASS  grid         7 of 7 items passed, 567 s
   PASS  macros       7 of 7 items passed, 723 s
   PASS  lvs          7 of 7 items passed, 755 s
   PASS  crossings    14 of 14 items passed, 829 s
   PASS  gatesim      24 of 24 items passed, 1052 s
   PASS  drc          3 of 3 items passed, 1097 s
   PASS  parasitics   3 of 3 items passed, 1160 s
   PASS  electrical   25 of 25 items passed, 1160 s
   PASS  slack        84 of 84 items passed, 1164 s
   PASS  corners      17 of 17 items passed, 1164 s
   PASS  routing      5 of 5 items passed, 1194 s
   OPEN  mutants      1 of 2 items passed, 1223 s
   PASS  power        5 of 5 items passed, 1425 s
   PASS  ir           2 of 2 items passed, 1532 s
   PASS  exceptions   3 of 3 items passed, 1670 s
   PASS  constrained  33 of 33 items passed, 1670 s
   PASS  clocks       44 of 44 items passed, 1670 s
   PASS  sdc          40 of 40 items passed, 1670 s
   PASS  rtl          7 of 7 items passed, 2258 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        7 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN dottyback_eco (not signed off): 27 passed; open: mutants, goals; not applicable: lock, antenna, levels, faults, record

The lock check is not applicable in a clean clone, which has no lock folder beside it. Every own check passed on the ECO's layout, and make ended with exit 0 after 84 minutes: the equivalence proof of the ECO's netlist, scan shift, MBIST through the TAP, control outputs from an unknown start on the patched RTL and the netlist, the reset audit and the one-edge reset audit, the final layout (SLVT 19.84% of 95,043 instances, 16 chains of 1,019 to 1,020), workload power, the clock report, the hand-off views, the LEF comparison, the read-back in 20 sessions, and the netlist reset runs (8 of 8 on the ECO's netlist, and 0 of 8, as they must, on release 1.3's), with the fault test of each. The log's lines 16 to 154 come from the first attempt's own checks, which were still running in its deleted clone when this run began and stopped there on missing files. They come before this run's own checks, which start at line 2,729, and play no part in its result.

Release 1.3 against release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``release-1.3`` (``a3f2b4c``)
     - ``release-1.4`` (``4b92271``)
   * - Control registers without a reset of their own
     - 1 (``u_xbar.diag_valid``)
     - none (``make reset-audit``)
   * - Shortest ``rst_n`` that passes every reset run
     - 2 edges
     - 1 edge on the patched RTL and on the ECO's netlist
   * - One-edge reset audit
     - 59 flip-flops turn unknown
     - none
   * - Base rebuild
     - final DEF ``90372fff...f5e4c``
     - the same
   * - Frozen items
     - none
     - 6 of 6 (ports, pins, pin order, outline, clock tree, placement); 1 cell added, 0 removed, 0 resized, 0 moved
   * - Nets routed again
     - none
     - 3
   * - Setup, worst of four modes and three corners
     - +31.0 ps
     - +31.0 ps
   * - Hold, the same
     - +12.7 ps
     - +12.7 ps
   * - Router violations, global-route overflow, DRC
     - 0, 0 and 0
     - 0, 0 (incremental route) and 0
   * - LEF of the hand-off
     - ``c97c2045...35d60``
     - identical, file to file (``make handoff-lef``)
   * - Placed cells, cell area, utilization
     - 95,030, 14,983.5 um², 50.71%
     - 95,031, 14,983.5 um², 50.71%
   * - Power in sign-off's window, sustained power, drop at 1.25 times
     - 100.14 mW, 100.42 mW, VDD 1.59% and VSS 1.38%
     - 100.14 mW, 100.42 mW, VDD 1.59% and VSS 1.38%
   * - Coverage, lines and branches
     - 99.1% and 97.7%
     - 99.1% and 97.7%
   * - Mutants, all modules and control logic
     - 25 of 30 and 16 of 20
     - 25 of 30 and 16 of 20, the same survivors (run ``mutants-14`` and this run)
   * - Synthesis that sign-off's ``equiv`` reads
     - 73,906 cells (the layout's own netlist)
     - 72,925 cells (the patched RTL's synthesis; the layout keeps 73,906 and the one gate)

Worst paths
~~~~~~~~~~~

``make signoff-paths`` takes each endpoint's worst slack over every mode and corner from the sign-off timer, and the
logic depth of its path (cells between the launching flop's output and the endpoint) from the router's timer on
sign-off's own parasitics. Where several modes share a slack at the same corner, they are named together.

.. code-block:: text

   10 worst setup endpoints of build/signoff/dottyback_eco, slack by the sign-off's timer
   slack ps  depth  modes                   corner  startpoint -> endpoint
       31.0     31  func/mbist              SS      u_seq.shift_r_bank[1][0]$_DFFE_PP_/QN -> u_seq.loading_bank[1][4]$_DFFE_PP_/D
       33.1     15  func/mbist              SS      chan_tuser[0] -> u_ingress.chan_tready$_SDFF_PP0_/D
       34.8     31  func/mbist              SS      u_seq.shift_r_bank[1][0]$_DFFE_PP_/QN -> u_seq.loading_bank[1][2]$_DFFE_PP_/D
       37.1     24  func/mbist              SS      u_seq.rt_tok[36]$_DFFE_PP_/QN -> u_seq.part_max[2][3]$_DFF_P_/D
       37.6     24  func/mbist              SS      u_seq.rt_tok[36]$_DFFE_PP_/QN -> u_seq.part_max[3][8]$_DFF_P_/D
       38.7     24  func/mbist              SS      u_seq.rt_tok[36]$_DFFE_PP_/QN -> u_seq.part_max[3][9]$_DFF_P_/D
       40.1     23  func/mbist              SS      u_xbar.c_data[19]$_DFF_P_/QN -> u_lanes.u_lane[0].u_mac.init_re[7]$_DFFE_PP_/D
       41.7     23  func/mbist              SS      u_xbar.c_data[19]$_DFF_P_/QN -> u_lanes.u_lane[0].u_mac.init_re[6]$_DFFE_PP_/D
       41.9     22  func/mbist              SS      u_seq.issue_pipe[4][0][66]$_SDFF_PP0_/QN -> u_lanes.u_lane[0].u_mac.init_im[1]$_DFFE_PP_/D
       42.0     23  func/mbist              SS      u_xbar.c_data[19]$_DFF_P_/QN -> u_lanes.u_lane[0].u_mac.init_re[4]$_DFFE_PP_/D

   5 worst hold endpoints of build/signoff/dottyback_eco, slack by the sign-off's timer
   slack ps  depth  modes                   corner  startpoint -> endpoint
       12.7      0  func/shift/capture/mbist  FF      u_seq.k_col[0][148]$_DFFE_PP_/QN -> u_seq.k_col[1][147]$_DFFE_PP_/SI
       12.8      0  func/shift/capture/mbist  FF      u_seq.k_col[1][110]$_DFFE_PP_/QN -> u_seq.k_col[1][170]$_DFFE_PP_/SI
       13.1      0  func/shift/capture/mbist  FF      u_seq.k_col[1][109]$_DFFE_PP_/QN -> u_seq.k_col[0][176]$_DFFE_PP_/SI
       13.2      0  func/shift/capture/mbist  FF      u_diag.u_rsqrt.out_y[9]$_DFF_P_/QN -> u_seq.y_col[1][440]$_DFFE_PP_/SI
       13.3      0  func/shift/capture/mbist  FF      u_seq.k_col[0][27]$_DFFE_PP_/QN -> u_seq.k_col[1][15]$_DFFE_PP_/SI

Every one of them is in logic that the ECO did not touch, and the ECO's path into ``diag_valid`` has 585 ps of
setup slack, on the path from the restart flop through the reset's buffers. The worst setup paths are the sequencer's scaling of the R loading from ``shift_r_bank`` into
``loading_bank`` (31 cells), the channel stream's ready, the retire engine's token into ``part_max``, and the
crossbar's initial-value bus into the lanes, all as in release 1.3. Moving them would take a change of the RTL or a
new placement, which an ECO does not allow, so release 1.3's missed setup target stays on the pending list. The worst
hold paths are scan chain hops from a flop's output straight to the next flop's scan input at FF, with no cell
between, which hold repair padded to +12.7 ps.

Targets
~~~~~~~

Every target of release 1.4 is met: no control register is left without a reset, one edge of ``rst_n`` passes every
run on the patched RTL and on the ECO's netlist, the base rebuilds to release 1.3's SHA-256, every frozen item
passes with no cell moved, one cell is added against the bound of 8, setup and hold are release 1.3's, the router,
the global route and the deck report no violation, and the LEF is release 1.3's. Power and drop are measured and
equal release 1.3's. The mutant survivors of the ECO's draw are release 1.3's and keep their reasons. The block is
still not signed off, since the all-modules mutant bar and the throughput goal stay open.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

- The netlist reset runs cover the unknown start and the one pulse of each window that meets a diagonal request,
  not the whole windows at two edges, and no random start on the netlist.
- The one-edge reset audit simulates three values and holds the data inputs unknown; a register that it keeps
  defined may still carry a value that a real input could change.
- The router's timer and sign-off's differ on some paths (+22.0 against +45.0 ps from ``u_diag.pivot_pipe[4]`` to
  ``u_xbar.b_data[79]``), so the ECO stage's own timing lines are not sign-off figures.
- The patched synthesis (72,925 cells) is built only for the equivalence checks; it was not laid out.
