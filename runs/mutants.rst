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
