// Dispatch register: drives the forward bus to the four banks
module rru_dispatch
  import rru_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // framed beat from the ingress
  input  logic                       beat_valid,
  input  logic                       beat_first,
  input  logic                       beat_last,
  input  logic                       beat_short,
  input  logic                       beat_zero,
  input  logic [TAG_BITS-1:0]        beat_tag,
  input  logic [PSN_BITS-1:0]        beat_psn,
  input  logic [SYNDROME_BITS-1:0]   beat_syndrome,
  input  logic [BEAT_BITS-1:0]       beat_number,
  input  logic [BYTE_COUNT_BITS-1:0] beat_bytes,
  input  logic [DATA_BITS-1:0]       beat_data,

  // forward bus
  output logic [BANKS-1:0]           rsp_valid,
  output logic                       rsp_first,
  output logic                       rsp_last,
  output logic                       rsp_short,
  output logic                       rsp_zero,
  output logic [TAG_BITS-1:0]        rsp_tag,
  output logic [PSN_BITS-1:0]        rsp_psn,
  output logic [SYNDROME_BITS-1:0]   rsp_syndrome,
  output logic [BEAT_BITS-1:0]       rsp_beat,
  output logic [BYTE_COUNT_BITS-1:0] rsp_bytes,
  output logic [DATA_BITS-1:0]       rsp_data
);

  logic dispatch_clk;

  // one valid per bank, so nothing sits between these flops and the banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        rsp_valid[bank] <= beat_valid & (beat_tag[BANK_BITS-1:0] == BANK_BITS'(bank));
      end
    end
  end

  // payload
  rru_clock_gate u_dispatch_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    rsp_first <= beat_first;
    rsp_last <= beat_last;
    rsp_short <= beat_short;
    rsp_zero <= beat_zero;
    rsp_tag <= beat_tag;
    rsp_psn <= beat_psn;
    rsp_syndrome <= beat_syndrome;
    rsp_beat <= beat_number;
    rsp_bytes <= beat_bytes;
    rsp_data <= beat_data;
  end

endmodule
