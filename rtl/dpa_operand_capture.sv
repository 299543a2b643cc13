// Operand capture and skid buffer

module dpa_operand_capture
  import dpa_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic                 op_valid,
  input  logic [BEAT_BITS-1:0] op_data,
  output logic                 op_ready,
  input  logic                 job_start,
  input  logic [15:0]          job_beats,
  output logic                 window_closed,
  input  logic                 issue,
  output logic                 head_valid,
  output logic [BEAT_BITS-1:0] head_data
);

  logic                 ready_q;
  logic                 ready_delay1_q;
  logic                 ready_delay2_q;
  logic                 transfer;
  logic [15:0]          remaining_q;
  logic                 counted_q;
  logic                 last_beat;
  logic [1:0]           ahead_q;
  logic                 w0_valid_q;
  logic [BEAT_BITS-1:0] w0_data_q;
  logic                 w0_clk;
  logic [BEAT_BITS-1:0] entry0_q;
  logic [BEAT_BITS-1:0] entry1_q;
  logic                 entry0_clk;
  logic                 entry1_clk;
  logic                 write_pointer_q;
  logic                 read_pointer_q;
  logic [1:0]           count_q;

  // Apply the transfer rule with the ready history
  assign transfer = op_valid & (ready_q | ready_delay1_q | ready_delay2_q);
  assign window_closed = ~(ready_q | ready_delay1_q | ready_delay2_q);
  // Judge the last beat from registers alone, because op_valid arrives late
  assign last_beat = counted_q ? (remaining_q == 16'd2) : (remaining_q == 16'd1);

  // Drop ready right after the job's last beat
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
      ready_delay1_q <= 1'b0;
      ready_delay2_q <= 1'b0;
    end else begin
      ready_delay1_q <= ready_q;
      ready_delay2_q <= ready_delay1_q;
      if (job_start) begin
        ready_q <= 1'b1;
      end else if (op_valid && last_beat) begin
        ready_q <= 1'b0;
      end
    end
  end

  assign op_ready = ready_q;

  // Count beats of the next job taken after ready fell
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ahead_q <= 2'd0;
    end else if (job_start) begin
      ahead_q <= 2'd0;
    end else if (transfer && !ready_q) begin
      ahead_q <= ahead_q + 2'd1;
    end
  end

  // Count beats still to take while ready is high, one cycle behind the pins
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      counted_q <= 1'b0;
    end else begin
      counted_q <= transfer & ready_q;
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      remaining_q <= job_beats - {14'd0, ahead_q};
    end else if (counted_q) begin
      remaining_q <= remaining_q - 16'd1;
    end
  end

  // Capture W0 at the pins
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      w0_valid_q <= 1'b0;
    end else begin
      w0_valid_q <= transfer;
    end
  end

  // Open the W0 gate for the whole transfer window, since op_valid arrives
  // too late in the cycle for a clock-gate enable
  dpa_clock_gate u_w0_gate (
    .clk       (clk),
    .enable    (~window_closed),
    .scan_en   (scan_en),
    .gated_clk (w0_clk)
  );

  always_ff @(posedge w0_clk) begin
    w0_data_q <= op_data;
  end

  // Write the skid entries in turn
  dpa_clock_gate u_entry0_gate (
    .clk       (clk),
    .enable    (w0_valid_q & ~write_pointer_q),
    .scan_en   (scan_en),
    .gated_clk (entry0_clk)
  );

  dpa_clock_gate u_entry1_gate (
    .clk       (clk),
    .enable    (w0_valid_q & write_pointer_q),
    .scan_en   (scan_en),
    .gated_clk (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0_q <= w0_data_q;
  end

  always_ff @(posedge entry1_clk) begin
    entry1_q <= w0_data_q;
  end

  // Track skid pointers and fill
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer_q <= 1'b0;
      read_pointer_q <= 1'b0;
      count_q <= 2'd0;
    end else begin
      if (w0_valid_q) begin
        write_pointer_q <= ~write_pointer_q;
      end
      if (issue) begin
        read_pointer_q <= ~read_pointer_q;
      end
      count_q <= count_q + {1'b0, w0_valid_q} - {1'b0, issue};
    end
  end

  // Present the oldest beat to the issue stage
  assign head_valid = count_q != 2'd0;
  assign head_data = read_pointer_q ? entry1_q : entry0_q;

endmodule
