// Payload registers and the byte rotation to host lanes.
// The payload moves through the bank context, loop and rotate registers,
// each clocked through its own gate only when the stage before it holds a
// beat. Payload byte i goes to lane (offset + i) mod 64: the loop cycle rotates
// by whole 8-byte words (offset[5:3]) and the rotate cycle by bytes
// (offset[2:0]), three 2:1 mux levels in each.
module rru_bank_rotate
  import rru_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_en,

  input  logic                          input_valid,
  input  logic [DATA_BITS-1:0]          input_data,
  input  logic                          context_valid,
  input  logic                          loop_valid,
  input  logic [5:0]                    loop_offset,

  output logic [DATA_BITS-1:0]          rotated_data
);

  logic                 context_clk;
  logic                 loop_clk;
  logic                 rotate_clk;

  logic [DATA_BITS-1:0] context_data;
  logic [DATA_BITS-1:0] loop_data;
  logic [DATA_BITS-1:0] word_rotated;
  logic [DATA_BITS-1:0] rotate_data;
  logic [2:0]           rotate_shift;

  // bank context register
  rru_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (input_valid),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk) begin
    context_data <= input_data;
  end

  // bank loop register
  rru_clock_gate u_loop_gate (
    .clk         (clk),
    .enable      (context_valid),
    .test_enable (scan_en),
    .gated_clk   (loop_clk)
  );

  always_ff @(posedge loop_clk) begin
    loop_data <= context_data;
  end

  // word rotation
  always_comb begin
    word_rotated = loop_data;
    if (loop_offset[3]) begin
      word_rotated = {word_rotated[DATA_BITS-65:0], word_rotated[DATA_BITS-1:DATA_BITS-64]};
    end
    if (loop_offset[4]) begin
      word_rotated = {word_rotated[DATA_BITS-129:0], word_rotated[DATA_BITS-1:DATA_BITS-128]};
    end
    if (loop_offset[5]) begin
      word_rotated = {word_rotated[DATA_BITS-257:0], word_rotated[DATA_BITS-1:DATA_BITS-256]};
    end
  end

  // bank rotate register
  rru_clock_gate u_rotate_gate (
    .clk         (clk),
    .enable      (loop_valid),
    .test_enable (scan_en),
    .gated_clk   (rotate_clk)
  );

  always_ff @(posedge rotate_clk) begin
    rotate_data <= word_rotated;
  end

  always_ff @(posedge clk) begin
    rotate_shift <= loop_offset[2:0];
  end

  // byte rotation
  always_comb begin
    rotated_data = rotate_data;
    if (rotate_shift[0]) begin
      rotated_data = {rotated_data[DATA_BITS-9:0], rotated_data[DATA_BITS-1:DATA_BITS-8]};
    end
    if (rotate_shift[1]) begin
      rotated_data = {rotated_data[DATA_BITS-17:0], rotated_data[DATA_BITS-1:DATA_BITS-16]};
    end
    if (rotate_shift[2]) begin
      rotated_data = {rotated_data[DATA_BITS-33:0], rotated_data[DATA_BITS-1:DATA_BITS-32]};
    end
  end

endmodule
