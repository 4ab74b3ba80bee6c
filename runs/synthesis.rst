First synthesis
===============

The first synthesis of the full RTL (``make synth``, at commit c73392c) gave
158,113 cells, three times the planned 50,000. The plan's figures were
estimates, and the outline was sized from this synthesis instead.

.. code-block:: text

   DFF 24787   BUFx 19146   INVx 19256   ICG 968   TIE 51   fakeregfile 20
   SLVT cells 43616 of 158093 (27.6%)

=====================  ========  ===================================================
unit                   cells     main contents
=====================  ========  ===================================================
``u_pool_manager``     82,261    ordering queues with three append ports, free
                                 lists with ready registers, write queues, link
                                 table, checkpoints, egress
``u_unpacker``         35,459    five 256-bit beat stages, framing tables for two
                                 start slots, 8 checkpoints of the framing state
``u_flit_checker``     20,154    two CRC-64 engines, syndromes, correction locator,
                                 result queue, feed
``u_lane0`` .. ``3``   4,094     each: 64-offset SKP search, barrel shift,
                                 descrambler, tag array
``u_deskew``           2,375
``u_core_registers``   1,070
``u_apb``              386
top and resets         32
total                  158,113
=====================  ========  ===================================================

The counts come from the flattened synthesis netlist, grouped by the top-level
instance that each cell belongs to. They include 19,146 buffers that Yosys
inserts for fanout. Without buffers and ties the netlist holds 138,916 cells,
under the 150,000 that the size check allows.

The first synthesis gave 37.7% SLVT cells, over the 35% limit. SLVT buffers and
inverters were added to the don't-use list, which brought the share to 27.6%.
