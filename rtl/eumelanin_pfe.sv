// Eumelanin-PFE top level.
// The key passes the input register and the configuration decode at the left
// edge and then travels through the tiles as a chain, 0, 1, 4, 5 in the upper
// row and 2, 3, 6, 7 in the lower. The tiles' matches are aligned, gathered and
// priority encoded into an action-table address, while the sideband pipeline
// in the bottom strip brings each packet's tag or table write to the action
// table at the right edge. Tiles 4 to 7 are on the switched supply behind
// isolation clamps, under the power sequencer on clk_pm.
module eumelanin_pfe (
  input  logic         clk_core,
  input  logic         rst_core_n,

  input  logic         key_valid,
  input  logic         key_cfg,
  input  logic [31:0]  key_tag,
  input  logic [511:0] key_data,

  output logic         res_valid,
  output logic [63:0]  res_action,
  output logic [31:0]  res_tag,

  input  logic         clk_pm,
  input  logic         rst_pm_n,
  input  logic         pm_off_req,
  input  logic         pm_pgood,
  output logic         pm_off_ack,

  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits 35 to 32 feed the top's own chains, which are stitched in the layout
  input  logic [35:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]  scan_out,
  input  logic         bist_run,
  output logic         bist_done,
  output logic         bist_fail
);

  logic                  core_rst;
  logic                  pm_rst;

  logic                  in_valid;
  logic                  in_cfg;
  logic [31:0]           in_tag;
  logic [511:0]          in_data;

  logic                  start_lookup;
  logic                  start_tile_write;
  logic                  start_entry_write;
  logic                  start_default_write;
  logic [70:0]           start_payload;

  logic [10:6]           lookup;
  logic                  entry_write;
  logic                  default_write;
  logic [70:0]           payload;

  logic [7:0]            kin_valid;
  logic [7:0]            kin_wr;
  logic [7:0][2:0]       kin_wr_tile;
  logic [7:0][7:0]       kin_wr_addr;
  logic [7:0][511:0]     kin_data;
  logic [7:0][15:0]      match;
  logic [7:0][3:0]       tile_scan_out;
  logic [7:0]            tile_rst;

  logic [7:0][15:0]      aligned;
  logic [127:0]          gathered;
  logic                  hit;
  logic [6:0]            index;

  logic                  iso_request;
  logic                  reset_request;
  logic                  iso_ack;
  logic                  switched_reset;

  logic                  bist_idle;
  logic                  bist_active;
  logic                  bist_ce;
  logic                  bist_we;
  logic [6:0]            bist_addr;
  logic [63:0]           bist_wdata;
  logic [63:0]           ram_rdata;

  // Resets
  pfe_reset_sync u_core_reset (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .rst   (core_rst)
  );

  pfe_reset_sync u_pm_reset (
    .clk   (clk_pm),
    .rst_n (rst_pm_n),
    .rst   (pm_rst)
  );

  // Key input and configuration decode
  pfe_key_ingress u_ingress (
    .clk       (clk_core),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .bist_run  (bist_run),
    .bist_idle (bist_idle),
    .key_valid (key_valid),
    .key_cfg   (key_cfg),
    .key_tag   (key_tag),
    .key_data  (key_data),
    .in_valid  (in_valid),
    .in_cfg    (in_cfg),
    .in_tag    (in_tag),
    .in_data   (in_data)
  );

  pfe_cfg_decode u_decode (
    .in_valid       (in_valid),
    .in_cfg         (in_cfg),
    .in_tag         (in_tag),
    .write_data     (in_data[63:0]),
    .entry_addr     (in_data[70:64]),
    .switched_tile  (in_data[74]),
    .target         (in_data[79:76]),
    .switched_reset (switched_reset),
    .test_mode      (test_mode),
    .lookup         (start_lookup),
    .tile_write     (start_tile_write),
    .entry_write    (start_entry_write),
    .default_write  (start_default_write),
    .payload        (start_payload)
  );

  // Sideband to the action table
  pfe_sideband u_sideband (
    .clk                 (clk_core),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .start_lookup        (start_lookup),
    .start_entry_write   (start_entry_write),
    .start_default_write (start_default_write),
    .start_payload       (start_payload),
    .lookup              (lookup),
    .entry_write         (entry_write),
    .default_write       (default_write),
    .payload             (payload)
  );

  // Key chain into the first column
  assign kin_valid[0] = start_lookup;
  assign kin_wr[0] = start_tile_write;
  assign kin_wr_tile[0] = in_data[74:72];
  assign kin_wr_addr[0] = in_data[71:64];
  assign kin_data[0] = in_data;

  assign kin_valid[2] = start_lookup;
  assign kin_wr[2] = start_tile_write;
  assign kin_wr_tile[2] = in_data[74:72];
  assign kin_wr_addr[2] = in_data[71:64];
  assign kin_data[2] = in_data;

  // Tiles. The last tile of each row drives no key output, and tile 4 feeds
  // tile 5 (tile 6 feeds tile 7) directly, since a top cell on that wire
  // would see a floating input while the switched supply is off.
  /* verilator lint_off PINCONNECTEMPTY */
  pfe_tile u_tile0 (
    .clk_core     (clk_core),
    .tile_rst     (tile_rst[0]),
    .tile_id      (3'd0),
    .kin_valid    (kin_valid[0]),
    .kin_wr       (kin_wr[0]),
    .kin_wr_tile  (kin_wr_tile[0]),
    .kin_wr_addr  (kin_wr_addr[0]),
    .kin_data     (kin_data[0]),
    .kout_valid   (kin_valid[1]),
    .kout_wr      (kin_wr[1]),
    .kout_wr_tile (kin_wr_tile[1]),
    .kout_wr_addr (kin_wr_addr[1]),
    .kout_data    (kin_data[1]),
    .match        (match[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (tile_scan_out[0])
  );

  pfe_tile u_tile1 (
    .clk_core     (clk_core),
    .tile_rst     (tile_rst[1]),
    .tile_id      (3'd1),
    .kin_valid    (kin_valid[1]),
    .kin_wr       (kin_wr[1]),
    .kin_wr_tile  (kin_wr_tile[1]),
    .kin_wr_addr  (kin_wr_addr[1]),
    .kin_data     (kin_data[1]),
    .kout_valid   (kin_valid[4]),
    .kout_wr      (kin_wr[4]),
    .kout_wr_tile (kin_wr_tile[4]),
    .kout_wr_addr (kin_wr_addr[4]),
    .kout_data    (kin_data[4]),
    .match        (match[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (tile_scan_out[1])
  );

  pfe_tile u_tile2 (
    .clk_core     (clk_core),
    .tile_rst     (tile_rst[2]),
    .tile_id      (3'd2),
    .kin_valid    (kin_valid[2]),
    .kin_wr       (kin_wr[2]),
    .kin_wr_tile  (kin_wr_tile[2]),
    .kin_wr_addr  (kin_wr_addr[2]),
    .kin_data     (kin_data[2]),
    .kout_valid   (kin_valid[3]),
    .kout_wr      (kin_wr[3]),
    .kout_wr_tile (kin_wr_tile[3]),
    .kout_wr_addr (kin_wr_addr[3]),
    .kout_data    (kin_data[3]),
    .match        (match[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (tile_scan_out[2])
  );

  pfe_tile u_tile3 (
    .clk_core     (clk_core),
    .tile_rst     (tile_rst[3]),
    .tile_id      (3'd3),
    .kin_valid    (kin_valid[3]),
    .kin_wr       (kin_wr[3]),
    .kin_wr_tile  (kin_wr_tile[3]),
    .kin_wr_addr  (kin_wr_addr[3]),
    .kin_data     (kin_data[3]),
    .kout_valid   (kin_valid[6]),
    .kout_wr      (kin_wr[6]),
    .kout_wr_tile (kin_wr_tile[6]),
    .kout_wr_addr (kin_wr_addr[6]),
    .kout_data    (kin_data[6]),
    .match        (match[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (tile_scan_out[3])
  );

  pfe_tile u_tile4 (
    .clk_core     (clk_core),
    .tile_rst     (tile_rst[4]),
    .tile_id      (3'd4),
    .kin_valid    (kin_valid[4]),
    .kin_wr       (kin_wr[4]),
    .kin_wr_tile  (kin_wr_tile[4]),
    .kin_wr_addr  (kin_wr_addr[4]),
    .kin_data     (kin_data[4]),
    .kout_valid   (kin_valid[5]),
    .kout_wr      (kin_wr[5]),
    .kout_wr_tile (kin_wr_tile[5]),
    .kout_wr_addr (kin_wr_addr[5]),
    .kout_data    (kin_data[5]),
    .match        (match[4]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (tile_scan_out[4])
  );

  pfe_tile u_tile5 (
    .clk_core     (clk_core),
    .tile_rst     (tile_rst[5]),
    .tile_id      (3'd5),
    .kin_valid    (kin_valid[5]),
    .kin_wr       (kin_wr[5]),
    .kin_wr_tile  (kin_wr_tile[5]),
    .kin_wr_addr  (kin_wr_addr[5]),
    .kin_data     (kin_data[5]),
    .kout_valid   (),
    .kout_wr      (),
    .kout_wr_tile (),
    .kout_wr_addr (),
    .kout_data    (),
    .match        (match[5]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:20]),
    .scan_out     (tile_scan_out[5])
  );

  pfe_tile u_tile6 (
    .clk_core     (clk_core),
    .tile_rst     (tile_rst[6]),
    .tile_id      (3'd6),
    .kin_valid    (kin_valid[6]),
    .kin_wr       (kin_wr[6]),
    .kin_wr_tile  (kin_wr_tile[6]),
    .kin_wr_addr  (kin_wr_addr[6]),
    .kin_data     (kin_data[6]),
    .kout_valid   (kin_valid[7]),
    .kout_wr      (kin_wr[7]),
    .kout_wr_tile (kin_wr_tile[7]),
    .kout_wr_addr (kin_wr_addr[7]),
    .kout_data    (kin_data[7]),
    .match        (match[6]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[27:24]),
    .scan_out     (tile_scan_out[6])
  );

  pfe_tile u_tile7 (
    .clk_core     (clk_core),
    .tile_rst     (tile_rst[7]),
    .tile_id      (3'd7),
    .kin_valid    (kin_valid[7]),
    .kin_wr       (kin_wr[7]),
    .kin_wr_tile  (kin_wr_tile[7]),
    .kin_wr_addr  (kin_wr_addr[7]),
    .kin_data     (kin_data[7]),
    .kout_valid   (),
    .kout_wr      (),
    .kout_wr_tile (),
    .kout_wr_addr (),
    .kout_data    (),
    .match        (match[7]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:28]),
    .scan_out     (tile_scan_out[7])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Alignment, isolation and the switched tiles' reset
  pfe_match_align u_align (
    .clk              (clk_core),
    .rst              (core_rst),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .iso_request      (iso_request),
    .reset_request    (reset_request),
    .lookup           (lookup[8:6]),
    .match            (match),
    .tile_scan_out    (tile_scan_out[7:4]),
    .aligned          (aligned),
    .clamped_scan_out (scan_out[31:16]),
    .iso_ack          (iso_ack),
    .switched_reset   (switched_reset),
    .tile_rst         (tile_rst)
  );

  assign scan_out[15:0] = tile_scan_out[3:0];
  assign scan_out[35:32] = '0;

  // Gather and priority encode
  pfe_match_gather u_gather (
    .clk      (clk_core),
    .scan_en  (scan_en),
    .lookup   (lookup[9]),
    .aligned  (aligned),
    .gathered (gathered)
  );

  pfe_prio_enc u_prio_enc (
    .gathered (gathered),
    .hit      (hit),
    .index    (index)
  );

  // Action table and result
  pfe_action_table u_table (
    .clk           (clk_core),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .lookup        (lookup[10]),
    .hit           (hit),
    .index         (index),
    .entry_write   (entry_write),
    .default_write (default_write),
    .payload       (payload),
    .bist_active   (bist_active),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .ram_rdata     (ram_rdata),
    .res_valid     (res_valid),
    .res_action    (res_action),
    .res_tag       (res_tag)
  );

  pfe_sram_bist u_bist (
    .clk       (clk_core),
    .rst       (core_rst),
    .bist_run  (bist_run),
    .ram_rdata (ram_rdata),
    .idle      (bist_idle),
    .active    (bist_active),
    .ram_ce    (bist_ce),
    .ram_we    (bist_we),
    .ram_addr  (bist_addr),
    .ram_wdata (bist_wdata),
    .bist_done (bist_done),
    .bist_fail (bist_fail)
  );

  // Power sequencer
  pfe_power_seq u_power (
    .clk           (clk_pm),
    .rst           (pm_rst),
    .pm_off_req    (pm_off_req),
    .pm_pgood      (pm_pgood),
    .iso_ack       (iso_ack),
    .reset_ack     (switched_reset),
    .iso_request   (iso_request),
    .reset_request (reset_request),
    .pm_off_ack    (pm_off_ack)
  );

endmodule
