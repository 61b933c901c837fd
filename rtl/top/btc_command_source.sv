// Command source
module btc_command_source (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             flip_push,
  input  logic [24:0]      flip_data,
  output logic             flip_full,
  output logic [4:0]       flip_queued,
  output logic             flip_sent,
  input  logic [3:0][14:0] table_base,
  input  logic [3:0]       base_write,
  input  logic [3:0]       rate_request,
  input  logic [3:0]       rate_write,
  output logic             command_valid,
  output logic [1:0]       command_channel,
  output logic [45:0]      command_word,
  input  logic             command_taken
);

  localparam logic [3:0] CODE_FLIP = 4'd0;
  localparam logic [3:0] CODE_RATE = 4'd1;
  localparam logic [3:0] CODE_BASE = 4'd2;

  logic            flip_empty;
  logic [24:0]     flip_head;
  logic [7:0]      flip_number;
  logic [7:0]      setting_write;
  logic [7:0]      setting_pending;
  logic [7:0][4:0] setting_barrier;
  logic [7:0]      setting_due;
  logic [7:0]      setting_pick;
  logic            load_setting;
  logic            load_flip;
  logic [2:0]      setting_index;
  logic [1:0]      setting_channel;
  logic [45:0]     setting_word;
  logic [45:0]     flip_word;

  // Queue flips in the order written
  btc_flop_fifo #(
    .WIDTH (25),
    .DEPTH (16)
  ) u_flip_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (flip_push),
    .push_data (flip_data),
    .pop       (load_flip),
    .head_data (flip_head),
    .empty     (flip_empty),
    .full      (flip_full),
    .count     (flip_queued)
  );

  // A setting waits for the flips written before it. Bits 3:0 are the table bases and bits 7:4
  // the rates; a second write before the command leaves sends only the latest value.
  assign setting_write = {rate_write, base_write};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setting_pending <= '0;
      setting_barrier <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (load_setting && setting_pick[i]) begin
          setting_pending[i] <= 1'b0;
        end
        if (load_flip && (setting_barrier[i] != 5'd0)) begin
          setting_barrier[i] <= setting_barrier[i] - 5'd1;
        end
        if (setting_write[i]) begin
          setting_pending[i] <= 1'b1;
          setting_barrier[i] <= flip_queued - {4'd0, load_flip};
        end
      end
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_due
    assign setting_due[i] = setting_pending[i] && (setting_barrier[i] == 5'd0);
  end

  // Pick the lowest setting that is due
  assign setting_pick = setting_due & ~(setting_due - 8'd1);

  always_comb begin
    setting_index = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (setting_pick[i]) begin
        setting_index = 3'(i);
      end
    end
  end

  assign setting_channel = setting_index[1:0];
  assign setting_word    = setting_index[2]
                         ? {1'b1, 1'b0, 16'd0, CODE_RATE, 2'd0, 21'd0, rate_request[setting_channel]}
                         : {1'b1, 1'b0, 16'd0, CODE_BASE, 2'd0, 7'd0, table_base[setting_channel]};
  assign flip_word       = {1'b1, flip_head[24], 8'd0, flip_number, CODE_FLIP, 2'd0, flip_head[23:11], flip_head[8:0]};

  // Load one command at a time
  assign load_setting = !command_valid && (setting_due != 8'd0);
  assign load_flip    = !command_valid && (setting_due == 8'd0) && !flip_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      flip_number   <= 8'd0;
    end else begin
      if (load_setting || load_flip) begin
        command_valid <= 1'b1;
      end else if (command_taken) begin
        command_valid <= 1'b0;
      end
      if (load_flip) begin
        flip_number <= flip_number + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_setting) begin
      command_channel <= setting_channel;
      command_word    <= setting_word;
    end else if (load_flip) begin
      command_channel <= flip_head[10:9];
      command_word    <= flip_word;
    end
  end

  assign flip_sent = load_flip;

endmodule
