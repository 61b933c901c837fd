// Top-level testbench
`timescale 1ns/1fs
module btc_top_tb;

  import top_bench_pkg::*;

  // Clocks and resets
  logic       core_clk = 0;
  logic       reg_clk = 0;
  logic       scan_clk = 0;
  logic [3:0] mem_hi_clk;
  logic [3:0] mem_lo_clk;
  logic [3:0] mem_clk;
  logic       core_rst_n = 0;
  logic       reg_rst_n = 0;
  logic [3:0] ch_rst_n = 0;
  real        core_period = 1.0;
  logic       armed = 0;

  // Request and response lanes: 0 host0, 1 host1, 2 dev0, 3 dev1
  logic        req_valid [4] = '{0, 0, 0, 0};
  logic [3:0]  req_ready;
  logic [43:0] req_data [4];
  logic [3:0]  rsp_valid;
  logic        rsp_ready [4] = '{0, 0, 0, 0};
  logic [23:0] rsp_data [4];

  // Memory ports
  logic [3:0]   cmd_valid;
  logic         cmd_ready [4];
  logic [3:0]   cmd_write;
  logic [2:0]   cmd_id [4];
  logic [27:0]  cmd_addr [4];
  logic [3:0]   wdata_valid;
  logic         wdata_ready [4];
  logic [255:0] wdata [4];
  logic         rdata_valid [4];
  logic [2:0]   rdata_id [4];
  logic [255:0] rdata [4];
  logic         wdone [4];
  logic [3:0]   rate;
  logic         rate_ack [4];

  // Register port and scan
  logic        reg_req = 0;
  logic        reg_ack;
  logic        reg_write = 0;
  logic [11:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        scan_mode = 0;
  logic        scan_en = 0;
  logic [7:0]  scan_in = 0;
  logic [7:0]  scan_out;

  // Generate the clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial forever #5.0 reg_clk = ~reg_clk;

  initial begin
    #2.5;
    forever #5.0 scan_clk = ~scan_clk;
  end

  // Run the four channels' sources in step to keep the simulator's time points
  // few. Each source still has its own phase against core_clk.
  for (genvar k = 0; k < 4; k++) begin : source
    logic hi = 0;
    logic lo = 0;
    initial begin
      #0.071;
      forever #(HI_HALF_NS) hi = ~hi;
    end
    initial begin
      #0.133;
      forever #(LO_PERIOD_NS / 2.0) lo = ~lo;
    end
    assign mem_hi_clk[k] = hi;
    assign mem_lo_clk[k] = lo;
  end

  btc_top dut (
    .host0_req_valid(req_valid[0]),
    .host0_req_ready(req_ready[0]),
    .host0_req_data(req_data[0]),
    .host0_rsp_valid(rsp_valid[0]),
    .host0_rsp_ready(rsp_ready[0]),
    .host0_rsp_data(rsp_data[0]),
    .host1_req_valid(req_valid[1]),
    .host1_req_ready(req_ready[1]),
    .host1_req_data(req_data[1]),
    .host1_rsp_valid(rsp_valid[1]),
    .host1_rsp_ready(rsp_ready[1]),
    .host1_rsp_data(rsp_data[1]),
    .dev0_req_valid(req_valid[2]),
    .dev0_req_ready(req_ready[2]),
    .dev0_req_data(req_data[2]),
    .dev0_rsp_valid(rsp_valid[2]),
    .dev0_rsp_ready(rsp_ready[2]),
    .dev0_rsp_data(rsp_data[2]),
    .dev1_req_valid(req_valid[3]),
    .dev1_req_ready(req_ready[3]),
    .dev1_req_data(req_data[3]),
    .dev1_rsp_valid(rsp_valid[3]),
    .dev1_rsp_ready(rsp_ready[3]),
    .dev1_rsp_data(rsp_data[3]),
    .mem0_cmd_valid(cmd_valid[0]),
    .mem0_cmd_ready(cmd_ready[0]),
    .mem0_cmd_write(cmd_write[0]),
    .mem0_cmd_id(cmd_id[0]),
    .mem0_cmd_addr(cmd_addr[0]),
    .mem0_wdata_valid(wdata_valid[0]),
    .mem0_wdata_ready(wdata_ready[0]),
    .mem0_wdata(wdata[0]),
    .mem0_rdata_valid(rdata_valid[0]),
    .mem0_rdata_id(rdata_id[0]),
    .mem0_rdata(rdata[0]),
    .mem0_wdone(wdone[0]),
    .mem0_rate(rate[0]),
    .mem0_rate_ack(rate_ack[0]),
    .mem0_hi_clk(mem_hi_clk[0]),
    .mem0_lo_clk(mem_lo_clk[0]),
    .mem0_clk(mem_clk[0]),
    .mem1_cmd_valid(cmd_valid[1]),
    .mem1_cmd_ready(cmd_ready[1]),
    .mem1_cmd_write(cmd_write[1]),
    .mem1_cmd_id(cmd_id[1]),
    .mem1_cmd_addr(cmd_addr[1]),
    .mem1_wdata_valid(wdata_valid[1]),
    .mem1_wdata_ready(wdata_ready[1]),
    .mem1_wdata(wdata[1]),
    .mem1_rdata_valid(rdata_valid[1]),
    .mem1_rdata_id(rdata_id[1]),
    .mem1_rdata(rdata[1]),
    .mem1_wdone(wdone[1]),
    .mem1_rate(rate[1]),
    .mem1_rate_ack(rate_ack[1]),
    .mem1_hi_clk(mem_hi_clk[1]),
    .mem1_lo_clk(mem_lo_clk[1]),
    .mem1_clk(mem_clk[1]),
    .mem2_cmd_valid(cmd_valid[2]),
    .mem2_cmd_ready(cmd_ready[2]),
    .mem2_cmd_write(cmd_write[2]),
    .mem2_cmd_id(cmd_id[2]),
    .mem2_cmd_addr(cmd_addr[2]),
    .mem2_wdata_valid(wdata_valid[2]),
    .mem2_wdata_ready(wdata_ready[2]),
    .mem2_wdata(wdata[2]),
    .mem2_rdata_valid(rdata_valid[2]),
    .mem2_rdata_id(rdata_id[2]),
    .mem2_rdata(rdata[2]),
    .mem2_wdone(wdone[2]),
    .mem2_rate(rate[2]),
    .mem2_rate_ack(rate_ack[2]),
    .mem2_hi_clk(mem_hi_clk[2]),
    .mem2_lo_clk(mem_lo_clk[2]),
    .mem2_clk(mem_clk[2]),
    .mem3_cmd_valid(cmd_valid[3]),
    .mem3_cmd_ready(cmd_ready[3]),
    .mem3_cmd_write(cmd_write[3]),
    .mem3_cmd_id(cmd_id[3]),
    .mem3_cmd_addr(cmd_addr[3]),
    .mem3_wdata_valid(wdata_valid[3]),
    .mem3_wdata_ready(wdata_ready[3]),
    .mem3_wdata(wdata[3]),
    .mem3_rdata_valid(rdata_valid[3]),
    .mem3_rdata_id(rdata_id[3]),
    .mem3_rdata(rdata[3]),
    .mem3_wdone(wdone[3]),
    .mem3_rate(rate[3]),
    .mem3_rate_ack(rate_ack[3]),
    .mem3_hi_clk(mem_hi_clk[3]),
    .mem3_lo_clk(mem_lo_clk[3]),
    .mem3_clk(mem_clk[3]),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .core_clk(core_clk),
    .reg_clk(reg_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .reg_rst_n(reg_rst_n),
    .ch_rst_n(ch_rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Memory controllers and port monitors
  int model_cmd_ready_pct [4] = '{85, 85, 85, 85};
  int model_wdata_ready_pct [4] = '{85, 85, 85, 85};
  int model_fill_min [4] = '{6, 6, 6, 6};
  int model_fill_max [4] = '{30, 30, 30, 30};
  int model_gap_pct [4] = '{10, 10, 10, 10};
  int model_wdone_min [4] = '{1, 1, 1, 1};
  int model_wdone_max [4] = '{12, 12, 12, 12};
  int model_retrain [4] = '{12, 12, 12, 12};
  int model_errors [4];
  int model_errors_at_start [4] = '{0, 0, 0, 0};

  for (genvar k = 0; k < 4; k++) begin : channel
    mem_ctrl_model #(
      .NAME ($sformatf("mem%0d", k))
    ) u_memory (
      .mem_clk             (mem_clk[k]),
      .rst_n               (ch_rst_n[k]),
      .core_rst_n          (core_rst_n),
      .cmd_valid           (cmd_valid[k]),
      .cmd_ready           (cmd_ready[k]),
      .cmd_write           (cmd_write[k]),
      .cmd_id              (cmd_id[k]),
      .cmd_addr            (cmd_addr[k]),
      .wdata_valid         (wdata_valid[k]),
      .wdata_ready         (wdata_ready[k]),
      .wdata               (wdata[k]),
      .rdata_valid         (rdata_valid[k]),
      .rdata_id            (rdata_id[k]),
      .rdata               (rdata[k]),
      .wdone               (wdone[k]),
      .rate                (rate[k]),
      .rate_ack            (rate_ack[k]),
      .cmd_ready_percent   (model_cmd_ready_pct[k]),
      .wdata_ready_percent (model_wdata_ready_pct[k]),
      .fill_latency_min    (model_fill_min[k]),
      .fill_latency_max    (model_fill_max[k]),
      .rdata_gap_percent   (model_gap_pct[k]),
      .reorder             (1'b1),
      .interleave          (1'b1),
      .wdone_latency_min   (model_wdone_min[k]),
      .wdone_latency_max   (model_wdone_max[k]),
      .retrain_cycles      (model_retrain[k]),
      .check_base          (1'b0),
      .expected_base       (15'd0),
      .errors              (model_errors[k])
    );

    top_port_monitor #(
      .CHANNEL (k)
    ) u_monitor (
      .mem_clk     (mem_clk[k]),
      .rst_n       (ch_rst_n[k]),
      .core_rst_n  (core_rst_n),
      .armed       (armed),
      .cmd_valid   (cmd_valid[k]),
      .cmd_ready   (cmd_ready[k]),
      .cmd_write   (cmd_write[k]),
      .cmd_id      (cmd_id[k]),
      .cmd_addr    (cmd_addr[k]),
      .wdata_valid (wdata_valid[k]),
      .wdata_ready (wdata_ready[k]),
      .wdata       (wdata[k]),
      .rdata_valid (rdata_valid[k]),
      .rdata_id    (rdata_id[k]),
      .wdone       (wdone[k]),
      .rate        (rate[k]),
      .rate_ack    (rate_ack[k])
    );

    initial begin
      #0.001;
      memory_store[k] = u_memory.store;
    end
  end

  // Traffic settings
  bit        traffic_on = 0;
  bit        generate_on = 0;
  int        offer_pct [4] = '{100, 100, 100, 100};
  int        ready_pct [4] = '{100, 100, 100, 100};
  bit [3:0]  stall = 0;
  bit        random_channel = 0;
  bit [3:0]  channel_mask = 4'hf;
  int        new_line_pct = 0;
  int        bad_opcode_pct = 0;
  int        mismatch_pct = 0;
  int        hot_pct = 0;
  bit [23:0] hot_page = 0;
  int        burst_pct = 0;
  int        burst_runs = 1;
  bit [12:0] burst_line [4][4];
  int        burst_left [4][4] = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}, '{0, 0, 0, 0}, '{0, 0, 0, 0}};
  bit [12:0] pool [4][$];
  bit [23:0] directed [4][$];

  // Lane state
  typedef struct {
    bit [23:0] page;
    bit [15:0] tag;
    bit [3:0]  opcode;
    bit [7:0]  sequence_number;
    bit [1:0]  status;
    int        low;
    bit        in_window;
  } request_t;

  request_t  device_queue [4][$];
  request_t  host_table [4][int][$];
  int        host_count [4] = '{0, 0, 0, 0};
  int        repeat_tag_pct = 0;
  int        repeated_tags = 0;
  bit [7:0]  lane_seq [4] = '{0, 0, 0, 0};
  bit [15:0] host_tag [4] = '{0, 0, 0, 0};
  int        rotation [4] = '{0, 0, 0, 0};
  int        accepted [4] = '{0, 0, 0, 0};
  int        responded [4] = '{0, 0, 0, 0};
  longint    accepted_total [4] = '{0, 0, 0, 0};
  longint    responded_total [4] = '{0, 0, 0, 0};
  int        peak_outstanding [4] = '{0, 0, 0, 0};
  int        line_touch [int];
  bit        window_on = 0;
  int        window_responses = 0;
  int        window_misses = 0;
  int        status_seen [3] = '{0, 0, 0};
  int        misses_seen = 0;

  // Expected register state
  bit [31:0] scratch_value = 0;
  bit [5:0]  error_expected = 0;
  int        seq_errors_expected [2] = '{0, 0};
  int        flips_written = 0;
  bit [3:0]  rate_bits = 0;
  bit [3:0]  rate_reported = 0;
  int        channel_lookups [4] = '{0, 0, 0, 0};
  int        channel_hits [4] = '{0, 0, 0, 0};
  int        channel_misses [4] = '{0, 0, 0, 0};
  int        channel_flips [4] = '{0, 0, 0, 0};
  bit        counters_exact = 0;

  localparam string LANE_NAME [4] = '{"host0", "host1", "dev0", "dev1"};

  function automatic int outstanding(int lane);
    return lane < 2 ? host_count[lane] : device_queue[lane].size();
  endfunction

  function automatic int total_outstanding();
    int total = 0;
    for (int lane = 0; lane < 4; lane++) total += outstanding(lane);
    return total;
  endfunction

  // Build the next request word of a lane
  function automatic bit [43:0] make_request(int lane);
    bit [23:0] page;
    bit [3:0]  opcode = 0;
    bit [15:0] tag;
    if (directed[lane].size() != 0) begin
      page = directed[lane].pop_front();
    end else if (hot_pct != 0 && random_chance(hot_pct)) begin
      page = random_chance(50) ? hot_page : {hot_page[23:9], 9'(random_word())};
    end else begin
      bit [1:0]  ch;
      bit [12:0] line;
      do begin
        ch = random_channel ? 2'(random_word()) : 2'(rotation[lane] + lane);
        rotation[lane]++;
      end while (!channel_mask[ch]);
      if (burst_pct != 0 && random_chance(burst_pct)) begin
        int run = random_range(0, burst_runs - 1);
        if (burst_left[ch][run] == 0) begin
          burst_line[ch][run] = 13'(random_word());
          burst_left[ch][run] = random_range(10, 40);
        end
        line = burst_line[ch][run];
        burst_left[ch][run]--;
      end else if (pool[ch].size() == 0 || (new_line_pct != 0 && random_chance(new_line_pct))) begin
        line = 13'(random_word());
      end else begin
        line = pool[ch][random_range(0, pool[ch].size() - 1)];
      end
      page = {line, ch, 9'(random_word())};
    end
    if (bad_opcode_pct != 0 && random_chance(bad_opcode_pct)) opcode = 4'(random_range(1, 15));
    if (lane < 2) begin
      if (repeat_tag_pct != 0 && random_chance(repeat_tag_pct)) begin
        tag = host_tag[lane] - 16'd1;
      end else begin
        tag = host_tag[lane];
        host_tag[lane]++;
      end
    end else begin
      tag = {8'(random_word()), lane_seq[lane]};
      if (mismatch_pct != 0 && random_chance(mismatch_pct)) tag[7:0] ^= 8'(random_range(1, 255));
    end
    return {opcode, tag, page};
  endfunction

  // Record an accepted request
  function automatic void on_accept(int lane, bit [43:0] data);
    request_t request;
    request.page = data[23:0];
    request.tag = data[39:24];
    request.opcode = data[43:40];
    request.in_window = window_on;
    request.sequence_number = lane_seq[lane];
    accepted[lane]++;
    accepted_total[lane]++;
    if (request.opcode != 0) begin
      request.status = 1;
      error_expected[2 + lane] = 1;
    end else begin
      request.status = 0;
      line_touch[int'(request.page[23:9])]++;
      request.low = reference_low(request.page);
    end
    if (lane >= 2) begin
      if (request.tag[7:0] != lane_seq[lane]) begin
        seq_errors_expected[lane - 2]++;
        error_expected[lane - 2] = 1;
        if (request.status == 0) request.status = 2;
      end
      lane_seq[lane]++;
      if (device_queue[lane].size() >= DEVICE_LIMIT) begin
        fail($sformatf("%s accepted a request with %0d outstanding", LANE_NAME[lane], DEVICE_LIMIT));
      end
      device_queue[lane].push_back(request);
    end else begin
      if (host_count[lane] >= HOST_LIMIT) begin
        fail($sformatf("%s accepted a request with %0d outstanding", LANE_NAME[lane], HOST_LIMIT));
      end
      if (host_table[lane].exists(int'(request.tag))) repeated_tags++;
      host_table[lane][int'(request.tag)].push_back(request);
      host_count[lane]++;
    end
    if (outstanding(lane) > peak_outstanding[lane]) peak_outstanding[lane] = outstanding(lane);
  endfunction

  // Check a response against the oldest matching request
  function automatic void on_response(int lane, bit [23:0] data);
    request_t  request;
    bit [15:0] tag = data[15:0];
    bit        bias = data[16];
    bit [1:0]  status = data[18:17];
    bit [3:0]  opcode = data[22:19];
    bit        miss = data[23];
    bit [15:0] expected_tag;
    string     where;
    check_count++;
    if (lane >= 2) begin
      if (device_queue[lane].size() == 0) begin
        fail($sformatf("%s response 0x%06h with nothing outstanding", LANE_NAME[lane], data));
        return;
      end
      request = device_queue[lane].pop_front();
      expected_tag = {request.tag[15:8], request.sequence_number};
    end else begin
      int pick = 0;
      if (!host_table[lane].exists(int'(tag))) begin
        fail($sformatf("%s response 0x%06h with a tag that is not outstanding", LANE_NAME[lane], data));
        return;
      end

      // A tag still in use may stand for several requests, answered in any order
      foreach (host_table[lane][int'(tag)][index]) begin
        request_t candidate = host_table[lane][int'(tag)][index];
        bit fits = status == candidate.status && opcode == candidate.opcode;
        if (candidate.status != 1) begin
          fits &= reference_allows(candidate.page, candidate.low, bias);
          // A request that was the only one to touch its line cannot hit
          fits &= miss || line_touch[int'(candidate.page[23:9])] != 1;
        end
        if (fits) begin
          pick = index;
          break;
        end
      end
      request = host_table[lane][int'(tag)][pick];
      host_table[lane][int'(tag)].delete(pick);
      if (host_table[lane][int'(tag)].size() == 0) host_table[lane].delete(int'(tag));
      host_count[lane]--;
      expected_tag = request.tag;
    end
    responded[lane]++;
    responded_total[lane]++;
    where = $sformatf("%s page 0x%06h tag 0x%04h", LANE_NAME[lane], request.page, request.tag);

    if (tag != expected_tag) fail($sformatf("%s: response tag 0x%04h, expected 0x%04h", where, tag, expected_tag));
    if (status != request.status) fail($sformatf("%s: status %0d, expected %0d", where, status, request.status));
    if (opcode != request.opcode) fail($sformatf("%s: opcode %0d, expected %0d", where, opcode, request.opcode));
    if (request.status == 1) begin
      if (bias || miss) fail($sformatf("%s: unsupported opcode answered with bias %0d miss %0d", where, bias, miss));
    end else begin
      if (!reference_allows(request.page, request.low, bias)) begin
        fail($sformatf("%s: bias %0d, allowed %s", where, bias, reference_window(request.page, request.low)));
      end
      if (!miss && line_touch[int'(request.page[23:9])] == 1) begin
        fail($sformatf("%s: hit on a line that no request had fetched", where));
      end
    end
    status_seen[request.status]++;
    if (miss) misses_seen++;
    channel_lookups[request.page[10:9]]++;
    if (request.status == 0) begin
      if (miss) channel_misses[request.page[10:9]]++;
      else channel_hits[request.page[10:9]]++;
    end
    if (request.in_window) begin
      window_responses++;
      if (miss) window_misses++;
    end
  endfunction

  // Drive and check each lane
  for (genvar l = 0; l < 4; l++) begin : lane
    int        request_epoch = 0;
    bit        response_held = 0;
    bit [23:0] response_last = 0;

    always @(posedge core_clk) begin
      bit taken;
      taken = req_valid[l] === 1'b1 && req_ready[l] === 1'b1;
      if (taken && core_rst_n !== 1'b1) begin
        fail($sformatf("%s accepted a request during core_rst_n", LANE_NAME[l]));
      end else if (taken) begin
        on_accept(l, req_data[l]);
      end
      if (armed && core_rst_n === 1'b1 && $isunknown(req_ready[l])) begin
        fail($sformatf("%s req_ready unknown", LANE_NAME[l]));
      end

      // Withdraw a request that a core reset made stale, else offer the next one
      if (req_valid[l] && !taken && request_epoch != core_epoch) begin
        req_valid[l] <= 0;
      end else if (!req_valid[l] || taken) begin
        if (traffic_on && (directed[l].size() != 0 || (generate_on && random_chance(offer_pct[l])))) begin
          req_data[l] <= make_request(l);
          req_valid[l] <= 1;
          request_epoch = core_epoch;
        end else begin
          req_valid[l] <= 0;
        end
      end
    end

    always @(posedge core_clk) begin
      bit taken;
      taken = rsp_valid[l] === 1'b1 && rsp_ready[l] === 1'b1;
      if (armed && core_rst_n === 1'b0 && rsp_valid[l] !== 1'b0) begin
        fail($sformatf("%s offers a response during core_rst_n", LANE_NAME[l]));
      end
      if (armed && core_rst_n === 1'b1 && $isunknown(rsp_valid[l])) begin
        fail($sformatf("%s rsp_valid unknown", LANE_NAME[l]));
      end
      if (response_held && core_rst_n === 1'b1 && (rsp_valid[l] !== 1'b1 || rsp_data[l] !== response_last)) begin
        fail($sformatf("%s response withdrawn or changed before rsp_ready", LANE_NAME[l]));
      end
      if (taken && core_rst_n === 1'b1) on_response(l, rsp_data[l]);
      response_held = core_rst_n === 1'b1 && rsp_valid[l] === 1'b1 && !taken;
      response_last = rsp_data[l];
      rsp_ready[l] <= !stall[l] && random_chance(ready_pct[l]);
    end
  end

  // Register port agent
  localparam bit [11:0] ADDRESS_ID = 12'h000;
  localparam bit [11:0] ADDRESS_SCRATCH = 12'h004;
  localparam bit [11:0] ADDRESS_CH_BASE = 12'h010;
  localparam bit [11:0] ADDRESS_RATE = 12'h020;
  localparam bit [11:0] ADDRESS_FLIP_CMD = 12'h030;
  localparam bit [11:0] ADDRESS_FLIP_STATUS = 12'h034;
  localparam bit [11:0] ADDRESS_ERROR = 12'h040;
  localparam bit [11:0] ADDRESS_SEQ_ERRORS = 12'h044;
  localparam bit [11:0] ADDRESS_CHANNEL_COUNTERS = 12'h100;
  localparam bit [11:0] ADDRESS_LANE_REQUESTS = 12'h200;
  localparam bit [11:0] ADDRESS_LANE_RESPONSES = 12'h220;
  localparam bit [31:0] ID_VALUE = 32'h4254_4330;

  bit reg_busy = 0;
  bit reg_skip_setup = 0;
  bit reg_same_cycle = 0;

  // Back to back, the agent answers each move of reg_ack 1 ns after the reg_clk edge that makes it, and
  // raises the next request in that same cycle
  bit reg_back_to_back = 0;
  int reg_accesses = 0;

  // Run one four-phase access, which a reg_rst_n drops
  task automatic reg_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit error, output bit dropped);
    int wait_cycles = 0;
    while (reg_busy) @(posedge reg_clk);
    reg_busy = 1;
    dropped = 0;
    read_data = 0;
    error = 0;
    // Drive the port 1 ns after an edge. A drive from a task at the edge itself
    // can reach the DUT's flops in the same time step under the simulator's
    // timing scheduler. Back to back, the last access has left the agent there.
    if (reg_skip_setup) begin
      reg_skip_setup = 0;
    end else if (!reg_back_to_back) begin
      @(posedge reg_clk);
      #1;
    end
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;

    // Raise the request with the word, or a cycle after it
    if (!reg_same_cycle && !reg_back_to_back) begin
      @(posedge reg_clk);
      #1;
    end
    reg_req = 1;
    do begin
      @(posedge reg_clk);
      if (reg_back_to_back) #1;
      wait_cycles++;
      if (reg_rst_n !== 1'b1) dropped = 1;
    end while (!dropped && reg_ack !== 1'b1 && wait_cycles < 400);
    if (!dropped && reg_ack !== 1'b1) begin
      fail($sformatf("register access to 0x%03h not acknowledged in 400 reg_clk cycles", address));
      dropped = 1;
    end
    read_data = reg_rdata;
    error = reg_error;
    if (!reg_back_to_back) #1;
    reg_req = 0;
    wait_cycles = 0;
    while (!dropped && reg_ack === 1'b1 && wait_cycles < 100) begin
      @(posedge reg_clk);
      if (reg_back_to_back) #1;
      wait_cycles++;
      if (reg_rst_n !== 1'b1) dropped = 1;
    end
    if (reg_ack === 1'b1 && !dropped) fail($sformatf("reg_ack held after reg_req fell (0x%03h)", address));
    reg_accesses++;
    reg_busy = 0;
  endtask

  task automatic reg_read(input bit [11:0] address, output bit [31:0] value);
    bit error;
    bit dropped;
    reg_access(0, address, 0, value, error, dropped);
    check_count++;
    if (error || dropped) fail($sformatf("read of 0x%03h answered reg_error %0d, dropped %0d", address, error, dropped));
  endtask

  task automatic reg_write_ok(input bit [11:0] address, input bit [31:0] value);
    bit [31:0] unused;
    bit error;
    bit dropped;
    reg_access(1, address, value, unused, error, dropped);
    check_count++;
    if (error || dropped) fail($sformatf("write of 0x%03h answered reg_error %0d, dropped %0d", address, error, dropped));
  endtask

  task automatic reg_expect(input bit [11:0] address, input bit [31:0] expected, input string what);
    bit [31:0] value;
    reg_read(address, value);
    if (value !== expected) fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  task automatic reg_expect_error(input bit write, input bit [11:0] address, input bit [31:0] value);
    bit [31:0] unused;
    bit error;
    bit dropped;
    reg_access(write, address, value, unused, error, dropped);
    check_count++;
    if (!error) fail($sformatf("%s of 0x%03h answered without reg_error", write ? "write" : "read", address));
  endtask

  // Check the register port handshake at every reg_clk edge. reg_rdata and reg_error may change only
  // as reg_ack rises, so they keep the last answer while reg_ack is low.
  bit        ack_seen = 0;
  bit        request_seen = 0;
  bit        port_running = 0;
  bit [32:0] ack_value = 0;

  always @(posedge reg_clk) begin
    if (armed) begin
      if (reg_rst_n !== 1'b1 && reg_ack !== 1'b0) fail("reg_ack high during reg_rst_n");
      if (reg_rst_n === 1'b1) begin
        if ($isunknown(reg_ack)) fail("reg_ack unknown");
        if (reg_ack === 1'b1 && !ack_seen && !request_seen) fail("reg_ack rose without reg_req");
        if (reg_ack === 1'b1 && ack_seen && {reg_error, reg_rdata} !== ack_value) fail("reg_rdata or reg_error changed while reg_ack high");
        if (reg_ack !== 1'b1 && port_running && {reg_error, reg_rdata} !== ack_value) begin
          fail($sformatf("reg_rdata or reg_error changed while reg_ack low (reg_error %b, reg_rdata 0x%08h)", reg_error, reg_rdata));
        end
        if (reg_ack === 1'b0 && ack_seen && request_seen) fail("reg_ack fell while reg_req high");
        if (reg_ack === 1'b1 && !ack_seen && $isunknown({reg_error, reg_rdata})) fail("reg_rdata or reg_error unknown at reg_ack");
      end
    end
    ack_seen = reg_rst_n === 1'b1 && reg_ack === 1'b1;
    port_running = reg_rst_n === 1'b1;
    ack_value = {reg_error, reg_rdata};
    request_seen = reg_req;
  end

  // Registers named by function
  task automatic read_flip_status(output int queued, output int sent, output int done);
    bit [31:0] value;
    reg_read(ADDRESS_FLIP_STATUS, value);
    queued = value[4:0];
    sent = value[15:8];
    done = value[31:16];
    check_count++;
    if (value[7:5] != 0) fail($sformatf("FLIP_STATUS unused bits set: 0x%08h", value));
    if (queued > FLIP_QUEUE_DEPTH) fail($sformatf("FLIP_STATUS shows %0d flips queued", queued));
    if (((queued + sent + done) & 32'hffff) != (flips_written & 32'hffff)) begin
      fail($sformatf("FLIP_STATUS 0x%08h does not add up to %0d flips written", value, flips_written));
    end
  endtask

  // Queue one flip; a full queue answers reg_error and queues nothing. The flip
  // enters the reference before the access because the DUT may finish it
  // before reg_ack falls. A dropped access is left for the caller to settle.
  task automatic flip_write(input bit [23:0] page, input bit value, output bit queued, output bit dropped);
    bit [31:0] unused;
    bit error;
    if (resync_pending) fail("flip written before the reference took memory back after core_rst_n");
    line_touch[int'(page[23:9])]++;
    reference_flip(page, value);
    reg_access(1, ADDRESS_FLIP_CMD, {7'b0, value, page}, unused, error, dropped);
    queued = !error && !dropped;
    if (queued) flip_counted(page);
    else if (!dropped) reference_retract(page);
  endtask

  function automatic void flip_counted(bit [23:0] page);
    flips_written++;
    channel_flips[page[10:9]]++;
  endfunction

  task automatic flip(input bit [23:0] page, input bit value);
    bit queued;
    bit dropped;
    flip_write(page, value, queued, dropped);
    if (!queued) fail($sformatf("flip of page 0x%06h refused", page));
  endtask

  // Poll until every written flip is done, then hold lookups to the new bias.
  task automatic flips_wait_done(input int limit_ns, input string what);
    int queued;
    int sent;
    int done;
    realtime start = $realtime;
    do begin
      read_flip_status(queued, sent, done);
    end while ((queued != 0 || sent != 0) && $realtime - start < limit_ns);
    if (queued != 0 || sent != 0) fail($sformatf("%s: flips not done after %0d ns (%0d queued, %0d sent)", what, limit_ns, queued, sent));
    else reference_all_done();
  endtask

  // A request taken back before its report leaves a hidden pair of set-rate
  // commands that RATE cannot show, so that channel stays unsure for a while.
  bit [3:0] rate_pending = 0;
  bit [3:0] rate_unsure = 0;

  task automatic rate_request(input bit [3:0] bits);
    for (int k = 0; k < 4; k++) begin
      if (bits[k] != rate_bits[k]) begin
        rate_allowed[k][bits[k]] = 1;
        if (rate_pending[k]) rate_unsure[k] = 1;
        rate_pending[k] = 1;
      end
    end
    rate_bits = bits;
    note($sformatf("RATE write 0x%0h", bits));
    reg_write_ok(ADDRESS_RATE, 32'(bits));
  endtask

  task automatic rate_wait(input int limit_ns);
    bit [31:0] value;
    realtime start = $realtime;
    do begin
      reg_read(ADDRESS_RATE, value);
    end while (value[7:4] != rate_bits && $realtime - start < limit_ns);
    check_count++;
    if (value !== {24'b0, rate_bits, rate_bits}) fail($sformatf("RATE reads 0x%08h %0d ns after requesting 0x%0h", value, limit_ns, rate_bits));
    rate_reported = value[7:4];
    note($sformatf("RATE reads 0x%02h", value[7:0]));
    if (rate_unsure != 0) begin
      note($sformatf("waiting 1 us for the set-rate commands taken back on channels 0x%0h", rate_unsure));
      #1000;
    end
    for (int k = 0; k < 4; k++) begin
      if (rate[k] !== rate_bits[k]) fail($sformatf("mem%0d_rate is %b while RATE reports %b", k, rate[k], rate_bits[k]));
      rate_allowed[k][!rate_bits[k]] = 0;
      rate_allowed[k][rate_bits[k]] = 1;
    end
    rate_pending = 0;
    rate_unsure = 0;
  endtask

  task automatic base_write(input int k, input bit [14:0] base);
    base_set(k, base);
    reg_write_ok(ADDRESS_CH_BASE + 12'(4 * k), 32'(base));
  endtask

  // Compare every counter with the traffic sent since the last core reset
  task automatic check_counters(input string what);
    note($sformatf("checking counters: %s", what));
    for (int j = 0; j < 4; j++) begin
      reg_expect(ADDRESS_LANE_REQUESTS + 12'(4 * j), accepted[j], $sformatf("%s requests", LANE_NAME[j]));
      reg_expect(ADDRESS_LANE_RESPONSES + 12'(4 * j), responded[j], $sformatf("%s responses", LANE_NAME[j]));
    end
    reg_expect(ADDRESS_SEQ_ERRORS, {16'(seq_errors_expected[1]), 16'(seq_errors_expected[0])}, "SEQ_ERRORS");
    reg_expect(ADDRESS_ERROR, 32'(error_expected), "ERROR");
    if (counters_exact) begin
      for (int k = 0; k < 4; k++) begin
        bit [11:0] base = ADDRESS_CHANNEL_COUNTERS + 12'(32 * k);
        reg_expect(base + 0, channel_lookups[k], $sformatf("channel %0d lookups", k));
        reg_expect(base + 4, channel_hits[k], $sformatf("channel %0d hits", k));
        reg_expect(base + 8, channel_misses[k], $sformatf("channel %0d misses", k));
        reg_expect(base + 12, fills_seen[k], $sformatf("channel %0d fills", k));
        reg_expect(base + 16, channel_flips[k], $sformatf("channel %0d flips done", k));
        reg_expect(base + 20, writes_seen[k], $sformatf("channel %0d write-backs", k));
      end
    end
  endtask

  // Resets
  bit resync_pending = 0;

  function automatic void note_core_reset();
    bit quiet = total_outstanding() == 0;
    for (int k = 0; k < 4; k++) quiet &= fills_in_flight[k] == 0 && writes_in_flight[k] == 0;
    core_epoch++;
    for (int lane = 0; lane < 4; lane++) begin
      device_queue[lane].delete();
      host_table[lane].delete();
      host_count[lane] = 0;
      lane_seq[lane] = 0;
      accepted[lane] = 0;
      responded[lane] = 0;
    end
    line_touch.delete();
    error_expected = 0;
    seq_errors_expected = '{0, 0};
    flips_written = 0;
    rate_bits = 0;
    rate_reported = 0;
    for (int k = 0; k < 4; k++) begin
      base_set(k, 0);
      channel_lookups[k] = 0;
      channel_hits[k] = 0;
      channel_misses[k] = 0;
      channel_flips[k] = 0;
      fills_seen[k] = 0;
      writes_seen[k] = 0;
    end
    counters_exact = quiet;
    resync_pending = 1;
    reference_widen();
  endfunction

  task automatic core_reset(input real length_ns);
    core_rst_n = 0;
    note_core_reset();
    #(length_ns);
    core_rst_n = 1;
  endtask

  task automatic channel_reset(input int k, input real length_ns);
    ch_rst_n[k] = 0;
    rate_allowed[k] = '{1, 0};
    rate_pending[k] = 0;
    rate_unsure[k] = 0;
    counters_exact = 0;
    #(length_ns);
    ch_rst_n[k] = 1;
  endtask

  task automatic register_reset(input real length_ns);
    reg_rst_n = 0;
    scratch_value = 0;
    #(length_ns);
    reg_rst_n = 1;
  endtask

  // Take memory as the truth again once the write-backs that a core reset let finish are in.
  task automatic resync_after_core_reset();
    realtime start = $realtime;
    int quiet_steps = 0;
    #200;
    while (quiet_steps < 20 && $realtime - start < 5000) begin
      #5;
      quiet_steps++;
      for (int k = 0; k < 4; k++) if (writes_in_flight[k] != 0) quiet_steps = 0;
    end
    if (quiet_steps < 20) fail("write-backs still in flight 5 us after core_rst_n");
    reference_resync();
    resync_pending = 0;
  endtask

  // Traffic control
  function automatic bit lanes_idle();
    for (int lane = 0; lane < 4; lane++) begin
      if (req_valid[lane] || directed[lane].size() != 0 || outstanding(lane) != 0) return 0;
    end
    return 1;
  endfunction

  task automatic drain(input string what, input int limit_ns = 20000);
    realtime start = $realtime;
    generate_on = 0;
    stall = 0;
    while (!lanes_idle() && $realtime - start < limit_ns) @(posedge core_clk);
    if (!lanes_idle()) begin
      fail($sformatf("%s: traffic not drained in %0d ns (outstanding %0d %0d %0d %0d)", what, limit_ns,
                     outstanding(0), outstanding(1), outstanding(2), outstanding(3)));
      for (int lane = 0; lane < 4; lane++) begin
        device_queue[lane].delete();
        host_table[lane].delete();
      host_count[lane] = 0;
        directed[lane].delete();
      end
    end
    traffic_on = 0;
  endtask

  task automatic start_traffic();
    traffic_on = 1;
    generate_on = 1;
  endtask

  task automatic run_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic traffic_defaults();
    offer_pct = '{100, 100, 100, 100};
    ready_pct = '{100, 100, 100, 100};
    stall = 0;
    random_channel = 0;
    channel_mask = 4'hf;
    new_line_pct = 0;
    bad_opcode_pct = 0;
    mismatch_pct = 0;
    hot_pct = 0;
    burst_pct = 0;
  endtask

  // Pick each channel's working set: distinct sets, a few distinct tags in each
  function automatic void make_pools(int sets, int tags);
    for (int k = 0; k < 4; k++) begin
      int set_order[64];
      pool[k].delete();
      foreach (set_order[index]) set_order[index] = index;
      for (int index = 63; index > 0; index--) begin
        int other = random_range(0, index);
        int swap = set_order[index];
        set_order[index] = set_order[other];
        set_order[other] = swap;
      end
      for (int set_index = 0; set_index < sets; set_index++) begin
        bit [6:0] first = 7'(random_word());
        for (int way = 0; way < tags; way++) begin
          pool[k].push_back({first + 7'(way * 37), 6'(set_order[set_index])});
        end
      end
    end
  endfunction

  task automatic warm_up();
    int lane = 0;
    for (int k = 0; k < 4; k++) begin
      foreach (pool[k][index]) begin
        directed[lane % 4].push_back({pool[k][index], 2'(k), 9'(random_word())});
        lane++;
      end
    end
    traffic_on = 1;
    generate_on = 0;
    drain("warm-up", 40000);
  endtask

  // Count answered lookups over a whole number of core_clk cycles, so that words that only fill the
  // queues during the window are not counted
  task automatic measure(input string figure, input int cycles, input real goal);
    longint first = 0;
    longint last = 0;
    real per_ns;
    @(negedge core_clk);
    for (int lane = 0; lane < 4; lane++) first += responded_total[lane];
    window_on = 1;
    window_responses = 0;
    window_misses = 0;
    repeat (cycles) @(negedge core_clk);
    window_on = 0;
    for (int lane = 0; lane < 4; lane++) last += responded_total[lane];
    per_ns = real'(last - first) / (cycles * core_period);
    $display("FIGURE %s %0.3f", figure, per_ns);
    check_count++;
    if (per_ns < 0.98 * goal) fail($sformatf("%s %0.3f under 98%% of the goal of %0.1f", figure, per_ns, goal));
    note($sformatf("%s: %0d lookups answered in %0d core_clk cycles", figure, last - first, cycles));
  endtask

  function automatic void report_miss_rate(string figure);
    real percent = window_responses == 0 ? 0.0 : 100.0 * window_misses / window_responses;
    $display("FIGURE %s %0.2f", figure, percent);
  endfunction

  // Write flips to pool pages while traffic runs
  bit flip_stream_on = 0;
  bit flip_stream_running = 0;

  task automatic flip_stream(input int gap_ns, input bit [3:0] channels);
    flip_stream_running = 1;
    while (flip_stream_on) begin
      bit [1:0] k;
      do k = 2'(random_word()); while (!channels[k]);
      if (pool[k].size() != 0) begin
        bit queued;
        bit dropped;
        bit [23:0] page = {pool[k][random_range(0, pool[k].size() - 1)], k, 9'(random_word())};
        if (random_chance(30)) page = hot_page;
        flip_write(page, random_chance(70) ? !reference_last(page) : reference_last(page), queued, dropped);
        if (!queued && core_rst_n === 1'b1) fail($sformatf("flip of page 0x%06h refused", page));
      end
      #(random_range(gap_ns / 2, gap_ns));
    end
    flip_stream_running = 0;
  endtask

  // Sustained workload and throughput
  task automatic test_workload();
    int cycles = 2000;
    note("PHASE warm-up: each channel's 128 lines fetched once");
    make_pools(64, 2);
    warm_up();

    note("PHASE full rate, channels in rotation");
    traffic_defaults();
    start_traffic();
    run_cycles(200);
    measure("lookups_per_ns", cycles, 4.0);
    drain("full rate window");
    report_miss_rate("miss_rate_pct");

    note("PHASE full rate, uniformly random channels");
    random_channel = 1;
    start_traffic();
    run_cycles(200);
    measure("lookups_per_ns_random", cycles, 0.0);
    drain("random channel window");
    report_miss_rate("miss_rate_random_pct");

    note("PHASE reduced rate on every channel");
    random_channel = 0;
    rate_request(4'hf);
    rate_wait(2000);
    start_traffic();
    run_cycles(300);
    measure("lookups_per_ns_reduced", cycles, 3.2);
    drain("reduced rate window");
    report_miss_rate("miss_rate_reduced_pct");
    rate_request(4'h0);
    rate_wait(2000);
    check_counters("after the workload");
  endtask

  // Rate switch of each channel under traffic
  task automatic test_rate();
    note("PHASE rate switch of each channel under sustained traffic");
    make_pools(16, 2);
    warm_up();
    traffic_defaults();
    new_line_pct = 4;
    hot_page = {pool[1][0], 2'd1, 9'd5};
    start_traffic();
    flip_stream_on = 1;
    fork
      flip_stream(400, 4'hf);
    join_none
    for (int k = 0; k < 4; k++) begin
      rate_request(rate_bits | 4'(1 << k));
      rate_wait(3000);
      run_cycles(300);
      rate_request(rate_bits & ~4'(1 << k));
      rate_wait(3000);
      run_cycles(200);
    end

    note("PHASE rate request taken back while the port drains slow fills");
    model_fill_min[2] = 150;
    model_fill_max[2] = 200;
    new_line_pct = 20;
    run_cycles(100);
    rate_request(rate_bits | 4'b0100);
    run_cycles(20);
    rate_request(rate_bits & 4'b1011);
    model_fill_min[2] = 6;
    model_fill_max[2] = 30;
    new_line_pct = 4;
    rate_wait(5000);
    run_cycles(400);

    note("PHASE rate switches of random channels in quick succession");
    for (int round = 0; round < 12; round++) begin
      rate_request(4'(random_word()));
      rate_wait(3000);
      run_cycles(random_range(0, 40));
    end

    note("PHASE every channel at once, then a request taken back at once");
    rate_request(4'hf);
    rate_wait(3000);
    run_cycles(300);
    rate_request(4'h0);
    rate_request(4'h5);
    rate_wait(3000);
    run_cycles(300);
    rate_request(4'h0);
    rate_wait(3000);
    flip_stream_on = 0;
    run_cycles(200);
    drain("rate switch traffic");
    flips_wait_done(20000, "rate switch");
    for (int k = 0; k < 4; k++) begin
      if (rate_changes_seen[k] < 4) fail($sformatf("mem%0d saw only %0d rate changes", k, rate_changes_seen[k]));
    end
    check_counters("after the rate switches");
  endtask

  // Back-pressure on each response lane
  task automatic test_backpressure();
    int limit [4] = '{HOST_LIMIT, HOST_LIMIT, DEVICE_LIMIT, DEVICE_LIMIT};
    make_pools(32, 2);
    warm_up();
    for (int lane = 0; lane < 4; lane++) begin
      longint others_before [4];
      realtime start;
      note($sformatf("PHASE %s response lane stalled", LANE_NAME[lane]));
      traffic_defaults();
      random_channel = 1;
      stall[lane] = 1;
      start_traffic();
      start = $realtime;
      while (outstanding(lane) < limit[lane] && $realtime - start < 3000) @(posedge core_clk);
      check_count++;
      if (outstanding(lane) != limit[lane]) begin
        fail($sformatf("%s holds %0d requests with its responses stalled, expected %0d", LANE_NAME[lane],
                       outstanding(lane), limit[lane]));
      end
      foreach (others_before[other]) others_before[other] = responded_total[other];
      run_cycles(400);
      for (int other = 0; other < 4; other++) begin
        if (other != lane && responded_total[other] - others_before[other] < 200) begin
          fail($sformatf("%s answered only %0d lookups in 400 cycles while %s was stalled", LANE_NAME[other],
                         responded_total[other] - others_before[other], LANE_NAME[lane]));
        end
      end
      if (outstanding(lane) > limit[lane]) fail($sformatf("%s over its limit", LANE_NAME[lane]));
      stall[lane] = 0;
      run_cycles(100);
      drain($sformatf("%s stall", LANE_NAME[lane]));
    end

    note("PHASE miss flood on each channel in turn against slow fills");
    traffic_defaults();
    for (int round = 0; round < 8; round++) begin
      int k = round % 4;
      channel_mask = 4'(1 << k);
      model_fill_min[k] = 100;
      model_fill_max[k] = 160;
      pool[k].delete();
      for (int index = 0; index < 2 + round; index++) pool[k].push_back(13'(random_word()));
      start_traffic();
      run_cycles(250);
      model_fill_min[k] = 6;
      model_fill_max[k] = 30;
    end
    drain("miss flood");
    make_pools(32, 2);

    // Send runs of requests to fresh lines at uneven gaps, so that a request meets its line's entry
    // in the cycle that the entry's last parked request leaves
    note("PHASE runs of requests to fresh lines from every lane");
    traffic_defaults();
    offer_pct = '{70, 60, 80, 50};
    for (int round = 0; round < 16; round++) begin
      channel_mask = 4'(1 << (round % 4));
      burst_pct = round < 8 ? 100 : 80;
      burst_runs = 3 + round / 8;
      start_traffic();
      run_cycles(250);
      drain($sformatf("fresh line runs, round %0d", round), 5000);
    end

    // Keep more lines in a few sets than the ways hold, so that misses and line entries follow each other
    note("PHASE lines thrashing in a few sets of each channel");
    traffic_defaults();
    random_channel = 1;
    for (int round = 0; round < 16; round++) begin
      make_pools(2 + round % 4, 3 + round % 2);
      start_traffic();
      run_cycles(150);
      drain($sformatf("thrashing sets, round %0d", round), 5000);
    end

    note("PHASE random ready on every lane, sequence numbers wrapping");
    traffic_defaults();
    ready_pct = '{60, 40, 50, 30};
    offer_pct = '{80, 90, 100, 100};
    new_line_pct = 3;
    start_traffic();
    run_cycles(1500);
    drain("random ready");
    for (int lane = 2; lane < 4; lane++) begin
      if (accepted[lane] <= 2 * DEVICE_LIMIT) fail($sformatf("%s took only %0d requests", LANE_NAME[lane], accepted[lane]));
    end
    check_counters("after back-pressure");
  endtask

  // Sequence mismatches and unsupported opcodes
  task automatic test_errors();
    note("PHASE sequence mismatches and unsupported opcodes");
    make_pools(16, 2);
    traffic_defaults();
    mismatch_pct = 8;
    bad_opcode_pct = 6;
    new_line_pct = 2;
    ready_pct = '{90, 90, 80, 80};
    start_traffic();
    run_cycles(1500);
    drain("error traffic");
    check_count++;
    if (error_expected != 6'h3f) fail($sformatf("error traffic reached only error bits 0x%02h", error_expected));
    check_counters("after error traffic");

    note("PHASE unsupported opcode on a request with a sequence mismatch");
    directed[2].push_back({pool[0][0], 2'd0, 9'd1});
    traffic_on = 1;
    generate_on = 0;
    bad_opcode_pct = 100;
    mismatch_pct = 100;
    run_cycles(20);
    drain("mismatch with bad opcode");
    bad_opcode_pct = 0;
    mismatch_pct = 0;
    check_counters("after the combined error");

    note("PHASE ERROR register clears by writing ones");
    reg_write_ok(ADDRESS_ERROR, 0);
    reg_expect(ADDRESS_ERROR, 32'(error_expected), "ERROR after writing 0");
    for (int index = 0; index < 6; index++) begin
      reg_write_ok(ADDRESS_ERROR, 32'h1 << index);
      error_expected[index] = 0;
      reg_expect(ADDRESS_ERROR, 32'(error_expected), $sformatf("ERROR after clearing bit %0d", index));
    end
    reg_expect_error(1, ADDRESS_SEQ_ERRORS, 0);
    reg_expect(ADDRESS_SEQ_ERRORS, {16'(seq_errors_expected[1]), 16'(seq_errors_expected[0])}, "SEQ_ERRORS after a write");

    note("PHASE ERROR cleared while mismatches arrive");
    mismatch_pct = 30;
    start_traffic();
    run_cycles(100);
    reg_write_ok(ADDRESS_ERROR, 32'h3);
    error_expected[1:0] = 0;
    run_cycles(300);
    drain("clear under mismatches");
    mismatch_pct = 0;
    check_count++;
    if (error_expected[1:0] != 2'b11) fail("a device lane had no mismatch after the clear");
    check_counters("after a clear under mismatches");

    note("PHASE host tags used again while outstanding");
    begin
      int repeated_before = repeated_tags;

      // Keep to one channel, because an answer does not say which of two requests with its tag it is for
      channel_mask = 4'b0100;
      repeat_tag_pct = 40;
      hot_pct = 30;
      hot_page = {pool[2][0], 2'd2, 9'd40};
      ready_pct = '{50, 50, 90, 90};
      start_traffic();
      run_cycles(400);
      drain("repeated host tags");
      repeat_tag_pct = 0;
      hot_pct = 0;
      channel_mask = 4'hf;
      ready_pct = '{90, 90, 80, 80};
      check_count++;
      if (repeated_tags - repeated_before < 20) begin
        fail($sformatf("only %0d host requests reused a tag in use", repeated_tags - repeated_before));
      end
      note($sformatf("%0d host requests reused a tag in use", repeated_tags - repeated_before));
      check_counters("after repeated host tags");
    end

    note("PHASE errors set again after a clear");
    mismatch_pct = 50;
    bad_opcode_pct = 20;
    start_traffic();
    run_cycles(200);
    drain("errors after clear");
    mismatch_pct = 0;
    bad_opcode_pct = 0;
    reg_write_ok(ADDRESS_ERROR, 32'hffff_ffff);
    error_expected = 0;
    reg_expect(ADDRESS_ERROR, 0, "ERROR after clearing all");
    check_counters("after clearing");
  endtask

  // Flips against lookups, and the flip queue
  task automatic test_flips();
    bit [23:0] page;
    int writes_before;
    note("PHASE flips of one page under lookups from every lane");
    make_pools(8, 2);
    warm_up();
    traffic_defaults();
    hot_page = {pool[1][3], 2'd1, 9'd77};
    hot_pct = 50;
    start_traffic();
    for (int round = 0; round < 8; round++) begin
      flip(hot_page, !reference_last(hot_page));
      if (round % 2 == 1) flip({hot_page[23:9], 9'(hot_page[8:0] + round)}, 1'(round >> 1));
      flips_wait_done(5000, "hot page flip");
      run_cycles(100);
    end

    note("PHASE two flips of one page back to back");
    flip(hot_page, 1);
    flip(hot_page, 0);
    flips_wait_done(5000, "double flip");
    run_cycles(100);

    note("PHASE flip to the bias a page already has");
    drain("before the same-bias flip");
    writes_before = writes_seen[1];
    start_traffic();
    flip(hot_page, reference_last(hot_page));
    flips_wait_done(5000, "same-bias flip");
    run_cycles(50);
    check_count++;
    if (writes_seen[1] != writes_before) fail("a flip to the bias in force made a write-back");

    // Hold each wdone for longer than a FLIP_CMD write takes, so that every flip after the first finds
    // the write-back of the one before it still waiting
    note("PHASE flips to four cached lines back to back behind a slow wdone");
    model_wdone_min[1] = 150;
    model_wdone_max[1] = 200;
    for (int index = 0; index < 4; index++) begin
      page = {pool[1][index], 2'd1, 9'(index * 100 + 7)};
      flip(page, !reference_last(page));
    end
    flips_wait_done(5000, "flips behind a slow wdone");
    model_wdone_min[1] = 1;
    model_wdone_max[1] = 12;

    // Post a write-back while the command register still holds a fill that mem3 has not taken. The
    // missing line lies in another set, so that its victim cannot be the flipped line.
    note("PHASE flip write-back behind a fill command that mem3 holds");
    model_cmd_ready_pct[3] = 0;
    page = {pool[3][0], 2'd3, 9'd123};
    begin
      realtime start = $realtime;
      directed[0].push_back({7'(random_word()), page[16:11] ^ 6'h15, 2'd3, 9'd5});
      while (cmd_valid[3] !== 1'b1 && $realtime - start < 500) @(posedge core_clk);
      check_count++;
      if (cmd_valid[3] !== 1'b1) fail("no fill offered on mem3 for a miss");
      flip(page, !reference_last(page));
      run_cycles(100);
      model_cmd_ready_pct[3] = 85;
      flips_wait_done(5000, "write-back behind a held fill");
    end

    note("PHASE flips to lines that are not cached");
    for (int index = 0; index < 6; index++) begin
      flip({13'(random_word()), 2'(index), 9'(random_word())}, random_chance(50));
    end
    hot_pct = 0;
    new_line_pct = 5;
    run_cycles(300);
    flips_wait_done(5000, "uncached flips");
    drain("flip traffic");
    check_counters("after the flips");

    note("PHASE flip queue full while mem0 takes no commands");
    model_cmd_ready_pct[0] = 0;
    begin
      bit queued = 1;
      bit dropped;
      int written = 0;
      int queued_count;
      int sent;
      int done;
      bit [23:0] flipped[$];
      while (queued && written < 300) begin
        page = {13'(random_word()), 2'd0, 9'(random_word())};
        flip_write(page, random_chance(50), queued, dropped);
        if (queued) flipped.push_back(page);
        written++;
      end
      check_count++;
      if (queued) fail("flip queue never answered reg_error");
      read_flip_status(queued_count, sent, done);
      if (queued_count != FLIP_QUEUE_DEPTH) fail($sformatf("FLIP_STATUS shows %0d queued with the queue full", queued_count));
      note($sformatf("flip queue full after %0d writes", flipped.size()));
      flip_write({13'h1, 2'd0, 9'd3}, 1, queued, dropped);
      if (queued) fail("flip queued while the queue was full");

      // Request a rate change behind the full queue; it must wait for the flips ahead of it
      rate_request(4'b0001);
      model_cmd_ready_pct[0] = 85;
      flips_wait_done(40000, "flip queue drain");
      rate_wait(3000);
      rate_request(4'b0000);
      rate_wait(3000);
      foreach (flipped[index]) directed[index % 4].push_back(flipped[index]);
      traffic_on = 1;
      generate_on = 0;
      drain("lookups of the flipped pages");
    end
    check_counters("after the full flip queue");
  endtask

  // Register map
  task automatic test_registers();
    bit [11:0] unused_addresses [] = '{12'h008, 12'h00c, 12'h024, 12'h028, 12'h02c, 12'h038, 12'h03c, 12'h048,
                                       12'h050, 12'h0fc, 12'h118, 12'h11c, 12'h138, 12'h178, 12'h180, 12'h1fc,
                                       12'h210, 12'h21c, 12'h230, 12'h300, 12'h800, 12'hffc};

    // Raise reg_req in the cycle that sets the word throughout this test
    reg_same_cycle = 1;
    note("PHASE reset values, every access raising reg_req with its word");
    reg_expect(ADDRESS_ID, ID_VALUE, "ID");
    reg_expect(ADDRESS_SCRATCH, 0, "SCRATCH");
    for (int k = 0; k < 4; k++) reg_expect(ADDRESS_CH_BASE + 12'(4 * k), 0, "CH_BASE");
    reg_expect(ADDRESS_RATE, 0, "RATE");
    reg_expect(ADDRESS_FLIP_CMD, 0, "FLIP_CMD");
    reg_expect(ADDRESS_FLIP_STATUS, 0, "FLIP_STATUS");
    reg_expect(ADDRESS_ERROR, 0, "ERROR");
    reg_expect(ADDRESS_SEQ_ERRORS, 0, "SEQ_ERRORS");
    counters_exact = 1;
    check_counters("at reset");

    note("PHASE read and write of each register");
    begin
      bit [31:0] patterns [4] = '{32'hffff_ffff, 32'h0, 32'ha5a5_5a5a, 32'h5a5a_a5a5};
      for (int index = 0; index < 4; index++) begin
        reg_write_ok(ADDRESS_SCRATCH + 12'(index), patterns[index]);
        scratch_value = patterns[index];
        reg_expect(ADDRESS_SCRATCH + 12'(3 - index), patterns[index], "SCRATCH");
      end
    end
    reg_expect_error(1, ADDRESS_ID, 32'h0);
    reg_expect(ADDRESS_ID, ID_VALUE, "ID after a write");
    reg_expect_error(1, ADDRESS_FLIP_STATUS, 32'hffff_ffff);
    reg_expect_error(1, ADDRESS_SEQ_ERRORS, 32'hffff_ffff);
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 6; i++) reg_expect_error(1, ADDRESS_CHANNEL_COUNTERS + 12'(32 * k + 4 * i), 32'h1234);
    end
    for (int j = 0; j < 4; j++) begin
      reg_expect_error(1, ADDRESS_LANE_REQUESTS + 12'(4 * j), 32'h1);
      reg_expect_error(1, ADDRESS_LANE_RESPONSES + 12'(4 * j), 32'h1);
    end
    foreach (unused_addresses[index]) begin
      reg_expect_error(0, unused_addresses[index], 0);
      reg_expect_error(1, unused_addresses[index], 32'hffff_ffff);
    end
    reg_expect(ADDRESS_SCRATCH, scratch_value, "SCRATCH after refused writes");
    check_counters("after refused writes");

    // Start each access as the last one's reg_ack falls, while the core side may still be acknowledging it
    note("PHASE table base of each channel, accesses back to back");
    @(posedge reg_clk);
    #1;
    reg_back_to_back = 1;
    for (int k = 0; k < 4; k++) begin
      reg_write_ok(ADDRESS_CH_BASE + 12'(4 * k), 32'hffff_ffff);
      base_set(k, 15'h7fff);
      reg_expect(ADDRESS_CH_BASE + 12'(4 * k), 32'h7fff, "CH_BASE upper bits");
    end
    for (int k = 0; k < 4; k++) begin
      bit [14:0] base = 15'(random_word()) | 15'h1;
      base_write(k, base);
      reg_expect(ADDRESS_CH_BASE + 12'(4 * k), 32'(base), "CH_BASE");
    end
    for (int k = 0; k < 4; k++) reg_expect(ADDRESS_CH_BASE + 12'(4 * k), 32'(channel_base[k]), "CH_BASE read back to back");
    reg_write_ok(ADDRESS_RATE, 32'hffff_ff00);
    reg_expect(ADDRESS_RATE, 0, "RATE after writing only unused and read-only bits");
    reg_expect(ADDRESS_SCRATCH, scratch_value, "SCRATCH between core registers");
    reg_expect(ADDRESS_CH_BASE + 12'h00c, 32'(channel_base[3]), "CH_BASE3 after SCRATCH");
    reg_back_to_back = 0;
    #500;
    for (int k = 0; k < 4; k++) base_retire(k);

    note("PHASE traffic on the new table bases");
    make_pools(16, 3);
    traffic_defaults();
    random_channel = 1;
    new_line_pct = 5;
    ready_pct = '{80, 80, 80, 80};
    hot_page = {pool[2][1], 2'd2, 9'd300};
    start_traffic();
    for (int index = 0; index < 6; index++) begin
      flip({pool[index % 4][index], 2'(index % 4), 9'(index * 81)}, random_chance(50));
      run_cycles(150);
    end
    rate_request(4'b1010);
    rate_wait(3000);
    run_cycles(300);
    rate_request(4'b0000);
    rate_wait(3000);
    drain("register traffic");
    flips_wait_done(10000, "register traffic");
    reg_expect(ADDRESS_FLIP_CMD, 0, "FLIP_CMD read");
    check_counters("after traffic on new bases");

    note("PHASE table moves under traffic, with fills outstanding and a flip in progress");
    begin
      int        moves_with_fills = 0;
      int        moves_with_flips = 0;
      int        queued;
      int        sent;
      int        done;
      bit [14:0] to;
      bit [23:0] page;
      traffic_defaults();
      random_channel = 1;
      new_line_pct = 10;
      ready_pct = '{80, 80, 80, 80};
      start_traffic();
      for (int k = 0; k < 4; k++) begin
        model_fill_min[k] = 80;
        model_fill_max[k] = 150;
        model_wdone_min[k] = 150;
        model_wdone_max[k] = 200;
        run_cycles(200);
        page = {pool[k][k], 2'(k), 9'(k * 50 + 3)};
        flip(page, !reference_last(page));
        read_flip_status(queued, sent, done);
        if (queued + sent != 0) moves_with_flips++;
        if (fills_in_flight[k] != 0) moves_with_fills++;
        do to = 15'(random_word()); while (to == channel_base[k] || to == 0);
        note($sformatf("moving channel %0d from base 0x%04h to 0x%04h, %0d fills outstanding, %0d flips open", k,
                       channel_base[k], to, fills_in_flight[k], queued + sent));
        base_moving[k] = 1;
        table_copy(k, to);
        base_write(k, to);
        reg_expect(ADDRESS_CH_BASE + 12'(4 * k), 32'(to), "CH_BASE after a move");
        flip(page, !reference_last(page));
        flip({pool[k][k + 1], 2'(k), 9'(k * 50 + 4)}, random_chance(50));
        run_cycles(300);
        model_fill_min[k] = 6;
        model_fill_max[k] = 30;
        model_wdone_min[k] = 1;
        model_wdone_max[k] = 12;
      end

      // Two writes of one CH_BASE back to back, while the flip queue holds flips for that channel
      page = {pool[1][2], 2'd1, 9'd77};
      flip(page, !reference_last(page));
      flip(page, !reference_last(page));
      for (int index = 0; index < 2; index++) begin
        do to = 15'(random_word()); while (to == channel_base[1] || to == 0);
        table_copy(1, to);
        base_write(1, to);
      end
      run_cycles(300);
      drain("table moves");
      flips_wait_done(10000, "table moves");
      check_count++;
      if (moves_with_fills < 2) fail($sformatf("only %0d table moves met an outstanding fill", moves_with_fills));
      if (moves_with_flips < 2) fail($sformatf("only %0d table moves met a flip in progress", moves_with_flips));

      // Hold every channel to its new base from here
      for (int k = 0; k < 4; k++) begin
        base_moving[k] = 0;
        base_retire(k);
      end
      start_traffic();
      run_cycles(400);
      drain("traffic on the moved tables");
      check_counters("after the table moves");
    end

    note("PHASE core registers during a long core_rst_n, with requests offered");
    fork
      core_reset(600);
      begin
        #60;
        start_traffic();
        reg_expect(ADDRESS_ID, ID_VALUE, "ID during core_rst_n");
        reg_write_ok(ADDRESS_SCRATCH, 32'h600d_f00d);
        scratch_value = 32'h600d_f00d;
        reg_expect(ADDRESS_SCRATCH, scratch_value, "SCRATCH during core_rst_n");
        begin
          realtime start = $realtime;
          reg_expect_error(0, ADDRESS_FLIP_STATUS, 0);
          if ($realtime - start > 100) fail("core register read took over 100 ns to answer during core_rst_n");
        end
        reg_expect_error(1, ADDRESS_FLIP_CMD, 32'h0100_0001);
        reg_expect_error(1, ADDRESS_CH_BASE, 32'h0000_0011);
        reg_expect_error(1, ADDRESS_RATE, 32'h0000_000f);
        reg_expect_error(0, ADDRESS_LANE_REQUESTS, 0);
        reg_expect_error(1, ADDRESS_ERROR, 32'hffff_ffff);
      end
    join
    resync_after_core_reset();
    run_cycles(300);
    drain("after the long core reset");
    reg_expect(ADDRESS_SCRATCH, scratch_value, "SCRATCH after core_rst_n");
    reg_expect(ADDRESS_RATE, 0, "RATE after core_rst_n");
    for (int k = 0; k < 4; k++) reg_expect(ADDRESS_CH_BASE + 12'(4 * k), 0, "CH_BASE after core_rst_n");
    reg_expect(ADDRESS_FLIP_STATUS, 0, "FLIP_STATUS after core_rst_n");
    check_counters("after core_rst_n");
    reg_same_cycle = 0;
  endtask

  // The outcome that users expect, which the partition does not give: once a set-base has been taken,
  // lookups and flips work on the new table even where the old one differs and its lines are cached
  task automatic test_base_invalidate();
    note("PHASE table moves to tables that differ, lines of the old tables cached");
    make_pools(32, 2);
    warm_up();
    for (int k = 0; k < 4; k++) begin
      bit [14:0] to;
      bit [23:0] forget[$];
      do to = 15'(random_word()); while (to == channel_base[k] || to == 0);
      note($sformatf("moving channel %0d from base 0x%04h to 0x%04h without a copy", k, channel_base[k], to));
      base_write(k, to);

      // Take every page of the channel from the new table from here
      foreach (pages[page]) begin
        if (page[10:9] == 2'(k)) forget.push_back(page);
      end
      foreach (forget[index]) pages.delete(forget[index]);

      // Wait for a flip written after the move, which is answered only after the set-base
      flip({pool[k][0], 2'(k), 9'd9}, random_chance(50));
      flips_wait_done(5000, "flip behind the move");
      base_retire(k);
    end

    note("PHASE traffic on the moved tables");
    traffic_defaults();
    random_channel = 1;
    start_traffic();
    run_cycles(1000);
    drain("traffic on the moved tables");
  endtask

  // Stop the flip stream and let its last register access finish
  task automatic stop_flip_stream();
    flip_stream_on = 0;
    while (flip_stream_running) @(posedge reg_clk);
  endtask

  // Write flips that each need a write-back, so that some are in flight when a reset follows
  task automatic flips_in_flight();
    for (int k = 0; k < 4; k++) begin
      bit [23:0] page = {pool[k][random_range(0, pool[k].size() - 1)], 2'(k), 9'(random_word())};
      flip(page, !reference_last(page));
    end
  endtask

  // Resets in mid-traffic, and swept across the clock crossings
  task automatic test_reset_core();
    note("PHASE core_rst_n in mid-traffic with flips and fills in flight");
    make_pools(16, 2);
    warm_up();
    traffic_defaults();
    new_line_pct = 5;
    hot_page = {pool[0][1], 2'd0, 9'd11};
    start_traffic();
    flip_stream_on = 1;
    fork
      flip_stream(60, 4'hf);
    join_none
    run_cycles(500);
    stop_flip_stream();
    flips_in_flight();
    run_cycles(7);
    #0.37;
    core_reset(32.0);
    run_cycles(600);
    drain("after core_rst_n in traffic");
    resync_after_core_reset();
    check_counters("after core_rst_n in traffic");

    note("PHASE core_rst_n placed in each cycle of a lookup's round trip");
    for (int offset = 0; offset < 28; offset++) begin
      int lane = offset % 4;
      longint earlier = accepted_total[lane];
      realtime start = $realtime;
      bit [12:0] line = offset % 3 == 2 ? 13'(random_word()) : pool[offset % 4][0];
      directed[lane].push_back({line, 2'(offset % 4), 9'(offset)});
      traffic_on = 1;
      generate_on = 0;
      while (accepted_total[lane] == earlier && $realtime - start < 500) @(posedge core_clk);
      repeat (offset) @(posedge core_clk);
      #0.3;
      core_rst_n = 0;
      note_core_reset();
      directed[(lane + 1) % 4].push_back({pool[(offset + 1) % 4][1], 2'((offset + 1) % 4), 9'(offset)});
      #32.0;
      core_rst_n = 1;
      drain($sformatf("core_rst_n at cycle %0d", offset), 3000);
    end
    resync_after_core_reset();
    check_counters("after the lookup sweep");

    note("PHASE core_rst_n placed in each part of a register access");
    for (int step = 0; step < 24; step++) begin
      bit [31:0] written = 32'h1000 + step;
      bit write_error;
      bit [31:0] base_now;
      fork
        begin
          bit [31:0] value;
          bit error;
          bit dropped;
          if (step % 3 == 2) begin
            reg_access(0, ADDRESS_LANE_REQUESTS, 0, value, error, dropped);
            if (!error && value != 0 && value != accepted[0]) begin
              fail($sformatf("read racing core_rst_n returned 0x%08h", value));
            end
            write_error = 1;
          end else begin
            reg_access(1, ADDRESS_CH_BASE, written, value, error, dropped);
            write_error = error;
          end
          if (dropped) fail("register access dropped by core_rst_n");
        end
        begin
          #((step % 12) * 6.0 + (step / 12) * 2.5 + 1.3);
          core_reset(32.0);
        end
      join
      run_cycles(40);

      // Check that a write refused during core_rst_n changed nothing
      reg_read(ADDRESS_CH_BASE, base_now);
      check_count++;
      if (base_now != 0 && (write_error || base_now != written)) begin
        fail($sformatf("CH_BASE0 reads 0x%08h after a write of 0x%08h racing core_rst_n (reg_error %0d)",
                       base_now, written, write_error));
      end
      if (base_now != 0) reg_write_ok(ADDRESS_CH_BASE, 0);
    end
    resync_after_core_reset();
    reg_expect(ADDRESS_FLIP_STATUS, 0, "FLIP_STATUS after the register sweep");
    reg_expect(ADDRESS_CH_BASE, 0, "CH_BASE0 after the register sweep");
    start_traffic();
    run_cycles(300);
    drain("after the register sweep");
    check_counters("after the register sweep");

    // Hold four fills of mem2 for about 250 ns, ask for the reduced rate so that the channel drains
    // for them, and reset the core side before they return
    note("PHASE core_rst_n while mem2 drains its fills for a change of rate");
    model_fill_min[2] = 260;
    model_fill_max[2] = 300;
    begin
      int earlier = fills_seen[2];
      realtime start = $realtime;
      for (int lane = 0; lane < 4; lane++) directed[lane].push_back({13'(random_word()), 2'd2, 9'(lane * 100)});
      traffic_on = 1;
      generate_on = 0;
      while (fills_seen[2] < earlier + 4 && $realtime - start < 500) @(posedge core_clk);
      rate_request(rate_bits | 4'b0100);
      #20;
      check_count++;
      if (fills_in_flight[2] == 0 || rate[2] !== 1'b0) begin
        fail($sformatf("core_rst_n missed the drain of mem2 (%0d fills in flight, mem2_rate %b)", fills_in_flight[2], rate[2]));
      end
      core_reset(32.0);
    end
    model_fill_min[2] = 6;
    model_fill_max[2] = 30;

    // The reset dropped the set-rate command, so ask for the reduced rate again and return
    rate_pending[2] = 0;
    run_cycles(100);
    drain("after core_rst_n in a rate drain");
    resync_after_core_reset();
    rate_request(4'b0100);
    rate_wait(3000);
    traffic_defaults();
    new_line_pct = 20;
    channel_mask = 4'b0100;
    start_traffic();
    run_cycles(200);
    rate_request(4'b0000);
    rate_wait(3000);
    drain("mem2 traffic after the rate drain reset");
    check_counters("after core_rst_n in a rate drain");
  endtask

  task automatic wait_channel_event(input int k, input bit write, input int earlier, input string what);
    realtime start = $realtime;
    while ((write ? writes_seen[k] : fills_seen[k]) == earlier && $realtime - start < 3000) @(posedge core_clk);
    if ((write ? writes_seen[k] : fills_seen[k]) == earlier) fail($sformatf("%s: no %s seen on mem%0d", what, write ? "write-back" : "fill", k));
  endtask

  task automatic check_reissued(input int k, input string what);
    check_count++;
    if (reissue_expected[k] != 0) fail($sformatf("%s: %0d fills or write-backs of mem%0d not issued again", what, reissue_expected[k], k));
  endtask

  task automatic test_reset_channel();
    note("PHASE ch_rst_n of each channel in mid-traffic");
    make_pools(16, 2);
    warm_up();
    for (int k = 0; k < 4; k++) begin
      traffic_defaults();
      new_line_pct = 6;
      hot_page = {pool[k][2], 2'(k), 9'(k)};
      start_traffic();
      flip_stream_on = 1;
      fork
        flip_stream(150, 4'(1 << k));
      join_none
      run_cycles(400);
      #0.41;
      channel_reset(k, 32.0);
      run_cycles(400);
      stop_flip_stream();
      drain($sformatf("ch_rst_n[%0d] in traffic", k));
      flips_wait_done(10000, "ch_rst_n in traffic");
      check_reissued(k, "ch_rst_n in traffic");
    end

    note("PHASE ch_rst_n placed in each cycle of a fill");
    for (int offset = 0; offset < 12; offset++) begin
      int earlier = fills_seen[1];
      bit [12:0] line;
      // Pick a line that no request has touched since the cache was cleared, so that the lookup must miss
      do line = 13'(random_word()); while (line_touch.exists(int'({line, 2'd1})));
      directed[offset % 4].push_back({line, 2'd1, 9'(offset)});
      traffic_on = 1;
      generate_on = 0;
      wait_channel_event(1, 0, earlier, "fill sweep");
      repeat (offset) @(posedge mem_clk[1]);
      #0.2;
      channel_reset(1, 32.0);
      drain($sformatf("ch_rst_n at fill cycle %0d", offset), 3000);
      check_reissued(1, "fill sweep");
    end

    note("PHASE ch_rst_n placed in each cycle of a write-back");
    for (int offset = 0; offset < 12; offset++) begin
      bit [23:0] page = {pool[2][offset % pool[2].size()], 2'd2, 9'(offset * 40)};
      int earlier = writes_seen[2];
      flip(page, !reference_last(page));
      wait_channel_event(2, 1, earlier, "write-back sweep");
      repeat (offset) @(posedge mem_clk[2]);
      #0.2;
      channel_reset(2, 32.0);
      flips_wait_done(5000, "write-back sweep");
      check_reissued(2, "write-back sweep");
    end

    note("PHASE flip held undone until its wdone, across ch_rst_n");
    begin
      bit [23:0] page = {pool[3][0], 2'd3, 9'd200};
      int earlier = writes_seen[3];
      int queued;
      int sent;
      int done;
      model_wdone_min[3] = 5000;
      model_wdone_max[3] = 5000;
      flip(page, !reference_last(page));
      wait_channel_event(3, 1, earlier, "held wdone");
      run_cycles(300);
      read_flip_status(queued, sent, done);
      if (sent != 1) fail($sformatf("flip reported done earlier its wdone (%0d sent, %0d done)", sent, done));
      model_wdone_min[3] = 1;
      model_wdone_max[3] = 12;
      channel_reset(3, 32.0);
      flips_wait_done(5000, "held wdone");
      check_reissued(3, "held wdone");
    end

    note("PHASE ch_rst_n placed in each cycle of a rate change");
    for (int offset = 0; offset < 8; offset++) begin
      realtime start;
      rate_request(rate_bits | 4'b1000);
      start = $realtime;
      while (rate[3] !== 1'b1 && $realtime - start < 3000) @(posedge core_clk);
      repeat (offset * 2) @(posedge mem_clk[3]);
      #0.2;
      channel_reset(3, 32.0);
      rate_request(rate_bits & 4'b0111);
      rate_wait(3000);
    end
    traffic_defaults();
    new_line_pct = 5;
    start_traffic();
    run_cycles(300);
    drain("after the channel resets");
    check_counters("after the channel resets");
  endtask

  task automatic register_reset_then_access(input real length_ns);
    reg_rst_n = 0;
    scratch_value = 0;
    #(length_ns);
    reg_rst_n = 1;
    reg_skip_setup = 1;
    reg_expect(ADDRESS_SCRATCH, 0, "SCRATCH in the first cycle after reg_rst_n");
    reg_expect(ADDRESS_ID, ID_VALUE, "ID after reg_rst_n");
  endtask

  task automatic test_reset_reg();
    note("PHASE reg_rst_n in mid-traffic");
    make_pools(16, 2);
    warm_up();
    traffic_defaults();
    start_traffic();
    run_cycles(200);
    begin
      longint earlier = responded_total[0] + responded_total[1] + responded_total[2] + responded_total[3];
      reg_rst_n = 0;
      run_cycles(200);
      reg_rst_n = 1;
      check_count++;
      if (responded_total[0] + responded_total[1] + responded_total[2] + responded_total[3] - earlier < 400) begin
        fail("traffic stopped during reg_rst_n");
      end
      scratch_value = 0;
      reg_expect(ADDRESS_SCRATCH, 0, "SCRATCH after reg_rst_n");
    end

    note("PHASE reg_rst_n placed in each cycle of a flip command");
    for (int step = 0; step < 16; step++) begin
      bit [23:0] page = {13'h1f00 + 13'(step), 2'(step % 4), 9'(step * 7)};
      bit value = !reference_last(page);
      bit unsettled;
      fork
        begin
          bit queued;
          bit dropped;
          flip_write(page, value, queued, dropped);
          unsettled = dropped;
        end
        begin
          #(step * 5.0 + 1.7);
          register_reset_then_access(40.0);
        end
      join
      if (unsettled) begin
        bit [31:0] status;
        reg_read(ADDRESS_FLIP_STATUS, status);
        if (16'(status[4:0] + status[15:8] + status[31:16]) == 16'(flips_written + 1)) begin
          note($sformatf("flip at step %0d was taken before reg_rst_n", step));
          flip_counted(page);
        end else if (16'(status[4:0] + status[15:8] + status[31:16]) == 16'(flips_written)) begin
          reference_retract(page);
        end else begin
          fail($sformatf("FLIP_STATUS 0x%08h after a dropped flip command, %0d written", status, flips_written));
        end
      end
      flips_wait_done(5000, "flip across reg_rst_n");
      directed[step % 4].push_back(page);
    end

    note("PHASE reg_rst_n placed in each cycle of a SCRATCH write");
    for (int step = 0; step < 12; step++) begin
      fork
        begin
          bit [31:0] unused;
          bit error;
          bit dropped;
          reg_access(1, ADDRESS_SCRATCH, 32'hc0de_0000 + step, unused, error, dropped);
        end
        begin
          #(step * 5.0 + 3.1);
          register_reset_then_access(40.0);
        end
      join
    end
    drain("after the register resets");
    check_counters("after the register resets");
  endtask

  // Minimum-length resets, alone and together, from random traffic
  task automatic random_traffic_settings();
    ready_pct = '{random_range(40, 100), random_range(40, 100), random_range(40, 100), random_range(40, 100)};
    offer_pct = '{random_range(50, 100), random_range(50, 100), random_range(50, 100), random_range(50, 100)};
    random_channel = random_chance(50);
    new_line_pct = random_range(0, 6);
    mismatch_pct = random_range(0, 3);
    bad_opcode_pct = random_range(0, 3);
  endtask

  task automatic test_reset_all();
    string names [6] = '{"core_rst_n", "ch_rst_n", "reg_rst_n", "every reset", "core_rst_n and ch_rst_n", "every reset"};
    make_pools(8, 4);
    for (int scenario = 0; scenario < 6; scenario++) begin
      int k = random_range(0, 3);
      note($sformatf("PHASE %s at minimum length from random traffic", names[scenario]));
      traffic_defaults();
      random_traffic_settings();
      hot_page = {pool[k][0], 2'(k), 9'(scenario)};
      start_traffic();
      flip_stream_on = 1;
      fork
        flip_stream(200, 4'hf);
      join_none
      run_cycles(random_range(300, 700));
      stop_flip_stream();
      flips_in_flight();
      run_cycles(random_range(0, 20));

      // Place a reset that takes core_rst_n and ch_rst_n together while a write-back awaits its wdone
      if (scenario >= 3) begin
        realtime start = $realtime;
        while ($realtime - start < 2000 && (writes_in_flight[0] + writes_in_flight[1] + writes_in_flight[2]
                                           + writes_in_flight[3]) == 0) begin
          @(posedge core_clk);
        end
      end
      #(random_range(0, 999) / 1000.0);
      case (scenario)
        0: core_reset(32.0);
        1: channel_reset(k, 32.0);
        2: register_reset_then_access(40.0);
        4: fork
             core_reset(32.0);
             begin
               #0.01;
               channel_reset(k, 32.0);
             end
           join
        default: fork
             core_reset(32.0);
             begin
               #0.01;
               channel_reset(0, 32.0);
             end
             channel_reset(1, 32.0);
             channel_reset(2, 32.0);
             channel_reset(3, 32.0);
             register_reset_then_access(40.0);
           join
      endcase
      run_cycles(400);
      drain($sformatf("after %s", names[scenario]));
      if (resync_pending) resync_after_core_reset();
      flips_wait_done(10000, names[scenario]);
      for (int channel_index = 0; channel_index < 4; channel_index++) check_reissued(channel_index, names[scenario]);
      check_counters($sformatf("after %s", names[scenario]));
    end
  endtask

  // Random mix of everything
  task automatic test_random();
    note("PHASE random traffic, flips, rate changes and stalls");
    make_pools(8, 4);
    hot_page = {pool[2][5], 2'd2, 9'd400};
    flip_stream_on = 1;
    fork
      flip_stream(40, 4'hf);
    join_none
    for (int chunk = 0; chunk < 16; chunk++) begin
      traffic_defaults();
      random_traffic_settings();
      hot_pct = random_range(0, 20);
      start_traffic();
      if (random_chance(40)) rate_request(4'(random_word()));
      if (random_chance(40)) stall[random_range(0, 3)] = 1;
      run_cycles(random_range(200, 500));
      stall = 0;
      run_cycles(100);
    end
    stop_flip_stream();
    drain("random traffic");
    rate_request(4'h0);
    rate_wait(5000);
    flips_wait_done(20000, "random traffic");
    check_counters("after random traffic");
  endtask

  // Run one test and report
  string test_name = "workload";
  int    seed = 1;

  initial begin
    real watchdog_ns = 80000.0;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    $display("[%0.3f ns] ERROR: watchdog expired in test %s", $realtime, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed * 7919 + test_name.len() * 131 + int'(test_name[0]));
    note($sformatf("test %s, seed %0d, core_clk %0.4f ns", test_name, seed, core_period));
    for (int k = 0; k < 4; k++) begin
      base_set(k, 0);
      rate_allowed[k] = '{1, 0};
      min_phase_ns[k] = 1.0e9;
    end

    // Release the resets at unrelated instants
    #40.3;
    ch_rst_n = 4'hf;
    #3.7;
    core_rst_n = 1;
    #6.1;
    reg_rst_n = 1;
    armed = 1;
    counters_exact = 1;

    // Leave out what the controller models saw before the resets had acted
    for (int k = 0; k < 4; k++) begin
      model_errors_at_start[k] = model_errors[k];
      if (model_errors[k] != 0) note($sformatf("mem%0d: %0d model errors before the first reset release are not judged", k, model_errors[k]));
    end
    #100;

    case (test_name)
      "workload": test_workload();
      "rate": test_rate();
      "backpressure": test_backpressure();
      "errors": test_errors();
      "flips": test_flips();
      "registers": test_registers();
      "reset_core": test_reset_core();
      "reset_channel": test_reset_channel();
      "reset_reg": test_reset_reg();
      "reset_all": test_reset_all();
      "random": test_random();
      "base_invalidate": test_base_invalidate();
      default: fail($sformatf("no test named %s", test_name));
    endcase

    // Summarize
    drain("end of test", 5000);
    run_cycles(50);
    for (int lane = 0; lane < 4; lane++) begin
      note($sformatf("%s: %0d requests, %0d responses, peak %0d outstanding", LANE_NAME[lane],
                     accepted_total[lane], responded_total[lane], peak_outstanding[lane]));
    end
    note($sformatf("responses: %0d done, %0d unsupported, %0d sequence mismatch, %0d misses",
                   status_seen[0], status_seen[1], status_seen[2], misses_seen));
    for (int k = 0; k < 4; k++) begin
      note($sformatf("mem%0d: %0d fills, %0d write-backs checked, %0d rate changes, %0d reissues expected, shortest phase %0.5f ns, %0d model errors",
                     k, fills_total[k], writebacks_checked[k], rate_changes_seen[k], reissues_recorded[k],
                     min_phase_ns[k], model_errors[k] - model_errors_at_start[k]));
      error_count += model_errors[k] - model_errors_at_start[k];
    end
    if (test_name == "rate") begin
      real shortest;
      shortest = min_phase_ns[0];
      for (int k = 1; k < 4; k++) if (min_phase_ns[k] < shortest) shortest = min_phase_ns[k];
      $display("FIGURE memclk_min_phase_ps %0.2f", shortest * 1000.0);
    end
    note($sformatf("%0d register accesses, %0d checks, %0d errors", reg_accesses, check_count, error_count));
    $display("FIGURE cycles %0d", longint'($realtime / core_period));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
