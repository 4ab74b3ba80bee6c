Runs
====

Each row is one run of the flow. Figures are at SS in mode ``func`` with
placement parasitics, before clock trees. Hold, overflow and DRC are not
measured before routing.

=========================  ===========  =========  ========  ======  ========  =====  ===========  ======================================
run                        stage        WNS (ps)   TNS (ns)  hold    overflow  DRC    area (um2)   record
=========================  ===========  =========  ========  ======  ========  =====  ===========  ======================================
first placement            placement    -423       -289      n/a     n/a       n/a    89,497 core  first_placement.rst
CI placement, c73392c      placement    -2,280     -4,280    n/a     n/a       n/a    89,497 core  first_placement.rst
=========================  ===========  =========  ========  ======  ========  =====  ===========  ======================================

Other records: synthesis.rst (cells by unit), tlp_slots.rst (the choice of
``TLP_SLOTS``), bench_integration.rst (bench bring-up), mutants.rst.
