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
     - return bus, one-hot merge, key table read address
   * - 8
     - merge
     - key table data arrives
   * - 9
     - staging entry, or bypass
     - staging read, strobe generation
   * - 10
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
