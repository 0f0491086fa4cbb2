Top: clock tree, port skew, bank boundary skew and hold
=======================================================

The first whole sign-off of the top (top-route-1, commit 0448ba1) failed the
port-register skew at every corner and the clock slew at a lockup latch, and
our boundary check failed on every bank:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.1979 ns (at most 0.05555), egress_reset_sync_n_reg/CLK at 0.6623, mean 0.4644; 875 of 1647 port registers over
   fail slew/func/TT: 129.4 ps (at most 60), scan_lockup_bank0_1/CLK; 39 of 6074 pins over
   check-boundary: bank boundary skew up to 169 ps against 50 ps

Causes
------

The taps hung on a tree rooted at the south edge, with no tap early enough for
``u_bank3``, while ``u_bank0`` and ``u_bank1`` came 90 to 170 ps early. The
lockup latch in front of ``u_bank0`` took the APB clock from a leaf net that
reached it unbuffered. The hold miss at FF from the skid register into the
placement register came from their clock arrivals.

Structure
---------

The top's tree is now built so that it balances by construction (the design
plan, section Clocks, with a table of every group's target and arrival):

- an early trunk of ten ``BUFx12`` buffers from the clock port along the south
  band and up the east region (commit 0cb6f12),
- each clock gate and each bank clock pin on a chain of its own from a tap,
  with its last buffer beside the pin and padding buffers until it reaches its
  target: for a gate, the ungated flops' mean less its subtree's depth; for a
  bank, the mean of the 1,308 top flops at its ports less the bank's insertion
  from its Liberty view (commits 0cb6f12 and b8071f0),
- each lockup latch on a chain from its leaf's input,
- the root buffer of the register tree fed by a chain up the channel west of
  ``u_bank1`` (commit 58cf535). The builder had put the root in the north band
  and the net repair had fed it over ``u_bank1`` by a 165 um wire, which took
  82 ps on the tree's estimate and 155 ps after global route (top-cts-7), so
  the register tree came 73 ps late against every pin on the early trunk.

.. list-table:: Clock arrivals at SS after the tree (placement estimates), against target
   :header-rows: 1

   * - Group
     - top-cts-7 (ps off target)
     - top-cts-9 (ps off target)
   * - clock gates, worst
     - +30.0 (skid gate)
     - +7.7 (ingress gate)
   * - ``u_bank0``
     - +7.9
     - +1.2
   * - ``u_bank1``
     - -3.1
     - +7.6
   * - ``u_bank2``
     - -7.1
     - -10.3
   * - ``u_bank3``
     - +23.1
     - -0.1
   * - setup SS / hold FF after the tree's repair
     - +2.6 / +9.3 ps
     - +14.5 / +8.0 ps

Global route and sign-off of top-route-9 (the top-cts-9 tree)
-------------------------

The global route's repair met both checks in its own view (setup +12.8 ps,
hold +12.0 ps), but the stage then routes the repaired netlist afresh, and
after that route hold stood at -73.1 ps at FF (TNS -25.1 ns) and setup at
-20.4 ps at SS. The worst hold paths end at the merge registers, whose gate's
chain and leaf came out long on the new route:

.. code-block:: text

   108.36  164.57 ^ clock_tap_u_merge_u_merge_gate_u_icg_0/Y (BUFx12_ASAP7_75t_L)
   137.89  302.46 ^ clock_tap_u_merge_u_merge_gate_u_icg_1/Y (BUFx12_ASAP7_75t_L)
    89.59  467.44 ^ clkbuf_leaf_20_u_merge.merge_clk/Y (BUFx8_ASAP7_75t_L)
   -73.11   slack (VIOLATED)   plc_tdata[3]_reg to merge_data[323]_reg/SI

The first chain buffer drives a 130 um net whose global route took 244 um of
guides, down to M2 and M3, and a 16 um leaf took 59 um. A chain stage of
150 um is long enough that its delay follows the router's layers and detours
rather than the tree's estimate. That database was routed as it stood, and the
routed timing ECO of the final stage repairs the hold that is left; the figures
after routing and sign-off are in the run table.

Not done: the tree's chain spacing was not shortened for this run (a spacing
of 60 um had put four to six buffers on the gates' paths, 60 to 130 ps late),
and the global route's second, full route was not replaced by an incremental
one, which earlier ran half an hour in overflow passes.

Routed figures
--------------

top-route-9 was routed to 0 router violations in 63 minutes at 8 threads. Its
routed timing ECO repaired setup to +10.5 ps and hold to +10.0 ps in its own
view (310 hold buffers, 3,228 nets to reroute), but the out-of-memory killer
ended its detailed route after five passes (12,773 down to 1,908 violations),
while two sign-off runs shared the machine:

.. code-block:: text

   Out of memory: Killed process 15759 (openroad.bin) total-vm:24994404kB, anon-rss:24114616kB

The sign-off then ran on a copy of the final database from before the ECO.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-1
     - top-route-9, before its routed ECO
   * - port-register skew, SS / TT / FF (at most 55.6 ps)
     - 197.9 / 173.8 / 162.9 ps
     - 67.2 / 60.6 / 56.2 ps
   * - port registers over, SS
     - 875 of 1,647
     - 147 of 1,651
   * - worst clock slew, TT (at most 60 ps)
     - 129.4 ps, ``scan_lockup_bank0_1``
     - 123.2 ps, ``scan_lockup_bank0_4``, 51 pins
   * - boundary skew, worst bank (own check, 50 ps)
     - 169.0 ps (``u_bank1``)
     - 96.7 ps (``u_bank2``); the other three within 50
   * - hold at FF
     - -23.4 ps
     - -71.9 ps, return registers into the merge registers

The port skew's worst register is ``u_post.in_data[28]``, 67 ps before the
mean. The lockup latches' chains still leave long nets at the latches in
front of ``u_bank0``. Both, and ``u_bank2``'s late clock pin, are open.
