module scc_lookup (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        core_drain,
  input  logic        scan_en,
  input  logic        ctrl_parity_en,

  input  logic        xbar_req_valid,
  output logic        xbar_req_ready,
  input  logic [39:7] xbar_req_addr,
  input  logic [2:0]  xbar_req_op,
  input  logic [3:0]  xbar_req_sector,
  input  logic [1:0]  xbar_req_scope,

  output logic        bank_lk_valid,
  output logic        bank_lk_hit,
  output logic        bank_lk_retry,
  output logic [7:0]  bank_lk_set,
  output logic [2:0]  bank_lk_way,

  output logic        match_valid,
  output logic [7:0]  match_set,
  output logic [24:0] match_tag,
  input  logic        match_line,
  input  logic [7:0]  match_ways,
  input  logic        free_valid,
  input  logic [5:0]  free_index,
  input  logic        free_many,

  output logic        alloc_valid,
  output logic [5:0]  alloc_index,
  output logic [32:0] alloc_line,
  output logic [2:0]  alloc_way,
  output logic [3:0]  alloc_mask,
  output logic [1:0]  alloc_scope,
  output logic        alloc_epoch,
  input  logic [3:0]  scope_epoch,

  input  logic        walk_op_valid,
  input  logic [7:0]  walk_op_set,
  input  logic [7:0]  walk_op_ways,
  input  logic        walk_op_release,
  input  logic [1:0]  walk_op_scope,
  output logic        walk_op_taken,
  output logic        walk_result_valid,
  output logic [7:0]  walk_result_set,
  output logic [7:0]  walk_result_ways,

  input  logic        clearing,
  input  logic [6:0]  clear_index,
  output logic        state_write_valid,
  output logic [7:0]  state_write_set,
  output logic [63:0] state_write_data,

  output logic        ev_lookup,
  output logic        ev_hit,
  output logic        ev_retry,
  output logic        ev_parity,
  output logic        ev_reserved_op
);

  localparam logic [2:0] OP_READ = 3'd0;
  localparam logic [2:0] OP_WRITE = 3'd1;

  function automatic logic [7:0] lowest_way(input logic [7:0] ways);
    logic [7:0] below;
    below[0] = 1'b0;
    for (int w = 1; w < 8; w++) begin
      below[w] = below[w-1] | ways[w-1];
    end
    return ways & ~below;
  endfunction

  function automatic logic [2:0] way_number(input logic [7:0] ways);
    logic [2:0] number;
    number = 3'd0;
    for (int w = 0; w < 8; w++) begin
      if (ways[w]) begin
        number = number | 3'(w);
      end
    end
    return number;
  endfunction

  function automatic int pair_index(input int first, input int second);
    return 7 * first - first * (first - 1) / 2 + second - first - 1;
  endfunction

  // stage A
  logic        a_valid;
  logic        a_walker;
  logic [2:0]  a_op;
  logic [24:0] a_tag;
  logic [7:0]  a_set;
  logic [3:0]  a_sector;
  logic [7:0]  a_ways;
  logic        a_release;
  logic [1:0]  a_scope;
  logic        a_fill;

  // stage T
  logic        t_valid;
  logic        t_walker;
  logic [2:0]  t_op;
  logic [24:0] t_tag;
  logic [7:0]  t_set;
  logic [3:0]  t_sector;
  logic [7:0]  t_ways;
  logic        t_release;
  logic [1:0]  t_scope;
  logic        t_clk;

  // stage U
  logic        u_valid;
  logic        u_walker;
  logic [2:0]  u_op;
  logic [24:0] u_tag;
  logic [7:0]  u_set;
  logic [3:0]  u_sector;
  logic [7:0]  u_ways;
  logic        u_release;
  logic [1:0]  u_scope;
  logic [63:0] u_state;
  logic [27:0] u_age_order;
  logic [7:0]  u_age_at_pivot;
  logic [7:0]  u_age_at_counter;
  logic        u_same_set_previous;
  logic        u_same_line_previous;
  logic        u_cover_line;
  logic [7:0]  u_cover_ways;
  logic        u_clk;

  // left by the op that was in U one cycle earlier
  logic        history_valid;
  logic [7:0]  history_set;
  logic [63:0] history_data;
  logic        install_valid;
  logic [7:0]  install_ways;
  logic [24:0] install_tag;
  logic [7:0]  alloc_ways;
  logic [7:0]  fill_counter;
  logic        reserved_crossbar;
  logic        reserved_walker;
  logic        reserve_waiting;
  logic        result_clk;

  // arbiter
  // the walker is given a slot by closing the crossbar port for it one cycle ahead, so that
  // xbar_req_valid only loads the ready flop and the stage A registers
  logic        ready_q;
  logic        xbar_accept;
  logic        tag_write_slot;
  logic [1:0]  walker_wait;
  logic [1:0]  walker_wait_next;
  logic        walker_turn;
  logic        walker_slot;

  assign xbar_req_ready = ready_q & ~core_drain;
  assign xbar_accept = xbar_req_valid & xbar_req_ready;

  // the op accepted while a FILL is in T would read the tag macros at the edge the FILL writes one, so that slot stays empty
  assign tag_write_slot = t_valid & ~t_walker & (t_op[2:1] == 2'b01);
  assign walk_op_taken = walk_op_valid & ~ready_q & ~tag_write_slot & ~core_drain;

  // walker share
  always_comb begin
    if (walk_op_valid & ~walk_op_taken) begin
      walker_wait_next = (walker_wait == 2'd3) ? 2'd3 : walker_wait + 2'd1;
    end else begin
      walker_wait_next = 2'd0;
    end
  end

  assign walker_turn = walker_wait_next == 2'd3;

  // the next slot goes to the walker on its turn, or when the crossbar is idle now
  assign walker_slot = walk_op_valid & (walker_turn | ~xbar_req_valid);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ready_q <= 1'b0;
      walker_wait <= 2'd0;
    end else begin
      ready_q <= ~clearing & ~a_fill & ~walker_slot;
      walker_wait <= walker_wait_next;
    end
  end

  // stage A registers, on the free-running clock because they capture the ports
  always_ff @(posedge clk) begin
    if (core_rst) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= xbar_accept | walk_op_taken;
    end
  end

  always_ff @(posedge clk) begin
    a_walker <= ~ready_q;
    a_op <= xbar_req_op;
    a_tag <= xbar_req_addr[39:15];
    a_sector <= xbar_req_sector;
    a_ways <= walk_op_ways;
    a_release <= walk_op_release;
    if (ready_q) begin
      a_set <= xbar_req_addr[14:7];
      a_scope <= xbar_req_scope;
    end else begin
      a_set <= walk_op_set;
      a_scope <= walk_op_scope;
    end
  end

  assign a_fill = a_valid & ~a_walker & (a_op[2:1] == 2'b01);

  // tag macros
  logic [7:0]       tag_write_enable;
  logic [33:0]      tag_write_data;
  logic [7:0]       tag_address;
  logic [7:0][7:0]  way_age;
  logic [7:0]       tag_match;
  logic [7:0]       parity_error;
  logic [7:0][24:0] way_tag;

  assign tag_address = a_valid ? a_set : u_set;
  assign tag_write_data = {^{fill_counter, u_tag}, fill_counter, u_tag};

  for (genvar w = 0; w < 8; w++) begin : way
    scc_tag_way tag_way (
      .clk(clk),
      .scan_en(scan_en),
      .read_enable(a_valid),
      .write_enable(tag_write_enable[w]),
      .address(tag_address),
      .write_data(tag_write_data),
      .compare_valid(t_valid),
      .compare_tag(t_tag),
      .age(way_age[w]),
      .tag_match(tag_match[w]),
      .parity_error(parity_error[w]),
      .tag(way_tag[w])
    );
  end

  // state macros, even and odd sets
  logic [1:0]       state_read_enable;
  logic [1:0]       state_write_enable;
  logic [6:0]       state_write_address;
  logic [63:0]      state_write_word;
  logic [1:0][63:0] state_read_data;
  logic             state_write_now;
  logic [63:0]      new_state;

  assign state_write_address = clearing ? clear_index : u_set[7:1];
  assign state_write_word = clearing ? 64'd0 : new_state;

  for (genvar m = 0; m < 2; m++) begin : state_bank
    assign state_read_enable[m] = a_valid & (a_set[0] == 1'(m));
    assign state_write_enable[m] = clearing | (state_write_now & (u_set[0] == 1'(m)));

    scc_state_ram state_ram (
      .clk(clk),
      .read_enable(state_read_enable[m]),
      .read_address(a_set[7:1]),
      .read_data(state_read_data[m]),
      .write_enable(state_write_enable[m]),
      .write_address(state_write_address),
      .write_data(state_write_word)
    );
  end

  // stage T registers
  scc_clock_gate t_gate (
    .clk(clk),
    .enable(a_valid),
    .test_enable(scan_en),
    .gated_clk(t_clk)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      t_valid <= 1'b0;
    end else begin
      t_valid <= a_valid & ~core_drain;
    end
  end

  always_ff @(posedge t_clk) begin
    t_walker <= a_walker;
    t_op <= a_op;
    t_tag <= a_tag;
    t_set <= a_set;
    t_sector <= a_sector;
    t_ways <= a_ways;
    t_release <= a_release;
    t_scope <= a_scope;
  end

  assign match_valid = t_valid;
  assign match_set = t_set;
  assign match_tag = t_tag;

  // the macro returns the old word when read at the edge of a write, so that write is merged here and the write of the op ahead in U
  logic [63:0] t_state_read;
  logic [63:0] t_state;

  assign t_state_read = t_set[0] ? state_read_data[1] : state_read_data[0];
  assign t_state = (history_valid & (history_set == t_set)) ? history_data : t_state_read;

  // relation to the op now in U and to the allocation made one cycle ago
  logic       t_same_set_previous;
  logic       t_same_line_previous;
  logic       t_cover_set;
  logic       t_cover_line;
  logic [7:0] t_cover_ways;

  assign t_same_set_previous = t_set == u_set;
  assign t_same_line_previous = t_same_set_previous & (t_tag == u_tag);
  assign t_cover_set = alloc_valid & (alloc_line[7:0] == t_set);
  assign t_cover_line = t_cover_set & (alloc_line[32:8] == t_tag);
  assign t_cover_ways = t_cover_set ? alloc_ways : 8'd0;

  // stamp order, with the oldest stamp at the pivot just past the fill counter
  logic [7:0]  pivot;
  logic [7:0]  below_pivot;
  logic [7:0]  t_age_at_pivot;
  logic [7:0]  t_age_at_counter;
  logic [27:0] t_age_order;

  assign pivot = fill_counter + 8'd1;

  for (genvar i = 0; i < 8; i++) begin : stamp
    assign below_pivot[i] = way_age[i] < pivot;
    assign t_age_at_pivot[i] = way_age[i] == pivot;
    assign t_age_at_counter[i] = way_age[i] == fill_counter;
    for (genvar j = i + 1; j < 8; j++) begin : pair
      assign t_age_order[pair_index(i, j)] = ~((way_age[j] < way_age[i]) ^ below_pivot[j] ^ below_pivot[i]);
    end
  end

  // stage U registers
  scc_clock_gate u_gate (
    .clk(clk),
    .enable(t_valid),
    .test_enable(scan_en),
    .gated_clk(u_clk)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      u_valid <= 1'b0;
    end else begin
      u_valid <= t_valid & ~core_drain;
    end
  end

  always_ff @(posedge u_clk) begin
    u_walker <= t_walker;
    u_op <= t_op;
    u_tag <= t_tag;
    u_set <= t_set;
    u_sector <= t_sector;
    u_ways <= t_ways;
    u_release <= t_release;
    u_scope <= t_scope;
    u_state <= t_state;
    u_age_order <= t_age_order;
    u_age_at_pivot <= t_age_at_pivot;
    u_age_at_counter <= t_age_at_counter;
    u_same_set_previous <= t_same_set_previous;
    u_same_line_previous <= t_same_line_previous;
    u_cover_line <= t_cover_line;
    u_cover_ways <= t_cover_ways;
  end

  // op kind
  logic live;
  logic crossbar;
  logic is_read;
  logic is_write;
  logic is_fill;
  logic is_reserved;

  assign live = u_valid & ~core_drain;
  assign crossbar = ~u_walker;
  assign is_read = crossbar & (u_op == OP_READ);
  assign is_write = crossbar & (u_op == OP_WRITE);
  assign is_fill = crossbar & (u_op[2:1] == 2'b01);
  assign is_reserved = crossbar & u_op[2];

  // state merged with the write of the op ahead
  logic [63:0]     state;
  logic [7:0]      way_valid;
  logic [7:0]      way_remote;
  logic [7:0][3:0] way_dirty;
  logic [7:0][1:0] way_scope;
  logic [7:0]      way_dirty_any;
  logic [7:0]      scope_match;

  assign state = (history_valid & u_same_set_previous) ? history_data : u_state;

  for (genvar w = 0; w < 8; w++) begin : fields
    assign way_valid[w] = state[8*w];
    assign way_remote[w] = state[8*w+1];
    assign way_dirty[w] = state[8*w+2 +: 4];
    assign way_scope[w] = state[8*w+6 +: 2];
    assign way_dirty_any[w] = |way_dirty[w];
    assign scope_match[w] = way_scope[w] == u_scope;
  end

  // hit, with the line the op ahead installed after this op read the tags
  logic [7:0] installed_here;
  logic [7:0] allocated_here;
  logic [7:0] tag_equal;
  logic [7:0] tag_bad;
  logic [7:0] hit_ways;
  logic       hit;

  assign installed_here = (install_valid & u_same_set_previous) ? install_ways : 8'd0;
  assign allocated_here = (alloc_valid & u_same_set_previous) ? alloc_ways : 8'd0;
  assign tag_equal = (tag_match & ~installed_here) | (installed_here & {8{u_same_line_previous}});
  assign tag_bad = {8{ctrl_parity_en}} & parity_error & ~installed_here;
  assign hit_ways = way_valid & tag_equal & ~tag_bad;
  assign hit = |hit_ways;

  // writebacks without response, including the two allocations the tracker match missed
  logic [7:0] busy;
  logic       pending;
  logic       crossbar_entry;
  logic       walker_entry;

  assign busy = match_ways | u_cover_ways | allocated_here;

  // the line the op ahead allocated sits in a way this op read, so this op's own compare on that way gives the line match
  assign pending = match_line | u_cover_line | (|(allocated_here & tag_match));

  // the side refused first holds one entry back from the other
  assign crossbar_entry = free_valid & (~reserved_walker | free_many);
  assign walker_entry = free_valid & (~reserved_crossbar | free_many);

  // write
  logic write_hit;
  logic write_writeback;
  logic write_blocked;
  logic write_refused;
  logic write_done;

  assign write_hit = is_write & hit;
  assign write_writeback = write_hit & (|(hit_ways & way_dirty_any & ~scope_match)) & (u_sector != 4'd0);
  assign write_blocked = |(hit_ways & busy);
  assign write_refused = write_writeback & (write_blocked | ~crossbar_entry);
  assign write_done = write_hit & ~write_refused;

  // fill victim
  logic            fill_open;
  logic [7:0]      invalid_ways;
  logic [7:0]      clean_ways;
  logic [7:0]      dirty_ways;
  logic [7:0]      aged_ways;
  logic [7:0][7:0] older;
  logic [7:0]      oldest_way;
  logic [7:0]      victim;
  logic            install;
  logic            evict_held;
  logic            evict_wanted;
  logic            evict;

  assign fill_open = is_fill & ~hit & ~pending;
  assign invalid_ways = ~way_valid & ~busy;
  assign evict_held = |(~way_valid & busy);
  assign clean_ways = way_valid & ~way_dirty_any & ~busy;
  assign dirty_ways = way_valid & way_dirty_any & ~busy;
  assign aged_ways = (|clean_ways) ? clean_ways : dirty_ways;

  // the install of the op ahead moves the counter by one and makes its way second youngest
  for (genvar i = 0; i < 8; i++) begin : order_row
    for (genvar j = 0; j < 8; j++) begin : order_column
      if (i == j) begin : self
        assign older[i][j] = 1'b1;
      end else begin : other
        localparam bit FIRST = i < j;
        localparam int PAIR = FIRST ? pair_index(i, j) : pair_index(j, i);
        logic stored;
        assign stored = FIRST ? u_age_order[PAIR] : ~u_age_order[PAIR];
        always_comb begin
          if (installed_here[i]) begin
            older[i][j] = u_age_at_pivot[j] | (u_age_at_counter[j] & FIRST);
          end else if (installed_here[j]) begin
            older[i][j] = ~u_age_at_pivot[i] & (~u_age_at_counter[i] | FIRST);
          end else if (install_valid & u_age_at_pivot[i]) begin
            older[i][j] = u_age_at_pivot[j] & stored;
          end else if (install_valid) begin
            older[i][j] = u_age_at_pivot[j] | stored;
          end else begin
            older[i][j] = stored;
          end
        end
      end
    end
    assign oldest_way[i] = aged_ways[i] & (&(~aged_ways | older[i]));
  end

  assign victim = (|invalid_ways) ? lowest_way(invalid_ways) : oldest_way;
  assign install = fill_open & ((|invalid_ways) | (|clean_ways));
  // one victim writeback per set at a time, so that writes to the other ways cannot keep a replayed FILL out
  assign evict_wanted = fill_open & ~(|invalid_ways) & ~(|clean_ways) & (|dirty_ways) & ~evict_held;
  assign evict = evict_wanted & crossbar_entry;

  // walker op
  logic [7:0] walk_dirty_ways;
  logic [7:0] walk_clean_ways;
  logic [7:0] walk_pick;
  logic       walk_allocate;
  logic [7:0] walk_taken_ways;
  logic [7:0] walk_remaining;

  assign walk_dirty_ways = u_ways & way_valid & way_dirty_any & scope_match & (u_release ? 8'hff : way_remote);
  assign walk_clean_ways = u_ways & way_valid & ~way_dirty_any & scope_match & way_remote & {8{~u_release}};
  assign walk_pick = lowest_way(walk_dirty_ways & ~busy);
  assign walk_allocate = u_walker & (|walk_pick) & walker_entry;
  assign walk_taken_ways = walk_allocate ? walk_pick : 8'd0;
  assign walk_remaining = walk_dirty_ways & ~walk_taken_ways;

  // allocation
  logic        alloc_now;
  logic [7:0]  alloc_ways_now;
  logic [24:0] alloc_stored_tag;
  logic [24:0] alloc_tag_now;
  logic [3:0]  alloc_mask_now;
  logic [1:0]  alloc_scope_now;

  assign alloc_now = live & ((write_writeback & ~write_refused) | evict | walk_allocate);

  always_comb begin
    if (u_walker) begin
      alloc_ways_now = walk_pick;
    end else if (is_fill) begin
      alloc_ways_now = victim;
    end else begin
      alloc_ways_now = hit_ways;
    end
  end

  always_comb begin
    alloc_stored_tag = 25'd0;
    alloc_mask_now = 4'd0;
    alloc_scope_now = 2'd0;
    for (int w = 0; w < 8; w++) begin
      if (alloc_ways_now[w]) begin
        alloc_stored_tag = alloc_stored_tag | way_tag[w];
        alloc_mask_now = alloc_mask_now | way_dirty[w];
        alloc_scope_now = alloc_scope_now | way_scope[w];
      end
    end
  end

  always_comb begin
    if (is_write) begin
      alloc_tag_now = u_tag;
    end else if (|(alloc_ways_now & installed_here)) begin
      alloc_tag_now = install_tag;
    end else begin
      alloc_tag_now = alloc_stored_tag;
    end
  end

  // new state word
  logic [7:0][7:0] new_way;

  for (genvar w = 0; w < 8; w++) begin : update
    logic       make_invalid;
    logic       make_clean;
    logic [1:0] write_scope;
    logic [3:0] write_dirty;

    assign make_invalid = (u_walker & ~u_release & (walk_clean_ways[w] | walk_taken_ways[w])) | (evict & victim[w]);
    assign make_clean = u_walker & u_release & walk_taken_ways[w];
    assign write_scope = ((u_sector == 4'd0) & way_dirty_any[w]) ? way_scope[w] : u_scope;
    assign write_dirty = write_writeback ? u_sector : (way_dirty[w] | u_sector);

    always_comb begin
      if (install & victim[w]) begin
        new_way[w] = {u_scope, u_sector, u_op[0], 1'b1};
      end else if (write_done & hit_ways[w]) begin
        new_way[w] = {write_scope, write_dirty, way_remote[w], 1'b1};
      end else if (make_invalid) begin
        new_way[w] = 8'd0;
      end else if (make_clean) begin
        new_way[w] = {way_scope[w], 4'd0, way_remote[w], way_valid[w]};
      end else begin
        new_way[w] = state[8*w +: 8];
      end
    end
  end

  assign new_state = new_way;
  assign state_write_now = live & (u_walker | is_write | is_fill);
  assign tag_write_enable = (live & install) ? victim : 8'd0;

  // result
  logic       result_hit;
  logic       result_retry;
  logic [2:0] result_way;

  assign result_hit = (is_read & hit) | write_done | install;
  assign result_retry = ((is_read | is_write) & ~hit & pending) | write_refused | (is_fill & ~hit & ~install);
  assign result_way = result_hit ? way_number(install ? victim : hit_ways) : 3'd0;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      bank_lk_valid <= 1'b0;
      bank_lk_hit <= 1'b0;
      bank_lk_retry <= 1'b0;
      bank_lk_set <= 8'd0;
      bank_lk_way <= 3'd0;
      ev_lookup <= 1'b0;
      ev_hit <= 1'b0;
      ev_retry <= 1'b0;
      ev_parity <= 1'b0;
      ev_reserved_op <= 1'b0;
    end else begin
      bank_lk_valid <= live & crossbar;
      bank_lk_hit <= live & result_hit;
      bank_lk_retry <= live & result_retry;
      if (live & crossbar) begin
        bank_lk_set <= u_set;
        bank_lk_way <= result_way;
      end
      ev_lookup <= live & crossbar;
      ev_hit <= live & result_hit;
      ev_retry <= live & result_retry;
      ev_parity <= live & crossbar & (|(tag_bad & way_valid));
      ev_reserved_op <= live & is_reserved;
    end
  end

  // left for the ops behind
  always_ff @(posedge clk) begin
    if (core_rst) begin
      history_valid <= 1'b0;
      install_valid <= 1'b0;
      alloc_valid <= 1'b0;
      walk_result_valid <= 1'b0;
      fill_counter <= 8'd0;
    end else begin
      history_valid <= state_write_now;
      install_valid <= live & install;
      alloc_valid <= alloc_now;
      walk_result_valid <= live & u_walker;
      fill_counter <= fill_counter + {7'd0, live & install};
    end
  end

  // entry reservation
  logic crossbar_refused;
  logic crossbar_served;
  logic crossbar_completed;
  logic walker_refused;
  logic walker_finished;
  logic [16:0] refused_line;

  assign crossbar_refused = live & ((write_writeback & ~write_blocked) | evict_wanted) & ~crossbar_entry;
  assign crossbar_served = alloc_now & crossbar;
  assign walker_refused = live & u_walker & (|(walk_dirty_ways & ~busy)) & ~walker_entry;

  // a walker op with nothing left to write back gives up the walker's claim as if served
  assign walker_finished = live & u_walker & (walk_allocate | (walk_dirty_ways == 8'd0));

  // The crossbar's claim also ends when a FILL or WRITE of the refused line completes
  // without an entry, for a refused op may need none on its replay. Only the set and the
  // low nine tag bits are kept, so another line can end the claim early.
  always_ff @(posedge clk) begin
    if (crossbar_refused)
      refused_line <= {u_tag[8:0], u_set};
  end

  assign crossbar_completed = live & (is_write | is_fill) & ({u_tag[8:0], u_set} == refused_line) & ~result_retry;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      reserved_crossbar <= 1'b0;
      reserved_walker <= 1'b0;
      reserve_waiting <= 1'b0;
    end else if (reserved_crossbar) begin
      if (crossbar_served | crossbar_completed) begin
        reserved_crossbar <= 1'b0;
        reserved_walker <= reserve_waiting;
        reserve_waiting <= 1'b0;
      end else if (walker_refused) begin
        reserve_waiting <= 1'b1;
      end else if (walker_finished) begin
        reserve_waiting <= 1'b0;
      end
    end else if (reserved_walker) begin
      if (walker_finished) begin
        reserved_walker <= 1'b0;
        reserved_crossbar <= reserve_waiting;
        reserve_waiting <= 1'b0;
      end else if (crossbar_refused) begin
        reserve_waiting <= 1'b1;
      end else if (crossbar_served | crossbar_completed) begin
        reserve_waiting <= 1'b0;
      end
    end else begin
      reserved_crossbar <= crossbar_refused;
      reserved_walker <= walker_refused;
    end
  end

  scc_clock_gate result_gate (
    .clk(clk),
    .enable(u_valid),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    history_set <= u_set;
    history_data <= new_state;
    install_ways <= victim;
    install_tag <= u_tag;
    alloc_index <= free_index;
    alloc_line <= {alloc_tag_now, u_set};
    alloc_way <= way_number(alloc_ways_now);
    alloc_ways <= alloc_ways_now;
    alloc_mask <= alloc_mask_now;
    alloc_scope <= alloc_scope_now;
    alloc_epoch <= scope_epoch[alloc_scope_now];
    walk_result_set <= u_set;
    walk_result_ways <= walk_remaining;
  end

  assign state_write_valid = history_valid;
  assign state_write_set = history_set;
  assign state_write_data = history_data;

  // hazard rules
  // core_rst is random until the first clock edge, so the checks also wait for the power-on
  // reset, read by name from scc because a port would change the synthesized netlist
  tag_port_free: assert property (@(posedge clk) disable iff (core_rst || scc.power_on_reset)
    !(a_valid && (|tag_write_enable)));
  one_source: assert property (@(posedge clk) disable iff (core_rst || scc.power_on_reset)
    !(xbar_accept && walk_op_taken));
  no_entry_twice: assert property (@(posedge clk) disable iff (core_rst || scc.power_on_reset)
    !alloc_now || ((alloc_ways_now & busy) == 8'd0));
  entry_free: assert property (@(posedge clk) disable iff (core_rst || scc.power_on_reset)
    !alloc_now || free_valid);
  victim_single: assert property (@(posedge clk) disable iff (core_rst || scc.power_on_reset)
    !(live && install) || ((victim != 8'd0) && ((victim & (victim - 8'd1)) == 8'd0)));
  victim_clean: assert property (@(posedge clk) disable iff (core_rst || scc.power_on_reset)
    !(live && install) || ((victim & ((way_valid & way_dirty_any) | busy)) == 8'd0));
  one_holder: assert property (@(posedge clk) disable iff (core_rst || scc.power_on_reset)
    !(reserved_crossbar && reserved_walker));
  completed_not_refused: assert property (@(posedge clk) disable iff (core_rst || scc.power_on_reset)
    !(crossbar_completed && crossbar_refused));

endmodule
