Loop comparison on the ECO revision
===================================

``eco/rtl.patch`` changes both versions of the bank's bitmap loop in the same
way: a response with a syndrome on an open request that is not complete writes
the whole row on its last beat. The restructured version also registers the
all-ones test of its pre-read and of the last landing, so that the close
decision needs no 32-bit AND in the loop cycle. The comparison checks that the
two versions still give the same outputs in every cycle, now on the ECO bench
with its four runs as well as the twelve base runs.

``make eco-loop-compare`` copies ``scripts/loop_compare.sh`` into ``build/eco``
and runs it there, on the patched RTL and the bench of ``eco/tb.patch``. The
script's default run list holds the twelve base runs, so the ECO runs were
named on the command line, seed 1:

.. code-block:: text

   make eco-loop-compare RUNS="workload latency loop drops framing stalls retire apb reset_core reset_apb reset_both random eco_close eco_order eco_latency eco_random"

   run             cycles   verdicts  result
   workload         22865  PASS/PASS  identical
   latency           3225  PASS/PASS  identical
   loop             16366  PASS/PASS  identical
   drops            19643  PASS/PASS  identical
   framing          19373  PASS/PASS  identical
   stalls           38194  PASS/PASS  identical
   retire           23765  PASS/PASS  identical
   apb              12325  PASS/PASS  identical
   reset_core       23531  PASS/PASS  identical
   reset_apb         6249  PASS/PASS  identical
   reset_both       11659  PASS/PASS  identical
   random          122658  PASS/PASS  identical
   eco_close        22244  PASS/PASS  identical
   eco_order         2073  PASS/PASS  identical
   eco_latency       2685  PASS/PASS  identical
   eco_random       24026  PASS/PASS  identical

``reset_core`` on seeds 3 and 5, with ``RUNS=reset_core`` and ``SEED`` set on the
same builds:

.. code-block:: text

   run             cycles   verdicts  result
   reset_core       23666  PASS/PASS  identical
   run             cycles   verdicts  result
   reset_core       23486  PASS/PASS  identical

Every run passed on both versions, and the traces are identical in every cycle,
418,033 cycles in all (51,028 of them in the ECO runs). The base runs have other
cycle counts than in the comparison on the base RTL, because syndromes in their
traffic now close requests early. The two builds and the sixteen runs took 31
minutes.

The ECO runs drive the cases where the two versions differ in structure: a
response of the same tag in the cycle after an error close and after a landing
that completes the request (the bypass of the all-ones test), and one or two
idle cycles later, when the row comes from the pre-read. As before, the
comparison covers the bench's input sequences only and proves nothing about
other inputs. The comparison's self test was not run on the ECO revision.
