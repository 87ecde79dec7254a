// Action table, default action and result register.
// A lookup that matched reads the table at edge 11 at its encoded filter
// number, and an action-entry write uses the same slot, so the single port
// never sees a read and a write together. The default action register is
// written at edge 11 as well, and the result register at edge 12 takes the
// entry or the default. The memory test has the port while the pipeline is
// empty.
// Bits [23:16] of the result carry the match. Bit 23 is set when a
// filter matched, and bits [22:16] give its number, which the stage 11
// register takes from the table port's address: at a lookup that address is
// the encoded filter number, since an entry write or the memory test never
// shares a lookup's slot. Entries and the default action still store their
// bits [23:16], which the result no longer returns.
module pfe_action_table (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        lookup,
  input  logic        hit,
  input  logic [6:0]  index,
  input  logic        entry_write,
  input  logic        default_write,
  input  logic [70:0] payload,
  input  logic        bist_active,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [6:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  output logic [63:0] ram_rdata,
  output logic        res_valid,
  output logic [63:0] res_action,
  output logic [31:0] res_tag
);

  logic        ram_ce;
  logic        ram_we;
  logic [6:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic        lookup_q;
  logic        hit_q;
  logic [31:0] tag_q;
  logic [6:0]  filter_q;
  logic [63:0] default_action;
  logic [63:0] action;
  logic        stage11_clk;
  logic        default_clk;
  logic        result_clk;

  // Table port
  always_comb begin
    if (bist_active) begin
      ram_ce = bist_ce;
      ram_we = bist_we;
      ram_addr = bist_addr;
      ram_wdata = bist_wdata;
    end else begin
      ram_ce = (lookup & hit) | entry_write;
      ram_we = entry_write;
      ram_addr = entry_write ? payload[70:64] : index;
      ram_wdata = payload[63:0];
    end
  end

  pfe_sram_128x64 u_sram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // Stage 11
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_q <= 1'b0;
    end else begin
      lookup_q <= lookup;
    end
  end

  pfe_clock_gate u_stage11_gate (
    .clk         (clk),
    .enable      (lookup),
    .test_enable (scan_en),
    .clk_gated   (stage11_clk)
  );

  always_ff @(posedge stage11_clk) begin
    hit_q <= hit;
    tag_q <= payload[31:0];
    filter_q <= ram_addr;
  end

  // Default action
  pfe_clock_gate u_default_gate (
    .clk         (clk),
    .enable      (default_write | rst),
    .test_enable (scan_en),
    .clk_gated   (default_clk)
  );

  always_ff @(posedge default_clk) begin
    if (rst) begin
      default_action <= '0;
    end else begin
      default_action <= payload[63:0];
    end
  end

  // Result, zero between results. Bits [23:16] are the match field.
  assign action = hit_q ? {ram_rdata[63:24], 1'b1, filter_q, ram_rdata[15:0]}
                        : {default_action[63:24], 8'h00, default_action[15:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= lookup_q;
    end
  end

  pfe_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (lookup_q | res_valid | rst),
    .test_enable (scan_en),
    .clk_gated   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (rst || !lookup_q) begin
      res_action <= '0;
      res_tag <= '0;
    end else begin
      res_action <= action;
      res_tag <= tag_q;
    end
  end

endmodule
