Closing round on the second repair's routed result
==================================================

The second repair's final database (record "Clock gates in the shift view,
and a second repair of the mended RTL") missed setup in mode ``func`` at SS
by 209.3 ps (registers) and 247.9 ps (output budget), hold at FF by 14.3 ps
and the slew limit at 38 pins, and ``scan_in[12]`` had no port buffer. This
record gives what was read on that database, the closing round that the
flow now runs after the repair routing (``flow/close_steps.tcl``, steps in
``ECO_CLOSE_FUNC_STEPS`` and ``ECO_CLOSE_SHIFT_STEPS``), and its run.

What was read
-------------

OpenROAD sessions on the second repair's ``6_final.odb`` with the sign-off
run's SPEF at SS and FF (one extraction, read for both corners), the repair
rounds' sequential views (clock gates pass the clock under a held scan
enable) and the project's SDC, one session a mode:

=====================  ===========================  ===========================
figure                 mode func                    mode shift
=====================  ===========================  ===========================
setup WNS at SS        -228.0 ps, TNS -26.58 ns     +29.9 ps
hold WNS at FF         -14.3 ps, TNS -187.5 ps      -14.3 ps
=====================  ===========================  ===========================

The hold figure equals the sign-off's; the setup figure lies between its
register (-209.3 ps) and output (-247.9 ps) figures. In mode ``func`` 495
endpoints miss setup at SS. Their worst paths run through 557 hold cells,
all ``HB4xp67_ASAP7_75t_R`` of the repair rounds; 7 endpoints have none on
their worst path (worst -15.3 ps, ``u_unpacker/up_event_data[809]``). The
worst hold slack through each of the 557 cells' outputs was at least
96.6 ps in mode ``func`` (``u_flit_checker/hold36197``, from the shift
round) and at least 39.8 ps in mode ``shift`` (4 cells under 50 ps). So
none of them was needed at the routed wires: the rounds had placed them on
wire-load estimates, and some ended on long wires (``hold30989`` drove
15.2 fF at 0.36 ns of slew and took 0.29 ns at SS).

Probe in the same func session (in memory, nothing written): each such cell
stepped down ``HB4xp67``, ``HB3xp67``, ``HB2xp67``, ``HB1xp67``,
``BUFx2`` while its output's worst hold slack stayed at least 8 ps and its
setup slack under 10 ps. The first pass changed 321 cells and left 49
endpoints under 0 (worst -79.5 ps, through two more HB4 cells of the shift
round that the freed paths revealed); with repeated passes 28 more cells
changed and 8 endpoints stayed under 0 (worst -26.4 ps). The same 349 swaps
applied in the shift session left its hold as it was (43 endpoints, worst
-14.3 ps, all scan inputs and one data input), and its setup met.

After the swaps the timer's worst slack read -493.1 ps, an arrival time
against a required time that had not been updated (a scan input with
+768.4 ps by path search); ``sta::arrivals_invalid`` brought it to the
path search's figure. The closing round calls it after the swaps, and the
repair rounds' reports now call it before each report.

Closing round (flow changes of 189ca2f)
---------------------------------------

``flow/eco.tcl`` runs the round from ``6_6_opens.odb`` with its own
extraction, as the repair rounds do, and new steps:

- ``ports``: an input port other than a clock or a port held by case
  analysis that reaches a cell other than a buffer (the kit's BUF or HB
  cells, which the sign-off counts as port buffers) gets a ``BUFx2`` at the
  port;
- ``unhold``: the stepping above, up to ten passes;
- ``slew``: ``repair_design`` with 10% margin on the slew and capacitance
  limits;
- ``resize``: ``repair_timing -setup -skip_buffer_removal``.

Then ``hold`` and ``mend`` as in the repair rounds, and a shift round with
``hold`` and ``mend``. The routing after it keeps the wires of every net
whose guides do not reach a pin of a changed net (``CLOSE_ROUTE_ALL := 0``,
``ECO_ROUTE_ALL = 0`` of ``flow/eco_route.tcl``).

Run
---

``make build/massif_tlrx/6_final.gds -o build/massif_tlrx/6_6_opens.odb``
with the flow files of 189ca2f, on the second repair's routed result (the
``-o`` keeps make from rebuilding the repair rounds and their routing, whose
stamps the new steps and stage names changed; their files are as they ran).
Estimates of the round (its extraction on unchanged nets, the wire load
model on new ones):

=====================================  ====================  ===================
step (func round, 8 threads)           SS setup, TNS         hold SS / FF
=====================================  ====================  ===================
before                                 -228.0 ps, -26.58 ns  +10.3 / -14.3 ps
ports (``scan_in[12]``)                -228.0 ps             -2.0 / -14.3 ps
unhold (353 cells, 831 steps)          -15.3 ps, -46.6 ps    same
slew (24 pins: 8 resized, 18 buffers)  -15.3 ps              same
resize (1 upsized, 36 swaps, 4 pins)   +10.1 ps              same
hold (518 hold buffers)                +10.1 ps              +17.4 / +8.0 ps
mend                                   nothing left          same
=====================================  ====================  ===================

The round added 579 cells, resized 362 and swapped 30, and left 1,290 nets
without wires (03:47 to 04:09). The shift round found 4 endpoints under 0
at FF (worst -11.1 ps) and 65 under its 8 ps margin, inserted 62 hold
buffers and ended at +8.0 ps (FF), setup in shift +29.9 ps at SS.

Routing of the changed nets (stopped)
-------------------------------------

The first start of the routing (``CLOSE_ROUTE_ALL := 0``, 14 threads, from
04:18) found 2,425 signal nets without wires, marked 4,206 squares of 1 um
round their pins, and took the guides of the 51,881 routed nets that reach
them; 107,874 nets kept their wires and lost their guides. Pin access took
3 min 54 s (3.9 GB by the router's count), but 35 minutes in, at the
router's guide query and before its first iteration, the process held
36.7 GB with 29.4 GB in swap (70.4 GB at its peak) and ran at half a core
in page waits, where the repair routing of every net had held 6.4 GB at
the same point. It was stopped at 04:53, and the stage was started again
with ``CLOSE_ROUTE_ALL := 1`` (0017baf; that commit's stamps left both
closing rounds as they were). Routing every net again means that the wires
of nets the round did not touch change too, so its estimates hold only
approximately for the final database.

Routing and final database
--------------------------

The second start (``CLOSE_ROUTE_ALL := 1``) removed the wires of 159,755
nets and ended clean at 06:36 after 1 h 37 min 46 s of detailed routing on
14 threads (peak 46.8 GB by the router's count, up to 19 GB in swap):
violations 92,861, 24,217, 20,263, 1,235, 60, 21, 21, 0; 1,769,265 um of
wire, 2,260,676 vias, no antenna violation. The opens stage found no net
without wires. The final stage's own report (the kit's Liberty, SS, func)
read -6.75 ps of setup and -36.31 ps of hold.

Sign-off of the closing round's final database
----------------------------------------------

Two partial runs side by side on the tree of 16bbccc (``signoff run --only``,
timing checks on 10 cores, layout checks on 4; ``routing`` and ``record``
not run), 06:40 to 07:57:

- layout run, all pass: bench (20 of 20), gatesim, size, equiv, structure,
  crossings, placement, macros, grid, power (211.9 mW), IR drop (2.15%),
  LVS and goals; frozen, antenna, rebuilt, levels and faults have nothing
  to judge.
- timing run: lock, rtl, drc, parasitics, corners, sdc, constrained and
  exceptions pass. slack: register setup at every corner, the output budget
  at TT and hold at SS and TT now pass; the output budget at SS misses by
  114.2 ps at 107 of 689 outputs (0.948 ns in all), worst
  ``u_pool_manager/u_egress/tdata_n[204]`` to ``m_axis_tdata[204]`` through
  ``hold37284`` (an HB4xp67 of the closing round's hold repair) and the
  repair rounds' ``hold30425`` and ``hold30426``; hold at FF misses by
  7.2 ps at one endpoint in both modes (``m_axis_tready`` to
  ``u_pool_manager/u_egress/skid_count[0]``). electrical: every slew,
  capacitance and port buffer item passes, so its pending rows had nothing
  under them and were removed. clocks: clock pin slew at TT 68.9 ps at 2
  pins (pending).
- ``make clock-report`` with the run's SPEF: ``core_clk`` 268.3 to
  366.8 ps with 98.4 ps of skew at SS (missed), ``rx0_clk`` 158.9 ps
  (missed), the other lanes at most 143.5 ps, lane skew at most 55.0 ps,
  SLVT 28.6%. ``make gray-report``: pass, 278.1 ps worst delay and 86.4 ps
  skew with the clock arrivals at SS. ``make scan-sim``: 16 of 16 chains.

``make views`` in the same script was stopped: its make, given ``-o`` for
``6_6_opens.odb`` only, took the closing round's stamps as changed by the
later commits and rebuilt ``6_7_close_func.odb`` on one thread (07:09 to
07:24; the kept copy of 04:01 was put back). That rebuild's log repeated
every figure of the eight-thread run above.

Threshold rounds (d770d14, ad6e0b3)
-----------------------------------

Setup on the output budget and the one hold miss call for changes that
keep the routed wires: ``vt_setup`` takes cells on paths under 10 ps of
setup one threshold faster (R, L, SL twins have the same layout but for
their implant) where the worst hold slack through them stays at least
8 ps, and ``vt_hold`` takes cells on paths under 8 ps of hold one slower
where setup allows. ``make build/massif_tlrx/6_13_vt_fill.odb`` from the
closing round's routed result, eight threads. The functional round read
-92.4 ps of setup at SS and +4.9 ps of hold at FF before (its extraction
and two corners in one session; the sign-off's -114.2 ps and -7.2 ps), made
136 swaps for setup (+10.3 ps after) and one for hold; the hold endpoint
stayed at +4.9 ps, since setup through its cells is within 10 ps. The shift
round swapped nothing (hold +4.9 ps at FF, setup +36.6 ps at SS).

The first try of the fill stage found 227 signal nets without wires after
the 137 swaps (and counted 392 nets of one pin besides): the round's
incremental global route had taken the wires of the swapped cells' nets at
its end. It was stopped, the rounds were run again without the
incremental global route (ad6e0b3; same swaps), and the fill stage found
no net to route and filled the rows (161,788 nets kept their wires).

Sign-off of the threshold rounds' database, and why they are out
-----------------------------------------------------------------

``make build/massif_tlrx/6_final.gds`` from ``6_13_vt_fill.odb``, then the
same two partial runs on the tree of ad6e0b3 (08:03 to 08:46; the timing
run was stopped before its clocks, sdc, constrained and exceptions
checks):

- slack: the output budget at SS -10.8 ps at 82 of 689 outputs (0.434 ns in
  all), worst ``tdata_n[156]`` to ``m_axis_tdata[156]``; hold at FF -7.2 ps
  at the same endpoint as before; everything else met. electrical, rtl,
  parasitics and corners pass.
- drc fails: 25 wires, vias or pins of the database on M2 missing from the
  GDS (first at 200.634 29.817 um, over ``u_unpacker/scanned_data_q[137]``,
  a scan flop that no round swapped), and markers that stock blocks do not
  have: V1.M2.EN.2 44,110, M3.S.6 5,758, M2.S.6 1,434, V1.S.3 33, M4.S.2 4,
  M2.S.2 1. The layout run passes everything but LVS, which fails on the
  same 25 shapes.
- clock and Gray reports equal the closing round's to the last digit;
  scan shift passes 16 of 16.

The database differs from the closing round's by the 137 threshold swaps,
the filler cells removed and placed again without a detailed routing after
them, and the routing guides cleared; its file is 581 MB against 696 MB
and its GDS 355 MB against 381 MB. Which of these loses the shapes was not
found. The final stage reads the closing round's result again, and the
threshold stages stay in ``flow/eco.mk`` outside the build (their target
is ``build/massif_tlrx/6_13_vt_fill.odb``); their scripts are in the tree
at this record's commit.

The final stage then ran again from the closing round's result (08:45 to
08:49, 593c5d3's flow); its GDS has the size of the one that passed
(381,003,362 bytes). ``make views`` on it took 15 minutes (abstract LEF of
300.24 by 300.24 um, SPEF, a Liberty model per corner, netlist, GDS, SDC).
A CI rehearsal on a clean clone of 8615ceb with an empty HOME passed in
20 min 16 s; the later commits change the final stage's input, records and
pending rows only.
