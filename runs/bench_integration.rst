Bench bring-up
==============

The first run of all twelve bench runs on the integrated RTL passed none of
them. Four faults were behind the failures.

.. code-block:: text

   latency: Ack 1 at 199.5 ns, m_axis_tvalid never rises, POOL_STATUS 0x003F8080
   fec: first beat carries header DW0 0x014c404c (a FetchAdd), MWr 0x20a0c040 expected
   resets: IRQ_ENABLE write cut by an 8 ns core reset reads 0x3F after the access

Commit of a checkpoint saved in the same cycle
  The flit checker may commit a flit in the cycle of its ``pm_flit_done``, but
  the pool manager wrote the checkpoint row only at the end of that cycle, so
  the commit loaded the row of the flit eight slots earlier. TLPs left four
  flits late or wrongly framed. The commit now takes the state being saved
  when the slots are equal.

Idle flit inside an open TLP
  After flits were dropped for a full buffer, the link partner sent an idle
  flit before the replay that continued an open TLP, and its zero DW became
  payload. While a Nak is pending an idle flit is now rolled back.

Re-read starvation
  Five corrected flits in a row each took the flit buffer's read port for 8
  cycles while the unpacker read an earlier flit, and the buffer overflowed.
  The re-read now shares the reads with the unpacker.

Short core reset during an APB access (DR10)
  The APB side raised its request from a copy of the core reset flag two
  cycles late, so a write was served after an 8 ns core reset. The request is
  now raised only while the flag itself is clear.

==================  ==========  ==========================
figure              before      after
==================  ==========  ==========================
runs passing        0 of 12     12 of 12
latency_cycles      none        7 (limit 13)
cycles_per_flit     8.000       8.000 (limit 8.0)
==================  ==========  ==========================
