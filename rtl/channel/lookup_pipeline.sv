// Lookup pipeline
module lookup_pipeline #(
  parameter int PARKED_LOOKUPS = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         engine_rst_n,
  input  logic         scan_en,

  // Input crossing FIFO
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [45:0]  in_data,
  output logic         accept_hold,

  // Output crossing FIFO
  output logic         out_valid,
  output logic [45:0]  out_data,
  input  logic [5:0]   out_used,

  // Tag store
  output logic         tag_enable,
  output logic         tag_write,
  output logic [5:0]   tag_addr,
  output logic [20:0]  tag_write_data,
  input  logic [20:0]  tag_read_data,

  // Line store
  output logic         line0_enable,
  output logic         line0_write,
  output logic [7:0]   line0_addr,
  output logic [127:0] line0_write_data,
  input  logic [127:0] line0_read_data,
  output logic         line1_enable,
  output logic         line1_write,
  output logic [7:0]   line1_addr,
  output logic [127:0] line1_write_data,
  input  logic [127:0] line1_read_data,

  // Transfer engine
  output logic [14:0]  base,
  output logic         fill_post,
  output logic [2:0]   fill_post_id,
  output logic [12:0]  fill_post_line,
  input  logic [7:0]   id_busy,
  input  logic         beat_valid,
  input  logic [2:0]   beat_id,
  input  logic         beat_index,
  input  logic [255:0] beat_data,
  output logic         wb_post,
  output logic [12:0]  wb_line,
  output logic [511:0] wb_data,
  input  logic         wb_idle,
  input  logic         wb_done,
  output logic         rate_request,
  output logic         rate_value,
  input  logic         rate_done,
  input  logic         rate_paused,
  input  logic         lo_active
);

  localparam logic [2:0] KIND_LOOKUP = 3'd0;
  localparam logic [2:0] KIND_FLIP   = 3'd1;
  localparam logic [2:0] KIND_PASS   = 3'd2;
  localparam logic [2:0] KIND_BASE   = 3'd3;
  localparam logic [2:0] KIND_RATE   = 3'd4;

  localparam int SLOT_COUNT_BITS  = $clog2(PARKED_LOOKUPS + 1);
  localparam int ENTRY_COUNT_BITS = $clog2(PARKED_LOOKUPS + 8);
  localparam int COMMAND_SLOTS    = 4;
  localparam int PARKED_BITS      = 45;

  // Line entries
  logic [7:0]       entry_joinable;
  logic [7:0][12:0] entry_line;
  logic [7:0]       entry_way;
  logic [7:0]       entry_ready;
  logic [1:0]       entries_freed;
  logic [2:0]       alloc_index;
  logic             beat_write;
  logic [5:0]       beat_set;
  logic             beat_way;
  logic             table_tag_write;
  logic [5:0]       table_tag_set;
  logic [20:0]      table_tag_word;

  // Parked requests
  logic             replay_valid;
  logic [2:0]       replay_entry;
  logic [PARKED_BITS-1:0] replay_data;
  logic             slot_freed;
  logic             replay_flip_taken;

  // Flip unit
  logic             flip_line_read;
  logic             flip_line_write;
  logic             flip_write_ram1;
  logic [7:0]       flip_ram0_addr;
  logic [7:0]       flip_ram1_addr;
  logic [127:0]     flip_write_data;
  logic             flip_loaded;
  logic [2:0]       flip_loaded_entry;
  logic             flip_loaded_own;
  logic             flip_done;
  logic             wb_first;
  logic             flip_idle;
  logic             flip_free;
  logic             flip_claimed;
  logic [1:0]       flip_slot;

  // Issue stage
  logic             new_command;
  logic [2:0]       new_kind;
  logic             new_cache;
  logic [12:0]      new_line;
  logic [7:0]       entry_match;
  logic             entry_matched;
  logic [2:0]       entry_match_index;
  logic             new_member;
  logic [2:0]       new_entry;
  logic             new_follower;
  logic             new_allowed;
  logic             issue_open;
  logic             take_complete;
  logic             take_replay;
  logic             take_new;
  logic             replay_flip;

  logic             credit_ok;
  logic [SLOT_COUNT_BITS-1:0] slots_avail;
  logic [3:0]       entries_avail;
  logic [SLOT_COUNT_BITS-1:0] slots_returned;
  logic [3:0]       entries_returned;
  logic             join_pending;
  logic [2:0]       join_entry;
  logic             flip_block;
  logic             clearing;
  logic [5:0]       clear_addr;
  logic             orphan_pending;

  // Command answers in order
  logic [COMMAND_SLOTS-1:0][45:0] command_word;
  logic [COMMAND_SLOTS-1:0][3:0]  command_result;
  logic [COMMAND_SLOTS-1:0]       command_done;
  logic [COMMAND_SLOTS-1:0]       command_clk;
  logic [1:0]       command_head;
  logic [1:0]       command_tail;
  logic [2:0]       command_count;
  logic             command_sent;
  logic             command_push;
  logic             command_pop;
  logic             complete_valid;
  logic             rate_issued;
  logic [1:0]       rate_slot;

  // Read stage
  logic             r_valid;
  logic [2:0]       r_kind;
  logic [45:0]      r_word;
  logic             r_replay;
  logic             r_member;
  logic             r_follower;
  logic             r_counted;
  logic [2:0]       r_entry;
  logic             r_way;
  logic             r_cause;
  logic             r_reserve;
  logic [3:0]       r_result;
  logic [1:0]       r_slot;
  logic             r_complete;
  logic             r_read;
  logic             r_free;
  logic             r_convert;
  logic             port_taken;
  logic             flip_busy;
  logic             invalidate_forced;

  // Compare stage
  logic             c_valid;
  logic [2:0]       c_kind;
  logic [45:0]      c_word;
  logic             c_replay;
  logic             c_member;
  logic             c_follower;
  logic             c_counted;
  logic [2:0]       c_entry;
  logic             c_way_forced;
  logic             c_cause;
  logic             c_reserve;
  logic [3:0]       c_result;
  logic [1:0]       c_slot;
  logic             c_complete;
  logic             c_convert;
  logic             hit0;
  logic             hit1;
  logic             c_way;
  logic             bit0;
  logic             bit1;

  // Respond stage
  logic             p_valid;
  logic [2:0]       p_kind;
  logic [45:0]      p_word;
  logic             p_replay;
  logic             p_member;
  logic             p_counted;
  logic [2:0]       p_entry;
  logic             p_cause;
  logic             p_reserve;
  logic [3:0]       p_result;
  logic [1:0]       p_slot;
  logic             p_complete;
  logic             p_hit;
  logic             p_way;
  logic             p_bias;
  logic [20:0]      p_tag_word;
  logic [12:0]      p_line;
  logic             p_cache;
  logic             p_fresh;
  logic             p_flip_differs;
  logic             p_flip_start;
  logic             p_alloc_fill;
  logic             p_alloc_flip;
  logic             p_alloc_wait;
  logic             p_park;
  logic             p_respond_cache;
  logic             p_respond;
  logic             p_leave;
  logic             p_held;
  logic [3:0]       p_response_bits;
  logic             base_clk;

  line_table #(
    .COUNT_BITS (ENTRY_COUNT_BITS)
  ) u_line_table (
    .clk                (clk),
    .rst_n              (rst_n),
    .engine_open        (engine_rst_n),
    .alloc_valid        (p_alloc_fill || p_alloc_flip || p_alloc_wait),
    .alloc_flip         (p_alloc_flip),
    .alloc_ready        (p_alloc_wait),
    .alloc_line         (p_line),
    .alloc_way          (p_way),
    .alloc_tag_word     (p_tag_word),
    .alloc_index        (alloc_index),
    .issue_join         (join_pending),
    .issue_join_entry   (join_entry),
    .park_join          (p_park && p_member && !p_counted),
    .park_join_entry    (p_entry),
    .leave              (p_leave || (flip_loaded && !flip_loaded_own)),
    .leave_entry        (p_leave ? p_entry : flip_loaded_entry),
    .flip_release       (flip_loaded && flip_loaded_own),
    .flip_release_entry (flip_loaded_entry),
    .beat_valid         (beat_valid),
    .beat_id            (beat_id),
    .beat_index         (beat_index),
    .beat_write         (beat_write),
    .read_idle          (!r_valid),
    .invalidate_forced  (invalidate_forced),
    .beat_set           (beat_set),
    .beat_way           (beat_way),
    .tag_clear          (clearing),
    .tag_write          (table_tag_write),
    .tag_write_set      (table_tag_set),
    .tag_write_word     (table_tag_word),
    .id_busy            (id_busy),
    .fills_paused       (rate_paused),
    .wb_first           (wb_first),
    .flip_block         (flip_block),
    .fill_post          (fill_post),
    .fill_post_id       (fill_post_id),
    .fill_post_line     (fill_post_line),
    .joinable           (entry_joinable),
    .line               (entry_line),
    .way                (entry_way),
    .ready              (entry_ready),
    .freed_count        (entries_freed)
  );

  // Park lookups and flips with their command slot in the opcode field, which is 0 for both
  parked_table #(
    .PARKED_LOOKUPS (PARKED_LOOKUPS),
    .DATA_BITS      (PARKED_BITS)
  ) u_parked_table (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .park_valid     (p_park),
    .park_entry     (p_member ? p_entry : alloc_index),
    .park_data      ({p_word[45], p_alloc_fill, p_word[44:28], p_slot, p_word[23:0]}),
    .replay_allowed (entry_ready),
    .flip_allowed   (flip_free && !flip_block),
    .replay_valid   (replay_valid),
    .replay_entry   (replay_entry),
    .replay_data    (replay_data),
    .replay_take    (take_replay),
    .flip_taken     (replay_flip_taken),
    .slot_freed     (slot_freed)
  );

  flip_unit u_flip_unit (
    .clk          (clk),
    .rst_n        (rst_n),
    .engine_open  (engine_rst_n),
    .scan_en      (scan_en),
    .start        (p_flip_start),
    .start_line   (p_line),
    .start_bit    (p_word[8:0]),
    .start_way    (p_way),
    .start_bias   (p_word[44]),
    .start_entry  (p_replay ? p_entry : alloc_index),
    .start_own    (!p_replay),
    .beat_write   (beat_write),
    .ram0_data    (line0_read_data),
    .ram1_data    (line1_read_data),
    .line_read    (flip_line_read),
    .line_write   (flip_line_write),
    .write_ram1   (flip_write_ram1),
    .ram0_addr    (flip_ram0_addr),
    .ram1_addr    (flip_ram1_addr),
    .write_data   (flip_write_data),
    .loaded       (flip_loaded),
    .loaded_entry (flip_loaded_entry),
    .loaded_own   (flip_loaded_own),
    .wb_idle      (wb_idle),
    .wb_done      (wb_done),
    .wb_post      (wb_post),
    .wb_line      (wb_line),
    .wb_data      (wb_data),
    .wb_first     (wb_first),
    .idle         (flip_idle),
    .busy         (flip_busy),
    .done         (flip_done)
  );

  // Classify the word at the FIFO head
  assign new_command = in_data[45];
  assign new_line = in_data[21:9];

  always_comb begin
    if (!new_command) begin
      new_kind = (in_data[27:24] == 4'd0) ? KIND_LOOKUP : KIND_PASS;
    end else begin
      case (in_data[27:24])
        4'd0: new_kind = KIND_FLIP;
        4'd1: new_kind = KIND_RATE;
        4'd2: new_kind = KIND_BASE;
        default: new_kind = KIND_PASS;
      endcase
    end
  end

  assign new_cache = (new_kind == KIND_LOOKUP) || (new_kind == KIND_FLIP);

  // Match the line against the entries and the stages ahead, all from registers
  for (genvar e = 0; e < 8; e++) begin : g_match
    assign entry_match[e] = entry_joinable[e] && (entry_line[e] == new_line);
  end

  always_comb begin
    entry_match_index = 3'd0;
    for (int e = 0; e < 8; e++) begin
      if (entry_match[e]) begin
        entry_match_index = 3'(e);
      end
    end
  end

  assign entry_matched = entry_match != '0;
  assign new_member = entry_matched || (p_alloc_fill && (p_line == new_line));
  assign new_entry = entry_matched ? entry_match_index : alloc_index;
  assign new_follower = !new_member
                     && ((r_valid && !r_replay && (r_word[21:9] == new_line))
                      || (c_valid && !c_replay && (c_word[21:9] == new_line)));

  // Arbitrate completions first, then replays, then new words
  assign issue_open = r_free && credit_ok && !flip_block && !clearing && !orphan_pending;
  assign new_allowed = (!new_cache || ((slots_avail != '0) && (entries_avail != '0)))
                    && (!new_command || (command_count != 3'(COMMAND_SLOTS)))
                    && ((new_kind != KIND_BASE) || (command_count == '0))
                    && ((new_kind != KIND_RATE) || !rate_issued);
  assign take_complete = issue_open && complete_valid;
  assign take_replay = issue_open && !complete_valid && replay_valid;
  assign take_new = issue_open && !complete_valid && !replay_valid && in_valid && new_allowed;
  assign in_ready = take_new;
  assign replay_flip = replay_data[44];

  // Stall the read stage from registered terms only. Each term may cost a cycle that it did not need.
  assign port_taken = beat_valid || invalidate_forced || flip_busy || clearing;

  // Count a new member in its entry one cycle after issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      join_pending <= 1'b0;
    end else begin
      join_pending <= take_new && new_cache && new_member;
    end
  end

  always_ff @(posedge clk) begin
    join_entry <= new_entry;
  end

  // Turn a follower into a member when the request ahead of it takes an entry for its line
  assign r_convert = r_follower && p_alloc_fill && (r_word[21:9] == p_line);
  assign c_convert = c_follower && p_alloc_fill && (c_word[21:9] == p_line);

  // Read through the registered address unless a write or the flip unit holds the memories
  assign r_read = r_valid && !port_taken;
  assign r_free = !r_valid || r_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else if (take_complete || take_replay || take_new) begin
      r_valid <= 1'b1;
    end else if (r_read) begin
      r_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_complete) begin
      r_kind <= KIND_PASS;
      r_word <= command_word[command_head];
      r_replay <= 1'b0;
      r_member <= 1'b0;
      r_follower <= 1'b0;
      r_counted <= 1'b0;
      r_reserve <= 1'b0;
      r_cause <= 1'b0;
      r_result <= command_result[command_head];
      r_complete <= 1'b1;
    end else if (take_replay) begin
      r_kind <= replay_flip ? KIND_FLIP : KIND_LOOKUP;
      r_word <= {replay_data[44], replay_data[42:26], 4'd0, replay_data[23:0]};
      r_slot <= replay_data[25:24];
      r_complete <= 1'b0;
      r_replay <= 1'b1;
      r_member <= 1'b1;
      r_follower <= 1'b0;
      r_counted <= 1'b1;
      r_entry <= replay_entry;
      r_way <= entry_way[replay_entry];
      r_reserve <= 1'b0;
      r_cause <= replay_data[43];
      r_result <= 4'd0;
    end else if (take_new) begin
      r_kind <= new_kind;
      r_word <= in_data;
      r_slot <= command_tail;
      r_complete <= 1'b0;
      r_replay <= 1'b0;
      r_member <= new_cache && new_member;
      r_follower <= new_cache && new_follower;
      r_counted <= new_cache && new_member;
      r_entry <= new_entry;
      r_reserve <= new_cache;
      r_cause <= 1'b0;
      r_result <= 4'd0;
    end else if (r_convert) begin
      r_member <= 1'b1;
      r_follower <= 1'b0;
      r_entry <= alloc_index;
    end
  end

  // Drive the memories, fill beats first, then the flip unit, then the read stage
  assign tag_enable = clearing || table_tag_write || r_read;
  assign tag_write = clearing || table_tag_write;
  assign tag_addr = clearing ? clear_addr : (table_tag_write ? table_tag_set : r_word[14:9]);
  assign tag_write_data = clearing ? 21'd0 : table_tag_word;

  always_comb begin
    line0_enable = r_read;
    line0_write = 1'b0;
    line0_addr = r_word[14:7];
    line0_write_data = beat_way ? beat_data[255:128] : beat_data[127:0];
    line1_enable = r_read;
    line1_write = 1'b0;
    line1_addr = r_word[14:7];
    line1_write_data = beat_way ? beat_data[127:0] : beat_data[255:128];
    if (beat_write) begin
      line0_enable = 1'b1;
      line0_write = 1'b1;
      line0_addr = {beat_set, beat_index, beat_way};
      line1_enable = 1'b1;
      line1_write = 1'b1;
      line1_addr = {beat_set, beat_index, !beat_way};
    end else if (flip_line_read) begin
      line0_enable = 1'b1;
      line0_addr = flip_ram0_addr;
      line1_enable = 1'b1;
      line1_addr = flip_ram1_addr;
    end else if (flip_line_write) begin
      line0_enable = !flip_write_ram1;
      line0_write = !flip_write_ram1;
      line0_addr = flip_ram0_addr;
      line0_write_data = flip_write_data;
      line1_enable = flip_write_ram1;
      line1_write = flip_write_ram1;
      line1_addr = flip_ram1_addr;
      line1_write_data = flip_write_data;
    end
  end

  // Compare stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= r_read;
    end
  end

  always_ff @(posedge clk) begin
    if (r_read) begin
      c_kind <= r_kind;
      c_word <= r_word;
      c_replay <= r_replay;
      c_member <= r_member || r_convert;
      c_follower <= r_follower && !r_convert;
      c_counted <= r_counted && !r_convert;
      c_entry <= r_convert ? alloc_index : r_entry;
      c_way_forced <= r_way;
      c_cause <= r_cause;
      c_reserve <= r_reserve;
      c_result <= r_result;
      c_slot <= r_slot;
      c_complete <= r_complete;
    end
  end

  // Compare both tags, counting a way whose check bit fails as invalid
  assign hit0 = tag_read_data[7]
             && (tag_read_data[17] == ^tag_read_data[3:0])
             && (tag_read_data[18] == ^tag_read_data[7:4])
             && (tag_read_data[6:0] == c_word[21:15]);
  assign hit1 = tag_read_data[15]
             && (tag_read_data[19] == ^tag_read_data[11:8])
             && (tag_read_data[20] == ^tag_read_data[15:12])
             && (tag_read_data[14:8] == c_word[21:15]);
  assign c_way = c_replay ? c_way_forced : hit1;

  // Select the bit in each memory, then take the hit way's memory
  assign bit0 = line0_read_data[c_word[6:0]];
  assign bit1 = line1_read_data[c_word[6:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    p_kind <= c_kind;
    p_word <= c_word;
    p_replay <= c_replay;
    p_member <= c_member || c_convert;
    p_counted <= c_counted && !c_convert;
    p_entry <= c_convert ? alloc_index : c_entry;
    p_cause <= c_cause;
    p_reserve <= c_reserve;
    p_result <= c_result;
    p_slot <= c_slot;
    p_complete <= c_complete;
    p_hit <= c_replay || hit0 || hit1;
    p_way <= c_way;
    p_bias <= (c_word[7] ^ c_way) ? bit1 : bit0;
    if (table_tag_write && (table_tag_set == c_word[14:9])) begin
      p_tag_word <= table_tag_word;
    end else begin
      p_tag_word <= tag_read_data;
    end
  end

  // Answer, park or hand over at the respond stage
  assign p_line = p_word[21:9];
  assign p_cache = p_valid && ((p_kind == KIND_LOOKUP) || (p_kind == KIND_FLIP));
  assign p_fresh = p_cache && !p_replay && !p_member;
  assign p_flip_differs = p_valid && (p_kind == KIND_FLIP) && (p_bias != p_word[44]);
  assign p_flip_start = p_flip_differs && (p_replay || (p_fresh && p_hit && flip_free));
  assign p_alloc_fill = p_fresh && !p_hit;
  assign p_alloc_flip = p_fresh && p_hit && p_flip_start;
  assign p_alloc_wait = p_fresh && p_hit && p_flip_differs && !flip_free;
  assign p_park = (p_cache && !p_replay && p_member) || p_alloc_fill || p_alloc_wait;
  assign p_respond_cache = p_cache && (p_replay || (p_fresh && p_hit)) && !p_flip_differs;
  assign p_respond = p_respond_cache || (p_valid && ((p_kind == KIND_PASS) || (p_kind == KIND_BASE)));
  assign p_leave = p_respond_cache && p_replay;

  // Hold a command answer that would pass an older command
  assign p_held = p_respond && p_word[45] && !p_complete && (p_slot != command_head);

  always_comb begin
    if (p_respond_cache) begin
      p_response_bits = {1'b0, p_replay && p_cause, p_replay, p_bias};
    end else if (p_kind == KIND_PASS) begin
      p_response_bits = p_result;
    end else begin
      p_response_bits = 4'd0;
    end
  end

  assign out_valid = p_respond && !p_held;
  assign out_data = {p_word[45:22], lo_active, p_response_bits, p_word[16:0]};

  // Start the rate change at respond
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_request <= 1'b0;
    end else if (p_valid && (p_kind == KIND_RATE)) begin
      rate_request <= 1'b1;
    end else if (rate_done) begin
      rate_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (p_valid && (p_kind == KIND_RATE)) begin
      rate_value <= p_word[0];
      rate_slot <= p_slot;
    end
  end

  // Let a second set rate issue only once the first is answered, so that each answer carries its own rate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_issued <= 1'b0;
    end else if (take_new && (new_kind == KIND_RATE)) begin
      rate_issued <= 1'b1;
    end else if (command_pop && (p_word[27:24] == 4'd1)) begin
      rate_issued <= 1'b0;
    end
  end

  // Keep every command from issue until its answer, in issue order
  assign command_push = take_new && new_command;
  assign command_pop = out_valid && p_word[45];
  assign complete_valid = command_done[command_head] && !command_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_head <= '0;
      command_tail <= '0;
      command_count <= '0;
      command_sent <= 1'b0;
    end else begin
      if (command_push) begin
        command_tail <= command_tail + 2'd1;
      end
      if (command_pop) begin
        command_head <= command_head + 2'd1;
      end
      command_count <= command_count + 3'(command_push) - 3'(command_pop);
      if (command_pop) begin
        command_sent <= 1'b0;
      end else if (take_complete) begin
        command_sent <= 1'b1;
      end
    end
  end

  for (genvar k = 0; k < COMMAND_SLOTS; k++) begin : g_command
    clock_gate u_gate (
      .clk         (clk),
      .enable      (command_push && (command_tail == 2'(k))),
      .test_enable (scan_en),
      .gated_clk   (command_clk[k])
    );

    logic [45:0] word;

    always_ff @(posedge command_clk[k]) begin
      word <= in_data;
    end

    assign command_word[k] = word;

    // Mark a command finished at respond, at its wdone or at the end of its rate change
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        command_done[k] <= 1'b0;
      end else if (command_pop && (command_head == 2'(k))) begin
        command_done[k] <= 1'b0;
      end else if ((p_held && (p_slot == 2'(k)))
                || (flip_done && (flip_slot == 2'(k)))
                || (rate_done && rate_request && (rate_slot == 2'(k)))) begin
        command_done[k] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (p_held && (p_slot == 2'(k))) begin
        command_result[k] <= p_response_bits;
      end else if (p_flip_start && (p_slot == 2'(k))) begin
        command_result[k] <= {1'b1, p_replay && p_cause, p_replay, p_word[44]};
      end else if (rate_done && rate_request && (rate_slot == 2'(k))) begin
        command_result[k] <= 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (p_flip_start) begin
      flip_slot <= p_slot;
    end
  end

  // Give the flip unit to one flip at a time. A flip taken from the parked table holds it from then on,
  // because a new flip can still pass it at issue.
  assign flip_free = flip_idle && wb_idle && !flip_claimed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flip_claimed <= 1'b0;
    end else if (replay_flip_taken) begin
      flip_claimed <= 1'b1;
    end else if (p_valid && p_replay && (p_kind == KIND_FLIP)) begin
      flip_claimed <= 1'b0;
    end
  end

  // Stop issue while a flip is in flight, until its word is written back into the cache
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flip_block <= 1'b0;
    end else if ((take_new && (new_kind == KIND_FLIP)) || (take_replay && replay_flip)) begin
      flip_block <= 1'b1;
    end else if ((p_valid && (p_kind == KIND_FLIP) && !p_flip_start) || flip_loaded) begin
      flip_block <= 1'b0;
    end
  end

  // Keep the table base behind its own clock gate
  clock_gate u_base_gate (
    .clk         (clk),
    .enable      ((p_valid && (p_kind == KIND_BASE)) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk) begin
    if (!rst_n) begin
      base <= '0;
    end else begin
      base <= p_word[14:0];
    end
  end

  // Reserve a parked slot and a line entry for every new lookup or flip in flight
  assign slots_returned = slots_avail
                        + SLOT_COUNT_BITS'(p_valid && p_reserve && !p_park)
                        + SLOT_COUNT_BITS'(slot_freed);
  assign entries_returned = entries_avail
                          + 4'(p_valid && p_reserve && !p_alloc_fill && !p_alloc_flip && !p_alloc_wait)
                          + 4'(entries_freed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_avail <= SLOT_COUNT_BITS'(PARKED_LOOKUPS);
      entries_avail <= 4'd8;
    end else begin
      slots_avail <= (take_new && new_cache) ? slots_returned - 1'b1 : slots_returned;
      entries_avail <= (take_new && new_cache) ? entries_returned - 1'b1 : entries_returned;
    end
  end

  // Keep two words of margin in the output FIFO because the flag is one cycle old
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_ok <= 1'b0;
    end else begin
      credit_ok <= (7'(out_used) + 7'(r_valid) + 7'(c_valid) + 7'(p_valid)) <= 7'd30;
    end
  end

  // Keep the core side from taking requests until the tag store is clear
  assign accept_hold = clearing || orphan_pending;

  // Clear the tag store after every reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_addr <= '0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 6'd1;
      if (clear_addr == 6'd63) begin
        clearing <= 1'b0;
      end
    end
  end

  // Wait for the write-back that the engine carries across a reset. A lookup issued before its wdone
  // could see a flip that was never reported done, and that ch_rst_n could still undo.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      orphan_pending <= 1'b1;
    end else if (wb_idle) begin
      orphan_pending <= 1'b0;
    end
  end

endmodule
