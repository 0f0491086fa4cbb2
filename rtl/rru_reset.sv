// Core reset tree: synchronizer, one pipeline stage, then one register per region and bank
module rru_reset (
  input  logic       clk,
  input  logic       rst_n,

  // asynchronously asserted, for the handshake outputs
  output logic       reset_sync_n,

  // synchronous resets
  output logic       ingress_reset_n,
  output logic       post_reset_n,
  output logic       egress_reset_n,
  output logic       retire_reset_n,
  output logic       regs_reset_n,
  output logic [3:0] bank_reset_n
);

  logic reset_stage;

  rru_reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (reset_sync_n)
  );

  always_ff @(posedge clk) begin
    reset_stage <= reset_sync_n;
  end

  // fan-out registers
  always_ff @(posedge clk) begin
    ingress_reset_n <= reset_stage;
    post_reset_n <= reset_stage;
    egress_reset_n <= reset_stage;
    retire_reset_n <= reset_stage;
    regs_reset_n <= reset_stage;
    bank_reset_n <= {4{reset_stage}};
  end

endmodule
