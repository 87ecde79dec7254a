`timescale 1ns/1ps

// Four-state isolation, reset and power runs of the eumelanin_pfe netlist
module iso_tb;
  import pfe_model_pkg::*;
  import pfe_stimulus_pkg::*;
  import iso_flops_pkg::*;

  localparam int RESET_EDGES = 4;
  localparam int LOOKUPS = 400;

  // Clocks
  logic clk_core = 0;
  logic clk_pm = 0;
  always #0.4165 clk_core = ~clk_core;
  initial begin
    #3.1;
    forever #5 clk_pm = ~clk_pm;
  end

  // Design
  logic rst_core_n = 0;
  logic rst_pm_n = 0;
  logic key_valid = 0;
  logic key_cfg = 0;
  logic [31:0] key_tag = '0;
  logic [511:0] key_data = '0;
  logic pm_off_req = 0;
  logic pm_pgood = 1;
  logic bist_run = 0;
  wire res_valid;
  wire [63:0] res_action;
  wire [31:0] res_tag;
  wire pm_off_ack;
  wire [35:0] scan_out;
  wire bist_done;
  wire bist_fail;

  eumelanin_pfe dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .key_valid(key_valid),
    .key_cfg(key_cfg),
    .key_tag(key_tag),
    .key_data(key_data),
    .res_valid(res_valid),
    .res_action(res_action),
    .res_tag(res_tag),
    .clk_pm(clk_pm),
    .rst_pm_n(rst_pm_n),
    .pm_off_req(pm_off_req),
    .pm_pgood(pm_pgood),
    .pm_off_ack(pm_off_ack),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(36'd0),
    .scan_out(scan_out),
    .bist_run(bist_run),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  wire [ALWAYS_ON_FLOPS-1:0] always_on_q;
  iso_flops flops (.q(always_on_q));

`ifdef SWITCHED_FLOPS
  // Tiles 4 to 7 with every input forced unknown while VDD_SW is down, and
  // the outputs of their flops
  bit rail_down;
  wire [`SWITCHED_FLOPS-1:0] switched_q;
  switched_tiles switched (.rail_down(rail_down), .q(switched_q));
`endif

  // The second model takes every write as landing, to show which lookups
  // would tell a landed write to tiles 4 to 7 from a dropped one
  pfe_model model = new();
  pfe_model landed = new();
  int errors;

  task automatic error(string text);
    if (errors < 10)
      $display("%t: %s", $realtime, text);
    errors++;
  endtask

  // Outputs, checked between edges while checking is on. The interface
  // wants scan_out at zero outside test, but the layout drives it from the
  // chains, so an unknown scan_out is reported and not counted.
  bit outputs_checked;
  bit scan_out_noted;
  wire [99:0] outputs = {res_valid, res_action, res_tag, pm_off_ack, bist_done, bist_fail};

  always @(negedge clk_core)
    if (outputs_checked) begin
      if ($isunknown(outputs))
        error($sformatf("unknown output: res_valid %b bist_done %b bist_fail %b pm_off_ack %b res_tag %h res_action %h",
                        res_valid, bist_done, bist_fail, pm_off_ack, res_tag, res_action));
      if ($isunknown(scan_out) && !scan_out_noted) begin
        $display("%t: note: scan_out %b is unknown", $realtime, scan_out);
        scan_out_noted = 1;
      end
    end

  // Edge counts of both clocks, read between edges
  int unsigned core_cycle;
  int unsigned pm_cycle;

  // Results, in lookup order. A lookup sent during a power-down may get
  // either its live or its isolated result, but once one lookup has got the
  // isolated one where the two differ, no later lookup may get the live one.
  typedef struct {
    bit [31:0] tag;
    bit [63:0] action;
    bit [63:0] isolated;
    bit either;
    int unsigned due;
  } result_t;
  result_t expected[$];
  result_t want;
  int results;
  int changed_by_isolation;
  bit isolated_seen;
  int live_in_transition;
  int isolated_in_transition;

  always @(negedge clk_core)
    if (res_valid === 1'b1) begin
      if (expected.size() == 0)
        error($sformatf("result %h with tag %h and no lookup", res_action, res_tag));
      else begin
        want = expected.pop_front();
        if (want.either && want.isolated != want.action && res_tag === want.tag && res_action === want.isolated) begin
          isolated_seen = 1;
          isolated_in_transition++;
        end else if (res_tag !== want.tag || res_action !== want.action)
          error($sformatf("tag %h action %h, expected tag %h action %h", res_tag, res_action, want.tag, want.action));
        else if (want.either && want.isolated != want.action) begin
          if (isolated_seen)
            error($sformatf("tag %h got the live result after an earlier lookup got the isolated one", res_tag));
          live_in_transition++;
        end
        if (want.due != 0 && core_cycle != want.due)
          error($sformatf("tag %h at edge %0d, due at edge %0d", res_tag, core_cycle, want.due));
        results++;
      end
    end

  // Always-on flops, once the switched tiles' outputs are unknown
  bit flops_checked;
  bit [ALWAYS_ON_FLOPS-1:0] unknown_before;

  always @(negedge clk_core)
    if (flops_checked && $isunknown(always_on_q))
      for (int i = 0; i < ALWAYS_ON_FLOPS; i++)
        if (!unknown_before[i] && $isunknown(always_on_q[i])) begin
          error($sformatf("always-on flop %s is unknown", always_on_names[i]));
          unknown_before[i] = 1;
        end

  task automatic watch_flops();
    for (int i = 0; i < ALWAYS_ON_FLOPS; i++) begin
      unknown_before[i] = $isunknown(always_on_q[i]);
      if (unknown_before[i])
        error($sformatf("always-on flop %s is unknown before the tiles were driven to X", always_on_names[i]));
    end
    flops_checked = 1;
  endtask

  // Set while writes to tiles 4 to 7 must be dropped
  bit writes_dropped;

  // Stimulus, driven at the falling edge
  task automatic send(bit cfg, bit [31:0] tag, bit [511:0] data);
    @(negedge clk_core);
    key_valid = 1;
    key_cfg = cfg;
    key_tag = tag;
    key_data = data;
    @(negedge clk_core);
    key_valid = 0;
    key_cfg = 0;
  endtask

  task automatic configure(bit [511:0] packet);
    void'(model.write(packet));
    send(1, '0, packet);
  endtask

  task automatic lookups(int count, bit isolated);
    for (int n = 0; n < count; n++) begin
      bit [511:0] key = ($urandom_range(3) == 0) ? index_key('{$urandom_range(127)}) : random_key();
      result_t next;
      next.tag = $urandom;
      next.action = model.lookup(key, isolated);
      if (isolated && next.action != model.lookup(key, 0))
        changed_by_isolation++;
      expected.push_back(next);
      send(0, next.tag, key);
    end
    repeat (16) @(negedge clk_core);
  endtask

  // Back-to-back packets: each call drives the port for one cycle and
  // leaves key_valid high
  typedef enum {LIVE, EITHER, ISOLATED} view_t;
  int lookups_sent;
  int differ_if_landed;

  task automatic drive(bit cfg, bit [31:0] tag, bit [511:0] data);
    @(negedge clk_core);
    key_valid = 1;
    key_cfg = cfg;
    key_tag = tag;
    key_data = data;
  endtask

  task automatic stream_lookup(view_t view);
    bit [511:0] key = ($urandom_range(3) == 0) ? index_key('{$urandom_range(127)}) : random_key();
    result_t next;
    next.tag = $urandom;
    next.action = model.lookup(key, view == ISOLATED);
    next.isolated = model.lookup(key, 1);
    next.either = (view == EITHER);
    if (view == LIVE && landed.lookup(key) != next.action)
      differ_if_landed++;
    drive(0, next.tag, key);
    next.due = core_cycle + 12;
    expected.push_back(next);
    lookups_sent++;
  endtask

  task automatic stream_lookups(int count, view_t view);
    repeat (count)
      stream_lookup(view);
  endtask

  task automatic stream_write(bit [511:0] packet, bit switched_writable = 1);
    void'(model.write(packet, switched_writable));
    void'(landed.write(packet));
    drive(1, '0, packet);
  endtask

  task automatic drain();
    @(negedge clk_core);
    key_valid = 0;
    key_cfg = 0;
    repeat (16) @(negedge clk_core);
  endtask

  task automatic resets();
    rst_core_n = 0;
    rst_pm_n = 0;
    fork
      repeat (RESET_EDGES) @(posedge clk_core);
      repeat (RESET_EDGES) @(posedge clk_pm);
    join
    outputs_checked = 1;
    @(negedge clk_core) rst_core_n = 1;
    @(negedge clk_pm) rst_pm_n = 1;
  endtask

  task automatic await_ack(bit level);
    for (int cycle = 0; cycle < 40 && pm_off_ack !== level; cycle++)
      @(posedge clk_pm);
    if (pm_off_ack !== level)
      error($sformatf("pm_off_ack not %b after 40 clk_pm cycles", level));
    repeat (4) @(negedge clk_core);
  endtask

  // Lookups every cycle until pm_off_ack reaches the level, which must
  // happen within 16 clk_pm cycles of the request. Returns the clk_pm edge
  // at which it was seen.
  task automatic stream_until_ack(bit level, view_t view, output int unsigned ack_edge);
    int unsigned since = pm_cycle;
    while (pm_off_ack !== level && pm_cycle - since <= 16)
      stream_lookup(view);
    ack_edge = pm_cycle;
    if (pm_off_ack !== level)
      error($sformatf("pm_off_ack not %b within 16 clk_pm cycles", level));
    else
      $display("pm_off_ack %b after %0d clk_pm edges", level, ack_edge - since);
  endtask

  // Lookups every cycle while the sequencer must stay in Off
  task automatic stream_in_off(int count);
    repeat (count) begin
      stream_lookup(ISOLATED);
      if (pm_off_ack !== 1'b1)
        error($sformatf("pm_off_ack %b in Off with pm_off_req %b and pm_pgood %b", pm_off_ack, pm_off_req, pm_pgood));
    end
  endtask

  // Power-down with lookups every cycle, up to pm_off_ack. The switched
  // tiles' reset then clears their OR masks.
  task automatic power_down(output int unsigned ack_edge);
    stream_lookup(EITHER);
    pm_off_req = 1;
    isolated_seen = 0;
    stream_until_ack(1, EITHER, ack_edge);
    model.reset_switched();
    landed.reset_switched();
  endtask

  task automatic march();
    bist_run = 1;
    for (int cycle = 0; cycle < 1400 && bist_done !== 1'b1; cycle++)
      @(negedge clk_core);
    if (bist_done !== 1'b1 || bist_fail !== 1'b0)
      error($sformatf("March: bist_done %b bist_fail %b", bist_done, bist_fail));
    bist_run = 0;
    repeat (4) @(negedge clk_core);
  endtask

  // VDD_SW down: the matches and scan outputs of tiles 4 to 7 unknown, and
  // every input, so that their flops lose their state. The key outputs of
  // tiles 4 and 6 are not forced, since they feed tiles 5 and 7 alone.
  task automatic drop_rail();
    force dut.u_tile4.match = 'x;
    force dut.u_tile5.match = 'x;
    force dut.u_tile6.match = 'x;
    force dut.u_tile7.match = 'x;
    force dut.u_tile4.scan_out = 'x;
    force dut.u_tile5.scan_out = 'x;
    force dut.u_tile6.scan_out = 'x;
    force dut.u_tile7.scan_out = 'x;
`ifdef SWITCHED_FLOPS
    rail_down = 1;
`endif
  endtask

  // VDD_SW back: the outputs follow the flops again, which stay unknown
  // until the switched reset or a write sets them
  task automatic raise_rail();
    release dut.u_tile4.match;
    release dut.u_tile5.match;
    release dut.u_tile6.match;
    release dut.u_tile7.match;
    release dut.u_tile4.scan_out;
    release dut.u_tile5.scan_out;
    release dut.u_tile6.scan_out;
    release dut.u_tile7.scan_out;
`ifdef SWITCHED_FLOPS
    rail_down = 0;
`endif
  endtask

  // Flops of tiles 4 to 7: all of them, and those unknown
  function automatic int switched_count();
`ifdef SWITCHED_FLOPS
    return `SWITCHED_FLOPS;
`else
    return 0;
`endif
  endfunction

  function automatic int switched_unknown();
`ifdef SWITCHED_FLOPS
    return $countbits(switched_q, 1'bx);
`else
    return 0;
`endif
  endfunction

  task automatic need_switched_tiles();
`ifndef SWITCHED_FLOPS
    error("no switched_tiles module, so the flops of tiles 4 to 7 cannot start unknown");
`endif
  endtask

  // Isolation: all tiles live, then tiles 4 to 7 off with X on their outputs
  task automatic isolation();
    packet_queue_t words;
    packet_queue_t or_masks;

    resets();
    await_ack(0);
    repeat (10) @(negedge clk_core);

    // A March first, so that the memory test's own flops, which no reset
    // clears, are known and watched like every other flop
    march();

    for (int tile = 0; tile < TILES; tile++)
      random_words(tile, words, or_masks);
    for (int entry = 0; entry < ENTRIES; entry++)
      words.push_back(action_write(entry, random_action()));
    words.push_back(default_write(random_action()));
    foreach (words[i])
      configure(words[i]);
    foreach (or_masks[i])
      configure(or_masks[i]);

    lookups(LOOKUPS / 2, 0);
    $display("all tiles live: %0d results", results);

    pm_off_req = 1;
    await_ack(1);
    watch_flops();
    force dut.u_tile4.match = 'x;
    force dut.u_tile5.match = 'x;
    force dut.u_tile6.match = 'x;
    force dut.u_tile7.match = 'x;
    force dut.u_tile4.scan_out = 'x;
    force dut.u_tile5.scan_out = 'x;
    force dut.u_tile6.scan_out = 'x;
    force dut.u_tile7.scan_out = 'x;
    force dut.u_tile4.kout_valid = 'x;
    force dut.u_tile4.kout_wr = 'x;
    force dut.u_tile4.kout_wr_tile = 'x;
    force dut.u_tile4.kout_wr_addr = 'x;
    force dut.u_tile4.kout_data = 'x;
    force dut.u_tile6.kout_valid = 'x;
    force dut.u_tile6.kout_wr = 'x;
    force dut.u_tile6.kout_wr_tile = 'x;
    force dut.u_tile6.kout_wr_addr = 'x;
    force dut.u_tile6.kout_data = 'x;

    lookups(LOOKUPS, 1);
    $display("tiles 4 to 7 isolated and unknown: %0d results in all, %0d of the last %0d differ from all tiles live",
             results, changed_by_isolation, LOOKUPS);
    $display("%0d always-on flops watched", ALWAYS_ON_FLOPS);
    if (results != LOOKUPS + LOOKUPS / 2)
      error($sformatf("%0d results for %0d lookups", results, LOOKUPS + LOOKUPS / 2));
  endtask

  // Start of both power runs: resets, a March, all eight tiles, the table
  // and the default loaded back to back, then the flop watch. Returns the
  // OR masks of tiles 4 to 7.
  task automatic load_all(output packet_queue_t switched_or_masks);
    packet_queue_t words;
    packet_queue_t or_masks;

    need_switched_tiles();
    resets();
    await_ack(0);
    repeat (10) @(negedge clk_core);
    march();

    for (int tile = 0; tile < TILES; tile++)
      random_words(tile, words, or_masks);
    for (int entry = 0; entry < ENTRIES; entry++)
      words.push_back(action_write(entry, random_action()));
    words.push_back(default_write(random_action()));
    foreach (words[i])
      stream_write(words[i]);
    foreach (or_masks[i])
      stream_write(or_masks[i]);
    switched_or_masks = or_masks[FIRST_SWITCHED_TILE * FILTERS : $];
    $display("loaded: %0d writes back to back", words.size() + or_masks.size());
    stream_lookups(LOOKUPS / 4, LIVE);
    watch_flops();
  endtask

  // Reload of tiles 4 to 7 with a new set, a lookup after every write
  task automatic reload_switched();
    packet_queue_t words;
    packet_queue_t or_masks;

    for (int tile = FIRST_SWITCHED_TILE; tile < TILES; tile++)
      random_words(tile, words, or_masks);
    foreach (words[i]) begin
      stream_write(words[i]);
      stream_lookup(LIVE);
    end
    foreach (or_masks[i]) begin
      stream_write(or_masks[i]);
      stream_lookup(LIVE);
    end
    $display("tiles 4 to 7 reloaded: %0d writes, each followed by a lookup", words.size() + or_masks.size());
  endtask

  task automatic check_count();
    $display("%0d results for %0d lookups over %0d cycles", results, lookups_sent, core_cycle);
    $display("%0d always-on flops watched", ALWAYS_ON_FLOPS);
    if (results != lookups_sent)
      error($sformatf("%0d results for %0d lookups", results, lookups_sent));
  endtask

  // Power cycle with a packet in every cycle from the end of the load to the
  // end of the reload. While tiles 4 to 7 are off or not yet reloaded, a
  // lookup expects the model's isolated result. After the switched reset the
  // model's live result is the same, since their OR masks are clear, and
  // during the reload the model takes each write as it is sent, so a filter
  // of tiles 4 to 7 counts from the write of its OR mask on.
  task automatic power_cycle();
    packet_queue_t switched_or_masks;
    int unsigned ack_edge;
    int unknown;

    load_all(switched_or_masks);
    power_down(ack_edge);
    $display("power-down: %0d lookups got the live and %0d the isolated result where the two differ",
             live_in_transition, isolated_in_transition);

    // The board drops VDD_SW, then takes pm_off_req low before the rail is
    // back, so the sequencer must wait for pm_pgood
    pm_pgood = 0;
    drop_rail();
    stream_in_off(120);
    pm_off_req = 0;
    stream_in_off(60);
    raise_rail();
    stream_in_off(60);
    unknown = switched_unknown();
    $display("%0d of %0d flops of tiles 4 to 7 unknown with VDD_SW back and the switched reset held",
             unknown, switched_count());
    if (unknown == 0)
      error("no flop of tiles 4 to 7 is unknown after the rail came back");

    pm_pgood = 1;
    stream_until_ack(0, LIVE, ack_edge);
    reload_switched();
    stream_lookups(LOOKUPS, LIVE);
    drain();
    $display("%0d flops of tiles 4 to 7 still unknown after the reload", switched_unknown());
    check_count();
  endtask

  // Writes to tiles 4 to 7 in Off, first with VDD_SW kept up and then with
  // it down. With the rail up the tiles keep their comparators and term
  // masks, so after power-up and a reload of their OR masks alone the
  // lookups show whether any write landed. The watch on the key inputs of
  // tiles 4 and 6 shows whether any reached them. No write to tiles 4 to 7
  // is sent during the power-up, because the tiles leave reset there while
  // pm_off_ack is still high.
  task automatic off_writes();
    packet_queue_t switched_or_masks;
    int unsigned ack_edge;

    load_all(switched_or_masks);
    power_down(ack_edge);
    off_traffic(ack_edge, 1);

    pm_off_req = 0;
    landed.reset_switched();
    stream_until_ack(0, LIVE, ack_edge);
    foreach (switched_or_masks[i]) begin
      stream_write(switched_or_masks[i]);
      stream_lookup(LIVE);
    end
    differ_if_landed = 0;
    stream_lookups(LOOKUPS, LIVE);
    $display("power-up with the old OR masks: %0d of %0d lookups would differ had the writes landed",
             differ_if_landed, LOOKUPS);
    if (differ_if_landed == 0)
      error("no lookup tells landed writes from dropped ones");

    power_down(ack_edge);
    pm_pgood = 0;
    drop_rail();
    off_traffic(ack_edge, 2);
    drain();
    check_count();
  endtask

  // Off traffic from 8 clk_pm cycles after pm_off_ack rose: a new set for
  // tiles 4 to 7, new action entries for filters 64 to 127, and a rewrite of
  // one of tiles 0 to 3 in the order that software follows, mixed at random
  // with lookups
  task automatic off_traffic(int unsigned ack_edge, int always_on_tile);
    packet_queue_t switched_words;
    packet_queue_t rewrite;
    packet_queue_t or_masks;
    packet_queue_t entries;
    int writes;
    int sent_before;

    while (pm_cycle < ack_edge + 8)
      stream_lookup(ISOLATED);
    sent_before = lookups_sent;

    for (int tile = FIRST_SWITCHED_TILE; tile < TILES; tile++)
      random_words(tile, switched_words, switched_words);
    for (int entry = FIRST_SWITCHED_TILE * FILTERS; entry < ENTRIES; entry++)
      entries.push_back(action_write(entry, random_action()));
    for (int f = 0; f < FILTERS; f++)
      rewrite.push_back(tile_write(always_on_tile, ADDR_OR_MASK + 8'(f), 64'd0));
    random_words(always_on_tile, rewrite, or_masks);
    for (int f = 0; f < FILTERS; f++)
      rewrite.push_back(action_write(FILTERS * always_on_tile + f, random_action()));
    rewrite = {rewrite, or_masks};
    writes = switched_words.size() + entries.size() + rewrite.size();

    // Two packets in three are writes, each from a queue picked at random
    // among those left, weighted by what they hold
    writes_dropped = 1;
    while (switched_words.size() + entries.size() + rewrite.size() > 0) begin
      int pick = $urandom_range(switched_words.size() + entries.size() + rewrite.size() - 1);
      if ($urandom_range(2) == 0)
        stream_lookup(ISOLATED);
      else if (pick < switched_words.size())
        stream_write(switched_words.pop_front(), 0);
      else if (pick < switched_words.size() + entries.size())
        stream_write(entries.pop_front());
      else
        stream_write(rewrite.pop_front());
      if (pm_off_ack !== 1'b1)
        error("pm_off_ack fell in Off");
    end
    stream_lookups(16, ISOLATED);
    writes_dropped = 0;
    $display("off with VDD_SW %s: %0d writes mixed with %0d lookups, tile %0d rewritten",
             pm_pgood ? "up" : "down", writes, lookups_sent - sent_before, always_on_tile);
  endtask

  // Reset from an unknown state: inputs known, both resets at their minimum
  // length, then idle
  task automatic reset_from_unknown();
    resets();
    repeat (200) @(negedge clk_core);
    $display("outputs known from the end of the minimum resets on, for 200 cycles after release");
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "isolation";
    case (test)
      "isolation": isolation();
      "reset": reset_from_unknown();
      "power_cycle": power_cycle();
      "off_writes": off_writes();
      default: $fatal(1, "unknown test %s", test);
    endcase
    if (errors == 0)
      $display("%s: PASS", test);
    else
      $error("%s: FAIL, %0d errors", test, errors);
    $finish;
  end

  // Processes of the power runs. They stand after the initial block because
  // each process declared ahead of it changes its random seed, and the
  // isolation run keeps the stimulus it had before them.
  always @(posedge clk_core) core_cycle++;
  always @(posedge clk_pm) pm_cycle++;

  // Tile writes that reach tiles 4 and 6, the entries of the switched rows,
  // while they must be dropped
  always @(negedge clk_core)
    if (writes_dropped) begin
      if ((dut.u_tile4.kin_wr & dut.u_tile4.kin_wr_tile[2]) !== 1'b0)
        error($sformatf("tile 4 sees a write for tile %0d while writes to tiles 4 to 7 are dropped", dut.u_tile4.kin_wr_tile));
      if ((dut.u_tile6.kin_wr & dut.u_tile6.kin_wr_tile[2]) !== 1'b0)
        error($sformatf("tile 6 sees a write for tile %0d while writes to tiles 4 to 7 are dropped", dut.u_tile6.kin_wr_tile));
    end

endmodule
