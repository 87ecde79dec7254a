// Key input register and key port control.
// The register sits right at the key pins and loads whenever key_valid is
// high, which keeps the late bist_run off its clock gates. The port opens at
// the seventh edge after the core reset is released, when the switched tiles'
// reset and isolation follow the power sequencer again, and it stays closed
// while a memory test is requested or running.
module pfe_key_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         bist_run,
  input  logic         bist_idle,
  input  logic         key_valid,
  input  logic         key_cfg,
  input  logic [31:0]  key_tag,
  input  logic [511:0] key_data,
  output logic         in_valid,
  output logic         in_cfg,
  output logic [31:0]  in_tag,
  output logic [511:0] in_data
);

  // Counter value before the first open edge, R+7
  localparam logic [2:0] SETTLED = 3'd5;

  logic [2:0] settle_count;
  logic       settled;
  logic       tag_clk;

  assign settled = settle_count == SETTLED;

  // Settling after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  // Packet valid
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= key_valid & settled & ~bist_run & bist_idle;
    end
  end

  // Tag and packet kind
  pfe_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (key_valid),
    .test_enable (scan_en),
    .clk_gated   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    in_cfg <= key_cfg;
    in_tag <= key_tag;
  end

  // Key, one clock gate for each 64 bits
  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    logic        slice_clk;
    logic [63:0] slice_q;

    pfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (key_valid),
      .test_enable (scan_en),
      .clk_gated   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      slice_q <= key_data[64*slice +: 64];
    end

    assign in_data[64*slice +: 64] = slice_q;
  end

endmodule
