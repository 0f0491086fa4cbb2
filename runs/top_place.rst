Top placement: from -264 ps to +52 ps
=====================================

The first placement of ``rru_top`` (416.88 by 209.52 um, the four banks by the
abstract of their placed database, eleven SRAMs, scan flops swapped in) used the
RTL of commit ae053ed and the flow of commit 948d394. Timing is at SS with 5%
OCV, 30 ps setup uncertainty and ideal clocks.

The placement missed by 264 ps, with 341 failing endpoints. The tool's lines:

.. code-block:: text

   worst slack max -263.67
   tns max -53014.99

The worst paths all started at ``plc_tready``, whose input delay of 610 ps (the
host write engine's budget) leaves about 440 ps inside the top. It fanned out
through the staging pop into the SRAM read and write enables and addresses, the
bypass load, the clock-gate enables, the credit counter at the west edge, and
the done and error bits of all 128 tags in the retire unit. The cause was logic
depth behind a late input, not placement, so the fix went into the RTL, commit 67dcac4:

* The egress gained a skid register. Every staging decision now depends on
  registered state, and ``plc_tready`` reaches six endpoints.
* The done beat and the popped credit are registered before they travel.
* ``plc_tvalid`` got its own asynchronously cleared reset register beside the
  egress, since the path from the reset synchronizer on the south edge to the
  east pins had failed by 20 ps.
* The open-tag count for ``STATUS`` takes completions a cycle late.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - WNS / TNS, setup at SS
     - -263.7 ps / -53.0 ns
     - +52.5 ps / 0
   * - failing setup endpoints
     - 341
     - 0
   * - worst from ``plc_tready``
     - -263.7 ps
     - +87.2 ps
   * - into the staging SRAM pins
     - -116.6 ps
     - +167.3 ps
   * - worst hold at FF, before the clock tree
     - -11.5 ps (211 endpoints)
     - -9.7 ps (168 endpoints)
   * - synthesized cells, own
     - 21,516
     - 23,754
   * - utilization
     - 53%
     - 54%

The bench passed all twelve runs on the changed RTL, with the header latency at
10 cycles and the completion three cycles after its done beat, the interface
specification's limit. The worst path of the second run runs across the die
from the post unit to the open-tag counter:

.. code-block:: text

   Startpoint: push_tag[1]_reg (rising edge-triggered flip-flop clocked by clk)
   Endpoint: open_count[7]_reg (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   Corner: ss
   
     Delay    Time   Description
   ---------------------------------------------------------
      0.00    0.00   clock clk (rise edge)
      0.00    0.00   clock network delay (ideal)
      0.00    0.00 ^ push_tag[1]_reg/CLK (SDFHx1_ASAP7_75t_L)
     58.90   58.90 v push_tag[1]_reg/QN (SDFHx1_ASAP7_75t_L)
     52.09  110.99 v place13707/Y (BUFx3_ASAP7_75t_R)
     92.62  203.61 v place13706/Y (BUFx5_ASAP7_75t_R)
     90.24  293.85 ^ _26862_/Y (NAND2x1_ASAP7_75t_L)
     48.46  342.31 ^ _26881_/Y (OA21x2_ASAP7_75t_L)
     42.29  384.59 v _26883_/Y (AOI211x1_ASAP7_75t_L)
     52.04  436.63 v _26903_/Y (OA211x2_ASAP7_75t_L)
     17.12  453.75 ^ _26945_/Y (OAI21x1_ASAP7_75t_L)
     54.68  508.43 ^ _27019_/Y (OA211x2_ASAP7_75t_L)
     65.58  574.01 ^ place10136/Y (BUFx2_ASAP7_75t_R)
     79.42  653.43 ^ place10135/Y (BUFx3_ASAP7_75t_R)
    109.96  763.39 ^ _27021_/Y (AND3x1_ASAP7_75t_L)
     54.13  817.52 ^ place10123/Y (BUFx3_ASAP7_75t_R)
     40.84  858.36 ^ _27033_/Y (XNOR2x2_ASAP7_75t_L)
     27.19  885.55 v _27034_/Y (NOR3x1_ASAP7_75t_L)
     38.05  923.60 v _27037_/Y (OR3x1_ASAP7_75t_L)
     33.88  957.49 v _37394_/Y (AO21x1_ASAP7_75t_L)
     15.41  972.90 ^ _37395_/Y (AOI21x1_ASAP7_75t_L)
     27.36 1000.26 ^ _37396_/Y (OA21x2_ASAP7_75t_L)
      0.03 1000.29 ^ open_count[7]_reg/D (SDFHx1_ASAP7_75t_L)
           1000.29   data arrival time
   
   1111.00 1111.00   clock clk (rise edge)
      0.00 1111.00   clock network delay (ideal)
    -30.00 1081.00   clock uncertainty
      0.00 1081.00   clock reconvergence pessimism
           1081.00 ^ open_count[7]_reg/CLK (SDFHx1_ASAP7_75t_L)
    -28.19 1052.81   library setup time
           1052.81   data required time
   ---------------------------------------------------------
           1052.81   data required time
           -1000.29   data arrival time
   ---------------------------------------------------------
             52.52   slack (MET)

Not checked in these runs: the clock tree, routing, extracted parasitics and the
shift mode's timing. The hold misses at FF are left for the repair after the
clock tree. Synthesis merges the reset tree's fan-out registers (the bank resets
among them) into one flop, which the flow does not yet prevent.

The placer put the retire unit in the north band above ``u_bank2``, between the
post unit that pushes onto its lists and the egress, and not at the north end of
the east region as planned (picture ``rru_top_place.png``).
