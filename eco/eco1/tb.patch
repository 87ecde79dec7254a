--- a/tb/pfe_stimulus_pkg.sv
+++ b/tb/pfe_stimulus_pkg.sv
@@ -37,6 +37,13 @@
     return key;
   endfunction
 
+  // Only the slice that comparator f reads, so that filters of one tile with
+  // different f mod 4 can match together
+  function automatic bit [511:0] with_slice_index(bit [511:0] key, int filter);
+    key[16*(4*(filter / FILTERS) + filter % 4) +: 16] = INDEX_BASE + 16'(filter);
+    return key;
+  endfunction
+
   // One filter per tile at most; a later filter of the same tile replaces an earlier one
   function automatic bit [511:0] index_key(int filters[$]);
     /* verilator no_inline_task */
@@ -262,4 +269,13 @@
     return {$urandom, $urandom};
   endfunction
 
+  // Bits [23:16] are the complement of the match field that the result
+  // should carry, so a record that returns them as stored fails in every bit
+  function automatic bit [63:0] marked_action(int filter);
+    bit [63:0] action;
+    action = random_action();
+    action[23:16] = ~match_field(filter);
+    return action;
+  endfunction
+
 endpackage
--- a/tb/pfe_tb.sv
+++ b/tb/pfe_tb.sv
@@ -351,7 +351,8 @@
 
   // Outputs in the middle of each clk_core cycle
   function automatic string describe(bit [63:0] action, int filter);
-    return (filter < 0) ? $sformatf("%h (default)", action) : $sformatf("%h (filter %0d)", action, filter);
+    return (filter < 0) ? $sformatf("%h (default, match field %h)", action, action[23:16])
+                        : $sformatf("%h (filter %0d, match field %h)", action, filter, action[23:16]);
   endfunction
 
   function automatic void check_action(expected_t entry, bit [63:0] action);
@@ -365,9 +366,13 @@
     else
       good = live;
     if (!good)
-      fail($sformatf("tag %h accepted at edge %0d: action %h, expected %s%s", entry.tag, entry.accepted, action,
+      fail($sformatf("tag %h accepted at edge %0d: action %h (match field %h), expected %s%s", entry.tag, entry.accepted,
+                     action, action[23:16],
                      entry.isolated_only ? describe(entry.isolated, entry.isolated_filter) : describe(entry.live, entry.live_filter),
                      entry.either ? {" with all tiles live, or ", describe(entry.isolated, entry.isolated_filter), " with tiles 4 to 7 isolated"} : ""));
+    if (entry.isolated_only && action[23] && action[22:16] >= 7'(FILTERS * FIRST_SWITCHED_TILE))
+      fail($sformatf("tag %h accepted at edge %0d: filter %0d of a switched tile reported while tiles 4 to 7 are off",
+                     entry.tag, entry.accepted, action[22:16]));
     if (entry.either && entry.live != entry.isolated) begin
       if (isolated)
         isolated_seen[entry.window] = 1'b1;
@@ -740,8 +745,8 @@
     for (int t = 0; t < TILES; t++)
       index_words(t, words);
     for (int f = 0; f < ENTRIES; f++)
-      words.push_back(action_write(f, random_action()));
-    words.push_back(default_write(random_action()));
+      words.push_back(action_write(f, marked_action(f)));
+    words.push_back(default_write(marked_action(-1)));
     configure_all(words);
     reload_or_masks();
   endtask
@@ -1077,10 +1082,90 @@
       configure(tile_write(tile, ADDR_COMPARATOR + 8'(i), comparator_word(index_comparator(tile, i))));
       lookup(old_key);
     end
+
+    match_field_cases();
     drain();
   endtask
 
   //--------------------------------------------------------------------------
+  // Match field in bits [23:16] of the result, over the index set
+
+  // Filter `lowest` of tile t and up to three higher filters of the same
+  // tile, one for each other residue mod 4
+  function automatic bit [511:0] tile_filters_key(bit [511:0] key, int tile, int lowest);
+    /* verilator no_inline_task */
+    key = with_slice_index(key, FILTERS * tile + lowest);
+    for (int step = 1; step < 4; step++) begin
+      int f = lowest + step + 4 * $urandom_range(3);
+      if (f < FILTERS)
+        key = with_slice_index(key, FILTERS * tile + f);
+    end
+    return key;
+  endfunction
+
+  // Filter `low` enabled and disabled between lookups of a key that filter
+  // `high` (or none, for -1) matches too, with no idle cycle anywhere
+  task automatic toggle_case(int low, int high);
+    int tile = low / FILTERS;
+    bit [7:0] address = ADDR_OR_MASK + 8'(low % FILTERS);
+    bit [511:0] key = with_slice_index(background_key(), low);
+    bit [63:0] enable = 64'(index_or_mask(low % FILTERS));
+    if (high >= 0)
+      key = with_slice_index(key, high);
+    configure(tile_write(tile, address, 64'd0));
+    lookup(key);
+    configure(tile_write(tile, address, enable));
+    lookup(key);
+    configure(tile_write(tile, address, 64'd0));
+    lookup(key);
+    lookup(key);
+    configure(tile_write(tile, address, enable));
+    configure(tile_write(tile, address, 64'd0));
+    lookup(key);
+    configure(tile_write(tile, address, enable));
+    lookup(key);
+    lookup(key);
+  endtask
+
+  task automatic match_field_cases();
+    configure(default_write(marked_action(-1)));
+    for (int f = 0; f < ENTRIES; f++)
+      configure(action_write(f, marked_action(f)));
+
+    // Filters 0 and 127, and no match
+    lookup(index_key('{0}));
+    lookup(index_key('{127}));
+    lookup(index_key('{0, 127}));
+    lookup(index_key('{127, 64, 5}));
+    lookup(background_key());
+    lookup(index_key('{127}));
+    lookup(background_key());
+    lookup(index_key('{0}));
+
+    // The lowest matching filter of each tile, with higher ones of the same tile
+    for (int t = 0; t < TILES; t++)
+      for (int lowest = 0; lowest < FILTERS; lowest++)
+        lookup(tile_filters_key(background_key(), t, lowest));
+
+    // Several filters across tiles
+    repeat (64) begin
+      bit [511:0] key = background_key();
+      for (int t = 0; t < TILES; t++)
+        if ($urandom_range(1))
+          key = tile_filters_key(key, t, $urandom_range(FILTERS - 1));
+      lookup(key);
+    end
+
+    // Enabled and disabled by configuration packets, back to back
+    toggle_case(0, 127);
+    toggle_case(127, -1);
+    toggle_case(33, 46);
+    toggle_case(64, 65);
+    toggle_case(5, 100);
+    toggle_case(90, -1);
+  endtask
+
+  //--------------------------------------------------------------------------
   // Planes: one filter enabled at a time over a set that uses every comparator
   // and term of its tile, with keys next to the comparators' constants
   localparam int PLANE_ROUNDS = 3;
@@ -1252,6 +1337,46 @@
       lookup(index_key('{f}));
   endtask
 
+  // Another filter in each key, and no match in every fifth
+  function automatic bit [511:0] rotating_key(int n);
+    return (n % 5 == 4) ? background_key() : index_key('{(37 * n + 11) % ENTRIES});
+  endfunction
+
+  // Match field through a core reset: a lookup of another filter in every
+  // cycle until the reset is sampled, so that the two results still due leave
+  // with their own fields. After the reset the OR masks are clear, so the
+  // first lookup that can match follows the OR-mask write at R+7.
+  task automatic match_field_reset_case(bit write_first);
+    longint since = reset_edge;
+    int n = 0;
+    bit [511:0] key = index_key('{3, 77});
+    for (; n < LATENCY + 2; n++)
+      lookup(rotating_key(n));
+    core_reset_pulse(phase_ns(write_first ? 4 : 7, 10), phase_ns(write_first ? 2 : 6, 10));
+    while (!core_reset_sampled || reset_edge == since) begin
+      lookup(rotating_key(n));
+      n++;
+    end
+    await_release(since);
+    while (next_edge() < release_edge + OPEN_AFTER_RESET)
+      lookup(key);
+    if (write_first) begin
+      configure(tile_write(0, ADDR_OR_MASK + 8'd3, 64'(index_or_mask(3))));
+      lookup(key);
+    end else begin
+      lookup(key);
+      configure(tile_write(0, ADDR_OR_MASK + 8'd3, 64'(index_or_mask(3))));
+      lookup(key);
+    end
+    configure(default_write(marked_action(-1)));
+    lookup(background_key());
+    lookup(key);
+    resend_uncertain();
+    reload_or_masks();
+    lookup(key);
+    lookup(index_key('{77}));
+  endtask
+
   task automatic test_core_reset();
     load_index_set();
     for (int f = 0; f < ENTRIES; f += 9)
@@ -1266,6 +1391,8 @@
     core_reset_case(2, RESET_EDGES + 1);
     for (int kind = 0; kind < 3; kind++)
       carried_write_case(kind);
+    match_field_reset_case(1'b0);
+    match_field_reset_case(1'b1);
     drain();
   endtask
 
@@ -1402,6 +1529,24 @@
     await_live();
   endtask
 
+  // Tiles 4 to 7 off: their filters are never reported, alone, together or
+  // beside a filter of tiles 0 to 3, and an OR-mask write to them is dropped
+  task automatic switched_off_lookups();
+    for (int t = FIRST_SWITCHED_TILE; t < TILES; t++) begin
+      int row = t - FIRST_SWITCHED_TILE;
+      lookup(index_key('{FILTERS * t}));
+      lookup(index_key('{FILTERS * t + 15}));
+      lookup(index_key('{FILTERS * t + 15, FILTERS * row + 15}));
+      lookup(index_key('{FILTERS * t, FILTERS * row + 9}));
+    end
+    lookup(index_key('{64, 80, 96, 112}));
+    lookup(index_key('{63, 64, 127}));
+    lookup(index_key('{127}));
+    configure(tile_write(7, ADDR_OR_MASK + 8'd15, 64'(index_or_mask(15))));
+    lookup(index_key('{127}));
+    lookup(index_key('{0, 127}));
+  endtask
+
   task automatic test_power();
     comparator_t stale = index_comparator(4, 6);
     load_index_set();
@@ -1410,6 +1555,7 @@
 
     // By pm_off_req
     power_down(1'b0);
+    switched_off_lookups();
     traffic(20);
     stale.lo = stale.lo ^ 16'h0F00;
     configure(tile_write(4, ADDR_COMPARATOR + 8'd6, comparator_word(stale)));
@@ -1896,6 +2042,7 @@
     march_after_core_reset();
     for (int variant = 0; variant < 4; variant++)
       core_reset_case(variant, 1);
+    match_field_reset_case(1'b1);
 
     // Power sequencer reset
     switched_pool();
@@ -1909,6 +2056,19 @@
       reload_switched();
       traffic(20);
     end
+
+    // First lookups after rst_pm_n ends: tiles 0 to 3 keep their filters,
+    // and filter 64 shows only with the switched tiles back on and reloaded
+    pm_reset_held(RESET_EDGES);
+    lookup_now(index_key('{9, 64}));
+    lookup(index_key('{64, 127}));
+    lookup(index_key('{63, 64}));
+    expect_ack(1'b0, ack_bound, "the end of rst_pm_n");
+    await_live();
+    reload_switched();
+    reload_filter(127);
+    lookup(index_key('{64, 127}));
+    traffic(20);
     drain();
   endtask
 
