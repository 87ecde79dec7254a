// Configuration packet decode and sideband payload select
module pfe_cfg_decode (
  input  logic        in_valid,
  input  logic        in_cfg,
  input  logic [31:0] in_tag,
  input  logic [63:0] write_data,
  input  logic [6:0]  entry_addr,
  input  logic        switched_tile,
  input  logic [3:0]  target,
  input  logic        switched_reset,
  input  logic        test_mode,
  output logic        lookup,
  output logic        tile_write,
  output logic        entry_write,
  output logic        default_write,
  output logic [70:0] payload
);

  localparam logic [3:0] TARGET_TILE = 4'd1;
  localparam logic [3:0] TARGET_ENTRY = 4'd2;
  localparam logic [3:0] TARGET_DEFAULT = 4'd3;

  logic config_packet;

  assign config_packet = in_valid & in_cfg;
  assign lookup = in_valid & ~in_cfg;

  // A write to tiles 4 to 7 is dropped while they are held in reset, which
  // in test_mode only the core reset does
  assign tile_write = config_packet & (target == TARGET_TILE)
                    & ~(switched_tile & switched_reset & ~test_mode);
  assign entry_write = config_packet & (target == TARGET_ENTRY);
  assign default_write = config_packet & (target == TARGET_DEFAULT);

  // Tag of a lookup, or data and entry of an action write
  assign payload[70:64] = entry_addr;
  assign payload[63:32] = write_data[63:32];
  assign payload[31:0] = in_cfg ? write_data[31:0] : in_tag;

endmodule
