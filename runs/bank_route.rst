Bank back end: clock tree, routing and the first whole sign-off
================================================================

The bank went from placement to GDS three times in this round. Each run rebuilt
the bank from its RTL with the flow of the commit named, at 4 threads (8 for
detailed routing). Timing is from the flow's own stage reports at SS and FF with
the SDC's 5% OCV, and from extracted parasitics at the final stage.

What changed before the first run
---------------------------------

The earlier run (bank-grt-1) had 4,715 hold buffers after the clock tree and a
detailed route that had not converged after an hour. Its hold buffers were
counted by where each chain of buffers starts and ends:

.. code-block:: text

   by start: SDFH 2468  port 1379  BUF 746  ...
   by first load: SDFH/SI 2229  BUF/A 1389  SDFH/D 754  ...

Nearly half sat on scan links, where a flop's output feeds the next flop's scan
input across two clock leaves. The SRAM clock pins, hung on the nearest leaf,
came 55 ps after the flops at SS. Three changes went into the clock tree stage:

* the scan chains are reordered by clock leaf after the tree, which leaves 461
  links between leaves out of 5,437;
* each SRAM gets a clock buffer of its own, fed from the net above its nearest
  leaf;
* the HB delay cells are free for hold repair.

The north band above the SRAM columns, which had overflowed at global route,
went from 10.8 to 21.6 um, and the channel between the SRAM columns from 8.64
to 12.96 um. Global route keeps a reserve of 0.20 (it was 0.10).

.. list-table::
   :header-rows: 1

   * - Run
     - Flow commit
     - Hold buffers (tree, global route)
     - Global route, setup SS / hold FF
     - Router violations, time
     - Final, setup SS / hold FF
     - Sign-off
   * - bank-grt-1 and bank-route-1 (earlier)
     - 2bca2eb
     - 4,715, 275
     - +38.7 / -2.0 ps
     - 5,245 after 59 min, stopped
     - not reached
     - not run
   * - bank-route-2
     - b4111a3
     - 1,679, 156
     - +17.8 / +6.4 ps
     - 0 after 25 min
     - +15.1 / +1.5 ps
     - FAIL: electrical (27 slews over 0.32 ns at SS), sdc (scan ports without budgets), record
   * - bank-route-3
     - 0153fef
     - 1,679, 4,630
     - +11.2 / +10.6 ps
     - 0
     - -12.6 / +12.9 ps
     - not run
   * - bank-route-4
     - a2e358c
     - 1,679, as in route-1 plus slew repair
     - +24.6 / +3.6 ps
     - 0
     - +14.0 / +5.3 ps
     - PASS, after the slew fix

bank-route-2 was the first routed bank. Its whole sign-off passed 25 checks and
failed three. The 27 slews over the limit came from nets that global-route
repair had left just under it. The sign-off configuration gave the scan ports no
functional budget, and there was no record of figures yet.

bank-route-3 raised the hold margin of the global-route repair by 10 ps, to
leave room for the flat timing at the top. That put 4,630 hold buffers in, and
an HB4 delay cell on an input port cost the port's setup path 28 ps:

.. code-block:: text

   600.00  879.21 v input external delay
   136.79 1019.09 v hold5569/Y (HB4xp67_ASAP7_75t_R)
    ...
   -12.65   slack (VIOLATED)    rsp_tag[5] -> input_index_onehot[23]_reg

bank-route-4 keeps the tree's hold margin and repairs slews with a margin of 20%
at global route. A stage that repaired the routed database and routed the
touched nets again incrementally was tried between route-1 and route-2 and taken
out: after the incremental global route, the detailed router reported over a
million violations on zero-length guides.

Its first whole sign-off passed 26 checks and failed electrical on two pins,
0.3207 ns against the limit of 0.32 ns at SS, both on the net of one loop flop.
The final stage now ends with a slew fix on the routed database
(``flow/lib/eco_slew.tcl``): every pin within 5% of the limit has its driver
swapped for the SLVT twin of the same footprint, so no wire moves and the
extracted parasitics stay. Four drivers were swapped, the flow's own extraction
then shows no pin over 0.32 ns, and timing did not move. The sign-off run after
it (``signoff_bank_summary.txt`` as of aa40d3f) gives ``SIGNOFF PASS rru_bank``, with 27 checks
passed and the rest not applicable, and its figures are recorded in
``signoff.csv``.

Our own checks on the same database: the scan shift simulation passes on all
eight chains (680 or 679 flops each, every chain uninverted), and the four-state
reset simulation of the bank netlist passes.

.. image:: rru_bank_final.png

The picture shows the routed bank with its cells by unit: bitmap loop red,
contexts orange, segment table green, rotator blue, output stage purple, other
logic grey, the four SRAMs dark grey in two columns on the east side.

Not checked in these runs: the ECO room in the loop cluster on the routed bank,
and antenna rules (ASAP7 has none).
