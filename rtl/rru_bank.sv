module rru_bank
  import rru_pkg::*;
(
  input  logic         clk,
  // synchronous, from the top's reset tree
  input  logic         rst_n,

  // response beats from dispatch, no back-pressure
  input  logic         rsp_valid,
  input  logic         rsp_first,
  input  logic         rsp_last,
  input  logic         rsp_short,
  input  logic         rsp_zero,
  input  logic [6:0]   rsp_tag,
  input  logic [23:0]  rsp_psn,
  input  logic [2:0]   rsp_syndrome,
  input  logic [6:0]   rsp_beat,
  input  logic [6:0]   rsp_bytes,
  input  logic [511:0] rsp_data,

  // post beats from the post unit
  input  logic         post_valid,
  input  logic         post_header,
  input  logic [6:0]   post_tag,
  input  logic [23:0]  post_psn,
  input  logic [5:0]   post_count,
  input  logic [4:0]   post_segment,
  input  logic [3:0]   post_mask,
  input  logic [127:0] post_offset,

  // output slot to the merge
  output logic         plc_valid,
  output logic         plc_drop,
  output logic         plc_dup,
  output logic         plc_stale,
  output logic         plc_first,
  output logic         plc_last,
  output logic         plc_done,
  output logic         plc_error,
  output logic [6:0]   plc_tag,
  output logic [6:0]   plc_bytes,
  output logic [31:0]  plc_offset,
  output logic [511:0] plc_data,

  // scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

endmodule
