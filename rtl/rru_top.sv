module rru_top
  import rru_pkg::*;
(
  // core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // responses in
  input  logic         rsp_tvalid,
  output logic         rsp_tready,
  input  logic [511:0] rsp_tdata,
  input  logic         rsp_tlast,
  input  logic [6:0]   rsp_tag,
  input  logic [23:0]  rsp_psn,
  input  logic [12:0]  rsp_len,
  input  logic [2:0]   rsp_syndrome,

  // request posts
  input  logic         post_valid,
  output logic         post_ready,
  input  logic [127:0] post_data,

  // placements out
  output logic         plc_tvalid,
  input  logic         plc_tready,
  output logic [511:0] plc_tdata,
  output logic [63:0]  plc_tstrb,
  output logic         plc_tlast,
  output logic [55:0]  plc_key,
  output logic [31:0]  plc_offset,

  // completions
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [31:0]  cpl_data,

  // APB3
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

endmodule
