// Filter tile: N_CMP field comparators, 32 product terms and 16 filters over a
// five-stage pipeline that takes one key per cycle. The key register S0 is also
// the kout_* bundle to the next tile, and match is driven straight from the
// filter register S4, four edges after S0. A configuration write travels with
// its packet and writes each field as the packet leaves the stage that reads
// it, so a write takes effect exactly from the next packet on.
module pfe_tile #(
  parameter int N_CMP = 40
) (
  input  logic         clk_core,
  input  logic         tile_rst,
  input  logic [2:0]   tile_id,

  input  logic         kin_valid,
  input  logic         kin_wr,
  input  logic [2:0]   kin_wr_tile,
  input  logic [7:0]   kin_wr_addr,
  input  logic [511:0] kin_data,

  output logic         kout_valid,
  output logic         kout_wr,
  output logic [2:0]   kout_wr_tile,
  output logic [7:0]   kout_wr_addr,
  output logic [511:0] kout_data,

  output logic [15:0]  match,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // Write data kept after S1: term masks in the low N_CMP bits, and up to
  // bit 47 for lo and hi
  localparam int S1_BITS = (N_CMP > 48) ? N_CMP : 48;
  localparam int S2_BITS = (N_CMP > 32) ? N_CMP : 32;

  // scan_in stays unread and scan_out low until the layout stitches the chains
  assign scan_out = '0;

  // S0 key register
  logic header_clk;

  always_ff @(posedge clk_core)
    if (tile_rst) begin
      kout_valid <= 1'b0;
      kout_wr <= 1'b0;
    end else begin
      kout_valid <= kin_valid;
      kout_wr <= kin_wr;
    end

  pfe_clock_gate u_header_gate (
    .clk         (clk_core),
    .enable      (kin_wr),
    .test_enable (scan_en),
    .clk_gated   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    kout_wr_tile <= kin_wr_tile;
    kout_wr_addr <= kin_wr_addr;
  end

  // A write needs only the low 64 bits, so the rest loads for lookups alone
  for (genvar chunk = 0; chunk < 8; chunk++) begin : g_key
    logic        load;
    logic        chunk_clk;
    logic [63:0] key;

    if (chunk == 0) begin : g_write_data
      assign load = kin_valid || kin_wr;
    end else begin : g_key_only
      assign load = kin_valid;
    end

    pfe_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (load),
      .test_enable (scan_en),
      .clk_gated   (chunk_clk)
    );

    always_ff @(posedge chunk_clk)
      key <= kin_data[64*chunk +: 64];

    assign kout_data[64*chunk +: 64] = key;
  end

  // Write decode
  logic s0_write;
  logic s0_cmp_wr;
  logic s0_term_wr;
  logic s0_or_wr;

  // The tile match is registered with kout_wr rather than decoded after it,
  // because the clock gates that it enables are clocked ahead of the registers
  always_ff @(posedge clk_core)
    if (tile_rst) begin
      s0_write <= 1'b0;
    end else begin
      s0_write <= kin_wr && (kin_wr_tile == tile_id);
    end

  assign s0_cmp_wr = s0_write && (kout_wr_addr < 8'(N_CMP));
  assign s0_term_wr = s0_write && (kout_wr_addr[7:6] == 2'b01);
  assign s0_or_wr = s0_write && (kout_wr_addr[7:4] == 4'b1000);

  // S1 valid and write carry
  logic               s1_valid;
  logic               s1_cmp_wr;
  logic               s1_term_wr;
  logic               s1_or_wr;
  logic               s1_carry_clk;
  logic [5:0]         s1_addr;
  logic [S1_BITS-1:0] s1_data;
  logic [1:0]         s1_op;
  logic               s1_invert;

  always_ff @(posedge clk_core)
    if (tile_rst) begin
      s1_valid <= 1'b0;
      s1_cmp_wr <= 1'b0;
      s1_term_wr <= 1'b0;
      s1_or_wr <= 1'b0;
    end else begin
      s1_valid <= kout_valid;
      s1_cmp_wr <= s0_cmp_wr;
      s1_term_wr <= s0_term_wr;
      s1_or_wr <= s0_or_wr;
    end

  pfe_clock_gate u_s1_carry_gate (
    .clk         (clk_core),
    .enable      (s0_cmp_wr || s0_term_wr || s0_or_wr),
    .test_enable (scan_en),
    .clk_gated   (s1_carry_clk)
  );

  always_ff @(posedge s1_carry_clk) begin
    s1_addr <= kout_wr_addr[5:0];
    s1_data <= kout_data[S1_BITS-1:0];
    s1_op <= kout_data[53:52];
    s1_invert <= kout_data[56];
  end

  // Comparators, S0 to S2
  logic [3:0][7:0][15:0] class_slices;
  logic [N_CMP-1:0]      hits;

  for (genvar residue = 0; residue < 4; residue++) begin : g_class
    for (genvar select = 0; select < 8; select++) begin : g_slice
      assign class_slices[residue][select] = kout_data[16*(residue+4*select) +: 16];
    end
  end

  for (genvar k = 0; k < N_CMP; k++) begin : g_cmp
    logic select_wr;
    logic constant_wr;

    assign select_wr = s0_cmp_wr && (kout_wr_addr[5:0] == 6'(k));
    assign constant_wr = s1_cmp_wr && (s1_addr == 6'(k));

    pfe_tile_comparator u_cmp (
      .clk_core    (clk_core),
      .scan_en     (scan_en),
      .s0_lookup   (kout_valid),
      .slices      (class_slices[k%4]),
      .select_wr   (select_wr),
      .mask_data   (kout_data[15:0]),
      .select_data (kout_data[50:48]),
      .constant_wr (constant_wr),
      .lo_data     (s1_data[31:16]),
      .hi_data     (s1_data[47:32]),
      .op_data     (s1_op),
      .invert_data (s1_invert),
      .hit         (hits[k])
    );
  end

  // S2 comparator register and write carry
  logic               s2_valid;
  logic               s2_term_wr;
  logic               s2_or_wr;
  logic               s2_hits_clk;
  logic [N_CMP-1:0]   s2_hits;
  logic               s2_carry_clk;
  logic [5:0]         s2_addr;
  logic [S2_BITS-1:0] s2_data;

  always_ff @(posedge clk_core)
    if (tile_rst) begin
      s2_valid <= 1'b0;
      s2_term_wr <= 1'b0;
      s2_or_wr <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_term_wr <= s1_term_wr;
      s2_or_wr <= s1_or_wr;
    end

  pfe_clock_gate u_s2_hits_gate (
    .clk         (clk_core),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .clk_gated   (s2_hits_clk)
  );

  always_ff @(posedge s2_hits_clk)
    s2_hits <= hits;

  pfe_clock_gate u_s2_carry_gate (
    .clk         (clk_core),
    .enable      (s1_term_wr || s1_or_wr),
    .test_enable (scan_en),
    .clk_gated   (s2_carry_clk)
  );

  always_ff @(posedge s2_carry_clk) begin
    s2_addr <= s1_addr;
    s2_data <= s1_data[S2_BITS-1:0];
  end

  // Product terms, S2 to S3
  logic        term_mask_used;
  logic [31:0] terms;

  assign term_mask_used = |s2_data[N_CMP-1:0];

  for (genvar t = 0; t < 32; t++) begin : g_term
    logic true_wr;
    logic complement_wr;

    assign true_wr = s2_term_wr && (s2_addr == {1'b0, 5'(t)});
    assign complement_wr = s2_term_wr && (s2_addr == {1'b1, 5'(t)});

    pfe_tile_term #(
      .N_CMP (N_CMP)
    ) u_term (
      .clk_core       (clk_core),
      .scan_en        (scan_en),
      .true_wr        (true_wr),
      .complement_wr  (complement_wr),
      .mask_data      (s2_data[N_CMP-1:0]),
      .mask_data_used (term_mask_used),
      .hits           (s2_hits),
      .term           (terms[t])
    );
  end

  // S3 product-term register and write carry
  logic        s3_valid;
  logic        s3_or_wr;
  logic        s3_terms_clk;
  logic [31:0] s3_terms;
  logic        s3_carry_clk;
  logic [3:0]  s3_addr;
  logic [31:0] s3_data;

  always_ff @(posedge clk_core)
    if (tile_rst) begin
      s3_valid <= 1'b0;
      s3_or_wr <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_or_wr <= s2_or_wr;
    end

  pfe_clock_gate u_s3_terms_gate (
    .clk         (clk_core),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .clk_gated   (s3_terms_clk)
  );

  always_ff @(posedge s3_terms_clk)
    s3_terms <= terms;

  pfe_clock_gate u_s3_carry_gate (
    .clk         (clk_core),
    .enable      (s2_or_wr),
    .test_enable (scan_en),
    .clk_gated   (s3_carry_clk)
  );

  always_ff @(posedge s3_carry_clk) begin
    s3_addr <= s2_addr[3:0];
    s3_data <= s2_data[31:0];
  end

  // Filters, S3 to S4
  logic [15:0] filters;

  for (genvar f = 0; f < 16; f++) begin : g_filter
    logic mask_wr;

    assign mask_wr = s3_or_wr && (s3_addr == 4'(f));

    pfe_tile_filter u_filter (
      .clk_core  (clk_core),
      .tile_rst  (tile_rst),
      .scan_en   (scan_en),
      .mask_wr   (mask_wr),
      .mask_data (s3_data),
      .terms     (s3_terms),
      .filter    (filters[f])
    );
  end

  // S4 filter register, zero for anything but a lookup
  always_ff @(posedge clk_core)
    if (tile_rst || !s3_valid)
      match <= '0;
    else
      match <= filters;

endmodule
