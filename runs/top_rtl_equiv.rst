Top: RTL against netlist, and equivalence
=========================================

The first whole sign-off of the top (top-route-1, commit 0448ba1) left two
items open in the functional class. The RTL comparison could not match every
register of the RTL to one in the netlist, because synthesis had widened the
key-table and staging memories into other words and merged flops whose start
value is unknown. The equivalence check could not express the banks' scan
inputs, so their macro inputs stood on a pending row with a 'tool:' reason.

Cause and fix
-------------

Both came from the synthesis script. The stock ``synth`` run widens memories
and lets ``opt`` merge registers with an undefined start value, so the
netlist's register names no longer follow the RTL. The top now runs the same
passes by hand with ``memory -nowiden`` and ``opt -keepdc`` at every step
(``flow/lib/synth.tcl``, selected by ``keep_register_names`` in the top's
settings, commit ae927c2). No RTL change was needed for it.

For the banks' scan inputs, the sign-off configuration holds them in
functional mode through ``[[inserted]]``:

.. code-block:: text

   [[inserted]]
   hold = { scan_en = 0, "u_bank*/scan_in*" = 0 }

The tool accepted the instance pins, so the 'tool:' row on ``equiv: macros``
was removed.

Results
-------

Sign-off of top-route-9, its final database before the routed timing ECO
(RTL 20730c5, flow 58cf535):

.. code-block:: text

   rtl    pass outputs    735 of 735 outputs proved equal to the RTL
   rtl    pass registers  8376 of 8377 registers' next states proved equal to the RTL
   rtl    pass clocks     8375 of 8375 registers' clocks and edges proved equal to the RTL
   rtl    pass macros     4602 of 4602 macro inputs proved equal to the RTL
   rtl    pass random     0 differences from the RTL in 64 random runs of 20000 cycles
   equiv  pass registers  8375 of 8375 registers' next states proved equal to the synthesised netlist
   equiv  pass macros     4602 of 4602 macro inputs proved equal to the synthesised netlist

.. list-table::
   :header-rows: 1

   * - Item
     - top-route-1
     - top-route-9
   * - ``rtl``
     - open (register names lost in synthesis)
     - pass
   * - ``equiv: macros``
     - pending, 'tool:' reason
     - pass, 4,602 of 4,602

Both checks failed in that run only on their pending rows, which had nothing
left to cover, and the rows have since been removed.

Limits of the result
--------------------

Both comparisons hold ``scan_en`` and the banks' scan inputs at 0, so shift
mode is not compared, and ``scan_out`` is left out. One of 30,464 compare
points of the RTL comparison (``u_post.next_segment[1]``) was not proved and
rests on 20,000 random cycles only. The ECO revision's equivalence is a check
of its own, in the ECO sign-off configuration.
