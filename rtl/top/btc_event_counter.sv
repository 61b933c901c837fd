// Event counter
module btc_event_counter #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             increment,
  output logic [WIDTH-1:0] value
);

  logic counter_clk;

  // Clock only on an event, or to take the reset
  clock_gate u_gate (
    .clk         (clk),
    .enable      (increment || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (!rst_n) begin
      value <= '0;
    end else begin
      value <= value + 1'b1;
    end
  end

endmodule
