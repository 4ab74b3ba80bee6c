Routing and sign-off of the frozen RTL
======================================

The machine was replaced between sessions, so every result was built again
from the committed files: ``make route THREADS=8`` at commit 0f51291 (the flow
of 13a2f9b; the commits since then change only records), on an empty
``build`` folder. Detailed routing was then started again on 14 threads on
the same global routing (below).

Clean build up to global routing
--------------------------------

Each stage ended with the same figures as the runs of the previous records,
which had run on a placement made on the earlier power grid and regridded by
hand: the grid does not change placement, the tree or global routing.

===============  ================  ==========================================
stage            time (8 threads)  figures at SS, func
===============  ================  ==========================================
synthesis        10 min            146,596 cells
floorplan, grid  3.5 min
placement        55 min            WNS -23.74 ps, TNS -0.29 ns
clock tree       21.5 min          -8.3 ps, TNS -16.5 ps, hold +5.0 ps
global route     46 min            -36.6 ps, TNS -0.48 ns, hold +5.0 ps,
                                   no overflow
===============  ================  ==========================================

From the logs (``4_1_global.log``, ``5_4_balance.log``, ``5_5_repair.log``,
``6_1_grt.log``):

.. code-block:: text

   worst slack max -23.74
   tns max -292.98
   core_clk upper: 9544 registers, 2 delay buffers, mean latency 287.6 ps
   core_clk elbow: 6748 registers, 0 delay buffers, mean latency 290.9 ps
   core_clk inner: 4607 registers, 1 delay buffers, mean latency 292.9 ps
   core_clk outer: 2325 registers, 2 delay buffers, mean latency 297.3 ps
   after legalization: setup WNS -8.3 ps, setup TNS -16.5 ps, hold WNS 5.0 ps, hold TNS 0.0 ps
   Total          8127612       3113727           38.31%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2170001 um
   [INFO GRT-0303] Global routing runtime = 00:18:00
       final |      17 |     294 |      115 |      7 |    43 |    +0.0% |  -36.639 |   -20567.7 |     -481.1 |     24 | u_pool_manager/g_block_queue\[1\].u_block_queue/g_entry\[2\].u_gate/u_cell_clone4/ENA
   [INFO RSZ-0032] Inserted 638 hold buffers.
   worst slack max -36.64
   worst slack min 5.01

The 24 endpoints left at global route are all enables of clock-gate clones in
the pool manager's queues.

Detailed routing
----------------

Detailed routing ran alone on the machine, on 14 threads, from the global
routing above (``make route THREADS=14`` with every earlier stage's output
held by ``-o``). The machine was given 48 GB of swap in two files under
``/var/cache`` and ``vm.min_free_kbytes`` of 1 GB, so that the kernel moves
the router's idle pages out before memory runs short; neither is part of the
repository. Pin access took 9 minutes. The first iteration took 54 minutes;
its memory rose steeply in the first 20% (5.8 GB after track assignment,
27.7 GB at 10%, 35.5 GB at 20%) and peaked at 47.6 GB, with about 6 GB then
in swap and the router still at 13 of 14 cores:

.. code-block:: text

   [INFO DRT-0267] cpu time = 01:55:54, elapsed time = 00:09:02, memory = 2369.16 (MB), peak = 2535.41 (MB)
       Completing 10% with 0 violations.
       elapsed time = 00:06:21, memory = 27748.12 (MB).
       Completing 20% with 19909 violations.
       elapsed time = 00:09:12, memory = 35502.78 (MB).
   [INFO DRT-0199]   Number of violations = 90075.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    969      0    367      0    179      0     81      0
   EOL                  0   6452      0   1330      0    571      0     60      0     26      0      1
   Metal Spacing      570   2274      0   4824      0    676      0    115      0    112      0     44
   Recheck             21   7812      0   5378      0   1842      0    523      0    159      0     31
   Short                0   8192    319   2725     55    997     52    331     28    438     16     69
   eolKeepOut           0  34998      0   4386      0   2715      0    261      0     76      0      0
   [INFO DRT-0267] cpu time = 11:16:30, elapsed time = 00:53:40, memory = 42156.30 (MB), peak = 47565.82 (MB)

As in the first pass, most of the first iteration's violations are
end-of-line keep-outs on M2.

The router ended clean after 3 hours 7 minutes, with no antenna violation
(ASAP7's technology LEF has no antenna rules), and the rows were then filled
with 916,610 fillers:

=========  ==========  =======
iteration  violations  minutes
=========  ==========  =======
0          90,075      54
1          22,694      56
2          20,374      43
3          1,130       24
4          35          5
5, 6       4           1
7          0           2.5
=========  ==========  =======

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1821341 um.
   Total number of vias = 2223954.
   [INFO DRT-0267] cpu time = 38:08:17, elapsed time = 03:06:42, memory = 39547.30 (MB), peak = 47565.82 (MB)
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   [INFO DPL-0001] Placed 916610 filler instances.

M3 carries 35% of the wire (637,528 um), M2 19%, M4 21%, M5 14%, M6 8% and
M7 4%.

Sign-off run
------------

``make signoff FLOW_BUILD=build/massif_tlrx THREADS=14`` (with the routed
database held by ``-o``) ran ``make final`` and then the whole
``signoff run``, started at 17:14. The lines below are the command's own, as
far as it had printed them when this record was written; the figures of the
timing reports are read from the per-corner reports in its folder
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``, worst of the listed
paths).

.. code-block:: text

   PASS  size         2 of 2 items passed, 96 s
   PASS  design       14 of 14 items passed, 137 s
   PASS  structure    7 of 7 items passed, 137 s
   PASS  bench        20 of 20 items passed, 161 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 343 s
   PASS  equiv        6 of 6 items passed, 418 s
   PASS  mutants      2 of 2 items passed, 481 s
   PASS  grid         7 of 7 items passed, 493 s
   PASS  placement    4 of 4 items passed, 900 s
   PASS  gatesim      24 of 24 items passed, 946 s
   FAIL  drc          3 of 4 items passed, 2000 s
           fail rule/V7.AUX.1: 28 of 'V7 must be inside M7 and M8' at (123.46, 114.55) in massif_tlrx, (123.54, 114.55) in massif_tlrx, (123.62, 114.55) in massif_tlrx and 25 more; stock blocks have none
           note: the deck ran on 193 of the die's 961 windows; --seed draws others
   FAIL  rtl          5 of 7 items passed, 2154 s
           fail pending/outputs: nothing fails under the pending row massif_tlrx:rtl:outputs: remove the row
           fail registers: 32 of 25302 registers' next states differ from the RTL: u_core_registers.count[1][0], u_core_registers.count[1][10], ...
           note: 288 registers of the final netlist have no partner: u_apb.apb_strb[2], u_apb.apb_strb[3], u_apb.apb_wdata[11], u_core_registers.count[0][16], u_core_registers.count[0][17] and 283 more
   PASS  lvs          7 of 7 items passed, 4082 s

The run went on to print the timing and electrical checks (abridged):

.. code-block:: text

   FAIL  electrical   0 of 13 items passed, 5163 s
           fail capacitance/func/SS: 1 pins over; worst u_unpacker/u_frame/_2987_/Y 26.73 fF (at most 23.04)
           fail slew/func/SS: 357 pins over; worst u_lane2/u_aligner/_3153_/A 0.451 ns (at most 0.32), ...
           fail slew/func/TT: 52 pins over; worst u_lane2/u_aligner/_3153_/A 0.4049 ns (at most 0.32), ...
           fail slew/func/FF: 28 pins over; worst u_lane2/u_aligner/_3153_/A 0.3889 ns (at most 0.32), ...
   PASS  parasitics   3 of 3 items passed, 5174 s
   FAIL  slack        39 of 49 items passed, 5180 s
           fail pending/recovery/*: nothing fails under the pending row massif_tlrx:slack:recovery/*: remove the row
           fail setup/func/SS: -0.078085 ns (at least 0), u_pool_manager/u_order/refill_row[5]$_DFF_P_/QN to u_pool_manager/u_order/g_class[0].second_value[42]$_DFF_P_/D; 615 of 54651 endpoints miss, by 11.53 ns in all
           fail hold/func/SS: -0.024322 ns (at least 0), u_pool_manager/u_order/u_links/g_row[4].row_value_n[17]$_DFF_P_/QN to u_pool_manager/u_order/u_links/g_row[58].row_value_n[17]$_DFF_P_/SI; 75 of 54573 endpoints miss, by 0.6596 ns in all
           fail hold/func/TT: -0.054039 ns (at least 0), ...; 1496 of 54573 endpoints miss, by 11.32 ns in all
           fail hold/func/FF: -0.078463 ns (at least 0), u_pool_manager/g_block_queue[0].u_block_queue/entry_data[190]$_DFF_P_/QN to u_pool_manager/u_payload_bank0_2/u_macro/wdata_in[62]; 4976 of 54573 endpoints miss, by 52.62 ns in all
           fail setup/shift/SS: -0.039374 ns (at least 0), u_lane1/tags[95]$_DFF_P_/QN to u_deskew/head_end[1]$_DFF_P_/D; 1 of 54640 endpoints miss, by 0.03937 ns in all
           fail hold/shift/SS: -0.024322 ns (at least 0), ...; 75 of 54572 endpoints miss, by 0.6596 ns in all
           fail hold/shift/TT: -0.054039 ns (at least 0), ...; 1401 of 54572 endpoints miss, by 10.85 ns in all
           fail removal/shift/FF: -0.003602 ns (at least 0), apb_rst_n to u_apb_reset_sync/stage1$_DFF_PN0_/RESETN; 2 of 33 endpoints miss, by 0.007164 ns in all
           fail hold/shift/FF: -0.078463 ns (at least 0), ...; 4715 of 54572 endpoints miss, by 48.21 ns in all
   PASS  corners      11 of 11 items passed, 5180 s
   PASS  crossings    12 of 12 items passed, 5286 s

Recovery now passes in both modes, so its pending row was removed; setup
meets at TT and FF in both modes.

DRC
   The 28 markers are 12 nm slivers along one edge of four V7 arrays of seven
   cuts each, at y = 92.948 um (x about 26.2, 58.6 and 80.2 um) and at
   y = 114.548 um (x about 123.4 um): the cuts between an M7 strap and an M8
   strap of the power grid reach 12 nm beyond one of the two straps. Only 193
   of 961 windows were checked, so the die may hold more. The grid's via
   arrays between M7 and M8 are the place to look; no change was made.

rtl
   The ``equiv`` check proves the final netlist equal to the synthesized one,
   so the 32 differing registers lie between the RTL and synthesis. The
   synthesized netlist names the seven 16-bit counters of
   ``u_core_registers`` as ``count[0][0]`` to ``count[0][63]`` and
   ``count[1][0]`` to ``count[1][47]``: four counters under the first index
   and three under the second. By name, ``count[1][0..15]`` of the netlist
   (most likely the fifth counter) then meets the RTL's second counter, and
   ``core_rdata``, which reads them, is unmatched. This reading of the names
   was not proved by a run; synthesis that keeps each register's own name
   (split nets and rename the flops before mapping) is the next step. The
   earlier row for outputs no longer fails and was removed.

Timing, from the per-corner reports (ns; the reports list a fixed number of
paths, so the counts are at least these):

============  ===============  ===============  ==========================
mode, corner  setup WNS        hold WNS         slew over 0.32 ns (listed)
============  ===============  ===============  ==========================
func SS       -0.0781 (7)      -0.0243 (9)      358
func FF       +0.1262          -0.0785 (25)     29
shift SS      -0.0394 (1)      -0.0243 (9)      358
shift TT      +0.1736          -0.0540 (25)     53
shift FF      +0.2870          -0.0785 (27)
============  ===============  ===============  ==========================

The worst setup paths at SS run from ``u_pool_manager/u_order/refill_row``
into the ordering rows (-78 ps); in ``shift`` the worst is a lane tag into
``u_deskew/head_end`` (-39 ps). The worst hold paths at FF end at the
payload SRAMs' inputs (``u_payload_bank0_2``, -78.5 ps): the flow repairs
hold at SS only, and the macros' inputs need their hold at every corner. At
SS the hold misses are scan links between rows of the ordering links
(-24 ps). The slew misses at SS are led by ``u_lane2/u_aligner`` and the
fourth unpacker window (0.45 ns against 0.32 ns).

Scan shift
----------

``make scan-sim`` on the final database of this build (run beside the
sign-off run, with the same arguments as ``make signoff`` gives it) shifted
4,284 cycles through all 16 chains, and each passed:

.. code-block:: text

   shifting 4284 cycles through 16 chains, longest 2110 flops
   SCAN PASS

Clock and Gray reports
----------------------

``make clock-report`` and ``make gray-report`` on the final database with the
sign-off run's SPEFs (run beside it, with the arguments that ``make signoff``
gives them). At SS ``core_clk`` misses both caps, since its regions were
balanced on placement parasitics and routing spread them; the lane clocks
pass:

.. code-block:: text

   corner SS
   clock apb_clk sinks 91 min 83.4 mean 86.1 max 90.2 skew 6.8 unclocked 0
   clock core_clk sinks 23224 min 258.9 mean 305.2 max 382.9 skew 124.0 unclocked 0
   clock rx0_clk sinks 466 min 101.6 mean 110.0 max 135.0 skew 33.4 unclocked 0
   clock rx1_clk sinks 466 min 97.6 mean 109.9 max 127.6 skew 30.1 unclocked 0
   clock rx2_clk sinks 466 min 100.0 mean 111.0 max 131.3 skew 31.3 unclocked 0
   clock rx3_clk sinks 466 min 101.4 mean 115.8 max 132.9 skew 31.5 unclocked 0
   slvt 31.84 cells 148230
   corner TT
   clock core_clk sinks 23224 min 198.6 mean 242.3 max 314.3 skew 115.7 unclocked 0

The Gray buses pass at SS and TT; at SS the worst delay is 278.3 ps (wptr0)
and the worst bit skew 72.9 ps (wptr3):

.. code-block:: text

   wptr0  rx0_clk  core_clk   7/7  228.1 221.7 241.2 233.8 233.7 249.4 278.3          278.3    56.6  pass
   wptr3  rx3_clk  core_clk   7/7  158.3 135.8 159.3 185.8 151.2 166.2 208.7          208.7    72.9  pass
   GRAY PASS

At FF ``core_clk`` reads 283.1 ps and 116.2 ps, the lanes at most 96.0 ps, and
the Gray buses at most 148.4 ps with 46.1 ps of skew. The clock report ends:

.. code-block:: text

   FAIL core_clk at SS: insertion 382.9 ps, over 350 ps
   FAIL core_clk at SS: skew 124.0 ps, over 80 ps
   clock-report: 2 failures

That run was stopped with the session before IR drop, power, routing and its
verdict had printed.

Whole run with a verdict
------------------------

The same database was judged again by a whole run with its figures recorded:
``signoff run -j 14 signoff/massif_tlrx.toml -D flow=massif_tlrx --record``,
started at 21:30 of the next session, with the pending row for IR drop taken
out (IR drop had passed in a separate run, record: eco.rst). Its check lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 97 s
   PASS  structure    7 of 7 items passed, 135 s
   PASS  design       14 of 14 items passed, 137 s
   PASS  bench        20 of 20 items passed, 156 s
   PASS  coverage     3 of 3 items passed, 321 s
   PASS  equiv        6 of 6 items passed, 358 s
   PASS  mutants      2 of 2 items passed, 448 s
   PASS  gatesim      24 of 24 items passed, 815 s
   PASS  crossings    12 of 12 items passed, 1247 s
   N/A   antenna      the kit has no antenna rules
   OPEN  drc          3 of 4 items passed, 1941 s
   OPEN  rtl          5 of 6 items passed, 2196 s
   PASS  placement    4 of 4 items passed, 2716 s
   PASS  power        8 of 8 items passed, 4268 s
   PASS  lvs          7 of 7 items passed, 5027 s
   PASS  grid         7 of 7 items passed, 5477 s
   PASS  macros       11 of 11 items passed, 5880 s
   OPEN  electrical   0 of 13 items passed, 6631 s
   PASS  parasitics   3 of 3 items passed, 6642 s
   OPEN  slack        39 of 48 items passed, 6649 s
   PASS  corners      11 of 11 items passed, 6649 s
   PASS  ir           2 of 2 items passed, 6867 s
   PASS  exceptions   3 of 3 items passed, 11059 s
   PASS  constrained  19 of 19 items passed, 11059 s
   FAIL  clocks       35 of 40 items passed, 11060 s
           fail port_skew/func/SS/core_clk: 0.062421 ns (at most 0.05), u_pool_manager/u_egress/tdata_n[149]$_DFF_P_/CLK at 0.3676, mean 0.3052; 209 of 626 port registers over
           fail slew/func/TT: 127.89 ps (at most 60), u_pool_manager/g_block_queue[0].u_block_queue/entry_data[383]$_DFF_P_/CLK; 14 of 25179 pins over
   PASS  sdc          27 of 27 items passed, 11062 s
   PASS  routing      5 of 5 items passed, 12557 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL massif_tlrx (not signed off): 23 passed; failed: clocks; open: rtl, drc, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every item that failed before has a pending row, so those checks read OPEN.
The clocks check, which the earlier run had not reached, fails on two items
that had no row: the port registers of ``core_clk`` stand up to 62.4 ps from
their mean arrival at SS (at most 50 ps, 209 of 626 registers), and 14 clock
pins have up to 127.9 ps of slew at TT (at most 60 ps). Both now have pending
rows. The electrical check's last item is ``port_buffers``: 455 output ports
(``m_axis_tdata`` and the rest) meet logic with no buffer, since the flow
buffers the inputs only (``buffer_ports -inputs``). The run took 3 hours 30 minutes; the routing check
(12,557 s) and the timing audits ended last. Its 18 figures are in
``runs/signoff.csv`` (setup slack -0.078 ns, power 212.15 mW, wire
1,821,300 um, 146,580 cells).
