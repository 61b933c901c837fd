// Response router
module btc_response_router (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       channel_rsp_valid,
  output logic [3:0]       channel_rsp_ready,
  input  logic [3:0][45:0] channel_rsp_data,
  output logic [1:0]       reorder_write_enable,
  output logic [1:0][6:0]  reorder_write_addr,
  output logic [1:0][63:0] reorder_write_data,
  output logic [1:0][63:0] reorder_write_mask,
  output logic [1:0]       reorder_read_enable,
  output logic [1:0][6:0]  reorder_read_addr,
  input  logic [1:0][63:0] reorder_read_data,
  output logic [3:0]       lane_rsp_valid,
  input  logic [3:0]       lane_rsp_ready,
  output logic [3:0][23:0] lane_rsp_data,
  output logic [3:0][5:0]  channel_event,
  output logic [3:0]       flip_done,
  output logic [3:0]       rate_in_force
);

  localparam int STAGE_DEPTH = 8;

  logic [3:0]            hold_valid;
  logic [3:0][45:0]      hold_word;
  logic [3:0]            hold_move;
  logic [3:0][23:0]      hold_lane_word;
  logic [3:0][3:0]       lane_write;
  logic [3:0][1:0]       stage_full;
  logic [1:0][3:0]       stage_ready;
  logic [1:0][3:0]       stage_pop;
  logic [1:0][3:0][23:0] stage_head;

  for (genvar p = 0; p < 4; p++) begin : g_channel
    logic [1:0] source;
    logic [3:0] opcode;
    logic       command;
    logic       status_unsupported;
    logic       status_mismatch;
    logic [1:0] status;
    logic       miss;

    // Take the channel word into a holding register
    assign source             = hold_word[p][23:22];
    assign opcode             = hold_word[p][27:24];
    assign command            = hold_word[p][45];
    assign miss               = hold_word[p][18];
    assign status_unsupported = (opcode != 4'd0);
    assign status_mismatch    = source[1] && hold_word[p][44];
    assign status             = status_unsupported ? 2'd1 : (status_mismatch ? 2'd2 : 2'd0);

    assign hold_lane_word[p]    = {miss, opcode, status, hold_word[p][17], hold_word[p][43:28]};
    assign hold_move[p]         = hold_valid[p] && (command || !source[1] || !stage_full[p][source[0]]);
    assign channel_rsp_ready[p] = rst_n && (!hold_valid[p] || hold_move[p]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_valid[p] <= 1'b0;
      end else if (channel_rsp_valid[p] && channel_rsp_ready[p]) begin
        hold_valid[p] <= 1'b1;
      end else if (hold_move[p]) begin
        hold_valid[p] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (channel_rsp_valid[p] && channel_rsp_ready[p]) begin
        hold_word[p] <= channel_rsp_data[p];
      end
    end

    // Report the answer to the counters
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        channel_event[p] <= 6'd0;
        flip_done[p]     <= 1'b0;
        rate_in_force[p] <= 1'b0;
      end else begin
        channel_event[p][0] <= hold_move[p] && !command;
        channel_event[p][1] <= hold_move[p] && !command && (status == 2'd0) && !miss;
        channel_event[p][2] <= hold_move[p] && !command && (status == 2'd0) && miss;
        channel_event[p][3] <= hold_move[p] && hold_word[p][19];
        channel_event[p][4] <= hold_move[p] && command && (opcode == 4'd0);
        channel_event[p][5] <= hold_move[p] && hold_word[p][20];
        flip_done[p]        <= hold_move[p] && command && (opcode == 4'd0);
        if (hold_move[p]) begin
          rate_in_force[p] <= hold_word[p][21];
        end
      end
    end

    // Pass each lane word to its lane
    for (genvar l = 0; l < 4; l++) begin : g_lane_write
      assign lane_write[l][p] = hold_move[p] && !command && (source == 2'(l));
    end

    // Stage the device words behind the channel. A device lane stores one word a cycle and runs at
    // that rate under full load, so the stages are deep enough to ride out the spread between channels.
    // The head of each stage is a register, because the reorder buffer compares it with its head slot.
    for (genvar d = 0; d < 2; d++) begin : g_stage
      btc_head_fifo #(
        .WIDTH (24),
        .DEPTH (STAGE_DEPTH)
      ) u_stage (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (lane_write[d + 2][p]),
        .push_data  (hold_lane_word[p]),
        .pop        (stage_pop[d][p]),
        .head_valid (stage_ready[d][p]),
        .head_data  (stage_head[d][p]),
        .full       (stage_full[p][d]),
        .count      ()
      );
    end
  end

  // Return host responses in completion order
  for (genvar l = 0; l < 2; l++) begin : g_host
    btc_host_response u_host (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (lane_write[l]),
      .write_word (hold_lane_word),
      .rsp_valid  (lane_rsp_valid[l]),
      .rsp_ready  (lane_rsp_ready[l]),
      .rsp_data   (lane_rsp_data[l])
    );
  end

  // Return device responses in request order
  for (genvar d = 0; d < 2; d++) begin : g_device
    btc_reorder_buffer u_reorder (
      .clk                 (clk),
      .rst_n               (rst_n),
      .scan_en             (scan_en),
      .stage_ready         (stage_ready[d]),
      .stage_word          (stage_head[d]),
      .stage_pop           (stage_pop[d]),
      .buffer_write_enable (reorder_write_enable[d]),
      .buffer_write_addr   (reorder_write_addr[d]),
      .buffer_write_data   (reorder_write_data[d]),
      .buffer_write_mask   (reorder_write_mask[d]),
      .buffer_read_enable  (reorder_read_enable[d]),
      .buffer_read_addr    (reorder_read_addr[d]),
      .buffer_read_data    (reorder_read_data[d]),
      .rsp_valid           (lane_rsp_valid[d + 2]),
      .rsp_ready           (lane_rsp_ready[d + 2]),
      .rsp_data            (lane_rsp_data[d + 2])
    );
  end

endmodule
