module mdc_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset_sync_n
);

  logic synced_n;

  mdc_sync u_sync (
    .clk (clk),
    .d   (reset_n),
    .q   (synced_n)
  );

  // scan drives the reset straight from the pin
  assign reset_sync_n = test_mode ? reset_n : synced_n;

endmodule
