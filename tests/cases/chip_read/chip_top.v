// Chip-level wrapper: every port of the top on a chip port of the same name

module chip_top (
  input          clk_core,
  input          clk_pm,
  input          rst_core_n,
  input          rst_pm_n,
  input          key_valid,
  input          key_cfg,
  input  [511:0] key_data,
  input  [31:0]  key_tag,
  output         res_valid,
  output [63:0]  res_action,
  output [31:0]  res_tag,
  input          pm_off_req,
  input          pm_pgood,
  output         pm_off_ack,
  input          bist_run,
  output         bist_done,
  output         bist_fail,
  input          test_mode,
  input          scan_en,
  input  [35:0]  scan_in,
  output [35:0]  scan_out
);

  eumelanin_pfe u_pfe (
    .clk_core(clk_core),
    .clk_pm(clk_pm),
    .rst_core_n(rst_core_n),
    .rst_pm_n(rst_pm_n),
    .key_valid(key_valid),
    .key_cfg(key_cfg),
    .key_data(key_data),
    .key_tag(key_tag),
    .res_valid(res_valid),
    .res_action(res_action),
    .res_tag(res_tag),
    .pm_off_req(pm_off_req),
    .pm_pgood(pm_pgood),
    .pm_off_ack(pm_off_ack),
    .bist_run(bist_run),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
