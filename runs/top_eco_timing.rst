Timing ECO on the routed top: DRT-1231 and RSZ-0074
=====================================================

The timing ECO (``flow/lib/eco_timing.tcl``) repairs setup and hold on the
extracted wires of the final database, legalises the cells it adds or changes,
rebuilds the wires of the nets it touched with an incremental global and
detailed route, and fills and extracts again. On top-route-1 it stopped in its
detailed route with DRT-1231, and a second try stopped in the repair with
RSZ-0074. Both causes are in the tools' handling of an already routed block,
and both are now handled by the script. Every run below started from copies of
top-route-1's final database after the slew fix (setup -143.8 ps at SS, hold
-23.4 ps at FF), with the bank views of bank-route-4 and 8 threads.

Note that ``flow/lib/session.tcl`` takes the thread count from ``THREADS`` and
falls back to 4, whatever ``openroad -threads`` says. The make target sets
``THREADS=8``, and the runs below did the same.

DRT-1231: a cut left on a pin
-----------------------------

The first run's route came down from 2,692 to 281 violations and then stopped
in its third iteration:

.. code-block:: text

   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 40% with 259 violations.
   [ERROR DRT-1231] Pin plc_tdata\[212\]_reg/D does not have access point
   [ERROR DRT-1231] Pin plc_tdata\[434\]_reg/SE does not have access point

Neither net had been touched by the ECO. Their wires in the final DEF show
what the pins have in common:

.. code-block:: text

   - _19221_ ( plc_tdata\[212\]_reg D ) ( _23829_ Y )
     + ROUTED M2 ( 383517 100557 ) ( 384180 * 0 )
       NEW M2 ( 384180 100557 ) ( 384201 * 0 )
   - net13765 ( ... plc_tdata\[434\]_reg SE ... )
       NEW M2 ( 400077 58365 ) ( 400140 * 0 )
       NEW M2 ( 400140 58365 ) ( 400149 * 0 )
       NEW M2 ( 400149 58365 ) VIA23

The D and SE pins of ``SDFHx1`` have M2 shapes, and each wire is cut in two on
its own pin, at x = 384.180 and 400.140 um. Both are gcell lines (gcell 674
and 702 at 0.57 um). The router cuts every wire at the edges of its worker
boxes and merges the pieces again afterwards, except where the cut point lies
on a pin of the same net. In memory the cut end has the extension style, but
written to the database it has an extension of 0, and read back it is a
truncated end, which the router takes as a connection to the pin under it.

In the ECO's third iteration the worker boxes are 7 gcells wide with an offset
of -5, so their edges fall on every gcell column that is 2 modulo 7. Gcells
674 and 702 are two of them, and the first two iterations (offsets 0 and -2)
have no edge there. The worker west of such an edge sees the cut end on its
border, adds the pin to its net and finds none of the pin's access points in
its box, so it stops. The preferred access points that the original route
stored for these pins are at x = 384.201 and 400.149 um, east of the cuts, and
no M3 track crosses either pin west of its cut. The original route never read
its own cuts back from the database, so it never met them.

Pin access itself was not at fault. Both flops kept their master, place and
orientation, and access points are computed per master, orientation and track
offset, not per neighbourhood.

The routed top has 138 nets with such a cut on one of their pins, and the bank
at least 87. The script now finds them by walking each remaining wire and
looking for a point on a gcell line inside the box of a pin of the same net,
and rebuilds their wires too. The known workaround did this by hand for the
nets named in the error, and the script does it for every net that can fail in
the same way.

RSZ-0074: rebuffering without global routes
-------------------------------------------

The second try had also destroyed the wires of the failing pins' nets and
their neighbours before the repair. The unchanged script stops in the same
place on this database, so those destroyed wires were not the cause:

.. code-block:: text

   [WARNING RSZ-0075] makeBufferedNet failed for driver u_reset.egress_reset_n_reg/QN
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place12568/Y'
   and net 'net12568' at grid (241395, 31635): found route to 1 pins, expected 72

On a routed block ``repair_timing`` takes its parasitics source as detailed
routing, and rebuffering then builds each net's tree from the global router's
routes. After ``global_route -start_incremental`` on a routed block the router
holds no route for any net it has not rerouted itself, so the tree of every
driver stops at its own gcell. Where no load shares that gcell the move is
skipped with RSZ-0075 (25 times in the first run, which inserted no buffer in
its setup repair), and where one does, as for ``place12568``, the repair stops
with RSZ-0074. The first run, on the database before the slew fix, happened
to try only drivers of the first kind.

The setup repair now runs with ``-skip_buffering -skip_buffer_removal``.
Buffer removal builds the same kind of tree to judge the slews after a removal.
Nothing is lost against the first run, whose setup repair came only from
sizing, VT swaps, pin swaps and one clone and reached the same -25.4 ps.

Other changes
-------------

* The nets to reroute are chosen by connectivity, not only by cell. A net is
  rebuilt when it is new or has other pins than as routed (hold buffers, pin
  swaps, the loads moved to a clone), or when it is on a cell that is new,
  moved or of another footprint. The old script missed pin swaps and the nets
  a clone had taken loads from. A functional ECO changes the same things, so
  it can take the same path.
* A VT twin has the same pins and obstructions as the cell it replaces (the
  LEFs differ only in the implant layer), so VT swaps stay locked in place and
  keep their wires. Here that kept the wires on 48 cells.
* When nothing changes, nothing is routed, and the fill and extraction are
  simply redone.

Results
-------

top-eco-1 and top-eco-2 ran the same script on fresh copies and wrote the same
DEF and the same SPEF (the date aside). top-eco-2 shared the machine with other
jobs, which explains its longer route. bank-eco-1 ran on a copy of the bank's
final database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top, before
     - Top, after the repair (own view)
     - Top, final (extracted)
     - Bank, before
     - Bank, final (extracted)
   * - setup at SS, WNS / TNS (ps)
     - -143.8 / -9,631.9
     - -25.4 / -46.0
     - -27.7 / -75.0
     - +14.0 / 0
     - +14.0 / 0
   * - hold at FF, WNS / TNS (ps)
     - -23.4 / -798.1
     - -8.8 / -10.9
     - -2.4 / -2.4
     - +5.3 / 0
     - +9.6 / 0

.. list-table::
   :header-rows: 1

   * - Run
     - Cells added, resized, VT swaps
     - Nets rerouted (other pins, changed cells, cut on a pin)
     - Router violations by iteration
     - Detailed route, whole run
     - Peak memory
   * - top-route-1's ECO, before the slew fix
     - 223, 17, 68
     - 726, by cell only
     - 2,692, 281, then DRT-1231
     - stopped after 23 min
     - 24 GB
   * - top-eco-1
     - 280, 20, 48
     - 750 (570, 43, 137)
     - 4,014, 356, 213, 10, 0
     - 22.9 min, 28.9 min
     - 25 GB
   * - top-eco-2
     - 280, 20, 48
     - 750 (570, 43, 137)
     - 4,014, 356, 213, 10, 0
     - 25.0 min, 30.5 min
     - 24 GB
   * - bank-eco-1
     - 9, 0, 0
     - 105 (18, 0, 87)
     - 538, 62, 51, 1, 1, 0
     - 10.3 min, 14.3 min
     - 13 GB

The cells added on the top are 279 hold buffers and one clone. The first two
iterations of the route take 10 minutes each over the whole die, against a
minute or less for each later one, so the route takes a little longer than the
10 to 20 minutes hoped for. The antenna check found no violation on either
level, and the legaliser moved no cell by more than 6.6 um on the top.

What is left and what was not checked
-------------------------------------

* Hold at FF misses by 2.4 ps on ``u_bank3/post_psn[6]`` after extraction. The
  hold repair ends with RSZ-0064 and eight endpoints inside its 10 ps margin,
  most of them inputs of ``u_bank3``, whose clock arrives late. Two more rounds
  changed nothing. A buffer at the driver makes the long wire into the bank
  faster rather than slower, so the repair inserts none on ``post_psn[6]``. In
  a trial on the ECO's result it did insert one on ``post_psn[4]``, which took
  the slack from +3.8 to -0.3 ps. This needs a delay cell near the bank's pin,
  or the bank's clock tap moved earlier.
* Setup still misses by 27.7 ps at SS, from ``plc_tready`` into the enable of
  the skid register's clock gate (``u_egress.u_skid_gate.u_icg``), and by
  23.1 ps into ``done_valid_reg``. The repair ends there with RSZ-0062.
* The case with nothing to repair was run on the bank's ECO result with both
  margins set to 0 in a copy of the script outside the repository. It routed
  nothing and finished in 1.5 minutes with the figures unchanged. With the
  committed margins of 10 ps the bank does get hold buffers.
* Sign-off was not run on any ECO result, and no GDS was streamed from it. The
  router's own check and the antenna check are the only layout checks made.
* ``make eco-timing-top`` was not run. The runs used the same command line as
  its recipe.

top-route-9
-----------

On top-route-9 the ECO found 1,034 hold endpoints and repaired setup to
+10.5 ps and hold to +10.0 ps in its own view, adding 1,515 cells (310 hold
buffers). 3,228 nets were to be rerouted, 182 of them cut on a pin. The
detailed route went 12,773, 3,803, 3,002, 2,219 and 1,908 violations in five
passes, each slower than the last while two sign-off runs shared the machine,
and the out-of-memory killer then ended it at 24 GB. So the final database of
top-route-9 is the one before the ECO, and the stage has not finished on it.

The final stage run again (top-final-10)
----------------------------------------

The final stage of top-route-9 was run again alone on the machine, now with
three rounds ahead of the timing round (``runs/top_clock.rst``, section
Routed rounds of the final stage). Every round uses this script's incremental
path, and each routed to 0 violations:

.. list-table::
   :header-rows: 1

   * - Round
     - Cells added, resized or moved, VT swaps in place
     - Nets rerouted (other pins, changed cells, cut on a pin)
     - Router violations by iteration
     - Detailed route
   * - clock (TT)
     - 49, 27, 0
     - 339 (98, 54, 187)
     - 3,532, 271, 172, 3, 1, 1, 0
     - about 30 min at 8 threads
   * - split (SS)
     - 72, 0, 0
     - 248 (105, 0, 143)
     - 2,474, 221, 141, 6, 1, 1, 0
     - 49 min at 4 threads
   * - balance (FF)
     - 0, 1, 3
     - 140 (0, 2, 138)
     - 716, 61, 34, 3, 3, 0
     - 26.6 min at 8 threads
   * - timing (SS and FF)
     - 1,988, 6, 75
     - 4,122 (3,974, 12, 136)
     - 15,236, 4,329, 3,407, 2,619, 2,276, 2,054, 1,977, 1,825, 1,565, 1,437, 848, 489, 303, ... 27, 18, 17, 17, ... 3, 0 (31 passes)
     - 2 h 10 min at 8 threads

The timing round's repair reached +10.0 ps of setup at SS and +10.0 ps of hold
at FF in its own view, with 1,988 cells added, almost all of them hold
buffers on the return and merge paths. Its detailed route took 31 passes.
After the first two, which cover the whole die, each pass worked on a few
crowded gcells with one or two threads busy, so the route took 2 h 10 min for
4,122 nets. The extracted figures at the end of the round were:

.. code-block:: text

   final, after the routed ECO (timing) ss: setup WNS -4.7 ps TNS -4.7 ps, hold WNS 29.9 ps TNS 0.0 ps
   final, after the routed ECO (timing) ff: setup WNS 184.6 ps TNS 0.0 ps, hold WNS 4.2 ps TNS 0.0 ps
   final, after the routed ECO (timing): 49129 cells, taps and fill aside

The split round ran at 4 threads, because its make target was started by
hand without ``THREADS=8``. The run repeats exactly only at a fixed thread
count, so the committed recipe (8 threads for every round) has not been run
end to end as one command.

Sign-off of top-final-10 read setup -48.1 ps at SS (11 endpoints, ``cpl_ready``
through the hold buffer ``hold26641`` into ``cpl_data[1]_reg``) against -4.7 ps
in the round's own view, and hold +4.2 ps at FF. It also found 12 pins over
the slew limit (0.350 ns at ``_34373_/A`` and ``hold25278/Y``), on nets of the
timing round's hold buffers, which the round before it could not see. Both
stay open. The difference in setup between the two views was not analysed.

The timing round run again (top-final-11)
-----------------------------------------

Why the round's own view read -4.7 ps where sign-off read -48.1 ps: the port
budgets count from the mean clock arrival at the registers, which the SDC
measures through ``at_mean_arrival`` at the moment it is read, and picks the
register nearest that mean as the budgets' reference pin. The round read the
SDC before the SPEF, so the arrivals it measured had no wires. With the same
database, SDC and SPEF in one OpenSTA session of our own
(``build/diag7/cmp.tcl``, not committed), the two orders give:

.. code-block:: text

   SDC before SPEF (the round):  reference u_retire.done[106]_reg/CLK  495.03 ps at SS, cpl_ready to cpl_data[1]_reg +31.5 ps
   SDC after SPEF (sign-off):    reference return_data[1146]_reg/CLK   574.7 ps at SS,  cpl_ready to cpl_data[1]_reg -48.1 ps

Reading sign-off's own SPEF in place of ours changed nothing (-4.7 ps again),
so the extraction was not the cause. With the reference 80 ps early, every
input budget was 80 ps looser and every output budget 80 ps tighter than
sign-off's, at SS; the repair closed the inputs against the wrong edge and put
its hold buffer ``hold26641`` (127 ps) on ``cpl_ready``.

``flow/lib/eco_timing.tcl`` now reads the SPEF, then the SDC, then the SPEF
again (a load that the SDC sets after the wires is timed wrongly until they
are read again, ``signoff help timing``), both at the start and after its own
extraction. ``flow/rru_top/eco.tcl`` does the same. With that order alone the
round's first figure on top-final-10's database was -47.5 ps at SS, against
sign-off's -48.1 ps.

The round now also does two things that top-final-10 showed to be missing:

* Bank inputs as flat timing finds them. Before the round, flat timing of the
  database it starts from writes the setup slack of every bank input under
  150 ps (``scripts/flat_sta.tcl`` with ``BANK_INPUT_SLACK``, make target
  ``bank-input-slack-top-run``). Where flat timing is later than the view at
  a pin, the view's setup value at SS is raised by the difference for the
  repair, and put back before the round's final report. On top-final-10, 756
  bank inputs were raised, by up to 120.2 ps, and the view then read the flat
  worst slack exactly (-84.4 ps at ``u_bank3/rsp_tag[6]``). The difference is
  mostly the slew that the top delivers into the bank's input hold buffers
  (run record Bank abstract against flat timing).
* Hold buffer outputs. The twelve pins over the slew limit were the outputs
  of six hold buffers 35 to 50 um from their one load. After the repair, a
  hold buffer net with a slew over 0.26 ns in the extraction, or a new one
  with a load over 20 um away once legalised, gets a BUFx2 beside the hold
  buffer to drive the wire, where the hold buffer's output has at least 60 ps
  of setup slack.

The round on top-final-10's database, at 8 threads (``make THREADS=8
eco-timing-top-run`` after ``make bank-input-slack-top-run``):

.. code-block:: text

   routed, before the timing ECO ss: setup WNS -47.5 ps TNS -282.4 ps, hold WNS 29.9 ps TNS 0.0 ps
   routed, before the timing ECO ff: setup WNS 192.1 ps TNS 0.0 ps, hold WNS 4.2 ps TNS 0.0 ps
   eco timing: 756 bank inputs raised to flat timing, by up to 120.2 ps
   with the bank inputs as flat timing finds them ss: setup WNS -84.4 ps TNS -896.0 ps, hold WNS 29.9 ps TNS 0.0 ps
   [INFO RSZ-0051] Resized 57 instances: 4 up, 0 up match, 0 down, 53 VT
   [INFO RSZ-0032] Inserted 6 hold buffers.
   after the timing ECO's repair ss: setup WNS 10.1 ps TNS 0.0 ps, hold WNS 29.9 ps TNS 0.0 ps
   after the timing ECO's repair ff: setup WNS 192.1 ps TNS 0.0 ps, hold WNS 10.4 ps TNS 0.0 ps
   eco timing: 39 hold buffer nets driven by a BUFx2, 0 left for want of setup slack
   eco timing: 45 cells added, 10 resized or moved, 42 VT swaps in place
   eco timing: 250 nets rerouted, 90 with other pins, 21 on changed cells, 139 cut on a pin

The round's detailed route took 12 passes and 1 h 05 min at 8 threads
(2,647, 414, 284, 175, 173, 112, 89, 89, 59, 59, 23, 0 violations), with a
peak of 27.3 GB; the antenna check found nothing, and the legaliser moved no
cell by more than 3.5 um. After extraction:

.. code-block:: text

   final, after the routed ECO (timing) ss: setup WNS 11.9 ps TNS 0.0 ps, hold WNS 29.9 ps TNS 0.0 ps
   final, after the routed ECO (timing) ff: setup WNS 192.4 ps TNS 0.0 ps, hold WNS 8.2 ps TNS 0.0 ps
   final, after the routed ECO (timing): 49174 cells, taps and fill aside

This database is top-final-11. Sign-off of it (``signoff run
signoff/rru_top.toml --record``) read setup +11.9 ps at SS and hold +8.2 ps at
FF, no pin over the slew limit, and failed only on the pending rows of setup
and slew, which had nothing left to fail under and were removed. Run again
without them, it ended ``SIGNOFF PASS rru_top: 30 passed``
(``runs/signoff_top_summary.txt``). Our own
checks on the same data:

.. list-table::
   :header-rows: 1

   * - Check
     - top-final-10
     - top-final-11
   * - flat timing, setup at SS / hold at FF (``make flat-sta``)
     - -84.4 ps (90 endpoints) / +2.1 ps
     - +11.3 ps / +2.0 ps, FLAT_STA PASS
   * - boundary skew, worst bank (``make check-boundary``)
     - ``u_bank2`` +42.8 ps at FF
     - ``u_bank2`` +43.2 ps at FF, within 50; view insertion 0.0 ps from the bank
   * - SLVT share, top / unit (``make check-vt``)
     - 0.45% / 0.18%
     - 0.55% / 0.21%
   * - scan shift (``make scan-shift-top``)
     - pass
     - SCAN SHIFT PASS, 8 chains of 3,762 to 3,766 flops
   * - four-state reset, gate level
     - pass
     - FOUR_STATE PASS
   * - IR sum (``make ir-sum``)
     - 2.345% VDD, 2.474% VSS
     - 2.345% VDD, 2.474% VSS

How top-final-11 was made, and what a rebuild does: it is top-final-10's
database with the timing round run once more under the changed script, by
its phony target. The make state (``build/.hash``) was brought to the new
scripts before the round, so make takes the database as current. A clean
``make final-top`` runs the changed timing round once, on the balance round's
output, instead of the old round followed by the new one, so its database
will differ from top-final-11's. That rebuild has not been run.
