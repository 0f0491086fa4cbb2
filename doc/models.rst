Protocol models
---------------

Two Murphi models check the response protocol. They were written from the specification alongside the RTL, not before it.
``model/rru_messages.m`` works at the ports, one message at a time, and
``model/rru_pipeline.m`` follows the bank's input and loop stages cycle by
cycle. ``make model`` generates each verifier with rumur (Debian package
``rumur``, version 2025.02.02), compiles it with
``-O2 -mcx16`` and runs it with four threads in ``build/model/``. It fails on
any error. It is not part of CI.

The message model holds two tags, two classes, up to two segments per request,
a PSN space of four that wraps, up to two responses in flight in any order
(copies of one response included) and a staging buffer of two beats. The
requester posts, sends complete, syndrome and short responses for its open
requests, and reposts a tag once its completion is accepted, in the same cycle
if it likes. Responses still in flight then belong to the earlier request.
The unit judges each response whole, places one beat per accepted response
with the done flag on the landing that completes the request, marks the tag
done when the host takes that beat, and retires each class in post order
through a linked list with one completion register. A completion and a post
in one cycle are applied from the state sampled before either, as the flops
would be. Any unexpected message is an ``error``: a placement for a closed tag
or from an earlier request, a second landing, a done beat for a closed tag or
before every segment landed, and a completion that is not the oldest of its
class, has no done beat or has the wrong error bit. Invariants check that the
class lists match the post order and that a tag is open exactly when it is
listed. The liveness property ("every request retires") requires that from
every state a state with no open tag can be reached, and rumur also reports
a state with no way out.

The pipeline model holds the contexts, the bitmap rows and the segment table
of a bank, with the input stage (context read, PSN to segment, window check,
row pre-read, segment table read) and the loop stage (same-tag bypass, merge,
verdict, completion detect, write-back on a new bit). A header writes its
context and row in the loop stage, beside the response beat there, and that
write is forwarded to the pre-read. There are no stalls. Each cycle the
requester presents at most one response beat (one-beat, two-beat with idle
cycles allowed between the beats, short and zero-length, any PSN, with or
without a syndrome) and at most one post beat. A reference applies every event
whole in loop order, with the two-cycle stale rule of the bank interface
written as a rule on presentation cycles, and the model fails on any
difference in verdict, placement, landing, completion or error status. A
ghost generation number per post checks that no beat is accepted into a
request posted after its context read and that a response sent two cycles
after its post uses that post's offsets. Each posted tag's PSNs and
generations are kept relative to its current post, so that equal states are
stored once. This relies on the segment being computed modulo the PSN space.

.. list-table::
   :header-rows: 1

   * - Run
     - Size
     - States
     - Rules fired
     - Time
     - Result
   * - ``rru_messages``
     - 2 tags, 2 classes, 2 segments, PSN mod 4, 2 in flight
     - 359,517
     - 3,123,336
     - 31 s
     - no error
   * - ``rru_pipeline``
     - 1 tag, 2 segments, PSN mod 3, every response kind
     - 94,188
     - 2,633,304
     - 6 s
     - no error
   * - ``rru_pipeline_2tags``
     - 2 tags, one- and two-beat responses without syndrome
     - 259,873
     - 5,341,753
     - 21 s
     - no error

Times are wall clock with four threads. The whole of ``make model`` takes
about 80 s.

Where the specification is silent we decided as follows. In the bank, a header
and a response beat of one tag in the loop together apply the header first,
and the response is stale, as the plan's stale rule requires. A response is
marked stale when a header of its tag writes while the response is in the
input stage or sits beside it in the loop. The verdict and the segment are
held from the first beat to the last. Every beat reads the segment table with
the segment it computed itself. A zero-length response takes one drop slot and
touches no table. A header reaches the bank only once the tag's request is
complete, because the top rejects it otherwise. At the ports, a completion
leaves the class list when it is accepted, so the tag stays at the head while
it is offered. The classes may be served in any order, of which round robin is
one. A rejected post changes nothing and its requester sends no responses.

The models leave out the bytes, the rotation and the offset values (only which
post wrote each offset is kept), keys, counter values, the four banks and the
merge, APB and resets. A message model with three tags ran for 15 minutes and
more than 25 million states without finishing, so it stays at two. The
two-tag pipeline run leaves out syndromes, short and zero-length responses,
because with syndromes alone it needs 2.9 million states and six minutes. The
one-tag run covers them, and the tag compares of the bypass and the stale mark
are covered at two tags. The two-cycle stale window is a flag at the message
level, where it only delays verdicts. We seeded faults to see that the checks
bite: dropping the stale mark, the same-tag bypass, its tag compare or the
emptying-list bypass of the class lists each gives a counterexample, and a
done flag lost for requests with an error breaks the liveness property.

The models found two faults in the specification as written, and one piece of
logic that is never used. ``make model-findings`` runs each model with the
specification as written and keeps the rules of each trace in
``build/model/``.

*A late copy lands in the reposted tag.* Tag T is posted with one segment at
base PSN B, and two copies of its response are in flight. The first lands,
the done beat is taken, and in the cycle the completion is accepted T is
posted again with one segment at base B. Two cycles later the second copy
arrives. Under the interface specification (Segment and verdict, and Ordering
where requests meet) it is judged against the new post, segment 0 has not
landed, so it is placed with the new post's offset and key and completes the
new request with the old data. The real response of the new request is then
dropped as a duplicate. The statement that every later response of a
completed request is a duplicate holds only until the tag is posted again,
and the requester's contract does not stop this. We suggest adding to the
requester's contract that a tag is posted again only when no response of an
earlier request of the tag can still arrive with ``(P - B) mod 2^24`` below
the new count. The model passes with that rule, which the interface
specification's requester's contract now contains.

*The error status misses a syndrome one cycle earlier.* The plan keeps the
error bit in the context, which the input stage reads, and names the bypass
for the bitmap row only. A header of T with one segment is presented to the
bank in cycle c. A short response for segment 0 with a nonzero syndrome comes
in cycle c + 2 and is accepted, so it sets the error bit in the loop in
c + 4. A complete one-beat response for segment 0 without a syndrome comes in
c + 3 and reads the context in c + 4, before that write. It lands the segment
and completes the request with ``plc_error`` low, while the interface
specification (Error status) requires the error bit. The fix we modelled keeps
the error bit in the row word, so that it is pre-read, bypassed and cleared
with the row, and the loop writes the row back when it sets a new bit or
newly sets the error bit. Note that a short response with a syndrome sets no
bit, so write-back on a new bit alone would lose its error. The bank RTL does
not follow that part of the plan: it reads the error-seen bit through the
loop's own index in the loop cycle and writes it at the end of that cycle, so
the next beat of the tag sees it without a bypass. The two sequences below are
the test of that.

*The header's forward to the pre-read is never used.* Both pipeline runs pass
without it. The only beat that would read it is a first beat presented one
cycle after the header, and that beat is stale by the plan's rule. It can be
kept as a safeguard or removed.

The testbench should run these sequences at the ports, with ``s`` the cycle
of the header's handshake:

* Post T (one segment, base B). Send the response of segment 0 twice and hold
  the second copy. Accept the completion and repost T in the same cycle with
  one segment at base B, then send the held copy at ``s + 2`` or later. As
  the specification now stands the copy is placed with the new offset and key
  and carries the done flag. Once the contract rule is added, this becomes a
  contract breach that must not touch any other tag.
* Post T (one segment). At ``s + 2`` send a short response for segment 0
  (``rsp_len`` 128, ``rsp_tlast`` on its only beat) with a nonzero syndrome,
  and at ``s + 3`` a one-beat response for segment 0 with syndrome 0. The
  completion must have its error bit set.
* Post T (two segments). Send segment 0 with a nonzero syndrome and segment 1
  without one in the next cycle. The completion must have its error bit set.
