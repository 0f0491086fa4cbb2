Bank abstract against flat timing
=================================

The top is timed against a Liberty view of the bank at each corner, written by
``write_timing_model`` from the routed bank. The view stands for the bank with
one clock-to-output table per output, indexed by load alone, and with one
setup and one hold value per input. Flat timing reads both netlists and the
bank's SPEF under each instance instead. On top-route-1 flat timing was 38 ps
worse than sign-off on the worst setup path, the return from ``u_bank3`` into
the merge registers (-181.7 ps against -143.8 ps). We timed the boundary of
every bank both ways on that run's data to find where the two part.

Method
------

Both sessions read the final netlist of top-route-1 (written from its
database), its SPEF and the top's functional SDC with its 5% OCV derates, in
OpenSTA at one thread. The abstract session links the bank's views and gives
sign-off's -143.8 ps on the same path. The flat session links the bank's
netlist and reads the bank's SPEF under each instance, as the flat timing
script does. For every bank pin we took the worst slack of the paths through
it, at SS for setup and at FF for hold. In the abstract that is the slack at
the bank pin, and in flat timing the slack at the bank's own input cells or
output buffer on the same net. To split the differences we wrote study views
with other port slews and timed flat once more with the derates taken off the
banks' own cells and nets. A session took two to three minutes.

The return from u_bank3
-----------------------

From the first top cell after the bank the two reports agree to 0.1 ps, and
almost all of the difference lies in the bank's first two clock buffers:

.. list-table::
   :header-rows: 1

   * - Stretch of the path (ps)
     - View
     - Flat
     - Flat minus view
   * - clock root to ``u_bank3/delaybuf_0_clk/A``
     - 349.0
     - 349.2
     - +0.2
   * - ``delaybuf_0_clk`` and ``delaybuf_1_clk``
     - 57.9
     - 94.8
     - +36.9
   * - rest of the bank's tree to ``plc_valid_reg/CLK``
     - 183.9
     - 184.0
     - +0.1
   * - clock to output at the top's load (8.4 fF)
     - 141.5
     - 140.7
     - -0.8
   * - bank output net and ``place12576``
     - 65.9
     - 67.3
     - +1.4
   * - rest of the path to ``merge_data[149]_reg/D``
     - 882.4
     - 882.5
     - +0.1
   * - slack
     - -143.8
     - -181.7
     - -37.9

The view's stretches inside the bank are the bank alone at 5% late derate,
and they add up to its arc of 387.6 ps. The view is written with the clock
port on an ideal edge, but the top's clock reaches ``u_bank3`` with 230 ps of
slew at the end of a 75 ps wire from its last tap:

.. code-block:: text

   sign-off, bank view
     229.6   75.7  344.7 ^ u_bank3/clk (rru_bank)
      53.3  387.6  732.3 v u_bank3/plc_valid (rru_bank)
   flat
     242.3   80.0  349.2 ^ u_bank3/delaybuf_0_clk/A (BUFx12_ASAP7_75t_L)
      26.1   60.4  409.6 ^ u_bank3/delaybuf_0_clk/Y (BUFx12_ASAP7_75t_L)
   bank alone, as the view is written (no derate)
      13.1    4.1    4.1 ^ delaybuf_0_clk/A (BUFx12_ASAP7_75t_L)
      15.8   25.1   29.3 ^ delaybuf_0_clk/Y (BUFx12_ASAP7_75t_L)

The first buffer takes 60.4 ps instead of 26.4 ps, and its slower output costs
the second one 2.8 ps more. The output pin's load is the same 8.4 fF in both
(the view's arc is looked up at an effective 7.5 fF), and its slew comes out
1 ps sharper in the view, which is the 1.4 ps after the pin. Derates and CRPR
play no part here. The late derate of the view's one arc equals the derates on
every cell inside, and the common clock of every boundary path ends in the
top's trunk at ``wire13803``, so CRPR is 7.1 ps at SS and 4.1 ps at FF in both.

Paths into the banks
--------------------

The view's setup and hold values are single numbers worked out with ideal
edges on the bank's inputs, and the top's derates never reach them, because
OpenSTA derates timing checks only with ``-cell_check``. The worst path into
``u_bank3`` at SS comes from ``dispatch_data[11]_reg`` over a net of 100 fF
that feeds all four banks, and it reaches the bank with a slew of 1.25 ns:

.. code-block:: text

   flat
    1246.1  415.1 1016.8 v u_bank3/hold5886/A (HB4xp67_ASAP7_75t_R)
     102.6  497.4 1514.2 v u_bank3/hold5886/Y (HB4xp67_ASAP7_75t_R)
   bank alone, as the view is written
       0.2    0.1  831.6 v hold5886/A (HB4xp67_ASAP7_75t_R)
      47.4  107.2  938.8 v hold5886/Y (HB4xp67_ASAP7_75t_R)

The hold buffer at the port takes 497 ps instead of 107 ps. The view puts this
path 404.3 ps clear, flat timing 16.3 ps. The same net fails by 60.9 ps into
``u_bank2`` and by 33.7 ps into ``u_bank1`` in flat timing, where the view
shows about 300 ps of slack. The parts of each difference on the four worst
``u_bank3`` paths:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - SS setup, ``plc_valid`` out
     - SS setup, ``rsp_data[11]`` in
     - FF hold, ``plc_data[63]`` out
     - FF hold, ``post_valid`` in
   * - view as signed off
     - -143.8
     - +404.3
     - +54.4
     - +5.7
   * - clock slew at the bank pin
     - -37.0
     - +33.2
     - +14.9
     - -18.1
   * - data slew at the bank pin
     - 0
     - -388.2
     - 0
     - +4.2
   * - derates inside the bank
     - 0
     - -38.9
     - 0
     - -12.7
   * - rest
     - -0.9
     - +5.9
     - -9.2
     - -1.6
   * - flat
     - -181.7
     - +16.3
     - +60.1
     - -22.5

The clock and data slew rows come from views written for ``u_bank3``'s own
slews, the derate row from flat timing without derates inside the banks. On the
return path at FF the rest is mostly the view's clock-to-output table, which
``write_timing_model`` fills with the latest arrival inside the bank and uses
for hold as well (8.7 ps between the latest and the earliest arrival at
``plc_data[63]`` in the bank alone).

One view for four banks
-----------------------

The four instances share one view, but the top gives them very different
slews:

.. list-table::
   :header-rows: 1

   * - Instance
     - Clock slew at the pin, SS / FF (ps)
     - Median data input slew at SS (ps)
     - Largest (ps)
     - Input pins over 320 ps at SS
   * - ``u_bank0``
     - 73 / 65
     - 182
     - 581
     - 174
   * - ``u_bank1``
     - 31 / 21
     - 345
     - 1,653
     - 434
   * - ``u_bank2``
     - 154 / 146
     - 477
     - 2,589
     - 577
   * - ``u_bank3``
     - 230 / 223
     - 567
     - 3,708
     - 663

The clock slews are set by the wire and hardly change with the corner. The
ASAP7 tables end at 320 ps of input slew, so at 1,848 bank input pins even
flat timing extrapolates. The view's input pins carry no slew limit, and for
that reason neither the top's repair nor sign-off's slew check saw them.

Change
------

``flow/lib/abstract.tcl`` now writes the views with the clock port at the
slews that the top delivers: the sharpest (29, 23 and 21 ps at SS, TT and FF)
for the minimum analysis and the slowest (230, 225 and 223 ps) for the maximum.
``write_timing_model`` takes the setup values from the early clock path and the
clock-to-output arcs and hold values from the late one. As far as the clock
slew goes, setup both ways and the hold of a bank input are then on the safe
side for every bank, and only the hold of a bank output can come out
optimistic. Unlike a driving cell, an input slew adds no cell delay to the
arcs. Every input pin of the view also gets the cells' limit of 320 ps, which
the model leaves out.

With the new views every arc moves by nearly the same amount:

.. list-table::
   :header-rows: 1

   * - Arc type
     - Change at SS (ps)
     - Change at FF (ps)
   * - clock to output
     - +33.0 to +35.4
     - +15.8 to +18.1
   * - hold
     - +33.0 to +35.4
     - +15.8 to +18.1
   * - setup
     - -7.6 to -8.7
     - -3.4 to -4.2

Results
-------

The same paths in the old view, in flat timing and in the new view:

.. list-table::
   :header-rows: 1

   * - Check
     - Path
     - View before (ps)
     - Flat (ps)
     - View after (ps)
   * - SS setup
     - ``u_bank3/plc_valid_reg`` to ``merge_data[149]_reg``
     - -143.8
     - -181.7
     - -180.9
   * - SS setup
     - ``dispatch_data[11]_reg`` to ``u_bank3/input_data[11]_reg``
     - +404.3
     - +16.3
     - +411.9
   * - SS setup
     - ``u_bank2/plc_valid_reg`` to ``merge_data[106]_reg``
     - +68.4
     - +37.2
     - +31.2
   * - SS setup
     - ``dispatch_data[11]_reg`` to ``u_bank2/input_data[11]_reg``
     - +310.1
     - -60.9
     - +317.7
   * - SS setup
     - ``u_bank1/plc_valid_reg`` to ``u_merge.u_merge_gate.u_icg``
     - +113.7
     - +105.7
     - +76.6
   * - SS setup
     - ``dispatch_data[11]_reg`` to ``u_bank1/input_data[11]_reg``
     - +297.3
     - -33.7
     - +304.9
   * - SS setup
     - ``u_bank0/plc_valid_reg`` to ``u_merge.u_merge_gate.u_icg``
     - +151.0
     - +132.9
     - +113.9
   * - SS setup
     - ``bank_post_tag[2]_reg`` to ``u_bank0/post_input_index_onehot[30]_reg``
     - +332.9
     - +198.0
     - +341.6
   * - FF hold
     - ``u_bank3/plc_data[63]_reg`` to ``merge_data[63]_reg``
     - +54.4
     - +60.1
     - +69.3
   * - FF hold
     - ``bank_post_valid[3]_reg`` to ``u_bank3/post_input_valid_reg``
     - +5.7
     - -22.5
     - -12.4
   * - FF hold
     - ``u_bank2/plc_first_reg`` to ``u_merge.merge_first_reg``
     - -2.5
     - +4.2
     - +14.7
   * - FF hold
     - ``bank_post_offset[67]_reg`` to ``u_bank2/post_input_offset[67]_reg``
     - +39.3
     - +20.8
     - +21.2
   * - FF hold
     - ``u_bank1/plc_first_reg`` to ``u_merge.merge_first_reg``
     - +5.8
     - +3.8
     - +22.9
   * - FF hold
     - ``u_bank0/plc_stale_reg`` to ``u_merge.merge_stale_reg``
     - +59.8
     - +65.9
     - +77.0

Over every data pin of the four banks, flat minus view (a negative figure
means the view is optimistic):

.. list-table::
   :header-rows: 1

   * - Check, pins
     - Before: worst, median, best (ps)
     - After (ps)
   * - SS setup, 2,264 bank outputs
     - -43.2, -23.6, -0.5
     - -6.6, +11.2, +34.2
   * - SS setup, bank outputs of ``u_bank3`` only
     - -43.2, -35.2, -29.6
     - -6.6, -0.5, +5.0
   * - SS setup, 2,956 bank inputs
     - -388.0, -123.3, -2.0
     - -395.6, -131.6, -10.7
   * - FF hold, bank outputs
     - -7.8, +3.7, +18.1
     - -22.8, -11.4, +0.9
   * - FF hold, bank inputs
     - -28.2, +37.1, +136.4
     - -10.1, +53.7, +152.1

The scan ports between banks run through lockup latches and are left out.
Their figures lie in the same ranges, except ``u_bank3/scan_out[0]``, which is
26.9 ps optimistic in the new SS view on a path with 288 ps of slack. With the new views the top's slew check lists the
bank inputs:

.. code-block:: text

   u_bank3/post_segment[1]               320.00 3708.30 -3388.30 (VIOLATED)
   u_bank2/post_segment[1]               320.00 2588.82 -2268.82 (VIOLATED)

That is 1,848 bank pins at SS and 1,522 at FF. With the old views the check
listed no bank pin at SS.

Which figure governs
--------------------

At SS the new view agrees with flat timing on the return paths out of
``u_bank3``, within 7 ps on every data output, and it is pessimistic by up to
34 ps on the other banks. Everything else has to be taken from flat timing, and a
top closed on the views must keep these margins:

* Hold at FF on bank outputs, 23 ps. One clock-to-output table serves four
  clock slews and holds the latest internal arrival.
* Hold at FF on bank inputs, 10 ps. That is mostly the derate on the bank's
  own capture clock and input path, which a scalar check cannot carry.
* Setup at SS on bank inputs, no margin on this database. The view is
  optimistic by up to 396 ps wherever the top drives a bank input beyond the
  cells' tables. Once the top keeps every bank input under 320 ps, the view can
  still be optimistic by up to 150 ps there, because a view written at 320 ps
  input slew moves the setup values by 40 to 106 ps and the derates add up to
  41 ps.

Flat timing is therefore the governing figure for the top, and the top's
input nets to the banks have to be repaired before either figure means much
on those paths. The clock slews in ``flow/lib/abstract.tcl`` belong to
top-route-1 and have to follow the top's tree when it changes.

Not checked
-----------

* The top was not rebuilt against the new views, so its repair of the
  newly visible slews has not run. The next build rebuilds the views, because
  the script changed, and the top from its floorplan with them.
* The TT view was written but not timed in the top. Setup at FF, hold at SS and
  the shift mode were not compared.
* Sign-off was not run. The figures are from our own OpenSTA sessions on the
  data of top-route-1.
* The LEF view is unchanged and was not rewritten.
* The SRAM views are typical only, so every figure here is an estimate.

After this record
-----------------

The clock slews written into the views above were those measured on
top-route-1. They are now taken from the clock slew limit instead (60 ps for
the clock-to-output arcs and hold checks, 20 ps for the setup checks), and the
top's clock balance puts the last buffer of every chain beside its pin, so the
tree must deliver those slews at the bank pins. Views with these values have
not been written or compared with flat timing yet.


View insertion against the bank's database
------------------------------------------

Our boundary check compares the view's ``min_clock_tree_path`` and
``max_clock_tree_path`` on ``clk`` with the earliest and latest sink arrival
in the bank's own database. On top-route-9 it read 15.2 ps apart at SS and
9.0 ps at FF against its bar of 5 ps. The check timed the bank with an ideal
edge on ``clk``, while the views are written with a 20 ps edge for the early
path and a 60 ps edge for the late one, so the two sides answered different
questions. The check's bank session now applies the same two edges
(``scripts/check_boundary.tcl``), and the figures agree to 0.01 ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - View, early / late (ps)
     - Database, same edges (ps)
   * - SS
     - 204.01 / 316.54
     - 204.01 / 316.54
   * - FF
     - 123.01 / 187.11
     - 123.01 / 187.11

The edges themselves are a property of the top's tree. Every bank clock pin
is driven from a tap buffer beside it, and after routing the pins saw 21 to
27 ps at TT (top-route-9), inside the range that the views assume.
