// APB register block. ID, CONFIG and every error answer from the APB domain without wait states.
// Core registers are reached through a four-phase request and acknowledge with the core-side
// counters, while the access word and clear bit are held in registers here and the core returns
// its answer in a snapshot register. A core reset holds a pending core access with pready low, and
// the core serves it once both ends are out of reset.
module rru_regs
  import rru_pkg::*;
(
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
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic [3:0]   dup_event,
  input  logic [3:0]   stale_event,
  input  logic         syndrome_event,
  input  logic         framing_event,
  input  logic         post_error_event,
  input  logic [7:0]   open_count,
  input  logic [6:0]   staging_used
);

  localparam logic [31:0] CONFIG_VALUE = {8'(CLASSES), 8'(STAGING_DEPTH), 8'(BANKS), 8'(TAGS_PER_BANK)};

  logic        apb_rst_n;
  logic        core_up;
  logic        acknowledge;
  logic        core_active;
  logic        acknowledge_seen;
  logic [31:0] snapshot;

  logic        busy;
  logic        request;
  logic [3:0]  access_word;
  logic        access_clear;
  logic        ready;
  logic        slave_error;
  logic [31:0] read_data;

  logic [9:0]  word;
  logic        local_hit;
  logic        core_hit;
  logic        start;
  logic        local_answer;
  logic        core_access;
  logic        acknowledged;
  logic        complete;
  logic [31:0] local_data;
  logic        unused_bits;

  // resets and synchronizers
  rru_reset_sync u_apb_reset_sync (
    .clk         (apb_pclk),
    .async_rst_n (apb_presetn),
    .sync_rst_n  (apb_rst_n)
  );

  // The core reset level comes in through a reset synchronizer, so it stops an answer from the
  // first edge after it asserts. Only the set of ready sees it, and the data path never does.
  rru_reset_sync u_core_reset_sync (
    .clk         (apb_pclk),
    .async_rst_n (core_active),
    .sync_rst_n  (core_up)
  );

  rru_sync u_acknowledge_sync (
    .clk      (apb_pclk),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  // address decode
  assign word = apb_paddr[11:2];
  assign local_hit = word == REG_ID[11:2] || word == REG_CONFIG[11:2];
  assign core_hit = word >= REG_CONTROL[11:2] && word <= REG_POST_ERROR_COUNT[11:2];
  assign local_data = word == REG_CONFIG[11:2] ? CONFIG_VALUE : ID_VALUE;

  // An access is taken in its setup phase, or in its access phase when the APB reset released
  // after the setup phase had passed.
  assign start = apb_psel && !busy && !ready;
  assign core_access = start && (apb_pwrite ? word == REG_CONTROL[11:2] : core_hit);
  assign local_answer = start && !core_access;
  assign acknowledged = busy && request && acknowledge_seen;
  assign complete = apb_psel && apb_penable && ready;

  // access state
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      busy <= 1'b0;
      request <= 1'b0;
      ready <= 1'b0;
      slave_error <= 1'b0;
      read_data <= '0;
    end else begin
      if (complete) begin
        busy <= 1'b0;
        request <= 1'b0;
        ready <= 1'b0;
        slave_error <= 1'b0;
      end

      if (local_answer) begin
        ready <= 1'b1;
        slave_error <= apb_pwrite || !local_hit;
        read_data <= !apb_pwrite && local_hit ? local_data : '0;
      end

      if (core_access) begin
        busy <= 1'b1;
      end

      // four-phase handshake, a new request waits for the last acknowledge to fall
      if ((core_access || busy) && !request && !acknowledge_seen) begin
        request <= 1'b1;
      end

      // A core reset drops the acknowledge and the request stays up, so the core serves the
      // access again after its reset and the snapshot then holds the value after reset.
      if (acknowledged) begin
        read_data <= snapshot;
      end

      if (acknowledged && core_up && !ready) begin
        ready <= 1'b1;
      end
    end
  end

  // held for the core while the request is up
  always_ff @(posedge apb_pclk) begin
    if (core_access) begin
      access_word <= apb_paddr[5:2];
      access_clear <= apb_pwrite && apb_pwdata[0];
    end
  end

  // byte address bits, and CONTROL takes bit 0 only
  assign unused_bits = ^{apb_paddr[1:0], apb_pwdata[31:1]};

  // core side
  rru_counters u_counters (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .request          (request),
    .access_word      (access_word),
    .access_clear     (access_clear),
    .acknowledge      (acknowledge),
    .core_active      (core_active),
    .snapshot         (snapshot),
    .dup_event        (dup_event),
    .stale_event      (stale_event),
    .syndrome_event   (syndrome_event),
    .framing_event    (framing_event),
    .post_error_event (post_error_event),
    .open_count       (open_count),
    .staging_used     (staging_used)
  );

  // APB outputs, pready forced low at once by the APB reset
  assign apb_pready = ready && apb_rst_n;
  assign apb_pslverr = slave_error;
  assign apb_prdata = read_data;

endmodule
