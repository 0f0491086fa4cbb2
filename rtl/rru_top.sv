// Valerian-RRU top: ingress, posts, four banks, merge, staging and retirement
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

  // resets
  logic                                  reset_sync_n;
  logic                                  egress_reset_sync_n;
  logic                                  ingress_reset_n;
  logic                                  post_reset_n;
  logic                                  egress_reset_n;
  logic                                  retire_reset_n;
  logic                                  regs_reset_n;
  logic [BANKS-1:0]                      bank_reset_n;

  // ingress to dispatch
  logic                                  beat_valid;
  logic                                  beat_first;
  logic                                  beat_last;
  logic                                  beat_short;
  logic                                  beat_zero;
  logic [TAG_BITS-1:0]                   beat_tag;
  logic [PSN_BITS-1:0]                   beat_psn;
  logic [SYNDROME_BITS-1:0]              beat_syndrome;
  logic [BEAT_BITS-1:0]                  beat_number;
  logic [BYTE_COUNT_BITS-1:0]            beat_bytes;
  logic [DATA_BITS-1:0]                  beat_data;

  // forward bus
  logic [BANKS-1:0]                      dispatch_valid;
  logic                                  dispatch_first;
  logic                                  dispatch_last;
  logic                                  dispatch_short;
  logic                                  dispatch_zero;
  logic [TAG_BITS-1:0]                   dispatch_tag;
  logic [PSN_BITS-1:0]                   dispatch_psn;
  logic [SYNDROME_BITS-1:0]              dispatch_syndrome;
  logic [BEAT_BITS-1:0]                  dispatch_beat;
  logic [BYTE_COUNT_BITS-1:0]            dispatch_bytes;
  logic [DATA_BITS-1:0]                  dispatch_data;

  // post bus
  logic [BANKS-1:0]                      bank_post_valid;
  logic                                  bank_post_header;
  logic [TAG_BITS-1:0]                   bank_post_tag;
  logic [PSN_BITS-1:0]                   bank_post_psn;
  logic [COUNT_BITS-1:0]                 bank_post_count;
  logic [SEGMENT_BITS-1:0]               bank_post_segment;
  logic [3:0]                            bank_post_mask;
  logic [POST_BITS-1:0]                  bank_post_offset;

  // return slots
  logic [BANKS-1:0]                      slot_valid;
  logic [BANKS-1:0]                      slot_drop;
  logic [BANKS-1:0]                      slot_dup;
  logic [BANKS-1:0]                      slot_stale;
  logic [BANKS-1:0]                      slot_first;
  logic [BANKS-1:0]                      slot_last;
  logic [BANKS-1:0]                      slot_done;
  logic [BANKS-1:0]                      slot_error;
  logic [BANKS-1:0][TAG_BITS-1:0]        slot_tag;
  logic [BANKS-1:0][BYTE_COUNT_BITS-1:0] slot_bytes;
  logic [BANKS-1:0][OFFSET_BITS-1:0]     slot_offset;
  logic [BANKS-1:0][DATA_BITS-1:0]       slot_data;

  // returned slots, cleared unless valid
  logic [BANKS-1:0]                      return_valid;
  logic [BANKS-1:0]                      return_drop;
  logic [BANKS-1:0]                      return_dup;
  logic [BANKS-1:0]                      return_stale;
  logic [BANKS-1:0]                      return_first;
  logic [BANKS-1:0]                      return_last;
  logic [BANKS-1:0]                      return_done;
  logic [BANKS-1:0]                      return_error;
  logic [BANKS-1:0][TAG_BITS-1:0]        return_tag;
  logic [BANKS-1:0][BYTE_COUNT_BITS-1:0] return_bytes;
  logic [BANKS-1:0][OFFSET_BITS-1:0]     return_offset;
  logic [BANKS-1:0][DATA_BITS-1:0]       return_data;

  // merge register
  logic                                  merge_valid;
  logic                                  merge_drop;
  logic                                  merge_last;
  logic                                  merge_done;
  logic                                  merge_error;
  logic [TAG_BITS-1:0]                   merge_tag;
  logic [BYTE_COUNT_BITS-1:0]            merge_bytes;
  logic [OFFSET_BITS-1:0]                merge_offset;
  logic [DATA_BITS-1:0]                  merge_data;

  // key table
  logic                                  key_write_enable;
  logic [TAG_BITS-1:0]                   key_write_tag;
  logic [KEY_BITS-1:0]                   key_write_data;
  logic                                  key_read_enable;
  logic [TAG_BITS-1:0]                   key_read_tag;
  logic [63:0]                           key_read_word;

  // retire unit
  logic [(1 << TAG_BITS)-1:0]            tag_open;
  logic [7:0]                            open_count;
  logic                                  push_valid;
  logic [TAG_BITS-1:0]                   push_tag;
  logic [CLASS_BITS-1:0]                 push_class;
  logic                                  done_valid;
  logic [TAG_BITS-1:0]                   done_tag;
  logic                                  done_error;
  logic                                  completion_valid;

  // credits and counters
  logic                                  drop_return;
  logic                                  pop;
  logic [6:0]                            staging_used;
  logic [BANKS-1:0]                      dup_event;
  logic [BANKS-1:0]                      stale_event;
  logic                                  syndrome_event;
  logic                                  framing_event;
  logic                                  post_error_event;

  // scan links between banks
  logic [BANKS-2:0][7:0]                 scan_chain;

  rru_reset u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .reset_sync_n    (reset_sync_n),
    .ingress_reset_n (ingress_reset_n),
    .post_reset_n    (post_reset_n),
    .egress_reset_n  (egress_reset_n),
    .retire_reset_n  (retire_reset_n),
    .regs_reset_n    (regs_reset_n),
    .bank_reset_n    (bank_reset_n)
  );

  // plc_tvalid is forced low by a register of its own, near the egress, because its output
  // budget leaves too little of the cycle to come from the shared synchronizer. rst_n clears it
  // at once, and it follows egress_reset_n, so it is released synchronously.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      egress_reset_sync_n <= 1'b0;
    end else begin
      egress_reset_sync_n <= egress_reset_n;
    end
  end

  // response path to the banks
  rru_ingress u_ingress (
    .clk            (clk),
    .rst_n          (ingress_reset_n),
    .reset_sync_n   (reset_sync_n),
    .scan_en        (scan_en),
    .rsp_tvalid     (rsp_tvalid),
    .rsp_tready     (rsp_tready),
    .rsp_tdata      (rsp_tdata),
    .rsp_tlast      (rsp_tlast),
    .rsp_tag        (rsp_tag),
    .rsp_psn        (rsp_psn),
    .rsp_len        (rsp_len),
    .rsp_syndrome   (rsp_syndrome),
    .drop_return    (drop_return),
    .pop_return     (pop),
    .beat_valid     (beat_valid),
    .beat_first     (beat_first),
    .beat_last      (beat_last),
    .beat_short     (beat_short),
    .beat_zero      (beat_zero),
    .beat_tag       (beat_tag),
    .beat_psn       (beat_psn),
    .beat_syndrome  (beat_syndrome),
    .beat_number    (beat_number),
    .beat_bytes     (beat_bytes),
    .beat_data      (beat_data),
    .syndrome_event (syndrome_event),
    .framing_event  (framing_event),
    .staging_used   (staging_used)
  );

  rru_dispatch u_dispatch (
    .clk             (clk),
    .rst_n         (ingress_reset_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_short    (beat_short),
    .beat_zero     (beat_zero),
    .beat_tag      (beat_tag),
    .beat_psn      (beat_psn),
    .beat_syndrome (beat_syndrome),
    .beat_number   (beat_number),
    .beat_bytes    (beat_bytes),
    .beat_data     (beat_data),
    .rsp_valid     (dispatch_valid),
    .rsp_first     (dispatch_first),
    .rsp_last      (dispatch_last),
    .rsp_short     (dispatch_short),
    .rsp_zero      (dispatch_zero),
    .rsp_tag       (dispatch_tag),
    .rsp_psn       (dispatch_psn),
    .rsp_syndrome  (dispatch_syndrome),
    .rsp_beat      (dispatch_beat),
    .rsp_bytes     (dispatch_bytes),
    .rsp_data      (dispatch_data)
  );

  // posts
  rru_post u_post (
    .clk               (clk),
    .rst_n             (post_reset_n),
    .reset_sync_n      (reset_sync_n),
    .post_valid        (post_valid),
    .post_ready        (post_ready),
    .post_data         (post_data),
    .tag_open          (tag_open),
    .push_valid        (push_valid),
    .push_tag          (push_tag),
    .push_class        (push_class),
    .key_write_enable  (key_write_enable),
    .key_write_tag     (key_write_tag),
    .key_write_data    (key_write_data),
    .bank_post_valid   (bank_post_valid),
    .bank_post_header  (bank_post_header),
    .bank_post_tag     (bank_post_tag),
    .bank_post_psn     (bank_post_psn),
    .bank_post_count   (bank_post_count),
    .bank_post_segment (bank_post_segment),
    .bank_post_mask    (bank_post_mask),
    .bank_post_offset  (bank_post_offset),
    .post_error_event  (post_error_event)
  );

  // banks, in scan order

  rru_bank u_bank0 (
    .clk          (clk),
    .rst_n        (bank_reset_n[0]),
    .rsp_valid    (dispatch_valid[0]),
    .rsp_first    (dispatch_first),
    .rsp_last     (dispatch_last),
    .rsp_short    (dispatch_short),
    .rsp_zero     (dispatch_zero),
    .rsp_tag      (dispatch_tag),
    .rsp_psn      (dispatch_psn),
    .rsp_syndrome (dispatch_syndrome),
    .rsp_beat     (dispatch_beat),
    .rsp_bytes    (dispatch_bytes),
    .rsp_data     (dispatch_data),
    .post_valid   (bank_post_valid[0]),
    .post_header  (bank_post_header),
    .post_tag     (bank_post_tag),
    .post_psn     (bank_post_psn),
    .post_count   (bank_post_count),
    .post_segment (bank_post_segment),
    .post_mask    (bank_post_mask),
    .post_offset  (bank_post_offset),
    .plc_valid    (slot_valid[0]),
    .plc_drop     (slot_drop[0]),
    .plc_dup      (slot_dup[0]),
    .plc_stale    (slot_stale[0]),
    .plc_first    (slot_first[0]),
    .plc_last     (slot_last[0]),
    .plc_done     (slot_done[0]),
    .plc_error    (slot_error[0]),
    .plc_tag      (slot_tag[0]),
    .plc_bytes    (slot_bytes[0]),
    .plc_offset   (slot_offset[0]),
    .plc_data     (slot_data[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_chain[0])
  );

  rru_bank u_bank1 (
    .clk          (clk),
    .rst_n        (bank_reset_n[1]),
    .rsp_valid    (dispatch_valid[1]),
    .rsp_first    (dispatch_first),
    .rsp_last     (dispatch_last),
    .rsp_short    (dispatch_short),
    .rsp_zero     (dispatch_zero),
    .rsp_tag      (dispatch_tag),
    .rsp_psn      (dispatch_psn),
    .rsp_syndrome (dispatch_syndrome),
    .rsp_beat     (dispatch_beat),
    .rsp_bytes    (dispatch_bytes),
    .rsp_data     (dispatch_data),
    .post_valid   (bank_post_valid[1]),
    .post_header  (bank_post_header),
    .post_tag     (bank_post_tag),
    .post_psn     (bank_post_psn),
    .post_count   (bank_post_count),
    .post_segment (bank_post_segment),
    .post_mask    (bank_post_mask),
    .post_offset  (bank_post_offset),
    .plc_valid    (slot_valid[1]),
    .plc_drop     (slot_drop[1]),
    .plc_dup      (slot_dup[1]),
    .plc_stale    (slot_stale[1]),
    .plc_first    (slot_first[1]),
    .plc_last     (slot_last[1]),
    .plc_done     (slot_done[1]),
    .plc_error    (slot_error[1]),
    .plc_tag      (slot_tag[1]),
    .plc_bytes    (slot_bytes[1]),
    .plc_offset   (slot_offset[1]),
    .plc_data     (slot_data[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_chain[0]),
    .scan_out     (scan_chain[1])
  );

  rru_bank u_bank2 (
    .clk          (clk),
    .rst_n        (bank_reset_n[2]),
    .rsp_valid    (dispatch_valid[2]),
    .rsp_first    (dispatch_first),
    .rsp_last     (dispatch_last),
    .rsp_short    (dispatch_short),
    .rsp_zero     (dispatch_zero),
    .rsp_tag      (dispatch_tag),
    .rsp_psn      (dispatch_psn),
    .rsp_syndrome (dispatch_syndrome),
    .rsp_beat     (dispatch_beat),
    .rsp_bytes    (dispatch_bytes),
    .rsp_data     (dispatch_data),
    .post_valid   (bank_post_valid[2]),
    .post_header  (bank_post_header),
    .post_tag     (bank_post_tag),
    .post_psn     (bank_post_psn),
    .post_count   (bank_post_count),
    .post_segment (bank_post_segment),
    .post_mask    (bank_post_mask),
    .post_offset  (bank_post_offset),
    .plc_valid    (slot_valid[2]),
    .plc_drop     (slot_drop[2]),
    .plc_dup      (slot_dup[2]),
    .plc_stale    (slot_stale[2]),
    .plc_first    (slot_first[2]),
    .plc_last     (slot_last[2]),
    .plc_done     (slot_done[2]),
    .plc_error    (slot_error[2]),
    .plc_tag      (slot_tag[2]),
    .plc_bytes    (slot_bytes[2]),
    .plc_offset   (slot_offset[2]),
    .plc_data     (slot_data[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_chain[1]),
    .scan_out     (scan_chain[2])
  );

  rru_bank u_bank3 (
    .clk          (clk),
    .rst_n        (bank_reset_n[3]),
    .rsp_valid    (dispatch_valid[3]),
    .rsp_first    (dispatch_first),
    .rsp_last     (dispatch_last),
    .rsp_short    (dispatch_short),
    .rsp_zero     (dispatch_zero),
    .rsp_tag      (dispatch_tag),
    .rsp_psn      (dispatch_psn),
    .rsp_syndrome (dispatch_syndrome),
    .rsp_beat     (dispatch_beat),
    .rsp_bytes    (dispatch_bytes),
    .rsp_data     (dispatch_data),
    .post_valid   (bank_post_valid[3]),
    .post_header  (bank_post_header),
    .post_tag     (bank_post_tag),
    .post_psn     (bank_post_psn),
    .post_count   (bank_post_count),
    .post_segment (bank_post_segment),
    .post_mask    (bank_post_mask),
    .post_offset  (bank_post_offset),
    .plc_valid    (slot_valid[3]),
    .plc_drop     (slot_drop[3]),
    .plc_dup      (slot_dup[3]),
    .plc_stale    (slot_stale[3]),
    .plc_first    (slot_first[3]),
    .plc_last     (slot_last[3]),
    .plc_done     (slot_done[3]),
    .plc_error    (slot_error[3]),
    .plc_tag      (slot_tag[3]),
    .plc_bytes    (slot_bytes[3]),
    .plc_offset   (slot_offset[3]),
    .plc_data     (slot_data[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_chain[2]),
    .scan_out     (scan_out)
  );

  // return registers, one beside each bank's output pins

  rru_return u_return0 (
    .clk             (clk),
    .plc_valid       (slot_valid[0]),
    .plc_drop        (slot_drop[0]),
    .plc_dup         (slot_dup[0]),
    .plc_stale       (slot_stale[0]),
    .plc_first       (slot_first[0]),
    .plc_last        (slot_last[0]),
    .plc_done        (slot_done[0]),
    .plc_error       (slot_error[0]),
    .plc_tag         (slot_tag[0]),
    .plc_bytes       (slot_bytes[0]),
    .plc_offset      (slot_offset[0]),
    .plc_data        (slot_data[0]),
    .return_valid    (return_valid[0]),
    .return_drop     (return_drop[0]),
    .return_dup      (return_dup[0]),
    .return_stale    (return_stale[0]),
    .return_first    (return_first[0]),
    .return_last     (return_last[0]),
    .return_done     (return_done[0]),
    .return_error    (return_error[0]),
    .return_tag      (return_tag[0]),
    .return_bytes    (return_bytes[0]),
    .return_offset   (return_offset[0]),
    .return_data     (return_data[0])
  );

  rru_return u_return1 (
    .clk             (clk),
    .plc_valid       (slot_valid[1]),
    .plc_drop        (slot_drop[1]),
    .plc_dup         (slot_dup[1]),
    .plc_stale       (slot_stale[1]),
    .plc_first       (slot_first[1]),
    .plc_last        (slot_last[1]),
    .plc_done        (slot_done[1]),
    .plc_error       (slot_error[1]),
    .plc_tag         (slot_tag[1]),
    .plc_bytes       (slot_bytes[1]),
    .plc_offset      (slot_offset[1]),
    .plc_data        (slot_data[1]),
    .return_valid    (return_valid[1]),
    .return_drop     (return_drop[1]),
    .return_dup      (return_dup[1]),
    .return_stale    (return_stale[1]),
    .return_first    (return_first[1]),
    .return_last     (return_last[1]),
    .return_done     (return_done[1]),
    .return_error    (return_error[1]),
    .return_tag      (return_tag[1]),
    .return_bytes    (return_bytes[1]),
    .return_offset   (return_offset[1]),
    .return_data     (return_data[1])
  );

  rru_return u_return2 (
    .clk             (clk),
    .plc_valid       (slot_valid[2]),
    .plc_drop        (slot_drop[2]),
    .plc_dup         (slot_dup[2]),
    .plc_stale       (slot_stale[2]),
    .plc_first       (slot_first[2]),
    .plc_last        (slot_last[2]),
    .plc_done        (slot_done[2]),
    .plc_error       (slot_error[2]),
    .plc_tag         (slot_tag[2]),
    .plc_bytes       (slot_bytes[2]),
    .plc_offset      (slot_offset[2]),
    .plc_data        (slot_data[2]),
    .return_valid    (return_valid[2]),
    .return_drop     (return_drop[2]),
    .return_dup      (return_dup[2]),
    .return_stale    (return_stale[2]),
    .return_first    (return_first[2]),
    .return_last     (return_last[2]),
    .return_done     (return_done[2]),
    .return_error    (return_error[2]),
    .return_tag      (return_tag[2]),
    .return_bytes    (return_bytes[2]),
    .return_offset   (return_offset[2]),
    .return_data     (return_data[2])
  );

  rru_return u_return3 (
    .clk             (clk),
    .plc_valid       (slot_valid[3]),
    .plc_drop        (slot_drop[3]),
    .plc_dup         (slot_dup[3]),
    .plc_stale       (slot_stale[3]),
    .plc_first       (slot_first[3]),
    .plc_last        (slot_last[3]),
    .plc_done        (slot_done[3]),
    .plc_error       (slot_error[3]),
    .plc_tag         (slot_tag[3]),
    .plc_bytes       (slot_bytes[3]),
    .plc_offset      (slot_offset[3]),
    .plc_data        (slot_data[3]),
    .return_valid    (return_valid[3]),
    .return_drop     (return_drop[3]),
    .return_dup      (return_dup[3]),
    .return_stale    (return_stale[3]),
    .return_first    (return_first[3]),
    .return_last     (return_last[3]),
    .return_done     (return_done[3]),
    .return_error    (return_error[3]),
    .return_tag      (return_tag[3]),
    .return_bytes    (return_bytes[3]),
    .return_offset   (return_offset[3]),
    .return_data     (return_data[3])
  );

  // merge and key table
  rru_merge u_merge (
    .clk             (clk),
    .rst_n           (egress_reset_n),
    .scan_en         (scan_en),
    .slot_valid      (return_valid),
    .slot_drop       (return_drop),
    .slot_dup        (return_dup),
    .slot_stale      (return_stale),
    .slot_first      (return_first),
    .slot_last       (return_last),
    .slot_done       (return_done),
    .slot_error      (return_error),
    .slot_tag        (return_tag),
    .slot_bytes      (return_bytes),
    .slot_offset     (return_offset),
    .slot_data       (return_data),
    .key_read_enable (key_read_enable),
    .key_read_tag    (key_read_tag),
    .merge_valid     (merge_valid),
    .merge_drop      (merge_drop),
    .merge_last      (merge_last),
    .merge_done      (merge_done),
    .merge_error     (merge_error),
    .merge_tag       (merge_tag),
    .merge_bytes     (merge_bytes),
    .merge_offset    (merge_offset),
    .merge_data      (merge_data),
    .drop_return     (drop_return),
    .dup_event       (dup_event),
    .stale_event     (stale_event)
  );

  rru_sram_128x64 u_key_table (
    .clk             (clk),
    .read_enable   (key_read_enable),
    .read_address  (key_read_tag),
    .read_data     (key_read_word),
    .write_enable  (key_write_enable),
    .write_address (key_write_tag),
    .write_data    (64'(key_write_data)),
    .write_mask    ({64{1'b1}})
  );

  // staging buffer and placement port
  rru_egress u_egress (
    .clk          (clk),
    .rst_n        (egress_reset_n),
    .reset_sync_n (egress_reset_sync_n),
    .scan_en      (scan_en),
    .merge_valid  (merge_valid),
    .merge_drop   (merge_drop),
    .merge_last   (merge_last),
    .merge_done   (merge_done),
    .merge_error  (merge_error),
    .merge_tag    (merge_tag),
    .merge_bytes  (merge_bytes),
    .merge_offset (merge_offset),
    .merge_data   (merge_data),
    .merge_key    (key_read_word[KEY_BITS-1:0]),
    .plc_tvalid   (plc_tvalid),
    .plc_tready   (plc_tready),
    .plc_tdata    (plc_tdata),
    .plc_tstrb    (plc_tstrb),
    .plc_tlast    (plc_tlast),
    .plc_key      (plc_key),
    .plc_offset   (plc_offset),
    .done_valid   (done_valid),
    .done_tag     (done_tag),
    .done_error   (done_error),
    .pop          (pop)
  );

  // retirement
  rru_retire u_retire (
    .clk        (clk),
    .rst_n      (retire_reset_n),
    .push_valid (push_valid),
    .push_tag   (push_tag),
    .push_class (push_class),
    .done_valid (done_valid),
    .done_tag   (done_tag),
    .done_error (done_error),
    .cpl_valid  (completion_valid),
    .cpl_ready  (cpl_ready),
    .cpl_data   (cpl_data),
    .tag_open   (tag_open),
    .open_count (open_count)
  );

  assign cpl_valid = completion_valid & reset_sync_n;

  // registers
  rru_regs u_regs (
    .apb_pclk         (apb_pclk),
    .apb_presetn      (apb_presetn),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .clk              (clk),
    .core_rst_n       (regs_reset_n),
    .dup_event        (dup_event),
    .stale_event      (stale_event),
    .syndrome_event   (syndrome_event),
    .framing_event    (framing_event),
    .post_error_event (post_error_event),
    .open_count       (open_count),
    .staging_used     (staging_used)
  );

endmodule
