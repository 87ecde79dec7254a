// Simulation model of the kit's fakeram7_128x64 macro.
// One synchronous port. An edge that samples ce_in high and we_in low returns
// the addressed word on rd_out. An edge that samples ce_in and we_in high
// stores wd_in and leaves rd_out unknown, since we assume no write-through.
// rd_out is also unknown after an edge with ce_in low, so read data can only be
// used in the cycle after its own read. The testbench can make one bit cell
// stuck at a value through pfe_sram_fault_pkg, to see the memory test fail.
module fakeram7_128x64 (
  output reg [63:0] rd_out,
  input      [6:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] mem [0:127];

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      if (pfe_sram_fault_pkg::stuck && addr_in == pfe_sram_fault_pkg::stuck_word[6:0])
        mem[addr_in][pfe_sram_fault_pkg::stuck_bit[5:0]] <= pfe_sram_fault_pkg::stuck_value;
      rd_out <= 64'bx;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 64'bx;
    end
  end

endmodule
