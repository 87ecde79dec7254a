// Field comparator: slice select and mask into S1, then the compare
module pfe_tile_comparator (
  input  logic             clk_core,
  input  logic             scan_en,

  input  logic             s0_lookup,
  input  logic [7:0][15:0] slices,

  input  logic             select_wr,
  input  logic [15:0]      mask_data,
  input  logic [2:0]       select_data,

  input  logic             constant_wr,
  input  logic [15:0]      lo_data,
  input  logic [15:0]      hi_data,
  input  logic [1:0]       op_data,
  input  logic             invert_data,

  output logic             hit
);

  logic        select_clk;
  logic [15:0] mask;
  logic [2:0]  select;

  logic        constant_clk;
  logic [15:0] lo;
  logic [15:0] hi;
  logic [1:0]  op;
  logic        invert;

  logic        slice_clk;
  logic [15:0] s1_field;

  logic        below_lo;
  logic        equal_lo;
  logic        above_hi;
  logic        test;

  // Select and mask, written as the packet leaves S0
  pfe_clock_gate u_select_gate (
    .clk         (clk_core),
    .enable      (select_wr),
    .test_enable (scan_en),
    .clk_gated   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    mask <= mask_data;
    select <= select_data;
  end

  // Constants, operation and invert, written as the packet leaves S1
  pfe_clock_gate u_constant_gate (
    .clk         (clk_core),
    .enable      (constant_wr),
    .test_enable (scan_en),
    .clk_gated   (constant_clk)
  );

  always_ff @(posedge constant_clk) begin
    lo <= lo_data;
    hi <= hi_data;
    op <= op_data;
    invert <= invert_data;
  end

  // S1 masked slice
  pfe_clock_gate u_slice_gate (
    .clk         (clk_core),
    .enable      (s0_lookup),
    .test_enable (scan_en),
    .clk_gated   (slice_clk)
  );

  always_ff @(posedge slice_clk)
    s1_field <= slices[select] & mask;

  // Compare
  assign below_lo = s1_field < lo;
  assign equal_lo = s1_field == lo;
  assign above_hi = s1_field > hi;

  always_comb
    case (op)
      2'd0:    test = equal_lo;
      2'd1:    test = below_lo;
      2'd2:    test = !(below_lo || equal_lo);
      default: test = !(below_lo || above_hi);
    endcase

  assign hit = test ^ invert;

endmodule
