// Random request and response traffic that keeps to the requester's contract
package rru_traffic_pkg;

  localparam int TAGS = 128;
  localparam int MAX_POST_BEATS = 17;

  typedef struct {
    bit [127:0] beat[MAX_POST_BEATS];
    int         beats;
    int         tag;
    longint     at_cycle;
    int         gap;
  } post_item_t;

  typedef struct {
    bit [6:0]  tag;
    bit [23:0] psn;
    bit [12:0] len;
    bit [2:0]  syndrome;
    int        beats;
    longint    at_cycle;
    int        gap;
    bit        retransmit;
    bit        late_copy;
  } rsp_item_t;

  function automatic int beats_for(int len);
    return (len == 0) ? 1 : (len + 63) / 64;
  endfunction

  function automatic int post_beats_for(int segments);
    return (segments == 0) ? 1 : 1 + (segments + 2) / 4;
  endfunction

  function automatic bit [31:0] random_word();
    return $urandom();
  endfunction

  // Header and offset beats of one post; offsets beyond the list are random.
  function automatic post_item_t make_post(int tag, int class_number, int segments, bit [23:0] psn,
                                           bit [55:0] key, bit [31:0] offsets[32]);
    post_item_t p;
    p.tag = tag;
    p.at_cycle = 0;
    p.gap = 0;
    p.beats = post_beats_for(segments);
    for (int i = 0; i < MAX_POST_BEATS; i++)
      p.beat[i] = {$urandom(), $urandom(), $urandom(), $urandom()};
    p.beat[0] = {offsets[0], key, psn, 6'(segments), 3'(class_number), 7'(tag)};
    for (int k = 1; k < p.beats; k++)
      for (int i = 0; i < 4; i++)
        if (4 * k - 3 + i < 32)
          p.beat[k][32*i +: 32] = offsets[4*k - 3 + i];
    return p;
  endfunction

  function automatic rsp_item_t make_response(int tag, bit [23:0] psn, int len, int beats = -1,
                                              int syndrome = 0);
    rsp_item_t r;
    r.tag = tag;
    r.psn = psn;
    r.len = len;
    r.syndrome = syndrome;
    r.beats = (beats < 0) ? beats_for(len) : beats;
    r.at_cycle = 0;
    r.gap = 0;
    r.retransmit = 0;
    r.late_copy = 0;
    return r;
  endfunction

  class rru_traffic;

    // mix, in percent unless noted
    int one_beat_pct = 50;
    int max_len = 1024;
    int max_segments = 8;
    int max_tags = TAGS;
    int tag_stride = 1;
    int class_mask = 8'hFF;
    int post_pct = 100;
    int duplicate_pct = 0;
    int late_pct = 0;
    int stale_pct = 0;
    int zero_pct = 0;
    int short_pct = 0;
    int surplus_pct = 0;
    int syndrome_pct = 0;
    int bad_post_pct = 0;
    int offset_0x20_pct = 10;
    int response_gap_pct = 0;

    bit running = 0;
    bit stopping = 0;

    typedef enum int {FREE, QUEUED, POSTED} tag_state_t;
    tag_state_t state[TAGS];
    bit         reserved[TAGS];
    bit [23:0]  next_psn[TAGS];
    bit [23:0]  base[TAGS];
    int         segments[TAGS];
    int         lengths[TAGS][32];
    int         in_use = 0;

    rsp_item_t  held[TAGS][$];
    rsp_item_t  pool[$];
    int         posts = 0;
    int         responses = 0;

    function new();
      for (int t = 0; t < TAGS; t++) begin
        state[t] = FREE;
        reserved[t] = 0;
        next_psn[t] = $urandom();
      end
    endfunction

    function void reset_state();
      for (int t = 0; t < TAGS; t++) begin
        state[t] = FREE;
        held[t].delete();
      end
      pool.delete();
      in_use = 0;
    endfunction

    function bit chance(int pct);
      return $urandom_range(99) < pct;
    endfunction

    function int random_length();
      if (chance(one_beat_pct))
        return $urandom_range(64, 1);
      return $urandom_range(max_len, 65);
    endfunction

    function bit [31:0] random_offset();
      bit [31:0] offset;
      offset = $urandom();
      if (chance(offset_0x20_pct))
        offset[5:0] = 6'h20;
      return offset;
    endfunction

    function int pick_free_tag();
      int start;
      start = $urandom_range(TAGS - 1);
      for (int i = 0; i < TAGS; i++) begin
        int tag;
        tag = (start + i) % TAGS;
        if (tag % tag_stride == 0 && state[tag] == FREE && !reserved[tag])
          return tag;
      end
      return -1;
    endfunction

    // Any tag that the directed part of a run has not kept for itself
    function int random_tag();
      int tag;
      do
        tag = $urandom_range(TAGS - 1);
      while (reserved[tag]);
      return tag;
    endfunction

    function int pick_class();
      int c;
      do
        c = $urandom_range(7);
      while (!class_mask[c]);
      return c;
    endfunction

    // A new post, when a tag is free. Responses are held until the post is taken.
    function bit next_post(output post_item_t p);
      int tag;
      int count;
      bit [31:0] offsets[32];
      bit [55:0] key;
      if (!running || stopping || in_use >= max_tags || !chance(post_pct))
        return 0;

      // A rejected post: a bad count, or a tag whose request cannot complete before it
      if (chance(bad_post_pct)) begin
        tag = random_tag();
        count = chance(50) ? 0 : $urandom_range(63, 33);
        if (state[tag] == QUEUED || (state[tag] == POSTED && unsent(tag)))
          count = $urandom_range(32, 1);
        foreach (offsets[i])
          offsets[i] = $urandom();
        p = make_post(tag, pick_class(), count, $urandom(), {$urandom(), $urandom()}, offsets);
        p.tag = -1;
        return 1;
      end

      tag = pick_free_tag();
      if (tag < 0)
        return 0;
      count = $urandom_range(max_segments, 1);
      foreach (offsets[i])
        offsets[i] = random_offset();
      key = {$urandom(), $urandom()};
      base[tag] = next_psn[tag];
      segments[tag] = count;
      next_psn[tag] = next_psn[tag] + 24'(count + $urandom_range(1000, 40));
      p = make_post(tag, pick_class(), count, base[tag], key, offsets);
      state[tag] = QUEUED;
      in_use++;
      posts++;

      for (int n = 0; n < count; n++) begin
        rsp_item_t r;
        int len;
        len = random_length();
        lengths[tag][n] = len;
        if (chance(short_pct) && beats_for(len) > 1) begin
          r = make_response(tag, base[tag] + 24'(n), len, $urandom_range(beats_for(len) - 1, 1),
                            chance(syndrome_pct) ? $urandom_range(7, 1) : 0);
          held[tag].push_back(r);
        end
        r = make_response(tag, base[tag] + 24'(n), len, -1, chance(syndrome_pct) ? $urandom_range(7, 1) : 0);
        if (chance(surplus_pct))
          r.beats += $urandom_range(3, 1);
        r.retransmit = 1;
        held[tag].push_back(r);
      end
      return 1;
    endfunction

    // The post's last beat was taken at cycle: its responses may start two cycles later.
    function void post_taken(int tag, longint cycle);
      if (tag < 0 || state[tag] != QUEUED)
        return;
      state[tag] = POSTED;
      foreach (held[tag][i]) begin
        held[tag][i].at_cycle = cycle + 2;
        pool.push_back(held[tag][i]);
      end
      held[tag].delete();
    endfunction

    function void completion_taken(int tag, longint cycle);
      if (state[tag] != POSTED)
        return;
      state[tag] = FREE;
      in_use--;
      if (running && chance(late_pct)) begin
        rsp_item_t r;
        int n;
        n = $urandom_range(segments[tag] - 1);
        r = make_response(tag, base[tag] + 24'(n), lengths[tag][n]);
        r.at_cycle = cycle + $urandom_range(6);
        pool.push_back(r);
      end
    endfunction

    // The next response for the stream; extra stale, zero-length and duplicate ones are mixed in.
    function bit next_response(longint cycle, output rsp_item_t r);
      int ready[$];
      int pick;
      if (!running)
        return 0;

      if (!stopping && chance(stale_pct)) begin
        int tag;
        tag = random_tag();
        r = make_response(tag, next_psn[tag] + 24'($urandom_range(100000, 5000)), random_length(), -1,
                          chance(syndrome_pct) ? $urandom_range(7, 1) : 0);
        return 1;
      end
      if (!stopping && chance(zero_pct)) begin
        int tag;
        tag = random_tag();
        r = make_response(tag, base[tag] + 24'($urandom_range(3)), 0, $urandom_range(3, 1),
                          chance(50) ? $urandom_range(7, 1) : 0);
        return 1;
      end

      foreach (pool[i])
        if (pool[i].at_cycle <= cycle)
          ready.push_back(i);
      if (ready.size() == 0)
        return 0;
      pick = ready[$urandom_range(ready.size() - 1)];
      r = pool[pick];
      pool.delete(pick);
      if (chance(response_gap_pct))
        r.gap = $urandom_range(4, 1);
      responses++;

      if (r.retransmit && chance(duplicate_pct)) begin
        rsp_item_t copy;
        copy = r;
        copy.retransmit = 0;
        copy.beats = beats_for(copy.len);
        copy.syndrome = chance(syndrome_pct) ? $urandom_range(7, 1) : 0;
        pool.push_back(copy);
      end
      return 1;
    endfunction

    function bit unsent(int tag);
      foreach (pool[i])
        if (pool[i].tag == tag && pool[i].retransmit)
          return 1;
      return 0;
    endfunction

    function bit idle();
      return in_use == 0 && pool.size() == 0;
    endfunction

    function int pending();
      return pool.size();
    endfunction

  endclass

endpackage
