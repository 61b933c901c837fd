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

  if (WIDTH > 16) begin : g_split
    localparam int LOW_BITS  = WIDTH / 2;
    localparam int HIGH_BITS = WIDTH - LOW_BITS;

    logic                 low_clk;
    logic                 high_clk;
    logic                 carry;
    logic [LOW_BITS-1:0]  low;
    logic [HIGH_BITS-1:0] high;
    logic [HIGH_BITS-1:0] high_next;

    // Count the low half on each event
    clock_gate u_low_gate (
      .clk         (clk),
      .enable      (increment || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    always_ff @(posedge low_clk) begin
      if (!rst_n) begin
        low <= '0;
      end else begin
        low <= low + 1'b1;
      end
    end

    // The carry out of the low half is registered and taken by the high half one cycle later, which
    // keeps the increment to half the width. While it is pending, the value shows the high half
    // with the carry added, so that a read is exact in every cycle.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        carry <= 1'b0;
      end else begin
        carry <= increment && (&low);
      end
    end

    clock_gate u_high_gate (
      .clk         (clk),
      .enable      (carry || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    assign high_next = high + 1'b1;

    always_ff @(posedge high_clk) begin
      if (!rst_n) begin
        high <= '0;
      end else begin
        high <= high_next;
      end
    end

    assign value = {carry ? high_next : high, low};
  end else begin : g_whole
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
  end

endmodule
