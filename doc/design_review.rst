Design review
=============

The plan was reviewed before design work by readers who had no part in it and
worked concrete cases through it. Each row below is a fault they could show,
with the fix taken and the test or run that covers it. Rows S1 to S4 come from a
second review of the plan. Rows P1 onwards were found by the project during the
work. Rows C1 to C5 come from a review of the return register stage, which
followed top-route-1. Bench runs are named as in the test plan (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One-beat responses back to back at host offsets ending in 0x20. A placement
       made of a line and a tail line took two egress cycles per response, so the
       staging buffer filled after 128 cycles and ``rsp_tready`` ran at half rate.
       The throughput figure counted placement beats and hid it.
     - high
     - A placement beat is one response beat with its bytes in host lanes and
       ``plc_offset`` at its first byte. No tail beats. The figure counts accepted
       response beats, with unaligned offsets.
     - run ``workload`` (``rsp_beats_per_kcycle``), with ``rsp_tready`` checked high throughout
   * - R2
     - A tag is reposted while a late duplicate of its old request sits between its
       context read and the loop. One loop version dropped it and the other
       accepted old data into the new request, which then hung its class.
     - high
     - The post's context and row write happens in the loop stage, in order with
       responses. A response that read the context before the post landed is stale.
       The loop writes only on a new bit.
     - run ``loop`` (late duplicate at every cycle from ``s - 3`` to ``s + 3``); loop comparison record; pipeline model
   * - R3
     - With a constant good status in the base revision, synthesis removes the status
       flops and the ECO would need 96 to 128 new flops at the top.
     - high
     - Status is real in the base: the error bit reports a nonzero syndrome on any
       response of the request that was placed.
     - run ``retire`` (error bit); status path present in the synthesized netlist
   * - R4
     - Base PSN 0xFFFFFE with four segments. A window check ``psn >= base`` dropped
       PSNs 0 and 1, and the request never completed.
     - high
     - The segment is ``(psn - base) mod 2^24``, stale when not below the count.
     - run ``loop`` (PSN wrap)
   * - R5
     - ``rst_n`` falls just after an edge, and the registered ready and valid
       outputs stay high for one or more edges while the reset travels the tree.
     - medium
     - ``rsp_tready``, ``post_ready``, ``plc_tvalid``, ``cpl_valid`` and ``apb_pready``
       are ANDed with an asynchronously asserted copy of their domain's reset.
     - runs ``reset_core``, ``reset_apb``, ``reset_both``
   * - R6
     - A response whose ``tlast`` disagrees with ``rsp_len``, or whose length is zero,
       merged with the next response or left a done flag without a beat.
     - medium
     - The ingress frames by ``rsp_len``, discards surplus beats, ends a short
       response at its ``tlast``, sends a zero-length response on as one beat that
       the bank drops, and counts each case.
     - run ``framing``
   * - R7
     - After a host stall a beat read from staging had no key, because the key was
       read at the merge and not stored.
     - medium
     - Each staging entry holds the key.
     - run ``stalls`` (key checked on every beat)
   * - R8
     - A class holds one tag. Its completion pops the head in the cycle a post
       pushes a new tag, the head takes a stale next pointer and the new tag never retires.
     - medium
     - Each class has an empty flag, and a push and a pop in one cycle are resolved by bypass.
     - run ``retire`` (push and pop in one cycle on every class); message model
   * - R9
     - Near banks ran the loop a cycle before far banks, so duplicates in two banks
       gave two drop credits in one cycle and a one-per-cycle counter leaked credits.
     - medium
     - Drops ride as flags in the bank's output slot, and every bank's route has the
       same number of stages, so the merge sees one event per cycle.
     - run ``drops`` (alternating near and far duplicates, credit conservation)
   * - R10
     - The top's register inventory came to about 20,000 cells against the planned 14,000.
     - medium
     - Repeater stages and line assembly removed. The top's size is re-derived from
       its register inventory and the plan corrected.
     - cell count at first synthesis, in the design plan
   * - R11
     - The top's power grid used M8 and M9 while the top may route only to M7.
     - medium
     - The top's grid ends in M7 straps, fed at the assumed crossings of the chip's M8 straps.
     - IR-drop run of each level with the stated feed points (bank 0.80% in its sign-off; the top not run yet)
   * - R12
     - With a two-beat post, one-segment requests could post only every other cycle.
     - medium
     - The header beat carries segment 0's offset, and the key is 56 bits.
     - run ``workload`` (one-segment posts at one per cycle)
   * - S1
     - A two-segment request with segment 0 landed. Segment 1's response has
       ``rsp_len`` 4,096 but ``tlast`` on beat 10. Its bit was set on the first
       beat, so the request completed with good status although 3,456 bytes never
       arrived, and the retransmission was dropped as a duplicate.
     - high
     - The verdict is taken on the first beat, but the bit is set and completion
       decided on the last beat, and only when the response had its full length.
       A short response's beats are placed but its segment does not land.
     - run ``framing`` (truncated segment, then its retransmission completes the request)
   * - S2
     - With the planned ECO, a zero-length error response was dropped at the ingress
       and a duplicate error response lost its done flag, so the request never
       completed and blocked its class.
     - medium
     - Zero-length responses travel to the bank as one beat without strobes and are
       dropped there, so the ECO can act on them in the loop. In the ECO revision a
       syndrome on an open request overrides both drops.
     - run ``framing`` (zero length in the base); in the ECO revision, runs ``eco_close``,
       ``eco_order``, ``eco_latency`` and ``eco_random``
   * - S3
     - The limits gave the ready signals no budget, so sign-off could pass with a
       late ``plc_tready`` at the chip level.
     - medium
     - Budgets for all four: input delay 610 ps on ``plc_tready`` and 450 ps on
       ``cpl_ready``, output delay 500 ps on ``rsp_tready`` and 450 ps on ``post_ready``.
     - top constraints and the port entries of the top's sign-off configuration
   * - S4
     - A core reset during an APB read cleared both ends of the crossing, so no
       acknowledge was due and the APB master waited for ever.
     - medium
     - The pending access is held on the APB side and cleared only by the APB reset.
       A core-register read or a ``CONTROL`` write that is not answered within three
       ``clk`` cycles of the fall of ``rst_n`` waits with ``apb_pready`` low, and it is
       served once the core is out of reset.
     - run ``reset_core`` (core reset during a counter read)
   * - P1
     - A post beat carrying segments ``4k - 3`` to ``4k`` touches up to three segment
       table macros, not two as planned (segments 1 to 4 go to macros 0, 1, 1 and 2).
     - low
     - Each macro has its own write port and a per-bit mask, so one beat writes up
       to three macros in one cycle.
     - runs ``loop`` and ``workload`` (offsets of every segment position)
   * - M1
     - The message model reposted a tag at the same base PSN while a copy of its old
       response was in flight. The copy was judged against the new post and completed
       the new request with old data.
     - high
     - The requester's contract asks for a fresh PSN window on every repost.
     - message model; run ``loop`` (late duplicate outside the new window)
   * - M2
     - The pipeline model kept the error-seen bit in the context read a cycle before
       the loop. A clean response one cycle behind a syndrome on the same tag then
       completed the request with good status.
     - medium
     - The bank reads and writes the error-seen bit in the loop cycle itself, so no
       bypass is needed.
     - pipeline model; run ``retire`` (the model's two error sequences in every bank: a short
       response with a syndrome one cycle ahead of a landing one, and a syndrome on one segment
       with the other segment in the next cycle)
   * - C1
     - With the merge a plain OR in the east region, every bank's 566 returned bits
       run to the east end of the die. A global route of the first such top
       (top-grt-4) carried 1,697 wires under ``u_bank2``, about 99% of the south
       band's usable horizontal tracks, against 1,303 before; 54 nets took detours
       of over four times their length (a 98.7 um net routed as about 840 um), and
       setup before repair was -857.4 ps at SS.
     - high
     - The merge takes the OR bank by bank from the west, and synthesis keeps each
       partial OR, so that the bus past each bank carries one slot's width (566
       wires). Latency stays 11.
     - every bench run (cycle behaviour unchanged); not covered yet: global route
       of the next top, with a wire count across the band
   * - C2
     - Nothing in the flow holds the return registers beside their banks or the
       merge in the east region. In top-grt-4, ``u_bank0``'s return flops sit
       between x = 53.9 and 279.8 um, while the bank ends at 96.3 um.
     - medium
     - Open. An exclusive region under each bank stopped global placement
       (GPL-0305, the region's free area counted negative); the chained OR of C1
       ties each return register to its bank by its wiring.
     - not covered yet: a position check of the return and merge registers
   * - C3
     - The plan's size table and the README still gave 23,709 top cells and 5,338
       flops. Synthesis of the return stage gives 29,103 cells and 8,375 flops.
     - low
     - The README gives the new figures; the plan's register inventory is to gain
       the 2,264 return flops.
     - top synthesis (``build/rru_top/synth_stat.txt``)
   * - C4
     - The 2,264 return flops have no clock gate and are clocked every cycle,
       against the plan's rule for wide payload registers, about 2 mW on a top
       that misses its IR-drop share.
     - low
     - Open. The payload fields can be gated with ``plc_valid | return_valid``,
       which loads the cleared slot once after the last valid one.
     - not covered yet
   * - C5
     - The Timing budgets section gives the return bus as 350 um. The key table's
       read address is formed from the return registers over 420 to 530 um.
     - low
     - The section is to give the key table's address path; it fits with
       +367 ps of setup on placement estimates.
     - top placement timing
   * - P2
     - In the ECO revision, a fault that holds ``error_seen`` at 0 survives the
       ECO bank's mutant draw (survivor 92). That the bit is never 1 when
       ``done`` reads it had been argued from the RTL only.
     - low
     - No RTL change. A formal proof shows that in every bank of the ECO top
       ``error_seen`` is never 1 in a cycle with ``done`` at 1, so the fault has
       no visible effect. It rests on the ingress framing every response, which
       is proved on the top. A bank alone with unframed input does not have the
       property.
     - ``make eco-formal`` (unbounded, abc pdr) and ``make eco-formal-selftest``;
       ECO bench record (section Error-seen proof)
