// Formal checks bound into rru_bank: response framing at the bank pins and the
// error-seen read by a completion.
module eco_bank_check #(
  // framing taken as given, when the bank is checked alone
  parameter bit FRAMING_ASSUMED = 1'b0,
  parameter bit ERROR_SEEN_CHECKED = 1'b0
) (
  input logic       clk,
  input logic       rst_n,

  // bank pins
  input logic       rsp_valid,
  input logic       rsp_first,
  input logic       rsp_last,
  input logic [6:0] rsp_tag,
  input logic [2:0] rsp_syndrome,

  // loop cycle
  input logic       done,
  input logic       error_seen,
  input logic       context_syndrome_error,
  input logic       verdict_dup
);

  logic       reset_held = 1'b0;
  logic       armed = 1'b0;
  logic       open;
  logic [6:0] open_tag;
  logic [2:0] open_syndrome;
  logic       framed;

  // The bank's reset register powers up on its own, and in rru_top it equals
  // the ingress reset only from the first edge on. So the checks start after
  // a reset seen at two edges in a row, when the whole response path is clear.
  always_ff @(posedge clk) begin
    reset_held <= !rst_n;
    if (!rst_n && reset_held) begin
      armed <= 1'b1;
    end
  end

  // response in progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else if (rsp_valid) begin
      open <= !rsp_last;
      if (rsp_first) begin
        open_tag <= rsp_tag;
        open_syndrome <= rsp_syndrome;
      end
    end
  end

  // A first beat opens a response, and every later beat up to the last
  // carries its tag and syndrome.
  assign framed = !rsp_valid
               || (rsp_first ? !open : open && rsp_tag == open_tag && rsp_syndrome == open_syndrome);

  always_comb begin
    if (armed && rst_n) begin
      if (FRAMING_ASSUMED) begin
        framing_given: assume (framed);
      end else begin
        framing: assert (framed);
      end
    end
  end

  // error-seen read
  always_comb begin
    if (ERROR_SEEN_CHECKED && armed) begin
      error_seen_when_done: assert (!(done && error_seen));
      error_close_done: cover (done && context_syndrome_error);
      clean_done: cover (done && !context_syndrome_error);
      error_seen_duplicate: cover (error_seen && verdict_dup);
    end
  end

endmodule
