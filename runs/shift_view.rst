Clock gates in the shift view, and a second repair of the mended RTL
=====================================================================

The mended RTL's final database (second build of the record "Build of the
mended RTL") missed setup in mode ``func`` by 261.8 ps at SS, hold in both
modes by up to 25.4 ps at FF and the slew limit at six leaf buffers of
``core_clk_inner``. This record gives the cause found for the first two, the
flow changes of c131b0a, and the repair rounds, repair routing and sign-off
that followed from the routed database (``6_2_route.odb``) of that build.

What was read
-------------

OpenROAD sessions, one a mode and corner, read the sign-off run's final
database, its SPEF and its Liberty files and sourced the project's SDC in
the same order (``report_checks -format summary`` over every violating
endpoint, and the paths through the two shift-round hold cells). In mode
``func`` at SS, 432 endpoints miss setup:

- 161 start at ``m_axis_tready`` and end at the enables of egress clock-gate
  clones, worst -261.8 ps, through ``hold36772`` and
  ``u_pool_manager/u_egress/hold36773``;
- the rest start at registers: ``u_flit_checker/fd_slot[*]`` to
  ``mask_byte[*]`` (up to -130 ps), ``u_unpacker/up_event_valid[0]``,
  ``u_deskew/dsk_data[224..230]`` into the line CRC and syndrome, and the
  egress output registers to ``m_axis_tuser[*]`` (-140 ps at bit 240).

So removing the two hold cells alone would have left setup missed by about
140 ps. The repair round had estimated -78.6 ps before the repair routing.

Cause: the kit's clock-gate views under a held scan enable
----------------------------------------------------------

Each ICG cell of the kit's sequential Liberty has its CLK to GCLK arc under
``when : "(ENA) + (!ENA * SE)"``. The sign-off times the gated registers in
both modes. The flow read the kit's files as they are, and in mode ``shift``
(``scan_en`` and ``test_mode`` held at 1) its timing passed no clock through
the gates. Two sessions on the old final database at FF in mode ``shift``,
alike but for the sequential Liberty files:

==============================  ====================  ===============================
Liberty                         hold TNS              register for the port budgets
==============================  ====================  ===============================
kit's files                     -0.03 ns              ``u_pool_manager/u_header_queue/entry_valid[1]``
condition dropped on GCLK arc   -0.62 ns              ``u_unpacker/u_checkpoint/entry_carry[490]``
==============================  ====================  ===============================

The second row has the sign-off's reference register (``at_mean_arrival``,
the register nearest the mean clock arrival) and its hold misses. With the
kit's files the shift repair round therefore:

- took the port budgets from a register that the clock reaches early
  (``u_pool_manager/g_bank[1].u_block_list/fetched[2]`` at 165.6 ps at FF in
  its log), so that input hold looked 77 ps worse than it is, and put the two
  hold cells on ``m_axis_tready``; it judged setup in mode shift only;
- did not see the hold misses at gated registers, which the sign-off found
  (94 endpoints at FF, on scan inputs and flop-to-flop paths).

Flow changes (c131b0a)
----------------------

- ``flow/icg_liberty.py`` writes run-time copies of the sequential Liberty
  files with that one condition dropped from each ICG cell's GCLK arc (the
  pulse width checks and power groups keep theirs). The repair rounds read
  them; the stages before read the kit's files, and their shift views keep
  the fault (listed in the README). ``make icg-liberty-check`` runs it on a
  hand-written case and sees it stop on a gate without the condition.
- The clock split of the repair round also takes clock nets whose buffer or
  inverter inputs see more than 250 ps at SS (``CLOCK_SPLIT_BUFFER_PS``).
- The functional round runs ``setup`` (sizing, buffering, cloning) after
  ``vt``, since the repair routing routes every signal net again anyway.
- The repair routing keeps the wires of clock nets that the rounds left
  routed (``ECO_ROUTE_KEEP_CLOCK``): routing every clock net again had moved
  the ``core_clk`` sinks by -30.5 to +17.7 ps.

Repair rounds
-------------

``make final THREADS=14`` at c131b0a, from the routed database of the second
build (its stamps up to detailed routing were unchanged). Functional round
19:58 to 20:14, shift round to 20:22 (log dates). Estimates with the rounds'
extraction, and a wire load model on the nets they create:

=====================================  =================  ================
step (func round)                      SS setup, TNS      hold SS / FF
=====================================  =================  ================
before                                 -92.9 ps, -5.08 ns -87.0 / -100.5 ps
clock split (31 nets)                  -82.9 ps, -9.41 ns -123.6 / -131.2 ps
design                                 -82.9 ps, -9.37 ns same
vt (152 swaps)                         -70.7 ps, -4.16 ns same
setup (100 upsized, 12 swaps)          -71.0 ps, -2.65 ns same
hold, mend                             -71.0 ps, -4.41 ns +17.8 / -7.0 ps
=====================================  =================  ================

The round added 6,552 cells, resized 71 and swapped 138, and left 6,512
nets to route. The split took the three clock nets with slow buffer inputs
(``clknet_1_1__leaf_core_clk_inner``, 387.1 ps, 11 of 22 leaf buffers to a
twin; ``clknet_2_3__leaf_core_clk_elbow``, 275.5 ps; ``clknet_2_2__leaf_core_clk_elbow``,
258.7 ps) besides 28 nets of late port registers or slow register pins.

The shift round, now with the gated registers clocked, found 157 hold
endpoints at FF (69 data, 86 scan, 2 SRAM; worst -45.9 ps at
``u_flit_checker/recheck_result[17]``) where the first build's round had
found 123 led by ``m_axis_tready`` paths, and 18 at SS. It inserted 554
hold buffers and ended at +13.3 ps (SS) and +8.0 ps (FF), setup in shift
+37.8 ps at SS.

Repair routing with the clock wires kept (stopped)
--------------------------------------------------

The first start of the repair routing kept the wires of 3,508 clock nets
(``ECO_ROUTE_KEEP_CLOCK := 1``) and removed those of 143,330 other nets.
Pin access took 4 min 26 s as before, but the first iteration ran far
behind the first build's, which had routed the clock nets again:

=========  ====================  ====================
share      clock wires kept      clock routed again
=========  ====================  ====================
20%        163,684 (6.5 min)     19,495 (5.1 min)
50%        296,203 (16.9 min)    38,988 (11.8 min)
70%        426,383 (28.3 min)    56,904 (18.9 min)
=========  ====================  ====================

The make output carried 512 router warnings "marker bloat 4x width but
could not find two grids to add marker cost", all with a kept clock net as
their source (162 on ``clknet_leaf_14_core_clk_upper``), so the router
could not price the violations against the fixed clock wires. At 45 GB it
was stopped at 21:02, and the stage was started again with
``ECO_ROUTE_KEEP_CLOCK := 0`` (every signal net routed again, as in the
first build); that commit's stamps left both repair rounds as they were.
