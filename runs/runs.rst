Runs
====

Each row is one run of the flow. Figures are at SS in mode ``func``, with
placement parasitics up to the clock tree and global-route parasitics after
it. Overflow at placement comes from a global-routing probe of the placed
database; for the rows of d160710 that probe stops after three extra
iterations and leaves out the clock nets and other nets of more than 400 pins. Hold is not measured before the clock tree, nor DRC before
detailed routing.

=========================  ===========  =========  ========  ======  ========  =====  ===========  ======================================
run                        stage        WNS (ps)   TNS (ns)  hold    overflow  DRC    area (um2)   record
=========================  ===========  =========  ========  ======  ========  =====  ===========  ======================================
first placement            placement    -423       -289      n/a     n/a       n/a    89,497 core  first_placement.rst
CI placement, c73392c      placement    -2,280     -4,280    n/a     n/a       n/a    89,497 core  first_placement.rst
quick placement, 3146963   global rte   n/a        n/a       n/a     837       n/a    89,497 core  route_probe.rst
placement, 3146963         placement    -340       -276      n/a     39        n/a    89,497 core  route_probe.rst
clock tree, 5143696        clock tree   -632       -700      0       n/a       n/a    89,497 core  first_route.rst
global route, 5143696      global rte   -332       -353      -23     0         n/a    89,497 core  first_route.rst
route and sign-off         routed       -323       -294      -93     0         0      89,497 core  first_route.rst
placement, 3358bbf         placement    -11.8      -0.11     n/a     n/a       n/a    87,569 core  rtl_timing.rst
clock tree, dda04c9        clock tree   -0.6       -0.002    5.0     n/a       n/a    87,569 core  frozen_route.rst
global route, dda04c9      global rte   +0.07      0         5.0     0         n/a    87,569 core  frozen_route.rst
quick placement, 32826cb   placement    -1,618     -2,627    n/a     n/a       n/a    87,569 core  frozen_route.rst
placement, 834fcfb         placement    -252       -8.7      n/a     n/a       n/a    87,569 core  frozen_route.rst
quick placement, d160710   placement    n/a        n/a       n/a     12,804    n/a    87,569 core  frozen_route.rst
placement, d160710         placement    -23.7      -0.29     n/a     3,899     n/a    87,569 core  frozen_route.rst
clock tree, d160710        clock tree   -131.5     -2.76     5.0     n/a       n/a    87,569 core  frozen_route.rst
clock tree, 739c619        clock tree   -8.3       -0.017    5.0     n/a       n/a    87,569 core  frozen_route.rst
global route, 739c619      global rte   -36.6      -0.48     5.0     0         n/a    87,569 core  frozen_route.rst
route and sign-off, frz.   routed       -78.1      -11.53    -24.3   0         28     87,569 core  freeze_signoff.rst
repair rounds, 6f754bd     repair       -9.2       -0.045    +14.6   n/a       n/a    87,569 core  eco.rst
placement, 355eb56         placement    -46.8      -0.16     n/a     n/a       n/a    87,569 core  eco.rst
clock tree, bf1fdf2        clock tree   +0.5       0         5.0     n/a       n/a    87,569 core  eco.rst
global route, bf1fdf2      global rte   +0.22      0         5.03    0         n/a    87,569 core  eco.rst
clock tree, 8767a4b        clock tree   -12.2      -0.17     14.9    n/a       n/a    87,569 core  tree_rework.rst
global route, 8767a4b      global rte   +17.4      0         6.1     0         n/a    87,569 core  tree_rework.rst
placement, clean 4b389c8   placement    -46.8      -0.16     n/a     n/a       n/a    87,569 core  tree_rework.rst
clock tree, clean 4b389c8  clock tree   -12.2      -0.17     14.9    n/a       n/a    87,569 core  tree_rework.rst
global route, cl. 4b389c8  global rte   +17.4      0         6.1     0         n/a    87,569 core  tree_rework.rst
global route, new 472d3a6  global rte   +17.4      0         6.1     0         n/a    87,569 core  rebuild_route.rst
route, new 472d3a6         routed       n/a        n/a       n/a     0         0      87,569 core  rebuild_route.rst
route, third 472d3a6       routed       -44.2      -5.22     -80.2   0         0      87,569 core  routed_repair.rst
repair func, 18dca22       repair       -38.2      -0.99     23.8    n/a       n/a    87,569 core  routed_repair.rst
repair shift, 18dca22      repair       +109.9     0         26.6    n/a       n/a    87,569 core  routed_repair.rst
clock tree, fourth c9a2560 clock tree   -12.5      -0.24     15.7    n/a       n/a    87,569 core  repair_steps.rst
global route, 4th c9a2560  global rte   +19.7      0         5.1     0         n/a    87,569 core  repair_steps.rst
global route, 5th ef3ca58  global rte   +19.7      0         5.1     0         n/a    87,569 core  repair_steps.rst
route, fifth, rule on      routed       n/a        n/a       n/a     0         377    87,569 core  repair_steps.rst
route, fifth 1254439       routed       n/a        n/a       n/a     0         0      87,569 core  repair_steps.rst
placement, mended          placement    -70.4      -29.8     n/a     n/a       n/a    87,569 core  mended_build.rst
clock tree, mended         clock tree   -93.9      -47.9     4.8     n/a       n/a    87,569 core  mended_build.rst
global route, mended       global rte   -34.1      -0.28     6.1     0         n/a    87,569 core  mended_build.rst
route, mended              routed       -92.9      -5.08     -87.0   0         0      87,569 core  mended_build.rst
repair func, mended        repair       -78.6      -4.41     17.8    n/a       n/a    87,569 core  mended_build.rst
sign-off, mended           final        -261.8     -30.19    -15.8   0         0      87,569 core  mended_build.rst
repair func, c131b0a      repair       -71.0      -4.41     17.8    n/a       n/a    87,569 core  shift_view.rst
sign-off, 20aa739         final        -209.3     -15.46    met     0         0      87,569 core  shift_view.rst
closing func, 189ca2f     closing      +10.1      0         17.4    n/a       n/a    87,569 core  closing_round.rst
sign-off, closing 16bbccc final        -114.2     -0.95     met     0         0      87,569 core  closing_round.rst
threshold func, d770d14   threshold    +10.3      0         17.4    n/a       n/a    87,569 core  closing_round.rst
sign-off, threshold       final        -10.8      -0.43     met     0         51.3k  87,569 core  closing_round.rst
=========================  ===========  =========  ========  ======  ========  =====  ===========  ======================================

Other records: synthesis.rst (cells by unit), tlp_slots.rst (the choice of
``TLP_SLOTS``), bench_integration.rst (bench bring-up), mutants.rst,
report_checks.rst (Gray and lane clock skew, hand-off views). The row "route and sign-off, frz." is the clean build of the frozen RTL
with the flow of 13a2f9b; its DRC figure counts the deck's markers (the router left none).
The row "repair rounds" is the repair stage on that routed database before its
routing, with routed parasitics on unchanged nets and no wire on changed ones;
at FF its hold read -45.7 ps after the functional round, and +8.0 ps in
shift mode after the shift round.
The rows of 8767a4b start from the placement of 355eb56's row. Their tree
stage repairs hold at SS and FF (FF +4.2 ps after the tree); the global
route row gives hold at SS on placement parasitics, since the global route's
own estimate of the clock (-72.2 ps) is a poor guide to the routed one.
The rows "clean 4b389c8" are every stage from synthesis on a new machine
(``make grt THREADS=14``).
Their figures equal those of the rows of 355eb56 and 8767a4b to the last digit.
The row "new 472d3a6" is the same flow from synthesis on the next new machine
(``make route THREADS=14``); its placement and tree figures are those of the
rows above too. Its routed row counts the router's violations (none); its timing
is read in the repair stage, not in the routing stage.
The row "third 472d3a6" is the same flow again from synthesis on a third
machine, with the same figures; its timing is the repair stage's reading
before any change (extracted, SS; hold at FF -81.5 ps). The repair rows give
the rounds' figures after their changes, with placement estimates on the
changed nets and before the repair routing; the shift row is in mode
``shift``. Hold at FF after them: -21.1 ps in ``func``, +8.0 ps in ``shift``.
The rows "c9a2560" are a fourth build from synthesis, with the ``clock_root``
rule on the inner nets of the region trees (placement repeated -46.77 ps).
Its clock tree row gives setup and hold at SS after the tree's hold repair
(FF hold +4.2 ps); its detailed routing had not ended when the session's
records were written.
The rows "fifth" are a fifth build from synthesis on the flow of ef3ca58
(placement -46.77 ps and the tree's figures as in the fourth). Its first
routing, with the rule kept on the clock nets, was stopped at 377 violations
in its 12th iteration (the DRC column counts them); the second, with the
rule taken off (1254439), ended clean. Their timing is read in the repair
stage.
The rows "mended" are the build of the mended RTL at 405ff1e (mended_build.rst);
its routed row gives the repair round's extracted figures before any change.
A second build of the same RTL and layout stages at 1ffb7e5 repeated every
figure of these rows to the last digit; its row "sign-off, mended" gives the
sign-off's slack check on the final database (hold at SS).
The rows "c131b0a" and "20aa739" are the second repair of that routed
database (shift_view.rst): the repair rounds read clock-gate views that pass
the clock under a held scan enable, repair setup by sizing too and split
clock nets with slow buffer inputs. The repair row is the functional round's
estimate before the repair routing; the sign-off row gives the slack check on
the final database at 20aa739 (hold at SS met; -14.3 ps at FF).
The rows "closing" and "threshold" are the closing round and the threshold
rounds after it (closing_round.rst). Their round rows are the functional
rounds' estimates (SS; hold at FF +8.0 ps and +4.9 ps); the closing sign-off
row is the slack check on the closing round's final database, whose worst
setup is on the output budget (registers met) and whose hold is -7.2 ps at
FF at one endpoint. The threshold sign-off row (tree of ad6e0b3) counts in
its DRC column the deck's markers of classes that stock blocks do not have;
that database is outside the build.
