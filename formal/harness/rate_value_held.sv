// Rate value held under a request
module rate_value_held (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         engine_rst_n,
  input  logic         in_valid,
  input  logic [45:0]  in_data,
  input  logic [5:0]   out_used,
  input  logic [20:0]  tag_read_data,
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

  logic [1:0] age;
  logic       cache_rst_n;
  logic       rate_request;
  logic       rate_value;
  logic       request_before;
  logic       value_before;

  // Hold the cache reset for the first three cycles, as in the pair proofs
  always_ff @(posedge clk) begin
    if (age != 2'd3) begin
      age <= age + 2'd1;
    end
  end

  assign cache_rst_n = rst_n && (age == 2'd3);

  // Leave every other input free, so that the rule holds whatever the engine and memories do
  lookup_pipeline #(
    .PARKED_LOOKUPS (48)
  ) u_pipeline (
    .clk (clk), .rst_n (cache_rst_n), .engine_rst_n (engine_rst_n), .scan_en (1'b0),
    .in_valid (in_valid), .in_ready (), .in_data (in_data), .accept_hold (),
    .out_valid (), .out_data (), .out_used (out_used),
    .tag_enable (), .tag_write (), .tag_addr (), .tag_write_data (), .tag_read_data (tag_read_data),
    .line0_enable (), .line0_write (), .line0_addr (), .line0_write_data (), .line0_read_data (line0_read_data),
    .line1_enable (), .line1_write (), .line1_addr (), .line1_write_data (), .line1_read_data (line1_read_data),
    .base (), .fill_post (), .fill_post_id (), .fill_post_line (), .id_busy (id_busy),
    .beat_valid (beat_valid), .beat_id (beat_id), .beat_index (beat_index), .beat_data (beat_data),
    .wb_post (), .wb_line (), .wb_data (), .wb_idle (wb_idle), .wb_done (wb_done),
    .rate_request (rate_request), .rate_value (rate_value), .rate_done (rate_done),
    .rate_paused (rate_paused), .lo_active (lo_active)
  );

  always_ff @(posedge clk) begin
    request_before <= rate_request;
    value_before <= rate_value;
  end

  assign mismatch = (age == 2'd3) && request_before && (rate_value != value_before);

endmodule
