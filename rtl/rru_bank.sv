// Bank partition: context, bitmap loop, segment table and byte rotation for
// the tags of one bank. Every response beat presented on rsp_* leaves as one
// slot on plc_* five cycles later, placed or marked as a drop. Post beats update
// the contexts, bitmap rows and segment table two cycles after they arrive, in
// order with the responses in the loop.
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // bank input register
  logic                       input_valid;
  logic                       input_first;
  logic                       input_last;
  logic                       input_short;
  logic                       input_zero;
  logic [TAG_BITS-1:0]        input_tag;
  logic [TAGS_PER_BANK-1:0]   input_index_onehot;
  logic [PSN_BITS-1:0]        input_psn;
  logic [SYNDROME_BITS-1:0]   input_syndrome;
  logic [BEAT_BITS-1:0]       input_beat;
  logic [BYTE_COUNT_BITS-1:0] input_bytes;
  logic [DATA_BITS-1:0]       input_data;

  logic                       post_input_valid;
  logic                       post_input_header;
  logic [INDEX_BITS-1:0]      post_input_index;
  logic [TAGS_PER_BANK-1:0]   post_input_index_onehot;
  logic [PSN_BITS-1:0]        post_input_psn;
  logic [COUNT_BITS-1:0]      post_input_count;
  logic [SEGMENT_BITS-1:0]    post_input_segment;
  logic [POST_OFFSETS-1:0]    post_input_mask;
  logic [POST_BITS-1:0]       post_input_offset;

  // bank context register and post update register
  logic                       context_valid;
  logic                       context_first;
  logic                       context_last;
  logic                       context_short;
  logic                       context_zero;
  logic [TAG_BITS-1:0]        context_tag;
  logic [TAGS_PER_BANK-1:0]   context_index_onehot;
  logic                       context_syndrome_error;
  logic [BEAT_BITS-1:0]       context_beat;
  logic [BYTE_COUNT_BITS-1:0] context_bytes;
  logic [2:0]                 context_select;
  logic [MAX_SEGMENTS-1:0]    context_segment_onehot;
  logic                       context_stale;

  logic                       update_valid;
  logic                       update_header;
  logic [INDEX_BITS-1:0]      update_index;
  logic [TAGS_PER_BANK-1:0]   update_index_onehot;
  logic [PSN_BITS-1:0]        update_psn;
  logic [COUNT_BITS-1:0]      update_count;
  logic [SEGMENT_BITS-1:0]    update_segment;
  logic [POST_OFFSETS-1:0]    update_mask;
  logic [POST_BITS-1:0]       update_offset;
  logic                       update_load;
  logic [MAX_SEGMENTS-1:0]    update_row;

  logic [SEGMENT_BITS-1:1]    read_segment;
  logic                       verdict_stale;
  logic                       verdict_dup;
  logic                       done;
  logic                       error_seen;
  logic                       error_set;

  // bank loop register
  logic                       loop_valid;
  logic                       loop_drop;
  logic                       loop_dup;
  logic                       loop_stale;
  logic                       loop_first;
  logic                       loop_last;
  logic                       loop_done;
  logic                       loop_error;
  logic [TAG_BITS-1:0]        loop_tag;
  logic [BEAT_BITS-1:0]       loop_beat;
  logic [BYTE_COUNT_BITS-1:0] loop_bytes;
  logic [OFFSET_BITS-1:0]     loop_offset;

  // bank rotate register
  logic                       rotate_valid;
  logic                       rotate_drop;
  logic                       rotate_dup;
  logic                       rotate_stale;
  logic                       rotate_first;
  logic                       rotate_last;
  logic                       rotate_done;
  logic                       rotate_error;
  logic [TAG_BITS-1:0]        rotate_tag;
  logic [BYTE_COUNT_BITS-1:0] rotate_bytes;
  logic [OFFSET_BITS-1:0]     rotate_offset;
  logic [DATA_BITS-1:0]       rotated_data;

  rru_bank_input u_input (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .rsp_valid               (rsp_valid),
    .rsp_first               (rsp_first),
    .rsp_last                (rsp_last),
    .rsp_short               (rsp_short),
    .rsp_zero                (rsp_zero),
    .rsp_tag                 (rsp_tag),
    .rsp_psn                 (rsp_psn),
    .rsp_syndrome            (rsp_syndrome),
    .rsp_beat                (rsp_beat),
    .rsp_bytes               (rsp_bytes),
    .rsp_data                (rsp_data),
    .post_valid              (post_valid),
    .post_header             (post_header),
    .post_tag                (post_tag),
    .post_psn                (post_psn),
    .post_count              (post_count),
    .post_segment            (post_segment),
    .post_mask               (post_mask),
    .post_offset             (post_offset),
    .input_valid             (input_valid),
    .input_first             (input_first),
    .input_last              (input_last),
    .input_short             (input_short),
    .input_zero              (input_zero),
    .input_tag               (input_tag),
    .input_index_onehot      (input_index_onehot),
    .input_psn               (input_psn),
    .input_syndrome          (input_syndrome),
    .input_beat              (input_beat),
    .input_bytes             (input_bytes),
    .input_data              (input_data),
    .post_input_valid        (post_input_valid),
    .post_input_header       (post_input_header),
    .post_input_index        (post_input_index),
    .post_input_index_onehot (post_input_index_onehot),
    .post_input_psn          (post_input_psn),
    .post_input_count        (post_input_count),
    .post_input_segment      (post_input_segment),
    .post_input_mask         (post_input_mask),
    .post_input_offset       (post_input_offset)
  );

  // bank context register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_valid <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      context_valid <= input_valid;
      update_valid <= post_input_valid;
    end
  end

  always_ff @(posedge clk) begin
    context_first <= input_first;
    context_last <= input_last;
    context_short <= input_short;
    context_zero <= input_zero;
    context_tag <= input_tag;
    context_index_onehot <= input_index_onehot;
    context_syndrome_error <= input_syndrome != '0;
    context_beat <= input_beat;
    context_bytes <= input_bytes;
  end

  // post update register
  always_ff @(posedge clk) begin
    update_header <= post_input_header;
    update_index <= post_input_index;
    update_index_onehot <= post_input_index_onehot;
    update_psn <= post_input_psn;
    update_count <= post_input_count;
    update_segment <= post_input_segment;
    update_mask <= post_input_mask;
    update_offset <= post_input_offset;
  end

  assign update_load = update_valid && update_header;

  // fresh row: segments at and above the count read as landed
  always_comb begin
    for (int segment = 0; segment < MAX_SEGMENTS; segment++) begin
      update_row[segment] = COUNT_BITS'(segment) >= update_count;
    end
  end

  rru_bank_context u_context (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .input_valid             (input_valid),
    .input_first             (input_first),
    .input_index_onehot      (input_index_onehot),
    .input_psn               (input_psn),
    .post_input_valid        (post_input_valid),
    .post_input_header       (post_input_header),
    .post_input_index_onehot (post_input_index_onehot),
    .update_load             (update_load),
    .update_index_onehot     (update_index_onehot),
    .update_psn              (update_psn),
    .update_count            (update_count),
    .context_index_onehot    (context_index_onehot),
    .error_set               (error_set),
    .error_seen              (error_seen),
    .read_segment            (read_segment),
    .context_select          (context_select),
    .context_segment_onehot  (context_segment_onehot),
    .context_stale           (context_stale)
  );

  rru_bank_loop u_loop (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .input_index_onehot      (input_index_onehot),
    .context_valid           (context_valid),
    .context_first           (context_first),
    .context_last            (context_last),
    .context_short           (context_short),
    .context_zero            (context_zero),
    .context_index_onehot    (context_index_onehot),
    .context_segment_onehot  (context_segment_onehot),
    .context_stale           (context_stale),
    .update_load             (update_load),
    .update_index_onehot     (update_index_onehot),
    .update_row              (update_row),
    .verdict_stale           (verdict_stale),
    .verdict_dup             (verdict_dup),
    .done                    (done)
  );

  // Short responses set error-seen too, since they are placed.
  assign error_set = context_valid && context_last && !context_zero && !verdict_stale && !verdict_dup && context_syndrome_error;

  rru_bank_segment_table u_segment_table (
    .clk             (clk),
    .input_valid     (input_valid),
    .input_first     (input_first),
    .input_index     (input_tag[TAG_BITS-1:BANK_BITS]),
    .read_segment    (read_segment),
    .context_valid   (context_valid),
    .context_first   (context_first),
    .context_select  (context_select),
    .loop_offset     (loop_offset),
    .update_valid    (update_valid),
    .update_header   (update_header),
    .update_index    (update_index),
    .update_segment  (update_segment),
    .update_mask     (update_mask),
    .update_offset   (update_offset)
  );

  // bank loop register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_valid <= 1'b0;
    end else begin
      loop_valid <= context_valid;
    end
  end

  always_ff @(posedge clk) begin
    loop_drop <= context_valid && (context_zero || verdict_stale || verdict_dup);
    loop_dup <= verdict_dup;
    loop_stale <= verdict_stale;
    loop_first <= context_first;
    loop_last <= context_last;
    loop_done <= done;
    loop_error <= done && (error_seen || context_syndrome_error);
    loop_tag <= context_tag;
    loop_beat <= context_beat;
    loop_bytes <= context_bytes;
  end

  // bank rotate register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate_valid <= 1'b0;
    end else begin
      rotate_valid <= loop_valid;
    end
  end

  always_ff @(posedge clk) begin
    rotate_drop <= loop_drop;
    rotate_dup <= loop_dup;
    rotate_stale <= loop_stale;
    rotate_first <= loop_first;
    rotate_last <= loop_last;
    rotate_done <= loop_done;
    rotate_error <= loop_error;
    rotate_tag <= loop_tag;
    rotate_bytes <= loop_bytes;
    rotate_offset <= loop_offset + OFFSET_BITS'({loop_beat, 6'b0});
  end

  rru_bank_rotate u_rotate (
    .clk           (clk),
    .scan_en       (scan_en),
    .input_valid   (input_valid),
    .input_data    (input_data),
    .context_valid (context_valid),
    .loop_valid    (loop_valid),
    .loop_offset   (loop_offset[5:0]),
    .rotated_data  (rotated_data)
  );

  rru_bank_output u_output (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rotate_valid  (rotate_valid),
    .rotate_drop   (rotate_drop),
    .rotate_dup    (rotate_dup),
    .rotate_stale  (rotate_stale),
    .rotate_first  (rotate_first),
    .rotate_last   (rotate_last),
    .rotate_done   (rotate_done),
    .rotate_error  (rotate_error),
    .rotate_tag    (rotate_tag),
    .rotate_bytes  (rotate_bytes),
    .rotate_offset (rotate_offset),
    .rotated_data  (rotated_data),
    .plc_valid     (plc_valid),
    .plc_drop      (plc_drop),
    .plc_dup       (plc_dup),
    .plc_stale     (plc_stale),
    .plc_first     (plc_first),
    .plc_last      (plc_last),
    .plc_done      (plc_done),
    .plc_error     (plc_error),
    .plc_tag       (plc_tag),
    .plc_bytes     (plc_bytes),
    .plc_offset    (plc_offset),
    .plc_data      (plc_data)
  );

  // Scan chains are stitched by the flow.
  assign scan_out = '0;

endmodule
