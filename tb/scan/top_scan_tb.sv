// Scan shift through the chains of the eumelanin_pfe netlist
module top_scan_tb;
  import scan_shift_pkg::*;

  localparam int CHAINS = 36;
  localparam int PM_CHAIN = 35;
  localparam int COMPARED = 256;

  logic clk_core = 0;
  logic clk_pm = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  eumelanin_pfe dut (
    .clk_core(clk_core),
    .rst_core_n(1'b1),
    .key_valid(1'b0),
    .key_cfg(1'b0),
    .key_tag(32'd0),
    .key_data(512'd0),
    .res_valid(),
    .res_action(),
    .res_tag(),
    .clk_pm(clk_pm),
    .rst_pm_n(1'b1),
    .pm_off_req(1'b0),
    .pm_pgood(1'b1),
    .pm_off_ack(),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_run(1'b0),
    .bist_done(),
    .bist_fail()
  );

  chain_checker chains[CHAINS];
  int longest;
  bit passed = 1;

  initial begin
    for (int c = 0; c < CHAINS; c++)
      chains[c] = new($sformatf("chain %0d", c), length_of(c));
    for (int c = 0; c < PM_CHAIN; c++)
      longest = (chains[c].length > longest) ? chains[c].length : longest;

    // clk_core chains first, with clk_pm stopped, then the clk_pm chain with
    // clk_core stopped. A chain that mixed the clocks would lose its pattern.
    for (int cycle = 0; cycle < longest + COMPARED; cycle++) begin
      for (int c = 0; c < PM_CHAIN; c++)
        scan_in[c] = chains[c].step(scan_out[c]);
      #2.5 clk_core = 1;
      #2.5 clk_core = 0;
    end
    for (int cycle = 0; cycle < chains[PM_CHAIN].length + COMPARED; cycle++) begin
      scan_in[PM_CHAIN] = chains[PM_CHAIN].step(scan_out[PM_CHAIN]);
      #2.5 clk_pm = 1;
      #2.5 clk_pm = 0;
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
