// Bank input register for response beats and post beats
module rru_bank_input
  import rru_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // response beat from dispatch
  input  logic                          rsp_valid,
  input  logic                          rsp_first,
  input  logic                          rsp_last,
  input  logic                          rsp_short,
  input  logic                          rsp_zero,
  input  logic [TAG_BITS-1:0]           rsp_tag,
  input  logic [PSN_BITS-1:0]           rsp_psn,
  input  logic [SYNDROME_BITS-1:0]      rsp_syndrome,
  input  logic [BEAT_BITS-1:0]          rsp_beat,
  input  logic [BYTE_COUNT_BITS-1:0]    rsp_bytes,
  input  logic [DATA_BITS-1:0]          rsp_data,

  // post beat from the post unit
  input  logic                          post_valid,
  input  logic                          post_header,
  // The bank number bits of a post tag are not needed here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TAG_BITS-1:0]           post_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [PSN_BITS-1:0]           post_psn,
  input  logic [COUNT_BITS-1:0]         post_count,
  input  logic [SEGMENT_BITS-1:0]       post_segment,
  input  logic [POST_OFFSETS-1:0]       post_mask,
  input  logic [POST_BITS-1:0]          post_offset,

  // registered response beat
  output logic                          input_valid,
  output logic                          input_first,
  output logic                          input_last,
  output logic                          input_short,
  output logic                          input_zero,
  output logic [TAG_BITS-1:0]           input_tag,
  output logic [TAGS_PER_BANK-1:0]      input_index_onehot,
  output logic [PSN_BITS-1:0]           input_psn,
  output logic [SYNDROME_BITS-1:0]      input_syndrome,
  output logic [BEAT_BITS-1:0]          input_beat,
  output logic [BYTE_COUNT_BITS-1:0]    input_bytes,
  output logic [DATA_BITS-1:0]          input_data,

  // registered post beat
  output logic                          post_input_valid,
  output logic                          post_input_header,
  output logic [INDEX_BITS-1:0]         post_input_index,
  output logic [TAGS_PER_BANK-1:0]      post_input_index_onehot,
  output logic [PSN_BITS-1:0]           post_input_psn,
  output logic [COUNT_BITS-1:0]         post_input_count,
  output logic [SEGMENT_BITS-1:0]       post_input_segment,
  output logic [POST_OFFSETS-1:0]       post_input_mask,
  output logic [POST_BITS-1:0]          post_input_offset
);

  logic [TAGS_PER_BANK-1:0] rsp_index_onehot;
  logic [TAGS_PER_BANK-1:0] post_index_onehot;
  logic                     data_clk;

  // tag index decode
  always_comb begin
    for (int index = 0; index < TAGS_PER_BANK; index++) begin
      rsp_index_onehot[index] = rsp_tag[TAG_BITS-1:BANK_BITS] == INDEX_BITS'(index);
      post_index_onehot[index] = post_tag[TAG_BITS-1:BANK_BITS] == INDEX_BITS'(index);
    end
  end

  // valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      post_input_valid <= 1'b0;
    end else begin
      input_valid <= rsp_valid;
      post_input_valid <= post_valid;
    end
  end

  // response sideband
  always_ff @(posedge clk) begin
    input_first <= rsp_first;
    input_last <= rsp_last;
    input_short <= rsp_short;
    input_zero <= rsp_zero;
    input_tag <= rsp_tag;
    input_index_onehot <= rsp_index_onehot;
    input_psn <= rsp_psn;
    input_syndrome <= rsp_syndrome;
    input_beat <= rsp_beat;
    input_bytes <= rsp_bytes;
  end

  // post fields
  always_ff @(posedge clk) begin
    post_input_header <= post_header;
    post_input_index <= post_tag[TAG_BITS-1:BANK_BITS];
    post_input_index_onehot <= post_index_onehot;
    post_input_psn <= post_psn;
    post_input_count <= post_count;
    post_input_segment <= post_segment;
    post_input_mask <= post_mask;
    post_input_offset <= post_offset;
  end

  // payload
  rru_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (rsp_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    input_data <= rsp_data;
  end

endmodule
