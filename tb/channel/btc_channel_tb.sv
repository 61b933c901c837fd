// Channel partition testbench
`timescale 1ns / 1fs

module btc_channel_tb;
  import btc_ref_pkg::*;

  localparam realtime CORE_PERIOD = 1.0;
  localparam realtime HI_PERIOD   = 0.9375;
  localparam realtime LO_PERIOD   = 1.25;
  localparam realtime SCAN_PERIOD = 10.0;
  localparam realtime RESET_MIN   = 32.0;
  localparam int      CLEAR_CYCLES = 64;

  string   test_name;
  int      seed;
  int      errors;
  realtime time_limit;

  // Clocks
  logic core_clk;
  logic mem_hi_clk;
  logic mem_lo_clk;
  logic scan_clk;

  initial begin
    core_clk = 1'b0;
    #(0.1 + 0.01 * $urandom_range(40));
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    mem_hi_clk = 1'b0;
    #(0.2 + 0.01 * $urandom_range(40));
    forever #(HI_PERIOD / 2.0) mem_hi_clk = ~mem_hi_clk;
  end

  initial begin
    mem_lo_clk = 1'b0;
    #(0.3 + 0.01 * $urandom_range(40));
    forever #(LO_PERIOD / 2.0) mem_lo_clk = ~mem_lo_clk;
  end

  initial begin
    scan_clk = 1'b0;
    #1.7;
    forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  // Partition ports
  logic         core_rst_n;
  logic         ch_rst_n;
  logic         req_valid;
  logic         req_ready;
  logic [45:0]  req_data;
  logic         rsp_valid;
  logic         rsp_ready;
  logic [45:0]  rsp_data;
  logic         mem_clk;
  logic         mem_cmd_valid;
  logic         mem_cmd_ready;
  logic         mem_cmd_write;
  logic [2:0]   mem_cmd_id;
  logic [27:0]  mem_cmd_addr;
  logic         mem_wdata_valid;
  logic         mem_wdata_ready;
  logic [255:0] mem_wdata;
  logic         mem_rdata_valid;
  logic [2:0]   mem_rdata_id;
  logic [255:0] mem_rdata;
  logic         mem_wdone;
  logic         mem_rate;
  logic         mem_rate_ack;
  logic         scan_mode;
  logic         scan_en;
  logic [1:0]   scan_in;
  logic [1:0]   scan_out;

  assign scan_mode = 1'b0;
  assign scan_en = 1'b0;
  assign scan_in = 2'b00;

  btc_channel dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ch_rst_n        (ch_rst_n),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_data        (req_data),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (rsp_ready),
    .rsp_data        (rsp_data),
    .mem_hi_clk      (mem_hi_clk),
    .mem_lo_clk      (mem_lo_clk),
    .mem_clk         (mem_clk),
    .mem_cmd_valid   (mem_cmd_valid),
    .mem_cmd_ready   (mem_cmd_ready),
    .mem_cmd_write   (mem_cmd_write),
    .mem_cmd_id      (mem_cmd_id),
    .mem_cmd_addr    (mem_cmd_addr),
    .mem_wdata_valid (mem_wdata_valid),
    .mem_wdata_ready (mem_wdata_ready),
    .mem_wdata       (mem_wdata),
    .mem_rdata_valid (mem_rdata_valid),
    .mem_rdata_id    (mem_rdata_id),
    .mem_rdata       (mem_rdata),
    .mem_wdone       (mem_wdone),
    .mem_rate        (mem_rate),
    .mem_rate_ack    (mem_rate_ack),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Memory controller
  int          cmd_ready_percent;
  int          wdata_ready_percent;
  int          fill_latency_min;
  int          fill_latency_max;
  int          rdata_gap_percent;
  logic        reorder;
  logic        interleave;
  int          wdone_latency_min;
  int          wdone_latency_max;
  int          retrain_cycles;
  logic [14:0] expected_base;
  logic        model_base_check;
  int          memory_errors;

  mem_ctrl_model #(.NAME("mem")) u_mem (
    .mem_clk             (mem_clk),
    .rst_n               (ch_rst_n),
    .core_rst_n          (core_rst_n),
    .cmd_valid           (mem_cmd_valid),
    .cmd_ready           (mem_cmd_ready),
    .cmd_write           (mem_cmd_write),
    .cmd_id              (mem_cmd_id),
    .cmd_addr            (mem_cmd_addr),
    .wdata_valid         (mem_wdata_valid),
    .wdata_ready         (mem_wdata_ready),
    .wdata               (mem_wdata),
    .rdata_valid         (mem_rdata_valid),
    .rdata_id            (mem_rdata_id),
    .rdata               (mem_rdata),
    .wdone               (mem_wdone),
    .rate                (mem_rate),
    .rate_ack            (mem_rate_ack),
    .cmd_ready_percent   (cmd_ready_percent),
    .wdata_ready_percent (wdata_ready_percent),
    .fill_latency_min    (fill_latency_min),
    .fill_latency_max    (fill_latency_max),
    .rdata_gap_percent   (rdata_gap_percent),
    .reorder             (reorder),
    .interleave          (interleave),
    .wdone_latency_min   (wdone_latency_min),
    .wdone_latency_max   (wdone_latency_max),
    .retrain_cycles      (retrain_cycles),
    .check_base          (model_base_check),
    .expected_base       (expected_base),
    .errors              (memory_errors)
  );

  channel_reference reference = new("channel");

  // Table bases. While a move is in flight the bench checks addresses itself.
  logic [14:0] allowed_bases[$];
  int          base_moves;
  int          moves_with_fills;
  int          moves_with_flips;

  always @(negedge mem_clk) begin
    bit    found;
    string what;
    if (!model_base_check && ch_rst_n && mem_cmd_valid === 1'b1 && mem_cmd_ready === 1'b1) begin
      found = 0;
      foreach (allowed_bases[index]) begin
        if (allowed_bases[index] == mem_cmd_addr[27:13]) found = 1;
      end
      what = "fill";
      if (mem_cmd_write) what = "write-back";
      if (!found) begin
        fail($sformatf("%s address %07h has base %04h, which no set-base in flight allows", what, mem_cmd_addr,
                       mem_cmd_addr[27:13]));
      end
    end
  end

  // The cache keeps its lines across a set-base, so a hit or a fill may come from any base since core_rst_n
  function automatic bit line_fetched_since(logic [12:0] line, realtime since);
    line_address_t address;
    address = line_address(reference.base, line);
    if (u_mem.line_requested_at.exists(address) && u_mem.line_requested_at[address] >= since) return 1;
    foreach (reference.earlier_bases[index]) begin
      address = line_address(reference.earlier_bases[index], line);
      if (u_mem.line_requested_at.exists(address) && u_mem.line_requested_at[address] >= since) return 1;
    end
    return 0;
  endfunction

  // Bench state
  channel_word_t send_queue[$];
  int            send_gap_percent;
  int            rsp_ready_percent;
  logic [15:0]   next_handle;
  logic [7:0]    next_flip;
  longint        ch_cycles;
  longint        core_cycles;
  realtime       core_release_time;
  longint        core_release_cycle;
  logic          first_after_release;
  logic          rsp_waiting;
  logic [45:0]   rsp_last;
  logic          rate_check_pending;
  logic          rate_check_value;
  int            rate_check_edges;
  realtime       last_ch_edge;
  logic          last_mem_rate;
  int            resets_in_phase;

  // Statistics
  int words_sent;
  int words_answered;
  int lookups_answered;
  int hits;
  int misses;
  int flips_answered;
  int writeback_bits;
  int fill_bits;
  int commands_answered;
  int unsupported_answered;
  int hits_during_rate_change;
  int ready_low_cycles;
  int first_accesses_checked;

  task automatic fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("[%0.3f ns] ERROR %s", $realtime, message);
    end
    if (errors >= 100) begin
      finish_run();
    end
  endtask

  function automatic bit chance(int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  // Drive requests from the send queue
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      req_valid <= 1'b0;
      req_data <= 46'({$urandom, $urandom});
    end else if (!req_valid || req_ready) begin
      if (send_queue.size() != 0 && !chance(send_gap_percent)) begin
        req_valid <= 1'b1;
        req_data <= send_queue.pop_front();
      end else begin
        req_valid <= 1'b0;
        req_data <= 46'({$urandom, $urandom});
      end
    end
  end

  always @(posedge core_clk) begin
    rsp_ready <= chance(rsp_ready_percent);
  end

  // Count channel cycles and check the clock after each rate change
  always @(posedge mem_clk) begin
    realtime period;
    ch_cycles++;

    // Check that the rate request only moves for a set-rate command
    if (ch_rst_n && mem_rate !== last_mem_rate && reference.rate_known && reference.rate_pending.size() == 0) begin
      fail($sformatf("mem_rate moved to %b with no set-rate command in flight", mem_rate));
    end
    last_mem_rate = mem_rate;

    period = $realtime - last_ch_edge;
    last_ch_edge = $realtime;
    if (rate_check_pending) begin
      rate_check_edges++;
      if (rate_check_edges >= 3) begin
        rate_check_pending = 1'b0;
        if (period < (rate_check_value ? LO_PERIOD : HI_PERIOD) - 1.0e-6 ||
            period > (rate_check_value ? LO_PERIOD : HI_PERIOD) + 1.0e-6) begin
          fail($sformatf("mem_clk period %0.4f ns after the change to rate %0d", period, rate_check_value));
        end
        if (mem_rate !== rate_check_value || mem_rate_ack !== rate_check_value) begin
          fail($sformatf("mem_rate %b and mem_rate_ack %b after the change to rate %0d", mem_rate,
                         mem_rate_ack, rate_check_value));
        end
      end
    end
  end

  // Check both core-side ports in every cycle
  always @(posedge core_clk) begin
    core_cycles++;
    if (core_cycles < 8) begin
      rsp_waiting = 1'b0;
    end else if (!core_rst_n) begin
      if (req_ready !== 1'b0) begin
        fail($sformatf("req_ready %b while core_rst_n is asserted", req_ready));
      end
      if (rsp_valid !== 1'b0) begin
        fail($sformatf("rsp_valid %b while core_rst_n is asserted", rsp_valid));
      end
      rsp_waiting = 1'b0;
    end else begin
      if ($isunknown({req_ready, rsp_valid})) begin
        fail($sformatf("unknown req_ready %b or rsp_valid %b", req_ready, rsp_valid));
      end
      if (!req_ready) begin
        ready_low_cycles++;
      end

      // Check that a waiting response was held
      if (rsp_waiting && (rsp_valid !== 1'b1 || rsp_data !== rsp_last)) begin
        fail("response withdrawn or changed before rsp_ready");
      end

      // Take a request into the reference
      if (req_valid && req_ready === 1'b1) begin
        accept_request(req_data);
      end

      // Check a response
      if (rsp_valid === 1'b1 && $isunknown(rsp_data)) begin
        fail($sformatf("unknown bits in rsp_data %012h", rsp_data));
      end
      if (rsp_valid === 1'b1 && rsp_ready) begin
        check_response(rsp_data);
      end
      rsp_waiting = rsp_valid === 1'b1 && !rsp_ready;
      rsp_last = rsp_data;
    end
  end

  task automatic accept_request(channel_word_t word);
    line_address_t address;
    if (first_after_release) begin
      first_after_release = 1'b0;
      first_accesses_checked++;
      if (ch_cycles - core_release_cycle < CLEAR_CYCLES) begin
        fail($sformatf("request taken %0d ch_clk cycles after core_rst_n, before the 64-cycle tag store clear",
                       ch_cycles - core_release_cycle));
      end
    end
    address = line_address(reference.base, page_line(word[21:0]));
    void'(reference.enter(word, $realtime, u_mem.store.write_count(address)));
    words_sent++;
  endtask

  task automatic check_response(channel_word_t word);
    expectation_t matched;
    string        message;
    logic         miss;
    logic         fill;
    logic         writeback;
    {writeback, fill, miss} = word[20:18];
    words_answered++;

    message = reference.check(word, matched);
    if (message != "") begin
      fail(message);
      return;
    end

    case (matched.kind)
      KIND_LOOKUP: begin
        lookups_answered++;
        if (miss) begin
          misses++;
        end else begin
          hits++;
          if (mem_rate !== mem_rate_ack) begin
            hits_during_rate_change++;
          end
          if (!line_fetched_since(page_line(matched.request[21:0]), core_release_time)) begin
            fail($sformatf("hit on line %07h, which was not filled since core_rst_n: %s", matched.address,
                           describe_word(word)));
          end
        end
      end
      KIND_FLIP: begin
        flips_answered++;
        if (writeback && !u_mem.store.written_since(matched.address, matched.writes_before,
                                                     matched.request[8:0], matched.request[44])) begin
          fail($sformatf("flip reported done before its write-back's wdone: %s", describe_word(word)));
        end
      end
      KIND_UNSUPPORTED: begin
        unsupported_answered++;
      end
      KIND_SET_RATE: begin
        commands_answered++;

        // Measure the clock only when no later set-rate can already be moving it
        rate_check_pending = reference.rate_pending.size() == 0;
        rate_check_value = word[21];
        rate_check_edges = 0;
      end
      default: begin
        commands_answered++;
      end
    endcase

    if (fill) begin
      fill_bits++;
      if (!line_fetched_since(page_line(matched.request[21:0]), matched.entered_at)) begin
        fail($sformatf("fill bit set but no fill of line %07h was issued for it: %s", matched.address,
                       describe_word(word)));
      end
    end
    if (writeback) begin
      writeback_bits++;
    end
  endtask

  // Request builders
  function automatic logic [21:0] random_page_of(logic [12:0] line);
    return {line, 9'($urandom)};
  endfunction

  task automatic send_lookup(logic [21:0] page, logic [3:0] opcode = 4'd0);
    channel_word_t word;
    word = make_word(1'b0, 1'($urandom_range(9) == 0), next_handle, opcode, 2'($urandom), page);
    next_handle++;
    send_queue.push_back(word);
  endtask

  task automatic send_flip(logic [21:0] page, logic new_bias);
    send_queue.push_back(flip_word(page, new_bias, next_flip));
    next_flip++;
  endtask

  task automatic send_command(logic [3:0] code, logic [21:0] page, logic flag = 1'b0);
    send_queue.push_back(make_word(1'b1, flag, {8'd0, 8'($urandom)}, code, 2'($urandom), page));
  endtask

  task automatic send_set_rate(logic rate);
    send_queue.push_back(set_rate_word(rate));
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_sent();
    while (send_queue.size() != 0 || req_valid) begin
      @(posedge core_clk);
    end
  endtask

  // Wait until every word is answered and memory is idle, then check memory against the table
  task automatic drain(string phase);
    int    differences;
    string first;
    wait_sent();
    while (reference.outstanding() != 0 || !u_mem.idle()) begin
      @(posedge core_clk);
    end
    wait_core(20);
    if (reference.outstanding() != 0 || !u_mem.idle()) begin
      fail($sformatf("%s: traffic after the drain", phase));
    end

    // Hold every later command to the base in force
    if (!model_base_check) begin
      model_base_check = 1'b1;
      allowed_bases.delete();
    end
    if (reference.uncertain.size() != 0) begin
      reference.resync(u_mem.store);
    end
    differences = reference.compare_memory(u_mem.store, first);
    if (differences != 0) begin
      fail($sformatf("%s: %0d lines in memory differ from the table, first %s", phase, differences, first));
    end
  endtask

  // Count fills and write-backs by phase. With no reset in a phase, each belongs to exactly one answer.
  int phase_fills;
  int phase_writes;
  int phase_fill_bits;
  int phase_writeback_bits;

  task automatic phase_begin(string phase);
    $display("[%0.3f ns] phase %s", $realtime, phase);
    phase_fills = u_mem.fills_taken;
    phase_writes = u_mem.writes_taken;
    phase_fill_bits = fill_bits;
    phase_writeback_bits = writeback_bits;
    resets_in_phase = 0;
  endtask

  task automatic phase_end(string phase);
    drain(phase);
    if (resets_in_phase == 0) begin
      if (u_mem.fills_taken - phase_fills != fill_bits - phase_fill_bits) begin
        fail($sformatf("%s: %0d fills issued, %0d answers carry the fill bit", phase,
                       u_mem.fills_taken - phase_fills, fill_bits - phase_fill_bits));
      end
      if (u_mem.writes_taken - phase_writes != writeback_bits - phase_writeback_bits) begin
        fail($sformatf("%s: %0d write-backs made, %0d answers carry the write-back bit", phase,
                       u_mem.writes_taken - phase_writes, writeback_bits - phase_writeback_bits));
      end
    end
    $display("[%0.3f ns] phase %s done: %0d words answered, %0d hits, %0d misses, %0d fills, %0d write-backs, %0d errors",
             $realtime, phase, words_answered, hits, misses, u_mem.fills_taken, u_mem.writes_taken,
             errors + reference.errors + memory_errors);
  endtask

  // Memory behaviour presets
  task automatic memory_normal();
    cmd_ready_percent = 80;
    wdata_ready_percent = 80;
    fill_latency_min = 8;
    fill_latency_max = 40;
    rdata_gap_percent = 20;
    reorder = 1'b1;
    interleave = 1'b1;
    wdone_latency_min = 4;
    wdone_latency_max = 20;
    retrain_cycles = 8;
  endtask

  task automatic memory_fast();
    cmd_ready_percent = 100;
    wdata_ready_percent = 100;
    fill_latency_min = 2;
    fill_latency_max = 24;
    rdata_gap_percent = 0;
    reorder = 1'b1;
    interleave = 1'b1;
    wdone_latency_min = 1;
    wdone_latency_max = 6;
  endtask

  task automatic memory_slow();
    cmd_ready_percent = 50;
    wdata_ready_percent = 40;
    fill_latency_min = 150;
    fill_latency_max = 400;
    rdata_gap_percent = 30;
    reorder = 1'b1;
    interleave = 1'b1;
    wdone_latency_min = 20;
    wdone_latency_max = 80;
  endtask

  // Resets
  task automatic assert_resets(logic core, logic channel, realtime length);
    // Keep the edges of the reset off the clock edges that the bench samples on
    #0.013;
    if (core) begin
      core_rst_n = 1'b0;
      void'(reference.flush());
      send_queue.delete();
      allowed_bases.delete();
      expected_base = 15'd0;
      model_base_check = 1'b1;
    end
    if (channel) begin
      ch_rst_n = 1'b0;
    end
    resets_in_phase++;
    #(length);
    if (core) begin
      core_rst_n = 1'b1;
      core_release_time = $realtime;
      core_release_cycle = ch_cycles;
      first_after_release = 1'b1;
    end
    if (channel) begin
      ch_rst_n = 1'b1;
    end
  endtask

  task automatic initial_reset();
    core_rst_n = 1'b0;
    ch_rst_n = 1'b0;
    #(RESET_MIN + 8.0);
    ch_rst_n = 1'b1;
    core_rst_n = 1'b1;
    core_release_time = $realtime;
    core_release_cycle = ch_cycles;
    first_after_release = 1'b1;
  endtask

  // Traffic
  task automatic random_lookups(int count, logic [12:0] lines[$], int pages_per_line = 512);
    logic [12:0] line;
    for (int index = 0; index < count; index++) begin
      line = lines[$urandom_range(lines.size() - 1)];
      send_lookup({line, 9'($urandom_range(pages_per_line - 1))});
    end
  endtask

  task automatic random_mix(int count, logic [12:0] lines[$], int flip_percent, int unsupported_percent,
                            int command_percent);
    logic [12:0] line;
    logic [21:0] page;
    int          choice;
    for (int index = 0; index < count; index++) begin
      line = lines[$urandom_range(lines.size() - 1)];
      page = {line, 9'($urandom_range(15))};
      choice = $urandom_range(99);
      if (choice < flip_percent) begin
        send_flip(page, 1'($urandom));
      end else if (choice < flip_percent + unsupported_percent) begin
        send_lookup(page, 4'($urandom_range(14) + 1));
      end else if (choice < flip_percent + unsupported_percent + command_percent) begin
        send_command(4'($urandom_range(12) + 3), 22'($urandom), 1'($urandom));
      end else begin
        send_lookup(page);
      end
    end
  endtask

  // Runs of requests to one line, so that followers meet their leader in every pipeline stage
  task automatic line_bursts(int count, logic [12:0] lines[$], int flip_percent);
    logic [12:0] line;
    logic [21:0] page;
    int          length;
    int          sent;
    sent = 0;
    while (sent < count) begin
      line = lines[$urandom_range(lines.size() - 1)];
      length = $urandom_range(2, 8);
      for (int index = 0; index < length; index++) begin
        page = {line, 9'($urandom_range(7))};
        if (chance(flip_percent)) begin
          send_flip(page, 1'($urandom));
        end else begin
          send_lookup(page);
        end
      end
      sent += length;
    end
  endtask

  function automatic void pick_lines(output logic [12:0] lines[$], input int count, input int sets = 64);
    lines.delete();
    for (int index = 0; index < count; index++) begin
      lines.push_back({7'($urandom), 6'($urandom_range(sets - 1))});
    end
  endfunction

  // Two lines in each set, which the 128 cached lines hold once they are warm
  function automatic void two_lines_per_set(output logic [12:0] lines[$]);
    logic [6:0] tag;
    lines.delete();
    for (int set = 0; set < 64; set++) begin
      tag = 7'($urandom);
      lines.push_back({tag, 6'(set)});
      lines.push_back({tag + 7'd1 + 7'($urandom_range(125)), 6'(set)});
    end
  endfunction

  // Tests
  task automatic test_hits();
    logic [12:0] lines[$];
    int          start_answers;
    longint      start_cycles;
    realtime     start_time;
    real         per_cycle_full;
    real         per_cycle_reduced;
    real         per_ns_full;

    memory_fast();
    two_lines_per_set(lines);

    phase_begin("warm-up");
    foreach (lines[index]) begin
      send_lookup(random_page_of(lines[index]));
    end
    drain("first pass");
    window_misses_at_start = misses;
    foreach (lines[index]) begin
      send_lookup(random_page_of(lines[index]));
    end
    drain("second pass");
    check_no_miss_window();
    phase_end("warm-up");

    // Sustained hits at full rate
    phase_begin("sustained hits, full rate");
    rsp_ready_percent = 100;
    send_gap_percent = 0;
    random_lookups(3000, lines);
    wait_answers(500);
    start_answers = lookups_answered;
    start_cycles = ch_cycles;
    start_time = $realtime;
    wait_answers(2000);
    per_cycle_full = real'(lookups_answered - start_answers) / real'(ch_cycles - start_cycles);
    per_ns_full = real'(lookups_answered - start_answers) / ($realtime - start_time);
    check_no_miss_window();
    phase_end("sustained hits, full rate");

    // Sustained hits at reduced rate, where the core side can outrun the pipeline
    phase_begin("sustained hits, reduced rate");
    send_set_rate(1'b1);
    drain("set rate");
    random_lookups(3000, lines);
    wait_answers(500);
    start_answers = lookups_answered;
    start_cycles = ch_cycles;
    wait_answers(2000);
    per_cycle_reduced = real'(lookups_answered - start_answers) / real'(ch_cycles - start_cycles);
    check_no_miss_window();
    send_set_rate(1'b0);
    phase_end("sustained hits, reduced rate");

    $display("lookups per ch_clk cycle: full rate %0.3f (%0.3f per ns), reduced rate %0.3f", per_cycle_full,
             per_ns_full, per_cycle_reduced);
    $display("FIGURE lookups_per_ch_cycle %0.3f", per_cycle_reduced);
    $display("FIGURE lookups_per_ns_full_rate %0.3f", per_ns_full);
    if (per_cycle_reduced < 0.95) begin
      fail($sformatf("%0.3f lookups per ch_clk cycle at reduced rate, under one per cycle", per_cycle_reduced));
    end
    if (per_ns_full < 0.95) begin
      fail($sformatf("%0.3f lookups per ns at full rate, under the core side's one per ns", per_ns_full));
    end
  endtask

  int window_misses_at_start;

  task automatic wait_answers(int count);
    int target;
    target = lookups_answered + count;
    window_misses_at_start = misses;
    while (lookups_answered < target) begin
      @(posedge core_clk);
    end
  endtask

  task automatic check_no_miss_window();
    if (misses != window_misses_at_start) begin
      fail($sformatf("%0d misses among lookups of cached lines", misses - window_misses_at_start));
    end
  endtask

  task automatic test_misses();
    logic [12:0] lines[$];

    // Back-to-back fills at full port rate, out of order and interleaved
    memory_fast();
    phase_begin("misses, fills back to back");
    pick_lines(lines, 400);
    rsp_ready_percent = 100;
    random_lookups(1500, lines);
    phase_end("misses, fills back to back");

    // Fills in order, one line at a time, with back-pressure on responses
    memory_normal();
    reorder = 1'b0;
    interleave = 1'b0;
    phase_begin("misses, fills in order, rsp_ready back-pressure");
    rsp_ready_percent = 60;
    pick_lines(lines, 40, 8);
    random_lookups(1200, lines, 64);
    phase_end("misses, fills in order, rsp_ready back-pressure");

    // Back-to-back runs to one line at reduced rate, where every ch_clk cycle carries a word
    memory_fast();
    phase_begin("line bursts at reduced rate");
    rsp_ready_percent = 100;
    send_set_rate(1'b1);
    drain("set rate");
    pick_lines(lines, 400);
    line_bursts(3000, lines, 0);
    send_set_rate(1'b0);
    phase_end("line bursts at reduced rate");

    // Runs to one line while responses back-pressure, so that the pipeline stalls with followers in it
    memory_fast();
    phase_begin("line bursts with stalls");
    rsp_ready_percent = 25;
    pick_lines(lines, 40, 8);
    line_bursts(600, lines, 10);
    send_set_rate(1'b1);
    line_bursts(600, lines, 10);
    send_set_rate(1'b0);
    phase_end("line bursts with stalls");

    // Hits and misses mixed, slow command acceptance
    memory_normal();
    cmd_ready_percent = 20;
    phase_begin("hits and misses, slow commands");
    rsp_ready_percent = 90;
    pick_lines(lines, 150);
    random_lookups(1200, lines, 8);
    phase_end("hits and misses, slow commands");
  endtask

  task automatic test_flips();
    logic [12:0] lines[$];
    logic [21:0] page;
    logic [12:0] line;
    logic        bias;
    memory_normal();

    // Flip behind lookups parked on a line that is still being filled
    phase_begin("flip behind parked lookups");
    fill_latency_min = 60;
    fill_latency_max = 80;
    line = {7'h11, 6'd5};
    page = {line, 9'd77};
    bias = reference.get_bias(page);
    repeat (6) send_lookup(page);
    send_flip(page, !bias);
    repeat (6) send_lookup(page);
    send_flip(page, bias);
    send_lookup(page);
    send_lookup({line, 9'd78});
    phase_end("flip behind parked lookups");

    // A flip and two fills to one set
    phase_begin("flip and two fills in one set");
    fill_latency_min = 20;
    fill_latency_max = 60;
    for (int round = 0; round < 6; round++) begin
      logic [12:0] a;
      logic [12:0] b;
      logic [12:0] c;
      a = {7'(3 * round + 1), 6'd9};
      b = {7'(3 * round + 2), 6'd9};
      c = {7'(3 * round + 3), 6'd9};
      send_lookup({a, 9'd1});
      send_flip({a, 9'd300}, !reference.get_bias({a, 9'd300}));
      send_lookup({b, 9'd2});
      send_lookup({c, 9'd3});
      send_lookup({a, 9'd300});
      send_flip({c, 9'd4}, 1'b1);
      send_lookup({c, 9'd4});
      send_lookup({b, 9'd5});
      send_lookup({a, 9'd300});
    end
    phase_end("flip and two fills in one set");

    // Flips against lookups on one page, one line and one set, with same-bias flips
    phase_begin("flips on one page, line and set");
    fill_latency_min = 4;
    fill_latency_max = 30;
    lines.delete();
    for (int index = 0; index < 5; index++) begin
      lines.push_back({7'($urandom), 6'd33});
    end
    lines.push_back({7'h05, 6'd34});
    for (int index = 0; index < 600; index++) begin
      line = lines[$urandom_range(lines.size() - 1)];
      page = {line, 9'($urandom_range(3))};
      if (chance(30)) begin
        send_flip(page, 1'($urandom));
      end else begin
        send_lookup(page);
      end
    end
    phase_end("flips on one page, line and set");

    // Runs of flips and lookups to one line at reduced rate
    phase_begin("flip bursts at reduced rate");
    memory_fast();
    send_set_rate(1'b1);
    drain("set rate");
    pick_lines(lines, 24, 8);
    line_bursts(900, lines, 25);
    send_set_rate(1'b0);
    phase_end("flip bursts at reduced rate");

    // Evict and fill again a line whose write-back waits long for wdone
    phase_begin("refill during a slow write-back");
    memory_normal();
    wdone_latency_min = 60;
    wdone_latency_max = 120;
    wdata_ready_percent = 50;
    for (int round = 0; round < 8; round++) begin
      logic [12:0] a;
      a = {7'(round * 5 + 1), 6'(round + 40)};
      send_lookup({a, 9'd6});
      drain("warm line");
      send_flip({a, 9'd6}, !reference.get_bias({a, 9'd6}));
      send_lookup({7'(round * 5 + 2), 6'(round + 40), 9'd1});
      send_lookup({7'(round * 5 + 3), 6'(round + 40), 9'd2});
      send_lookup({7'(round * 5 + 4), 6'(round + 40), 9'd3});
      send_lookup({a, 9'd6});
      send_flip({a, 9'd7}, 1'($urandom));
      send_lookup({a, 9'd7});
    end
    phase_end("refill during a slow write-back");

    // Flips to lines that are not cached
    phase_begin("flips to uncached lines");
    rsp_ready_percent = 80;
    pick_lines(lines, 60);
    foreach (lines[index]) begin
      send_flip({lines[index], 9'($urandom)}, 1'($urandom));
      send_lookup({lines[index], 9'($urandom_range(3))});
    end
    phase_end("flips to uncached lines");
  endtask

  task automatic test_flood();
    logic [12:0] lines[$];
    int          peak;

    // Slow memory and many lines, so that every line entry and parked slot fills
    memory_slow();
    phase_begin("miss flood");
    rsp_ready_percent = 100;
    pick_lines(lines, 12);
    for (int index = 0; index < 80; index++) begin
      send_lookup({lines[index % 8], 9'($urandom)});
    end
    for (int index = 0; index < 80; index++) begin
      send_lookup({lines[$urandom_range(11)], 9'($urandom)});
    end
    peak = 0;
    while (send_queue.size() != 0) begin
      @(posedge core_clk);
      if (reference.lookups_outstanding() > peak) begin
        peak = reference.lookups_outstanding();
      end
    end
    $display("miss flood: %0d lookups outstanding at most, %0d fills outstanding", peak,
             u_mem.fills_outstanding());
    if (peak <= 48) begin
      fail($sformatf("miss flood reached only %0d lookups outstanding", peak));
    end
    phase_end("miss flood");

    // Three lines of one set missing together
    memory_normal();
    fill_latency_min = 80;
    fill_latency_max = 120;
    phase_begin("third line of a held set");
    for (int round = 0; round < 4; round++) begin
      for (int way = 0; way < 3; way++) begin
        send_lookup({7'(way + 3 * round + 40), 6'd17, 9'($urandom)});
      end
      for (int way = 0; way < 3; way++) begin
        send_lookup({7'(way + 3 * round + 40), 6'd17, 9'($urandom)});
      end
    end
    phase_end("third line of a held set");
  endtask

  task automatic rate_switch(logic rate, logic [12:0] lines[$], int lookups);
    send_set_rate(rate);
    random_mix(lookups, lines, 5, 0, 0);
    wait_sent();
  endtask

  task automatic test_rate();
    logic [12:0] lines[$];
    memory_normal();
    retrain_cycles = 12;

    // Under sustained lookups with misses, switch full, reduced, full
    phase_begin("rate switch under traffic");
    rsp_ready_percent = 100;
    pick_lines(lines, 100);
    random_lookups(300, lines);
    rate_switch(1'b1, lines, 800);
    rate_switch(1'b0, lines, 800);
    random_lookups(200, lines);
    phase_end("rate switch under traffic");

    // Again with write-backs and slow memory, while responses back-pressure
    memory_slow();
    fill_latency_min = 20;
    fill_latency_max = 60;
    phase_begin("rate switch with flips and slow memory");
    rsp_ready_percent = 70;
    pick_lines(lines, 30);
    random_mix(200, lines, 10, 5, 0);
    rate_switch(1'b1, lines, 400);
    rate_switch(1'b1, lines, 100);
    rate_switch(1'b0, lines, 400);
    phase_end("rate switch with flips and slow memory");

    // Set-rate commands back to back, each of which must answer with its own rate
    memory_normal();
    pick_lines(lines, 100);
    phase_begin("set-rate commands back to back");
    for (int round = 0; round < 4; round++) begin
      random_lookups(40, lines);
      send_set_rate(1'b1);
      send_set_rate(1'b0);
      send_set_rate(1'b1);
      random_lookups(20, lines);
      send_set_rate(1'b0);
      send_set_rate(1'b0);
      random_lookups(40, lines);
    end
    phase_end("set-rate commands back to back");

    // A flip's write-back meeting a rate change, in both orders, with the wdone late
    memory_normal();
    wdone_latency_min = 30;
    wdone_latency_max = 90;
    wdata_ready_percent = 50;
    pick_lines(lines, 40);
    phase_begin("flip write-backs meeting a rate change");
    for (int round = 0; round < 4; round++) begin
      logic [21:0] page;
      logic        bias;
      page = {lines[round], 9'(round * 21 + 5)};
      send_lookup(page);
      drain("warm line");
      bias = reference.get_bias(page);
      send_flip(page, !bias);
      send_set_rate(1'b1);
      random_lookups(30, lines);
      send_set_rate(1'b0);
      send_flip(page, bias);
      send_lookup(page);
      random_lookups(30, lines);
    end
    phase_end("flip write-backs meeting a rate change");

    $display("rate switch: %0d changes, mem_clk phases %0d, shortest high %0.4f ns, shortest low %0.4f ns, %0d hits during a change",
             u_mem.rate_changes, u_mem.phases, u_mem.min_high_ns, u_mem.min_low_ns, hits_during_rate_change);
    $display("rate switch: %0d clock stops, shortest stopped period %0.4f ns", u_mem.stops, u_mem.min_stop_ns);
    $display("FIGURE min_mem_clk_phase_ps %0.2f", 1000.0 * (u_mem.min_high_ns < u_mem.min_low_ns ?
                                                             u_mem.min_high_ns : u_mem.min_low_ns));
    if (u_mem.rate_changes < 3) begin
      fail($sformatf("only %0d rate changes reached the controller", u_mem.rate_changes));
    end
  endtask

  // Wait for a memory-side condition, giving up after a number of core cycles
  task automatic wait_for_memory(string what, int kind, int limit = 5000);
    int waited;
    int writes_then;
    waited = 0;
    writes_then = u_mem.writes_taken;
    while (waited < limit) begin
      if (kind == 0 && u_mem.fills_outstanding() >= 3) break;
      if (kind == 1 && u_mem.writes_awaiting_done() != 0) break;
      if (kind == 2 && (u_mem.writes_taken != writes_then || (mem_cmd_valid && mem_cmd_write))) break;
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("no %s came to reset against", what));
    end
  endtask

  task automatic first_access(logic [12:0] lines[$]);
    send_lookup(random_page_of(lines[$urandom_range(lines.size() - 1)]));
  endtask

  task automatic test_core_reset();
    logic [12:0] lines[$];
    logic [12:0] line;
    memory_normal();
    pick_lines(lines, 60);

    // With fills outstanding whose data returns after release
    phase_begin("core_rst_n with fills outstanding");
    fill_latency_min = 60;
    fill_latency_max = 120;
    random_lookups(200, lines);
    wait_for_memory("fills", 0);
    assert_resets(1'b1, 1'b0, RESET_MIN);
    first_access(lines);
    random_lookups(200, lines);
    phase_end("core_rst_n with fills outstanding");

    // During a write-back
    phase_begin("core_rst_n during a write-back");
    memory_normal();
    wdata_ready_percent = 30;
    for (int round = 0; round < 3; round++) begin
      line = lines[round];
      send_lookup({line, 9'd10});
      drain("warm line");
      send_flip({line, 9'd10}, !reference.get_bias({line, 9'd10}));
      random_lookups(40, lines);
      wait_for_memory("write-back", 2);
      assert_resets(1'b1, 1'b0, RESET_MIN);
      first_access(lines);
      random_lookups(100, lines);
      drain("after core_rst_n");
    end
    phase_end("core_rst_n during a write-back");

    // From random traffic, with flips
    phase_begin("core_rst_n in random traffic");
    memory_normal();
    for (int round = 0; round < 4; round++) begin
      random_mix(300, lines, 10, 3, 2);
      wait_core($urandom_range(50, 400));
      assert_resets(1'b1, 1'b0, RESET_MIN + 0.5 * round);
      first_access(lines);
      random_mix(100, lines, 0, 0, 0);
      drain("after core_rst_n");
    end
    phase_end("core_rst_n in random traffic");
  endtask

  task automatic test_ch_reset();
    logic [12:0] lines[$];
    logic [12:0] line;
    int          lost;
    memory_normal();
    pick_lines(lines, 60);

    // During a write-back whose data was taken and whose wdone has not come
    phase_begin("ch_rst_n before wdone");
    wdone_latency_min = 60;
    wdone_latency_max = 90;
    lost = u_mem.writes_lost;
    for (int round = 0; round < 3; round++) begin
      line = lines[round];
      send_lookup({line, 9'd20});
      drain("warm line");
      send_flip({line, 9'd20}, !reference.get_bias({line, 9'd20}));
      random_lookups(30, lines);
      wait_for_memory("write-back awaiting wdone", 1);
      assert_resets(1'b0, 1'b1, RESET_MIN);
      first_access(lines);
      random_lookups(60, lines);
      drain("after ch_rst_n");
    end
    if (u_mem.writes_lost - lost < 3) begin
      fail($sformatf("only %0d write-backs were lost to ch_rst_n", u_mem.writes_lost - lost));
    end
    phase_end("ch_rst_n before wdone");

    // Same, with write-backs of other lines queued behind the lost one
    phase_begin("ch_rst_n before wdone, write-backs queued");
    cmd_ready_percent = 40;
    for (int round = 0; round < 3; round++) begin
      for (int index = 0; index < 4; index++) begin
        send_lookup({lines[4 * round + index + 8], 9'd30});
      end
      drain("warm lines");
      for (int index = 0; index < 4; index++) begin
        send_flip({lines[4 * round + index + 8], 9'd30}, !reference.get_bias({lines[4 * round + index + 8], 9'd30}));
      end
      wait_for_memory("write-back awaiting wdone", 1);
      assert_resets(1'b0, 1'b1, RESET_MIN);
      first_access(lines);
      drain("after ch_rst_n");
    end
    phase_end("ch_rst_n before wdone, write-backs queued");

    // With fills outstanding
    phase_begin("ch_rst_n with fills outstanding");
    memory_normal();
    fill_latency_min = 50;
    fill_latency_max = 100;
    lost = u_mem.fills_lost;
    for (int round = 0; round < 3; round++) begin
      pick_lines(lines, 40);
      random_lookups(150, lines);
      wait_for_memory("fills", 0);
      assert_resets(1'b0, 1'b1, RESET_MIN);
      first_access(lines);
      random_mix(100, lines, 5, 0, 0);
      drain("after ch_rst_n");
    end
    if (u_mem.fills_lost - lost < 3) begin
      fail($sformatf("only %0d fills were lost to ch_rst_n", u_mem.fills_lost - lost));
    end
    phase_end("ch_rst_n with fills outstanding");

    // From random traffic
    phase_begin("ch_rst_n in random traffic");
    memory_normal();
    for (int round = 0; round < 4; round++) begin
      random_mix(300, lines, 10, 3, 2);
      wait_core($urandom_range(50, 400));
      assert_resets(1'b0, 1'b1, RESET_MIN);
      first_access(lines);
      drain("after ch_rst_n");
    end
    phase_end("ch_rst_n in random traffic");
  endtask

  // Minimum-length resets placed at every eighth of a cycle across a request transfer
  task automatic test_reset_sweep();
    logic [12:0] lines[$];
    logic        core;
    logic        channel;
    memory_normal();
    pick_lines(lines, 40);
    phase_begin("minimum resets across a transfer");
    for (int step = 0; step < 24; step++) begin
      core = (step % 3) != 1;
      channel = (step % 3) != 0;
      random_mix(80, lines, 8, 2, 2);
      wait_core($urandom_range(10, 60));
      while (!(req_valid && req_ready)) begin
        @(posedge core_clk);
      end
      #(0.125 * (step % 8) + 0.001);
      assert_resets(core, channel, RESET_MIN);
      first_access(lines);
      random_lookups(20, lines);
      drain($sformatf("reset step %0d", step));
    end
    phase_end("minimum resets across a transfer");

    // Same, placed across a fill beat and a response
    phase_begin("minimum resets across memory and response transfers");
    for (int step = 0; step < 16; step++) begin
      core = (step % 2) == 0;
      channel = (step % 4) != 0;
      random_mix(80, lines, 8, 0, 0);
      while (!(step < 8 ? mem_rdata_valid : (rsp_valid && rsp_ready))) begin
        @(posedge core_clk);
      end
      #(0.125 * (step % 8) + 0.002);
      assert_resets(core, channel, RESET_MIN);
      first_access(lines);
      drain($sformatf("reset step %0d", step));
    end
    phase_end("minimum resets across memory and response transfers");

    // Minimum resets while ch_clk changes rate, which may stop the clock
    phase_begin("minimum resets during a rate change");
    for (int step = 0; step < 12; step++) begin
      core = (step % 2) == 0;
      channel = !core;
      random_mix(60, lines, 5, 0, 0);
      send_set_rate(1'b1);
      random_mix(60, lines, 0, 0, 0);
      fork
        begin
          while (mem_rate === mem_rate_ack) begin
            @(posedge mem_clk);
          end
        end
        begin
          wait_core(3000);
        end
      join_any
      disable fork;
      if (mem_rate === mem_rate_ack) begin
        fail($sformatf("reset step %0d: no rate change came to reset against", step));
      end
      #(1.0 * (step / 2) + 0.003);

      // The rate in force is not known again until a set-rate is answered
      reference.rate_known = 1'b0;
      assert_resets(core, channel, RESET_MIN);
      first_access(lines);
      send_set_rate(1'b0);
      drain($sformatf("rate change reset step %0d", step));
    end
    phase_end("minimum resets during a rate change");
  endtask

  task automatic test_commands();
    logic [12:0] lines[$];
    memory_normal();

    // Set the table base before any traffic
    phase_begin("set table base");
    send_queue.push_back(set_base_word(15'h5a3c));
    drain("set base");
    expected_base = 15'h5a3c;
    pick_lines(lines, 30);
    random_lookups(200, lines);
    phase_end("set table base");

    // Unsupported opcodes and ignored command codes among lookups
    phase_begin("unsupported opcodes and commands");
    for (int opcode = 1; opcode < 16; opcode++) begin
      send_lookup({{7'h7f, 6'd60}, 9'($urandom)}, 4'(opcode));
    end
    drain("unsupported to an uncached line");
    if (u_mem.fills_taken != phase_fills) begin
      fail("an unsupported opcode made a cache access");
    end
    for (int code = 3; code < 16; code++) begin
      send_command(4'(code), 22'($urandom), 1'($urandom));
    end
    random_mix(600, lines, 8, 15, 10);
    phase_end("unsupported opcodes and commands");

    // Long stalls on rsp_ready, so that both crossing FIFOs fill
    phase_begin("response back-pressure");
    rsp_ready_percent = 0;
    random_mix(150, lines, 5, 5, 5);
    wait_core(600);
    if (ready_low_cycles == 0) begin
      fail("req_ready never fell with rsp_ready held low");
    end
    rsp_ready_percent = 10;
    wait_core(800);
    rsp_ready_percent = 50;
    phase_end("response back-pressure");

    test_moves();
  endtask

  // Table moves
  function automatic logic [14:0] fresh_base();
    logic [14:0] base;
    bit          used;
    do begin
      base = 15'($urandom);
      used = base == reference.base || base == expected_base || base == 15'd0;
      foreach (reference.earlier_bases[index]) begin
        if (reference.earlier_bases[index] == base) used = 1;
      end
    end while (used);
    return base;
  endfunction

  // Send a set-base, normally once every word ahead of it has entered and the table has been copied
  task automatic move_table(logic [14:0] to, bit copy = 1, bit wait_ahead = 1);
    int flips_open;
    if (wait_ahead) begin
      wait_sent();
    end
    if (copy) begin
      reference.copy_table(reference.base, to, u_mem.store);
    end
    flips_open = 0;
    foreach (reference.commands[index]) begin
      if (reference.commands[index].kind == KIND_FLIP) flips_open++;
    end
    if (u_mem.fills_outstanding() != 0) moves_with_fills++;
    if (flips_open != 0) moves_with_flips++;
    $display("[%0.3f ns] set-base %04h to %04h with %0d fills outstanding and %0d flips in flight", $realtime,
             expected_base, to, u_mem.fills_outstanding(), flips_open);
    if (model_base_check) begin
      allowed_bases.delete();
      allowed_bases.push_back(expected_base);
    end
    model_base_check = 1'b0;
    allowed_bases.push_back(to);
    expected_base = to;
    base_moves++;
    send_queue.push_back(set_base_word(to));
  endtask

  task automatic test_moves();
    logic [12:0] lines[$];
    logic [21:0] page;
    logic        bias;
    int          fills_before;
    int          flips_before;

    // With fills outstanding, and twice back to back
    phase_begin("table moves with fills outstanding");
    memory_normal();
    fill_latency_min = 80;
    fill_latency_max = 160;
    pick_lines(lines, 80);
    fills_before = moves_with_fills;
    for (int round = 0; round < 4; round++) begin
      random_mix(120, lines, 6, 2, 0);
      move_table(fresh_base());
    end
    random_mix(60, lines, 6, 0, 0);
    move_table(fresh_base());
    move_table(fresh_base());
    random_mix(200, lines, 6, 0, 0);
    phase_end("table moves with fills outstanding");
    if (moves_with_fills - fills_before < 3) begin
      fail($sformatf("only %0d table moves met an outstanding fill", moves_with_fills - fills_before));
    end

    // With a flip waiting for its wdone, and flips to the same line after the move
    phase_begin("table moves with a flip in progress");
    memory_normal();
    wdone_latency_min = 80;
    wdone_latency_max = 120;
    flips_before = moves_with_flips;
    for (int round = 0; round < 4; round++) begin
      page = {lines[round], 9'(round * 37)};
      send_lookup(page);
      drain("warm line");
      bias = reference.get_bias(page);
      send_flip(page, !bias);
      random_lookups(20, lines);
      move_table(fresh_base());
      repeat (4) send_lookup(page);
      send_lookup({lines[round], 9'(round * 37 + 1)});
      send_flip({lines[round], 9'(round * 37 + 1)}, 1'($urandom));
      send_flip(page, bias);
      send_lookup(page);
      random_lookups(20, lines);
    end
    phase_end("table moves with a flip in progress");
    if (moves_with_flips - flips_before < 4) begin
      fail($sformatf("only %0d table moves met a flip in progress", moves_with_flips - flips_before));
    end

    // Behind a set-rate, so that the set-base waits for the change
    phase_begin("table move behind a rate change");
    memory_normal();
    random_lookups(100, lines);
    send_set_rate(1'b1);
    move_table(fresh_base());
    random_mix(150, lines, 5, 0, 0);
    send_set_rate(1'b0);
    random_lookups(50, lines);
    phase_end("table move behind a rate change");
  endtask

  // The outcome that users expect, which the partition does not give: once a set-base has entered,
  // lookups and flips work on the new table even where the old one differs and its lines are cached
  task automatic test_base_invalidate();
    logic [12:0] lines[$];
    logic [14:0] old_base;
    memory_normal();
    two_lines_per_set(lines);

    phase_begin("flips after a set-base to a table that differs");
    foreach (lines[index]) begin
      send_lookup(random_page_of(lines[index]));
    end
    drain("warm-up");
    old_base = reference.base;
    move_table(fresh_base(), 0);
    $display("expecting table %04h, not the lines of table %04h cached before the set-base", expected_base,
             old_base);
    for (int index = 0; index < 8; index++) begin
      send_flip(random_page_of(lines[index * 16]), 1'($urandom));
    end
    phase_end("flips after a set-base to a table that differs");

    phase_begin("lookups after a set-base to a table that differs");
    foreach (lines[index]) begin
      send_lookup(random_page_of(lines[index]));
    end
    phase_end("lookups after a set-base to a table that differs");

    phase_begin("misses just ahead of a set-base");
    pick_lines(lines, 8);
    fill_latency_min = 40;
    fill_latency_max = 80;
    foreach (lines[index]) begin
      send_lookup(random_page_of(lines[index]));
    end
    move_table(fresh_base(), 0, 0);
    phase_end("misses just ahead of a set-base");
  endtask

  task automatic test_random();
    logic [12:0] lines[$];
    int          choice;
    logic        reduced;
    for (int round = 0; round < 16; round++) begin
      memory_normal();
      cmd_ready_percent = $urandom_range(20, 100);
      wdata_ready_percent = $urandom_range(20, 100);
      fill_latency_min = $urandom_range(2, 30);
      fill_latency_max = fill_latency_min + $urandom_range(0, 120);
      rdata_gap_percent = $urandom_range(0, 50);
      reorder = 1'($urandom);
      interleave = 1'($urandom);
      rsp_ready_percent = $urandom_range(40, 100);
      send_gap_percent = $urandom_range(0, 30);
      pick_lines(lines, $urandom_range(4, 200), $urandom_range(1, 64));
      phase_begin($sformatf("random round %0d", round));
      reduced = chance(30);
      if (reduced) begin
        send_set_rate(1'b1);
      end
      random_mix(400, lines, $urandom_range(0, 20), $urandom_range(0, 5), $urandom_range(0, 5));
      line_bursts(200, lines, $urandom_range(0, 20));
      if (reduced) begin
        rate_switch(1'b0, lines, 100);
      end
      choice = $urandom_range(5);
      if (choice == 0) begin
        rate_switch(1'b1, lines, 200);
        rate_switch(1'b0, lines, 100);
      end else if (choice == 1) begin
        wait_core($urandom_range(20, 300));
        assert_resets(1'b1, 1'b0, RESET_MIN);
        first_access(lines);
      end else if (choice == 2) begin
        wait_core($urandom_range(20, 300));
        assert_resets(1'b0, 1'b1, RESET_MIN);
        first_access(lines);
      end
      random_mix(200, lines, 5, 2, 2);
      phase_end($sformatf("random round %0d", round));
      send_gap_percent = 0;
    end
  endtask

  // Summary and verdict
  task automatic finish_run();
    errors += memory_errors + reference.errors;
    $display("summary: %0d words sent, %0d answered, %0d lookups (%0d hits, %0d misses), %0d flips, %0d commands, %0d unsupported",
             words_sent, words_answered, lookups_answered, hits, misses, flips_answered, commands_answered,
             unsupported_answered);
    $display("summary: memory %0d fills, %0d write-backs, %0d wdone, %0d writes and %0d fills lost to ch_rst_n, %0d rate changes",
             u_mem.fills_taken, u_mem.writes_taken, u_mem.writes_done, u_mem.writes_lost, u_mem.fills_lost,
             u_mem.rate_changes);
    $display("summary: %0d first accesses after core_rst_n, %0d bias checks skipped after core_rst_n, shortest mem_clk phase %0.4f ns",
             first_accesses_checked, reference.unchecked_bias,
             u_mem.min_high_ns < u_mem.min_low_ns ? u_mem.min_high_ns : u_mem.min_low_ns);
    $display("summary: %0d errors (%0d at the memory port), %0.1f ns simulated", errors, memory_errors, $realtime);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Stop a run that hangs or stalls
  initial begin
    realtime quiet_since;
    int      answered_then;
    answered_then = 0;
    quiet_since = 0.0;
    forever begin
      #500.0;
      if ($realtime > time_limit) begin
        fail($sformatf("watchdog: run passed its limit of %0.0f ns", time_limit));
        finish_run();
      end
      if (words_answered != answered_then || reference.outstanding() == 0) begin
        answered_then = words_answered;
        quiet_since = $realtime;
      end else if ($realtime - quiet_since > 20000.0) begin
        fail($sformatf("watchdog: %0d words unanswered and no answer for 20 us, oldest %s", reference.outstanding(),
                       reference.oldest()));
        finish_run();
      end
    end
  end

  initial begin
    real period_ns;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("period_ns %0.4f given; the bench drives its own clock periods", period_ns);
    end
    void'($urandom(seed));
    time_limit = 400000.0;
    errors = 0;
    next_handle = 16'd0;
    next_flip = 8'd0;
    ch_cycles = 0;
    core_cycles = 0;
    rsp_waiting = 1'b0;
    rate_check_pending = 1'b0;
    first_after_release = 1'b0;
    expected_base = 15'd0;
    model_base_check = 1'b1;
    base_moves = 0;
    moves_with_fills = 0;
    moves_with_flips = 0;
    send_gap_percent = 0;
    rsp_ready_percent = 100;
    memory_normal();
    $display("test %s, seed %0d", test_name, seed);

    initial_reset();
    case (test_name)
      "hits":        test_hits();
      "misses":      test_misses();
      "flips":       test_flips();
      "flood":       test_flood();
      "rate":        test_rate();
      "core_reset":  test_core_reset();
      "ch_reset":    test_ch_reset();
      "reset_sweep": test_reset_sweep();
      "commands":    test_commands();
      "moves":       test_moves();
      "base_invalidate": test_base_invalidate();
      "random":      test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
