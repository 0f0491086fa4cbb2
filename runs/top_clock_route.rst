Top: the clock on the router's layers, and hold closed before detailed routing
==============================================================================

Release 1.0's top repairs hold after detailed routing: the final stage's
timing round added 1,562 cells, nearly all hold buffers into the merge
registers (run clean-3; causes in the last two sections of the record "Top:
clock tree, port skew, bank boundary skew and hold"). This record takes the
three causes named there one by one, then a fourth found on the way and the
lockup latches' clock chains, with the tool's own lines and the figures
before and after each change. Unless a section says otherwise, its figures
come from scratch sessions (``openroad -threads 4``) on the release's clock
stage database, built again from the release's commit, and time FF.

Cause 1: the global route follows the corners of its session
------------------------------------------------------------

What the router does, as read in OpenROAD's global router source (its
FastRoute core and the layer assignment). ``global_route`` takes ``-critical_nets_percentage``,
10 by default. In the congestion passes FastRoute then ranks that share of the
nets by their setup slack, which OpenROAD's global router takes from the
timer with every loaded corner (``CalculatePartialSlack``), and routes them
first. So a session with SS and FF loaded ranks other nets first than one
with FF alone, and the routes differ. The slack is read once, before the
passes (it is updated during them only with ``-resistance_aware``). Nothing
else in the route reads timing: layer assignment orders nets by their
pins and their rule, not by slack.

Before and after, on the release's clock stage database, with the global-route
stage's settings (layers, adjustment 0.20, 50 congestion iterations):

.. list-table::
   :header-rows: 1

   * - Sessions compared
     - Nets whose guides differ, of 46,650
   * - FF alone against SS and FF, default ``-critical_nets_percentage`` (10)
     - 10,405
   * - FF alone against SS and FF, ``-critical_nets_percentage 0``
     - 0
   * - ``-critical_nets_percentage 0`` against the default, SS and FF
     - 10,409

With the percentage at 0 the route no longer depends on the loaded corners,
so any session that routes the database again (the clock groups' script, a
diagnosis with FF alone) sees the route the stage saw. The top's clock
settings set it (``route_critical_nets 0`` in ``flow/rru_top/clock.tcl``) and
``flow/lib/global_route.tcl`` passes it to both of its routes;
``scripts/clock_groups.tcl`` routes with it too.

The same finding showed an error in the earlier comparison of estimates and
route: ``scripts/clock_groups.tcl`` timed its estimates with the platform's
clock wire values (51 ohm/um) rather than the clock stage's, M5 at 19 ohm/um.
With the stage's wire values and the route at percentage 0, the mean arrival
by flop group at FF, ps:

.. list-table::
   :header-rows: 1

   * - Group
     - Placement estimate, M5
     - Global route
     - Change
   * - register tree (ungated)
     - 334.0
     - 397.7
     - +63.7
   * - return registers beside the banks
     - 358.0
     - 412.1
     - +54.1
   * - behind the egress gates
     - 341.3
     - 462.1
     - +120.8
   * - behind the merge gate
     - 319.1
     - 449.5
     - +130.4
   * - bank clock pins
     - 200.6
     - 288.7
     - +88.1

So the routed clock comes later everywhere, and latest behind the clock gates,
whose chains of tap buffers lose most on the route.

Cause 2: the clock's upper nets on the signal layers
-----------------------------------------------------

The global router gives the clock layers (M4 to M7) only to clock nets that
reach no register clock pin (``isNonLeafClock``), and assigns layers net by
net in an order that puts nets with a non-default rule first, then by pin
count. The chain nets that hang the clock gates and the banks on the tree are
non-leaf nets, but their turn came after thousands of signal nets had filled
M4 and M5 in the congested band south of the merge, so the merge gate's first
chain net ran a 240 um staircase for a 130 um hop, 141 um of it on M2. And an
upper net with one register on it is a leaf net: ``clknet_5_17_0_clk``, which
also clocks ``u_reset.reset_stage_reg``, ran 215.8 um on M2 and M3 (run
clean-1).

Changes, in ``flow/rru_top/clock_balance.tcl``:

- every clock net whose loads are buffers only, and every chain net, carries
  a rule of its own, ``clock_first``, with the default width and spacing, so
  that the router assigns its layers before the signal nets';
- a chain from a tap net that clocks registers starts with a buffer beside
  the tap's driver, so that the rest of the chain is on nets of buffers only;
- a register on an upper net (a net that also drives tree buffers, with at
  most two such registers) gets a BUFx4 of its own beside it, so that the
  upper net is a non-leaf net again: ``u_reset.reset_stage_reg`` (off
  ``clknet_5_17_0_clk``) and ``u_post.in_data[86]_reg`` (off
  ``clknet_5_28_0_clk``). The tree's dummy loads, which drive no net, stay.

Leaf nets stay on the signal layers; the estimates time them with the signal
wire values (the estimator, too, uses the clock values only for non-leaf
clock nets), which is where the router puts them.

Cause 3: the balance judges the estimates, not the route
---------------------------------------------------------

Three ways of balancing the hung pins on routed parasitics inside the clock
stage were tried on the release's database; none converged, and none is in
the flow:

1. Targets corrected by the routed error. A global route inside the stage,
   then the balance again with each hung pin's target moved by its own
   difference between estimate and route. The new chains routed differently
   from the old ones, so the errors went from +12..+77 ps to -157..+42 ps, and
   the taps' new load moved the register tree from 624 to 706 ps at SS.
2. Each pin hung again and routed incrementally, one at a time: about
   3 minutes a pin, overflow from the unlegalised buffers, and the skid
   register's gate still 100 ps late.
3. Pins hung 70 ps early on the estimates, then padded on the route: after the
   second route the gates stood within 11 ps, but the banks +45 to +70 ps; a
   third route with no change moved the gates by +14 to +52 ps. Route to route,
   with the buffers legalised in between, the same pins moved by 20 to 70 ps.
   ``repair_timing`` on global-route parasitics inside that session also
   stopped with EST-0104 (inconsistent parasitics state).

Clock layers M6 and M7 only were also tried: the stage's first global route
had not finished after 25 minutes (3 minutes with M4 to M7), and it was
stopped.

What the flow does instead is to repair where the route is known: the
global-route stage repairs setup and hold on its second, full route (the one
the detailed router follows), routes the repair's few new nets incrementally,
and writes hold by endpoint (``5_1_grt_hold.rpt``); the final stage writes the
same list after detailed routing and extraction (``6_final_hold.rpt``), before
its rounds change the netlist, and ``make hold-compare`` holds the two
within 10 ps over the worst 200 endpoints of each.

The global-route stage before and after
---------------------------------------

Three global-route stages from the same placed and scan-stitched top
(``3_scan.odb`` of a rebuild of the release's commit, with the release's bank
views), each at 4 threads, on 2026-12-26. "Release" is the release's clock
and global-route stages as they stand; "route only" is the release's clock
stage with the new global-route stage (percentage 0, the second repair on the
last route); "both" adds the new clock stage (the rule ``clock_first``, the
lead buffers and the two registers taken off the upper nets). Hold at FF,
setup at SS, in the stage's own log lines:

.. list-table::
   :header-rows: 1

   * - Stage figure
     - Release
     - Route only
     - Both
   * - clock stage's end: setup SS, hold FF (placement estimates)
     - +14.5, +8.0 ps
     - +14.5, +8.0 ps
     - +14.9, +8.0 ps
   * - first route, before repair: setup SS (TNS)
     - -195.7 ps (-20,072.0)
     - -134.0 ps (-10,882.9)
     - -96.6 ps (-1,958.5)
   * - first route, before repair: hold FF (TNS)
     - -136.9 ps (-11,331.4)
     - -108.4 ps (-20,744.1)
     - -70.4 ps (-10,168.7)
   * - last route, before the second repair: setup SS, hold FF (TNS)
     - no second repair; the stage ends on this route
     - -2.2 ps, -35.0 ps (-4,080.3)
     - -19.6 ps, -33.8 ps (-1,800.8)
   * - second repair on the last route
     - none
     - 49 hold buffers, 3 setup buffers
     - 774 hold buffers, 2 setup buffers
   * - stage's end: setup SS, hold FF
     - -20.4, -73.1 ps (TNS -25,135.3)
     - +13.7, +2.4 ps
     - +11.4, -2.4 ps
   * - stage's end: cells, taps and fill aside
     - 47,020
     - 48,711
     - 48,438

The clock groups' arrivals at FF (``scripts/clock_groups.tcl``, with the
stage's M5 estimate and a route at percentage 0 of its own session) on the two
clock stages, mean by group, ps:

.. list-table::
   :header-rows: 1

   * - Group
     - Release clock stage, estimate and route
     - New clock stage, estimate and route
   * - register tree (ungated)
     - 334.0, 397.7
     - 333.8, 400.9
   * - return registers beside the banks
     - 358.0, 412.1
     - 358.1, 405.7
   * - behind the egress gates
     - 341.3, 462.1
     - 341.3, 443.8
   * - behind the merge gate
     - 319.1, 449.5
     - 319.1, 420.1
   * - bank clock pins
     - 200.6, 288.7
     - 200.6, 274.8
   * - spread of the flop groups' means on the route
     - 64.4
     - 43.1

With the upper nets routed first, the gated groups lose 18 to 29 ps less on
the route, and the spread between the flop groups narrows from 64 to 43 ps;
the first route's hold TNS at FF halves and its setup TNS at SS falls to a
fifth of the release's.

After detailed routing (run top-1.1-a)
--------------------------------------

The "both" stage (new clock stage and new global-route stage, run top-1.1-a)
was routed in detail (``flow/lib/detail_route.tcl`` at 10 threads, 1 h 18 min,
0 violations after 17 passes, peak 23.2 GB) and filled and extracted by the
final stage's first step (``flow/lib/final.tcl``), before its rounds:

.. code-block:: text

   global route ff: setup WNS 179.7 ps TNS 0.0 ps, hold WNS -2.4 ps TNS -2.4 ps
   final ss: setup WNS -69.0 ps TNS -558.0 ps, hold WNS -24.5 ps TNS -82.6 ps
   final ff: setup WNS 147.8 ps TNS 0.0 ps, hold WNS -51.3 ps TNS -12381.9 ps
   final: 48438 cells, taps and fill aside

869 endpoints miss hold at FF after extraction, against one at the end of
the global-route stage; 414 are ``beat_data`` and 381 ``merge_data``
registers, behind the egress and merge gates. ``make hold-compare`` (the
same lists, the worst 200 of each) fails:

.. code-block:: text

   merge_data[410]_reg/D        global   11.6   detailed  -51.3   change  -62.9
   merge_data[275]_reg/D        global   30.6   detailed  -49.4   change  -80.0
   beat_data[403]_reg/SI        global   22.9   detailed  -45.2   change  -68.1
   hold_compare: 384 endpoints (the 200 worst of each report), worst slack -2.4 ps
   after global and -51.3 ps after detailed routing; change from -80.0 to +22.7 ps,
   238 over 10 ps, 43 missing from a report
   HOLD_COMPARE FAIL

Clock layers after detailed routing (``scripts/clock_layers.tcl`` and
``scripts/clock_layers.py`` on this run's ``5_2_route.odb``), against
release 1.0's (record "Top: clock tree, port skew, bank boundary skew and
hold", last section):

.. list-table::
   :header-rows: 1

   * - Clock nets
     - Release 1.0: nets, wire, on M2 and M3
     - top-1.1-a: nets, wire, on M2 and M3
   * - leaf
     - 462, 13,376 um, 95%
     - 462, 13,011 um, 96%
   * - non-leaf
     - 125, 9,256 um, 5%
     - 127, 9,836 um, 3%

The merge gate's first chain net, 139 of 193 um on M2 and M3 at release 1.0,
now runs 156 um, 148 of them on M4 and M5. Leaf nets stay on M2 and M3, as
the estimates assume. Two upper nets are still leaf nets and on M2 and M3
(``clknet_5_2_0_clk``, 184.6 um, and ``clknet_5_14_0_clk``): each clocks
seven or eight scan lockup latches directly (next section).

Cause 4: the trunk's wires between the banks
---------------------------------------------

The path to ``merge_data[410]_reg/D`` at FF, timed on the stage's global
route (a route of the same settings in a session of its own) and on the
extracted database: the launch register's clock
(``return_data[1946]_reg``, on the ungated tree) comes 50.7 ps earlier after
extraction (372.1 against 321.4 ps), the capture clock behind the merge gate
7.4 ps later (420.2 against 427.6 ps). Most of the launch side's difference
lies in three nets of the tree's trunk, whose wire capacitance the global
route's estimate puts at about twice the extraction's (``report_net``, fF):

.. list-table::
   :header-rows: 1

   * - Net
     - Detailed route
     - Global route estimate
     - Extraction
   * - ``clk`` (port to the root and the spine)
     - not listed
     - 18.79
     - 10.40
   * - ``clock_root_0_net``
     - 142.1 um, 140.5 on M5, in the channel between ``u_bank0`` and ``u_bank1``
     - 24.52
     - 13.35
   * - ``clknet_0_clk``
     - 135.6 um, 133.9 on M5, in the channel between ``u_bank1`` and ``u_bank2``
     - 23.36
     - 11.73
   * - ``clock_root_1_net`` (north of the banks)
     - 124.5 um
     - 22.45
     - 23.60
   * - ``clock_spine_1_net`` (the gates' spine, south band)
     - 214.5 um, 101.0 on M4, 67.6 on M5
     - 36.95
     - 37.78
   * - ``clknet_2_0_0_u_merge.merge_clk``
     - 164.4 um, M4 and M5
     - 29.39
     - 29.35

The clock groups' mean arrivals at FF on the same run, on the clock stage's
placement estimate and on a global route (both from
``scripts/clock_groups.tcl``) and after extraction (the same groups, timed
with the final stage's SPEF in a scratch session), ps:

.. list-table::
   :header-rows: 1

   * - Group
     - Placement estimate
     - Global route
     - Extraction
     - Extraction less global route
   * - register tree (ungated)
     - 333.8
     - 400.9
     - 367.8
     - -33.1
   * - return registers beside the banks
     - 358.1
     - 405.7
     - 363.7
     - -42.0
   * - behind the egress gates
     - 341.3
     - 443.8
     - 427.0
     - -16.8
   * - behind the merge gate
     - 319.1
     - 420.1
     - 422.4
     - +2.3
   * - bank clock pins
     - 200.6
     - 274.8
     - 254.7
     - -20.1

So the registers on the ungated tree, the return registers among them, come
33 to 42 ps earlier once extracted, while the merge registers stay: the
return-to-merge paths lose about 44 ps of hold between global route and
extraction, as the endpoint lists show.

Over the whole routed top, rcx gives about the platform's layer values
(``clock_first`` nets: M4 19.6 ohm/um and 0.188 fF/um, M5 19.7 ohm/um and
0.152 fF/um, against 20.3 and 0.189, 19.3 and 0.172 in the estimate). The two
trunk nets that run north and south through the 8 um channels between the
banks extract at 0.09 fF/um, half the M5 average; the likely reason, not
counted, is that few wires run beside them there. The estimate has one value
a layer and cannot see that, so the ungated tree, whose trunk
takes both channels, comes about 50 ps earlier once extracted, while the
gated groups, whose chains run in the crowded south band, stay where the
estimate put them. The global-route repair therefore balances hold against a
register tree that is too late, and the merge and egress registers miss hold
after detailed routing.

Not done: a fix. The estimate cannot take a net's surroundings into account:
OpenROAD's global-route parasitics give each layer one capacitance per um
(``MakeWireParasitics::layerRC``), and a non-default rule changes only the
resistance, by its width, so a wider spacing for the trunk would lower the
extraction and leave the estimate. The next attempt is therefore on the
layout: the clock balance's early trunk (``clock_root_0`` at (100, 31) to
``clock_root_1`` at (100, 173)) and the tree builder's first level
(``clkbuf_0_clk`` at (187, 169) to ``clkbuf_1_0_0_clk`` at (187, 35)) cross
the bank row in the two 8 um channels; crossing it where other wires run, in
the 33 um channel beside the monitor site between ``u_bank2`` and ``u_bank3``
or west of ``u_bank0``, would give the estimate and the extraction the same
surroundings.

The lockup latches' clock chains
--------------------------------

The clock balance gives each scan lockup latch a chain of its own from its
leaf's input net (record "Top: clock tree, port skew, bank boundary skew and
hold": 129 ps of slew at TT on a leaf net that reached a latch unbuffered, at
top-route-1). The scan reorder that runs after it took out every buffer whose
loads were all scan links, and counted any pin of a lockup latch as a link,
its clock pin too. So in release 1.0 and in top-1.1-a every chain was taken
out again and 33 latches hung straight on seven upper nets of the tree
(``clknet_5_2_0_clk`` and ``clknet_5_14_0_clk`` among them), which made
those nets leaf nets on M2 and M3, and the final stage's clock round then put
buffers back where their slew broke the limit (``eco_clock_branch_7`` on
``clknet_5_2_0_clk``, 125.1 ps; ``eco_clock_branch_8`` on
``clknet_1_0_0_apb_pclk``, 150.0 ps, in top-1.1-a's clock round).
``flow/lib/scan_reorder.tcl`` now counts a lockup latch's data pin only, and
the chains stay (run top-grt-c, the "both" flow with this fix, global route
only):

.. list-table::
   :header-rows: 1

   * - Figure
     - top-1.1-a
     - top-grt-c
   * - latches on upper nets after the clock stage
     - 33
     - 0
   * - first route, before repair: setup SS (TNS), hold FF (TNS)
     - -96.6 ps (-1,958.5), -70.4 ps (-10,168.7)
     - -146.0 ps (-2,842.9), -103.2 ps (-19,828.3)
   * - stage's end: setup SS, hold FF
     - +11.4, -2.4 ps
     - +10.6, +2.2 ps
   * - stage's end: cells (clock, repeaters, hold buffers)
     - 48,438 (677, 8,229, 8,105)
     - 48,774 (731, 8,332, 8,284)
   * - clock groups at FF on the route, mean (ungated, merge, egress, return, bank pins)
     - 400.9, 420.1, 443.8, 405.7, 274.8
     - 400.9, 421.0, 437.3, 406.9, 283.5

The chains cost 54 clock buffers. The first route's figures are worse, and
the stage's end has 336 more cells, 103 of them repeaters and 179 hold
buffers; whether that is the chains' doing or the route's variation between
two runs was not separated. The fix stays, since it is what the clock
balance was written to build and what the clock round otherwise patches
after routing; its effect after detailed routing has not been measured.

The final stage's rounds on top-1.1-a
-------------------------------------

The final stage ran on top-1.1-a's routed database as ``make final-top``
runs it (``flow/lib/rounds.sh`` with the same commands, on the scratch build
folder), with nothing else on the machine but short diagnostic sessions,
against release 1.0 (run clean-3, record "Clean rebuilds"):

.. list-table::
   :header-rows: 1

   * - Round
     - top-1.1-a: cells added, resized or moved, VT swaps; time
     - top-1.1-a after the round
     - Release 1.0: cells added, resized or moved, VT swaps; time
   * - fill and extraction, slew fix
     - 0; 4 min
     - setup -69.0 ps SS, hold -51.3 ps FF
     - 0; 2 min
   * - clock (TT)
     - 55, 25, 0; 47 min
     - setup +101.2 ps, hold -38.1 ps (TT)
     - 49, 27, 0; 23 min
   * - split (SS)
     - 62, 0, 0; 48 min
     - setup -40.9 ps (TNS -446.3)
     - 72, 0, 0; 19 min
   * - balance (FF)
     - 0, 1, 3; 41 min
     - hold -51.0 ps (TNS -6,980.0)
     - 0, 1, 3; 18 min
   * - timing (SS, FF)
     - 801 cells by the flow's count (565 hold buffers in the tool's count), 323 resized (304 VT swaps), in its repair; its detailed route not finished in this session
     - in the round's own view after repair: setup +10.2 ps SS, hold +10.0 ps FF
     - 1,562, 10, 71; 118 min

The rounds' routers ran at 14 threads in both runs. In clean-3 they shared
the machine with the bank sign-offs; here with the global route of
top-grt-c, diagnostic sessions and a CI trial run, so the times are not a
measure of the flow. Hold at FF before the timing round is -51.0 ps with a
TNS of -6,980.0 ps, against -75.6 ps at release 1.0. The timing round raised
1,052 bank inputs to flat timing (by up to 121.6 ps), repaired 430 setup
endpoints by resizing alone and 746 hold endpoints, 48,555 cells before and
49,356 after: about half of release 1.0's 1,562, and over five times the
target of 150. The round was still in its detailed route when the session
ended, so its final figures, a second timing round if one were needed, the
final cell count and power were not reached.

Cause 4 on the layout: no clock wire through a channel (top-1.1-b)
-------------------------------------------------------------------

Four changes were tried on the clock stage of top-grt-c, each judged at the
clock stage or the global route before any detailed route (scratch sessions
from ``flow/lib/cts.tcl`` and ``flow/lib/global_route.tcl`` at 4 or 8
threads on the same scan database):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Judged at
     - Figures
     - Kept
   * - top-cts-s
     - the root buffer moved to the south band, fed along it through two
       buffers, so that only the tree's first net to its north half crosses
       the bank row
     - the clock balance
     - the register tree's flops 445.8 ps at SS against 533.6; the gates and
       banks fed from the early trunk could not come that early: the egress
       output gate's flops 501.5 ps (+55.7), skid +37.5, merge +25.0, u_bank3's
       flops +62.6 against their boundary registers
     - no, stopped in the clock stage
   * - top-grt-w
     - the six clock nets that cross the bank row (``clknet_0_clk``,
       ``clock_root_0_net``, the repair's ``net16509`` and three bank chains)
       on a wide rule, 0.12 um on M4 and M5 and 0.16 um on M6 and M7 (the
       layers' next legal widths), spacing 0.072 um: the estimate divides a
       rule's resistance by its width, so the error in capacitance would cost
       a fifth of the delay
     - global route, before repair
     - setup -589.6 ps SS (TNS -103,682.2) against -146.0 (TNS -2,842.9) on
       the same clock stage without the rule, hold at FF TNS -52,787.4 against
       -19,828.3; the same wirelength (1,050,034 against 1,050,027 um), but the
       signal nets that cross the bank row in the same channels went round the
       wide nets: ``net11130`` (north band to south band) 66.6 fF of wire
       against 48.3, and the ``BUFx2`` behind it took 783.6 ps on the worst path
     - no, stopped after the route's first figures
   * - top-grt-w2
     - the wide rule and the second pass below
     - global route, before repair
     - setup -161.4 ps SS (TNS -62,794.2), hold at FF TNS -55,858.1
     - no, stopped in the stage's first repair
   * - top-cts-i
     - as top-1.1-b, with the pins hung again from a second global route and
       measured on a third, the tree's first level among them
     - the clock stage's routes
     - errors at SS after the first correction (route 2): merge -113.9 ps,
       egress output -139.3, dispatch -48.6, first level +43.9; after the
       second (route 3): merge +88.9, egress output +141.5, ingress +52.5,
       u_bank0 -80.1: no convergence; 46,310 cells at the clock stage's end
       against 44,982
     - no, stopped before its global-route stage

Run top-1.1-b takes the clock balance of 172f36d: the root feed runs up the
west strip, beside the ingress logic, and east along the north band (four
buffers, ``clock_root_0`` to ``clock_root_3``); the south first-level buffer
``clkbuf_1_0_0_clk`` leaves ``clknet_0_clk`` and hangs on a chain of its own
from ``clock_root_0_net`` at the foot of the west strip (six buffers, four of
them padding, at 306.1 ps SS for its twin's 304.0); a pin in the north or
south band takes taps from its own band only; and a second pass routes the
tree globally in the clock stage and hangs each gate and bank pin again once,
its target moved by its error on that route. The clock stage reports 0
clock nets through a channel; ``clock_root_0_net`` crosses the bank row in
the west strip. In top-grt-c six clock nets crossed in the channels. The
errors that the second pass read on its route at SS, and corrected once:

.. list-table::
   :header-rows: 1

   * - Pin
     - Error on the clock stage's route (ps)
     - On placement estimates (ps)
   * - ``u_ingress`` gate
     - -18.8
     - -22.4
   * - ``u_dispatch`` gate
     - +8.8
     - -3.8
   * - ``u_merge`` gate
     - +109.9
     - +32.6
   * - egress output, bypass, skid gates
     - +106.5, +109.9, +105.8
     - +49.8, +51.9, +48.4
   * - south first level (reported only)
     - -43.8
     - -8.9
   * - ``u_bank3`` to ``u_bank0``
     - +67.8, +74.7, +104.1, +12.7
     - +25.9, +39.4, +29.5, -1.1

The pass left the spine's four eastern buffers (``clock_spine_4`` to
``clock_spine_7``) without loads and their nets with the pass's own guides,
which the global-route stage does not route again for a net without loads:
the detailed router stopped on ``clock_spine_7/Y`` and then on
``clock_spine_6/Y`` ("[ERROR DRT-0222] Pin clock_spine_7/Y is not visited by
any guide"). The four buffers were taken out of top-1.1-b's global-route
database by a script before its detailed route; 172f36d's clock stage now
removes such buffers and clears the pass's guides itself, a step that
top-1.1-b's clock stage did not have.

The global-route stage, against top-grt-c (same settings, 8 threads):

.. list-table::
   :header-rows: 1

   * - Point in the stage
     - top-grt-c
     - top-1.1-b
   * - clock stage's end: setup SS, hold FF, cells
     - +13.0, +8.0, 44,757
     - +8.3, +9.3, 44,982
   * - first route, before repair: setup SS (TNS), hold FF (TNS)
     - -146.0 (-2,842.9), -103.2 (-19,828.3)
     - -150.4 (-19,245.4), -49.3 (-7,231.9)
   * - last route, before the second repair
     - -69.8 (-130.5), -32.5 (-5,373.7); 48,001 cells
     - -7.4 (-8.4), -29.2 (-7,421.4); 47,442 cells
   * - stage's end: setup SS, hold FF, cells
     - +10.6, +2.2, 48,774
     - +2.5, +6.8, 48,648
   * - cells by kind at the stage's end (clock, repeater, hold)
     - 731, 8,332, 8,284
     - 741, 8,329, 8,151
   * - clock groups at FF on a global route, mean (ungated, merge, egress, return, bank pins)
     - 400.9, 421.0, 437.3, 406.9, 283.5
     - 408.9, 373.5, 423.3, 397.7, 251.3

The clock groups are read by ``scripts/clock_groups.tcl`` on each run's clock-
stage database (its own global route). One correction took the merge group
from about 20 ps late to 35 ps early against the register tree and the banks
from late to early, so the hold buffers moved rather than went: counted by the
groups of each buffer's start and end points (a scratch script,
``get_fanin``/``get_fanout`` of each hold buffer, not committed), merge to
bypass and the staging SRAMs took 1,983 against 1,190 in top-grt-c, bank
outputs to the register tree 1,973 against 904, while the ingress group's
inputs took 998 against 1,643, skid to output 75 against 670, and the register
tree to the merge group and to the banks none against 435 and 262. 5,960 of
top-1.1-b's 8,151 hold buffers are the clock stage's, bought on placement
estimates for the skew that the second pass put there on purpose.

After the detailed route (14 threads, 2 router violations left, both
Lef58EolKeepOut on M4 between an SRAM's read net and ``plc_tdata[349]``) and
the final stage's fill and extraction (``flow/lib/final.tcl``, 4 threads),
before any of the final stage's rounds:

.. list-table::
   :header-rows: 1

   * - After extraction
     - top-1.1-a
     - top-1.1-b
   * - setup at SS (TNS)
     - -69.0 (-558.0)
     - -72.7 (-895.7)
   * - hold at FF (TNS), violating endpoints
     - -51.3 (-12,381.9), 869
     - -8.5 (-363.6), 123
   * - ``make hold-compare`` (the worst 200 of each report)
     - change -80.0 to +22.7 ps, 238 over 10 ps: fails
     - change -28.5 to +22.6 ps, 220 over 10 ps, 19 endpoints in one report
       only: fails
   * - cells (the flow's count)
     - 48,438
     - 48,644
   * - clock wire after detailed routing, leaf / non-leaf nets
     - 462 nets, 13,011 um, 96% on M2 and M3 / 127 nets, 9,836 um, 3%
     - 488 nets, 12,367 um, 97% / 159 nets, 10,059 um, 3%

The clock groups' mean arrivals at FF on a global route
(``scripts/clock_groups.tcl`` on the stage's database) and after extraction
(the same groups timed with the stage's SPEF in a scratch session), ps:

.. list-table::
   :header-rows: 1

   * - Group
     - top-1.1-b global route
     - top-1.1-b extraction
     - Extraction less global route, top-1.1-b
     - The same, top-1.1-a
   * - register tree (ungated)
     - 408.3
     - 403.7
     - -4.6
     - -33.1
   * - return registers
     - 426.6
     - 409.0
     - -17.6
     - -42.0
   * - behind the egress gates
     - 439.8
     - 394.8
     - -45.0
     - -16.8
   * - behind the merge gate
     - 378.7
     - 340.9
     - -37.8
     - +2.3
   * - bank clock pins
     - 252.2
     - 243.3
     - -8.9
     - -20.1

So with no clock wire in a channel the register tree's arrival after
extraction is within 5 ps of the global route's, against 33 ps before, and
hold at FF after extraction is -8.5 ps against -51.3. The comparison still
fails: the gates' groups now come 38 to 45 ps earlier once extracted. After
the second pass their chains start at the early trunk's first taps and the
root feed's foot (``clock_spine_0``, ``clock_spine_3``,
``clock_root_0_net``) and run 200 to 370 um along the south band to the
east region; the endpoints that move most are the output ports
``plc_tdata`` and ``plc_tstrb`` (-24 to -27 ps) and the staging SRAMs'
``wdata_in`` (-19 to -28 ps), all launched behind the egress gates. Why
those chains extract earlier than their estimate was not measured in this
session (the net by net comparison made for the trunk in cause 4 was not
run on them). This is the second routed attempt at the hold comparison that
has missed; the timing round's cell count and the final stage's time were
not reached, since the rounds were not run on top-1.1-b.

A further clock stage, as 172f36d with the clock stage's hold repair left to
the global-route stage (on placement estimates the tree is skewed on purpose
after the second pass), ended with 39,018 cells against 44,982 and hold at FF
-168.7 ps (TNS -129,884.6) unrepaired; its global-route stage, at 2 threads
beside the detailed route, had not finished when this record was written,
so it has no figures here.
