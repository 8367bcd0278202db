First synthesis and the lane count
==================================

The plan sets LANES after the first synthesis of the full design, to the value in 3 to 5 whose cell count comes
nearest the planned 50,000. The core of commit ``874d7d7`` was synthesized at each value at the slow corner, with
the macros as black boxes and no scan.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Distance from 50,000
   * - 3
     - 62,361
     - 12,361
   * - 4
     - 75,545
     - 25,545
   * - 5
     - 88,178
     - 38,178

LANES is therefore 3. The design was neither padded nor cut to reach the planned size, and the plan's size is
corrected to the counts above. The count grew with the pipelined sequencer and the registered memory ports of
commit ``ff1ad37``, and ``make synth`` gives 67,958 cells at commit ``3953674`` (``place-margin``).

Three lanes miss the throughput goal, as the design review of the plan foresaw. The product of lanes and cycles
per user-subband must be at most 22,000. The sequencer of ``874d7d7`` drained every wave before the next and took
26,286 cycles per user-subband. The sequencer of ``ff1ad37`` issues waves back to back and lets any lane take any
job of either user, and takes 9,882 cycles in the testbench's workload run, a product of 29,646. That figure
stays on the pending list.
