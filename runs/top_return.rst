Top: the return path from the banks to the merge (setup)
=========================================================

The largest miss of the first whole sign-off (top-route-1, commit 0448ba1) was
setup on the banks' returns into the merge register:

.. code-block:: text

   fail setup/func/SS: -0.14381 ns (at least 0), u_bank3/plc_valid to merge_data[149]_reg/D; 250 of 15928 endpoints miss, by 9.516 ns in all

Cause
-----

The merge register sat in the middle of the south band. A bank held its last
slot when idle, so each bank's ``plc_valid`` selected about 560 AND-OR gates
in front of a 150 um run, and the merge's clock-gate enable and the key
table's read address were formed from the four returns in the same cycle.
``u_bank3``'s clock pin also came 87 ps late. The return was one cycle across
most of the die with a wide select in the middle of it.

Fix, in two steps
-----------------

1. A return register beside each bank's south pins (``rru_return``, commits
   ae927c2 and e4f648a) clears the slot unless it is valid, so the bank stays
   as signed off and the merge becomes an OR of cleared slots. Latency is 11
   cycles and the credits 13 (plan and specification, commit c4e08db; bench
   and reference model, f6b7ad3; loop comparison again, c28caa7). With a plain
   OR in the east region, every bank's 566 bits ran to the east end
   (top-grt-4): 1,697 wires under ``u_bank2``, 21 minutes of overflow
   iterations, and -857.4 ps before repair at global route (review row C1).
2. The merge takes the OR bank by bank from the west, each partial OR kept
   through synthesis (commit 20730c5), so only one slot's width (566 wires)
   crosses any point of the band, with one gate per bank on its way.

Figures
-------

.. list-table:: Worst setup slack at SS on the return path
   :header-rows: 1

   * - Run
     - Stage
     - Bank to return register
     - Return register to merge register
     - Overflow iterations at global route
   * - top-route-1
     - sign-off
     - (no return register)
     - -143.8 ps (bank to merge)
     - 
   * - top-grt-4
     - global route, before repair
     - 
     - -857.4 ps (whole design)
     - 21 minutes
   * - top-cts-7
     - global route, after repair
     - +234.6 ps
     - +232.6 ps
     - 11 iterations, no overflow

The top-cts-7 figures were read from its global-route database in a session
of our own (``report_checks -from`` the banks and the return registers, global
route parasitics, SS). The return path no longer limits the top: its worst
paths at global route are elsewhere (the run table and ``top_clock.rst``).
Hold on the return registers' scan inputs stood at +9.7 ps at FF there.
