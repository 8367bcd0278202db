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
