// Channel clock switch
module clock_switch (
  input  logic mem_hi_clk,
  input  logic mem_lo_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic ch_rst_n,
  input  logic select_lo,
  output logic ch_clk,
  output logic lo_active
);

  logic lo_rst_n;
  logic lo_held;
  logic lo_held_at_hi;
  logic hi_took_over;
  logic took_over_at_lo;
  logic select_lo_at_hi;
  logic select_lo_at_lo;
  logic hi_enable;
  logic lo_enable;
  logic hi_enable_at_lo;
  logic lo_enable_at_hi;
  logic hi_gated;
  logic lo_gated;
  logic scan_gated;
  logic lo_enable_at_ch;

  // Synchronise the channel reset into the reduced-rate domain
  reset_sync_timed #(.STAGES(2)) u_lo_rst (
    .clk       (mem_lo_clk),
    .rst_n_in  (ch_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (lo_rst_n)
  );

  // Bring the select and the other side's enable into each domain
  sync_bit u_select_at_hi (
    .clk (mem_hi_clk),
    .d   (select_lo),
    .q   (select_lo_at_hi)
  );

  sync_bit u_select_at_lo (
    .clk (mem_lo_clk),
    .d   (select_lo),
    .q   (select_lo_at_lo)
  );

  sync_bit u_lo_at_hi (
    .clk (mem_hi_clk),
    .d   (lo_enable),
    .q   (lo_enable_at_hi)
  );

  sync_bit u_hi_at_lo (
    .clk (mem_lo_clk),
    .d   (hi_enable),
    .q   (hi_enable_at_lo)
  );

  sync_bit u_held_at_hi (
    .clk (mem_hi_clk),
    .d   (lo_held),
    .q   (lo_held_at_hi)
  );

  sync_bit u_took_over_at_lo (
    .clk (mem_lo_clk),
    .d   (hi_took_over),
    .q   (took_over_at_lo)
  );

  // Hold the reduced-rate side off from its reset until the full-rate side has taken over
  // The reset reaches the full-rate side only through lo_held, which rises
  // with the edge that closes lo_enable. It falls only after the full-rate
  // side has answered with its gate open, so a reset at any point of a switch
  // goes through the same break-before-make handshake as a select change.
  always_ff @(posedge mem_lo_clk) begin
    if (!lo_rst_n) begin
      lo_held <= 1'b1;
    end else if (took_over_at_lo) begin
      lo_held <= 1'b0;
    end
  end

  // Enable a source only once the other one is off; a held reduced-rate side asks for full rate
  always_ff @(posedge mem_hi_clk) begin
    hi_enable <= (!select_lo_at_hi || lo_held_at_hi) && !lo_enable_at_hi;
    hi_took_over <= hi_enable && lo_held_at_hi;
  end

  always_ff @(posedge mem_lo_clk) begin
    lo_enable <= select_lo_at_lo && lo_rst_n && !lo_held && !hi_enable_at_lo;
  end

  // Gate each source; the latch inside the gate keeps every phase whole
  clock_gate u_gate_hi (
    .clk         (mem_hi_clk),
    .enable      (hi_enable && !scan_mode),
    .test_enable (1'b0),
    .gated_clk   (hi_gated)
  );

  clock_gate u_gate_lo (
    .clk         (mem_lo_clk),
    .enable      (lo_enable && !scan_mode),
    .test_enable (1'b0),
    .gated_clk   (lo_gated)
  );

  clock_gate u_gate_scan (
    .clk         (scan_clk),
    .enable      (scan_mode),
    .test_enable (1'b0),
    .gated_clk   (scan_gated)
  );

  // Merge the three gated clocks
  OR3x1_ASAP7_75t_R u_merge (
    .Y (ch_clk),
    .A (hi_gated),
    .B (lo_gated),
    .C (scan_gated)
  );

  // Report the source in use on the channel clock
  sync_bit u_lo_at_ch (
    .clk (ch_clk),
    .d   (lo_enable),
    .q   (lo_enable_at_ch)
  );

  assign lo_active = lo_enable_at_ch;

endmodule
