module scc_tracker #(
  parameter int TRACKER_ENTRIES = 32
) (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        core_drain,
  input  logic        scan_en,
  input  logic [5:0]  wb_limit,

  input  logic        match_valid,
  input  logic [7:0]  match_set,
  input  logic [24:0] match_tag,
  output logic        match_line,
  output logic [7:0]  match_ways,

  output logic        free_valid,
  output logic [5:0]  free_index,
  output logic        free_many,

  input  logic        alloc_valid,
  input  logic [5:0]  alloc_index,
  input  logic [32:0] alloc_line,
  input  logic [2:0]  alloc_way,
  input  logic [3:0]  alloc_mask,
  input  logic [1:0]  alloc_scope,
  input  logic        alloc_epoch,

  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [5:0]  axi_awid,
  output logic [39:0] axi_awaddr,
  output logic [7:0]  axi_awlen,

  input  logic        axi_bvalid,
  input  logic [5:0]  axi_bid,
  input  logic [1:0]  axi_bresp,

  output logic        burst_valid,
  input  logic        burst_ready,
  output logic [32:0] burst_line,
  output logic [2:0]  burst_way,
  output logic [3:0]  burst_mask,
  output logic [1:0]  burst_scope,
  output logic        burst_epoch,

  output logic        b_valid,
  output logic [1:0]  b_scope,
  output logic        b_epoch,
  output logic        b_error,

  output logic        ev_writeback,
  output logic        ev_write_error,
  output logic [39:0] write_error_address,
  output logic [5:0]  write_error_id,
  output logic [1:0]  write_error_resp,

  output logic [5:0]  tracker_used,
  output logic        tracker_idle
);

  localparam int INDEX_WIDTH = $clog2(TRACKER_ENTRIES);
  localparam int COUNT_WIDTH = $clog2(TRACKER_ENTRIES + 1);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(TRACKER_ENTRIES - 1);
  localparam logic [5:0] LIMIT_NONE = 6'd48;

  function automatic logic [1:0] first_sector(input logic [2:0] mask);
    if (mask[0])
      return 2'd0;
    if (mask[1])
      return 2'd1;
    if (mask[2])
      return 2'd2;
    return 2'd3;
  endfunction

  function automatic logic [1:0] last_sector(input logic [3:1] mask);
    if (mask[3])
      return 2'd3;
    if (mask[2])
      return 2'd2;
    if (mask[1])
      return 2'd1;
    return 2'd0;
  endfunction

  function automatic logic [INDEX_WIDTH-1:0] advance(input logic [INDEX_WIDTH-1:0] pointer);
    if (pointer == LAST_INDEX)
      return '0;
    return pointer + 1'b1;
  endfunction

  logic [TRACKER_ENTRIES-1:0] entry_valid;
  logic [TRACKER_ENTRIES-1:0] entry_valid_next;
  logic [32:0]                entry_line [TRACKER_ENTRIES];
  logic [2:0]                 entry_way [TRACKER_ENTRIES];
  logic [3:0]                 entry_mask [TRACKER_ENTRIES];
  logic [1:0]                 entry_scope [TRACKER_ENTRIES];
  logic                       entry_epoch [TRACKER_ENTRIES];
  logic [TRACKER_ENTRIES-1:0] entry_write;

  logic [TRACKER_ENTRIES-1:0] line_hit;
  logic [TRACKER_ENTRIES-1:0] way_hit [8];

  logic [TRACKER_ENTRIES-1:0] offered;
  logic [TRACKER_ENTRIES-1:0] available;
  logic [TRACKER_ENTRIES-1:0] lower_available;
  logic [INDEX_WIDTH-1:0]     candidate_index_next;
  logic                       offer_valid;
  logic [INDEX_WIDTH-1:0]     offer_index;
  logic                       candidate_valid;
  logic                       candidate_many;
  logic                       spare_valid;
  logic                       spare_many;
  logic [INDEX_WIDTH-1:0]     candidate_index;
  logic                       take_candidate;
  logic [INDEX_WIDTH-1:0]     free_slot;
  logic [INDEX_WIDTH-1:0]     alloc_slot;

  logic [INDEX_WIDTH-1:0]     order [TRACKER_ENTRIES];
  logic [INDEX_WIDTH-1:0]     write_pointer;
  logic [INDEX_WIDTH-1:0]     aw_pointer;
  logic [INDEX_WIDTH-1:0]     aw_pointer_ahead;
  logic [INDEX_WIDTH-1:0]     burst_pointer;
  logic [COUNT_WIDTH-1:0]     aw_queue_count;
  logic [COUNT_WIDTH-1:0]     aw_queue_kept;
  logic [COUNT_WIDTH-1:0]     burst_queue_count;
  logic [COUNT_WIDTH-1:0]     burst_queue_kept;

  logic                       aw_from_queue;
  logic                       aw_load;
  logic                       aw_handshake;
  logic [INDEX_WIDTH-1:0]     aw_head;
  logic [INDEX_WIDTH-1:0]     aw_index;
  logic [INDEX_WIDTH-1:0]     aw_id;
  logic [32:0]                aw_line;
  logic [3:0]                 aw_mask;
  logic [32:0]                aw_line_q;
  logic [1:0]                 aw_first_q;
  logic [1:0]                 aw_length_q;
  logic                       aw_clk;

  logic [INDEX_WIDTH-1:0]     burst_head;
  logic                       burst_take;
  logic                       burst_clk;

  logic                       b_in_valid;
  logic [INDEX_WIDTH-1:0]     b_in_id;
  logic [1:0]                 b_in_resp;
  logic                       b_known;
  logic [TRACKER_ENTRIES-1:0] b_free;
  logic [32:0]                write_error_line;
  logic [1:0]                 write_error_first;
  logic [INDEX_WIDTH-1:0]     write_error_slot;
  logic                       b_clk;

  logic [COUNT_WIDTH-1:0]     used_count;
  logic [COUNT_WIDTH-1:0]     used_next;
  logic [5:0]                 limit;
  logic                       limit_room_one;
  logic                       limit_room_two;
  logic                       limit_room_three;
  logic                       limit_one;
  logic                       limit_two;
  logic [COUNT_WIDTH-1:0]     outstanding_count;
  logic [COUNT_WIDTH-1:0]     outstanding_kept;

  // entries
  for (genvar entry = 0; entry < TRACKER_ENTRIES; entry++) begin : entries
    logic        entry_clk;
    logic [32:0] line;
    logic [2:0]  way;
    logic [3:0]  mask;
    logic [1:0]  scope;
    logic        epoch;

    assign entry_write[entry] = alloc_valid && alloc_slot == INDEX_WIDTH'(entry);

    scc_clock_gate gate (
      .clk(clk),
      .enable(entry_write[entry]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line <= alloc_line;
      way <= alloc_way;
      mask <= alloc_mask;
      scope <= alloc_scope;
      epoch <= alloc_epoch;
    end

    assign entry_line[entry] = line;
    assign entry_way[entry] = way;
    assign entry_mask[entry] = mask;
    assign entry_scope[entry] = scope;
    assign entry_epoch[entry] = epoch;
  end

  assign entry_valid_next = (entry_valid | entry_write) & ~b_free;

  always_ff @(posedge clk) begin
    if (core_rst)
      entry_valid <= '0;
    else
      entry_valid <= entry_valid_next;
  end

  // address match in T
  always_comb begin
    for (int way = 0; way < 8; way++)
      way_hit[way] = '0;
    for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
      logic set_equal;
      set_equal = entry_valid[entry] && entry_line[entry][7:0] == match_set;
      line_hit[entry] = set_equal && entry_line[entry][32:8] == match_tag;
      for (int way = 0; way < 8; way++)
        way_hit[way][entry] = set_equal && entry_way[entry] == 3'(way);
    end
  end

  always_ff @(posedge clk) begin
    match_line <= match_valid && |line_hit;
    for (int way = 0; way < 8; way++)
      match_ways[way] <= match_valid && |way_hit[way];
  end

  // free entry
  // the entry offered in this cycle is left out of the next candidate, because the
  // lookup registers its allocation only at the end of U.
  always_comb begin
    logic below;
    offered = '0;
    if (spare_valid)
      offered[free_slot] = 1'b1;
    available = ~entry_valid_next & ~offered;
    below = 1'b0;
    for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
      lower_available[entry] = below;
      below = below | available[entry];
    end
    candidate_index_next = '0;
    for (int entry = 0; entry < TRACKER_ENTRIES; entry++)
      if (available[entry] && !lower_available[entry])
        candidate_index_next = candidate_index_next | INDEX_WIDTH'(entry);
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      offer_valid <= 1'b0;
      candidate_valid <= 1'b0;
    end
    else begin
      offer_valid <= spare_valid;
      candidate_valid <= |available;
    end
    offer_index <= free_slot;
    candidate_many <= |(available & lower_available);
    candidate_index <= candidate_index_next;
  end

  assign alloc_slot = alloc_index[INDEX_WIDTH-1:0];
  assign take_candidate = alloc_valid || !offer_valid;
  assign free_slot = take_candidate ? candidate_index : offer_index;
  assign free_index = 6'(free_slot);
  assign spare_valid = take_candidate ? candidate_valid : 1'b1;
  assign spare_many = take_candidate ? candidate_many : candidate_valid;
  assign free_valid = spare_valid & limit_one;
  assign free_many = spare_many & limit_two;

  // allocation order
  always_ff @(posedge clk) begin
    if (alloc_valid)
      order[write_pointer] <= alloc_slot;
  end

  // the counts are kept without the ready-dependent term, which then only selects
  assign aw_queue_kept = aw_queue_count + COUNT_WIDTH'(alloc_valid);
  assign burst_queue_kept = burst_queue_count - COUNT_WIDTH'(burst_take);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_pointer <= '0;
      aw_pointer <= '0;
      burst_pointer <= '0;
      aw_queue_count <= '0;
      burst_queue_count <= '0;
    end
    else begin
      if (alloc_valid)
        write_pointer <= advance(write_pointer);
      if (aw_load)
        aw_pointer <= advance(aw_pointer);
      if (burst_take)
        burst_pointer <= advance(burst_pointer);
      aw_queue_count <= aw_load ? aw_queue_kept - 1'b1 : aw_queue_kept;
      burst_queue_count <= aw_load ? burst_queue_kept + 1'b1 : burst_queue_kept;
    end
  end

  // write address channel
  // an allocation goes straight to the AW register when no older entry waits for it
  assign aw_from_queue = aw_queue_count != '0;
  assign aw_load = !core_drain && (!axi_awvalid || axi_awready) && (aw_from_queue || alloc_valid);
  assign aw_handshake = axi_awvalid && axi_awready;
  assign aw_index = aw_from_queue ? aw_head : alloc_slot;
  assign aw_line = aw_from_queue ? entry_line[aw_head] : alloc_line;
  assign aw_mask = aw_from_queue ? entry_mask[aw_head] : alloc_mask;

  // head of the AW queue
  // The head index is a register, so that the line of the entry at the head passes
  // only one multiplexer before the AW register. It moves with the pointer, and takes
  // an allocation that is being written at the slot that the pointer will hold.
  always_ff @(posedge clk) begin
    if (core_rst)
      aw_pointer_ahead <= advance('0);
    else if (aw_load)
      aw_pointer_ahead <= advance(aw_pointer_ahead);
  end

  always_ff @(posedge clk) begin
    if (alloc_valid && write_pointer == (aw_load ? aw_pointer_ahead : aw_pointer))
      aw_head <= alloc_slot;
    else if (aw_load)
      aw_head <= order[aw_pointer_ahead];
  end

  scc_clock_gate aw_gate (
    .clk(clk),
    .enable(aw_load),
    .test_enable(scan_en),
    .gated_clk(aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_id <= aw_index;
    aw_line_q <= aw_line;
    aw_first_q <= first_sector(aw_mask[2:0]);
    aw_length_q <= last_sector(aw_mask[3:1]) - first_sector(aw_mask[2:0]);
  end

  always_ff @(posedge clk) begin
    if (core_rst)
      axi_awvalid <= 1'b0;
    else
      axi_awvalid <= aw_load || (axi_awvalid && !axi_awready);
  end

  always_ff @(posedge clk) begin
    if (core_rst)
      ev_writeback <= 1'b0;
    else
      ev_writeback <= aw_handshake;
  end

  assign axi_awid = 6'(aw_id);
  assign axi_awaddr = {aw_line_q, aw_first_q, 5'b0};
  assign axi_awlen = {6'b0, aw_length_q};

  // burst queue to the data path, in AW order
  // a burst is queued when its address is loaded into the AW register, not at the
  // handshake, because a slave may wait for WVALID before it raises AWREADY
  assign burst_take = (!burst_valid || burst_ready) && burst_queue_count != '0;
  assign burst_head = order[burst_pointer];

  scc_clock_gate burst_gate (
    .clk(clk),
    .enable(burst_take),
    .test_enable(scan_en),
    .gated_clk(burst_clk)
  );

  always_ff @(posedge burst_clk) begin
    burst_line <= entry_line[burst_head];
    burst_way <= entry_way[burst_head];
    burst_mask <= entry_mask[burst_head];
    burst_scope <= entry_scope[burst_head];
    burst_epoch <= entry_epoch[burst_head];
  end

  always_ff @(posedge clk) begin
    if (core_rst)
      burst_valid <= 1'b0;
    else
      burst_valid <= burst_take || (burst_valid && !burst_ready);
  end

  // write response
  // a response for an entry that is not in use is dropped. it can only follow a drain
  // that ended on the timeout.
  always_ff @(posedge clk) begin
    if (core_rst)
      b_in_valid <= 1'b0;
    else
      b_in_valid <= axi_bvalid;
    b_in_id <= axi_bid[INDEX_WIDTH-1:0];
    b_in_resp <= axi_bresp;
  end

  assign b_known = b_in_valid && entry_valid[b_in_id];

  always_comb begin
    b_free = '0;
    if (b_known)
      b_free[b_in_id] = 1'b1;
  end

  scc_clock_gate b_gate (
    .clk(clk),
    .enable(b_in_valid),
    .test_enable(scan_en),
    .gated_clk(b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_scope <= entry_scope[b_in_id];
    b_epoch <= entry_epoch[b_in_id];
    b_error <= b_in_resp != 2'b00;
    write_error_slot <= b_in_id;
    write_error_resp <= b_in_resp;
    write_error_line <= entry_line[b_in_id];
    write_error_first <= first_sector(entry_mask[b_in_id][2:0]);
  end

  always_ff @(posedge clk) begin
    if (core_rst)
      b_valid <= 1'b0;
    else
      b_valid <= b_known;
  end

  assign ev_write_error = b_valid && b_error;
  assign write_error_id = 6'(write_error_slot);
  assign write_error_address = {write_error_line, write_error_first, 5'b0};

  // occupancy
  assign outstanding_kept = outstanding_count - COUNT_WIDTH'(b_known);
  assign used_next = used_count + COUNT_WIDTH'(alloc_valid) - COUNT_WIDTH'(b_known);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      used_count <= '0;
      outstanding_count <= '0;
    end
    else begin
      used_count <= used_next;
      outstanding_count <= aw_handshake ? outstanding_kept + 1'b1 : outstanding_kept;
    end
  end

  // writeback limit
  // 1 acts as 2, because the reservation needs two entries to serve both sides
  always_comb begin
    if (wb_limit == 6'd0 || wb_limit > LIMIT_NONE)
      limit = LIMIT_NONE;
    else if (wb_limit == 6'd1)
      limit = 6'd2;
    else
      limit = wb_limit;
  end

  // The terms are registered for both outcomes of the op now in U, and its allocation
  // flop selects between them in the next cycle, so that U adds nothing after its own
  // allocation decision.
  always_ff @(posedge clk) begin
    limit_room_one <= 6'(used_next) < limit;
    limit_room_two <= 6'(used_next) < limit - 6'd1;
    limit_room_three <= 6'(used_next) < limit - 6'd2;
  end

  assign limit_one = alloc_valid ? limit_room_two : limit_room_one;
  assign limit_two = alloc_valid ? limit_room_three : limit_room_two;

  assign tracker_used = 6'(used_count);
  assign tracker_idle = !axi_awvalid && outstanding_count == '0;

  // checks, left out of synthesis, which would otherwise map the rest differently around their
  // registers before it dropped them
`ifndef SYNTHESIS
  // a core reset that leaves bursts in the fabric (a drain that ended on its timeout, or a
  // power-on reset without a fabric reset) can be followed by their responses at any later
  // time, and after several such resets by more than one response with the same id, which
  // the fabric sends in the order of their bursts, ahead of any later burst with that id.
  // the checks count for each id the responses still owed from before the last core reset
  // and accept that many. one taken as the response of an entry in use again throws the
  // counts off, so the count checks stop. the flops before the first core reset are random,
  // so their ids are not counted. a count stays at its maximum once it gets there.
  localparam int OWED_WIDTH = 8;
  logic                       tracker_reset_seen = 1'b0;
  logic [TRACKER_ENTRIES-1:0] issued_ids;
  logic [TRACKER_ENTRIES-1:0][OWED_WIDTH-1:0] owed_responses = '0;
  logic                       late_response;
  logic                       late_taken = 1'b0;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      if (tracker_reset_seen)
        for (int id = 0; id < TRACKER_ENTRIES; id++)
          if ((issued_ids[id] || (aw_handshake && aw_id == INDEX_WIDTH'(id)))
              && owed_responses[id] != '1)
            owed_responses[id] <= owed_responses[id] + OWED_WIDTH'(1);
      issued_ids <= '0;
      tracker_reset_seen <= 1'b1;
    end
    else begin
      if (aw_handshake)
        issued_ids[aw_id] <= 1'b1;
      if (b_known)
        issued_ids[b_in_id] <= 1'b0;
      if (late_response && owed_responses[b_in_id] != '1)
        owed_responses[b_in_id] <= owed_responses[b_in_id] - OWED_WIDTH'(1);
      if (late_response && b_known)
        late_taken <= 1'b1;
    end
  end

  // an id beyond the entries, random before the first reset, owes nothing
  assign late_response = b_in_valid && 7'(b_in_id) < 7'(TRACKER_ENTRIES)
    && owed_responses[b_in_id] != '0;

  // core_rst is random until the first clock edge, so the checks also wait for the power-on
  // reset, read by name from scc because a port would change the synthesized netlist
  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert (scc.power_on_reset || !(alloc_valid && alloc_index >= 6'(TRACKER_ENTRIES)));
      assert (scc.power_on_reset || !(axi_bvalid && axi_bid >= 6'(TRACKER_ENTRIES)));
      assert (scc.power_on_reset || !(alloc_valid && entry_valid[alloc_slot]));
      assert (scc.power_on_reset || !(alloc_valid && !(offer_valid && alloc_slot == offer_index)));
      assert (scc.power_on_reset || late_response || late_taken || !(b_in_valid && !b_known));
      assert (scc.power_on_reset || late_response || late_taken || !(b_known && outstanding_count == '0));
      assert (scc.power_on_reset || late_taken
        || !(aw_load && burst_queue_count == COUNT_WIDTH'(TRACKER_ENTRIES)));
    end
  end

  // the limit holds for every allocation unless it was lowered in the last two cycles
  limit_kept: assert property (@(posedge clk) disable iff (core_rst || scc.power_on_reset)
    !(alloc_valid && limit >= $past(limit) && $past(limit) >= $past(limit, 2))
      || 7'(used_count) + 7'd1 <= 7'(limit));
  limit_free: assert property (@(posedge clk) disable iff (core_rst || scc.power_on_reset)
    !(free_valid && limit >= $past(limit)) || 7'(used_count) + 7'(alloc_valid) < 7'(limit));
  limit_free_two: assert property (@(posedge clk) disable iff (core_rst || scc.power_on_reset)
    !(free_many && limit >= $past(limit)) || 7'(used_count) + 7'(alloc_valid) + 7'd1 < 7'(limit));
`endif

endmodule
