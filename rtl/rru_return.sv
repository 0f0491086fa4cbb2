// Return register beside a bank's output pins. A bank holds its last slot when
// idle, so the slot is cleared here unless it is valid, and the merge in the
// east region can then take the four returns with a plain OR.
module rru_return
  import rru_pkg::*;
(
  input  logic                          clk,

  // bank output slot
  input  logic                          plc_valid,
  input  logic                          plc_drop,
  input  logic                          plc_dup,
  input  logic                          plc_stale,
  input  logic                          plc_first,
  input  logic                          plc_last,
  input  logic                          plc_done,
  input  logic                          plc_error,
  input  logic [TAG_BITS-1:0]           plc_tag,
  input  logic [BYTE_COUNT_BITS-1:0]    plc_bytes,
  input  logic [OFFSET_BITS-1:0]        plc_offset,
  input  logic [DATA_BITS-1:0]          plc_data,

  // slot to the merge, zero when not valid
  output logic                          return_valid,
  output logic                          return_drop,
  output logic                          return_dup,
  output logic                          return_stale,
  output logic                          return_first,
  output logic                          return_last,
  output logic                          return_done,
  output logic                          return_error,
  output logic [TAG_BITS-1:0]           return_tag,
  output logic [BYTE_COUNT_BITS-1:0]    return_bytes,
  output logic [OFFSET_BITS-1:0]        return_offset,
  output logic [DATA_BITS-1:0]          return_data
);

  // The bank's valid is low through reset, so the return clears without a
  // reset of its own.
  always_ff @(posedge clk) begin
    return_valid <= plc_valid;
    return_drop <= plc_valid & plc_drop;
    return_dup <= plc_valid & plc_dup;
    return_stale <= plc_valid & plc_stale;
    return_first <= plc_valid & plc_first;
    return_last <= plc_valid & plc_last;
    return_done <= plc_valid & plc_done;
    return_error <= plc_valid & plc_error;
    return_tag <= {TAG_BITS{plc_valid}} & plc_tag;
    return_bytes <= {BYTE_COUNT_BITS{plc_valid}} & plc_bytes;
    return_offset <= {OFFSET_BITS{plc_valid}} & plc_offset;
    return_data <= {DATA_BITS{plc_valid}} & plc_data;
  end

endmodule
