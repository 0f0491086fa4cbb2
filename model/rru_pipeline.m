-- Valerian-RRU bank pipeline model, one rule firing per clock cycle

const
  TAG_COUNT: 1;
  SEGMENTS: 2;
  PSN_SPACE: 3;

  -- Syndromes, short and zero-length responses. With two tags they multiply
  -- the states past five minutes of checking, so that run leaves them out.
  EVERY_RESPONSE: true;

  -- The error bit is kept in the row word, so the same-tag bypass carries it.
  -- Set it to false to keep it in the context, read in the input stage.
  ERROR_IN_ROW: true;

  -- A header's row write is forwarded to the pre-read like a response's.
  POST_FORWARD: true;

type
  tag_t: scalarset(TAG_COUNT);
  psn_t: 0..PSN_SPACE - 1;
  segment_t: 0..SEGMENTS - 1;
  count_t: 1..SEGMENTS;
  generation_t: 0..1;

  kind_t: enum { ONE_BEAT, TWO_BEATS, SHORT, ZERO };
  verdict_t: enum { ACCEPTED, DUPLICATE, STALE, DROPPED_ZERO };

  row_t: record
    landed: array [segment_t] of boolean;
    error_bit: boolean;
  end;

  context_t: record
    valid: boolean;
    base: psn_t;
    count: count_t;
    error_bit: boolean;
    generation: generation_t;
  end;

  response_beat_t: record
    valid: boolean;
    first: boolean;
    last: boolean;
    short: boolean;
    zero: boolean;
    tag: tag_t;
    psn: psn_t;
    syndrome: boolean;
    -- a header of the tag was presented in this cycle or the one before
    window: boolean;
    -- every beat of the tag's post was presented two cycles before or earlier
    settled: boolean;
  end;

  post_beat_t: record
    valid: boolean;
    header: boolean;
    tag: tag_t;
    base: psn_t;
    count: count_t;
    generation: generation_t;
  end;

  -- bank context register: the beat and what the input stage found for it
  loop_beat_t: record
    beat: response_beat_t;
    in_window: boolean;
    segment: segment_t;
    row: row_t;
    offset: generation_t;
    context_error: boolean;
    generation: generation_t;
    met: boolean;
  end;

  row_write_t: record
    valid: boolean;
    tag: tag_t;
    row: row_t;
  end;

  held_t: record
    valid: boolean;
    tag: tag_t;
    verdict: verdict_t;
    segment: segment_t;
    generation: generation_t;
  end;

  sending_t: record
    valid: boolean;
    tag: tag_t;
    psn: psn_t;
    syndrome: boolean;
    settled: boolean;
  end;

  posting_t: record
    valid: boolean;
    tag: tag_t;
  end;

  outcome_t: record
    verdict: verdict_t;
    placed: boolean;
    landed: boolean;
    done: boolean;
    error_bit: boolean;
  end;

var
  -- bank tables
  contexts: array [tag_t] of context_t;
  rows: array [tag_t] of row_t;
  offsets: array [tag_t] of array [segment_t] of generation_t;

  -- pipeline registers
  input_response: response_beat_t;
  input_post: post_beat_t;
  loop_response: loop_beat_t;
  loop_post: post_beat_t;
  response_write: row_write_t;
  post_write: row_write_t;
  held: held_t;

  -- reference, applied whole in loop order
  reference_contexts: array [tag_t] of context_t;
  reference_rows: array [tag_t] of row_t;
  reference_held: held_t;

  -- requester
  sending: sending_t;
  posting: posting_t;
  generation: array [tag_t] of generation_t;
  header_last_cycle: array [tag_t] of boolean;
  post_last_cycle: array [tag_t] of boolean;

-- functions

function segment_of(psn: psn_t; base: psn_t): psn_t;
begin
  return (psn + PSN_SPACE - base) % PSN_SPACE;
end;

function complete(row: row_t): boolean;
begin
  return forall s: segment_t do row.landed[s] end;
end;

function fresh_row(count: count_t; with_error: boolean): row_t;
var
  row: row_t;
begin
  undefine row;
  for s: segment_t do
    row.landed[s] := s >= count;
  end;
  if with_error then
    row.error_bit := false;
  end;
  return row;
end;

procedure clear_beat(var beat: response_beat_t);
begin
  undefine beat;
  beat.valid := false;
end;

procedure clear_post(var beat: post_beat_t);
begin
  undefine beat;
  beat.valid := false;
end;

procedure clear_write(var write: row_write_t);
begin
  undefine write;
  write.valid := false;
end;

procedure clear_held(var register: held_t);
begin
  undefine register;
  register.valid := false;
end;

-- same-tag bypass of the row pre-read
function bypassed(t: tag_t; read: row_t): row_t;
begin
  if response_write.valid & response_write.tag = t then
    return response_write.row;
  end;
  if POST_FORWARD & post_write.valid & post_write.tag = t then
    return post_write.row;
  end;
  return read;
end;

function landed_before(t: tag_t; read: row_t; n: segment_t): boolean;
var
  row: row_t;
begin
  row := bypassed(t, read);
  return row.landed[n];
end;

-- reference: each event applied whole, in loop order

procedure reference_step(beat: response_beat_t; var outcome: outcome_t);
var
  n: psn_t;
  t: tag_t;
  row: row_t;
begin
  t := beat.tag;
  outcome.placed := false;
  outcome.landed := false;
  outcome.done := false;
  undefine outcome.error_bit;

  if beat.first & beat.zero then
    outcome.verdict := DROPPED_ZERO;
  elsif beat.first then
    if !reference_contexts[t].valid | beat.window then
      outcome.verdict := STALE;
    else
      n := segment_of(beat.psn, reference_contexts[t].base);
      if n >= reference_contexts[t].count then
        outcome.verdict := STALE;
      elsif reference_rows[t].landed[n] then
        outcome.verdict := DUPLICATE;
      else
        outcome.verdict := ACCEPTED;
      end;
    end;
    if !beat.last then
      reference_held.valid := true;
      reference_held.tag := t;
      reference_held.verdict := outcome.verdict;
      if outcome.verdict = ACCEPTED then
        reference_held.segment := n;
      end;
    end;
  else
    outcome.verdict := reference_held.verdict;
    if outcome.verdict = ACCEPTED then
      n := reference_held.segment;
    end;
    clear_held(reference_held);
  end;

  if outcome.verdict = ACCEPTED then
    outcome.placed := true;
    row := reference_rows[t];
    if beat.syndrome then
      row.error_bit := true;
    end;
    if beat.last & !beat.short then
      row.landed[n] := true;
      outcome.landed := true;
      if complete(row) then
        outcome.done := true;
        outcome.error_bit := row.error_bit;
      end;
    end;
    reference_rows[t] := row;
  end;
end;

-- loop stage: same-tag bypass, merge, verdict, completion detect, write-back

procedure loop_step(entry: loop_beat_t; post: post_beat_t;
                    var outcome: outcome_t; var write: row_write_t);
var
  beat: response_beat_t;
  t: tag_t;
  n: segment_t;
  row: row_t;
  error_before: boolean;
  error_after: boolean;
  owner: generation_t;
  first_generation: generation_t;
  header_met: boolean;
begin
  beat := entry.beat;
  t := beat.tag;
  outcome.placed := false;
  outcome.landed := false;
  outcome.done := false;
  undefine outcome.error_bit;
  header_met := post.valid & post.header & post.tag = t;

  -- verdict on the first beat, held for the rest
  if beat.first & beat.zero then
    outcome.verdict := DROPPED_ZERO;
  elsif beat.first then
    -- A header of the tag that wrote while this beat was in the input stage,
    -- or that sits beside it now, makes the context it read an old one.
    if !entry.in_window | entry.met | header_met then
      outcome.verdict := STALE;
    elsif landed_before(t, entry.row, entry.segment) then
      outcome.verdict := DUPLICATE;
    else
      outcome.verdict := ACCEPTED;
      n := entry.segment;
      first_generation := entry.generation;
    end;
    if !beat.last then
      held.valid := true;
      held.tag := t;
      held.verdict := outcome.verdict;
      if outcome.verdict = ACCEPTED then
        held.segment := n;
        held.generation := first_generation;
      end;
    end;
  else
    outcome.verdict := held.verdict;
    if outcome.verdict = ACCEPTED then
      n := held.segment;
      first_generation := held.generation;
    end;
    clear_held(held);
  end;

  if outcome.verdict = ACCEPTED then
    outcome.placed := true;

    -- the request this beat lands in, after a header in the loop
    if header_met then
      owner := post.generation;
    else
      owner := contexts[t].generation;
    end;
    if first_generation != owner then
      error "response accepted into a request posted after its context read";
    end;
    if beat.settled & entry.offset != owner then
      error "beat placed with the offset of another post";
    end;

    row := bypassed(t, entry.row);
    if ERROR_IN_ROW then
      error_before := row.error_bit;
    else
      error_before := entry.context_error;
    end;
    error_after := error_before | beat.syndrome;

    if beat.last & !beat.short then
      row.landed[n] := true;
      outcome.landed := true;
      if complete(row) then
        outcome.done := true;
        outcome.error_bit := error_after;
      end;
    end;

    -- write back on a new bit or a new error
    if ERROR_IN_ROW then
      row.error_bit := error_after;
    elsif error_after & !error_before then
      contexts[t].error_bit := true;
    end;
    if outcome.landed | (ERROR_IN_ROW & error_after & !error_before) then
      rows[t] := row;
      write.valid := true;
      write.tag := t;
      write.row := row;
    end;
  end;
end;

-- Keep each posted tag's PSNs relative to its base and its generations
-- relative to its current post, so equal states are stored once.

procedure normalize(t: tag_t);
var
  shift: psn_t;
begin
  if !contexts[t].valid then
    return;
  end;

  shift := contexts[t].base;
  if shift != 0 then
    contexts[t].base := 0;
    reference_contexts[t].base := segment_of(reference_contexts[t].base, shift);
    if input_response.valid & input_response.tag = t & !input_response.zero then
      input_response.psn := segment_of(input_response.psn, shift);
    end;
    if loop_response.beat.valid & loop_response.beat.tag = t & !loop_response.beat.zero then
      loop_response.beat.psn := segment_of(loop_response.beat.psn, shift);
    end;
    if sending.valid & sending.tag = t then
      sending.psn := segment_of(sending.psn, shift);
    end;
    if input_post.valid & input_post.header & input_post.tag = t then
      input_post.base := segment_of(input_post.base, shift);
    end;
    if loop_post.valid & loop_post.header & loop_post.tag = t then
      loop_post.base := segment_of(loop_post.base, shift);
    end;
  end;

  if contexts[t].generation = 1 then
    contexts[t].generation := 0;
    generation[t] := 1 - generation[t];
    for s: segment_t do
      if !isundefined(offsets[t][s]) then
        offsets[t][s] := 1 - offsets[t][s];
      end;
    end;
    if loop_response.beat.valid & loop_response.beat.tag = t then
      if !isundefined(loop_response.generation) then
        loop_response.generation := 1 - loop_response.generation;
      end;
      if !isundefined(loop_response.offset) then
        loop_response.offset := 1 - loop_response.offset;
      end;
    end;
    if held.valid & held.tag = t & !isundefined(held.generation) then
      held.generation := 1 - held.generation;
    end;
    if input_post.valid & input_post.tag = t then
      input_post.generation := 1 - input_post.generation;
    end;
    if loop_post.valid & loop_post.tag = t then
      loop_post.generation := 1 - loop_post.generation;
    end;
  end;
end;

-- start

startstate
begin
  for t: tag_t do
    undefine contexts[t];
    contexts[t].valid := false;
    undefine rows[t];
    undefine offsets[t];
    undefine reference_contexts[t];
    reference_contexts[t].valid := false;
    undefine reference_rows[t];
    generation[t] := 0;
    header_last_cycle[t] := false;
    post_last_cycle[t] := false;
  end;
  clear_beat(input_response);
  clear_post(input_post);
  undefine loop_response;
  loop_response.beat.valid := false;
  clear_post(loop_post);
  clear_write(response_write);
  clear_write(post_write);
  clear_held(held);
  clear_held(reference_held);
  undefine sending;
  sending.valid := false;
  undefine posting;
  posting.valid := false;
end;

-- one clock edge of the bank

procedure clock(response: response_beat_t; post: post_beat_t);
var
  expected: outcome_t;
  actual: outcome_t;
  next_loop: loop_beat_t;
  next_response_write: row_write_t;
  next_post_write: row_write_t;
  t: tag_t;
  n: psn_t;
begin
  -- input stage reads the tables as they stand at the start of the cycle
  undefine next_loop;
  next_loop.beat := input_response;
  if input_response.valid & !input_response.zero then
    t := input_response.tag;
    next_loop.met := loop_post.valid & loop_post.header & loop_post.tag = t;
    next_loop.in_window := false;
    if contexts[t].valid then
      n := segment_of(input_response.psn, contexts[t].base);
      if n < contexts[t].count then
        next_loop.in_window := true;
        next_loop.segment := n;
        next_loop.row := rows[t];
        next_loop.generation := contexts[t].generation;
        if !ERROR_IN_ROW then
          next_loop.context_error := contexts[t].error_bit;
        end;
        if !isundefined(offsets[t][n]) then
          next_loop.offset := offsets[t][n];
        end;
      end;
    end;
  end;

  -- reference, header first
  if loop_post.valid & loop_post.header then
    t := loop_post.tag;
    reference_contexts[t].valid := true;
    reference_contexts[t].base := loop_post.base;
    reference_contexts[t].count := loop_post.count;
    reference_rows[t] := fresh_row(loop_post.count, true);
  end;

  -- loop stage against the reference
  clear_write(next_response_write);
  if loop_response.beat.valid then
    reference_step(loop_response.beat, expected);
    loop_step(loop_response, loop_post, actual, next_response_write);
    if actual.verdict != expected.verdict then
      error "verdict differs from the reference";
    end;
    if actual.placed != expected.placed | actual.landed != expected.landed then
      error "placement or landing differs from the reference";
    end;
    if actual.done != expected.done then
      error "completion differs from the reference";
    end;
    if actual.done & actual.error_bit != expected.error_bit then
      error "error status differs from the reference";
    end;
  end;

  -- post write in the loop stage, beside the response beat
  clear_write(next_post_write);
  if loop_post.valid then
    t := loop_post.tag;
    if loop_post.header then
      contexts[t].valid := true;
      contexts[t].base := loop_post.base;
      contexts[t].count := loop_post.count;
      if !ERROR_IN_ROW then
        contexts[t].error_bit := false;
      end;
      contexts[t].generation := loop_post.generation;
      rows[t] := fresh_row(loop_post.count, ERROR_IN_ROW);
      next_post_write.valid := true;
      next_post_write.tag := t;
      next_post_write.row := rows[t];
      undefine offsets[t];
      offsets[t][0] := loop_post.generation;
    else
      offsets[t][1] := loop_post.generation;
    end;
  end;

  -- registers move on
  response_write := next_response_write;
  post_write := next_post_write;
  loop_response := next_loop;
  loop_post := input_post;
  input_response := response;
  input_post := post;

  for u: tag_t do
    normalize(u);
  end;
end;

-- requester

function header_allowed(t: tag_t; base: psn_t): boolean;
begin
  -- the top takes a header only once the tag's last request is complete
  return !posting.valid &
         !(input_post.valid & input_post.header & input_post.tag = t) &
         !(loop_post.valid & loop_post.header & loop_post.tag = t) &
         (reference_contexts[t].valid -> complete(reference_rows[t])) &
         -- before its first post every response of the tag is stale
         (!reference_contexts[t].valid -> base = 0);
end;

function first_beat(kind: kind_t; t: tag_t; psn: psn_t; syndrome: boolean): response_beat_t;
var
  beat: response_beat_t;
begin
  undefine beat;
  beat.valid := true;
  beat.first := true;
  beat.last := kind != TWO_BEATS;
  beat.short := kind = SHORT;
  beat.zero := kind = ZERO;
  beat.tag := t;
  beat.syndrome := syndrome;
  if kind != ZERO then
    beat.psn := psn;
  end;
  return beat;
end;

function second_beat(): response_beat_t;
var
  beat: response_beat_t;
begin
  undefine beat;
  beat.valid := true;
  beat.first := false;
  beat.last := true;
  beat.short := false;
  beat.zero := false;
  beat.tag := sending.tag;
  beat.psn := sending.psn;
  beat.syndrome := sending.syndrome;
  beat.settled := sending.settled;
  return beat;
end;

function no_beat(): response_beat_t;
var
  beat: response_beat_t;
begin
  clear_beat(beat);
  return beat;
end;

function header_beat(t: tag_t; base: psn_t; count: count_t): post_beat_t;
var
  beat: post_beat_t;
begin
  beat.valid := true;
  beat.header := true;
  beat.tag := t;
  beat.base := base;
  beat.count := count;
  beat.generation := 1 - generation[t];
  return beat;
end;

function offset_beat(): post_beat_t;
var
  beat: post_beat_t;
begin
  undefine beat;
  beat.valid := true;
  beat.header := false;
  beat.tag := posting.tag;
  beat.generation := generation[posting.tag];
  return beat;
end;

function no_post(): post_beat_t;
var
  beat: post_beat_t;
begin
  clear_post(beat);
  return beat;
end;

-- One cycle: the requester presents at most one response beat and at most
-- one post beat, then the bank clocks.
procedure cycle(response: response_beat_t; post: post_beat_t);
var
  beat: response_beat_t;
  header_now: array [tag_t] of boolean;
  post_now: array [tag_t] of boolean;
  t: tag_t;
begin
  for u: tag_t do
    header_now[u] := false;
    post_now[u] := false;
  end;

  if post.valid then
    t := post.tag;
    post_now[t] := true;
    if post.header then
      header_now[t] := true;
      generation[t] := post.generation;
      if post.count > 1 then
        posting.valid := true;
        posting.tag := t;
      end;
    else
      undefine posting;
      posting.valid := false;
    end;
  end;

  beat := response;
  if beat.valid then
    t := beat.tag;
    if beat.first then
      beat.window := header_now[t] | header_last_cycle[t];
      beat.settled := !post_now[t] & !post_last_cycle[t] &
                      !(posting.valid & posting.tag = t);
      if !beat.last then
        sending.valid := true;
        sending.tag := t;
        sending.psn := beat.psn;
        sending.syndrome := beat.syndrome;
        sending.settled := beat.settled;
      end;
    else
      undefine sending;
      sending.valid := false;
    end;
  end;

  for u: tag_t do
    header_last_cycle[u] := header_now[u];
    post_last_cycle[u] := post_now[u];
  end;

  clock(beat, post);
end;

-- A two-beat response ends in a later cycle, with idle cycles allowed
-- between its beats. A zero-length response has no PSN or syndrome.

function response_allowed(kind: kind_t; psn: psn_t; syndrome: boolean): boolean;
begin
  if !EVERY_RESPONSE then
    return (kind = ONE_BEAT | kind = TWO_BEATS) & !syndrome;
  end;
  return kind = ZERO -> (psn = 0 & !syndrome);
end;

ruleset kind: kind_t; t: tag_t; psn: psn_t; syndrome: boolean do
  rule "new response"
    !sending.valid & response_allowed(kind, psn, syndrome)
  ==>
  begin
    cycle(first_beat(kind, t, psn, syndrome), no_post());
  end;

  rule "new response, offset beat"
    !sending.valid & response_allowed(kind, psn, syndrome) & posting.valid
  ==>
  begin
    cycle(first_beat(kind, t, psn, syndrome), offset_beat());
  end;

  ruleset post_tag: tag_t; base: psn_t; count: count_t do
    rule "new response, header"
      !sending.valid & response_allowed(kind, psn, syndrome) &
      header_allowed(post_tag, base)
    ==>
    begin
      cycle(first_beat(kind, t, psn, syndrome), header_beat(post_tag, base, count));
    end;
  end;
end;

rule "second beat"
  sending.valid
==>
begin
  cycle(second_beat(), no_post());
end;

rule "second beat, offset beat"
  sending.valid & posting.valid
==>
begin
  cycle(second_beat(), offset_beat());
end;

rule "idle"
  true
==>
begin
  cycle(no_beat(), no_post());
end;

rule "idle, offset beat"
  posting.valid
==>
begin
  cycle(no_beat(), offset_beat());
end;

ruleset post_tag: tag_t; base: psn_t; count: count_t do
  rule "second beat, header"
    sending.valid & header_allowed(post_tag, base)
  ==>
  begin
    cycle(second_beat(), header_beat(post_tag, base, count));
  end;

  rule "idle, header"
    header_allowed(post_tag, base)
  ==>
  begin
    cycle(no_beat(), header_beat(post_tag, base, count));
  end;
end;

-- properties

invariant "contexts agree with the reference"
  forall t: tag_t do
    contexts[t].valid = reference_contexts[t].valid &
    (contexts[t].valid ->
      (contexts[t].base = reference_contexts[t].base &
       contexts[t].count = reference_contexts[t].count))
  end;

invariant "rows agree with the reference"
  forall t: tag_t do
    contexts[t].valid ->
      ((forall s: segment_t do rows[t].landed[s] = reference_rows[t].landed[s] end) &
       (ERROR_IN_ROW -> rows[t].error_bit = reference_rows[t].error_bit) &
       (!ERROR_IN_ROW -> contexts[t].error_bit = reference_rows[t].error_bit))
  end;
