// Per-tag request contexts and the PSN window check.
// Every tag index keeps a valid bit, the base PSN, the segment count and an
// error-seen bit in flops. In the bank input cycle a first beat reads its
// context through a one-hot mux, turns its PSN into a segment number and is
// judged stale when the context is invalid, the segment is outside the count,
// or a post header of the same tag is one or two stages behind it.
module rru_bank_context
  import rru_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // beat in the bank input register
  input  logic                          input_valid,
  input  logic                          input_first,
  input  logic [TAGS_PER_BANK-1:0]      input_index_onehot,
  input  logic [PSN_BITS-1:0]           input_psn,

  // post beats in the input and update registers
  input  logic                          post_input_valid,
  input  logic                          post_input_header,
  input  logic [TAGS_PER_BANK-1:0]      post_input_index_onehot,
  input  logic                          update_load,
  input  logic [TAGS_PER_BANK-1:0]      update_index_onehot,
  input  logic [PSN_BITS-1:0]           update_psn,
  input  logic [COUNT_BITS-1:0]         update_count,

  // beat in the loop
  input  logic [TAGS_PER_BANK-1:0]      context_index_onehot,
  input  logic                          error_set,
  output logic                          error_seen,

  // segment for the table read, and the registered loop inputs
  output logic [SEGMENT_BITS-1:1]       read_segment,
  output logic [2:0]                    context_select,
  output logic [MAX_SEGMENTS-1:0]       context_segment_onehot,
  output logic                          context_stale
);

  logic [TAGS_PER_BANK-1:0] tag_valid;
  logic [PSN_BITS-1:0]      tag_base [TAGS_PER_BANK];
  logic [COUNT_BITS-1:0]    tag_count [TAGS_PER_BANK];
  logic [TAGS_PER_BANK-1:0] tag_error;

  logic                     selected_valid;
  logic [PSN_BITS-1:0]      selected_base;
  logic [COUNT_BITS-1:0]    selected_count;
  logic [PSN_BITS-1:0]      distance;
  logic                     in_window;
  logic                     meets_post;
  logic                     stale;

  // context read
  always_comb begin
    selected_valid = |(tag_valid & input_index_onehot);
    selected_base = '0;
    selected_count = '0;
    for (int index = 0; index < TAGS_PER_BANK; index++) begin
      selected_base |= tag_base[index] & {PSN_BITS{input_index_onehot[index]}};
      selected_count |= tag_count[index] & {COUNT_BITS{input_index_onehot[index]}};
    end
  end

  // segment and window
  assign distance = input_psn - selected_base;
  assign in_window = (distance[PSN_BITS-1:COUNT_BITS] == '0) && (distance[COUNT_BITS-1:0] < selected_count);
  assign read_segment = distance[SEGMENT_BITS-1:1];

  // A header in either register behind the beat rewrites the context after
  // the beat has read it, so the beat belongs to the old request.
  assign meets_post = (post_input_valid && post_input_header && |(post_input_index_onehot & input_index_onehot))
                   || (update_load && |(update_index_onehot & input_index_onehot));

  assign stale = !selected_valid || !in_window || meets_post;

  // held for the rest of the response
  always_ff @(posedge clk) begin
    if (input_valid && input_first) begin
      context_select <= distance[2:0];
      context_segment_onehot <= MAX_SEGMENTS'(1) << distance[SEGMENT_BITS-1:0];
      context_stale <= stale;
    end
  end

  // context write by a post header
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= tag_valid | (update_index_onehot & {TAGS_PER_BANK{update_load}});
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < TAGS_PER_BANK; index++) begin
      if (update_load && update_index_onehot[index]) begin
        tag_base[index] <= update_psn;
        tag_count[index] <= update_count;
      end
    end
  end

  // error seen
  always_ff @(posedge clk) begin
    for (int index = 0; index < TAGS_PER_BANK; index++) begin
      if (update_load && update_index_onehot[index]) begin
        tag_error[index] <= 1'b0;
      end else if (error_set && context_index_onehot[index]) begin
        tag_error[index] <= 1'b1;
      end
    end
  end

  assign error_seen = |(tag_error & context_index_onehot);

endmodule
