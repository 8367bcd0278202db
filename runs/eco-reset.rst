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

A copy of the RTL in which all 129 unreset registers of the sequencer were overwritten on every reset cycle passed
every run of ``reset-length`` (2 to 8 edges, 147 of 147) and every run of both testbenches in the four-state
simulator. That copy was made outside the checkout and is not kept. The one-edge audit below is the kept check.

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
