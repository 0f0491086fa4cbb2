Loop comparison: restructured against original bitmap loop
==========================================================

The bank's bitmap loop exists twice with the same ports:
``rtl/rru_bank_loop.sv`` pre-reads the row in the cycle before the loop, and
``rtl/original/rru_bank_loop.sv`` reads it through the 32-way mux inside the
loop cycle. ``scripts/loop_compare.sh`` builds the bench once with each, runs
every one of the twelve bench runs with ``+trace`` (one line per cycle with every
output of ``rru_top``), and compares the two traces line by line.

Run on the RTL of commit e4f648a, which is the RTL of ae927c2 (return register
beside each bank, first placement at ``t + 11``) with the return register's own
reset taken out, and the bench of commit f6b7ad3, seed 1:

.. code-block:: text

   run             cycles   verdicts  result
   workload         22865  PASS/PASS  identical
   latency           3225  PASS/PASS  identical
   loop             16366  PASS/PASS  identical
   drops            19715  PASS/PASS  identical
   framing          20156  PASS/PASS  identical
   stalls           38167  PASS/PASS  identical
   retire           23729  PASS/PASS  identical
   apb              12352  PASS/PASS  identical
   reset_core       23054  PASS/PASS  identical
   reset_apb         6366  PASS/PASS  identical
   reset_both       12100  PASS/PASS  identical
   random          122802  PASS/PASS  identical

``reset_core`` on seeds 3 and 5, with ``SEED`` and ``RUNS`` set on the same builds:

.. code-block:: text

   run             cycles   verdicts  result
   reset_core       24152  PASS/PASS  identical
   reset_core       24044  PASS/PASS  identical

Every run passed on both versions, and the two traces are identical in every
cycle of every run, 369,093 cycles in all. The cycle counts differ from the
previous comparison (RTL of 67dcac4, bench of 948dc82) because the return
register adds a cycle to every placement and the runs have grown since, with the
post cut in ``reset_core`` and the late copy with the host stalled in ``drops``
among the additions. The two builds and all runs took 28 minutes. Both versions
were also compared on random bank-level traffic during bring-up, with posts
breaking the requester's contract on purpose, with no difference; that bench was
not kept.

``scripts/loop_compare_selftest.sh`` makes a bad copy of the original loop, in
which ``done`` no longer waits for an all-ones row, and runs the comparison on
the ``loop`` run alone. It failed as it must on the RTL and bench of the previous
comparison, and it was not run again on the return register's RTL:

.. code-block:: text

   run             cycles   verdicts  result
   loop             15340  PASS/FAIL  DIFFER at <    147	TRACE 147 1 1 1 6357393082cf1d003d3e536bcb69ed351e3
   selftest: pass, the comparison failed on a bad loop as it must

The comparison covers the bench's input sequences only. It is no proof that the
two versions agree on every input; the pipeline model checks the loop's rules,
not the RTL.
