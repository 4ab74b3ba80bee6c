Power grid and IR drop
======================

The sign-off of the first routed pass found a static drop of 17.7% on VDD and
16.6% on VSS at SS, against a limit of 3%. The worst nodes were the supply pins
of the flit buffers and pool banks, and even the rows between the macros lost
about 4.7% on average, so the grid as a whole was too weak for the block's
211 mW and not only around the macros.

.. code-block:: text

   Total power      : 2.11e-01 W
   Supply voltage   : 6.30e-01 V
   Worstcase voltage: 5.19e-01 V
   Average IR drop  : 2.97e-02 V
   Percentage drop  : 17.68 %

Grid variants were compared on copies of that routed database. Each copy had
its grid removed and rebuilt with ``pdngen`` from changed settings, and each
rail was then solved with OpenROAD's ``analyze_power_grid`` at the same
per-instance power, layer resistances and feed points as the sign-off's IR
step. The unchanged grid gave exactly the sign-off's 17.68%, so the comparison
is on the same footing. Figures are the worst VDD drop.

=====================================================================  ========
grid (feed points)                                                     VDD drop
=====================================================================  ========
as routed: M5/M6 10.8 um, M7-M9 21.6 um, macro M5 2.16 um (43.2 um)   17.68%
M8/M9 2 um wide, 10.8 um apart (43.2 um)                               13.61%
M7 1 um wide, 10.8 um apart (43.2 um)                                  11.61%
as routed, feeds on every M9 strap every 21.6 um                       10.89%
macro M5/M6 1.08 um and M7 2.16 um, feeds as above                      6.11%
the macro grid and M8/M9 2 um at 10.8 um (21.6 um both ways)            3.65%
also M5/M6 5.4 um and M7 1 um at 10.8 um (21.6 um both ways)            3.14%
the same, M5/M6 at 10.8 um, feeds on every M9 strap every 21.6 um       3.03%
M5/M6 5.4 um, M7 0.544 um at 10.8 um, feeds on every strap (chosen)     2.17%
the same with M7 1 um wide                                              2.15%
=====================================================================  ========

The feed points count most, then the macros' own straps. Once every M9 strap
of a rail is fed, the remaining drop is shared by the M5 to M7 straps over
the densest rows of the pool manager, so those straps moved to half their
pitch. A 1 um M7 strap gained nothing over the 0.544 um one and would have
taken twice the M7 tracks, so the mesh keeps the narrow strap. The chosen grid
solved to 1.77% on VSS.

These are figures of the old netlist's power on a regridded copy whose signal
wiring was left as routed. The grid was not checked for DRC or for its effect
on routing in these runs; the next full pass on the frozen RTL measures both.

The SRAMs' own straps
---------------------

The chosen grid closes much of M6 and M7 over the SRAMs: a VDD and VSS pair
of M6 straps every 1.08 um covers 62% of that layer there, and the M7 pair
every 2.16 um 59%. Two lighter macro grids were solved in the same way, with
the chosen core grid and feed points (``SRAM_M6_PITCH`` and ``SRAM_M7_PITCH``
in ``flow/settings.mk``; 0 leaves the layer out):

===========================================  ========  ========
macro straps                                 VDD drop  VSS drop
===========================================  ========  ========
M5 1.08 um, M6 1.08 um, M7 2.16 um (chosen)  2.17%     1.77%
M5 1.08 um, M6 2.16 um, M7 4.32 um           2.42%     1.85%
M5 1.08 um only                              2.75%     2.48%
===========================================  ========  ========

A macro grid with M6 straps but no M7 straps of its own failed the
connectivity check, since its M6 straps then reach no M7.

The lighter macro grids were also built on the clock-tree database of the
later flow (``build/f1`` in the record of the frozen route) and taken into
global routing. The routing resources barely moved: with no macro M6 or M7
at all, M6 rose from 1.41 to 1.46 million tracks and M7 from 1.42 to 1.48
million, against 1.56 and 1.57 million with the grid of the first pass. A
global-routing probe of the same database then placed 74,000 of its 77,000
overflowing edges in the four lane fences (see the record of the frozen
route), not over the SRAMs. The macro straps were therefore not what slowed
that global routing.

They do crowd the left arm once the lanes are spread. On the clock-tree
database of the later flow with spread fences, a global-routing probe with
five extra iterations left 4,029 overflowing edges with the macro grid above,
most of them around the header and payload banks on M6 and M4. The same
database regridded and probed the same way gave:

=========================================  ========  ============================
macro straps over M5 at 1.08 um            overflow  of which under the lanes (*)
=========================================  ========  ============================
M6 1.08 um, M7 2.16 um                     4,029     1,080
M6 2.16 um, M7 4.32 um (now in the flow)   1,631     1,135
no M6 or M7 of their own                   1,239     1,152
=========================================  ========  ============================

(*) summed from the congestion report over x above 100 um and y below 60 um;
the router's total counts a few edges more than its report lists.

The grid now takes M6 straps 2.16 um apart and M7 straps 4.32 um apart over
the macros, at 2.42% VDD and 1.85% VSS drop on the regridded copy of the
first pass, which keeps more margin to the 3% limit than no macro straps at
all (2.75% and 2.48%).
