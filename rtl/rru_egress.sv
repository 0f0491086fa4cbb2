// Staging buffer and placement output stage. Beats leave in the order they come from the
// merge: the output register, the skid register, then the bypass register or the buffer head,
// then the rest of the buffer. A beat that finds the buffer and the bypass register empty goes
// through the bypass register, so an idle unit adds two cycles. Otherwise it is written to the
// buffer, whose head is read again every cycle until it moves on, so no read data must be held.
// The bypass register or the buffer head moves on only while the skid register is empty, so
// every upstream decision is taken from registers, and plc_tready only picks what the output
// and skid registers load.
module rru_egress
  import rru_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       reset_sync_n,
  input  logic                       scan_en,

  // merge register and key table data
  input  logic                       merge_valid,
  input  logic                       merge_drop,
  input  logic                       merge_last,
  input  logic                       merge_done,
  input  logic                       merge_error,
  input  logic [TAG_BITS-1:0]        merge_tag,
  input  logic [BYTE_COUNT_BITS-1:0] merge_bytes,
  input  logic [OFFSET_BITS-1:0]     merge_offset,
  input  logic [DATA_BITS-1:0]       merge_data,
  input  logic [KEY_BITS-1:0]        merge_key,

  // placement port
  output logic                       plc_tvalid,
  input  logic                       plc_tready,
  output logic [DATA_BITS-1:0]       plc_tdata,
  output logic [BYTES-1:0]           plc_tstrb,
  output logic                       plc_tlast,
  output logic [KEY_BITS-1:0]        plc_key,
  output logic [OFFSET_BITS-1:0]     plc_offset,

  // done beat to the retire unit, a cycle after the pop
  output logic                       done_valid,
  output logic [TAG_BITS-1:0]        done_tag,
  output logic                       done_error,

  // credit return, a cycle after the pop
  output logic                       pop
);

  // staging entry layout
  localparam int ENTRY_BITS = STAGING_MACROS * 64;
  localparam int OFFSET_LSB = DATA_BITS;
  localparam int KEY_LSB = OFFSET_LSB + OFFSET_BITS;
  localparam int BYTES_LSB = KEY_LSB + KEY_BITS;
  localparam int TAG_LSB = BYTES_LSB + BYTE_COUNT_BITS;
  localparam int LAST_BIT = TAG_LSB + TAG_BITS;
  localparam int DONE_BIT = LAST_BIT + 1;
  localparam int ERROR_BIT = DONE_BIT + 1;

  localparam int ADDRESS_BITS = STAGING_ADDRESS_BITS;
  localparam int COUNT_WIDTH = STAGING_ADDRESS_BITS + 1;

  logic [ENTRY_BITS-1:0]      write_entry;
  logic [ENTRY_BITS-1:0]      read_entry;

  // buffer state
  logic [ADDRESS_BITS-1:0]    write_pointer;
  logic [ADDRESS_BITS-1:0]    read_pointer;
  logic [ADDRESS_BITS-1:0]    read_address;
  logic [COUNT_WIDTH-1:0]     stored;
  logic [COUNT_WIDTH-1:0]     stored_left;
  logic [COUNT_WIDTH-1:0]     stored_next;
  logic                       stored_one;
  logic                       stored_none;
  logic                       head_left;
  logic                       head_valid;

  // bypass register
  logic                       bypass_valid;
  logic                       bypass_clk;
  logic [DATA_BITS-1:0]       bypass_data;
  logic [OFFSET_BITS-1:0]     bypass_offset;
  logic [KEY_BITS-1:0]        bypass_key;
  logic [BYTE_COUNT_BITS-1:0] bypass_bytes;
  logic [TAG_BITS-1:0]        bypass_tag;
  logic                       bypass_last;
  logic                       bypass_done;
  logic                       bypass_error;

  // beat moving up to the output stage
  logic [DATA_BITS-1:0]       next_data;
  logic [OFFSET_BITS-1:0]     next_offset;
  logic [KEY_BITS-1:0]        next_key;
  logic [BYTE_COUNT_BITS-1:0] next_bytes;
  logic [TAG_BITS-1:0]        next_tag;
  logic                       next_last;
  logic                       next_done;
  logic                       next_error;
  logic [BYTES-1:0]           next_strobe;
  logic [5:0]                 strobe_start;
  logic [BYTE_COUNT_BITS-1:0] strobe_end;
  logic [5:0]                 strobe_stop;
  logic                       strobe_wraps;

  // skid register
  logic                       skid_valid;
  logic                       skid_clk;
  logic [DATA_BITS-1:0]       skid_data;
  logic [BYTES-1:0]           skid_strobe;
  logic                       skid_last;
  logic [KEY_BITS-1:0]        skid_key;
  logic [OFFSET_BITS-1:0]     skid_offset;
  logic [TAG_BITS-1:0]        skid_tag;
  logic                       skid_done;
  logic                       skid_error;

  // output register
  logic                       output_valid;
  logic                       output_clk;
  logic [TAG_BITS-1:0]        output_tag;
  logic                       output_done;
  logic                       output_error;

  logic                       incoming;
  logic                       stage_open;
  logic                       bypass_forward;
  logic                       head_forward;
  logic                       forward;
  logic                       bypass_load;
  logic                       buffer_write;
  logic                       taken;
  logic                       output_free;
  logic                       output_load;
  logic                       skid_load;

  // moves upstream of the output stage, from registers only
  assign stage_open = !skid_valid;
  assign bypass_forward = bypass_valid & stage_open;
  assign head_forward = !bypass_valid & head_valid & stage_open;
  assign forward = bypass_forward | head_forward;

  // Entries left after this cycle's read; the one written at this edge is not readable yet.
  assign stored_one = (stored == COUNT_WIDTH'(1));
  assign stored_none = (stored == '0);
  assign head_left = head_forward ? !stored_one : !stored_none;
  assign stored_left = stored - COUNT_WIDTH'(head_forward);
  assign stored_next = stored_left + COUNT_WIDTH'(buffer_write);

  assign incoming = merge_valid & !merge_drop;
  assign bypass_load = incoming & !head_left & (!bypass_valid | bypass_forward);
  assign buffer_write = incoming & !bypass_load;

  // moves in the output stage
  assign plc_tvalid = output_valid & reset_sync_n;
  assign taken = plc_tvalid & plc_tready;
  assign output_free = !output_valid | taken;
  assign output_load = output_free & (skid_valid | forward);
  assign skid_load = forward & output_valid & !taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      skid_valid <= 1'b0;
      bypass_valid <= 1'b0;
      head_valid <= 1'b0;
      stored <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      output_valid <= skid_valid | forward | (output_valid & !taken);
      skid_valid <= (skid_valid | skid_load) & !taken;
      bypass_valid <= bypass_load | (bypass_valid & !bypass_forward);
      head_valid <= head_left;
      stored <= stored_next;
      write_pointer <= write_pointer + ADDRESS_BITS'(buffer_write);
      read_pointer <= read_address;
    end
  end

  assign read_address = read_pointer + ADDRESS_BITS'(head_forward);

  // staging entry
  always_comb begin
    write_entry = '0;
    write_entry[DATA_BITS-1:0] = merge_data;
    write_entry[OFFSET_LSB +: OFFSET_BITS] = merge_offset;
    write_entry[KEY_LSB +: KEY_BITS] = merge_key;
    write_entry[BYTES_LSB +: BYTE_COUNT_BITS] = merge_bytes;
    write_entry[TAG_LSB +: TAG_BITS] = merge_tag;
    write_entry[LAST_BIT] = merge_last;
    write_entry[DONE_BIT] = merge_done;
    write_entry[ERROR_BIT] = merge_error;
  end

  for (genvar macro = 0; macro < STAGING_MACROS; macro++) begin : g_staging
    rru_sram_64x64 u_staging (
      .clk           (clk),
      .read_enable   (head_left),
      .read_address  (read_address),
      .read_data     (read_entry[macro*64 +: 64]),
      .write_enable  (buffer_write),
      .write_address (write_pointer),
      .write_data    (write_entry[macro*64 +: 64]),
      .write_mask    ({64{1'b1}})
    );
  end

  // bypass register
  rru_clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (bypass_load),
    .test_enable (scan_en),
    .gated_clk   (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_data <= merge_data;
    bypass_offset <= merge_offset;
    bypass_key <= merge_key;
    bypass_bytes <= merge_bytes;
    bypass_tag <= merge_tag;
    bypass_last <= merge_last;
    bypass_done <= merge_done;
    bypass_error <= merge_error;
  end

  // bypass register first, as it holds the older beat
  assign next_data = bypass_valid ? bypass_data : read_entry[DATA_BITS-1:0];
  assign next_offset = bypass_valid ? bypass_offset : read_entry[OFFSET_LSB +: OFFSET_BITS];
  assign next_key = bypass_valid ? bypass_key : read_entry[KEY_LSB +: KEY_BITS];
  assign next_bytes = bypass_valid ? bypass_bytes : read_entry[BYTES_LSB +: BYTE_COUNT_BITS];
  assign next_tag = bypass_valid ? bypass_tag : read_entry[TAG_LSB +: TAG_BITS];
  assign next_last = bypass_valid ? bypass_last : read_entry[LAST_BIT];
  assign next_done = bypass_valid ? bypass_done : read_entry[DONE_BIT];
  assign next_error = bypass_valid ? bypass_error : read_entry[ERROR_BIT];

  // Strobes cover lanes offset to offset + bytes - 1, modulo 64.
  assign strobe_start = next_offset[5:0];
  assign strobe_end = BYTE_COUNT_BITS'(strobe_start) + next_bytes;
  assign strobe_stop = strobe_end[5:0];
  assign strobe_wraps = strobe_end[6];

  always_comb begin
    for (int lane = 0; lane < BYTES; lane++) begin
      if (strobe_wraps) begin
        next_strobe[lane] = (6'(lane) >= strobe_start) | (6'(lane) < strobe_stop);
      end else begin
        next_strobe[lane] = (6'(lane) >= strobe_start) & (6'(lane) < strobe_stop);
      end
    end
  end

  // skid register, loaded when the output register holds a beat that is not taken
  rru_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= next_data;
    skid_strobe <= next_strobe;
    skid_last <= next_last;
    skid_key <= next_key;
    skid_offset <= next_offset;
    skid_tag <= next_tag;
    skid_done <= next_done;
    skid_error <= next_error;
  end

  // output register, skid register first
  rru_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (skid_valid) begin
      plc_tdata <= skid_data;
      plc_tstrb <= skid_strobe;
      plc_tlast <= skid_last;
      plc_key <= skid_key;
      plc_offset <= skid_offset;
      output_tag <= skid_tag;
      output_done <= skid_done;
      output_error <= skid_error;
    end else begin
      plc_tdata <= next_data;
      plc_tstrb <= next_strobe;
      plc_tlast <= next_last;
      plc_key <= next_key;
      plc_offset <= next_offset;
      output_tag <= next_tag;
      output_done <= next_done;
      output_error <= next_error;
    end
  end

  // Done beat and credit return. Both are registered here at the east edge, because the
  // retire unit and the ingress credit count are too far away for plc_tready to reach.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      pop <= 1'b0;
    end else begin
      done_valid <= taken & output_done;
      pop <= taken;
    end
  end

  always_ff @(posedge clk) begin
    done_tag <= output_tag;
    done_error <= output_error;
  end

endmodule
