Rebuild from a clean checkout (clean-1)
=======================================

``make signoff`` was started on 2026-12-25 at 10:23 UTC in a fresh clone of
29a1dae with an empty build folder (``/var/cache/valerian-rru/clean``), on the
15-core machine, at the flow's pinned thread counts (4 a run, 8 for detailed
routes). At 10:28, while the bank was in global route, the clone was
fast-forwarded to 6b4a2e0. That commit adds the conditional second timing
round to the top's final-stage recipe and ``flow/lib/round_met.sh``; it changes
no input of any stage's hash, and the top's stages had not started. The run
went on as one command from there.

Every stage output was compared with the release build (``build/``, the
databases of release 1.0) by ``scripts/compare_builds.sh``, which compares
files byte for byte and leaves out only the SPEF's date line and the GDS time
stamps.

.. list-table::
   :header-rows: 1

   * - Level
     - Stages equal to the release build
     - Stages that differ
   * - ``rru_bank``
     - synthesis, floorplan, scan, clock tree, global and detailed route, final
       database, netlist, DEF, SPEF, GDS, LEF, the three Liberty views
     - ``3_place.odb`` (the scan stage that reads it gives an equal database)
   * - ECO bank
     - synthesis, routed ECO, final database, netlist, DEF, SPEF, GDS, LEF, the
       three Liberty views
     - none
   * - ``rru_top``
     - synthesis, floorplan, placement, scan, clock tree, global route,
       detailed route (``5_2_route.odb``)
     - the final stage, as expected (below)

So the bank of release 1.0 (bank-route-4) and the ECO bank are exactly what make
builds from the committed files, and so is the top up to its detailed route.
The top's final stage differs from top-final-11 by design: that database is
top-final-10's with the timing round run once more under its changed script,
and top-final-10's split round ran at 4 threads. In this run the clock round
repeated top-final-10's exactly (49 cells added, 27 resized or moved, 339
nets rerouted, setup +133.5 ps and hold -64.3 ps at TT after it); its hold
TNS reads -16,501 ps here and -16,692 ps in the old log, because the round's
script has read the SDC after the SPEF since 865cf2c.

Sign-off results of the run
---------------------------

.. code-block:: text

   == final-bank: pass (34 min)
   == abstract-bank: pass (1 min)
   == eco-bank: pass (73 min)
   == signoff-bank: pass (7 min)
      signoff-bank: SIGNOFF PASS rru_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   == signoff-bank-eco: pass (8 min)
      signoff-bank-eco: SIGNOFF PASS rru_bank-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   == scan-shift-bank: pass (1 min)
      scan-shift-bank: SCAN SHIFT PASS

The lock check was not applicable in these two runs, because the clone had no
reference copy of the locked limits beside it. Run alone on the same clone once
the copy was in place, it passed (``PASS lock 2 of 2 items passed``).

Times
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC)
     - Duration
   * - bank to GDS, views
     - 10:23 to 10:58
     - 35 min
   * - top synthesis, floorplan, placement, scan
     - 10:58 to 11:03
     - 5 min
   * - top clock tree with repair
     - to 11:12
     - 9 min
   * - top global route with repair
     - to 11:36
     - 24 min
   * - top detailed route
     - to 12:46
     - 70 min (router 1 h 07 min, peak 23.1 GB)
   * - top final stage: fill, views, slew fix
     - to 12:50
     - 4 min
   * - clock round
     - to 13:20
     - 31 min (router 25 min, peak 24.9 GB)
   * - split round
     - to 13:49
     - 29 min (router 23 min, peak 25.3 GB)
   * - balance round
     - to 14:15
     - 27 min (router 21 min)
   * - timing round
     - 14:15 to 15:33
     - stopped in the tenth pass of its detailed route
   * - ECO bank beside the top, then both bank sign-offs and the scan shift
     - 10:58 to 12:28
     - 90 min

Top final stage
---------------

Each round's own figures after its extraction, against the same round of
top-final-10 (whose split round ran at 4 threads):

.. list-table::
   :header-rows: 1

   * - Round
     - Cells added, resized or moved, VT swaps
     - Nets rerouted
     - clean-1 after the round
     - top-final-10 after the round
   * - clock (TT)
     - 49, 27, 0
     - 339
     - setup +133.5 ps, hold -64.3 ps
     - setup +133.5 ps, hold -64.3 ps
   * - split (SS)
     - 72, 0, 0
     - 248
     - setup -69.0 ps (TNS -1,690.2), hold -54.1 ps
     - setup -69.0 ps (TNS -1,689.1), hold -54.1 ps
   * - balance (FF)
     - 0, 1, 3
     - 140
     - setup +189.6 ps, hold -75.6 ps
     - setup +173.9 ps, hold -75.6 ps

The timing round then started from the balance round's database. The flat run
listed the bank inputs' setup slack, 763 bank inputs were raised by up to
120.3 ps, and the round's repair reached its margins in its own view:

.. code-block:: text

   routed, before the timing ECO ss: setup WNS -69.2 ps TNS -1702.8 ps, hold WNS -59.1 ps TNS -10234.8 ps
   with the bank inputs as flat timing finds them ss: setup WNS -120.7 ps TNS -2554.8 ps, hold WNS -59.1 ps TNS -10234.8 ps
   after the timing ECO's repair ss: setup WNS 10.0 ps TNS 0.0 ps, hold WNS 30.0 ps TNS 0.0 ps
   after the timing ECO's repair ff: setup WNS 189.6 ps TNS 0.0 ps, hold WNS 10.0 ps TNS 0.0 ps
   eco timing: 1562 cells added, 10 resized or moved, 71 VT swaps in place
   eco timing: 3078 nets rerouted, 2923 with other pins, 19 on changed cells, 136 cut on a pin

Its detailed route of 3,078 nets went 14,271, 3,967, 3,108, 2,421, 1,885,
1,705, 1,602, 1,527 and 1,502 violations in its first nine passes, converging
as top-final-10's did (15,236, 4,329, 3,407, 2,619, ... over 31 passes and
2 h 10 min for 4,122 nets). The run was stopped at 15:33 in the tenth pass, by
a SIGTERM to make, to end the machine's run between commits. Make deleted the
unfinished ``6_final.odb``. The slew, clock, split and balance rounds are kept under
``build/rru_top/rounds`` of that build folder with the key of the stage's
input hashes, so ``make signoff`` on the same folder restores the balance
round's database and starts the timing round again. Where the timing round's
extracted figures miss setup or hold at SS or FF, the second timing round
follows. The ECO top, the two top sign-offs, the scan shift of the top, the
four-state, flat timing, boundary, Vt, floorplan and IR-sum checks and the ECO
revision's checks have not run in clean-1.

Not checked
-----------

* The rebuilt top's final database does not exist yet, so nothing here shows
  that it passes sign-off. Its margins are likely to differ from top-final-11's
  (+11.9 ps setup, +8.2 ps hold), which were reached by a timing round on
  top-final-10's database rather than on the balance round's.
* The bank's ``3_place.odb`` differs from the release build's in two bytes:
  one inverter (``_21110_``, INVx1) stands at the same place in both, flipped
  MX in the release build and R180 in clean-1. The scan stage's legalisation
  leaves it R180 in both builds, so ``3_scan.odb`` and everything after it are
  equal. Which step of the placement script picks the orientation, and why
  it differs between two runs at the same thread count, was not looked into.
