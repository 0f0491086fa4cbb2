// Self-checking testbench of rru_top; +test=<run> picks the run
module rru_tb;
  import rru_model_pkg::*;
  import rru_traffic_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // run options
  string   test_name;
  int      seed = 0;
  bit      trace = 0;
  real     period_ns = 0.0;
  realtime apb_period = 10.0;
  longint  watchdog_cycles = 0;

  // ports
  logic         clk = 0;
  logic         rst_n = 0;
  logic         rsp_tvalid = 0;
  logic         rsp_tready;
  logic [511:0] rsp_tdata = '0;
  logic         rsp_tlast = 0;
  logic [6:0]   rsp_tag = '0;
  logic [23:0]  rsp_psn = '0;
  logic [12:0]  rsp_len = '0;
  logic [2:0]   rsp_syndrome = '0;
  logic         post_valid = 0;
  logic         post_ready;
  logic [127:0] post_data = '0;
  logic         plc_tvalid;
  logic         plc_tready = 1;
  logic [511:0] plc_tdata;
  logic [63:0]  plc_tstrb;
  logic         plc_tlast;
  logic [55:0]  plc_key;
  logic [31:0]  plc_offset;
  logic         cpl_valid;
  logic         cpl_ready = 1;
  logic [31:0]  cpl_data;
  logic         apb_pclk = 0;
  logic         apb_presetn = 0;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  rru_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .rsp_tvalid   (rsp_tvalid),
    .rsp_tready   (rsp_tready),
    .rsp_tdata    (rsp_tdata),
    .rsp_tlast    (rsp_tlast),
    .rsp_tag      (rsp_tag),
    .rsp_psn      (rsp_psn),
    .rsp_len      (rsp_len),
    .rsp_syndrome (rsp_syndrome),
    .post_valid   (post_valid),
    .post_ready   (post_ready),
    .post_data    (post_data),
    .plc_tvalid   (plc_tvalid),
    .plc_tready   (plc_tready),
    .plc_tdata    (plc_tdata),
    .plc_tstrb    (plc_tstrb),
    .plc_tlast    (plc_tlast),
    .plc_key      (plc_key),
    .plc_offset   (plc_offset),
    .cpl_valid    (cpl_valid),
    .cpl_ready    (cpl_ready),
    .cpl_data     (cpl_data),
    .apb_pclk     (apb_pclk),
    .apb_presetn  (apb_presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  rru_model   model;
  rru_traffic traffic;

  // Register map
  localparam bit [11:0] ID_ADDR = 12'h000;
  localparam bit [11:0] CONFIG_ADDR = 12'h004;
  localparam bit [11:0] CONTROL_ADDR = 12'h008;
  localparam bit [11:0] STATUS_ADDR = 12'h00C;
  localparam bit [11:0] DUP_ADDR = 12'h010;
  localparam bit [11:0] STALE_ADDR = 12'h020;
  localparam bit [11:0] SYNDROME_ADDR = 12'h030;
  localparam bit [11:0] FRAMING_ADDR = 12'h034;
  localparam bit [11:0] POST_ERROR_ADDR = 12'h038;

  localparam int DROP_CREDIT_CYCLES = 9;
  localparam int LATENCY_LIMIT = 14;
  localparam realtime RESET_MIN_NS = 40.0;

  function automatic void fail(string reason);
    $display("BENCH FAIL %s (cycle %0d, %0t)", reason, cycle, $realtime);
    $finish;
  endfunction

  function automatic bit chance(int pct);
    return $urandom_range(99) < pct;
  endfunction

  function automatic bit [511:0] random_beat();
    bit [511:0] data;
    for (int i = 0; i < 16; i++)
      data[32*i +: 32] = $urandom();
    return data;
  endfunction

  // Clocks

  realtime clk_period = 0.0;

  task automatic run_clk();
    realtime high;
    realtime low;
    high = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    low = real'($rtoi(period_ns * 1000.0 + 0.5)) / 1000.0 - high;
    forever begin
      #(low) clk = 1;
      #(high) clk = 0;
    end
  endtask

  // Nine clk periods are within 1 ps of one apb_pclk period, so the two clocks keep nearly
  // the same phase for a whole run. The seed picks that phase.
  task automatic run_apb_clk();
    #(3.0 + real'(seed % 97) / 97.0 * clk_period);
    forever begin
      #(apb_period / 2) apb_pclk = 1;
      #(apb_period / 2) apb_pclk = 0;
    end
  endtask

  // Core-side state shared by monitor, drivers and runs

  longint  cycle = 0;
  bit      checks_armed = 0;
  bit      expect_tready_high = 0;
  longint  ready_due_cycle = 0;
  bit      outputs_up = 0;
  bit      reset_since_edge = 0;
  int      core_resets = 0;
  realtime rst_fall_time = 0.0;
  realtime rst_rise_time = 0.0;
  longint  rst_rise_cycle = 0;

  // handshakes of the last edge
  bit      rsp_hs = 0;
  bit      post_hs = 0;
  bit      plc_hs = 0;
  bit      cpl_hs = 0;

  // logs for directed checks
  longint  rsp_beats_total = 0;
  longint  post_beats_total = 0;
  longint  header_cycle[128] = '{default: 0};
  longint  post_end_cycle[128] = '{default: 0};
  longint  first_beat_cycle[$];
  int      first_beat_tag[$];
  longint  completion_cycle[$];
  bit [31:0] completion_word[$];
  bit      tready_low_seen = 0;

  // latency
  bit      latency_run = 0;
  int      latency_max = 0;
  int      latency_samples = 0;

  // credits held at the last edge
  longint  drop_cycle[$];
  longint  copy_cycle[$];
  longint  copy_low_cycle = -1;
  int      copy_low_credits = 0;
  longint  copy_high_cycle = -1;
  bit      copy_stall_seen = 0;
  int      credits_held = 0;
  int      credits_held_copy_dropped = 0;
  int      copies_placed = 0;
  int      copies_dropped = 0;

  // AXI hold on the outputs
  bit         plc_waiting = 0;
  bit [511:0] plc_tdata_held = 0;
  bit [63:0]  plc_tstrb_held = 0;
  bit         plc_tlast_held = 0;
  bit [55:0]  plc_key_held = 0;
  bit [31:0]  plc_offset_held = 0;
  bit         cpl_waiting = 0;
  bit [31:0]  cpl_data_held = 0;

  // Core monitor: checks the port rules and feeds the model in handshake order

  always @(posedge clk) begin
    string message;
    cycle++;

    if (trace)
      $display("TRACE %0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h", cycle, rsp_tready, post_ready,
               plc_tvalid, plc_tdata, plc_tstrb, plc_tlast, plc_key, plc_offset, cpl_valid, cpl_data,
               apb_prdata, apb_pready, apb_pslverr, scan_out);

    if (watchdog_cycles > 0 && cycle > watchdog_cycles)
      fail("watchdog: the run did not finish in time");

    rsp_hs = rsp_tvalid && rsp_tready;
    post_hs = post_valid && post_ready;
    plc_hs = plc_tvalid && plc_tready;
    cpl_hs = cpl_valid && cpl_ready;

    // handshakes during core reset
    if (!rst_n && checks_armed) begin
      if (rsp_tready || post_ready || plc_tvalid || cpl_valid)
        fail($sformatf("handshake output high during core reset: rsp_tready %0d post_ready %0d plc_tvalid %0d cpl_valid %0d",
                       rsp_tready, post_ready, plc_tvalid, cpl_valid));
    end

    // release after reset
    if (rst_n && !outputs_up && cycle == ready_due_cycle) begin
      if (!rsp_tready || !post_ready)
        fail($sformatf("rsp_tready %0d post_ready %0d still low 9 cycles after rst_n rose", rsp_tready, post_ready));
      outputs_up = 1;
    end
    if (rst_n && outputs_up) begin
      if (!post_ready)
        fail("post_ready low while the core is out of reset");
      if (expect_tready_high && !rsp_tready)
        fail("rsp_tready low while the host is ready");
    end
    if (rst_n && outputs_up && !rsp_tready) begin
      tready_low_seen = 1;
      copy_stall_seen |= model.breach_pending();
      check_credits_exhausted();
    end
    if (rst_n && outputs_up && rsp_tready)
      check_credit_free();

    // valid held with stable data until ready
    if (!reset_since_edge && rst_n) begin
      if (plc_waiting && (!plc_tvalid || plc_tdata != plc_tdata_held || plc_tstrb != plc_tstrb_held ||
                          plc_tlast != plc_tlast_held || plc_key != plc_key_held || plc_offset != plc_offset_held))
        fail("placement beat changed or withdrawn before plc_tready");
      if (cpl_waiting && (!cpl_valid || cpl_data != cpl_data_held))
        fail("completion changed or withdrawn before cpl_ready");
    end
    reset_since_edge = 0;
    plc_waiting = plc_tvalid && !plc_tready && rst_n;
    plc_tdata_held = plc_tdata;
    plc_tstrb_held = plc_tstrb;
    plc_tlast_held = plc_tlast;
    plc_key_held = plc_key;
    plc_offset_held = plc_offset;
    cpl_waiting = cpl_valid && !cpl_ready && rst_n;
    cpl_data_held = cpl_data;

    if (rst_n && checks_armed) begin
      // completions first: a completion frees its tag for a post in the same cycle
      if (cpl_valid)
        message = model.completion_offered(cycle, cpl_data);
      else
        message = model.completion_due(cycle);
      if (message != "")
        fail(message);
      if (cpl_hs) begin
        model.completion_taken(cycle, cpl_data);
        traffic.completion_taken(cpl_data[6:0], cycle);
        completion_cycle.push_back(cycle);
        completion_word.push_back(cpl_data);
      end

      if (plc_hs) begin
        placement_t p;
        if (model.expected.size() != 0)
          p = model.expected[0];
        message = model.placement_taken(cycle, plc_tdata, plc_tstrb, plc_tlast, plc_key, plc_offset);
        if (message != "")
          fail(message);
        if (latency_run)
          check_latency(p);
      end

      if (post_hs) begin
        if (model.post_idle())
          header_cycle[post_data[6:0]] = cycle;
        message = model.post_beat(cycle, $realtime, post_data);
        if (message != "")
          fail(message);
        post_beats_total++;
      end

      if (rsp_hs) begin
        bit first;
        first = !model.in_response;
        message = model.response_beat(cycle, $realtime, rsp_tdata, rsp_tlast, rsp_tag, rsp_psn, rsp_len, rsp_syndrome,
                                      rsp_current.late_copy);
        if (message != "")
          fail(message);
        if (first) begin
          first_beat_cycle.push_back(cycle);
          first_beat_tag.push_back(rsp_tag);
        end
        if (model.verdict != ACCEPTED && model.beat <= model.expected_beats)
          drop_cycle.push_back(cycle);
        if (model.verdict == ACCEPTED && model.rsp_breach && model.breach_pending())
          copy_cycle.push_back(cycle);
        rsp_beats_total++;
      end

      // a late copy's beats may have been dropped, so they do not count against the limit
      if (model.kept_in_unit - model.breach_beats > STAGING_ENTRIES)
        fail($sformatf("%0d beats accepted and waiting, more than the %0d credits",
                       model.kept_in_unit - model.breach_beats, STAGING_ENTRIES));
    end

    // late copy decided at this edge
    if (model.breach_drops != copies_dropped) begin
      copies_dropped = model.breach_drops;
      if (copy_low_cycle >= 0)
        fail($sformatf("rsp_tready low in cycle %0d with %0d of %0d credits held, the late copy being dropped",
                       copy_low_cycle, copy_low_credits, STAGING_ENTRIES));
      foreach (copy_cycle[i])
        drop_cycle.push_back(copy_cycle[i]);
      drop_cycle.sort();
      copy_cycle.delete();
      copy_high_cycle = -1;
    end
    if (model.breach_landings != copies_placed) begin
      copies_placed = model.breach_landings;
      if (copy_high_cycle >= 0)
        fail($sformatf("rsp_tready high in cycle %0d with every credit held, the late copy being placed",
                       copy_high_cycle));
      copy_low_cycle = -1;
      copy_cycle.delete();
    end

    // credits for the next cycle
    while (drop_cycle.size() != 0 && drop_cycle[0] + DROP_CREDIT_CYCLES <= cycle)
      void'(drop_cycle.pop_front());
    while (copy_cycle.size() != 0 && copy_cycle[0] + DROP_CREDIT_CYCLES <= cycle)
      void'(copy_cycle.pop_front());
    credits_held = model.kept_in_unit + int'(plc_hs) + drop_cycle.size();
    credits_held_copy_dropped = credits_held - model.breach_beats + copy_cycle.size();
  end

  // A beat taken at the last edge still holds its credit in this cycle, and a beat dropped in
  // cycle t holds one up to cycle t + 9. While a late copy is undecided, a rsp_tready that only
  // one outcome explains is judged once the copy is placed or dropped.
  function automatic void check_credits_exhausted();
    if (credits_held < STAGING_ENTRIES)
      fail($sformatf("rsp_tready low with %0d of %0d credits held", credits_held, STAGING_ENTRIES));
    if (credits_held_copy_dropped < STAGING_ENTRIES && copy_low_cycle < 0) begin
      copy_low_cycle = cycle;
      copy_low_credits = credits_held_copy_dropped;
    end
  endfunction

  function automatic void check_credit_free();
    if (credits_held >= STAGING_ENTRIES && credits_held_copy_dropped >= STAGING_ENTRIES)
      fail($sformatf("rsp_tready high with %0d of %0d credits held", credits_held, STAGING_ENTRIES));
    if (credits_held >= STAGING_ENTRIES && copy_high_cycle < 0)
      copy_high_cycle = cycle;
  endfunction

  function automatic void check_latency(placement_t p);
    int latency;
    latency = int'(cycle - p.accept_cycle);
    if (p.beat == 0) begin
      latency_samples++;
      if (latency > latency_max)
        latency_max = latency;
    end
    if (latency != PLACEMENT_LATENCY)
      fail($sformatf("beat %0d of the response at cycle %0d placed after %0d cycles, expected %0d",
                     p.beat, p.rsp_cycle, latency, PLACEMENT_LATENCY));
  endfunction

  // Core drivers: inputs change on the falling edge, away from every sampling edge

  rsp_item_t  rsp_queue[$];
  rsp_item_t  rsp_current;
  bit         rsp_busy = 0;
  int         rsp_index = 0;
  longint     rsp_last_end = 0;

  post_item_t post_queue[$];
  post_item_t post_current;
  bit         post_busy = 0;
  int         post_index = 0;
  longint     post_last_end = 0;

  int         plc_ready_pct = 100;
  int         cpl_ready_pct = 100;
  int         ready_burst = 1;
  int         plc_hold = 0;
  int         cpl_hold = 0;
  longint     cpl_release_cycle = -1;

  always @(negedge clk) begin
    drive_responses();
    drive_posts();
    drive_ready();
  end

  function automatic void drive_responses();
    bit load;
    load = 0;
    if (rsp_busy && rsp_hs) begin
      rsp_index++;
      load = 1;
      if (rsp_index == rsp_current.beats) begin
        rsp_busy = 0;
        rsp_last_end = cycle;
      end
    end

    if (!rsp_busy) begin
      rsp_item_t item;
      if (rsp_queue.size() == 0 && traffic.next_response(cycle + 1, item))
        rsp_queue.push_back(item);
      if (rsp_queue.size() != 0 && rsp_queue[0].at_cycle <= cycle + 1 &&
          cycle + 1 > rsp_last_end + rsp_queue[0].gap) begin
        rsp_current = rsp_queue.pop_front();
        rsp_busy = 1;
        rsp_index = 0;
        load = 1;
      end
    end

    if (rsp_busy && load) begin
      rsp_tvalid <= 1;
      rsp_tdata <= random_beat();
      rsp_tlast <= (rsp_index == rsp_current.beats - 1);
      rsp_tag <= rsp_current.tag;
      rsp_psn <= rsp_current.psn;
      rsp_len <= rsp_current.len;
      rsp_syndrome <= rsp_current.syndrome;
    end
    else if (!rsp_busy) begin
      rsp_tvalid <= 0;
      rsp_tdata <= random_beat();
      rsp_tlast <= 1'($urandom());
      rsp_tag <= 7'($urandom());
      rsp_psn <= 24'($urandom());
      rsp_len <= 13'($urandom());
      rsp_syndrome <= 3'($urandom());
    end
  endfunction

  function automatic void drive_posts();
    if (post_busy && post_hs) begin
      post_index++;
      if (post_index == post_current.beats) begin
        post_busy = 0;
        post_last_end = cycle;
        post_end_cycle[post_current.beat[0][6:0]] = cycle;
        traffic.post_taken(post_current.tag, cycle);
      end
    end

    if (!post_busy) begin
      post_item_t item;
      if (post_queue.size() == 0 && traffic.next_post(item))
        post_queue.push_back(item);
      if (post_queue.size() != 0 && post_queue[0].at_cycle <= cycle + 1 &&
          cycle + 1 > post_last_end + post_queue[0].gap) begin
        post_current = post_queue.pop_front();
        post_busy = 1;
        post_index = 0;
      end
    end

    if (post_busy) begin
      post_valid <= 1;
      post_data <= post_current.beat[post_index];
    end
    else begin
      post_valid <= 0;
      post_data <= {$urandom(), $urandom(), $urandom(), $urandom()};
    end
  endfunction

  function automatic void drive_ready();
    if (plc_hold > 0)
      plc_hold--;
    else begin
      plc_tready <= (plc_ready_pct >= 100) || (plc_ready_pct > 0 && chance(plc_ready_pct));
      plc_hold = (ready_burst > 1) ? $urandom_range(ready_burst - 1) : 0;
    end

    if (cpl_release_cycle >= 0)
      cpl_ready <= (cycle + 1 >= cpl_release_cycle);
    else if (cpl_hold > 0)
      cpl_hold--;
    else begin
      cpl_ready <= (cpl_ready_pct >= 100) || (cpl_ready_pct > 0 && chance(cpl_ready_pct));
      cpl_hold = (ready_burst > 1) ? $urandom_range(ready_burst - 1) : 0;
    end
  endfunction

  function automatic void abort_core_drivers();
    rsp_queue.delete();
    post_queue.delete();
    rsp_busy = 0;
    post_busy = 0;
  endfunction

  // APB: inputs change on the falling edge of apb_pclk

  int      apb_resets = 0;
  realtime apb_rise_time = 0.0;
  bit      apb_first_after_reset = 0;
  bit      apb_checks_armed = 0;

  function automatic bit core_register(bit [11:0] addr);
    bit [9:0] word;
    word = addr[11:2];
    return word >= 10'h002 && word <= 10'h00E;
  endfunction

  function automatic bit readable(bit [11:0] addr);
    return addr[11:2] <= 10'h00E;
  endfunction

  // A core-register access may still complete while the core's reset crosses into the APB
  // domain, so we allow three apb_pclk cycles after rst_n falls before it must wait.
  always @(posedge apb_pclk) begin
    if (!apb_presetn && apb_checks_armed && apb_pready)
      fail("apb_pready high during APB reset");
    if (apb_psel && apb_penable && apb_pready && core_register(apb_paddr) && !rst_n &&
        $realtime - rst_fall_time > 3 * apb_period)
      fail($sformatf("APB access to %h completed during core reset", apb_paddr));
  end

  typedef struct {
    bit [31:0] data;
    bit        error;
    int        waits;
    bit        aborted;
    realtime   begin_time;
    realtime   end_time;
    int        core_resets_before;
    int        core_resets_after;
  } apb_result_t;

  task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                            output apb_result_t result);
    int resets;
    result.aborted = 0;
    result.waits = 0;
    result.data = 0;
    result.error = 0;
    @(negedge apb_pclk);
    resets = apb_resets;
    result.core_resets_before = core_resets;
    result.begin_time = $realtime;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge apb_pclk);
    if (apb_resets != resets) begin
      result.aborted = 1;
      return;
    end
    apb_penable = 1;
    forever begin
      @(posedge apb_pclk);
      if (apb_resets != resets) begin
        result.aborted = 1;
        return;
      end
      if (apb_pready)
        break;
      result.waits++;
      if (result.waits > 400)
        fail($sformatf("APB access to %h never completes", addr));
    end
    result.end_time = $realtime;
    result.data = apb_prdata;
    result.error = apb_pslverr;
    result.core_resets_after = core_resets;
    @(negedge apb_pclk);
    if (apb_resets == resets) begin
      apb_psel = 0;
      apb_penable = 0;
      apb_paddr = 12'($urandom());
      apb_pwdata = $urandom();
    end
  endtask

  // One access, checked against the register map and the model. STATUS is returned unchecked.
  task automatic apb_check(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                           output apb_result_t result);
    bit       slow_ok;
    bit       error_expected;
    bit [9:0] word;
    slow_ok = apb_first_after_reset || !rst_n;
    apb_access(write, addr, wdata, result);
    if (result.aborted)
      return;
    // the 16-cycle bound holds once the core is out of reset and the APB side has released
    slow_ok = slow_ok || apb_first_after_reset || result.core_resets_after != result.core_resets_before ||
              result.begin_time < rst_rise_time + 9 * clk_period + 2 * apb_period;
    apb_first_after_reset = 0;
    word = addr[11:2];
    error_expected = write ? (word != CONTROL_ADDR[11:2]) : !readable(addr);

    if (result.error != error_expected)
      fail($sformatf("APB %s of %h: pslverr %0d, expected %0d", write ? "write" : "read", addr, result.error, error_expected));
    if (error_expected && !write && result.data != 0)
      fail($sformatf("APB read of unmapped %h returned %h, expected 0", addr, result.data));
    if (!write && !error_expected && !slow_ok && result.waits > 16)
      fail($sformatf("APB read of %h took %0d wait states", addr, result.waits));
    if (write && !error_expected && !slow_ok && result.waits > 16)
      fail($sformatf("CONTROL write took %0d wait states", result.waits));
    if (write || error_expected)
      return;

    case (word)
      10'h000, 10'h001: begin
        if (result.data != (word == 0 ? ID_VALUE : CONFIG_VALUE))
          fail($sformatf("APB read of %h returned %h", addr, result.data));
        if (result.waits != 0 && !apb_slow_allowed(result))
          fail($sformatf("APB read of %h took %0d wait states, expected none", addr, result.waits));
      end
      10'h002:
        if (result.data != 0)
          fail($sformatf("CONTROL read returned %h", result.data));
      10'h003: ;
      default:
        check_counter(word - 10'h004, result);
    endcase
  endtask

  function automatic bit apb_slow_allowed(apb_result_t result);
    return result.begin_time < apb_rise_time + 4 * apb_period;
  endfunction

  function automatic void check_counter(int id, apb_result_t result);
    int      low;
    int      high;
    realtime from;
    from = result.begin_time;
    // a read that met a core reset and completed after it returns the value after reset
    if (result.core_resets_after != result.core_resets_before && result.end_time > rst_rise_time)
      from = rst_rise_time;
    if (!model.counter_ok(id, from, result.end_time, result.data, low, high))
      fail($sformatf("counter at %h read %0d, expected %0d to %0d", 12'h010 + 4 * id, result.data, low, high));
  endfunction

  task automatic apb_read(input bit [11:0] addr, output bit [31:0] data);
    apb_result_t result;
    apb_check(0, addr, 0, result);
    data = result.data;
  endtask

  task automatic apb_write(input bit [11:0] addr, input bit [31:0] data);
    apb_result_t result;
    apb_check(1, addr, data, result);
    if (!result.aborted && addr[11:2] == CONTROL_ADDR[11:2] && data[0])
      model.control_clear(result.begin_time, result.end_time);
  endtask

  task automatic check_counters();
    bit [31:0] data;
    for (int id = 0; id < COUNTERS; id++)
      apb_read(12'h010 + 12'(4 * id), data);
  endtask

  task automatic check_status(int staging);
    bit [31:0] data;
    apb_read(STATUS_ADDR, data);
    if (data[7:0] != model.open_tags() || data[14:8] != staging || data[31:15] != 0)
      fail($sformatf("STATUS %h: %0d open tags and %0d staging entries, expected %0d and %0d",
                     data, data[7:0], data[14:8], model.open_tags(), staging));
  endtask

  // Resets

  task automatic core_reset_assert();
    rst_n = 0;
    rst_fall_time = $realtime;
    reset_since_edge = 1;
    outputs_up = 0;
    core_resets++;
    model.core_reset($realtime, cycle);
    traffic.reset_state();
    abort_core_drivers();
    drop_cycle.delete();
    copy_cycle.delete();
    copy_low_cycle = -1;
    copy_high_cycle = -1;
  endtask

  task automatic core_reset_release();
    rst_n = 1;
    rst_rise_time = $realtime;
    rst_rise_cycle = cycle;
    ready_due_cycle = cycle + 9;
  endtask

  task automatic apb_reset_assert();
    apb_presetn = 0;
    apb_resets++;
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic apb_reset_release();
    apb_presetn = 1;
    apb_rise_time = $realtime;
    apb_first_after_reset = 1;
  endtask

  // rst_n for its minimum length, asserted at a random point inside a clk cycle
  task automatic core_reset_pulse();
    #(reset_point(50, 900));
    core_reset_assert();
    #(reset_length());
    core_reset_release();
  endtask

  function automatic realtime reset_length();
    realtime length;
    length = 32 * clk_period;
    return (length > RESET_MIN_NS) ? length : RESET_MIN_NS;
  endfunction

  // Phase within the clk cycle, from the rising edge. run_clk starts low, so clk rises at
  // (period - high) + k * period and falls at high after each rise.
  function automatic longint clk_phase_ps(longint at_ps);
    longint period_ps;
    period_ps = $rtoi(clk_period * 1000.0 + 0.5);
    return (at_ps - (period_ps - clk_high_ps())) % period_ps;
  endfunction

  function automatic longint clk_high_ps();
    return $rtoi(period_ns * 500.0 + 0.5);
  endfunction

  function automatic bit on_clk_edge(longint at_ps);
    return clk_phase_ps(at_ps) == 0 || clk_phase_ps(at_ps) == clk_high_ps();
  endfunction

  // Delay to a random point of the clk cycle, low to high per mille of a period after its rising
  // edge, in whole picoseconds. The point and the end of a core reset started there are moved off
  // the clk edges. Under Verilator a process that resumes from a delay on the falling edge and
  // then waits for a clk edge makes the negedge drivers skip that edge, so the inputs of the
  // cycle are not driven.
  function automatic realtime reset_point(int low_permille, int high_permille);
    longint now_ps;
    longint period_ps;
    longint point_ps;
    longint length_ps;
    realtime now;
    // an integer cast of $realtime itself gives whole ns under Verilator, so it is copied first
    now = $realtime;
    now_ps = $rtoi(now * 1000.0 + 0.5);
    period_ps = $rtoi(clk_period * 1000.0 + 0.5);
    point_ps = now_ps - clk_phase_ps(now_ps) +
               $rtoi(real'($urandom_range(high_permille, low_permille)) * period_ps / 1000.0 + 0.5);
    if (point_ps <= now_ps)
      point_ps += period_ps;
    length_ps = $rtoi(reset_length() * 1000.0 + 0.5);
    while (on_clk_edge(point_ps) || on_clk_edge(point_ps + length_ps))
      point_ps++;
    return real'(point_ps - now_ps) / 1000.0;
  endfunction

  task automatic wait_core_up();
    while (!outputs_up)
      @(posedge clk);
  endtask

  // Directed stimulus tasks

  bit [23:0] psn_of[128] = '{default: 0};

  function automatic void post(int tag, int class_number, int segments, longint at = 0,
                               int offset_low = -1, int base = -1);
    bit [31:0] offsets[32];
    foreach (offsets[i]) begin
      offsets[i] = $urandom();
      if (offset_low >= 0)
        offsets[i][5:0] = 6'(offset_low);
    end
    post_offsets(tag, class_number, segments, offsets, at, base);
  endfunction

  function automatic void post_offsets(int tag, int class_number, int segments, bit [31:0] offsets[32],
                                       longint at = 0, int base = -1);
    post_item_t p;
    psn_of[tag] = (base >= 0) ? 24'(base) : psn_of[tag] + 24'($urandom_range(5000, 2000));
    p = make_post(tag, class_number, segments, psn_of[tag], {$urandom(), $urandom()}, offsets);
    p.tag = -1;
    p.at_cycle = at;
    post_queue.push_back(p);
  endfunction

  // Distinct unaligned offsets, no two with the same low six bits
  function automatic void distinct_offsets(output bit [31:0] offsets[32]);
    int lanes[$];
    for (int lane = 1; lane < 64; lane++)
      lanes.push_back(lane);
    lanes.shuffle();
    foreach (offsets[i]) begin
      bit unique_upper;
      do begin
        offsets[i] = {26'($urandom()), 6'(lanes[i])};
        unique_upper = 1;
        for (int k = 0; k < i; k++)
          if (offsets[k][31:6] == offsets[i][31:6])
            unique_upper = 0;
      end while (!unique_upper);
    end
  endfunction

  function automatic void post_raw(bit [127:0] header, int beats, longint at = 0);
    post_item_t p;
    p.beats = beats;
    p.tag = -1;
    p.at_cycle = at;
    p.gap = 0;
    p.beat[0] = header;
    for (int i = 1; i < MAX_POST_BEATS; i++)
      p.beat[i] = {$urandom(), $urandom(), $urandom(), $urandom()};
    post_queue.push_back(p);
  endfunction

  function automatic void respond(int tag, int segment, int len, int beats = -1, int syndrome = 0,
                                  longint at = 0, int gap = 0);
    rsp_item_t r;
    r = make_response(tag, psn_of[tag] + 24'(segment), len, beats, syndrome);
    r.at_cycle = at;
    r.gap = gap;
    rsp_queue.push_back(r);
  endfunction

  function automatic void respond_psn(int tag, bit [23:0] psn, int len, int beats = -1,
                                      int syndrome = 0, longint at = 0);
    rsp_item_t r;
    r = make_response(tag, psn, len, beats, syndrome);
    r.at_cycle = at;
    rsp_queue.push_back(r);
  endfunction

  function automatic void respond_copy(rsp_item_t copy, longint at);
    copy.at_cycle = at;
    copy.late_copy = 1;
    rsp_queue.push_back(copy);
  endfunction

  task automatic wait_closed(int tag);
    while (model.tag_open(tag))
      @(posedge clk);
  endtask

  function automatic bit completion_error(int tag);
    foreach (completion_word[i])
      if (completion_word[i][6:0] == tag)
        return completion_word[i][10];
    fail($sformatf("no completion of tag %0d", tag));
    return 0;
  endfunction

  function automatic int random_len(int max_beats);
    return $urandom_range(64 * max_beats, 1);
  endfunction

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // Posts all taken, and two cycles more so that their responses may start.
  task automatic wait_posts();
    do
      @(posedge clk);
    while (post_queue.size() != 0 || post_busy);
    wait_cycles(2);
  endtask

  task automatic wait_responses();
    do
      @(posedge clk);
    while (rsp_queue.size() != 0 || rsp_busy);
  endtask

  // Nothing left to send, place or complete.
  task automatic wait_idle(int limit = 4000);
    longint start;
    int quiet;
    start = cycle;
    quiet = 0;
    while (quiet < 24) begin
      @(posedge clk);
      if (rsp_queue.size() == 0 && !rsp_busy && post_queue.size() == 0 && !post_busy &&
          (!traffic.running || traffic.idle()) && model.expected.size() == 0 &&
          !model.completions_pending() && !plc_tvalid && !cpl_valid)
        quiet++;
      else
        quiet = 0;
      if (cycle - start > limit)
        fail($sformatf("unit not idle after %0d cycles: %0d placements and completions %0d pending",
                       limit, model.expected.size(), model.completions_pending()));
    end
  endtask

  task automatic host_ready();
    plc_ready_pct = 100;
    cpl_ready_pct = 100;
    ready_burst = 1;
    cpl_release_cycle = -1;
  endtask

  task automatic clear_logs();
    first_beat_cycle.delete();
    first_beat_tag.delete();
    completion_cycle.delete();
    completion_word.delete();
  endtask

  function automatic int completion_class(int i);
    return completion_word[i][9:7];
  endfunction

  // Runs

  task automatic run_workload();
    longint start_cycle;
    longint start_beats;
    int     window;
    int     drops_before;
    int     figure;

    $display("workload: 128 one-segment posts at one per cycle");
    expect_tready_high = 1;
    start_cycle = cycle + 4;
    for (int tag = 0; tag < 128; tag++)
      post(tag, tag % 8, 1, start_cycle + tag, 6'h20);
    wait_posts();
    for (int tag = 0; tag < 128; tag++)
      if (header_cycle[tag] != start_cycle + tag)
        fail($sformatf("post of tag %0d taken at cycle %0d, expected %0d", tag, header_cycle[tag], start_cycle + tag));

    $display("workload: one-beat responses back to back at offsets ending in 0x20");
    clear_logs();
    for (int tag = 0; tag < 128; tag++)
      respond(tag, 0, 64);
    wait_responses();
    for (int i = 1; i < first_beat_cycle.size(); i++)
      if (first_beat_cycle[i] != first_beat_cycle[0] + i)
        fail("one-beat responses were not accepted back to back");
    wait_idle();

    $display("workload: steady random traffic, unaligned offsets, host always ready");
    traffic.one_beat_pct = 60;
    traffic.max_len = 640;
    traffic.max_segments = 8;
    traffic.offset_0x20_pct = 15;
    traffic.running = 1;
    wait_cycles(1000);
    window = 20000;
    start_cycle = cycle;
    start_beats = rsp_beats_total;
    drops_before = model.verdicts[DUPLICATE] + model.verdicts[STALE] + model.verdicts[ZERO_LENGTH];
    wait_cycles(window);
    figure = int'((rsp_beats_total - start_beats) * 1000 / (cycle - start_cycle));
    $display("FIGURE rsp_beats_per_kcycle %0d", figure);
    if (model.verdicts[DUPLICATE] + model.verdicts[STALE] + model.verdicts[ZERO_LENGTH] != drops_before)
      fail("responses were dropped in the measured window");
    if (figure < 1000)
      fail($sformatf("%0d response beats per 1,000 cycles, 1,000 required", figure));
    traffic.stopping = 1;
  endtask

  task automatic run_latency();
    int tags[$];
    $display("latency: one response at a time into an idle unit");
    expect_tready_high = 1;
    latency_run = 1;
    for (int i = 0; i < 40; i++) begin
      tags.push_back(3 * i + 1);
      post(3 * i + 1, i % 8, 1);
    end
    wait_posts();
    foreach (tags[i]) begin
      int len;
      if (i < 16)
        len = random_len(1);
      else if (i < 36)
        len = random_len(16);
      else
        len = 8191 - $urandom_range(63);
      wait_idle();
      respond(tags[i], 0, len);
    end
    wait_idle();
    $display("FIGURE header_latency_cycles %0d", latency_max);
    if (latency_samples != tags.size())
      fail($sformatf("%0d first beats measured of %0d", latency_samples, tags.size()));
    if (latency_max > LATENCY_LIMIT)
      fail($sformatf("header latency %0d cycles, at most %0d allowed", latency_max, LATENCY_LIMIT));
    latency_run = 0;
  endtask

  // Relative cycle of a late duplicate against a repost of its tag.
  task automatic repost_with_late_duplicate(int tag, int relative, int dup_beats);
    bit [23:0] old_psn;
    longint    header_at;
    int        found;

    post(tag, tag % 8, 2);
    wait_posts();
    respond(tag, 0, 64 * dup_beats);
    respond(tag, 1, 64 * dup_beats);
    wait_idle();

    old_psn = psn_of[tag] + 24'd1;
    header_at = cycle + 8;
    clear_logs();
    post(tag, (tag + 3) % 8, 2, header_at);
    respond_psn(tag, old_psn, 64 * dup_beats, -1, 0, header_at + relative);
    respond(tag, 0, random_len(2), -1, 0, header_at + 6);
    respond(tag, 1, random_len(2));
    wait_idle();
    if (header_cycle[tag] != header_at || first_beat_cycle[0] != header_at + relative)
      fail($sformatf("late duplicate at relative cycle %0d went out at %0d against header at %0d",
                     relative, first_beat_cycle[0], header_cycle[tag]));
  endtask

  // Posts of up to 32 segments with every beat in consecutive cycles and the next post straight
  // behind, three tags per bank, then one response for each segment in random order.
  task automatic back_to_back_posts();
    int        tags[$];
    int        counts[$];
    longint    start;
    longint    header_at;
    bit [31:0] offsets[32];
    int        pairs[$];

    for (int i = 0; i < 3; i++) begin
      int banks[$];
      banks = '{0, 1, 2, 3};
      banks.shuffle();
      foreach (banks[b])
        tags.push_back(4 * (20 + i) + banks[b]);
    end
    counts = '{32, 32, 31, 30, 29, 28, 27, 26, 25, 17, 9, 2};
    counts.shuffle();

    start = cycle + 4;
    foreach (tags[i]) begin
      distinct_offsets(offsets);
      post_offsets(tags[i], i % 8, counts[i], offsets, start);
    end
    wait_posts();
    header_at = start;
    foreach (tags[i]) begin
      if (header_cycle[tags[i]] != header_at)
        fail($sformatf("post of tag %0d taken at cycle %0d, expected %0d right behind the one before",
                       tags[i], header_cycle[tags[i]], header_at));
      if (post_end_cycle[tags[i]] != header_at + post_beats_for(counts[i]) - 1)
        fail($sformatf("post of tag %0d was not taken in consecutive cycles", tags[i]));
      header_at += post_beats_for(counts[i]);
    end

    foreach (tags[i])
      for (int n = 0; n < counts[i]; n++)
        pairs.push_back(32 * i + n);
    pairs.shuffle();
    foreach (pairs[k])
      respond(tags[pairs[k] / 32], pairs[k] % 32, chance(25) ? 64 + random_len(1) : random_len(1));
    wait_idle();
    foreach (tags[i])
      if (model.tag_open(tags[i]))
        fail($sformatf("tag %0d still open after a response for every segment", tags[i]));
  endtask

  task automatic run_loop();
    int order[$];

    $display("loop: 32 one-beat responses of one tag in consecutive cycles, in every bank");
    expect_tready_high = 1;
    for (int bank = 0; bank < 4; bank++) begin
      int tag;
      tag = 4 * $urandom_range(31) + bank;
      post(tag, bank, 32);
      wait_posts();
      order.delete();
      for (int n = 0; n < 32; n++)
        order.push_back(n);
      if (bank == 1)
        order.reverse();
      if (bank >= 2)
        order.shuffle();
      clear_logs();
      foreach (order[i]) begin
        respond(tag, order[i], random_len(1));
        if (bank == 3 && i == 10)
          respond(tag, order[i], random_len(1));
      end
      respond(tag, order[31], random_len(1));
      wait_responses();
      for (int i = 1; i < first_beat_cycle.size(); i++)
        if (first_beat_cycle[i] != first_beat_cycle[i - 1] + 1)
          fail("loop responses not in consecutive cycles");
      wait_idle();
    end

    $display("loop: two-beat responses back to back, and the same segment twice at several spacings");
    for (int bank = 0; bank < 4; bank++) begin
      int tag;
      tag = 4 * $urandom_range(31) + bank;
      post(tag, 7 - bank, 16);
      wait_posts();
      for (int n = 0; n < 8; n++)
        respond(tag, n, 65 + $urandom_range(63));
      for (int n = 8; n < 16; n++) begin
        int len;
        len = (n % 2) ? random_len(1) : 64 + random_len(3);
        respond(tag, n, len);
        respond(tag, n, len, -1, 0, 0, n - 8);
      end
      wait_idle();
    end

    $display("loop: repost with a late duplicate at relative cycles -3 to 3");
    for (int relative = -3; relative <= 3; relative++)
      repost_with_late_duplicate(4 * (relative + 3) + ((relative + 3) % 4), relative, 1);
    for (int relative = -3; relative <= 3; relative++)
      repost_with_late_duplicate(4 * (relative + 10) + ((relative + 5) % 4), relative, 3);

    $display("loop: PSN wrap with base 0xFFFFFE");
    for (int bank = 0; bank < 4; bank++) begin
      int tag;
      tag = 100 + bank;
      post(tag, bank, 4, 0, -1, 24'hFFFFFE);
      wait_posts();
      respond_psn(tag, 24'hFFFFFD, 64);
      respond_psn(tag, 24'h000002, 64);
      order = '{2, 0, 3, 1};
      foreach (order[i])
        respond(tag, order[i], random_len(2));
      wait_idle();
    end

    $display("loop: back-to-back posts of up to 32 segments in every bank, twice over the same tags");
    back_to_back_posts();
    back_to_back_posts();

    $display("loop: random one-beat responses to a few tags with many repeats");
    traffic.one_beat_pct = 100;
    traffic.max_segments = 32;
    traffic.max_tags = 3;
    traffic.duplicate_pct = 35;
    traffic.late_pct = 50;
    traffic.running = 1;
    wait_cycles(12000);
    traffic.stopping = 1;
  endtask

  // Host stalls while kept beats arrive: exactly 64 must be accepted before rsp_tready falls.
  task automatic check_credit_conservation();
    longint first;
    int accepted;

    wait_idle();
    if (!rsp_tready)
      fail("rsp_tready low on an idle unit");
    post(0, 0, 32);
    post(1, 1, 32);
    post(2, 2, 32);
    wait_posts();
    expect_tready_high = 0;
    plc_ready_pct = 0;
    wait_cycles(2);
    clear_logs();
    for (int n = 0; n < 32; n++)
      for (int tag = 0; tag < 3; tag++)
        respond(tag, n, random_len(1));
    wait_cycles(64 + 60);
    accepted = first_beat_cycle.size();
    first = first_beat_cycle[0];
    if (accepted != STAGING_ENTRIES || first_beat_cycle[accepted - 1] != first + STAGING_ENTRIES - 1)
      fail($sformatf("%0d beats accepted while the host stalled, expected %0d back to back", accepted, STAGING_ENTRIES));
    if (rsp_tready)
      fail("rsp_tready high with every credit held");
    check_status(STAGING_ENTRIES);
    plc_ready_pct = 100;
    wait_idle();
    expect_tready_high = 1;
  endtask

  task automatic run_drops();
    int tags[4][$];
    $display("drops: land four requests in every bank");
    expect_tready_high = 1;
    for (int bank = 0; bank < 4; bank++)
      for (int i = 0; i < 4; i++) begin
        int tag;
        tag = 4 * (8 * i + 1) + bank;
        tags[bank].push_back(tag);
        post(tag, i, 4);
      end
    wait_posts();
    for (int bank = 0; bank < 4; bank++)
      foreach (tags[bank][i])
        for (int n = 0; n < 4; n++)
          respond(tags[bank][i], n, random_len(1));
    wait_idle();

    $display("drops: duplicates alternating near and far banks in consecutive cycles");
    for (int pair = 0; pair < 2; pair++)
      for (int i = 0; i < 96; i++) begin
        int bank;
        bank = pair + 2 * (i % 2);
        respond(tags[bank][$urandom_range(3)], $urandom_range(3), random_len(1));
      end
    wait_idle();

    $display("drops: stale responses alternating near and far banks");
    for (int pair = 0; pair < 2; pair++)
      for (int i = 0; i < 96; i++) begin
        int bank;
        int tag;
        bank = pair + 2 * (i % 2);
        tag = (i % 3 == 0) ? 4 * (8 * $urandom_range(3) + 3) + bank : tags[bank][$urandom_range(3)];
        respond(tag, 4 + $urandom_range(50000), random_len(1));
      end
    wait_idle();

    $display("drops: duplicates and stale responses of several beats, mixed with landing beats");
    for (int bank = 0; bank < 4; bank++)
      post(4 * 30 + bank, bank + 4, 24);
    wait_posts();
    for (int i = 0; i < 96; i++) begin
      int bank;
      bank = (i / 2) % 4;
      if (i % 2 == 0)
        respond(4 * 30 + bank, i / 8, random_len(1));
      else if (i % 4 == 1)
        respond(tags[(bank + 2) % 4][$urandom_range(3)], $urandom_range(3), random_len(3));
      else
        respond(tags[(bank + 2) % 4][$urandom_range(3)], 9 + $urandom_range(999), random_len(3));
    end
    for (int bank = 0; bank < 4; bank++)
      for (int n = 0; n < 24; n++)
        respond(4 * 30 + bank, n, random_len(1));
    wait_idle();

    $display("drops: credit conservation");
    check_credit_conservation();

    $display("drops: random traffic with many duplicate, stale and late responses");
    traffic.one_beat_pct = 70;
    traffic.max_len = 384;
    traffic.max_segments = 8;
    traffic.duplicate_pct = 40;
    traffic.stale_pct = 15;
    traffic.late_pct = 40;
    traffic.syndrome_pct = 5;
    traffic.running = 1;
    wait_cycles(16000);
    traffic.stopping = 1;
    wait_idle();
    traffic.running = 0;
    traffic.stopping = 0;
    check_credit_conservation();

    $display("drops: late copy against a repost while the host stalls");
    late_copy_stalled();
  endtask

  // Tag 120 completes and is posted again at the same base PSN, and a three-beat copy of its old
  // response follows the repost behind 60 kept beats, with the marker tag 124 and 8 more beats
  // behind it. The host stalls, so rsp_tready falls while the copy is undecided, and all 64
  // credits are held only if the copy was kept. A design that drops the copy must have its
  // credits back by cycle t + 10.
  task automatic late_copy_stalled();
    int        tag;
    int        marker;
    int        fillers[$];
    rsp_item_t copy;

    tag = 120;
    marker = 124;
    post(tag, 7, 1);
    wait_posts();
    respond(tag, 0, 192);
    copy = make_response(tag, psn_of[tag], 192);
    wait_closed(tag);

    post(0, 0, 32);
    post(1, 1, 32);
    post(2, 2, 4);
    post_end_cycle[tag] = -1;
    post(marker, 7, 1);
    post(tag, 7, 1, 0, -1, psn_of[tag]);
    wait_post_end(tag);
    wait_cycles(2);

    expect_tready_high = 0;
    plc_ready_pct = 0;
    copy_stall_seen = 0;
    for (int n = 0; n < 68; n++)
      fillers.push_back(32 * (n / 32) + n % 32);
    fillers.shuffle();
    for (int i = 0; i < 60; i++)
      respond(fillers[i] / 32, fillers[i] % 32, random_len(1));
    respond_copy(copy, 0);
    respond(marker, 0, random_len(1));
    for (int i = 60; i < 68; i++)
      respond(fillers[i] / 32, fillers[i] % 32, random_len(1));
    wait_cycles(120);
    if (!copy_stall_seen)
      fail("rsp_tready did not fall while the late copy was undecided");
    plc_ready_pct = 100;
    wait_closed(marker);
    if (model.breach_pending())
      fail($sformatf("late copy of tag %0d still unresolved after the marker completed", tag));
    if (model.breach_drops != 0)
      $display("drops: late copy dropped");
    else
      $display("drops: late copy placed in the repost");
    respond(tag, 0, random_len(3));
    wait_idle();
    expect_tready_high = 1;
  endtask

  task automatic run_framing();
    int tag;
    $display("framing: a truncated segment must not complete its request");
    expect_tready_high = 1;
    tag = 9;
    post(tag, 1, 2);
    wait_posts();
    respond(tag, 0, 4096);
    respond(tag, 1, 4096, 10);
    wait_idle();
    wait_cycles(200);
    if (!model.tag_open(tag))
      fail("model closed a request with a truncated segment");
    check_status(0);
    respond(tag, 1, 4096);
    wait_idle();
    if (model.tag_open(tag))
      fail("retransmitted segment did not complete the request");

    $display("framing: short and surplus responses on accepted, duplicate and stale verdicts");
    for (int bank = 0; bank < 4; bank++) begin
      tag = 40 + bank;
      post(tag, bank, 8);
      wait_posts();
      respond(tag, 0, 30, 5);
      respond(tag, 1, 200, 7);
      respond(tag, 2, 200, 1);
      respond(tag, 2, 64 * 3, 3);
      respond(tag, 3, 8191, 129);
      respond(tag, 1, 100, 4);
      respond(tag, 0, 64 * 4, 2);
      respond(tag, 4000, 128, 5);
      respond(tag, 4001, 640, 3);
      respond(tag, 4, 64 * 5, 4, 3);
      respond(tag, 4, 64 * 5, 5);
      respond(tag, 5, 1, 2);
      respond(tag, 6, 64, 1);
      respond(tag, 7, 65, 2);
      wait_idle();
    end

    $display("framing: zero-length responses, with and without syndrome and surplus beats");
    tag = 77;
    post(tag, 5, 3);
    wait_posts();
    respond(tag, 0, 0);
    respond(tag, 1, 0, 3, 5);
    respond(tag, 2, 0, 1, 7);
    respond(tag, 0, random_len(2));
    respond(tag, 0, 0, 2, 1);
    respond(tag, 1, random_len(2));
    respond(tag, 2, random_len(2));
    respond(tag, 2, 0, 1, 2);
    respond(126, 0, 0, 4);
    wait_idle();

    $display("framing: a short response with a syndrome sets the error");
    tag = 78;
    post(tag, 6, 2);
    wait_posts();
    respond(tag, 0, 300, 2, 4);
    respond(tag, 0, 300);
    respond(tag, 1, 64);
    wait_idle();

    $display("framing: random traffic with short, surplus and zero-length responses");
    traffic.one_beat_pct = 40;
    traffic.max_len = 1024;
    traffic.max_segments = 6;
    traffic.short_pct = 20;
    traffic.surplus_pct = 20;
    traffic.zero_pct = 5;
    traffic.duplicate_pct = 10;
    traffic.syndrome_pct = 10;
    traffic.running = 1;
    wait_cycles(16000);
    traffic.stopping = 1;
  endtask

  task automatic run_stalls();
    $display("stalls: host stalls until rsp_tready falls");
    traffic.one_beat_pct = 50;
    traffic.max_len = 1024;
    traffic.max_segments = 6;
    traffic.duplicate_pct = 5;
    traffic.syndrome_pct = 5;
    plc_ready_pct = 0;
    tready_low_seen = 0;
    traffic.running = 1;
    wait_cycles(400);
    if (!tready_low_seen)
      fail("rsp_tready never fell while the host stalled");

    $display("stalls: random host ready patterns");
    for (int phase = 0; phase < 6; phase++) begin
      plc_ready_pct = (phase % 3 == 0) ? 20 : (phase % 3 == 1) ? 50 : 85;
      ready_burst = (phase < 3) ? 1 : 12;
      cpl_ready_pct = 70;
      wait_cycles(6000);
    end
    plc_ready_pct = 0;
    ready_burst = 1;
    wait_cycles(150);
    host_ready();
    traffic.stopping = 1;
  endtask

  // One segment: at s + 2 a short response (128 bytes, tlast on its only beat) with a syndrome,
  // at s + 3 a complete one without. The completion must carry the error.
  task automatic syndrome_then_landing(int tag, int syndrome);
    longint s;
    s = cycle + 6;
    clear_logs();
    post(tag, tag % 8, 1, s);
    respond(tag, 0, 128, 1, syndrome, s + 2);
    respond(tag, 0, random_len(1), -1, 0, s + 3);
    wait_idle();
    if (header_cycle[tag] != s || first_beat_cycle.size() != 2 ||
        first_beat_cycle[0] != s + 2 || first_beat_cycle[1] != s + 3)
      fail($sformatf("tag %0d: header and responses not at s, s + 2 and s + 3", tag));
    if (!completion_error(tag))
      fail($sformatf("tag %0d: completion without the error of its short response at cycle %0d", tag, s + 2));
  endtask

  // Two segments: the first response has a syndrome, the other segment follows in the next
  // cycle without one. Order 2 makes the first response two beats long.
  task automatic syndrome_then_clean_segment(int tag, int order, int syndrome);
    longint s;
    int     first;
    int     beats;
    s = cycle + 6;
    first = (order == 1) ? 1 : 0;
    beats = (order == 2) ? 2 : 1;
    clear_logs();
    post(tag, tag % 8, 2, s);
    respond(tag, first, 64 * (beats - 1) + random_len(1), -1, syndrome, s + 3);
    respond(tag, 1 - first, random_len(1), -1, 0, s + 3);
    wait_idle();
    if (header_cycle[tag] != s || first_beat_cycle.size() != 2 ||
        first_beat_cycle[0] != s + 3 || first_beat_cycle[1] != s + 3 + beats)
      fail($sformatf("tag %0d: responses not at s + 3 and right behind", tag));
    if (!completion_error(tag))
      fail($sformatf("tag %0d: completion without the error of segment %0d at cycle %0d", tag, first, s + 3));
  endtask

  task automatic run_retire();
    int tags[8][$];
    int first;

    $display("retire: order across all eight classes with completion stalls");
    expect_tready_high = 1;
    cpl_ready_pct = 40;
    ready_burst = 6;
    for (int i = 0; i < 4; i++)
      for (int c = 0; c < 8; c++) begin
        int tag;
        tag = 8 * i + c + 8 * 4 * (c % 3);
        tags[c].push_back(tag);
        post(tag, c, 1 + (i % 3));
      end
    wait_posts();
    for (int i = 3; i >= 0; i--)
      for (int c = 0; c < 8; c++)
        for (int n = 0; n < 1 + (i % 3); n++)
          respond(tags[c][i], n, random_len(2));
    wait_idle();
    host_ready();

    $display("retire: round robin between classes with done heads");
    for (int round = 0; round < 2; round++) begin
      cpl_release_cycle = longint'(1) << 60;
      for (int c = 0; c < 8; c++)
        post(tags[c][0], c, 1);
      wait_posts();
      for (int c = 0; c < 8; c++)
        respond(tags[(c + 5 * round + 3) % 8][0], 0, random_len(1));
      wait_responses();
      wait_cycles(40);
      clear_logs();
      cpl_release_cycle = cycle + 2;
      wait_idle();
      cpl_release_cycle = -1;
      first = completion_class(0);
      for (int i = 1; i < 8; i++)
        if (completion_class(i) != (first + i) % 8)
          fail($sformatf("round robin: completion %0d from class %0d after class %0d", i, completion_class(i), first));
    end

    $display("retire: push and pop on one class in one cycle, into an emptying list");
    for (int c = 0; c < 8; c++) begin
      int tag;
      int other;
      longint at;
      tag = tags[c][1];
      other = (c % 2) ? tag : tags[c][2];
      cpl_release_cycle = longint'(1) << 60;
      post(tag, c, 1);
      wait_posts();
      respond(tag, 0, random_len(1));
      while (!cpl_valid)
        @(posedge clk);
      wait_cycles(3);
      at = cycle + 3;
      clear_logs();
      cpl_release_cycle = at;
      post(other, c, 1, at);
      wait_posts();
      if (completion_cycle.size() == 0 || completion_cycle[0] != at || header_cycle[other] != at)
        fail($sformatf("class %0d: completion and post not in one cycle", c));
      cpl_release_cycle = -1;
      respond(other, 0, random_len(1));
      wait_idle();
      if (model.tag_open(other))
        fail($sformatf("class %0d: tag %0d posted during a pop never completed", c, other));
    end

    $display("retire: push and pop on one class in one cycle, with a tag left in the list");
    for (int c = 0; c < 8; c++) begin
      longint at;
      cpl_release_cycle = longint'(1) << 60;
      post(tags[c][0], c, 1);
      post(tags[c][1], c, 2);
      wait_posts();
      respond(tags[c][0], 0, random_len(1));
      while (!cpl_valid)
        @(posedge clk);
      at = cycle + 3;
      cpl_release_cycle = at;
      post(tags[c][2], c, 1, at);
      wait_posts();
      cpl_release_cycle = -1;
      respond(tags[c][2], 0, random_len(1));
      respond(tags[c][1], 0, random_len(1));
      respond(tags[c][1], 1, random_len(1));
      wait_idle();
    end

    $display("retire: rejected posts");
    post(tags[3][0], 3, 4);
    wait_posts();
    begin
      bit [127:0] header;
      longint at;
      at = cycle + 4;
      header = {32'h0, 56'h0, psn_of[tags[3][0]], 6'd2, 3'd5, 7'(tags[3][0])};
      post_raw(header, 1, at);
      respond(tags[3][0], 0, random_len(1), -1, 0, at + 1);
      header = {$urandom(), 56'h0, 24'h0, 6'd0, 3'd1, 7'd55};
      post_raw(header, 1);
      header = {$urandom(), 56'h0, 24'h0, 6'd33, 3'd2, 7'd56};
      post_raw(header, 9);
      header = {$urandom(), 56'h0, 24'h0, 6'd63, 3'd2, 7'd57};
      post_raw(header, 17);
      post(58, 4, 5);
      wait_posts();
      for (int n = 1; n < 4; n++)
        respond(tags[3][0], n, random_len(1));
      for (int n = 0; n < 5; n++)
        respond(58, n, random_len(1));
      respond(55, 0, 64);
      wait_idle();
    end

    $display("retire: error status from a syndrome");
    begin
      int tag;
      tag = 20;
      post(tag, 2, 3);
      wait_posts();
      respond(tag, 0, random_len(2));
      respond(tag, 1, random_len(2), -1, 3);
      respond(tag, 2, random_len(2));
      wait_idle();
      post(tag, 2, 3);
      wait_posts();
      respond(tag, 0, random_len(2));
      respond(tag, 9999, 64, -1, 6);
      respond(tag, 0, 64, -1, 1);
      respond(tag, 1, 0, 1, 2);
      respond(tag, 1, random_len(2));
      cpl_release_cycle = longint'(1) << 60;
      respond(tag, 2, random_len(2));
      respond(tag, 2, 64, -1, 7);
      wait_responses();
      wait_cycles(30);
      cpl_release_cycle = -1;
      wait_idle();
    end

    $display("retire: a short response with a syndrome one cycle ahead of the landing one, in every bank");
    for (int bank = 0; bank < 4; bank++)
      for (int round = 0; round < 2; round++)
        syndrome_then_landing(4 * (24 + round) + bank, 1 + (2 * bank + round) % 7);

    $display("retire: a syndrome on one segment and none on the other in the next cycle, in every bank");
    for (int bank = 0; bank < 4; bank++)
      for (int round = 0; round < 3; round++)
        syndrome_then_clean_segment(4 * (26 + round) + bank, round, 1 + (3 * bank + round) % 7);

    $display("retire: random short requests in all classes with completion stalls and rejected posts");
    traffic.one_beat_pct = 80;
    traffic.max_len = 256;
    traffic.max_segments = 3;
    traffic.bad_post_pct = 5;
    traffic.syndrome_pct = 10;
    traffic.duplicate_pct = 10;
    traffic.running = 1;
    for (int phase = 0; phase < 4; phase++) begin
      cpl_ready_pct = 15 + 25 * phase;
      ready_burst = (phase % 2) ? 10 : 1;
      traffic.class_mask = (phase == 1) ? 8'h81 : 8'hFF;
      wait_cycles(5000);
    end
    host_ready();
    traffic.stopping = 1;
  endtask

  task automatic run_apb();
    bit [31:0] data;
    bit [11:0] unmapped[$];
    $display("apb: every register, aliases and wait states");
    expect_tready_high = 1;
    apb_read(ID_ADDR, data);
    apb_read(CONFIG_ADDR, data);
    apb_read(CONTROL_ADDR, data);
    check_status(0);
    check_counters();
    apb_read(ID_ADDR | 12'h003, data);
    apb_read(CONFIG_ADDR | 12'h001, data);
    apb_read(SYNDROME_ADDR | 12'h002, data);

    $display("apb: pslverr on unmapped reads and on writes to read-only registers");
    unmapped = '{12'h03C, 12'h040, 12'h044, 12'h0FC, 12'h100, 12'h400, 12'h7FC, 12'hFFC, 12'h03F};
    foreach (unmapped[i])
      apb_read(unmapped[i], data);
    for (int word = 0; word < 16; word++)
      if (word != 2)
        apb_write(12'(4 * word), $urandom());
    apb_write(12'h800, $urandom());

    $display("apb: counters against the model in mid-traffic");
    traffic.one_beat_pct = 60;
    traffic.max_len = 512;
    traffic.max_segments = 6;
    traffic.duplicate_pct = 15;
    traffic.stale_pct = 4;
    traffic.zero_pct = 2;
    traffic.short_pct = 5;
    traffic.surplus_pct = 5;
    traffic.syndrome_pct = 8;
    traffic.bad_post_pct = 4;
    traffic.late_pct = 20;
    traffic.running = 1;
    for (int i = 0; i < 8; i++) begin
      check_counters();
      apb_write(STATUS_ADDR, 1);
      apb_write(SYNDROME_ADDR, 0);
    end

    $display("apb: CONTROL clear in mid-traffic and while idle");
    apb_write(CONTROL_ADDR, 32'h0000_0002);
    check_counters();
    apb_write(CONTROL_ADDR, 32'h0000_0001);
    check_counters();
    traffic.stopping = 1;
    wait_idle();
    wait_cycles(60);
    check_counters();
    apb_write(CONTROL_ADDR, 32'hFFFF_FFFF);
    check_counters();
    check_status(0);

    $display("apb: STATUS with open requests");
    for (int i = 0; i < 5; i++)
      post(10 + 4 * i, i, 2);
    wait_posts();
    wait_cycles(40);
    check_status(0);
    for (int i = 0; i < 5; i++) begin
      respond(10 + 4 * i, 0, random_len(1));
      respond(10 + 4 * i, 1, random_len(1));
    end
    wait_idle();
    check_status(0);
  endtask

  task automatic reset_traffic_profile();
    traffic.one_beat_pct = 50;
    traffic.max_len = 512;
    traffic.max_segments = 6;
    traffic.duplicate_pct = 10;
    traffic.stale_pct = 3;
    traffic.zero_pct = 2;
    traffic.short_pct = 3;
    traffic.surplus_pct = 3;
    traffic.syndrome_pct = 5;
    traffic.bad_post_pct = 3;
    traffic.late_pct = 10;
  endtask

  // Requests in every bank, some segments landed and one completion held, then rst_n at its
  // minimum length. Every response for the old requests must then be stale: nothing is placed
  // or completes, and each bank's STALE_COUNT counts them. Fresh posts of the same tags then
  // complete as usual.
  task automatic reset_clears_contexts();
    int        tags[$];
    int        counts[128];
    int        stale[4];
    int        pairs[$];
    int        completions;
    bit [31:0] data;

    stale = '{default: 0};
    cpl_release_cycle = longint'(1) << 60;
    for (int i = 0; i < 3; i++)
      for (int bank = 0; bank < 4; bank++) begin
        int tag;
        tag = 4 * (5 + 9 * i) + bank;
        tags.push_back(tag);
        counts[tag] = (i == 0) ? 1 : $urandom_range(12, 3);
        post(tag, (i + 2 * bank) % 8, counts[tag]);
      end
    wait_posts();
    foreach (tags[i]) begin
      int tag;
      tag = tags[i];
      for (int n = 0; n < (counts[tag] + 1) / 2; n++)
        respond(tag, n, random_len(3));
    end
    wait_responses();
    while (model.expected.size() != 0)
      @(posedge clk);
    wait_cycles(8);
    if (!cpl_valid)
      fail("no completion waiting before the core reset");

    core_reset_pulse();
    wait_core_up();
    cpl_release_cycle = -1;
    completions = model.completions;
    foreach (tags[i])
      for (int n = 0; n < counts[tags[i]]; n++)
        pairs.push_back(32 * tags[i] + n);
    pairs.shuffle();
    foreach (pairs[k]) begin
      int tag;
      tag = pairs[k] / 32;
      respond(tag, pairs[k] % 32, random_len(3), -1, chance(20) ? $urandom_range(7, 1) : 0);
      stale[tag % 4]++;
    end
    wait_idle();
    wait_cycles(60);
    if (model.completions != completions)
      fail("a request posted before the core reset completed after it");
    for (int bank = 0; bank < 4; bank++) begin
      apb_read(STALE_ADDR + 12'(4 * bank), data);
      if (data != stale[bank])
        fail($sformatf("STALE_COUNT%0d is %0d after %0d responses for requests cleared by the reset", bank, data, stale[bank]));
      apb_read(DUP_ADDR + 12'(4 * bank), data);
      if (data != 0)
        fail($sformatf("DUP_COUNT%0d is %0d after the reset, expected 0", bank, data));
    end

    foreach (tags[i])
      post(tags[i], i % 8, counts[tags[i]]);
    wait_posts();
    pairs.shuffle();
    foreach (pairs[k])
      respond(pairs[k] / 32, pairs[k] % 32, random_len(3));
    wait_idle();
    if (model.completions != completions + tags.size())
      fail($sformatf("%0d of %0d reposted requests completed after the reset", model.completions - completions, tags.size()));
  endtask

  task automatic run_reset_core();
    apb_result_t result;
    bit [31:0] data;

    $display("reset_core: rst_n alone in mid-traffic, traffic and APB right after");
    expect_tready_high = 1;
    reset_traffic_profile();
    traffic.running = 1;
    for (int i = 0; i < 6; i++) begin
      wait_cycles($urandom_range(900, 300));
      fork
        core_reset_pulse();
        begin
          apb_check(0, ID_ADDR, 0, result);
          apb_check(0, CONFIG_ADDR, 0, result);
        end
      join
      apb_check(0, DUP_ADDR + 12'(4 * (i % 4)), 0, result);
      wait_core_up();
      wait_cycles(200);
    end

    $display("reset_core: core reset during an APB counter read");
    traffic.stopping = 1;
    wait_idle();
    traffic.stopping = 0;
    traffic.running = 0;
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k <= i; k++)
        post_raw({$urandom(), 56'h0, 24'h0, 6'd0, 3'd0, 7'(k)}, 1);
      wait_posts();
      wait_cycles(40);
      fork
        apb_check(0, POST_ERROR_ADDR, 0, result);
        begin
          @(posedge apb_psel);
          wait_cycles(2 + 4 * i);
          core_reset_pulse();
        end
      join
      if (result.core_resets_after == result.core_resets_before)
        fail("counter read finished before the core reset it was meant to meet");
      if (result.end_time > rst_rise_time && result.data != 0)
        fail($sformatf("counter read across a core reset returned %0d, expected 0", result.data));
      wait_core_up();
    end
    check_status(0);

    $display("reset_core: responses for requests of every bank posted before a core reset");
    reset_clears_contexts();
    check_status(0);
  endtask

  task automatic run_reset_apb();
    apb_result_t result;
    $display("reset_apb: apb_presetn alone in mid-access and mid-traffic");
    expect_tready_high = 1;
    reset_traffic_profile();
    traffic.running = 1;
    for (int i = 0; i < 8; i++) begin
      wait_cycles($urandom_range(600, 200));
      fork
        apb_check(0, (i % 2) ? ID_ADDR : DUP_ADDR + 12'(4 * (i % 4)), 0, result);
        begin
          @(posedge apb_psel);
          @(posedge apb_pclk);
          repeat (1 - i % 2) @(posedge apb_pclk);
          #(2.0);
          apb_reset_assert();
          #(reset_length_apb());
          apb_reset_release();
        end
      join
      if (!result.aborted)
        fail("APB access finished before the APB reset it was meant to meet");
      apb_check(0, STALE_ADDR + 12'(4 * (i % 4)), 0, result);
      apb_check(0, SYNDROME_ADDR, 0, result);
    end
    traffic.stopping = 1;
    wait_idle();
  endtask

  function automatic realtime reset_length_apb();
    return (4 * apb_period > RESET_MIN_NS) ? 4 * apb_period : RESET_MIN_NS;
  endfunction

  task automatic run_reset_both();
    apb_result_t result;
    int duration;

    $display("reset_both: both resets together from random states");
    expect_tready_high = 1;
    reset_traffic_profile();
    traffic.running = 1;
    for (int i = 0; i < 8; i++) begin
      wait_cycles($urandom_range(700, 150));
      fork
        apb_check(0, 12'h010 + 12'(4 * $urandom_range(10)), 0, result);
        begin
          wait_cycles($urandom_range(20));
          #(reset_point(50, 900));
          apb_reset_assert();
          core_reset_assert();
          #(reset_length());
          core_reset_release();
          apb_reset_release();
        end
      join
      apb_check(0, POST_ERROR_ADDR, 0, result);
      wait_core_up();
    end
    traffic.stopping = 1;
    wait_idle();
    traffic.stopping = 0;
    traffic.running = 0;

    $display("reset_both: rst_n asserted in each clk cycle of an APB counter read");
    post_raw({$urandom(), 56'h0, 24'h0, 6'd0, 3'd0, 7'd3}, 1);
    wait_posts();
    wait_cycles(40);
    apb_check(0, POST_ERROR_ADDR, 0, result);
    duration = int'((result.end_time - result.begin_time) / clk_period) + 2;
    $display("reset_both: an undisturbed read takes %0d clk cycles", duration);
    for (int k = 0; k <= duration; k++) begin
      post_raw({$urandom(), 56'h0, 24'h0, 6'd0, 3'd0, 7'd3}, 1);
      wait_posts();
      wait_cycles(40);
      fork
        apb_check(0, POST_ERROR_ADDR, 0, result);
        begin
          @(posedge apb_psel);
          wait_cycles(k);
          #(reset_point(100, 900));
          core_reset_assert();
          #(reset_length());
          core_reset_release();
        end
      join
      wait_core_up();
    end
  endtask

  // rst_n falls inside clk cycle s + delay, where s is the cycle the header of a post is taken,
  // so the reset meets the post in the post unit, on the post bus or in a bank's post stages.
  // Afterwards the tag must be free and every segment of the cut post stale.
  task automatic reset_during_post(int tag, int segments, int delay);
    longint    s;
    int        bank;
    bit [31:0] data;

    bank = tag % 4;
    s = cycle + 4;
    header_cycle[tag] = -1;
    post(tag, (bank + delay) % 8, segments, s);
    while (cycle < s + delay)
      @(posedge clk);
    #(reset_point(50, 900));
    if (header_cycle[tag] != s)
      fail($sformatf("stimulus: post of tag %0d taken at cycle %0d, expected %0d", tag, header_cycle[tag], s));
    core_reset_assert();
    #(reset_length());
    core_reset_release();
    wait_core_up();

    // responses for every segment of the post cut by the reset
    for (int n = 0; n < segments; n++)
      respond(tag, n, random_len(2), -1, chance(25) ? $urandom_range(7, 1) : 0);
    wait_idle();
    wait_cycles(60);
    apb_read(STALE_ADDR + 12'(4 * bank), data);
    if (data != segments)
      fail($sformatf("STALE_COUNT%0d is %0d after %0d responses for a post cut by the reset at cycle s + %0d",
                     bank, data, segments, delay));
    apb_read(DUP_ADDR + 12'(4 * bank), data);
    if (data != 0)
      fail($sformatf("DUP_COUNT%0d is %0d after a reset at cycle s + %0d, expected 0", bank, data, delay));
    check_status(0);

    // the tag is free again: a new post is taken and completes without error
    post(tag, (bank + delay + 1) % 8, $urandom_range(32, 1));
    wait_posts();
    for (int n = 0; n < model.count[tag]; n++)
      respond(tag, n, random_len(2));
    wait_idle();
    if (model.tag_open(tag))
      fail($sformatf("tag %0d posted after a reset at cycle s + %0d never completed", tag, delay));
    if (completion_error(tag))
      fail($sformatf("tag %0d completed with an error after a reset at cycle s + %0d", tag, delay));
    apb_read(POST_ERROR_ADDR, data);
    if (data != 0)
      fail($sformatf("POST_ERROR_COUNT is %0d after a reset at cycle s + %0d, expected 0", data, delay));
  endtask

  task automatic run_reset_post();
    $display("reset_post: rst_n in each of the eight cycles after a post header is taken, in every bank");
    expect_tready_high = 1;
    for (int delay = 0; delay < 8; delay++)
      for (int bank = 0; bank < 4; bank++) begin
        int tag;
        tag = 4 * ((5 * delay + 3 * bank + 1) % 32) + bank;
        clear_logs();
        reset_during_post(tag, ((delay + bank) % 2) ? $urandom_range(32, 9) : 1, delay);
      end
  endtask

  // Contract breach: tag T completes and is posted again at the same base PSN while a copy of
  // one of its old responses is still to come, and the copy follows the repost. The copy may land
  // in the repost or be dropped, and a response of a marker tag in the same bank follows it
  // in the next cycle. Every other tag is held to the model as usual. Tags 120 to 127 and class 7
  // are kept out of the random traffic, so that a round does not wait behind its long requests.
  bit breach_stop = 0;
  bit breach_busy = 0;
  int breach_rounds = 0;

  task automatic wait_post_end(int tag);
    while (post_end_cycle[tag] < 0)
      @(posedge clk);
  endtask

  task automatic late_copy_breaches();
    breach_busy = 1;
    while (!breach_stop) begin
      int        tag;
      int        marker;
      int        old_count;
      int        new_count;
      int        segment;
      int        base;
      rsp_item_t copy;
      longint    at;

      tag = 120 + breach_rounds % 4;
      marker = tag + 4;
      old_count = $urandom_range(3, 1);
      segment = $urandom_range(old_count - 1);
      new_count = $urandom_range(3, segment + 1);

      post_end_cycle[tag] = -1;
      post(tag, 7, old_count);
      wait_post_end(tag);
      base = psn_of[tag];
      for (int n = 0; n < old_count; n++) begin
        int len;
        len = random_len(3);
        respond(tag, n, len);
        if (n == segment)
          copy = make_response(tag, psn_of[tag] + 24'(n), len, -1, chance(25) ? $urandom_range(7, 1) : 0);
      end
      wait_closed(tag);

      post_end_cycle[tag] = -1;
      post(marker, 7, 1);
      post(tag, 7, new_count, 0, -1, base);
      wait_post_end(tag);
      at = post_end_cycle[tag] + 2 + $urandom_range(4);
      respond_copy(copy, at);
      respond(marker, 0, random_len(2), -1, 0, at);
      wait_closed(marker);
      if (model.breach_pending())
        fail($sformatf("late copy of tag %0d still unresolved after the marker completed", tag));

      for (int n = 0; n < new_count; n++)
        respond(tag, n, random_len(2));
      wait_closed(tag);
      breach_rounds++;
    end
    breach_busy = 0;
  endtask

  task automatic run_random();
    $display("random: mixed traffic with stalls on both output ports, and late copies against reposts");
    reset_traffic_profile();
    traffic.max_len = 1024;
    traffic.max_segments = 12;
    traffic.duplicate_pct = 12;
    traffic.late_pct = 25;
    traffic.response_gap_pct = 10;
    traffic.post_pct = 60;
    for (int tag = 120; tag < 128; tag++)
      traffic.reserved[tag] = 1;
    traffic.class_mask = 8'h7F;
    traffic.running = 1;
    fork
      late_copy_breaches();
    join_none
    for (int phase = 0; phase < 12; phase++) begin
      plc_ready_pct = (phase % 4 == 0) ? 100 : 40 + 15 * (phase % 4);
      cpl_ready_pct = (phase % 3 == 0) ? 100 : 50;
      ready_burst = (phase % 2) ? 8 : 1;
      wait_cycles(10000);
    end
    breach_stop = 1;
    while (breach_busy)
      @(posedge clk);
    $display("random: %0d late copies, %0d placed in the repost, %0d dropped",
             breach_rounds, model.breach_landings, model.breach_drops);
    if (breach_rounds == 0 || model.breach_landings + model.breach_drops != breach_rounds)
      fail("late copies not all resolved");
    host_ready();
    traffic.stopping = 1;
  endtask

  // Run control

  task automatic finish_run();
    host_ready();
    wait_idle(20000);
    traffic.running = 0;
    wait_cycles(60);
    if (model.expected.size() != 0 || model.completions_pending())
      fail("placements or completions left at the end");
    check_counters();
    check_status(0);
    $display("%s: %0d post beats, %0d response beats, %0d placements, %0d completions, %0d cycles",
             test_name, post_beats_total, rsp_beats_total, model.placed_beats, model.completions, cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    clk_period = real'($rtoi(period_ns * 1000.0 + 0.5)) / 1000.0;
    model = new(clk_period, apb_period);
    traffic = new();
    foreach (psn_of[i])
      psn_of[i] = $urandom();
    watchdog_cycles = 200000;

    fork
      run_clk();
      run_apb_clk();
    join_none

    // power-on reset of both domains
    #(20.0);
    checks_armed = 1;
    apb_checks_armed = 1;
    #(3 * RESET_MIN_NS - 20.0 + 0.37);
    core_reset_release();
    apb_reset_release();
    wait_core_up();
    wait_cycles(4);

    case (test_name)
      "workload":   run_workload();
      "latency":    run_latency();
      "loop":       run_loop();
      "drops":      run_drops();
      "framing":    run_framing();
      "stalls":     run_stalls();
      "retire":     run_retire();
      "apb":        run_apb();
      "reset_core": begin
        run_reset_core();
        run_reset_post();
      end
      "reset_apb":  run_reset_apb();
      "reset_both": run_reset_both();
      "random":     run_random();
      default:      fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
