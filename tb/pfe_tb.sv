`timescale 1ns/1ps

// Self-checking top-level testbench of eumelanin_pfe
module pfe_tb;
  import pfe_model_pkg::*;
  import pfe_stimulus_pkg::*;
  import pfe_sram_fault_pkg::*;

  localparam int LATENCY = 12;
  localparam int OPEN_AFTER_RESET = 7;
  localparam int BIST_AFTER_RESET = 2;
  localparam int MARCH_MIN = 1293;
  localparam int MARCH_MAX = 1300;
  localparam int ACK_BOUND = 16;
  localparam int HELD_OFF_CYCLES = 8;
  localparam int RESET_EDGES = 4;
  localparam int GRACE = 4;
  localparam int PM_ACK_FIRST = 3;
  localparam int PM_ACK_EDGES = 5;
  localparam int COLUMN2_CLAMP = 8;
  localparam int COLUMN3_CLAMP = 9;
  localparam int POST_ACK_SPAN = 12;
  localparam int KEPT_BEFORE_RESET = 8;
  localparam int HELD_FROM = 3;
  localparam int HELD_UNTIL = 2;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // Clocks
  real period_ns = 0.8333;
  real pm_half_ns = 5.0;
  real pm_shift_ns = 0.0;
  real last_core_rise = 0.0;
  real pm_offset = 0.0;
  logic clk_core = 1'b0;
  logic clk_pm = 1'b0;

  initial begin
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #(real'(period_ps / 2) / 1000.0) clk_core = 1'b1;
      #(real'(period_ps - period_ps / 2) / 1000.0) clk_core = 1'b0;
    end
  end

  // clk_pm moves by at most 50 ps a cycle when a test asks for a new phase
  initial begin
    #(3.1 + 0.001 * $urandom_range(4000));
    forever begin
      real step;
      clk_pm = 1'b1;
      #(pm_half_ns) clk_pm = 1'b0;
      step = (pm_shift_ns > 0.05) ? 0.05 : pm_shift_ns;
      pm_shift_ns -= step;
      #(pm_half_ns + step);
    end
  end

  // Design
  logic rst_core_n = 1'b0;
  logic key_valid = 1'b0;
  logic key_cfg = 1'b0;
  logic [31:0] key_tag = '0;
  logic [511:0] key_data = '0;
  logic res_valid;
  logic [63:0] res_action;
  logic [31:0] res_tag;
  logic rst_pm_n = 1'b0;
  logic pm_off_req = 1'b0;
  logic pm_pgood = 1'b1;
  logic pm_off_ack;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;
  logic bist_run = 1'b0;
  logic bist_done;
  logic bist_fail;

  eumelanin_pfe dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .key_valid  (key_valid),
    .key_cfg    (key_cfg),
    .key_tag    (key_tag),
    .key_data   (key_data),
    .res_valid  (res_valid),
    .res_action (res_action),
    .res_tag    (res_tag),
    .clk_pm     (clk_pm),
    .rst_pm_n   (rst_pm_n),
    .pm_off_req (pm_off_req),
    .pm_pgood   (pm_pgood),
    .pm_off_ack (pm_off_ack),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bist_run   (bist_run),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // Reference state
  pfe_model model = new();

  typedef enum {SWITCHED_LIVE, SWITCHED_CHANGING, SWITCHED_OFF} switched_t;

  typedef struct {
    longint accepted;
    bit [31:0] tag;
    bit test;
    bit [63:0] live;
    bit [63:0] isolated;
    int live_filter;
    int isolated_filter;
    bit either;
    bit isolated_only;
    int window;
  } expected_t;

  typedef struct {
    longint accepted;
    bit [511:0] packet;
  } write_t;

  expected_t pending[$];
  write_t recent_writes[$];
  bit [511:0] uncertain_writes[$];
  int uncertain_span = LATENCY;
  int landed_by = KEPT_BEFORE_RESET;
  int held_from = HELD_FROM;
  int held_until = HELD_UNTIL;
  int ack_bound = ACK_BOUND;
  int request_after = 1;
  bit [31:0] lost_tags[$];
  bit isolated_seen[int];
  bit winners[int];

  longint edge_n = 0;
  longint driven_edge = 0;
  bit core_reset_sampled = 1'b0;
  longint reset_edge = 0;
  longint release_edge = 0;
  longint open_edge = NEVER;
  longint bist_open_edge = NEVER;
  longint quiet_from = 0;
  bit judging = 1'b0;

  switched_t switched = SWITCHED_CHANGING;
  int window_id = 0;
  int ack_high_cycles = 0;
  int off_cycles = 0;
  bit ack_fell = 1'b0;
  longint ack_edge = 0;
  logic ack_at_edge = 1'b0;

  bit bist_active = 1'b0;
  bit bist_closed = 1'b0;
  bit bist_done_seen = 1'b0;
  bit bist_sampled = 1'b0;
  bit bist_done_before = 1'b0;
  longint bist_start_edge = 0;
  longint bist_reopen_edge = NEVER;
  int march_cycles = 0;
  int marches = 0;
  bit bist_fail_expected = 1'b0;
  bit bist_fail_free = 1'b0;
  bit march_faulty = 1'b0;

  longint pm_edge_n = 0;
  real last_pm_rise = 0.0;
  bit pm_reset_sampled = 1'b0;
  longint pm_reset_edge = 0;
  longint pm_release_edge = 0;
  bit switched_held = 1'b0;
  bit pm_reset_from_on = 1'b0;
  bit pm_reset_settling = 1'b0;
  longint pm_reset_count = 0;
  real pm_reset_time = 0.0;
  real core_acting_time = -1.0e9;
  real core_acted_time = -1.0;
  int power_request_edges = 0;
  int board_off_edges = 0;
  int pm_edges_after_core = 0;
  longint first_pm_reset_edge = 0;
  bit ack_defined = 1'b0;
  bit ack_raised = 1'b0;
  bit early_reported = 1'b0;
  int ack_raised_at = 0;
  longint ack_rise_edge = NEVER;
  bit ack_rise_test_mode = 1'b0;

  // What the sequencer was doing when rst_pm_n was first sampled low
  typedef enum {WATCH_NONE, WATCH_FROM_ON, WATCH_IN_OFF, WATCH_POWER_UP, WATCH_ACK_HIGH, WATCH_ACK_LOW} watch_t;
  watch_t pm_reset_watch = WATCH_NONE;
  int pm_reset_kinds[6];

  // Lookups whose switched-tile matches met the clamps after pm_off_ack rose
  longint post_ack_checked = 0;
  longint post_ack_live = 0;
  longint live_edge = 0;

  // Lookups accepted once pm_off_ack fell at the end of a power-up
  longint post_fall_checked = 0;
  longint post_fall_isolated = 0;
  longint post_fall_minimum = 0;
  longint ack_fall_edge = NEVER;
  longint fall_edge = NEVER;
  int fall_window = -1;

  int max_latency = 0;
  longint accepted_lookups = 0;
  longint results_seen = 0;
  longint dropped_packets = 0;
  longint window_first = NEVER;
  longint window_last = NEVER;
  longint window_results = 0;
  bit [31:0] tag_counter;
  bit bist_request = 1'b0;
  logic test_mode_at_rise = 1'b0;

  // Errors
  int errors = 0;
  string test_name = "workload";

  bit verbose = 1'b0;

  function automatic void note(string message);
    if (verbose)
      $display("%0t edge %0d: %s", $time, edge_n, message);
  endfunction

  // A run stops at the twentieth error, since the rest would only repeat it
  int max_errors = 20;

  function automatic void report_post_ack();
    $display("%0d of %0d lookups met the clamps after pm_off_ack rose and saw tiles 4 to 7 live",
             post_ack_live, post_ack_checked);
    $display("%0d of %0d lookups met the clamps after pm_off_ack fell and saw tiles 4 to 7 isolated",
             post_fall_isolated, post_fall_checked);
  endfunction

  function automatic void fail(string message);
    errors++;
    $error("edge %0d: %s", edge_n, message);
    if (errors >= max_errors) begin
      report_post_ack();
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic bit off_condition();
    return pm_off_req || !pm_pgood || !rst_pm_n;
  endfunction

  // In test_mode only the core reset holds tiles 4 to 7, so every write that
  // the key port accepts lands in them
  function automatic bit switched_writable();
    return test_mode || (switched == SWITCHED_LIVE && !switched_held);
  endfunction

  function automatic bit is_kept_word(bit [511:0] packet);
    if (packet[79:76] == TARGET_ACTION)
      return 1;
    return packet[79:76] == TARGET_TILE && packet[71:64] < ADDR_OR_MASK;
  endfunction

  // Core reset as the key port sees it. The two-flop synchronizer and the
  // synchronous resets give it no effect before edge F+2, so the results due
  // at F and F+1 must still appear, whole, and none after them.
  function automatic void core_reset_begins();
    expected_t kept[$];
    reset_edge = edge_n;
    quiet_from = edge_n + 2;
    foreach (pending[i]) begin
      longint due = pending[i].accepted + LATENCY - 1;
      if (due >= edge_n + 2)
        lost_tags.push_back(pending[i].tag);
      else
        kept.push_back(pending[i]);
    end
    pending = kept;
    foreach (recent_writes[i])
      if (recent_writes[i].accepted >= edge_n - uncertain_span && is_kept_word(recent_writes[i].packet))
        uncertain_writes.push_back(recent_writes[i].packet);
    model.reset_core();
    if (bist_active)
      model.march_interrupted();
    bist_active = 1'b0;
    bist_closed = 1'b0;
    bist_done_seen = 1'b0;
    bist_fail_expected = 1'b0;
    bist_fail_free = 1'b0;
  endfunction

  function automatic void accept_lookup();
    expected_t entry;
    bit [127:0] vector;
    bit [127:0] lower;
    vector = model.match(key_data);
    lower = vector & {64'd0, {64{1'b1}}};
    entry.accepted = edge_n;
    entry.tag = key_tag;
    entry.test = test_mode;
    entry.live_filter = model.winner(vector);
    entry.isolated_filter = model.winner(lower);
    entry.live = model.result_of(entry.live_filter);
    entry.isolated = model.result_of(entry.isolated_filter);
    entry.either = (switched == SWITCHED_CHANGING) && !test_mode;
    entry.isolated_only = (switched == SWITCHED_OFF) && !test_mode;
    entry.window = window_id;
    winners[entry.live_filter] = 1'b1;
    if (model.rests_on_unknown(entry.isolated_only ? lower : vector, entry.isolated_only))
      fail("bench: a lookup rests on configuration that was never written");
    pending.push_back(entry);
    accepted_lookups++;
  endfunction

  function automatic void accept_write();
    bit switched_tile;
    switched_tile = key_data[79:76] == TARGET_TILE && key_data[74:72] >= FIRST_SWITCHED_TILE;
    if (switched_tile && switched == SWITCHED_CHANGING && !switched_held && !test_mode)
      fail("bench: a switched tile was written while its state is undefined");
    void'(model.write(key_data, switched_writable()));
    recent_writes.push_back('{edge_n, key_data});
    if (recent_writes.size() > 16)
      void'(recent_writes.pop_front());
  endfunction

  // Inputs at each rising edge of clk_core
  always @(posedge clk_core) begin
    edge_n++;
    last_core_rise = $realtime;

    if (!rst_core_n) begin
      if (!core_reset_sampled) begin
        core_reset_sampled = 1'b1;
        core_reset_begins();
      end
      open_edge = NEVER;
      bist_open_edge = NEVER;
    end else if (core_reset_sampled) begin
      core_reset_sampled = 1'b0;
      release_edge = edge_n;
      open_edge = edge_n + OPEN_AFTER_RESET;
      bist_open_edge = edge_n + BIST_AFTER_RESET;
    end

    // The core reset acts at F+2 to R+1
    if (edge_n >= reset_edge + 2 && (core_reset_sampled || edge_n <= release_edge + 1)) begin
      core_acting_time = $realtime;
      if (core_acted_time < 0.0)
        core_acted_time = $realtime;
    end

    // A fall of pm_off_ack inside a clk_pm reset, as at P+2 in a power-up,
    // does not end a power-up
    if (pm_off_ack === 1'b0 && ack_at_edge === 1'b1 && !pm_reset_settling) begin
      ack_fell = 1'b1;
      ack_fall_edge = edge_n;
    end
    if (pm_off_ack === 1'b1 && ack_at_edge === 1'b0) begin
      ack_rise_edge = edge_n;
      ack_rise_test_mode = test_mode;
    end
    if (pm_off_ack !== ack_at_edge)
      ack_edge = edge_n;
    ack_at_edge = pm_off_ack;
    if (switched != SWITCHED_LIVE && ack_fell && pm_off_ack === 1'b0 && !off_condition()) begin
      note("switched tiles on");
      switched = SWITCHED_LIVE;
      live_edge = edge_n;
      if (!test_mode)
        model.reset_switched();
      if (!test_mode && edge_n == ack_fall_edge) begin
        fall_edge = edge_n;
        fall_window = window_id;
      end
    end

    bist_sampled = bist_run;
    // Leaving test_mode outside On puts the sequencer's switched reset back
    // on tiles 4 to 7
    if (test_mode_at_rise && !test_mode && switched != SWITCHED_LIVE)
      model.reset_switched();
    test_mode_at_rise = test_mode;
    if (bist_closed && edge_n >= bist_reopen_edge) begin
      bist_closed = 1'b0;
      bist_active = 1'b0;
    end
    // The memory test leaves reset five edges before the key port opens
    if (bist_run && !bist_active && edge_n >= bist_open_edge) begin
      bist_active = 1'b1;
      bist_closed = 1'b1;
      bist_done_seen = 1'b0;
      bist_start_edge = edge_n;
      bist_reopen_edge = NEVER;
      bist_fail_free = 1'b1;
      march_faulty = stuck;
      marches++;
      if (march_faulty)
        model.march_interrupted();
      else
        model.march_done();
    end

    if (key_valid === 1'b1) begin
      if (edge_n >= open_edge && !bist_closed) begin
        if (key_cfg)
          accept_write();
        else
          accept_lookup();
      end else begin
        dropped_packets++;
        if (key_cfg && edge_n < reset_edge + 2 && edge_n >= reset_edge && is_kept_word(key_data)) begin
          void'(model.write(key_data, switched_writable()));
          uncertain_writes.push_back(key_data);
        end
      end
    end
  end

  // Outputs in the middle of each clk_core cycle
  function automatic string describe(bit [63:0] action, int filter);
    return (filter < 0) ? $sformatf("%h (default, match field %h)", action, action[23:16])
                        : $sformatf("%h (filter %0d, match field %h)", action, filter, action[23:16]);
  endfunction

  // pm_off_ack says that tiles 4 to 7 are isolated. A lookup accepted at E
  // meets the clamps of column 2 (tiles 4 and 6) at E+8 and those of column 3
  // (tiles 5 and 7) at E+9, and sees all four switched tiles one way, so from
  // the first clk_core edge C after pm_off_ack rose, every lookup with E+9 at
  // C or later is evaluated with tiles 0 to 3 alone. A power-up releases the
  // clamps only after the core side has acknowledged the reset release, which
  // takes more than a clk_pm cycle, so the next 12 edges are judged.
  function automatic void check_post_ack(expected_t entry, bit [63:0] action);
    longint accepted = entry.accepted - ack_rise_edge;
    bit column3 = (entry.live_filter / FILTERS) % 2;
    if (entry.test || ack_rise_test_mode || ack_rise_edge == NEVER || entry.live == entry.isolated)
      return;
    if (accepted + COLUMN3_CLAMP < 0 || accepted + COLUMN3_CLAMP >= POST_ACK_SPAN)
      return;
    post_ack_checked++;
    if (action == entry.live && action != entry.isolated) begin
      post_ack_live++;
      $display("edge %0d: tag %h accepted at %s returned filter %0d through the clamps of column %0d at %s, with C the first clk_core edge after pm_off_ack rose (edge %0d)",
               edge_n, entry.tag, from_c(accepted), entry.live_filter, column3 ? 3 : 2,
               from_c(accepted + (column3 ? COLUMN3_CLAMP : COLUMN2_CLAMP)), ack_rise_edge);
    end
  endfunction

  // A power-up ends only once the core side reports both clamps open, so from
  // the first clk_core edge C after pm_off_ack fell every lookup with E+8 at C
  // or later sees tiles 4 to 7 live, until the next transition begins. Only
  // lookups from C on are judged. Every power-up starts with tiles 4 to 7
  // reset and their OR masks clear, and nothing may load them before C, so a
  // lookup accepted earlier has the same result live or isolated, even where
  // the model still holds their filters from before a clk_pm reset.
  function automatic void check_post_fall(expected_t entry, bit [63:0] action);
    if (entry.test || fall_edge == NEVER || entry.accepted < fall_edge || entry.window != fall_window
        || entry.live == entry.isolated)
      return;
    post_fall_checked++;
    if (action == entry.isolated) begin
      post_fall_isolated++;
      fail($sformatf("tag %h accepted at %s: tiles 4 to 7 isolated at the clamps after pm_off_ack fell, action %s, expected %s, with C the first clk_core edge after pm_off_ack fell (edge %0d)",
                     entry.tag, from_c(entry.accepted - fall_edge), describe(action, entry.isolated_filter),
                     describe(entry.live, entry.live_filter), fall_edge));
    end
  endfunction

  function automatic string from_c(longint offset);
    if (offset == 0)
      return "C";
    return $sformatf("C%s%0d", offset > 0 ? "+" : "", offset);
  endfunction

  function automatic void check_action(expected_t entry, bit [63:0] action);
    bit live = (action == entry.live);
    bit isolated = (action == entry.isolated);
    bit good;
    if (entry.isolated_only)
      good = isolated;
    else if (entry.either)
      good = live || isolated;
    else
      good = live;
    if (!good)
      fail($sformatf("tag %h accepted at edge %0d: action %h (match field %h), expected %s%s", entry.tag, entry.accepted,
                     action, action[23:16],
                     entry.isolated_only ? describe(entry.isolated, entry.isolated_filter) : describe(entry.live, entry.live_filter),
                     entry.either ? {" with all tiles live, or ", describe(entry.isolated, entry.isolated_filter), " with tiles 4 to 7 isolated"} : ""));
    if (entry.isolated_only && action[23] && action[22:16] >= 7'(FILTERS * FIRST_SWITCHED_TILE))
      fail($sformatf("tag %h accepted at edge %0d: filter %0d of a switched tile reported while tiles 4 to 7 are off",
                     entry.tag, entry.accepted, action[22:16]));
    check_post_ack(entry, action);
    check_post_fall(entry, action);
    if (entry.either && entry.live != entry.isolated) begin
      if (isolated)
        isolated_seen[entry.window] = 1'b1;
      else if (live && isolated_seen.exists(entry.window))
        fail($sformatf("tag %h accepted at edge %0d: all-live result after an all-isolated one in the same transition",
                       entry.tag, entry.accepted));
    end
  endfunction

  function automatic void check_results();
    while (pending.size() > 0 && pending[0].accepted + LATENCY - 1 + GRACE < edge_n) begin
      fail($sformatf("no result for the lookup accepted at edge %0d (tag %h)", pending[0].accepted, pending[0].tag));
      void'(pending.pop_front());
    end
    if (res_valid === 1'b1) begin
      int index = -1;
      foreach (pending[i])
        if (pending[i].tag == res_tag) begin
          index = i;
          break;
        end
      if (index < 0) begin
        bit lost = 1'b0;
        foreach (lost_tags[i])
          if (lost_tags[i] == res_tag)
            lost = 1'b1;
        fail($sformatf("result with tag %h %s", res_tag,
                       lost ? "that the core reset should have cleared" : "that no accepted lookup is waiting for"));
      end else begin
        int latency = int'(edge_n + 1 - pending[index].accepted);
        for (int i = 0; i < index; i++)
          fail($sformatf("result for tag %h missing before tag %h", pending[i].tag, res_tag));
        if (latency > max_latency)
          max_latency = latency;
        if (latency != LATENCY)
          fail($sformatf("tag %h accepted at edge %0d: latency %0d cycles", res_tag, pending[index].accepted, latency));
        check_action(pending[index], res_action);
        results_seen++;
        if (edge_n >= window_first + LATENCY - 1 && edge_n <= window_last + LATENCY - 1)
          window_results++;
        for (int i = 0; i <= index; i++)
          void'(pending.pop_front());
      end
    end else if (res_action !== '0 || res_tag !== '0) begin
      fail($sformatf("res_action %h and res_tag %h while res_valid is low", res_action, res_tag));
    end
  endfunction

  function automatic void check_bist();
    if (edge_n < quiet_from)
      return;
    if (!bist_active) begin
      if (bist_done !== 1'b0)
        fail("bist_done is high with no March");
    end else if (!bist_done_seen) begin
      int cycles = int'(edge_n - bist_start_edge + 1);
      if (bist_done === 1'b1) begin
        bist_done_seen = 1'b1;
        bist_fail_free = 1'b0;
        bist_fail_expected = march_faulty;
        march_cycles = cycles;
        if (cycles < MARCH_MIN || cycles > MARCH_MAX)
          fail($sformatf("bist_done after %0d cycles, expected %0d to %0d", cycles, MARCH_MIN, MARCH_MAX));
      end else if (cycles == MARCH_MAX + 1) begin
        fail($sformatf("no bist_done %0d cycles after bist_run", MARCH_MAX));
      end
    end else if (bist_done_before) begin
      if (bist_done !== bist_sampled)
        fail($sformatf("bist_done is %b after an edge that sampled bist_run %b", bist_done, bist_sampled));
      if (bist_done === 1'b0)
        bist_reopen_edge = edge_n + 1;
    end

    // The outcome holds from bist_done until the next March starts
    if (!bist_fail_free && bist_fail !== bist_fail_expected)
      fail($sformatf("bist_fail is %b, expected %b %s", bist_fail, bist_fail_expected,
                     bist_fail_expected ? "after a March over a stuck bit" : "for a good memory"));
  endfunction

  // test_mode changes at a falling edge, where a netlist's scan-out gates can
  // still show its old value, so scan_out is judged only once test_mode was
  // low at the rising edge before as well
  always @(negedge clk_core) begin
    if (judging) begin
      if ($isunknown({res_valid, bist_done, bist_fail}) || (ack_defined && $isunknown(pm_off_ack)))
        fail($sformatf("unknown control output: res_valid %b bist_done %b bist_fail %b pm_off_ack %b",
                       res_valid, bist_done, bist_fail, pm_off_ack));
      if (!test_mode && !test_mode_at_rise && scan_out !== '0)
        fail($sformatf("scan_out %h with test_mode low", scan_out));
      check_results();
      check_bist();
    end
    bist_done_before = (bist_done === 1'b1);
  end

  // Power sequencer as the switched tiles see it
  always @(negedge clk_pm) begin
    if (pm_off_ack === 1'b1)
      ack_high_cycles++;
    else
      ack_high_cycles = 0;
    if (off_condition())
      off_cycles++;
    else
      off_cycles = 0;
    if (judging) begin
      if (switched == SWITCHED_LIVE && pm_off_ack !== 1'b0)
        fail("pm_off_ack rose in On with no request");
      if (switched == SWITCHED_OFF && pm_off_ack !== 1'b1)
        fail("pm_off_ack fell in Off while the request stands");
    end

    // A clk_pm reset asks for isolation and the switched reset at P+2, and the
    // sequencer enters Off once the core side reports the reset, sampled at
    // P+3: from On pm_off_ack rises at P+5 and never before P+3, in Off it
    // stays high, and in a power-up it falls at P+2. A core reset reports the
    // switched reset too, so around one the rise may come from P+3 on.
    if (judging && pm_reset_watch != WATCH_NONE) begin
      longint since;
      bit core_near;
      string after;
      since = pm_edge_n - pm_reset_edge;
      core_near = core_acting_time > pm_reset_time - 2.0 * pm_half_ns;
      after = $sformatf("pm_off_ack is %b at edge P+%0d of a clk_pm reset", pm_off_ack, since);
      case (pm_reset_watch)
        WATCH_FROM_ON:
          if (pm_off_ack !== 1'b0 && (since < PM_ACK_FIRST || (since < PM_ACK_EDGES && !core_near)) && !early_reported) begin
            fail($sformatf("%s from On, expected 0 until P+%0d", after, core_near ? PM_ACK_FIRST : PM_ACK_EDGES));
            early_reported = 1'b1;
          end
        WATCH_IN_OFF:
          if (pm_off_ack !== 1'b1)
            fail($sformatf("%s in Off, expected it to stay 1", after));
        WATCH_POWER_UP:
          if (since == 2 && pm_off_ack !== 1'b0)
            fail($sformatf("%s in a power-up, expected it to fall at P+2", after));
        default: ;
      endcase
      // Once in Off, the sequencer leaves it only for a request sampled from Q on
      if (pm_off_ack !== 1'b1 && ack_raised)
        fail($sformatf("%s after it rose at P+%0d, expected it to stay 1 until the sequencer leaves reset at Q+2",
                       after, ack_raised_at));
      else if (pm_off_ack !== 1'b1 && since >= PM_ACK_EDGES)
        fail($sformatf("%s, expected 1 from P+%0d until the sequencer leaves reset at Q+2", after, PM_ACK_EDGES));
      if (since >= PM_ACK_FIRST && pm_off_ack === 1'b1 && !ack_raised) begin
        ack_raised = 1'b1;
        ack_raised_at = int'(since);
      end
      if (since >= PM_ACK_EDGES && !pm_reset_sampled && pm_edge_n > pm_release_edge)
        pm_reset_watch = WATCH_NONE;
    end
    // No power-up can end before the sequencer leaves reset at Q+2
    if (pm_reset_settling && pm_edge_n >= pm_reset_edge + PM_ACK_EDGES && !pm_reset_sampled
        && pm_edge_n > pm_release_edge && pm_off_ack === 1'b1)
      pm_reset_settling = 1'b0;

    // Held off once pm_off_ack has been high for 8 cycles and no power-up can have started
    if (switched == SWITCHED_CHANGING && ack_high_cycles > HELD_OFF_CYCLES && off_cycles > HELD_OFF_CYCLES) begin
      note("switched tiles held off");
      switched = SWITCHED_OFF;
      if (!test_mode)
        model.reset_switched();
    end
    if (switched == SWITCHED_OFF && !off_condition())
      enter_transition();
  end

  always @(posedge clk_pm) begin
    pm_offset = ($realtime - last_core_rise) / period_ns;
    last_pm_rise = $realtime;
    pm_edge_n++;
    if (!rst_pm_n) begin
      if (!pm_reset_sampled) begin
        pm_reset_sampled = 1'b1;
        pm_reset_edge = pm_edge_n;
        pm_reset_time = $realtime;
        pm_reset_watch = watch_kind();
        pm_reset_kinds[int'(pm_reset_watch)]++;
        pm_reset_from_on = 1'b0;
        pm_reset_settling = 1'b1;
        ack_raised = 1'b0;
        early_reported = 1'b0;
        if (pm_reset_count == 0)
          first_pm_reset_edge = pm_edge_n;
        pm_reset_count++;
      end
    end else begin
      if (pm_reset_sampled)
        pm_release_edge = pm_edge_n;
      pm_reset_sampled = 1'b0;
    end
    if (pm_off_req || !pm_pgood)
      board_off_edges++;
    else
      board_off_edges = 0;
    if (rst_pm_n && !pm_off_req && pm_pgood)
      power_request_edges++;
    else
      power_request_edges = 0;

    // At power-up pm_off_ack is undefined until P+3 and the third clk_pm
    // edge after the core reset acts at F+2, whichever is later
    if (core_acted_time >= 0.0 && $realtime > core_acted_time)
      pm_edges_after_core++;
    if (pm_reset_count > 0 && pm_edge_n >= first_pm_reset_edge + PM_ACK_FIRST && pm_edges_after_core >= 3)
      ack_defined = 1'b1;

    // Writes to tiles 4 to 7 are dropped from P+3 to Q+2 of a clk_pm reset
    switched_held = pm_edge_n >= pm_reset_edge + held_from
                    && (pm_reset_sampled || pm_edge_n < pm_release_edge + held_until);
  end

  // The board's levels as the sequencer sampled them up to the edge before P.
  // Off is sure when the board asked for it from before pm_off_ack rose, and
  // a power-up when power was asked for at four edges with pm_off_ack still high.
  function automatic watch_t watch_kind();
    if (pm_reset_count == 0)
      return WATCH_NONE;
    if (pm_reset_from_on)
      return WATCH_FROM_ON;
    if (pm_off_ack !== 1'b1)
      return WATCH_ACK_LOW;
    if (ack_high_cycles >= 1 && board_off_edges >= ack_high_cycles + 2)
      return WATCH_IN_OFF;
    if (ack_high_cycles >= 4 && power_request_edges >= 4)
      return WATCH_POWER_UP;
    return WATCH_ACK_HIGH;
  endfunction

  // Lookups from 12 edges back on may see the switched tiles either way
  function automatic void enter_transition();
    note("switched tiles changing");
    window_id++;
    switched = SWITCHED_CHANGING;
    ack_fell = 1'b0;
    foreach (pending[i])
      if (pending[i].accepted >= edge_n - LATENCY) begin
        pending[i].either = 1'b1;
        pending[i].window = window_id;
      end
  endfunction

  // Driving
  function automatic bit [31:0] next_tag();
    tag_counter++;
    return tag_counter;
  endfunction

  // Random data in every bit that the packet format or the word leaves unused
  function automatic bit [511:0] scramble(bit [511:0] packet);
    /* verilator no_inline_task */
    bit [511:0] noise;
    bit [7:0] address;
    noise = random_key();
    address = packet[71:64];
    packet[511:80] = noise[511:80];
    packet[75] = noise[75];
    if (packet[79:76] == TARGET_ACTION)
      packet[74:71] = noise[74:71];
    if (packet[79:76] == TARGET_DEFAULT)
      packet[74:64] = noise[74:64];
    if (packet[79:76] == TARGET_TILE) begin
      if (address < N_CMP) begin
        packet[63:57] = noise[63:57];
        packet[55:54] = noise[55:54];
        packet[51] = noise[51];
      end else if (address >= ADDR_TRUE_MASK && address < ADDR_OR_MASK) begin
        packet[63:N_CMP] = noise[63:N_CMP];
      end else if (address >= ADDR_OR_MASK && address < ADDR_OR_MASK + FILTERS) begin
        packet[63:32] = noise[63:32];
      end
    end
    return packet;
  endfunction

  task automatic send(bit valid, bit cfg, bit [31:0] tag, bit [511:0] data);
    @(negedge clk_core);
    key_valid = valid;
    key_cfg = cfg;
    key_tag = tag;
    key_data = data;
    bist_run = bist_request;
    driven_edge = edge_n + 1;
  endtask

  // Drive at once, for the edge that follows
  function automatic void drive_now(bit cfg, bit [31:0] tag, bit [511:0] data);
    key_valid = 1'b1;
    key_cfg = cfg;
    key_tag = tag;
    key_data = data;
    driven_edge = edge_n + 1;
  endfunction

  function automatic void write_now(bit [511:0] packet);
    drive_now(1'b1, $urandom, scramble(packet));
  endfunction

  function automatic void lookup_now(bit [511:0] key);
    drive_now(1'b0, next_tag(), key);
  endfunction

  task automatic lookup(bit [511:0] key);
    send(1'b1, 1'b0, next_tag(), key);
  endtask

  task automatic configure(bit [511:0] packet);
    send(1'b1, 1'b1, $urandom, scramble(packet));
  endtask

  task automatic configure_all(packet_queue_t packets);
    foreach (packets[i])
      configure(packets[i]);
  endtask

  task automatic idle(int cycles = 1);
    repeat (cycles)
      send(1'b0, 1'($urandom_range(1)), $urandom, random_key());
  endtask

  // The next call of send drives this edge
  function automatic longint next_edge();
    return driven_edge + 1;
  endfunction

  bit [511:0] pool[$];

  task automatic traffic(int cycles);
    repeat (cycles)
      lookup(pool[$urandom_range(pool.size() - 1)]);
  endtask

  // Asynchronous inputs
  function automatic real phase_ns(int step, int steps);
    return period_ns * (0.05 + 0.9 * real'(step) / real'(steps));
  endfunction

  task automatic core_reset_pulse(real assert_ns, real release_ns, int edges = RESET_EDGES);
    fork
      begin
        @(posedge clk_core);
        #(assert_ns) rst_core_n = 1'b0;
        repeat (edges) @(posedge clk_core);
        #(release_ns) rst_core_n = 1'b1;
      end
    join_none
  endtask

  task automatic pm_reset_pulse(real assert_ns, real release_ns, int edges = RESET_EDGES);
    pm_reset_from_on = switched == SWITCHED_LIVE && !off_condition();
    enter_transition();
    fork
      begin
        @(posedge clk_core);
        #(assert_ns) rst_pm_n = 1'b0;
        repeat (edges) @(posedge clk_pm);
        #(release_ns) rst_pm_n = 1'b1;
      end
    join_none
  endtask

  task automatic set_pm_phase(real fraction);
    real shift = fraction - pm_offset;
    while (shift < 0.0)
      shift += 1.0;
    pm_shift_ns += shift * period_ns;
  endtask

  task automatic await_pm_phase();
    while (pm_shift_ns > 0.0)
      traffic(1);
  endtask

  // The sequencer's bound, counted in clk_pm rising edges from now
  task automatic expect_ack(bit level, int bound, string what);
    fork
      begin
        int cycles = 0;
        while (pm_off_ack !== level && cycles < bound) begin
          @(posedge clk_pm);
          #0.001;
          cycles++;
        end
        if (pm_off_ack !== level)
          fail($sformatf("pm_off_ack not %b within %0d clk_pm cycles of %s", level, bound, what));
      end
    join_none
  endtask

  task automatic await_ack(bit level, int limit = 40 * 12);
    int cycles = 0;
    while (pm_off_ack !== level && cycles < limit) begin
      traffic(1);
      cycles++;
    end
    if (pm_off_ack !== level)
      fail($sformatf("pm_off_ack stays %b", pm_off_ack));
  endtask

  task automatic await_live(int limit = 60 * 12);
    int cycles = 0;
    while (switched != SWITCHED_LIVE && cycles < limit) begin
      traffic(1);
      cycles++;
    end
    if (switched != SWITCHED_LIVE)
      fail("switched tiles did not return to On");
  endtask

  task automatic await_off(int limit = 60 * 12);
    int cycles = 0;
    while (switched != SWITCHED_OFF && cycles < limit) begin
      traffic(1);
      cycles++;
    end
    if (switched != SWITCHED_OFF)
      fail("switched tiles did not reach Off");
  endtask

  // since is reset_edge from before the pulse
  task automatic await_release(longint since);
    while (reset_edge == since || core_reset_sampled)
      traffic(1);
  endtask

  task automatic await_open();
    while (next_edge() < open_edge)
      traffic(1);
  endtask

  task automatic drain();
    idle(LATENCY + GRACE + 2);
    if (pending.size() != 0)
      fail($sformatf("%0d lookups still wait for their result", pending.size()));
  endtask

  // Loading
  task automatic load_index_set();
    packet_queue_t words;
    for (int t = 0; t < TILES; t++)
      index_words(t, words);
    for (int f = 0; f < ENTRIES; f++)
      words.push_back(action_write(f, marked_action(f)));
    words.push_back(default_write(marked_action(-1)));
    configure_all(words);
    reload_or_masks();
  endtask

  task automatic reload_or_masks(int first_tile = 0, int last_tile = TILES - 1);
    for (int t = first_tile; t <= last_tile; t++)
      for (int i = 0; i < FILTERS; i++)
        configure(tile_write(t, ADDR_OR_MASK + 8'(i), 64'(index_or_mask(i))));
  endtask

  task automatic reload_filter(int filter);
    configure(tile_write(filter / FILTERS, ADDR_OR_MASK + 8'(filter % FILTERS), 64'(index_or_mask(filter % FILTERS))));
  endtask

  task automatic resend_uncertain();
    packet_queue_t words;
    words = uncertain_writes;
    uncertain_writes.delete();
    configure_all(words);
  endtask

  // Writes to tile 4 are dropped while it is held off, and land from the first
  // clk_core edge that sees pm_off_ack low. The comparator write below would
  // break filter 68 if it landed.
  task automatic write_as_ack_falls();
    longint written;
    while (pm_off_ack === 1'b1) begin
      @(negedge clk_core or negedge pm_off_ack);
      if (pm_off_ack !== 1'b1)
        break;
      if (switched == SWITCHED_OFF)
        write_now(tile_write(4, ADDR_COMPARATOR + 8'd4, comparator_word(index_comparator(5, 4))));
      else
        lookup_now(index_key('{68}));
    end
    write_now(tile_write(4, ADDR_OR_MASK + 8'd4, 64'(index_or_mask(4))));
    written = edge_n + 1;
    @(posedge clk_core);
    #0.01;
    if (switched != SWITCHED_LIVE || live_edge != written)
      fail($sformatf("bench: the tile 4 write at edge %0d is not the first after pm_off_ack fell", written));
    lookup(index_key('{68}));
  endtask

  // Both resets at power-up
  task automatic start_up();
    int pm_cycles = 5 + $urandom_range(3);
    int core_edges = 4 + $urandom_range(80);
    // Resets at their minimum length from the random start: both in
    // both_resets, the core reset in reset_access and the clk_pm reset in
    // handshake_cycles. rst_core_n is low from time 0, so the pulse below
    // spans one edge more than it counts.
    if (test_name == "both_resets" || test_name == "reset_access")
      core_edges = RESET_EDGES - 1;
    if (test_name == "both_resets" || test_name == "handshake_cycles")
      pm_cycles = RESET_EDGES;
    scan_in = {4'($urandom), $urandom};
    fork
      begin
        repeat (pm_cycles) @(posedge clk_pm);
        #(0.5 + 0.001 * $urandom_range(8000)) rst_pm_n = 1'b1;
        expect_ack(1'b0, ACK_BOUND + 2, "the end of rst_pm_n");
      end
    join_none
    core_reset_pulse(phase_ns($urandom_range(9), 10), phase_ns($urandom_range(9), 10), core_edges);
    idle(2);
    while (core_reset_sampled || release_edge == 0 || next_edge() < open_edge)
      idle(1);
    judging = 1'b1;
    while (switched != SWITCHED_LIVE)
      idle(1);
  endtask

  // Scan test from power-up: test_mode high, the rail kept up and pm_off_req
  // high, so that Q samples it and the sequencer stays in Off. Both resets
  // are at their minimum length, counted as in start_up.
  task automatic start_up_scan();
    scan_in = {4'($urandom), $urandom};
    fork
      begin
        repeat (RESET_EDGES) @(posedge clk_pm);
        #(0.5 + 0.001 * $urandom_range(8000)) rst_pm_n = 1'b1;
      end
    join_none
    core_reset_pulse(phase_ns($urandom_range(9), 10), phase_ns($urandom_range(9), 10), RESET_EDGES - 1);
    idle(2);
    while (core_reset_sampled || release_edge == 0 || next_edge() < open_edge)
      idle(1);
    judging = 1'b1;
  endtask

  //--------------------------------------------------------------------------
  // Workload: full random set, line rate, action writes interleaved
  localparam int MIN_WINNERS = 64;

  task automatic test_workload();
    packet_queue_t words;
    packet_queue_t or_masks;
    int sustained = 2400;
    int won;
    for (int t = 0; t < TILES; t++)
      random_words(t, words, or_masks);
    for (int f = 0; f < ENTRIES; f++)
      words.push_back(action_write(f, random_action()));
    words.push_back(default_write(random_action()));
    configure_all(words);
    configure_all(or_masks);

    // Action writes between lookups that read the same entry
    repeat (300) begin
      bit [511:0] key = random_key();
      int winner = model.winner(model.match(key));
      lookup(key);
      repeat ($urandom_range(2))
        lookup(random_key());
      if (winner >= 0)
        configure(action_write(winner, random_action()));
      else
        configure(default_write(random_action()));
      lookup(key);
      repeat ($urandom_range(3))
        lookup(random_key());
    end

    // Sustained window
    winners.delete();
    window_first = next_edge();
    window_last = window_first + sustained - 1;
    $display("FIGURE sustained_from_ns %0.1f", $realtime + period_ns / 2.0);
    repeat (sustained)
      lookup(random_key());
    $display("FIGURE sustained_to_ns %0.1f", $realtime + period_ns / 2.0);
    drain();
    $display("FIGURE results_per_cycle %0.3f", real'(window_results) / real'(sustained));
    // The random set must spread the winners, or the run says little
    won = winners.size() - winners.exists(-1);
    $display("workload: %0d of %0d filters won, %0s the default", won, ENTRIES, winners.exists(-1) ? "and" : "but not");
    if (won < MIN_WINNERS || !winners.exists(-1))
      fail($sformatf("bench: only %0d filters won in the sustained window, expected %0d and the default", won, MIN_WINNERS));
  endtask

  //--------------------------------------------------------------------------
  // Configuration: comparator boundaries, priority, write ordering, unknown targets
  typedef enum {KIND_SELECT, KIND_MASK, KIND_CONSTANT, KIND_OPERATION, KIND_INVERT,
                KIND_TRUE, KIND_COMPLEMENT, KIND_OR, KIND_ACTION, KIND_DEFAULT} kind_t;

  function automatic bit [511:0] kind_write(kind_t kind, int filter, bit changed, bit [63:0] value);
    int tile = filter / FILTERS;
    int i = filter % FILTERS;
    comparator_t c = index_comparator(tile, i);
    if (changed)
      case (kind)
        KIND_SELECT: c.select = 3'(tile + 1);
        KIND_MASK: c.mask = 16'h00FF;
        KIND_CONSTANT: c.lo = c.lo ^ 16'h4000;
        KIND_OPERATION: c.op = OP_GREATER;
        KIND_INVERT: c.invert = 1'b1;
        default: ;
      endcase
    case (kind)
      KIND_TRUE: return tile_write(tile, ADDR_TRUE_MASK + 8'(i), changed ? 64'd0 : 64'd1 << i);
      KIND_COMPLEMENT: return tile_write(tile, ADDR_COMPLEMENT_MASK + 8'(i), changed ? 64'd1 << i : 64'd0);
      KIND_OR: return tile_write(tile, ADDR_OR_MASK + 8'(i), changed ? 64'd0 : 64'(index_or_mask(i)));
      KIND_ACTION: return action_write(filter, value);
      KIND_DEFAULT: return default_write(value);
      default: return tile_write(tile, ADDR_COMPARATOR + 8'(i), comparator_word(c));
    endcase
  endfunction

  // The last comparator, which reads slice 31 with select 7
  localparam int PROBE = N_CMP - 1;

  task automatic probe(comparator_t c, bit [15:0] values[$]);
    bit [511:0] key;
    configure(tile_write(0, ADDR_COMPARATOR + 8'(PROBE), comparator_word(c)));
    foreach (values[v]) begin
      key = background_key();
      key[16*31 +: 16] = values[v];
      lookup(key);
    end
  endtask

  task automatic test_config();
    bit [15:0] values[$];
    comparator_t c;
    load_index_set();
    pool.push_back(background_key());

    // Probe the last comparator of tile 0: filter 14 takes it inverted, filter 15 as it is
    configure(tile_write(0, ADDR_OR_MASK + 8'd14, 64'd0));
    configure(tile_write(0, ADDR_OR_MASK + 8'd15, 64'd0));
    configure(tile_write(0, ADDR_TRUE_MASK + 8'd30, 64'd0));
    configure(tile_write(0, ADDR_COMPLEMENT_MASK + 8'd30, 64'd1 << PROBE));
    configure(tile_write(0, ADDR_TRUE_MASK + 8'd31, 64'd1 << PROBE));
    configure(tile_write(0, ADDR_COMPLEMENT_MASK + 8'd31, 64'd0));
    configure(action_write(14, random_action()));
    configure(action_write(15, random_action()));
    c = '{invert: 1'b0, op: OP_EQUAL, select: 3'd7, hi: 16'd0, lo: 16'd0, mask: 16'hFFFF};
    probe(c, '{16'd0});
    configure(tile_write(0, ADDR_OR_MASK + 8'd14, 64'd1 << 30));
    configure(tile_write(0, ADDR_OR_MASK + 8'd15, 64'd1 << 31));

    for (int op = 0; op < 4; op++)
      for (int invert = 0; invert < 2; invert++) begin
        bit [15:0] lo = 16'($urandom_range(16'h0100, 16'hF000));
        bit [15:0] hi = lo + 16'($urandom_range(2, 16'h0800));
        c = '{invert: 1'(invert), op: 2'(op), select: 3'd7, hi: hi, lo: lo, mask: 16'hFFFF};
        probe(c, '{lo - 16'd1, lo, lo + 16'd1, hi - 16'd1, hi, hi + 16'd1, 16'h0000, 16'hFFFF});
        // Empty range
        c.hi = lo - 16'($urandom_range(1, 16'h0080));
        probe(c, '{lo - 16'd1, lo, lo + 16'd1, c.hi, c.hi - 16'd1, 16'h0000, 16'hFFFF});
        // Extreme constants
        c.lo = 16'h0000;
        c.hi = 16'hFFFF;
        probe(c, '{16'h0000, 16'h0001, 16'hFFFF});
        c.lo = 16'hFFFF;
        probe(c, '{16'h0000, 16'hFFFE, 16'hFFFF});
        // Partial mask: unmasked bits of the slice take no part
        c.mask = 16'h0FF0;
        c.lo = 16'($urandom_range(16'h0020, 16'h0FD0)) & 16'h0FF0;
        c.hi = c.lo + 16'h0040;
        values.delete();
        for (int d = -1; d <= 5; d++) begin
          bit [15:0] x = c.lo + 16'(16 * d);
          values.push_back(x | (16'($urandom) & ~c.mask));
        end
        probe(c, values);
      end
    // Constants are not masked, so this equality never matches
    c = '{invert: 1'b0, op: OP_EQUAL, select: 3'd7, hi: 16'd0, lo: 16'h1234, mask: 16'h00FF};
    probe(c, '{16'h1234, 16'h0034, 16'hFF34});
    // Other slices: select 0 reads slice 3
    c = '{invert: 1'b0, op: OP_RANGE, select: 3'd0, hi: 16'h9000, lo: 16'h8000, mask: 16'hFFFF};
    configure(tile_write(0, ADDR_COMPARATOR + 8'(PROBE), comparator_word(c)));
    repeat (8) begin
      bit [511:0] key = background_key();
      key[16*3 +: 16] = 16'($urandom_range(16'h7F00, 16'h9100));
      lookup(key);
    end
    // Empty terms 30 and 31 again before the OR masks take them back
    configure(tile_write(0, ADDR_COMPLEMENT_MASK + 8'd30, 64'd0));
    configure(tile_write(0, ADDR_TRUE_MASK + 8'd31, 64'd0));
    configure(tile_write(0, ADDR_OR_MASK + 8'd14, 64'(index_or_mask(14))));
    configure(tile_write(0, ADDR_OR_MASK + 8'd15, 64'(index_or_mask(15))));
    idle(2);

    // Every filter alone, then several at once: the lowest wins
    for (int f = 0; f < ENTRIES; f++)
      lookup(index_key('{f}));
    repeat (60) begin
      int filters[$];
      repeat ($urandom_range(2, 5))
        filters.push_back($urandom_range(ENTRIES - 1));
      lookup(index_key(filters));
    end
    // Two filters of one tile: filter 53 takes term 9 too
    configure(tile_write(3, ADDR_OR_MASK + 8'd5, 64'(index_or_mask(5) | (32'd1 << 9))));
    lookup(index_key('{57}));
    lookup(index_key('{53}));
    lookup(index_key('{57, 100}));
    // An OR mask of an empty term alone never matches
    configure(tile_write(1, ADDR_OR_MASK + 8'd13, 64'd1 << 29));
    lookup(index_key('{29}));
    lookup(index_key('{29, 40}));
    configure(tile_write(3, ADDR_OR_MASK + 8'd5, 64'(index_or_mask(5))));
    configure(tile_write(1, ADDR_OR_MASK + 8'd13, 64'(index_or_mask(13))));
    lookup(index_key('{57}));
    lookup(index_key('{29}));

    // Each kind of write between lookups, 0 to 12 idle cycles either side
    for (int kind = 0; kind <= KIND_DEFAULT; kind++) begin
      for (int gap = 0; gap <= LATENCY; gap++) begin
        int filter = (kind * 13 + gap * 7 + 3) % ENTRIES;
        int after = (gap * 5 + kind) % (LATENCY + 1);
        bit [511:0] key = (kind == KIND_DEFAULT) ? background_key() : index_key('{filter});
        lookup(key);
        idle(gap);
        configure(kind_write(kind_t'(kind), filter, 1'b1, random_action()));
        idle(after);
        lookup(key);
        lookup(key);
        configure(kind_write(kind_t'(kind), filter, 1'b0, random_action()));
        lookup(key);
        idle(after);
        lookup(key);
      end
    end

    // Last writer wins
    for (int kind = KIND_CONSTANT; kind <= KIND_DEFAULT; kind++)
      for (int gap = 0; gap < 3; gap++) begin
        int filter = $urandom_range(ENTRIES - 1);
        bit [511:0] key = (kind == KIND_DEFAULT) ? background_key() : index_key('{filter});
        configure(kind_write(kind_t'(kind), filter, 1'b1, random_action()));
        idle(gap);
        configure(kind_write(kind_t'(kind), filter, 1'b0, random_action()));
        lookup(key);
        configure(kind_write(kind_t'(kind), filter, 1'b0, random_action()));
        configure(kind_write(kind_t'(kind), filter, 1'b1, random_action()));
        idle(gap);
        lookup(key);
        configure(kind_write(kind_t'(kind), filter, 1'b0, random_action()));
        lookup(key);
      end

    // Comparators from N_CMP up, unlisted tile addresses and unknown targets
    // write nothing. Random data would break an index filter wherever it lands.
    for (int t = 0; t < TILES; t++) begin
      for (int address = N_CMP; address < 8'h40; address++)
        configure(tile_write(t, 8'(address), {$urandom, $urandom}));
      for (int address = 8'h90; address < 256; address++)
        configure(tile_write(t, 8'(address), {$urandom, $urandom}));
      for (int i = 0; i < FILTERS; i++)
        lookup(index_key('{FILTERS * t + i}));
      lookup(background_key());
    end
    for (int target = 0; target < 16; target++) begin
      int filter = $urandom_range(ENTRIES - 1);
      if (target >= 1 && target <= 3)
        continue;
      configure(config_packet(4'(target), 3'(filter / FILTERS), ADDR_OR_MASK + 8'(filter % FILTERS), 64'd0));
      configure(config_packet(4'(target), 3'd0, 8'(filter), random_action()));
      lookup(index_key('{filter}));
      lookup(background_key());
    end

    // Loading order under traffic
    for (int n = 0; n < 4; n++) begin
      int filter = $urandom_range(ENTRIES - 1);
      int tile = filter / FILTERS;
      int i = filter % FILTERS;
      comparator_t moved = index_comparator(tile, i);
      bit [511:0] old_key = index_key('{filter});
      bit [511:0] new_key;
      moved.lo = moved.lo ^ 16'h2000;
      new_key = old_key;
      for (int r = 0; r < 4; r++)
        new_key[16*(4*tile + r) +: 16] = moved.lo;
      lookup(old_key);
      configure(tile_write(tile, ADDR_OR_MASK + 8'(i), 64'd0));
      lookup(old_key);
      configure(tile_write(tile, ADDR_COMPARATOR + 8'(i), comparator_word(moved)));
      lookup(new_key);
      configure(tile_write(tile, ADDR_TRUE_MASK + 8'(i), 64'd1 << i));
      lookup(new_key);
      configure(action_write(filter, random_action()));
      lookup(new_key);
      configure(tile_write(tile, ADDR_OR_MASK + 8'(i), 64'(index_or_mask(i))));
      lookup(new_key);
      lookup(old_key);
      configure(tile_write(tile, ADDR_COMPARATOR + 8'(i), comparator_word(index_comparator(tile, i))));
      lookup(old_key);
    end

    match_field_cases();
    drain();
  endtask

  //--------------------------------------------------------------------------
  // Match field in bits [23:16] of the result, over the index set

  // Filter `lowest` of tile t and up to three higher filters of the same
  // tile, one for each other residue mod 4
  function automatic bit [511:0] tile_filters_key(bit [511:0] key, int tile, int lowest);
    /* verilator no_inline_task */
    key = with_slice_index(key, FILTERS * tile + lowest);
    for (int step = 1; step < 4; step++) begin
      int f = lowest + step + 4 * $urandom_range(3);
      if (f < FILTERS)
        key = with_slice_index(key, FILTERS * tile + f);
    end
    return key;
  endfunction

  // Filter `low` enabled and disabled between lookups of a key that filter
  // `high` (or none, for -1) matches too, with no idle cycle anywhere
  task automatic toggle_case(int low, int high);
    int tile = low / FILTERS;
    bit [7:0] address = ADDR_OR_MASK + 8'(low % FILTERS);
    bit [511:0] key = with_slice_index(background_key(), low);
    bit [63:0] enable = 64'(index_or_mask(low % FILTERS));
    if (high >= 0)
      key = with_slice_index(key, high);
    configure(tile_write(tile, address, 64'd0));
    lookup(key);
    configure(tile_write(tile, address, enable));
    lookup(key);
    configure(tile_write(tile, address, 64'd0));
    lookup(key);
    lookup(key);
    configure(tile_write(tile, address, enable));
    configure(tile_write(tile, address, 64'd0));
    lookup(key);
    configure(tile_write(tile, address, enable));
    lookup(key);
    lookup(key);
  endtask

  task automatic match_field_cases();
    configure(default_write(marked_action(-1)));
    for (int f = 0; f < ENTRIES; f++)
      configure(action_write(f, marked_action(f)));

    // Filters 0 and 127, and no match
    lookup(index_key('{0}));
    lookup(index_key('{127}));
    lookup(index_key('{0, 127}));
    lookup(index_key('{127, 64, 5}));
    lookup(background_key());
    lookup(index_key('{127}));
    lookup(background_key());
    lookup(index_key('{0}));

    // The lowest matching filter of each tile, with higher ones of the same tile
    for (int t = 0; t < TILES; t++)
      for (int lowest = 0; lowest < FILTERS; lowest++)
        lookup(tile_filters_key(background_key(), t, lowest));

    // Several filters across tiles
    repeat (64) begin
      bit [511:0] key = background_key();
      for (int t = 0; t < TILES; t++)
        if ($urandom_range(1))
          key = tile_filters_key(key, t, $urandom_range(FILTERS - 1));
      lookup(key);
    end

    // Enabled and disabled by configuration packets, back to back
    toggle_case(0, 127);
    toggle_case(127, -1);
    toggle_case(33, 46);
    toggle_case(64, 65);
    toggle_case(5, 100);
    toggle_case(90, -1);
  endtask

  //--------------------------------------------------------------------------
  // Planes: one filter enabled at a time over a set that uses every comparator
  // and term of its tile, with keys next to the comparators' constants
  localparam int PLANE_ROUNDS = 3;
  localparam int PLANE_KEYS = 6;

  task automatic test_planes();
    for (int f = 0; f < ENTRIES; f++)
      configure(action_write(f, random_action()));
    configure(default_write(random_action()));
    for (int round = 0; round < PLANE_ROUNDS; round++)
      for (int t = 0; t < TILES; t++) begin
        comparator_t set[N_CMP];
        bit [N_CMP-1:0] positive[TERMS];
        bit [N_CMP-1:0] negative[TERMS];
        order_t order = shuffled(FILTERS);
        for (int k = 0; k < N_CMP; k++) begin
          set[k] = sweep_comparator();
          configure(tile_write(t, ADDR_COMPARATOR + 8'(k), comparator_word(set[k])));
        end
        sweep_terms(positive, negative);
        for (int j = 0; j < TERMS; j++) begin
          configure(tile_write(t, ADDR_TRUE_MASK + 8'(j), 64'(positive[j])));
          configure(tile_write(t, ADDR_COMPLEMENT_MASK + 8'(j), 64'(negative[j])));
        end
        for (int f = 0; f < FILTERS; f++) begin
          bit [31:0] terms = (32'd1 << f) | (32'd1 << (FILTERS + order[f]));
          bit [N_CMP-1:0] used = positive[f] | negative[f] | positive[FILTERS + order[f]] | negative[FILTERS + order[f]];
          configure(tile_write(t, ADDR_OR_MASK + 8'(f), 64'(terms)));
          repeat (PLANE_KEYS)
            lookup(sweep_key(set, used));
          configure(tile_write(t, ADDR_OR_MASK + 8'(f), 64'd0));
        end
      end
    drain();
  endtask

  //--------------------------------------------------------------------------
  // Comparators: each comparator of each tile alone behind filter 0 of its
  // tile, with keys on both sides of its constants. Every bit of lo, hi and
  // the mask is 0 in one pattern and 1 in the other, and the select moves on
  // with each case.
  localparam bit [15:0] PATTERN = 16'h5555;

  // The seven slices that the comparator does not select hold a value with
  // the other answer, so a wrong select shows too
  task automatic comparator_case(int tile, int k, comparator_t c, bit [15:0] values[$]);
    configure(tile_write(tile, ADDR_COMPARATOR + 8'(k), comparator_word(c)));
    foreach (values[v]) begin
      bit [511:0] key = background_key();
      bit [15:0] decoy = ~values[v];
      foreach (values[w])
        if (compare(c, values[w]) != compare(c, values[v]))
          decoy = values[w];
      for (int select = 0; select < 8; select++)
        key[16*slice_of(k, 3'(select)) +: 16] = decoy;
      key[16*slice_of(k, c.select) +: 16] = values[v];
      lookup(key);
    end
  endtask

  task automatic test_comparators();
    configure(default_write(random_action()));
    for (int t = 0; t < TILES; t++) begin
      configure(action_write(FILTERS * t, random_action()));
      configure(tile_write(t, ADDR_COMPLEMENT_MASK, 64'd0));
      configure(tile_write(t, ADDR_OR_MASK, 64'd1));
      for (int k = 0; k < N_CMP; k++) begin
        configure(tile_write(t, ADDR_TRUE_MASK, 64'd1 << k));
        for (int n = 0; n < 2; n++) begin
          bit [15:0] p = n ? ~PATTERN : PATTERN;
          comparator_t c = '{invert: 1'b0, op: OP_RANGE, select: 3'(k + 5 * n), hi: 16'hFFFF, lo: p, mask: 16'hFFFF};
          comparator_case(t, k, c, '{p - 16'd1, p});
          c.select++;
          c.lo = 16'h0000;
          c.hi = p;
          comparator_case(t, k, c, '{p, p + 16'd1});
          c.select++;
          c.op = OP_EQUAL;
          c.lo = p;
          c.invert = 1'(n);
          comparator_case(t, k, c, '{p, p + 16'd1});
          c.select++;
          c.invert = 1'b0;
          c.mask = p;
          comparator_case(t, k, c, '{16'hFFFF, ~p});
          c.select++;
          c.mask = 16'hFFFF;
          if (n) begin
            c.op = OP_GREATER;
            comparator_case(t, k, c, '{p, p + 16'd1});
          end else begin
            c.op = OP_LESS;
            comparator_case(t, k, c, '{p - 16'd1, p});
          end
        end
      end
      configure(tile_write(t, ADDR_OR_MASK, 64'd0));
    end
    drain();
  endtask

  //--------------------------------------------------------------------------
  // Core reset alone in mid-traffic
  task automatic core_reset_case(int variant, int edges);
    longint since = reset_edge;
    core_reset_pulse(phase_ns(variant * 3 % 10, 10), phase_ns(variant * 7 % 10, 10), edges);
    // Keep writes in flight as the reset arrives
    while (!core_reset_sampled || reset_edge == since) begin
      if ($urandom_range(3) == 0)
        configure(action_write($urandom_range(ENTRIES - 1), random_action()));
      else if ($urandom_range(3) == 0)
        configure(tile_write($urandom_range(TILES - 1), 8'($urandom_range(FILTERS - 1)),
                             comparator_word(index_comparator(0, 0))));
      else
        traffic(1);
    end
    await_release(since);

    // Edges R+1 to R+10: only R+7 and later accept
    while (next_edge() <= release_edge + 10) begin
      longint offset = next_edge() - release_edge;
      if (variant == 0 && offset == OPEN_AFTER_RESET - 1)
        configure(default_write(random_action()));
      else if (variant == 1 && offset == OPEN_AFTER_RESET + 1)
        configure(default_write(random_action()));
      else if (variant == 2 && offset == OPEN_AFTER_RESET)
        configure(tile_write(6, ADDR_OR_MASK + 8'd4, 64'(index_or_mask(4))));
      else if (variant == 3 && offset == OPEN_AFTER_RESET)
        configure(tile_write(0, ADDR_OR_MASK + 8'd9, 64'(index_or_mask(9))));
      else
        lookup((offset % 2) ? index_key('{100}) : index_key('{9, 100}));
    end
    lookup(index_key('{100}));
    lookup(index_key('{9}));
    lookup(background_key());

    resend_uncertain();
    configure(default_write(random_action()));
    reload_or_masks();
    traffic(40);

    // Every filter once, so that a word the reset touched shows
    for (int f = 0; f < ENTRIES; f++)
      lookup(index_key('{f}));
  endtask

  // A tile keeps the last write that it carried into a core reset. Here that
  // write rewrites a comparator, a term mask or the OR mask of filter 17t in
  // tile t with its own word. Nothing may be written again as the reset ends,
  // so filter 17t stays off until the OR masks are reloaded, and then every
  // filter matches on its words as before.
  task automatic carried_write_case(int kind);
    longint since = reset_edge;
    for (int t = 0; t < TILES; t++)
      case (kind)
        0: configure(tile_write(t, ADDR_COMPARATOR + 8'(t), comparator_word(index_comparator(t, t))));
        1: configure(tile_write(t, ADDR_TRUE_MASK + 8'(t), 64'd1 << t));
        default: configure(tile_write(t, ADDR_OR_MASK + 8'(t), 64'(index_or_mask(t))));
      endcase
    traffic(8);
    core_reset_pulse(phase_ns(5, 10), phase_ns(5, 10));
    await_release(since);
    await_open();
    configure(default_write(random_action()));
    for (int t = 0; t < TILES; t++)
      lookup(index_key('{17 * t}));
    reload_or_masks();
    for (int f = 0; f < ENTRIES; f++)
      lookup(index_key('{f}));
  endtask

  // Another filter in each key, and no match in every fifth
  function automatic bit [511:0] rotating_key(int n);
    return (n % 5 == 4) ? background_key() : index_key('{(37 * n + 11) % ENTRIES});
  endfunction

  // Match field through a core reset: a lookup of another filter in every
  // cycle until the reset is sampled, so that the two results still due leave
  // with their own fields. After the reset the OR masks are clear, so the
  // first lookup that can match follows the OR-mask write at R+7.
  task automatic match_field_reset_case(bit write_first);
    longint since = reset_edge;
    int n = 0;
    bit [511:0] key = index_key('{3, 77});
    for (; n < LATENCY + 2; n++)
      lookup(rotating_key(n));
    core_reset_pulse(phase_ns(write_first ? 4 : 7, 10), phase_ns(write_first ? 2 : 6, 10));
    while (!core_reset_sampled || reset_edge == since) begin
      lookup(rotating_key(n));
      n++;
    end
    await_release(since);
    while (next_edge() < release_edge + OPEN_AFTER_RESET)
      lookup(key);
    if (write_first) begin
      configure(tile_write(0, ADDR_OR_MASK + 8'd3, 64'(index_or_mask(3))));
      lookup(key);
    end else begin
      lookup(key);
      configure(tile_write(0, ADDR_OR_MASK + 8'd3, 64'(index_or_mask(3))));
      lookup(key);
    end
    configure(default_write(marked_action(-1)));
    lookup(background_key());
    lookup(key);
    resend_uncertain();
    reload_or_masks();
    lookup(key);
    lookup(index_key('{77}));
  endtask

  task automatic test_core_reset();
    load_index_set();
    for (int f = 0; f < ENTRIES; f += 9)
      pool.push_back(index_key('{f}));
    pool.push_back(index_key('{100}));
    pool.push_back(index_key('{80, 100}));
    pool.push_back(background_key());
    traffic(60);
    for (int variant = 0; variant < 4; variant++)
      core_reset_case(variant, RESET_EDGES);
    core_reset_case(0, 23);
    core_reset_case(2, RESET_EDGES + 1);
    for (int kind = 0; kind < 3; kind++)
      carried_write_case(kind);
    match_field_reset_case(1'b0);
    match_field_reset_case(1'b1);
    drain();
  endtask

  //--------------------------------------------------------------------------
  // rst_pm_n alone at each phase against clk_core
  int switched_filters[$] = '{64, 70, 80, 90, 100, 112};

  task automatic switched_pool();
    pool.delete();
    pool.push_back(index_key('{70, 90}));
    pool.push_back(index_key('{80, 100}));
    pool.push_back(index_key('{100, 112}));
    pool.push_back(index_key('{5, 100}));
    pool.push_back(index_key('{64}));
    pool.push_back(index_key('{5}));
    pool.push_back(index_key('{40}));
    pool.push_back(background_key());
  endtask

  task automatic reload_switched();
    foreach (switched_filters[i])
      reload_filter(switched_filters[i]);
  endtask

  // Keys that only filters of tiles 4 to 7 match, in every column
  bit [511:0] switched_only[$];

  task automatic switched_only_pool();
    switched_only.delete();
    switched_only.push_back(index_key('{64}));
    switched_only.push_back(index_key('{80}));
    switched_only.push_back(index_key('{90}));
    switched_only.push_back(index_key('{112}));
    switched_only.push_back(index_key('{70, 90}));
    switched_only.push_back(index_key('{80, 100}));
    switched_only.push_back(index_key('{100, 112}));
    switched_only.push_back(index_key('{70, 80, 100, 112}));
  endtask

  task automatic switched_only_lookups();
    foreach (switched_only[i])
      lookup(switched_only[i]);
  endtask

  // A lookup of a switched-tile filter at every clk_core edge from before P
  // until 12 edges after pm_off_ack has risen
  task automatic switched_lookups_until_ack();
    longint count = 0;
    while (pm_off_ack !== 1'b1 && count < 40 * 12) begin
      lookup(switched_only[$urandom_range(switched_only.size() - 1)]);
      count++;
    end
    repeat (POST_ACK_SPAN)
      lookup(switched_only[$urandom_range(switched_only.size() - 1)]);
  endtask

  localparam int PM_RESET_CASES = 12;

  task automatic test_pm_reset();
    int longer[3] = '{0, 1, 5};
    load_index_set();
    switched_pool();
    switched_only_pool();
    traffic(40);
    for (int p = 0; p < PM_RESET_CASES; p++) begin
      set_pm_phase(real'(p) / 12.0);
      await_pm_phase();
      traffic($urandom_range(20));
      pm_reset_pulse(period_ns * (real'(p) + 0.5) / 12.0, 0.5 + 0.001 * $urandom_range(8000), RESET_EDGES + longer[p % 3]);
      expect_ack(1'b1, ACK_BOUND, "rst_pm_n");

      // Tiles 0 to 3 take writes and lookups through the reset
      configure(tile_write(p % 4, ADDR_OR_MASK + 8'(p), 64'd0));
      lookup(index_key('{FILTERS * (p % 4) + p}));
      configure(tile_write(p % 4, ADDR_OR_MASK + 8'(p), 64'(index_or_mask(p))));
      lookup(index_key('{FILTERS * (p % 4) + p}));

      switched_lookups_until_ack();
      write_as_ack_falls();
      reload_switched();
      traffic(30);
    end
    drain();
    if (post_ack_checked < PM_RESET_CASES * POST_ACK_SPAN)
      fail($sformatf("bench: only %0d switched-tile lookups met the clamps in the first %0d edges after pm_off_ack rose",
                     post_ack_checked, POST_ACK_SPAN));
    // The lookup of filter 68 at C+1 in every case
    post_fall_minimum = PM_RESET_CASES;
  endtask

  //--------------------------------------------------------------------------
  // Both resets at their minimum length, from a random state
  task automatic test_both_resets();
    load_index_set();
    for (int f = 0; f < ENTRIES; f += 7)
      pool.push_back(index_key('{f}));
    pool.push_back(index_key('{68, 100}));
    pool.push_back(background_key());
    // The lookup of filter 68 at C+1 after each order
    post_fall_minimum = 4;
    for (int order = 0; order < 4; order++) begin
      longint since = reset_edge;
      real core_assert = phase_ns($urandom_range(9), 10);
      // Entry 68 keeps its loaded action, because write_as_ack_falls reads it
      // before the writes that a core reset may have lost are sent again
      repeat (40 + $urandom_range(40)) begin
        if ($urandom_range(4) == 0) begin
          int entry = $urandom_range(ENTRIES - 2);
          configure(action_write(entry < 68 ? entry : entry + 1, random_action()));
        end else begin
          lookup(random_key());
        end
      end
      case (order)
        0: begin
          pm_reset_pulse(core_assert, 0.3);
          core_reset_pulse(core_assert, phase_ns(3, 10));
        end
        1: begin
          core_reset_pulse(core_assert, phase_ns(6, 10));
          traffic(2);
          pm_reset_pulse(phase_ns(2, 10), 2.0);
        end
        2: begin
          pm_reset_pulse(core_assert, 7.0);
          traffic(30);
          core_reset_pulse(phase_ns(8, 10), phase_ns(1, 10));
        end
        default: begin
          pm_reset_pulse(core_assert, 4.0);
          traffic(40);
          await_ack(1'b1);
          core_reset_pulse(phase_ns(5, 10), phase_ns(5, 10));
        end
      endcase
      await_release(since);
      while (next_edge() <= release_edge + 10)
        lookup(next_edge() - release_edge >= OPEN_AFTER_RESET ? index_key('{100}) : index_key('{68}));

      await_ack(1'b1);
      write_as_ack_falls();
      lookup(index_key('{68, 100}));
      resend_uncertain();
      reload_or_masks();
      configure(default_write(random_action()));
      traffic(20);
    end
    drain();
  endtask

  //--------------------------------------------------------------------------
  // Power-off and power-on under traffic
  task automatic power_down(bit by_pgood);
    enter_transition();
    fork
      begin
        #(0.001 * $urandom_range(9000));
        if (by_pgood)
          pm_pgood = 1'b0;
        else
          pm_off_req = 1'b1;
        expect_ack(1'b1, ACK_BOUND, by_pgood ? "pm_pgood falling" : "pm_off_req rising");
      end
    join_none
    await_ack(1'b1);
    await_off();
  endtask

  task automatic power_up(bit pgood_last);
    traffic(10);
    if (pgood_last) begin
      pm_off_req = 1'b0;
      traffic(25);
      pm_pgood = 1'b1;
    end else begin
      pm_pgood = 1'b1;
      traffic(25);
      pm_off_req = 1'b0;
    end
    expect_ack(1'b0, ACK_BOUND, "the power-up request");
    await_live();
  endtask

  // Tiles 4 to 7 off: their filters are never reported, alone, together or
  // beside a filter of tiles 0 to 3, and an OR-mask write to them is dropped
  task automatic switched_off_lookups();
    for (int t = FIRST_SWITCHED_TILE; t < TILES; t++) begin
      int row = t - FIRST_SWITCHED_TILE;
      lookup(index_key('{FILTERS * t}));
      lookup(index_key('{FILTERS * t + 15}));
      lookup(index_key('{FILTERS * t + 15, FILTERS * row + 15}));
      lookup(index_key('{FILTERS * t, FILTERS * row + 9}));
    end
    lookup(index_key('{64, 80, 96, 112}));
    lookup(index_key('{63, 64, 127}));
    lookup(index_key('{127}));
    configure(tile_write(7, ADDR_OR_MASK + 8'd15, 64'(index_or_mask(15))));
    lookup(index_key('{127}));
    lookup(index_key('{0, 127}));
  endtask

  // Filter i of tile t on comparator i and term i alone, in the loading order
  function automatic void scan_filter_words(int filter, ref packet_queue_t words);
    /* verilator no_inline_task */
    int tile = filter / FILTERS;
    int i = filter % FILTERS;
    words.push_back(tile_write(tile, ADDR_COMPARATOR + 8'(i), comparator_word(index_comparator(tile, i))));
    words.push_back(tile_write(tile, ADDR_TRUE_MASK + 8'(i), 64'd1 << i));
    words.push_back(tile_write(tile, ADDR_COMPLEMENT_MASK + 8'(i), 64'd0));
    words.push_back(action_write(filter, marked_action(filter)));
    words.push_back(tile_write(tile, ADDR_OR_MASK + 8'(i), 64'd1 << i));
  endfunction

  task automatic scan_load(int filter);
    packet_queue_t words;
    scan_filter_words(filter, words);
    configure_all(words);
  endtask

  task automatic scan_lookup(bit [511:0] key, int expected);
    lookup(key);
    if (model.winner(model.match(key)) != expected)
      fail($sformatf("bench: the model gives filter %0d, expected %0d", model.winner(model.match(key)), expected));
  endtask

  task automatic scan_reload(int filters[$]);
    foreach (filters[n])
      configure(tile_write(filters[n] / FILTERS, ADDR_OR_MASK + 8'(filters[n] % FILTERS), 64'd1 << (filters[n] % FILTERS)));
  endtask

  // In test_mode only the core reset holds tiles 4 to 7, so their writes land
  // in every state of the sequencer: in its reset and in Off from power-up,
  // after a power-up, in Off again after a power-down, and after a core reset
  // there. The clamps stay open, so their filters keep matching.
  task automatic scan_writes();
    int first[$] = '{64, 80, 96, 112};
    int second[$] = '{65, 81, 97, 113};
    int powered[$] = '{70, 85, 100, 117};
    int reloaded[$] = '{64, 70, 85, 100, 117};
    pool.delete();
    pool.push_back(background_key());
    if (next_edge() != release_edge + OPEN_AFTER_RESET)
      fail($sformatf("bench: the first write comes at edge %0d, not at R+%0d", next_edge(), OPEN_AFTER_RESET));

    // From R+7, with the sequencer in reset or in Off
    foreach (first[n]) begin
      scan_load(first[n]);
      scan_lookup(index_key('{first[n]}), first[n]);
    end
    configure(default_write(marked_action(-1)));
    foreach (first[n])
      pool.push_back(index_key('{first[n]}));
    lookup(index_key('{64, 80, 96, 112}));
    lookup(background_key());
    await_off();
    if (pm_off_ack !== 1'b1 || pm_reset_sampled)
      fail($sformatf("bench: the sequencer is not in Off (pm_off_ack %b, rst_pm_n %b)", pm_off_ack, rst_pm_n));
    foreach (second[n]) begin
      scan_load(second[n]);
      scan_lookup(index_key('{second[n]}), second[n]);
    end
    traffic(20);

    // Powered up, then off again. Filters 64 to 112 are loaded again, so
    // that what follows does not rest on the writes above.
    power_up(1'b1);
    foreach (first[n])
      scan_load(first[n]);
    foreach (powered[n]) begin
      scan_load(powered[n]);
      scan_lookup(index_key('{powered[n]}), powered[n]);
    end
    pool.push_back(index_key('{64, 100}));
    pool.push_back(index_key('{70, 117}));
    traffic(20);
    power_down(1'b0);
    scan_lookup(index_key('{64}), 64);
    scan_lookup(index_key('{64, 100}), 64);
    configure(tile_write(4, ADDR_OR_MASK, 64'd0));
    scan_lookup(index_key('{64}), -1);
    scan_lookup(index_key('{64, 100}), 100);
    configure(tile_write(6, ADDR_OR_MASK + 8'd4, 64'd0));
    scan_lookup(index_key('{64, 100}), -1);
    traffic(20);

    // Core reset in Off
    begin
      longint since = reset_edge;
      core_reset_pulse(phase_ns(3, 10), phase_ns(6, 10));
      await_release(since);
      await_open();
      scan_reload(reloaded);
      scan_lookup(index_key('{64}), 64);
      scan_lookup(index_key('{70, 117}), 70);
      scan_lookup(index_key('{85}), 85);
      configure(default_write(marked_action(-1)));
      resend_uncertain();
      scan_lookup(index_key('{64, 100}), 64);
      scan_lookup(index_key('{117}), 117);
      traffic(20);
    end

    // Out of test_mode in Off the sequencer's reset clears tiles 4 to 7
    idle(LATENCY + 2);
    test_mode = 1'b0;
    idle(2);
    traffic(20);
    power_up(1'b1);
    traffic(20);
  endtask

  task automatic test_power();
    comparator_t stale = index_comparator(4, 6);
    load_index_set();
    switched_pool();
    switched_only_pool();
    // Each of the three power-ups below is followed by the switched-only keys
    post_fall_minimum = 3 * switched_only.size();
    traffic(30);

    // By pm_off_req
    power_down(1'b0);
    switched_off_lookups();
    traffic(20);
    stale.lo = stale.lo ^ 16'h0F00;
    configure(tile_write(4, ADDR_COMPARATOR + 8'd6, comparator_word(stale)));
    configure(tile_write(6, ADDR_OR_MASK + 8'd4, 64'(index_or_mask(4))));
    configure(tile_write(0, ADDR_OR_MASK + 8'd5, 64'd0));
    traffic(20);
    configure(tile_write(0, ADDR_OR_MASK + 8'd5, 64'(index_or_mask(5))));
    pm_pgood = 1'b0;
    traffic(30);

    // Core reset in Off with the rail down. The port still opens at R+7, and
    // tiles 0 to 3 take writes at once while tile 4 drops them.
    begin
      longint since = reset_edge;
      core_reset_pulse(phase_ns(2, 10), phase_ns(7, 10));
      await_release(since);
      while (next_edge() < release_edge + OPEN_AFTER_RESET)
        lookup(index_key('{5}));
      configure(tile_write(0, ADDR_OR_MASK + 8'd5, 64'(index_or_mask(5))));
      lookup(index_key('{5}));
      configure(tile_write(4, ADDR_OR_MASK + 8'd6, 64'(index_or_mask(6))));
      lookup(index_key('{70}));
      lookup(index_key('{5, 70}));
      resend_uncertain();
      reload_or_masks(0, 3);
      configure(default_write(random_action()));
      traffic(20);
    end
    power_up(1'b1);
    reload_switched();
    switched_only_lookups();
    pool.push_back(index_key('{70}));
    traffic(40);

    // By pm_pgood falling in On
    power_down(1'b1);
    traffic(30);
    power_up(1'b1);
    reload_switched();
    switched_only_lookups();
    traffic(40);

    // A short request still completes the sequence
    enter_transition();
    pm_off_req = 1'b1;
    repeat (3) @(posedge clk_pm);
    #0.3 pm_off_req = 1'b0;
    expect_ack(1'b1, ACK_BOUND - 3, "a short pm_off_req");
    await_ack(1'b1);
    expect_ack(1'b0, ACK_BOUND + 2, "pm_off_req falling");
    await_live();
    reload_switched();
    switched_only_lookups();
    traffic(40);

    // Scan test mode holds the clamps open and keeps the sequencer's reset off
    // tiles 4 to 7, so every lookup stays all-live through a power-down.
    // test_mode is static, so it only changes with the pipeline empty.
    idle(LATENCY + 2);
    test_mode = 1'b1;
    idle(2);
    traffic(20);
    power_down(1'b0);
    traffic(30);
    power_up(1'b1);
    traffic(20);
    idle(LATENCY + 2);
    test_mode = 1'b0;
    idle(2);
    traffic(20);
    drain();
  endtask

  //--------------------------------------------------------------------------
  // Memory test under traffic
  task automatic march(int position, int hold);
    int filter = (position * 11 + 5) % ENTRIES;
    int other = (position * 11 + 60) % ENTRIES;
    int defaults = ((position + 5) % LATENCY) + 1;
    bit [511:0] key = index_key('{filter});
    bit [511:0] none = background_key();
    longint start;

    // Packets at B-14 to B-1, the action write at B-position
    for (int d = 14; d >= 1; d--) begin
      if (d == position)
        configure(action_write(filter, random_action()));
      else if (d == defaults)
        configure(default_write(random_action()));
      else
        lookup((d % 3 == 0) ? none : key);
    end
    bist_request = 1'b1;
    lookup(key);
    start = driven_edge;

    // Dropped while the port is closed
    do begin
      longint age = next_edge() - start;
      if (hold == 0 && age == 1)
        bist_request = 1'b0;
      if (hold == 1 && age == 7)
        bist_request = 1'b0;
      if (hold == 2 && age == 600)
        bist_request = 1'b0;
      if (hold > 2 && bist_done_seen && $urandom_range(hold) == 0)
        bist_request = 1'b0;
      if (age == 100)
        configure(action_write(other, random_action()));
      else if (age == 101)
        configure(default_write(random_action()));
      else
        lookup((age % 2) ? none : key);
      if (age > MARCH_MAX + 40) begin
        fail("the key port did not reopen after the March");
        break;
      end
    end while (bist_closed);
    bist_request = 1'b0;
    lookup(key);
    lookup(none);
    lookup(index_key('{other}));
  endtask

  task automatic test_bist();
    load_index_set();
    pool.push_back(background_key());
    for (int position = 1; position <= LATENCY; position++) begin
      march(position, position % 4);
      if (position == 1) begin
        for (int f = 0; f < ENTRIES; f++)
          lookup(index_key('{f}));
      end
      idle(position % 3);
    end

    // A stuck bit fails the March. The outcome holds until the next March
    // starts, and a good March clears it.
    stuck_word = $urandom_range(ENTRIES - 1);
    stuck_bit = $urandom_range(63);
    stuck_value = 1'($urandom_range(1));
    stuck = 1'b1;
    bist_request = 1'b1;
    while (!bist_active)
      traffic(1);
    while (!bist_done_seen)
      traffic(1);
    traffic(5);
    bist_request = 1'b0;
    while (bist_closed)
      traffic(1);
    stuck = 1'b0;
    traffic(20);
    for (int f = 0; f < ENTRIES; f++)
      configure(action_write(f, random_action()));
    march(3, 0);

    // Core reset during a March
    begin
      longint since = reset_edge;
      bist_request = 1'b1;
      traffic(500 + $urandom_range(300));
      core_reset_pulse(phase_ns(4, 10), phase_ns(6, 10));
      traffic(2);
      bist_request = 1'b0;
      await_release(since);
      while (next_edge() <= release_edge + 9)
        lookup(background_key());
      for (int f = 0; f < ENTRIES; f++)
        configure(action_write(f, random_action()));
      reload_or_masks();
      for (int f = 0; f < ENTRIES; f += 5)
        lookup(index_key('{f}));
    end
    drain();
  endtask

  //--------------------------------------------------------------------------
  // Resets at each cycle of the power handshake
  task automatic handshake_reset(bit core, bit down, int offset);
    longint since = reset_edge;
    real sub_phase = phase_ns((offset * 7) % 10, 10);
    note($sformatf("%s reset %0d clk_pm cycles into a power-%s", core ? "core" : "power sequencer", offset, down ? "down" : "up"));
    if (down) begin
      enter_transition();
      pm_off_req = 1'b1;
    end else begin
      pm_off_req = 1'b0;
    end
    fork
      begin
        repeat (offset) @(posedge clk_pm);
        repeat ((offset * 5) % 12) @(posedge clk_core);
        if (core)
          core_reset_pulse(sub_phase, phase_ns((offset * 3) % 10, 10));
        else
          pm_reset_pulse(sub_phase, 0.5 + 0.5 * (offset % 18));
      end
    join_none
    traffic(offset * 12 + 30);
    if (core) begin
      await_release(since);
      await_open();
      expect_ack(down, ACK_BOUND, "the end of the core reset");
    end else begin
      while (!rst_pm_n)
        traffic(1);
      expect_ack(down, ACK_BOUND + 2, "the end of rst_pm_n");
    end
    if (down) begin
      await_off();
      configure(tile_write(4, ADDR_COMPARATOR + 8'd6, comparator_word(index_comparator(6, 6))));
      if (core)
        reload_filter(5);
      traffic(10);
    end else begin
      await_live();
      reload_switched();
      if (core) begin
        resend_uncertain();
        reload_filter(5);
      end
      traffic(15);
    end
  endtask

  task automatic test_handshake_reset();
    load_index_set();
    switched_pool();
    pool.push_back(index_key('{70}));
    traffic(30);
    for (int core = 0; core < 2; core++)
      for (int offset = 0; offset < ACK_BOUND; offset++) begin
        handshake_reset(1'(core), 1'b1, offset);
        handshake_reset(1'(core), 1'b0, offset);
      end
    drain();
  endtask

  //--------------------------------------------------------------------------
  // Resets: what a core reset keeps, what each reset refuses, and an access
  // in the first cycle after each one ends

  // A word written at F-landed_by, writes that may be lost up to F+1, and
  // writes that must be refused from F+2 until the port opens at R+7. Kind 0
  // writes an action entry, 1 a comparator of tile 5 and 2 a term mask of
  // tile 7, the last tiles of their rows.
  int refused_filters[$] = '{4, 10, 20, 30, 40, 52, 70, 100};

  task automatic kept_write_case(int kind);
    longint since = reset_edge;
    longint written;
    int filter = 13 + 23 * kind;
    int tile = (kind == 1) ? 5 : 7;
    int i = 3 + 4 * kind;
    comparator_t moved = index_comparator(5, i);
    bit [511:0] moved_key = index_key('{80 + i});
    moved.lo = moved.lo ^ 16'h2000;
    for (int r = 0; r < 4; r++)
      moved_key[16*(20 + r) +: 16] = moved.lo;

    case (kind)
      0: configure(action_write(filter, random_action()));
      1: configure(tile_write(tile, ADDR_COMPARATOR + 8'(i), comparator_word(moved)));
      default: configure(tile_write(tile, ADDR_TRUE_MASK + 8'(i), 64'd1 << (i + 1)));
    endcase
    written = driven_edge;
    for (int n = 1; n < landed_by; n++)
      if (n % 2)
        configure(action_write((filter + 2 * n) % ENTRIES, random_action()));
      else
        traffic(1);
    core_reset_pulse(phase_ns(kind * 3 % 10, 10), phase_ns(kind * 7 % 10, 10));

    // A default action and OR masks that would show if they landed
    while (core_reset_sampled || reset_edge == since || next_edge() < release_edge + OPEN_AFTER_RESET) begin
      int refused = refused_filters[$urandom_range(refused_filters.size() - 1)];
      if (next_edge() % 2)
        configure(default_write(random_action()));
      else
        configure(tile_write(refused / FILTERS, ADDR_OR_MASK + 8'(refused % FILTERS),
                             64'(index_or_mask(refused % FILTERS))));
    end
    if (reset_edge != written + landed_by)
      fail($sformatf("bench: the core reset was first sampled at edge %0d, not at %0d", reset_edge, written + landed_by));
    foreach (refused_filters[f])
      lookup(index_key('{refused_filters[f]}));

    resend_uncertain();
    reload_or_masks();
    case (kind)
      0: lookup(index_key('{filter}));
      1: begin
        lookup(moved_key);
        lookup(index_key('{80 + i}));
        configure(tile_write(tile, ADDR_COMPARATOR + 8'(i), comparator_word(index_comparator(5, i))));
      end
      default: begin
        for (int f = FILTERS * tile; f < FILTERS * (tile + 1); f++)
          lookup(index_key('{f}));
        configure(tile_write(tile, ADDR_TRUE_MASK + 8'(i), 64'd1 << i));
      end
    endcase
    for (int f = 0; f < ENTRIES; f += 3)
      lookup(index_key('{f}));
  endtask

  task automatic reload_pool();
    reload_filter(5);
    reload_filter(40);
    if (switched == SWITCHED_LIVE)
      reload_switched();
  endtask

  // pm_off_req changes in the first clk_core cycle after edge R
  task automatic request_after_core_reset(bit down);
    longint since = reset_edge;
    core_reset_pulse(phase_ns(down ? 3 : 8, 10), phase_ns(down ? 6 : 1, 10));
    await_release(since);
    if (down) begin
      enter_transition();
      pm_off_req = 1'b1;
      expect_ack(1'b1, ack_bound, "pm_off_req rising in the first cycle after the core reset");
      await_ack(1'b1);
      await_off();
    end else begin
      pm_off_req = 1'b0;
      expect_ack(1'b0, ack_bound, "pm_off_req falling in the first cycle after the core reset");
      await_live();
    end
    resend_uncertain();
    reload_pool();
    traffic(20);
  endtask

  // bist_run held through a core reset starts a March at R+2
  task automatic march_after_core_reset();
    longint since = reset_edge;
    int cycles = 0;
    core_reset_pulse(phase_ns(2, 10), phase_ns(8, 10));
    while (reset_edge == since)
      traffic(1);
    bist_request = 1'b1;
    await_release(since);
    while (!bist_done_seen && cycles < MARCH_MAX + 40) begin
      traffic(1);
      cycles++;
    end
    bist_request = 1'b0;
    while (bist_closed && cycles < MARCH_MAX + 80) begin
      traffic(1);
      cycles++;
    end
    if (bist_closed)
      fail("the key port did not reopen after the March");
    reload_pool();
    traffic(20);
  endtask

  // rst_pm_n low over `edges` clk_pm edges and released at a falling edge of
  // clk_core. The packet driven then meets the first clk_core edge after the
  // release, and write_now or lookup_now can replace it.
  int strays = 0;

  task automatic pm_reset_held(int edges, int access = -1);
    pm_reset_from_on = switched == SWITCHED_LIVE && !off_condition();
    enter_transition();
    traffic(1);
    #(0.001 * $urandom_range(350)) rst_pm_n = 1'b0;
    while (!(pm_reset_sampled && pm_edge_n >= pm_reset_edge + edges - 1)) begin
      traffic(1);
      if (access == 2 && pm_reset_sampled && after_pm_edge(pm_reset_edge + held_from)) begin
        write_now(stray_write(strays));
        strays++;
      end
      if (access == 4 && pm_reset_sampled)
        pm_off_req = pm_edge_n == pm_reset_edge + 1;
    end
    rst_pm_n = 1'b1;
  endtask

  // The next clk_core edge comes after clk_pm edge `edge_number`
  function automatic bit after_pm_edge(longint edge_number);
    real next_core = last_core_rise + period_ns;
    real pm_at = last_pm_rise + 2.0 * pm_half_ns * real'(edge_number - pm_edge_n);
    return next_core > pm_at + 0.01;
  endfunction

  // Tile 5's comparator words in tile 4 would break filters 68, 73 and 78
  function automatic bit [511:0] stray_write(int n);
    int k = 4 + 5 * (n % 3);
    return tile_write(4, ADDR_COMPARATOR + 8'(k), comparator_word(index_comparator(5, k)));
  endfunction

  // A request first sampled at Q+1 is served after the power-up from Q, so
  // pm_off_ack falls at Q+8 and rises again at Q+15. From On it may still be
  // low at Q, since it rises at P+5.
  localparam int LATE_REQUEST_FALL = 8;
  localparam int LATE_REQUEST_RISE = 15;

  function automatic string from_q(longint edge_number, longint q);
    return (edge_number == NEVER) ? "never" : $sformatf("Q+%0d", edge_number - q);
  endfunction

  task automatic expect_late_request();
    fork
      begin
        longint q = pm_release_edge;
        bit high = 1'b0;
        longint fell = NEVER;
        longint rose = NEVER;
        while (rose == NEVER && pm_edge_n < q + 2 * ACK_BOUND) begin
          @(negedge clk_pm);
          if (pm_off_ack === 1'b1)
            high = 1'b1;
          if (high && fell == NEVER && pm_off_ack === 1'b0)
            fell = pm_edge_n;
          else if (fell != NEVER && pm_off_ack === 1'b1)
            rose = pm_edge_n;
        end
        $display("pm_off_req raised just after Q: pm_off_ack fell at %s and rose at %s", from_q(fell, q), from_q(rose, q));
        if (fell != q + LATE_REQUEST_FALL || rose != q + LATE_REQUEST_RISE)
          fail($sformatf("pm_off_ack fell at %s and rose at %s for a pm_off_req raised just after Q, expected Q+%0d and Q+%0d",
                         from_q(fell, q), from_q(rose, q), LATE_REQUEST_FALL, LATE_REQUEST_RISE));
      end
    join_none
  endtask

  task automatic await_pm_release();
    while (pm_reset_sampled || pm_release_edge < pm_reset_edge)
      traffic(1);
  endtask

  // Access 0 is a lookup and 1 a write to tile 2 in the first clk_core cycle
  // after the release. 2 writes tile 4 at every clk_core edge from P+3 to
  // Q+2, where every such write is dropped. 3 raises pm_off_req with the
  // release, 4 pulses it inside the reset, and 5 drops and 6 raises it in the
  // first clk_pm cycle after edge Q.
  task automatic pm_reset_access(int access);
    strays = 0;
    if (access == 5) begin
      enter_transition();
      pm_off_req = 1'b1;
    end
    pm_reset_held(RESET_EDGES, access);
    case (access)
      0: lookup_now(index_key('{40, 70}));
      1: write_now(tile_write(2, ADDR_OR_MASK + 8'd8, 64'd0));
      2: begin
        write_now(stray_write(strays));
        strays++;
      end
      3: pm_off_req = 1'b1;
      default: ;
    endcase
    if (access >= 5 && request_after == 0)
      pm_off_req = access == 6;
    if (access != 3 && access != 5)
      expect_ack(1'b0, ack_bound, "the end of rst_pm_n");

    if (access == 1) begin
      lookup(index_key('{40}));
      lookup(index_key('{40, 100}));
      reload_filter(40);
    end
    if (access == 2) begin
      forever begin
        traffic(1);
        if (pm_release_edge >= pm_reset_edge && after_pm_edge(pm_release_edge + held_until))
          break;
        write_now(stray_write(strays));
        strays++;
      end
      if (strays < 24)
        fail($sformatf("bench: only %0d writes to tile 4 while it is held in reset", strays));
    end
    if (access >= 5 && request_after > 0) begin
      await_pm_release();
      while (pm_edge_n < pm_release_edge + request_after - 1)
        traffic(1);
      pm_off_req = access == 6;
      if (access == 5)
        expect_ack(1'b0, ack_bound, "pm_off_req falling in the first clk_pm cycle after rst_pm_n");
      if (access == 6 && request_after == 1)
        expect_late_request();
    end

    case (access)
      3: begin
        await_off();
        repeat (20 * 12)
          traffic(1);
        power_up(1'b1);
      end
      6: begin
        await_ack(1'b0);
        expect_ack(1'b1, ack_bound, "a pm_off_req first sampled after the end of rst_pm_n");
        await_ack(1'b1);
        await_off();
        power_up(1'b1);
      end
      default: await_live();
    endcase
    reload_switched();
    for (int f = 68; f <= 78; f += 5) begin
      reload_filter(f);
      lookup(index_key('{f}));
    end
    traffic(20);
  endtask

  task automatic test_reset_access();
    load_index_set();
    switched_pool();
    uncertain_span = landed_by - 1;
    traffic(30);

    // Core reset
    for (int kind = 0; kind < 3; kind++)
      kept_write_case(kind);
    request_after_core_reset(1'b1);
    request_after_core_reset(1'b0);
    march_after_core_reset();
    for (int variant = 0; variant < 4; variant++)
      core_reset_case(variant, 1);
    match_field_reset_case(1'b1);

    // Power sequencer reset
    switched_pool();
    for (int access = 0; access <= 6; access++)
      pm_reset_access(access);
    for (int edges = 1; edges < RESET_EDGES; edges++) begin
      pm_reset_held(edges);
      lookup_now(index_key('{5}));
      expect_ack(1'b0, ack_bound, "the end of a short rst_pm_n");
      await_live();
      reload_switched();
      traffic(20);
    end

    // First lookups after rst_pm_n ends: tiles 0 to 3 keep their filters,
    // and filter 64 shows only with the switched tiles back on and reloaded
    pm_reset_held(RESET_EDGES);
    lookup_now(index_key('{9, 64}));
    lookup(index_key('{64, 127}));
    lookup(index_key('{63, 64}));
    expect_ack(1'b0, ack_bound, "the end of rst_pm_n");
    await_live();
    reload_switched();
    reload_filter(127);
    lookup(index_key('{64, 127}));
    traffic(20);
    drain();
  endtask

  //--------------------------------------------------------------------------
  // Core reset in each clk_core cycle of a power-down and of a power-up.
  // pm_off_ack answers 9 clk_pm cycles after the request, or 10 when a core
  // reset holds a power-up, so the sweep covers ten.
  localparam int HANDSHAKE_CYCLES = 10 * 12;

  // The ack bound of a power-up restarts at the end of a core reset
  task automatic expect_ack_from_reset(bit level, string what);
    fork
      begin
        int cycles = 0;
        while (pm_off_ack !== level && cycles <= ack_bound) begin
          @(posedge clk_pm);
          #0.001;
          if (core_reset_sampled || !rst_core_n)
            cycles = 0;
          else
            cycles++;
        end
        if (pm_off_ack !== level)
          fail($sformatf("pm_off_ack not %b within %0d clk_pm cycles of %s and the end of the core reset",
                         level, ack_bound, what));
      end
    join_none
  endtask

  task automatic handshake_cycle(bit down, int offset);
    longint since = reset_edge;
    longint requested = 0;
    enter_transition();
    fork
      begin
        @(posedge clk_pm);
        #0.2 pm_off_req = down;
        requested = edge_n;
        if (down)
          expect_ack(1'b1, ack_bound, "pm_off_req rising");
        else
          expect_ack_from_reset(1'b0, "pm_off_req falling");
        while (edge_n < requested + offset) begin
          @(posedge clk_core);
          #0.001;
        end
        core_reset_pulse(phase_ns((offset * 3) % 10, 10), phase_ns((offset * 7) % 10, 10));
      end
    join_none
    await_release(since);
    await_open();
    await_ack(down);
    if (!down)
      await_live();
    resend_uncertain();
    reload_pool();
    note($sformatf("power-%s: core reset at F = request + %0d, pm_off_ack %b at request + %0d",
                   down ? "down" : "up", reset_edge - requested, down, ack_edge - requested));
  endtask

  task automatic test_handshake_cycles();
    load_index_set();
    switched_pool();
    traffic(30);
    for (int offset = 0; offset < HANDSHAKE_CYCLES; offset++) begin
      handshake_cycle(1'b1, offset);
      handshake_cycle(1'b0, offset);
      traffic(4);
    end
    drain();
  endtask

  //--------------------------------------------------------------------------
  initial begin
    int seed;
    int watchdog_us;
    seed = 1;
    watchdog_us = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    tag_counter = $urandom;
    case (test_name)
      "workload": watchdog_us = 10;
      "config": watchdog_us = 12;
      "core_reset": watchdog_us = 6;
      "pm_reset": watchdog_us = 12;
      "both_resets": watchdog_us = 6;
      "power": watchdog_us = 6;
      "bist": watchdog_us = 36;
      "handshake_reset": watchdog_us = 25;
      "reset_access": watchdog_us = 12;
      "handshake_cycles": watchdog_us = 40;
      "planes": watchdog_us = 12;
      "comparators": watchdog_us = 16;
      default: ;
    endcase
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    // Bounds of the reset runs, which a plusarg can set wrong to see a check fail
    void'($value$plusargs("landed_by=%d", landed_by));
    void'($value$plusargs("held_from=%d", held_from));
    void'($value$plusargs("held_until=%d", held_until));
    void'($value$plusargs("ack_bound=%d", ack_bound));
    void'($value$plusargs("request_after=%d", request_after));
    void'($value$plusargs("max_errors=%d", max_errors));
    if (watchdog_us == 0) begin
      $error("unknown test %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0d us", test_name, watchdog_us));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    if (test_name == "power") begin
      test_mode = 1'b1;
      pm_off_req = 1'b1;
      start_up_scan();
      scan_writes();
    end else begin
      start_up();
    end
    case (test_name)
      "workload": test_workload();
      "config": test_config();
      "core_reset": test_core_reset();
      "pm_reset": test_pm_reset();
      "both_resets": test_both_resets();
      "power": test_power();
      "bist": test_bist();
      "planes": test_planes();
      "comparators": test_comparators();
      "reset_access": test_reset_access();
      "handshake_cycles": test_handshake_cycles();
      default: test_handshake_reset();
    endcase
    drain();

    report_post_ack();
    if (post_ack_live > 0)
      fail($sformatf("%0d lookups saw tiles 4 to 7 live at the clamps after pm_off_ack rose", post_ack_live));
    if (post_fall_checked < post_fall_minimum)
      fail($sformatf("bench: only %0d lookups with a switched-tile result met the clamps after pm_off_ack fell, expected at least %0d",
                     post_fall_checked, post_fall_minimum));
    $display("clk_pm resets after power-up: %0d from On, %0d in Off, %0d in a power-up, %0d others with pm_off_ack high and %0d with it low",
             pm_reset_kinds[WATCH_FROM_ON], pm_reset_kinds[WATCH_IN_OFF], pm_reset_kinds[WATCH_POWER_UP],
             pm_reset_kinds[WATCH_ACK_HIGH], pm_reset_kinds[WATCH_ACK_LOW]);
    $display("test %s: %0d lookups accepted, %0d results, %0d packets dropped, %0d Marches, %0.1f us",
             test_name, accepted_lookups, results_seen, dropped_packets, marches, $realtime / 1000.0);
    $display("FIGURE latency_cycles %0d", max_latency);
    if (marches > 0)
      $display("FIGURE march_cycles %0d", march_cycles);
    if (errors == 0 && results_seen > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
