// Reset synchronizer, active-low asynchronous in, active-high synchronous out
module pfe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic released;

  // Assertion and release both take two edges
  pfe_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (released)
  );

  assign rst = ~released;

endmodule
