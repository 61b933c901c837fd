// Top bench reference model
`timescale 1ns/1fs
package top_bench_pkg;

  localparam real HI_HALF_NS = 0.46875;
  localparam real HI_PERIOD_NS = 0.9375;
  localparam real LO_PERIOD_NS = 1.25;
  localparam int HOST_LIMIT = 32;
  localparam int DEVICE_LIMIT = 256;
  localparam int FLIP_QUEUE_DEPTH = 16;

  // Failure reporting
  int error_count = 0;
  int check_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) begin
      $display("[%0.3f ns] ERROR: %s", $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // Random source, independent of the simulator's own seed
  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'hbf58_476d_1ce4_e5b9);
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit random_chance(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  // Memory of each channel, as its controller model keeps it
  typedef bit [511:0] line_t;
  btc_ref_pkg::line_store memory_store [4];

  function automatic line_t memory_line(int channel, bit [27:0] address);
    return memory_store[channel].read(address);
  endfunction

  // Table base in force and the bases that fills may still carry
  bit [14:0] channel_base [4];
  bit [14:0] allowed_base [4][$];

  function automatic void base_set(int channel, bit [14:0] base);
    channel_base[channel] = base;
    foreach (allowed_base[channel][index]) begin
      if (allowed_base[channel][index] == base) return;
    end
    allowed_base[channel].push_back(base);
  endfunction

  // Hold fills to the current base alone once a base change has had time to arrive
  function automatic void base_retire(int channel);
    allowed_base[channel].delete();
    allowed_base[channel].push_back(channel_base[channel]);
  endfunction

  // While a table moves under traffic, fills on every base since the move stay allowed until the test
  // retires them, because a fill issued before the set-base may be sent after one issued behind it
  bit base_moving [4] = '{0, 0, 0, 0};

  // Accept an address on an allowed base. The first use of the current base retires the older ones.
  function automatic void base_check(int channel, bit [27:0] address, string what);
    bit found = 0;
    foreach (allowed_base[channel][index]) begin
      if (allowed_base[channel][index] == address[27:13]) found = 1;
    end
    if (!found) begin
      fail($sformatf("mem%0d %s address 0x%07h has base 0x%04h, expected 0x%04h",
                     channel, what, address, address[27:13], channel_base[channel]));
    end else if (address[27:13] == channel_base[channel] && !base_moving[channel]) begin
      allowed_base[channel].delete();
      allowed_base[channel].push_back(channel_base[channel]);
    end
  endfunction

  function automatic bit [27:0] line_address(bit [23:0] page);
    return {channel_base[page[10:9]], page[23:11]};
  endfunction

  function automatic bit memory_bias(bit [23:0] page);
    line_t line = memory_line(page[10:9], line_address(page));
    return line[page[8:0]];
  endfunction

  // Keep each page's first bias and every flip after it, in register order
  class page_record;
    bit values[$];
    int done;
  endclass

  page_record pages [bit [23:0]];
  bit [23:0] pending_flips[$];

  function automatic page_record page_of(bit [23:0] page);
    if (!pages.exists(page)) begin
      page_record record = new();
      record.values.push_back(memory_bias(page));
      record.done = 0;
      pages[page] = record;
    end
    return pages[page];
  endfunction

  function automatic int reference_low(bit [23:0] page);
    page_record record = page_of(page);
    return record.done;
  endfunction

  function automatic bit reference_allows(bit [23:0] page, int low, bit value);
    page_record record = page_of(page);
    for (int index = low; index < record.values.size(); index++) begin
      if (record.values[index] == value) return 1;
    end
    return 0;
  endfunction

  function automatic string reference_window(bit [23:0] page, int low);
    page_record record = page_of(page);
    string text = "";
    for (int index = low; index < record.values.size(); index++) begin
      text = {text, $sformatf("%0d", record.values[index])};
    end
    return text;
  endfunction

  function automatic bit reference_last(bit [23:0] page);
    page_record record = page_of(page);
    return record.values[record.values.size() - 1];
  endfunction

  function automatic void reference_flip(bit [23:0] page, bit value);
    page_record record = page_of(page);
    record.values.push_back(value);
    pending_flips.push_back(page);
  endfunction

  function automatic void reference_retract(bit [23:0] page);
    page_record record = page_of(page);
    void'(record.values.pop_back());
    foreach (pending_flips[index]) begin
      if (pending_flips[index] == page) begin
        pending_flips.delete(index);
        break;
      end
    end
  endfunction

  // Close every written flip once the status shows them all done, and check memory
  function automatic void reference_all_done();
    foreach (pending_flips[index]) begin
      page_record record = page_of(pending_flips[index]);
      record.done = record.values.size() - 1;
    end
    foreach (pending_flips[index]) begin
      bit [23:0] page = pending_flips[index];
      check_count++;
      if (memory_bias(page) != reference_last(page)) begin
        fail($sformatf("flip of page 0x%06h reported done but memory holds bias %0d",
                       page, memory_bias(page)));
      end
    end
    pending_flips.delete();
  endfunction

  // Take memory as the truth again once nothing is in flight after core_rst_n
  function automatic void reference_resync();
    foreach (pages[page]) begin
      pages[page].values.push_back(memory_bias(page));
      pages[page].done = pages[page].values.size() - 1;
    end
    pending_flips.delete();
  endfunction

  // Let each page also take what memory holds now, for lookups that straddle a core reset
  function automatic void reference_widen();
    foreach (pages[page]) pages[page].values.push_back(memory_bias(page));
  endfunction

  // Copy a channel's table to a new base as software does before it moves the table, with every flip
  // written so far applied
  function automatic void table_copy(int channel, bit [14:0] to);
    bit [14:0] from = channel_base[channel];
    for (int line = 0; line < 8192; line++) begin
      memory_store[channel].commit({to, 13'(line)}, memory_store[channel].read({from, 13'(line)}));
    end
    foreach (pages[page]) begin
      if (page[10:9] == 2'(channel)) begin
        line_t data = memory_store[channel].read({to, page[23:11]});
        data[page[8:0]] = reference_last(page);
        memory_store[channel].commit({to, page[23:11]}, data);
      end
    end
  endfunction

  // Check that every bit of a written line is a value that its page may hold
  function automatic void check_writeback(int channel, bit [27:0] address, line_t data);
    line_t current = memory_line(channel, address);
    int bad = 0;
    check_count++;
    base_check(channel, address, "write-back");
    for (int index = 0; index < 512; index++) begin
      bit [23:0] page = {address[12:0], 2'(channel), 9'(index)};
      bit good;
      if (pages.exists(page)) begin
        good = reference_allows(page, pages[page].done, data[index]);
      end else begin
        good = data[index] == current[index];
      end
      if (!good) begin
        bad++;
        if (bad <= 3) begin
          fail($sformatf("mem%0d write-back of line 0x%07h sets page 0x%06h to %0d, allowed %s",
                         channel, address, page, data[index],
                         pages.exists(page) ? reference_window(page, pages[page].done)
                                            : $sformatf("%0d", current[index])));
        end
      end
    end
  endfunction

  // Rates that each channel may take next, and the core reset count
  bit rate_allowed [4][2];
  int core_epoch = 0;

  // Memory controller observations, cleared with core_rst_n
  int fills_seen [4] = '{0, 0, 0, 0};
  int writes_seen [4] = '{0, 0, 0, 0};
  int writes_in_flight [4] = '{0, 0, 0, 0};
  int fills_in_flight [4] = '{0, 0, 0, 0};
  int reissue_expected [4] = '{0, 0, 0, 0};
  int rate_changes_seen [4] = '{0, 0, 0, 0};
  int reissues_recorded [4] = '{0, 0, 0, 0};
  int fills_total [4] = '{0, 0, 0, 0};
  int writebacks_checked [4] = '{0, 0, 0, 0};
  real min_phase_ns [4];

endpackage
