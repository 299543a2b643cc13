// Result FIFO and result port

module dpa_result_fifo
  import dpa_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_ready,
  output logic        credit_return,
  output logic        job_done,
  output logic        job_nonfinite
);

  logic [63:0] entry_data [RESULT_ENTRIES];
  logic [RESULT_ENTRIES-1:0] entry_clk;
  logic [3:0]  write_pointer_q;
  logic [3:0]  read_pointer_q;
  logic [3:0]  count_q;
  logic        stored;
  logic        pop;
  logic        load_output;
  logic        write_entry;
  logic        read_entry;
  logic        res_valid_q;
  logic [63:0] res_data_q;
  logic        output_clk;
  logic        pop_q;
  logic [7:0]  beat_q;
  logic        credit_return_q;
  logic        job_done_q;
  logic        last_pop;
  logic        beat_nonfinite_q;
  logic        job_seen_q;
  logic        job_nonfinite_q;

  // Write every result to an entry, and read it back at once when nothing waits
  // The entry gates and the output gate then open on registers alone, because
  // res_ready arrives too late in the cycle for a clock-gate enable.
  assign stored = count_q != 4'd0;
  assign pop = res_valid_q & res_ready;
  assign load_output = ~res_valid_q | pop;
  assign write_entry = in_valid;
  assign read_entry = load_output & (stored | in_valid);

  // Write the storage entries
  for (genvar i = 0; i < RESULT_ENTRIES; i++) begin : gen_entry
    dpa_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (write_entry & (write_pointer_q == 4'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [63:0] data_q;

    always_ff @(posedge entry_clk[i]) begin
      data_q <= in_data;
    end

    assign entry_data[i] = data_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer_q <= 4'd0;
      read_pointer_q <= 4'd0;
      count_q <= 4'd0;
    end else begin
      if (write_entry) begin
        write_pointer_q <= (write_pointer_q == 4'(RESULT_ENTRIES - 1)) ? 4'd0 : write_pointer_q + 4'd1;
      end
      if (read_entry) begin
        read_pointer_q <= (read_pointer_q == 4'(RESULT_ENTRIES - 1)) ? 4'd0 : read_pointer_q + 4'd1;
      end
      count_q <= count_q + {3'd0, write_entry} - {3'd0, read_entry};
    end
  end

  // Register the result port
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid_q <= 1'b0;
    end else if (load_output) begin
      res_valid_q <= stored | in_valid;
    end
  end

  dpa_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (stored | in_valid),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (load_output) begin
      res_data_q <= stored ? entry_data[read_pointer_q] : in_data;
    end
  end

  assign res_valid = res_valid_q;
  assign res_data = res_data_q;

  // Return a credit and count beats of the job
  // The pop is registered first, so that res_ready, which arrives late in the
  // cycle, reaches only the read side of the FIFO, and the count and the job
  // flag follow one cycle later from a register.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pop_q <= 1'b0;
      beat_q <= 8'd0;
      credit_return_q <= 1'b0;
      job_done_q <= 1'b0;
    end else begin
      pop_q <= pop;
      credit_return_q <= pop;
      job_done_q <= last_pop;
      if (pop_q) begin
        beat_q <= beat_q + 8'd1;
      end
    end
  end

  assign credit_return = credit_return_q;
  assign job_done = job_done_q;

  // Flag the job's results that are NaN or infinite
  // Each beat's flag is registered beside pop_q, and the job's flag is loaded at the
  // edge that raises job_done. It has no reset and holds until the next job's last beat,
  // so the APB side can sample it behind the synchronized job-done toggle.
  assign last_pop = pop_q & (beat_q == 8'd255);

  always_ff @(posedge clk) begin
    beat_nonfinite_q <= (&res_data_q[30:23]) | (&res_data_q[62:55]);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      job_seen_q <= 1'b0;
    end else if (last_pop) begin
      job_seen_q <= 1'b0;
    end else if (pop_q && beat_nonfinite_q) begin
      job_seen_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && last_pop) begin
      job_nonfinite_q <= job_seen_q | beat_nonfinite_q;
    end
  end

  assign job_nonfinite = job_nonfinite_q;

endmodule
