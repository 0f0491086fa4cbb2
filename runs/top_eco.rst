Top functional ECO: the routed base top over the ECO bank
=========================================================

The ECO revision changes the bank only (interface specification, section ECO
revision; run record Bank functional ECO). The ECO top is therefore the routed,
signed-off base top, top-final-11 (``build/rru_top/6_final.odb``), with the ECO
bank's views and stream in place of the base bank's. The run is ``make eco-top
build/eco/rru_top/rru_top.json`` (``flow/eco_top.mk``) at 4 threads and 8 for
the detailed route, writing ``build/eco/rru_top``, at commit 865cf2c with the
ECO bank of 32456ae. Sign-off is ``signoff run signoff/rru_top_eco.toml
--record``.

Steps
-----

The patched top RTL, synthesized with the top's own script, gave a netlist
equal to the base's byte for byte (``cmp`` of the two ``1_synth.v``), since
the banks are hardened blocks there. The layout steps, in order:

#. ``flow/rru_top/eco.tcl`` reads the base top's database and checks the ECO
   bank's LEF against the base master, shape by shape, then times the base top
   with the ECO bank's views:

   .. code-block:: text

      top eco: the ECO bank has the base bank's outline and all 1328 pins
      base top with the ECO bank ss: setup WNS 11.9 ps TNS 0.0 ps, hold WNS 29.9 ps TNS 0.0 ps
      base top with the ECO bank ff: setup WNS 192.4 ps TNS 0.0 ps, hold WNS 6.4 ps TNS 0.0 ps

#. The base's slew fix (``flow/lib/eco_slew.tcl``) found nothing to swap:
   ``eco slew: 0 drivers swapped, 0 pins over 0.32 ns left``.
#. Flat timing of the ECO top over the ECO bank's netlist and SPEF listed 748
   bank inputs under 150 ps of setup slack; its worst figure was +6.9 ps at SS,
   on paths inside the ECO bank through its clock pin, the same +6.9 ps as
   the ECO bank's own sign-off.
#. The routed timing round (``flow/lib/eco_timing.tcl``, run record Timing ECO
   on the routed top, section top-final-11) raised 744 bank inputs to flat
   timing, by up to 120.3 ps, needed no setup repair, and added 4 hold
   buffers and 2 BUFx2 drivers for hold buffer nets:

   .. code-block:: text

      after the timing ECO's repair ss: setup WNS 10.8 ps TNS 0.0 ps, hold WNS 29.9 ps TNS 0.0 ps
      after the timing ECO's repair ff: setup WNS 192.4 ps TNS 0.0 ps, hold WNS 10.4 ps TNS 0.0 ps
      eco timing: 6 cells added, 0 resized or moved, 0 VT swaps in place
      eco timing: 146 nets rerouted, 12 with other pins, 0 on changed cells, 134 cut on a pin

   The detailed route took 7 passes and 34 min at 8 threads (770, 95, 63,
   11, 10, 10, 0 violations), with a peak of 27.4 GB. After extraction:

   .. code-block:: text

      final, after the routed ECO (timing) ss: setup WNS 10.5 ps TNS 0.0 ps, hold WNS 29.9 ps TNS 0.0 ps
      final, after the routed ECO (timing) ff: setup WNS 193.0 ps TNS 0.0 ps, hold WNS 9.7 ps TNS 0.0 ps

#. The GDS merges the ECO bank's stream, and ``flow/rru_bank/eco_count.tcl``
   counts the change against the base database.

Cells added, moved and resized
------------------------------

.. code-block:: text

   base 49174 cells, ECO 49180 cells
   added 6, removed 0, moved 0, resized 0
   added or moved 6 of 49174 (0.01%), limit 2% (983)

The six are ``hold26769`` to ``hold26772`` and ``eco_hold_drive_026773`` and
``eco_hold_drive_126774``. The top's clock tree, pins, pin order and outline
are the base's; sign-off's ``[frozen]`` table compares them with the base's
final database. The bank level's counts, the leaf buffers and the chains that
its three new flops joined are in the run record Bank functional ECO (243 of
27,174 cells added or moved, 0.89%).

Where a step failed
-------------------

Two steps failed in this run of the machine and were fixed in the flow:

* The flat run before the timing round stopped on its input check,
  ``FLAT_STA FAIL / input: build/eco/rru_top/6_final.v missing``: the ECO
  top's first steps write the database and the SPEF, and the slew fix writes
  a netlist only when it swaps a driver. The recipe now copies the base's
  netlist with its SPEF.
* On the next try make took the database that the failed recipe had left
  behind as finished, and the GDS step stopped with ``RuntimeError: Unable to
  open file: .../build/eco/rru_top//6_final.def``. The database was deleted
  by hand, and the recipe now deletes it whenever one of its steps fails.

Sign-off and own checks
-----------------------

``SIGNOFF PASS rru_top-eco: 31 passed`` (``runs/signoff_top_eco_summary.txt``):
setup +10.5 ps at SS, hold +9.7 ps at FF, no pin over the slew limit,
port-register skew 43.7, 40.1 and 40.0 ps at SS, TT and FF, IR drop 1.544% VDD
and 1.681% VSS, and ``[frozen]`` found 0 changes to the base's logic, clock
tree, pins, pin order and outline. ``make eco-checks`` on the same data: scan
shift of the ECO bank (8 chains of 679 to 681 flops) and of the ECO top (8
chains of 3,762 to 3,770 flops), four-state reset at gate level, flat timing
(+6.9 ps setup at SS, +1.4 ps hold at FF), boundary skew (worst ``u_bank2``
+44.3 ps at FF, view insertion 0.0 ps), SLVT share (unit 0.49%) and the IR sum
(2.345% VDD, 2.474% VSS) all pass. The IR sum first stopped with ``FAIL
rru_bank: build/signoff/rru_bank-eco/report.json is the report of
'rru_bank-eco'``, because ``scripts/ir_sum.py`` compared the run's name with
the level; it now compares the report's design top, and its self test has a
case for an ECO report and one for swapped reports.

The ECO top's layout picture was not drawn: its cells differ from the base's
in six buffers.
