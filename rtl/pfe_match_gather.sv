// Gather register at edge 10, loaded for lookups
module pfe_match_gather (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         lookup,
  input  logic [127:0] aligned,
  output logic [127:0] gathered
);

  logic gather_clk;

  pfe_clock_gate u_gate (
    .clk         (clk),
    .enable      (lookup),
    .test_enable (scan_en),
    .clk_gated   (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    gathered <= aligned;
  end

endmodule
