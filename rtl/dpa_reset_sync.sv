// Reset synchronizer

module dpa_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  output logic reset_n
);

  // Sample the raw pin as data, because the scan flops have no asynchronous reset
  dpa_sync u_sync (
    .clk      (clk),
    .data_in  (reset_pin_n),
    .data_out (reset_n)
  );

endmodule
