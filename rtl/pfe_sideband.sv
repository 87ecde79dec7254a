// Sideband pipeline from edge 2 to edge 10.
// It carries each packet's kind and a shared payload (a lookup's tag, or an
// action write's data and entry) along the bottom strip while the key is in the
// tiles, so the packet reaches the action table in the same cycle as its
// matches. The payload registers load only for packets that use them.
module pfe_sideband (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start_lookup,
  input  logic        start_entry_write,
  input  logic        start_default_write,
  input  logic [70:0] start_payload,
  output logic [10:6] lookup,
  output logic        entry_write,
  output logic        default_write,
  output logic [70:0] payload
);

  logic [10:2]       lookup_q;
  logic [10:2]       entry_write_q;
  logic [10:2]       default_write_q;
  logic [9:1]        carries;
  logic [10:1][70:0] stage_payload;

  // Packet kind
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_q <= '0;
      entry_write_q <= '0;
      default_write_q <= '0;
    end else begin
      lookup_q <= {lookup_q[9:2], start_lookup};
      entry_write_q <= {entry_write_q[9:2], start_entry_write};
      default_write_q <= {default_write_q[9:2], start_default_write};
    end
  end

  assign lookup = lookup_q[10:6];
  assign entry_write = entry_write_q[10];
  assign default_write = default_write_q[10];

  // Payload
  assign carries[1] = start_lookup | start_entry_write | start_default_write;
  assign carries[9:2] = lookup_q[9:2] | entry_write_q[9:2] | default_write_q[9:2];
  assign stage_payload[1] = start_payload;

  for (genvar stage = 2; stage <= 10; stage++) begin : g_stage
    logic        stage_clk;
    logic [70:0] stage_q;

    pfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (carries[stage-1]),
      .test_enable (scan_en),
      .clk_gated   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_q <= stage_payload[stage-1];
    end

    assign stage_payload[stage] = stage_q;
  end

  assign payload = stage_payload[10];

endmodule
