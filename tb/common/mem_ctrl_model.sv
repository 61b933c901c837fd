// Memory controller model
`timescale 1ns / 1fs

module mem_ctrl_model #(
  parameter string NAME         = "mem",
  parameter real   MIN_PHASE_NS = 0.46875,
  parameter real   HI_PERIOD_NS = 0.9375,
  parameter real   LO_PERIOD_NS = 1.25
) (
  // Connect rst_n to the channel reset, which the controller shares with the partition. core_rst_n
  // only tells the model when the partition's core side was reset as well.
  input  logic         mem_clk,
  input  logic         rst_n,
  input  logic         core_rst_n,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic         cmd_write,
  input  logic [2:0]   cmd_id,
  input  logic [27:0]  cmd_addr,
  input  logic         wdata_valid,
  output logic         wdata_ready,
  input  logic [255:0] wdata,
  output logic         rdata_valid,
  output logic [2:0]   rdata_id,
  output logic [255:0] rdata,
  output logic         wdone,
  input  logic         rate,
  output logic         rate_ack,

  // Behaviour, which the bench may change at any time. Percentages are of mem_clk cycles and
  // latencies are in mem_clk cycles.
  input  int           cmd_ready_percent,
  input  int           wdata_ready_percent,
  input  int           fill_latency_min,
  input  int           fill_latency_max,
  input  int           rdata_gap_percent,
  input  logic         reorder,
  input  logic         interleave,
  input  int           wdone_latency_min,
  input  int           wdone_latency_max,
  input  int           retrain_cycles,
  input  logic         check_base,
  input  logic [14:0]  expected_base,

  output int           errors
);

  import btc_ref_pkg::*;

  typedef struct {
    int            serial;
    line_address_t address;
    line_t         data;
    int            beats;
    longint        done_at;
  } write_t;

  typedef struct {
    logic          busy;
    line_address_t address;
    int            serial;
    int            write_limit;
    logic          snapshot_valid;
    line_t         snapshot;
    longint        ready_at;
    int            beats_sent;
    realtime       requested_at;
  } fill_t;

  line_store     store = new();
  write_t        writes[$];
  logic [255:0]  early_beats[$];
  fill_t         fills[8];

  longint        cycle;
  int            serial;
  int            fill_in_progress;
  int            retrain_left;
  int            quiesce_left;
  logic          rate_change;
  logic          last_rate;
  int            cycles_in_reset;
  logic          in_reset;

  // Held command and data, for the valid rule
  logic          cmd_waiting;
  logic          cmd_last_write;
  logic [2:0]    cmd_last_id;
  logic [27:0]   cmd_last_addr;
  realtime       cmd_valid_since;
  logic          wdata_waiting;
  logic [255:0]  wdata_last;

  // State for the bench to read. errors counts every broken port rule, each also printed as an ERROR
  // line.
  int            fills_taken;
  int            fills_done;
  int            fills_lost;
  int            writes_taken;
  int            writes_done;
  int            writes_lost;
  int            beats_sent;
  int            rate_changes;
  int            resets_seen;
  logic          lost_write_valid;
  line_address_t lost_write_address;
  logic          first_command_due;
  realtime       line_filled_at[line_address_t];
  realtime       line_requested_at[line_address_t];

  // Phases of the forwarded clock, judged only once the first reset has released the clock switch
  realtime       last_clock_edge;
  logic          last_clock_level;
  realtime       min_high_ns;
  realtime       min_low_ns;
  int            phases;
  int            clock_edges;
  bit            released;
  realtime       released_at;
  realtime       last_rise;
  realtime       reset_end;
  realtime       min_stop_ns;
  int            stops;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("[%0.3f ns] %s: ERROR %s", $realtime, NAME, message);
    end
  endtask

  function automatic int fills_outstanding();
    int count;
    count = 0;
    for (int id = 0; id < 8; id++) begin
      if (fills[id].busy) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int writes_awaiting_done();
    int count;
    count = 0;
    foreach (writes[index]) begin
      if (writes[index].beats == 2) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit idle();
    return fills_outstanding() == 0 && writes.size() == 0 && early_beats.size() == 0 && !cmd_waiting &&
           !wdata_waiting;
  endfunction

  function automatic int random_between(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  // Memory as a fill sees it: committed lines and the writes taken before the fill
  function automatic line_t fill_view(line_address_t address, int write_limit);
    line_t line;
    line = store.read(address);
    foreach (writes[index]) begin
      if (writes[index].serial < write_limit && writes[index].address == address) begin
        line = writes[index].data;
      end
    end
    return line;
  endfunction

  function automatic bit write_data_missing(line_address_t address, int write_limit);
    foreach (writes[index]) begin
      if (writes[index].serial < write_limit && writes[index].address == address &&
          writes[index].beats < 2) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit any_write_data_missing();
    foreach (writes[index]) begin
      if (writes[index].beats < 2) begin
        return 1;
      end
    end
    return early_beats.size() != 0;
  endfunction

  initial begin
    errors = 0;
    cycle = 0;
    serial = 0;
    fills_taken = 0;
    fills_done = 0;
    fills_lost = 0;
    writes_taken = 0;
    writes_done = 0;
    writes_lost = 0;
    beats_sent = 0;
    rate_changes = 0;
    resets_seen = 0;
    lost_write_valid = 1'b0;
    first_command_due = 1'b0;
    phases = 0;
    clock_edges = 0;
    min_high_ns = 1.0e9;
    min_low_ns = 1.0e9;
    last_clock_edge = 0.0;
    last_clock_level = 1'bx;
    released = 1'b0;
    released_at = 0.0;
    last_rise = 0.0;
    reset_end = 0.0;
    min_stop_ns = 1.0e9;
    stops = 0;
    fill_in_progress = -1;
    retrain_left = 0;
    quiesce_left = 0;
    rate_change = 1'b0;
    last_rate = 1'b0;
    cycles_in_reset = 0;
    in_reset = 1'b0;
    cmd_waiting = 1'b0;
    wdata_waiting = 1'b0;
    cmd_valid_since = 0.0;
    for (int id = 0; id < 8; id++) begin
      fills[id].busy = 1'b0;
    end
    cmd_ready = 1'b0;
    wdata_ready = 1'b0;
    rdata_valid = 1'b0;
    rdata_id = 3'd0;
    rdata = '0;
    wdone = 1'b0;
    rate_ack = 1'b0;
  end

  // Note the end of each channel reset
  always @(posedge rst_n) begin
    reset_end = $realtime;
    if (!released) begin
      released = 1'b1;
      released_at = $realtime;
    end
  end

  // Measure every high and low phase of the forwarded clock
  always @(mem_clk) begin
    if (released && last_clock_edge >= released_at && mem_clk !== 1'bx && last_clock_level !== 1'bx &&
        mem_clk != last_clock_level && clock_edges > 0) begin
      realtime phase;
      phase = $realtime - last_clock_edge;
      phases++;
      if (last_clock_level) begin
        if (phase < min_high_ns) min_high_ns = phase;
      end else begin
        if (phase < min_low_ns) min_low_ns = phase;
      end
      if (phase < MIN_PHASE_NS - 1.0e-6) begin
        fail($sformatf("mem_clk %s phase of %0.4f ns", last_clock_level ? "high" : "low", phase));
      end
    end
    if (mem_clk === 1'b0 || mem_clk === 1'b1) begin
      if (mem_clk !== last_clock_level && $realtime > 0.0) begin
        last_clock_edge = $realtime;
        clock_edges++;
      end
      last_clock_level = mem_clk;
    end
  end

  // Check that a change of rate stops the clock for a few cycles of the slower source. A period that is
  // neither rate's must span two of them. Periods that meet a channel reset are left out, because the
  // reset may move the switch back to full rate at any point of a change.
  always @(posedge mem_clk) begin
    realtime period;
    period = $realtime - last_rise;
    if (released && rst_n === 1'b1 && last_rise > reset_end + 20.0) begin
      if ((period < HI_PERIOD_NS - 1.0e-6 || period > HI_PERIOD_NS + 1.0e-6) &&
          (period < LO_PERIOD_NS - 1.0e-6 || period > LO_PERIOD_NS + 1.0e-6)) begin
        stops++;
        if (period < min_stop_ns) min_stop_ns = period;
        if (period < 2.0 * LO_PERIOD_NS - 1.0e-6) begin
          fail($sformatf("mem_clk stopped for a period of only %0.4f ns at a change of rate", period));
        end
      end
    end
    last_rise = $realtime;
  end

  // Lose everything in flight when the shared reset is asserted. A write-back lost while the core side
  // is also reset has no line entry left to repeat it, so it is then not expected first.
  task automatic enter_reset();
    resets_seen++;
    in_reset = 1'b1;
    lost_write_valid = writes.size() != 0 && core_rst_n === 1'b1;
    first_command_due = 1'b1;
    foreach (writes[index]) begin
      lost_write_address = writes[index].address;
      writes_lost++;
    end
    for (int id = 0; id < 8; id++) begin
      if (fills[id].busy) begin
        fills_lost++;
      end
      fills[id].busy = 1'b0;
    end
    writes.delete();
    early_beats.delete();
    fill_in_progress = -1;
    cmd_waiting = 1'b0;
    wdata_waiting = 1'b0;
    rate_change = 1'b0;
    retrain_left = 0;
    quiesce_left = 0;
    cycles_in_reset = 0;
    last_rate = 1'b0;
  endtask

  // Drop the repeat check when the core side is reset before the first command
  always @(negedge core_rst_n) begin
    if (first_command_due) begin
      lost_write_valid = 1'b0;
    end
  end

  always @(posedge mem_clk or negedge rst_n) begin
    if (!rst_n) begin
      if (!in_reset) begin
        enter_reset();
      end
      cmd_ready <= 1'b0;
      wdata_ready <= 1'b0;
      rdata_valid <= 1'b0;
      rdata_id <= 3'($urandom);
      rdata <= {8{$urandom}};
      wdone <= 1'b0;
      rate_ack <= 1'b0;

      // Check the partition's side of the port is quiet after its reset has had time to act
      if (mem_clk === 1'b1) begin
        cycle++;
        cycles_in_reset++;
        if (cycles_in_reset > 8 && (cmd_valid !== 1'b0 || wdata_valid !== 1'b0 || rate !== 1'b0)) begin
          fail($sformatf("port not in reset after %0d cycles of ch_rst_n (cmd_valid %b wdata_valid %b rate %b)",
                         cycles_in_reset, cmd_valid, wdata_valid, rate));
        end
      end
    end else begin
      in_reset = 1'b0;
      cycle++;
      step();
    end
  end

  task automatic step();
    logic cmd_taken;
    logic beat_taken;
    int   candidates[$];
    int   chosen;

    // Check unknowns on the control outputs
    if ($isunknown({cmd_valid, wdata_valid, rate})) begin
      fail($sformatf("unknown control output: cmd_valid %b wdata_valid %b rate %b", cmd_valid, wdata_valid, rate));
    end

    if (cmd_valid === 1'b1 && $isunknown({cmd_write, cmd_id, cmd_addr})) begin
      fail($sformatf("unknown command fields: write %b id %b addr %h", cmd_write, cmd_id, cmd_addr));
    end
    if (wdata_valid === 1'b1 && $isunknown(wdata)) begin
      fail("unknown bits in write data");
    end

    // Check that a waiting command and data beat were held
    if (cmd_waiting) begin
      if (cmd_valid !== 1'b1 || cmd_write !== cmd_last_write || cmd_id !== cmd_last_id ||
          cmd_addr !== cmd_last_addr) begin
        fail("command withdrawn or changed before it was taken");
      end
    end
    if (wdata_waiting) begin
      if (wdata_valid !== 1'b1 || wdata !== wdata_last) begin
        fail("write data withdrawn or changed before it was taken");
      end
    end
    if (cmd_valid === 1'b1 && !cmd_waiting) begin
      cmd_valid_since = $realtime;
    end

    // Check the rate request and follow it
    if (rate !== last_rate) begin
      if (rate_change) begin
        fail("rate changed again before rate_ack followed");
      end
      if (fills_outstanding() != 0) begin
        fail($sformatf("rate changed with %0d fills outstanding", fills_outstanding()));
      end
      if (any_write_data_missing()) begin
        fail("rate changed with write data not all taken");
      end
      rate_change = 1'b1;
      quiesce_left = random_between(2, 6);
      last_rate = rate;
    end
    if (rate_change && (cmd_valid === 1'b1 || wdata_valid === 1'b1)) begin
      fail("command or write data offered during a rate change");
    end

    cmd_taken = cmd_valid === 1'b1 && cmd_ready === 1'b1;
    beat_taken = wdata_valid === 1'b1 && wdata_ready === 1'b1;

    // Check that a write-back lost to the reset is repeated ahead of every fill
    if (cmd_taken && first_command_due) begin
      first_command_due = 1'b0;
      if (lost_write_valid && !cmd_write) begin
        fail($sformatf("first command after reset is a fill of %07h, not the lost write-back of %07h", cmd_addr,
                       lost_write_address));
      end else if (lost_write_valid && cmd_addr !== lost_write_address) begin
        fail($sformatf("first command after reset writes %07h, not the lost write-back of %07h", cmd_addr,
                       lost_write_address));
      end
    end

    // Take a command
    if (cmd_taken) begin
      if (check_base && cmd_addr[27:13] !== expected_base) begin
        fail($sformatf("command address %07h outside the table at base %04h", cmd_addr, expected_base));
      end
      if (cmd_write) begin
        write_t write;
        int outstanding;
        outstanding = 0;
        foreach (writes[index]) begin
          outstanding++;
        end
        if (cmd_id !== 3'd0) begin
          fail($sformatf("write-back with identifier %0d", cmd_id));
        end
        if (outstanding != 0) begin
          fail("second write-back before the first one's wdone");
        end
        write.serial = serial++;
        write.address = cmd_addr;
        write.data = '0;
        write.beats = 0;
        write.done_at = 0;
        while (early_beats.size() != 0 && write.beats < 2) begin
          write.data[write.beats*256 +: 256] = early_beats.pop_front();
          write.beats++;
        end
        if (write.beats == 2) begin
          write.done_at = cycle + random_between(wdone_latency_min, wdone_latency_max);
        end
        writes.push_back(write);
        writes_taken++;
      end else begin
        if (fills[cmd_id].busy) begin
          fail($sformatf("fill identifier %0d reused while outstanding", cmd_id));
        end
        fills[cmd_id].busy = 1'b1;
        fills[cmd_id].address = cmd_addr;
        fills[cmd_id].serial = serial++;
        fills[cmd_id].write_limit = fills[cmd_id].serial;
        fills[cmd_id].snapshot_valid = 1'b0;
        fills[cmd_id].ready_at = cycle + random_between(fill_latency_min, fill_latency_max);
        fills[cmd_id].beats_sent = 0;
        fills[cmd_id].requested_at = cmd_valid_since;
        fills_taken++;
      end
    end

    // Take a write data beat
    if (beat_taken) begin
      int target;
      target = -1;
      foreach (writes[index]) begin
        if (target < 0 && writes[index].beats < 2) begin
          target = index;
        end
      end
      if (target < 0) begin
        if (early_beats.size() >= 2) begin
          fail("write data beat with no write-back to carry it");
        end
        early_beats.push_back(wdata);
      end else begin
        writes[target].data[writes[target].beats*256 +: 256] = wdata;
        writes[target].beats++;
        if (writes[target].beats == 2) begin
          writes[target].done_at = cycle + random_between(wdone_latency_min, wdone_latency_max);
        end
      end
    end

    // Hold the last offer for the valid rule
    cmd_waiting = cmd_valid === 1'b1 && !cmd_taken;
    cmd_last_write = cmd_write;
    cmd_last_id = cmd_id;
    cmd_last_addr = cmd_addr;
    wdata_waiting = wdata_valid === 1'b1 && !beat_taken;
    wdata_last = wdata;

    // Take a fill's snapshot once every earlier write to its line has its data
    for (int id = 0; id < 8; id++) begin
      if (fills[id].busy && !fills[id].snapshot_valid &&
          !write_data_missing(fills[id].address, fills[id].write_limit)) begin
        fills[id].snapshot = fill_view(fills[id].address, fills[id].write_limit);
        fills[id].snapshot_valid = 1'b1;
      end
    end

    // Signal write completion in command order
    wdone <= 1'b0;
    if (writes.size() != 0 && writes[0].beats == 2 && cycle >= writes[0].done_at) begin
      store.commit(writes[0].address, writes[0].data);
      void'(writes.pop_front());
      writes_done++;
      wdone <= 1'b1;
    end

    // Return one read data beat
    candidates.delete();
    if (fill_in_progress >= 0 && !interleave) begin
      candidates.push_back(fill_in_progress);
    end else begin
      for (int id = 0; id < 8; id++) begin
        if (fills[id].busy && fills[id].snapshot_valid && cycle >= fills[id].ready_at) begin
          candidates.push_back(id);
        end
      end
    end
    rdata_valid <= 1'b0;
    rdata_id <= 3'($urandom);
    rdata <= {8{$urandom}};
    if (candidates.size() != 0 && !chance(rdata_gap_percent)) begin
      if (reorder) begin
        chosen = candidates[$urandom_range(candidates.size() - 1)];
      end else begin
        chosen = candidates[0];
        foreach (candidates[index]) begin
          if (fills[candidates[index]].serial < fills[chosen].serial) begin
            chosen = candidates[index];
          end
        end
      end
      rdata_valid <= 1'b1;
      rdata_id <= 3'(chosen);
      rdata <= fills[chosen].snapshot[fills[chosen].beats_sent*256 +: 256];
      beats_sent++;
      fills[chosen].beats_sent++;
      fill_in_progress = chosen;
      if (fills[chosen].beats_sent == 2) begin
        line_address_t address;
        address = fills[chosen].address;
        fills[chosen].busy = 1'b0;
        fill_in_progress = -1;
        fills_done++;
        if (!line_requested_at.exists(address) || fills[chosen].requested_at >= line_requested_at[address]) begin
          line_requested_at[address] = fills[chosen].requested_at;
          line_filled_at[address] = $realtime;
        end
      end
    end

    // Stop traffic for a rate change, acknowledge it, then retrain
    if (rate_change) begin
      if (writes.size() == 0) begin
        if (quiesce_left > 0) begin
          quiesce_left--;
        end else begin
          rate_ack <= rate;
          rate_change = 1'b0;
          rate_changes++;
          retrain_left = retrain_cycles;
        end
      end
    end else if (retrain_left > 0) begin
      retrain_left--;
    end

    // Offer ready for the next cycle
    cmd_ready <= !rate_change && retrain_left == 0 && chance(cmd_ready_percent);
    wdata_ready <= !rate_change && retrain_left == 0 && early_beats.size() < 2 && chance(wdata_ready_percent);
  endtask

endmodule
