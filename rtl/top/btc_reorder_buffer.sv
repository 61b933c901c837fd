// Device reorder buffer
module btc_reorder_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       stage_ready,
  input  logic [3:0][23:0] stage_word,
  output logic [3:0]       stage_pop,
  output logic             buffer_write_enable,
  output logic [6:0]       buffer_write_addr,
  output logic [63:0]      buffer_write_data,
  output logic [63:0]      buffer_write_mask,
  output logic             buffer_read_enable,
  output logic [6:0]       buffer_read_addr,
  // An entry uses 16 of the 32 bits of its half word.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]      buffer_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             rsp_valid,
  input  logic             rsp_ready,
  output logic [23:0]      rsp_data
);

  logic [7:0]   head;
  logic [3:0]   head_match;
  logic [3:0]   bypass_pick;
  logic         bypass;
  logic [15:0]  bypass_entry;
  logic [3:0]   write_request;
  logic [3:0]   write_pick;
  logic [1:0]   write_start;
  logic         write;
  logic [23:0]  write_word;
  logic [7:0]   write_slot;
  logic [15:0]  write_entry;
  logic         store;
  logic [7:0]   store_slot;
  logic [15:0]  store_entry;
  logic [255:0] slot_filled;
  logic         head_filled;
  logic         collision;
  logic         read;
  logic         output_room;
  logic         fetched;
  logic         fetched_bypass;
  logic [7:0]   fetched_slot;
  logic [15:0]  fetched_bypass_entry;
  logic [15:0]  fetched_entry;
  logic         output_valid;
  logic [2:0]   output_count;
  logic         sent;

  // Hand the head slot straight to the output when it arrives. This saves the SRAM write and read
  // of answers that come in order, and leaves the write port to another word.
  assign output_room = ({1'b0, output_count} + {3'd0, fetched}) < 4'd4;

  for (genvar p = 0; p < 4; p++) begin : g_match
    assign head_match[p] = stage_ready[p] && (stage_word[p][7:0] == head);
  end

  assign bypass_pick = output_room ? head_match : 4'd0;
  assign bypass      = |bypass_pick;

  always_comb begin
    bypass_entry = 16'd0;
    write_word   = 24'd0;
    for (int p = 0; p < 4; p++) begin
      if (bypass_pick[p]) begin
        bypass_entry = bypass_entry | stage_word[p][23:8];
      end
      if (write_pick[p]) begin
        write_word = write_word | stage_word[p];
      end
    end
  end

  // Store one other word at its slot, two slots to a word
  assign write_request = stage_ready & ~bypass_pick;

  btc_round_robin u_write_pick (
    .request (write_request),
    .start   (write_start),
    .grant   (write_pick)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_start <= 2'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (write_pick[p]) begin
          write_start <= 2'(p + 1);
        end
      end
    end
  end

  assign stage_pop   = bypass_pick | write_pick;
  assign write       = |write_pick;
  assign write_slot  = write_word[7:0];
  assign write_entry = write_word[23:8];

  // Register the write next to the SRAM. The slot is marked filled only when the SRAM takes the
  // word, one cycle after it leaves its stage, so a read never overtakes the write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store <= 1'b0;
    end else begin
      store <= write;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      store_slot  <= write_slot;
      store_entry <= write_entry;
    end
  end

  assign buffer_write_enable = store;
  assign buffer_write_addr   = store_slot[7:1];
  assign buffer_write_data   = {16'd0, store_entry, 16'd0, store_entry};
  assign buffer_write_mask   = store_slot[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // Read the head slot once it is stored
  assign head_filled = slot_filled[head];
  assign collision   = store && (store_slot[7:1] == head[7:1]);
  assign read        = head_filled && !collision && output_room;

  assign buffer_read_enable = read;
  assign buffer_read_addr   = head[7:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head    <= 8'd0;
      fetched <= 1'b0;
    end else begin
      head    <= head + {7'd0, read || bypass};
      fetched <= read || bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (read || bypass) begin
      fetched_slot         <= head;
      fetched_bypass       <= bypass;
      fetched_bypass_entry <= bypass_entry;
    end
  end

  // The stored bit of a slot that was read is cleared a cycle late to keep the head path short. The
  // slot cannot be written again before then, because the lane holds at most 256 requests.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_filled <= '0;
    end else begin
      for (int i = 0; i < 256; i++) begin
        if (store && (store_slot == 8'(i))) begin
          slot_filled[i] <= 1'b1;
        end else if (fetched && !fetched_bypass && (fetched_slot == 8'(i))) begin
          slot_filled[i] <= 1'b0;
        end
      end
    end
  end

  // Queue the responses in order
  always_comb begin
    if (fetched_bypass) begin
      fetched_entry = fetched_bypass_entry;
    end else if (fetched_slot[0]) begin
      fetched_entry = buffer_read_data[47:32];
    end else begin
      fetched_entry = buffer_read_data[15:0];
    end
  end

  btc_head_fifo #(
    .WIDTH (24),
    .DEPTH (4)
  ) u_output (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (fetched),
    .push_data  ({fetched_entry, fetched_slot}),
    .pop        (sent),
    .head_valid (output_valid),
    .head_data  (rsp_data),
    .full       (),
    .count      (output_count)
  );

  assign rsp_valid = rst_n && output_valid;
  assign sent      = rsp_valid && rsp_ready;

endmodule
