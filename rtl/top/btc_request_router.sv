// Request router
module btc_request_router (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0][3:0]  lane_waiting,
  output logic [3:0][3:0]  lane_grant,
  input  logic [3:0]       lane_word_valid,
  input  logic [3:0][1:0]  lane_word_channel,
  input  logic [3:0][42:0] lane_word_data,
  input  logic             command_valid,
  input  logic [1:0]       command_channel,
  input  logic [45:0]      command_word,
  output logic             command_taken,
  output logic [3:0]       channel_req_valid,
  input  logic [3:0]       channel_req_ready,
  output logic [3:0][45:0] channel_req_data
);

  localparam int OUTPUT_DEPTH = 8;

  logic [3:0][3:0]  space;
  logic [3:0]       channel_granted;
  logic [3:0]       space_ok;
  logic [3:0]       command_request;
  logic [2:0]       command_stage;
  logic             command_busy;
  logic [3:0][3:0]  lane_request;
  logic [3:0][3:0]  channel_lanes;
  logic [3:0][3:0]  channel_offer;
  logic [3:0][3:0]  lane_offers;
  logic [3:0][3:0]  match;
  logic [3:0][1:0]  offer_start;
  logic [3:0][1:0]  accept_start;
  logic [1:0]       merge_channel;
  logic [45:0]      merge_command;
  logic [3:0]       channel_push;
  logic [3:0][45:0] channel_push_data;
  logic [3:0]       channel_pop;
  logic [3:0]       output_valid;

  // Find channels with room for one more word
  for (genvar p = 0; p < 4; p++) begin : g_space
    assign space_ok[p]        = channel_granted[p] ? (space[p] > 4'd1) : (space[p] != 4'd0);
    assign command_request[p] = command_valid && !command_busy && (command_channel == 2'(p)) && space_ok[p];
  end

  // Mask the lane requests
  for (genvar l = 0; l < 4; l++) begin : g_lane_request
    for (genvar p = 0; p < 4; p++) begin : g_channel
      assign lane_request[l][p]  = lane_waiting[l][p] && space_ok[p] && !command_request[p];
      assign channel_lanes[p][l] = lane_request[l][p];
      assign lane_offers[l][p]   = channel_offer[p][l];
    end
  end

  // Offer each channel to one lane
  for (genvar p = 0; p < 4; p++) begin : g_offer
    btc_round_robin u_offer (
      .request (channel_lanes[p]),
      .start   (offer_start[p]),
      .grant   (channel_offer[p])
    );
  end

  // Let each lane accept one offer
  for (genvar l = 0; l < 4; l++) begin : g_accept
    btc_round_robin u_accept (
      .request (lane_offers[l]),
      .start   (accept_start[l]),
      .grant   (match[l])
    );
  end

  // Move the pointers past an accepted match
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_start  <= '0;
      accept_start <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        for (int p = 0; p < 4; p++) begin
          if (match[l][p]) begin
            offer_start[p]  <= 2'(l + 1);
            accept_start[l] <= 2'(p + 1);
          end
        end
      end
    end
  end

  // Register the grants
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_grant      <= '0;
      channel_granted <= '0;
      command_stage   <= '0;
    end else begin
      lane_grant    <= match;
      command_stage <= {command_stage[1:0], |command_request};
      for (int p = 0; p < 4; p++) begin
        channel_granted[p] <= match[0][p] || match[1][p] || match[2][p] || match[3][p] || command_request[p];
      end
    end
  end

  // Commands take the same three cycles as a queue read, so that they join the lane words in step.
  assign command_busy  = |command_stage;
  assign command_taken = command_stage[2];

  // Copy the command next to the merge while it waits for the lane words. The command source
  // holds it until it is taken, and lies far from the output queues.
  always_ff @(posedge clk) begin
    if (command_stage[1]) begin
      merge_channel <= command_channel;
      merge_command <= command_word;
    end
  end

  // Merge the words for each channel
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      channel_push[p]      = command_stage[2] && (merge_channel == 2'(p));
      channel_push_data[p] = channel_push[p] ? merge_command : 46'd0;
      for (int l = 0; l < 4; l++) begin
        if (lane_word_valid[l] && (lane_word_channel[l] == 2'(p))) begin
          channel_push[p]      = 1'b1;
          channel_push_data[p] = channel_push_data[p] | {1'b0, lane_word_data[l][42:22], 2'(l), lane_word_data[l][21:0]};
        end
      end
    end
  end

  // Queue the words in front of each channel. The head is a register, so req_data leaves from a
  // flop and has the whole cycle to reach the partition's pins.
  for (genvar p = 0; p < 4; p++) begin : g_output
    btc_head_fifo #(
      .WIDTH (46),
      .DEPTH (OUTPUT_DEPTH)
    ) u_output (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (channel_push[p]),
      .push_data  (channel_push_data[p]),
      .pop        (channel_pop[p]),
      .head_valid (output_valid[p]),
      .head_data  (channel_req_data[p]),
      .full       (),
      .count      ()
    );

    assign channel_req_valid[p] = rst_n && output_valid[p];
    assign channel_pop[p]       = channel_req_valid[p] && channel_req_ready[p];

    // Space counts every granted word until the channel takes it. The take comes late from the
    // partition's req_ready, so it only picks between steps formed ahead.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        space[p] <= 4'(OUTPUT_DEPTH);
      end else if (channel_pop[p] && !channel_granted[p]) begin
        space[p] <= space[p] + 4'd1;
      end else if (!channel_pop[p] && channel_granted[p]) begin
        space[p] <= space[p] - 4'd1;
      end
    end
  end

endmodule
