Top: constants across the die (slew)
====================================

The first whole sign-off of the top (top-route-1, commit 0448ba1) failed its
slew check on 39 pins at SS, all of them on constant nets:

.. code-block:: text

   fail slew/func/SS: 39 pins over; worst egress_reset_sync_n_reg/SETN 40.91 ns (at most 0.32), _37198_/A 2.424 ns (at most 0.32)

Cause
-----

Synthesis mapped constants with ``hilomap -singleton``, which gives the whole
netlist one ``TIEHI`` and one ``TIELO`` cell. At the top, the tie-high net then
reached SRAM write masks in the east region, set pins of reset registers and
bank inputs along the bank row, and a tie cell's weak output drove a few
hundred micrometres of wire. In the bank, the single tie cells stay local, and
its slew check passed.

Fix
---

The top's settings (``flow/rru_top/setup.tcl``) set ``tie_per_load``, and the
synthesis script then runs ``hilomap`` without ``-singleton``, so each
constant input gets a tie cell of its own, which placement puts beside its
load (commit ae927c2). The bank keeps the single cells, and its netlist came
out byte-identical. No constant crosses the die.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-1
     - top-cts-7 (placement)
   * - tie cells
     - 2
     - 766 (714 high, 52 low)
   * - loads per tie cell, at most
     - 714
     - 1
   * - longest tie net (half perimeter)
     - 419.9 um
     - 3.4 um
   * - worst slew on a constant pin, SS
     - 40.91 ns
     - see the run table for the routed figure

The figures were read from the final database of top-route-1 and the placed
database of top-cts-7 by a short OpenROAD query of every ``TIE*`` instance's
net. The
routed slew comes from the sign-off's ``electrical`` check of the next routed
top and is entered in the run table with that run.
