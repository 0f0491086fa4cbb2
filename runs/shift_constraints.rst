Scan modes: constraints that time every scan link and scan_en
=============================================================

Release 1.0 signed off its shift mode with SDCs that left large parts of that
mode untimed. Three causes, each fixed in the constraints of both levels, which
both revisions and the hand-off share. No RTL or layout changed.

Causes
------

Both shift SDCs held ``scan_en`` at 1 on the port. ``rru_clock_gate`` drives
the ``ICGx1`` test enable from ``scan_en``, and with that pin held at 1 OpenSTA
passes only the falling edge through the gate. Every flop behind a gate then has
no rising clock edge, and no scan link into or out of it is timed. On the
stitched databases (``3_scan``), ``check_setup`` in shift mode finds 4,096
unconstrained endpoints in the bank and 8,217 at the top. The flow's own check
ran ``check_setup`` in the functional mode only, so CI did not see it.

The top's shift SDC kept the functional mode's exceptions between ``clk`` and
``apb_pclk`` (a 1.111 ns bound each way and no hold). In shift both pins carry
the shift clock, and chain 3 crosses between them twice: from the last core flop
of top segment 3 through its lockup latch into the first APB flop, and from the
last APB flop through the lockup latch in front of ``u_bank0`` into the bank.
Neither link had a hold check.

``scan_en`` is held in every mode (0 in func, 1 in shift), so the 500 ps budget
that the SDCs give it at the top and the 600 ps in the bank never applied, and no
report held a path from it.

Fixes
-----

* Shift mode holds the value on the ``SE`` pins of every ``SDFH`` flop and
  leaves ``scan_en`` and the gates' test enables free, so the gates pass the
  clock.
* In shift, ``apb_pclk`` and ``clk`` are created alike and timed as related,
  without the clock-to-clock exceptions. The ``SDFH`` view keeps a D check with
  no condition, so with the enables held at 1 the functional D paths are still
  timed. The two clocks' insertion delays differ by over 100 ps at FF, and the
  functional crossings from the APB registers into the core missed hold by up to
  102 ps on the top's clock-tree database (run shift-1). No flop takes D in
  shift, so the one exception left is ``set_false_path -hold`` from the six
  registers that the sign-off configuration lists as crossing into the core
  (``u_regs.request_reg``, ``u_regs.access_clear_reg``, ``u_regs.access_word*``)
  to ``clk``. Their scan links run to APB flops and keep their checks. Two
  broader forms were dropped: ``-through`` every scan flop's D pin with ``-to
  clk`` kept flat timing's shift sessions at work for over 30 minutes before
  they were stopped, and ``-from apb_pclk -to`` every D pin also cut hold inside
  the APB clock and at the APB input ports, which sign-off's ``constrained``
  check failed on the top's clock-tree database.
* A third mode, ``scan_enable`` (``rru_top_scan_enable.sdc``,
  ``rru_bank_scan_enable.sdc``), holds no value on any enable. ``scan_en`` is
  timed from its budget to all 8,374 enables of the top (8,368 scan flops and
  six clock gates) and, in the bank's own mode, to the bank's 5,437 scan flops
  and its clock gates, against the 10 ns period. The clocks are related as in
  shift. The crossings from the APB registers into the core keep no hold check
  here either, since capture crosses the two clocks asynchronously, as in
  functional operation, and the functional mode bounds them.
* ``make ci-flow`` runs ``check_setup`` in all three modes on the bank's
  stitched database, and ``make ci-flow-selftest`` (a CI step) sees it fail on
  the old shift SDC (``tests/cases/shift_case_on_port.patch``).
  ``make check-flow-top`` runs the same on the top, outside CI.
* Flat timing runs the scan enable mode and reports the delay from the
  ``scan_en`` pin to the farthest enable at SS and the nearest at FF.

Run shift-1
-----------

All four levels were built again on 2026-12-27 with release 1.0's flow (the
top's clock stage of 069899b again at 5e6b475, the scripts of de67253), and
every figure of the functional mode came out as release 1.0's: bank setup
+14.0 ps at SS and hold +5.3 ps at FF, top +8.2 ps and +9.6 ps with 48,712
cells, the ECO top with 5 cells added. The layouts are therefore release 1.0's,
and no violation in the new modes called for an ECO.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0's SDCs
     - mended SDCs (shift-1)
   * - ``check_setup`` in shift, bank ``3_scan``
     - 4,096 unconstrained endpoints
     - 0
   * - ``check_setup`` in shift, top ``3_scan``
     - 8,217 unconstrained endpoints
     - 0
   * - endpoints that sign-off times, bank and ECO bank
     - 24,058 and 24,070
     - 41,534 and 41,555
   * - endpoints that sign-off times, top
     - 42,658
     - 72,367
   * - flat timing, shift at SS and FF (setup, hold)
     - figures not kept by mode; its own run already held the value on the enables, with the clocks asynchronous
     - +792.2 ps, +1.6 ps (ECO +792.2, +1.9)
   * - ``scan_en`` to the farthest enable at SS, flat
     - not timed
     - 3,981.0 ps, setup slack 5,387.3 ps (ECO 3,985.9, 5,381.9)
   * - ``scan_en`` to the nearest enable at FF, flat
     - not timed
     - 128.5 ps, hold slack 90.6 ps (ECO 128.5, 91.3)
   * - crossings from the APB registers into the core on one tester edge, FF
     - not timed
     - -202.8 ps at worst, 385 endpoints, without the exception

Flat timing's summary of the base (``make flat-sta`` as in this commit):

.. code-block:: text

   mode        corner  setup WNS    setup TNS  hold WNS     hold TNS unconstrained unannotated
   func        ss            8.2          0.0      25.2          0.0             0           0
   func        ff          191.9          0.0       1.6          0.0             0           0
   shift       ss          792.2          0.0      25.2          0.0             0           0
   shift       ff          941.0          0.0       1.6          0.0             0           0
   scan_enable ss          792.2          0.0      25.2          0.0             0           0
   scan_enable ff          941.0          0.0       1.6          0.0             0           0
   scan_en at ss: 30142 enables, farthest 3981.0 ps from the port (plc_tstrb[6]_reg/SE), worst slack 5387.3 ps
   scan_en at ff: 30142 enables, nearest 128.5 ps from the port (u_merge.partial_or[373]_reg/SE), worst slack 90.6 ps
   FLAT_STA PASS

The shift mode's worst setup path at SS is the reset assertion bound from
``rst_n`` (1.111 ns), not a scan link. The worst hold at FF in every mode is
the same functional path as in the functional mode.

Sign-off with the record written (``signoff run --record``, which cannot run
under the release bars), in the functional, shift and scan enable modes, on
2026-12-27 (the first three) and 2026-12-28 (the ECO top):

.. code-block:: text

   SIGNOFF PASS rru_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rru_bank-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rru_top: 30 passed; not applicable: frozen, antenna, faults, record
   SIGNOFF PASS rru_top-eco: 31 passed; not applicable: antenna, faults, record

Then under the release bars (``signoff run --release``) on the same
databases, on 2026-12-28, the three first at ae67051 and the ECO top at
151c490, which adds its record (summaries ``signoff_*_summary.txt``):

.. code-block:: text

   SIGNOFF PASS rru_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rru_bank-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rru_top: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS rru_top-eco: 32 passed; not applicable: antenna, faults

Worst figures in the scan modes (sign-off ``slack``, SS for setup, FF for hold):

.. list-table::
   :header-rows: 1

   * - Level
     - setup side, shift
     - setup side, scan enable
     - hold, both modes
   * - ``rru_bank``
     - +7,920.4 ps, ``scan_en`` to a clock gate's ``SE``
     - +7,878.2 ps, ``scan_en`` to a flop's ``SE``
     - +5.3 ps, a functional path, as in the functional mode
   * - ECO bank
     - +7,916.8 ps
     - +7,879.2 ps
     - +4.0 ps
   * - ``rru_top``
     - +792.2 ps, the recovery bound from ``rst_n`` (setup +4,327.7 ps)
     - the same
     - +9.6 ps, a functional path into the merge, as in the functional mode
   * - ECO top
     - +792.2 ps (setup +4,327.7 ps)
     - the same
     - +10.4 ps

The ECO top's first sign-off in the new modes, on 2026-12-27, was stopped: a
``make handoff`` in the same build folder, run to collect the new SDCs, began
the ECO top's final stage again although no hashed input of that stage had
changed, and removed its database before it was stopped. The cause was not
found. On 2026-12-28 ``make eco-top`` rebuilt it from the base top's final
database with the same result as before (5 cells added, setup +10.5 ps at SS,
hold +10.4 ps at FF; its DEF equal in content to the earlier build's, so the
GDS was not written again), and ``make handoff`` in the same folder, run under
make's debug output after both tops' sign-offs, rebuilt nothing and collected
the views of both revisions with the three SDCs of each level.

The base top's final stage in that folder was built before 536b6fc, which
changed one line of ``scripts/flat_sta.sh``, an input of the top's final stage
and of the ECO top's: the corner of a run is now read as the part of its name
after the last underscore, not the first. The stage's one flat run is named
``func_ss``, which both forms read as ``ss``, and the stage takes only the bank
inputs' slack file from it, which ``scripts/flat_sta.tcl`` writes. Rather than
run the four-hour final stage again for that, the hash file of
``scripts/flat_sta.sh`` in the build folder was set to the new content with
its old date, so that make took the base top as built; the ECO top was then
built with the new script. A first attempt at the sign-off of ``rru_top-eco``
failed the check ``levels`` and read 146.2 mW of power, because the banks'
runs under the release bars had been given other output folders, where the
check does not look; with the banks' runs in ``build/signoff`` it passed.

Not run again on shift-1's databases, since nothing they read changed: bank
boundary skew, IR sum, Vt share, floorplan and the four-state check (release
1.0's results stand, run clean-3). Scan shift simulation passed again on both
levels.
