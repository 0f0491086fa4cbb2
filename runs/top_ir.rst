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
