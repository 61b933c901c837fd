// Miss-merge line entries
module line_table #(
  parameter int COUNT_BITS = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             engine_open,

  // Allocation at the respond stage
  input  logic             alloc_valid,
  input  logic             alloc_flip,
  input  logic             alloc_ready,
  input  logic [12:0]      alloc_line,
  input  logic             alloc_way,
  input  logic [20:0]      alloc_tag_word,
  output logic [2:0]       alloc_index,

  // Requests joining and leaving an entry
  input  logic             issue_join,
  input  logic [2:0]       issue_join_entry,
  input  logic             park_join,
  input  logic [2:0]       park_join_entry,
  input  logic             leave,
  input  logic [2:0]       leave_entry,
  input  logic             flip_release,
  input  logic [2:0]       flip_release_entry,

  // Fill beats
  input  logic             beat_valid,
  input  logic [2:0]       beat_id,
  input  logic             beat_index,
  output logic             beat_write,
  input  logic             read_idle,
  output logic             invalidate_forced,
  output logic [5:0]       beat_set,
  output logic             beat_way,

  // Tag store writes
  input  logic             tag_clear,
  output logic             tag_write,
  output logic [5:0]       tag_write_set,
  output logic [20:0]      tag_write_word,

  // Fill requests to the transfer engine
  input  logic [7:0]       id_busy,
  input  logic             fills_paused,
  input  logic             wb_first,
  input  logic             flip_block,
  output logic             fill_post,
  output logic [2:0]       fill_post_id,
  output logic [12:0]      fill_post_line,

  // State seen by the pipeline
  output logic [7:0]       joinable,
  output logic [7:0][12:0] line,
  output logic [7:0]       way,
  output logic [7:0]       ready,
  output logic [1:0]       freed_count
);

  typedef enum logic [2:0] {
    FREE,
    WAIT_WAY,
    FILL,
    READY,
    FLIP
  } entry_state_t;

  entry_state_t [7:0]               state;
  logic [7:0]                       posted;
  logic [7:0][COUNT_BITS-1:0]       count;
  logic [7:0][COUNT_BITS-1:0]       count_delta;
  logic [7:0][20:0]                 snapshot;
  logic [7:0]                       holds_way;
  logic [7:0]                       freed;
  logic [2:0]                       alloc_next;

  logic [7:0][1:0]                  held_by_other;
  logic [7:0][1:0]                  held_by_other_q;
  logic [7:0]                       held_current;
  logic [7:0]                       invalidate_ready;
  logic                             invalidate_any;
  logic [2:0]                       invalidate_pick;
  logic                             invalidate_pick_way;
  logic                             invalidate_go;
  logic [2:0]                       invalidate_entry;
  logic                             invalidate_way;
  logic                             invalidate_now;
  logic                             invalidate_done;
  logic                             validate_now;
  logic [20:0]                      invalidate_word;
  logic [20:0]                      invalidate_word_q;
  logic                             validate_done;
  logic [3:0]                       invalidate_wait;
  logic [20:0]                      validate_word;

  logic [7:0]                       post_ready;
  logic                             fill_ok;
  logic                             fill_ok_q;

  function automatic logic [20:0] set_way(input logic [20:0] word, input logic way_select,
                                          input logic valid, input logic [6:0] tag);
    logic [20:0] result;
    result = word;
    if (way_select) begin
      result[14:8] = tag;
      result[15] = valid;
      result[19] = ^tag[3:0];
      result[20] = ^{valid, tag[6:4]};
    end else begin
      result[6:0] = tag;
      result[7] = valid;
      result[17] = ^tag[3:0];
      result[18] = ^{valid, tag[6:4]};
    end
    return result;
  endfunction

  function automatic logic way_usable(input logic [7:0] fields, input logic [1:0] check);
    return fields[7] && (check[0] == ^fields[3:0]) && (check[1] == ^fields[7:4]);
  endfunction

  // An entry frees one cycle after its count reaches zero, and new requests stop joining it then.
  // A join is counted a cycle after issue, so it holds the entry for that cycle.
  for (genvar e = 0; e < 8; e++) begin : g_status
    assign freed[e] = (state[e] == READY) && (count[e] == '0) && !(issue_join && (issue_join_entry == 3'(e)));
    assign joinable[e] = (state[e] != FREE) && !freed[e];
    assign holds_way[e] = (state[e] == FILL) || (state[e] == READY) || (state[e] == FLIP);
  end

  // Pick the lowest free entry for the next allocation, a cycle ahead. An entry freed in this cycle is
  // left for later, which is safe because each allocation was reserved at issue three cycles before.
  always_comb begin
    alloc_next = alloc_index;
    for (int e = 7; e >= 0; e--) begin
      if ((state[e] == FREE) && !(alloc_valid && (alloc_index == 3'(e)))) begin
        alloc_next = 3'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    alloc_index <= alloc_next;
  end

  // Write each fill beat into the line store
  assign beat_write = beat_valid && (state[beat_id] == FILL);
  assign beat_set = line[beat_id][5:0];
  assign beat_way = way[beat_id];
  assign validate_now = beat_write && beat_index && !tag_clear;
  assign validate_word = set_way(snapshot[beat_id], way[beat_id], 1'b1, line[beat_id][12:6]);

  // Find the ways of each set that other entries hold
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      held_by_other[e] = 2'b00;
      for (int j = 0; j < 8; j++) begin
        if ((j != e) && holds_way[j] && (line[j][5:0] == line[e][5:0])) begin
          held_by_other[e][way[j]] = 1'b1;
        end
      end
    end
  end

  // Register the held ways. An entry waits one cycle after allocation, and every choice skips two
  // cycles after an invalidate, so that this copy is current whenever it is used.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      ready[e] <= state[e] == READY;
    end
  end

  always_ff @(posedge clk) begin
    held_by_other_q <= held_by_other;
    for (int e = 0; e < 8; e++) begin
      held_current[e] <= state[e] == WAIT_WAY;
    end
  end

  // Register the fill condition. The flip check is repeated when the invalidate is written.
  assign fill_ok = engine_open && !fills_paused && !wb_first && !flip_block;

  always_ff @(posedge clk) begin
    fill_ok_q <= fill_ok;
  end

  for (genvar e = 0; e < 8; e++) begin : g_invalidate
    assign invalidate_ready[e] = (state[e] == WAIT_WAY) && held_current[e] && !id_busy[e] && (held_by_other_q[e] != 2'b11) && fill_ok_q;
  end

  // Choose the victim way, never one that another entry holds
  always_comb begin
    invalidate_any = 1'b0;
    invalidate_pick = 3'd0;
    for (int e = 7; e >= 0; e--) begin
      if (invalidate_ready[e]) begin
        invalidate_any = 1'b1;
        invalidate_pick = 3'(e);
      end
    end

    if (held_by_other_q[invalidate_pick][0]) begin
      invalidate_pick_way = 1'b1;
    end else if (held_by_other_q[invalidate_pick][1]) begin
      invalidate_pick_way = 1'b0;
    end else if (!way_usable(snapshot[invalidate_pick][7:0], snapshot[invalidate_pick][18:17])) begin
      invalidate_pick_way = 1'b0;
    end else if (!way_usable(snapshot[invalidate_pick][15:8], snapshot[invalidate_pick][20:19])) begin
      invalidate_pick_way = 1'b1;
    end else begin
      invalidate_pick_way = snapshot[invalidate_pick][16];
    end
  end

  // Register the choice, and skip two cycles after each write so that the registered held ways see it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidate_go <= 1'b0;
      invalidate_done <= 1'b0;
    end else begin
      invalidate_go <= invalidate_any && !invalidate_now && !invalidate_done;
      invalidate_done <= invalidate_now;
    end
  end

  always_comb begin
    invalidate_word = set_way(snapshot[invalidate_pick], invalidate_pick_way, 1'b0, line[invalidate_pick][12:6]);
    invalidate_word[16] = !invalidate_pick_way;
  end

  // Build the tag word with the choice. A validate in the cycle of the choice changes the snapshot,
  // so the invalidate waits for the next choice then.
  always_ff @(posedge clk) begin
    invalidate_entry <= invalidate_pick;
    invalidate_way <= invalidate_pick_way;
    invalidate_word_q <= invalidate_word;
    validate_done <= validate_now;
  end

  // Write the invalidate in a cycle in which the read stage is empty or already held by a fill beat.
  // After 15 cycles without one, take a cycle from the read stage. At full rate the core side leaves
  // about one read cycle in 16 idle, so the wait mostly finds a free cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidate_wait <= 4'd0;
    end else if (invalidate_go && !invalidate_now) begin
      invalidate_wait <= (invalidate_wait == 4'd15) ? 4'd15 : invalidate_wait + 4'd1;
    end else begin
      invalidate_wait <= 4'd0;
    end
  end

  assign invalidate_forced = invalidate_go && (invalidate_wait == 4'd15);
  assign invalidate_now = invalidate_go && !validate_done && !tag_clear && !validate_now && !flip_block
                       && (state[invalidate_entry] == WAIT_WAY)
                       && (read_idle || beat_valid || (invalidate_wait == 4'd15));

  // Drive the tag store write
  assign tag_write = validate_now || invalidate_now;
  assign tag_write_set = validate_now ? line[beat_id][5:0] : line[invalidate_entry][5:0];
  assign tag_write_word = validate_now ? validate_word : invalidate_word_q;

  // Post one fill per cycle to the engine
  for (genvar e = 0; e < 8; e++) begin : g_post
    assign post_ready[e] = (state[e] == FILL) && !posted[e] && !id_busy[e];
  end

  always_comb begin
    fill_post = 1'b0;
    fill_post_id = 3'd0;
    for (int e = 7; e >= 0; e--) begin
      if (post_ready[e] && engine_open && !wb_first) begin
        fill_post = 1'b1;
        fill_post_id = 3'(e);
      end
    end
  end

  assign fill_post_line = line[fill_post_id];

  // Count the requests that belong to each entry
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      count_delta[e] = COUNT_BITS'(issue_join && (issue_join_entry == 3'(e)))
                     + COUNT_BITS'(park_join && (park_join_entry == 3'(e)))
                     - COUNT_BITS'(leave && (leave_entry == 3'(e)));
    end
  end

  // Step each entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < 8; e++) begin
        state[e] <= FREE;
        posted[e] <= 1'b0;
        count[e] <= '0;
      end
    end else begin
      for (int e = 0; e < 8; e++) begin
        if (alloc_valid && (alloc_index == 3'(e))) begin
          count[e] <= COUNT_BITS'(!alloc_flip);
        end else begin
          count[e] <= count[e] + count_delta[e];
        end
        case (state[e])
          FREE: begin
            if (alloc_valid && (alloc_index == 3'(e))) begin
              if (alloc_flip) begin
                state[e] <= FLIP;
              end else if (alloc_ready) begin
                state[e] <= READY;
              end else begin
                state[e] <= WAIT_WAY;
              end
              posted[e] <= 1'b0;
            end
          end
          WAIT_WAY: begin
            if (invalidate_now && (invalidate_entry == 3'(e))) begin
              state[e] <= FILL;
            end
          end
          FILL: begin
            if (!engine_open) begin
              posted[e] <= 1'b0;
            end else if (fill_post && (fill_post_id == 3'(e))) begin
              posted[e] <= 1'b1;
            end
            if (validate_now && (beat_id == 3'(e))) begin
              state[e] <= READY;
            end
          end
          READY: begin
            if (freed[e]) begin
              state[e] <= FREE;
            end
          end
          FLIP: begin
            if (flip_release && (flip_release_entry == 3'(e))) begin
              state[e] <= FREE;
            end
          end
          default: begin
            state[e] <= FREE;
          end
        endcase
      end
    end
  end

  // Keep each entry's copy of its set's tag word current
  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (alloc_valid && (alloc_index == 3'(e))) begin
        line[e] <= alloc_line;
        way[e] <= alloc_way;
        if (tag_write && (tag_write_set == alloc_line[5:0])) begin
          snapshot[e] <= tag_write_word;
        end else begin
          snapshot[e] <= alloc_tag_word;
        end
      end else begin
        if (invalidate_now && (invalidate_entry == 3'(e))) begin
          way[e] <= invalidate_way;
        end
        if (tag_write && (tag_write_set == line[e][5:0])) begin
          snapshot[e] <= tag_write_word;
        end
      end
    end
  end

  // Count the entries freed this cycle. Counts fall by one leave per cycle, and a fill entry holds its
  // first request until after its data is in, so at most one entry frees by count in a cycle.
  assign freed_count = {1'b0, freed != '0} + {1'b0, flip_release};

endmodule
