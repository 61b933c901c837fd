// Channel partition
module btc_channel #(
  parameter int PARKED_LOOKUPS = 48
) (
  input  logic         core_clk,
  // The core reset feeds an asynchronous synchroniser on core_clk and a timed one on ch_clk
  /* verilator lint_off SYNCASYNCNET */
  input  logic         core_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         ch_rst_n,

  // Request and response lanes
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [45:0]  req_data,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [45:0]  rsp_data,

  // Memory port
  output logic         mem_cmd_valid,
  input  logic         mem_cmd_ready,
  output logic         mem_cmd_write,
  output logic [2:0]   mem_cmd_id,
  output logic [27:0]  mem_cmd_addr,
  output logic         mem_wdata_valid,
  input  logic         mem_wdata_ready,
  output logic [255:0] mem_wdata,
  input  logic         mem_rdata_valid,
  input  logic [2:0]   mem_rdata_id,
  input  logic [255:0] mem_rdata,
  input  logic         mem_wdone,
  output logic         mem_rate,
  input  logic         mem_rate_ack,
  input  logic         mem_hi_clk,
  input  logic         mem_lo_clk,
  output logic         mem_clk,

  // Scan
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  // The chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out
);

  logic         ch_clk;
  logic         lo_active;
  logic         select_lo;
  logic         core_side_rst_n;
  logic         cache_rst_n;
  logic         engine_rst_n;

  logic         in_valid;
  logic         in_ready;
  logic [45:0]  in_data;
  logic         accept_hold;
  logic         out_valid;
  logic [45:0]  out_data;
  logic [5:0]   out_used;

  // The input FIFO's count and the output FIFO's ready are not needed, because issue holds its own credit
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]   in_used;
  logic         out_ready;
  /* verilator lint_on UNUSEDSIGNAL */

  logic         tag_enable;
  logic         tag_write;
  logic [5:0]   tag_addr;
  logic [20:0]  tag_write_data;
  logic [20:0]  tag_read_data;
  logic         line0_enable;
  logic         line0_write;
  logic [7:0]   line0_addr;
  logic [127:0] line0_write_data;
  logic [127:0] line0_read_data;
  logic         line1_enable;
  logic         line1_write;
  logic [7:0]   line1_addr;
  logic [127:0] line1_write_data;
  logic [127:0] line1_read_data;

  logic [14:0]  base;
  logic         fill_post;
  logic [2:0]   fill_post_id;
  logic [12:0]  fill_post_line;
  logic [7:0]   id_busy;
  logic         beat_valid;
  logic [2:0]   beat_id;
  logic         beat_index;
  logic [255:0] beat_data;
  logic         wb_post;
  logic [12:0]  wb_line;
  logic [511:0] wb_data;
  logic         wb_idle;
  logic         wb_done;
  logic         rate_request;
  logic         rate_value;
  logic         rate_done;
  logic         rate_paused;

  // Channel clock and its forwarded copy
  clock_switch u_clock_switch (
    .mem_hi_clk (mem_hi_clk),
    .mem_lo_clk (mem_lo_clk),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .ch_rst_n   (ch_rst_n),
    .select_lo  (select_lo),
    .ch_clk     (ch_clk),
    .lo_active  (lo_active)
  );

  assign mem_clk = ch_clk;

  // Reset synchronisers
  reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_side_rst_n)
  );

  reset_sync_timed u_cache_rst (
    .clk       (ch_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (cache_rst_n)
  );

  reset_sync_timed u_engine_rst (
    .clk       (ch_clk),
    .rst_n_in  (ch_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (engine_rst_n)
  );

  // Crossing FIFOs
  cdc_fifo u_in_fifo (
    .write_clk   (core_clk),
    .write_rst_n (core_side_rst_n),
    .write_valid (req_valid),
    .write_ready (req_ready),
    .write_data  (req_data),
    .write_used  (in_used),
    .read_clk    (ch_clk),
    .read_rst_n  (cache_rst_n),
    .read_hold   (accept_hold),
    .read_valid  (in_valid),
    .read_ready  (in_ready),
    .read_data   (in_data)
  );

  cdc_fifo u_out_fifo (
    .write_clk   (ch_clk),
    .write_rst_n (cache_rst_n),
    .write_valid (out_valid),
    .write_ready (out_ready),
    .write_data  (out_data),
    .write_used  (out_used),
    .read_clk    (core_clk),
    .read_rst_n  (core_side_rst_n),
    .read_hold   (1'b0),
    .read_valid  (rsp_valid),
    .read_ready  (rsp_ready),
    .read_data   (rsp_data)
  );

  // Tag and line stores
  tag_ram u_tag_store (
    .clk        (ch_clk),
    .enable     (tag_enable),
    .write      (tag_write),
    .addr       (tag_addr),
    .write_data (tag_write_data),
    .read_data  (tag_read_data)
  );

  line_ram u_line_ram0 (
    .clk        (ch_clk),
    .enable     (line0_enable),
    .write      (line0_write),
    .addr       (line0_addr),
    .write_data (line0_write_data),
    .read_data  (line0_read_data)
  );

  line_ram u_line_ram1 (
    .clk        (ch_clk),
    .enable     (line1_enable),
    .write      (line1_write),
    .addr       (line1_addr),
    .write_data (line1_write_data),
    .read_data  (line1_read_data)
  );

  // Lookup pipeline, line entries, parked requests and flip unit
  lookup_pipeline #(
    .PARKED_LOOKUPS (PARKED_LOOKUPS)
  ) u_pipeline (
    .clk              (ch_clk),
    .rst_n            (cache_rst_n),
    .engine_rst_n     (engine_rst_n),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_data          (in_data),
    .accept_hold      (accept_hold),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .out_used         (out_used),
    .tag_enable       (tag_enable),
    .tag_write        (tag_write),
    .tag_addr         (tag_addr),
    .tag_write_data   (tag_write_data),
    .tag_read_data    (tag_read_data),
    .line0_enable     (line0_enable),
    .line0_write      (line0_write),
    .line0_addr       (line0_addr),
    .line0_write_data (line0_write_data),
    .line0_read_data  (line0_read_data),
    .line1_enable     (line1_enable),
    .line1_write      (line1_write),
    .line1_addr       (line1_addr),
    .line1_write_data (line1_write_data),
    .line1_read_data  (line1_read_data),
    .base             (base),
    .fill_post        (fill_post),
    .fill_post_id     (fill_post_id),
    .fill_post_line   (fill_post_line),
    .id_busy          (id_busy),
    .beat_valid       (beat_valid),
    .beat_id          (beat_id),
    .beat_index       (beat_index),
    .beat_data        (beat_data),
    .wb_post          (wb_post),
    .wb_line          (wb_line),
    .wb_data          (wb_data),
    .wb_idle          (wb_idle),
    .wb_done          (wb_done),
    .rate_request     (rate_request),
    .rate_value       (rate_value),
    .rate_done        (rate_done),
    .rate_paused      (rate_paused),
    .lo_active        (lo_active)
  );

  // Memory port transfer engine
  transfer_engine u_engine (
    .clk             (ch_clk),
    .rst_n           (engine_rst_n),
    .cache_rst_n     (cache_rst_n),
    .scan_en         (scan_en),
    .base            (base),
    .fill_post       (fill_post),
    .fill_post_id    (fill_post_id),
    .fill_post_line  (fill_post_line),
    .id_busy         (id_busy),
    .beat_valid      (beat_valid),
    .beat_id         (beat_id),
    .beat_index      (beat_index),
    .beat_data       (beat_data),
    .wb_post         (wb_post),
    .wb_line         (wb_line),
    .wb_data         (wb_data),
    .wb_idle         (wb_idle),
    .wb_done         (wb_done),
    .rate_request    (rate_request),
    .rate_value      (rate_value),
    .rate_done       (rate_done),
    .rate_paused     (rate_paused),
    .select_lo       (select_lo),
    .lo_active       (lo_active),
    .mem_cmd_valid   (mem_cmd_valid),
    .mem_cmd_ready   (mem_cmd_ready),
    .mem_cmd_write   (mem_cmd_write),
    .mem_cmd_id      (mem_cmd_id),
    .mem_cmd_addr    (mem_cmd_addr),
    .mem_wdata_valid (mem_wdata_valid),
    .mem_wdata_ready (mem_wdata_ready),
    .mem_wdata       (mem_wdata),
    .mem_rdata_valid (mem_rdata_valid),
    .mem_rdata_id    (mem_rdata_id),
    .mem_rdata       (mem_rdata),
    .mem_wdone       (mem_wdone),
    .mem_rate        (mem_rate),
    .mem_rate_ack    (mem_rate_ack)
  );

  // Tie the scan outputs until the chains are stitched
  assign scan_out = 2'b00;

endmodule
