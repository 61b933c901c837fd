// Flip read-modify-write and write-back register
module flip_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         engine_open,
  input  logic         scan_en,

  // Start from the respond stage
  input  logic         start,
  input  logic [12:0]  start_line,
  input  logic [8:0]   start_bit,
  input  logic         start_way,
  input  logic         start_bias,
  input  logic [2:0]   start_entry,
  input  logic         start_own,

  // Line store access, taken only in cycles without a fill beat write
  input  logic         beat_write,
  input  logic [127:0] ram0_data,
  input  logic [127:0] ram1_data,
  output logic         line_read,
  output logic         line_write,
  output logic         write_ram1,
  output logic [7:0]   ram0_addr,
  output logic [7:0]   ram1_addr,
  output logic [127:0] write_data,

  // Line read and word written back into the cache
  output logic         loaded,
  output logic [2:0]   loaded_entry,
  output logic         loaded_own,

  // Write-back through the engine
  input  logic         wb_idle,
  input  logic         wb_done,
  output logic         wb_post,
  output logic [12:0]  wb_line,
  output logic [511:0] wb_data,
  output logic         wb_first,
  output logic         idle,
  output logic         busy,
  output logic         done
);

  typedef enum logic [2:0] {
    IDLE,
    READ_LOW,
    READ_HIGH,
    WRITE,
    POST,
    WAIT_DONE
  } flip_state_t;

  flip_state_t  state;
  logic [5:0]   set;
  logic [8:0]   bit_index;
  logic         line_way;
  logic         bias;
  logic         read_half;
  logic         capture_valid;
  logic         capture_half;
  logic [255:0] capture_words;
  logic [255:0] patched;
  logic [1:0]   half_clk;

  // Hold the flip's fields
  always_ff @(posedge clk) begin
    if (start) begin
      wb_line <= start_line;
      set <= start_line[5:0];
      bit_index <= start_bit;
      line_way <= start_way;
      bias <= start_bias;
      loaded_entry <= start_entry;
      loaded_own <= start_own;
    end
  end

  // Step through the read, the word write and the write-back
  assign line_read = ((state == READ_LOW) || (state == READ_HIGH)) && !beat_write;
  assign line_write = (state == WRITE) && !capture_valid && !beat_write;
  assign read_half = state == READ_HIGH;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      capture_valid <= 1'b0;
      loaded <= 1'b0;
      wb_post <= 1'b0;
      done <= 1'b0;
    end else begin
      capture_valid <= line_read;
      capture_half <= read_half;
      loaded <= line_write;
      wb_post <= 1'b0;
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= READ_LOW;
          end
        end
        READ_LOW: begin
          if (line_read) begin
            state <= READ_HIGH;
          end
        end
        READ_HIGH: begin
          if (line_read) begin
            state <= WRITE;
          end
        end
        WRITE: begin
          if (line_write) begin
            state <= POST;
          end
        end
        POST: begin
          if (engine_open && wb_idle && !wb_post) begin
            wb_post <= 1'b1;
            state <= WAIT_DONE;
          end
        end
        WAIT_DONE: begin
          if (!engine_open) begin
            state <= POST;
          end else if (wb_done) begin
            done <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign wb_first = state == POST;
  assign idle = state == IDLE;
  assign busy = (state == READ_LOW) || (state == READ_HIGH) || (state == WRITE);

  // Address the line's two words of one beat in both memories
  always_comb begin
    if (state == WRITE) begin
      ram0_addr = {set, bit_index[8:7]};
      ram1_addr = {set, bit_index[8:7]};
    end else begin
      ram0_addr = {set, read_half, line_way};
      ram1_addr = {set, read_half, !line_way};
    end
  end

  // Put the new bias into the line as it is captured
  assign capture_words = line_way ? {ram0_data, ram1_data} : {ram1_data, ram0_data};

  always_comb begin
    patched = capture_words;
    if (bit_index[8] == capture_half) begin
      patched[bit_index[7:0]] = bias;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_valid && (capture_half == 1'(h))),
      .test_enable (scan_en),
      .gated_clk   (half_clk[h])
    );

    logic [255:0] half_data;

    always_ff @(posedge half_clk[h]) begin
      half_data <= patched;
    end

    assign wb_data[h * 256 +: 256] = half_data;
  end

  // Write the changed word back into its memory
  assign write_ram1 = bit_index[7] ^ line_way;
  assign write_data = wb_data[bit_index[8:7] * 128 +: 128];

endmodule
