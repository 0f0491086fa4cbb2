Valerian-RRU design plan
========================

Valerian-RRU places the out-of-order read responses of one 400G RDMA port at
their host buffer offsets and retires each read request, in order within its
send-queue class, once all of its segments have landed. It is built in ASAP7 for
900 MHz at SS, 0.63 V, 100 C, as four hardened banks (``rru_bank``) under a top
(``rru_top``). What the ports and registers do is specified in the interface
specification. This document describes how the unit is built.

Pipeline
--------

The response path is a fixed-latency pipeline from the ingress register to the
staging buffer. Nothing inside it stalls. A response beat accepted in cycle 0
moves as follows.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register holding the beat
     - Work done from that register in the cycle
   * - 1
     - ingress, at the west pins
     - framing by ``rsp_len``, credit count, bank select
   * - 2
     - dispatch
     - forward bus to the four banks
   * - 3
     - bank input
     - context read, PSN to segment, window check, bitmap row pre-read, segment table read address
   * - 4
     - bank context
     - bitmap loop: same-tag bypass, merge, verdict, completion detect, write-back; segment table data arrives
   * - 5
     - bank loop
     - offset select and add, first half of the byte rotation
   * - 6
     - bank rotate
     - second half of the byte rotation
   * - 7
     - bank output
     - a few microns to the return register beside the bank, slot cleared unless valid
   * - 8
     - return register
     - return bus to the east region, OR of the four slots, key table read address
   * - 9
     - merge
     - key table data arrives
   * - 10
     - staging entry, or bypass
     - staging read, strobe generation
   * - 11
     - placement output
     - ``plc_tvalid`` is high

Bank interface
--------------

The bank's ports are driven by registers on both sides. A beat presented on
``rsp_*`` in cycle ``c`` appears on ``plc_*`` in cycle ``c + 5``
(``BANK_LATENCY``). Every beat presented gives exactly one output slot, a placed
beat or a drop, so the merge sees one event per cycle at most.

Inputs from dispatch, one beat per cycle at most, only beats of this bank's tags:

.. list-table::
   :header-rows: 1

   * - Port
     - Meaning
   * - ``rsp_valid``
     - a beat for this bank
   * - ``rsp_first``
     - first beat of its response
   * - ``rsp_last``
     - last beat of its response (beat ``E - 1``, or the early ``tlast`` of a short response)
   * - ``rsp_short``
     - the response is short; set on its last beat only
   * - ``rsp_zero``
     - the response has length zero; it has exactly one beat, with ``rsp_first`` and ``rsp_last`` set and no bytes
   * - ``rsp_tag``, ``rsp_psn``, ``rsp_syndrome``
     - the response's sideband, the same on every beat
   * - ``rsp_beat``
     - beat number ``b`` within the response
   * - ``rsp_bytes``
     - valid bytes in the beat, 0 to 64
   * - ``rsp_data``
     - payload as received, byte 0 in lane 0

Surplus beats never reach a bank. The beats of one response reach its bank in
consecutive slots of the stream, possibly with idle cycles between them, and no
other response's beat comes between them.

Inputs from the post unit, one beat per cycle at most, only taken posts:

.. list-table::
   :header-rows: 1

   * - Port
     - Meaning
   * - ``post_valid``
     - a post beat for this bank
   * - ``post_header``
     - header beat: sets the context (valid, base PSN, count, error clear) and loads the row with ones at every bit at or above the count
   * - ``post_tag``
     - the post's tag, on every beat
   * - ``post_psn``, ``post_count``
     - base PSN and segment count, on the header beat
   * - ``post_segment``
     - the first segment whose offset the beat carries (0 on the header, ``4k - 3`` on offset beat ``k``)
   * - ``post_mask``
     - which of the beat's four offsets to write; bit ``i`` for segment ``post_segment + i``, cleared at or above the count
   * - ``post_offset``
     - four 32-bit offsets; the header uses only ``[31:0]``

A post beat presented in cycle ``c`` takes effect at the end of cycle ``c + 2``
(context, row and segment table write). A response whose first beat is presented
in cycle ``c`` reads the context in cycle ``c + 1`` and is in the loop in cycle
``c + 2``. A response whose first beat is presented in cycle ``c_p`` or
``c_p + 1``, where ``c_p`` is the cycle of a header of the same tag, has read the
old context and is stale.

Output slot to the merge:

.. list-table::
   :header-rows: 1

   * - Port
     - Meaning
   * - ``plc_valid``
     - the slot holds a beat or a drop
   * - ``plc_drop``
     - the beat is dropped (stale, duplicate or zero length) and carries no data
   * - ``plc_dup``, ``plc_stale``
     - the response's verdict, on every beat of a dropped response
   * - ``plc_first``, ``plc_last``
     - first and last beat of the response
   * - ``plc_done``
     - the beat completes its request; only on a last beat
   * - ``plc_error``
     - the request's error status, valid with ``plc_done``
   * - ``plc_tag``
     - the response's tag
   * - ``plc_bytes``
     - valid bytes, 0 to 64
   * - ``plc_offset``
     - host offset of the beat's first byte, ``O + 64b``
   * - ``plc_data``
     - payload rotated up by ``O[5:0]`` bytes

The top sends beats to bank ``tag[1:0]`` and posts to the bank of the post's tag.
Its ingress, dispatch, merge and post unit latencies are fixed so that a post
header accepted in cycle ``s`` reaches the bank in cycle ``s + 2``, as a response
accepted in cycle ``t`` does in ``t + 2``.

Latency budget
--------------

The requirement allows 14 cycles from a response header to its first placement
beat without contention. The pipeline above takes 11, which leaves three for
repeater stages if placement shows that a bus cannot cross the die in one cycle.

The return register is such a stage, on every bank's route alike. In the first
plan the bank's output register fed the merge directly, and the merge masked
each slot with its bank's valid, because a bank holds its last slot when idle.
Sign-off of the first routed top (top-route-1, runs/top_route.rst) timed that
path at -143.8 ps at SS: each valid selected about 560 AND-OR gates in the
middle of the south band, up to 350 um from the far bank, and the key table's
read address and the merge's clock-gate enable were formed from the same four
returns. Each bank's slot is now registered beside the bank with every field
cleared unless valid, so the merge is a plain OR of four registered slots and
sits in the east region with the key table and the staging write port. Every
slot crosses the die from a register, and every bank's route has the same
two register stages after the bank, so the merge still sees one slot per cycle
(review row R9).
A repeater stage added to the forward bus of one bank must be matched on every
other bank's route, so that forward plus return stays equal and the merge sees
at most one slot per cycle. The post path must then grow by the same number of
cycles, since the ordering rules assume that a post header and a response beat
accepted in the same cycle reach the bank together.

Credit loop
-----------

The ingress holds one credit for each staging entry, 64 in all. A beat spends
its credit when it is accepted and gets it back when the egress pops it or the
merge sees it dropped. With the host ready, a beat holds its credit for at most
13 cycles (11 from the ingress to the placement register and 2 on the way
back), so at most 13 credits are out and
``rsp_tready`` never falls. When the host stalls, the 64 entries absorb every
beat already in flight, because a beat is only accepted against a free entry.
Surplus beats are discarded at the ingress and spend nothing.

``plc_tready`` arrives late (610 ps of its 1,111 ps period is the host's), so it
only selects what the placement output register and a skid register behind it
load. Every decision upstream of them, the staging read, write and bypass, uses
registered state. A popped beat's credit travels back to the ingress through a
register, since the two sit at opposite edges of the die. The ingress counts a
returning credit in the cycle it arrives, and ``rsp_tready`` sees it a cycle
later, since ``rsp_tready`` comes from registers at the west edge only. It was
first counted as free in the cycle it arrived, by an OR of the pop register
into ``rsp_tready``; global route of the top showed that path from the east
edge to the west pin at -855 ps against the pin's 500 ps output budget
(top-grt-2, runs/top_route.rst). The credit is now free two cycles after its
beat leaves, which the 64 entries absorb: with the host ready at most 13
credits are out. The done beat reaches the retire unit a cycle
after it is taken, and its completion is valid three cycles after, the
specification's limit.

Drops are counted where they are seen in one place. The merge sees at most one
slot per cycle, so one credit return and one counter event per cycle are enough.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Organization
   * - Segment table, per bank
     - ``fakeregfile_128x64``
     - 4 per bank, 16
     - word ``{tag index, seg[4:3]}``, macro ``seg[2:1]``, half ``seg[0]``. A post beat writes up to three macros, a response reads one.
   * - Staging buffer
     - ``fakeregfile_64x64``
     - 10
     - 64 entries of 640 bits, one entry per row across all ten
   * - Key table
     - ``fakeregfile_128x64``
     - 1
     - the 56-bit key per tag, written by the post unit, read at the merge

A staging entry holds the rotated payload (512 bits), ``plc_offset`` (32), the
byte count (7), the key (56), the tag (7), and the last, done and error flags,
617 bits in all. The strobes are formed again at the egress from the byte count
and ``plc_offset[5:0]``, which saves 57 bits per entry.

Every macro sits behind a wrapper (``rru_sram_128x64``, ``rru_sram_64x64``) that
ties both of its clocks to ``clk``. The shipped Verilog models have the wrong
ports, so the project has its own on the LEF's pins. A read and a write of one
word on the same edge return the old word. The macros' Liberty is typical only,
so every timing figure through a macro is an estimate and carries a 10% derate.

Requester's contract
--------------------

The post path and the response path both reach the bank two cycles after their
port handshake. A post beat takes effect at the end of its loop cycle, and a
response reads the context and the segment table one cycle before its loop
cycle. A response accepted two cycles after the last beat of its post therefore
reads the new context and the new offsets, which is the spacing the interface
specification asks of the requester. A response that meets its tag's post inside
the bank is stale, because it can only belong to the old request.

A tag is reused only after its completion, which is only sent after every
accepted beat of the request has left on the placement port. So no accepted beat
of an old request is in flight when its tag is posted again. A late duplicate is
dropped as a duplicate before the post and as stale after it, provided its PSN
lies outside the new window. The message model showed that a late copy of the old
request's response lands in the new request when the tag is reposted at the same
base PSN, so the interface specification makes a fresh window part of the
requester's contract.

Resets
------

Inside the logic every reset is synchronous, because no ASAP7 scan flop has an
asynchronous reset. ``rst_n`` enters a two-flop reset synchronizer that asserts
at once and releases on the second edge. A short register pipeline then carries
the synchronous reset to the top's logic, and one register per bank drives that
bank's ``rst_n`` near its pins. ``rsp_tready``, ``post_ready``, ``plc_tvalid`` and
``cpl_valid`` are each a register ANDed with an asynchronously asserted copy of
the core reset, so they fall as soon as ``rst_n`` does. For ``plc_tvalid`` that
copy is a register of its own beside the egress, cleared by ``rst_n`` and
released by the reset tree, because the path from the synchronizer on the south
edge to the east pins did not fit in a cycle. ``apb_presetn`` has its own synchronizer in the
APB domain, and ``apb_pready`` is forced low the same way.

The minimum lengths follow from what each reset must clear. The core reset
reaches every core flop within the synchronizer's two edges plus the pipeline's
depth, and one more edge clears it, which is under 8 cycles. The APB side must
also see the core reset, so that it holds a pending access until the core is
back. That level crosses through a two-flop synchronizer on ``apb_pclk`` and is
seen with certainty only if it lasts over two ``apb_pclk`` periods after it
reaches the crossing. We require 40 ns (four ``apb_pclk`` periods) and 32
``clk`` cycles, whichever is longer. The APB reset must clear the APB side's
synchronizer and access state, three ``apb_pclk`` edges, and is also required to
last 40 ns.

Clocks
------

``clk`` is the only clock of the banks and of the top's datapath. ``apb_pclk``
clocks the APB side of the register block only. The two are asynchronous, and
every signal between them crosses through a synchronizer or is held stable under
a synchronized handshake. In the scan modes (``shift``, and ``scan_enable``, which
times ``scan_en`` itself) both clocks run at 10 ns from one tester clock, in phase,
and are timed as related. Capture uses the functional clocks, so it is covered by
``func``.

Clock gates (``rru_clock_gate``, an ``ICGx1`` cell with its test enable on
``scan_en``) gate the wide payload registers. The bitmap rows use enable muxes
instead, because the loop's write enable is its critical path and a gate would
put it on the clock. The top's tree is rooted at ``clk`` on the south edge and
balances its registers against each bank's clock pin, allowing for the bank's
insertion delay from its timing view. SRAM clock pins hang on the register tree.

The tree builder builds the register tree and the clock gates' subtrees. Its own
balancing of insertion delays is off at the top, because it put a chain of ten
delay buffers at the root of each branch and left about 600 ps of clock path
outside the common trunk, which the 5% OCV derate charges to every path.

Every other clock pin of the top hangs on a tap. The builder's root buffer sits in
the north band, at the middle of the register tree, and a chain of three
buffers feeds it from the port, up the channel west of ``u_bank1``, so that no
clock wire crosses a bank (a 165 um wire over ``u_bank1`` took 82 ps on the
tree's estimate and 155 ps after global route). The taps are the register
tree's buffers, the root feed and an early trunk of ten ``BUFx12`` buffers that runs from the
clock port along the south band, 8 um below the banks, and up the east region,
one buffer every 60 um. The trunk's taps arrive 80 to 200 ps after the port,
well before the register tree's leaves (about 530 ps at SS), which is what a
bank clock pin needs, since the bank's own 260 ps of insertion comes on top.
Each clock gate and each bank clock pin is driven from its tap through a chain
of buffers of its own, one every 150 um with the last beside the pin, and then
through padding buffers until it reaches its target:

* a clock gate, the mean arrival of the top's ungated flops less the depth of
  its own subtree,
* a bank, the mean arrival of the top flops that drive and capture its ports,
  less the bank's mean insertion from its Liberty view (the mean of its minimum
  and maximum clock tree paths).

Only a pin that comes early can be padded, so a chain that lands late stays
late. The lockup latches get a chain of their own from their leaf's input,
and each SRAM a buffer of its own off the net above the nearest register leaf.

.. list-table:: Clock arrivals at SS after the tree, placement estimates (top-cts-9)
   :header-rows: 1

   * - Group
     - Target (ps)
     - Reached (ps)
   * - ungated flops (4,671), mean
     - 
     - 533.6
   * - flops behind the ``u_dispatch`` gate
     - 533.6
     - 527.6
   * - flops behind the ``u_ingress`` gate
     - 533.6
     - 541.3
   * - flops behind the ``u_merge`` gate
     - 533.6
     - 530.3
   * - flops behind the ``u_egress`` bypass gate
     - 533.6
     - 532.9
   * - flops behind the ``u_egress`` output gate
     - 533.6
     - 532.1
   * - flops behind the ``u_egress`` skid gate
     - 533.6
     - 536.6
   * - ``u_bank0`` flops, against its 1,308 boundary flops
     - 568.2
     - 569.4
   * - ``u_bank1`` flops
     - 555.4
     - 563.0
   * - ``u_bank2`` flops
     - 553.9
     - 543.6
   * - ``u_bank3`` flops
     - 557.1
     - 557.0

After routing, the final stage repairs what the tree's estimates missed, on
extracted wires. Sinks that end up more than 55 ps of slew at TT from their
leaf buffer get a branch buffer at their centre. Port registers more than
40 ps before the mean of all port registers get a delay branch of their own
(about 25 ps), since the limit on their spread is 55.6 ps. A chain stage whose
route leaves more than 200 ps of slew gets a repeater in the channel beside
the bank it runs along, and a bank clock pin more than 10 ps after the others
gets its own chain buffers in SLVT.

In the bank, the SRAMs get their own buffer off the net above the nearest
leaf, and the scan chains are reordered by clock leaf after the tree, so that
only the links between leaves see skew.

Scan
----

Each level has eight scan chains of ``SDFH`` flops, swapped in after synthesis
and stitched by location after placement. Top chain ``k`` runs through the top's
own segment ``k``, then chain ``k`` of ``u_bank0`` to ``u_bank3``, to ``scan_out[k]``.
A lockup latch (``DLLx1``, transparent low, on the launching clock) sits in
front of every bank and where a top segment enters the APB clock. A segment takes
its core flops first and its APB flops last, so the scan input never meets an
APB flop. No chain ends on a synchronizer's first stage. In the RTL the scan ports
exist at both levels and ``scan_out`` is driven low, so the chains are the flow's.

Size and tags per bank
----------------------

The register inventory below comes from the released synthesis (our own flow,
SS libraries, before scan swap and placement, run clean-3 of release 1.0). The
bank's registers are counted from the RTL. The top's are grouped by unit from
the register names in its netlist, where a register that drives a unit's
output takes that output's name. Cells are those of the same synthesis, SRAMs
and banks aside.

.. list-table::
   :header-rows: 1

   * - Level
     - Registers
     - Flops
     - Cells
   * - ``rru_bank``
     - five payload stages of 512 bits (2,560); 32 bitmap rows of 32 bits (1,024);
       32 contexts of valid, base PSN, count and error bit (1,024); post stages (about 410);
       sideband, offset and control of each stage and the row pre-read (about 420)
     - 5,437
     - 22,016
   * - ``rru_top``
     - staging egress with bypass and output registers (1,966); return registers
       beside the banks (1,706); retire lists with heads, head successors and tails
       per class (1,492); merge (1,132); ingress (629); dispatch (about 575);
       counters and APB (435); post unit (398); reset and the rest (about 40)
     - 8,375
     - 31,419

The bank's count moves with ``TAGS_PER_BANK`` by about 180 cells per tag (row,
context and their muxes). The plan estimated 26,000 cells for the bank with 32
tags. At the largest allowed value, 32, synthesis gives 22,016, so 32 comes
nearest to the estimate and is the value in the package. The bank's planned size
is corrected to 22,000 cells.

The top's own logic comes to 31,419 cells against the estimated 14,000. The
retire lists with their head successors take about 10,000 cells and the egress
staging about 1,700. The return registers beside each bank's south pins,
which took the banks' returns off the path across the die into the merge,
hold 1,706 flops. The top's planned size is corrected to 31,400 cells.

Placement, scan, the clock tree and timing repair add buffers, taps and repair
cells. In release 1.0 (run clean-3) the routed bank holds 27,174 cells and the
routed top 48,712 of its own, taps and fill aside. The unit therefore holds
about 157,400 placed cells, against the requirements' estimate of about 118,000.

Floorplan
---------

The bank is 75.17 by 129.60 um. The width is the planned 75 um on the track
grid. The height follows from the cell area at 46% utilization plus the four
SRAMs with 2 um halos: (3,494.5 um^2 / 0.46 + 1,617.7 um^2) / 73.0 um of core
width, rounded up to the row pair. The cell area counts each flop as the scan
flop that replaces it. The four ``fakeregfile_128x64`` stand in two columns on
the east side, in R0, with their west-edge pins toward the logic. Inputs enter on
the north edge and outputs leave on the south edge, so data crosses the bank
from north to south. Signals and supplies use M2 to M6, and the supply pins are
on M6.

The top is 416.88 by 209.52 um, twice as wide as tall. Its width is the west
strip (20 um), four banks, three channels of 8 um, the monitor site (25 um) and
the east region (45 um). The four banks stand in one row, ``u_bank0`` at the west
to ``u_bank3`` at the east, all in R0, and ``u_bank3`` moves east by the monitor
site. The keep-out of 25 by 25 um for the chip's thermal and process monitor sits
between ``u_bank2`` and ``u_bank3`` at mid-height of the bank row. It has a
placement blockage and routing obstructions on M1 to M4. The channels are plain:
rows stop at them over the bank row's height, the monitor site included, so no
cell is placed between banks. Because M7 runs north-south, nothing east-west
crosses a bank, and a wire between cells in two channels has to go round a bank
through a band. With cells in the channels, the first global route of the top
took clock nets between channels to four times their length. The north band (41 um) carries the forward and post buses and the post
unit, the south band (36 um) the return registers under their banks, the
return bus, the counters and the APB block. The merge registers sit at the
band's east end and in the east region, beside the key table and the staging
write port that they feed. The bands are taller than the planned 30 and 25 um because the bank
came out shorter than planned and the die keeps its 2:1 ratio. The east region
holds the ten staging SRAMs in two columns of five, the key table and the
egress. The retire unit sits in the north band, east of the post unit and under
the completion pins. It takes a push from the post unit for every post header
and sends a completion out on the north edge, while from the east region it
only takes the registered done beat (a tag and an error bit), so the north band
keeps its widest traffic short. The first plan put it at the north end of the
east region, and placement of the first top put it in the north band, where the
flow of its data leads. Responses enter on the west edge and placements leave on the
east edge, posts and completions use the north edge, and APB, scan, ``clk`` and
``rst_n`` the south. The top routes signals and supplies on M2 to M7.

Timing budgets
--------------

The top's port budgets are the specification's: 500 ps of input delay on
``rsp_*``, 450 ps on ``post_*``, 610 ps of output delay on ``plc_*`` and 450 ps
on ``cpl_*``, and 5 ns on APB. The ready signals take the budget of their
interface's far neighbour: 610 ps of input delay on ``plc_tready``, 450 ps on
``cpl_ready``, 500 ps of output delay on ``rsp_tready`` and 450 ps on
``post_ready``. Budgets count from the mean clock arrival at the registers.

The bank's budgets follow from the top's floorplan. The dispatch and post
dispatch registers in the north band drive ``rsp_*`` and ``post_*`` over up to
300 um, and ``plc_*`` runs a few microns to the return register under the
bank, from which the return bus runs up to 350 um to the merge. A repeated wire
costs about 1 ps per um at SS, so with the far register's clock-to-output and
setup each side needs 400 to 450 ps. The bank gives the outside 600 ps on every
input and output, which leaves about 480 ps for its own port logic. Every bank
port is registered next to the pin, so that logic is a few buffers.

Power grid
----------

The bank's grid has M1 and M2 rails and M5 and M6 straps, and its supply pins are
on M6. The top's grid adds M7 straps of 0.544 um over the banks and the bands,
joined to M6 with a via cut pitch that keeps the deck's via spacing. The IR-drop
limit of 3% per rail is shared out as 0.9% inside a bank and 2.0% from the top's
feed points to every pin. The top is fed where the chip's M8 straps are assumed
to cross its M7 straps. The chip's M8 straps are taken as horizontal, VDD and VSS
alternating every 20 um, so each rail has a strap every 40 um (VDD at y = 20, 60,
100 um and so on, VSS at y = 40, 80, 120 um), and every crossing with an M7 strap
of the same rail is a feed point: about 195 a rail. Each SRAM is taken at 5 mW.

RTL freeze
----------

The RTL is frozen at commit 68dc0a0. A later RTL change needs a reason from a
report, a review or a failing test, named in its commit message. The first such
change, ee8ec1e, takes ``rsp_tready`` from west-edge registers only (see Credit
loop), on the top's global route report.

.. include:: models.rst
