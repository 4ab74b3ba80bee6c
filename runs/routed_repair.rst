Routed repair of the current flow
=================================

The machine was new again, so the flow was run from synthesis with the
committed files (stage files of 472d3a6; the repair stage of 18dca22, which
adds the hold report by endpoint kind). A script outside the repository ran
``make place``, ``make cts`` and ``make grt`` (14, 14 and 7 threads), then
``make route THREADS=14`` and ``make final THREADS=14`` with ``-o`` on the
finished stages, and then the sign-off's timing, clock, electrical and DRC
checks on the final database.

Stages to detailed routing
--------------------------

Stage times from the log files' dates: synthesis 5 min, floorplan and grid
2, placement 34, tree 25, global routing 19 (7 threads, beside the trial
below). Every figure equals that of the earlier builds (records:
tree_rework.rst, rebuild_route.rst) to the last digit: placement ``worst
slack max -46.77``; tree hold +14.9 ps at SS and +4.2 ps at FF after
legalization with 6,532 hold buffers; global routing 2,140,719 um, setup
+17.4 ps on its own parasitics and hold +6.1 ps at SS on placement
parasitics.

A global routing with ``ROUTE_LAYER_ADJUSTMENTS = "M2 0.5 M3 0.4"`` ran beside
it on the same tree database (``build/layers``, 7 threads) and repeated the
earlier trial's figures (record: tree_rework.rst): 2,225,770 um, no
overflow, setup -456.9 ps before repair and -18.6 ps after, against -180.2
and +17.4 ps for the default. Its detailed routing was not run: two detailed
routings do not fit in 48 GB, and the default's routing leads to the repair
stage, whose figures this record needed more.

Detailed routing
----------------

``detail_route.tcl`` on 14 threads, alone, with 48 GB of swap (not part of
the repository). The router repeated the earlier routing exactly (91,028,
23,676, 20,247 and 1,061 violations in the first four iterations, clean at
the end, 1,795,349 um, 2,235,448 vias, 892,763 fillers, peak 46.8 GB), in
1 h 22 min against 2 h 51 min on the previous machine:

.. code-block:: text

   [INFO DRT-0267] cpu time = 04:11:15, elapsed time = 00:20:07, memory = 43168.79 (MB), peak = 46791.30 (MB)
   [INFO DRT-0267] cpu time = 04:55:16, elapsed time = 00:26:04, memory = 36793.83 (MB), peak = 46791.30 (MB)
   [INFO DRT-0267] cpu time = 15:53:18, elapsed time = 01:21:51, memory = 36597.81 (MB), peak = 46791.30 (MB)

(the first and second iterations, then the whole routing). Up to 20 GB of
swap was in use during the second iteration.

Hold misses after routing
-------------------------

The functional repair round (``6_3_eco_func.log``) read the routed database
as before (setup -44.2 ps at SS, hold -80.2 ps at SS and -81.5 ps at FF) and
now sorts the hold misses by the kind of pin they end on
(``flow/hold_classes.tcl``):

.. code-block:: text

   hold misses at SS: 81 endpoints
     scan      56 endpoints, worst -80.2 ps at u_pool_manager/g_block_queue[1].u_block_queue/entry_data[165]$_DFF_P_/SI
     data      25 endpoints, worst -36.2 ps at u_unpacker/up_event_class[7]$_DFF_P_/D
   hold misses at FF: 1864 endpoints
     scan     687 endpoints, worst -81.5 ps at u_pool_manager/g_block_queue[1].u_block_queue/entry_data[667]$_DFF_P_/SI
     data     847 endpoints, worst -70.0 ps at u_unpacker/up_event_class[7]$_DFF_P_/D
     sram     146 endpoints, worst -57.5 ps at u_pool_manager/u_payload_bank0_0/u_macro/wdata_in[0]
     port     183 endpoints, worst -18.0 ps at m_axis_tuser[180]
     gate       1 endpoints, worst -1.1 ps at u_unpacker/u_output_gate/u_cell_clone19/ENA

Both worst paths end in the first block queue's registers and are late on
the capture clock, not short on data. At SS the launch is ``scan_in[8]``
(input delay counted from the mean register arrival, 310 ps) and the capture
clock reaches the register at 421.8 ps; the stage into
``clkbuf_leaf_28_core_clk_elbow`` alone takes 127.4 ps. At FF the launch is
a header-queue register clocked at 206.0 ps and the capture register is
clocked at 318.9 ps, with 113.8 ps in the stage into
``clkbuf_leaf_29_core_clk_elbow``; the data path is one scan link (33.3 ps).
Both stages hang on ``clknet_2_3__leaf_core_clk_elbow``.

Clock estimate against extraction, net by net
---------------------------------------------

``flow/clock_compare.tcl`` now renames cells as the repair stage does
(``RENAME_CELLS=1``), so that it reads the repair round's SPEF of the routed
database, and writes each ``core_clk`` net's wire stage (the arrival at each
sink minus the arrival at its driver) under the placement estimate and under
extraction (``NETS_OUTPUT``). On ``6_2_route.odb`` with
``objects/6_3_eco_func.spef`` at SS (3 min on 2 threads, beside the repair
round), ``python3 flow/clock_compare.py`` gave:

.. code-block:: text

   pins 23241
   extracted minus estimate, ps: min -22.8 5% -19.6 mean 2.5 95% 52.6 max 115.9
   estimate: min 271.7 max 333.8 skew 62.1
   extracted: min 261.7 max 422.1 skew 160.4
   region elbow: pins 6507 mean estimate 306.9 extracted 330.8, range estimate 46.4 extracted 139.7
   region inner: pins 4627 mean estimate 308.3 extracted 315.5, range estimate 54.3 extracted 87.5
   region outer: pins 2400 mean estimate 320.4 extracted 320.3, range estimate 26.1 extracted 31.3
   region upper: pins 9707 mean estimate 290.5 extracted 277.0, range estimate 38.8 extracted 47.0

Over the 3,316 nets the longest stage grew by 0.4 ps at the median and 2.2 ps
at the 95th percentile, so the estimate holds for almost every net; a few
nets carry the skew (longest stage, estimated against extracted, ps):

===================================================================  =====  =========  =========
net                                                                  sinks  estimate   extracted
===================================================================  =====  =========  =========
``clknet_2_3__leaf_core_clk_elbow``                                  16     11.9       72.2
``u_pool_manager/g_block_queue[0].u_block_queue/g_entry[2].entry_clk_clone14``  16     3.3        59.5
``clknet_2_2__leaf_core_clk_elbow``                                  24     20.5       69.6
``u_pool_manager/g_block_queue[0].u_block_queue/g_entry[2].entry_clk_clone11``  8      1.9        34.4
``clknet_2_1__leaf_core_clk_elbow``                                  11     28.0       53.4
``clknet_leaf_18_core_clk_inner``                                    21     6.5        24.9
===================================================================  =====  =========  =========

Their routes, read from ``6_2_route.odb`` with a short ``odb`` script run by
hand (not kept in the repository):

- ``clknet_2_3__leaf_core_clk_elbow``: 199.9 um (M4 67.4, M5 115.3, M6 13.2,
  M2 and M3 4.0) and 105 vias (45 of them V4) for 16 sinks over about 40 by
  50 um, six of them SRAM clock buffers; the SPEF's resistors sum to
  5,281 ohm, about what the platform's per-layer and per-cut figures give for
  that route (3.8 kohm of wire, 1.6 kohm of cuts).
- ``clknet_2_2__leaf_core_clk_elbow``: 227.6 um (M4 72.9, M5 139.5) and 133
  vias for 24 sinks.
- ``g_entry[2].entry_clk_clone14``, a clock gate's leaf net: 138.7 um, of
  which 98.8 um on M3 and 33.7 um on M2, with 65 V2 cuts, for 16 registers in
  two groups 17 um apart. Leaf nets are not held to ``CLOCK_MIN_LAYER``: in
  OpenROAD's source (``GlobalRouter::getNetLayerRange`` and the resizer's
  placement estimate, read in the public repository, not traced in this
  build) the clock layers and the clock wire figures apply only to nets that
  ``isNonLeafClock`` accepts, so a leaf net is estimated with the signal wire
  figures and routed from M2 up.

So the routed skew comes from a handful of long level-2 nets of the elbow
region, routed among the SRAMs with many layer changes, and from clock-gate
leaf nets whose registers lie apart. Why the estimate of the level-2 nets is
so much lower than a route of plausible length was not found; the number of
cuts (about half a via per micron) is one part of it. The tree stage has not
been changed for this yet.

Repair rounds
-------------

The functional round (``ECO_FUNC_STEPS = design vt hold``, SS and FF on the
extracted routed database) repeated the previous session's first two steps
(record: rebuild_route.rst; 6 slew buffers, 251 threshold swaps, setup
-38.2 ps at SS, TNS -0.74 ns) and then repaired hold with a margin of 8 ps:

.. code-block:: text

   [INFO RSZ-0046] Found 5828 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5333 hold buffers.
   after hold, SS: setup WNS -38.2 ps TNS -993.0 ps hold WNS 23.8 ps TNS 0.0 ps
   after hold, FF: setup WNS 161.3 ps TNS 0.0 ps hold WNS -21.1 ps TNS -31.4 ps
   eco: 6316 cells added, 0 resized, 251 threshold swaps, 6118 nets to reroute

The repair left -21.1 ps at FF on the ``scan_in[8]`` path above
(``RSZ-0064``, not all hold checks within margin), and cost 0.25 ns of setup
TNS at SS. The whole round took 15 minutes, extraction included (the
routing log's date to the round's; the shift round took 7 more).

The shift round (``ECO_SHIFT_STEPS = vt hold``) extracted the result again,
with the 6,118 stripped nets unrouted:

.. code-block:: text

   before, SS: setup WNS 109.9 ps TNS 0.0 ps hold WNS 23.6 ps TNS 0.0 ps
   before, FF: setup WNS 346.9 ps TNS 0.0 ps hold WNS -25.4 ps TNS -93.7 ps
   hold misses at FF: 9 endpoints
     gate       2 endpoints, worst -25.4 ps at u_pool_manager/u_order/g_class[1].u_head_gate/u_cell_clone4/ENA
     sram       2 endpoints, worst -14.1 ps at u_flit_checker/u_flit_buffer3/u_macro/wdata_in[42]
     data       4 endpoints, worst -10.3 ps at u_pool_manager/speculative[46]$_SDFFE_PP0P_/D
     scan       1 endpoints, worst -5.8 ps at u_pool_manager/append_write_length[2]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 42 hold buffers.
   after hold, SS: setup WNS 109.9 ps TNS 0.0 ps hold WNS 26.6 ps TNS 0.0 ps
   after hold, FF: setup WNS 346.9 ps TNS 0.0 ps hold WNS 8.0 ps TNS 0.0 ps

Repair routing
--------------

``eco_route.tcl`` removed nine M7 to M8 grid via arrays that leave a strap
(the same nine as on the frozen RTL's database) and, with
``ECO_ROUTE_HALO = 0``, chose the nets to route:

.. code-block:: text

   grid vias: 13332 vias on V5, V6, V7, V8 checked, 9 removed
   eco route: 13442 signal nets without wires, 17504 squares of 1 um near their pins, 99591 routed nets with guides there routed again, 48711 keep their wires

So the 5,375 hold buffers, spread over the block, touch squares that hold
pins of two thirds of the routed nets, and the router takes 113,033 of
161,744 nets again.

The router's first iteration did not converge with this choice. Pin access
took 3.6 minutes; then (``6_5_eco_route_1.log``, the make output):

.. code-block:: text

   Completing 10% with 0 violations.
       elapsed time = 00:03:03, memory = 44971.81 (MB).
   Completing 20% with 3106954 violations.
       elapsed time = 00:10:22, memory = 38940.67 (MB).
   Completing 40% with 3597699 violations.
       elapsed time = 00:14:57, memory = 42477.01 (MB).
   Completing 50% with 5474536 violations.
       elapsed time = 00:22:23, memory = 33743.56 (MB).

with up to 30 GB in swap, so it was stopped after 28 minutes. This is the
same order as the earlier attempt that kept every old wire (3,021,124
violations, record: eco.rst), although the probe block routed clean under
the same rule (record: eco_route_probe.rst); the markers were not read, so
the cause is not known. ``ECO_ROUTE_ALL := 1`` (route every signal net again
from its guides) is now the setting, and the repair routing was started
again from ``6_4_eco_shift.odb`` with it.

With every signal net routed again (``6_5_eco_route_1.log`` of the second
start; 148,302 nets lost their wires), the router ended clean after
1 h 24 min 36 s, much as the first routing did:

=========  ==========  =======
iteration  violations  minutes
=========  ==========  =======
0          93,092      20.8
1          23,765      27.9
2          21,356      20.0
3          1,180       11.5
4          66          2.2
5, 6       8, 8        0.7
7          0           1.4
=========  ==========  =======

.. code-block:: text

   Total wire length = 1800579 um.
   Total number of vias = 2269011.
   [INFO DRT-0267] cpu time = 16:27:52, elapsed time = 01:24:36, memory = 38667.30 (MB), peak = 46815.29 (MB)
   [INFO ANT-0001] Found 0 pin violations.
   [INFO DPL-0001] Placed 870985 filler instances.

The final stage wrote ``6_final.odb`` and the GDS at 06:27 (its own
one-corner report, on the router's extraction without the cut resistances,
read ``worst slack max 57.86`` and ``worst slack min -32.14``; the figures
below use the sign-off's parasitics instead).

Timing of the final database
----------------------------

The sign-off's timing, clock, electrical and DRC checks ran on the final
database (``signoff run -j 14 signoff/massif_tlrx.toml -D flow=massif_tlrx
--only lock,parasitics,slack,clocks,electrical,drc --out
build/signoff/timing``). Read by hand in a session of its own with the
run's ``parasitics/SS.spef`` (``flow/timing.tcl``, mode ``func``, SS), the
final database gives setup -104.2 ps (TNS -4.45 ns) and hold +18.3 ps at SS.
The worst setup path (``refill_row[5]`` into ``g_class[0].second_value[20]``
in ``u_pool_manager/u_order``) runs through two of the repair round's hold
cells, one of which, ``hold30746`` (HB4xp67), drives nine loads and takes
240.1 ps with a slew of 251.6 ps:

.. code-block:: text

     1    0.6   31.6  105.6  944.9 v u_pool_manager/u_order/hold30745/Y (HB4xp67_ASAP7_75t_R)
     1    2.0   27.0   43.4  988.3 v u_pool_manager/u_order/_11776_/Y (OR4x1_ASAP7_75t_SL)
     1   10.1   57.0   63.4 1051.7 v u_pool_manager/u_order/_11805_/Y (OR4x2_ASAP7_75t_SL)
     9   14.4  251.6  240.1 1291.8 v u_pool_manager/u_order/hold30746/Y (HB4xp67_ASAP7_75t_R)
                             -104.2   slack (VIOLATED)

The repair round judged these cells on nets without parasitics: the round
logs ``EST-0027`` (no estimated parasitics, wire load models used) for every
net it creates, so a hold cell's new output net counts no wire, and the
setup margin of 10 ps did not cover the routed load. The register clock
arrivals moved little in the second routing (against the first routing's
extraction, pin by pin: median +6.0 ps, 5% +1.0 ps, 95% +8.7 ps, most
+11.9 ps, least -1.9 ps; ``clock_compare.tcl`` on both databases), so the
change in setup comes from the data paths and the repair cells.

The sign-off's checks (its own lines, trimmed to the item):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  drc          3 of 4 items passed, 816 s
           fail pending/rule/V7.AUX.1: nothing fails under the pending row massif_tlrx:drc:rule/V7.AUX.1: remove the row
   FAIL  electrical   11 of 15 items passed, 2448 s
           fail pending/capacitance/*: nothing fails under the pending row massif_tlrx:electrical:capacitance/*: remove the row
           fail pending/port_buffers: nothing fails under the pending row massif_tlrx:electrical:port_buffers: remove the row
           fail slew/func/SS: 14 pins over; worst u_pool_manager/u_header_queue/entry_data[950]$_DFF_P_/SI 0.366 ns (at most 0.32), hold30084/Y 0.3615 ns (at most 0.32)
           fail slew/shift/SS: 14 pins over; (the same)
   FAIL  parasitics   0 of 3 items passed, 2463 s
           fail SS: 2 of 161352 loaded nets have no or partial parasitics (unrouted or open?): net30008, net30009
   FAIL  slack        45 of 49 items passed, 2465 s
           fail pending/removal/*: nothing fails under the pending row massif_tlrx:slack:removal/*: remove the row
           fail setup/func/SS: -0.10422 ns (at least 0), u_pool_manager/u_order/refill_row[5]$_DFF_P_/QN to u_pool_manager/u_order/g_class[0].second_value[20]$_DFF_P_/D; 260 of 54827 endpoints miss, by 4.416 ns in all
           fail hold/func/FF: -0.009648 ns (at least 0), scan_in[5] to u_unpacker/u_checkpoint/entry_carry[310]$_DFF_P_/SI; 9 of 54749 endpoints miss, by 0.02132 ns in all
           fail hold/shift/FF: (the same, 9 of 54748)

So against the routed frozen RTL: the deck's grid-via slivers are gone, the
output ports have their buffers, the capacitance miss and the removal miss at
FF are gone, slew misses fell from 357 pins to 14 (all at SS, at repair hold
cells), and hold at FF went from -78.5 ps (4,976 endpoints) to -9.6 ps (9
endpoints). Setup at SS is worse (-104.2 ps against -78.1 ps, but 260
endpoints against 615 and TNS -4.42 ns against -11.53 ns). The worst
setup, hold and slew misses all involve the repair stage's hold cells.
Worst slack per mode and corner, read from the run's ``setup.rpt`` and
``hold.rpt``:

======  ======  ==========  =========
mode    corner  setup (ps)  hold (ps)
======  ======  ==========  =========
func    SS      -104.2      +18.3
func    FF      +199.9      -9.6
shift   SS      +49.2       +18.3
shift   FF      +314.8      -9.6
======  ======  ==========  =========

Two nets, ``net30008`` and ``net30009``, have no wire: each joins a repair
hold cell (``hold30034``, ``hold30035``, HB4xp67) to the scan input of the
flop beside it (the cells' origins lie within 1 um of each other, one row
apart), and the repair routing left them
unrouted while it reported no violation. Why was not found; the sign-off's
routing check, which would judge the opens, was not part of this run.

Clock and Gray-bus reports of the final database
------------------------------------------------

``make clock-report`` and ``make gray-report`` on ``6_final.odb`` with the
run's SPEFs (``CLOCK_SPEF_*`` and ``GRAY_SPEF_*`` set to
``build/signoff/timing/parasitics/CORNER.spef``), run beside the sign-off's
clock check:

.. code-block:: text

   corner clock      sinks     min    mean     max   skew
   SS     apb_clk       91    78.4    81.4    85.4    7.0
   SS     core_clk   23221   263.8   309.1   433.9  170.1
   SS     rx0_clk      466    98.9   109.5   130.9   32.1
   SS     rx1_clk      466   101.2   113.2   135.5   34.3
   SS     rx2_clk      466    99.3   112.7   143.5   44.2
   SS     rx3_clk      466   102.9   117.0   131.9   29.0
   TT     core_clk   23221   201.4   245.6   368.1  166.7
   FF     core_clk   23221   168.5   212.9   337.2  168.7
   SLVT 30.1% of the cells
   FAIL core_clk at SS: insertion 433.9 ps, over 350 ps
   FAIL core_clk at SS: skew 170.1 ps, over 80 ps

The lane clocks stay under their 150 ps cap (143.5 ps at most) and the SLVT
share under 35%; ``core_clk`` misses both caps by more than the frozen RTL
did (382.9 ps, 124.0 ps), for the reasons of the section on the clock
estimate above. The Gray pointer buses pass at every corner (limits 600 ps
and 150 ps): worst delay 281.4 ps and bit skew 96.6 ps at SS, 194.1 and
66.8 ps at TT, 143.7 and 49.0 ps at FF (``reports/gray_CORNER.rpt``).

Unrouted nets
-------------

Both nets have no guide in ``6_4_eco_shift.odb`` (read with ``odb``): the
repair rounds' incremental global route gave them none, and the detailed
router passes over a net without guides without a message. The new stage
``6_6_opens`` (``flow/route_opens.py``) gives each signal net without a wire
guides over its pins on M1 to M3, takes every routed net's guides so that the
router keeps its wires, and runs the router once. Its first try on
``6_5_eco_route.odb`` (10 threads, beside the sign-off's clock check, with up
to 18 GB in swap) swept the whole block, stood at 3 violations from 20% to
60% of the first iteration, and stopped after 13 minutes with:

.. code-block:: text

   [ERROR DRT-1231] Pin u_unpacker/scanned_payload_start_q\[11\]$_DFF_P_/D does not have access point

a pin of a net that nothing had touched, as in the trap that the kit's notes
describe. The stage now retries up to three times and takes the wires of
such pins' nets in the next try (as ``eco.mk`` does for the repair routing).
The second try was run by hand with the first try's error line as its retry
file (what the recipe's second try does), since the session's time did not
allow the recipe to repeat the first.

The second try (``logs/6_6_opens_2.log``, 12 threads) took the wires of
``u_unpacker/scan_payload_start[11]`` as well, so three nets were to be
routed. The router again swept the whole block, although only three nets
had guides; its first iteration ended at 7 violations after about 20
minutes, and its second iteration swept the whole block again at the same
pace:

.. code-block:: text

   route opens: 3 signal nets without wires: u_unpacker/scan_payload_start\[11\] net30008 net30009
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 7 violations.
       elapsed time = 00:01:58, memory = 44405.43 (MB).

It had not ended when the session's time ran out, so the final database and
GDS judged above still hold the two open nets, and the stage's result is not
yet known. Routing a few nets in a routed block this way costs a whole-block
sweep per router iteration (about 20 minutes here, 39 to 45 GB), and the
kept wires may leave violations that the router cannot clear.
