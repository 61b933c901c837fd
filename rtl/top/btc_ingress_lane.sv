// Ingress lane
module btc_ingress_lane #(
  parameter bit DEVICE      = 1'b0,
  parameter int CREDIT_BITS = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [43:0] req_data,
  input  logic        response_done,
  input  logic [3:0]  read_grant,
  output logic [3:0]  waiting,
  output logic        word_valid,
  output logic [1:0]  word_channel,
  output logic [42:0] word_data,
  output logic        accept_event,
  output logic        sequence_event,
  output logic        opcode_event,
  output logic        queue_write_enable,
  output logic [6:0]  queue_write_addr,
  output logic [63:0] queue_write_data,
  output logic        queue_read_enable,
  output logic [6:0]  queue_read_addr,
  // The queue word uses 43 of the 64 bits of the memory.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] queue_read_data
  /* verilator lint_on UNUSEDSIGNAL */
);

  logic                 accepted;
  logic                 held_valid;
  logic [43:0]          held_data;
  logic [1:0]           held_channel;
  logic [3:0]           held_opcode;
  logic                 held_write;
  logic [CREDIT_BITS:0] outstanding;
  logic                 credit_ok;
  logic [5:0]           region_count [4];
  logic [4:0]           write_pointer [4];
  logic [4:0]           read_pointer [4];
  logic [3:0]           region_space;
  logic                 tag_mismatch;
  logic [15:0]          handle;
  logic [1:0]           grant_channel;
  logic                 fetch_valid;
  logic [1:0]           fetch_channel;

  // Accept into the input register
  assign held_channel = held_data[10:9];
  assign held_opcode  = held_data[43:40];
  assign held_write   = held_valid && region_space[held_channel];
  assign credit_ok    = !outstanding[CREDIT_BITS];
  assign req_ready    = rst_n && credit_ok && (!held_valid || held_write);
  assign accepted     = req_valid && req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (accepted) begin
      held_valid <= 1'b1;
    end else if (held_write) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accepted) begin
      held_data <= req_data;
    end
  end

  // Count requests between acceptance and response. Both steps are formed ahead and picked by the
  // two handshakes, which arrive late from the lane's ports.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (accepted && !response_done) begin
      outstanding <= outstanding + 1'b1;
    end else if (!accepted && response_done) begin
      outstanding <= outstanding - 1'b1;
    end
  end

  // Number device requests in lane order
  if (DEVICE) begin : g_sequence
    logic [7:0] sequence_count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sequence_count <= 8'd0;
      end else if (held_write) begin
        sequence_count <= sequence_count + 8'd1;
      end
    end

    assign tag_mismatch = (held_data[31:24] != sequence_count);
    assign handle       = {held_data[39:32], sequence_count};
  end else begin : g_no_sequence
    assign tag_mismatch = 1'b0;
    assign handle       = held_data[39:24];
  end

  // Track each channel region
  for (genvar c = 0; c < 4; c++) begin : g_region
    logic write_here;

    assign write_here      = held_write && (held_channel == 2'(c));
    assign region_space[c] = !region_count[c][5];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        region_count[c]  <= 6'd0;
        write_pointer[c] <= 5'd0;
        read_pointer[c]  <= 5'd0;
      end else begin
        region_count[c]  <= region_count[c] + {5'd0, write_here} - {5'd0, read_grant[c]};
        write_pointer[c] <= write_pointer[c] + {4'd0, write_here};
        read_pointer[c]  <= read_pointer[c] + {4'd0, read_grant[c]};
      end
    end

    // The count still holds the grant of the last cycle, so that entry is taken off here. The entry
    // being written now may be granted at once, because its read comes after the write edge.
    assign waiting[c] = (read_grant[c] ? (region_count[c] > 6'd1) : (region_count[c] != 6'd0)) || write_here;
  end

  // Write the queue word
  assign queue_write_enable = held_write;
  assign queue_write_addr   = {held_channel, write_pointer[held_channel]};
  assign queue_write_data   = {21'd0, tag_mismatch, handle, held_opcode, held_data[23:11], held_data[8:0]};

  // Read the granted region
  assign queue_read_enable = |read_grant;
  assign grant_channel     = {read_grant[3] || read_grant[2], read_grant[3] || read_grant[1]};
  assign queue_read_addr   = {grant_channel, read_pointer[grant_channel]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= queue_read_enable;
    end
  end

  always_ff @(posedge clk) begin
    fetch_channel <= grant_channel;
  end

  // Register the queue output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      word_channel <= fetch_channel;
      word_data    <= queue_read_data[42:0];
    end
  end

  // Report lane events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_event   <= 1'b0;
      sequence_event <= 1'b0;
      opcode_event   <= 1'b0;
    end else begin
      accept_event   <= accepted;
      sequence_event <= held_write && tag_mismatch;
      opcode_event   <= held_write && (held_opcode != 4'd0);
    end
  end

endmodule
