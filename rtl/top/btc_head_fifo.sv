// Register FIFO with a registered head
module btc_head_fifo #(
  parameter int WIDTH = 24,
  parameter int DEPTH = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic                       head_valid,
  output logic [WIDTH-1:0]           head_data,
  output logic                       full,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int STORE_DEPTH  = DEPTH - 1;
  localparam int POINTER_BITS = (STORE_DEPTH > 1) ? $clog2(STORE_DEPTH) : 1;
  localparam int COUNT_BITS   = $clog2(STORE_DEPTH + 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   store_count;
  logic                    store_empty;
  logic                    head_load;
  logic                    store_push;
  logic                    store_pop;
  logic [WIDTH-1:0]        entry_value [STORE_DEPTH];

  // Steer the word to the head or behind it
  assign store_empty = (store_count == '0);
  assign head_load   = !head_valid || pop;
  assign store_pop   = head_load && !store_empty;
  assign store_push  = push && !(head_load && store_empty);
  assign full        = (store_count == COUNT_BITS'(STORE_DEPTH));
  assign count       = $bits(count)'(store_count) + $bits(count)'(head_valid);

  // Store each entry on its own gated clock
  for (genvar i = 0; i < STORE_DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (store_push && (write_pointer == POINTER_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry_value[i] = value;
  end

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      store_count   <= '0;
    end else begin
      if (store_push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(STORE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (store_pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(STORE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      store_count <= store_count + COUNT_BITS'(store_push) - COUNT_BITS'(store_pop);
    end
  end

  // Load the head from the store, or from the push when the store is empty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= !store_empty || push;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= store_empty ? push_data : entry_value[read_pointer];
    end
  end

endmodule
