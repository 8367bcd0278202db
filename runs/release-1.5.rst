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

