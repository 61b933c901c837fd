// Rate value held, with its inductive invariant
module rate_value_held_invariant (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         engine_rst_n,
  input  logic         in_valid,
  input  logic [45:0]  in_data,
  input  logic [5:0]   out_used,
  input  logic [20:0]  tag_read_data,
  input  logic [127:0] line0_read_data,
  input  logic [127:0] line1_read_data,
  input  logic [7:0]   id_busy,
  input  logic         beat_valid,
  input  logic [2:0]   beat_id,
  input  logic         beat_index,
  input  logic [255:0] beat_data,
  input  logic         wb_idle,
  input  logic         wb_done,
  input  logic         rate_done,
  input  logic         rate_paused,
  input  logic         lo_active,
  output logic         mismatch
);

  localparam int PARKED = 48;
  localparam int HOLDERS = PARKED + 6;
  localparam int REPLAY_HOLDER = PARKED;
  localparam int STAGE_HOLDER = PARKED + 1;
  localparam int FLIP_HOLDER = PARKED + 4;
  localparam int RATE_HOLDER = PARKED + 5;

  localparam logic [2:0] KIND_LOOKUP = 3'd0;
  localparam logic [2:0] KIND_FLIP   = 3'd1;
  localparam logic [2:0] KIND_PASS   = 3'd2;
  localparam logic [2:0] KIND_BASE   = 3'd3;
  localparam logic [2:0] KIND_RATE   = 3'd4;

  logic [1:0] age;
  logic       cache_rst_n;
  logic       rate_request;
  logic       rate_value;
  logic       request_before;
  logic       value_before;
  logic       value_changed;

  always_ff @(posedge clk) begin
    if (age != 2'd3) begin
      age <= age + 2'd1;
    end
  end

  assign cache_rst_n = rst_n && (age == 2'd3);

  lookup_pipeline #(
    .PARKED_LOOKUPS (PARKED)
  ) u_pipeline (
    .clk (clk), .rst_n (cache_rst_n), .engine_rst_n (engine_rst_n), .scan_en (1'b0),
    .in_valid (in_valid), .in_ready (), .in_data (in_data), .accept_hold (),
    .out_valid (), .out_data (), .out_used (out_used),
    .tag_enable (), .tag_write (), .tag_addr (), .tag_write_data (), .tag_read_data (tag_read_data),
    .line0_enable (), .line0_write (), .line0_addr (), .line0_write_data (), .line0_read_data (line0_read_data),
    .line1_enable (), .line1_write (), .line1_addr (), .line1_write_data (), .line1_read_data (line1_read_data),
    .base (), .fill_post (), .fill_post_id (), .fill_post_line (), .id_busy (id_busy),
    .beat_valid (beat_valid), .beat_id (beat_id), .beat_index (beat_index), .beat_data (beat_data),
    .wb_post (), .wb_line (), .wb_data (), .wb_idle (wb_idle), .wb_done (wb_done),
    .rate_request (rate_request), .rate_value (rate_value), .rate_done (rate_done),
    .rate_paused (rate_paused), .lo_active (lo_active)
  );

  always_ff @(posedge clk) begin
    request_before <= rate_request;
    value_before <= rate_value;
  end

  assign value_changed = (age == 2'd3) && request_before && (rate_value != value_before);

  function automatic logic [2:0] kind_of(input logic command, input logic [3:0] opcode);
    if (!command) begin
      return (opcode == 4'd0) ? KIND_LOOKUP : KIND_PASS;
    end
    case (opcode)
      4'd0: return KIND_FLIP;
      4'd1: return KIND_RATE;
      4'd2: return KIND_BASE;
      default: return KIND_PASS;
    endcase
  endfunction

  // Command ring
  logic [1:0]       head;
  logic [2:0]       count;
  logic [3:0][45:0] command_word;
  logic [3:0]       command_done;
  logic [3:0]       in_flight;
  logic [3:0]       rate_word;
  logic             ring_bad;

  assign head = u_pipeline.command_head;
  assign count = u_pipeline.command_count;
  assign command_word = u_pipeline.command_word;
  assign command_done = u_pipeline.command_done;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      in_flight[k] = {1'b0, 2'(2'(k) - head)} < count;
      rate_word[k] = in_flight[k] && command_word[k][45] && (command_word[k][27:24] == 4'd1);
    end
  end

  // Check the ring, its done flags and its one set-rate word
  always_comb begin
    ring_bad = (count > 3'd4) || (u_pipeline.command_tail != 2'(head + 2'(count)));
    for (int k = 0; k < 4; k++) begin
      ring_bad |= in_flight[k] && !command_word[k][45];
      ring_bad |= command_done[k] && !in_flight[k];
      ring_bad |= rate_word[k] && !u_pipeline.rate_issued;
      for (int j = 0; j < k; j++) begin
        ring_bad |= rate_word[j] && rate_word[k];
      end
    end
  end

  // Stage fields
  logic [2:0]       stage_valid;
  logic [2:0][2:0]  stage_kind;
  logic [2:0][45:0] stage_word;
  logic [2:0]       stage_replay;
  logic [2:0]       stage_complete;
  logic [2:0]       stage_reserve;
  logic [2:0][1:0]  stage_slot;
  logic [2:0]       stage_cache;
  logic [2:0]       stage_bad;

  assign stage_valid = {u_pipeline.p_valid, u_pipeline.c_valid, u_pipeline.r_valid};
  assign stage_kind = {u_pipeline.p_kind, u_pipeline.c_kind, u_pipeline.r_kind};
  assign stage_word = {u_pipeline.p_word, u_pipeline.c_word, u_pipeline.r_word};
  assign stage_replay = {u_pipeline.p_replay, u_pipeline.c_replay, u_pipeline.r_replay};
  assign stage_complete = {u_pipeline.p_complete, u_pipeline.c_complete, u_pipeline.r_complete};
  assign stage_reserve = {u_pipeline.p_reserve, u_pipeline.c_reserve, u_pipeline.r_reserve};
  assign stage_slot = {u_pipeline.p_slot, u_pipeline.c_slot, u_pipeline.r_slot};

  // Check each stage's kind against its word, and the answer taken from the ring
  always_comb begin
    stage_bad = '0;
    for (int x = 0; x < 3; x++) begin
      stage_cache[x] = (stage_kind[x] == KIND_LOOKUP) || (stage_kind[x] == KIND_FLIP);
      if (stage_valid[x] && stage_complete[x]) begin
        stage_bad[x] |= (stage_kind[x] != KIND_PASS) || stage_replay[x] || stage_reserve[x];
        stage_bad[x] |= !stage_word[x][45] || (stage_word[x][27:24] != command_word[head][27:24]);
        stage_bad[x] |= !u_pipeline.command_sent || !command_done[head] || (count == 3'd0);
        for (int y = 0; y < x; y++) begin
          stage_bad[x] |= stage_valid[y] && stage_complete[y];
        end
      end else if (stage_valid[x]) begin
        stage_bad[x] |= stage_kind[x] != kind_of(stage_word[x][45], stage_word[x][27:24]);
        stage_bad[x] |= stage_reserve[x] != (stage_cache[x] && !stage_replay[x]);
        stage_bad[x] |= stage_replay[x] && !stage_cache[x];
      end
    end
  end

  // Parked table
  logic [PARKED-1:0]       slot_used;
  logic [PARKED-1:0][5:0]  slot_next;
  logic [PARKED-1:0][44:0] slot_data;
  logic [7:0][5:0]         list_head;
  logic [7:0][5:0]         list_tail;
  logic [7:0]              nonempty;
  logic                    slot_valid;
  logic [5:0]              slot_index;
  logic                    park_valid;
  logic [5:0]              park_slot;
  logic [2:0]              park_entry;
  logic                    pop;
  logic [2:0]              pop_entry;

  assign slot_used = u_pipeline.u_parked_table.slot_used;
  assign slot_next = u_pipeline.u_parked_table.slot_next;
  assign slot_data = u_pipeline.u_parked_table.slot_data;
  assign list_head = u_pipeline.u_parked_table.head;
  assign list_tail = u_pipeline.u_parked_table.tail;
  assign nonempty = u_pipeline.u_parked_table.nonempty;
  assign slot_valid = u_pipeline.u_parked_table.slot_valid;
  assign slot_index = u_pipeline.u_parked_table.slot_index;
  assign park_valid = u_pipeline.u_parked_table.park_valid;
  assign park_slot = u_pipeline.u_parked_table.park_slot;
  assign park_entry = u_pipeline.u_parked_table.park_entry;
  assign pop = u_pipeline.u_parked_table.pop;
  assign pop_entry = u_pipeline.u_parked_table.pop_entry;

  // Count the slots that are free or reserved by a lookup or flip in flight
  logic [8:0] boundary;

  always_comb begin
    boundary = 9'(u_pipeline.slots_avail);
    for (int x = 0; x < 3; x++) begin
      boundary += 9'(stage_valid[x] && stage_reserve[x]);
    end
  end

  // Count the used slots in groups of eight. A count over all 48 slots is too slow for the solver.
  logic [5:0][3:0] group_used;
  logic            slot_move;

  assign slot_move = u_pipeline.u_parked_table.slot_move;

  always_ff @(posedge clk) begin
    for (int g = 0; g < PARKED / 8; g++) begin
      if (!cache_rst_n) begin
        group_used[g] <= 4'd0;
      end else begin
        group_used[g] <= group_used[g] + 4'(park_valid && (park_slot[5:3] == 3'(g)))
                       - 4'(slot_move && (slot_index[5:3] == 3'(g)));
      end
    end
  end

  // Number each line's parked requests in arrival order, so that a list holds the numbers from its
  // head's to its tail's. These registers and the group counts only watch the table.
  logic [PARKED-1:0][2:0] member_entry;
  logic [PARKED-1:0][5:0] member_order;
  logic [7:0][5:0]        tail_order;
  logic [7:0][5:0]        member_count;
  logic [7:0][5:0]        head_order;

  always_ff @(posedge clk) begin
    if (park_valid) begin
      member_entry[park_slot] <= park_entry;
      member_order[park_slot] <= tail_order[park_entry] + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (!cache_rst_n) begin
        tail_order[e] <= 6'd0;
        member_count[e] <= 6'd0;
      end else begin
        tail_order[e] <= tail_order[e] + 6'(park_valid && (park_entry == 3'(e)));
        member_count[e] <= member_count[e] + 6'(park_valid && (park_entry == 3'(e)))
                         - 6'(pop && (pop_entry == 3'(e)));
      end
    end
  end

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      head_order[e] = 6'(tail_order[e] - member_count[e] + 6'd1);
    end
  end

  // Check the slot counts, and that a park always finds a free slot
  logic [PARKED-1:0] listed;
  logic [8:0]        used_total;
  logic [8:0]        member_total;
  logic              used_bad;
  logic [7:0]        bound_bad;
  logic              count_bad;
  logic              park_bad;
  logic [5:0]        group_bad;
  logic [7:0]        list_bad;
  logic [PARKED-1:0] member_bad;

  always_comb begin
    used_total = boundary;
    member_total = 9'(slot_valid) + boundary;
    for (int g = 0; g < PARKED / 8; g++) begin
      group_bad[g] = group_used[g] != 4'($countones(slot_used[8 * g +: 8]));
      used_total += 9'(group_used[g]);
    end
    for (int e = 0; e < 8; e++) begin
      bound_bad[e] = member_count[e] > 6'(PARKED);
      member_total += 9'(member_count[e]);
    end
    used_bad = (used_total != 9'(PARKED)) || (slot_valid && !slot_used[slot_index]);
    count_bad = member_total != 9'(PARKED);
  end

  assign park_bad = park_valid && ((park_slot >= 6'(PARKED)) || slot_used[park_slot]);

  // Check each list's head and tail
  always_comb begin
    for (int s = 0; s < PARKED; s++) begin
      listed[s] = slot_used[s] && !(slot_valid && (slot_index == 6'(s)));
    end
  end

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      list_bad[e] = nonempty[e] != (member_count[e] != 6'd0);
      if (nonempty[e]) begin
        list_bad[e] |= !listed[list_head[e]] || (member_entry[list_head[e]] != 3'(e))
                    || (member_order[list_head[e]] != head_order[e]);
        list_bad[e] |= !listed[list_tail[e]] || (member_entry[list_tail[e]] != 3'(e))
                    || (member_order[list_tail[e]] != tail_order[e]);
      end
    end
  end

  // Check that every listed slot has its own number in its list's range, and links to the next number
  always_comb begin
    member_bad = '0;
    for (int s = 0; s < PARKED; s++) begin
      if (listed[s]) begin
        member_bad[s] |= !nonempty[member_entry[s]];
        member_bad[s] |= 6'(member_order[s] - head_order[member_entry[s]]) >= member_count[member_entry[s]];
        if (member_order[s] != tail_order[member_entry[s]]) begin
          member_bad[s] |= !listed[slot_next[s]] || (member_entry[slot_next[s]] != member_entry[s]);
          member_bad[s] |= member_order[slot_next[s]] != 6'(member_order[s] + 6'd1);
        end
        for (int t = 0; t < s; t++) begin
          member_bad[s] |= listed[t] && (member_entry[t] == member_entry[s]) && (member_order[t] == member_order[s]);
        end
      end
    end
  end

  // Collect every place that holds a command's ring slot, with the opcode that the ring must hold there
  logic [HOLDERS-1:0]      holding;
  logic [HOLDERS-1:0][1:0] holder_slot;
  logic [HOLDERS-1:0][3:0] holder_opcode;
  logic [HOLDERS-1:0]      holder_bad;

  always_comb begin
    for (int s = 0; s < PARKED; s++) begin
      holding[s] = slot_used[s] && slot_data[s][44];
      holder_slot[s] = slot_data[s][25:24];
      holder_opcode[s] = 4'd0;
    end
    holding[REPLAY_HOLDER] = u_pipeline.u_parked_table.replay_valid && u_pipeline.replay_data[44];
    holder_slot[REPLAY_HOLDER] = u_pipeline.replay_data[25:24];
    holder_opcode[REPLAY_HOLDER] = 4'd0;
    for (int x = 0; x < 3; x++) begin
      holding[STAGE_HOLDER + x] = stage_valid[x] && !stage_complete[x] && stage_word[x][45];
      holder_slot[STAGE_HOLDER + x] = stage_slot[x];
      holder_opcode[STAGE_HOLDER + x] = stage_word[x][27:24];
    end
    holding[FLIP_HOLDER] = !u_pipeline.flip_idle || u_pipeline.flip_done;
    holder_slot[FLIP_HOLDER] = u_pipeline.flip_slot;
    holder_opcode[FLIP_HOLDER] = 4'd0;
    holding[RATE_HOLDER] = rate_request;
    holder_slot[RATE_HOLDER] = u_pipeline.rate_slot;
    holder_opcode[RATE_HOLDER] = 4'd1;
  end

  // Check that a held slot is in flight, not yet done, holds that opcode and has no other holder
  always_comb begin
    holder_bad = '0;
    for (int h = 0; h < HOLDERS; h++) begin
      if (holding[h]) begin
        holder_bad[h] |= !in_flight[holder_slot[h]] || command_done[holder_slot[h]];
        holder_bad[h] |= command_word[holder_slot[h]][27:24] != holder_opcode[h];
        for (int g = 0; g < h; g++) begin
          holder_bad[h] |= holding[g] && (holder_slot[g] == holder_slot[h]);
        end
      end
    end
  end

  // Check that the flip unit reports done only on its return to idle
  logic flip_bad;

  assign flip_bad = (u_pipeline.u_flip_unit.state > 3'd5) || (u_pipeline.flip_done && !u_pipeline.flip_idle);

  // Flag the rule, or any part of the invariant from the first reset on
  assign mismatch = value_changed
                 || ((age != 2'd0) && (ring_bad || flip_bad || (stage_bad != '0) || used_bad || (group_bad != '0)
                                       || (bound_bad != '0) || count_bad || park_bad || (list_bad != '0)
                                       || (member_bad != '0) || (holder_bad != '0)));

endmodule
