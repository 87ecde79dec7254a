// Lowest-index priority encode of the 128 match bits.
// A binary tree merges neighbouring nodes seven times. Each node holds whether
// any of its bits is set and the offset of the lowest one, and a merge takes
// the lower node's offset when that node has a match. The first four levels
// encode each tile's 16 bits and the last three pick the lowest tile, so the
// path is seven multiplexers deep.
module pfe_prio_enc (
  input  logic [127:0] gathered,
  output logic         hit,
  output logic [6:0]   index
);

  logic [63:0]      any2;
  logic [63:0][0:0] offset2;
  logic [31:0]      any4;
  logic [31:0][1:0] offset4;
  logic [15:0]      any8;
  logic [15:0][2:0] offset8;
  logic [7:0]       any16;
  logic [7:0][3:0]  offset16;
  logic [3:0]       any32;
  logic [3:0][4:0]  offset32;
  logic [1:0]       any64;
  logic [1:0][5:0]  offset64;

  // Within each tile
  for (genvar node = 0; node < 64; node++) begin : g_node2
    assign any2[node] = gathered[2*node] | gathered[2*node+1];
    assign offset2[node] = ~gathered[2*node];
  end

  for (genvar node = 0; node < 32; node++) begin : g_node4
    assign any4[node] = any2[2*node] | any2[2*node+1];
    assign offset4[node] = any2[2*node] ? {1'b0, offset2[2*node]} : {1'b1, offset2[2*node+1]};
  end

  for (genvar node = 0; node < 16; node++) begin : g_node8
    assign any8[node] = any4[2*node] | any4[2*node+1];
    assign offset8[node] = any4[2*node] ? {1'b0, offset4[2*node]} : {1'b1, offset4[2*node+1]};
  end

  for (genvar node = 0; node < 8; node++) begin : g_node16
    assign any16[node] = any8[2*node] | any8[2*node+1];
    assign offset16[node] = any8[2*node] ? {1'b0, offset8[2*node]} : {1'b1, offset8[2*node+1]};
  end

  // Lowest tile with a match
  for (genvar node = 0; node < 4; node++) begin : g_node32
    assign any32[node] = any16[2*node] | any16[2*node+1];
    assign offset32[node] = any16[2*node] ? {1'b0, offset16[2*node]} : {1'b1, offset16[2*node+1]};
  end

  for (genvar node = 0; node < 2; node++) begin : g_node64
    assign any64[node] = any32[2*node] | any32[2*node+1];
    assign offset64[node] = any32[2*node] ? {1'b0, offset32[2*node]} : {1'b1, offset32[2*node+1]};
  end

  assign hit = any64[0] | any64[1];
  assign index = any64[0] ? {1'b0, offset64[0]} : {1'b1, offset64[1]};

endmodule
