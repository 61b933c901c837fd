// Bias table reference model
package btc_ref_pkg;

  typedef logic [511:0] line_t;
  typedef logic [27:0]  line_address_t;
  typedef logic [45:0]  channel_word_t;

  // Response status codes
  localparam logic [1:0] STATUS_DONE        = 2'd0;
  localparam logic [1:0] STATUS_UNSUPPORTED = 2'd1;
  localparam logic [1:0] STATUS_SEQUENCE    = 2'd2;

  // Channel command codes
  localparam logic [3:0] COMMAND_FLIP     = 4'd0;
  localparam logic [3:0] COMMAND_SET_RATE = 4'd1;
  localparam logic [3:0] COMMAND_SET_BASE = 4'd2;

  // Request sources
  localparam logic [1:0] SOURCE_HOST0 = 2'd0;
  localparam logic [1:0] SOURCE_HOST1 = 2'd1;
  localparam logic [1:0] SOURCE_DEV0  = 2'd2;
  localparam logic [1:0] SOURCE_DEV1  = 2'd3;

  // Lane limits
  localparam int HOST_LANE_DEPTH   = 32;
  localparam int DEVICE_LANE_DEPTH = 256;

  // Starting content of every line in memory. Both the memory model and the reference read it, so a
  // line that was never written has the same bits on each side.
  function automatic line_t initial_line(line_address_t address);
    line_t line;
    logic [63:0] state;
    state = {36'h9e3779b97, address} ^ 64'hd1b5_4a32_d192_ed03;
    for (int word = 0; word < 8; word++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      line[word*64 +: 64] = state;
    end
    return line;
  endfunction

  // Page fields
  function automatic logic [1:0] page_channel(logic [23:0] page);
    return page[10:9];
  endfunction

  function automatic logic [21:0] channel_page(logic [23:0] page);
    return {page[23:11], page[8:0]};
  endfunction

  function automatic logic [23:0] full_page(logic [21:0] page, logic [1:0] channel);
    return {page[21:9], channel, page[8:0]};
  endfunction

  function automatic logic [12:0] page_line(logic [21:0] page);
    return page[21:9];
  endfunction

  function automatic logic [5:0] page_set(logic [21:0] page);
    return page[14:9];
  endfunction

  function automatic line_address_t line_address(logic [14:0] base, logic [12:0] line);
    return {base, line};
  endfunction

  // Channel words
  function automatic channel_word_t make_word(logic command, logic flag, logic [15:0] handle,
                                              logic [3:0] opcode, logic [1:0] source, logic [21:0] page);
    return {command, flag, handle, opcode, source, page};
  endfunction

  function automatic channel_word_t flip_word(logic [21:0] page, logic new_bias, logic [7:0] number);
    return make_word(1'b1, new_bias, {8'd0, number}, COMMAND_FLIP, 2'd0, page);
  endfunction

  function automatic channel_word_t set_rate_word(logic rate);
    return make_word(1'b1, 1'b0, 16'd0, COMMAND_SET_RATE, 2'd0, {21'd0, rate});
  endfunction

  function automatic channel_word_t set_base_word(logic [14:0] base);
    return make_word(1'b1, 1'b0, 16'd0, COMMAND_SET_BASE, 2'd0, {7'd0, base});
  endfunction

  // Overlay the result bits on a request word to form its response
  function automatic channel_word_t response_word(channel_word_t request, logic bias, logic miss,
                                                  logic fill, logic writeback, logic rate);
    channel_word_t response;
    response = request;
    response[21:17] = {rate, writeback, fill, miss, bias};
    return response;
  endfunction

  function automatic string describe_word(channel_word_t word);
    return $sformatf("cmd=%0d flag=%0d handle=%04h op=%0d src=%0d page=%06h",
                     word[45], word[44], word[43:28], word[27:24], word[23:22], word[21:0]);
  endfunction

  // Top request and response words
  function automatic logic [43:0] top_request(logic [3:0] opcode, logic [15:0] tag, logic [23:0] page);
    return {opcode, tag, page};
  endfunction

  // Note that the bias is kept for a sequence mismatch, because the request is still looked up.
  function automatic logic [23:0] top_response(logic [15:0] tag, logic bias, logic [1:0] status,
                                               logic [3:0] opcode, logic miss);
    return {miss, opcode, status, (status == STATUS_UNSUPPORTED) ? 1'b0 : bias, tag};
  endfunction

  // Device lane sequence count
  class device_sequence;
    logic [7:0] count;

    function new();
      count = 8'd0;
    endfunction

    function void reset();
      count = 8'd0;
    endfunction

    // Take one accepted request and give its sequence number and status
    function void accept(logic [15:0] tag, logic [3:0] opcode, output logic [7:0] sequence_number,
                         output logic [1:0] status);
      sequence_number = count;
      if (opcode != 4'd0) begin
        status = STATUS_UNSUPPORTED;
      end else if (tag[7:0] != count) begin
        status = STATUS_SEQUENCE;
      end else begin
        status = STATUS_DONE;
      end
      count = count + 8'd1;
    endfunction
  endclass

  // Lines in memory, with every committed write kept per line
  class line_store;
    line_t committed[line_address_t];
    line_t history[line_address_t][$];

    function line_t read(line_address_t address);
      if (committed.exists(address)) begin
        return committed[address];
      end
      return initial_line(address);
    endfunction

    function logic read_bit(line_address_t address, logic [8:0] index);
      line_t line;
      line = read(address);
      return line[index];
    endfunction

    function void commit(line_address_t address, line_t line);
      committed[address] = line;
      history[address].push_back(line);
    endfunction

    function int write_count(line_address_t address);
      if (!history.exists(address)) begin
        return 0;
      end
      return history[address].size();
    endfunction

    // True when a write committed at or after position first holds value at index
    function bit written_since(line_address_t address, int first, logic [8:0] index, logic value);
      if (!history.exists(address)) begin
        return 0;
      end
      for (int position = first; position < history[address].size(); position++) begin
        if (history[address][position][index] == value) begin
          return 1;
        end
      end
      return 0;
    endfunction
  endclass

  // Expected answer to one channel word
  typedef enum {
    KIND_LOOKUP,
    KIND_UNSUPPORTED,
    KIND_FLIP,
    KIND_SET_RATE,
    KIND_SET_BASE,
    KIND_IGNORED
  } kind_e;

  typedef struct {
    kind_e          kind;
    channel_word_t  request;
    line_address_t  address;
    logic           bias;
    logic           bias_known;
    logic           writeback;
    int             order;
    realtime        entered_at;
    int             writes_before;
  } expectation_t;

  // One channel's request order. Call enter() for every word that the partition accepts, in the order
  // accepted, and check() for every word that it answers. Flips take effect in the table at entry, so a
  // lookup compares against the bias that was in force at its own place in the order.
  class channel_reference;
    line_t           lines[line_address_t];
    logic [14:0]     base;
    logic [14:0]     earlier_bases[$];
    logic            rate_now;
    logic            rate_known;
    logic            rate_pending[$];
    expectation_t    lookups[logic [17:0]][$];
    expectation_t    commands[$];
    bit              uncertain[logic [36:0]];
    int              entered;
    int              answered;
    int              errors;
    int              unchecked_bias;
    string           name;

    function new(string name = "channel");
      this.name = name;
      base = 15'd0;
      rate_now = 1'b0;
      rate_known = 1'b1;
      entered = 0;
      answered = 0;
      errors = 0;
      unchecked_bias = 0;
    endfunction

    function line_t get_line(line_address_t address);
      if (lines.exists(address)) begin
        return lines[address];
      end
      return initial_line(address);
    endfunction

    function logic get_bias(logic [21:0] page);
      line_t line;
      line = get_line(line_address(base, page_line(page)));
      return line[page[8:0]];
    endfunction

    function int outstanding();
      int total;
      total = commands.size();
      foreach (lookups[key]) begin
        total += lookups[key].size();
      end
      return total;
    endfunction

    function string oldest();
      expectation_t first;
      first.order = -1;
      foreach (commands[index]) begin
        if (first.order < 0 || commands[index].order < first.order) first = commands[index];
      end
      foreach (lookups[key]) begin
        foreach (lookups[key][index]) begin
          if (first.order < 0 || lookups[key][index].order < first.order) first = lookups[key][index];
        end
      end
      if (first.order < 0) begin
        return "none";
      end
      return $sformatf("%s entered at %0.3f ns", describe_word(first.request), first.entered_at);
    endfunction

    function int lookups_outstanding();
      return outstanding() - commands.size();
    endfunction

    // Record a word accepted by the partition
    function expectation_t enter(channel_word_t word, realtime now, int writes_before = 0);
      expectation_t expected;
      logic [21:0] page;
      line_t line;
      page = word[21:0];
      expected.request = word;
      expected.address = line_address(base, page_line(page));
      expected.bias = 1'b0;
      expected.bias_known = 1'b1;
      expected.writeback = 1'b0;
      expected.order = entered;
      expected.entered_at = now;
      expected.writes_before = writes_before;
      entered++;

      if (!word[45]) begin
        if (word[27:24] != 4'd0) begin
          expected.kind = KIND_UNSUPPORTED;
        end else begin
          expected.kind = KIND_LOOKUP;
          expected.bias = get_bias(page);
          expected.bias_known = !uncertain.exists({expected.address, page[8:0]});
        end
        lookups[{word[23:22], word[43:28]}].push_back(expected);
        return expected;
      end

      case (word[27:24])
        COMMAND_FLIP: begin
          expected.kind = KIND_FLIP;
          line = get_line(expected.address);
          expected.bias = word[44];
          expected.writeback = (line[page[8:0]] != word[44]);
          expected.bias_known = !uncertain.exists({expected.address, page[8:0]});
          uncertain.delete({expected.address, page[8:0]});
          line[page[8:0]] = word[44];
          lines[expected.address] = line;
        end
        COMMAND_SET_RATE: begin
          expected.kind = KIND_SET_RATE;
          rate_pending.push_back(page[0]);
        end
        COMMAND_SET_BASE: begin
          expected.kind = KIND_SET_BASE;
          earlier_bases.push_back(base);
          base = page[14:0];
        end
        default: begin
          expected.kind = KIND_IGNORED;
        end
      endcase
      commands.push_back(expected);
      return expected;
    endfunction

    // Check the rate bit of any answer
    function string check_rate(logic rate);
      if (!rate_known) begin
        return "";
      end
      if (rate == rate_now) begin
        return "";
      end
      foreach (rate_pending[index]) begin
        if (rate_pending[index] == rate) begin
          return "";
        end
      end
      return $sformatf("rate bit %0d, rate in force %0d", rate, rate_now);
    endfunction

    // Compare an answer with its expectation; message is empty when it matches
    function string compare(expectation_t expected, channel_word_t response);
      logic bias;
      logic miss;
      logic fill;
      logic writeback;
      string message;
      {writeback, fill, miss, bias} = response[20:17];

      if (response[45:22] != expected.request[45:22] || response[16:0] != expected.request[16:0]) begin
        return $sformatf("echoed fields differ from the request %s", describe_word(expected.request));
      end
      message = check_rate(response[21]);
      if (message != "") begin
        return message;
      end

      case (expected.kind)
        KIND_LOOKUP: begin
          if (expected.bias_known && bias != expected.bias) begin
            return $sformatf("bias %0d, expected %0d", bias, expected.bias);
          end
          if (writeback) begin
            return "write-back bit set on a lookup";
          end
          if (fill && !miss) begin
            return "fill bit set on a hit";
          end
        end
        KIND_UNSUPPORTED: begin
          if (response[20:17] != 4'b0000) begin
            return $sformatf("unsupported opcode answered with result bits %04b", response[20:17]);
          end
        end
        KIND_FLIP: begin
          if (expected.bias_known && writeback != expected.writeback) begin
            return $sformatf("write-back bit %0d, expected %0d", writeback, expected.writeback);
          end
        end
        default: begin
          if (response[20:18] != 3'b000) begin
            return $sformatf("command answered with miss, fill, write-back %03b", response[20:18]);
          end
        end
      endcase
      return "";
    endfunction

    // Match an answer. Lookups are matched by source and handle, commands in order.
    function string check(channel_word_t response, output expectation_t matched);
      logic [17:0] key;
      string message;
      int best;
      answered++;

      if (response[45]) begin
        if (commands.size() == 0) begin
          errors++;
          return $sformatf("%s: unexpected command answer %s", name, describe_word(response));
        end
        matched = commands.pop_front();
        message = compare(matched, response);
        if (matched.kind == KIND_SET_RATE) begin
          void'(rate_pending.pop_front());
          if (response[21] != matched.request[0]) begin
            message = $sformatf("set-rate answered with rate %0d, requested %0d", response[21],
                                matched.request[0]);
          end
          rate_now = matched.request[0];
          rate_known = 1'b1;
        end
        if (message != "") begin
          errors++;
          return $sformatf("%s: %s: %s", name, message, describe_word(response));
        end
        return "";
      end

      key = {response[23:22], response[43:28]};
      if (!lookups.exists(key) || lookups[key].size() == 0) begin
        errors++;
        return $sformatf("%s: answer with no request (lost, repeated or stale) %s", name,
                         describe_word(response));
      end

      // Take the oldest entry that matches, so that repeated handles still pair up
      best = -1;
      foreach (lookups[key][index]) begin
        if (best < 0 && compare(lookups[key][index], response) == "") begin
          best = index;
        end
      end
      if (best < 0) begin
        matched = lookups[key][0];
        message = compare(matched, response);
        lookups[key].delete(0);
        if (lookups[key].size() == 0) begin
          lookups.delete(key);
        end
        errors++;
        return $sformatf("%s: %s: %s", name, message, describe_word(response));
      end
      matched = lookups[key][best];
      lookups[key].delete(best);
      if (lookups[key].size() == 0) begin
        lookups.delete(key);
      end
      if (matched.kind == KIND_LOOKUP && !matched.bias_known) begin
        unchecked_bias++;
      end
      return "";
    endfunction

    // Drop everything in flight, as core_rst_n does, which also returns the table base to 0. Pages with
    // flips in flight become uncertain until resync(), and so does the rate when a set-rate was in flight.
    function int flush();
      int dropped;
      dropped = outstanding();
      base = 15'd0;
      earlier_bases.delete();
      foreach (commands[index]) begin
        if (commands[index].kind == KIND_FLIP) begin
          uncertain[{commands[index].address, commands[index].request[8:0]}] = 1'b1;
        end
      end
      if (rate_pending.size() != 0) begin
        rate_known = 1'b0;
      end
      rate_pending.delete();
      commands.delete();
      lookups.delete();
      return dropped;
    endfunction

    // Copy the table to a new base, in the table and in memory, as software does before it moves a
    // table. The copy takes every flip that has entered, which is the bias each page will have once
    // those flips are done. The cache keeps its lines across the set-base, so only a copy makes every
    // lookup's answer independent of which table its line came from.
    function void copy_table(logic [14:0] from, logic [14:0] to, line_store store);
      line_t data;
      for (int line = 0; line < 8192; line++) begin
        data = get_line(line_address(from, 13'(line)));
        lines[line_address(to, 13'(line))] = data;
        store.commit(line_address(to, 13'(line)), data);
      end
    endfunction

    // Take memory as the truth once no write is in flight
    function void resync(line_store store);
      lines.delete();
      foreach (store.committed[address]) begin
        lines[address] = store.committed[address];
      end
      uncertain.delete();
    endfunction

    // Lines where the table and memory differ
    function int compare_memory(line_store store, output string first);
      int differences;
      differences = 0;
      first = "";
      foreach (lines[address]) begin
        if (store.read(address) != lines[address]) begin
          if (differences == 0) begin
            first = $sformatf("line %07h", address);
          end
          differences++;
        end
      end
      foreach (store.committed[address]) begin
        if (!lines.exists(address) && store.committed[address] != initial_line(address)) begin
          if (differences == 0) begin
            first = $sformatf("line %07h", address);
          end
          differences++;
        end
      end
      return differences;
    endfunction
  endclass

endpackage
