// Memory port transfer engine
module transfer_engine (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                cache_rst_n,
  input  logic                scan_en,

  // Line address base
  input  logic [14:0]         base,

  // Fill requests from the line entries
  input  logic                fill_post,
  input  logic [2:0]          fill_post_id,
  input  logic [12:0]         fill_post_line,
  output logic [7:0]          id_busy,

  // Fill beats to the line store
  output logic                beat_valid,
  output logic [2:0]          beat_id,
  output logic                beat_index,
  output logic [255:0]        beat_data,

  // Write-back
  input  logic                wb_post,
  input  logic [12:0]         wb_line,
  input  logic [511:0]        wb_data,
  output logic                wb_idle,
  output logic                wb_done,

  // Rate change
  input  logic                rate_request,
  input  logic                rate_value,
  output logic                rate_done,
  output logic                rate_paused,
  output logic                select_lo,
  input  logic                lo_active,

  // Memory port
  output logic                mem_cmd_valid,
  input  logic                mem_cmd_ready,
  output logic                mem_cmd_write,
  output logic [2:0]          mem_cmd_id,
  output logic [27:0]         mem_cmd_addr,
  output logic                mem_wdata_valid,
  input  logic                mem_wdata_ready,
  output logic [255:0]        mem_wdata,
  input  logic                mem_rdata_valid,
  input  logic [2:0]          mem_rdata_id,
  input  logic [255:0]        mem_rdata,
  input  logic                mem_wdone,
  output logic                mem_rate,
  input  logic                mem_rate_ack
);

  typedef enum logic [2:0] {
    WB_IDLE,
    WB_PENDING,
    WB_COMMAND,
    WB_DATA0,
    WB_DATA1,
    WB_WAIT_DONE
  } wb_state_t;

  typedef enum logic [1:0] {
    RATE_IDLE,
    RATE_DRAIN,
    RATE_ACK,
    RATE_SWITCH
  } rate_state_t;

  logic [7:0]       requested;
  logic [7:0]       outstanding;
  logic [7:0]       second_beat;
  logic [7:0]       stale;
  logic [7:0][27:0] fill_addr;

  logic             cmd_free;
  logic             load_wb_cmd;
  logic             load_fill_cmd;
  logic [2:0]       fill_pick;
  logic             fill_any;

  wb_state_t        wb_state;
  logic [27:0]      wb_addr;
  logic             wdata_load;
  logic             wdata_clk;

  rate_state_t      rate_state;
  logic             rate_target;
  logic             drained;
  logic             rate_in_place;

  logic             beat_clk;
  logic             rdata_outstanding;
  logic             rdata_stale;
  logic             rdata_second;

  assign id_busy = requested | outstanding;

  // Pick the lowest fill waiting for the command channel
  always_comb begin
    fill_any = 1'b0;
    fill_pick = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (requested[i]) begin
        fill_any = 1'b1;
        fill_pick = 3'(i);
      end
    end
  end

  // Load the command register only when it is empty, so that the port's ready reaches no data register.
  // Commands then go at most every second cycle, which is the rate at which fills return data.
  assign cmd_free = !mem_cmd_valid;
  assign load_wb_cmd = cmd_free && (rate_state == RATE_IDLE) && (wb_state == WB_PENDING);
  assign load_fill_cmd = cmd_free && (rate_state == RATE_IDLE) && !load_wb_cmd && fill_any && (wb_state != WB_PENDING);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_cmd_valid <= 1'b0;
    end else if (load_wb_cmd || load_fill_cmd) begin
      mem_cmd_valid <= 1'b1;
    end else if (mem_cmd_ready) begin
      mem_cmd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_cmd_write <= 1'b0;
    end else if (load_wb_cmd) begin
      mem_cmd_write <= 1'b1;
    end else if (load_fill_cmd) begin
      mem_cmd_write <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_wb_cmd) begin
      mem_cmd_id <= 3'd0;
      mem_cmd_addr <= wb_addr;
    end else if (load_fill_cmd) begin
      mem_cmd_id <= fill_pick;
      mem_cmd_addr <= fill_addr[fill_pick];
    end
  end

  // Track each fill identifier
  assign rdata_outstanding = outstanding[mem_rdata_id];
  assign rdata_stale = stale[mem_rdata_id];
  assign rdata_second = second_beat[mem_rdata_id];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requested <= '0;
      outstanding <= '0;
      second_beat <= '0;
      stale <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (!cache_rst_n) begin
          requested[i] <= 1'b0;
        end else if (fill_post && (fill_post_id == 3'(i))) begin
          requested[i] <= 1'b1;
        end else if (load_fill_cmd && (fill_pick == 3'(i))) begin
          requested[i] <= 1'b0;
        end

        if (load_fill_cmd && (fill_pick == 3'(i))) begin
          outstanding[i] <= 1'b1;
        end else if (mem_rdata_valid && (mem_rdata_id == 3'(i)) && second_beat[i]) begin
          outstanding[i] <= 1'b0;
        end

        if (mem_rdata_valid && (mem_rdata_id == 3'(i)) && outstanding[i]) begin
          second_beat[i] <= !second_beat[i];
        end

        // Drop the data of fills issued before a reset of the cache side
        if (mem_rdata_valid && (mem_rdata_id == 3'(i)) && second_beat[i]) begin
          stale[i] <= 1'b0;
        end else if (!cache_rst_n && (outstanding[i] || (load_fill_cmd && (fill_pick == 3'(i))))) begin
          stale[i] <= 1'b1;
        end
      end
    end
  end

  // Fix each address when it is requested, so that a later base or a reset of the cache side cannot change it
  always_ff @(posedge clk) begin
    if (fill_post) begin
      fill_addr[fill_post_id] <= {base, fill_post_line};
    end
  end

  // Capture each beat for the line store write in the next cycle
  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (mem_rdata_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= mem_rdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= mem_rdata_valid && rdata_outstanding && !rdata_stale && cache_rst_n;
    end
  end

  always_ff @(posedge clk) begin
    beat_id <= mem_rdata_id;
    beat_index <= rdata_second;
  end

  // Send the write-back command and two data beats, then wait for the controller's done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_state <= WB_IDLE;
      wb_done <= 1'b0;
    end else begin
      wb_done <= 1'b0;
      case (wb_state)
        WB_IDLE: begin
          if (wb_post) begin
            wb_state <= WB_PENDING;
          end
        end
        WB_PENDING: begin
          if (load_wb_cmd) begin
            wb_state <= WB_COMMAND;
          end
        end
        WB_COMMAND: begin
          if (mem_cmd_ready) begin
            wb_state <= WB_DATA0;
          end
        end
        WB_DATA0: begin
          if (mem_wdata_ready) begin
            wb_state <= WB_DATA1;
          end
        end
        WB_DATA1: begin
          if (mem_wdata_ready) begin
            wb_state <= WB_WAIT_DONE;
          end
        end
        WB_WAIT_DONE: begin
          if (mem_wdone) begin
            wb_state <= WB_IDLE;
            wb_done <= cache_rst_n;
          end
        end
        default: begin
          wb_state <= WB_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (wb_post && (wb_state == WB_IDLE)) begin
      wb_addr <= {base, wb_line};
    end
  end

  // Drive the write data from its own register. Beat 0 loads when the command is taken, beat 1 when beat 0 is.
  assign wdata_load = ((wb_state == WB_COMMAND) && mem_cmd_ready) || ((wb_state == WB_DATA0) && mem_wdata_ready);

  clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (wdata_load),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    mem_wdata <= (wb_state == WB_DATA0) ? wb_data[511:256] : wb_data[255:0];
  end

  assign wb_idle = wb_state == WB_IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_wdata_valid <= 1'b0;
    end else if ((wb_state == WB_COMMAND) && mem_cmd_ready) begin
      mem_wdata_valid <= 1'b1;
    end else if ((wb_state == WB_DATA1) && mem_wdata_ready) begin
      mem_wdata_valid <= 1'b0;
    end
  end

  // Change rate by draining, requesting, waiting for the acknowledge and switching the clock
  assign drained = (outstanding == '0) && !mem_cmd_valid && !mem_wdata_valid;
  assign rate_in_place = (rate_value == mem_rate) && (select_lo == mem_rate) && (lo_active == select_lo);
  assign rate_paused = rate_state != RATE_IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_state <= RATE_IDLE;
      rate_target <= 1'b0;
      mem_rate <= 1'b0;
      select_lo <= 1'b0;
      rate_done <= 1'b0;
    end else begin
      rate_done <= 1'b0;
      case (rate_state)
        RATE_IDLE: begin
          if (rate_request && cache_rst_n && !rate_done) begin
            if (rate_in_place) begin
              rate_done <= 1'b1;
            end else begin
              rate_state <= RATE_DRAIN;
              rate_target <= rate_value;
            end
          end
        end
        RATE_DRAIN: begin
          if (!rate_request || !cache_rst_n) begin
            rate_state <= RATE_IDLE;
          end else if (drained) begin
            mem_rate <= rate_target;
            rate_state <= RATE_ACK;
          end
        end
        RATE_ACK: begin
          if (mem_rate_ack == mem_rate) begin
            select_lo <= mem_rate;
            rate_state <= RATE_SWITCH;
          end
        end
        RATE_SWITCH: begin
          if (lo_active == select_lo) begin
            rate_state <= RATE_IDLE;
            rate_done <= rate_request && cache_rst_n;
          end
        end
        default: begin
          rate_state <= RATE_IDLE;
        end
      endcase
    end
  end

endmodule
