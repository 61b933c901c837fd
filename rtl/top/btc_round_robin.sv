// Four-way round-robin pick
module btc_round_robin (
  input  logic [3:0] request,
  input  logic [1:0] start,
  output logic [3:0] grant
);

  logic [1:0] position;
  logic       found;

  // Take the first request at or after the start position
  always_comb begin
    grant    = 4'd0;
    found    = 1'b0;
    position = start;
    for (int offset = 0; offset < 4; offset++) begin
      position = start + 2'(offset);
      if (!found && request[position]) begin
        grant[position] = 1'b1;
        found           = 1'b1;
      end
    end
  end

endmodule
