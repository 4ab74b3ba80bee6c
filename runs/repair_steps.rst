Repair steps for the routed database, and a build with the inner-net rule
==========================================================================

The routed build of routed_repair.rst left four kinds of miss that the flow
itself caused: setup at SS (-104.2 ps) and 14 slew pins behind hold cells that
the repair rounds had judged with no wire on their new nets; 9 hold endpoints
at FF (-9.6 ps) that ``repair_timing -hold`` left (RSZ-0064); two hold-cell
nets without guides, which the repair routing left open; and the ``core_clk``
skew from a few slow elbow level-2 nets and clock-gate leaf nets. This record
covers the changes made for them (commits c9a2560 to ef3ca58), the probes
that exercised them, a fourth build from synthesis with them, which had
reached detailed routing when its session ended, and a fifth build on the
next machine (sections "Fifth build" and after).

Changes
-------

- ``flow/wireload.py`` and ``eco.tcl``: after reading the routed extraction,
  each repair round fits a Liberty wire load model (mean extracted wire
  capacitance by fanout of the routed nets that hold buffers drive; the
  platform's signal wire resistance per micron) and sets it as the design's
  wire load model. OpenSTA then gives a net without parasitics (one the round
  made or changed) that model instead of no wire (EST-0027). With too few
  hold-buffer nets, every net a cell drives is fitted instead.
  ``make wireload-check`` (in CI) runs the script on a hand-written SPEF, on
  its fallback, and on a SPEF with a broken ``*CONN`` line, on which it must
  stop.
- ``flow/hold_mend.tcl``, step ``mend`` after ``hold`` in both rounds: each
  endpoint still under ``ECO_MEND_MARGIN`` (2 ps) of hold, on a cell's pin
  with at least ``ECO_MEND_SETUP_FLOOR`` (120 ps) of setup slack, gets one of
  the kit's hold buffers ahead of that pin alone (``insert_buffer
  -load_pins``), HB1 first and a longer one each pass.
- ``flow/clock_split.tcl``, step ``clock_split`` first in the functional
  round: a clock net whose register clock pins see more than
  ``CLOCK_SPLIT_SLEW_PS`` (75 ps) at SS gets a twin of its driver, named as
  the plan stage names gate clones, for the half of its sinks farther from
  the driver, on the 40 worst nets at most. The threshold comes from a probe
  of the kit's ICGx4 and BUFx4f (SLVT Liberty, lumped loads of 5 to 60 fF):
  SS gives 1.47 times the TT slew, and the sign-off's limit is 60 ps at TT.
- ``eco_route.tcl``: before routing, every signal net without wires and
  without guides gets guides over its pins on M1 to M3.
- ``cts.tcl``: the ``clock_root`` rule (double width and spacing) goes on
  every inner net of the ``core_clk`` region trees as well, and
  ``ROUTE_CLOCK_NDR := 1`` keeps it in routing.

Probes
------

A tiny netlist (one flop, an HB4xp67 with three loads, no parasitics) in
OpenROAD: without the model the hold buffer's net counts 0 fF of wire; with
``set_wire_load_model`` on a model of 4 fF at fanout 3 it counts 4.00 fF at
both corners (one read of the model's Liberty serves both).

The block of 48 chained gcd copies of tests/cases/eco_probe, routed by the
kit's flow (3 threads, 32 min), with a constraint of 2 ns and 60 ps of hold
uncertainty so that hold repair has work, through ``make
build/probe/6_5_eco_route.odb FLOW_BUILD=build/probe`` (3 threads):

- The first try stopped in ``wireload.py`` with 0 hold-buffer nets (the kit's
  flow had inserted none), hence the fallback. The second fitted 14,734
  cell-driven nets (fanout 1: 0.10 fF on 9,815 nets; fanout 16: 4.47 fF on
  366) and the rounds ran: hold at FF from -12.9 ps to +8.0 ps with 767 hold
  buffers, nothing for ``mend``, no clock pin over 75 ps (the block's worst
  register clock pin slew is 27.5 ps at SS).
- The repair routing gave no net guides (none lacked them), routed every
  signal net again and ended clean in 20 min 17 s (2,736 and 294 violations
  after the first two iterations, 0 at the end), and placed 47,353 fillers.
- An OpenROAD session on the same routed block and extraction ran the two
  new steps at forced settings (a script outside the repository):
  ``clock_split`` at 12 ps on 3 nets split three leaf nets of 21 to 23 sinks
  (``clknet_leaf_52_clk`` gets ``clkbuf_leaf_52_clk_clone0`` for 11 of 23),
  and ``mend`` at a 40 ps margin put 3,751 hold buffers ahead of 1,680
  endpoint pins in three passes (HB1, HB2, HB3), leaving none under 40 ps;
  legalization and ``check_placement`` passed.

So both steps and the wire load model run on a routed database; none of them
has yet run on this block's routed database.

Build from synthesis
--------------------

The machine was new again. ``make place THREADS=14``, then ``make final
THREADS=14`` from a script outside the repository (the CI rehearsal and the
probes above ran beside the first stages). Stage times from the log files'
dates, against the previous machine's (routed_repair.rst): synthesis 13 min
(5), floorplan and grid 4 (2), placement 63 (34), tree 49 (25), global
routing 39 (19). Detailed routing started at 11:27 and stood at 40% of its
first iteration after 19 minutes (22,699 violations, 37 GB), about 2.3 times
the previous machine's pace, so it could not end within this session.

Placement repeated the earlier figure (``worst slack max -46.77``). The tree
stage put the rule on 20 root nets and on 20 inner nets of the region trees:

.. code-block:: text

   clock_root rule on 20 nets
   clock_root rule on 20 inner nets of the region trees
   core_clk upper: 9703 registers, 2 delay buffers, mean latency 283.3 ps
   core_clk elbow: 6499 registers, 0 delay buffers, mean latency 285.3 ps
   core_clk inner: 4621 registers, 1 delay buffers, mean latency 290.0 ps
   core_clk outer: 2398 registers, 2 delay buffers, mean latency 296.1 ps

(after the build, cts.tcl's walk was rewritten to use ``tree`` from
``cts_lib.tcl``; a session that ran both walks on ``objects/5_3_tree.odb``
found the same 28 nets, the 20 inner ones and the trees' upper nets, all with
the rule), against 286.5, 290.1, 292.4 and 298.0 ps without the rule on the inner nets
(tree_rework.rst): the placement estimate counts the wider wire too. Hold
repair after the tree took 5,994 buffers (6,532 before) and 6 in shift mode,
and left +15.7 ps at SS and +4.2 ps at FF in func (before: +14.9, +4.2).

Global routing ended without overflow (2,138,596 um against 2,140,719;
M2 52.71% and M3 57.54% of their resources), with setup -279.6 ps on its own
parasitics before repair and +19.7 ps after (+17.4 before), and hold
+5.1 ps at SS on placement parasitics (+6.1 before):

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 2138596 um
   after setup repair, default: setup WNS 19.7 ps TNS 0.0 ps hold WNS -39.7 ps TNS -179.8 ps
   placement estimate, default: setup WNS -1.6 ps TNS -2.3 ps hold WNS 5.1 ps TNS 0.0 ps

Whether the rule on the inner nets makes the routed elbow faster, and what
the new repair steps do on this block, are not known: that needs the routed
database and its extraction (``clock_compare.tcl``, then the repair rounds'
logs), which this session did not reach.

Fifth build
-----------

The machine was new again and as fast as the one of routed_repair.rst:
``make place THREADS=14``, then ``make final THREADS=14`` from a script
outside the repository, on the flow of ef3ca58. Stage times from the log
files' dates: synthesis 5 min, floorplan and grid 2, placement 33, tree 26,
global routing 26. Every figure up to global routing equals the fourth
build's to the last digit (placement ``worst slack max -46.77``; 5,994 hold
buffers after the tree, hold +15.7 ps at SS and +4.2 ps at FF; 2,138,596 um
of global route, setup +19.7 ps after repair, hold +5.1 ps at SS).

Detailed routing with the rule on the inner nets (``ROUTE_CLOCK_NDR := 1``,
40 nets in all) started at 16:18 and did not converge: 93,680 violations
after the first iteration (as in the fourth build), then

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 387.    (10th iteration)
   [INFO DRT-0199]   Number of violations = 377.    (11th iteration)
   Viol/Layer          M2     M3     M4     V4     M5
   CutSpcTbl            0      0      0      1      0
   Metal Spacing        0      1     17      0      3
   Rect Only           36      6    154      0    159

and the 12th started at 377. The router's report of the 10th iteration
(``reports/6_2_route_drc.rpt-10.rpt``) has 387 markers: 362 Rect Only, 23
Metal Spacing, 2 cut spacing; 386 of them name a clock net, most of them the
nets with the rule (``clknet_2_2__leaf_core_clk_elbow`` 43,
``clknet_2_3__leaf_core_clk_elbow`` 38, ``clknet_1_1__leaf_core_clk_inner``
33, ``clknet_3_0_0_core_clk_upper`` 28, and the lane and APB clock roots a
few each), one a signal net beside the supply. The earlier builds routed
clean with the rule taken off in detailed routing. So the run was stopped
after 1 h 58 min, ``ROUTE_CLOCK_NDR := 0`` again (1254439), and detailed
routing started again from the same global route at 18:18. It ended clean
after 1 h 30 min (DRT-0267), with 1,793,758 um of wire, 2,228,458 vias, no
router or antenna violation, and a peak of 46.8 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1793758 um.
   [INFO DRT-0267] cpu time = 17:49:44, elapsed time = 01:30:27, memory = 38000.72 (MB), peak = 46808.09 (MB)
   [INFO ANT-0002] Found 0 net violations.

The session's script that then moved the build onto the later flow commits
(the port split below) stopped make while the router's process had ended
but make had not yet taken its exit, and make deleted ``6_2_route.odb`` as
the target of an interrupted recipe (``make: *** Deleting file``). The
routing was started again at 19:55 (``make final THREADS=14 -o
build/massif_tlrx/5_cts.odb``, so that the tree of this build stands). The tree stage
now puts the rule on the inner nets only where detailed routing keeps it
(3bca183), so that the tree is balanced on the wire widths that are routed;
this build's tree still carries the rule on them (it was built before), and
its routing takes it off, as for the root nets in the earlier builds.

Port registers on the tree estimate
-----------------------------------

The sign-off's port skew item holds every ``core_clk`` register on a port
path within 50 ps of their mean arrival; the routed frozen RTL missed it by
12.4 ps at the egress output registers (record freeze_signoff.rst). A
session script (not kept) found the registers on port paths in mode
``func`` (``get_fanout -from [all_inputs -no_clocks] -endpoints_only``,
``get_fanin -to [all_outputs] -startpoints_only``; 629 of them, the sign-off
counted 626 on the frozen RTL) and read their clock arrivals at SS on this
build's ``5_cts.odb`` with placement parasitics: mean 308.2 ps, range 294.7
to 322.4 ps, none more than 14.0 ps from the mean. The late end there is
the flit checker's transmit-side registers on cluster buffers
(``core_clk_leaf99`` to ``core_clk_leaf113``, ``core_clk_leaf230`` and
``leaf231``), the early end the egress output registers on clones of
``u_pool_manager/u_egress/u_output_gate`` (up to 13.4 ps early). So the
62.4 ps of the routed frozen RTL comes from routing, as the clock-gate leaf
nets of routed_repair.rst did, not from the tree's balance.

The step ``clock_split`` now also splits the ``core_clk`` nets of port
registers that arrive more than ``CLOCK_SPLIT_PORT_PS`` (35 ps) after the
port registers' mean (6673651); the split itself is the one used for slow
nets. A probe of the step on this build's ``6_1_grt.odb`` with placement
parasitics and a window of 8 ps (session script, one thread, 2 minutes)
split 14 nets (no net had a pin over 75 ps of slew; worst 58.6 ps) and took
2 to 8 ps off their registers' arrivals (for example
``u_pool_manager/u_egress/output_clk_clone33`` from 9.7 to 5.0 ps after the
mean, ``u_flit_checker/recheck_clock_clone13`` from 14.0 to 6.2 ps); the
worst port register went from 14.0 to 13.3 ps after the mean (another net's
register). What the split gives on routed nets, where the slow ones are
detours, is not known: the step has not run on a routed database of this
block.

CI rehearsal
------------

``bash .ci/run`` on a clean clone of 56ecd6a with an empty ``HOME``, beside
placement and the probe: passed in 32 min 23 s, with ``wireload-check``
among its targets. The later commits change, of what CI runs, only
``wireload.py`` and the ``wireload-check`` recipe; ``make wireload-check`` on a
clean clone of 1d6fc82 with an empty ``HOME`` passed, and the whole
rehearsal was not run again (detailed routing held the machine).
