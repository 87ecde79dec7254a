// Reference model of the Eumelanin-PFE filter function
package pfe_model_pkg;

  localparam int TILES = 8;
  localparam int N_CMP = 40;
  localparam int TERMS = 32;
  localparam int FILTERS = 16;
  localparam int ENTRIES = 128;
  localparam int FIRST_SWITCHED_TILE = 4;

  // Configuration targets
  localparam bit [3:0] TARGET_TILE = 4'd1;
  localparam bit [3:0] TARGET_ACTION = 4'd2;
  localparam bit [3:0] TARGET_DEFAULT = 4'd3;

  // Tile word addresses
  localparam bit [7:0] ADDR_COMPARATOR = 8'h00;
  localparam bit [7:0] ADDR_TRUE_MASK = 8'h40;
  localparam bit [7:0] ADDR_COMPLEMENT_MASK = 8'h60;
  localparam bit [7:0] ADDR_OR_MASK = 8'h80;

  // Comparator operations
  localparam bit [1:0] OP_EQUAL = 2'd0;
  localparam bit [1:0] OP_LESS = 2'd1;
  localparam bit [1:0] OP_GREATER = 2'd2;
  localparam bit [1:0] OP_RANGE = 2'd3;

  typedef struct packed {
    bit        invert;
    bit [1:0]  op;
    bit [2:0]  select;
    bit [15:0] hi;
    bit [15:0] lo;
    bit [15:0] mask;
  } comparator_t;

  typedef bit [N_CMP-1:0] literal_mask_t;

  // Packet encoding
  function automatic bit [63:0] comparator_word(comparator_t c);
    bit [63:0] word;
    word[15:0] = c.mask;
    word[31:16] = c.lo;
    word[47:32] = c.hi;
    word[50:48] = c.select;
    word[53:52] = c.op;
    word[56] = c.invert;
    return word;
  endfunction

  // The packet builders are kept out of line (no_inline_task) because the
  // bench calls them from about two hundred places in one process, and
  // inlined they made a third of that process's C++.
  function automatic bit [511:0] config_packet(bit [3:0] target, bit [2:0] tile, bit [7:0] address, bit [63:0] data);
    /* verilator no_inline_task */
    bit [511:0] packet;
    packet[63:0] = data;
    packet[71:64] = address;
    packet[74:72] = tile;
    packet[79:76] = target;
    return packet;
  endfunction

  function automatic bit [511:0] tile_write(int tile, bit [7:0] address, bit [63:0] data);
    /* verilator no_inline_task */
    return config_packet(TARGET_TILE, 3'(tile), address, data);
  endfunction

  function automatic bit [511:0] action_write(int entry, bit [63:0] data);
    /* verilator no_inline_task */
    return config_packet(TARGET_ACTION, 3'd0, 8'(entry), data);
  endfunction

  function automatic bit [511:0] default_write(bit [63:0] data);
    /* verilator no_inline_task */
    return config_packet(TARGET_DEFAULT, 3'd0, 8'd0, data);
  endfunction

  function automatic bit [15:0] key_slice(bit [511:0] key, int slice);
    return key[16*slice +: 16];
  endfunction

  function automatic int slice_of(int comparator, bit [2:0] select);
    return (comparator % 4) + 4 * int'(select);
  endfunction

  // Match field of a result
  function automatic bit [7:0] match_field(int filter);
    return (filter < 0) ? 8'h00 : {1'b1, 7'(filter)};
  endfunction

  function automatic bit compare(comparator_t c, bit [15:0] slice);
    bit [15:0] x;
    bit test;
    x = slice & c.mask;
    case (c.op)
      OP_EQUAL: test = (x == c.lo);
      OP_LESS: test = (x < c.lo);
      OP_GREATER: test = (x > c.lo);
      default: test = (x >= c.lo) && (x <= c.hi);
    endcase
    return test ^ c.invert;
  endfunction

  class pfe_model;
    comparator_t comparator[TILES][N_CMP];
    literal_mask_t true_mask[TILES][TERMS];
    literal_mask_t complement_mask[TILES][TERMS];
    bit [31:0] or_mask[TILES][FILTERS];
    bit [63:0] action[ENTRIES];
    bit [63:0] default_action;

    // Words written since power-up; the registers that no reset clears start unknown
    bit comparator_known[TILES][N_CMP];
    bit true_known[TILES][TERMS];
    bit complement_known[TILES][TERMS];
    bit action_known[ENTRIES];
    bit unknown_tile[TILES];
    bit unknown_stale = 1;

    function new();
      power_up();
    endfunction

    function void power_up();
      foreach (comparator_known[t, k]) comparator_known[t][k] = 0;
      foreach (true_known[t, j]) begin
        true_known[t][j] = 0;
        complement_known[t][j] = 0;
      end
      foreach (action_known[e]) action_known[e] = 0;
      reset_core();
    endfunction

    // Resets
    function void reset_core();
      unknown_stale = 1;
      foreach (or_mask[t, f]) or_mask[t][f] = '0;
      default_action = '0;
    endfunction

    function void reset_switched();
      unknown_stale = 1;
      for (int t = FIRST_SWITCHED_TILE; t < TILES; t++)
        for (int f = 0; f < FILTERS; f++)
          or_mask[t][f] = '0;
    endfunction

    // The March leaves zeros; an interrupted one leaves the table unknown
    function void march_done();
      foreach (action[e]) begin
        action[e] = '0;
        action_known[e] = 1;
      end
    endfunction

    function void march_interrupted();
      foreach (action_known[e]) action_known[e] = 0;
    endfunction

    // Returns 1 when the packet changed a register
    function bit write(bit [511:0] packet, bit switched_writable = 1);
      bit [3:0] target;
      bit [2:0] tile;
      bit [7:0] address;
      bit [63:0] data;
      target = packet[79:76];
      tile = packet[74:72];
      address = packet[71:64];
      data = packet[63:0];
      case (target)
        TARGET_ACTION: begin
          action[address[6:0]] = data;
          action_known[address[6:0]] = 1;
          return 1;
        end
        TARGET_DEFAULT: begin
          default_action = data;
          return 1;
        end
        TARGET_TILE: begin
          if (tile >= FIRST_SWITCHED_TILE && !switched_writable)
            return 0;
          return write_tile(tile, address, data);
        end
        default: return 0;
      endcase
    endfunction

    function bit write_tile(int tile, bit [7:0] address, bit [63:0] data);
      unknown_stale = 1;
      if (address < 8'h40) begin
        if (address >= N_CMP)
          return 0;
        comparator[tile][address].mask = data[15:0];
        comparator[tile][address].lo = data[31:16];
        comparator[tile][address].hi = data[47:32];
        comparator[tile][address].select = data[50:48];
        comparator[tile][address].op = data[53:52];
        comparator[tile][address].invert = data[56];
        comparator_known[tile][address] = 1;
        return 1;
      end
      if (address < 8'h60) begin
        true_mask[tile][address - 8'h40] = data[N_CMP-1:0];
        true_known[tile][address - 8'h40] = 1;
        return 1;
      end
      if (address < 8'h80) begin
        complement_mask[tile][address - 8'h60] = data[N_CMP-1:0];
        complement_known[tile][address - 8'h60] = 1;
        return 1;
      end
      if (address < 8'h90) begin
        or_mask[tile][address - 8'h80] = data[31:0];
        return 1;
      end
      return 0;
    endfunction

    // Evaluation
    function literal_mask_t comparator_bits(int tile, bit [511:0] key);
      literal_mask_t bits;
      for (int k = 0; k < N_CMP; k++)
        bits[k] = compare(comparator[tile][k], key_slice(key, slice_of(k, comparator[tile][k].select)));
      return bits;
    endfunction

    function bit [TERMS-1:0] term_bits(int tile, bit [511:0] key);
      literal_mask_t bits;
      bit [TERMS-1:0] terms;
      bits = comparator_bits(tile, key);
      for (int j = 0; j < TERMS; j++) begin
        literal_mask_t positive = true_mask[tile][j];
        literal_mask_t negative = complement_mask[tile][j];
        terms[j] = (positive != 0 || negative != 0)
                   && ((bits & positive) == positive)
                   && ((~bits & negative) == negative);
      end
      return terms;
    endfunction

    function bit [FILTERS-1:0] tile_match(int tile, bit [511:0] key);
      bit [TERMS-1:0] terms;
      bit [FILTERS-1:0] filters;
      terms = term_bits(tile, key);
      for (int f = 0; f < FILTERS; f++)
        filters[f] = |(terms & or_mask[tile][f]);
      return filters;
    endfunction

    // Isolated: tiles 4 to 7 contribute nothing
    function bit [127:0] match(bit [511:0] key, bit isolated = 0);
      bit [127:0] vector = '0;
      for (int t = 0; t < TILES; t++)
        if (!(isolated && t >= FIRST_SWITCHED_TILE))
          vector[16*t +: 16] = tile_match(t, key);
      return vector;
    endfunction

    function int winner(bit [127:0] vector);
      for (int f = 0; f < ENTRIES; f++)
        if (vector[f])
          return f;
      return -1;
    endfunction

    // The stored bits [23:16] of an entry or the default are not returned
    function bit [63:0] result_of(int filter);
      bit [63:0] result;
      result = (filter < 0) ? default_action : action[filter];
      result[23:16] = match_field(filter);
      return result;
    endfunction

    function bit [63:0] lookup(bit [511:0] key, bit isolated = 0);
      return result_of(winner(match(key, isolated)));
    endfunction

    // A lookup whose result rests on a word that was never written. The
    // loops stay rolled (unroll_disable) because unrolled they made
    // 270,000 lines of C++ and most of the bench's build time.
    function bit tile_unknown(int tile);
      /* verilator unroll_disable */
      for (int f = 0; f < FILTERS; f++) begin
        /* verilator unroll_disable */
        for (int j = 0; j < TERMS; j++) begin
          if (!or_mask[tile][f][j])
            continue;
          if (!true_known[tile][j] || !complement_known[tile][j])
            return 1;
          for (int k = 0; k < N_CMP; k++)
            if ((true_mask[tile][j][k] || complement_mask[tile][j][k]) && !comparator_known[tile][k])
              return 1;
        end
      end
      return 0;
    endfunction

    function bit rests_on_unknown(bit [127:0] vector, bit isolated = 0);
      int filter;
      if (unknown_stale) begin
        for (int t = 0; t < TILES; t++)
          unknown_tile[t] = tile_unknown(t);
        unknown_stale = 0;
      end
      for (int t = 0; t < TILES; t++)
        if (unknown_tile[t] && !(isolated && t >= FIRST_SWITCHED_TILE))
          return 1;
      filter = winner(vector);
      return filter >= 0 && !action_known[filter];
    endfunction
  endclass

endpackage
