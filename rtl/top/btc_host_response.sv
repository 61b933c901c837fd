// Host response queue
module btc_host_response (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       write,
  input  logic [3:0][23:0] write_word,
  output logic             rsp_valid,
  input  logic             rsp_ready,
  output logic [23:0]      rsp_data
);

  logic             output_valid;
  logic             output_free;
  logic             sent;
  logic             queue_empty;
  logic             refill;
  logic             bypass;
  logic [3:0]       first_write;
  logic [23:0]      first_word;
  logic [3:0]       queued;
  logic [3:0][4:0]  position;
  logic [2:0]       queued_count;
  logic [4:0]       write_pointer;
  logic [31:0]      read_select;
  logic [5:0]       queue_count;
  logic [23:0]      queue_head;
  logic [23:0]      entry_value [32];

  assign rsp_valid   = rst_n && output_valid;
  assign sent        = rsp_valid && rsp_ready;
  assign output_free = !output_valid || sent;
  assign queue_empty = (queue_count == 6'd0);
  assign refill      = !queue_empty && output_free;

  // Send the first word straight out when nothing waits. The bypass takes only an empty output
  // register and does not look at rsp_ready, which arrives late and would otherwise reach every
  // queue entry. A word that meets a full output register is queued and follows a cycle later.
  assign first_write = write & ~(write - 4'd1);
  assign bypass      = (write != 4'd0) && queue_empty && !output_valid;

  always_comb begin
    first_word = 24'd0;
    for (int p = 0; p < 4; p++) begin
      if (first_write[p]) begin
        first_word = first_word | write_word[p];
      end
    end
  end

  // Place the other words behind each other, up to one from every channel
  assign queued = bypass ? (write & ~first_write) : write;

  always_comb begin
    logic [2:0] offset;
    offset = 3'd0;
    for (int p = 0; p < 4; p++) begin
      position[p] = write_pointer + {2'd0, offset};
      offset      = offset + {2'd0, queued[p]};
    end
    queued_count = offset;
  end

  for (genvar i = 0; i < 32; i++) begin : g_entry
    logic        entry_clk;
    logic [3:0]  take;
    logic [23:0] take_word;
    logic [23:0] value;

    always_comb begin
      take_word = 24'd0;
      for (int p = 0; p < 4; p++) begin
        take[p] = queued[p] && (position[p] == 5'(i));
        if (take[p]) begin
          take_word = take_word | write_word[p];
        end
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (take != 4'd0),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= take_word;
    end

    assign entry_value[i] = value;
  end

  // Read the head through a one-hot pointer, which spares the decode ahead of the 32-way mux
  always_comb begin
    queue_head = 24'd0;
    for (int i = 0; i < 32; i++) begin
      if (read_select[i]) begin
        queue_head = queue_head | entry_value[i];
      end
    end
  end

  // A host lane holds at most 32 requests, so the queue and the output register never overflow.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 5'd0;
      read_select   <= 32'd1;
      queue_count   <= 6'd0;
    end else begin
      write_pointer <= write_pointer + {2'd0, queued_count};
      if (refill) begin
        read_select <= {read_select[30:0], read_select[31]};
      end
      queue_count   <= refill ? (queue_count + {3'd0, queued_count} - 6'd1) : (queue_count + {3'd0, queued_count});
    end
  end

  // Hold the word on the lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
    end else begin
      output_valid <= refill || bypass || (output_valid && !sent);
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      rsp_data <= queue_head;
    end else if (bypass) begin
      rsp_data <= first_word;
    end
  end

endmodule
