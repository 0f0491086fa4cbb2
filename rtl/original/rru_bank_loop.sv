// Arrival bitmap and its one-cycle update loop, original version.
// Each tag index has a 32-bit row that a post header loads with ones at and
// above its count, so the request is complete when the row is all ones. The
// loop cycle reads the row through the 32-way mux, merges the segment bit,
// takes the verdict, detects completion and writes the row back when a new bit
// is set. It has the same ports and outputs as the restructured version.
module rru_bank_loop
  import rru_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Only the restructured version pre-reads, so this port is left unused.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TAGS_PER_BANK-1:0]      input_index_onehot,
  /* verilator lint_on UNUSEDSIGNAL */

  // beat in the loop
  input  logic                          context_valid,
  input  logic                          context_first,
  input  logic                          context_last,
  input  logic                          context_short,
  input  logic                          context_zero,
  input  logic [TAGS_PER_BANK-1:0]      context_index_onehot,
  input  logic [MAX_SEGMENTS-1:0]       context_segment_onehot,
  input  logic                          context_stale,

  // post header in its update cycle
  input  logic                          update_load,
  input  logic [TAGS_PER_BANK-1:0]      update_index_onehot,
  input  logic [MAX_SEGMENTS-1:0]       update_row,

  output logic                          verdict_stale,
  output logic                          verdict_dup,
  output logic                          done
);

  logic [MAX_SEGMENTS-1:0]  bitmap [TAGS_PER_BANK];

  logic [MAX_SEGMENTS-1:0]  current_row;
  logic                     segment_seen;
  logic [MAX_SEGMENTS-1:0]  merged_row;
  logic                     held_stale;
  logic                     held_dup;
  logic                     stale;
  logic                     dup;
  logic                     landed;
  logic [TAGS_PER_BANK-1:0] write_allowed;
  logic [TAGS_PER_BANK-1:0] load;

  // row read
  always_comb begin
    current_row = '0;
    for (int index = 0; index < TAGS_PER_BANK; index++) begin
      current_row |= bitmap[index] & {MAX_SEGMENTS{context_index_onehot[index]}};
    end
  end

  // merge
  assign segment_seen = |(current_row & context_segment_onehot);
  assign merged_row = current_row | context_segment_onehot;

  // verdict, taken on the first beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_stale <= 1'b0;
      held_dup <= 1'b0;
    end else if (context_valid && context_first) begin
      held_stale <= context_stale;
      held_dup <= !context_stale && segment_seen;
    end
  end

  assign stale = context_first ? context_stale : held_stale;
  assign dup = context_first ? !context_stale && segment_seen : held_dup;

  assign verdict_stale = context_valid && !context_zero && stale;
  assign verdict_dup = context_valid && !context_zero && dup;

  // landing and completion
  assign landed = context_valid && context_last && !context_short && !context_zero && !stale && !dup && !segment_seen;
  assign done = landed && (&merged_row);

  // row write-back
  assign load = update_index_onehot & {TAGS_PER_BANK{update_load}};
  assign write_allowed = context_index_onehot & ~load;

  always_ff @(posedge clk) begin
    for (int index = 0; index < TAGS_PER_BANK; index++) begin
      if (landed && write_allowed[index]) begin
        bitmap[index] <= merged_row;
      end else if (load[index]) begin
        bitmap[index] <= update_row;
      end
    end
  end

endmodule
