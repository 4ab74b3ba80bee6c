Massif-TLRX design review
=========================

The plan was reviewed from the requirements and the plan alone, with concrete
cases worked through it for ordinary operation, limits, errors, mode changes
and budgets. A second review of the plan added cases R1 to R5. Each row gives
the failing case, its severity, the change made and what covers it. Bench runs
are named by their plusargs, and models by their file under ``model/``.

First review
------------

=====  ==========================================  ========  ===========================================  ==============================
item   failing case                                severity  fix                                          covered by
=====  ==========================================  ========  ===========================================  ==============================
DR1    Flit N needs correction and flit N+1 is     serious   Results become final strictly in flit        ``+test=fec``;
       Acked first. If N then fails the CRC after            order. The sequence check, Ack, DLP          ``model/replay.m``
       correction, the cumulative Ack has                    outputs and commit of later flits wait for
       released N from the replay buffer.                    a pending corrected flit.
DR2    N is good and N+1 needs correction. A       serious   A checkpoint per flit in a queue of 8, and   ``+test=fec``;
       single commit pointer commits N+1's                   commit and rollback to the flit's own        ``model/pipeline.m``
       block and slot with N, and the rollback               entry.
       leaks them.
DR3    ``hif_np_ok`` as a level: MRd 2 and 3 are   serious   ``hif_np_ok`` high promises room for 4       ``+test=np_ok``
       already chosen when it falls, and MRd 2               non-posted TLPs, and at most 3 chosen
       blocks the port and the MWr behind it.                non-posted TLPs lie before the port.
DR4    Completions counted inside the shared       serious   A completion reserve of 32 slots and 128     ``+test=pools``;
       pool fill it while the sink stalls, and               blocks. Posted and non-posted credits come   ``model/pipeline.m``
       posted writes within credits are Naked.               from the rest (32 headers, C at most 224).
DR5    Non-posted blocks all in bank 0, then       serious   A block comes from the other bank when the   ``+test=pools``
       writes fill bank 0 while bank 1 has room.             preferred bank is empty. The credit bound
                                                             holds for the pool as a whole.
DR6    A straddling 204-byte write and a           serious   A write queue of 3 entries in front of each  ``+test=workload``
       doorbell make three block writes in one               payload bank.
       beat, a stall every flit, and the flit
       buffer overflows.
DR7    A core reset alone leaves the lane write    serious   A core reset also resets every lane's write  ``+test=resets``
       pointers running, so the deskew reads old             side through a synchronizer of
       words as new.                                         ``core_rst_n``. Each side ignores the
                                                             other's pointer while the other is in
                                                             reset.
DR8    Slots tied to banks by parity stall two     minor     The bank for DW 0 to 3 is chosen per header  ``+test=np_ok``
       short headers per beat, and three headers             and recorded per slot, with a two-entry
       in one beat stall too.                                header write queue.
DR9    IR drop judged at 0.7 V understates the     minor     Static IR drop is judged at SS with 2.5 mW   signoff ``ir``
       drop at 0.63 V.                                       per SRAM, fixed in the limits.
DR10   An 8 ns core reset falls between            minor     A core reset sets a flag in the              ``+test=resets``
       ``apb_clk`` edges and a pending access                ``apb_clk`` domain asynchronously, and the
       ends with OKAY.                                       core serves a request only after seeing it
                                                             low.
DR11   AXI outputs against clock insertion.        none      None needed. Port budgets count from the     signoff ``sdc`` and ``slack``
                                                             mean ``core_clk`` arrival at the registers.
=====  ==========================================  ========  ===========================================  ==============================

Second review
-------------

=====  ==========================================  ========  ===========================================  ==============================
item   failing case                                severity  fix                                          covered by
=====  ==========================================  ========  ===========================================  ==============================
R1     Lanes 300 ppm fast. If the core side        serious   Each lane receiver writes only the SKP_END   ``+test=drift``
       removes SKP words, it still takes one                 word of a SKP OS and drops the SKP words,
       word a cycle and the lane buffer fills.               so both pointers move by one.
       Jumping over SKP words breaks the Gray
       code.
R2     A replayed flit arrives when every slot     serious   The unpacker holds while no free list can    ``+test=pools``;
       and block holds committed data. The pop               give a block or slot, until the pending      ``model/pipeline.m``
       of an empty ring overwrites a committed               results roll it back.
       block.
R3     Eleven 5-DW headers in one flit need both   serious   The unpacker holds while the header write    ``+test=review``;
       banks each, so three are left after beat              queue cannot take the beat's headers, and    ``model/pipeline.m``
       4 with a queue of two.                                continues from the flit buffer.
R4     A duplicate of flit 19 is unpacked as the   serious   Every dropped flit, duplicates included,     ``+test=review``;
       continuation of a TLP that straddles into             restores the pools and the unpacker to its   ``model/pipeline.m``
       flit 20, and flit 20 commits wrongly                  checkpoint, and unpacking restarts with the
       framed TLPs.                                          next flit from the flit buffer.
R5     One bank is full, and a beat needs two      serious   The unpacker holds when a beat needs more    ``+test=pools``;
       blocks from the other bank, whose free                blocks from one free list, or more queue     ``model/pipeline.m``
       list and SRAM take one a cycle.                       entries, than that cycle has.
=====  ==========================================  ========  ===========================================  ==============================
