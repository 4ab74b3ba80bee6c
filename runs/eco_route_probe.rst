Repair routing: which nets the router takes again
=================================================

The repair stage (``make eco``) changes cells on the routed database, and its
routing (``flow/eco_route.tcl``) must then route the changed nets. Routing
every net again costs a whole detailed routing (3 h 7 min on 14 threads for
this block), and the earlier attempt to keep the old wires came to 3 million
violations (record: eco.rst). This record covers probes of OpenROAD's
detailed router on small routed blocks, run by hand on 2 threads; the scripts
are in ``tests/cases/eco_probe`` (its README gives the commands). Nothing here
ran on this block.

gcd alone
---------

The kit's gcd example, routed by the kit's own flow (441 signal nets).
``gcd_probe.tcl`` resizes ten buffers and inverters, legalizes, removes the
wires of their 20 nets and ends an incremental global route. Findings:

- After detailed routing every routed net still has its guides (431 of 431),
  and the incremental global route leaves 91 nets without wires, not 20: it
  removes the wires of nets it routes again.
- With every guide kept, track assignment takes every guide (1,478 vertical
  wires, as many as a first routing would) and all 340 nets that kept their
  wires came out with a different length: the router routes each net with
  guides from scratch.
- With the guides of the 340 routed nets removed, track assignment takes only
  the 91 changed nets (459 vertical wires), but the router stops at 5
  violations that it cannot clear in 10 iterations: it does not move a net
  without guides.

A block of 48 chained gcd copies
--------------------------------

``gen_chain.py`` chains 48 gcd copies (each takes the previous result), and
the kit's flow routes the 14,349 cells clean in 28 min 47 s (pin access
4 min 46 s; first iteration 2,745 violations in 9 min 8 s, then 355, 152, 6,
1, 1, 0). ``eco_make.tcl`` (N=150) resizes 85 cells spread over the die,
legalizes them and removes the wires of the 270 nets it changed; the
incremental global route then leaves 897 nets without wires. Then
``eco_route.tcl`` of the flow (ECO_ROUTE_ALL=0):

=======================  =============  =================================  ==========
routed nets kept         routed again   violations by iteration            time
=======================  =============  =================================  ==========
none (halo 0)            12,932         414, 20, 8, 0                      15 min 8 s
all (guides removed)     0              409, 21, 8, 8, 8 ... (stopped)     not ended
=======================  =============  =================================  ==========

"Halo 0" is the rule now in ``eco_route.tcl``: a routed net is routed again
when one of its guides touches a 1 um square that holds a pin of a net without
wires, and otherwise keeps its wires and loses its guides (1,568 kept). It
routed clean in about half the time of the first routing. Pin access took the
same 7 minutes in both (the router recomputes it for every cell), and the
first iteration took 7 minutes in both, against 9 for the first routing: the
iteration time follows the die, not the number of nets routed. The halo-0 run
stopped with a Tcl error after its routing had ended clean, because
``eco_route.tcl`` was edited while the run was reading it (OpenSTA's
``source`` reads a script line by line); the fill and the database write did
not run. A run with a 2 um halo took 14,301 nets again and was stopped.

On this block the saving is a factor of about two, so on the full block a
repair routing is still expected to take more than an hour. The repair
stage's other way out is a repair that changes no wire.

Threshold swaps
---------------

The kit's L, R and SL twins of a cell differ only in their implant layer: the
three LEFs have the same size, pins and obstructions for every one of the 212
cells (compared with the FOREIGN and implant lines left out). A threshold swap
therefore leaves every wire valid. ``vt_probe.tcl`` reads the routed chain
block with the SL LEF added, the FF Liberty of R and SL, and a 250 ps clock,
and runs ``repair_timing -setup -sequence vt_swap -skip_last_gasp``:

.. code-block:: text

   wns max -584.71
   [INFO RSZ-0051] Resized 5521 instances: 0 up, 0 up match, 0 down, 5521 VT
   wns max -400.19
   probe: 5521 threshold swaps, 0 other changes, 14349 cells

Without ``-skip_last_gasp`` the last gasp sized cells up (and crashed in the
global router's callback, since that probe had no incremental global route
open). The repair stage now has a step ``vt`` that runs this command; eco.tcl
treats a swap within the footprint as no change, so such a cell stays locked
and its nets keep their wires, and eco_route.tcl skips the router when no net
lacks wires. Neither has run on this block yet.
