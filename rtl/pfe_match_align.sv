// Match alignment and isolation of the switched tiles.
// Each column's matches are delayed so that all 128 bits of one lookup reach
// the gather register at edge 10. The matches and scan outputs of tiles 4 to 7
// pass AND clamps placed at the tile pins, and the clamps of column 3 follow
// those of column 2 one cycle later, so every lookup sees the switched tiles
// all live or all isolated. Their reset is applied only behind both clamps.
module pfe_match_align (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,
  input  logic             scan_en,
  input  logic             iso_request,
  input  logic             reset_request,
  input  logic [8:6]       lookup,
  input  logic [7:0][15:0] match,
  input  logic [7:4][3:0]  tile_scan_out,
  output logic [7:0][15:0] aligned,
  output logic [7:4][3:0]  clamped_scan_out,
  output logic             iso_ack,
  output logic             switched_reset,
  output logic [7:0]       tile_rst
);

  logic             iso_synced;
  logic             reset_synced;
  logic             iso_column2;
  logic             iso_column3;
  logic [7:4]       clamp_open;
  logic [7:4][15:0] clamped;

  // Requests from the power sequencer
  pfe_sync u_iso_sync (
    .clk (clk),
    .d   (iso_request),
    .q   (iso_synced)
  );

  pfe_sync u_reset_sync (
    .clk (clk),
    .d   (reset_request),
    .q   (reset_synced)
  );

  // Isolation and switched reset
  always_ff @(posedge clk) begin
    if (rst) begin
      iso_column2 <= 1'b1;
      iso_column3 <= 1'b1;
      switched_reset <= 1'b1;
    end else begin
      iso_column2 <= iso_synced;
      iso_column3 <= iso_column2;
      switched_reset <= reset_synced & (switched_reset | (iso_column2 & iso_column3));
    end
  end

  assign iso_ack = iso_column3;

  // Tile resets
  always_ff @(posedge clk) begin
    tile_rst[3:0] <= {4{rst}};
    tile_rst[7:4] <= {4{rst | (switched_reset & ~test_mode)}};
  end

  // Clamps, held open in scan test
  assign clamp_open[4] = ~iso_column2 | test_mode;
  assign clamp_open[6] = clamp_open[4];
  assign clamp_open[5] = ~iso_column3 | test_mode;
  assign clamp_open[7] = clamp_open[5];

  // Kit cells rather than inferred gates, so that layout can keep each clamp
  // at its tile pin and nothing in the switched domain drives other logic.
  for (genvar tile = 4; tile < 8; tile++) begin : g_clamp
    for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_match
      AND2x2_ASAP7_75t_R u_clamp (
        .A (match[tile][bit_index]),
        .B (clamp_open[tile]),
        .Y (clamped[tile][bit_index])
      );
    end

    for (genvar chain = 0; chain < 4; chain++) begin : g_scan
      AND2x2_ASAP7_75t_R u_clamp (
        .A (tile_scan_out[tile][chain]),
        .B (clamp_open[tile]),
        .Y (clamped_scan_out[tile][chain])
      );
    end
  end

  // Alignment, loaded for lookups
  logic        edge7_clk;
  logic        edge8_clk;
  logic        edge9_clk;
  logic [31:0] column0_edge7;
  logic [31:0] column0_edge8;
  logic [31:0] column0_edge9;
  logic [31:0] column1_edge8;
  logic [31:0] column1_edge9;
  logic [31:0] column2_edge9;

  pfe_clock_gate u_edge7_gate (
    .clk         (clk),
    .enable      (lookup[6]),
    .test_enable (scan_en),
    .clk_gated   (edge7_clk)
  );

  pfe_clock_gate u_edge8_gate (
    .clk         (clk),
    .enable      (lookup[7]),
    .test_enable (scan_en),
    .clk_gated   (edge8_clk)
  );

  pfe_clock_gate u_edge9_gate (
    .clk         (clk),
    .enable      (lookup[8]),
    .test_enable (scan_en),
    .clk_gated   (edge9_clk)
  );

  always_ff @(posedge edge7_clk) begin
    column0_edge7 <= {match[2], match[0]};
  end

  always_ff @(posedge edge8_clk) begin
    column0_edge8 <= column0_edge7;
    column1_edge8 <= {match[3], match[1]};
  end

  always_ff @(posedge edge9_clk) begin
    column0_edge9 <= column0_edge8;
    column1_edge9 <= column1_edge8;
    column2_edge9 <= {clamped[6], clamped[4]};
  end

  assign aligned[0] = column0_edge9[15:0];
  assign aligned[2] = column0_edge9[31:16];
  assign aligned[1] = column1_edge9[15:0];
  assign aligned[3] = column1_edge9[31:16];
  assign aligned[4] = column2_edge9[15:0];
  assign aligned[6] = column2_edge9[31:16];
  assign aligned[5] = clamped[5];
  assign aligned[7] = clamped[7];

endmodule
