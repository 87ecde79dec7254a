// Filter: OR mask over the product terms, cleared by reset
module pfe_tile_filter (
  input  logic        clk_core,
  input  logic        tile_rst,
  input  logic        scan_en,

  input  logic        mask_wr,
  input  logic [31:0] mask_data,

  input  logic [31:0] terms,
  output logic        filter
);

  logic        mask_clk;
  logic [31:0] mask;

  // The gate opens on reset too, or the clear would never be clocked
  pfe_clock_gate u_mask_gate (
    .clk         (clk_core),
    .enable      (mask_wr || tile_rst),
    .test_enable (scan_en),
    .clk_gated   (mask_clk)
  );

  always_ff @(posedge mask_clk)
    if (tile_rst)
      mask <= '0;
    else
      mask <= mask_data;

  // OR plane
  assign filter = |(terms & mask);

endmodule
