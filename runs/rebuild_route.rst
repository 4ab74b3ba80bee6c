Rebuild and detailed routing of the current flow
================================================

The machine was new again, so the flow was run from synthesis with the
committed files (flow of 472d3a6; the later commits of this record's session
change only the repair stage and records). A script outside the repository
ran ``make route THREADS=14`` and then ``make final THREADS=14``, so that the
second make reads the repair stage's files as they stand when routing ends.

Stages to global routing
------------------------

Every figure equals that of the clean build of 4b389c8 (record:
tree_rework.rst) to the last digit: 6,532 hold buffers in the tree stage,
setup -12.2 ps (TNS -0.17 ns) and hold +14.9 ps at SS, +4.2 ps at FF after
its legalization; global routing 2,140,719 um, setup +17.4 ps on its own
parasitics after repair, hold +6.1 ps at SS on placement parasitics.

Stage times from the log files' dates: synthesis 10 min, floorplan and grid
5 min, placement 76 min, tree 62 min, global routing 50 min. Placement and
the tree ran beside the probes of eco_route_probe.rst (2 to 6 more threads on
the 15 cores, and for an hour one stray probe that had not stopped); global
routing ran alone and still took 50 minutes against 23 on the earlier
machine.

A second global routing with ``ROUTE_LAYER_ADJUSTMENTS = "M2 0.5 M3 0.4"``
(``build/layers``, on this build's tree database) was started beside the
detailed routing, to compare the router's first iteration with and without
the shares. With both in memory the machine had no memory left and no swap
in use yet, so it was stopped in its overflow iterations (17 of 50) to keep
the detailed routing alive. The shares' effect on detailed routing is still
not measured.

Detailed routing
----------------

``detail_route.tcl`` on 14 threads, alone after the stop above, with 48 GB
of swap and ``vm.min_free_kbytes`` at 1 GB (neither part of the
repository). Pin access took 6 min 54 s (9 min 2 s for the frozen RTL on the
earlier machine). The first iteration took 38 min 47 s (54 min before) and
ended at 91,028 violations (90,075 for the frozen RTL), again mostly
end-of-line keep-outs on M2; memory peaked at 46.8 GB with 5 GB in swap:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 91028.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    942      0    348      0    160      0     70      0
   EOL                  0   6562      0   1428      0    608      0     49      0     20      0      7
   Metal Spacing      578   2237      0   4781      0    661      0    122      0    110      0     35
   Recheck             24   7689      0   5254      0   1879      0    528      0    153      0     27
   Short                0   8232    321   2633     59   1093     50    324     40    404     19     63
   eolKeepOut           0  35562      0   4609      0   2991      0    283      0     58      0     14
   [INFO DRT-0267] cpu time = 07:57:32, elapsed time = 00:38:47, memory = 42039.86 (MB), peak = 46791.96 (MB)

The second iteration (the router's "1st optimization iteration") ended at
23,676 violations after 55 min 22 s (22,694 after 56 min for the frozen
RTL), with up to 16 GB in swap; for part of it the router ran on one thread
while the kernel paged (70% of one core, 35 to 40 MB/s in from swap).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 23676.
   [INFO DRT-0267] cpu time = 10:35:26, elapsed time = 00:55:22, memory = 38928.07 (MB), peak = 46791.96 (MB)

The router ended clean after 2 hours 51 minutes (3 h 7 min for the frozen
RTL on the earlier machine), with no antenna violation, and the rows took
892,763 fillers:

=========  ==========  =======
iteration  violations  minutes
=========  ==========  =======
0          91,028      38.8
1          23,676      55.4
2          20,247      41.7
3          1,061       24.6
4          44          4.4
5 to 7     14, 13, 13  3.0
8          0           2.9
=========  ==========  =======

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1795349 um.
   Total number of vias = 2235448.
   [INFO DRT-0267] cpu time = 33:04:14, elapsed time = 02:51:11, memory = 39635.23 (MB), peak = 46791.96 (MB)
   [INFO ANT-0001] Found 0 pin violations.
   [INFO DPL-0001] Placed 892763 filler instances.

As for the frozen RTL, the first three iterations took most of the time
(2 h 16 min of 2 h 51 min).

Timing of the routed database
-----------------------------

``make final`` then started the repair stage (``ECO_FUNC_STEPS = design vt
hold``, 14 threads). Its functional round extracts the routed database with
the kit's rules and the platform's cut resistances, reads the result for SS
and FF in one session, and reports before any change
(``6_3_eco_func.log``):

.. code-block:: text

   before, SS: setup WNS -44.2 ps TNS -5222.2 ps hold WNS -80.2 ps TNS -2037.1 ps
   before, FF: setup WNS 161.3 ps TNS 0.0 ps hold WNS -81.5 ps TNS -31825.6 ps

Against the routed frozen RTL read the same way (record: eco.rst: SS setup
-78.1 ps, TNS -11.77 ns; SS hold -24.3 ps; FF hold -78.5 ps, TNS -52.75 ns),
setup at SS is 34 ps better and FF hold TNS is smaller, but the worst hold is
as bad at FF and worse at SS, although the tree stage closed hold at SS and
FF on placement parasitics (+14.9 and +4.2 ps). So the routed clock still
differs from the estimate the tree and its hold repair were balanced on
(record: tree_rework.rst), and the repair stage's hold step will add cells
that must be routed.

The round's electrical step (``repair_design`` on routed parasitics) changed
no figure, and the threshold-swap step swapped 251 cells and changed no
footprint:

.. code-block:: text

   [INFO RSZ-0051] Resized 251 instances: 0 up, 0 up match, 0 down, 251 VT
   after vt, SS: setup WNS -38.2 ps TNS -742.3 ps hold WNS -80.2 ps TNS -2037.1 ps
   after vt, FF: setup WNS 161.3 ps TNS 0.0 ps hold WNS -81.5 ps TNS -31825.7 ps

Setup TNS at SS fell from -5.22 ns to -0.74 ns with no wire changed; the
worst path gained 6 ps. The hold step, the shift round and the repair
routing had not ended when this was written, and the session's end stops
them.

``make clock-report`` on the routed database with the round's SPEF failed:
``eco.tcl`` renames cells after their nets before it extracts, so the SPEF
names instances (``core_clk_leaf103_cell`` and the rest) that the routed
database does not have (STA-1648). No clock figures of this build after
routing were obtained.
