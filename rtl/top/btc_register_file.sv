// Core register file
module btc_register_file (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             access_request,
  input  logic             access_write,
  input  logic [9:0]       access_address,
  input  logic [24:0]      access_data,
  output logic             access_acknowledge,
  output logic [31:0]      access_read_data,
  output logic             access_error,
  input  logic [3:0]       lane_accept,
  input  logic [3:0]       lane_response,
  input  logic [1:0]       sequence_error,
  input  logic [3:0]       opcode_error,
  input  logic [3:0][5:0]  channel_event,
  input  logic [3:0]       flip_done,
  input  logic [3:0]       rate_in_force,
  output logic [3:0][14:0] table_base,
  output logic [3:0]       base_write,
  output logic [3:0]       rate_request,
  output logic [3:0]       rate_write,
  output logic             flip_push,
  output logic [24:0]      flip_data,
  input  logic             flip_full,
  input  logic [4:0]       flip_queued,
  input  logic             flip_sent
);

  typedef enum logic [2:0] {
    ACCESS_WAIT_LOW,
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_EXECUTE,
    ACCESS_ACKNOWLEDGE
  } access_state_t;

  access_state_t   state;
  logic            request_seen;
  logic            held_write;
  logic [9:0]      held_address;
  logic [24:0]     held_data;
  logic [31:0]     read_value;
  logic [31:0]     held_counter;
  logic [31:0]     counter_pick;
  logic [31:0]     counter_value;
  logic            counter_read;
  logic            address_known;
  logic            address_read_only;
  logic [31:0]     selected_value;
  logic            selected_counter;
  logic            selected_known;
  logic            selected_read_only;
  logic            execute;
  logic            write_ok;
  logic            base_select;
  logic            rate_select;
  logic            flip_select;
  logic            error_select;
  logic [5:0]      error_bits;
  logic [7:0]      flips_in_flight;
  logic [15:0]     flips_finished;
  logic [2:0]      flips_done_now;
  logic [15:0]     sequence_count_dev0;
  logic [15:0]     sequence_count_dev1;
  logic [31:0]     channel_count [4][6];
  logic [31:0]     request_count [4];
  logic [31:0]     response_count [4];
  logic [31:0]     counter_list [32];
  logic            base_clk;
  logic [3:0]      response_event;

  // Bring the request into the core clock
  sync_bit u_request_sync (
    .clk (clk),
    .d   (access_request),
    .q   (request_seen)
  );

  // Step through one access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state              <= ACCESS_WAIT_LOW;
      access_acknowledge <= 1'b0;
    end else begin
      case (state)
        ACCESS_WAIT_LOW: begin
          if (!request_seen) begin
            state <= ACCESS_IDLE;
          end
        end
        ACCESS_IDLE: begin
          if (request_seen) begin
            state <= ACCESS_DECODE;
          end
        end
        ACCESS_DECODE: begin
          state <= ACCESS_EXECUTE;
        end
        ACCESS_EXECUTE: begin
          state              <= ACCESS_ACKNOWLEDGE;
          access_acknowledge <= 1'b1;
        end
        default: begin
          if (!request_seen) begin
            state              <= ACCESS_IDLE;
            access_acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Capture the held request, with the counter that its address names as a one-hot select. The
  // select is decoded here, where the held word allows a relaxed bound, because the 32 counters are
  // spread over the top and their read mux needs the whole cycle for its wires.
  always_ff @(posedge clk) begin
    if ((state == ACCESS_IDLE) && request_seen) begin
      held_write   <= access_write;
      held_address <= access_address;
      held_data    <= access_data;
      for (int i = 0; i < 32; i++) begin
        if (i < 24) begin
          held_counter[i] <= !access_address[7] && (access_address[4:3] == 2'(i / 6)) && (access_address[2:0] == 3'(i % 6));
        end else begin
          held_counter[i] <= access_address[7] && (access_address[3] == 1'((i - 24) / 4)) && (access_address[1:0] == 2'(i % 4));
        end
      end
    end
  end

  // Pick the addressed counter
  for (genvar i = 0; i < 32; i++) begin : g_counter_list
    if (i < 24) begin : g_channel
      assign counter_list[i] = channel_count[i / 6][i % 6];
    end else if (i < 28) begin : g_request
      assign counter_list[i] = request_count[i - 24];
    end else begin : g_response
      assign counter_list[i] = response_count[i - 28];
    end
  end

  always_comb begin
    counter_pick = 32'd0;
    for (int i = 0; i < 32; i++) begin
      counter_pick = counter_pick | ({32{held_counter[i]}} & counter_list[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (state == ACCESS_DECODE) begin
      counter_value <= counter_pick;
    end
  end

  // Decode the address
  always_comb begin
    selected_value     = 32'd0;
    selected_counter   = 1'b0;
    selected_known     = 1'b1;
    selected_read_only = 1'b0;
    if (held_address[9:2] == 8'h01) begin
      selected_value = {17'd0, table_base[held_address[1:0]]};
    end else if (held_address == 10'h008) begin
      selected_value = {24'd0, rate_in_force, rate_request};
    end else if (held_address == 10'h00C) begin
      selected_value = 32'd0;
    end else if (held_address == 10'h00D) begin
      selected_value     = {flips_finished, flips_in_flight, 3'd0, flip_queued};
      selected_read_only = 1'b1;
    end else if (held_address == 10'h010) begin
      selected_value = {26'd0, error_bits};
    end else if (held_address == 10'h011) begin
      selected_value     = {sequence_count_dev1, sequence_count_dev0};
      selected_read_only = 1'b1;
    end else if ((held_address[9:5] == 5'b00010) && (held_address[2:0] < 3'd6)) begin
      selected_counter   = 1'b1;
      selected_read_only = 1'b1;
    end else if ((held_address[9:2] == 8'h20) || (held_address[9:2] == 8'h22)) begin
      selected_counter   = 1'b1;
      selected_read_only = 1'b1;
    end else begin
      selected_known = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ACCESS_DECODE) begin
      read_value        <= selected_value;
      counter_read      <= selected_counter;
      address_known     <= selected_known;
      address_read_only <= selected_read_only;
    end
  end

  // Carry out the access
  assign execute      = (state == ACCESS_EXECUTE);
  assign base_select  = (held_address[9:2] == 8'h01);
  assign rate_select  = (held_address == 10'h008);
  assign flip_select  = (held_address == 10'h00C);
  assign error_select = (held_address == 10'h010);
  assign write_ok     = execute && held_write && address_known && !address_read_only;

  always_ff @(posedge clk) begin
    if (execute) begin
      if (held_write) begin
        access_read_data <= 32'd0;
      end else if (counter_read) begin
        access_read_data <= counter_value;
      end else begin
        access_read_data <= read_value;
      end
      access_error     <= !address_known || (held_write && address_read_only) || (held_write && flip_select && flip_full);
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_base_write
    assign base_write[k] = write_ok && base_select && (held_address[1:0] == 2'(k));
  end

  assign rate_write = (write_ok && rate_select) ? (held_data[3:0] ^ rate_request) : 4'd0;
  assign flip_push  = write_ok && flip_select && !flip_full;
  assign flip_data  = held_data[24:0];

  // Keep the table bases on a gated clock
  clock_gate u_base_gate (
    .clk         (clk),
    .enable      ((|base_write) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_n) begin
        table_base[k] <= 15'd0;
      end else if (base_write[k]) begin
        table_base[k] <= held_data[14:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_request <= 4'd0;
    end else if (write_ok && rate_select) begin
      rate_request <= held_data[3:0];
    end
  end

  // Hold the error bits until written with ones
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_bits <= 6'd0;
    end else if (write_ok && error_select) begin
      error_bits <= (error_bits & ~held_data[5:0]) | {opcode_error, sequence_error};
    end else begin
      error_bits <= error_bits | {opcode_error, sequence_error};
    end
  end

  // Count flips
  assign flips_done_now = {2'd0, flip_done[0]} + {2'd0, flip_done[1]} + {2'd0, flip_done[2]} + {2'd0, flip_done[3]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flips_in_flight <= 8'd0;
      flips_finished  <= 16'd0;
    end else begin
      flips_in_flight <= flips_in_flight + {7'd0, flip_sent} - {5'd0, flips_done_now};
      flips_finished  <= flips_finished + {13'd0, flips_done_now};
    end
  end

  // Count events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_event <= 4'd0;
    end else begin
      response_event <= lane_response;
    end
  end

  btc_event_counter #(
    .WIDTH (16)
  ) u_sequence_dev0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (sequence_error[0]),
    .value     (sequence_count_dev0)
  );

  btc_event_counter #(
    .WIDTH (16)
  ) u_sequence_dev1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (sequence_error[1]),
    .value     (sequence_count_dev1)
  );

  for (genvar k = 0; k < 4; k++) begin : g_channel_count
    for (genvar i = 0; i < 6; i++) begin : g_event
      btc_event_counter u_count (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .increment (channel_event[k][i]),
        .value     (channel_count[k][i])
      );
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_lane_count
    btc_event_counter u_requests (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .increment (lane_accept[j]),
      .value     (request_count[j])
    );

    btc_event_counter u_responses (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .increment (response_event[j]),
      .value     (response_count[j])
    );
  end

endmodule
