Routing the frozen RTL
======================

The timing-driven placement of the frozen RTL (commit 3358bbf, WNS -11.8 ps at
SS) was taken through the clock-tree stage and global routing with the flow of
commit dda04c9. Detailed routing did not finish, so neither the final stage nor
a sign-off run followed. The flow changes committed after dda04c9 (power grid,
lane fences, port buffers, crossing bounds, the shift-mode hold step) come
after this database and are not in it.

Clock trees and repair
----------------------

The trunk runs 412.3 um with 4 buffers from the pin at the far corner of the
left arm. The regions were balanced on placement parasitics:

.. code-block:: text

   core_clk upper: 7521 registers, 5 delay buffers, mean latency 333.2 ps
   core_clk elbow: 5211 registers, 1 delay buffers, mean latency 331.4 ps
   core_clk inner: 6212 registers, 1 delay buffers, mean latency 324.8 ps
   core_clk outer: 4280 registers, 0 delay buffers, mean latency 322.2 ps

With the trees in place setup fell to -347.8 ps, worst at the enables of
clock-gate clones, whose clock arrives one stage ahead of their registers. The
bounded repair (5% of the violating endpoints, 10 passes) took 13 minutes:

.. code-block:: text

   before repair: setup WNS -347.8 ps, setup TNS -208152.5 ps, hold WNS -188.1 ps, hold TNS -43514.8 ps
   after setup repair: setup WNS 0.0 ps, setup TNS 0.0 ps, hold WNS -188.1 ps, hold TNS -43514.6 ps
   after hold repair: setup WNS 0.0 ps, setup TNS 0.0 ps, hold WNS 5.0 ps, hold TNS 0.0 ps
   after legalization: setup WNS -0.6 ps, setup TNS -2.4 ps, hold WNS 5.0 ps, hold TNS 0.0 ps

Global routing
--------------

Global routing ended with no overflow in 3 minutes 22 seconds, with M7 at
under 4% of its capacity.

.. code-block:: text

   M2             1378323        657725           47.72%             0 /  0 /  0
   M3             1919812       1034936           53.91%             0 /  0 /  0
   M6             1051122        204430           19.45%             0 /  0 /  0
   M7             1059051         41870            3.95%             0 /  0 /  0
   Total          8387879       2769479           33.02%             0 /  0 /  0

On global-route parasitics setup read -50.0 ps and hold -18.0 ps (TNS
-4.59 ns), and the repair at this stage (all violating endpoints, 4 passes)
left setup at +0.07 ps and hold at +5.0 ps.

Detailed routing
----------------

The first attempt ran on 10 threads. In its first iteration the router grew
to 45 GB, and the kernel stopped it at 90% of that iteration with 49,896
violations open:

.. code-block:: text

   Completing 90% with 49896 violations.
       elapsed time = 00:52:07, memory = 45052.51 (MB).
   Out of memory: Killed process 28673 (openroad.bin) total-vm:50151308kB, anon-rss:48992812kB

The run was started again on 6 threads, with every other job on the machine
marked to be stopped first. It followed the same curve (33.8 GB at 20% of the
first iteration after 14 minutes, against 34.2 GB after 10 minutes on 10
threads) and was stopped by hand.

The third attempt used the router stage of commit 834fcfb, which fills the rows
after routing and so leaves the router about 270,000 fewer instances, on the
same global routing (``make final -o build/rtl2/6_1_grt.odb``, 6 threads). The
router's own base memory halved (2.96 GB after pin access, against 6.06 GB),
but its first iteration still peaked at 44.4 GB and took 99 minutes, against
36 minutes and 25.8 GB on 12 threads for the netlist of the first pass:

.. code-block:: text

   Completing 100% with 63884 violations.
   [INFO DRT-0199]   Number of violations = 78162.
   [INFO DRT-0267] cpu time = 09:30:00, elapsed time = 01:39:00, memory = 41862.16 (MB), peak = 44365.95 (MB)

At that pace the remaining iterations would have ended after the time left in
the session, and the router's memory left no room for a CI rehearsal, so it was
stopped at the start of its second iteration. Detailed routing of this block
therefore needs a run of its own, with nothing else on the machine; from the
pace of the first iteration it is estimated at about four hours on 6 threads.

A fourth attempt repeated the third (same database, router stage and 6
threads), beside global-routing probes of a few GB that were marked to be stopped
first. Pin access took
21 minutes and the first iteration followed the third's curve (23.2 GB at
10%, 31.2 GB at 20%, 41.0 GB at 90% after 1 hour 42 minutes). At that point
a dry run of ``make signoff`` started a whole sign-off run, because GNU make
runs a recipe line that names ``$(MAKE)`` even under ``-n``. Its benches and
synthesis took the last free memory, and the kernel stopped the router, the
largest process:

.. code-block:: text

   Out of memory: Killed process 20430 (openroad.bin) total-vm:44462176kB, anon-rss:43714824kB

The ``signoff`` target now calls its scripts' targets by name, so that a dry
run only prints it. With the time left in the session, no fifth attempt was
started on this database: the later flow, with its stronger grid and
corrected fences, is the one to route next.

Lane fences in the later flow
-----------------------------

A quick placement (``PLACE_TIMING=0``) of the later flow, commit 32826cb, shows
the fences at work. Global placement ran with each fence as a blockage, and
fences.py then set every lane cell inside its fence:

.. code-block:: text

   lane0_fence: 4093 cells, 4093 set inside
   lane1_fence: 4093 cells, 4088 set inside

The first legalization of the clock-tree stage then placed every cell, with a
mean move of 2.2 um and a largest of 79.6 um, and ``flow-check`` passed with
the fence tests (47.8% of the L, 29.6% SLVT). Before the blockages, the same
legalization failed on 479 unpacker cells that global placement had put where
a fence is (DPL-0036).

Shift-mode hold step
--------------------

The clock-tree stage of the later flow ends with a hold repair in ``shift``.
Run by hand on this database's clock-tree output with the later constraints,
it found 11 endpoints at -53.4 ps and mended them with 12 buffers. Setup in
``shift`` then read +263 ps, since the crossing bounds no longer apply to the
reset ports.

.. code-block:: text

   worst slack min -53.36
   [INFO RSZ-0046] Found 11 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 12 hold buffers.
   worst slack min 5.20
   worst slack max 263.03

Checks seen failing
-------------------

``flow-check`` with the fence tests of commit f5f042e failed on this
database's placement, where the fences had no group and every lane kept
cells outside its fence:

.. code-block:: text

   FAIL fences: the fence of lane 0 has no group, so the placers ignore it
   FAIL fences: u_lane0/gen_tag\[0\].u_gate/u_cell is placed outside the fence of lane 0
   flow-check: utilization 47.0% of the L, 30.9% SLVT, 25144 scan flops in 16 chains, 8 failures

``make feeds-check`` failed on the grid of the first routed pass:

.. code-block:: text

   feeds: 128 on VDD
   feeds: 128 on VSS
   build/old_pass/objects/feeds.toml signoff/massif_tlrx.feeds.toml differ: byte 118, line 4

The later flow up to global routing
-----------------------------------

The frozen RTL was placed again with the flow of commit 834fcfb, timing-driven
(``make place``, 64 minutes on 4 threads). Placement read WNS -252 ps and TNS
-8.7 ns at SS, against -11.8 ps for the placement of 3358bbf, with the worst
paths at the free-list fetch of the first payload bank and the egress select
(-273 and -216 ps). ``flow-check`` passed with the fence tests (47.1% of the L,
30.8% SLVT). The clock trunk is 308.0 um with 3 buffers, against 412.3 um and
4 buffers with the pin at the far corner, and the regions' mean latency fell
by about 45 ps:

.. code-block:: text

   core_clk upper: 8832 registers, 2 delay buffers, mean latency 286.8 ps
   core_clk elbow: 6394 registers, 0 delay buffers, mean latency 277.0 ps
   core_clk inner: 4764 registers, 1 delay buffers, mean latency 284.7 ps
   core_clk outer: 3234 registers, 0 delay buffers, mean latency 273.2 ps

The bounded repair after the tree left 15 endpoints failing, at the same
free-list fetch:

.. code-block:: text

   before repair: setup WNS -295.3 ps, setup TNS -211632.9 ps, hold WNS -106.9 ps, hold TNS -22333.4 ps
   after legalization: setup WNS -137.5 ps, setup TNS -728.0 ps, hold WNS 3.0 ps, hold TNS 0.0 ps

The shift-mode hold step of ``make cts`` found 9 endpoints at -42.1 ps and
left hold at +5.09 ps and setup at +88.8 ps in ``shift``.

Global routing of this database was stopped after 8 of its 50 extra
iterations, each taking well over a minute against 3 minutes 22 seconds for
the whole of the earlier global routing. It ran beside the detailed routing
above, whose memory left it no room. The overflow it was removing has not been
read, so the cost of the denser grid on routing is still open; the grid over
the SRAMs (M5 and M6 straps 1.08 um apart, M7 2.16 um) is the first suspect,
since it closes the routing over the macros. A second run of ``make grt`` on
8 threads, alone on the machine, ran the repair that gives ``scan_en`` and
``test_mode`` their buffer trees (1,236 buffers in 61 nets) and then took about 2.5 minutes per
extra iteration of global routing. It was stopped at the 8th of 50, since it
would not have ended within the session.

.. code-block:: text

   [INFO RSZ-0038] Inserted 1236 buffers in 61 nets.
   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 8/50

Global routing of the later flow: the lane fences
-------------------------------------------------

A probe of the clock-tree database of commit 834fcfb ran the flow's repair of
``scan_en`` and ``test_mode``, then global routing with three extra
iterations, congestion allowed, and its congestion report. It ended with
77,431 overflowing edges and 2.56 million um of wire, against none and 1.96
million for the placement of 3358bbf. 74,000 of those edges lay in the four
lane fences at the bottom of the right arm. Between its extra iterations the
router also dropped the clock root rule of one lane clock net after another
and ran its iterations again for each, which is why the flow's global
routing with 50 iterations ran for hours.

The cause is the step after global placement. The fences are placement
blockages while global placement runs, so every lane cell lies outside its
fence, and the step then set each on the nearest point inside: the lanes
piled up along their fences' edges. The step now spreads each lane's cells
over its fence by rank, in strips of equal count, which keeps their order and
gives the fence an even density. Re-spreading the lanes of the same database
in place cut the probe's overflow to 55,636, still inside the fences, whose
lane cells then stood at 39% density. The fences are therefore now sized for
25% (``FENCE_DENSITY``; 46.1 by 49.7 um instead of 46.1 by 32.4 um).

Both changes were judged on quick placements (``PLACE_TIMING=0``), with the
same probe on the legalized placement and the clock and other nets of more
than 400 pins left out, since no tree is built yet:

================================================  ========  ============  =========
placement                                         overflow  in the lanes  wire (um)
================================================  ========  ============  =========
quick placement of 32826cb: 39%, nearest point    122,949   100,964       2,711,031
quick placement with 25% fences spread by rank    12,804    0             2,159,868
================================================  ========  ============  =========

The overflow left after three iterations lies in the left arm, around the
pool manager, in both. ``flow-check`` passed on the new quick placement
(47.8% of the L, 29.6% SLVT, 25,144 scan flops in 16 chains, no failures).
A timing-driven placement with the new fences has not been run yet.

The later flow with spread fences
---------------------------------

The frozen RTL was placed again, timing-driven, with the flow of commit
d160710 (``make place``, 8 threads, 1 hour 19 minutes; synthesis kept from
the run above, since its inputs had not changed). Placement read WNS -23.7 ps
and TNS -0.29 ns at SS in func, against -252 ps and -8.7 ns with the fences of
834fcfb and -11.8 ps for the placement of 3358bbf. ``flow-check`` passed:
47.0% of the L, 30.9% SLVT, 25,144 scan flops in 16 chains. The fence step
spread 3,656 cells into each fence. The global-routing probe of the placed
database (as in the table above) left 3,899 overflowing edges after three
iterations, 297 of them in the lane area, with 2.09 million um of wire:

.. code-block:: text

   worst slack max -23.74
   tns max -292.98
   Total          8074048       3057801           37.87%            13 /  8 / 3899

Legalization at the start of ``make cts`` (8 threads) raised the wire by 8%
and read WNS -223.1 ps, now in the lane aligners of ``rx0_clk`` to ``rx2_clk``
(-223.1, -145.4 and -197.3 ps; ``rx3_clk`` met by 110 ps) and at the deskew's
``head_end`` bound (-97.6 ps). The spreading by rank keeps each lane's cells in
order along x and y but not their clusters, so paths inside a lane grew. The
trunk is 290.1 um with 3 buffers, and the regions' mean latency after the tree
is 287.6 to 297.3 ps. The bounded repair after the tree left setup at -131.5 ps
(TNS -2.76 ns) and hold at +5.0 ps; the shift-mode hold step mended 10
endpoints (hold +6.74 ps in ``shift``):

.. code-block:: text

   before repair: setup WNS -306.5 ps, setup TNS -159874.6 ps, hold WNS -125.5 ps, hold TNS -27451.0 ps
   after legalization: setup WNS -131.5 ps, setup TNS -2760.0 ps, hold WNS 5.0 ps, hold TNS 0.0 ps

``make clock-report`` on this database (placement parasitics) passed at every
corner; at SS:

======  ==========  =====  ========  ========  ========  ========
corner  clock       sinks  min (ps)  mean      max       skew
======  ==========  =====  ========  ========  ========  ========
SS      core_clk    23224  262.5     289.8     329.1     66.6
SS      rx0_clk     466    112.1     120.5     136.2     24.1
SS      rx1_clk     466    111.1     119.7     137.7     26.6
SS      rx2_clk     466    108.7     117.3     135.7     27.0
SS      rx3_clk     466    111.4     122.2     137.9     26.5
SS      apb_clk     91     77.1      79.0      81.8      4.7
======  ==========  =====  ========  ========  ========  ========

32.4% of the cells are SLVT.

``make grt`` on this database first stopped in the legalizer: the repair that
gives ``scan_en`` and ``test_mode`` their buffer trees left buffers inside the
larger fences, which the legalizer may not use for cells outside the fence's
group (DPL-0036). Global routing and the ECO round now let such cells join
the fence first, as the clock-tree stage does. The second run was still in
its extra iterations after 11 of 50 (about two minutes each) and was stopped
to make room for the probes below. A probe of the same database with five
extra iterations (clock root rules taken off, congestion allowed) left 4,029
overflowing edges and 2.33 million um of wire. 1,080 of them lay at the
bottom edge under lanes 0 to 2, where the lane ports and their buffers are,
and the rest in the left arm around the header and payload banks, mostly on
M6 (1,865) and M4 (1,090):

.. code-block:: text

   M4             1450597        601479           41.46%             3 /  1 / 1090
   M6              953561        308557           32.36%             3 /  1 / 1865
   Total          8070934       3384477           41.93%            13 / 12 / 4029

The same probe on the database regridded with lighter macro straps left 1,631
(see the record of the power grid), and the flow now builds that grid.

The legalizer and the fence groups
----------------------------------

The clusters in the lanes came from the legalizer, not from the spreading. The
placed database of d160710 has its lane cells at 15 to 40% density over each
fence. The legalizer (``detailed_placement``) places the cells of a fence's
group on their own, and when one member finds no site near its place it lays
the whole group out again from the fence's edges inward. Run on the placed
database by hand, it moved the 14,924 lane cells by 7.3 um on average (the
other 125,841 cells by 0.2 um), pushed them outward from the middle of each
fence, and left 80 to 90% density at the edges and corners of the fences of
lanes 0 to 2 and nothing in their middle. The same run with the groups
removed:

==============================  ==================  ================  =========
legalizer on the placed design  total move (um)     largest move      wire
==============================  ==================  ================  =========
with the fence groups           132,851             25.2 um           +8%
groups removed                  26,330              11.3 um           +1%
==============================  ==================  ================  =========

``legalize`` (``cts_lib.tcl``, commit 739c619) now runs the legalizer without
the groups, sets each cell it leaves across a fence edge back on its own side
a little deeper each round, holds it there once legal, and restores the groups.
On the placed database the first round left 157 cells across an edge (lane
registers at a crowded corner, and unpacker registers in the 3 um gap between
two fences, which at first went to and fro between them); the sixth left
none.

``make cts`` (8 threads) on the same placement, with the grid of that
database and the flow of 739c619, read at its first legalization WNS
-75.8 ps and TNS -2.54 ns (against -223.1 ps and -9.68 ns), and after the
bounded repair -8.3 ps and TNS -16.5 ps (against -131.5 ps and -2.76 ns):

.. code-block:: text

   worst slack max -75.81
   tns max -2543.33
   before repair: setup WNS -306.5 ps, setup TNS -154903.8 ps, hold WNS -127.4 ps, hold TNS -28253.2 ps
   after legalization: setup WNS -8.3 ps, setup TNS -16.5 ps, hold WNS 5.0 ps, hold TNS 0.0 ps

The tree database was then given the flow's current grid by hand: its supply
wiring and pins were stripped and ``make pdn`` was run on it, as for the
record of the power grid, since the placement had been made on the earlier
grid and a new one would have taken the timing-driven placement again (79
minutes). A clean build makes the same grid before placement.

``make grt`` (8 threads) on the regridded tree database ended without
overflow after 18 of its 50 extra iterations (24 minutes), with 2.17 million um
of wire and M7 at 12% of its capacity. A probe of the same database with five
extra iterations had left 191 overflowing edges, on M6 (132) and M4 (51) over
the payload banks of the left arm, and none in the lanes. On global-route
parasitics setup read -271.5 ps, which the port and slew repair and the setup
repair (all 1,317 violating endpoints, 4 passes) brought to -36.6 ps, with 24
endpoints left, all at enables of clock-gate clones in the pool manager's
queues; the hold repair then mended 575 endpoints:

.. code-block:: text

   Total          8127612       3113727           38.31%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:24:03
   worst slack max -271.46
   worst slack min -57.95
       final |      17 |     294 |      115 |      7 |    43 |    +0.0% |  -36.639 |   -20567.7 |     -481.1 |     24 | u_pool_manager/g_block_queue\[1\].u_block_queue/g_entry\[2\].u_gate/u_cell_clone4/ENA
   worst slack max -36.64
   worst slack min 5.01
   tns max -481.07

CI rehearsal
------------

``bash .ci/run`` on a clean clone of commit a837757 with an empty ``HOME``
passed in 35 minutes 35 seconds. Its early sign-off run on the quick placement
passed the placement, exceptions, constrained and sdc checks with the crossing
bounds that start at registers.

The same on commit 3b041f1, which carries the spread lane fences, passed in
39 minutes 43 seconds, with ``flow-check`` and the early sign-off run on its
quick placement.
A third, on commit 5429148 (the lighter macro grid), passed in 38 minutes
54 seconds; ``feeds-check`` held the committed feed points to that grid.

The same on commit 739c619 (legalization without the fence groups) passed
in 38 minutes 11 seconds.

The same on commit 13a2f9b (the ``ROUTE_CLOCK_NDR`` setting), on a new
machine, passed in 30 minutes 13 seconds (1,813 s).
