// Lookup pipeline pair
module pipeline_pair #(
  parameter bit SHARED_TAGS = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         engine_rst_n,
  input  logic         in_valid,
  input  logic [45:0]  in_data,
  input  logic [5:0]   out_used,
  input  logic [127:0] line0_read_data,
  input  logic [127:0] line1_read_data,
  input  logic [7:0]   id_busy,
  input  logic         beat_valid,
  input  logic [2:0]   beat_id,
  input  logic         beat_index,
  input  logic [255:0] beat_data,
  input  logic         wb_idle,
  input  logic         wb_done,
  input  logic         rate_done,
  input  logic         rate_paused,
  input  logic         lo_active,
  output logic         mismatch
);

  typedef struct packed {
    logic         in_ready;
    logic         accept_hold;
    logic         out_valid;
    logic [45:0]  out_data;
    logic         tag_enable;
    logic         tag_write;
    logic [5:0]   tag_addr;
    logic [20:0]  tag_write_data;
    logic         line0_enable;
    logic         line0_write;
    logic [7:0]   line0_addr;
    logic [127:0] line0_write_data;
    logic         line1_enable;
    logic         line1_write;
    logic [7:0]   line1_addr;
    logic [127:0] line1_write_data;
    logic [14:0]  base;
    logic         fill_post;
    logic [2:0]   fill_post_id;
    logic [12:0]  fill_post_line;
    logic         wb_post;
    logic [12:0]  wb_line;
    logic [511:0] wb_data;
    logic         rate_request;
    logic         rate_value;
  } pipeline_outputs_t;

  pipeline_outputs_t original;
  pipeline_outputs_t mutated;
  logic [20:0]       original_tag_read_data;
  logic [20:0]       mutated_tag_read_data;
  logic [1:0]        age;
  logic              cache_rst_n;

  // Hold the cache reset for the first three cycles after power-up. A core_rst_n of its minimum
  // length passes the three-stage ch_clk synchroniser (Interface specification, Resets), so the
  // pipeline sees at least that much. Later resets are left free.
  always_ff @(posedge clk) begin
    if (age != 2'd3) begin
      age <= age + 2'd1;
    end
  end

  assign cache_rst_n = rst_n && (age == 2'd3);

  tag_ram u_original_tags (
    .clk        (clk),
    .enable     (original.tag_enable),
    .write      (original.tag_write),
    .addr       (original.tag_addr),
    .write_data (original.tag_write_data),
    .read_data  (original_tag_read_data)
  );

  // Give the mutated copy a tag store of its own, or let it read the original's when the proof
  // compares one step from the original's state
  if (SHARED_TAGS) begin : g_shared
    assign mutated_tag_read_data = original_tag_read_data;
  end else begin : g_own
    tag_ram u_mutated_tags (
      .clk        (clk),
      .enable     (mutated.tag_enable),
      .write      (mutated.tag_write),
      .addr       (mutated.tag_addr),
      .write_data (mutated.tag_write_data),
      .read_data  (mutated_tag_read_data)
    );
  end

  `define PIPELINE_COPY(MODULE, NAME) \
    MODULE #(.PARKED_LOOKUPS (48)) u_``NAME ( \
      .clk (clk), .rst_n (cache_rst_n), .engine_rst_n (engine_rst_n), .scan_en (1'b0), \
      .in_valid (in_valid), .in_ready (NAME.in_ready), .in_data (in_data), \
      .accept_hold (NAME.accept_hold), .out_valid (NAME.out_valid), .out_data (NAME.out_data), \
      .out_used (out_used), .tag_enable (NAME.tag_enable), .tag_write (NAME.tag_write), \
      .tag_addr (NAME.tag_addr), .tag_write_data (NAME.tag_write_data), \
      .tag_read_data (NAME``_tag_read_data), \
      .line0_enable (NAME.line0_enable), .line0_write (NAME.line0_write), \
      .line0_addr (NAME.line0_addr), .line0_write_data (NAME.line0_write_data), \
      .line0_read_data (line0_read_data), \
      .line1_enable (NAME.line1_enable), .line1_write (NAME.line1_write), \
      .line1_addr (NAME.line1_addr), .line1_write_data (NAME.line1_write_data), \
      .line1_read_data (line1_read_data), \
      .base (NAME.base), .fill_post (NAME.fill_post), .fill_post_id (NAME.fill_post_id), \
      .fill_post_line (NAME.fill_post_line), .id_busy (id_busy), .beat_valid (beat_valid), \
      .beat_id (beat_id), .beat_index (beat_index), .beat_data (beat_data), \
      .wb_post (NAME.wb_post), .wb_line (NAME.wb_line), .wb_data (NAME.wb_data), \
      .wb_idle (wb_idle), .wb_done (wb_done), .rate_request (NAME.rate_request), \
      .rate_value (NAME.rate_value), .rate_done (rate_done), .rate_paused (rate_paused), \
      .lo_active (lo_active));

  `PIPELINE_COPY(lookup_pipeline, original)
  `PIPELINE_COPY(lookup_pipeline_mutant, mutated)

  // Compare the tag store's inputs only where the stores are shared
  if (SHARED_TAGS) begin : g_compare_all
    assign mismatch = original != mutated;
  end else begin : g_compare_ports
    pipeline_outputs_t original_ports;
    pipeline_outputs_t mutated_ports;

    always_comb begin
      original_ports = original;
      mutated_ports = mutated;
      {original_ports.tag_enable, original_ports.tag_write, original_ports.tag_addr, original_ports.tag_write_data} = '0;
      {mutated_ports.tag_enable, mutated_ports.tag_write, mutated_ports.tag_addr, mutated_ports.tag_write_data} = '0;
    end

    assign mismatch = original_ports != mutated_ports;
  end

endmodule
