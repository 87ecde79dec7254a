// Product term: true and complement masks over the comparator bits
module pfe_tile_term #(
  parameter int N_CMP = 32
) (
  input  logic             clk_core,
  input  logic             scan_en,

  input  logic             true_wr,
  input  logic             complement_wr,
  input  logic [N_CMP-1:0] mask_data,
  input  logic             mask_data_used,

  input  logic [N_CMP-1:0] hits,
  output logic             term
);

  logic             true_clk;
  logic [N_CMP-1:0] true_mask;
  logic             true_used;

  logic             complement_clk;
  logic [N_CMP-1:0] complement_mask;
  logic             complement_used;

  // Each mask keeps a flag that it is not all zeros, taken from the write
  // data, so the empty-term test needs no wide OR of the masks here.
  pfe_clock_gate u_true_gate (
    .clk         (clk_core),
    .enable      (true_wr),
    .test_enable (scan_en),
    .clk_gated   (true_clk)
  );

  always_ff @(posedge true_clk) begin
    true_mask <= mask_data;
    true_used <= mask_data_used;
  end

  pfe_clock_gate u_complement_gate (
    .clk         (clk_core),
    .enable      (complement_wr),
    .test_enable (scan_en),
    .clk_gated   (complement_clk)
  );

  always_ff @(posedge complement_clk) begin
    complement_mask <= mask_data;
    complement_used <= mask_data_used;
  end

  // AND plane
  assign term = (true_used || complement_used) && &(hits | ~true_mask) && &(~hits | ~complement_mask);

endmodule
