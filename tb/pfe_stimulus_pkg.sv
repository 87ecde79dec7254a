// Filter sets and keys for the Eumelanin-PFE testbench
package pfe_stimulus_pkg;
  import pfe_model_pkg::*;

  // Index set: comparator k of tile t matches slices 4t..4t+3 equal to INDEX_BASE + 16t + k
  localparam bit [15:0] INDEX_BASE = 16'h0100;

  typedef bit [511:0] packet_queue_t[$];

  // Functions with loops are kept out of line (no_inline_task). Inlined, their
  // loops are unrolled into every caller, and the bench's C++ then takes
  // several times as long to compile. Their longer loops also stay rolled
  // (unroll_disable) for the same reason.

  function automatic bit [511:0] random_key();
    /* verilator no_inline_task */
    bit [511:0] key;
    for (int word = 0; word < 16; word++)
      key[32*word +: 32] = $urandom;
    return key;
  endfunction

  // Bit 15 set in every slice, so no index comparator matches
  function automatic bit [511:0] background_key();
    /* verilator no_inline_task */
    bit [511:0] key;
    key = random_key();
    for (int s = 0; s < 32; s++)
      key[16*s + 15] = 1'b1;
    return key;
  endfunction

  function automatic bit [511:0] with_index(bit [511:0] key, int filter);
    int tile = filter / FILTERS;
    for (int r = 0; r < 4; r++)
      key[16*(4*tile + r) +: 16] = INDEX_BASE + 16'(filter);
    return key;
  endfunction

  // Only the slice that comparator f reads, so that filters of one tile with
  // different f mod 4 can match together
  function automatic bit [511:0] with_slice_index(bit [511:0] key, int filter);
    key[16*(4*(filter / FILTERS) + filter % 4) +: 16] = INDEX_BASE + 16'(filter);
    return key;
  endfunction

  // One filter per tile at most; a later filter of the same tile replaces an earlier one
  function automatic bit [511:0] index_key(int filters[$]);
    /* verilator no_inline_task */
    bit [511:0] key;
    key = background_key();
    foreach (filters[i])
      key = with_index(key, filters[i]);
    return key;
  endfunction

  function automatic comparator_t index_comparator(int tile, int k);
    comparator_t c;
    c.mask = 16'hFFFF;
    c.lo = INDEX_BASE + 16'(FILTERS * tile + k);
    c.hi = '0;
    c.select = 3'(tile);
    c.op = OP_EQUAL;
    c.invert = 1'b0;
    return c;
  endfunction

  // Filter i of every tile is term i, and ORs in the empty term 16 + i
  function automatic bit [31:0] index_or_mask(int i);
    return (32'd1 << i) | (32'd1 << (16 + i));
  endfunction

  function automatic void index_words(int tile, ref packet_queue_t words);
    /* verilator no_inline_task */
    /* verilator unroll_disable */
    for (int k = 0; k < FILTERS; k++)
      words.push_back(tile_write(tile, ADDR_COMPARATOR + 8'(k), comparator_word(index_comparator(tile, k))));
    /* verilator unroll_disable */
    for (int j = 0; j < TERMS; j++) begin
      words.push_back(tile_write(tile, ADDR_TRUE_MASK + 8'(j), (j < FILTERS) ? (64'd1 << j) : 64'd0));
      words.push_back(tile_write(tile, ADDR_COMPLEMENT_MASK + 8'(j), 64'd0));
    end
  endfunction

  // Random set for the workload
  function automatic comparator_t random_comparator();
    comparator_t c;
    bit [15:0] masks[4] = '{16'hFFFF, 16'hFFF0, 16'h0FFF, 16'h3FFC};
    c.op = 2'($urandom_range(3));
    c.select = 3'($urandom_range(7));
    c.invert = ($urandom_range(3) == 0);
    c.hi = '0;
    case (c.op)
      OP_EQUAL: begin
        c.mask = 16'd1 << $urandom_range(15);
        if ($urandom_range(1))
          c.mask |= 16'd1 << $urandom_range(15);
        c.lo = 16'($urandom) & c.mask;
        // Constants are not masked, so a bit outside the mask never matches
        if ($urandom_range(15) == 0 && c.mask != 16'hFFFF)
          c.lo |= ~c.mask & (16'd1 << $urandom_range(15));
      end
      OP_LESS, OP_GREATER: begin
        c.mask = masks[$urandom_range(3)];
        c.lo = 16'($urandom_range(16'h3000, 16'hD000)) & c.mask;
      end
      default: begin
        c.mask = 16'hFFFF;
        c.lo = 16'($urandom_range(16'h7FFF));
        c.hi = c.lo + 16'h7FFF;
        if ($urandom_range(7) == 0) begin
          c.hi = c.lo;
          c.lo = c.lo + 16'h0100;
        end
      end
    endcase
    return c;
  endfunction

  function automatic void random_term(int literals, ref bit [N_CMP-1:0] positive, ref bit [N_CMP-1:0] negative);
    positive = '0;
    negative = '0;
    while (literals > 0) begin
      int k = $urandom_range(N_CMP - 1);
      if (positive[k] || negative[k])
        continue;
      if ($urandom_range(1))
        positive[k] = 1'b1;
      else
        negative[k] = 1'b1;
      literals--;
    end
  endfunction

  // Filter f gets about 1 / (129 - f) of random keys, so winners spread over all 128
  function automatic int literals_for(int filter);
    int count = $clog2(129 - filter);
    if (count > 7)
      count = 7;
    if (count < 1)
      count = 1;
    return count;
  endfunction

  typedef int order_t[$];

  function automatic order_t shuffled(int count);
    order_t order;
    for (int i = 0; i < count; i++)
      order.push_back(i);
    order.shuffle();
    return order;
  endfunction

  function automatic void random_words(int tile, ref packet_queue_t words, ref packet_queue_t or_masks);
    /* verilator no_inline_task */
    bit [N_CMP-1:0] positive;
    bit [N_CMP-1:0] negative;
    order_t order;
    /* verilator unroll_disable */
    for (int k = 0; k < N_CMP; k++)
      words.push_back(tile_write(tile, ADDR_COMPARATOR + 8'(k), comparator_word(random_comparator())));
    /* verilator unroll_disable */
    for (int j = 0; j < TERMS; j++) begin
      if (j < FILTERS)
        random_term(literals_for(FILTERS * tile + j), positive, negative);
      else if ($urandom_range(7) == 0)
        random_term(0, positive, negative);
      else
        random_term(6 + $urandom_range(1), positive, negative);
      words.push_back(tile_write(tile, ADDR_TRUE_MASK + 8'(j), 64'(positive)));
      words.push_back(tile_write(tile, ADDR_COMPLEMENT_MASK + 8'(j), 64'(negative)));
    end
    // Every upper term is taken by one filter, so that each term mask counts
    order = shuffled(FILTERS);
    for (int f = 0; f < FILTERS; f++) begin
      bit [31:0] terms = (32'd1 << f) | (32'd1 << (FILTERS + order[f]));
      or_masks.push_back(tile_write(tile, ADDR_OR_MASK + 8'(f), 64'(terms)));
    end
  endfunction

  // Plane set: every comparator and every term in use, each filter the OR of
  // two terms of one to three literals, with constants anywhere in the range
  function automatic comparator_t sweep_comparator();
    comparator_t c;
    // Ranges twice as often, since they use both constants
    c.op = ($urandom_range(4) < 2) ? OP_RANGE : 2'($urandom_range(2));
    c.select = 3'($urandom_range(7));
    c.invert = 1'($urandom_range(1));
    c.mask = $urandom_range(1) ? 16'hFFFF : 16'($urandom) | 16'($urandom);
    c.lo = 16'($urandom);
    c.hi = 16'($urandom);
    if (c.op == OP_RANGE && c.lo > c.hi && $urandom_range(3) != 0) begin
      bit [15:0] swap = c.lo;
      c.lo = c.hi;
      c.hi = swap;
    end
    if (c.op == OP_EQUAL && $urandom_range(3) != 0)
      c.lo &= c.mask;
    return c;
  endfunction

  function automatic void sweep_terms(ref bit [N_CMP-1:0] positive[TERMS], ref bit [N_CMP-1:0] negative[TERMS]);
    /* verilator no_inline_task */
    /* verilator unroll_disable */
    for (int j = 0; j < TERMS; j++) begin
      int literals = $urandom_range(2);
      positive[j] = '0;
      negative[j] = '0;
      // Term j takes comparator j, and terms 0 to 7 also take 32 to 39
      if ($urandom_range(1))
        positive[j][j] = 1'b1;
      else
        negative[j][j] = 1'b1;
      if (j + TERMS < N_CMP) begin
        if ($urandom_range(1))
          positive[j][j + TERMS] = 1'b1;
        else
          negative[j][j + TERMS] = 1'b1;
      end
      while (literals > 0) begin
        int k = $urandom_range(N_CMP - 1);
        if (positive[j][k] || negative[j][k])
          continue;
        if ($urandom_range(1))
          positive[j][k] = 1'b1;
        else
          negative[j][k] = 1'b1;
        literals--;
      end
    end
  endfunction

  // Each slice holds a value next to a constant of one comparator that reads
  // it, taken among those of the enabled filter where it has one
  function automatic bit [511:0] sweep_key(comparator_t set[N_CMP], bit [N_CMP-1:0] used);
    /* verilator no_inline_task */
    bit [511:0] key;
    key = random_key();
    /* verilator unroll_disable */
    for (int slice = 0; slice < 32; slice++) begin
      int readers[$];
      comparator_t c;
      bit [15:0] value;
      for (int k = 0; k < N_CMP; k++)
        if (slice_of(k, set[k].select) == slice && used[k])
          readers.push_back(k);
      if (readers.size() == 0)
        for (int k = 0; k < N_CMP; k++)
          if (slice_of(k, set[k].select) == slice)
            readers.push_back(k);
      if (readers.size() == 0 || $urandom_range(7) == 0)
        continue;
      c = set[readers[$urandom_range(readers.size() - 1)]];
      case ($urandom_range(5))
        0: value = c.lo - 16'd1;
        1: value = c.lo;
        2: value = c.lo + 16'd1;
        3: value = c.hi - 16'd1;
        4: value = c.hi;
        default: value = c.hi + 16'd1;
      endcase
      key[16*slice +: 16] = (value & c.mask) | (key[16*slice +: 16] & ~c.mask);
    end
    return key;
  endfunction

  function automatic bit [63:0] random_action();
    return {$urandom, $urandom};
  endfunction

  // Bits [23:16] are the complement of the match field that the result
  // should carry, so a record that returns them as stored fails in every bit
  function automatic bit [63:0] marked_action(int filter);
    bit [63:0] action;
    action = random_action();
    action[23:16] = ~match_field(filter);
    return action;
  endfunction

endpackage
