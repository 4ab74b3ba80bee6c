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

Repair routing and final database
---------------------------------

The second start (``ECO_ROUTE_KEEP_CLOCK := 0``) removed the wires of
146,838 nets and ended clean at 23:09 after 1 h 58 min of detailed routing
on 14 threads (peak 46.8 GB, up to 16 GB in swap, which made the iterations
slower than the first build's): violations 91,943, 23,660, 20,773, 1,336,
131, 3, 1, 1, 0; 1,769,435 um of wire, 2,257,939 vias. The opens stage
found no net without wires. The final stage's own report (kit's Liberty, SS
alone, its own extraction) read -97.8 ps setup, -1.259 ns TNS and -64.3 ps
hold; the sign-off's figures follow.

What the final database shows (read before the sign-off ended)
----------------------------------------------------------------

OpenROAD sessions on the final database with the sign-off run's SPEF and
Liberty files, as above, in mode ``func``:

- SS: setup -0.25 ns, TNS -31.15 ns, 538 endpoints; no path from
  ``m_axis_tready`` among them. Worst: ``tuser_n[53]`` to
  ``m_axis_tuser[53]`` (-0.25 ns), then ``u_flit_checker/mask_value[15]``
  to ``u_unpacker/decoded_end_at_q[15..17]`` (-0.21 ns), with
  ``fd_slot[*]``, ``present_line``, ``dsk_data[192]`` and ``land_valid``
  the most frequent start points.
- FF: hold TNS -0.21 ns at 46 endpoints, worst -0.01 ns (reported to two
  decimals): scan shift paths inside the egress skid registers,
  ``m_axis_tready`` to ``skid_count[0]``, ``scan_in[9]`` to a block queue
  register. Hold at SS is met.

Both worst setup paths carry HB4 hold cells that add most of the miss:

- ``tuser_n[53]`` to its port runs through ``hold30989`` (0.29 ns, driving
  15.2 fF with 0.36 ns of slew to the output buffer) and ``hold30990``
  (0.14 ns);
- ``mask_value[15]`` to ``decoded_end_at_q[15]`` runs through
  ``u_flit_checker/hold31735`` (0.19 ns), ``hold36197`` (0.11 ns) and
  ``hold31899`` (0.10 ns).

A look-up of these names in the stage databases: none is in
``6_2_route.odb``; ``hold30989``, ``hold30990``, ``hold31735`` and
``hold31899`` are in ``objects/6_3_eco_func.odb``, and ``hold36197`` first
in ``6_4_eco_shift.odb``. The hold cells of the database grew from 6,212
(routed) to 12,701 (after the functional round) and 13,255 (after the
shift round). So:

- the functional round's hold repair, which keeps setup above a 10 ps
  margin on its own estimate, put cells on paths that the routed wires then
  made 200 ps slower than that estimate (a hold cell's new net gets the
  wire load model of short routed hold-cell nets; ``hold30989`` drives a
  long one);
- the shift round still judges setup in mode shift only, and put
  ``hold36197`` on a path that misses func setup.

Neither is mended here.

Sign-off of the final database
------------------------------

Two partial runs on 20aa739 side by side from 23:14, the timing one on 10
jobs and the layout one on 4 (``signoff run --only``; ``routing`` and
``record`` in neither, and coverage and mutants not run again, since the RTL
is the one they passed at 1ffb7e5):

- layout run (``lock,bench,size,equiv,structure,crossings,frozen,placement,
  macros,grid,antenna,power,ir,lvs,gatesim,goals,rebuilt,levels,faults``),
  ended 23:45: every check passes or has nothing to judge; bench 20 of 20,
  gatesim 24 of 24, goals 2 of 2, power 211.9 mW, IR drop 2.14% VDD and
  1.87% VSS.
- timing run (``lock,corners,parasitics,slack,clocks,electrical,sdc,
  constrained,exceptions,drc,rtl``): lock, rtl, drc (3 of 3), parasitics
  and corners pass. Slack fails:

  ========================  ===========================  ===========================
  item                      first repair                 second repair
  ========================  ===========================  ===========================
  setup/func/SS             -261.8 ps, 432 endpoints     -209.3 ps, 288 (15.46 ns)
  setup/func/TT             -50.1 ps, 42                 met
  output_setup/func/SS      -137.3 ps, 59 outputs        -247.9 ps, 249 (15.69 ns)
  output_setup/func/TT      met                          -28.8 ps, 2
  hold, SS                  -15.8 ps, 1                  met
  hold, TT                  -18.8 ps, 2                  -4.0 ps, 5
  hold, FF                  -25.4 ps, 94 (0.622 ns)      -14.3 ps, 45 (0.207 ns)
  setup, shift              met (SS +35.5 ps)            met (SS +29.9 ps)
  ========================  ===========================  ===========================

  Electrical is open on pending rows: slew over 0.32 ns at 38 pins at SS
  (worst 0.361 ns at ``output28058/A``, then hold-cell outputs such as
  ``hold31941/Y`` and ``hold30989/Y``, and ordering-queue link cells), 9 at
  TT and 3 at FF (0.322 ns at ``u_pool_manager/u_order/u_links/_09786_/B1``);
  the leaf buffers of ``core_clk_inner`` are no longer among them.
  ``scan_in[12]`` still has no port buffer.

The project's reports on the same database and SPEF (``make clock-report``,
``make gray-report``): ``core_clk`` 267.7 to 368.6 ps with 101.0 ps of skew
at SS (TT 305.0 and 99.5 ps, FF 274.1 and 101.8 ps; first repair 444.9 and
176.3 ps at SS), ``rx0_clk`` 160.6 ps, other lanes at most 144.5 ps, lane
skews 28.1 to 56.7 ps, SLVT 28.7%; Gray buses pass at SS, worst 278.5 ps
and 83.2 ps of skew with the clock arrivals. ``make scan-sim`` passes 16 of
16 chains, and ``make views`` wrote the hand-off views in 16 minutes.

The timing run ended at 00:51 with "SIGNOFF FAIL ... failed: slack, clocks;
open: electrical". sdc (27 of 27), constrained (19 of 19) and exceptions
(3 of 3) pass. clocks failed on one item only: nothing failed under the
pending row of the ``core_clk`` port register skew, which the first repair
had missed at 110.6 ps, so the row was removed. Its other misses are the
clock pin slew at TT, 68.0 ps at 2 of 25,192 pins in both modes (at most
60), worst at ``u_pool_manager/u_header_queue/entry_data[534]``, under its
pending row.
