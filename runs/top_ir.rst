Top: static IR drop in the east region
======================================

The sign-off of top-route-1 failed its IR check on both rails, against the
top's share of 2.0% (design plan, section Power grid):

.. code-block:: text

   drop/VDD  6.854 % (at most 2), 48 mV at u_egress.g_staging[8].u_staging.u_macro (411.34, 115.44)
   drop/VSS  6.8531 % (at most 2), 48 mV at u_egress.g_staging[6].u_staging.u_macro (411.34, 57.264)

   Total power      : 3.37e-01 W
   Worstcase IR drop: 4.80e-02 V
   Percentage drop  : 6.85 %

How we analysed it
------------------

We ran psm (``analyze_power_grid``) ourselves on the routed database of
top-route-1. Each instance takes its power from the sign-off's power file,
each SRAM 5 mW more and each bank its own sign-off figure (49.4 mW), which is
what the sign-off's solver was given (336.7 mW in all). Note that a staging SRAM
is therefore loaded with 9.97 mW, twice the specification's 5 mW, and the grid
below is sized for that. Layer resistances come from the platform's
``setRC.tcl`` (ohm per square is kohm/um times the layer's width). The feed
points are the crossings of the assumed M8 straps with the M7 straps of the
same rail, given to psm as 0.544 um squares. A candidate grid was built by
``pdngen`` on a copy of the routed database after its signal routes were
deleted, because ``pdngen`` steps round them. Rebuilding the present grid that
way gives the same figure as the database itself.

Our run gives 6.87% on each rail against the sign-off's 6.85%, which is 0.3%
of the figure.

psm writes the current of every segment but the voltage only at instance pins.
We got every node's drop from the currents instead. Along a path that follows
the current the drops I*R add up to the node's drop, and no other path gives
less, so the shortest path by I*R from the feed points gives the drop at every
node and shows where it builds up.

Diagnosis
---------

The worst pins sit in the east column of staging SRAMs (x 407 to 415.5 um),
which drew each rail's 14.2 mA per SRAM through one 0.12 um M5 strap. That
strap touched each of the 18 M4 bars of a rail with a single two-cut via. The
drop along the worst path, by layer:

.. list-table::
   :header-rows: 1

   * - Layer
     - VDD before (mV)
     - VSS before (mV)
     - VDD after (mV)
     - VSS after (mV)
   * - M7
     - 3.7
     - 21.6
     - 4.9
     - 3.8
   * - V6
     - 1.0
     - 0.9
     - 0.3
     - 0.1
   * - M6
     - 14.2
     - 7.0
     - 0.0
     - 2.2
   * - V5
     - 4.0
     - 3.1
     - 0.2
     - 0.2
   * - M5
     - 13.1
     - 5.7
     - 0.3
     - 0.0
   * - V4
     - 7.9
     - 7.1
     - 0.6
     - 0.6
   * - M4 (SRAM bars)
     - 4.3
     - 2.7
     - 4.3
     - 4.8
   * - Total
     - 48.1
     - 48.1
     - 10.6
     - 11.8

On VDD most of the drop is in the SRAM hookup. The current crosses up to 8.6 um
of M6 to reach the single M5 strap and then runs along that strap (5.4 mA in
one V5 array). On VSS the feed row at y = 40 um sits below SRAM 6, and 5.8 mA
goes up one M7 strap. Both parts had to be fixed. With the hookup fixed alone
(first row below), the current gathered into the two M7 straps over the column
and the drop rose to 7.8%.

Fix
---

The grid over the banks, the M1 and M2 rails and everything west of the bank
row's east end (x 370.8 um) are unchanged. In the east region we add:

- six more M7 pairs in every 10.8 um pitch, 1.536 um apart, from the bank row's
  end to the core edge, snapped to the M7 tracks (24 more straps a rail).
  The staging SRAMs and the key table draw about 160 mA here, and each rail is
  fed only every 40 um, so M7 has to carry it up to 20 um.
- an M5 pair halfway between the core's M5 pairs, for the egress rows.
- a grid over every SRAM with M5 pairs every 0.54 um, joined to the M4 bars and
  to the core's M6 straps. Every bar then has 15 via arrays a rail. The solver
  draws each bar's current at its middle, so a VDD strap is placed 0.1 um west
  of it.

No M6 was added, because the 620 placement outputs leave over the east SRAM
column on M6. The core's M6 straps now reach up to x 415.08 um (414.42 before)
to meet the new M7 straps.

.. list-table:: Worst drop in the east region (x above 372 um), VDD unless noted
   :header-rows: 1

   * - Grid
     - Drop (mV)
     - Drop (%)
   * - top-route-1 (VDD, VSS)
     - 48.1, 48.1
     - 6.87, 6.86
   * - M5 pairs every 1.08 um and M6 pairs every 2.7 um over the SRAMs
     - 54.6
     - 7.80
   * - as above, and an M7 pair every 2.7 um over both columns
     - 20.6
     - 2.95
   * - M7 pair every 1.536 um over the region, M5 pairs every 1.08 um over the SRAMs
     - 12.2
     - 1.74
   * - as above, with M6 pairs every 2.7 um over the SRAMs
     - 14.1
     - 2.01
   * - as the fourth row, a VDD strap beside the bars' middle (VDD, VSS)
     - 12.0, 13.9
     - 1.71, 1.99
   * - as above, but an M7 pair every 2.7 um
     - 15.9
     - 2.28
   * - as the sixth row, M5 pairs every 0.54 um over the SRAMs (VDD, VSS)
     - 10.6, 12.8
     - 1.51, 1.83
   * - as above, with the extra M5 pair for the egress rows, committed (VDD, VSS)
     - 10.6, 11.8
     - 1.51, 1.68

The VSS figure of the sixth and eighth rows is a row of cells below the east
column (415.4, 11.9 um), which the extra M5 pair brings down. Together with the
bank's own 0.80%, the east region stays at 2.5% on the worse rail.

The drop maps are in ``rru_top_ir_map.png``: VDD above and VSS below,
top-route-1 on the left and the new grid on the right. The colour runs from
blue at no drop to red at 49 mV (7%), with a tick every 7 mV (1%). Banks and
SRAM interiors are grey, because the solver has no nodes there.

Floorplan
---------

The floorplan stage was run with the new grid in a folder of its own and
builds. ``pdngen`` gives the same warnings as before and no new ones (24
PDN-0110 at x = 186.4 um and 28 PDN-0195 at y = 35.363 um).
``check_power_grid`` finds every VDD and VSS shape connected. No VDD shape
overlaps a VSS shape on any layer. The 91,184 supply shapes west of x = 370.8 um
are the same as in the present floorplan, so the bank grid is untouched.

The feed points written from the new floorplan by ``make feed-points`` are 318
on VDD and 315 on VSS (198 and 195 before). Every old point is kept. The list
in ``signoff/rru_top_feed.toml`` has to be replaced by the new one before the
next sign-off.

Open problems and what was not checked
--------------------------------------

The top as a whole still misses 2.0% outside the east region. These spots are
the same before and after the change:

.. list-table::
   :header-rows: 1

   * - Where
     - Rail
     - Drop
   * - top row of the south band, rail at y = 35.37 um below the banks (228.8 um)
     - VDD
     - 31.2 mV, 4.46%
   * - bottom row of the north band, rail at y = 169.56 um above u_bank0 (63.3 um)
     - VSS
     - 24.3 mV, 3.47%
   * - bank terminals (u_bank2)
     - VDD
     - 23.1 mV, 3.31%

Both rows lie next to a bank's halo, where the core's M5 straps stop. They are
fed over long stretches of rail and M5 (on VDD 27 um of M1 and M2 from the
strap at x = 363.4 um, on VSS 5.7 mV in M2 and 5.0 mV in M5). On VDD the rail
next to the halo gets no M2 to M5 via at all, and the 28 PDN-0195 warnings at
y = 35.363 um are these vias. The bank terminals take the bank's 49.4 mW through
its M6 pins from the M7 straps over the bank. All three lie in the bank row's
grid, which this change leaves alone.

Not checked:

- the sign-off's own IR figure, which will come from the next full run,
- DRC of the new straps and vias (the widths, spacings and cut pitch are those
  that passed the deck before, but the east region now has an M7 pair every
  1.536 um and M5 pairs every 0.54 um over the SRAMs),
- routing. M7 in the east region is now 70% taken by the grid, leaving about
  0.32 um between pairs, and global route was not run with the new grid.

Top: static IR drop around the bank row
=======================================

After the east-region fix the top still missed 2.0% at three spots next to the
banks. We analysed them the same way (psm on a copy of top-route-1 with the
signal routes deleted and the grid rebuilt by ``pdngen``, the same powers and
feed points), with the banks moved up by 0.07 um in the copy as the floorplan
now places them.

Causes
------

The south band's top rail (y = 35.37 um) is fixed by the bank shift alone. With
0.16 um between the halo and the rail, ``pdngen`` keeps its M2 to M5 vias and
the floorplan log has no PDN-0195. The drop there falls from 31.2 mV to
10.0 mV with the present grid.

In the north band the core M6 pairs lie 5.4 um apart, and the banks' halo
removes the VSS strap of the lowest pair (168.85 to 169.14 um). The nearest VSS
M6 strap above the bank row is then at 174.25 um, so the M5 straps carry the
current of the ten rows below it over up to 4.8 um (8.5 mV on VSS). The rest is
in the rails and the M2 to M5 vias, which a rail gets only where an M5 strap of
its net crosses it, every 5.4 um. Rows above u_bank0 draw most, and both rails
missed (VSS 24.3 mV, VDD 17.1 mV). A fourth spot, not listed before, is on
VDD in the west strip beside u_bank0 (9.2, 165.5 um, 17.5 mV, 2.51%). There
7.9 mV is in the M7 strap at x = 3.75 um, which carries the current 25 um up
from its feed point.

At the bank terminals the solver ties the middle of all 24 M6 pins of a rail
to one node and draws the bank's 70 mA there. The M7 straps crossed the banks
5.3 to 5.9 um from the middle of u_bank2 and u_bank3, and most of the drop was
along the M6 pins between the strap and the middle. Even at the pin that lies
under a VSS feed point, 20.8 of the 21.8 mV on VSS at u_bank2 was in M6.

Fix
---

The grid in ``flow/rru_top/grid.tcl`` now has:

- one more M7 pair over each bank, its VDD strap on the bank's middle and its
  VSS strap 0.672 um east of it,
- one more M6 pair in the north band, 0.328 um above the VDD strap of the
  lowest core pair (VSS at 169.85 um, VDD at 170.23 um),
- M5 pairs every 2.7 um over the whole core instead of every 5.4 um. East of
  the bank row this is the pair that was already there for the egress rows.

``pdngen`` drops without a warning a new VSS strap 0.128 um from the core VDD
strap, and a new M7 strap 0.12 um from an existing one (an earlier candidate
lost its VSS strap over u_bank0 that way). Of the gaps we tried, 0.328 um is the
smallest that it keeps. A pair centred on the bank's middle
(both straps 0.336 um from it) gave 12.2 mV on VDD and 9.6 mV on VSS at
u_bank2, against 10.3 and 11.4 mV with the VDD strap on the middle.

.. list-table:: Drop along the worst path at each spot (mV), by layer
   :header-rows: 1

   * - Spot, rail, grid
     - M7
     - V6
     - M6
     - V5
     - M5
     - V2 to V4
     - M2
     - V1
     - M1
     - Total
   * - south top row, VDD, top-route-1
     - 2.65
     - 0.08
     - 0.91
     - 0.02
     - 0.07
     - 0.29
     - 6.46
     - 10.25
     - 10.49
     - 31.23
   * - south top row, VDD, banks up 0.07 um
     - 1.20
     - 0.02
     - 0.05
     - 0.02
     - 5.42
     - 0.66
     - 1.18
     - 0.97
     - 0.53
     - 10.04
   * - south top row, VDD, new grid
     - 0.90
     - 0.02
     - 0.01
     - 0.03
     - 0.87
     - 0.38
     - 0.70
     - 1.89
     - 1.41
     - 6.19
   * - north rows, VSS, banks up 0.07 um
     - 2.84
     - 0.09
     - 0.26
     - 0.10
     - 8.46
     - 5.06
     - 2.06
     - 2.92
     - 2.52
     - 24.32
   * - north rows, VSS, new grid
     - 1.82
     - 0.01
     - 0.05
     - 0.00
     - 2.52
     - 2.61
     - 1.20
     - 0.41
     - 0.93
     - 9.55
   * - north rows, VDD, banks up 0.07 um
     - 0.00
     - 0.07
     - 0.34
     - 0.09
     - 7.10
     - 3.36
     - 1.12
     - 1.44
     - 3.58
     - 17.09
   * - north rows, VDD, new grid
     - 0.92
     - 0.01
     - 0.12
     - 0.00
     - 2.32
     - 2.15
     - 1.98
     - 0.15
     - 1.02
     - 8.68
   * - west strip, VDD, banks up 0.07 um
     - 7.89
     - 0.15
     - 1.38
     - 0.28
     - 1.30
     - 3.88
     - 0.32
     - 1.30
     - 1.04
     - 17.54
   * - west strip, VDD, new grid
     - 0.00
     - 0.09
     - 0.14
     - 0.09
     - 7.27
     - 2.37
     - 0.39
     - 0.28
     - 0.54
     - 11.18
   * - u_bank2 terminal, VDD, banks up 0.07 um
     - 5.30
     - 0.63
     - 17.24
     -
     -
     -
     -
     -
     -
     - 23.17
   * - u_bank2 terminal, VDD, new grid
     - 8.53
     - 1.71
     - 0.00
     -
     -
     -
     -
     -
     -
     - 10.25
   * - u_bank2 terminal, VSS, banks up 0.07 um
     - 0.00
     - 0.94
     - 20.81
     -
     -
     -
     -
     -
     -
     - 21.76
   * - u_bank2 terminal, VSS, new grid
     - 0.00
     - 2.72
     - 8.64
     -
     -
     -
     -
     -
     -
     - 11.36

A bank terminal is split at the strap nearest the bank's middle, at the pin
nearest a feed point. The north rows were the same in top-route-1 (VSS 24.31,
VDD 17.06 mV).

.. list-table:: Bank terminals (mV, VDD and VSS)
   :header-rows: 1

   * - Bank
     - Banks up 0.07 um
     - New grid
   * - u_bank0
     - 17.2, 17.1
     - 8.9, 9.7
   * - u_bank1
     - 20.4, 17.0
     - 9.7, 10.9
   * - u_bank2
     - 23.2, 21.8
     - 10.3, 11.4
   * - u_bank3
     - 23.0, 21.7
     - 10.2, 11.3

.. list-table:: Candidates, worst drop of the whole top (VDD, VSS)
   :header-rows: 1

   * - Grid, banks up 0.07 um
     - Drop (mV)
     - Drop (%)
   * - present grid
     - 23.2, 24.3
     - 3.31, 3.47
   * - M7 pair on each bank's middle, M6 pair in the north band
     - 17.2, 23.2
     - 2.46, 3.31
   * - as above, M5 pairs every 2.7 um, new M6 VSS strap dropped by pdngen
     - 11.2, 13.7
     - 1.60, 1.95
   * - as above, with the M6 VSS strap, committed
     - 11.2, 11.8
     - 1.60, 1.68

Without the denser M5 the north band stays at 23.2 mV on VSS and the west strip
at 17.2 mV on VDD. With it the path to the west strip's rows runs mostly in
M5 (7.3 mV), and the M7 term there disappears. With the committed grid the worst VDD node of the top is the
west strip (8.1, 165.5 um, 11.2 mV) and the worst VSS node is still the east
region's (11.8 mV). Every spot of the bank row is at most 11.4 mV (1.62%).

The maps in ``rru_top_ir_map.png`` now show the committed grid on the right
(same scale, top-route-1 on the left).

Cost in routing tracks
----------------------

A track is counted as taken when a minimum-width wire on it would come within
0.072 um of a supply shape.

.. list-table::
   :header-rows: 1

   * - Where
     - Before
     - After
   * - M7 over u_bank0, u_bank1, u_bank2, u_bank3 (of 1,175)
     - 151, 151, 144, 142
     - 172, 173, 166, 164
   * - M5 across the bank row at y = 185 um (of 7,284)
     - 618 (8.5%)
     - 1,258 (17.3%)
   * - M6 in the north band at x = 60 um (of 623)
     - 100
     - 113

Each bank loses 21 or 22 more M7 tracks (1.8%).

Floorplan
---------

The floorplan stage was run with the new grid in a folder of its own, from the
present netlist. ``pdngen`` gives 24 PDN-0110 (x = 186.4 um on VSS, as before)
and no PDN-0195. ``check_power_grid`` finds every VDD and VSS shape connected,
and no VDD shape overlaps a VSS shape. The straps over the banks and in the
north band are the ones analysed above. Our feed points for the new grid are
338 on VDD and 335 on VSS (318 and 315 before), so ``signoff/rru_top_feed.toml``
has to be written again from the new floorplan before the next sign-off.

Not checked
-----------

- the sign-off's own IR figure,
- DRC of the new straps and vias,
- global route with the new grid. M5 in the bands is now 17% taken.
- the solver's model of a bank. It draws the whole bank current at the pins'
  middle, which is what drives the M7 pair over the middle. With the bank's
  own 0.80% the bank row is at 2.4% on the worse rail.
