Valerian-RRU interface specification
=====================================

Valerian-RRU (``rru_top``) takes the read responses of one 400G port, writes each
payload at its host buffer offset through the host write engine, and returns one
completion per read request once every segment of the request has landed.
Completions leave in post order within each of eight send-queue classes.
This document gives everything that can be seen at the ports and registers.
A testbench and a reference model can be written from it alone.

Terms
-----

A *request* is one RDMA read, identified by a 7-bit *tag*. The requester *posts*
it before any of its responses arrive. A request has 1 to 32 *segments*. Each
segment is carried by one *response* with its own PSN, so segment ``n`` of a
request with base PSN ``B`` has PSN ``(B + n) mod 2^24``. A response carries
1 to 128 *beats* of 64 bytes. Each segment has its own 32-bit host offset,
given in the post.

The bank of a tag is ``tag[1:0]`` and its index in the bank is ``tag[6:2]``.
``TAGS_PER_BANK`` is 32 in this revision, so every tag value is usable.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``clk``
     - Core clock, 900 MHz (1.111 ns). Every port except APB is synchronous to its rising edge.
   * - ``rst_n``
     - Core reset, active low. Asserts asynchronously and is released through a synchronizer.
   * - ``apb_pclk``
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``apb_presetn``
     - APB reset, active low. Asserts asynchronously and is released through a synchronizer.

Either clock may run slower than its rate, as long as ``clk`` is at least as fast as ``apb_pclk``.

Ports
-----

Responses in (AXI4-Stream, ``clk``)

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``rsp_tvalid``
     - in
     - 1
     - Beat valid
   * - ``rsp_tready``
     - out
     - 1
     - Beat accepted when high with ``rsp_tvalid``
   * - ``rsp_tdata``
     - in
     - 512
     - Payload. Byte ``i`` of a beat is ``rsp_tdata[8i+7:8i]``; payload byte 0 of the response is byte 0 of its first beat
   * - ``rsp_tlast``
     - in
     - 1
     - Last beat of the response as sent
   * - ``rsp_tag``
     - in
     - 7
     - Request tag
   * - ``rsp_psn``
     - in
     - 24
     - PSN of the response
   * - ``rsp_len``
     - in
     - 13
     - Payload length in bytes, 0 to 8191
   * - ``rsp_syndrome``
     - in
     - 3
     - Transport error syndrome, 0 for none

The sideband (``rsp_tag``, ``rsp_psn``, ``rsp_len``, ``rsp_syndrome``) is valid on
every beat and is sampled from the first beat of each response only.
The first beat of a response is the first accepted beat after reset or after a
beat with ``rsp_tlast`` high.

Request posts (valid/ready, ``clk``)

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``post_valid``
     - in
     - 1
     - Post beat valid
   * - ``post_ready``
     - out
     - 1
     - Post beat accepted when high with ``post_valid``
   * - ``post_data``
     - in
     - 128
     - Header beat or offset beat, below

Placements out (AXI4-Stream, ``clk``)

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``plc_tvalid``
     - out
     - 1
     - Placement beat valid
   * - ``plc_tready``
     - in
     - 1
     - Beat taken when high with ``plc_tvalid``
   * - ``plc_tdata``
     - out
     - 512
     - Payload bytes in host byte lanes
   * - ``plc_tstrb``
     - out
     - 64
     - Lane enables
   * - ``plc_tlast``
     - out
     - 1
     - Last placement beat of a response
   * - ``plc_key``
     - out
     - 56
     - Key of the request: ``{queue pair number[23:0], memory key[31:0]}``
   * - ``plc_offset``
     - out
     - 32
     - Host offset of the beat's first payload byte

Completions (valid/ready, ``clk``)

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``cpl_valid``
     - out
     - 1
     - Completion valid
   * - ``cpl_ready``
     - in
     - 1
     - Completion taken when high with ``cpl_valid``
   * - ``cpl_data``
     - out
     - 32
     - Completion word, below

APB3 (``apb_pclk``): ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
``apb_pwdata[31:0]`` in; ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr`` out.

Scan: ``scan_en``, ``scan_in[7:0]`` in, ``scan_out[7:0]`` out. In the RTL
``scan_en`` holds the clock gates open and ``scan_out`` is driven low; the chains
are stitched in the physical flow. ``scan_en`` must be low in functional operation.

Every valid/ready port follows the AXI rule: a source that raises valid keeps it
and its data unchanged until the transfer. Valid never waits for ready.
All outputs are stable between rising edges of their clock.

Post format
-----------

A post is a header beat followed by ``ceil((count - 1) / 4)`` offset beats.

Header beat:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[6:0]``
     - tag
   * - ``[9:7]``
     - class, 0 to 7
   * - ``[15:10]``
     - segment count, 1 to 32
   * - ``[39:16]``
     - base PSN
   * - ``[95:40]``
     - key, ``{queue pair number[23:0], memory key[31:0]}``
   * - ``[127:96]``
     - host offset of segment 0

Offset beat ``k`` (``k`` from 1) carries the host offsets of segments
``4k - 3`` to ``4k`` in bits ``[31:0]``, ``[63:32]``, ``[95:64]`` and ``[127:96]``.
Offsets for segments at or above the count are ignored.

A post is *rejected*, and all its beats are consumed and discarded, when its
segment count is 0 or above 32, or its tag is still open (below). The number
of beats of a rejected post still follows its count field: a count of 0 gives
a header alone, and a count above 32 gives ``ceil((count - 1) / 4)`` offset beats.
Each rejected post increments ``POST_ERROR_COUNT`` once. A rejected post changes
nothing else.

A tag is *open* from the cycle after its header is accepted (in a post that is
taken) until its completion is accepted on the completion port. A post header
accepted in cycle ``s`` is rejected when its tag was opened by an earlier post
and its completion was not accepted in cycle ``s`` or earlier. So a completion and
a new post of the same tag may be accepted in the same cycle.

Completion format
-----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[6:0]``
     - tag
   * - ``[9:7]``
     - class
   * - ``[10]``
     - error: some response of the request that was not dropped carried a nonzero syndrome
   * - ``[31:11]``
     - zero

Response handling
-----------------

Framing
~~~~~~~

Each response is framed by ``rsp_len``. Its expected beat count is
``E = max(1, ceil(rsp_len / 64))``. Beat ``b`` (from 0) carries payload bytes
``64b`` to ``64b + 63``, of which ``min(64, rsp_len - 64b)`` are valid
(0 for a zero-length response).

* Beats ``E`` and later, up to the one with ``rsp_tlast``, are *surplus*. They are
  accepted at ``rsp_tready`` like any beat and discarded. They spend no credit.
* A response whose ``rsp_tlast`` comes on beat ``b < E - 1`` is *short*. It ends at
  that beat. Its beats are placed as received, but its segment is not marked as
  landed, so it never completes a request. A retransmission can fill it.
* A response with ``rsp_len`` of zero carries no payload. It is dropped.
  In this revision it changes no state and places nothing.

A response that is short, has surplus beats, or has length zero increments
``FRAMING_COUNT`` once. A response with a nonzero syndrome increments
``SYNDROME_COUNT`` once, whatever happens to it later.

Segment and verdict
~~~~~~~~~~~~~~~~~~~

For a response with tag ``T`` and PSN ``P``, the segment is
``n = (P - B) mod 2^24``, where ``B`` is the base PSN of ``T``'s current post.
The verdict is taken once per response, at its first beat:

* *stale*: ``T`` has had no post since reset, or ``n`` is not below the count,
  or the response and a post of ``T`` met in the bank (see ordering below).
* *duplicate*: not stale, and segment ``n`` has already landed.
* *accepted*: otherwise.

Stale and duplicate responses are dropped whole: none of their beats is placed.
They increment the bank's ``STALE_COUNT`` or ``DUP_COUNT`` once per response.
A zero-length response is dropped without a verdict and counts in neither.

Segment ``n`` *lands* when the last beat of an accepted, complete-length response
for it passes the bank. A request is *complete* when all its segments have
landed. The response whose landing completes the request carries the done flag
on its last placement beat. Once complete, a request keeps its landed bits until
its tag is posted again, so every later response for it is a duplicate
(or stale, when its PSN is outside the window). After the repost, a late response of
the old request is stale under the requester's contract below.

Error status: a request's error bit is set when any response that was not dropped,
short ones included, carried a nonzero syndrome. It is cleared by the next post
of the tag.

Placement
~~~~~~~~~

Each accepted response beat (surplus beats aside) gives exactly one placement
beat, in the order the beats were accepted. Let ``O`` be the host offset of
segment ``n`` and ``b`` the beat number. Then:

* ``plc_offset = (O + 64b) mod 2^32``
* payload byte ``i`` of the beat (``0 <= i < 64``) appears in lane
  ``(O + i) mod 64`` of ``plc_tdata``, that is the beat is rotated up by ``O[5:0]`` bytes
* ``plc_tstrb`` has the lanes of the valid bytes set: lane ``(O + i) mod 64`` for
  ``i < min(64, rsp_len - 64b)``
* ``plc_tlast`` is high on the response's last beat (beat ``E - 1``, or the early
  ``rsp_tlast`` of a short response)
* ``plc_key`` is the key of the request's post

The host write engine writes each enabled lane ``L`` at host offset
``plc_offset + ((L - plc_offset) mod 64)``. Lanes hold the data of the host
addresses they are named after, so a beat may straddle two host lines.

Lanes without strobes carry unspecified data.

Completion and retirement
~~~~~~~~~~~~~~~~~~~~~~~~~

A request is *done* when the placement beat that carries its done flag is taken
on the placement port. Each class keeps its open tags in post order. The oldest
tag of a class retires when it is done, with one completion on ``cpl_*``.
At most one completion leaves per cycle. When several classes have a done oldest
tag, they are served round robin: after a completion from class ``c``, classes
``c + 1, c + 2, ...`` (mod 8) come first. After reset the search starts at class 0.
A class whose oldest tag's done beat is taken in cycle ``d`` takes part in the round
robin for completions offered from cycle ``d + 3`` on.
A completion is never offered before its done beat is taken, and ``cpl_data`` stays
fixed while ``cpl_valid`` is high and ``cpl_ready`` low.

Ordering where requests meet
----------------------------

Cycle ``t`` below is the cycle of a handshake at a port (valid and ready high at
that rising edge).

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two one-beat responses of one tag in consecutive cycles
     - The second sees the first's landing. A repeat of the same segment is a duplicate.
   * - Same segment twice, any spacing
     - The first accepted complete-length one lands it; any later one is a duplicate.
   * - Header of tag ``T`` at ``s``, in a post that is taken, and response first beat
       of ``T`` at ``t``
     - ``t < s``: judged against the old post. ``t = s`` or ``t = s + 1``: stale.
       ``t >= s + 2``: judged against the new post.
   * - Offset beat at ``s``, response for one of its segments at ``t``
     - The response uses the new offset when ``t >= s + 2``. Earlier it uses whatever the table held.
   * - Post and completion of one class in one cycle
     - Both take effect. The post joins the class behind the completing tag, even in an emptying list.
   * - Completion of tag ``T`` and post of ``T`` in one cycle
     - The post is taken (see open tags).
   * - Read and write of one SRAM word in one cycle
     - Not visible at the ports under the requester's contract. The read returns the old word.
   * - APB access while the core is in reset
     - See resets.

Requester's contract
--------------------

The requester (the NIC's read engine) must:

* send the first response of a request no earlier than two cycles after the last
  beat of its post is accepted (``t >= s_last + 2``);
* post a tag again only after its completion has been accepted, in the same cycle or later;
* post a tag again only with a PSN window that no response of the tag's earlier requests
  can still fall into, so that ``(P - B) mod 2^24`` of every late response is at or above
  the new count (RDMA's advancing PSNs give this when the window moves on by more than
  the responses that can still be in flight);
* send each response's beats in one AXI4-Stream packet, with no beat of another response
  between them. Idle cycles between its beats are allowed.

Responses that break the first rule may be judged against the old post or placed with
an old offset, but never corrupt another tag.

Flow control and throughput
---------------------------

``rsp_tready`` is high whenever the unit is out of reset and has a free credit,
and low otherwise. The unit holds one credit for each staging entry, 64 in all.
Each accepted beat that is not surplus spends one in the cycle it is accepted.
A credit comes back when its beat leaves on the placement port or is dropped.

* A beat that leaves in cycle ``p`` frees its credit for ``rsp_tready`` from
  cycle ``p + 2``. So with 63 beats waiting and one leaving in cycle ``p``,
  ``rsp_tready`` is low in cycle ``p + 1``.
* A dropped beat (every beat of a stale, duplicate or zero-length response that
  is not surplus) accepted in cycle ``t`` frees its credit from cycle ``t + 10``.
  The beat is dropped in cycle ``t + 11``, also while the host stalls.

With ``plc_tready`` held high, a beat accepted in cycle ``t`` leaves in ``t + 11``
and holds its credit in cycles ``t`` to ``t + 12``, so at most 13 credits are out
and one response beat is accepted every cycle (1,000 beats per 1,000 cycles).
When the host stalls, up to 64 beats wait in the unit, after which ``rsp_tready``
falls.

``post_ready`` is high whenever the core is out of reset. One post beat is
accepted every cycle. ``plc_tvalid`` rises whenever a beat is waiting.
``cpl_valid`` rises whenever a completion is due.

Latency
~~~~~~~

Without contention (the host ready, the unit idle), the first placement beat of
a response whose first beat is accepted in cycle ``t`` is valid in cycle
``t + 11``, and its later beats follow one per cycle as they were accepted.
When the oldest tag of a class is done by a beat taken in cycle ``d``, ``cpl_valid``
is high no later than cycle ``d + 3``, or the cycle after the last completion
handshake if that is later.

Registers
---------

32-bit registers on APB3, word addressed (``apb_paddr[1:0]`` ignored).
Counters are 32 bits and wrap. A counter's value is read through a crossing into
the core domain, so a read or a control write has wait states. Registers in the
APB domain (``ID``, ``CONFIG``), and every access that ends with ``apb_pslverr``,
answer without wait states.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Description
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x52525501``
   * - ``0x004``
     - ``CONFIG``
     - RO
     - ``[7:0]`` tags per bank (32), ``[15:8]`` banks (4), ``[23:16]`` staging entries (64), ``[31:24]`` classes (8)
   * - ``0x008``
     - ``CONTROL``
     - WO
     - Write 1 to bit 0 to clear every counter. Reads return 0.
   * - ``0x00C``
     - ``STATUS``
     - RO
     - ``[7:0]`` open tags. ``[14:8]`` credits held (see Flow control and throughput),
       a beat counted from two cycles after it is accepted
   * - ``0x010`` + 4n
     - ``DUP_COUNTn``
     - RO
     - Duplicate responses dropped by bank ``n``, n = 0 to 3
   * - ``0x020`` + 4n
     - ``STALE_COUNTn``
     - RO
     - Stale responses dropped by bank ``n``
   * - ``0x030``
     - ``SYNDROME_COUNT``
     - RO
     - Responses with a nonzero syndrome
   * - ``0x034``
     - ``FRAMING_COUNT``
     - RO
     - Responses with a framing error
   * - ``0x038``
     - ``POST_ERROR_COUNT``
     - RO
     - Rejected posts

A read of any other offset, and a write to any register but ``CONTROL``, completes
with ``apb_pslverr`` high, read data 0 and no effect. A read or control write
completes within 16 ``apb_pclk`` cycles of its access phase when the core is out
of reset. ``apb_pslverr`` is low otherwise.

An access starts with its setup phase. A counter read returns a value that the
counter held at some cycle between the start of the access and its end. A counting
event is visible to a read that starts 8 ``clk`` cycles plus 2 ``apb_pclk`` cycles
after it, or later. The events are:

.. list-table::
   :header-rows: 1

   * - Counter
     - Event
   * - ``DUP_COUNTn``, ``STALE_COUNTn``
     - the drop of the response's first beat
   * - ``SYNDROME_COUNT``
     - the handshake of the response's first beat
   * - ``FRAMING_COUNT``
     - the handshake of the beat that shows the error, which is the early ``rsp_tlast``,
       the last expected beat (beat ``E - 1``) when it is taken without ``rsp_tlast``,
       or the first beat of a zero-length response
   * - ``POST_ERROR_COUNT``
     - the handshake of the header

A clear takes effect before the write completes. An event in the cycle the clear
takes effect is not counted.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum assertion
     - Clears
   * - ``rst_n`` alone
     - 40 ns and 32 ``clk`` cycles
     - every core register: contexts, landed bits, class lists, staging, credits, counters, completion output.
       The SRAM contents are kept but are unreachable, since no tag has a post.
   * - ``apb_presetn`` alone
     - 40 ns and 4 ``apb_pclk`` cycles
     - the APB interface. Core state and counters are kept. An access in progress is abandoned.
       An abandoned control write clears every counter or none.
   * - both
     - the longer of the two
     - everything above

Clocks must run during reset.

During ``rst_n`` low, from the first clock edge after it falls or earlier, ``rsp_tready``,
``post_ready``, ``plc_tvalid`` and ``cpl_valid`` are low. They stay low for at most 8
``clk`` cycles after ``rst_n`` rises. Then ``rsp_tready`` and ``post_ready`` rise, and the
unit is empty: no placement or completion is pending, and every tag is free.

During ``apb_presetn`` low, ``apb_pready`` is low. An access may start in the first
``apb_pclk`` cycle after ``apb_presetn`` rises. It completes normally, with extra wait
states while the APB side's reset synchronizer releases.

A read of a counter, ``STATUS`` or ``CONTROL``, or a write to ``CONTROL``, that is in
progress or starts while ``rst_n`` is low waits with ``apb_pready`` low. Once the core
has left reset, the access completes: a read returns the value after reset (0 for
counters), and a control write takes effect then. An access already answered when
``rst_n`` falls (``apb_pready`` high, or rising within three ``clk`` cycles of the fall)
completes with the value read before the reset. ``ID``, ``CONFIG`` and every access
that ends with ``apb_pslverr`` answer during a core reset too.

ECO revision
------------

A second revision of the unit, delivered beside this one, changes what a transport
error does. Everything above holds for it except the following.

* A response with a nonzero syndrome for a tag with a post, whose segment is in the
  window and that does not meet a post of its tag, completes the request at once:
  every segment is marked landed and the completion carries the error bit.
* This holds for a zero-length response and for a response that would otherwise be
  a duplicate. Such a response is not dropped. It gives one placement beat per beat
  (surplus beats aside), with no strobes, and the done flag on its last beat, so the
  completion still follows its done beat. A duplicate's payload is not written again.
* Any later response of the request is a duplicate.
* A request that is already complete is not completed again.

The ECO revision's RTL is the base RTL with one patch applied, and its layout is the
base's routed layout with the new gates and flops added. Its pins, outline and timing
budgets are those of the base.
