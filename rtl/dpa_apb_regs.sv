// APB register file

module dpa_apb_regs
  import dpa_pkg::*;
(
  input  logic        pclk,
  input  logic        apb_reset_n,
  input  logic        apb_psel,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  // Byte lanes are ignored
  input  logic [7:0]  apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        start_accept,
  output logic [11:0] start_chunks,
  output logic [31:0] start_scale,
  output logic        pending,
  input  logic        descriptor_taken,
  input  logic        busy_status,
  input  logic        resetting_sync,
  input  logic        resetting_start,
  input  logic        cancelled,
  input  logic        done_event,
  input  logic        job_nonfinite
);

  localparam logic [31:0] IDENTIFIER = {16'h4C42, 8'(COLUMNS), 8'h01};

  logic        pready_q;
  logic [31:0] prdata_q;
  logic        pslverr_q;
  logic [11:0] chunks_q;
  logic [31:0] scale_q;
  logic        pending_q;
  logic        aborted_q;
  logic        nonfinite_q;
  logic [15:0] jobs_q;
  logic        setup;
  logic [5:0]  word;
  logic        mapped;
  logic        error;
  logic [31:0] read_data;
  logic [31:0] status;
  logic        write_k;
  logic        write_scale;
  logic        clear_aborted;
  logic        clear_nonfinite;
  logic        abort;

  // Take any selected cycle with pready low as the setup cycle
  assign setup = apb_psel & ~pready_q;
  assign word = apb_paddr[7:2];
  assign mapped = word <= 6'd5;
  assign status = {27'd0, nonfinite_q, resetting_sync, aborted_q, pending_q, pending_q | busy_status};

  // Check the access for errors
  always_comb begin
    error = ~mapped;
    if (apb_pwrite) begin
      case (word)
        6'd0: error = apb_pwdata[0] & (pending_q | resetting_sync | (chunks_q == 12'd0));
        6'd2: error = pending_q;
        6'd3: error = pending_q;
        6'd4: error = 1'b1;
        6'd5: error = 1'b1;
        default: ;
      endcase
    end
  end

  // Select the read data
  always_comb begin
    case (word)
      6'd1: read_data = status;
      6'd2: read_data = {16'd0, chunks_q, 4'd0};
      6'd3: read_data = scale_q;
      6'd4: read_data = {16'd0, jobs_q};
      6'd5: read_data = IDENTIFIER;
      default: read_data = 32'd0;
    endcase
  end

  assign start_accept = setup & apb_pwrite & (word == 6'd0) & apb_pwdata[0] & ~error;
  assign write_k = setup & apb_pwrite & (word == 6'd2) & ~error;
  assign write_scale = setup & apb_pwrite & (word == 6'd3) & ~error;
  assign clear_aborted = setup & apb_pwrite & (word == 6'd1) & apb_pwdata[2];
  assign clear_nonfinite = setup & apb_pwrite & (word == 6'd1) & apb_pwdata[4];
  // A core reset aborts a start that is pending when its resetting level arrives, and a job
  // that the core held at the reset's first edge, which never reaches JOBS
  assign abort = (resetting_start & pending_q) | cancelled;

  // Register the response in the setup cycle
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      pready_q <= 1'b0;
      prdata_q <= 32'd0;
      pslverr_q <= 1'b0;
    end else begin
      pready_q <= setup;
      if (setup) begin
        prdata_q <= apb_pwrite ? 32'd0 : read_data;
        pslverr_q <= error;
      end
    end
  end

  assign apb_prdata = prdata_q;
  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q;

  // Update the descriptor registers
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      chunks_q <= 12'd0;
      scale_q <= 32'h3F80_0000;
    end else begin
      if (write_k) begin
        chunks_q <= apb_pwdata[15:4];
      end
      if (write_scale) begin
        scale_q <= apb_pwdata;
      end
    end
  end

  assign start_chunks = chunks_q;
  assign start_scale = scale_q;

  // Track the pending start and the abort
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      pending_q <= 1'b0;
      aborted_q <= 1'b0;
    end else begin
      if (resetting_sync) begin
        pending_q <= 1'b0;
      end else if (start_accept) begin
        pending_q <= 1'b1;
      end else if (descriptor_taken) begin
        pending_q <= 1'b0;
      end
      if (abort) begin
        aborted_q <= 1'b1;
      end else if (clear_aborted) begin
        aborted_q <= 1'b0;
      end
    end
  end

  assign pending = pending_q;

  // Flag a counted job that returned a NaN or an infinity
  // job_nonfinite is a clk register, read only when done_event counts its job. It was
  // loaded one clk cycle before the job-done toggle, which reaches done_event through
  // three pclk registers, and holds until the next job's last result beat.
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      nonfinite_q <= 1'b0;
    end else if (done_event && job_nonfinite) begin
      nonfinite_q <= 1'b1;
    end else if (clear_nonfinite) begin
      nonfinite_q <= 1'b0;
    end
  end

  // Count completed jobs
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      jobs_q <= 16'd0;
    end else if (done_event) begin
      jobs_q <= jobs_q + 16'd1;
    end
  end

endmodule
