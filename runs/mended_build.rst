Build of the mended RTL
=======================

The three RTL mends (egress credits 0a92ff3, idle flits c656b55, lane set
marks df020bd) change the netlist, so the block was built again from
synthesis on a new machine: ``make final THREADS=12`` at 405ff1e, on the flow
of 3bca183 with the clock split of 6673651 (the flow commits after 405ff1e
touch only reports, views and records until edac828, and cut_rc.tcl from
then on moves code without changing it). Twelve threads left room for the
bench, mutant and report runs beside it. Stage times from the log files'
dates: synthesis 8 min, floorplan and grid 3, placement 44 (beside the
mutant run and a CI rehearsal), tree 34, global routing 35.

Synthesis gives 146,301 cells, 129,490 without buffers and ties (frozen RTL
146,576 and 129,736). ``make flow-check`` on the placed database: utilization
46.9% of the L, 30.1% SLVT, 25,157 scan flops in 16 chains, no failure.

Timing up to global routing
---------------------------

The mends add about 20 flops and little logic, but timing after placement and
the tree is much worse than the fifth build's on the same flow. Every figure
below is an estimate at SS in mode ``func``.

==========================  ==================  =====================
stage                       fifth build         mended RTL
==========================  ==================  =====================
placement                   -46.8 ps, -0.16 ns  -70.4 ps, -29.8 ns
tree, before repair         -306.5 ps           -414.7 ps, -333.2 ns
tree, after repair          -12.2 ps, -0.17 ns  -93.9 ps, -47.9 ns
tree hold buffers           5,994               6,205
hold after tree, SS and FF  +15.7, +4.2 ps      +4.8, +4.2 ps
global route, before        n/a                 -219.0 ps, -93.4 ns
global route, after repair  +19.7 ps            -34.1 ps, -0.28 ns
global route wire           2,138,596 um        2,103,135 um
global route overflow       0                   0
==========================  ==================  =====================

After the tree, the worst setup endpoints (``report_checks`` on
``objects/5_5_repair.odb`` with the tree's arrivals and placement
parasitics) are the enables of clock-gate clones in the ordering queue's
link rows and in the block and header queues, and the block queue's data
registers. Their capture clock arrives 60 to 90 ps ahead of the launching
registers' (237.8 ps at ``u_order/u_links/g_row[50].u_gate/u_cell_clone4``
against 316.7 ps at ``u_pool_manager/append_write[0]``), the known cost of
clock-gate clones one cluster stage ahead of their registers:

.. code-block:: text

   u_pool_manager/u_order/u_links/g_row[50].u_gate/u_cell_clone4/ENA   -93.66 (VIOLATED)
   u_pool_manager/g_block_queue[0].u_block_queue/g_entry[2].u_gate/u_cell_clone24/ENA  -90.15 (VIOLATED)
   u_pool_manager/g_block_queue[0].u_block_queue/entry_data[746]$_DFF_P_/D  -84.22 (VIOLATED)

On the placed database the failing endpoints are mostly the header queue's
data registers (681 of 2,428) and the egress ``next_select`` registers
(256), whose scan-stitched outputs drive up to 57 fF. None of these paths
runs through the mended logic. Why the same flow places this netlist so much
worse than the frozen RTL's was not found. The lane buffer tag read into
``u_deskew/head_end[0]`` (``set_max_delay 600`` from the lane clock) read
-102 ps on the placed database and -16.4 ps after the tree.

Global routing ended without overflow, its repair took setup at SS to
-34.1 ps (TNS -0.28 ns) on the global route's parasitics, and hold repair on
placement parasitics left +6.1 ps.

Detailed routing and after
--------------------------

Detailed routing (12 threads) started at 05:45 and ended clean at 07:42,
after 1 h 57 min, with up to 16 GB in swap (the fifth build's took 1 h 30 min
on 14 threads). Its iterations, from the log:

.. code-block:: text

   Number of violations = 89916   (first iteration, 40 min)
   Number of violations = 20122   (second, 58 min)
   Number of violations = 1094, 90, 28, 12, 12, 11, 0
   Total wire length = 1757072 um
   Found 0 net violations.  Found 0 pin violations.   (antennas)

Repair rounds
-------------

The functional repair round (``6_3_eco_func``) read the router's wires
through the kit's extraction, with the round's wire load model on new nets.
Estimates at SS unless marked:

=================  =======================  ============================
step               setup SS                 hold SS, FF
=================  =======================  ============================
routed, before     -92.9 ps, TNS -5.08 ns   -87.0 ps, -100.5 ps (-73.3 ns)
clock split        -92.9 ps                 -87.0 ps, -100.5 ps
vt (56 swaps)      -80.7 ps, TNS -2.08 ns   unchanged
hold (170 cells)   -78.6 ps, TNS -4.41 ns   +17.8 ps, -28.1 ps
mend (71 cells)    -78.6 ps, TNS -4.41 ns   +17.8 ps, -15.6 ps (-0.045 ns)
=================  =======================  ============================

The clock split found 2 clock nets over 75 ps of pin slew (worst 88.7 ps)
and 26 with port registers more than 35 ps after the mean of the 629
``core_clk`` port registers (362.8 ps, the latest 92.7 ps after it), and
split 28 nets. The mend left six endpoints under its margin, the worst
``u_unpacker/decoded_base_bad_q[6]`` at -15.6 ps hold, where setup has
-14.8 ps. The round added 7,171 cells and left 6,878 nets to route.

The shift round found hold at -43.5 ps SS and -77.0 ps FF on the scan
paths and ended at +29.1 ps SS and +8.0 ps FF with 33 cells (setup +293.7 ps
at SS in shift).

Second build
------------

The first build's later stages ended with its session, so the block was built
again from synthesis on a new machine (``make final`` at 1ffb7e5, whose RTL
and layout stages equal 405ff1e's: the commits between add reports and views
and move repair code into ``cut_rc.tcl`` unchanged): twelve threads up to
global routing, then make was stopped as detailed routing began and started
again with fourteen threads, since nothing else ran beside routing. Every
figure through the repair rounds equals the first build's to the last digit:
placement -70.42 ps (TNS -29.8 ns), tree -93.9 ps, global route -34.1 ps and
2,103,135 um, and detailed routing's iterations (89,916, then 22,983, 20,122,
1,094, 90, 28, 12, 12, 11, 0) and wire (1,757,072 um), so the router gave the
same result on fourteen threads as on twelve. Stage times: synthesis 6 min,
floorplan and grid 4, placement 45, tree 34, global routing 37, detailed routing 1 h 44 min
(11:24 to 13:08, peak 46.8 GB with up to 11 GB in swap), functional repair
round 11, shift round 6. The function checks ran beside it on the same commit
(``signoff run --only lock,design,bench,coverage,mutants``, three cores):
bench 20 of 20, coverage 100% of lines and 99.7% of branches, mutants 29 of
30 and 20 of 20, the survivor again survivor 6.

Routed clocks and Gray buses, before repair
-------------------------------------------

``make clock-report`` and ``make gray-report`` ran on ``6_2_route.odb`` with
its cells renamed as the repair stage renames them (``rename_cells_like_nets``
of ``flow/rename_cells.tcl``, written to a scratch database) and with the
repair stage's own extraction of that database
(``objects/6_3_eco_func.spef``, the kit's one extraction corner, read at each
corner). The clock report (ps):

.. code-block:: text

   corner clock      sinks     min    mean     max   skew
   SS     core_clk   23233   269.5   320.1   443.6  174.1
   SS     rx0_clk      467   103.1   118.8   158.5   55.3
   SS     rx1_clk      467    98.0   113.8   143.6   45.5
   SS     rx2_clk      467    98.4   110.4   144.8   46.4
   SS     rx3_clk      467    99.1   114.6   133.6   34.5
   SS     apb_clk       91    68.4    71.7    76.4    8.0
   TT     core_clk   23233   206.7   255.7   376.9  170.2
   FF     core_clk   23233   173.2   222.4   345.1  171.9
   SLVT 30.0% of the cells
   FAIL core_clk at SS: insertion 443.6 ps, over 350 ps
   FAIL core_clk at SS: skew 174.1 ps, over 80 ps
   FAIL rx0_clk at SS: insertion 158.5 ps, over 150 ps

The lane clocks' skew is 34.5 to 55.3 ps at SS, within LANE_SKEW_PS (80);
rx0_clk's insertion misses its 150 ps by 8.5 ps. On the tree database the
same report read core_clk 264.9 to 314.7 ps (skew 49.8 ps) and lanes at most
142.5 ps: routing adds up to 129 ps to the latest core_clk sinks.

The Gray report passes at every corner. At SS the worst delay is 277.4 ps
(rptr0 bit 6) and the worst skew with the clock arrivals 82.6 ps (rptr0;
89.1 ps of data-only spread on rptr3), against 600 and 150 ps.

Repair routing and final database
---------------------------------

The repair routing of every net (``6_5_eco_route``, 14 threads) ran from 13:25
to 15:01 and ended clean (91,555 violations after the first iteration, then
23,435, 20,294, 1,381, 122, 3, 2, 2, 0). The opens stage found no signal net
without a wire, and the final stage wrote ``6_final.odb`` and the GDS at
15:06. Its own report (SS only, the router's extraction rules): setup
-140.79 ps, hold -65.14 ps.

Sign-off runs on the final database
-----------------------------------

Three partial runs on the same commit, since a whole run does not end within
a session (its ``routing`` check alone took 12,557 s on the frozen RTL):
the function run above; a layout and logic run (``--only lock,size,equiv,
structure,crossings,frozen,placement,macros,grid,antenna,power,ir,lvs,
gatesim,goals,rebuilt,levels,faults``, 4 cores, 15:06 to 15:39); and a timing
run (``--only lock,corners,parasitics,slack,clocks,electrical,sdc,
constrained,exceptions,drc,rtl``, 10 cores, from 15:06). ``routing`` and
``record`` ran in none of them.

Layout and logic run: lock, size (129,470 cells without buffers and ties,
at most 150,000), equiv, structure, crossings, placement, macros, grid, power
(212.1 mW at SS on the workload), IR drop (2.23% VDD, 1.93% VSS, at most 3%),
LVS and gatesim (24 of 24) pass; frozen, antenna, rebuilt, levels and faults
have nothing to judge. ``goals`` could not judge its two goals in this run,
since their figures (cycles per flit and latency) come from the bench check,
which ran in the function run (8.0 cycles per flit, 8 cycles): the split of
the checks, not the design, left it undecided.

Timing run: corners and drc (3 of 3) pass. rtl passes every item but one:
the pending row ``rtl:registers`` has nothing left under it, since the
register names now match the RTL, so the row is removed (185 of 78,894
compare points rest on 20,000 random cycles). parasitics passes every item,
so its row (two nets without a wire on the frozen RTL) is removed too.
slack fails 9 of 48 items, electrical 7 of 13 (ps, worst endpoint):

=========================  =========================================================
item                       result
=========================  =========================================================
setup/func/SS              -261.8, 432 of 54,665 endpoints, 30.19 ns in all
setup/func/TT              -50.1, 42 endpoints, 1.146 ns in all
output_setup/func/SS       -137.3, 59 of 689 outputs
hold, both modes, SS       -15.8, 1 endpoint (``scan_in[9]`` to
                           ``g_block_queue[1].u_block_queue/entry_data[431]`` SI)
hold, both modes, TT       -18.8, 2 endpoints, same path
hold, both modes, FF       -25.4, 94 endpoints, 0.622 ns in all, same path
slew, both modes, SS       17 pins over 0.32 ns, worst 0.388 ns
slew, both modes, TT, FF   6 pins, worst 0.387 ns (TT) and 0.395 ns (FF)
port_buffers               ``scan_in[12]`` meets logic with no buffer
=========================  =========================================================

The other 39 slack items and 6 electrical items pass. The worst slew pins at every corner
are the inputs of the leaf buffers ``clkbuf_leaf_11`` to ``clkbuf_leaf_16``
of ``core_clk_inner``.

Setup in func at SS fails by 261.8 ps (432 of 54,665 endpoints, 30.19 ns in
all), at TT by 50.1 ps (42 endpoints); the output budget in func at SS by
137.3 ps (59 of 689 outputs, worst ``m_axis_tuser[240]`` from
``u_pool_manager/u_egress/tuser_n[240]``). The worst setup paths run from
the input ``m_axis_tready`` (500 ps after the clock at the port registers)
through two hold cells, ``hold36772`` and
``u_pool_manager/u_egress/hold36773`` (HB4xp67, 127 and 147 ps at SS in an
own ``report_checks`` session on the same SPEF, which read -374.1 ps there;
why it differs from the sign-off's figure was not examined), to the enables of the egress skid-tail clock-gate
clones. Those two cells are in
``6_4_eco_shift.odb`` and not in ``6_3_eco_func.odb``: the shift round
repaired hold in mode shift on a path that mode func also times, and judged
setup in mode shift only, where it has 4 ns. The functional round's own
estimate of that path was within its -78.6 ps. The cause is the repair
stage, not routing: the sinks of ``core_clk`` moved by -30.5 to +17.7 ps
between the routed and the final database (median -1.7 ps, 121 of 23,253
by more than 10 ps; per-sink arrivals at SS from both databases' SPEF).

Other checks of the project on the final database: ``make scan-sim`` passes
(16 of 16 chains, 4,286 shift cycles, longest chain 2,111 flops), and
``make views`` wrote the abstract LEF (300.24 by 300.24 um, 1,037 pins), a
Liberty model per corner, SPEF, netlist, GDS and SDC in 17 minutes.

Clock and Gray reports on the final database, with the timing run's SPEF
(``make clock-report`` and ``make gray-report``, ps):

.. code-block:: text

   corner clock      sinks     min    mean     max   skew
   SS     core_clk   23233   268.6   318.9   444.9  176.3
   SS     rx0_clk      467   104.0   119.4   159.8   55.8
   SS     rx1_clk      467    97.5   113.8   144.2   46.7
   SS     rx2_clk      467    98.5   110.2   142.9   44.4
   SS     rx3_clk      467    99.8   116.3   135.1   35.3
   SS     apb_clk       91    68.1    71.6    76.6    8.5
   TT     core_clk   23233   206.3   254.9   378.6  172.3
   FF     core_clk   23233   173.0   221.9   347.4  174.5
   SLVT 28.7% of the cells
   FAIL core_clk at SS: insertion 444.9 ps, over 350 ps
   FAIL core_clk at SS: skew 176.3 ps, over 80 ps
   FAIL rx0_clk at SS: insertion 159.8 ps, over 150 ps

The lane clocks' skew is 29.5 to 55.8 ps over the three corners (cap 80).
The Gray report passes at every corner: worst delay 277.9 ps (rptr0) and
worst skew with the clock arrivals 90.3 ps (wptr1) at SS, 194.4 and 64.8 ps
at TT, 146.1 and 58.7 ps at FF (limits 600 and 150).

The timing run ended at 16:50 (SIGNOFF FAIL of its checks: rtl and
parasitics on their stale pending rows, slack, electrical; clocks open).
sdc (27 of 27), constrained (19 of 19) and exceptions (3 of 3) pass. clocks
passes 35 of 40 items; its misses, all under pending rows: ``core_clk`` port
registers up to 110.6 ps from their mean at SS (221 of 627 over 50 ps, worst
``u_flit_checker/tx_ack_seq[2]`` at 429.4 ps against 318.9 ps), 110.1 ps at
TT and 111.9 ps at FF; clock pin slew at TT up to 63.4 ps at 2 pins in each
mode (at most 60).
