// Bias-table cache top
module btc_top (
  input  logic         host0_req_valid,
  output logic         host0_req_ready,
  input  logic [43:0]  host0_req_data,
  output logic         host0_rsp_valid,
  input  logic         host0_rsp_ready,
  output logic [23:0]  host0_rsp_data,
  input  logic         host1_req_valid,
  output logic         host1_req_ready,
  input  logic [43:0]  host1_req_data,
  output logic         host1_rsp_valid,
  input  logic         host1_rsp_ready,
  output logic [23:0]  host1_rsp_data,
  input  logic         dev0_req_valid,
  output logic         dev0_req_ready,
  input  logic [43:0]  dev0_req_data,
  output logic         dev0_rsp_valid,
  input  logic         dev0_rsp_ready,
  output logic [23:0]  dev0_rsp_data,
  input  logic         dev1_req_valid,
  output logic         dev1_req_ready,
  input  logic [43:0]  dev1_req_data,
  output logic         dev1_rsp_valid,
  input  logic         dev1_rsp_ready,
  output logic [23:0]  dev1_rsp_data,

  output logic         mem0_cmd_valid,
  input  logic         mem0_cmd_ready,
  output logic         mem0_cmd_write,
  output logic [2:0]   mem0_cmd_id,
  output logic [27:0]  mem0_cmd_addr,
  output logic         mem0_wdata_valid,
  input  logic         mem0_wdata_ready,
  output logic [255:0] mem0_wdata,
  input  logic         mem0_rdata_valid,
  input  logic [2:0]   mem0_rdata_id,
  input  logic [255:0] mem0_rdata,
  input  logic         mem0_wdone,
  output logic         mem0_rate,
  input  logic         mem0_rate_ack,
  input  logic         mem0_hi_clk,
  input  logic         mem0_lo_clk,
  output logic         mem0_clk,

  output logic         mem1_cmd_valid,
  input  logic         mem1_cmd_ready,
  output logic         mem1_cmd_write,
  output logic [2:0]   mem1_cmd_id,
  output logic [27:0]  mem1_cmd_addr,
  output logic         mem1_wdata_valid,
  input  logic         mem1_wdata_ready,
  output logic [255:0] mem1_wdata,
  input  logic         mem1_rdata_valid,
  input  logic [2:0]   mem1_rdata_id,
  input  logic [255:0] mem1_rdata,
  input  logic         mem1_wdone,
  output logic         mem1_rate,
  input  logic         mem1_rate_ack,
  input  logic         mem1_hi_clk,
  input  logic         mem1_lo_clk,
  output logic         mem1_clk,

  output logic         mem2_cmd_valid,
  input  logic         mem2_cmd_ready,
  output logic         mem2_cmd_write,
  output logic [2:0]   mem2_cmd_id,
  output logic [27:0]  mem2_cmd_addr,
  output logic         mem2_wdata_valid,
  input  logic         mem2_wdata_ready,
  output logic [255:0] mem2_wdata,
  input  logic         mem2_rdata_valid,
  input  logic [2:0]   mem2_rdata_id,
  input  logic [255:0] mem2_rdata,
  input  logic         mem2_wdone,
  output logic         mem2_rate,
  input  logic         mem2_rate_ack,
  input  logic         mem2_hi_clk,
  input  logic         mem2_lo_clk,
  output logic         mem2_clk,

  output logic         mem3_cmd_valid,
  input  logic         mem3_cmd_ready,
  output logic         mem3_cmd_write,
  output logic [2:0]   mem3_cmd_id,
  output logic [27:0]  mem3_cmd_addr,
  output logic         mem3_wdata_valid,
  input  logic         mem3_wdata_ready,
  output logic [255:0] mem3_wdata,
  input  logic         mem3_rdata_valid,
  input  logic [2:0]   mem3_rdata_id,
  input  logic [255:0] mem3_rdata,
  input  logic         mem3_wdone,
  output logic         mem3_rate,
  input  logic         mem3_rate_ack,
  input  logic         mem3_hi_clk,
  input  logic         mem3_lo_clk,
  output logic         mem3_clk,

  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_error,

  input  logic         core_clk,
  input  logic         reg_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         reg_rst_n,
  input  logic [3:0]   ch_rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic              clk;
  logic              register_clk;
  logic              rst_n;
  logic              register_rst_n;

  logic [3:0]        lane_req_valid;
  logic [3:0]        lane_req_ready;
  logic [3:0][43:0]  lane_req_data;
  logic [3:0]        lane_rsp_valid;
  logic [3:0]        lane_rsp_ready;
  logic [3:0][23:0]  lane_rsp_data;
  logic [3:0]        lane_response_done;
  logic [3:0][3:0]   lane_waiting;
  logic [3:0][3:0]   lane_grant;
  logic [3:0]        lane_word_valid;
  logic [3:0][1:0]   lane_word_channel;
  logic [3:0][42:0]  lane_word_data;
  logic [3:0]        lane_accept;
  logic [1:0]        device_sequence_error;
  logic [3:0]        lane_opcode_error;
  logic [3:0]        ingress_write_enable;
  logic [3:0][6:0]   ingress_write_addr;
  logic [3:0][63:0]  ingress_write_data;
  logic [3:0]        ingress_read_enable;
  logic [3:0][6:0]   ingress_read_addr;
  logic [3:0][63:0]  ingress_read_data;

  logic [1:0]        reorder_write_enable;
  logic [1:0][6:0]   reorder_write_addr;
  logic [1:0][63:0]  reorder_write_data;
  logic [1:0][63:0]  reorder_write_mask;
  logic [1:0]        reorder_read_enable;
  logic [1:0][6:0]   reorder_read_addr;
  logic [1:0][63:0]  reorder_read_data;

  logic [3:0]        channel_req_valid;
  logic [3:0]        channel_req_ready;
  logic [3:0][45:0]  channel_req_data;
  logic [3:0]        channel_rsp_valid;
  logic [3:0]        channel_rsp_ready;
  logic [3:0][45:0]  channel_rsp_data;
  logic [3:0][5:0]   channel_event;
  logic [3:0]        flip_done;
  logic [3:0]        rate_in_force;

  logic              command_valid;
  logic [1:0]        command_channel;
  logic [45:0]       command_word;
  logic              command_taken;
  logic              flip_push;
  logic [24:0]       flip_data;
  logic              flip_full;
  logic [4:0]        flip_queued;
  logic              flip_sent;
  logic [3:0][14:0]  table_base;
  logic [3:0]        base_write;
  logic [3:0]        rate_request;
  logic [3:0]        rate_write;

  logic              access_request;
  logic              access_write;
  logic [9:0]        access_address;
  logic [24:0]       access_data;
  logic              access_acknowledge;
  logic [31:0]       access_read_data;
  logic              access_error;

  // Select the scan clock at each clock root
  test_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk)
  );

  test_clock_mux u_reg_clock_mux (
    .func_clk  (reg_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (register_clk)
  );

  // Synchronise the resets
  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n)
  );

  reset_sync u_reg_reset_sync (
    .clk       (register_clk),
    .rst_n_in  (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (register_rst_n)
  );

  // Gather the lanes, host0, host1, dev0, dev1
  assign lane_req_valid = {dev1_req_valid, dev0_req_valid, host1_req_valid, host0_req_valid};
  assign lane_req_data  = {dev1_req_data, dev0_req_data, host1_req_data, host0_req_data};
  assign lane_rsp_ready = {dev1_rsp_ready, dev0_rsp_ready, host1_rsp_ready, host0_rsp_ready};

  assign host0_req_ready = lane_req_ready[0];
  assign host1_req_ready = lane_req_ready[1];
  assign dev0_req_ready  = lane_req_ready[2];
  assign dev1_req_ready  = lane_req_ready[3];

  assign host0_rsp_valid = lane_rsp_valid[0];
  assign host1_rsp_valid = lane_rsp_valid[1];
  assign dev0_rsp_valid  = lane_rsp_valid[2];
  assign dev1_rsp_valid  = lane_rsp_valid[3];

  assign host0_rsp_data = lane_rsp_data[0];
  assign host1_rsp_data = lane_rsp_data[1];
  assign dev0_rsp_data  = lane_rsp_data[2];
  assign dev1_rsp_data  = lane_rsp_data[3];

  assign lane_response_done = lane_rsp_valid & lane_rsp_ready;

  // Ingress lanes
  for (genvar l = 0; l < 4; l++) begin : g_lane
    // Host lanes keep no sequence, so their mismatch output stays unread.
    /* verilator lint_off UNUSEDSIGNAL */
    logic lane_sequence_error;
    /* verilator lint_on UNUSEDSIGNAL */

    if (l >= 2) begin : g_device
      assign device_sequence_error[l - 2] = lane_sequence_error;
    end

    btc_ingress_lane #(
      .DEVICE      (l >= 2),
      .CREDIT_BITS ((l >= 2) ? 8 : 5)
    ) u_lane (
      .clk                (clk),
      .rst_n              (rst_n),
      .req_valid          (lane_req_valid[l]),
      .req_ready          (lane_req_ready[l]),
      .req_data           (lane_req_data[l]),
      .response_done      (lane_response_done[l]),
      .read_grant         (lane_grant[l]),
      .waiting            (lane_waiting[l]),
      .word_valid         (lane_word_valid[l]),
      .word_channel       (lane_word_channel[l]),
      .word_data          (lane_word_data[l]),
      .accept_event       (lane_accept[l]),
      .sequence_event     (lane_sequence_error),
      .opcode_event       (lane_opcode_error[l]),
      .queue_write_enable (ingress_write_enable[l]),
      .queue_write_addr   (ingress_write_addr[l]),
      .queue_write_data   (ingress_write_data[l]),
      .queue_read_enable  (ingress_read_enable[l]),
      .queue_read_addr    (ingress_read_addr[l]),
      .queue_read_data    (ingress_read_data[l])
    );
  end

  // Ingress queues
  queue_ram u_ingress_host0 (
    .write_clk    (clk),
    .write_enable (ingress_write_enable[0]),
    .write_addr   (ingress_write_addr[0]),
    .write_data   (ingress_write_data[0]),
    .write_mask   ({64{1'b1}}),
    .read_clk     (clk),
    .read_enable  (ingress_read_enable[0]),
    .read_addr    (ingress_read_addr[0]),
    .read_data    (ingress_read_data[0])
  );

  queue_ram u_ingress_host1 (
    .write_clk    (clk),
    .write_enable (ingress_write_enable[1]),
    .write_addr   (ingress_write_addr[1]),
    .write_data   (ingress_write_data[1]),
    .write_mask   ({64{1'b1}}),
    .read_clk     (clk),
    .read_enable  (ingress_read_enable[1]),
    .read_addr    (ingress_read_addr[1]),
    .read_data    (ingress_read_data[1])
  );

  queue_ram u_ingress_dev0 (
    .write_clk    (clk),
    .write_enable (ingress_write_enable[2]),
    .write_addr   (ingress_write_addr[2]),
    .write_data   (ingress_write_data[2]),
    .write_mask   ({64{1'b1}}),
    .read_clk     (clk),
    .read_enable  (ingress_read_enable[2]),
    .read_addr    (ingress_read_addr[2]),
    .read_data    (ingress_read_data[2])
  );

  queue_ram u_ingress_dev1 (
    .write_clk    (clk),
    .write_enable (ingress_write_enable[3]),
    .write_addr   (ingress_write_addr[3]),
    .write_data   (ingress_write_data[3]),
    .write_mask   ({64{1'b1}}),
    .read_clk     (clk),
    .read_enable  (ingress_read_enable[3]),
    .read_addr    (ingress_read_addr[3]),
    .read_data    (ingress_read_data[3])
  );

  // Match lanes and commands to channels
  btc_request_router u_request_router (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .lane_waiting      (lane_waiting),
    .lane_grant        (lane_grant),
    .lane_word_valid   (lane_word_valid),
    .lane_word_channel (lane_word_channel),
    .lane_word_data    (lane_word_data),
    .command_valid     (command_valid),
    .command_channel   (command_channel),
    .command_word      (command_word),
    .command_taken     (command_taken),
    .channel_req_valid (channel_req_valid),
    .channel_req_ready (channel_req_ready),
    .channel_req_data  (channel_req_data)
  );

  // Steer the channel answers to the lanes
  btc_response_router u_response_router (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .channel_rsp_valid    (channel_rsp_valid),
    .channel_rsp_ready    (channel_rsp_ready),
    .channel_rsp_data     (channel_rsp_data),
    .reorder_write_enable (reorder_write_enable),
    .reorder_write_addr   (reorder_write_addr),
    .reorder_write_data   (reorder_write_data),
    .reorder_write_mask   (reorder_write_mask),
    .reorder_read_enable  (reorder_read_enable),
    .reorder_read_addr    (reorder_read_addr),
    .reorder_read_data    (reorder_read_data),
    .lane_rsp_valid       (lane_rsp_valid),
    .lane_rsp_ready       (lane_rsp_ready),
    .lane_rsp_data        (lane_rsp_data),
    .channel_event        (channel_event),
    .flip_done            (flip_done),
    .rate_in_force        (rate_in_force)
  );

  // Reorder buffers
  queue_ram u_reorder_dev0 (
    .write_clk    (clk),
    .write_enable (reorder_write_enable[0]),
    .write_addr   (reorder_write_addr[0]),
    .write_data   (reorder_write_data[0]),
    .write_mask   (reorder_write_mask[0]),
    .read_clk     (clk),
    .read_enable  (reorder_read_enable[0]),
    .read_addr    (reorder_read_addr[0]),
    .read_data    (reorder_read_data[0])
  );

  queue_ram u_reorder_dev1 (
    .write_clk    (clk),
    .write_enable (reorder_write_enable[1]),
    .write_addr   (reorder_write_addr[1]),
    .write_data   (reorder_write_data[1]),
    .write_mask   (reorder_write_mask[1]),
    .read_clk     (clk),
    .read_enable  (reorder_read_enable[1]),
    .read_addr    (reorder_read_addr[1]),
    .read_data    (reorder_read_data[1])
  );

  // Flips and settings
  btc_command_source u_command_source (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .flip_push       (flip_push),
    .flip_data       (flip_data),
    .flip_full       (flip_full),
    .flip_queued     (flip_queued),
    .flip_sent       (flip_sent),
    .table_base      (table_base),
    .base_write      (base_write),
    .rate_request    (rate_request),
    .rate_write      (rate_write),
    .command_valid   (command_valid),
    .command_channel (command_channel),
    .command_word    (command_word),
    .command_taken   (command_taken)
  );

  // Register port and core registers
  btc_register_port u_register_port (
    .clk                (register_clk),
    .rst_n              (register_rst_n),
    .scan_en            (scan_en),
    .reg_req            (reg_req),
    .reg_ack            (reg_ack),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .reg_error          (reg_error),
    .core_running       (rst_n),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_data        (access_data),
    .access_acknowledge (access_acknowledge),
    .access_read_data   (access_read_data),
    .access_error       (access_error)
  );

  btc_register_file u_register_file (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_data        (access_data),
    .access_acknowledge (access_acknowledge),
    .access_read_data   (access_read_data),
    .access_error       (access_error),
    .lane_accept        (lane_accept),
    .lane_response      (lane_response_done),
    .sequence_error     (device_sequence_error),
    .opcode_error       (lane_opcode_error),
    .channel_event      (channel_event),
    .flip_done          (flip_done),
    .rate_in_force      (rate_in_force),
    .table_base         (table_base),
    .base_write         (base_write),
    .rate_request       (rate_request),
    .rate_write         (rate_write),
    .flip_push          (flip_push),
    .flip_data          (flip_data),
    .flip_full          (flip_full),
    .flip_queued        (flip_queued),
    .flip_sent          (flip_sent)
  );

  // Channel partitions
  btc_channel u_channel0 (
    .core_clk        (clk),
    .core_rst_n      (core_rst_n),
    .ch_rst_n        (ch_rst_n[0]),
    .req_valid       (channel_req_valid[0]),
    .req_ready       (channel_req_ready[0]),
    .req_data        (channel_req_data[0]),
    .rsp_valid       (channel_rsp_valid[0]),
    .rsp_ready       (channel_rsp_ready[0]),
    .rsp_data        (channel_rsp_data[0]),
    .mem_cmd_valid   (mem0_cmd_valid),
    .mem_cmd_ready   (mem0_cmd_ready),
    .mem_cmd_write   (mem0_cmd_write),
    .mem_cmd_id      (mem0_cmd_id),
    .mem_cmd_addr    (mem0_cmd_addr),
    .mem_wdata_valid (mem0_wdata_valid),
    .mem_wdata_ready (mem0_wdata_ready),
    .mem_wdata       (mem0_wdata),
    .mem_rdata_valid (mem0_rdata_valid),
    .mem_rdata_id    (mem0_rdata_id),
    .mem_rdata       (mem0_rdata),
    .mem_wdone       (mem0_wdone),
    .mem_rate        (mem0_rate),
    .mem_rate_ack    (mem0_rate_ack),
    .mem_hi_clk      (mem0_hi_clk),
    .mem_lo_clk      (mem0_lo_clk),
    .mem_clk         (mem0_clk),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0])
  );

  btc_channel u_channel1 (
    .core_clk        (clk),
    .core_rst_n      (core_rst_n),
    .ch_rst_n        (ch_rst_n[1]),
    .req_valid       (channel_req_valid[1]),
    .req_ready       (channel_req_ready[1]),
    .req_data        (channel_req_data[1]),
    .rsp_valid       (channel_rsp_valid[1]),
    .rsp_ready       (channel_rsp_ready[1]),
    .rsp_data        (channel_rsp_data[1]),
    .mem_cmd_valid   (mem1_cmd_valid),
    .mem_cmd_ready   (mem1_cmd_ready),
    .mem_cmd_write   (mem1_cmd_write),
    .mem_cmd_id      (mem1_cmd_id),
    .mem_cmd_addr    (mem1_cmd_addr),
    .mem_wdata_valid (mem1_wdata_valid),
    .mem_wdata_ready (mem1_wdata_ready),
    .mem_wdata       (mem1_wdata),
    .mem_rdata_valid (mem1_rdata_valid),
    .mem_rdata_id    (mem1_rdata_id),
    .mem_rdata       (mem1_rdata),
    .mem_wdone       (mem1_wdone),
    .mem_rate        (mem1_rate),
    .mem_rate_ack    (mem1_rate_ack),
    .mem_hi_clk      (mem1_hi_clk),
    .mem_lo_clk      (mem1_lo_clk),
    .mem_clk         (mem1_clk),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2])
  );

  btc_channel u_channel2 (
    .core_clk        (clk),
    .core_rst_n      (core_rst_n),
    .ch_rst_n        (ch_rst_n[2]),
    .req_valid       (channel_req_valid[2]),
    .req_ready       (channel_req_ready[2]),
    .req_data        (channel_req_data[2]),
    .rsp_valid       (channel_rsp_valid[2]),
    .rsp_ready       (channel_rsp_ready[2]),
    .rsp_data        (channel_rsp_data[2]),
    .mem_cmd_valid   (mem2_cmd_valid),
    .mem_cmd_ready   (mem2_cmd_ready),
    .mem_cmd_write   (mem2_cmd_write),
    .mem_cmd_id      (mem2_cmd_id),
    .mem_cmd_addr    (mem2_cmd_addr),
    .mem_wdata_valid (mem2_wdata_valid),
    .mem_wdata_ready (mem2_wdata_ready),
    .mem_wdata       (mem2_wdata),
    .mem_rdata_valid (mem2_rdata_valid),
    .mem_rdata_id    (mem2_rdata_id),
    .mem_rdata       (mem2_rdata),
    .mem_wdone       (mem2_wdone),
    .mem_rate        (mem2_rate),
    .mem_rate_ack    (mem2_rate_ack),
    .mem_hi_clk      (mem2_hi_clk),
    .mem_lo_clk      (mem2_lo_clk),
    .mem_clk         (mem2_clk),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4])
  );

  btc_channel u_channel3 (
    .core_clk        (clk),
    .core_rst_n      (core_rst_n),
    .ch_rst_n        (ch_rst_n[3]),
    .req_valid       (channel_req_valid[3]),
    .req_ready       (channel_req_ready[3]),
    .req_data        (channel_req_data[3]),
    .rsp_valid       (channel_rsp_valid[3]),
    .rsp_ready       (channel_rsp_ready[3]),
    .rsp_data        (channel_rsp_data[3]),
    .mem_cmd_valid   (mem3_cmd_valid),
    .mem_cmd_ready   (mem3_cmd_ready),
    .mem_cmd_write   (mem3_cmd_write),
    .mem_cmd_id      (mem3_cmd_id),
    .mem_cmd_addr    (mem3_cmd_addr),
    .mem_wdata_valid (mem3_wdata_valid),
    .mem_wdata_ready (mem3_wdata_ready),
    .mem_wdata       (mem3_wdata),
    .mem_rdata_valid (mem3_rdata_valid),
    .mem_rdata_id    (mem3_rdata_id),
    .mem_rdata       (mem3_rdata),
    .mem_wdone       (mem3_wdone),
    .mem_rate        (mem3_rate),
    .mem_rate_ack    (mem3_rate_ack),
    .mem_hi_clk      (mem3_hi_clk),
    .mem_lo_clk      (mem3_lo_clk),
    .mem_clk         (mem3_clk),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6])
  );

endmodule
