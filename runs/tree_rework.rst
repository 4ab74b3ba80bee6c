Two-corner hold repair, SRAM clock buffers and output port buffers
==================================================================

The whole sign-off run of the frozen RTL (record: freeze_signoff.rst) failed
its clocks and left hold at FF (-78.5 ps), slew, 455 unbuffered output ports
and ``core_clk`` skew (124.0 ps at SS) open. This record covers the flow
changes that answer those before detailed routing, and their first run.

Clock estimates against extraction
----------------------------------

``flow/clock_compare.tcl`` reads a database at SS in mode ``func`` and
writes the arrival of each ``core_clk`` register clock pin (the midpoint of
early and late, as ``flow/clock_report.tcl`` takes it) under an estimate and,
given a SPEF, under extraction. It ran on the clean build of the frozen RTL
(flow of 13a2f9b): the placement estimate on ``6_final.odb`` with the
sign-off's ``SS.spef``, and the global route's estimate on ``6_1_grt.odb``
(routed globally again in the same session, as ``global_route.tcl`` does)::

   ESTIMATE=placement INPUT=build/massif_tlrx/6_final.odb \
     SPEF=build/signoff/full/parasitics/SS.spef OUTPUT=build/compare/placement.csv \
     openroad -no_init -exit -threads 3 flow/clock_compare.tcl
   ESTIMATE=global_route INPUT=build/massif_tlrx/6_1_grt.odb \
     OUTPUT=build/compare/global_route.csv \
     openroad -no_init -exit -threads 3 flow/clock_compare.tcl

(with ``PLATFORM_DIR``, ``FLOW_DIR``, ``SLOW_LIBS``, ``SDC_FILES`` and the
layer settings of ``flow/settings.mk`` in the environment). The repair after
global routing changed data cells only, so the pins are the same in both
databases. ``python3 flow/clock_compare.py build/compare/placement.csv``::

   pins 23244
   extracted minus estimate, ps: min -19.7 5% -16.6 mean 2.5 95% 36.1 max 93.5
   estimate: min 271.2 max 343.3 skew 72.1
   extracted: min 258.9 max 398.2 skew 139.3
   region elbow: pins 6756 mean estimate 307.6 extracted 324.1, range estimate 59.5 extracted 118.4
   region inner: pins 4613 mean estimate 309.0 extracted 317.2, range estimate 61.4 extracted 83.3
   region outer: pins 2327 mean estimate 319.6 extracted 318.9, range estimate 33.1 extracted 36.2
   region upper: pins 9548 mean estimate 292.0 extracted 282.8, range estimate 38.5 extracted 51.2

``python3 flow/clock_compare.py build/compare/placement.csv build/compare/global_route.csv``::

   pins 23244
   extracted minus estimate, ps: min -169.4 5% -140.0 mean -9.3 95% 29.9 max 88.2
   estimate: min 268.9 max 512.8 skew 243.9
   extracted: min 258.9 max 398.2 skew 139.3
   region elbow: pins 6756 mean estimate 307.3 extracted 324.1, range estimate 86.4 extracted 118.4
   region inner: pins 4613 mean estimate 369.6 extracted 317.2, range estimate 241.6 extracted 83.3
   region outer: pins 2327 mean estimate 304.3 extracted 318.9, range estimate 37.2 extracted 36.2
   region upper: pins 9548 mean estimate 295.5 extracted 282.8, range estimate 44.3 extracted 51.2

So the global route's estimate is the worse guide to the routed clock: it
puts the inner region 52 ps late on average and 5% of the pins 140 ps or
more too late. Hold repair at global routing therefore answered skew that
routing does not make (the clean build's global route read -57.95 ps of hold
before its repair). The placement estimate misses the other way: the
routed clock is later where the nets run among the SRAMs. The elbow region
came out 16.5 ps later on average and 118.4 ps wide, against 59.5 ps in the
estimate.

Two nets of the elbow show why. Their routed length, read from the database
by ``odb``, against the half perimeter of their pins:

====================================  ====  =========  =========  ========================================
net                                   pins  HPWL (um)  wire (um)  layers (um)
====================================  ====  =========  =========  ========================================
``clknet_2_2__leaf_core_clk_elbow``   12    113.9      241.5      M4 46, M5 128, M6 25, M7 40, 97 vias
``clknet_leaf_25_core_clk_elbow``     22    45.5       143.7      M2 34, M3 64, M4 8, M5 6, M6 2, M7 30
====================================  ====  =========  =========  ========================================

The second carried the clock pin of ``u_payload_bank0_3``; 98 um of it is
on M2 and M3, and its 21 register groups came 93.5 ps later than the
estimate. The egress registers' clock gates (``u_output_gate``,
``u_skid_head_gate``, ``u_skid_tail_gate`` clones) came 58 to 60 ps late;
their clock passes through the first net. On the capture path of
``u_pool_manager/u_egress/tdata_n[149]`` the stage from that net into
``clkbuf_leaf_7_core_clk_elbow`` took 51.0 ps estimated and 87.3 ps
extracted (``report_checks -format full_clock_expanded`` in both
sessions).

The route lengths in the table were read from ``6_final.odb`` with a short
``odb`` script run by hand (not kept in the repository), which summed each
wire segment by layer.

Changes in the flow
-------------------

- ``flow/timing.tcl`` reads the fast Liberty as a second corner, FF, when
  ``FAST_CORNER`` is 1, and gives ``repair_hold``, which frees the kit's HB
  hold cells (barred elsewhere by ``DONT_USE_CELLS``) for hold repair only,
  and ``report_corners``.
- The tree stage repairs setup at SS alone (``cts_repair.tcl``), then hold at
  SS and FF in each mode (``cts_hold.tcl``, ``5_6_hold`` for ``func`` and
  ``5_7_shift_hold`` for ``shift``). With both corners loaded, the setup
  repair of the first attempt had not ended after 40 minutes and was
  stopped; at SS alone it took about 30.
- Each ``core_clk`` SRAM clock pin gets a buffer of its own beside the macro
  (``sram_clk_buf*``, ``CLOCK_LEAF_BUFFER``), fed from the net above the
  nearest leaf net, in place of the far end of that leaf net. The lane
  clocks' write pins stay on their leaf nets, since a buffer beside the SRAM
  would stand outside the lane's fence.
- Global routing buffers every output port (``buffer_ports -outputs``), repairs
  slew and capacitance with a 20% margin and setup with a 20 ps margin on its
  own parasitics, and hold at SS on placement parasitics, for the reasons in
  the section above. Running its hold repair on the global route's
  parasitics at SS and FF was tried first on the placement of ``build/next``:
  before repair it read -137.7 ps of hold at SS and -151.2 ps at FF
  (TNS -68.9 ns), and the repair, which routes each hold buffer's nets again,
  had not ended after about 30 minutes, so it was stopped.
- The repair rounds after routing (``eco.tcl``) take both corners from
  ``timing.tcl`` and use ``repair_hold``.

Tree stage
----------

The placement of ``build/next`` (the synthesis naming fix, flow of b65c243)
went through the tree stage of this flow in ``build/cts3``, 8 to 12 threads.
The first three steps ran under make; after the setup repair was split from
hold repair, the last three ran by hand with make's own commands (from
``make -n cts``). The tree is the one of ``build/next`` (the same leaf nets
in ``5_3_tree.log``), with 36 SRAM clock buffers added. The region balance
(``5_4_balance.log``)::

   core_clk upper: 9703 registers, 2 delay buffers, mean latency 286.5 ps
   core_clk elbow: 6499 registers, 0 delay buffers, mean latency 290.1 ps
   core_clk inner: 4621 registers, 1 delay buffers, mean latency 292.4 ps
   core_clk outer: 2398 registers, 2 delay buffers, mean latency 298.0 ps

Setup repair at SS (``5_5_repair.log``)::

   before repair, default: setup WNS -266.1 ps TNS -80797.7 ps hold WNS -126.5 ps TNS -27431.3 ps
   [WARNING RSZ-0062] Unable to repair all setup violations.
   after setup repair, default: setup WNS -4.3 ps TNS -12.6 ps hold WNS -126.5 ps TNS -27431.3 ps
   after legalization, default: setup WNS -4.2 ps TNS -12.0 ps hold WNS -126.5 ps TNS -27431.3 ps

Hold repair in ``func`` at SS and FF (``5_6_hold.log``). The same database
reads -12.2 ps of setup at SS in this two-corner session against -4.2 ps in
the one-corner session before; the cause was not looked into::

   before hold repair, SS: setup WNS -12.2 ps TNS -170.8 ps hold WNS -126.5 ps TNS -27416.4 ps
   before hold repair, FF: setup WNS 170.3 ps TNS 0.0 ps hold WNS -89.6 ps TNS -32668.3 ps
   [INFO RSZ-0046] Found 6265 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6532 hold buffers.
   after legalization, SS: setup WNS -12.2 ps TNS -170.7 ps hold WNS 14.9 ps TNS 0.0 ps
   after legalization, FF: setup WNS 170.3 ps TNS 0.0 ps hold WNS 4.2 ps TNS 0.0 ps

Hold repair in ``shift`` (``5_7_shift_hold.log``)::

   before hold repair, SS: setup WNS 70.8 ps TNS 0.0 ps hold WNS -27.8 ps TNS -240.2 ps
   before hold repair, FF: setup WNS 323.4 ps TNS 0.0 ps hold WNS -27.1 ps TNS -238.5 ps
   [INFO RSZ-0032] Inserted 6 hold buffers.
   after legalization, SS: setup WNS 70.8 ps TNS 0.0 ps hold WNS 24.0 ps TNS 0.0 ps
   after legalization, FF: setup WNS 323.4 ps TNS 0.0 ps hold WNS 5.0 ps TNS 0.0 ps

The flow of b65c243 had repaired hold at SS only here, with 1,666 buffers.
The clock report on ``5_cts.odb`` with placement parasitics
(``make clock-report FLOW_BUILD=build/cts3 CLOCK_REPORT_DB=build/cts3/5_cts.odb``),
at SS::

   clock apb_clk sinks 91 min 76.7 mean 78.8 max 81.4 skew 4.7 unclocked 0
   clock core_clk sinks 23221 min 269.5 mean 289.9 max 313.0 skew 43.5 unclocked 0
   clock rx0_clk sinks 466 min 108.9 mean 117.5 max 138.5 skew 29.6 unclocked 0
   clock rx1_clk sinks 466 min 107.2 mean 117.0 max 139.5 skew 32.2 unclocked 0
   clock rx2_clk sinks 466 min 106.9 mean 116.9 max 132.7 skew 25.8 unclocked 0
   clock rx3_clk sinks 466 min 107.8 mean 117.5 max 130.5 skew 22.7 unclocked 0
   slvt 31.86 cells 150821

By the comparison above, the routed skew of ``core_clk`` is to be expected
well above this estimate, most of all in the elbow and inner regions.

Global routing
--------------

``make grt FLOW_BUILD=build/cts3 THREADS=12`` on that tree (flow of 8767a4b,
``6_1_grt.log``). Port and fanout buffers first, on placement parasitics::

   [INFO RSZ-0038] Inserted 1147 buffers in 4 nets.
   [INFO RSZ-0028] Inserted 689 BUFx2_ASAP7_75t_R output buffers.
   [INFO RSZ-0038] Inserted 6 buffers in 6 nets.

Global routing took 12 min 17 s and ended without overflow (2,140,719 um,
37.69% of the derated resources; M2 52.79%, M3 57.56%). Its own estimate,
then the repairs::

   global route, default: setup WNS -180.2 ps TNS -72459.6 ps hold WNS -72.2 ps TNS -1924.2 ps
   [INFO RSZ-0034] Found 635 slew violations.
   [INFO RSZ-0038] Inserted 1114 buffers in 591 nets.
   after repair_design, default: setup WNS -180.2 ps TNS -45364.4 ps hold WNS -72.2 ps TNS -1966.7 ps
   [INFO RSZ-0094] Found 2091 endpoints with setup violations.
       final |       6 |     383 |       88 |      4 |    26 |    +0.0% |   17.404 |   -20458.3 |        0.0 |      3 | ...
   [WARNING RSZ-0062] Unable to repair all setup violations.
   after setup repair, default: setup WNS 17.4 ps TNS 0.0 ps hold WNS -72.2 ps TNS -1966.7 ps
   placement estimate, default: setup WNS 4.2 ps TNS 0.0 ps hold WNS 3.6 ps TNS 0.0 ps
   [INFO RSZ-0032] Inserted 2 hold buffers.
   after hold repair (placement estimate), default: setup WNS 4.2 ps TNS 0.0 ps hold WNS 6.1 ps TNS 0.0 ps
   after legalization, default: setup WNS 17.4 ps TNS 0.0 ps hold WNS -72.2 ps TNS -1924.6 ps

``RSZ-0062`` refers to the 20 ps setup margin: the repair reached +17.4 ps on
the global route's parasitics. The last line's hold is the global route's
estimate, which the section above found a poor guide to the routed clock;
on placement parasitics hold at SS is +6.1 ps. Hold at FF is not measured by
this stage (one corner); a scratch session with both corners on
``6_1_grt.odb`` and placement parasitics read::

   6_1_grt, placement estimate, SS: setup WNS 4.7 ps TNS 0.0 ps hold WNS 6.1 ps TNS 0.0 ps
   6_1_grt, placement estimate, FF: setup WNS 180.9 ps TNS 0.0 ps hold WNS -11.4 ps TNS -91.7 ps

so the global route's repairs left a few FF hold misses for the repair
rounds after routing. ``report_check_types`` after the repair printed no
slew or capacitance violator.

Detailed routing
----------------

``make route FLOW_BUILD=build/cts3 THREADS=14`` started on that database with
nothing else on the machine. The machine was replaced before it ended, and
its result was lost.

Clean rebuild
-------------

On the new machine every stage from synthesis ran again from the files of
4b389c8 (``make grt THREADS=14``, ``build/massif_tlrx``), in 1 hour 33
minutes: synthesis 6 minutes (146,113 cells), floorplan and grid 2,
placement 34, tree stage 27, global routing 23. Each figure equals that of
the builds above to the last digit: placement ``worst slack max -46.77``,
``tns max -161.79``; the same region means; setup -4.2 ps after the tree's
repair; 6,532 and 6 hold buffers with the same slacks; at global routing
2,140,719 um without overflow and the same repair figures::

   after setup repair, default: setup WNS 17.4 ps TNS 0.0 ps hold WNS -72.2 ps TNS -1966.7 ps
   after hold repair (placement estimate), default: setup WNS 4.2 ps TNS 0.0 ps hold WNS 6.1 ps TNS 0.0 ps

So the flow repeats from its committed files at 14 threads, and
``build/cts3`` (placement copied from another build, tree steps run by hand
with make's commands) was the flow's own result. Detailed routing
(``make route THREADS=14``) started on it about three and a half hours after
global routing ended, too late to end within the session, and was stopped
after about 25 minutes, in its first iteration at 47.2 GB (1.8 GB in swap).

Layer use at global routing
---------------------------

The global route of this build (``6_1_grt.log``) leaves the upper layers
nearly idle while M2 and M3 carry most of the demand::

   M2             1377660        727280           52.79%             0 /  0 /  0
   M3             1878720       1081481           57.56%             0 /  0 /  0
   M4             1450597        503021           34.68%             0 /  0 /  0
   M5             1452792        410705           28.27%             0 /  0 /  0
   M6              982646        228757           23.28%             0 /  0 /  0
   M7              985027        112232           11.39%             0 /  0 /  0

and the first iteration of the frozen RTL's detailed routing (record:
freeze_signoff.rst) spent most of its 90,075 violations on M2 (end-of-line
keep-outs, shorts, spacing), with 2.5 of its 3.1 hours in the first three
iterations. ``ROUTE_LAYER_ADJUSTMENTS`` (``flow/route_layers.tcl``) sets
single layers' shares after the flat ``ROUTE_ADJUSTMENT``, so that global
routing moves demand off M2 and M3. A trial with ``M2 0.5 M3 0.4`` on this
build's tree (``make grt FLOW_BUILD=build/layers THREADS=14
"ROUTE_LAYER_ADJUSTMENTS=M2 0.5 M3 0.4"``, ``build/layers/logs/6_1_grt.log``)
ended without overflow and moved a quarter of M2's demand up::

   M2              913299        537807           58.89%             0 /  0 /  0
   M3             1438477        929271           64.60%             0 /  0 /  0
   M4             1450597        647556           44.64%             0 /  0 /  0
   M5             1452792        576253           39.67%             0 /  0 /  0
   M6              982646        296063           30.13%             0 /  0 /  0
   M7              985027        184968           18.78%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2225770 um
   [INFO GRT-0303] Global routing runtime = 00:10:26
   global route, default: setup WNS -456.9 ps TNS -185466.9 ps hold WNS -59.8 ps TNS -1135.4 ps
   [INFO RSZ-0038] Inserted 1627 buffers in 841 nets.
   after setup repair, default: setup WNS -18.6 ps TNS -90.0 ps hold WNS -59.8 ps TNS -1133.0 ps
   after hold repair (placement estimate), default: setup WNS -33.6 ps TNS -190.3 ps hold WNS 6.1 ps TNS 0.0 ps

Against the default (M2 727,280 and M3 1,081,481 of demand, 2,140,719 um,
5 minutes, -180.2 ps before repair, 1,114 slew buffers, +17.4 ps after), M2
carries 26% less and M3 14% less, for 4% more wire, twice the global
routing time, 513 more slew buffers and a setup result 36 ps worse on the
global route's parasitics. Whether the lighter M2 shortens detailed routing
enough to pay for that was not measured (no detailed route of it ran). The
setting stays empty.

Clock balance step for the repair rounds
----------------------------------------

``flow/clock_skew.tcl`` gives the repair rounds a step ``skew``: each group
of ``core_clk`` registers behind one driver whose mean late arrival lies more
than ``ECO_SKEW_WINDOW`` before the mean of all gets up to ``ECO_SKEW_LIMIT``
delay buffers ahead of that driver. It has run only in a scratch session on
``build/cts3/5_cts.odb`` with placement parasitics at SS, called twice with a
window of 20 ps, a step of 18 ps and a limit of 4::

   before, default: setup WNS -20.9 ps TNS -65.8 ps hold WNS 14.3 ps TNS 0.0 ps
   pad_early_clock_groups: core_clk mean 313.0 ps over 23221 registers; 16 of 3103 groups padded with 16 buffers, 18 groups over 20 ps late left alone
   after, default: setup WNS -20.9 ps TNS -66.2 ps hold WNS 5.2 ps TNS 0.0 ps
   pad_early_clock_groups: core_clk mean 313.0 ps over 23221 registers; 7 of 3103 groups padded with 7 buffers, 18 groups over 20 ps late left alone

(The first attempt stopped at the second call, since buffer names were
counted from zero in each call; names are now checked against the database.)
The padding costs hold where the padded registers capture (14.3 to 5.2 ps at
SS here), which the hold repair after it has to answer. The step is not in
``ECO_FUNC_STEPS`` until it has run on a routed database.

Routing of the repair rounds
----------------------------

``flow/eco_route.tcl`` now keeps the wires of the nets that the repair rounds
left alone (``ECO_ROUTE_ALL := 0``) and routes only the nets that
``eco.tcl`` stripped; ``ECO_ROUTE_ALL := 1`` gives the earlier behaviour,
every signal net again from the guides. The earlier failure with old wires
kept followed 13,380 repair buffers; with hold repaired at both corners in
the tree stage the rounds should touch far fewer nets. Neither mode has run
on a routed database.
