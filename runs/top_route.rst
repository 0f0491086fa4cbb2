Top back end: scan, clock tree and the first global routes
==========================================================

The top was taken through scan stitching and its clock tree several times in
trial build folders against the bank's abstract, then in its own build folder
against the signed-off bank (bank-route-4). Timing is from the flow's stage
reports at SS and FF with 5% OCV, on placement estimates after the tree.

Scan
----

Each of the eight chains runs through a top segment of 754 or 755 flops, then
through chain ``k`` of every bank, with a lockup latch in front of each bank.
Chains 1 and 2 hold the 43 APB flops. At first they came right after
``scan_in``, and the path from the scan input (timed against ``clk``) into an
APB flop failed the 1,111 ps crossing limit by 130 ps:

.. code-block:: text

   Startpoint: scan_in[1] (input port clocked by clk)
   Endpoint: apb_prdata[17]_reg
   ...
   -130.28   slack (VIOLATED)

A segment now takes its core flops first and its APB flops last, behind a
lockup latch on the core clock.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Try
     - Tree
     - Flops at SS (ungated mean, spread)
     - After the tree's repair, setup SS / hold FF
   * - 1
     - the builder's own balancing, banks on the tree
     - 663 ps, 205 to 990 ps
     - -130 ps (scan path above) / -6.8 ps
   * - 2
     - banks off the tree, builder's balancing
     - 580 ps
     - -130 ps / -6.8 ps
   * - 3
     - builder's balancing off, gates and banks hung on taps
     - 397 ps
     - -47.8 ps / -9.8 ps
   * - 4
     - as 3, clock port in the middle of the bank row
     - 362 ps
     - -116 ps / -100.6 ps
   * - 5
     - as 3, each tap buffer halfway to its pin
     - 396 ps
     - +1.2 ps / -10.5 ps

In try 1 the builder put a chain of ten delay buffers at the root of the
register tree and another at the root of the clock gates' tree, so about 600 ps
of every clock path lay outside the common trunk, and the 5% derate charged it
to every path (CRPR was 8.9 ps on a path with 1,100 ps of clock):

.. code-block:: text

   24.93   30.43 ^ wire13793/Y (BUFx6f_ASAP7_75t_SL)
   43.49   73.93 ^ wire13792/Y (BUFx12f_ASAP7_75t_SL)
   34.16  108.09 ^ delaybuf_14_clk/Y (BUFx12_ASAP7_75t_L)
   ... nine more delay buffers
    8.87 1614.90   clock reconvergence pessimism

Try 5 is what the flow does now (``flow/rru_top/clock_balance.tcl``). Its
clock gates land within 20 ps of the ungated flops, except the skid register's
gate (+68 ps); ``u_bank0`` and ``u_bank1`` land within 10 ps, ``u_bank2`` 40 ps
late and ``u_bank3``, the farthest from the root, about 110 ps late. No tap on
the tree is early enough for it. A chain of one buffer every 60 um made the
gates 60 to 130 ps later, and the clock port in the middle of the bank row made
every tap later than the flops needed.

In the top's own build against the signed-off bank, the tree's repair left
-83.5 ps of setup at SS (from ``merge_drop_reg`` into the staging write
address) and -46.5 ps of hold at FF.

Global route
------------

The first global route of that database ran 20 minutes of overflow iterations
and was stopped. A probe that allowed congestion found 88 overflows:

.. code-block:: text

   M4   1227134   430311   35.07%   1 / 0 / 17
   M6    912007   243613   26.71%   2 / 0 / 70
   Total                   24.02%   4 / 0 / 88

Eighty of them lay at the east edge, between y = 89 and 120 um, on the
placement outputs (``plc_tdata``, ``plc_tstrb``), which the pin placer had put
within 30 um of the edge at a spacing of two tracks. The pins now stand five
tracks apart, and the top was rebuilt from its floorplan (top-grt-2).

top-grt-2: no overflow, timing far off
--------------------------------------

After the tree's repair, top-grt-2 stood at -31.5 ps of setup at SS and
-27.9 ps of hold at FF. Its global route had no overflow (23.6% of the
resources used), but on global-route parasitics the slack before repair fell to
-855 ps at SS and -628 ps at FF:

.. code-block:: text

   global route, before repair ss: setup WNS -855.3 ps TNS -149883.9 ps, hold WNS -198.4 ps
   global route, before repair ff: setup WNS -628.3 ps TNS -1362.6 ps, hold WNS -273.9 ps

The worst path, read in a separate session on the same database, has two
causes:

.. code-block:: text

    43.84  474.72 ^ wire14058/Y (BUFx12f_ASAP7_75t_SL)
   461.28  935.99 ^ clkbuf_leaf_101_clk/Y (BUFx8_ASAP7_75t_L)
     1.87  937.86 ^ pop_reg/CLK (SDFHx1_ASAP7_75t_L)
    ...
   145.55 1919.72 ^ output1430/Y (BUFx4f_ASAP7_75t_SL)
     0.41 1920.12 ^ rsp_tready (out)
   -869.39   slack (VIOLATED)

* The leaf buffer of ``pop_reg`` sits beside its seven sinks at (380, 86) um,
  between ``u_bank3`` and the east region, but the wire into it, from a
  repeater that the tree's wire repair inserted, takes 460 ps on the routed
  estimate. The tree's wire repair on placement estimates does not see the
  detour that global routing takes around the bank.
* ``pop_reg`` at the east edge reaches ``rsp_tready`` at the west edge in one
  cycle, about 400 um, with 500 ps of output budget. The credit return has to
  cross the die in a cycle, which the RTL does not allow for.

The repair of top-grt-2 was still running when this record was written, so the
top has no detailed route, GDS or sign-off run yet. The next run needs the
credit return retimed (an RTL change, for which this report is the reason) and
the clock wires into the east region buffered against the routed detour.

top-grt-3: plain channels, credit return retimed
------------------------------------------------

The first global route had put clock nets between channels at up to four times
their length. M7 runs north-south and the banks use M2 to M6, so nothing
east-west crosses a bank, and a net from a cell in one channel to a cell in the
next has to go round the bank through a band. A probe on the top-grt-2 database
listed the longest clock nets against their half-perimeter:

.. code-block:: text

   net14058                                   grt 486.2 hpwl 281.9 pins 16
   clock_tap_u_egress_u_skid_gate_u_icg_net0  grt 396.1 hpwl  92.9 pins  2
   clock_tap_u_merge_u_merge_gate_u_icg_net0  grt 354.5 hpwl 100.3 pins  2

The second net ran from the channel between ``u_bank1`` and ``u_bank2`` up to
the north band, east along it and down again. The channels are now plain, as the
plan has them: rows stop in them over the bank row's height, and the floorplan
check fails on a cell there. The nets above the SRAM clock buffers, which are
hung on the tree after its own wire repair, get a second wire repair. The credit
return no longer reaches ``rsp_tready`` in the cycle it arrives (an RTL change,
ee8ec1e).

.. list-table::
   :header-rows: 1

   * - Stage
     - top-grt-2 setup SS / hold FF (ps)
     - top-grt-3 setup SS / hold FF (ps)
   * - clock tree, after its repair (placement estimates)
     - -31.5 / -27.9
     - +5.6 / +10.9
   * - global route, before repair
     - -855.3 / -273.9
     - -175.8 / -48.2
   * - global route, after repair and a fresh route
     - not reached
     - -128.4 / -32.8

The global route took 4 minutes instead of 10 and its repair 12 minutes, with
no overflow (22.7% of the resources). The worst setup path is now the return
from ``u_bank3`` into the merge register in the south band, 887 ps from the
bank's pin, with the bank's clock pin 87 ps later than its target, since no tap
of the tree is early enough for the bank farthest from the root:

.. code-block:: text

    93.49  423.81 ^ u_bank3/clk (rru_bank)
   392.36  816.16 ^ u_bank3/plc_valid (rru_bank)
   ...
    82.97 1703.88 ^ merge_data[121]_reg/D (SDFHx1_ASAP7_75t_L)
   -128.44   slack (VIOLATED)

top-route-1: detailed route, fill, GDS and the first whole sign-off
-------------------------------------------------------------------

The top-grt-3 database was routed at 8 threads in 50 minutes to 0 router
violations (19,140 after the first iteration), filled, extracted and streamed
with the bank's GDS. The slew fix swapped 787 drivers to SLVT. The top then ran
through ``signoff run signoff/rru_top.toml`` whole, in ``func`` and ``shift``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, extracted
     - Sign-off
     - Flat timing (both netlists)
   * - setup at SS, func
     - -143.8 ps
     - -143.8 ps, 250 endpoints
     - -181.7 ps, 355 endpoints
   * - hold at FF, func
     - -23.4 ps
     - -23.4 ps, 139 endpoints
     - -23.4 ps, 554 endpoints
   * - hold at FF, shift
     - not reported
     - -23.4 ps
     - -23.4 ps

Flat timing is 38 ps worse on setup than sign-off with the bank's Liberty
view, on the same return path from ``u_bank3``. The worst setup path starts at
the bank's ``plc_valid``, which selects the bank's slot in the one-hot merge for
about 560 AND-OR gates, so its buffer tree takes 390 ps before the 150 um run
to the merge registers in the middle of the south band:

.. code-block:: text

    75.67  344.73 ^ u_bank3/clk (rru_bank)
   394.25  738.98 ^ u_bank3/plc_valid (rru_bank)
    71.68  810.66 ^ place12576/Y (BUFx3_ASAP7_75t_R)
    83.49  894.15 ^ place12575/Y (BUFx5_ASAP7_75t_R)
    75.10  969.25 ^ wire19005/Y (BUFx12f_ASAP7_75t_R)
   159.31 1128.56 ^ place12574/Y (BUFx5_ASAP7_75t_SL)
   ...
  -183.90   slack (VIOLATED)

The timing ECO on the routed database (``flow/lib/eco_timing.tcl``) took this
to -25.4 ps of setup and +0.8 ps of hold in its own view, with 85 cells resized
and 222 hold buffers. Its detailed route came down from 2,692 to 281 violations
in two iterations and then stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin plc_tdata\[212\]_reg/D does not have access point
   [ERROR DRT-1231] Pin plc_tdata\[434\]_reg/SE does not have access point

So the ECO is left out of the final stage (``make eco-timing-top`` runs it), and
the figures above are without it. A second try on a copy of the final
database, at 6 threads and with the wires of every net of a changed cell's
neighbours destroyed as well (against DRT-1231), stopped earlier, in the
setup repair's rebuffering:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place12568/Y'
   and net 'net12568' at grid (241395, 31635): found route to 1 pins, expected 72

That change is not committed. The first whole run also failed structure and
crossings, because the top's configuration listed neither the constant and
unread pins nor the crossings; both pass with the entries added since.

What the run found, and the fix that each item needs in the next pass
(``signoff/pending`` has a row for each):

* Setup: the bank return into the merge. A repeater stage on every bank's
  return route, as the plan allows, or the merge's select taken from a
  register near each bank.
* Hold: the routed ECO, with the pins that lose their access point freed too.
* Slew: one tie cell for the whole die, 40.9 ns on the constant net.
  Synthesis maps every constant to one tie cell, and the top's floorplan has no
  ``repair_tie_fanout``.
* Clock: port skew 198 ps against 55.6 ps and boundary skew up to 169 ps
  (own check): ``u_bank0`` and ``u_bank1`` come early and ``u_bank3`` late
  against the top's flops. The APB clock into the lockup latch in front of
  ``u_bank0`` has a slew of 129 ps against 60 ps.
* IR drop: 6.85% on each rail against the top's 2.0% share, worst at the
  staging SRAM columns on the east edge (411, 115 um), far from the feed points
  that the chip's M8 pitch sets. Our IR sum of both levels reads 7.66%.
* Equivalence: the banks' scan inputs are rewired by stitching, and the
  ``[[inserted]]`` entry takes ports only (``u_bank*/scan_in*`` is refused as
  matching no port), so the pending row is a tool row and our scan shift
  simulation, which passes, stands in.
* RTL against netlist: synthesis widens ``u_retire.head`` into a 2 by 28
  memory, merges un-reset copies of post data into ``bank_post_offset`` and
  folds two bits of ``next_segment`` whose start value is unknown, so 59
  registers and 136 macro inputs cannot be paired. A trial synthesis with
  ``memory -nowiden`` and ``opt -keepdc`` brought every name back (6,085 flops
  for 6,018); it has not been taken through the flow.

Sign-off's drc, lvs, routing, grid, power, parasitics and gatesim pass on the
top. Our own checks on the final data: the scan shift simulation passes
through all eight chains of the top and the banks, the four-state reset
simulation of both final netlists passes, the Vt check passes (SLVT 2.6% of the
top, 0.7% of the unit), and the boundary check fails on skew (``u_bank1``
-100 ps from drivers and -169 ps to capturers at SS, against 50).


top-grt-4: return registers, early clock trunk
----------------------------------------------

Reason and RTL: top-route-1's setup miss on the bank returns (above). Each
bank's slot now passes a return register beside the bank that clears it unless
valid (``rru_return``, commits ae927c2 and e4f648a), and the merge is an OR of
the four returned slots. Synthesis of the top keeps every register name
(``memory -nowiden``, ``opt -keepdc``) and gives each constant its own tie cell;
the bank's netlist came out byte-identical. The top has 29,103 cells after
synthesis (23,709 before), 766 of them tie cells.

Floorplan. A fence (an exclusive region) under each bank for its return
register and clearing gates stopped global placement:

.. code-block:: text

   [INFO GPL-0019] Utilization:                  -202.963 %
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation ...

The placer counted 635.9 um2 of fixed cells into each 527.7 um2 region, so the
region's free area came out negative. The scan swap also recreates every flop,
which drops it from its group. The fences were taken out, and the return
registers are placed by timing-driven placement alone: those of ``u_bank1`` to
``u_bank3`` sit under their banks (y 25 to 35 um), those of ``u_bank0`` spread
east up to x = 188 um. The merge registers sit in the east region (x 344 to
379 um). Placement: setup +7.4 ps at SS, 0 TNS.

Clock tree. ``flow/rru_top/clock_balance.tcl`` now adds an early trunk (ten
buffers from the clock port along the south band and up the east region),
hangs each bank's clock pin for the mean arrival of the 1,308 top flops that
drive and capture its ports less the bank's 249.8 ps of insertion, and pads an
early tap with buffers beside the pin. Each lockup latch gets its own chain.

.. code-block:: text

   clock balance: 4671 ungated flops at 454.3 ps, bank insertion 249.8 ps
   clock balance: u_egress.u_output_gate.u_icg on net14049 through 3 (0 padding), clock pin at 272.1 ps for 276.5, flops at 449.9 ps
   clock balance: u_egress.u_skid_gate.u_icg on net14049 through 3 (0 padding), clock pin at 274.3 ps for 276.4, flops at 452.2 ps
   clock balance: u_bank3 on net14049 through 2 (0 padding), clock pin at 241.3 ps for 238.9, flops at 491.2 ps against 1308 boundary flops at 488.8 ps
   clock balance: u_bank2 on clock_spine_0_net through 3 (1 padding), clock pin at 221.3 ps for 226.1, flops at 471.2 ps against 1308 boundary flops at 475.9 ps
   clock balance: u_bank1 on clock_spine_2_net through 1 (0 padding), clock pin at 233.4 ps for 226.0, flops at 483.2 ps against 1308 boundary flops at 475.8 ps
   clock balance: u_bank0 on clock_spine_2_net through 1 (0 padding), clock pin at 247.2 ps for 227.4, flops at 497.0 ps against 1308 boundary flops at 477.3 ps
   clock tree ss: setup WNS 7.6 ps TNS 0.0 ps, hold WNS 11.6 ps TNS 0.0 ps
   clock tree ff: setup WNS 84.4 ps TNS 0.0 ps, hold WNS 8.1 ps TNS 0.0 ps

The clock gates land within 7 ps of their targets (40 ps off in top-route-1),
the banks within -5 to +20 ps of their boundary flops. ``u_bank0`` is 20 ps
late: the tap search picks the tap whose estimate is closest and pads only a
pin that comes early, and the early trunk's taps under ``u_bank0`` needed more
padding than the estimate allowed for.

Global route. The first route needed 21 minutes of extra iterations to clear
its overflow and ended with none (26.5% of the resources). Before repair it
timed far worse than top-grt-3:

.. code-block:: text

   global route, before repair ss: setup WNS -857.4 ps TNS -46703.0 ps, hold WNS -571.6 ps TNS -99032.0 ps
   global route, before repair ff: setup WNS -367.9 ps TNS -3501.3 ps, hold WNS -548.8 ps TNS -279056.2 ps

A hold miss of 572 ps at SS points at the clock, and the overflow at the
return bus: each bank's 566 returned bits now run to the east region, so about
2,260 wires cross the south band east of ``u_bank2`` where 1,130 did before,
against about 2,300 horizontal tracks in the 36 um band. The repair did not converge and was stopped in its hold step after 40
minutes. Slew repair inserted 1,952 buffers (1,577 slew violations), and
setup repair, with the scan enable free as in the flow, went from -475.2 to
-461.0 ps with a scan input of ``u_bank3`` as its worst endpoint. Hold repair
began at -572.3 ps on a scan input of the return registers, in the south band:

.. code-block:: text

   [INFO RSZ-0034] Found 1577 slew violations.
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -475.208 |  -194955.8 |   -24400.0 |    383 | u_bank3/scan_in[7]
    final |     140 |    1387 |       80 |      1 |    88 |    +0.0% | -461.020 |  -173111.7 |     -662.3 |     10 | u_bank3/scan_in[7]
   [INFO RSZ-0046] Found 3152 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -572.322 | -290385.250 | return_data[1558]_reg/SI

At the tree the same database held +8.1 ps at FF on placement estimates, so
the global route's wires moved the clock arrivals in the band by hundreds of
picoseconds, as the detours of the crowded band would (a review of this top
found 54 nets routed over four times their length, one of 98.7 um as about
840 um, and 1,697 wires under ``u_bank2``: review row C1).
The next change follows from the data flow: the OR of the four slots taken
bank by bank along the band (each return register ORs its slot into the one
coming from the west), so that only 566 wires cross any point, each with one
gate per bank on its way. A second global route of the same tree database (allowing
congestion, placement estimates of the tree otherwise unchanged) shows where
the hold miss comes from: the capture clock of a return register passes a
wire buffer that the tree's net repair put on a leaf's feed, and that net
takes 559 ps in the band.

.. code-block:: text

   55.29  584.54 ^ clkbuf_5_13_0_clk/Y (BUFx12_ASAP7_75t_L)
  558.65 1143.19 ^ wire14051/Y (BUFx12f_ASAP7_75t_SL)
  181.36 1324.55 ^ clkbuf_leaf_108_clk/Y (BUFx8_ASAP7_75t_L)
    3.55 1328.10 ^ return_data[1558]_reg/CLK (SDFHx1_ASAP7_75t_L)
  -571.58   slack (VIOLATED)

The clock port's net to the tree's root buffer also takes 173 to 195 ps
(``wire14053``), since the builder put the root in the north band while the
port is on the south edge. Not checked yet: the congestion map, and how many
other clock nets in the band took detours.

top-place-5: the merge chained bank by bank
-------------------------------------------

The merge now ORs the four slots bank by bank from the west, each partial OR
kept through synthesis (20730c5, review row C1): 31,434 cells after synthesis.
Placement against the same bank views and floorplan gave setup -12.0 ps at SS,
one endpoint (TNS -12.0 ps). The run was stopped there, at the end of the
session; its tree, global route and wire count across the band have not run.
