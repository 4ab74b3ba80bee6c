Repair after detailed routing, first attempt
============================================

The clean build of the frozen RTL (record: freeze_signoff.rst) is routed
without a router violation but misses setup at SS, hold at FF, slew and one
capacitance limit. This record covers the first run of the repair stage
(``make eco``, ``flow/eco.tcl`` and ``flow/eco_route.tcl``) on that routed
database, and the sign-off checks that had not printed in the earlier run.

Power, IR drop and routing of the clean build
---------------------------------------------

``signoff run --only ir,power,routing --out build/signoff/irpre`` on the clean
build's final database (flow of 13a2f9b), 6 jobs:

.. code-block:: text

   PASS  power        8 of 8 items passed, 1549 s
   FAIL  ir           2 of 3 items passed, 3728 s
           fail pending/drop/*: nothing fails under the pending row massif_tlrx:ir:drop/*: remove the row
           note: static, with ideal supplies: VDD at the 225 points of power.sources; VSS at the 238 points of power.sources
   PASS  routing      5 of 5 items passed, 4878 s
   figures: wire_length_um=1.8213e+06 power_mw=212.15

From its ``ir/VDD.log`` and ``ir/VSS.log``:

.. code-block:: text

   VDD.log:Worstcase IR drop: 1.37e-02 V
   VDD.log:Percentage drop  : 2.17 %
   VSS.log:Worstcase IR drop: 1.22e-02 V
   VSS.log:Percentage drop  : 1.93 %

So the grid in the flow meets the 3% limit on the routed database (2.17% on
VDD, 1.93% on VSS at 212 mW), and the pending row for IR drop was removed.

The repair rounds
-----------------

``eco.tcl`` reads the slow Liberty for corner SS and the fast one for FF,
extracts the routed database with the kit's rules and the platform's cut
resistances, and reads the result for both corners. Before any change it
gave the sign-off's own figures (the sign-off: SS setup -78.1 ps, SS hold
-24.3 ps, FF hold -78.5 ps):

.. code-block:: text

   before, SS: setup WNS -78.1 ps TNS -11774.0 ps hold WNS -24.3 ps TNS -659.6 ps
   before, FF: setup WNS 100.8 ps TNS 0.0 ps hold WNS -78.5 ps TNS -52754.6 ps

The functional round (8 threads; ``repair_design``, setup, hold) ran with
hold buffers limited to 10% of the cells and the kit's HB hold cells barred.
Its log file was overwritten by a later start, so these lines were read from
its console output during the run:

.. code-block:: text

   after design, SS: setup WNS -78.1 ps TNS -11452.6 ps hold WNS -24.3 ps TNS -659.6 ps
   [INFO RSZ-0051] Resized 278 instances: 82 up, 0 up match, 0 down, 196 VT
   after setup, SS: setup WNS -9.2 ps TNS -45.4 ps hold WNS -24.3 ps TNS -659.6 ps
   [INFO RSZ-0046] Found 10958 endpoints with hold violations.
       final |       0 |   13380 |            0 |    +3.4% | -45.679 | -6205.084 | u_pool_manager/u_payload_bank0_1/u_macro/wdata_in[56]
   after hold, SS: setup WNS -9.2 ps TNS -44.5 ps hold WNS 14.6 ps TNS 0.0 ps
   after hold, FF: setup WNS 129.4 ps TNS 0.0 ps hold WNS -45.7 ps TNS -6205.1 ps

``repair_design`` buffered little: with routed parasitics and no estimate,
OpenROAD warned EST-0027 and failed to buffer several long nets (RSZ-0075),
and the shift round below still read 447 ps of slew in the fourth unpacker
window. Placement estimates made before the routed parasitics are read were
tried on the same database (``build/ecotest``, 4 threads): the figures before
repair stayed exactly as above, but ``repair_design`` then stopped with
``[ERROR EST-0104] inconsistent parasitics state``, so the change was taken
out again. The slew misses need another way in the next round.

The shift round (``6_4_eco_shift.log``) ran with the HB cells freed and 20%
allowed. It read the database after the functional round, whose 13,585
changed nets had no wires, so its setup figures are optimistic:

.. code-block:: text

   before, FF: setup WNS 432.5 ps TNS 0.0 ps hold WNS -41.6 ps TNS -6261.4 ps
   [INFO RSZ-0046] Found 362 endpoints with hold violations.
       final |       0 |     430 |            0 |    +0.1% |   8.003 |   0.000 | u_lane3/u_buffer/u_macro/waddr_in[5]
   after hold, SS: setup WNS 240.5 ps TNS 0.0 ps hold WNS 23.6 ps TNS 0.0 ps
   after hold, FF: setup WNS 432.5 ps TNS 0.0 ps hold WNS 8.0 ps TNS 0.0 ps
   eco: 430 cells added, 0 resized, 8 nets to reroute

Grid vias
---------

``grid_vias.tcl`` on the clean build's final database removed nine M7 to M8
arrays of one row of seven cuts each, where a macro grid's M7 strap ends
20 nm inside a core M8 strap: the four seen by the sign-off's DRC (28 cuts)
and five more in windows that the DRC did not check.

.. code-block:: text

   grid vias: removed VDD via7_8_544_8_1_7_78_78 at 26.496 92.964 (M7-M8)
   grid vias: 13332 vias on V5, V6, V7, V8 checked, 9 removed

Detailed routing of the repaired database
-----------------------------------------

``eco_route.tcl`` then ran ``detailed_route`` on the repaired database with
the old wires in place (12 threads). Track assignment took every guide, and
the first iteration grew to the size of a full routing:

.. code-block:: text

   [INFO DRT-0184] Done with 904573 vertical wires in 11 frboxes and 675468 horizontal wires in 11 frboxes.
       Completing 10% with 0 violations.
       Completing 20% with 3021124 violations.

At that point the router held 46.7 GB with 22 GB in swap, so it was stopped
after 35 minutes. ``eco_route.tcl`` now removes every signal wire and routes
from the guides, as the first detailed routing did (about 3 hours on 14
threads); that has not been run. No repaired database was routed, so the
whole sign-off run of this session judges the clean build without repair
(record: freeze_signoff.rst).

Build of the current flow up to global routing
----------------------------------------------

With the synthesis change (arrays mapped one word per element) the flow was
run from synthesis to global routing in a folder of its own
(``make grt FLOW_BUILD=build/next THREADS=8``, flow of 355eb56, then
bf1fdf2 from the tree stage on). The tree stage's legalization first stopped
with two cells across a fence edge after its 8 rounds, and ended in round 8
once it was allowed 16. Figures at SS in func:

===============  ======================================================
stage            figures
===============  ======================================================
synthesis        146,113 cells, count[0..6][0..15] in the core registers
placement        WNS -46.77 ps, TNS -0.16 ns
clock tree       setup +0.5 ps, hold +5.0 ps after repair; region mean
                 latency 286.5 to 298.7 ps
global route     setup +0.22 ps, TNS 0, hold +5.03 ps (717 hold buffers),
                 no overflow, 2,127,885 um
===============  ======================================================

This database was not routed in detail, and the repair stage has not run on it.
