// Parked requests and replay buffer
module parked_table #(
  parameter int PARKED_LOOKUPS = 32,
  parameter int DATA_BITS      = 45
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Park from the respond stage
  input  logic        park_valid,
  input  logic [2:0]  park_entry,
  input  logic [DATA_BITS-1:0] park_data,

  // Line entries whose data is in place, and whether a flip (top data bit set) may replay
  input  logic [7:0]  replay_allowed,
  input  logic        flip_allowed,

  // Oldest request of a ready line, held for issue
  output logic        replay_valid,
  output logic [2:0]  replay_entry,
  output logic [DATA_BITS-1:0] replay_data,
  input  logic        replay_take,
  output logic        flip_taken,
  output logic        slot_freed
);

  localparam int SLOT_BITS = $clog2(PARKED_LOOKUPS);

  logic [PARKED_LOOKUPS-1:0]                slot_used;
  logic [PARKED_LOOKUPS-1:0][SLOT_BITS-1:0] slot_next;
  logic [PARKED_LOOKUPS-1:0][DATA_BITS-1:0] slot_data;
  logic [PARKED_LOOKUPS-1:0]                slot_clk;

  logic [7:0][SLOT_BITS-1:0]                head;
  logic [7:0][SLOT_BITS-1:0]                tail;
  logic [7:0]                               nonempty;
  logic [7:0]                               head_flip;

  logic [SLOT_BITS-1:0]                     park_slot;
  logic [SLOT_BITS-1:0]                     park_tail;
  logic                                     park_append;
  logic [7:0]                               pop_ready;
  logic                                     pop;
  logic [2:0]                               pop_entry;
  logic [SLOT_BITS-1:0]                     pop_slot;
  logic [SLOT_BITS-1:0]                     pop_next;
  logic [2:0]                               chosen_entry;
  logic                                     chosen_valid;
  logic                                     slot_valid;
  logic [2:0]                               slot_entry;
  logic [SLOT_BITS-1:0]                     slot_index;
  logic                                     slot_move;

  // Find a free slot, which the issue stage reserved for every request in flight
  always_comb begin
    park_slot = '0;
    for (int i = PARKED_LOOKUPS - 1; i >= 0; i--) begin
      if (!slot_used[i]) begin
        park_slot = SLOT_BITS'(i);
      end
    end
  end

  // Choose the line to replay from a cycle ahead. A stale choice costs one idle cycle.
  // A list whose head is a flip waits until the flip unit is free, and the other lists go on.
  assign pop_ready = replay_allowed & nonempty & (~head_flip | {8{flip_allowed}});

  always_ff @(posedge clk) begin
    chosen_entry <= 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (pop_ready[i]) begin
        chosen_entry <= 3'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen_valid <= 1'b0;
    end else begin
      chosen_valid <= pop_ready != '0;
    end
  end

  // Take the head of the chosen line into the slot stage, then its word into the replay register
  assign slot_move = slot_valid && (!replay_valid || replay_take);
  assign pop = chosen_valid && pop_ready[chosen_entry] && (!slot_valid || slot_move);
  assign pop_entry = chosen_entry;
  assign flip_taken = pop && head_flip[pop_entry];
  assign slot_freed = slot_move;
  assign pop_slot = head[pop_entry];
  assign pop_next = slot_next[pop_slot];
  assign park_tail = tail[park_entry];
  assign park_append = park_valid && nonempty[park_entry];

  // Store the parked word
  for (genvar s = 0; s < PARKED_LOOKUPS; s++) begin : g_slot
    clock_gate u_gate (
      .clk         (clk),
      .enable      (park_valid && (park_slot == SLOT_BITS'(s))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[s])
    );

    logic [DATA_BITS-1:0] data;

    always_ff @(posedge slot_clk[s]) begin
      data <= park_data;
    end

    assign slot_data[s] = data;

    always_ff @(posedge clk) begin
      if (park_append && (park_tail == SLOT_BITS'(s))) begin
        slot_next[s] <= park_slot;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_used[s] <= 1'b0;
      end else if (park_valid && (park_slot == SLOT_BITS'(s))) begin
        slot_used[s] <= 1'b1;
      end else if (slot_move && (slot_index == SLOT_BITS'(s))) begin
        slot_used[s] <= 1'b0;
      end
    end
  end

  // Keep one list per line entry, in arrival order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nonempty <= '0;
    end else begin
      for (int e = 0; e < 8; e++) begin
        if (pop && (pop_entry == 3'(e))) begin
          if (head[e] == tail[e]) begin
            nonempty[e] <= park_valid && (park_entry == 3'(e));
          end
        end else if (park_valid && (park_entry == 3'(e))) begin
          nonempty[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (pop && (pop_entry == 3'(e))) begin
        if (head[e] == tail[e]) begin
          head[e] <= park_slot;
          head_flip[e] <= park_data[DATA_BITS-1];
        end else begin
          head[e] <= pop_next;
          head_flip[e] <= slot_data[pop_next][DATA_BITS-1];
        end
      end else if (park_valid && (park_entry == 3'(e)) && !nonempty[e]) begin
        head[e] <= park_slot;
        head_flip[e] <= park_data[DATA_BITS-1];
      end

      if (park_valid && (park_entry == 3'(e))) begin
        tail[e] <= park_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      replay_valid <= 1'b0;
    end else begin
      if (pop) begin
        slot_valid <= 1'b1;
      end else if (slot_move) begin
        slot_valid <= 1'b0;
      end
      if (slot_move) begin
        replay_valid <= 1'b1;
      end else if (replay_take) begin
        replay_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      slot_entry <= pop_entry;
      slot_index <= pop_slot;
    end
    if (slot_move) begin
      replay_entry <= slot_entry;
      replay_data <= slot_data[slot_index];
    end
  end

endmodule
