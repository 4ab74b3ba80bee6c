TLP start slots
===============

``TLP_SLOTS`` was to be set after the first synthesis so that the cell count
comes nearest 50,000. The unit synthesis of the unpacker gave 19,196 cells at
1 slot, 19,817 at 2 and 19,996 at 3, against about 110,000 for the whole
block, so the setting moves the total by less than 1% and cannot bring it near
the plan.

One slot gives the fewest cells, so it was tried first. The workload run,
built with ``TLP_SLOTS = 1`` in a scratch copy of the tree, failed:

.. code-block:: text

   BENCH FAIL 1014500 ps: event 103 on tx_ack: Nak 103, expected Ack 104
   BENCH FAIL 15443500 ps: final drain: 312 of 1274 TLPs out
   BENCH FAIL 15948000 ps: end of run, gaps: register 118 reads 00000129

Beats with two TLP starts take two cycles with one slot, so the unpacker falls
behind the line, the flit buffer overflows and flits are Naked. The sustained
rate of one flit every 8 cycles needs 2 slots, and 2 also comes nearer 50,000
than 3. ``TLP_SLOTS`` is therefore 2.

=========  ================  ==================  ===================
slots      unpacker cells    workload            cycles per flit
=========  ================  ==================  ===================
1          19,196            fails (Nak 103)     not reached
2          19,817            passes              8.0
3          19,996            not run             not run
=========  ================  ==================  ===================
