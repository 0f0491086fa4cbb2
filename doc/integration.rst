Valerian-RRU integration guide
==============================

``rru_top`` is a hard macro of 416.88 by 209.52 um in ASAP7, timed for 900 MHz
at SS, 0.63 V, 100 C. It holds four hardened banks (``rru_bank``) in one row, 27
SRAM macros and the top's own logic, and it uses the metal layers up to M7.
The chip routes over it on M8 and M9 and feeds its supply from M8 straps onto
the unit's M7 straps. What the ports do is specified in the interface
specification, and how the unit is built is described in the design plan. This
guide gives what the chip needs to place the unit, connect it, time it and feed
it.

The unit comes in two revisions, base and ECO. Both have the same outline, pins,
port budgets, scan chain structure and supply, and they differ only inside the
banks (see Revisions).

Views
-----

``make handoff`` collects the views of both revisions from their final
databases into ``build/handoff/base`` and ``build/handoff/eco``. Each revision
has a folder per level.

.. list-table::
   :header-rows: 1

   * - View
     - ``rru_top/``
     - ``rru_bank/``
   * - Layout
     - ``rru_top.gds``, the top's stream with the banks' stream merged
     - ``rru_bank.gds``
   * - Netlist
     - ``rru_top.v``, the final netlist, with the banks as instances of ``rru_bank``
     - ``rru_bank.v``
   * - Parasitics
     - ``rru_top.ss.spef``, ``rru_top.tt.spef``, ``rru_top.ff.spef``
     - ``rru_bank.ss.spef``, ``rru_bank.tt.spef``, ``rru_bank.ff.spef``
   * - Constraints
     - ``rru_top_func.sdc``, ``rru_top_shift.sdc``, ``rru_top_scan_enable.sdc``
     - ``rru_bank_func.sdc``, ``rru_bank_shift.sdc``, ``rru_bank_scan_enable.sdc``
   * - Abstract
     - none
     - ``rru_bank.lef``, and ``rru_bank_ss.lib``, ``rru_bank_tt.lib``, ``rru_bank_ff.lib``

The base views come from ``build/rru_top`` and ``build/rru_bank``, the ECO views
from ``build/eco/rru_top`` and ``build/eco/rru_bank``. The kit's extraction
rules have one corner, so each level is extracted once, and the same SPEF is
given under the name of every corner. The bank's LEF and its three Liberty
views are written from the bank's final database, and each Liberty view in a
session of its own with only its corner loaded (``flow/lib/abstract.tcl``).

Some points need care when the views are read into the chip:

* No LEF or Liberty view of ``rru_top`` itself is made. Its outline and pins
  are given below and can be read from the GDS.
* The kit has no layout for the SRAM macros, so ``fakeregfile_128x64`` and
  ``fakeregfile_64x64`` are empty cells in both streams. The chip's stream
  must supply them, or keep them as black boxes at the kit's LEF outlines.
* The monitor site's obstructions do not appear in the stream, because the
  stream writer has no layer for them. The site is given under Outline.
* The SDC files take the port budgets' reference from ``at_mean_arrival``,
  which they read from the sign-off installation (``/opt/signoff/sdc.tcl``).
  It gives ``-clock`` before the clock tree and adds a reference pin at the mean
  clock arrival once the tree is built. A chip session without that file must
  set the same reference itself.
* The bank's Liberty view is written with 20 ps of clock slew at the bank pin
  for setup and 60 ps for clock-to-output and hold, and its inputs carry the
  cells' 320 ps slew limit. It can be optimistic on the hold of bank outputs and
  on paths into a bank whose input is slow. Flat timing, with the bank's
  netlist and SPEF read under every bank instance (``make flat-sta``), therefore
  governs (run record Bank abstract against flat timing, section Which figure
  governs). The unit's own routed timing round raises the view's setup value
  at every bank input to what flat timing finds before it repairs (run record
  Timing ECO on the routed top, section top-final-11); a chip session that
  times the unit over the bank views should do the same or time it flat.

Outline
-------

Coordinates are in um from the die's lower left corner, as they stand in the
floorplan database ``build/rru_top/2_floorplan.odb``.

.. list-table::
   :header-rows: 1

   * - Item
     - Lower left
     - Upper right
     - Note
   * - Die
     - (0, 0)
     - (416.88, 209.52)
     - 87,345 um^2
   * - Core
     - (1.08, 1.08)
     - (415.80, 208.44)
     - 1.08 um margin
   * - ``u_bank0``
     - (21.168, 37.530)
     - (96.336, 167.130)
     - R0, 75.168 by 129.60
   * - ``u_bank1``
     - (104.256, 37.530)
     - (179.424, 167.130)
     - R0
   * - ``u_bank2``
     - (187.488, 37.530)
     - (262.656, 167.130)
     - R0
   * - ``u_bank3``
     - (295.632, 37.530)
     - (370.800, 167.130)
     - R0
   * - Monitor site
     - (266.644, 89.830)
     - (291.644, 114.830)
     - keep-out for the chip's monitor
   * - Staging SRAMs, ``fakeregfile_64x64``
     - (388.800, 14.304)
     - (415.520, 158.608)
     - two columns of five, R0
   * - Key table, ``fakeregfile_128x64``
     - (388.800, 161.664)
     - (397.160, 195.264)
     - R0

The monitor site is the 25 by 25 um keep-out for the chip's thermal and process
monitor, between ``u_bank2`` and ``u_bank3`` at mid-height of the bank row (the
design plan, section Floorplan). The unit places no cell there, since it has a
placement blockage and the rows stop at the channels over the bank row's
height. It has routing obstructions on M1 to M4, so the unit leaves those four
layers free over the site. Note that M5 to M7 are not kept free, and the
unit's supply straps and signal routes may cross the site on them. The site
moves with the bank row if the row is moved.

The unit routes signals on M2 to M7 and its supply on M1, M2 and M5 to M7. M7
runs north-south and carries the top's supply straps over the whole die.
Nothing of the unit lies above M7, so M8 and M9 are the chip's.

Pins
----

Every signal pin lies on the die edge. Responses enter on the west edge and
placements leave on the east edge. Posts and completions use the north edge,
and APB, scan, clock and resets the south edge. The counts below are taken from
the pins of the floorplan database.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Pin centres along the edge (um)
   * - West
     - ``rsp_*``
     - 562
     - M4 (362), M6 (200)
     - y 63.71 to 150.35
   * - East
     - ``plc_*``
     - 667
     - M4 (400), M6 (267)
     - y 50.03 to 151.18
   * - North
     - ``post_*``, ``cpl_*``
     - 164
     - M5
     - x 183.71 to 222.83
   * - South
     - ``apb_*``, ``scan_*``, ``clk``, ``rst_n``
     - 102
     - M5 (94), M7 (8)
     - x 2.03 to 349.58

The south edge pins lie as follows.

.. list-table::
   :header-rows: 1

   * - Pins
     - Layer
     - Position (x, um)
   * - ``scan_in[7:0]``
     - M5
     - 22.67 to 24.35
   * - ``scan_en``
     - M5
     - 62.03
   * - ``clk``
     - M5
     - 66.35
   * - ``rst_n``
     - M5
     - 202.67
   * - ``apb_presetn``
     - M5
     - 203.87
   * - ``apb_pclk``
     - M5
     - 206.75
   * - the other APB pins that the unit reads or drives
     - M5
     - 202.4 to 214.4
   * - ``apb_paddr[1:0]``, ``apb_pwdata[31:1]``, unread
     - M5
     - 2.0 to 9.7
   * - ``scan_out[7:0]``
     - M7
     - 336.46 to 349.58

The pin placer keeps five tracks between pins and 2 um clear of the corners.
The 33 APB inputs that the unit does not read have no load inside it and sit
at the south-west corner, away from the other APB pins. Bits 31 to 11 of
``cpl_data`` are driven low.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode
     - Shift and scan enable modes
     - Note
   * - ``clk``
     - 1.111 ns (900 MHz)
     - 10 ns, the tester clock
     - core clock, clocks the banks and the top's datapath
   * - ``apb_pclk``
     - 10 ns (100 MHz), asynchronous to ``clk``
     - 10 ns, in shift the same tester clock as ``clk``, in phase
     - APB side of the register block only
   * - ``rst_n``
     - asserts asynchronously, released through a synchronizer on ``clk``
     -
     - active low
   * - ``apb_presetn``
     - asserts asynchronously, released through a synchronizer on ``apb_pclk``
     -
     - active low

In functional operation the two clocks are asynchronous. Every signal between
them crosses through a synchronizer or is held stable under a synchronized
handshake, and the functional SDC bounds those paths by 1.111 ns with no hold
relation. In shift both pins must be driven by one tester clock, in phase.
Chain 3 crosses from ``clk`` into ``apb_pclk`` and back, and its lockup latches
give those links half a period of margin only when the two clocks arrive
together, so the shift SDC times the two clocks as related. Only the
functional crossings from the APB registers into the core, which end at D
inputs that no flop takes in shift, have no hold check there. Every SDC carries 30 ps of setup and 8 ps of hold uncertainty on both clocks and a 5%
on-chip variation derate.

A reset may fall at any time. Its assertion must reach every register and the
forced handshake outputs within one core period, which the SDC checks from the
reset ports. Its release is retimed inside, so it has no timing relation to
either clock. The interface specification (section Resets) sets the minimum
lengths, and both clocks must run during reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum assertion
   * - ``rst_n``
     - 40 ns and 32 ``clk`` cycles
   * - ``apb_presetn``
     - 40 ns and 4 ``apb_pclk`` cycles

From the first ``clk`` edge after ``rst_n`` falls, ``rsp_tready``,
``post_ready``, ``plc_tvalid`` and ``cpl_valid`` are low. They stay low for at
most 8 ``clk`` cycles after ``rst_n`` rises. While ``apb_presetn`` is low,
``apb_pready`` is low.

The unit balances its own clock tree. It is rooted at the ``clk`` pin on the
south edge (x = 66.35 um), and it balances the top's registers against every
bank's clock pin, allowing for the bank's own insertion delay (the design plan,
section Clocks). The chip delivers ``clk`` to the pin and only has to balance
against the unit's insertion delay. At placement the mean arrival at the top's
ungated flops was 533.6 ps at SS (top-cts-9, the design plan, section Clocks).
That is an estimate before routing. On the routed top, sign-off put the mean
arrival at the 1,651 port registers of ``clk`` at 539.5 ps at SS, 417.8 ps at
TT and 348.9 ps at FF, with every port register within 43.7 ps of it
(runs clean-1 and clean-3, on the same database).

Port budgets
------------

The budgets are the share of the clock period outside the unit. They count from
the mean clock arrival at the unit's port registers, not from the ``clk`` pin,
so the chip must add the unit's insertion delay when it budgets its own side.
Every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Clock
     - Input delay, max (ps)
     - Output delay, max (ps)
   * - ``rsp_*`` inputs, ``rsp_tready``
     - west
     - ``clk``
     - 500
     - 500
   * - ``post_*`` inputs, ``post_ready``
     - north
     - ``clk``
     - 450
     - 450
   * - ``plc_*`` outputs, ``plc_tready``
     - east
     - ``clk``
     - 610
     - 610
   * - ``cpl_*`` outputs, ``cpl_ready``
     - north
     - ``clk``
     - 450
     - 450
   * - ``apb_*`` except ``apb_pclk`` and ``apb_presetn``
     - south
     - ``apb_pclk``
     - 5,000
     - 5,000
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - ``clk``
     - 500
     - 500

Each ready signal takes the budget of its interface's far neighbour, so
``plc_tready`` has 610 ps and ``rsp_tready`` 500 ps like their data. The
scan modes keep every budget of the functional mode at their own period. Every
input is taken as driven by a ``BUFx4_ASAP7_75t_R`` and every output as loaded
with 4 fF. The same budgets, driver and load are held in the SDC of every mode
and in the top's sign-off configuration (``signoff/rru_top.toml``, its
``[[timing.port]]`` entries), which checks that the SDC is no easier.

Scan
----

The unit has eight scan chains. Chain ``k`` runs from ``scan_in[k]`` through the
top's own segment ``k``, then through chain ``k`` of ``u_bank0``, ``u_bank1``,
``u_bank2`` and ``u_bank3``, and leaves on ``scan_out[k]``. The flops are ``SDFH``
scan flops, which have only an inverted output. A bank chain of odd length
ends on an inverter, so every bank chain passes its data through uninverted,
and the top's segment enters the first bank uninverted in the same way.

A lockup latch (``DLLx1``, transparent low, on the launching clock) sits in front
of every bank, and where a top segment enters the APB clock. A top segment
takes its core flops first and its APB flops last, so a chain enters the APB
clock once at most. In the present top only chain 3 holds APB flops, 43 at the
end of its segment.

.. list-table:: Flops per chain
   :header-rows: 1

   * - Chain
     - Top segment
     - Each bank
     - Whole chain
     - Lockup latches
   * - 0 to 4
     - 1,046
     - 680
     - 3,766
     - 4 (5 on chain 3)
   * - 5 to 7
     - 1,046
     - 679
     - 3,762
     - 4

The top's counts are from the listing ``build/rru_top/scan_chains_cts.txt`` and
the bank's from ``build/rru_bank/scan_chains_cts.txt``. Both are written at the
clock tree stage, where the chains are reordered by clock leaf. The unit holds
30,116 scan flops in all (8,368 in the top, 5,437 in each bank).

Shift runs at 100 MHz with ``scan_en`` high and both clock pins on one tester
clock, in phase (Clocks and resets). ``rru_top_shift.sdc`` holds the value on
every scan flop's enable rather than on ``scan_en``, so that the clock gates pass
the clock and the scan links of the flops behind them are timed too. Capture
uses the functional clocks, so it is covered by the functional mode. Across the
two clocks capture is asynchronous, as in functional operation: patterns must
not capture a crossing from the APB registers into the core on an edge that
both clocks share. On such an edge those paths miss hold by up to 202.8 ps at
FF (385 endpoints, flat timing of run shift-1), so a pattern pulses only one of
the two clocks in a capture cycle, or masks those flops. In functional
operation ``scan_en`` must be held low, because it also holds the clock gates
open. The functional SDC sets it to 0.

``scan_en`` itself is timed in the scan enable mode (``rru_top_scan_enable.sdc``,
and ``rru_bank_scan_enable.sdc`` inside a bank), which holds no value on any
enable. Its paths to the enables of all 30,116 scan flops and to every clock
gate's test enable are checked against the 10 ns period, from its 500 ps budget
at the unit's pin (600 ps at a bank's pin). Flat timing of the routed unit (run
shift-1) puts the farthest enable (``plc_tstrb[6]_reg``) 3,981.0 ps from the
``scan_en`` pin at SS, with 5,387.3 ps of setup slack left in the period, and the
nearest 128.5 ps from it at FF, with 90.6 ps of hold slack. The tester may
therefore change ``scan_en`` at any time from a clock edge to 500 ps after it,
and the value settles at every enable before the next edge.

``make scan-shift-top`` shifts through every chain of the final netlists (the
test plan, section Scan shift check).

Supply
------

The unit has one supply pair, ``VDD`` and ``VSS``. Its grid has rails on M1 and
M2 and straps on M5, M6 and M7, and its supply pins are its M7 straps. The
straps are 0.544 um wide and run north-south over the whole core height, in
VDD and VSS pairs every 10.8 um, with one more pair over the middle of every
bank and six more pairs in every 10.8 um pitch east of the bank row, where the
SRAMs draw about 160 mA. The floorplan database has 67 VSS and 68 VDD pin
shapes on M7. One of the VDD shapes covers the bank row's height only. The
banks' supply pins are on M6 and are joined to the M7 straps that cross them.

The grid assumes that the chip's M8 straps run east-west, VDD and VSS
alternating every 20 um, so that each rail has a strap every 40 um (VDD at
y = 20, 60, 100, 140 and 180 um, VSS at y = 40, 80, 120, 160 and 200 um). Every
crossing of such an M8 strap with an M7 strap of the same rail is a feed point,
and the chip must place a V7 via array there. ``make feed-points`` writes the
feed points from the top's floorplan (``scripts/feed_points.tcl``). The list
committed for sign-off (``signoff/rru_top_feed.toml``) holds 338 on VDD and 335
on VSS. If the chip's M8 straps lie elsewhere, the unit's IR figures do not
hold and have to be run again with the chip's feed points.

The IR-drop limit of 3% per rail is shared out as 0.9% inside a bank and 2.0%
from the top's feed points to every pin (the design plan, section Power grid).
Each SRAM is taken at 5 mW.

.. list-table:: Static IR drop of the top, as recorded
   :header-rows: 1

   * - Analysis
     - VDD
     - VSS
     - Record
   * - sign-off of top-route-1, grid before the fix
     - 6.854%
     - 6.853%
     - Top: static IR drop in the east region
   * - psm on a copy of top-route-1 with the committed grid rebuilt, worst node of the top
     - 11.2 mV, 1.60%
     - 11.8 mV, 1.68%
     - Top: static IR drop around the bank row, section Fix

The second line is our own analysis, not a sign-off figure. With the bank's own
0.80% added, the bank row comes to 2.4% on the worse rail (same record). The
sign-off's figure on the committed grid is still open and is given in the
README's table. The sign-off's IR run of top-route-1 was given 336.7 mW in all,
49.4 mW for each bank (run record Top: static IR drop in the east region).

Estimated figures
-----------------

The SRAM macros (``fakeregfile_128x64`` and ``fakeregfile_64x64``) have a
typical Liberty view only. Every session reads it for every corner
(``flow/lib/session.tcl``), and the SDC derates the macros' cells by 0.90 early
and 1.10 late, twice the other cells' margin. Every timing figure on a path
through a macro is therefore an estimate, at both levels and in both
revisions. The segment tables are in the banks, and the staging buffer and key
table in the east region of the top. The SRAMs' power is an estimate too.

Revisions
---------

The base revision behaves as the interface specification describes. The ECO
revision changes what a transport error does. A response with a nonzero
syndrome that falls in its request's window, and does not meet a post of its
tag, completes the request at once with the error bit set (the interface
specification, section ECO revision).

The change is in the bank only. Its RTL change is ``eco/rtl.patch``, which adds
three flops to every bank. These flops join the bank's existing chains, so the
ECO bank has 5,440 scan flops and the unit's chains keep their structure. The
ECO bank must have the base bank's outline and pins, which
``flow/rru_top/eco.tcl`` checks shape by shape before it times the top with the
ECO bank's views.

The ECO top is the routed base top. Its netlist and layout start from the
base's and take the ECO bank's views and stream. The base's final slew fix and
routed timing ECO are run again against the ECO bank's views; they added six
buffers, four of them hold buffers, and moved or resized nothing (run record
Top functional ECO). The top's ECO sign-off keeps the base top's logic,
clock tree, pins, pin order and outline, and allows at most 2% of the base
top's cells to be added or moved.

Both revisions therefore have the same outline, pins, port budgets, scan chain
structure, supply grid and feed points, and they use the same SDC files. A chip
that is laid out for one can take the other by exchanging the views of
``build/handoff/base`` for those of ``build/handoff/eco``.

Sign-off state
--------------

Every level of both revisions is signed off on the databases that the views
come from: ``SIGNOFF PASS`` for ``rru_bank``, ``rru_top``, ``rru_bank-eco`` and
``rru_top-eco`` under the release bars, and our own checks pass on both
revisions, all in one ``make signoff`` from a clean checkout of 069899b
(run clean-3, whose databases equal those of run clean-1 byte for byte). The
figures are in the README's table of targets and results. Timing, IR drop and
clock skew figures of the unit should be taken from there, not from this
guide. The tops of that build replace those of the first release build, whose
base top was made by a timing round run once more by hand; its views should
not be mixed with these.
