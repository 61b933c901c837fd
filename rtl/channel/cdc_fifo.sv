// Crossing FIFO
module cdc_fifo (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_valid,
  output logic        write_ready,
  input  logic [45:0] write_data,
  output logic [5:0]  write_used,
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_hold,
  output logic        read_valid,
  input  logic        read_ready,
  output logic [45:0] read_data
);

  logic [5:0]       write_ptr;
  logic [5:0]       write_ptr_next;
  logic [5:0]       write_gray;
  logic [5:0]       read_gray_at_write;
  logic [5:0]       read_ptr_at_write;
  logic             full;
  logic [5:0]       write_gray_next;
  logic             push;

  logic [5:0]       read_ptr;
  logic [5:0]       read_ptr_next;
  logic [5:0]       read_gray;
  logic [5:0]       read_gray_shown;
  logic [5:0]       write_gray_at_read;
  logic             empty;
  logic             fetch;
  logic             fetch_pending;
  logic [1:0]       held;
  logic [1:0]       append_index;
  logic             pop;
  logic [45:0]      ram_data;
  logic [2:0][45:0] buffer;

  function automatic logic [5:0] to_gray(input logic [5:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [5:0] from_gray(input logic [5:0] value);
    logic [5:0] result;
    result[5] = value[5];
    for (int i = 4; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  fifo_ram u_ram (
    .write_clk    (write_clk),
    .write_enable (push),
    .write_addr   (write_ptr[4:0]),
    .write_data   (write_data),
    .read_clk     (read_clk),
    .read_enable  (fetch),
    .read_addr    (read_ptr[4:0]),
    .read_data    (ram_data)
  );

  // Pass each Gray pointer to the other side
  for (genvar i = 0; i < 6; i++) begin : g_sync
    sync_bit u_read_to_write (
      .clk (write_clk),
      .d   (read_gray_shown[i]),
      .q   (read_gray_at_write[i])
    );

    sync_bit u_write_to_read (
      .clk (read_clk),
      .d   (write_gray[i]),
      .q   (write_gray_at_read[i])
    );
  end

  // Write side
  assign write_ready = write_rst_n && !full;
  assign push = write_valid && write_ready;
  assign write_ptr_next = write_ptr + 6'd1;
  assign write_gray_next = push ? to_gray(write_ptr_next) : write_gray;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_ptr <= '0;
      write_gray <= '0;
      read_ptr_at_write <= '0;
      full <= 1'b1;
    end else begin
      if (push) begin
        write_ptr <= write_ptr_next;
      end
      write_gray <= write_gray_next;
      read_ptr_at_write <= from_gray(read_gray_at_write);

      // Register the full flag against the last read pointer, so that it clears a cycle late and never early
      full <= write_gray_next == {~read_gray_at_write[5:4], read_gray_at_write[3:0]};
    end
  end

  // Count against a registered copy of the read pointer, which lags and so never makes the count low
  assign write_used = write_ptr - read_ptr_at_write;

  // Read side
  assign empty = read_gray == write_gray_at_read;
  assign read_ptr_next = read_ptr + 6'd1;

  // Keep three words ahead so that the read enable never waits on the consumer
  assign fetch = read_rst_n && !empty && ({1'b0, held} + {2'b00, fetch_pending} < 3'd3);
  assign read_valid = read_rst_n && (held != 2'd0);
  assign pop = read_valid && read_ready;
  assign append_index = held - {1'b0, pop};

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_ptr <= '0;
      read_gray <= '0;
      fetch_pending <= 1'b0;
      held <= '0;
    end else begin
      if (fetch) begin
        read_ptr <= read_ptr_next;
        read_gray <= to_gray(read_ptr_next);
      end
      fetch_pending <= fetch;
      held <= held + {1'b0, fetch_pending} - {1'b0, pop};
    end
  end

  // Show the write side a full FIFO while the read side is in reset or held. The code is the Gray form of
  // pointer 32, which is full against write pointer 0. On release it steps to 0 in two bits at once, but
  // either half-way value only reads as not full, which is already true.
  always_ff @(posedge read_clk) begin
    if (!read_rst_n || read_hold) begin
      read_gray_shown <= 6'b110000;
    end else begin
      read_gray_shown <= read_gray;
    end
  end

  // Shift the output buffer so that the head always sits in word 0
  always_ff @(posedge read_clk) begin
    for (int i = 0; i < 3; i++) begin
      if (fetch_pending && (append_index == 2'(i))) begin
        buffer[i] <= ram_data;
      end else if (pop && (i < 2)) begin
        buffer[i] <= buffer[(i < 2) ? i + 1 : i];
      end
    end
  end

  assign read_data = buffer[0];

endmodule
