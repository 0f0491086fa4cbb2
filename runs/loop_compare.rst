Loop comparison: restructured against original bitmap loop
==========================================================

The bank's bitmap loop exists twice with the same ports:
``rtl/rru_bank_loop.sv`` pre-reads the row in the cycle before the loop, and
``rtl/original/rru_bank_loop.sv`` reads it through the 32-way mux inside the
loop cycle. ``scripts/loop_compare.sh`` builds the bench once with each, runs
every one of the twelve bench runs with ``+trace`` (one line per cycle with every
output of ``rru_top``), and compares the two traces line by line.

Run on the RTL of commit 67dcac4 and the bench of commit 948dc82, seed 1:

.. code-block:: text

   run             cycles   verdicts  result
   workload         22991  PASS/PASS  identical
   latency           3171  PASS/PASS  identical
   loop             15322  PASS/PASS  identical
   drops            19049  PASS/PASS  identical
   framing          19562  PASS/PASS  identical
   stalls           38374  PASS/PASS  identical
   retire           22748  PASS/PASS  identical
   apb              12388  PASS/PASS  identical
   reset_core        8581  PASS/PASS  identical
   reset_apb         7032  PASS/PASS  identical
   reset_both       11533  PASS/PASS  identical
   random          122379  PASS/PASS  identical

Every run passed on both versions, and the two traces are identical in every
cycle of every run. Both versions were also compared on random bank-level
traffic during bring-up, with posts breaking the requester's contract on
purpose, with no difference; that bench was not kept.

``scripts/loop_compare_selftest.sh`` makes a bad copy of the original loop, in
which ``done`` no longer waits for an all-ones row, and runs the comparison on
the ``loop`` run alone. It failed as it must:

.. code-block:: text

   run             cycles   verdicts  result
   loop             15340  PASS/FAIL  DIFFER at <    147	TRACE 147 1 1 1 6357393082cf1d003d3e536bcb69ed351e3
   selftest: pass, the comparison failed on a bad loop as it must

The comparison covers the bench's input sequences only. It is no proof that the
two versions agree on every input; the pipeline model checks the loop's rules,
not the RTL.
