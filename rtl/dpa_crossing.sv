// Clock-domain crossing

module dpa_crossing (
  input  logic        pclk,
  input  logic        apb_reset_n,
  input  logic        start_accept,
  input  logic [11:0] start_chunks,
  input  logic [31:0] start_scale,
  input  logic        pending,
  output logic        descriptor_taken,
  output logic        busy_status,
  output logic        resetting_sync,
  output logic        resetting_start,
  output logic        cancelled,
  output logic        done_event,
  input  logic        clk,
  input  logic        core_reset_n,
  output logic        request,
  output logic [11:0] request_chunks,
  output logic [31:0] request_scale,
  input  logic        accept,
  input  logic        core_busy,
  input  logic        job_done
);

  logic [11:0] copy_chunks_q;
  logic [31:0] copy_scale_q;
  logic        req_q;
  logic        ack_sync;
  logic        busy_sync;
  logic        resetting_delay1_q;
  logic        resetting_delay2_q;
  logic        resetting_delay3_q;
  logic        done_sync;
  logic        done_delay1_q;
  logic        done_delay2_q;
  logic        req_sync;
  logic        armed_q;
  logic        ack_q;
  logic        busy_q;
  logic        resetting_q;
  logic [4:0]  resetting_count_q;
  logic        done_toggle_q;

  // Copy the descriptor at an accepted start
  // The copy has no reset, so that an APB reset during a transfer leaves it unchanged.
  always_ff @(posedge pclk) begin
    if (start_accept) begin
      copy_chunks_q <= start_chunks;
      copy_scale_q <= start_scale;
    end
  end

  // Run the request side of the handshake
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      req_q <= 1'b0;
    end else if (resetting_sync) begin
      req_q <= 1'b0;
    end else if (req_q) begin
      req_q <= ~ack_sync;
    end else begin
      req_q <= pending & ~ack_sync;
    end
  end

  assign descriptor_taken = req_q & ack_sync;

  // Synchronize the core's levels into pclk
  dpa_sync u_ack_sync (
    .clk      (pclk),
    .data_in  (ack_q),
    .data_out (ack_sync)
  );

  dpa_sync u_busy_sync (
    .clk      (pclk),
    .data_in  (busy_q),
    .data_out (busy_sync)
  );

  dpa_sync u_resetting_sync (
    .clk      (pclk),
    .data_in  (resetting_q),
    .data_out (resetting_sync)
  );

  dpa_sync u_done_sync (
    .clk      (pclk),
    .data_in  (done_toggle_q),
    .data_out (done_sync)
  );

  // Delay the resetting level and the done toggle
  // busy_q and done_toggle_q hold from the first edge of the core reset until 17 clk cycles
  // before the resetting level ends, so the pclk side reads them one cycle after the resetting
  // level arrives, when both have settled whichever way each synchronizer resolved.
  always_ff @(posedge pclk) begin
    resetting_delay1_q <= resetting_sync;
    resetting_delay2_q <= resetting_delay1_q;
    resetting_delay3_q <= resetting_delay2_q;
    done_delay1_q <= done_sync;
    done_delay2_q <= done_delay1_q;
  end

  // A core reset cancels a job when the core held one at its first edge
  assign resetting_start = resetting_sync & ~resetting_delay1_q;
  assign cancelled = resetting_delay1_q & ~resetting_delay2_q & busy_sync;
  assign busy_status = busy_sync & ~resetting_sync & ~resetting_delay1_q;

  // Count every toggle that moved before the core reset, and hide the one that ends the reset
  assign done_event = ~resetting_delay3_q & (done_delay1_q ^ done_delay2_q);

  // Synchronize the request into clk
  dpa_sync u_req_sync (
    .clk      (clk),
    .data_in  (req_q),
    .data_out (req_sync)
  );

  // Take requests only after req was seen low since the resetting level ended
  // A request raised in the last cycles of the core reset can still arrive after it, before the
  // pclk side has seen the resetting level and dropped it, so req low counts only from then on.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      armed_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      if (!req_sync && !resetting_q) begin
        armed_q <= 1'b1;
      end
      ack_q <= accept | (ack_q & req_sync);
    end
  end

  assign request = req_sync & armed_q & ~ack_q;
  assign request_chunks = copy_chunks_q;
  assign request_scale = copy_scale_q;

  // Report busy, resetting and done to pclk
  // At the first edge of the core reset, busy_q takes the core's busy flag as it was before
  // the reset, and done_toggle_q keeps its value, so that a job is counted exactly when its
  // toggle moved before the reset. Both hold until 17 cycles before the resetting level
  // ends, then clear, and the toggle that this may make is hidden on the pclk side.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      resetting_q <= 1'b1;
      resetting_count_q <= 5'd0;
      if (!resetting_q) begin
        busy_q <= core_busy;
      end
    end else if (resetting_q) begin
      resetting_count_q <= resetting_count_q + 5'd1;
      if (resetting_count_q == 5'd14) begin
        busy_q <= 1'b0;
        done_toggle_q <= 1'b0;
      end
      if (resetting_count_q == 5'd31) begin
        resetting_q <= 1'b0;
      end
    end else begin
      busy_q <= core_busy;
      if (job_done) begin
        done_toggle_q <= ~done_toggle_q;
      end
    end
  end

endmodule
