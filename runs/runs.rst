Runs
====

Every run that decided something, newest last. Timing is at SS with 5% OCV and
30 ps setup uncertainty (hold at FF with 8 ps), with ideal clocks before the
clock tree. Overflow and DRC are given once the run reached global and detailed
routing. Figures that rest on the SRAMs' typical-only Liberty are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit (RTL, flow)
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um^2), utilization
     - Record
   * - bank-place-1
     - ``rru_bank``
     - c79702f, 948d394
     - placement
     - +131.0
     - 0
     - +2.0
     - not run
     - not run
     - 4,874, 52%
     - ``bank_place_1.rst``
   * - top-place-1
     - ``rru_top``
     - ae053ed, 948d394
     - placement
     - -263.7
     - -53,015
     - -11.5
     - not run
     - not run
     - 45,737, 53%
     - ``top_place.rst``
   * - top-place-2
     - ``rru_top``
     - 67dcac4, 948d394
     - placement
     - +52.5
     - 0
     - -9.7
     - not run
     - not run
     - 46,130, 54%
     - ``top_place.rst``
   * - bank-grt-1
     - ``rru_bank``
     - 67dcac4, 2bca2eb
     - global route, after scan stitching, clock tree and repair
     - +38.7
     - 0
     - -2.0 (TNS -5.4)
     - 0
     - not run
     - 5,373, 58%
     - below
   * - bank-route-2
     - ``rru_bank``
     - 68dc0a0, b4111a3
     - final, GDS, whole sign-off
     - +15.1
     - 0
     - +1.5
     - 0
     - 0 router violations; sign-off drc passes
     - 4,040, 56%
     - ``bank_route.rst``
   * - bank-route-3
     - ``rru_bank``
     - 68dc0a0, 0153fef
     - final
     - -12.6
     - -29.1
     - +12.9
     - 0
     - 0 router violations
     - not recorded
     - ``bank_route.rst``
   * - bank-route-4
     - ``rru_bank``
     - 68dc0a0, 948c953
     - final, slew fix, GDS, whole sign-off: SIGNOFF PASS
     - +14.0
     - 0
     - +5.3
     - 0
     - 0 router violations; sign-off drc passes
     - 4,042, 56%
     - ``bank_route.rst``
   * - top-cts-1 to top-cts-5
     - ``rru_top``
     - 68dc0a0, d117877 and working trees after it
     - clock tree with repair, trial build folders
     - +1.2 (try 5)
     - 0
     - -10.5
     - not run
     - not run
     - not recorded
     - ``top_route.rst``
   * - top-grt-1
     - ``rru_top``
     - 68dc0a0, aa40d3f
     - global route, stopped after 20 minutes of overflow iterations
     - -83.5 (after the tree)
     - -519
     - -46.5
     - 88 (probe)
     - not run
     - not recorded
     - ``top_route.rst``
   * - top-grt-2
     - ``rru_top``
     - 68dc0a0, ac482c7
     - global route; repair still running at the end of the session
     - -855.3 (before repair)
     - -149,884
     - -273.9
     - 0
     - not run
     - not recorded
     - ``top_route.rst``
   * - top-grt-3
     - ``rru_top``
     - ee8ec1e, ec96054
     - global route with plain channels, repaired and routed again
     - -128.4 (-175.8 before repair)
     - -3,936
     - -32.8
     - 0
     - not run
     - 46,832 with banks and SRAMs, 54%
     - ``top_route.rst``
   * - top-route-1
     - ``rru_top``
     - ee8ec1e, e4a38f4
     - detailed route, fill, GDS, whole sign-off (fails, ``signoff/pending``)
     - -143.8 (sign-off), -181.7 (flat)
     - -9,516 (sign-off)
     - -23.4
     - 0
     - 0 router violations; sign-off drc and lvs pass
     - 46,832 with banks and SRAMs, 54%
     - ``top_route.rst``
   * - top-grt-4
     - ``rru_top``
     - e4f648a, 0cb6f12
     - global route (the repair after it had not finished)
     - +7.6 after the tree; -857.4 at global route before repair
     - -46,703 before repair
     - +8.1 after the tree; -548.8 at FF before repair
     - 0, after 21 minutes of extra iterations
     - not run
     - 47,999 with banks and SRAMs, 56%
     - ``top_route.rst``
   * - top-place-5
     - ``rru_top``
     - 20730c5, 0cb6f12
     - placement
     - -12.0
     - -12
     - not run
     - not run
     - not run
     - 47,198 with banks and SRAMs, 55%
     - ``top_route.rst``
   * - top-cts-6
     - ``rru_top``
     - 20730c5, b8071f0
     - global route before repair, stopped (new bank views, ingress credits unplaced)
     - -272.0 (after the tree's repair -104.0)
     - -11,645.5
     - -90.2
     - 0
     - not run
     - 47,265 at placement, 55%
     - ``top_clock.rst``
   * - top-cts-7
     - ``rru_top``
     - 20730c5, bd5d773
     - global route and its repair (grid before 9d636c5)
     - -38.5
     - -60.1
     - -24.6 (TNS -1,070)
     - 0
     - not run
     - 47,396 at placement, 55%
     - ``top_clock.rst``, ``top_return.rst``
   * - top-route-9
     - ``rru_top``
     - 20730c5, 58cf535
     - detailed route and final stage; the routed timing ECO killed in its detailed route (out of memory); sign-off of the database before it
     - -56.8
     - -429.8
     - -71.9 (TNS -26,202)
     - 0
     - 0 router violations
     - 47,020 cells, taps and fill aside
     - ``top_clock.rst``, ``signoff_top_summary.txt``
   * - ECO bank
     - ``rru_bank``
     - eco/rtl.patch on 68dc0a0, 32456ae
     - functional ECO on bank-route-4, final, GDS, views, whole sign-off (SIGNOFF PASS)
     - +6.9
     - 0
     - +4.0
     - 0
     - 0 router violations; sign-off drc passes
     - 4,055.8 um2 of cells; 243 of 27,174 cells added or moved
     - ``bank_eco.rst``, ``signoff_bank_eco_summary.txt``
   * - top-final-10
     - ``rru_top``
     - 20730c5, 0f28ed5 (a875ae1 for the boundary check)
     - final stage of top-route-9 run again: clock, split, balance and timing rounds of routed ECO, GDS, whole sign-off (SIGNOFF FAIL: setup and slew)
     - -48.1
     - -288.5
     - met at every corner
     - 0
     - 0 router violations after each round; sign-off drc, lvs and routing pass
     - 49,129 cells, taps and fill aside
     - ``top_clock.rst``, ``top_eco_timing.rst``, ``signoff_top_summary.txt``
   * - top-final-11
     - ``rru_top``
     - 20730c5, 865cf2c
     - top-final-10's database with the timing round run again: SDC read after the SPEF, bank inputs raised to flat timing, hold buffer nets driven; GDS, whole sign-off and own checks
     - +11.9
     - 0
     - +8.2
     - 0
     - 0 router violations (12 passes, 1 h 05 min); sign-off drc, lvs and routing pass
     - 49,174 cells, taps and fill aside
     - ``top_eco_timing.rst``, ``signoff_top_summary.txt``
   * - top-eco
     - ``rru_top`` (ECO)
     - ECO RTL (``eco/``), 865cf2c
     - ``make eco-top`` on top-final-11 with the ECO bank: bank check, slew fix, flat listing, timing round, GDS; sign-off SIGNOFF PASS and own checks
     - +10.5
     - 0
     - +9.7
     - 0
     - 0 router violations (7 passes, 34 min); sign-off drc, lvs, routing and frozen pass
     - 49,180 cells; 6 added, 0 moved (0.01%)
     - ``top_eco.rst``, ``signoff_top_eco_summary.txt``
   * - clean-1
     - ``rru_bank``, ECO bank, ``rru_top``, ECO top
     - 20730c5, 6b4a2e0 to 33746e2 (stage inputs unchanged)
     - make signoff from a clean checkout, in two commands (stopped in the top's timing round, resumed from the kept rounds): bank and ECO bank equal to bank-route-4 and the ECO bank, top equal to the first release build through detailed route, then its final stage with both timing rounds, the ECO top, every sign-off and own check; all passed but the ECO top's record check (figures of the old ECO top), which was written again from these tops; a third command at 33746e2, sign-offs under the release bars: every step passed, SIGNOFF PASS at all four levels; the release databases
     - +8.2 (ECO top +10.5)
     - 0
     - +9.6 at FF (ECO top +10.4)
     - 0
     - 0 router violations; sign-off drc, lvs and routing pass
     - top 48,712 cells, ECO top 48,717 (5 added), taps and fill aside
     - ``clean_rebuild.rst``, ``signoff_*_summary.txt``
   * - clean-2
     - ``rru_bank``, ECO bank, ``rru_top``, ECO top
     - 20730c5, 59461a5 (the detailed router at 14 threads)
     - one make signoff from a clean checkout with an empty build folder, left alone, 2026-12-25 22:25 to 2026-12-26 03:44 UTC: bank, ECO bank and base top equal to clean-1's byte for byte through GDS (the top's final stage in 4 h 22 min); SIGNOFF PASS rru_bank, rru_bank-eco and rru_top under the release bars and every own check of the base, with clean-1's lines; the ECO top's router, at 14 threads beside the base top's sign-off, ended by the kernel for want of memory, so the ECO top was not built and the command failed on eco-top and eco-checks
     - +8.2 (base top)
     - 0
     - +9.6 at FF (base top)
     - 0
     - 0 router violations; sign-off drc, lvs and routing pass (base)
     - top 48,712 cells, taps and fill aside
     - ``clean_rebuild.rst``
   * - clean-3
     - ``rru_bank``, ECO bank, ``rru_top``, ECO top
     - 20730c5, 069899b (the ECO top's router beside the light own checks)
     - one make signoff from a clean checkout with an empty build folder, left alone, 2026-12-26 04:17 to 10:38 UTC (6 h 21 min): every stage output of all four levels equal to clean-1's byte for byte, the ECO top included (two inverters' orientations in the bank's placement database aside); SIGNOFF PASS rru_bank, rru_bank-eco, rru_top and rru_top-eco under the release bars, every own check of both revisions, "signoff: every step passed", with clean-1's lines; make handoff after it; the release databases
     - +8.2 (ECO top +10.5)
     - 0
     - +9.6 at FF (ECO top +10.4)
     - 0
     - 0 router violations; sign-off drc, lvs and routing pass
     - top 48,712 cells, ECO top 48,717 (5 added), taps and fill aside
     - ``clean_rebuild.rst``, ``make_signoff_summary.txt``, ``signoff_*_summary.txt``
   * - top-grt-r
     - ``rru_top``
     - 20730c5, 349a9ef (release 1.0's flow, built again)
     - global route, 2026-12-26, from a rebuild of the bank and the top's first stages
     - -20.4
     - -25.3
     - -73.1 at FF (TNS -25,135.3)
     - 0
     - not run
     - 47,020 cells, taps and fill aside
     - ``top_clock_route.rst``
   * - top-grt-b
     - ``rru_top``
     - 20730c5, 24b9244 (new global-route stage on release 1.0's clock stage)
     - global route
     - +13.7
     - 0
     - +2.4 at FF
     - 0
     - not run
     - 48,711 cells
     - ``top_clock_route.rst``
   * - top-1.1-a
     - ``rru_top``
     - 20730c5, bebbfce (new clock and global-route stages)
     - global route, detailed route (0 violations), fill and extraction; the final stage's clock, split and balance rounds and the timing round's repair (801 cells added; its detailed route not finished)
     - +11.4 at global route, -69.0 after extraction
     - -558.0 after extraction
     - -2.4 at FF after global route, -51.3 after extraction (TNS -12,381.9); hold-compare fails
     - 0
     - 0 router violations
     - 48,438 cells
     - ``top_clock_route.rst``
   * - top-grt-c
     - ``rru_top``
     - 20730c5, 000391d (as top-1.1-a, with the lockup latches' clock chains kept)
     - global route
     - +10.6
     - 0
     - +2.2 at FF
     - 0
     - not run
     - 48,774 cells
     - ``top_clock_route.rst``
   * - top-cts-s
     - ``rru_top``
     - 20730c5, 2176955 with the root buffer in the south band and the trunk rule (not committed)
     - clock stage, stopped in the clock balance
     - not reached
     - not reached
     - not reached
     - not reached
     - not run
     - not reached
     - ``top_clock_route.rst``
   * - top-grt-w
     - ``rru_top``
     - 20730c5, 2176955 with a wide rule on the six clock nets across the bank row (not committed)
     - global route, stopped before its first repair
     - -589.6 before repair
     - -103,682.2 before repair
     - -118.1 at FF before repair
     - 0
     - not run
     - 44,757 cells
     - ``top_clock_route.rst``
   * - top-grt-w2
     - ``rru_top``
     - 20730c5, as top-grt-w with the second balance pass (not committed)
     - global route, stopped in its first repair
     - -161.4 before repair
     - -62,794.2 before repair
     - -96.4 at FF before repair
     - 0
     - not run
     - 44,696 cells
     - ``top_clock_route.rst``
   * - top-1.1-b
     - ``rru_top``
     - 20730c5, 172f36d (its clock stage without the removal of unloaded buffers, done by a script on its global-route database)
     - global route, detailed route (2 router violations), fill and extraction; no final-stage round
     - +2.5 at global route, -72.7 after extraction
     - -895.7 after extraction
     - +6.8 at FF after global route, -8.5 after extraction (TNS -363.6); hold-compare fails
     - 0
     - 2 router violations
     - 48,644 cells
     - ``top_clock_route.rst``
   * - top-cts-i
     - ``rru_top``
     - 20730c5, as top-1.1-b with the pins hung again from up to three clock-stage routes (not committed)
     - clock stage
     - +4.2 at the clock stage
     - 0
     - +10.7 at FF at the clock stage
     - not reached
     - not run
     - 46,310 cells
     - ``top_clock_route.rst``
   * - shift-1
     - ``rru_bank``, ECO bank, ``rru_top``, ECO top
     - 20730c5, 5e6b475 and de67253 (release 1.0's flow), SDCs of fa37202
     - all four levels built again to GDS, 2026-12-27 (the ECO top again on 2026-12-28, the same result), every functional figure as release 1.0's; sign-off in the functional, shift and scan enable modes, with the record written and then under the release bars: SIGNOFF PASS rru_bank, rru_bank-eco, rru_top and rru_top-eco (scan modes +792.2 ps at SS, +9.6 ps hold at FF at the top, +10.4 ps in the ECO top); flat timing in all three modes on both revisions; hand-off of both revisions
     - +8.2 (ECO top +10.5)
     - 0
     - +9.6 at FF (ECO top +10.4)
     - 0
     - 0 router violations; sign-off drc, lvs and routing pass (base)
     - top 48,712 cells, ECO top 48,717 (5 added), taps and fill aside
     - ``shift_constraints.rst``

Function and loop records:

* ``loop_compare.rst``: the restructured and the original bitmap loop over every bench run, compared at every output in every cycle.

bank-grt-1 is the first run past placement, with figures read from the flow's
own stage reports (global route with placement-based wire estimates, not
extracted parasitics). Eight scan chains are stitched; the clock tree has about
325 ps of insertion and 218 ps of skew, most of it between the clock-gated
payload stages and the free-running flops; the worst hold skew, -141 ps, is
from a segment table update register to an SRAM write clock pin. Hold at FF is -2.0 ps on 5 ps of total
negative slack after repair. Detailed routing was still running when this table
was written, so there is no DRC count, GDS or sign-off run yet.

The detailed route of the same database (bank-route-1) was stopped after four
iterations and 59 minutes, to end the session between runs. Router violations
went from 18,659 to 7,964, 7,771 and 5,245, shorts, end-of-line keep-out and cut
spacing on M2 to M5, so it was converging slowly. The global route before it had
needed its layer adjustment lowered from the platform's 0.25 to 0.10 to clear
an overflow of 105 to 152 in the north band above the SRAM columns, where the
inputs come in. That setting probably lets the global route overfill the band,
so the next run should relieve the band at placement (for example a soft
blockage above the SRAMs) and route at 0.15 to 0.2 again.
