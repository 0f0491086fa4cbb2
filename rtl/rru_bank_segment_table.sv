// Segment table: the 32-bit host offset of every segment of every tag.
// The offsets sit in four 128x64 macros, word {index, segment[4:3]}, macro
// segment[2:1] and half segment[0]. A post beat writes its offsets in its
// update cycle with one masked write per macro it touches. A response reads
// one macro at its first beat, and the selected offset is held in the loop
// register for the later beats of the response.
module rru_bank_segment_table
  import rru_pkg::*;
(
  input  logic                          clk,

  // first beat in the bank input register
  input  logic                          input_valid,
  input  logic                          input_first,
  input  logic [INDEX_BITS-1:0]         input_index,
  input  logic [SEGMENT_BITS-1:1]       read_segment,

  // beat in the loop
  input  logic                          context_valid,
  input  logic                          context_first,
  input  logic [2:0]                    context_select,
  output logic [OFFSET_BITS-1:0]        loop_offset,

  // post beat in its update cycle
  input  logic                          update_valid,
  input  logic                          update_header,
  input  logic [INDEX_BITS-1:0]         update_index,
  input  logic [SEGMENT_BITS-1:0]       update_segment,
  input  logic [POST_OFFSETS-1:0]       update_mask,
  input  logic [POST_BITS-1:0]          update_offset
);

  localparam int WORD_BITS = 2 * OFFSET_BITS;

  logic [SEGMENT_MACROS-1:0]       read_enable;
  logic [SEGMENT_ADDRESS_BITS-1:0] read_address;
  logic [WORD_BITS-1:0]            read_data [SEGMENT_MACROS];
  logic [WORD_BITS-1:0]            read_word;

  logic [POST_OFFSETS-1:0]         write_offsets;
  logic [SEGMENT_BITS-1:0]         beat_segment [POST_OFFSETS];
  logic [SEGMENT_MACROS-1:0]       write_enable;
  logic [SEGMENT_ADDRESS_BITS-1:0] write_address [SEGMENT_MACROS];
  logic [WORD_BITS-1:0]            write_data [SEGMENT_MACROS];
  logic [WORD_BITS-1:0]            write_mask [SEGMENT_MACROS];

  // read on the first beat
  assign read_address = {input_index, read_segment[SEGMENT_BITS-1:3]};

  always_comb begin
    for (int macro = 0; macro < SEGMENT_MACROS; macro++) begin
      read_enable[macro] = input_valid && input_first && read_segment[2:1] == 2'(macro);
    end
  end

  // offset select
  assign read_word = read_data[context_select[2:1]];

  always_ff @(posedge clk) begin
    if (context_valid && context_first) begin
      loop_offset <= context_select[0] ? read_word[WORD_BITS-1:OFFSET_BITS] : read_word[OFFSET_BITS-1:0];
    end
  end

  // A header carries only segment 0 in the low offset, so its upper mask bits
  // are ignored.
  assign write_offsets = update_header ? {{(POST_OFFSETS-1){1'b0}}, update_mask[0]} : update_mask;

  // post write routing
  always_comb begin
    for (int slot = 0; slot < POST_OFFSETS; slot++) begin
      beat_segment[slot] = update_segment + SEGMENT_BITS'(slot);
    end

    for (int macro = 0; macro < SEGMENT_MACROS; macro++) begin
      write_enable[macro] = 1'b0;
      write_address[macro] = '0;
      write_data[macro] = '0;
      write_mask[macro] = '0;
      for (int slot = 0; slot < POST_OFFSETS; slot++) begin
        if (write_offsets[slot] && beat_segment[slot][2:1] == 2'(macro)) begin
          write_enable[macro] = update_valid;
          write_address[macro] = {update_index, beat_segment[slot][SEGMENT_BITS-1:3]};
          if (beat_segment[slot][0]) begin
            write_data[macro][WORD_BITS-1:OFFSET_BITS] = update_offset[slot*OFFSET_BITS +: OFFSET_BITS];
            write_mask[macro][WORD_BITS-1:OFFSET_BITS] = '1;
          end else begin
            write_data[macro][OFFSET_BITS-1:0] = update_offset[slot*OFFSET_BITS +: OFFSET_BITS];
            write_mask[macro][OFFSET_BITS-1:0] = '1;
          end
        end
      end
    end
  end

  // macros
  for (genvar macro = 0; macro < SEGMENT_MACROS; macro++) begin : g_macro
    rru_sram_128x64 u_sram (
      .clk           (clk),
      .read_enable   (read_enable[macro]),
      .read_address  (read_address),
      .read_data     (read_data[macro]),
      .write_enable  (write_enable[macro]),
      .write_address (write_address[macro]),
      .write_data    (write_data[macro]),
      .write_mask    (write_mask[macro])
    );
  end

endmodule
