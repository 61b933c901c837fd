// Timed reset synchroniser
module reset_sync_timed #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic [STAGES-1:0] stages;

  // Both edges of the reset are synchronised here, because the domain that uses it keeps a neighbour
  // running that must never see a reset that lands part-way through a clock edge.
  always_ff @(posedge clk) begin
    stages <= {stages[STAGES-2:0], rst_n_in};
  end

  assign rst_n_out = stages[STAGES-1] | scan_mode;

endmodule
