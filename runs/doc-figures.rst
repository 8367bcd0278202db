Document figures: subband intervals, register latencies and the reciprocal's precision
=======================================================================================

Run ``doc-figures`` checks figures of the interface and the plan against the RTL of commit ``7d11f72``, which this
run did not change. It has three parts: streams of the second testbench's ``throughput`` run on new channel sets, the
same testbench with a probe beside it for the latencies (4 runs), and the model's reciprocal square root over its inputs.

Subband intervals
-----------------

The interface bounded the mean interval at ``LANES`` 3 by 72,480 cycles in the steady state and a single interval by
a few dozen cycles more. The ``throughput`` case has every served user present, so it could not show what absent users
do. Each stream below uses ten channel sets drawn with the model's case source (``Source`` and ``user`` of
``model/gen_cases.py``): each of the 16 slots is absent with chance p, else a Gaussian user at a level drawn from 0
to 30 dB. The results come from ``render_results`` and ``steady_files`` with the default configuration (``SERVED``
8, ``ITERATIONS`` 8, ``NOISE_FLOOR`` 0, ``DIAG_FLOOR`` 12), and are written as ``tests/cases/throughput`` of a scratch
folder in ``build/doc-figures``. The testbench then runs from that folder, so that it reads them in place of the
committed case:

.. code-block:: text

   $(SIMULATOR) -f two_user.f --top two_user_tb +test=throughput +period_ns=1.0172

``two_user.f`` lists the design's files, the memory model, the ingress probe, ``tb/dottyback_tb_pkg.sv`` and
``tb/two_user_tb.sv``, as ``tests/run_bench.py`` writes them. Streams of eleven subbands use the ten sets and set 0
again. Streams of twenty subbands use the ten sets and then the ten in a shuffled order. Their run of about 1.43
million cycles passes the bench's own watchdog of 900,000, so a second top module, ``watchdog_override``, raises
``two_user_tb.watchdog_limit`` to 4,000,000 after the test has set it. The steady intervals are those that the bench's window takes, from the end of subband 1 to the end of
the subband before the last (8 intervals in eleven subbands, 17 in twenty).

.. code-block:: text

   791678  throughput: subbands 5 to 6, 71556 cycles, 8944.5 a user-subband
   791678  throughput: subbands 6 to 7, 84702 cycles, 10587.8 a user-subband
   791678  throughput: subbands 7 to 8, 58525 cycles, 7315.6 a user-subband
   1440930  throughput: 9093.7 cycles per user-subband over subbands 2 to 18 at 3 lanes
   ERROR at cycle 1440930: throughput: 9093.7 cycles per user-subband, over the interface's 9060

.. list-table:: Steady intervals, in cycles
   :header-rows: 1

   * - Streams
     - Absent slots
     - Single intervals
     - Mean over 8 consecutive
     - Mean over 17 consecutive
   * - 25 of eleven subbands (seeds 1 to 25)
     - p 0.1, 0.25 or 0.4, served slots included
     - 57,086 to 86,113
     - 69,742 to 73,483 (6 of 50 windows over 72,480)
     -
   * - 16 of twenty subbands (seeds 31 to 46)
     - p 0.25 or 0.4, served slots included
     - 56,732 to 85,974
     - 69,613 to 73,740 (37 of 160 over 72,480)
     - 70,691 to 72,750 (2 of 16 over 72,480)
   * - 8 of twenty subbands (seeds 51 to 58)
     - p 0.4 among the neighbor slots only
     - 72,299 to 72,503
     - 72,376 to 72,435
     - 72,394 to 72,425

With every served user present, the intervals stay within a few dozen cycles of each other and the mean over four
or more consecutive intervals stayed at most 72,446, so the interface's bound holds there over eight. Where served
users have no channel, their zero weights end early, and intervals of about 58,000 and 85,000 cycles appear, mostly
one after the other. The mean over a window then depends on how many of each it holds, and it passed 72,480 even over
seventeen intervals. The interface now states the bound over eight consecutive intervals while every served user has
a channel, and the spread and these figures where some have none. The weights were right in every stream. The only
errors were the bench's throughput checks (20 of 49 streams), which compare with the cycle model's figure for
present users and with the interface's 9,060.

Latencies
---------

A probe module, a second top beside ``two_user_tb``, printed the clk cycle of each port event, counter change,
``set_release`` pulse and change of ``chan_tready``, ``CONTROL.ENABLE`` and the clear toggle, in the runs
``throughput`` (on the first stream above), ``clamp_floor``, ``short_late`` and ``stall_out``. All four passed. The
probe samples at the rising edge, so it sees each register one cycle after the edge that writes it.

.. list-table:: Latencies, in clk cycles
   :header-rows: 1

   * - Path
     - RTL
     - Probe runs
     - Interface
   * - Last beat of a discarded packet to ``SHORT_COUNT``, its reg_clk copy
     - 1, then 2 or 3
     - +2, then +4 (4 packets)
     - within 24
   * - Last weight beat to ``SUBBAND_COUNT`` and ``ZERO_COUNT``, the copy
     - 1, then 2 or 3
     - +2, then +3 or +4
     - within 24
   * - Clamped pivot to ``PIVOT_COUNT``, the copy
     - thousands of cycles ahead of the user's first weight beat
     - 133 pivots, copy 1 or 2 after the counter
     - by the first weight beat + 24
   * - Writing reg_clk edge to the cleared counters, the copy
     - 1, then 2 (``cfg_irq`` 4)
     - not seen (counters were 0)
     - within 12
   * - Read data against the edge on which ``cfg_rvalid`` rises
     - 3 cycles old
     - not probed
     - at most 6 old
   * - ``CONTROL.ENABLE`` to ``chan_tready``
     - 1
     - +1
     - within 3
   * - Last weight beat of the subband that frees a set to ``chan_tready``
     - rises before that beat
     - 14 or 15 cycles before it (throughput, stall_out)
     - at the latest +8

The bounds are those the interface states, and the RTL meets them with room to spare.

Reciprocal square root
----------------------

The model's ``rsqrt`` (the plan's steps 1 to 4, which ``rtl/rsqrt_unit.sv`` computes with the same table and the
same shifts) was run over every P from 1 to 65,535 and over 200,000 random P up to 2^40. The largest relative error
of y * 2^(-t-22) against 1/sqrt(P) was 3.41e-4 at P = 17,399 (3.37e-4 among the random P), about 11.5 bits. The plan
said about 14 bits and now says about 11.

Not run
-------

No stream ran at ``LANES`` 4 or 5, so the interface leaves their interval unspecified. No stream had clamped
pivots, short packets or a held weight stream together with the interval measurement. The read latency and the
clear were read from the RTL and not probed, because no run cleared counters that were not already zero. The
probe, the channel-set generator and the watchdog override stayed in the build folder and are not part of the
project.
