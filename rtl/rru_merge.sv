// Merge of the four returned slots into the merge register
module rru_merge
  import rru_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // returned slots, zero unless valid
  input  logic [BANKS-1:0]                      slot_valid,
  input  logic [BANKS-1:0]                      slot_drop,
  input  logic [BANKS-1:0]                      slot_dup,
  input  logic [BANKS-1:0]                      slot_stale,
  input  logic [BANKS-1:0]                      slot_first,
  input  logic [BANKS-1:0]                      slot_last,
  input  logic [BANKS-1:0]                      slot_done,
  input  logic [BANKS-1:0]                      slot_error,
  input  logic [BANKS-1:0][TAG_BITS-1:0]        slot_tag,
  input  logic [BANKS-1:0][BYTE_COUNT_BITS-1:0] slot_bytes,
  input  logic [BANKS-1:0][OFFSET_BITS-1:0]     slot_offset,
  input  logic [BANKS-1:0][DATA_BITS-1:0]       slot_data,

  // key table read
  output logic                                  key_read_enable,
  output logic [TAG_BITS-1:0]                   key_read_tag,

  // merge register
  output logic                                  merge_valid,
  output logic                                  merge_drop,
  output logic                                  merge_last,
  output logic                                  merge_done,
  output logic                                  merge_error,
  output logic [TAG_BITS-1:0]                   merge_tag,
  output logic [BYTE_COUNT_BITS-1:0]            merge_bytes,
  output logic [OFFSET_BITS-1:0]                merge_offset,
  output logic [DATA_BITS-1:0]                  merge_data,

  // credits and counters
  output logic                                  drop_return,
  output logic [BANKS-1:0]                      dup_event,
  output logic [BANKS-1:0]                      stale_event
);

  logic                       any_valid;
  logic                       merge_clk;
  logic                       merge_dup;
  logic                       merge_stale;
  logic                       merge_first;
  logic                       dropped_first;

  logic                       merged_drop;
  logic                       merged_dup;
  logic                       merged_stale;
  logic                       merged_first;
  logic                       merged_last;
  logic                       merged_done;
  logic                       merged_error;
  logic [TAG_BITS-1:0]        merged_tag;
  logic [BYTE_COUNT_BITS-1:0] merged_bytes;
  logic [OFFSET_BITS-1:0]     merged_offset;
  logic [DATA_BITS-1:0]       merged_data;

  assign any_valid = |slot_valid;

  // The return registers clear every slot that is not valid, so the merge is
  // an OR of the four. It is taken bank by bank from the west, and each partial
  // OR is kept through synthesis, so that the bus past each bank carries one
  // slot's width: four buses side by side filled the south band (review row C1).
  localparam int SLOT_BITS = 7 + TAG_BITS + BYTE_COUNT_BITS + OFFSET_BITS + DATA_BITS;

  logic [BANKS-1:0][SLOT_BITS-1:0] slot_fields;
  (* keep *) logic [BANKS-1:0][SLOT_BITS-1:0] partial_or;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_slot
    assign slot_fields[bank] = {slot_drop[bank], slot_dup[bank], slot_stale[bank], slot_first[bank],
                                slot_last[bank], slot_done[bank], slot_error[bank], slot_tag[bank],
                                slot_bytes[bank], slot_offset[bank], slot_data[bank]};
  end

  assign partial_or[0] = slot_fields[0];
  for (genvar bank = 1; bank < BANKS; bank++) begin : g_partial_or
    assign partial_or[bank] = partial_or[bank - 1] | slot_fields[bank];
  end

  assign {merged_drop, merged_dup, merged_stale, merged_first, merged_last, merged_done, merged_error,
          merged_tag, merged_bytes, merged_offset, merged_data} = partial_or[BANKS-1];

  // key table read address
  assign key_read_enable = |(slot_valid & ~slot_drop);
  assign key_read_tag = merged_tag;

  // merge register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= any_valid;
    end
  end

  rru_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (any_valid),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_drop <= merged_drop;
    merge_dup <= merged_dup;
    merge_stale <= merged_stale;
    merge_first <= merged_first;
    merge_last <= merged_last;
    merge_done <= merged_done;
    merge_error <= merged_error;
    merge_tag <= merged_tag;
    merge_bytes <= merged_bytes;
    merge_offset <= merged_offset;
    merge_data <= merged_data;
  end

  // drops return their credit here
  assign drop_return = merge_valid & merge_drop;

  // counter events, on the first beat of a dropped response
  assign dropped_first = drop_return & merge_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dup_event <= '0;
      stale_event <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        dup_event[bank] <= dropped_first & merge_dup & (merge_tag[BANK_BITS-1:0] == BANK_BITS'(bank));
        stale_event[bank] <= dropped_first & merge_stale & (merge_tag[BANK_BITS-1:0] == BANK_BITS'(bank));
      end
    end
  end

endmodule
