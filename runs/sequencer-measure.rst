Sequencer measure
=================

Run ``sequencer-measure`` measures the synthesized netlist of release 1.2 (RTL of commit ``d8fb857``, the same as
``a9d4ded``) before any change to the sequencer, against release 1.0 (commit ``aa0485d``). Release 1.0 had 63,294
standard cells after synthesis and release 1.2 has 86,560, and the question was where the 23,266 cells of the
second program context went, since the plan (Second user in flight, Sequencer state) estimated 2,500 to 3,000
cells for its doubled registers and their multiplexers. ``make synth-measure`` rebuilds every figure below into
``build/measure/`` in about 14 minutes at four threads. Nothing in ``rtl/`` was changed. The copies of the sequencer
that some builds need are written into their own build folders.

Cell counts in this record are standard cells. The build summary also counts the twelve macros, one in each
``sram_256x64`` wrapper, so its totals are 12 higher.

Builds
------

Every build uses the flow's libraries, cell limits, register policy and clock gates. The flow itself synthesizes
at a free period that it trades against area, and keeps the best of four tries. To compare two sources at one
period, the builds named ``core`` keep that free period from aiming below the core clock (1,017.2 ps). Periods and
slacks are the synthesis estimate of the layout.

.. list-table::
   :header-rows: 1

   * - Build
     - Source
     - Netlist and timing
     - Cells
     - Sequencer
     - Period or slack
     - Wall time
   * - ``flow``
     - release 1.2
     - flat, free period, best of four (as ``make synth``)
     - 86,560
     -
     - 996.1 ps
     - 76 s
   * - ``hier``
     - release 1.2
     - modules kept, free period, best of four
     - 87,319
     - 48,336
     - 1,004.1 ps
     - 78 s
   * - ``fixed``
     - release 1.2
     - flat, one try at the core clock
     - 79,330
     -
     - missed by 232 ps, relaxed
     - 27 s
   * - ``clock``
     - release 1.2
     - flat, best of four at the core clock
     - 79,830
     -
     - missed by 187 ps, relaxed
     - 96 s
   * - ``fixed-1.0``
     - release 1.0
     - flat, one try at the core clock (release 1.0's own setting)
     - 63,294
     -
     - met, 2 ps to spare
     - 10 s
   * - ``core-1.0``
     - release 1.0
     - modules kept, free period no lower than the core clock
     - 64,555
     - 26,044
     - 1,017.2 ps
     - 39 s
   * - ``core``
     - release 1.2
     - modules kept, free period no lower than the core clock
     - 81,817
     - 44,274
     - 1,017.2 ps
     - 95 s
   * - ``core-flat``
     - release 1.2
     - flat, free period no lower than the core clock
     - 80,731
     -
     - 1,017.2 ps
     - 76 s

The ``flow`` build gives the netlist of ``make synth`` cell for cell. With the modules kept, the same settings give
759 cells more at a period 8 ps longer, and at the core clock's period 1,086 cells more than flat (``core`` against
``core-flat``), because no logic is shared or moved across a module's border.

Where the 23,266 cells went
---------------------------

Part of the step from 63,294 to 86,560 is the change of the synthesis settings between the releases. Release 1.0
was counted from one try at the core clock, and release 1.2 from the best of four at a free period, which reaches
996 ps, 21 ps under the clock. Held to the same settings, the RTL adds 17,262 cells.

.. list-table::
   :header-rows: 1

   * - Step
     - Cells
     - Change
   * - Release 1.0, one try at the core clock
     - 63,294
     -
   * - Release 1.0, modules kept, free period no lower than the core clock
     - 64,555
     - +1,261
   * - Release 1.2, the same settings
     - 81,817
     - +17,262
   * - Release 1.2, flat
     - 80,731
     - -1,086
   * - Release 1.2, free period allowed below the core clock (996 ps)
     - 86,560
     - +5,829

.. list-table:: Cells by module at the core clock's period (``core-1.0`` and ``core``)
   :header-rows: 1

   * - Module
     - Instances
     - Release 1.0
     - Release 1.2
     - Change
   * - seq_ctrl
     - 1
     - 26,044
     - 44,274
     - +18,230
   * - cmac_lane
     - 3
     - 17,340
     - 16,336
     - -1,004
   * - sram_256x64, without the macros
     - 12
     - 4,470
     - 4,477
     - +7
   * - blk_exp
     - 3
     - 4,367
     - 4,390
     - +23
   * - wgt_egress
     - 1
     - 3,908
     - 3,902
     - -6
   * - bank_xbar
     - 1
     - 3,411
     - 3,427
     - +16
   * - rsqrt_unit
     - 1
     - 2,018
     - 1,955
     - -63
   * - dottyback, with jtag_tap, mbist_ctrl, sync_2ff and reset_sync
     - 1
     - 1,133
     - 1,115
     - -18
   * - chan_ingress
     - 1
     - 1,079
     - 1,071
     - -8
   * - cfg_regs
     - 1
     - 627
     - 617
     - -10
   * - chol_diag
     - 1
     - 158
     - 252
     - +94
   * - lane_array
     - 1
     - 0
     - 1
     - +1
   * - Total
     -
     - 64,555
     - 81,817
     - +17,262

Only seq_ctrl, chol_diag (the requester's tag and bank on every result) and the top changed in the RTL. The lanes
are the same text in both releases and still moved by 1,004 cells, which is the spread to expect between two builds
of the same module when the logic around it changes. Changes of the sequencer below about 1,000 cells are inside
that spread.

Sequencer by function
---------------------

The netlist keeps the names of registers but not of the logic between them. Each gate is therefore followed
forward to the registers, output ports and kept nets that it reaches, and counted with the function that these
belong to. A gate that reaches several functions is shared among them equally. The request generator's outputs
(``rq_*``) and the resolver's (``grant``, ``step_done``, ``issue_on``, ``last_now``, ``older_may_stream``) are kept
as nets in a copy of each release's sequencer (builds ``marked-1.0`` and ``marked``), because without that border
the request logic spreads over every function that its requests reach. Registers count with the function that
writes them, by the table of names in ``flow/measure_cells.py``.

.. list-table:: Sequencer cells by function (registers included)
   :header-rows: 1

   * - Function
     - Release 1.0
     - Release 1.2
     - Change
     - Registers, 1.0 / 1.2
   * - Request formation (``rq_*`` of every lane and context)
     - 3,973
     - 7,916
     - +3,943
     - 0 / 0
   * - Resolver (grants of lanes, macro ports and the initial-value bus, port and issue registers)
     - 5,409
     - 10,518
     - +5,109
     - 1,171 / 1,200
   * - Step logic (state, return state, counts, global phase registers)
     - 1,574
     - 3,285
     - +1,711
     - 360 / 408
   * - Context registers (``wv_*``, ``job_*``, ``tok_next``, ``column``, ``row_next`` and the rest per context)
     - 1,324
     - 3,767
     - +2,443
     - 178 / 392
   * - Results per factor area (``y_col``, ``k_col``)
     - 891
     - 1,763
     - +872
     - 704 / 1,408
   * - Retire engine (``rt_*``, tokens, rounding, scaling, writer, weight beats)
     - 7,741
     - 10,127
     - +2,386
     - 2,611 / 3,084
   * - Subband shadows
     - 1,053
     - 1,594
     - +541
     - 151 / 303
   * - Operand selects and the row buffer
     - 4,878
     - 6,472
     - +1,594
     - 1,024 / 1,024
   * - Status counters, unread gates
     - 411
     - 424
     - +13
     - 72 / 72
   * - Total
     - 27,253
     - 45,867
     - +18,614
     - 6,271 / 7,891

The method has three errors. The kept nets cost 1,209 cells in release 1.0 and 1,593 in release 1.2, whose marked
copy also comes to 1,071 ps in place of 1,017 ps. Shared gates are 1,426 and 3,221 of the two totals. Counted whole,
they would add at most 1,240 cells to the step logic of release 1.2 and 1,265 to its context registers. And
``fit()``, ``place()``, ``begun`` and ``begin_blocked`` sit inside the sequential block, where no net can be kept,
so their gates count with the step logic and the context registers that they load. The copy ``plain_fit``, in which
every wave is placed at lane 0 without the other context's checks, bounds them at 1,206 cells.

Three more copies of release 1.2's sequencer show the cost of the stepping itself, at the core clock's period. The
five copies took 43 to 78 s each.

.. list-table::
   :header-rows: 1

   * - Sequencer copy
     - Cells
     - Change
   * - As written, four calls of ``step_context`` in the ``older`` and ``else`` arms
     - 44,274
     -
   * - Each context stepped once, the first context first
     - 43,554
     - -720
   * - Every wave placed at lane 0 (``fit()`` without ``place()`` and the checks of the other context)
     - 43,068
     - -1,206
   * - The first context stepped alone
     - 34,580
     - -9,694
   * - Release 1.0
     - 26,044
     - -18,230

Four calls in place of two cost little, because synthesis shares the two arms. The copy with the first context
alone loses only 189 registers, since the register policy keeps the second context's registers without a writer,
and the request and resolver logic that reads them stays. Its 9,694 cells are therefore a lower bound for the
second context.

Against the plan
----------------

The plan's doubled registers came to about 1,055 bits. The sequencer has 1,620 register bits more than in release
1.0, of which 704 are ``y_col`` and ``k_col``, 214 the context registers, 152 the subband shadows and 473 in the
retire engine (the token queue of four, the tags of tokens and writer jobs, and the solves' holding registers). The
doubled registers with their loads and multiplexers (context registers, results per factor area and subband shadows)
grew by 3,856 cells, 856 over the upper end of the plan's 2,500 to 3,000. The request path, which the plan named as
the larger cost without a figure, grew by 9,052 cells, about half of the sequencer's growth. The step logic grew by
1,711 cells and the retire engine by 2,386. The operand selects grew by 1,594 cells, where the solves' holding
registers added three operand sources that serve one user as well. Not all of the growth since release 1.0 is the
second context, since the commits between the releases also carry the one-user schedule (plan, Second user in
flight).

One try at the core clock
-------------------------

One try at the core clock (build ``fixed``, 79,330 cells) misses the clock by 232 ps by the synthesis estimate.
Synthesis then reports the clock out of reach and relaxes its aim for the whole design, so that the estimate's
worst paths of three modules miss by nearly the same amount. Four tries at the core clock (build ``clock``) miss
by 187 ps and relax as well. Release 1.0 in one try at the core clock meets it with 2 ps to spare. The best of four
at a free period, which the flow runs, gives 996.1 ps for 86,560 cells, 21 ps inside the clock.

.. code-block:: text

   estimate of build fixed, gates with the buffers that it adds                 slack (ps)   gates
   u_diag.u_rsqrt.y0_3[0]   -> u_diag.u_rsqrt.yr_high_4[24]                       -231.6       22
   u_seq.job_a[0][0][4]     -> u_seq.issue_pipe[0][1][64]                         -229.5       26
   u_lanes.u_lane[0].u_mac.b_re[9] -> u_lanes.u_lane[0].u_mac.rr_high_1[22]       -228.2       25

The timing report of the netlist times ideal clocks and estimates wires by fan-out, before the buffers that
placement adds, so its slacks are far below the estimate. Release 1.0's one-try netlist, which meets the clock by
the estimate, shows -1,474.9 ps on the same report. The ten worst endpoints of build ``fixed`` are one path from
the retire token to bit 1 of the solve exponent, which ends in both contexts' ``exponent`` and in the 64 words of
``e_fwd`` and ``e_back``. The gates column counts the
cells between the launching and the capturing register.

.. list-table:: Ten worst endpoints, one try at the core clock
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack (ps)
     - Gates
   * - ``u_seq.rt_tok[42]``
     - ``u_seq.exponent[1][1]``
     - -1,488.3
     - 18
   * - ``u_seq.rt_tok[42]``
     - ``u_seq.exponent[0][1]``
     - -1,466.1
     - 18
   * - ``u_seq.rt_tok[42]``
     - ``u_seq.e_back[0][1]``, ``[10][1]`` to ``[16][1]`` (8 endpoints)
     - -1,304.1
     - 17

The first path has one net of 67 loads without buffers, which gives 1,430 ps of its delay in that report. The
worst paths by register pair show the deeper logic. The request path from a context's job to the retire engine's
token queue has 27 to 33 gates.

.. list-table:: Ten worst paths by register pair, one try at the core clock
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack (ps)
     - Gates
   * - ``u_seq.rt_tok[42]``
     - ``u_seq.exponent[1][1]``
     - -1,488.3
     - 18
   * - ``u_seq.rt_tok[42]``
     - ``u_seq.e_back[0][1]``
     - -1,304.1
     - 17
   * - ``u_seq.rt_tok[42]``
     - ``u_seq.e_fwd[0][1]``
     - -1,304.1
     - 17
   * - ``u_seq.job_a[0][0][4]``
     - ``u_seq.tok_q[0][9]``
     - -560.8
     - 33
   * - ``u_seq.job_a[0][0][4]``
     - ``u_seq.dl_lanes[0][2]``
     - -484.2
     - 32
   * - ``u_seq.job_a[0][0][4]``
     - ``u_seq.dl_pow[0]``
     - -481.4
     - 30
   * - ``u_seq.job_a[0][0][4]``
     - ``u_seq.solve_pending[1]``
     - -476.7
     - 28
   * - ``u_seq.job_a[0][0][4]``
     - ``u_seq.dl_area[0]``
     - -445.7
     - 27
   * - ``u_seq.job_a[0][0][4]``
     - ``u_seq.dl_measure[0]``
     - -444.5
     - 30
   * - ``u_seq.job_a[0][0][4]``
     - ``u_seq.tok_count[1]``
     - -431.2
     - 33

Not run
-------

- No build was placed, so every period and slack here is the synthesis estimate, and the estimates of a given
  clock and of a free period rest on different figures of the layout and don't compare.
- The function split was not repeated with other seeds. The spread of about 1,000 cells between two builds of one
  module is taken from the lanes.
- The copies of the sequencer were synthesized only. Their function was not simulated, and ``first_only`` does not
  run a program to its end.
- The build with the free period held at the core clock reaches 1,017 ps with 5,829 cells fewer than the flow's
  build. Whether that netlist closes after placement was not tried.
