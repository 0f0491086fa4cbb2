// Event counters and the core end of the register handshake. A request from the APB domain is
// served once per rising edge of its synchronized level: the addressed register is copied into the
// snapshot, a clear is applied, and the acknowledge rises and stays up until the request falls.
module rru_counters
  import rru_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        request,
  input  logic [3:0]  access_word,
  input  logic        access_clear,
  output logic        acknowledge,
  output logic        core_active,
  output logic [31:0] snapshot,
  input  logic [3:0]  dup_event,
  input  logic [3:0]  stale_event,
  input  logic        syndrome_event,
  input  logic        framing_event,
  input  logic        post_error_event,
  input  logic [7:0]  open_count,
  input  logic [6:0]  staging_used
);

  // counters in register-map order from DUP_COUNT0
  localparam int COUNTERS = 11;
  localparam logic [3:0] FIRST_COUNTER_WORD = REG_DUP_COUNT0[5:2];

  logic [31:0]         count [COUNTERS];
  logic [COUNTERS-1:0] count_event;
  logic                request_seen;
  logic                serve;
  logic                clear;
  logic [31:0]         read_value;

  rru_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_seen)
  );

  // reset level for the APB side, from a flop of its own so that core_rst_n stays synchronous
  always_ff @(posedge clk) begin
    core_active <= core_rst_n;
  end

  assign serve = core_rst_n && request_seen && !acknowledge;
  assign clear = serve && access_clear;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
    end else if (serve) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // counters
  assign count_event = {post_error_event, framing_event, syndrome_event, stale_event, dup_event};

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!core_rst_n || clear) begin
        count[i] <= '0;
      end else if (count_event[i]) begin
        count[i] <= count[i] + 32'd1;
      end
    end
  end

  // read select
  always_comb begin
    read_value = '0;
    if (access_word == REG_STATUS[5:2]) begin
      read_value = {17'b0, staging_used, open_count};
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (access_word == FIRST_COUNTER_WORD + 4'(i)) begin
        read_value = count[i];
      end
    end
  end

  // The snapshot has no reset, so a core reset never changes it while the APB side may still
  // see the acknowledge of the access it answers.
  always_ff @(posedge clk) begin
    if (serve) begin
      snapshot <= read_value;
    end
  end

endmodule
