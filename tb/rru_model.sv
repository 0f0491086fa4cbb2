// Reference model of rru_top at its ports, fed with the handshakes the bench observes
package rru_model_pkg;

  localparam int TAGS = 128;
  localparam int CLASSES = 8;
  localparam int MAX_SEGMENTS = 32;
  localparam int STAGING_ENTRIES = 64;
  localparam int PLACEMENT_LATENCY = 11;

  // counter numbers, in register order
  localparam int DUP_COUNT = 0;
  localparam int STALE_COUNT = 4;
  localparam int SYNDROME_COUNT = 8;
  localparam int FRAMING_COUNT = 9;
  localparam int POST_ERROR_COUNT = 10;
  localparam int COUNTERS = 11;

  localparam bit [31:0] ID_VALUE = 32'h5252_5501;
  localparam bit [31:0] CONFIG_VALUE = {8'd8, 8'd64, 8'd4, 8'd32};

  typedef enum int {ACCEPTED, DUPLICATE, STALE, ZERO_LENGTH} verdict_t;

  typedef struct {
    bit [511:0] data;
    bit [63:0]  strb;
    bit [31:0]  offset;
    bit         last;
    bit [55:0]  key;
    bit         done;
    bit [6:0]   tag;
    longint     rsp_cycle;
    longint     accept_cycle;
    int         beat;
    bit         breach;
  } placement_t;

  // Events of a contract breach count under one reading only. SPEC_READING judges the late
  // copy against the repost as the segment and verdict rules read, and STALE_READING drops it.
  localparam int CERTAIN = 0;
  localparam int SPEC_READING = 1;
  localparam int STALE_READING = 2;

  typedef struct {
    int      id;
    realtime at;
    realtime margin;
    int      reading;
  } count_event_t;

  // A clear window: the clear took effect somewhere in [begin_time, end_time].
  typedef struct {
    realtime begin_time;
    realtime end_time;
    bit      core_reset;
  } epoch_t;

  class rru_model;

    realtime clk_period;
    realtime visibility;

    // request contexts
    bit         posted[TAGS];
    bit         open[TAGS];
    bit [23:0]  base_psn[TAGS];
    int         count[TAGS];
    bit [2:0]   class_of[TAGS];
    bit [55:0]  key[TAGS];
    bit         error[TAGS];
    bit [31:0]  landed[TAGS];
    bit         complete[TAGS];
    bit         done[TAGS];
    longint     done_cycle[TAGS];
    longint     header_cycle[TAGS];
    bit [31:0]  offset[TAGS][MAX_SEGMENTS];
    longint     offset_cycle[TAGS][MAX_SEGMENTS];

    // retirement
    int         class_list[CLASSES][$];
    int         last_class;
    longint     last_accept_cycle;
    bit         offered;
    bit [31:0]  offered_data;

    // post parser
    int         post_beats_left;
    bit         post_rejected;
    int         post_tag;
    int         post_segment;

    // response framing
    bit         in_response;
    verdict_t   verdict;
    bit [6:0]   rsp_tag;
    bit [12:0]  rsp_len;
    int         rsp_segment;
    bit [31:0]  rsp_offset;
    int         expected_beats;
    int         beat;
    bit         framing_seen;
    longint     first_cycle;
    bit         rsp_breach;

    // Contract breach: a late copy of an old response of breach_tag met its repost at the
    // same base PSN. Until the copy's slot reaches the placement port we allow both readings,
    // and the tag's state under the stale reading is kept here.
    bit         breach_open;
    int         breach_tag;
    bit [31:0]  breach_landed;
    bit         breach_complete;
    bit         breach_error;
    int         breach_beats;
    int         breach_event;
    int         breach_landings = 0;
    int         breach_drops = 0;

    // placements in flight, and credits held by kept beats
    placement_t expected[$];
    int         kept_in_unit;

    // counters
    // one flat queue: Verilator loses pushes to arrays of queues holding reals
    count_event_t events[$];
    epoch_t       epochs[$];

    // statistics
    int         placed_beats = 0;
    int         completions = 0;
    int         verdicts[4] = '{default: 0};

    function new(realtime clk_period_ns, realtime apb_period_ns);
      clk_period = clk_period_ns;
      visibility = 8 * clk_period_ns + 2 * apb_period_ns;
      epochs.push_back('{begin_time: -1.0e9, end_time: -1.0e9, core_reset: 1});
      core_reset(0.0, 0);
    endfunction

    // Core reset: every register state goes, the SRAM contents stay.
    function void core_reset(realtime now, longint cycle);
      for (int t = 0; t < TAGS; t++) begin
        posted[t] = 0;
        open[t] = 0;
        landed[t] = 0;
        complete[t] = 0;
        done[t] = 0;
        error[t] = 0;
      end
      for (int c = 0; c < CLASSES; c++)
        class_list[c].delete();
      last_class = CLASSES - 1;
      last_accept_cycle = cycle;
      offered = 0;
      post_beats_left = 0;
      in_response = 0;
      expected.delete();
      kept_in_unit = 0;
      breach_open = 0;
      breach_beats = 0;
      if (now > 0.0)
        epochs.push_back('{begin_time: now, end_time: now, core_reset: 1});
    endfunction

    function void control_clear(realtime begin_time, realtime end_time);
      epochs.push_back('{begin_time: begin_time, end_time: end_time, core_reset: 0});
    endfunction

    function void record(int id, realtime at, realtime margin, int reading = CERTAIN);
      count_event_t e;
      e.id = id;
      e.at = at;
      e.margin = margin;
      e.reading = reading;
      events.push_back(e);
    endfunction

    // Posts
    function string post_beat(longint cycle, realtime now, bit [127:0] data);
      if (post_beats_left == 0) begin
        int tag;
        int segments;
        tag = data[6:0];
        segments = data[15:10];
        post_tag = tag;
        post_segment = 1;
        post_beats_left = (segments == 0) ? 0 : (segments + 2) / 4;
        post_rejected = (segments == 0) || (segments > MAX_SEGMENTS) || open[tag];
        if (post_rejected) begin
          record(POST_ERROR_COUNT, now, visibility);
          return "";
        end
        posted[tag] = 1;
        open[tag] = 1;
        base_psn[tag] = data[39:16];
        count[tag] = segments;
        class_of[tag] = data[9:7];
        key[tag] = data[95:40];
        error[tag] = 0;
        landed[tag] = 0;
        complete[tag] = 0;
        done[tag] = 0;
        header_cycle[tag] = cycle;
        offset[tag][0] = data[127:96];
        offset_cycle[tag][0] = cycle;
        class_list[data[9:7]].push_back(tag);
        return "";
      end

      for (int i = 0; i < 4; i++) begin
        int segment;
        segment = post_segment + i;
        if (!post_rejected && segment < count[post_tag]) begin
          offset[post_tag][segment] = data[32*i +: 32];
          offset_cycle[post_tag][segment] = cycle;
        end
      end
      post_segment += 4;
      post_beats_left--;
      return "";
    endfunction

    function bit post_idle();
      return post_beats_left == 0;
    endfunction

    // Responses, one accepted beat at a time. late_copy marks a copy that the bench sends in
    // breach of the requester's contract.
    function string response_beat(longint cycle, realtime now, bit [511:0] data, bit tlast,
                                  bit [6:0] tag, bit [23:0] psn, bit [12:0] len, bit [2:0] syndrome,
                                  bit late_copy = 0);
      string message;
      message = "";

      if (!in_response) begin
        in_response = 1;
        rsp_tag = tag;
        rsp_len = len;
        beat = 0;
        framing_seen = 0;
        first_cycle = cycle;
        rsp_breach = 0;
        if (breach_open && tag == breach_tag)
          message = $sformatf("stimulus: response of tag %0d before its late copy was resolved", tag);
        expected_beats = (len == 0) ? 1 : (int'(len) + 63) / 64;
        if (syndrome != 0)
          record(SYNDROME_COUNT, now, visibility);
        if (len == 0) begin
          verdict = ZERO_LENGTH;
          framing_seen = 1;
          record(FRAMING_COUNT, now, visibility);
        end
        else begin
          realtime drop_margin;
          // a drop counts at the placement port, where its first beat would have been placed
          drop_margin = visibility + PLACEMENT_LATENCY * clk_period;
          if (message == "")
            message = judge(cycle, tag, psn);
          if (late_copy && verdict == ACCEPTED && !breach_open && message == "") begin
            open_breach(tag);
            breach_event = events.size();
            record(STALE_COUNT + tag[1:0], now, drop_margin, STALE_READING);
          end
          if (verdict == ACCEPTED && syndrome != 0)
            error[tag] = 1;
          if (verdict == DUPLICATE)
            record(DUP_COUNT + tag[1:0], now, drop_margin);
          if (verdict == STALE)
            record(STALE_COUNT + tag[1:0], now, drop_margin);
        end
        verdicts[verdict]++;
      end

      if (beat >= expected_beats) begin
        if (!framing_seen) begin
          framing_seen = 1;
          record(FRAMING_COUNT, now, visibility);
        end
      end
      else begin
        bit short_end;
        short_end = tlast && beat < expected_beats - 1;
        if (short_end && !framing_seen) begin
          framing_seen = 1;
          record(FRAMING_COUNT, now, visibility);
        end
        if (verdict == ACCEPTED)
          place(cycle, data, tlast, short_end);
      end

      beat++;
      if (tlast)
        in_response = 0;
      return message;
    endfunction

    function void open_breach(bit [6:0] tag);
      breach_open = 1;
      breach_tag = tag;
      breach_landed = landed[tag];
      breach_complete = complete[tag];
      breach_error = error[tag];
      rsp_breach = 1;
    endfunction

    // The copy's first beat reached the port (spec reading) or a later beat came first (stale reading).
    function void resolve_breach(int reading);
      if (reading == SPEC_READING) begin
        events.delete(breach_event);
        foreach (expected[i])
          expected[i].breach = 0;
        breach_landings++;
      end
      else begin
        events[breach_event].reading = CERTAIN;
        while (expected.size() != 0 && expected[0].breach) begin
          void'(expected.pop_front());
          kept_in_unit--;
        end
        landed[breach_tag] = breach_landed;
        complete[breach_tag] = breach_complete;
        error[breach_tag] = breach_error;
        breach_drops++;
      end
      breach_open = 0;
      breach_beats = 0;
    endfunction

    function bit breach_pending();
      return breach_open;
    endfunction

    function string judge(longint cycle, bit [6:0] tag, bit [23:0] psn);
      bit [23:0] segment;
      if (!posted[tag] || cycle - header_cycle[tag] <= 1) begin
        verdict = STALE;
        return "";
      end
      segment = psn - base_psn[tag];
      if (segment >= count[tag]) begin
        verdict = STALE;
        return "";
      end
      rsp_segment = segment;
      if (landed[tag][segment]) begin
        verdict = DUPLICATE;
        return "";
      end
      verdict = ACCEPTED;
      rsp_offset = offset[tag][segment];
      if (cycle - offset_cycle[tag][segment] < 2)
        return $sformatf("stimulus: tag %0d segment %0d used within two cycles of its offset write", tag, segment);
      return "";
    endfunction

    function void place(longint cycle, bit [511:0] data, bit tlast, bit short_end);
      placement_t p;
      int valid_bytes;
      int shift;
      valid_bytes = int'(rsp_len) - 64 * beat;
      if (valid_bytes > 64)
        valid_bytes = 64;
      shift = rsp_offset[5:0];
      p.data = '0;
      p.strb = '0;
      for (int i = 0; i < 64; i++) begin
        int lane;
        lane = (shift + i) % 64;
        p.data[8*lane +: 8] = data[8*i +: 8];
        if (i < valid_bytes)
          p.strb[lane] = 1;
      end
      p.offset = rsp_offset + 32'(64 * beat);
      p.last = tlast || beat == expected_beats - 1;
      p.key = key[rsp_tag];
      p.tag = rsp_tag;
      p.rsp_cycle = first_cycle;
      p.accept_cycle = cycle;
      p.beat = beat;
      p.done = 0;
      p.breach = rsp_breach;
      if (beat == expected_beats - 1 && !short_end) begin
        landed[rsp_tag][rsp_segment] = 1;
        if (&(landed[rsp_tag] | ~((64'd1 << count[rsp_tag]) - 1))) begin
          complete[rsp_tag] = 1;
          p.done = 1;
        end
      end
      expected.push_back(p);
      kept_in_unit++;
      breach_beats += p.breach;
    endfunction

    // Placement port
    function string placement_taken(longint cycle, bit [511:0] data, bit [63:0] strb, bit last,
                                    bit [55:0] beat_key, bit [31:0] beat_offset);
      placement_t p;
      string after;
      after = "";
      if (breach_open && expected.size() != 0 && expected[0].breach) begin
        p = expected[0];
        if (beat_matches(p, data, strb, last, beat_key, beat_offset))
          resolve_breach(SPEC_READING);
        else begin
          resolve_breach(STALE_READING);
          after = $sformatf(" (tag %0d's late copy taken as dropped)", p.tag);
        end
      end
      if (expected.size() == 0)
        return $sformatf("placement beat at offset %h with none expected%s", beat_offset, after);
      p = expected.pop_front();
      kept_in_unit--;
      placed_beats++;
      if (strb != p.strb || beat_offset != p.offset || last != p.last || beat_key != p.key)
        return $sformatf("placement of tag %0d beat %0d (response at cycle %0d): strb %h offset %h last %0d key %h, expected strb %h offset %h last %0d key %h%s",
                         p.tag, p.beat, p.rsp_cycle, strb, beat_offset, last, beat_key, p.strb, p.offset, p.last, p.key, after);
      for (int lane = 0; lane < 64; lane++)
        if (p.strb[lane] && data[8*lane +: 8] != p.data[8*lane +: 8])
          return $sformatf("placement of tag %0d beat %0d (response at cycle %0d): lane %0d holds %h, expected %h%s",
                           p.tag, p.beat, p.rsp_cycle, lane, data[8*lane +: 8], p.data[8*lane +: 8], after);
      if (p.done) begin
        done[p.tag] = 1;
        done_cycle[p.tag] = cycle;
      end
      return "";
    endfunction

    function bit beat_matches(placement_t p, bit [511:0] data, bit [63:0] strb, bit last,
                              bit [55:0] beat_key, bit [31:0] beat_offset);
      if (strb != p.strb || beat_offset != p.offset || last != p.last || beat_key != p.key)
        return 0;
      for (int lane = 0; lane < 64; lane++)
        if (p.strb[lane] && data[8*lane +: 8] != p.data[8*lane +: 8])
          return 0;
      return 1;
    endfunction

    // Completion port, called on every edge with cpl_valid high, before placement_taken
    function string completion_offered(longint cycle, bit [31:0] data);
      int tag;
      int class_number;
      tag = data[6:0];
      class_number = data[9:7];
      if (data[31:11] != 0)
        return $sformatf("completion %h has nonzero upper bits", data);
      if (offered) begin
        if (data != offered_data)
          return $sformatf("completion changed from %h to %h while waiting", offered_data, data);
        return "";
      end
      if (class_list[class_number].size() == 0 || class_list[class_number][0] != tag)
        return $sformatf("completion of tag %0d class %0d is not the oldest open tag of its class", tag, class_number);
      if (!done[tag] || done_cycle[tag] >= cycle)
        return $sformatf("completion of tag %0d offered before its done beat was taken", tag);
      if (data[10] != error[tag])
        return $sformatf("completion of tag %0d has error %0d, expected %0d", tag, data[10], error[tag]);

      // round robin: a class before this one in the search order whose head was done long ago was skipped
      for (int step = 1; step < CLASSES; step++) begin
        int other;
        int head;
        other = (last_class + step) % CLASSES;
        if (other == class_number)
          break;
        if (class_list[other].size() == 0)
          continue;
        head = class_list[other][0];
        if (done[head] && done_cycle[head] + 4 <= last_accept_cycle)
          return $sformatf("round robin: class %0d served after class %0d while class %0d was due", class_number, last_class, other);
      end
      offered = 1;
      offered_data = data;
      return "";
    endfunction

    function void completion_taken(longint cycle, bit [31:0] data);
      int tag;
      tag = data[6:0];
      void'(class_list[data[9:7]].pop_front());
      open[tag] = 0;
      done[tag] = 0;
      last_class = data[9:7];
      last_accept_cycle = cycle;
      offered = 0;
      completions++;
    endfunction

    // A done head must be offered within three cycles when the port has been free since.
    function string completion_due(longint cycle);
      for (int c = 0; c < CLASSES; c++) begin
        int head;
        if (class_list[c].size() == 0)
          continue;
        head = class_list[c][0];
        if (done[head] && done_cycle[head] > last_accept_cycle && cycle >= done_cycle[head] + 3)
          return $sformatf("completion of tag %0d not offered by cycle %0d (done beat at %0d)", head, cycle, done_cycle[head]);
      end
      return "";
    endfunction

    // Queries
    function int open_tags();
      int n;
      n = 0;
      foreach (open[t])
        n += open[t];
      return n;
    endfunction

    function bit completions_pending();
      for (int c = 0; c < CLASSES; c++)
        if (class_list[c].size() != 0 && done[class_list[c][0]])
          return 1;
      return 0;
    endfunction

    function bit tag_open(int tag);
      return open[tag];
    endfunction

    // Register reads. A counter read is checked against every value the counter could hold
    // during the access, given the visibility delay after each event and each clear window.
    function bit counter_ok(int id, realtime read_begin, realtime read_end, bit [31:0] value,
                            output int low, output int high);
      low = 0;
      high = 0;
      for (int i = 0; i < epochs.size(); i++) begin
        realtime live_begin;
        realtime live_end;
        realtime from;
        realtime to;
        realtime ambiguous;
        int lo;
        int hi;
        live_begin = epochs[i].begin_time;
        live_end = (i + 1 < epochs.size()) ? epochs[i + 1].end_time : read_end;
        from = (read_begin > live_begin) ? read_begin : live_begin;
        to = (read_end < live_end) ? read_end : live_end;
        if (from > to)
          continue;
        lo = 0;
        hi = 0;
        foreach (events[k]) begin
          if (events[k].id != id)
            continue;
          ambiguous = epochs[i].core_reset ? 0.0 : events[k].margin;
          if (events[k].at > epochs[i].end_time && events[k].at + events[k].margin <= from &&
              events[k].reading == CERTAIN)
            lo++;
          if (events[k].at > epochs[i].begin_time - ambiguous && events[k].at <= to)
            hi++;
        end
        low = lo;
        high = hi;
        if (value >= lo && value <= hi)
          return 1;
      end
      return 0;
    endfunction

    function int counter_now(int id);
      int n;
      n = 0;
      foreach (events[k])
        if (events[k].id == id && events[k].at > epochs[$].end_time && events[k].reading == CERTAIN)
          n++;
      return n;
    endfunction

  endclass

endpackage
