// Scan shift through the four chains of the pfe_tile netlist
module tile_scan_tb;
  import scan_shift_pkg::*;

  localparam int CHAINS = 4;
  localparam int COMPARED = 256;

  logic clk_core = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  pfe_tile dut (
    .clk_core(clk_core),
    .tile_rst(1'b0),
    .tile_id(3'd0),
    .kin_valid(1'b0),
    .kin_wr(1'b0),
    .kin_wr_tile(3'd0),
    .kin_wr_addr(8'd0),
    .kin_data(512'd0),
    .kout_valid(),
    .kout_wr(),
    .kout_wr_tile(),
    .kout_wr_addr(),
    .kout_data(),
    .match(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  chain_checker chains[CHAINS];
  int longest;
  bit passed = 1;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      chains[c] = new($sformatf("chain %0d", c), length_of(c));
      longest = (chains[c].length > longest) ? chains[c].length : longest;
    end

    // Shift at 200 MHz. Inputs change at the falling edge, away from the
    // shift edge.
    for (int cycle = 0; cycle < longest + COMPARED; cycle++) begin
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = chains[c].step(scan_out[c]);
      #2.5 clk_core = 1;
      #2.5 clk_core = 0;
    end

    for (int c = 0; c < CHAINS; c++)
      passed &= chains[c].passed(COMPARED);
    if (passed)
      $display("SCAN PASS");
    else
      $error("SCAN FAIL");
    $finish;
  end

endmodule
