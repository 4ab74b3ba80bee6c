Mutants
=======

The first mutant run after the bench passed caught 24 of 30 mutants in the
general draw, under the bar of 26, and the control draw passed.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 332 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

Four survivors got directed cases: a prefix type other than the local prefix
(malformed), a payload remainder carried into a replayed flit in every flit
buffer slot (``+test=fec``), two blocks of one beat into a single bank's write
queue (``+test=pools``), and a core reset released at a lane's last SKP word,
which shows the lane's reset synchronizer at work (``+test=resets``). The
second run caught 28 of 30.

Two survivors remain. Survivor 7 changes a ready-register entry of the header
slot free list only in a cycle where the ready count becomes 0, so the entry is
never valid when read. Survivor 16 changes the second-block field of the third
append port of the ordering links, which needs five events in one cycle, and
the unpacker gives at most four. Neither can change an output, although the
proof did not settle them.

=========  ===============  ===============
draw       first run        second run
=========  ===============  ===============
general    24 of 30         28 of 30
control    passed           20 of 20
=========  ===============  ===============

Draw of the frozen RTL
----------------------

The mutant check of the frozen RTL caught 28 of 30 mutants in the general
draw and 20 of 20 in the control draw. Survivors 6 and 18 were left.

Survivor 18 feeds the read pointer of lane 3 into the unshifted term of the
Gray read pointer of lane 1 in the deskew. Whenever the read pointers of lanes
1 and 3 differ, lane 1 then seems to hold a word that its synchronized write
pointer does not show yet, and the write side of lane 1 checks for a full
buffer against a wrong read pointer. The pointers differ only after one of the
two lanes loses or skips words, as after a lane reset or a lock in a later
ordered set. Even then a word of lane 1 is taken early only in a beat that
every other lane can fill, and it is still correct if it was written before
the read. The deskew must therefore have caught up with lane 1, which happens
during SKP words because they are not written, and lane 1 must lag the other
lanes by more than the synchronizer delay. None of the earlier runs met all
of these conditions at once.

The session of the ``resets`` case that follows the late lock of lane 1 now
goes on with three ordered sets of four SKP words on every lane, then with
ordered sets that leave lane 1 four words behind every other lane, and then
with four flits. The run fails on a scratch copy of the RTL with the mutation
(lines below). It also fails when the mutated value reaches only the deskew's
own compare and not the lane, and the deskew then reads lane 1 29 times ahead
of its write pointer. Two sets of four SKP words were the fewest that showed
this, so the case keeps one set in hand. Without those sets the mutant failed
only at some lags, through a false full flag of lane 1 that depends on the
pointer values. The frozen RTL passes every bench run with the new case.

.. code-block:: text

   BENCH FAIL 16228500 ps: final drain: 19 of 31 TLPs out
   BENCH FAIL 16528500 ps: last accepted sequence 6, expected 10

Survivor 6 forces ``fetched[1]`` into entry 2 of the ready registers of the
header slot free list when four slots are popped in one cycle. A pop of four
is taken only when four slots are ready, because the header room bit for four
events is registered from the same ready count. The refill is sized before
the pops and is 0 with four slots ready, so the ready count becomes 0 and
entry 2 is not valid. An entry above the ready count is always replaced by a
fetched slot number before it is counted, so the changed value cannot reach an
output. No bench run pops more than three slots in one cycle. In a scratch
copy with the mutation and an unmutated shadow of the ready registers, no
entry differed in any of the twelve runs. The proof did not settle the mutant
in its time limit, so this result rests on reasoning and simulation only.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 883 s
           note: survivor 6 (all): rtl/tlrx_pool_free_list.sv:122: '32'(ready_count) - k + i == j' stuck at 1, in the logic of u_pool_manager.u_slot_list.value_option
   96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)

=========  ===============  ===============
draw       frozen RTL       extended resets
=========  ===============  ===============
general    28 of 30         29 of 30
control    20 of 20         20 of 20
=========  ===============  ===============
