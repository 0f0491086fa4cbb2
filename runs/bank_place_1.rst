Bank placement, first run
=========================

The first placement of ``rru_bank`` on its floorplan (75.17 by 129.60 um, four
SRAMs, scan flops swapped in, clock gates in the RTL), built from the RTL of
commit c79702f and the flow of commit 948d394. Timing is at SS with 5% OCV,
30 ps setup uncertainty and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells
     - 22,020 (5,437 flops, 5 clock gates)
   * - placed cells
     - 24,462
   * - utilization
     - 52% (45.5% of the row area at the floorplan)
   * - WNS / TNS, setup at SS
     - +131 ps / 0
   * - worst hold at FF
     - +2.0 ps, before the clock tree and hold repair

The worst path is the restructured loop: the same-tag bypass flag through the
row select, the all-ones detect and the write enable to one bitmap row flop.

.. code-block:: text

   Startpoint: u_loop.same_index_reg
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_loop.bitmap[0][270]_reg
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   Corner: ss
   
     Delay    Time   Description
   ---------------------------------------------------------
      0.00    0.00   clock clk (rise edge)
      0.00    0.00   clock network delay (ideal)
      0.00    0.00 ^ u_loop.same_index_reg/CLK (SDFHx1_ASAP7_75t_L)
     66.19   66.19 v u_loop.same_index_reg/QN (SDFHx1_ASAP7_75t_L)
     73.53  139.73 ^ _28780_/Y (NOR2x1_ASAP7_75t_L)
     77.79  217.52 ^ place4332/Y (BUFx2_ASAP7_75t_R)
     33.76  251.27 ^ _28804_/Y (AO21x1_ASAP7_75t_L)
     24.79  276.06 ^ _30138_/Y (OR2x2_ASAP7_75t_L)
     44.79  320.86 ^ _30141_/Y (AND5x1_ASAP7_75t_L)
     36.79  357.64 ^ _30147_/Y (AND4x1_ASAP7_75t_L)
     58.11  415.76 ^ _30148_/Y (AND5x1_ASAP7_75t_L)
     19.34  435.10 v _30149_/Y (INVx1_ASAP7_75t_L)
     27.81  462.91 v _30150_/Y (AND2x2_ASAP7_75t_L)
     35.08  497.99 v _30151_/Y (OA21x2_ASAP7_75t_L)
     82.90  580.89 v _30155_/Y (OR4x1_ASAP7_75t_L)
     33.48  614.37 ^ _30156_/Y (INVx2_ASAP7_75t_L)
     98.51  712.88 ^ place3729/Y (BUFx2_ASAP7_75t_R)
     46.46  759.34 ^ _30618_/Y (AND3x1_ASAP7_75t_L)
     78.67  838.00 ^ place3616/Y (BUFx2_ASAP7_75t_R)
     63.15  901.16 ^ _30652_/Y (AO32x1_ASAP7_75t_L)
     20.30  921.46 ^ _30653_/Y (AO21x1_ASAP7_75t_L)
      0.03  921.49 ^ u_loop.bitmap[0][270]_reg/D (SDFHx1_ASAP7_75t_L)
            921.49   data arrival time
   
   1111.00 1111.00   clock clk (rise edge)
      0.00 1111.00   clock network delay (ideal)
    -30.00 1081.00   clock uncertainty
      0.00 1081.00   clock reconvergence pessimism
           1081.00 ^ u_loop.bitmap[0][270]_reg/CLK (SDFHx1_ASAP7_75t_L)
    -28.55 1052.45   library setup time
           1052.45   data required time
   ---------------------------------------------------------
           1052.45   data required time
           -921.49   data arrival time
   ---------------------------------------------------------

The loop has 131 ps to spare before the clock tree, so the original plan of
pre-reading the row held. Not checked in this run: the clock tree, routing and
extracted parasitics, and the shift mode's timing.
