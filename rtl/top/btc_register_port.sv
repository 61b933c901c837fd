// Register port
module btc_register_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  // Bits 1:0 of the byte address are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_error,
  input  logic        core_running,
  output logic        access_request,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [24:0] access_data,
  input  logic        access_acknowledge,
  input  logic [31:0] access_read_data,
  input  logic        access_error
);

  localparam logic [31:0] BLOCK_ID = 32'h4254_4330;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_DONE
  } port_state_t;

  port_state_t state;
  logic        core_seen_running;
  logic        acknowledge_seen;
  logic        acknowledged;
  logic [9:0]  word_address;
  logic        local_id;
  logic        local_scratch;
  logic        scratch_write;
  logic        scratch_clk;
  logic [31:0] scratch;

  // Bring the core state into the register clock
  sync_bit u_running_sync (
    .clk (clk),
    .d   (core_running),
    .q   (core_seen_running)
  );

  sync_bit u_acknowledge_sync (
    .clk (clk),
    .d   (access_acknowledge),
    .q   (acknowledge_seen)
  );

  assign word_address  = reg_addr[11:2];
  assign local_id      = (word_address == 10'd0);
  assign local_scratch = (word_address == 10'd1);
  assign scratch_write = (state == PORT_IDLE) && reg_req && !acknowledged && local_scratch && reg_write;

  // Answer locally, or pass the access to the core clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= PORT_IDLE;
      acknowledged   <= 1'b0;
      access_request <= 1'b0;
      reg_rdata      <= 32'd0;
      reg_error      <= 1'b0;
    end else begin
      case (state)
        PORT_IDLE: begin
          if (reg_req && !acknowledged) begin
            if (local_id || local_scratch) begin
              state        <= PORT_DONE;
              acknowledged <= 1'b1;
              reg_rdata    <= reg_write ? 32'd0 : (local_id ? BLOCK_ID : scratch);
              reg_error    <= local_id && reg_write;
            end else if (!core_seen_running) begin
              state        <= PORT_DONE;
              acknowledged <= 1'b1;
              reg_rdata    <= 32'd0;
              reg_error    <= 1'b1;
            end else if (!acknowledge_seen) begin
              state          <= PORT_WAIT;
              access_request <= 1'b1;
            end
          end
        end
        PORT_WAIT: begin
          if (!core_seen_running) begin
            state          <= PORT_DONE;
            acknowledged   <= 1'b1;
            access_request <= 1'b0;
            reg_rdata      <= 32'd0;
            reg_error      <= 1'b1;
          end else if (acknowledge_seen) begin
            state          <= PORT_DONE;
            acknowledged   <= 1'b1;
            access_request <= 1'b0;
            reg_rdata      <= access_read_data;
            reg_error      <= access_error;
          end
        end
        default: begin
          if (!reg_req) begin
            state        <= PORT_IDLE;
            acknowledged <= 1'b0;
          end
        end
      endcase
    end
  end

  assign reg_ack = rst_n && acknowledged;

  // Hold the access for the core clock
  always_ff @(posedge clk) begin
    if ((state == PORT_IDLE) && reg_req && !acknowledged) begin
      access_write   <= reg_write;
      access_address <= word_address;
      access_data    <= reg_wdata[24:0];
    end
  end

  // Keep the scratch register on a gated clock
  clock_gate u_scratch_gate (
    .clk         (clk),
    .enable      (scratch_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (!rst_n) begin
      scratch <= 32'd0;
    end else begin
      scratch <= reg_wdata;
    end
  end

endmodule
