// Memory port monitor for one channel
`timescale 1ns/1fs
module top_port_monitor #(
  parameter int CHANNEL = 0
) (
  input logic         mem_clk,
  input logic         rst_n,
  input logic         core_rst_n,
  input logic         armed,
  input logic         cmd_valid,
  input logic         cmd_ready,
  input logic         cmd_write,
  input logic [2:0]   cmd_id,
  input logic [27:0]  cmd_addr,
  input logic         wdata_valid,
  input logic         wdata_ready,
  input logic [255:0] wdata,
  input logic         rdata_valid,
  input logic [2:0]   rdata_id,
  input logic         wdone,
  input logic         rate,
  input logic         rate_ack
);

  import top_bench_pkg::*;

  bit        fill_busy [8] = '{default: 0};
  bit [27:0] fill_address [8];
  int        fill_beats [8];
  int        fill_epoch [8];
  bit [27:0] open_writes[$];
  int        open_write_epochs[$];
  bit [27:0] writes_without_data[$];
  bit [255:0] beats[$];
  bit        last_rate = 0;
  int        edges_since_reset = 0;

  bit [27:0] reissue_fills[$];
  bit [27:0] reissue_writes[$];
  bit        first_after_reset = 1;

  function automatic string name();
    return $sformatf("mem%0d", CHANNEL);
  endfunction

  // Record what a channel reset leaves unfinished
  always @(negedge rst_n) begin
    if (armed && core_rst_n) begin
      foreach (fill_busy[id]) begin
        if (fill_busy[id] && fill_epoch[id] == core_epoch) begin
          reissue_fills.push_back(fill_address[id]);
          reissues_recorded[CHANNEL]++;
        end
      end
      foreach (open_writes[index]) begin
        if (open_write_epochs[index] == core_epoch) begin
          reissue_writes.push_back(open_writes[index]);
          reissues_recorded[CHANNEL]++;
        end
      end
    end
    foreach (fill_busy[id]) fill_busy[id] = 0;
    open_writes.delete();
    open_write_epochs.delete();
    writes_without_data.delete();
    beats.delete();
    first_after_reset = 1;
    edges_since_reset = 0;
    last_rate = 0;
  end

  // Forget reissues that a core reset cancels
  always @(negedge core_rst_n) begin
    reissue_fills.delete();
    reissue_writes.delete();
  end

  always @(posedge mem_clk) begin
    reissue_expected[CHANNEL] = reissue_fills.size() + reissue_writes.size();
    writes_in_flight[CHANNEL] = open_writes.size();
    fills_in_flight[CHANNEL] = 0;
    foreach (fill_busy[id]) if (fill_busy[id]) fills_in_flight[CHANNEL]++;

    if (rst_n) begin
      edges_since_reset++;

      // Check the rate request
      if (rate !== last_rate && edges_since_reset > 1) begin
        rate_changes_seen[CHANNEL]++;
        check_count++;
        note($sformatf("%s rate %b", name(), rate));
        if ($isunknown(rate) || !rate_allowed[CHANNEL][rate]) begin
          fail($sformatf("%s rate changed to %b, not requested", name(), rate));
        end
      end
      last_rate = rate;

      // Take a command
      if (cmd_valid === 1'b1 && cmd_ready === 1'b1) begin
        check_count++;
        if (cmd_write) begin
          writes_seen[CHANNEL]++;
          foreach (reissue_writes[index]) begin
            if (reissue_writes[index] == cmd_addr) begin
              reissue_writes.delete(index);
              break;
            end
          end
          open_writes.push_back(cmd_addr);
          open_write_epochs.push_back(core_epoch);
          writes_without_data.push_back(cmd_addr);
        end else begin
          fills_seen[CHANNEL]++;
          fills_total[CHANNEL]++;
          base_check(CHANNEL, cmd_addr, "fill");
          if (first_after_reset && reissue_writes.size() != 0) begin
            fail($sformatf("%s fill issued after ch_rst_n ahead of the unfinished write-back", name()));
          end
          foreach (reissue_fills[index]) begin
            if (reissue_fills[index] == cmd_addr) begin
              reissue_fills.delete(index);
              break;
            end
          end
          fill_busy[cmd_id] = 1;
          fill_address[cmd_id] = cmd_addr;
          fill_beats[cmd_id] = 0;
          fill_epoch[cmd_id] = core_epoch;
        end
        first_after_reset = 0;
      end

      // Check a whole write-back line against the reference
      if (wdata_valid === 1'b1 && wdata_ready === 1'b1) beats.push_back(wdata);
      if (writes_without_data.size() != 0 && beats.size() >= 2) begin
        check_writeback(CHANNEL, writes_without_data[0], {beats[1], beats[0]});
        writebacks_checked[CHANNEL]++;
        void'(writes_without_data.pop_front());
        void'(beats.pop_front());
        void'(beats.pop_front());
      end

      // Follow fills and write-backs to their end
      if (rdata_valid === 1'b1 && fill_busy[rdata_id]) begin
        fill_beats[rdata_id]++;
        if (fill_beats[rdata_id] == 2) fill_busy[rdata_id] = 0;
      end
      if (wdone === 1'b1 && open_writes.size() != 0) begin
        void'(open_writes.pop_front());
        void'(open_write_epochs.pop_front());
      end
    end
  end

  // Check every phase of the forwarded clock and its period at each rate
  realtime last_edge = 0.0;
  realtime last_rise = 0.0;
  realtime window_start = 0.0;
  bit window_open = 1;
  int good_periods = 0;
  logic clock_seen = 1'bx;
  realtime phase;
  realtime period;
  real expected;
  bit exact;

  always @(rate_ack or negedge rst_n) begin
    window_open = 1;
    window_start = $realtime;
    good_periods = 0;
  end

  always @(posedge rst_n) window_start = $realtime;

  always @(mem_clk) begin
    if ((mem_clk === 1'b0 || mem_clk === 1'b1) && mem_clk !== clock_seen) begin
      if (armed && (clock_seen === 1'b0 || clock_seen === 1'b1)) begin
        phase = $realtime - last_edge;
        check_count++;
        if (phase < min_phase_ns[CHANNEL]) min_phase_ns[CHANNEL] = phase;
        if (phase < HI_HALF_NS - 0.000001) begin
          fail($sformatf("%s %s phase of %0.6f ns", name(), mem_clk ? "low" : "high", phase));
        end
      end
      if (mem_clk === 1'b1) begin
        period = $realtime - last_rise;
        expected = (rst_n && rate_ack) ? LO_PERIOD_NS : HI_PERIOD_NS;
        if (armed && last_rise > 0.0) begin
          exact = period > expected - 0.00001 && period < expected + 0.00001;
          if (window_open) begin
            good_periods = exact ? good_periods + 1 : 0;
            if (good_periods >= 4) window_open = 0;
          end else if (!exact) begin
            fail($sformatf("%s period of %0.6f ns at rate_ack %b outside a rate change", name(),
                           period, rate_ack));
          end
        end
        last_rise = $realtime;
      end
      last_edge = $realtime;
      clock_seen = mem_clk;
    end
  end

  // Check that the clock settles after a rate change or a reset
  initial begin
    forever begin
      #10;
      if (armed && window_open && rst_n && $realtime - window_start > 80.0) begin
        fail($sformatf("%s clock not at rate %b 80 ns after a change", name(), rate_ack));
        window_open = 0;
      end
    end
  end

endmodule
