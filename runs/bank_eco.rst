Bank functional ECO: the error close on the routed bank
=======================================================

The ECO revision lets a response with a syndrome close its request at once
(interface description, section "ECO revision"). In the bank this is a change
to the bitmap loop: every row bit is merged on a syndrome, the row is written
on an error close as well as on a landing, and three new registers hold the
close decision and the all-ones test of each row source. We patched that change
into the signed-off database of bank-route-4 (``build/rru_bank/6_final.odb``)
rather than building the bank again, and routed only what the patch touched.

The run is ``make eco-bank`` (``flow/eco_layout.mk``), at 4 threads and 8 for
the detailed route, writing ``build/eco/rru_bank``. Sign-off is
``signoff run signoff/rru_bank_eco.toml --out build/eco_bank_work/signoff``.

Room beside the loop
--------------------

``make eco-room-bank`` on the base database printed:

.. code-block:: text

   ECO room: 1024 bitmap row flops in (10.6 35.4) to (63.6 117.5) um
   ECO room: 823.3 um2 of free sites, 10.9 um2 needed
   ECO room: 65 clock leaves, widest fanout 20 against a limit of 24, room for 4 flops

Of the 239 cells that the ECO added, 219 were placed inside that box. The rest
are hold and slew buffers that the repair put near the SRAM inputs and ports.

How the patch is found
----------------------

The patched RTL is synthesized with the bank's own script into
``build/eco/rru_bank/1_synth.v`` (21,391 cells, 5,440 flops). Register names
match the base, gate and net names do not, so ``flow/rru_bank/eco_diff.tcl``
compares the two netlists by function. Both are simulated on the same random
patterns of their cut points (ports, register states, SRAM outputs), and every
net gets a signature. The registers whose next state differs are exactly the
expected set:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Cause
   * - ``u_loop.bitmap*``
     - 1,024
     - merged row and row write
   * - ``u_loop.landed_row*``
     - 32
     - merged row
   * - ``loop_bytes*``
     - 7
     - a blanked duplicate
   * - ``loop_drop``, ``loop_done``, ``loop_error``, ``u_loop.previous_landed``
     - 4
     - error close and row write
   * - ``u_loop.held_close``, ``u_loop.preread_complete``, ``u_loop.landed_complete``
     - 3
     - new

A second simulation with the syndrome register and the new registers held at 0
pairs each changed net of the new netlist with the base net that it replaces.
The patch then moves the loads of such a base net onto a copy of the new net's
cone, built from base nets of equal function wherever they exist, as long as
each move brings the failing registers closer to the new netlist and breaks no
passing one. The new registers' cones are built the same way, and gates left
without loads are swept. The patched database is then compared again on
patterns of other seeds. The first seed found 5 bitmap flops that still
differed, because the working patterns had not reached a rare case of the
merge. That seed joined the working patterns, two more points were moved, and
three further seeds found no difference. Sign-off's equivalence check proves
the result.

The patch came to 87 moved load groups, 128 gates and 3 flops added and 119
gates removed. The merged row takes about two gates a bit, because the base has
each bit on several buffered nets.

New flops on the clock tree and the chains
------------------------------------------

Each new flop is an ``SDFHx1`` on the root tree's leaf nearest its cone, and
joins the chain of a flop on that leaf, just ahead of it. SDFH has only QN, so
each insertion turns its chain's inversion over, and the chain's end driver
was changed between buffer and inverter to keep every chain shifting through
uninverted. The chains are now 679 to 681 flops long.

.. list-table::
   :header-rows: 1

   * - Flop
     - Leaf (sinks after)
     - Chain, ahead of
     - Chain end driver
   * - ``u_loop.held_close_reg``
     - ``clknet_leaf_137_clk_regs`` (21)
     - 0, ``loop_offset[4]_reg``
     - ``_35183_`` BUFx2 to INVx2
   * - ``u_loop.landed_complete_reg``
     - ``clknet_leaf_37_clk_regs`` (21)
     - 6, ``u_loop.bitmap[0][25]_reg``
     - ``_35189_`` INVx2 to BUFx2
   * - ``u_loop.preread_complete_reg``
     - ``clknet_leaf_34_clk_regs`` (21)
     - 2, ``u_loop.bitmap[0][89]_reg``
     - ``_35185_`` BUFx2 to INVx2

The new listing is ``build/eco/rru_bank/scan_chains_cts.txt``. No clock tree
cell was added or moved.

Placement, repair and route
---------------------------

``flow/rru_bank/eco.tcl`` reads the base database, removes the fill, starts the
incremental global route and then makes the patch's edits. Unchanged cells are
LOCKED while the new ones are legalized and PLACED again after. The new gates
are mostly of drive x1, and some now drive up to 35 loads, so slews, setup and
hold are repaired on placement estimates before routing. The nets that are new,
have other pins or sit on changed cells are rebuilt, together with 86 nets that
the base route had cut on one of their own pins (the DRT-1231 case of the
timing ECO on the routed top). The detailed route came down to 0 violations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 4457.
   [INFO DRT-0199]   Number of violations = 374.
   [INFO DRT-0199]   Number of violations = 269.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 01:24:24, elapsed time = 00:13:48, memory = 10380.89 (MB), peak = 12819.38 (MB)

The antenna check found nothing. 619 nets were rerouted. The final stage is
the base's (``final.tcl``, ``eco_slew.tcl``), followed by
``flow/rru_bank/eco_vt.tcl``: the repair's placement estimates were too
optimistic, and setup read -55.3 ps at SS once extracted. Swapping the 94
gates on the 30 failing paths to SLVT, which keeps every wire and the
extraction, took it to +6.9 ps. Flops and clock buffers keep their masters.

Cells against the 2% bar
------------------------

Counted by ``flow/rru_bank/eco_count.tcl`` from the two final databases, taps
and fill aside (``build/eco/rru_bank/eco_count.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Cells
   * - base
     - 27,174
   * - added (128 patch gates, 3 flops, 108 repair buffers)
     - 239
   * - removed
     - 119
   * - moved (the three swapped chain ends and one resized gate)
     - 4
   * - resized (Vt swaps and sizing)
     - 109
   * - added or moved, against at most 543 (2%)
     - 243 (0.89%)

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (bank-route-4)
     - ECO, before the Vt fix
     - ECO, final
   * - setup at SS, WNS (ps)
     - +14.0
     - -55.3
     - +6.9
   * - hold at FF, WNS (ps)
     - +5.3
     - +4.0
     - +4.0

These are the flow's figures on its own extraction. Sign-off's are in the
next section.

What failed on the way
----------------------

* The first full route repaired on the base's extracted wires, where the new
  nets have none. It sized 11 cells and met setup in its own view, but the
  final stage read -220.1 ps at SS and 1,010 pins over the slew limit. The
  repair now runs on placement estimates with ``repair_design`` first.
* A rectification that took every improving point in one round added 521
  points and about 1,300 gates, so a round now takes the points of the best
  gain per gate, down to a quarter of the best.
* Signatures that are constant over the patterns were taken as the constant
  of the base in an early run and left 105 registers wrong under other
  seeds. A rare net of the new netlist is now always copied.

Sign-off
--------

``signoff run signoff/rru_bank_eco.toml --out build/eco_bank_work/signoff`` on
the final database ended with:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 94 s
   PASS  frozen       5 of 5 items passed, 134 s
   PASS  equiv        6 of 6 items passed, 166 s
   PASS  goals        4 of 4 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rru_bank-eco: run once with --record, and commit it
   figures: ... setup_slack_ns=0.006935 hold_slack_ns=0.003963 ... cells_added_or_moved=243
   SIGNOFF FAIL rru_bank-eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every check but ``record`` passed, drc, lvs, electrical and the bench among
them, with setup +6.9 ps at SS and hold +4.0 ps at FF. ``record`` fails only
because ``runs/signoff.csv`` has no row for ``rru_bank-eco`` yet. It needs one
run with ``--record`` and that file committed, which was not done here. The
frozen check kept the clock tree, pins, pin order and outline, with the three
new flops as its only exceptions.

Not checked here: ``make eco-bank-scan`` (the scan shift of the ECO netlist
along the new listing) was not run. The bench ran from ``build/eco/tb`` as it
stood at the run, and was not rerun after later changes to the bench patch.
