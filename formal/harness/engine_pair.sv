// Transfer engine pair
module engine_pair (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cache_rst_n,
  input  logic [14:0]  base,
  input  logic         fill_post,
  input  logic [2:0]   fill_post_id,
  input  logic [12:0]  fill_post_line,
  input  logic         wb_post,
  input  logic [12:0]  wb_line,
  input  logic [511:0] wb_data,
  input  logic         rate_request,
  input  logic         rate_value,
  input  logic         lo_active,
  input  logic         mem_cmd_ready,
  input  logic         mem_wdata_ready,
  input  logic         mem_rdata_valid,
  input  logic [2:0]   mem_rdata_id,
  input  logic [255:0] mem_rdata,
  input  logic         mem_wdone,
  input  logic         mem_rate_ack,
  output logic         mismatch
);

  typedef struct packed {
    logic [7:0]   id_busy;
    logic         beat_valid;
    logic [2:0]   beat_id;
    logic         beat_index;
    logic [255:0] beat_data;
    logic         wb_idle;
    logic         wb_done;
    logic         rate_done;
    logic         rate_paused;
    logic         select_lo;
    logic         mem_cmd_valid;
    logic         mem_cmd_write;
    logic [2:0]   mem_cmd_id;
    logic [27:0]  mem_cmd_addr;
    logic         mem_wdata_valid;
    logic [255:0] mem_wdata;
    logic         mem_rate;
  } engine_outputs_t;

  engine_outputs_t original;
  engine_outputs_t mutated;
  logic [1:0]      age;
  logic            engine_rst_n;
  logic            engine_cache_rst_n;
  logic            request_before;
  logic            value_before;
  logic            rules_kept;
  logic            rules_kept_before;

  // Hold both resets for the first three cycles after power-up. core_rst_n and ch_rst_n of their
  // minimum length pass three-stage ch_clk synchronisers (Interface specification, Resets).
  // Later resets are left free.
  always_ff @(posedge clk) begin
    if (age != 2'd3) begin
      age <= age + 2'd1;
    end
  end

  assign engine_rst_n = rst_n && (age == 2'd3);
  assign engine_cache_rst_n = cache_rst_n && (age == 2'd3);

  // Take the lookup pipeline's rule on the rate request: the value changes only in a cycle that
  // follows one without a request. The proof rate_value_held shows that the pipeline keeps it
  // whatever its inputs do. A trace that breaks the rule is not judged from then on.
  always_ff @(posedge clk) begin
    request_before <= rate_request;
    value_before <= rate_value;
    rules_kept_before <= rules_kept;
  end

  assign rules_kept = ((age != 2'd3) || rules_kept_before) && !(request_before && (rate_value != value_before));

  `define ENGINE_COPY(MODULE, NAME) \
    MODULE u_``NAME ( \
      .clk (clk), .rst_n (engine_rst_n), .cache_rst_n (engine_cache_rst_n), .scan_en (1'b0), \
      .base (base), .fill_post (fill_post), .fill_post_id (fill_post_id), \
      .fill_post_line (fill_post_line), .id_busy (NAME.id_busy), .beat_valid (NAME.beat_valid), \
      .beat_id (NAME.beat_id), .beat_index (NAME.beat_index), .beat_data (NAME.beat_data), \
      .wb_post (wb_post), .wb_line (wb_line), .wb_data (wb_data), .wb_idle (NAME.wb_idle), \
      .wb_done (NAME.wb_done), .rate_request (rate_request), .rate_value (rate_value), \
      .rate_done (NAME.rate_done), .rate_paused (NAME.rate_paused), .select_lo (NAME.select_lo), \
      .lo_active (lo_active), .mem_cmd_valid (NAME.mem_cmd_valid), .mem_cmd_ready (mem_cmd_ready), \
      .mem_cmd_write (NAME.mem_cmd_write), .mem_cmd_id (NAME.mem_cmd_id), \
      .mem_cmd_addr (NAME.mem_cmd_addr), .mem_wdata_valid (NAME.mem_wdata_valid), \
      .mem_wdata_ready (mem_wdata_ready), .mem_wdata (NAME.mem_wdata), \
      .mem_rdata_valid (mem_rdata_valid), .mem_rdata_id (mem_rdata_id), .mem_rdata (mem_rdata), \
      .mem_wdone (mem_wdone), .mem_rate (NAME.mem_rate), .mem_rate_ack (mem_rate_ack));

  `ENGINE_COPY(transfer_engine, original)
  `ENGINE_COPY(transfer_engine_mutant, mutated)

  assign mismatch = rules_kept && (original != mutated);

endmodule
