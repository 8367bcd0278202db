Dottyback-SLNR integration notes
================================

``dottyback`` is one flat block in the shape of an L, with the north-east quarter of its 3:2 box left for the weight-application engine's buffers. Channels enter on the west edge and weights leave from the two edges of the notch. Configuration, test, clock and reset pins are on the south edge, with the clocks and resets near the bend. This note gives what the chip around the block must provide. The ports and registers themselves are specified in the interface document.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Period
     - Source and relation
   * - ``clk``
     - 983.04 MHz
     - 1.0172 ns
     - core clock, eight times the 122.88 Msps carrier rate
   * - ``reg_clk``
     - 491.52 MHz
     - 2.0345 ns
     - ``clk`` divided by 2 outside the block, rising edges aligned with ``clk``
   * - ``tck``
     - 50 MHz
     - 20 ns
     - asynchronous to both
   * - ``clk``, ``reg_clk`` in scan
     - up to 100 MHz
     - 10 ns
     - from the tester, in shift and capture

The block times every path between ``clk`` and ``reg_clk`` as synchronous and has no synchronizer between them. The skew between the two ports must therefore stay within 25 ps either way, measured at the ports, at every corner. The sign-off tool takes no source latency window on a generated clock, so the constraints add the 25 ps to the uncertainty of every path between the two clocks (55 ps for setup and 33 ps for hold). A larger skew breaks setup or hold inside the block, and no check at the block level would see it.

Power-up and resets
-------------------

Bring the block up in this order:

1. Ramp VDD with ``rst_n``, ``reg_rst_n`` and ``trst_n`` low. The block has one supply and no power switch, and its
   outputs are unknown until the resets act.
2. Start ``clk`` and ``reg_clk`` with aligned rising edges, and ``tck`` if the TAP is used.
3. Keep ``reg_rst_n`` low for at least four ``reg_clk`` edges, and ``rst_n`` for at least two ``clk`` edges and until
   the fifth ``reg_clk`` edge after ``reg_rst_n`` falls, so that ``CONTROL.ENABLE`` has cleared before the core runs
   (plan, One-edge reset audit).
4. Release ``trst_n`` with ``jtag_tms`` high, then release ``reg_rst_n`` and ``rst_n`` in either order.
5. Write the configuration registers over AXI4-Lite, then set ``CONTROL.ENABLE``.

The three resets are independent once ``trst_n`` has been asserted after power-up. Each can be asserted at any time while its clock runs and released in any order. ``rst_n`` and ``reg_rst_n`` are synchronized inside, so their release needs no alignment to a clock. Keep ``clk`` running while ``rst_n`` is low, and ``reg_clk`` while ``reg_rst_n`` is low, because the flops behind them reset on the clock. A reset takes effect on the third edge of its clock after it falls. From release 1.4 the core resets completely from a single edge that the synchronizer samples, by the reset ECO in release 1.4 and in the RTL from release 1.5: in run ``reset-length`` every reset of one and of two edges passed on the patched RTL and on the final netlist, from random or unknown starts and as pulses in mid-run with reads of the diagonal unit in flight (run record Reset ECO). The minimum of two ``clk`` edges comes from the synchronizer. A fall of ``rst_n`` inside the first flop's setup window may be sampled late, so two edges make sure that one edge samples it. If ``rst_n`` is driven from a ``clk`` register, with setup and hold met at the synchronizer's first flop, one edge is enough. In release 1.3, a single edge left a request in the crossbar's register of diagonal reads, which had no reset, and the diagonal unit returned a result to the idle sequencer after the release.

The TAP resets asynchronously, straight from ``trst_n``. Release ``trst_n`` with ``jtag_tms`` high. The TAP then stays in Test-Logic-Reset on the first ``tck`` edges, whatever happens on the edge nearest the release. The block's constraints rely on this. They treat ``trst_n`` as an asynchronous input, bound its wires to one ``tck`` period (20 ns) and make no removal check. Assert ``trst_n`` at power-up, so that scan mode and the MBIST request start low. If it cannot be asserted, hold ``jtag_tms`` high for five ``tck`` edges before you use the block.

Port timing
-----------

The external delays below are locked by the specification, in and out alike, with 0 ps as the least delay. The last column is what remains for the path inside the block after the 30 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - External delay
     - Left for the block
     - Edge
   * - channels in
     - ``chan_*``
     - ``clk``
     - 510 ps
     - 477 ps
     - west
   * - weights out
     - ``wgt_*``
     - ``clk``
     - 360 ps
     - 627 ps
     - notch, south-facing
   * - AXI4-Lite
     - ``cfg_*``
     - ``reg_clk``
     - 915 ps
     - 1,089 ps
     - south
   * - TAP
     - ``jtag_*``
     - ``tck``
     - 40% of 20 ns, 8 ns
     - 11.97 ns
     - south
   * - scan
     - ``scan_*``
     - ``clk``, ``reg_clk`` at 10 ns
     - 40% of 10 ns, 4 ns
     - 5.97 ns
     - south

``jtag_tdo`` is launched on the falling edge of ``tck`` and sampled outside on the rising edge, so it has half a period less, about 2 ns inside the block.

Drivers and loads
-----------------

The budgets assume that every input, clocks and resets included, is driven by a BUFx4_ASAP7_75t_R at the port, and that every output drives 4 fF. A weaker driver, a larger load or a longer wire outside the block must come out of the external delay.

Pins
----

Every signal pin is on the edge that its interface faces. Pins on the west edge and on the notch's west-facing edge use M4 and M6, and pins on the south edge and on the notch's south-facing edge use M5 and M7. Route to them on those layers. M8 and M9 carry only the block's power.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge and span (um)
     - Layers
   * - channels in
     - ``chan_*``
     - west, y 3.0 to 174.5
     - M4, M6
   * - weights out
     - ``wgt_tdata``, ``wgt_tvalid``, ``wgt_tready``, ``wgt_tlast``, in bit order
     - notch, south-facing, y 88.57, x 136.3 to 191.6
     - M5, M7
   * - weights out, side band
     - ``wgt_tuser``, in bit order
     - notch, west-facing, x 132.58, y 93.1 to 110.5
     - M4, M6
   * - clocks and resets
     - ``rst_n``, ``clk``, ``reg_clk``, ``reg_rst_n``, ``tck``, west to east
     - south, x 155.5 to 161.9
     - M5, M7
   * - TAP and scan
     - ``trst_n``, ``jtag_*``, ``scan_*``
     - south, x 165.3 to 190.5
     - M5, M7
   * - AXI4-Lite
     - ``cfg_*``
     - south, x 191.1 to 262.8
     - M5, M7

Coordinates are from the south-west corner of the 264.06 x 176.04 um box, as placed by ``make place``. The notch runs from (132.03, 88.02) to the north-east corner. The block has no cell there, and it obstructs every layer from 0.90 um inside the notch's edges, at x 132.93 and y 88.92. The weight pins stand on the edges of that obstruction, the data and handshake from 3 um to 60 um east of the inner corner and the side band from 4 um to 22 um north of it, so that the engine's buffers in the notch can reach them over short wires. The block's rows stop one row (0.27 um) short of its south and north edges, and nothing of it leaves the box. The clock and reset pins are grouped at the foot of the bend. Keep the wires to ``clk`` and ``reg_clk`` matched outside the block, because the 25 ps limit on their skew is measured at these pins.

Power
-----

The block has no power ring. It takes VDD and VSS from the chip's bumps through its own M9 straps, which run over the whole L at a pitch of 7.56 um per rail. The drop analysis assumes the chip's arrays at 50 um pitch, VDD on the 50 um grid from the block's south-west corner and VSS offset by 25 um in x and in y, and counts every bump whose centre lies on the L. A bump array of another phase moves the block's worst drop, so tell the block's owners before you change it. ``signoff/bumps.toml`` lists the feed points.

The supply must carry the worse of two workloads. The table gives their power at the slow corner (0.63 V, 100 C) on the final netlist, with the activity of a zero-delay simulation and 6 mW for every active macro (``make workload-power``, run ``release-1.6b``), and the static drop at 1.25 times the worse one.

.. list-table::
   :header-rows: 1

   * - Workload
     - Power (mW)
     - VDD drop at 1x (mV)
     - VSS drop at 1x (mV)
   * - sustained, one subband of the workload run's steady state (72,528 cycles)
     - 95.76
     - 7.99
     - 6.92
   * - MBIST on all twelve macros
     - 90.28
     - 7.96
     - 6.87
   * - 1.25 times the sustained workload
     - 119.70
     - 9.98 (1.58%)
     - 8.65 (1.37%)

The limit is 3% of VDD on each rail. The two workloads drop VDD alike (7.99 and 7.96 mV), because MBIST's smaller current is gathered in the macros, and they drop VSS alike too. The block's own drop comes on top of the chip's grid drop up to the bumps, so the chip's share of the 3% must allow for it. Activity from the zero-delay simulation leaves glitch power out, and the macro's Liberty is typical only.

Clock trees
-----------

The block builds its own trees for ``clk``, ``reg_clk`` and ``tck``. ``clk`` has one main branch for each leg of the L, whose mean arrivals are balanced to within half a delay buffer (about 16 ps) of each other. ``reg_clk`` is delayed at its port by a chain of six buffers until its registers take their edges with those of ``clk``, because the paths between the two are timed as synchronous. Drive both ports with edges that are aligned within the 25 ps given under Clocks, and give the block's insertion delay to the chip's tree.

The tables come from the final layout with extracted wires in the functional mode, one corner a session (``make clock-report``, run ``release-1.6b``). Times are clock arrivals at the register and macro clock pins, in ps from the port.

.. list-table:: Insertion delay per branch
   :header-rows: 1

   * - Branch
     - Pins
     - Earliest at SS
     - Mean at SS
     - Latest at SS
     - Earliest at FF
     - Mean at FF
     - Latest at FF
   * - ``clk`` west leg, registers
     - 9,065
     - 310.7
     - 342.6
     - 378.1
     - 170.4
     - 190.0
     - 214.4
   * - ``clk`` west leg, macros
     - 10
     - 349.3
     - 382.6
     - 392.4
     - 190.8
     - 213.2
     - 222.0
   * - ``clk`` south leg, registers
     - 7,034
     - 302.5
     - 348.0
     - 369.8
     - 170.4
     - 196.0
     - 207.7
   * - ``clk`` south leg, macros
     - 2
     - 352.3
     - 362.6
     - 373.0
     - 196.7
     - 203.5
     - 210.3
   * - ``reg_clk``
     - 239
     - 356.6
     - 360.6
     - 363.2
     - 184.4
     - 187.4
     - 190.2
   * - ``tck``
     - 52
     - 145.8
     - 146.6
     - 152.3
     - 73.7
     - 76.8
     - 77.8

The next table gives the arrival at the registers that take or drive each group of ports. The port budgets of the constraints are measured from the register nearest the mean arrival of the port's clock.

.. list-table:: Clock arrival at the port registers
   :header-rows: 1

   * - Ports
     - Clock
     - Registers
     - Mean at SS (ps)
     - Spread at SS (ps)
     - Mean at FF (ps)
   * - ``chan_*`` inputs
     - ``clk``
     - 105
     - 335.8
     - 51.4
     - 189.9
   * - ``chan_tready``
     - ``clk``
     - 1
     - 323.6
     - 0.0
     - 181.3
   * - ``wgt_tready``
     - ``clk``
     - 58
     - 326.5
     - 12.1
     - 187.3
   * - ``wgt_*`` outputs
     - ``clk``
     - 74
     - 349.5
     - 38.5
     - 197.6
   * - ``cfg_*`` inputs
     - ``reg_clk``
     - 64
     - 360.1
     - 3.7
     - 186.9
   * - ``cfg_*`` outputs
     - ``reg_clk``
     - 38
     - 358.9
     - 5.0
     - 185.8
   * - ``jtag_*`` inputs
     - ``tck``
     - 13
     - 146.4
     - 0.7
     - 76.9
   * - ``jtag_tdo``, ``jtag_tdo_en``
     - ``tck``
     - 2
     - 152.3
     - 0.0
     - 73.7

Scan
----

Scan mode is entered and left through the TAP. Use this order:

1. Assert ``rst_n`` and ``reg_rst_n``. The scan-mode level is not synchronized, so it must change only while the logic behind it is held.
2. Reset the TAP and load ``SCAN_MODE`` (0b1000). Scan mode rises at Update-IR.
3. Stop ``tck`` with the TAP in Run-Test/Idle.
4. Shift with ``scan_en`` high and capture with ``scan_en`` low, on ``clk`` and ``reg_clk`` at up to 100 MHz. The reset synchronizers' flops are scan cells, so the patterns set the resets through the chains. ``rst_n`` and ``reg_rst_n`` still act through the synchronizers, two edges late.
5. To leave, assert ``rst_n`` and ``reg_rst_n``, restart ``tck`` and load another instruction (``IDCODE`` or ``BYPASS``), or assert ``trst_n``.
6. Release the resets. Every scanned flop holds shift data until then.

During scan, ``chan_tready`` and ``wgt_tvalid`` stay low, so neither stream moves. The other stream outputs, the AXI4-Lite outputs and ``cfg_irq`` follow the shift data, and the chip must ignore them until step 6. Generate patterns from the chain order delivered with the block, because the kit's scan flop has only an inverted output and the chains invert between cells.

Memory BIST
-----------

MBIST runs March C- on all twelve macros at once at the core clock and reports pass or fail per macro through the TAP. Use this order:

1. Load ``MBIST_RUN`` (0b1001) and leave the TAP in Run-Test/Idle. The block first finishes its work in hand. Ingress completes an open channel packet and takes no new one, the core finishes its user-subband, and egress completes its open weight packet. The channel source must finish a packet that it has started, and the weight receiver must keep taking beats, or the hold never completes.
2. Wait until ``STATUS.TEST_HOLD`` reads 1 over AXI4-Lite. On a tester with no traffic the hold is immediate.
3. Wait at least 3,000 more ``clk`` cycles (3.05 us, or 153 ``tck`` cycles at 50 MHz). The March itself takes 2,560.
4. Load ``MBIST_STATUS`` (0b1010), pass Capture-DR and shift out 16 bits, least significant first. Bit 12 (done) must be 1. A 1 in bits 0 to 11 marks a failing macro, in the order that the Test access port section of the interface document gives. If done reads 0, ``MBIST_RUN`` was left too early. Load it again and wait longer.
5. Loading ``MBIST_STATUS`` ends the run. The core restarts as after ``rst_n``, and every macro's contents are lost. Resend channels from a beat marked first. ``MBIST_STATUS`` keeps the run's word until the next run starts or ``rst_n`` falls.

A run keeps all twelve macros active, at 6 mW each. This is one of the two workloads at which the block's IR drop is signed off, so the chip's supply must carry it.

Hand-off views
--------------

``make handoff`` writes the views that chip integration takes into ``build/handoff``. Every view comes from the routed database of ``make final``, and the target ends by listing each file with its size and SHA-256 in ``manifest.tsv``. It fails if any view is missing or empty. ``make signoff`` builds them too, and the release notes give the manifest of the release.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``dottyback.gds``
     - Layout as streamed by ``make gds``, top cell ``dottyback``
   * - ``dottyback.lef``
     - Abstract: 300 signal pins, ``VDD`` and ``VSS`` with their M9 straps, and obstructions over the block's metal on M1 to M9, with the notch left open
   * - ``dottyback_SS.lib``, ``dottyback_FF.lib``
     - Timing model of the functional mode at the slow (0.63 V, 100 C) and the fast (0.77 V, 0 C) corner
   * - ``dottyback.v``
     - Routed netlist, fillers and taps included
   * - ``dottyback_SS.spef``, ``dottyback_FF.spef``
     - Parasitics of the routed layout, as the sign-off command extracts them
   * - ``dottyback_func.sdc``, ``dottyback_shift.sdc``, ``dottyback_capture.sdc``, ``dottyback_mbist.sdc``
     - Constraints of each mode, written flat
   * - ``dottyback_scan_chains.tsv``, ``dottyback_scan_chains.rst``
     - Scan chain order traced in the routed database: chain, position, instance, cell, clock, leg and inversions from the scan input, lockup latches included, and a table of each chain's scan ports, length and lockup latches
   * - ``dottyback_tap.tsv``, ``dottyback_tap.rst``
     - TAP instruction table with each data register's length and capture measured on the routed netlist
   * - ``dottyback_mbist_status.tsv``, ``dottyback_mbist_status.rst``
     - MBIST status word read through the TAP on the routed netlist, for good memories and for each macro failing alone
   * - ``dottyback_spares.tsv``
     - Spare cells for metal-only fixes: instance, type, cell, centre in um and cluster, written by ``make spares``
       from the final DEF (plan, Spare cells)

The abstract's size is the whole 264.06 by 176.04 um box. The notch (x from 132.03 um, y from 88.02 um) carries no obstruction, so the top can route through it. If your placer keeps cells out of a block's whole box, you must open the notch to it yourself. The power pins are the block's M9 straps, on which the top's bumps land.

Each timing model is written in a router session with only that corner's libraries loaded, so the fast model never takes the slow corner's clock-to-output. The SPEF files are the sign-off command's own extraction of the final layout, from the folder of a sign-off run, and the models and the constraints are written on them. The kit's extraction rules hold one process corner, so both SPEF files carry the same values. The reason is given under Reading the views. A model is written from the functional constraints without the input driving cells, because a model counts the driving cell into every arc.

The models leave two things out, and the top must add them:

- Their input setup and hold checks and their minimum period include the block's derates (5%, and 10% on the SRAM, whose Liberty is typical only), but their clock-to-output arcs do not. Derate the block's outputs at the top by 5%, or add the margin that this gives. At the tables' lightest load that is up to 28 ps late at SS (``wgt_tdata``, 558 ps) and up to 16 ps early at FF (``chan_tready``, 326 ps).
- The router leaves the exceptions given with ``-to`` out of the models. In the functional mode these are the bounds from ``clk`` to the TAP and from ``tck`` to the MBIST request synchronizer. Both lie inside the block and are met in its own sign-off, so no port arc depends on them.

The other modes have no model: time them at the top flat, with the netlist, the SPEF and that mode's constraints.

The constraints of each mode are written by the router from the project's file for that mode, with the routed layout and the slow corner loaded. The project's files find registers by pattern and measure the port budgets from the mean clock arrival of the layout. The written files hold the outcome: case analysis on the pins of the TAP's and MBIST's mode registers, and each port budget against the register nearest the mean clock arrival at the slow corner (``-reference_pin``). They source no file and read in any SDC reader. The reasons for the timing exceptions stand in the project's constraints, not in these copies.

Reading the views
-----------------

``make readback`` reads the views as chip integration will, in fresh sessions of the router and of the timer (OpenSTA). A top netlist, ``chip_top``, holds one instance of the block with every pin wired to a top port of the same name. Each session loads the kit's libraries and one corner's model (the router also the LEF views), links the top, applies the port constraints of each mode and reports how each port is constrained. Each block session loads the netlist, one corner's SPEF and one mode's constraints, and runs the timer's setup checks. The check fails on any read error, unknown object, port without a clock, constant, delay or exception, unconstrained endpoint or unparsed line. In the block sessions it also fails on any port bit, other than a clock, a constant or an input that drives nothing, that no timed path starts or ends at. This holds in every mode and in both tools. ``make test-handoff-readback`` shows it failing on a truncated model, an abstract and a netlist without a pin, constraints without one input delay or with a ``source`` line, shift constraints without the reset's input delay, and shift constraints that hold the clock gates' test enables at 1.

.. list-table:: Worst slack in the block sessions, ps (run ``views-1.0``)
   :header-rows: 1

   * - Mode
     - Setup at SS, timer
     - Hold at FF, timer
     - Setup at SS, router
     - Hold at FF, router
   * - ``func``, ``mbist``
     - 39.5
     - 14.4
     - 35.7
     - 14.4
   * - ``shift``, ``capture``
     - 1,810.4
     - 14.4
     - 1,798.3
     - 4.6

The router lists ``cfg_araddr[1:0]`` and ``cfg_awaddr[1:0]`` as unconstrained endpoints, and in ``func`` and ``mbist`` as ports without a timed path. These inputs drive nothing, because the registers are 32-bit words, and the check accepts them for that reason alone.

In ``func`` and ``mbist`` the scan outputs have no arc in the model and no output delay at the top, because the block holds them low by case analysis on its scan-mode register. The check accepts them only where a block session of the same mode shows them constant.

The slacks at the top are finite but negative, because the top's clocks are ideal there and the port budgets of the block's constraints are measured from the block's clock arrival. A top with its own tree times the ports against its latency.

Clock gates in the scan modes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's clock gate (ICGx1_ASAP7_75t_R) describes CLK to GCLK with three arcs: one without a condition, which carries both edges, and two that carry only the falling edge, under the conditions ``ENA + !ENA*SE`` and ``!ENA*!SE``. OpenSTA drops an arc without a condition when case analysis makes the condition of another arc between the same pins true. The timer and OpenROAD's own timing both do this, since both are OpenSTA. With SE held at 1, as scan mode holds every gate, only the falling edge then reaches the gated registers, and every rising-edge register behind a gate is untimed. So is every port whose budget is measured from such a register. Sign-off's timing sessions time these registers, and the router does not drop the arc, so both report them.

The table shows that the tool and its Liberty decide, and neither the form of the netlist nor which constraints are read. It counts the unconstrained endpoints of ``shift`` at SS without parasitics on the release 1.0 layout (run ``views-1.0``). Release 1.0's read-back found 13,299, with 292 of the 300 port bits untimed.

.. list-table:: Unconstrained endpoints in ``shift`` before the fix
   :header-rows: 1

   * - Tool
     - Layout read as
     - Project's ``shift.sdc``
     - Written ``dottyback_shift.sdc``
   * - timer, kit's Liberty
     - netlist
     - 13,138
     - 13,299
   * - OpenROAD, kit's Liberty
     - DEF
     - 13,138
     - 13,299
   * - router, kit's Liberty
     - database or netlist
     - 4
     - 4
   * - timer or OpenROAD, a copy of the kit's Liberty without that condition
     - netlist or DEF
     - 0
     - 0

The 4 are the unread address bits. The project's file leaves 161 fewer endpoints untimed than the written one because, read in the timer, it measures the port budgets from an ungated register, while the written file names the gated register that the router chose.

``make test-handoff-readback`` keeps the smallest case: a buffer, a clock gate and one register behind it, beside one register on the free clock. With SE held at 1 the timer gives the gated register no clock and leaves the input measured from it untimed. With SE left unknown it times both, and the clock reaches the gated register through the gate 52.7 ps after the port at SS.

The constraints of ``shift`` and ``capture`` therefore no longer hold the TAP's scan-mode register. They hold scan mode on each of the 21 logic pins that the register's buffers and inverters reach, and leave the 1,742 clock gates' SE pins unknown. With ENA unknown as well, no condition is true, and the timer keeps the arc that carries both edges. An unknown SE only adds checks: the gates' enable checks under both conditions, and checks on SE itself from the scan-mode register on ``tck``. That register changes only while both resets are asserted, so its paths to SE are bounded to one scan period and have no hold check. A generated clock on each gate's output was tried in the small case and rejected, because the timer starts such a clock at the gate with no source latency and drops the 52.7 ps ahead of it.

.. list-table:: Sign-off timing before and after the change (``signoff run --only timing``)
   :header-rows: 1

   * - Constraints
     - Setup, worst (ps)
     - Hold, worst (ps)
     - Slack items passed
   * - Scan-mode register held at 1 (run ``release-1.0``)
     - +39.5
     - +14.4
     - 84 of 84
   * - Clock gates' SE left unknown in ``shift`` and ``capture`` (run ``views-1.0``)
     - +39.5
     - +14.4
     - 84 of 84

The worst figures are those of ``func`` and ``mbist`` in both runs. After the change, ``shift`` and ``capture`` read +1,810.9 ps of setup at SS and +14.4 ps of hold at FF, and the run's other timing checks passed too (``sdc`` 40 of 40, ``exceptions`` 3 of 3, ``constrained`` 33 of 33, ``clocks`` 44 of 44). The earlier constraints, timed again on this layout in ``func`` and ``shift`` only, gave the same figures. In ``shift`` at SS the change adds exactly the 1,742 SE pins to the setup endpoints (31,833 before, 33,575 after), and the hold endpoints stay at 31,455.

Parasitics
~~~~~~~~~~

Release 1.0 handed off the router's own extraction, and its views read 29.6 ps of setup at SS against sign-off's 39.5 ps. The sign-off command extracts the same layout with OpenROAD and the same rules, with the kit's via resistances. The timer, with the same netlist and the same written ``dottyback_func.sdc`` (drivers, derates and propagated clocks alike), gives:

.. list-table:: Worst setup slack of ``func`` at SS in the timer (run ``views-1.0``)
   :header-rows: 1

   * - Parasitics
     - Setup (ps)
     - Capacitance of all nets (pF)
   * - router's extraction, as in release 1.0
     - 29.57
     - 134.6
   * - router's extraction with the kit's via resistances set
     - 29.57
     - 134.6
   * - sign-off's extraction
     - 39.52
     - 123.6

The router's extractor gives 9% more capacitance than sign-off's with the same rules, and setting the via resistances changes nothing in it. The parasitics alone account for the difference. The views therefore carry the sign-off command's SPEF, copied from the parasitics folder of a sign-off run on the final layout (``make signoff`` makes one before the views), and the constraints and models are written on it. With it, the timer reads 14.41 ps of hold at FF in every mode, as sign-off does (14.4 ps).

The router still reads 4.6 ps of hold in ``shift`` and ``capture`` at FF (6.6 ps in release 1.0), at ``scan_out[15]``, whose budget is measured from a register on ``clk``. On the same SPEF and constraints, both tools have the data arrive at 216.9 ps, but the router places the clock at the reference register at 179.3 ps and the timer at 154.3 ps. Each buffer of that clock path is up to 11 ps slower in the router (``clkbuf_0_clk``, 36.9 against 25.9 ps). This comes from the router's own delay calculation, which the parasitics cannot change, so judge the block's hold by the timer or by sign-off.

Known misses
------------

- Throughput goal: 27,159 lane-cycles per user-subband at steady state (3 lanes x 9,053 cycles) against 22,000. At 9,053 cycles, the 144 user-subbands of a 2 ms SRS period take 1.33 ms, so the block keeps up with the period.
- Testbench mutants: 25 of 30 caught against 26. The control-logic bar is met (16 of 20).
- Precision study: four of its nine channel sets miss its own bound (mean SLNR loss 0.1 dB, 99th percentile 0.5 dB) at the chosen defaults.
- The power and drop figures use zero-delay activity and the macro's typical-only Liberty, so they are estimates.
- The router reads 4.6 ps of hold in ``shift`` and ``capture`` at FF, against 14.4 ps in the timer and in sign-off, because its own delay calculation puts the output budget's reference register 25 ps later (see Parasitics).
- The timing models carry no derate on their clock-to-output arcs and leave the exceptions given with ``-to`` out, as above.
- The testbench runs only ``LANES = 3``.
