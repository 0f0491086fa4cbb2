// Post unit. Post beats are registered at the pins and told apart in the next cycle by the
// number of offset beats still owed to the last header. A header is checked there (count, tag
// index, open tag), and a taken one is pushed to the retire unit and writes the key table.
// The beats of a taken post go to their bank through one more register, so a header reaches
// the bank two cycles after its handshake, as a response beat does.
module rru_post
  import rru_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         reset_sync_n,

  // post port
  input  logic                         post_valid,
  output logic                         post_ready,
  input  logic [POST_BITS-1:0]         post_data,

  // retire unit
  input  logic [(1 << TAG_BITS)-1:0]   tag_open,
  output logic                         push_valid,
  output logic [TAG_BITS-1:0]          push_tag,
  output logic [CLASS_BITS-1:0]        push_class,

  // key table write
  output logic                         key_write_enable,
  output logic [TAG_BITS-1:0]          key_write_tag,
  output logic [KEY_BITS-1:0]          key_write_data,

  // post bus to the banks
  output logic [BANKS-1:0]             bank_post_valid,
  output logic                         bank_post_header,
  output logic [TAG_BITS-1:0]          bank_post_tag,
  output logic [PSN_BITS-1:0]          bank_post_psn,
  output logic [COUNT_BITS-1:0]        bank_post_count,
  output logic [SEGMENT_BITS-1:0]      bank_post_segment,
  output logic [3:0]                   bank_post_mask,
  output logic [POST_BITS-1:0]         bank_post_offset,

  output logic                         post_error_event
);

  logic                       ready_q;
  logic                       accept;

  logic                       in_valid;
  logic [POST_BITS-1:0]       in_data;

  // state of the post in progress
  logic [4:0]                 offsets_left;
  logic                       post_rejected;
  logic [TAG_BITS-1:0]        post_tag;
  logic [COUNT_BITS-1:0]      post_count;
  logic [SEGMENT_BITS-1:0]    next_segment;

  logic                       header;
  logic [TAG_BITS-1:0]        header_tag;
  logic [CLASS_BITS-1:0]      header_class;
  logic [COUNT_BITS-1:0]      header_count;
  logic [4:0]                 header_offsets;
  logic                       count_bad;
  logic                       index_bad;
  logic                       tag_busy;
  logic                       reject;
  logic                       take_header;
  logic                       take_offsets;
  logic [TAG_BITS-1:0]        beat_tag;
  logic [3:0]                 offset_mask;

  // handshake
  assign post_ready = ready_q & reset_sync_n;
  assign accept = post_valid & post_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
    end
  end

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= post_data;
  end

  // header fields
  assign header = (offsets_left == '0);
  assign header_tag = in_data[POST_TAG_LSB +: TAG_BITS];
  assign header_class = in_data[POST_CLASS_LSB +: CLASS_BITS];
  assign header_count = in_data[POST_COUNT_LSB +: COUNT_BITS];

  // ceil((count - 1) / 4), which is also 0 for a count of 0
  assign header_offsets = 5'((7'(header_count) + 7'd2) >> 2);

  // header checks
  assign count_bad = (header_count == '0) || (header_count > COUNT_BITS'(MAX_SEGMENTS));
  assign index_bad = (32'(header_tag[TAG_BITS-1:BANK_BITS]) >= TAGS_PER_BANK);
  assign tag_busy = tag_open[header_tag];
  assign reject = count_bad | index_bad | tag_busy;

  assign take_header = in_valid & header & !reject;
  assign take_offsets = in_valid & !header & !post_rejected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offsets_left <= '0;
      post_rejected <= 1'b0;
    end else if (in_valid) begin
      if (header) begin
        offsets_left <= header_offsets;
        post_rejected <= reject;
      end else begin
        offsets_left <= offsets_left - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      if (header) begin
        post_tag <= header_tag;
        post_count <= header_count;
        next_segment <= SEGMENT_BITS'(1);
      end else begin
        next_segment <= next_segment + SEGMENT_BITS'(4);
      end
    end
  end

  // retire push, in the cycle the header is taken
  assign push_valid = take_header;
  assign push_tag = header_tag;
  assign push_class = header_class;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_error_event <= 1'b0;
      key_write_enable <= 1'b0;
    end else begin
      post_error_event <= in_valid & header & reject;
      key_write_enable <= take_header;
    end
  end

  always_ff @(posedge clk) begin
    key_write_tag <= header_tag;
    key_write_data <= in_data[POST_KEY_LSB +: KEY_BITS];
  end

  // offsets at or above the count are not written
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      offset_mask[i] = (COUNT_BITS'(next_segment) + COUNT_BITS'(i)) < post_count;
    end
  end

  // bank post register
  assign beat_tag = header ? header_tag : post_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_post_valid <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_post_valid[bank] <= (take_header | take_offsets) & (beat_tag[BANK_BITS-1:0] == BANK_BITS'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    bank_post_header <= header;
    bank_post_tag <= beat_tag;
    bank_post_psn <= in_data[POST_PSN_LSB +: PSN_BITS];
    bank_post_count <= header_count;
    bank_post_segment <= header ? '0 : next_segment;
    bank_post_mask <= header ? 4'b0001 : offset_mask;
    bank_post_offset[POST_BITS-1:OFFSET_BITS] <= in_data[POST_BITS-1:OFFSET_BITS];
    bank_post_offset[OFFSET_BITS-1:0] <= header ? in_data[POST_OFFSET_LSB +: OFFSET_BITS] : in_data[OFFSET_BITS-1:0];
  end

endmodule
