// Bank output register: the slot to the merge
module rru_bank_output
  import rru_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          rotate_valid,
  input  logic                          rotate_drop,
  input  logic                          rotate_dup,
  input  logic                          rotate_stale,
  input  logic                          rotate_first,
  input  logic                          rotate_last,
  input  logic                          rotate_done,
  input  logic                          rotate_error,
  input  logic [TAG_BITS-1:0]           rotate_tag,
  input  logic [BYTE_COUNT_BITS-1:0]    rotate_bytes,
  input  logic [OFFSET_BITS-1:0]        rotate_offset,
  input  logic [DATA_BITS-1:0]          rotated_data,

  output logic                          plc_valid,
  output logic                          plc_drop,
  output logic                          plc_dup,
  output logic                          plc_stale,
  output logic                          plc_first,
  output logic                          plc_last,
  output logic                          plc_done,
  output logic                          plc_error,
  output logic [TAG_BITS-1:0]           plc_tag,
  output logic [BYTE_COUNT_BITS-1:0]    plc_bytes,
  output logic [OFFSET_BITS-1:0]        plc_offset,
  output logic [DATA_BITS-1:0]          plc_data
);

  logic data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plc_valid <= 1'b0;
    end else begin
      plc_valid <= rotate_valid;
    end
  end

  // flags and sideband
  always_ff @(posedge clk) begin
    plc_drop <= rotate_drop;
    plc_dup <= rotate_dup;
    plc_stale <= rotate_stale;
    plc_first <= rotate_first;
    plc_last <= rotate_last;
    plc_done <= rotate_done;
    plc_error <= rotate_error;
    plc_tag <= rotate_tag;
    plc_bytes <= rotate_bytes;
    plc_offset <= rotate_offset;
  end

  // payload
  rru_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (rotate_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    plc_data <= rotated_data;
  end

endmodule
