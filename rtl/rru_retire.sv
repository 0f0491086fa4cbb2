// Each class keeps its open tags in post order as a linked list in flops, and the head of a class
// retires once its done beat has been taken. One completion per cycle is loaded into the
// completion register, round robin over the classes whose head is done. Every class also holds
// the successor of its head, so a pop never waits for a pointer read, and after a pop the new
// head's own successor is read through one shared port in the next cycle.
module rru_retire
  import rru_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         push_valid,
  input  logic [6:0]   push_tag,
  input  logic [2:0]   push_class,
  input  logic         done_valid,
  input  logic [6:0]   done_tag,
  input  logic         done_error,
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [31:0]  cpl_data,
  output logic [127:0] tag_open,
  output logic [7:0]   open_count
);

  localparam int TAGS = 1 << TAG_BITS;

  // per-tag state
  logic [TAG_BITS-1:0]   next_tag [TAGS];
  logic [TAGS-1:0]       done;
  logic [TAGS-1:0]       error;

  // per-class lists
  logic [TAG_BITS-1:0]   head [CLASSES];
  logic [TAG_BITS-1:0]   tail [CLASSES];
  logic [TAG_BITS-1:0]   head_next [CLASSES];
  logic [CLASSES-1:0]    empty;
  logic [CLASSES-1:0]    lookup_pending;

  // completion register
  logic [TAG_BITS-1:0]   cpl_tag;
  logic [CLASS_BITS-1:0] cpl_class;
  logic                  cpl_error;

  // classes after the last one served
  logic [CLASSES-1:0]    priority_mask;

  logic [TAG_BITS-1:0]   lookup_head;
  logic [TAG_BITS-1:0]   lookup_next;
  logic [TAG_BITS-1:0]   successor [CLASSES];
  logic [CLASSES-1:0]    single;
  logic [CLASSES-1:0]    head_done;
  logic [CLASSES-1:0]    head_error;
  logic [CLASSES-1:0]    push_hit;
  logic [CLASSES-1:0]    candidates;
  logic [CLASSES-1:0]    grant;
  logic [CLASSES-1:0]    pop;
  logic [CLASSES-1:0]    after_grant;
  logic                  any_done;
  logic                  port_free;
  logic                  handshake;
  logic                  closed;
  logic [TAG_BITS-1:0]   grant_tag;
  logic [CLASS_BITS-1:0] grant_class;
  logic                  grant_error;
  logic                  link_write;
  logic [TAG_BITS-1:0]   link_tag;
  logic [TAGS-1:0]       push_select;
  logic [TAGS-1:0]       done_select;
  logic [TAGS-1:0]       close_select;
  logic [TAGS-1:0]       done_accept;

  // shared successor read
  always_comb begin
    lookup_head = '0;
    for (int c = 0; c < CLASSES; c++) begin
      if (lookup_pending[c]) begin
        lookup_head = head[c];
      end
    end
  end

  assign lookup_next = next_tag[lookup_head];

  // head of each class
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      single[c] = head[c] == tail[c];
      head_done[c] = !empty[c] && done[head[c]];
      head_error[c] = error[head[c]];
      successor[c] = lookup_pending[c] ? lookup_next : head_next[c];
      push_hit[c] = push_valid && push_class == CLASS_BITS'(c);
    end
  end

  // round robin over classes with a done head
  assign any_done = |head_done;
  assign candidates = |(head_done & priority_mask) ? head_done & priority_mask : head_done;

  always_comb begin
    grant = '0;
    after_grant = '0;
    for (int c = 0; c < CLASSES; c++) begin
      grant[c] = candidates[c] && !(|(candidates & CLASSES'((1 << c) - 1)));
    end
    for (int c = 1; c < CLASSES; c++) begin
      after_grant[c] = after_grant[c-1] || grant[c-1];
    end
  end

  always_comb begin
    grant_tag = '0;
    grant_class = '0;
    grant_error = 1'b0;
    for (int c = 0; c < CLASSES; c++) begin
      if (grant[c]) begin
        grant_tag = head[c];
        grant_class = CLASS_BITS'(c);
        grant_error = head_error[c];
      end
    end
  end

  assign port_free = !cpl_valid || cpl_ready;
  assign pop = port_free ? grant : '0;
  assign handshake = cpl_valid && cpl_ready;

  // list update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty <= '1;
      lookup_pending <= '0;
      for (int c = 0; c < CLASSES; c++) begin
        head[c] <= '0;
        tail[c] <= '0;
      end
    end else begin
      for (int c = 0; c < CLASSES; c++) begin
        lookup_pending[c] <= pop[c] && !single[c];

        // a push into a list that empties this cycle becomes its head
        if (pop[c] && !single[c]) begin
          head[c] <= successor[c];
        end else if (push_hit[c] && (empty[c] || pop[c])) begin
          head[c] <= push_tag;
        end

        if (push_hit[c]) begin
          tail[c] <= push_tag;
          empty[c] <= 1'b0;
        end else if (pop[c] && single[c]) begin
          empty[c] <= 1'b1;
        end
      end
    end
  end

  // A lookup issued for a head that is also the tail reads a stale pointer, so a push into a
  // one-tag list writes the successor directly and overrides it.
  always_ff @(posedge clk) begin
    for (int c = 0; c < CLASSES; c++) begin
      if (push_hit[c] && !empty[c] && single[c] && !pop[c]) begin
        head_next[c] <= push_tag;
      end else if (lookup_pending[c]) begin
        head_next[c] <= lookup_next;
      end
    end
  end

  // link a push behind its tail
  assign link_write = push_valid && !empty[push_class];
  assign link_tag = tail[push_class];

  always_ff @(posedge clk) begin
    if (link_write) begin
      next_tag[link_tag] <= push_tag;
    end
  end

  // per-tag done, error and open bits
  assign push_select = push_valid ? TAGS'(1) << push_tag : '0;
  assign done_select = done_valid ? TAGS'(1) << done_tag : '0;
  assign close_select = handshake ? TAGS'(1) << cpl_tag : '0;

  // A stray done beat must not change the error bit of a tag that waits behind its class head,
  // so only the first one counts. One for a free tag is cleared again by the tag's next push.
  assign done_accept = done_select & ~done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= '0;
      tag_open <= '0;
    end else begin
      done <= (done | done_accept) & ~push_select;
      tag_open <= (tag_open & ~close_select) | push_select;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (done_accept[t]) begin
        error[t] <= done_error;
      end
    end
  end

  // Open tag count, for STATUS only. A completion is counted a cycle after its handshake,
  // because cpl_ready arrives late and the count sits at the register block.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed <= 1'b0;
      open_count <= '0;
    end else begin
      closed <= handshake;
      if (push_valid && !closed) begin
        open_count <= open_count + 8'd1;
      end else if (closed && !push_valid) begin
        open_count <= open_count - 8'd1;
      end
    end
  end

  // completion register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid <= 1'b0;
      cpl_tag <= '0;
      cpl_class <= '0;
      cpl_error <= 1'b0;
      priority_mask <= '1;
    end else if (port_free) begin
      cpl_valid <= any_done;
      if (any_done) begin
        cpl_tag <= grant_tag;
        cpl_class <= grant_class;
        cpl_error <= grant_error;
        priority_mask <= after_grant;
      end
    end
  end

  assign cpl_data = {21'b0, cpl_error, cpl_class, cpl_tag};

endmodule
