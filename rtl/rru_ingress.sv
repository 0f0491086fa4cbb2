// Ingress register at the west pins, with framing and the credit count.
// Each accepted beat is registered as it came and framed in the next cycle: the first beat's
// rsp_len gives the last expected beat, later beats are numbered against it, and beats past it
// are surplus. A beat that is not surplus spends a credit when it is accepted, and the credit
// is free again two cycles after the egress pops the beat, or after a drop in the merge.
module rru_ingress
  import rru_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       reset_sync_n,
  input  logic                       scan_en,

  // response port
  input  logic                       rsp_tvalid,
  output logic                       rsp_tready,
  input  logic [DATA_BITS-1:0]       rsp_tdata,
  input  logic                       rsp_tlast,
  input  logic [TAG_BITS-1:0]        rsp_tag,
  input  logic [PSN_BITS-1:0]        rsp_psn,
  input  logic [LEN_BITS-1:0]        rsp_len,
  input  logic [SYNDROME_BITS-1:0]   rsp_syndrome,

  // credit returns
  input  logic                       drop_return,
  input  logic                       pop_return,

  // framed beat, to the dispatch register
  output logic                       beat_valid,
  output logic                       beat_first,
  output logic                       beat_last,
  output logic                       beat_short,
  output logic                       beat_zero,
  output logic [TAG_BITS-1:0]        beat_tag,
  output logic [PSN_BITS-1:0]        beat_psn,
  output logic [SYNDROME_BITS-1:0]   beat_syndrome,
  output logic [BEAT_BITS-1:0]       beat_number,
  output logic [BYTE_COUNT_BITS-1:0] beat_bytes,
  output logic [DATA_BITS-1:0]       beat_data,

  // events and status
  output logic                       syndrome_event,
  output logic                       framing_event,
  output logic [6:0]                 staging_used
);

  localparam int CREDITS = STAGING_DEPTH;
  localparam logic [BYTE_COUNT_BITS-1:0] FULL_BEAT = BYTE_COUNT_BITS'(BYTES);

  logic                       ready_q;
  logic                       accept;
  logic                       ingress_clk;

  logic                       in_valid;
  logic [DATA_BITS-1:0]       in_data;
  logic                       in_tlast;
  logic [TAG_BITS-1:0]        in_tag;
  logic [PSN_BITS-1:0]        in_psn;
  logic [LEN_BITS-1:0]        in_len;
  logic [SYNDROME_BITS-1:0]   in_syndrome;

  // framing state, as seen by the beat after the one in the ingress register
  logic                       expect_first;
  logic                       in_surplus;
  logic [BEAT_BITS-1:0]       next_beat;
  logic [BEAT_BITS-1:0]       held_last_beat;
  logic [BYTE_COUNT_BITS-1:0] held_tail_bytes;
  logic [TAG_BITS-1:0]        held_tag;
  logic [PSN_BITS-1:0]        held_psn;
  logic [SYNDROME_BITS-1:0]   held_syndrome;

  logic                       len_zero;
  logic                       len_whole_beats;
  logic [BEAT_BITS-1:0]       first_last_beat;
  logic [BYTE_COUNT_BITS-1:0] first_tail_bytes;
  logic [BEAT_BITS-1:0]       last_beat;
  logic [BYTE_COUNT_BITS-1:0] tail_bytes;
  logic                       surplus;
  logic                       at_end;
  logic                       surplus_after;
  logic                       next_surplus;

  logic [6:0]                 used;
  logic [6:0]                 base;
  logic                       base_full;
  logic                       base_almost_full;
  logic                       spend;
  logic                       spent;

  // handshake
  assign rsp_tready = ready_q & reset_sync_n;
  assign accept = rsp_tvalid & rsp_tready;

  // ingress register
  rru_clock_gate u_ingress_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (ingress_clk)
  );

  always_ff @(posedge ingress_clk) begin
    in_data <= rsp_tdata;
    in_tlast <= rsp_tlast;
    in_tag <= rsp_tag;
    in_psn <= rsp_psn;
    in_len <= rsp_len;
    in_syndrome <= rsp_syndrome;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  // first-beat decode
  assign len_zero = (in_len == '0);
  assign len_whole_beats = (in_len[5:0] == 6'd0);
  assign first_last_beat = len_zero ? '0 : in_len[LEN_BITS-1:6] - BEAT_BITS'(len_whole_beats);
  assign first_tail_bytes = len_zero ? '0 : {len_whole_beats, in_len[5:0]};

  // framing of the registered beat
  assign beat_first = expect_first;
  assign last_beat = expect_first ? first_last_beat : held_last_beat;
  assign tail_bytes = expect_first ? first_tail_bytes : held_tail_bytes;
  assign beat_number = expect_first ? '0 : next_beat;
  assign surplus = in_surplus;
  assign at_end = (beat_number == last_beat);

  assign beat_valid = in_valid & !surplus;
  assign beat_last = at_end | in_tlast;
  assign beat_short = in_tlast & !at_end;
  assign beat_zero = expect_first & len_zero;
  assign beat_bytes = at_end ? tail_bytes : FULL_BEAT;
  assign beat_data = in_data;

  // sideband from the first beat
  assign beat_tag = expect_first ? in_tag : held_tag;
  assign beat_psn = expect_first ? in_psn : held_psn;
  assign beat_syndrome = expect_first ? in_syndrome : held_syndrome;

  assign surplus_after = !in_tlast & (surplus | at_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_first <= 1'b1;
      in_surplus <= 1'b0;
    end else if (in_valid) begin
      expect_first <= in_tlast;
      in_surplus <= surplus_after;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      next_beat <= beat_number + 1'b1;
    end
    if (in_valid && expect_first) begin
      held_last_beat <= first_last_beat;
      held_tail_bytes <= first_tail_bytes;
      held_tag <= in_tag;
      held_psn <= in_psn;
      held_syndrome <= in_syndrome;
    end
  end

  // counter events, once per response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      syndrome_event <= 1'b0;
      framing_event <= 1'b0;
    end else begin
      syndrome_event <= in_valid & expect_first & (in_syndrome != '0);
      framing_event <= beat_valid & (beat_zero | beat_short | (at_end & !in_tlast));
    end
  end

  // Credits. A spent credit is added to the count a cycle late, so the late rsp_tvalid only
  // chooses between two ready bits. A pop reaches the count a cycle late as well, through the
  // egress register at the east edge, and its credit is free for rsp_tready in the cycle
  // after it arrives: rsp_tready comes from registers at the west edge only, since the pop
  // register cannot reach the rsp_tready pin across the die in one cycle.
  assign next_surplus = in_valid ? surplus_after : in_surplus;
  assign spend = accept & !next_surplus;

  assign base = used + 7'(spent) - 7'(pop_return) - 7'(drop_return);
  assign base_full = (base == 7'(CREDITS));
  assign base_almost_full = (base == 7'(CREDITS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
      spent <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      used <= base;
      spent <= spend;
      ready_q <= !base_full & !(spend & base_almost_full);
    end
  end

  assign staging_used = used;

endmodule
