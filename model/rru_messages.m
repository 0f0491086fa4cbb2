-- Valerian-RRU message model: posts, responses, placements and completions

const
  TAG_COUNT: 2;
  CLASS_COUNT: 2;
  SEGMENTS: 2;
  PSN_SPACE: 4;
  NETWORK_DEPTH: 2;
  STAGING_DEPTH: 2;

  -- The requester never reposts a tag over the PSN of a response of the
  -- tag's earlier request that is still in flight. Set it to false to see
  -- such a response land in the new request.
  REUSE_RULE: true;

type
  tag_t: scalarset(TAG_COUNT);
  class_t: scalarset(CLASS_COUNT);
  segment_t: 0..SEGMENTS - 1;
  count_t: 1..SEGMENTS;
  flight_t: 0..NETWORK_DEPTH;
  staging_index_t: 0..STAGING_DEPTH - 1;
  staging_count_t: 0..STAGING_DEPTH;
  position_t: 0..TAG_COUNT - 1;
  length_t: 0..TAG_COUNT;

  -- A response's PSN is kept as its distance from the base PSN of the tag's
  -- current post, (psn - base) mod PSN_SPACE. A repost moves the base.
  distance_t: 0..PSN_SPACE - 1;

  kind_t: enum { FULL, FULL_SYNDROME, SHORT_SYNDROME };

  context_t: record
    valid: boolean;
    count: count_t;
    error_bit: boolean;
    landed: array [segment_t] of boolean;
  end;

  retire_t: record
    open: boolean;
    class: class_t;
    done: boolean;
    error_bit: boolean;
    next: tag_t;
  end;

  list_t: record
    empty: boolean;
    head: tag_t;
    tail: tag_t;
  end;

  beat_t: record
    tag: tag_t;
    done: boolean;
    error_bit: boolean;
  end;

  -- what the requester knows of its own open request
  request_t: record
    error_bit: boolean;
    landed: array [segment_t] of boolean;
  end;

  order_t: record
    length: length_t;
    tags: array [position_t] of tag_t;
  end;

var
  -- responses in flight, counted by tag, distance, kind and whether they
  -- belong to an earlier request of the tag
  network: array [tag_t] of array [distance_t] of array [kind_t] of
           array [boolean] of flight_t;
  in_flight: flight_t;

  -- the header was taken and the tag's responses are still judged stale
  fresh: array [tag_t] of boolean;

  contexts: array [tag_t] of context_t;
  retire: array [tag_t] of retire_t;
  lists: array [class_t] of list_t;

  staging: array [staging_index_t] of beat_t;
  staged: staging_count_t;

  cpl_valid: boolean;
  cpl_tag: tag_t;

  requests: array [tag_t] of request_t;
  order: array [class_t] of order_t;

-- functions

function all_landed(t: tag_t): boolean;
begin
  return forall s: segment_t do contexts[t].landed[s] end;
end;

function in_flight_of(t: tag_t): boolean;
begin
  return exists d: distance_t do exists kind: kind_t do exists earlier: boolean do
    network[t][d][kind][earlier] > 0
  end end end;
end;

-- a repost by shift moves every response of the tag by -shift
function moved(d: distance_t; shift: distance_t): distance_t;
begin
  return (d + PSN_SPACE - shift) % PSN_SPACE;
end;

function reuse_allowed(t: tag_t; count: count_t; shift: distance_t): boolean;
begin
  return forall d: distance_t do
    moved(d, shift) >= count |
    forall kind: kind_t do forall earlier: boolean do
      network[t][d][kind][earlier] = 0
    end end
  end;
end;

-- shift only matters when responses of the tag are in flight
function post_allowed(t: tag_t; count: count_t; shift: distance_t): boolean;
begin
  if !in_flight_of(t) then
    return shift = 0;
  end;
  return !REUSE_RULE | reuse_allowed(t, count, shift);
end;

function list_matches(k: class_t): boolean;
var
  position: length_t;
  cursor: tag_t;
begin
  if lists[k].empty then
    return order[k].length = 0;
  end;
  if order[k].length = 0 then
    return false;
  end;
  cursor := lists[k].head;
  position := 0;
  while position < order[k].length - 1 do
    if cursor != order[k].tags[position] | cursor = lists[k].tail then
      return false;
    end;
    cursor := retire[cursor].next;
    position := position + 1;
  end;
  return cursor = order[k].tags[position] & cursor = lists[k].tail;
end;

function in_order(t: tag_t): boolean;
begin
  return exists k: class_t do
    exists i: position_t do
      i < order[k].length & order[k].tags[i] = t
    end
  end;
end;

procedure push_order(k: class_t; t: tag_t);
begin
  order[k].tags[order[k].length] := t;
  order[k].length := order[k].length + 1;
end;

procedure pop_order(k: class_t);
begin
  for i: position_t do
    if i + 1 < order[k].length then
      order[k].tags[i] := order[k].tags[i + 1];
    end;
  end;
  order[k].length := order[k].length - 1;
  undefine order[k].tags[order[k].length];
end;

-- tag closes when its completion is accepted

procedure close_tag(t: tag_t);
begin
  retire[t].open := false;
  retire[t].done := false;
  undefine retire[t].class;
  undefine retire[t].error_bit;
  undefine retire[t].next;
  undefine contexts[t].error_bit;
  undefine requests[t];

  -- whatever is still in flight now belongs to an earlier request
  for d: distance_t do
    for kind: kind_t do
      network[t][d][kind][true] := network[t][d][kind][true] + network[t][d][kind][false];
      network[t][d][kind][false] := 0;
    end;
  end;
end;

-- taken header: context, row and class list

procedure open_tag(t: tag_t; k: class_t; count: count_t; shift: distance_t);
var
  old: array [distance_t] of array [kind_t] of flight_t;
begin
  retire[t].open := true;
  retire[t].class := k;
  retire[t].done := false;
  undefine retire[t].error_bit;
  undefine retire[t].next;

  contexts[t].valid := true;
  contexts[t].count := count;
  contexts[t].error_bit := false;
  for s: segment_t do
    contexts[t].landed[s] := s >= count;
    requests[t].landed[s] := s >= count;
  end;
  requests[t].error_bit := false;

  for d: distance_t do
    for kind: kind_t do
      old[d][kind] := network[t][d][kind][true];
    end;
  end;
  for d: distance_t do
    for kind: kind_t do
      network[t][moved(d, shift)][kind][true] := old[d][kind];
    end;
  end;

  fresh[t] := true;
  push_order(k, t);
end;

-- One cycle of the retire lists: a completion accepted, a header, or both.
-- Both sides are sampled before either update, as the flops would be.

procedure retire_cycle(accept: boolean; post: boolean;
                       t: tag_t; k: class_t; count: count_t; shift: distance_t);
var
  gone: tag_t;
  from: class_t;
  single: boolean;
  successor: tag_t;
  taken: boolean;
  push_empty: boolean;
begin
  taken := post & !retire[t].open;
  push_empty := lists[k].empty;

  if accept then
    gone := cpl_tag;
    from := retire[gone].class;
    if lists[from].head != gone then
      error "completion of a tag that is not the head of its class";
    end;
    if order[from].tags[0] != gone then
      error "completion out of post order";
    end;
    if !retire[gone].done then
      error "completion before its done beat";
    end;
    if retire[gone].error_bit != requests[gone].error_bit then
      error "completion with the wrong error status";
    end;
    single := lists[from].tail = gone;
    if !single then
      successor := retire[gone].next;
    end;

    -- the post sees the completion of its own tag in the same cycle
    if post & gone = t then
      taken := true;
    end;
    if from = k & single then
      push_empty := true;
    end;
  end;

  -- pop
  if accept then
    if single then
      lists[from].empty := true;
      undefine lists[from].head;
      undefine lists[from].tail;
    else
      lists[from].head := successor;
    end;
    pop_order(from);
    close_tag(gone);
    cpl_valid := false;
    undefine cpl_tag;
  end;

  -- push, with the emptying list bypassed
  if taken then
    if push_empty then
      lists[k].head := t;
    else
      retire[lists[k].tail].next := t;
    end;
    lists[k].tail := t;
    lists[k].empty := false;
    open_tag(t, k, count, shift);
  end;
end;

-- accepted response, one placement beat

procedure accept_response(t: tag_t; n: segment_t; kind: kind_t; earlier: boolean);
var
  beat: beat_t;
begin
  if earlier then
    error "response of an earlier request placed in the new one";
  end;
  if !retire[t].open then
    error "response placed for a tag that is not open";
  end;

  if kind != FULL then
    contexts[t].error_bit := true;
    requests[t].error_bit := true;
  end;
  beat.tag := t;
  beat.done := false;
  undefine beat.error_bit;
  if kind != SHORT_SYNDROME then
    if requests[t].landed[n] then
      error "segment landed twice";
    end;
    contexts[t].landed[n] := true;
    requests[t].landed[n] := true;
    if all_landed(t) then
      beat.done := true;
      beat.error_bit := contexts[t].error_bit;
    end;
  end;
  staging[staged] := beat;
  staged := staged + 1;
end;

-- start

startstate
begin
  for t: tag_t do
    for d: distance_t do
      for kind: kind_t do
        for earlier: boolean do
          network[t][d][kind][earlier] := 0;
        end;
      end;
    end;
    fresh[t] := false;

    undefine contexts[t];
    contexts[t].valid := false;

    undefine retire[t];
    retire[t].open := false;
    retire[t].done := false;

    undefine requests[t];
  end;
  in_flight := 0;

  for k: class_t do
    undefine lists[k];
    lists[k].empty := true;
    undefine order[k];
    order[k].length := 0;
  end;

  undefine staging;
  staged := 0;

  cpl_valid := false;
  undefine cpl_tag;
end;

-- requester posts

ruleset t: tag_t; k: class_t; count: count_t; shift: distance_t do
  rule "post"
    !retire[t].open & post_allowed(t, count, shift)
  ==>
  begin
    retire_cycle(false, true, t, k, count, shift);
  end;

  rule "post with a completion"
    cpl_valid & (!retire[t].open | cpl_tag = t) & post_allowed(t, count, shift)
  ==>
  begin
    retire_cycle(true, true, t, k, count, shift);
  end;
end;

-- A post of an open tag is consumed and changes nothing. Its requester broke
-- its contract, so it sends no responses. A bad count behaves the same way.
ruleset t: tag_t; k: class_t do
  rule "post rejected"
    retire[t].open
  ==>
  begin
    retire_cycle(false, true, t, k, 1, 0);
  end;
end;

-- two cycles after the header, responses of the tag are judged against it

ruleset t: tag_t do
  rule "post window closes"
    fresh[t]
  ==>
  begin
    fresh[t] := false;
  end;
end;

-- requester sends a response for an open request, copies allowed

ruleset t: tag_t; s: segment_t; kind: kind_t do
  rule "send response"
    retire[t].open & !fresh[t] & s < contexts[t].count & in_flight < NETWORK_DEPTH
  ==>
  begin
    network[t][s][kind][false] := network[t][s][kind][false] + 1;
    in_flight := in_flight + 1;
  end;
end;

-- a response arrives in any order, when a credit is free

ruleset t: tag_t; d: distance_t; kind: kind_t; earlier: boolean do
  rule "response arrives"
    network[t][d][kind][earlier] > 0 & staged < STAGING_DEPTH
  ==>
  begin
    network[t][d][kind][earlier] := network[t][d][kind][earlier] - 1;
    in_flight := in_flight - 1;

    -- stale and duplicate responses are dropped whole
    if contexts[t].valid & !fresh[t] & d < contexts[t].count then
      if !contexts[t].landed[d] then
        accept_response(t, d, kind, earlier);
      end;
    end;
  end;
end;

-- host takes the oldest placement beat

rule "host takes beat"
  staged > 0
==>
var
  beat: beat_t;
begin
  beat := staging[0];
  for i: staging_index_t do
    if i + 1 < staged then
      staging[i] := staging[i + 1];
    end;
  end;
  staged := staged - 1;
  undefine staging[staged];

  if beat.done then
    if !retire[beat.tag].open then
      error "done beat for a tag that is not open";
    end;
    if retire[beat.tag].done then
      error "second done beat for one request";
    end;
    if exists s: segment_t do !requests[beat.tag].landed[s] end then
      error "done beat before every segment landed";
    end;
    retire[beat.tag].done := true;
    retire[beat.tag].error_bit := beat.error_bit;
  end;
end;

-- oldest done tag of a class is offered, one completion at a time

ruleset k: class_t do
  rule "completion offered"
    !cpl_valid & !lists[k].empty & retire[lists[k].head].done
  ==>
  begin
    cpl_valid := true;
    cpl_tag := lists[k].head;
  end;
end;

rule "completion accepted"
  cpl_valid
==>
begin
  retire_cycle(true, false, cpl_tag, retire[cpl_tag].class, 1, 0);
end;

-- properties

invariant "class lists hold their tags in post order"
  forall k: class_t do list_matches(k) end;

invariant "open tags are listed once"
  forall t: tag_t do retire[t].open = in_order(t) end;

invariant "a done tag is open with every segment landed"
  forall t: tag_t do retire[t].done -> (retire[t].open & all_landed(t)) end;

invariant "a closed request keeps its landed bits"
  forall t: tag_t do
    (contexts[t].valid & !retire[t].open) -> all_landed(t)
  end;

invariant "the offered completion is done and oldest"
  cpl_valid -> (retire[cpl_tag].done & lists[retire[cpl_tag].class].head = cpl_tag);

liveness "every request retires"
  forall t: tag_t do !retire[t].open end;
