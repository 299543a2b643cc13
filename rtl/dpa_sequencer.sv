// Job sequencer

module dpa_sequencer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        request,
  input  logic [11:0] request_chunks,
  input  logic [31:0] request_scale,
  output logic        accept,
  input  logic        window_closed,
  input  logic        drain_busy,
  input  logic        head_valid,
  input  logic        job_done,
  output logic        job_start,
  output logic [15:0] job_beats,
  output logic        issue,
  output logic        issue_a,
  output logic        issue_first,
  output logic [2:0]  issue_row,
  output logic        issue_b,
  output logic [2:0]  issue_pair,
  output logic        drain_start,
  output logic [31:0] running_scale,
  output logic        core_busy
);

  logic        pending_valid_q;
  logic [11:0] pending_chunks_q;
  logic [31:0] pending_scale_q;
  logic        issue_active_q;
  logic [11:0] running_chunks_q;
  logic [31:0] running_scale_q;
  logic [2:0]  phase_q;
  logic [11:0] chunk_q;
  logic        final_chunk;
  logic [1:0]  jobs_q;

  // Take the descriptor while no job waits
  assign accept = request & ~pending_valid_q;

  always_ff @(posedge clk) begin
    if (accept) begin
      pending_chunks_q <= request_chunks;
      pending_scale_q <= request_scale;
    end
  end

  // Start once the array and the transfer window are free
  assign job_start = pending_valid_q & ~issue_active_q & ~drain_busy & window_closed;
  assign job_beats = {pending_chunks_q + 13'd1, 3'd0};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_valid_q <= 1'b0;
    end else if (accept) begin
      pending_valid_q <= 1'b1;
    end else if (job_start) begin
      pending_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      running_chunks_q <= pending_chunks_q;
      running_scale_q <= pending_scale_q;
    end
  end

  assign running_scale = running_scale_q;

  // Issue the head beat with its tags
  assign issue = issue_active_q & head_valid;
  assign final_chunk = chunk_q == running_chunks_q;
  assign issue_a = chunk_q != 12'd0;
  assign issue_first = chunk_q == 12'd1;
  assign issue_row = phase_q;
  assign issue_b = ~final_chunk;
  assign issue_pair = phase_q;
  assign drain_start = issue & final_chunk & (phase_q == 3'd7);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_active_q <= 1'b0;
    end else if (job_start) begin
      issue_active_q <= 1'b1;
    end else if (drain_start) begin
      issue_active_q <= 1'b0;
    end
  end

  // Count beats as chunk and row
  always_ff @(posedge clk) begin
    if (job_start) begin
      phase_q <= 3'd0;
      chunk_q <= 12'd0;
    end else if (issue) begin
      phase_q <= phase_q + 3'd1;
      if (phase_q == 3'd7) begin
        chunk_q <= chunk_q + 12'd1;
      end
    end
  end

  // Count jobs held by the core
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      jobs_q <= 2'd0;
    end else begin
      jobs_q <= jobs_q + {1'b0, accept} - {1'b0, job_done};
    end
  end

  assign core_busy = jobs_q != 2'd0;

endmodule
