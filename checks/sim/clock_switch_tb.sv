// Clock switch testbench
`timescale 1ps/1fs

module clock_switch_tb;

  // Periods in ps, sweep and switch deadline, which plusargs can override
  parameter real HI_PERIOD_PS = 833.3;
  parameter real LO_PERIOD_PS = 1250.0;
  parameter int OFFSET_STEPS = 24;
  parameter int SELECT_POSITIONS = 8;
  parameter int SWITCH_CYCLES = 12;
  parameter int RESET_OFFSETS = 6;
  parameter real RESET_STEP_PS = 125.0;
  parameter real RESET_LOW_PS = 32000.0;

  // Case timing, in cycles of the slower source
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 16;
  localparam int HOLD_CYCLES = 24;
  localparam int REPORTED_FAILURES = 20;

  // Time precision, which is also the rounding allowance on every phase
  localparam real RESOLUTION = 0.001;

  real hi_period = HI_PERIOD_PS;
  real lo_period = LO_PERIOD_PS;
  int offset_steps = OFFSET_STEPS;
  int select_positions = SELECT_POSITIONS;
  int switch_cycles = SWITCH_CYCLES;
  int reset_offsets = RESET_OFFSETS;
  real reset_step = RESET_STEP_PS;
  real reset_low = RESET_LOW_PS;
  real slow_period;
  real limit;
  real deadline;

  logic mem_hi_clk = 1'b0;
  logic mem_lo_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic ch_rst_n = 1'b0;
  logic select_lo = 1'b0;
  wire ch_clk;
  wire lo_active;

  clock_switch dut (
    .mem_hi_clk (mem_hi_clk),
    .mem_lo_clk (mem_lo_clk),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .ch_rst_n   (ch_rst_n),
    .select_lo  (select_lo),
    .ch_clk     (ch_clk),
    .lo_active  (lo_active)
  );

  // Clear the select as the transfer engine does, three ch_clk edges after
  // ch_rst_n falls, so that a reset returns the switch to full rate
  logic [2:0] engine_reset_stages;

  always @(posedge ch_clk) begin
    if (engine_reset_stages[2] === 1'b0) select_lo <= 1'b0;
    engine_reset_stages <= {engine_reset_stages[1:0], ch_rst_n};
  end

  // Record ch_clk, lo_active and the source rising edges
  bit recording = 1'b0;
  realtime ch_times[$];
  logic ch_levels[$];
  realtime hi_rises[$];
  realtime lo_rises[$];
  realtime active_times[$];
  logic active_levels[$];
  logic active_at_release;

  always @(ch_clk) begin
    if (recording) begin
      ch_times.push_back($realtime);
      ch_levels.push_back(ch_clk);
    end
  end

  always @(posedge mem_hi_clk) begin
    if (recording) hi_rises.push_back($realtime);
  end

  always @(posedge mem_lo_clk) begin
    if (recording) lo_rises.push_back($realtime);
  end

  always @(lo_active) begin
    if (recording) begin
      active_times.push_back($realtime);
      active_levels.push_back(lo_active);
    end
  end

  // Current case
  int case_count = 0;
  real case_offset;
  real case_position;
  string case_anchor;
  string case_reset = "";
  realtime release_time;
  realtime up_time;
  realtime down_time;
  realtime stop_time;

  // Results over every case
  int failures = 0;
  int pulse_count = 0;
  int switch_count = 0;
  real shortest [3][2];
  real shortest_phase = 1.0e30;
  string shortest_where;
  real case_shortests[$];
  real shortest_gap [2];
  string shortest_gap_where [2];
  real longest_lock [2];
  int reset_case_count = 0;
  real reset_shortest [2];
  string reset_shortest_where [2];
  string segment_names [3] = '{"before the switch", "after select_lo 0->1", "after select_lo 1->0"};
  string level_names [2] = '{"low", "high"};

  function automatic real on_grid(real value);
    return $floor(value / RESOLUTION + 0.5) * RESOLUTION;
  endfunction

  function automatic real wrap(real value, real period);
    return on_grid(value - period * $floor(value / period));
  endfunction

  // Times are on the precision grid, so half a step settles which window an edge falls in
  function automatic bit in_window(realtime time_ps, realtime start, realtime stop);
    return time_ps >= start - RESOLUTION / 2.0 && time_ps < stop - RESOLUTION / 2.0;
  endfunction

  function automatic string case_name();
    if (case_reset != "") begin
      return $sformatf("case %0d, offset %.3f ps, %s", case_count, case_offset, case_reset);
    end
    return $sformatf("case %0d, offset %.3f ps, select %.3f ps after a mem_hi_clk rise, %s switch anchored",
                     case_count, case_offset, case_position, case_anchor);
  endfunction

  function automatic void fail(string message);
    failures++;
    if (failures <= REPORTED_FAILURES) begin
      $error("clock_switch_tb: %s (%s)", message, case_name());
    end
  endfunction

  // Measure every phase between two recorded ch_clk edges
  function automatic void check_phases(output real case_shortest);
    case_shortest = 1.0e30;
    for (int index = 0; index < ch_levels.size(); index++) begin
      if (ch_levels[index] !== 1'b0 && ch_levels[index] !== 1'b1) begin
        fail($sformatf("ch_clk unknown (%b) at %.3f ns", ch_levels[index], ch_times[index] / 1000.0));
      end
    end
    for (int index = 1; index < ch_levels.size(); index++) begin
      real width;
      int level;
      int segment;

      // Two records of one level mean a pulse of zero width between them
      if (ch_levels[index] === ch_levels[index - 1]) begin
        width = 0.0;
        level = ch_levels[index] === 1'b1 ? 0 : 1;
      end else begin
        width = on_grid(ch_times[index] - ch_times[index - 1]);
        level = ch_levels[index - 1] === 1'b1 ? 1 : 0;
      end
      segment = ch_times[index - 1] < up_time ? 0 : ch_times[index - 1] < down_time ? 1 : 2;
      pulse_count++;
      if (width < shortest[segment][level]) shortest[segment][level] = width;
      if (width < case_shortest) case_shortest = width;
      if (width < shortest_phase) begin
        shortest_phase = width;
        shortest_where = $sformatf("%s phase %s at %.3f ns, %s", level_names[level], segment_names[segment],
                                   ch_times[index - 1] / 1000.0, case_name());
      end
      if (width < limit) begin
        fail($sformatf("short ch_clk %s phase of %.3f ps %s at %.3f ns", level_names[level], width,
                       segment_names[segment], ch_times[index - 1] / 1000.0));
      end
    end
  endfunction

  // Find the edge from which ch_clk rises exactly with the given source up to the window end
  function automatic void check_follow(string source, realtime rises[$], real period, realtime start,
                                       realtime stop, int direction, output realtime lock);
    realtime edges[$];
    realtime source_edges[$];
    int edge_index;
    int source_index;
    int matched;

    for (int index = 1; index < ch_levels.size(); index++) begin
      if (ch_levels[index] === 1'b1 && ch_levels[index - 1] === 1'b0 &&
          in_window(ch_times[index], start, stop)) begin
        edges.push_back(ch_times[index]);
      end
    end
    foreach (rises[index]) begin
      if (in_window(rises[index], start, stop)) source_edges.push_back(rises[index]);
    end

    // Match rising edges one for one back from the window end
    edge_index = edges.size() - 1;
    source_index = source_edges.size() - 1;
    while (edge_index >= 0 && source_index >= 0 &&
           edges[edge_index] - source_edges[source_index] <= RESOLUTION &&
           source_edges[source_index] - edges[edge_index] <= RESOLUTION) begin
      edge_index--;
      source_index--;
    end
    matched = edges.size() - 1 - edge_index;
    lock = matched > 0 ? edges[edge_index + 1] : stop;

    if (matched < 4 || lock - start > deadline) begin
      fail($sformatf("ch_clk does not follow %s within %0d cycles from %.3f ns (%0d matching rises from %.3f ns)",
                     source, switch_cycles, start / 1000.0, matched, lock / 1000.0));
    end
    if (direction >= 0 && lock - start > longest_lock[direction]) longest_lock[direction] = lock - start;

    // Every high phase from then on must be the source's own
    for (int index = 1; index < ch_levels.size(); index++) begin
      if (ch_levels[index] === 1'b0 && ch_levels[index - 1] === 1'b1 && ch_times[index - 1] >= lock &&
          in_window(ch_times[index], start, stop)) begin
        real width = on_grid(ch_times[index] - ch_times[index - 1]);
        if (width - period / 2.0 > RESOLUTION || period / 2.0 - width > RESOLUTION) begin
          fail($sformatf("ch_clk does not follow %s, high phase of %.3f ps at %.3f ns", source, width,
                         ch_times[index - 1] / 1000.0));
        end
      end
    end
  endfunction

  // The low phase that ends at the first edge of the new source
  function automatic void note_gap(int direction, realtime lock);
    for (int index = 1; index < ch_levels.size(); index++) begin
      if (ch_times[index] == lock && ch_levels[index] === 1'b1 && ch_levels[index - 1] === 1'b0) begin
        real gap = on_grid(ch_times[index] - ch_times[index - 1]);
        if (gap < shortest_gap[direction]) begin
          shortest_gap[direction] = gap;
          shortest_gap_where[direction] = case_name();
        end
      end
    end
  endfunction

  // lo_active must change once, to the new source, after ch_clk runs on it and within the deadline
  function automatic void check_active(logic expected, realtime start, realtime stop, realtime lock);
    int changes = 0;
    realtime changed = 0.0;
    logic level = 1'bx;

    foreach (active_times[index]) begin
      if (in_window(active_times[index], start, stop)) begin
        changes++;
        changed = active_times[index];
        level = active_levels[index];
      end
    end
    if (changes == 0) begin
      fail($sformatf("lo_active did not change to %b between %.3f and %.3f ns", expected, start / 1000.0,
                     stop / 1000.0));
    end else if (changes > 1 || level !== expected) begin
      fail($sformatf("lo_active changed %0d times between %.3f and %.3f ns and ended at %b, not once to %b",
                     changes, start / 1000.0, stop / 1000.0, level, expected));
    end else if (changed < lock) begin
      fail($sformatf("lo_active changed to %b at %.3f ns, before ch_clk ran on the new source at %.3f ns",
                     expected, changed / 1000.0, lock / 1000.0));
    end else if (changed - start > deadline) begin
      fail($sformatf("lo_active changed to %b at %.3f ns, more than %0d cycles after the select",
                     expected, changed / 1000.0, switch_cycles));
    end
  endfunction

  // Clear the records and hold the switch in reset with the select at 0
  function automatic void start_case();
    ch_times.delete();
    ch_levels.delete();
    hi_rises.delete();
    lo_rises.delete();
    active_times.delete();
    active_levels.delete();
    ch_rst_n = 1'b0;
    select_lo = 1'b0;
  endfunction

  // Run both sources to the end of the case, mem_hi_clk rising at the anchor and mem_lo_clk at the offset from it
  task automatic run_sources(realtime start, realtime anchor, real offset);
    realtime hi_first = on_grid(anchor - hi_period * $floor((anchor - start) / hi_period));
    realtime lo_first = on_grid(anchor + offset - lo_period * $floor((anchor + offset - start) / lo_period));

    if (hi_first - start < RESOLUTION) hi_first = on_grid(hi_first + hi_period);
    if (lo_first - start < RESOLUTION) lo_first = on_grid(lo_first + lo_period);
    fork
      begin
        #(hi_first - $realtime);
        while ($realtime < stop_time) begin
          mem_hi_clk = 1'b1;
          #(hi_period / 2.0) mem_hi_clk = 1'b0;
          #(hi_period / 2.0);
        end
      end
      begin
        #(lo_first - $realtime);
        while ($realtime < stop_time) begin
          mem_lo_clk = 1'b1;
          #(lo_period / 2.0) mem_lo_clk = 1'b0;
          #(lo_period / 2.0);
        end
      end
    join
  endtask

  task automatic run_case(real offset, real position, bit anchor_down);
    realtime start = $realtime;
    realtime anchor;
    realtime hi_lock;
    realtime lo_lock;
    realtime reset_lock;
    real case_shortest;
    int hold_steps = $rtoi($ceil(HOLD_CYCLES * slow_period / hi_period));

    case_count++;
    case_offset = offset;
    case_position = position;
    case_anchor = anchor_down ? "1->0" : "0->1";

    // Place both selects on mem_hi_clk's grid, and the anchored one where mem_lo_clk rises at the offset
    release_time = on_grid(start + RESET_CYCLES * slow_period);
    anchor = on_grid(release_time + SETTLE_CYCLES * slow_period + (anchor_down ? hold_steps * hi_period : 0.0));
    up_time = on_grid(anchor + position - (anchor_down ? hold_steps * hi_period : 0.0));
    down_time = on_grid(up_time + hold_steps * hi_period);
    stop_time = on_grid(down_time + hold_steps * hi_period);

    start_case();

    // Run both sources, release the reset and switch both ways
    fork
      run_sources(start, anchor, offset);
      begin
        #(release_time - $realtime);
        ch_rst_n = 1'b1;
        active_at_release = lo_active;
        recording = 1'b1;
        #(up_time - $realtime) select_lo = 1'b1;
        #(down_time - $realtime) select_lo = 1'b0;
        #(stop_time - $realtime) recording = 1'b0;
      end
    join

    // Check the phases, the source followed and lo_active in each part of the case
    check_phases(case_shortest);
    check_follow("mem_hi_clk", hi_rises, hi_period, release_time, up_time, -1, reset_lock);
    check_follow("mem_lo_clk", lo_rises, lo_period, up_time, down_time, 0, lo_lock);
    check_follow("mem_hi_clk", hi_rises, hi_period, down_time, stop_time, 1, hi_lock);
    note_gap(0, lo_lock);
    note_gap(1, hi_lock);
    if (active_at_release !== 1'b0) begin
      fail($sformatf("lo_active is %b at the reset release", active_at_release));
    end
    foreach (active_times[index]) begin
      if (in_window(active_times[index], release_time, up_time)) begin
        fail($sformatf("lo_active changed to %b at %.3f ns before the switch", active_levels[index],
                       active_times[index] / 1000.0));
      end
    end
    check_active(1'b1, up_time, down_time, lo_lock);
    check_active(1'b0, down_time, stop_time, hi_lock);
    switch_count += 2;
    case_shortests.push_back(case_shortest);
  endtask

  // Switch one way and assert ch_rst_n at a given time from the select change
  task automatic run_reset_case(real offset, real reset_delay, bit to_lo);
    realtime start = $realtime;
    realtime select_time;
    realtime reset_fall;
    realtime reset_rise;
    realtime hi_lock;
    real case_shortest;
    int hold_steps = $rtoi($ceil(HOLD_CYCLES * slow_period / hi_period));
    int direction = to_lo ? 0 : 1;

    case_count++;
    reset_case_count++;
    case_offset = offset;
    case_reset = $sformatf("ch_rst_n falls %.3f ps after select_lo %s", reset_delay, to_lo ? "0->1" : "1->0");

    // Place the select change on mem_hi_clk's grid, with mem_lo_clk rising at the offset from it
    release_time = on_grid(start + RESET_CYCLES * slow_period);
    up_time = on_grid(release_time + SETTLE_CYCLES * slow_period);
    select_time = to_lo ? up_time : on_grid(up_time + hold_steps * hi_period);
    down_time = to_lo ? 1.0e30 : select_time;
    reset_fall = on_grid(select_time + reset_delay);
    reset_rise = on_grid(reset_fall + reset_low);
    stop_time = on_grid(reset_rise + HOLD_CYCLES * slow_period);

    start_case();

    // Run both sources, release the reset, switch and reset again
    fork
      run_sources(start, select_time, offset);
      begin
        #(release_time - $realtime);
        ch_rst_n = 1'b1;
        recording = 1'b1;
        #(up_time - $realtime) select_lo = 1'b1;
        if (!to_lo) begin
          #(select_time - $realtime) select_lo = 1'b0;
        end
        #(stop_time - $realtime) recording = 1'b0;
      end
      begin
        #(reset_fall - $realtime) ch_rst_n = 1'b0;
        #(reset_rise - $realtime) ch_rst_n = 1'b1;
      end
    join

    // Check every phase, and that ch_clk runs on mem_hi_clk from the reset to the end
    check_phases(case_shortest);
    check_follow("mem_hi_clk", hi_rises, hi_period, reset_fall, stop_time, -1, hi_lock);
    if (lo_active !== 1'b0) begin
      fail($sformatf("lo_active is %b at the end, after the reset", lo_active));
    end
    if (case_shortest < reset_shortest[direction]) begin
      reset_shortest[direction] = case_shortest;
      reset_shortest_where[direction] = case_name();
    end
    switch_count++;
    case_shortests.push_back(case_shortest);
    case_reset = "";
  endtask

  real offsets[$];

  // Add an offset once, wrapped into one mem_hi_clk period
  function automatic void add_offset(real value);
    real offset = wrap(value, hi_period);
    if (hi_period - offset < RESOLUTION / 2.0) offset = 0.0;
    foreach (offsets[index]) begin
      if (offsets[index] - offset < RESOLUTION / 2.0 && offset - offsets[index] < RESOLUTION / 2.0) return;
    end
    offsets.push_back(offset);
  endfunction

  initial begin
    real coincident [4];
    int shortest_cases;

    void'($value$plusargs("hi_ps=%f", hi_period));
    void'($value$plusargs("lo_ps=%f", lo_period));
    void'($value$plusargs("offset_steps=%d", offset_steps));
    void'($value$plusargs("select_positions=%d", select_positions));
    void'($value$plusargs("switch_cycles=%d", switch_cycles));
    void'($value$plusargs("reset_offsets=%d", reset_offsets));
    void'($value$plusargs("reset_step_ps=%f", reset_step));
    void'($value$plusargs("reset_low_ps=%f", reset_low));
    if (hi_period <= 0.0 || lo_period <= 0.0 || offset_steps < 1 || select_positions < 1 || switch_cycles < 1 ||
        reset_offsets < 1 || reset_step <= 0.0 || reset_low <= 0.0) begin
      $fatal(1, "clock_switch_tb: bad settings, periods %f and %f ps, %0d offsets, %0d positions",
             hi_period, lo_period, offset_steps, select_positions);
    end
    slow_period = hi_period > lo_period ? hi_period : lo_period;
    limit = (hi_period < lo_period ? hi_period : lo_period) / 2.0 - RESOLUTION;
    deadline = switch_cycles * slow_period;
    foreach (shortest[segment, level]) shortest[segment][level] = 1.0e30;
    foreach (shortest_gap[direction]) shortest_gap[direction] = 1.0e30;
    foreach (longest_lock[direction]) longest_lock[direction] = 0.0;
    foreach (reset_shortest[direction]) reset_shortest[direction] = 1.0e30;

    // Sweep offsets over one mem_hi_clk period, and add edges that meet or miss by one step
    for (int step = 0; step < offset_steps; step++) add_offset(step * hi_period / offset_steps);
    coincident = '{0.0, hi_period / 2.0, hi_period - lo_period / 2.0, hi_period / 2.0 - lo_period / 2.0};
    foreach (coincident[index]) begin
      add_offset(coincident[index] - RESOLUTION);
      add_offset(coincident[index]);
      add_offset(coincident[index] + RESOLUTION);
    end
    offsets.sort();

    $display("clock_switch_tb: periods mem_hi_clk %.3f ps, mem_lo_clk %.3f ps, scan_mode 0", hi_period, lo_period);
    $display("clock_switch_tb: phase limit %.3f ps, switch deadline %0d cycles (%.3f ns)", limit, switch_cycles,
             deadline / 1000.0);
    $display("clock_switch_tb: %0d offsets of mem_lo_clk, %0d select positions, both switches anchored",
             offsets.size(), select_positions);

    // Run every case, one offset at a time
    foreach (offsets[index]) begin
      for (int anchor_down = 0; anchor_down < 2; anchor_down++) begin
        for (int position = 0; position < select_positions; position++) begin
          run_case(offsets[index], on_grid(position * hi_period / select_positions), anchor_down[0]);
        end
      end
      $display("clock_switch_tb: offset %0d of %0d (%.3f ps) done, %0d cases, %0d failures, shortest phase %.3f ps",
               index + 1, offsets.size(), offsets[index], case_count, failures, shortest_phase);
    end

    // Assert ch_rst_n across each switch, from two mem_hi_clk periods before the
    // select change to the switch deadline after it, at several mem_lo_clk phases
    $display("clock_switch_tb: reset sweep, %0d offsets, ch_rst_n low %.3f ns, steps of %.3f ps", reset_offsets,
             reset_low / 1000.0, reset_step);
    for (int step = 0; step < reset_offsets; step++) begin
      real offset = wrap(step * hi_period / reset_offsets + lo_period / 7.0, hi_period);
      for (int to_lo = 1; to_lo >= 0; to_lo--) begin
        for (real delay = -2.0 * hi_period; delay <= deadline + RESOLUTION / 2.0; delay += reset_step) begin
          run_reset_case(offset, on_grid(delay), to_lo[0]);
        end
      end
      $display("clock_switch_tb: reset offset %0d of %0d (%.3f ps) done, %0d reset cases, %0d failures", step + 1,
               reset_offsets, offset, reset_case_count, failures);
    end

    // Report the figures
    shortest_cases = 0;
    foreach (case_shortests[index]) begin
      if (case_shortests[index] <= shortest_phase + RESOLUTION / 2.0) shortest_cases++;
    end
    foreach (segment_names[segment]) begin
      $display("clock_switch_tb: shortest phase %s: high %.3f ps, low %.3f ps", segment_names[segment],
               shortest[segment][1], shortest[segment][0]);
    end
    foreach (shortest_gap[direction]) begin
      if (shortest_gap_where[direction] == "") begin
        $display("clock_switch_tb: no handover gap %s", segment_names[direction + 1]);
      end else begin
        $display("clock_switch_tb: shortest handover gap %s: %.3f ps (%s)", segment_names[direction + 1],
                 shortest_gap[direction], shortest_gap_where[direction]);
      end
    end
    $display("clock_switch_tb: slowest switch to mem_lo_clk %.3f ns, to mem_hi_clk %.3f ns", longest_lock[0] / 1000.0,
             longest_lock[1] / 1000.0);
    $display("clock_switch_tb: shortest phase %.3f ps, first as the %s, reached in %0d of %0d cases",
             shortest_phase, shortest_where, shortest_cases, case_count);
    foreach (reset_shortest[direction]) begin
      $display("clock_switch_tb: shortest phase with ch_rst_n in a switch %s: %.3f ps (%s)",
               direction == 0 ? "to mem_lo_clk" : "to mem_hi_clk", reset_shortest[direction],
               reset_shortest_where[direction]);
    end
    $display("clock_switch_tb: %0d reset cases, steps of %.3f ps over %.3f ns, %0d offsets", reset_case_count,
             reset_step, (deadline + 2.0 * hi_period) / 1000.0, reset_offsets);
    $display("clock_switch_tb: %0d cases, %0d switches, %0d phases measured", case_count, switch_count, pulse_count);
    if (failures > 0) begin
      $fatal(1, "clock_switch_tb: FAIL, %0d failures in %0d cases, shortest ch_clk phase %.3f ps, limit %.3f ps",
             failures, case_count, shortest_phase, limit);
    end
    if (case_count == 0 || pulse_count == 0) begin
      $fatal(1, "clock_switch_tb: FAIL, nothing was measured");
    end
    $display("clock_switch_tb: PASS, %0d cases, shortest ch_clk phase %.3f ps, limit %.3f ps", case_count,
             shortest_phase, limit);
    $finish;
  end

endmodule
