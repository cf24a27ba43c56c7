  // common sequences
  task automatic check_result(input intent it, input logic hit, input logic retry, input int way, input string name);
    if (it.hit != hit || it.retry != retry || (hit && way >= 0 && int'(it.way) != way))
      bench_error(cycle, $sformatf("%s: hit %0d retry %0d way %0d, expected hit %0d retry %0d way %0d", name, it.hit,
                                   it.retry, it.way, hit, retry, way));
  endtask

  task automatic fill_set(input int set_index, input int first, input int count, input logic [3:0] mask,
                          input logic [1:0] scope, input bit remote);
    intent last;
    last = null;
    for (int i = 0; i < count; i++)
      last = queue_op(remote ? OP_FILL_REMOTE : OP_FILL_LOCAL, make_line(set_index, first + i), mask, scope);
    if (last != null)
      wait_intent(last);
  endtask

  task automatic wait_accepted();
    while ((!fence_accepted && fence_queue.size() != 0) || fence_presented)
      @(posedge clk);
  endtask

  function automatic void setup_pool(int sets, int tags);
    pool_set_count = sets;
    pool_tag_count = tags;
    for (int i = 0; i < sets; i++) begin
      bit fresh;
      do begin
        fresh = 1;
        pool_sets[i] = int'(draw(SETS));
        for (int j = 0; j < i; j++)
          if (pool_sets[j] == pool_sets[i])
            fresh = 0;
      end while (!fresh);
      for (int j = 0; j < tags; j++) begin
        pool_tags[i][j] = make_line(pool_sets[i], 500 + j) >> 8;
        pool_remote[i][j] = draw(2) == 1;
        pool_scope[i][j] = 2'(draw(4));
      end
    end
  endfunction

  task automatic random_traffic_for(input int cycles);
    random_traffic = 1;
    random_new = 1;
    next_fence_cycle = cycle + fence_gap_min;
    wait_cycles(cycles);
    random_new = 0;
    while (open_intents() != 0 || fence_active || fence_wanted || fence_queue.size() != 0)
      @(posedge clk);
    random_traffic = 0;
  endtask

  // DR-8: a FILL and the ops behind it on its set
  task automatic directed_fill_then_read();
    int s;
    intent fill;
    intent read_new;
    intent read_again;
    intent read_victim;
    intent write_new;
    intent fill_second;
    intent fill_third;
    intent read_second;
    intent read_third;
    intent fill_again;
    intent fill_twice;
    intent fill_twice_again;
    s = 40;
    fill_set(s, 0, 8, 4'b0000, 2'd0, 0);
    fill = queue_op(OP_FILL_LOCAL, make_line(s, 8), 4'b0000, 2'd0);
    read_new = queue_op(OP_READ, make_line(s, 8), 4'b0000, 2'd0);
    read_again = queue_op(OP_READ, make_line(s, 8), 4'b0000, 2'd0);
    read_victim = queue_op(OP_READ, make_line(s, 0), 4'b0000, 2'd0);
    write_new = queue_op(OP_WRITE, make_line(s, 8), 4'b0001, 2'd1);
    fill_second = queue_op(OP_FILL_LOCAL, make_line(s, 9), 4'b0000, 2'd0);
    fill_third = queue_op(OP_FILL_LOCAL, make_line(s, 10), 4'b0000, 2'd0);
    read_second = queue_op(OP_READ, make_line(s, 9), 4'b0000, 2'd0);
    read_third = queue_op(OP_READ, make_line(s, 10), 4'b0000, 2'd0);
    fill_again = queue_op(OP_FILL_LOCAL, make_line(s, 8), 4'b0000, 2'd0);
    fill_twice = queue_op(OP_FILL_LOCAL, make_line(s, 11), 4'b0000, 2'd0);
    fill_twice_again = queue_op(OP_FILL_LOCAL, make_line(s, 11), 4'b0000, 2'd0);
    wait_intent(fill_twice_again);
    if (read_new.accept_edge != fill.accept_edge + 1 || read_again.accept_edge != fill.accept_edge + 3)
      bench_error(cycle, $sformatf("DR-8 FILL accepted at %0d, the READs behind it at %0d and %0d", fill.accept_edge,
                                   read_new.accept_edge, read_again.accept_edge));
    check_result(fill, 1, 0, 0, "DR-8 FILL into the oldest clean way");
    check_result(read_new, 1, 0, 0, "DR-8 READ one cycle after the FILL");
    check_result(read_again, 1, 0, 0, "DR-8 READ after the empty slot");
    check_result(read_victim, 0, 0, -1, "DR-8 READ of the replaced line");
    check_result(write_new, 1, 0, 0, "DR-8 WRITE of the new line");
    check_result(fill_second, 1, 0, 1, "DR-8 second FILL");
    check_result(fill_third, 1, 0, 2, "DR-8 third FILL");
    check_result(read_second, 1, 0, 1, "DR-8 READ of the second FILL");
    check_result(read_third, 1, 0, 2, "DR-8 READ of the third FILL");
    check_result(fill_again, 0, 0, -1, "FILL of a line already valid");
    check_result(fill_twice, 1, 0, 3, "first of two FILLs of one line");
    check_result(fill_twice_again, 0, 0, -1, "second of two FILLs of one line back to back");
  endtask

  // DR-1: a FILL into a set whose every way is dirty
  task automatic directed_dirty_victim();
    int s;
    intent fill;
    intent read_victim;
    intent read_fill;
    s = 12;
    fabric.jitter = 0;
    fill_set(s, 0, 5, 4'b0000, 2'd3, 1);
    fill_set(s, 5, 1, 4'b1111, 2'd1, 0);
    fill_set(s, 6, 2, 4'b0000, 2'd3, 1);
    expect_fence(0, 2'd3, 0, "DR-1 acquire that leaves way 5 the oldest");
    fill_set(s, 10, 7, 4'b1111, 2'd2, 0);
    fill = queue_op(OP_FILL_LOCAL, make_line(s, 20), 4'b0000, 2'd2);
    read_victim = queue_op(OP_READ, make_line(s, 5), 4'b0000, 2'd0);
    wait_intent(read_victim);
    check_result(fill, 0, 1, -1, "DR-1 FILL into a dirty set is retried");
    check_result(read_victim, 0, 1, -1, "DR-1 victim invalid and its line pending");
    fill_line(make_line(s, 20), 4'b0000, 2'd2, 0);
    raw_op(OP_READ, make_line(s, 20), 4'b0000, 2'd0, read_fill);
    check_result(read_fill, 1, 0, 5, "DR-1 FILL takes the victim's way after its writeback");
    wait_idle();
    fabric.jitter = 60;
  endtask

  // DR-3: a line written back by the walker is dirtied again before its response
  task automatic directed_second_writeback();
    int s;
    logic [32:0] walked;
    intent write_again;
    intent fill;
    intent write_other;
    s = 20;
    walked = make_line(s, 0);
    fill_set(s, 0, 1, 4'b0011, 2'd1, 0);
    fill_set(s, 1, 7, 4'b1111, 2'd0, 0);
    wait_idle();
    fabric.latency = 400;
    begin
      fence_request_t request;
      request.is_release = 1;
      request.scope = 1;
      fence_queue.push_back(request);
    end
    while (model.walker_entry(walked) == null)
      @(posedge clk);
    raw_op(OP_WRITE, walked, 4'b1100, 2'd1, write_again);
    check_result(write_again, 1, 0, 0, "DR-3 WRITE of a line whose writeback is open");
    raw_op(OP_FILL_LOCAL, make_line(s, 30), 4'b0000, 2'd0, fill);
    check_result(fill, 0, 1, -1, "DR-3 FILL into the set is retried");
    while (model.quarantined(s))
      @(posedge clk);
    raw_op(OP_WRITE, walked, 4'b0001, 2'd2, write_other);
    check_result(write_other, 0, 1, -1, "DR-3 scope change of a line whose entry has no response");
    while (fence_active)
      @(posedge clk);
    fabric.latency = 120;
    fill_line(make_line(s, 30), 4'b0000, 2'd0, 0);
    wait_idle();
  endtask

  // DR-4: a WRITE retried for want of an entry is replayed before the release of its scope
  task automatic directed_retried_write();
    logic [32:0] target;
    intent retried;
    intent replay;
    target = make_line(30, 0);
    fill_set(30, 0, 1, 4'b1111, 2'd0, 0);
    for (int i = 0; i < entries_total; i++)
      void'(queue_op(OP_FILL_LOCAL, make_line(64 + i, 0), 4'b0001, 2'd0));
    wait_idle();
    fabric.hold_responses = 1;
    for (int i = 0; i < entries_total; i++)
      void'(queue_op(OP_WRITE, make_line(64 + i, 0), 4'b0001, 2'd2));
    while (open_intents() != 0 || pending.size() != 0)
      @(posedge clk);
    raw_op(OP_WRITE, target, 4'b0010, 2'd1, retried);
    check_result(retried, 0, 1, -1, "DR-4 WRITE with the tracker full");
    replay = new(INTENT_WRITE, OP_WRITE, target, 4'b0010, 2'd1, 0, cycle);
    intents.push_back(replay);
    wait_cycles(200);
    fabric.hold_responses = 0;
    wait_intent(replay);
    expect_fence(1, 2'd1, 0, "DR-4 release after the replay");
    expect_fence(1, 2'd0, 0, "DR-4 release of the old scope");
    wait_idle();
  endtask

  // scope change without data, and ops on a line whose writeback is open while it is invalid
  task automatic directed_other_cases();
    logic [32:0] clean_line;
    logic [32:0] dirty_line;
    logic [32:0] pending_line;
    intent it;
    clean_line = make_line(44, 0);
    dirty_line = make_line(44, 1);
    pending_line = make_line(46, 0);
    fill_set(44, 0, 1, 4'b0000, 2'd0, 1);
    fill_set(44, 1, 1, 4'b0001, 2'd0, 1);
    expect_op(OP_WRITE, clean_line, 4'b0000, 2'd3, 1, 0, "WRITE without sectors on a clean line");
    expect_op(OP_WRITE, dirty_line, 4'b0000, 2'd3, 1, 0, "WRITE without sectors on a dirty line");
    expect_fence(0, 2'd3, 0, "acquire after scope changes without data");
    expect_op(OP_READ, clean_line, 4'b0000, 2'd0, 0, 0, "clean line took scope 3 and was invalidated");
    expect_op(OP_READ, dirty_line, 4'b0000, 2'd0, 1, 0, "dirty line kept scope 0");
    expect_op(OP_WRITE, make_line(44, 7), 4'b0001, 2'd0, 0, 0, "WRITE miss");

    fill_set(46, 0, 1, 4'b1111, 2'd2, 1);
    wait_idle();
    fabric.latency = 400;
    begin
      fence_request_t request;
      request.is_release = 0;
      request.scope = 2;
      fence_queue.push_back(request);
    end
    while (model.walker_entry(pending_line) == null)
      @(posedge clk);
    wait_cycles(4);
    expect_op(OP_READ, pending_line, 4'b0000, 2'd0, 0, 1, "READ of an invalidated line with its writeback open");
    expect_op(OP_WRITE, pending_line, 4'b0001, 2'd2, 0, 1, "WRITE of an invalidated line with its writeback open");
    expect_op(OP_FILL_REMOTE, pending_line, 4'b0000, 2'd2, 0, 1, "FILL of a line with its writeback open");
    while (fence_active)
      @(posedge clk);
    fabric.latency = 120;
    wait_cycles(10);
    expect_op(OP_READ, pending_line, 4'b0000, 2'd0, 0, 0, "READ after the acquire");
    raw_op(OP_FILL_REMOTE, pending_line, 4'b0000, 2'd2, it);
    check_result(it, 1, 0, -1, "FILL after the writeback's response");
    wait_idle();
  endtask

  // DR-7: after a crossbar op has been refused for want of an entry, the walker may take one more entry if it
  // was refused first, and then leaves the last free entry to the crossbar. The op is sent again only every 40
  // cycles and the responses are spread out, so without the rule the walker would take every freed entry.
  task automatic directed_entry_for_crossbar();
    logic [32:0] target;
    intent attempt;
    longint refused;
    int tries;
    bit given;
    target = make_line(200, 0);
    refused = -1;
    tries = 0;
    given = 0;
    fabric.latency = 200;
    fabric.jitter = 600;
    for (int s = 150; s < 158; s++)
      fill_set(s, 0, 8, 4'b1111, 2'd3, 0);
    fill_set(200, 0, 1, 4'b0001, 2'd0, 0);
    wait_idle();
    begin
      fence_request_t request;
      request.is_release = 1;
      request.scope = 3;
      fence_queue.push_back(request);
    end
    wait_accepted();
    while (fabric.busy_count() < entries_total)
      @(posedge clk);
    while (!given && tries < 40) begin
      bit must;
      must = refused >= 0 && responses_seen.size() > 1 && responses_seen[1] < cycle - 8;
      raw_op(OP_WRITE, target, 4'b0010, 2'd1, attempt);
      tries++;
      if (attempt.hit) begin
        given = 1;
      end else begin
        if (refused < 0) begin
          refused = attempt.accept_edge + 3;
          responses_seen.delete();
        end
        if (must)
          bench_error(cycle, "DR-7 walker took the entry freed after a crossbar op was refused");
        wait_cycles(40);
      end
    end
    $display("directed: scope change refused %0d times during the walk", tries - 1);
    if (refused < 0)
      bench_error(cycle, "DR-7 scope change was not refused with the tracker full");
    if (!given)
      bench_error(cycle, "DR-7 scope change never given an entry");
    if (!fence_active)
      bench_error(cycle, "DR-7 walk ended before the crossbar was given an entry");
    while (fence_active)
      @(posedge clk);
    fabric.latency = 120;
    fabric.jitter = 60;
    wait_idle();
  endtask

  // C1: the slot two behind a FILL stays empty, and the op one behind it, in another set, hits the way that
  // the FILL writes in its own set
  task automatic directed_fill_slot();
    intent fill;
    intent read_other;
    intent read_filled;
    fill_set(41, 0, 3, 4'b0000, 2'd0, 0);
    fill_set(13, 0, 2, 4'b0000, 2'd0, 0);
    wait_idle();
    fill = queue_op(OP_FILL_LOCAL, make_line(13, 2), 4'b0000, 2'd0);
    read_other = queue_op(OP_READ, make_line(41, 2), 4'b0000, 2'd0);
    read_filled = queue_op(OP_READ, make_line(13, 2), 4'b0000, 2'd0);
    wait_intent(read_filled);
    check_result(fill, 1, 0, 2, "C1 FILL into way 2");
    check_result(read_other, 1, 0, 2, "C1 READ of way 2 of another set one behind the FILL");
    check_result(read_filled, 1, 0, 2, "C1 READ of the filled line after the empty slot");
    if (read_other.accept_edge != fill.accept_edge + 1 || read_filled.accept_edge != fill.accept_edge + 3)
      bench_error(cycle, $sformatf("C1 FILL accepted at %0d, the READs behind it at %0d and %0d", fill.accept_edge,
                                   read_other.accept_edge, read_filled.accept_edge));
    fill = queue_op(OP_FILL_LOCAL, make_line(13, 3), 4'b0000, 2'd0);
    read_filled = queue_op(OP_READ, make_line(13, 3), 4'b0000, 2'd0);
    wait_intent(read_filled);
    check_result(read_filled, 1, 0, 3, "C1 READ of the filled line one behind the FILL");
    wait_idle();
  endtask

  // C2: a release whose only line is written back late completes only after that response
  task automatic directed_late_response();
    logic [32:0] line;
    intent it;
    line = make_line(60, 0);
    expect_fence(1, 2'd2, 0, "C2 release that empties scope 2 first");
    fill_set(60, 0, 1, 4'b0000, 2'd2, 0);
    raw_op(OP_WRITE, line, 4'b0100, 2'd2, it);
    check_result(it, 1, 0, 0, "C2 WRITE of the line");
    wait_idle();
    fabric.latency = 200;
    fabric.jitter = 0;
    expect_fence(1, 2'd2, 0, "C2 release held by one late response");
    if (last_fence_done < last_walker_aw + 200)
      bench_error(cycle, $sformatf("C2 release completed %0d cycles after its only write address",
                                   last_fence_done - last_walker_aw));
    fabric.latency = 120;
    fabric.jitter = 60;
    wait_idle();
  endtask

  // C3: with every entry held by crossbar writebacks and the crossbar asking for more, the walk of a release
  // still gets entries and the release completes
  task automatic directed_walker_gets_entries();
    intent traffic[$];
    int walked;
    logic error;
    expect_fence(1, 2'd1, 0, "C3 release that empties scope 1 first");
    fabric.latency = 300;
    fabric.jitter = 0;
    for (int s = 120; s < 128; s++)
      fill_set(s, 0, 1, 4'b1111, 2'd1, 0);
    for (int s = 130; s < 132; s++)
      fill_set(s, 0, 8, 4'b1111, 2'd0, 0);
    for (int i = 0; i < entries_total + 8; i++)
      void'(queue_op(OP_FILL_LOCAL, make_line(64 + i % 48, 1 + i / 48), 4'b0001, 2'd0));
    wait_idle();
    for (int i = 0; i < entries_total; i++)
      void'(queue_op(OP_WRITE, make_line(64 + i % 48, 1 + i / 48), 4'b0001, 2'd3));
    while (open_intents() != 0 || pending.size() != 0)
      @(posedge clk);
    for (int i = 0; i < 6; i++) begin
      intent it;
      logic [32:0] line;
      line = make_line(130 + i % 2, 20 + i);
      it = new(INTENT_FILL, OP_FILL_LOCAL, line, 4'b0000, 2'd0, 0, cycle);
      traffic.push_back(it);
      intents.push_back(it);
    end
    for (int i = entries_total; i < entries_total + 8; i++) begin
      intent it;
      logic [32:0] line;
      line = make_line(64 + i % 48, 1 + i / 48);
      it = new(INTENT_WRITE, OP_WRITE, line, 4'b0010, 2'd2, 0, cycle);
      traffic.push_back(it);
      intents.push_back(it);
    end
    walked = walker_writebacks;
    fence(1, 2'd1, error);
    $display("directed: C3 release took %0d cycles with the tracker full of crossbar writebacks",
             last_fence_done - last_fence_accept);
    if (walker_writebacks - walked != 8)
      bench_error(cycle, $sformatf("C3 walk wrote back %0d of 8 lines", walker_writebacks - walked));
    foreach (traffic[i])
      wait_intent(traffic[i]);
    fabric.latency = 120;
    fabric.jitter = 60;
    wait_idle();
  endtask

  // C4: a remote line retagged by a WRITE of another scope before the acquire's walk reaches its set stays
  // valid, and so does a WRITE of the acquire's scope after the walk has passed. The dirty line in set 200
  // holds the acquire open long enough for the second WRITE, which waits for the first one's writeback.
  task automatic directed_retagged_line();
    logic [32:0] line;
    logic [32:0] holder;
    intent it;
    line = make_line(255, 0);
    holder = make_line(200, 1);
    fill_set(255, 0, 1, 4'b0000, 2'd1, 1);
    raw_op(OP_WRITE, line, 4'b0001, 2'd1, it);
    fill_set(200, 1, 1, 4'b1111, 2'd1, 1);
    wait_idle();
    fabric.latency = 300;
    fabric.jitter = 0;
    begin
      fence_request_t request;
      request.is_release = 0;
      request.scope = 1;
      fence_queue.push_back(request);
    end
    wait_accepted();
    raw_op(OP_WRITE, line, 4'b0010, 2'd0, it);
    check_result(it, 1, 0, 0, "C4 WRITE of another scope before the walk reaches the set");
    while (cycle < last_fence_accept + 280)
      @(posedge clk);
    it = new(INTENT_WRITE, OP_WRITE, line, 4'b0010, 2'd1, 1, cycle);
    intents.push_back(it);
    wait_intent(it);
    if (!fence_active)
      bench_error(cycle, "C4 acquire completed before the WRITE of its scope");
    while (fence_active)
      @(posedge clk);
    expect_op(OP_READ, line, 4'b0000, 2'd0, 1, 0, "C4 READ of the retagged line after the acquire");
    expect_op(OP_READ, holder, 4'b0000, 2'd0, 0, 0, "C4 READ of the invalidated line after the acquire");
    fabric.latency = 120;
    fabric.jitter = 60;
    wait_idle();
  endtask

  // A READ first presented at the second edge after a FILL waits for the next edge, and then hits its line in
  // the way of another set whose tag macro the FILL wrote at that second edge.
  task automatic directed_read_behind_fill_slot();
    logic [32:0] line_x;
    logic [32:0] line_y;
    intent fill;
    intent read;
    line_x = make_line(5, 2);
    line_y = make_line(9, 2);
    fill_set(9, 0, 2, 4'b0000, 2'd0, 0);
    fill_set(9, 2, 1, 4'b1111, 2'd0, 0);
    fill_set(5, 0, 2, 4'b0000, 2'd0, 0);
    wait_idle();
    fill = queue_op(OP_FILL_LOCAL, line_x, 4'b0000, 2'd0);
    read = new(INTENT_RAW, OP_READ, line_y, 4'b0000, 2'd0, 0, cycle);
    read.anchor = fill;
    read.offset = 1;
    scheduled.push_back(read);
    wait_intent(read);
    check_result(fill, 1, 0, 2, "FILL slot: FILL into way 2 of set 5");
    check_result(read, 1, 0, 2, "FILL slot: READ of the dirty line in way 2 of set 9");
    if (read.accept_edge != fill.accept_edge + 3)
      bench_error(cycle, $sformatf("FILL slot: FILL accepted at %0d, READ presented for %0d and accepted at %0d",
                                   fill.accept_edge, fill.accept_edge + 2, read.accept_edge));
    wait_idle();
  endtask

  // A FILL accepted one edge behind another FILL into the same set must see the line that the first one put
  // in the oldest clean way. Way 2 holds the only clean line and the oldest age, so with a stale age or tag
  // the second FILL would write back way 2 under the replaced line's address.
  task automatic directed_fill_behind_fill();
    logic error;
    logic [32:0] line_x;
    logic [32:0] line_z;
    logic [32:0] line_oldest;
    intent fill_x;
    intent fill_z;
    intent it;
    line_x = make_line(15, 10);
    line_z = make_line(15, 11);
    line_oldest = make_line(15, 3);
    fill_set(15, 0, 2, 4'b0000, 2'd3, 1);
    fill_set(15, 2, 1, 4'b0000, 2'd0, 0);
    fill_set(15, 3, 5, 4'b1111, 2'd0, 0);
    fence(0, 2'd3, error);
    fill_set(15, 8, 2, 4'b1111, 2'd0, 0);
    wait_idle();
    fill_x = queue_op(OP_FILL_LOCAL, line_x, 4'b1111, 2'd0);
    fill_z = queue_op(OP_FILL_LOCAL, line_z, 4'b0000, 2'd0);
    wait_intent(fill_z);
    if (fill_z.accept_edge != fill_x.accept_edge + 1)
      bench_error(cycle, $sformatf("FILL behind FILL: accepted at %0d and %0d", fill_x.accept_edge,
                                   fill_z.accept_edge));
    check_result(fill_x, 1, 0, 2, "FILL behind FILL: first FILL takes the clean way 2");
    check_result(fill_z, 0, 1, -1, "FILL behind FILL: second FILL finds every way dirty");
    wait_idle();
    if (fabric.read_memory(sector_address(line_oldest, 0)) != sector_data(sector_address(line_oldest, 0),
                                                                           latest_version[sector_address(line_oldest, 0)]))
      bench_error(cycle, "FILL behind FILL: way 3, the oldest dirty line, was not written back");
    raw_op(OP_READ, line_x, 4'b0000, 2'd0, it);
    check_result(it, 1, 0, 2, "FILL behind FILL: first FILL's line stays in way 2");
    fill_line(line_z, 4'b0000, 2'd0, 0);
    raw_op(OP_READ, line_z, 4'b0000, 2'd0, it);
    check_result(it, 1, 0, 3, "FILL behind FILL: replay takes way 3 after its writeback");
    expect_fence(1, 2'd0, 0, "FILL behind FILL: release of the first FILL's dirty line");
    for (int sector = 0; sector < SECTORS; sector++)
      if (fabric.read_memory(sector_address(line_x, sector)) !=
          sector_data(sector_address(line_x, sector), latest_version[sector_address(line_x, sector)]))
        bench_error(cycle, $sformatf("FILL behind FILL: sector %0d of the first FILL's line lost", sector));
    wait_idle();
  endtask

  // The walker op in the slot behind a crossbar FILL into the same set. Set 16 holds one line dirty under
  // scope 2 and set 17 another in way 5, so a release of scope 2 visits set 16 and then set 17. Under a
  // request in every cycle the walker takes every fourth slot, and the FILL goes in the third crossbar slot
  // after the visit of set 16, into the only clean way of set 17 (way 2) and dirty under scope 2. The visit
  // of set 17 right behind it must write back the FILL's line from way 2 before way 5.
  task automatic directed_walker_behind_fill();
    logic error;
    logic [32:0] line_x;
    logic [32:0] line_recorded;
    intent fill_x;
    intent last;
    int order_x;
    int order_recorded;
    line_x = make_line(17, 10);
    line_recorded = make_line(17, 5);
    fence(1, 2'd2, error);
    fill_set(16, 0, 1, 4'b0011, 2'd2, 0);
    fill_set(17, 0, 2, 4'b1111, 2'd1, 0);
    fill_set(17, 2, 1, 4'b0000, 2'd1, 0);
    fill_set(17, 3, 2, 4'b1111, 2'd1, 0);
    fill_set(17, 5, 1, 4'b1111, 2'd2, 0);
    fill_set(17, 6, 2, 4'b1111, 2'd1, 0);
    fill_set(18, 0, 4, 4'b0000, 2'd0, 0);
    wait_idle();
    begin
      fence_request_t request;
      request.is_release = 1;
      request.scope = 2;
      fence_queue.push_back(request);
    end
    for (int i = 0; i < 80; i++)
      last = queue_op(OP_READ, make_line(18, i % 4), 4'b0000, 2'd0);
    fill_x = new(INTENT_RAW, OP_FILL_LOCAL, line_x, 4'b1111, 2'd2, 0, cycle);
    fill_x.anchor_slot = 0;
    fill_x.offset = 2;
    scheduled.push_back(fill_x);
    wait_intent(fill_x);
    check_result(fill_x, 1, 0, 2, "walker behind FILL: FILL takes way 2");
    if (fill_x.accept_edge != walker_slots[0] + 3)
      bench_error(cycle, $sformatf("walker behind FILL: first walker slot %0d, FILL accepted at %0d", walker_slots[0],
                                   fill_x.accept_edge));
    while (walker_slots.size() < 2 && fence_active)
      @(posedge clk);
    if (walker_slots.size() < 2 || walker_slots[1] != fill_x.accept_edge + 1)
      bench_error(cycle, $sformatf("walker behind FILL: no walker slot at %0d, right behind the FILL",
                                   fill_x.accept_edge + 1));
    wait_intent(last);
    while (fence_active)
      @(posedge clk);
    order_x = -1;
    order_recorded = -1;
    foreach (model.fence_walker[i]) begin
      if (model.fence_walker[i].line == line_x)
        order_x = i;
      if (model.fence_walker[i].line == line_recorded)
        order_recorded = i;
    end
    if (order_x < 0)
      bench_error(cycle, "walker behind FILL: the walk did not write back the FILL's line");
    else if (order_recorded >= 0 && order_recorded < order_x)
      bench_error(cycle, "walker behind FILL: way 5 written back before way 2, so the visit missed the FILL");
    wait_idle();
  endtask

  // Every way of set 170 is dirty and each line is written every 100 cycles. A FILL into the set, replayed
  // after each retry, must be installed within 2,000 cycles while the writes go on.
  task automatic directed_fill_among_writes();
    logic [32:0] line_w;
    intent attempt;
    longint started;
    int tries;
    int victims;
    bit stop;
    bit installed;
    line_w = make_line(170, 20);
    installed = 0;
    tries = 0;
    stop = 0;
    fabric.jitter = 0;
    fill_set(170, 0, 8, 4'b1111, 2'd0, 0);
    wait_idle();
    victims = count_writebacks;
    started = cycle;
    fork
      begin
        for (int n = 0; !stop; n++) begin
          void'(queue_op(OP_WRITE, make_line(170, n % 8), 4'b0001 << ((n / 8) % 4), 2'd0));
          wait_cycles(12 + n % 2);
        end
      end
      begin
        while (cycle < started + 2000 && !installed) begin
          raw_op(OP_FILL_LOCAL, line_w, 4'b0000, 2'd0, attempt);
          tries++;
          installed = attempt.hit;
          if (!installed)
            wait_cycles(4);
        end
        stop = 1;
      end
    join
    $display("directed: FILL among writes ended after %0d cycles and %0d tries, hit %0d, %0d write addresses",
             cycle - started, tries, installed, count_writebacks - victims);
    if (!installed)
      bench_error(cycle, $sformatf("FILL among writes: not installed after %0d cycles and %0d tries", cycle - started,
                                   tries));
    else
      check_result(attempt, 1, 0, 0, "FILL among writes: FILL takes way 0 after its writeback");
    wait_idle();
    fabric.jitter = 60;
  endtask

  // A FILL's writeback of a line dirty under scope 1 gets SLVERR. The next release of scope 1 finds nothing
  // dirty and reports the error, and the release after it does not.
  task automatic directed_fill_victim_error();
    logic error;
    logic [32:0] line_x;
    logic [32:0] line_w;
    intent it;
    line_x = make_line(180, 0);
    line_w = make_line(180, 20);
    fence(1, 2'd1, error);
    fill_set(180, 0, 1, 4'b0000, 2'd1, 0);
    raw_op(OP_WRITE, line_x, 4'b0011, 2'd1, it);
    check_result(it, 1, 0, 0, "FILL victim error: WRITE of the line");
    fill_set(180, 1, 7, 4'b1111, 2'd0, 0);
    wait_idle();
    fabric.error_plan[line_x] = RESP_SLVERR;
    raw_op(OP_FILL_LOCAL, line_w, 4'b0000, 2'd0, it);
    check_result(it, 0, 1, -1, "FILL victim error: FILL writes back the line and is retried");
    wait_idle();
    if (fabric.error_plan.exists(line_x))
      bench_error(cycle, "FILL victim error: no writeback of the line");
    raw_op(OP_FILL_LOCAL, line_w, 4'b0000, 2'd0, it);
    check_result(it, 1, 0, 0, "FILL victim error: replay takes way 0");
    expect_fence(1, 2'd1, 1, "FILL victim error: release after the failed writeback");
    check_register(REG_ERR_ADDR_LO, expect_err_address[31:0], 32'hffff_ffff, "FILL victim error: ERR_ADDR_LO");
    check_register(REG_ERR_INFO, {14'd0, expect_err_info}, {14'h3fff, expect_err_info_mask},
                   "FILL victim error: ERR_INFO");
    expect_fence(1, 2'd1, 0, "FILL victim error: next release of the scope");
    wait_idle();
  endtask

  // Way 5 of a full clean set holds the oldest line, whose age is 255 below the fill counter, the largest
  // difference that the counter can hold. Its age is therefore above the counter and has bit 2 set, and the
  // FILL must still take way 5 rather than the youngest way.
  task automatic directed_stamp_wrap();
    logic [7:0] age;
    int padding;
    int advance;
    intent last;
    intent it;
    padding = (258 - int'(model.fill_counter)) % 8;
    for (int i = 0; i < padding; i++)
      last = queue_op(OP_FILL_LOCAL, make_line(232 + i, 300), 4'b0000, 2'd0);
    if (padding != 0)
      wait_intent(last);
    fill_set(230, 0, 8, 4'b0000, 2'd0, 0);
    wait_idle();
    age = model.ways[230][5].age;
    if (age[2:0] != 3'd7)
      bench_error(cycle, $sformatf("stamp wrap: way 5 has age %0d", age));
    advance = int'(8'(age - 8'd1 - model.fill_counter));
    for (int i = 0; i < advance; i++)
      last = queue_op(OP_FILL_LOCAL, make_line(232 + i % 16, 310 + i / 16), 4'b0000, 2'd0);
    wait_intent(last);
    wait_idle();
    if (model.fill_counter != age - 8'd1)
      bench_error(cycle, $sformatf("stamp wrap: %0d fills in between, counter %0d and age %0d", advance,
                                   model.fill_counter, age));
    raw_op(OP_FILL_LOCAL, make_line(230, 8), 4'b0000, 2'd0, it);
    check_result(it, 1, 0, 5, "stamp wrap: FILL replaces the line 255 fills older than the counter");
    raw_op(OP_READ, make_line(230, 6), 4'b0000, 2'd0, it);
    check_result(it, 1, 0, 6, "stamp wrap: way 6 kept");
    wait_idle();
  endtask

  // DR-7 without a refusal: a release walk that took its one entry at once holds no reservation, so after
  // it a crossbar op takes the last free entry. The acquire before it has nothing to write back.
  task automatic directed_last_entry_after_walk();
    int lines;
    int walked;
    intent it;
    lines = entries_total;
    for (int i = 0; i < lines; i++)
      void'(queue_op(OP_FILL_LOCAL, make_line(212 + i / 8, i % 8), 4'b0001, 2'd0));
    wait_idle();
    expect_fence(1, 2'd2, 0, "last entry: release that empties scope 2");
    fill_set(218, 0, 1, 4'b1111, 2'd2, 0);
    expect_fence(0, 2'd2, 0, "last entry: acquire with nothing to write back");
    walked = walker_writebacks;
    expect_fence(1, 2'd2, 0, "last entry: release with one line");
    if (walker_writebacks - walked != 1)
      bench_error(cycle, $sformatf("last entry: release wrote back %0d lines, not 1", walker_writebacks - walked));
    wait_idle();
    fabric.hold_responses = 1;
    for (int i = 0; i < lines - 1; i++)
      void'(queue_op(OP_WRITE, make_line(212 + i / 8, i % 8), 4'b0001, 2'd3));
    while (open_intents() != 0 || pending.size() != 0)
      @(posedge clk);
    raw_op(OP_WRITE, make_line(212 + (lines - 1) / 8, (lines - 1) % 8), 4'b0001, 2'd3, it);
    check_result(it, 1, 0, (lines - 1) % 8, "last entry: scope change takes the last free entry after the walk");
    fabric.hold_responses = 0;
    wait_idle();
  endtask

  // an AXI slave may hold AWREADY low until it sees WVALID, so W beats must not wait for their address
  task automatic directed_address_after_data();
    logic [32:0] line;
    logic error;
    intent it;
    core_reset(3);
    line = make_line(72, 0);
    fabric.aw_waits_for_w = 1;
    raw_op(OP_FILL_LOCAL, line, 4'b1111, 2'd1, it);
    check_result(it, 1, 0, 0, "dirty FILL before a release to a fabric that waits for W before AWREADY");
    bounded_fence(1, 2'd1, 2000, "release to a fabric that waits for W before AWREADY", error);
    if (error)
      bench_error(cycle, "release to a fabric that waits for W before AWREADY completed with its error flag");
    for (int sector = 0; sector < SECTORS; sector++) begin
      logic [34:0] address;
      address = sector_address(line, sector);
      if (fabric.read_memory(address) != sector_data(address, latest_version[address]))
        bench_error(cycle, $sformatf("sector %h released to a fabric that waits for W holds version %0d, not %0d",
                                     address, sector_version(fabric.read_memory(address)), latest_version[address]));
    end
    wait_idle();
    fabric.aw_waits_for_w = 0;
  endtask

  // writeback limit (CTRL.WB_LIMIT)
  task automatic set_limit(input logic [5:0] field);
    apb_write(REG_CTRL, ctrl_with_limit(field));
    check_register(REG_CTRL, ctrl_with_limit(field), 32'hffff_ffff, $sformatf("CTRL with WB_LIMIT %0d", field));
  endtask

  // eight dirty lines in each of the sets, with masks that vary from way to way
  task automatic dirty_sets(input int first_set, input int sets, input int first, input logic [1:0] scope,
                            input bit remote);
    intent last;
    last = null;
    for (int s = first_set; s < first_set + sets; s++)
      for (int w = 0; w < WAYS; w++)
        last = queue_op(remote ? OP_FILL_REMOTE : OP_FILL_LOCAL, make_line(s, first + w), 4'(1 + (s * 5 + w * 3) % 15),
                        scope);
    if (last != null)
      wait_intent(last);
  endtask

  function automatic void expect_peak(input int expected, input string name);
    if (in_use_peak != expected)
      bench_error(cycle, $sformatf("%s: at most %0d writebacks in flight, expected %0d", name, in_use_peak, expected));
  endfunction

  // a release or acquire that must complete within a bound
  task automatic bounded_fence(input bit is_release, input logic [1:0] scope, input int bound, input string name,
                               output logic error);
    fence_request_t request;
    int completed_before;
    longint started;
    completed_before = fences_completed;
    request.is_release = is_release;
    request.scope = scope;
    fence_queue.push_back(request);
    started = cycle;
    error = 0;
    while (fences_completed == completed_before && cycle < started + bound)
      @(posedge clk);
    if (fences_completed == completed_before) begin
      bench_error(cycle, $sformatf("%s: not complete after %0d cycles", name, bound));
      finish_run();
    end
    error = last_fence_error;
  endtask

  // WL-1: a release walk sends its ops back to back, so each op in U must see the allocation of the op
  // ahead of it. STATUS is read during each walk as well.
  task automatic limit_walk_at(input logic [5:0] field, input int first_set, input int sets, input int first);
    logic error;
    logic [31:0] value;
    int walked;
    int used_seen;
    fence(1, 2'd1, error);
    dirty_sets(first_set, sets, first, 2'd1, 0);
    wait_idle();
    set_limit(field);
    walked = walker_writebacks;
    used_seen = 0;
    in_use_peak = 0;
    fork
      expect_fence(1, 2'd1, 0, $sformatf("WL-1 release at WB_LIMIT %0d", field));
      begin
        wait_cycles(1);
        wait_accepted();
        repeat (3) begin
          apb_read(REG_STATUS, value);
          if (int'(value[13:8]) > used_seen)
            used_seen = int'(value[13:8]);
        end
      end
    join
    $display("directed: release of %0d lines at WB_LIMIT %0d took %0d cycles, %0d writebacks in flight at most",
             sets * WAYS, field, last_fence_done - last_fence_accept, in_use_peak);
    if (walker_writebacks - walked != sets * WAYS)
      bench_error(cycle, $sformatf("WL-1 release at WB_LIMIT %0d wrote back %0d of %0d lines", field,
                                   walker_writebacks - walked, sets * WAYS));
    expect_peak(limit_of(field, entries_total), $sformatf("WL-1 release at WB_LIMIT %0d", field));
    if (used_seen == 0)
      bench_error(cycle, $sformatf("WL-1 STATUS.TRACKER_USED read 0 throughout the walk at WB_LIMIT %0d", field));
    wait_idle();
  endtask

  task automatic directed_limit_walk();
    limit_walk_at(6'd1, 21, 2, 40);
    limit_walk_at(6'd2, 23, 2, 40);
    limit_walk_at(6'd16, 132, 8, 40);
    limit_walk_at(6'd31, 140, 8, 40);
    limit_walk_at(6'd63, 132, 8, 48);
    set_limit(0);
  endtask

  // WL-2: a release at WB_LIMIT 1 writes back every dirty sector of its scope, although the limit refuses
  // most of its walker ops, and the lines stay valid and clean. Scope 0 shares the sets.
  task automatic directed_limit_release();
    logic error;
    logic [3:0] masks [4];
    int walked;
    intent it;
    masks = '{4'b1000, 4'b0100, 4'b1010, 4'b0001};
    fence(1, 2'd2, error);
    for (int s = 31; s < 33; s++)
      for (int w = 0; w < WAYS; w++)
        void'(queue_op(OP_FILL_LOCAL, make_line(s, w), 4'(1 + (w * 7 + s) % 15), w % 2 == 0 ? 2'd2 : 2'd0));
    for (int i = 0; i < 4; i++)
      void'(queue_op(OP_FILL_LOCAL, make_line(33 + i, 0), masks[i], 2'd2));
    void'(queue_op(OP_WRITE, make_line(31, 0), 4'b0110, 2'd2));
    raw_op(OP_WRITE, make_line(32, 2), 4'b1001, 2'd2, it);
    wait_idle();
    set_limit(1);
    walked = walker_writebacks;
    in_use_peak = 0;
    expect_fence(1, 2'd2, 0, "WL-2 release at WB_LIMIT 1");
    $display("directed: release of 12 lines at WB_LIMIT 1 took %0d cycles", last_fence_done - last_fence_accept);
    if (walker_writebacks - walked != 12)
      bench_error(cycle, $sformatf("WL-2 release at WB_LIMIT 1 wrote back %0d of 12 lines",
                                   walker_writebacks - walked));
    expect_peak(2, "WL-2 release at WB_LIMIT 1");
    expect_op(OP_READ, make_line(31, 0), 4'b0000, 2'd0, 1, 0, "WL-2 released line stays valid");
    expect_op(OP_READ, make_line(33, 0), 4'b0000, 2'd0, 1, 0, "WL-2 released line stays valid");
    walked = walker_writebacks;
    expect_fence(1, 2'd2, 0, "WL-2 second release at WB_LIMIT 1");
    if (walker_writebacks != walked)
      bench_error(cycle, $sformatf("WL-2 second release wrote back %0d lines, so the first left them dirty",
                                   walker_writebacks - walked));
    set_limit(0);
    wait_idle();
  endtask

  // A scope change or a FILL refused by the limit changes nothing. Raising the limit lets the next op in,
  // and lowering it under the entries in use frees none of them early.
  task automatic directed_limit_refused();
    logic [32:0] lines [4];
    int earlier;
    intent it;
    for (int i = 0; i < 4; i++) begin
      lines[i] = make_line(47 + i, 0);
      void'(queue_op(OP_FILL_LOCAL, lines[i], 4'b0011, 2'd0));
    end
    fill_set(57, 0, 8, 4'b0101, 2'd0, 0);
    wait_idle();
    set_limit(2);
    earlier = xbar_writebacks;
    fabric.hold_responses = 1;
    raw_op(OP_WRITE, lines[0], 4'b0100, 2'd1, it);
    check_result(it, 1, 0, 0, "scope change takes an entry under WB_LIMIT 2");
    raw_op(OP_WRITE, lines[1], 4'b0100, 2'd1, it);
    check_result(it, 1, 0, 0, "second scope change takes an entry under WB_LIMIT 2");
    raw_op(OP_WRITE, lines[2], 4'b0100, 2'd1, it);
    check_result(it, 0, 1, -1, "scope change refused with two entries in use under WB_LIMIT 2");
    raw_op(OP_FILL_LOCAL, make_line(57, 8), 4'b0000, 2'd0, it);
    check_result(it, 0, 1, -1, "FILL that needs a victim refused under WB_LIMIT 2");
    wait_cycles(20);
    if (xbar_writebacks != earlier + 2)
      bench_error(cycle, $sformatf("%0d write addresses for 2 scope changes under WB_LIMIT 2",
                                   xbar_writebacks - earlier));
    set_limit(3);
    raw_op(OP_WRITE, lines[2], 4'b0100, 2'd1, it);
    check_result(it, 1, 0, 0, "scope change takes a third entry after WB_LIMIT rose to 3");
    set_limit(2);
    raw_op(OP_WRITE, lines[3], 4'b0100, 2'd1, it);
    check_result(it, 0, 1, -1, "scope change refused with three entries in use after WB_LIMIT fell to 2");
    wait_cycles(100);
    fabric.hold_responses = 0;
    wait_idle();
    raw_op(OP_WRITE, lines[3], 4'b0100, 2'd1, it);
    check_result(it, 1, 0, 0, "scope change after the responses under WB_LIMIT 2");
    fill_line(make_line(57, 8), 4'b0000, 2'd0, 0);
    wait_idle();
    expect_fence(1, 2'd0, 0, "release of the old scope after the refusals");
    expect_fence(1, 2'd1, 0, "release of the new scope after the refusals");
    set_limit(0);
  endtask

  // WL-3: a crossbar FILL refused during the walker's hold comes back after the walk has cleaned a way of
  // its set, and needs no entry then. Set X holds seven lines dirty under scope 2 and one under scope 1,
  // and three sets after it are dirty under scope 1. The walk must have two entries again after the FILL
  // has passed, which a crossbar hold left standing would prevent: that side's ops could then allocate
  // only with two entries free.
  task automatic directed_limit_fill_hold();
    logic [5:0] fields [2];
    fields = '{6'd1, 6'd2};
    for (int n = 0; n < 2; n++) begin
      logic error;
      logic [32:0] held;
      logic [32:0] incoming;
      int set_x;
      int earlier;
      int left;
      writeback entry;
      intent fill;
      set_x = 158 + 4 * n;
      held = make_line(set_x, 67);
      incoming = make_line(set_x, 70);
      fabric.latency = 120;
      fabric.jitter = 0;
      fence(1, 2'd1, error);
      for (int w = 0; w < 7; w++)
        void'(queue_op(OP_FILL_LOCAL, make_line(set_x, 60 + w), 4'b0001, 2'd2));
      void'(queue_op(OP_FILL_LOCAL, held, 4'b0011, 2'd1));
      dirty_sets(set_x + 1, 3, 40, 2'd1, 0);
      wait_idle();
      set_limit(fields[n]);
      begin
        fence_request_t request;
        request.is_release = 1;
        request.scope = 1;
        fence_queue.push_back(request);
      end
      wait_accepted();
      while (model.walker_entry(held) == null && fence_active)
        @(posedge clk);
      while (entries_in_use < 2 && fence_active)
        @(posedge clk);
      wait_cycles(4);
      earlier = xbar_writebacks;
      raw_op(OP_FILL_LOCAL, incoming, 4'b0000, 2'd0, fill);
      check_result(fill, 0, 1, -1, $sformatf("WL-3 FILL refused with the walk at WB_LIMIT %0d", fields[n]));
      entry = model.walker_entry(held);
      while (entry != null && entry.b_edge < 0 && fence_active)
        @(posedge clk);
      wait_cycles(8);
      if (xbar_writebacks != earlier)
        bench_error(cycle, $sformatf("WL-3 refused FILL wrote back a victim at WB_LIMIT %0d", fields[n]));
      raw_op(OP_FILL_LOCAL, incoming, 4'b0000, 2'd0, fill);
      check_result(fill, 1, 0, 7, $sformatf("WL-3 FILL comes back and takes the way the walk cleaned, at WB_LIMIT %0d",
                                            fields[n]));
      left = model.walker_expected.num();
      in_use_peak = 0;
      while (fence_active && cycle < fill.accept_edge + 20000)
        @(posedge clk);
      if (fence_active)
        bench_error(cycle, $sformatf("WL-3 release at WB_LIMIT %0d open 20000 cycles after the FILL passed",
                                     fields[n]));
      $display("directed: WL-3 at WB_LIMIT %0d, %0d lines left after the FILL passed, release took %0d cycles",
               fields[n], left, last_fence_done - last_fence_accept);
      if (left < 4)
        bench_error(cycle, $sformatf("WL-3 at WB_LIMIT %0d: only %0d lines left to walk after the FILL", fields[n],
                                     left));
      else if (in_use_peak < 2)
        bench_error(cycle, $sformatf("WL-3 at WB_LIMIT %0d: never two writebacks in flight after the FILL passed",
                                     fields[n]));
      set_limit(0);
      fabric.jitter = 60;
      wait_idle();
    end
  endtask

  // A FILL refused for want of an entry during a walk at WB_LIMIT 2 and 16, while WRITE hits to other lines
  // of its set pass U every 8 cycles. Those lines differ from the FILL's in the low tag bits, so they must
  // not end the crossbar's hold or its claim to the reservation, and the FILL's victim gets an entry soon.
  // The FILL is replayed 60 cycles after each retry and must be installed within a few entry reuse times.
  task automatic hot_set_at(input logic [5:0] field, input int set_x, input int walk_set, input int walk_count,
                            input int more_set, input int more_count);
    logic error;
    int tries;
    bit installed;
    bit stop;
    intent attempt;
    longint started;
    fabric.latency = 120;
    fabric.jitter = 0;
    fence(1, 2'd1, error);
    fill_set(set_x, 0, 8, 4'b0001, 2'd0, 0);
    dirty_sets(walk_set, walk_count, 40, 2'd1, 0);
    if (more_count > 0)
      dirty_sets(more_set, more_count, 40, 2'd1, 0);
    wait_idle();
    set_limit(field);
    begin
      fence_request_t request;
      request.is_release = 1;
      request.scope = 1;
      fence_queue.push_back(request);
    end
    wait_accepted();
    while (entries_in_use < limit_of(field, entries_total) && fence_active)
      @(posedge clk);
    stop = 0;
    installed = 0;
    tries = 0;
    started = cycle;
    fork
      begin
        for (int k = 0; !stop; k++) begin
          void'(queue_op(OP_WRITE, make_line(set_x, 1 + k % 7), 4'b0001, 2'd0));
          wait_cycles(8);
        end
      end
      begin
        while (!installed && cycle < started + 3000) begin
          raw_op(OP_FILL_LOCAL, make_line(set_x, 70), 4'b0000, 2'd0, attempt);
          tries++;
          installed = attempt.hit;
          if (!installed)
            wait_cycles(60);
        end
        stop = 1;
      end
    join
    $display("directed: FILL among WRITE hits at WB_LIMIT %0d installed %0d after %0d cycles, %0d tries, walk open %0d",
             field, installed, cycle - started, tries, fence_active);
    if (!installed)
      bench_error(cycle, $sformatf("FILL among WRITE hits to its set at WB_LIMIT %0d not installed in 3000 cycles",
                                   field));
    else if (cycle - started > 4 * 124 + 200)
      bench_error(cycle, $sformatf("FILL among WRITE hits at WB_LIMIT %0d took %0d cycles, so its hold lapsed",
                                   field, cycle - started));
    while (fence_active)
      @(posedge clk);
    set_limit(0);
    fabric.jitter = 60;
    wait_idle();
  endtask

  task automatic directed_limit_hot_set();
    hot_set_at(6'd2, 166, 248, 4, 0, 0);
    hot_set_at(6'd16, 167, 219, 11, 252, 3);
  endtask

  // WR-1: at WB_LIMIT 2 a crossbar FILL in every slot it can have needs an entry to write back a victim,
  // while a release walks one fully dirty set. The stream's sets are kept fully dirty under scope 0, and each
  // FILL that installs its line is followed by a FILL of a new line into the same set.
  function automatic int stream_set(int index);
    return index < 12 ? 188 + index : index < 18 ? 194 + index : 94 + index;
  endfunction

  task automatic directed_limit_fill_stream();
    // per line: one entry reuse (124) after a refusal and two walker turns (5 slots each), plus about 16
    // cycles to the first walker op under load and 126 from the last allocation to the completion
    localparam int STREAM_RELEASE_BOUND = 16 + WAYS * (124 + 2 * 5) + 126;
    localparam int STREAM_SETS = 24;
    logic error;
    logic [32:0] walked [WAYS];
    intent stream [STREAM_SETS];
    int next_line [STREAM_SETS];
    int completed_before;
    int walked_before;
    int evicted_before;
    int fills;
    int retries;
    int idle_slots;
    int window;
    longint took;
    fabric.latency = 120;
    fabric.jitter = 0;
    fence(1, 2'd2, error);
    for (int s = 0; s < STREAM_SETS; s++)
      fill_set(stream_set(s), 0, WAYS, 4'b1111, 2'd0, 0);
    for (int w = 0; w < WAYS; w++)
      walked[w] = make_line(205, w);
    fill_set(205, 0, WAYS, 4'b1111, 2'd2, 0);
    wait_idle();
    set_limit(6'd2);

    walked_before = walker_writebacks;
    evicted_before = xbar_writebacks;
    completed_before = fences_completed;
    in_use_peak = 0;
    fills = 0;
    retries = 0;
    idle_slots = 0;
    window = 0;
    for (int s = 0; s < STREAM_SETS; s++) begin
      stream[s] = null;
      next_line[s] = 20;
    end
    begin
      fence_request_t request;
      request.is_release = 1;
      request.scope = 2;
      fence_queue.push_back(request);
    end
    wait_accepted();

    // The fence is presented only between crossbar ops, so the stream starts once it is accepted. It stops
    // at the completion, or at the bound, whichever comes first.
    while (fences_completed == completed_before && cycle < last_fence_accept + STREAM_RELEASE_BOUND + 8) begin
      for (int s = 0; s < STREAM_SETS; s++)
        if (stream[s] == null || stream[s].done) begin
          intent it;
          logic [32:0] line;
          line = make_line(stream_set(s), next_line[s]);
          it = new(INTENT_FILL, OP_FILL_LOCAL, line, 4'b0001, 2'd0, 0, cycle);
          next_line[s]++;
          stream[s] = it;
          intents.push_back(it);
        end
      @(posedge clk);
      if (fence_active && fills > 0) begin
        window++;
        if (xbar_req_ready && !xbar_req_valid)
          idle_slots++;
      end
      if (xbar_req_valid && xbar_req_ready && fill_op(xbar_req_op))
        fills++;
      if (bank_lk_valid && bank_lk_retry)
        retries++;
    end
    if (fences_completed == completed_before) begin
      bench_error(cycle, $sformatf("WR-1 release of one dirty set at WB_LIMIT 2 open %0d cycles under a FILL stream",
                                   cycle - last_fence_accept));
      finish_run();
    end else begin
      took = last_fence_done - last_fence_accept;
      $display("directed: WR-1 release at WB_LIMIT 2 under a FILL stream took %0d cycles (bound %0d), %0d FILLs, %0d retries, %0d crossbar writebacks, %0d idle crossbar slots in %0d",
               took, STREAM_RELEASE_BOUND, fills, retries, xbar_writebacks - evicted_before, idle_slots, window);
      if (took > STREAM_RELEASE_BOUND)
        bench_error(cycle, $sformatf("WR-1 release under a FILL stream took %0d cycles, over the bound of %0d", took,
                                     STREAM_RELEASE_BOUND));
      if (walker_writebacks - walked_before != WAYS)
        bench_error(cycle, $sformatf("WR-1 release wrote back %0d of %0d lines", walker_writebacks - walked_before,
                                     WAYS));
      if (xbar_writebacks - evicted_before < WAYS / 2)
        bench_error(cycle, $sformatf("WR-1 only %0d FILL victims were written back during the release, so the walk had no competition",
                                     xbar_writebacks - evicted_before));
      if (idle_slots * 50 > window)
        bench_error(cycle, $sformatf("WR-1 stream left %0d of %0d crossbar slots unused during the walk", idle_slots,
                                     window));

      for (int s = 0; s < STREAM_SETS; s++)
        if (stream[s] != null)
          wait_intent(stream[s]);
      wait_idle();
      expect_peak(2, "WR-1 release under a FILL stream");
      for (int w = 0; w < WAYS; w++)
        for (int sector = 0; sector < SECTORS; sector++) begin
          logic [34:0] address;
          address = sector_address(walked[w], sector);
          if (!lost.exists(address) && fabric.read_memory(address) != sector_data(address, latest_version[address]))
            bench_error(cycle, $sformatf("WR-1 sector %0d of way %0d of the released set holds version %0d, newest is %0d",
                                         sector, w, sector_version(fabric.read_memory(address)),
                                         latest_version[address]));
        end
      set_limit(0);
      fabric.jitter = 60;
      wait_idle();
    end
  endtask

  // The limit lowered from 48 to 4 while a release has most entries in flight, then raised to 16 before the
  // walk ends. Those above 4 finish as usual, and once they have drained the walk keeps 4 in flight.
  task automatic directed_limit_lowered();
    logic error;
    int walked;
    int in_flight;
    longint lowered;
    fabric.latency = 120;
    fabric.jitter = 0;
    fence(1, 2'd3, error);
    dirty_sets(171, 9, 80, 2'd3, 0);
    dirty_sets(181, 7, 80, 2'd3, 0);
    wait_idle();
    walked = walker_writebacks;
    begin
      fence_request_t request;
      request.is_release = 1;
      request.scope = 3;
      fence_queue.push_back(request);
    end
    wait_accepted();
    while (entries_in_use < 40 && fence_active)
      @(posedge clk);
    lowered = cycle;
    in_flight = entries_in_use;
    apb_write(REG_CTRL, ctrl_with_limit(6'd4));
    wait_cycles(10);
    while (!limit_armed && fence_active)
      @(posedge clk);
    $display("directed: WB_LIMIT lowered to 4 with %0d in flight, drained to 4 after %0d cycles", in_flight,
             cycle - lowered);
    if (!fence_active)
      bench_error(cycle, "release ended before the entries above the lowered limit had drained");
    in_use_peak = 0;
    begin
      logic [31:0] value;
      apb_read(REG_STATUS, value);
      if (value[13:8] == 0)
        bench_error(cycle, "STATUS.TRACKER_USED 0 during the walk at WB_LIMIT 4");
    end
    wait_cycles(300);
    expect_peak(4, "walk after WB_LIMIT fell to 4");
    apb_write(REG_CTRL, ctrl_with_limit(6'd16));
    in_use_peak = 0;
    wait_cycles(300);
    expect_peak(16, "walk after WB_LIMIT rose to 16");
    if (!fence_active)
      bench_error(cycle, "release ended before the raised limit could be seen");
    while (fence_active)
      @(posedge clk);
    if (walker_writebacks - walked != 128)
      bench_error(cycle, $sformatf("release with the limit changed wrote back %0d of 128 lines",
                                   walker_writebacks - walked));
    if (last_fence_error)
      bench_error(cycle, "release with the limit changed completed with the error flag");
    set_limit(0);
    fabric.jitter = 60;
    wait_idle();
  endtask

  // An acquire at WB_LIMIT 1 writes back the dirty remote lines of its scope and invalidates every remote
  // line of it.
  task automatic directed_limit_acquire();
    logic error;
    int walked;
    fence(0, 2'd2, error);
    for (int s = 201; s < 204; s++) begin
      for (int w = 0; w < 4; w++)
        void'(queue_op(OP_FILL_REMOTE, make_line(s, w), 4'(1 + (s + 3 * w) % 15), 2'd2));
      fill_set(s, 4, 4, 4'b0000, 2'd2, 1);
    end
    fill_set(204, 0, 2, 4'b0110, 2'd2, 0);
    wait_idle();
    set_limit(1);
    walked = walker_writebacks;
    in_use_peak = 0;
    expect_fence(0, 2'd2, 0, "acquire at WB_LIMIT 1");
    $display("directed: acquire at WB_LIMIT 1 took %0d cycles", last_fence_done - last_fence_accept);
    if (walker_writebacks - walked != 12)
      bench_error(cycle, $sformatf("acquire at WB_LIMIT 1 wrote back %0d of 12 lines", walker_writebacks - walked));
    expect_peak(2, "acquire at WB_LIMIT 1");
    expect_op(OP_READ, make_line(201, 0), 4'b0000, 2'd0, 0, 0, "dirty remote line gone after the acquire");
    expect_op(OP_READ, make_line(203, 5), 4'b0000, 2'd0, 0, 0, "clean remote line gone after the acquire");
    expect_op(OP_READ, make_line(204, 1), 4'b0000, 2'd0, 1, 0, "local line kept by the acquire");
    set_limit(0);
    wait_idle();
  endtask

  // WB_LIMIT reads back whole with the enables, bits outside the fields read 0, a core reset returns CTRL
  // to its reset value, and an APB reset alone leaves it as it is
  task automatic registers_limit();
    logic [31:0] values [10];
    values = '{32'h0000_0103, 32'h0000_0203, 32'h0000_1000, 32'h0000_2f03, 32'h0000_3001, 32'h0000_3102,
               32'h0000_3f03, 32'h0000_2a01, 32'h0000_1502, 32'h0000_0003};
    foreach (values[i]) begin
      apb_write(REG_CTRL, values[i]);
      check_register(REG_CTRL, values[i], 32'hffff_ffff, "CTRL with WB_LIMIT read back");
    end
    apb_write(REG_CTRL, 32'hffff_c0fc);
    check_register(REG_CTRL, 32'h0, 32'hffff_ffff, "CTRL after writing ones outside its fields");
    apb_write(REG_CTRL, 32'h0000_2a01);
    core_reset(20);
    check_register(REG_CTRL, CTRL_RESET, 32'hffff_ffff, "CTRL after a core reset with WB_LIMIT 42");
    apb_write(REG_CTRL, 32'h0000_1502);
    @(posedge pclk);
    presetn <= 0;
    repeat (4)
      @(posedge pclk);
    presetn <= 1;
    check_register(REG_CTRL, 32'h0000_1502, 32'hffff_ffff, "CTRL after an APB reset alone");
    apb_write(REG_CTRL, CTRL_RESET);
  endtask

  // a release of the sets' dirty lines of the scope, which must keep exactly the limit's entries in flight
  task automatic release_at_limit(input int first_set, input int sets, input int first, input logic [1:0] scope,
                                  input logic [5:0] field, input string name);
    logic error;
    dirty_sets(first_set, sets, first, scope, 0);
    wait_idle();
    in_use_peak = 0;
    expect_fence(1, scope, 0, name);
    expect_peak(limit_of(field, entries_total) < sets * WAYS ? limit_of(field, entries_total) : sets * WAYS, name);
    wait_idle();
  endtask

  // A CTRL write that starts during a core reset waits through the drain and the reset, and is carried
  // out in the first cycle after the core flops leave reset, so it must stand afterwards.
  task automatic core_reset_then_ctrl(input bit traffic, input logic [5:0] field);
    int waited;
    string name;
    name = traffic ? "core reset during a release" : "core reset alone";
    set_limit(6'd16);
    if (traffic) begin
      for (int s = 40; s < 44; s++)
        fill_set(s, 0, 8, 4'b1011, 2'd2, 0);
      wait_idle();
      begin
        fence_request_t request;
        request.is_release = 1;
        request.scope = 2;
        fence_queue.push_back(request);
      end
      wait_accepted();
      waited = 0;
      while (!(entries_in_use >= 12 && fabric.open_count != 0) && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      $display("reset_core: reset with %0d writebacks in flight and WB_LIMIT 16", entries_in_use);
    end
    fork
      core_reset(40);
      begin
        while (!(in_core_reset && !rst_n))
          @(posedge clk);
        wait_cycles(4);
        apb_write(REG_CTRL, ctrl_with_limit(field));
      end
    join
    check_register(REG_CTRL, ctrl_with_limit(field), 32'hffff_ffff, {"CTRL written during a ", name});
    release_at_limit(48, 3, traffic ? 8 : 0, 2'd1, field, $sformatf("release at WB_LIMIT %0d after a %s", field,
                                                                      name));
  endtask

  // A core reset asserted at each of several points of a CTRL write. The write completes, and CTRL then
  // holds the reset value or the written one whole: the reset value if the write completed before the
  // reset, and the written one if the write started after the drain had begun.
  task automatic core_reset_cut_write(input logic [31:0] old_value, input logic [31:0] written, input int offset,
                                      output logic [31:0] value);
    logic error;
    logic [31:0] ignored;
    bit completed;
    longint ended;
    apb_write(REG_CTRL, old_value);
    ended = -1;
    completed = 0;
    error = 0;
    fork
      begin
        apb_transfer(1, REG_CTRL, written, ignored, error, completed);
        ended = cycle;
      end
      begin
        wait_cycles(offset);
        core_reset(3);
      end
    join
    apb_read(REG_CTRL, value);
    if (!completed || error)
      bench_error(cycle, $sformatf("CTRL write with a core reset %0d cycles into it: PREADY %0d PSLVERR %0d", offset,
                                   completed, error));
    if (value != CTRL_RESET && value != written)
      bench_error(cycle, $sformatf("CTRL reads %h after a core reset %0d cycles into a write of %h", value, offset,
                                   written));
    else if (ended < reset_fall_edge && value != CTRL_RESET)
      bench_error(cycle, $sformatf("CTRL reads %h after a write of %h that completed before the core reset", value,
                                   written));
  endtask

  task automatic core_reset_during_ctrl_write();
    logic [31:0] pair [2];
    logic [31:0] value;
    int seen_reset;
    int seen_new;
    pair = '{32'h0000_2a01, 32'h0000_1502};
    seen_reset = 0;
    seen_new = 0;
    for (int offset = 0; offset < 96; offset += 4) begin
      core_reset_cut_write(pair[1 - (offset / 4) % 2], pair[(offset / 4) % 2], offset, value);
      if (value == CTRL_RESET)
        seen_reset++;
      else if (value == pair[(offset / 4) % 2])
        seen_new++;
    end
    $display("reset_core: CTRL writes met by a core reset: %0d ended at the reset value, %0d at the written one",
             seen_reset, seen_new);
    if (seen_reset == 0 || seen_new == 0)
      bench_error(cycle, "core resets never fell both before and after a CTRL write completed");
  endtask

  // core reset while a slow fabric still owes W beats
  task automatic reset_slow_fabric();
    intent last;
    longint entered;
    int waited;
    core_reset(3);
    last = null;
    for (int n = 0; n < 150; n++)
      last = queue_op(OP_FILL_LOCAL, make_line(100 + n / 8, 60 + n % 8), 4'b1111, 2'd1);
    wait_intent(last);
    wait_idle();

    fabric.w_ready_one_in = 50;
    begin
      fence_request_t request;
      request.is_release = 1;
      request.scope = 1;
      fence_queue.push_back(request);
    end
    wait_accepted();
    waited = 0;
    while (fabric.beats_owed() < 30 && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (fabric.beats_owed() < 30)
      bench_error(cycle, $sformatf("release to a slow fabric: %0d W beats owed after 5000 cycles",
                                   fabric.beats_owed()));
    $display("reset_core: core reset with %0d W beats owed to a fabric that takes a beat in one cycle of 50",
             fabric.beats_owed());

    entered = -1;
    fork
      core_reset(3);
      begin
        @(negedge axi_bready);
        entered = cycle;
      end
    join
    $display("reset_core: drain toward the slow fabric ended %0d cycles after rst_n fell", entered - reset_fall_edge);
    fabric.w_ready_one_in = 0;
  endtask

  // response held past the drain timeout, then sent during the state clear
  task automatic reset_late_response();
    logic [32:0] line;
    intent it;
    longint entered;
    longint answered;
    line = make_line(90, 0);
    wait_idle();
    raw_op(OP_FILL_LOCAL, line, 4'b0110, 2'd2, it);
    check_result(it, 1, 0, -1, "dirty FILL before a release whose response is held");
    wait_idle();

    fabric.hold_responses = 1;
    fabric.error_plan[line] = RESP_SLVERR;
    begin
      fence_request_t request;
      request.is_release = 1;
      request.scope = 2;
      fence_queue.push_back(request);
    end
    wait_accepted();
    while (!(fabric.busy_count() == 1 && fabric.responses_held() == 1))
      @(posedge clk);

    entered = -1;
    answered = -1;
    fork
      core_reset(3);
      begin
        @(negedge axi_bready);
        entered = cycle;
        @(posedge axi_bready);
        wait_cycles(10);
        fabric.hold_responses = 0;
        while (!(axi_bvalid && axi_bready))
          @(posedge clk);
        answered = cycle;
      end
    join
    $display("reset_core: drain with a response held ended %0d cycles after rst_n fell, response %0d cycles later",
             entered - reset_fall_edge, answered - entered);
    if (fabric.error_plan.exists(line))
      bench_error(cycle, "the held response was not sent during the state clear");

    check_register(REG_CNT_WRITE_ERR, 0, 32'hffff_ffff, "CNT_WRITE_ERR after a response that came after the drain");
    check_register(REG_ERR_STATUS, 0, 32'hffff_ffff, "ERR_STATUS after a response that came after the drain");
    check_register(REG_STATUS, 0, 32'h0000_3f00, "STATUS.TRACKER_USED after a response that came after the drain");
    raw_op(OP_FILL_LOCAL, line, 4'b1001, 2'd2, it);
    check_result(it, 1, 0, 0, "dirty FILL after a response that came after the drain");
    expect_fence(1, 2'd2, 0, "release after a response that came after the drain");
  endtask

  // dirty lines of one scope, one burst each
  task automatic dirty_for_release(input int first_set, input int lines, input int index, input logic [1:0] scope);
    intent last;
    last = null;
    for (int n = 0; n < lines; n++)
      last = queue_op(OP_FILL_LOCAL, make_line(first_set + n / 8, index + n % 8), 4'(1 + (n * 7 + index) % 15), scope);
    wait_intent(last);
    wait_idle();
  endtask

  // The release's bursts all reach the fabric, whose responses are held past the drain timeout and come
  // long after the ports have opened. The block must ignore them, and writebacks and a release afterwards
  // must work.
  task automatic reset_held_responses(input int first_set, input int lines, input int hold, input int delay,
                                      input logic [1:0] scope, input bit traffic);
    logic [32:0] error_line;
    int bursts;
    int owed;
    longint entered;
    longint exited;
    string name;
    name = $sformatf("%0d lines, rst_n low %0d cycles, responses %0d cycles after the reset", lines, hold, delay);
    error_line = make_line(first_set, 70);
    expect_fence(1, scope, 0, {"release ahead of ", name});
    dirty_for_release(first_set, lines, 70, scope);
    bursts = lines < entries_total ? lines : entries_total;

    fabric.hold_responses = 1;
    fabric.error_plan[error_line] = RESP_SLVERR;
    begin
      fence_request_t request;
      request.is_release = 1;
      request.scope = scope;
      fence_queue.push_back(request);
    end
    wait_accepted();
    while (!(fabric.busy_count() == bursts && fabric.responses_held() == bursts && !axi_awvalid && !axi_wvalid))
      @(posedge clk);

    responses_late = 1;
    entered = -1;
    exited = -1;
    fork
      core_reset(hold);
      begin
        @(negedge axi_bready);
        entered = cycle;
        @(posedge axi_bready);
        exited = cycle;
      end
    join
    owed = late_total();
    if (entered - reset_fall_edge < 1024)
      bench_error(cycle, $sformatf("%s: drain ended %0d cycles after rst_n fell, before its timeout", name,
                                   entered - reset_fall_edge));
    if (owed != bursts)
      bench_error(cycle, $sformatf("%s: %0d responses owed after the reset, expected %0d", name, owed, bursts));

    $display("reset_core: drain of %0d cycles, core out of reset at edge %0d with %0d responses owed",
             entered - reset_fall_edge, exited, owed);

    while (cycle < exited + delay)
      @(posedge clk);
    fabric.hold_responses = 0;
    while (late_total() != 0 && cycle < exited + delay + 200)
      @(posedge clk);
    $display("reset_core: first owed response taken at edge %0d, %0d cycles after the reset", late_first_edge,
             late_first_edge - exited);
    if (late_total() != 0)
      bench_error(cycle, $sformatf("%s: %0d held responses never sent", name, late_total()));
    if (fabric.error_plan.exists(error_line)) begin
      if (lines <= entries_total)
        bench_error(cycle, $sformatf("%s: the SLVERR response was not sent", name));
      fabric.error_plan.delete(error_line);
    end

    check_register(REG_CNT_WRITE_ERR, 0, 32'hffff_ffff, {"CNT_WRITE_ERR after ", name});
    check_register(REG_ERR_STATUS, 0, 32'hffff_ffff, {"ERR_STATUS after ", name});
    check_register(REG_STATUS, 0, 32'h0000_3f00, {"STATUS.TRACKER_USED after ", name});
    dirty_for_release(first_set, lines, 70, scope);
    expect_fence(1, scope, 0, {"release after ", name});
    if (traffic)
      random_traffic_for(1500);
    check_counters();
  endtask

  task automatic reset_held_response_cases();
    fabric.latency = 120;
    fabric.jitter = 20;
    setup_pool(8, 12);
    reset_held_responses(110, 1, 3, 1400, 2'd0, 0);
    reset_held_responses(116, 12, 20, 2000, 2'd1, 0);
    reset_held_responses(122, 40, 7, 3000, 2'd3, 1);
    reset_held_responses(128, 6, 12, 5000, 2'd2, 0);
  endtask

  // A release's responses are held over a core reset that ends on its drain timeout. A second release on
  // other lines then takes the lowest IDs again, and its responses are held over a second reset, a core
  // reset or a power-on reset without a fabric reset. Long after, the fabric answers both bursts of each
  // reused ID in the order of their addresses, and the block must ignore every response.
  task automatic twice_held_responses(input int first_set, input int first_lines, input int second_set,
                                      input int second_lines, input int low, input int delay, input logic [1:0] scope,
                                      input bit power_on);
    logic [32:0] first_error;
    logic [32:0] second_error;
    intent probe;
    int first_bursts;
    int second_bursts;
    int reused;
    int owed;
    int closest;
    longint answered [int];
    longint entered;
    longint exited;
    string test;
    string second_reset;
    string name;
    test = "reset_core";
    second_reset = "rst_n";
    if (power_on) begin
      test = "power_up";
      second_reset = "por_n";
    end
    name = $sformatf("%0d then %0d lines held over two resets, %s low %0d cycles, answered %0d cycles later",
                     first_lines, second_lines, second_reset, low, delay);
    first_error = make_line(first_set, 70);
    second_error = make_line(second_set, 70);
    first_bursts = first_lines < entries_total ? first_lines : entries_total;
    second_bursts = second_lines < entries_total ? second_lines : entries_total;

    // an idle core reset first, which leaves no dirty line and lets both releases take IDs from the lowest
    wait_idle();
    core_reset(3);

    // first release, held over a core reset
    dirty_for_release(first_set, first_lines, 70, scope);
    fabric.hold_responses = 1;
    fabric.error_plan[first_error] = RESP_SLVERR;
    begin
      fence_request_t request;
      request.is_release = 1;
      request.scope = scope;
      fence_queue.push_back(request);
    end
    wait_accepted();
    while (!(fabric.busy_count() == first_bursts && fabric.responses_held() == first_bursts && !axi_awvalid &&
             !axi_wvalid))
      @(posedge clk);
    responses_late = 1;
    entered = -1;
    fork
      core_reset(3);
      begin
        @(negedge axi_bready);
        entered = cycle;
      end
    join
    if (entered - reset_fall_edge < 1024)
      bench_error(cycle, $sformatf("%s: first drain ended %0d cycles after rst_n fell, before its timeout", name,
                                   entered - reset_fall_edge));
    if (late_total() != first_bursts)
      bench_error(cycle, $sformatf("%s: %0d responses owed after the first reset, expected %0d", name, late_total(),
                                   first_bursts));

    // second release, on other lines and with the same IDs
    dirty_for_release(second_set, second_lines, 70, scope);
    fabric.error_plan[second_error] = RESP_SLVERR;
    begin
      fence_request_t request;
      request.is_release = 1;
      request.scope = scope;
      fence_queue.push_back(request);
    end
    wait_accepted();
    while (!(fabric.busy_count() == second_bursts && fabric.responses_held() == first_bursts + second_bursts &&
             !axi_awvalid && !axi_wvalid))
      @(posedge clk);
    reused = 0;
    for (int id = 0; id < 64; id++)
      if (fabric.owed(id) > 1)
        reused++;
    if (reused == 0)
      bench_error(cycle, $sformatf("%s: the second release took no ID of the first", name));

    // second reset
    entered = -1;
    exited = -1;
    if (power_on) begin
      xbar_hold = 1;
      #(period_ns / 4.0);
      por_n = 0;
      fabric.enabled = 0;
      bank.enabled = 0;
      checking = 0;
      reset_fall_edge = cycle;
      fork
        watch_power_on_reset();
      join_none
      wait_cycles(low);
      probe = new(INTENT_RAW, OP_READ, make_line(3, 960 + first_lines), 4'b0000, 2'd0, 0, cycle);
      intents.push_front(probe);
      xbar_hold = 0;
      por_n <= 1;
      @(posedge axi_bready);
      exited = cycle;
      while (!checking)
        @(posedge clk);
      wait_intent(probe);
      check_result(probe, 0, 0, -1, {"READ in the first cycle after ", name});
    end else begin
      responses_late = 1;
      fork
        core_reset(low);
        begin
          @(negedge axi_bready);
          entered = cycle;
          @(posedge axi_bready);
          exited = cycle;
        end
      join
      if (entered - reset_fall_edge < 1024)
        bench_error(cycle, $sformatf("%s: second drain ended %0d cycles after rst_n fell, before its timeout", name,
                                     entered - reset_fall_edge));
    end
    owed = late_total();
    $display("%s: core out of reset at edge %0d with %0d responses owed, %0d IDs owed two", test, exited, owed,
             reused);
    if (owed != first_bursts + second_bursts)
      bench_error(cycle, $sformatf("%s: %0d responses owed after the second reset, expected %0d", name, owed,
                                   first_bursts + second_bursts));

    // every held response, long after
    while (cycle < exited + delay)
      @(posedge clk);
    fabric.hold_responses = 0;
    closest = -1;
    while (late_total() != 0 && cycle < exited + delay + 200) begin
      @(posedge clk);
      if (axi_bvalid && axi_bready) begin
        if (answered.exists(int'(axi_bid)) && (closest < 0 || cycle - answered[int'(axi_bid)] < closest))
          closest = int'(cycle - answered[int'(axi_bid)]);
        answered[int'(axi_bid)] = cycle;
      end
    end
    $display("%s: first owed response taken at edge %0d, %0d cycles after the reset, two of one ID %0d cycles apart",
             test, late_first_edge, late_first_edge - exited, closest);
    if (late_total() != 0)
      bench_error(cycle, $sformatf("%s: %0d held responses never sent", name, late_total()));
    if (fabric.error_plan.exists(first_error)) begin
      if (first_lines <= entries_total)
        bench_error(cycle, $sformatf("%s: the first SLVERR response was not sent", name));
      fabric.error_plan.delete(first_error);
    end
    if (fabric.error_plan.exists(second_error)) begin
      if (second_lines <= entries_total)
        bench_error(cycle, $sformatf("%s: the second SLVERR response was not sent", name));
      fabric.error_plan.delete(second_error);
    end

    check_register(REG_CNT_WRITE_ERR, 0, 32'hffff_ffff, {"CNT_WRITE_ERR after ", name});
    check_register(REG_ERR_STATUS, 0, 32'hffff_ffff, {"ERR_STATUS after ", name});
    check_register(REG_STATUS, 0, 32'h0000_3f00, {"STATUS.TRACKER_USED after ", name});
    dirty_for_release(first_set, first_lines, 70, scope);
    dirty_for_release(second_set, second_lines, 70, scope);
    expect_fence(1, scope, 0, {"release after ", name});
    check_counters();
  endtask

  task automatic twice_held_response_cases(input bit power_on);
    fabric.latency = 120;
    fabric.jitter = 20;
    twice_held_responses(160, 16, 170, 7, power_on ? 4 : 20, 2000, 2'd1, power_on);
    twice_held_responses(180, 1, 184, 1, power_on ? 8 : 3, 1500, 2'd0, power_on);
    twice_held_responses(190, 20, 200, 20, power_on ? 6 : 7, 2500, 2'd3, power_on);
  endtask

  // 0 before the drain or por_n, 2 after the core flops left reset, else 1
  function automatic int race_zone(realtime ended, realtime closed);
    if (ended < closed)
      return 0;
    if (ended > core_exit_time)
      return 2;
    return 1;
  endfunction

  function automatic void judge_ctrl_race(string name, int offset, int zone, realtime ended, logic [31:0] written,
                                          logic [31:0] value);
    if (value != CTRL_RESET && value != written)
      bench_error(cycle, $sformatf("CTRL reads %h after a write of %h raced by a %s %0d cycles into it", value, written,
                                   name, offset));
    else if (zone == 0 && value != CTRL_RESET)
      bench_error(cycle, $sformatf("CTRL reads %h after a write of %h that completed before a %s", value, written,
                                   name));
    else if (zone == 2 && value != written)
      bench_error(cycle, $sformatf("CTRL reads %h after a write of %h that ended %0.1f cycles after the %s ended",
                                   value, written, (ended - core_exit_time) / period_ns, name));
  endfunction

  // CTRL write raced by a core reset
  task automatic core_reset_race_write(input int offset, input logic [31:0] written, output int zone);
    logic [31:0] ignored;
    logic [31:0] value;
    logic error;
    bit completed;
    realtime ended;
    @(posedge pclk);
    fork
      begin
        apb_transfer(1, REG_CTRL, written, ignored, error, completed);
        ended = $realtime;
      end
      begin
        wait_cycles(offset);
        core_reset(3);
      end
    join
    apb_read(REG_CTRL, value);
    zone = race_zone(ended, drain_start_time);
    if (!completed || error)
      bench_error(cycle, $sformatf("CTRL write raced by a core reset: PREADY %0d PSLVERR %0d", completed, error));
    judge_ctrl_race("core reset", offset, zone, ended, written, value);
    if (value != CTRL_RESET)
      apb_write(REG_CTRL, CTRL_RESET);
  endtask

  task automatic core_reset_ctrl_race();
    int zones [3];
    int zone;
    zones = '{0, 0, 0};
    for (int offset = 0; offset < 80; offset++) begin
      core_reset_race_write(offset, 32'h0000_3403, zone);
      zones[zone]++;
    end
    $display("reset_core: CTRL writes raced by a core reset: %0d ended before the drain, %0d during it, %0d after",
             zones[0], zones[1], zones[2]);
    if (zones[0] == 0 || zones[2] == 0)
      bench_error(cycle, "the core resets never fell both after and before a CTRL write completed");
  endtask

  // counter read raced by a core reset
  task automatic core_reset_race_read(input int offset, output int zone);
    logic [31:0] value;
    logic error;
    bit completed;
    realtime ended;
    int unsigned count;
    void'(queue_op(OP_FILL_LOCAL, make_line(77, 0), 4'b0000, 2'd0));
    for (int n = 0; n < 6; n++)
      void'(queue_op(OP_READ, make_line(77, 0), 4'b0000, 2'd0));
    wait_idle();
    count = count_hits;
    @(posedge pclk);
    fork
      begin
        apb_transfer(0, REG_CNT_HITS, 0, value, error, completed);
        ended = $realtime;
      end
      begin
        wait_cycles(offset);
        core_reset(3);
      end
    join
    zone = race_zone(ended, drain_start_time);
    if (!completed || error)
      bench_error(cycle, $sformatf("counter read raced by a core reset: PREADY %0d PSLVERR %0d", completed, error));
    if (value != count && value != 0)
      bench_error(cycle, $sformatf("CNT_HITS reads %h with a core reset %0d cycles into the read, neither %h nor 0",
                                   value, offset, count));
    else if (zone == 0 && value != count)
      bench_error(cycle, $sformatf("CNT_HITS reads %h from a read that ended before a core reset, not %h", value,
                                   count));
  endtask

  task automatic core_reset_read_race();
    int zones [3];
    int zone;
    zones = '{0, 0, 0};
    for (int offset = 0; offset < 80; offset++) begin
      core_reset_race_read(offset, zone);
      zones[zone]++;
    end
    $display("reset_core: counter reads raced by a core reset: %0d ended before the drain, %0d during it, %0d after",
             zones[0], zones[1], zones[2]);
    if (zones[0] == 0 || zones[2] == 0)
      bench_error(cycle, "the core resets never fell both after and before a counter read completed");
  endtask

  // The same for a power-on reset, with the fabric reset alongside as in the power-up run. Without the
  // write, CTRL must come back at its reset value and the limit of 16 set before must be gone.
  bit background_done;

  task automatic power_on_then_ctrl(input bit traffic, input logic [5:0] field, input bit write);
    intent probe;
    string name;
    name = traffic ? "power-on reset during a release" : "power-on reset alone";
    set_limit(6'd16);
    if (traffic) begin
      for (int s = 40; s < 44; s++)
        fill_set(s, 0, 8, 4'b1111, 2'd2, 0);
      wait_idle();
      begin
        fence_request_t request;
        request.is_release = 1;
        request.scope = 2;
        fence_queue.push_back(request);
      end
      wait_accepted();
      while (!(entries_in_use >= 8 && axi_wvalid))
        @(posedge clk);
    end else begin
      wait_idle();
    end
    xbar_hold = 1;
    #(period_ns / 4.0);
    por_n = 0;
    fabric.in_reset = 1;
    fabric.enabled = 0;
    bank.enabled = 0;
    checking = 0;
    reset_fall_edge = cycle;
    fork
      watch_power_on_reset();
    join_none
    background_done = !write;
    if (write)
      fork
        begin
          apb_write(REG_CTRL, ctrl_with_limit(field));
          background_done = 1;
        end
      join_none
    wait_cycles(6);
    probe = new(INTENT_RAW, OP_READ, make_line(3, 910 + 2 * int'(traffic) + int'(write)), 4'b0000, 2'd0, 0, cycle);
    intents.push_front(probe);
    xbar_hold = 0;
    por_n <= 1;
    fabric.in_reset = 0;
    while (!checking)
      @(posedge clk);
    wait_intent(probe);
    check_result(probe, 0, 0, -1, {"READ in the first cycle after a ", name});
    while (!background_done)
      @(posedge clk);
    if (write)
      check_register(REG_CTRL, ctrl_with_limit(field), 32'hffff_ffff, {"CTRL written during a ", name});
    else
      check_register(REG_CTRL, CTRL_RESET, 32'hffff_ffff, {"CTRL after a ", name, " with WB_LIMIT 16"});
    release_at_limit(48, 3, traffic ? 8 : 0, 2'd1, field, $sformatf("release at WB_LIMIT %0d after a %s", field,
                                                                      name));
  endtask

  // response held over a power-on reset, then sent during the state clear
  task automatic power_on_late_response();
    logic [32:0] line;
    intent it;
    intent probe;
    line = make_line(95, 0);
    wait_idle();
    raw_op(OP_FILL_LOCAL, line, 4'b0011, 2'd3, it);
    wait_idle();

    fabric.hold_responses = 1;
    fabric.error_plan[line] = RESP_SLVERR;
    begin
      fence_request_t request;
      request.is_release = 1;
      request.scope = 3;
      fence_queue.push_back(request);
    end
    wait_accepted();
    while (!(fabric.busy_count() == 1 && fabric.responses_held() == 1))
      @(posedge clk);

    // the fabric is not reset, so it still owes the response
    xbar_hold = 1;
    #(period_ns / 4.0);
    por_n = 0;
    fabric.enabled = 0;
    bank.enabled = 0;
    checking = 0;
    reset_fall_edge = cycle;
    fork
      watch_power_on_reset();
    join_none
    wait_cycles(6);
    probe = new(INTENT_RAW, OP_READ, make_line(3, 930), 4'b0000, 2'd0, 0, cycle);
    intents.push_front(probe);
    xbar_hold = 0;
    por_n <= 1;
    @(posedge axi_bready);
    wait_cycles(10);
    fabric.hold_responses = 0;
    while (!checking)
      @(posedge clk);
    wait_intent(probe);
    check_result(probe, 0, 0, -1, "READ in the first cycle after a power-on reset with a response held");
    if (fabric.error_plan.exists(line))
      bench_error(cycle, "the response held over the power-on reset was not sent during the state clear");

    check_register(REG_CNT_WRITE_ERR, 0, 32'hffff_ffff, "CNT_WRITE_ERR after a response sent before a power-on reset");
    check_register(REG_ERR_STATUS, 0, 32'hffff_ffff, "ERR_STATUS after a response sent before a power-on reset");
    check_register(REG_STATUS, 0, 32'h0000_3f00, "STATUS.TRACKER_USED after a response sent before a power-on reset");
    raw_op(OP_FILL_LOCAL, line, 4'b1100, 2'd3, it);
    check_result(it, 1, 0, 0, "dirty FILL after a response sent before a power-on reset");
    expect_fence(1, 2'd3, 0, "release after a response sent before a power-on reset");
  endtask

  // The fabric, which is not reset, answers each burst 2,000 cycles or more after its address, and por_n
  // falls once every burst is complete. The responses come long after the ports have opened and must be
  // ignored, and writebacks and a release afterwards must work.
  task automatic power_on_held_responses(input int first_set, input int lines, input int latency,
                                         input logic [1:0] scope);
    logic [32:0] error_line;
    intent probe;
    int bursts;
    int owed;
    longint exited;
    string name;
    name = $sformatf("%0d lines answered %0d cycles or more after their address over a power-on reset", lines,
                     latency);
    error_line = make_line(first_set, 70);
    expect_fence(1, scope, 0, {"release ahead of ", name});
    dirty_for_release(first_set, lines, 70, scope);
    bursts = lines < entries_total ? lines : entries_total;

    fabric.latency = latency;
    fabric.jitter = 1000;
    fabric.error_plan[error_line] = RESP_SLVERR;
    begin
      fence_request_t request;
      request.is_release = 1;
      request.scope = scope;
      fence_queue.push_back(request);
    end
    wait_accepted();
    while (!(fabric.outstanding.num() == bursts && fabric.waiting.size() == 0 && fabric.ahead.size() == 0 &&
             fabric.open_count == 0 && !axi_awvalid && !axi_wvalid))
      @(posedge clk);

    xbar_hold = 1;
    #(period_ns / 4.0);
    por_n = 0;
    fabric.enabled = 0;
    bank.enabled = 0;
    checking = 0;
    reset_fall_edge = cycle;
    fork
      watch_power_on_reset();
    join_none
    wait_cycles(6);
    probe = new(INTENT_RAW, OP_READ, make_line(3, 950 + lines), 4'b0000, 2'd0, 0, cycle);
    intents.push_front(probe);
    xbar_hold = 0;
    por_n <= 1;
    @(posedge axi_bready);
    exited = cycle;
    while (!checking)
      @(posedge clk);
    owed = late_total();
    $display("power_up: core out of reset at edge %0d with %0d responses owed", exited, owed);
    wait_intent(probe);
    check_result(probe, 0, 0, -1, {"READ in the first cycle after ", name});
    if (owed != bursts)
      bench_error(cycle, $sformatf("%s: %0d responses owed after the reset, expected %0d", name, owed, bursts));

    while (late_total() != 0 && cycle < exited + latency + 1200)
      @(posedge clk);
    $display("power_up: first owed response taken at edge %0d, %0d cycles after the reset", late_first_edge,
             late_first_edge - exited);
    if (late_total() != 0)
      bench_error(cycle, $sformatf("%s: %0d owed responses never sent", name, late_total()));
    else if (late_first_edge < exited + 1100)
      bench_error(cycle, $sformatf("%s: the first response came %0d cycles after the reset, too early for the case",
                                   name, late_first_edge - exited));
    if (fabric.error_plan.exists(error_line)) begin
      if (lines <= entries_total)
        bench_error(cycle, $sformatf("%s: the SLVERR response was not sent", name));
      fabric.error_plan.delete(error_line);
    end

    fabric.latency = 120;
    fabric.jitter = 40;
    check_register(REG_CNT_WRITE_ERR, 0, 32'hffff_ffff, {"CNT_WRITE_ERR after ", name});
    check_register(REG_ERR_STATUS, 0, 32'hffff_ffff, {"ERR_STATUS after ", name});
    check_register(REG_STATUS, 0, 32'h0000_3f00, {"STATUS.TRACKER_USED after ", name});
    dirty_for_release(first_set, lines, 70, scope);
    expect_fence(1, scope, 0, {"release after ", name});
    check_counters();
  endtask

  task automatic power_on_held_response_cases();
    power_on_held_responses(110, 1, 2000, 2'd0);
    power_on_held_responses(116, 16, 2500, 2'd1);
    power_on_held_responses(122, 40, 2000, 2'd3);
    power_on_held_responses(128, 6, 3000, 2'd2);
  endtask

  // CTRL write raced by a power-on reset
  task automatic power_on_race_write(input int offset, input int low, input logic [31:0] written, output int zone);
    logic [31:0] ignored;
    logic [31:0] value;
    logic error;
    bit completed;
    realtime ended;
    realtime fall;
    @(posedge pclk);
    fork
      begin
        apb_transfer(1, REG_CTRL, written, ignored, error, completed);
        ended = $realtime;
      end
      begin
        wait_cycles(offset);
        xbar_hold = 1;
        #(period_ns / 4.0);
        por_n = 0;
        fall = $realtime;
        fabric.in_reset = 1;
        fabric.enabled = 0;
        bank.enabled = 0;
        checking = 0;
        reset_fall_edge = cycle;
        fork
          watch_power_on_reset();
        join_none
        wait_cycles(low);
        queue_probe(make_line(3, 940));
        xbar_hold = 0;
        por_n <= 1;
        fabric.in_reset = 0;
        while (!checking)
          @(posedge clk);
      end
    join
    apb_read(REG_CTRL, value);
    zone = race_zone(ended, fall);
    if (!completed || error)
      bench_error(cycle, $sformatf("CTRL write raced by a power-on reset: PREADY %0d PSLVERR %0d", completed, error));
    judge_ctrl_race("power-on reset", offset, zone, ended, written, value);
    if (value != CTRL_RESET)
      apb_write(REG_CTRL, CTRL_RESET);
  endtask

  task automatic power_on_ctrl_race();
    int zones [3];
    int zone;
    zones = '{0, 0, 0};
    for (int offset = 0; offset < 80; offset++) begin
      power_on_race_write(offset, 4 + offset % 3, 32'h0000_2403, zone);
      zones[zone]++;
    end
    $display("power_up: CTRL writes raced by a power-on reset: %0d ended before por_n fell, %0d during it, %0d after",
             zones[0], zones[1], zones[2]);
    if (zones[0] == 0 || zones[2] == 0)
      bench_error(cycle, "the power-on resets never fell both after and before a CTRL write completed");
  endtask

  // A CTRL write that starts in the first pclk cycle after presetn rises waits until the APB side is
  // ready, and then completes and stands.
  task automatic apb_reset_then_ctrl(input logic [5:0] field, input string name);
    logic [31:0] value;
    bit completed;
    logic error;
    @(posedge pclk);
    presetn <= 0;
    repeat (4)
      @(posedge pclk);
    presetn <= 1;
    apb_transfer(1, REG_CTRL, ctrl_with_limit(field), value, error, completed);
    if (!completed || error)
      bench_error(cycle, $sformatf("CTRL write in the first cycle after an APB reset (%s): PREADY %0d PSLVERR %0d",
                                   name, completed, error));
    check_register(REG_CTRL, ctrl_with_limit(field), 32'hffff_ffff,
                   {"CTRL written in the first cycle after an APB reset, ", name});
  endtask

  // one write of new_value over old_value, with an APB reset offset pclk edges after its start
  task automatic apb_reset_cut_write(input logic [31:0] old_value, input logic [31:0] new_value, input int offset,
                                     output logic [31:0] value, output bit completed);
    logic error;
    logic [31:0] ignored;
    apb_write(REG_CTRL, old_value);
    apb_cut = 0;
    fork
      apb_transfer(1, REG_CTRL, new_value, ignored, error, completed);
      begin
        repeat (offset)
          @(posedge pclk);
        // the master is reset with the slave, so it gives up the access at its next edge
        apb_cut = 1;
        presetn <= 0;
        repeat (2)
          @(posedge pclk);
        presetn <= 1;
      end
    join
    apb_cut = 0;
    apb_read(REG_CTRL, value);
    if (value != old_value && value != new_value)
      bench_error(cycle, $sformatf("WL-7 CTRL reads %h after an APB reset %0d pclk cycles into a write of %h over %h",
                                   value, offset, new_value, old_value));
    if (completed && value != new_value)
      bench_error(cycle, $sformatf("WL-7 CTRL reads %h after a completed write of %h", value, new_value));
  endtask

  // A CTRL write held off by a core reset is carried out in the first cycle after it. The APB reset falls
  // at the sixth pclk edge of the write, and the core reset ends delay cycles after the write started, so
  // that the sweep moves that cycle across the APB reset in steps of one clk cycle. CTRL must then hold its
  // reset value or the value written, whole.
  task automatic apb_reset_at_core_exit(input int delay, input logic [31:0] written, output logic [31:0] value);
    logic error;
    logic [31:0] ignored;
    bit completed;
    xbar_hold = 1;
    @(posedge clk);
    rst_n <= 0;
    wait_cycles(4);
    apb_cut = 0;
    fork
      apb_transfer(1, REG_CTRL, written, ignored, error, completed);
      begin
        repeat (6)
          @(posedge pclk);
        apb_cut = 1;
        presetn <= 0;
        repeat (2)
          @(posedge pclk);
        presetn <= 1;
      end
      begin
        wait_cycles(40 + delay);
        xbar_hold = 0;
        rst_n <= 1;
      end
    join
    apb_cut = 0;
    while (in_core_reset)
      @(posedge clk);
    apb_read(REG_CTRL, value);
    if (value != CTRL_RESET && value != written)
      bench_error(cycle, $sformatf("CTRL reads %h after an APB reset %0d cycles into a write of %h held by a reset",
                                   value, delay, written));
  endtask

  task automatic apb_reset_near_core_exit();
    logic [31:0] value;
    int seen_reset;
    int seen_new;
    seen_reset = 0;
    seen_new = 0;
    for (int delay = 0; delay < 48; delay++) begin
      apb_reset_at_core_exit(delay, delay % 2 == 0 ? 32'h0000_2a01 : 32'h0000_1502, value);
      if (value == CTRL_RESET)
        seen_reset++;
      else
        seen_new++;
    end
    $display("reset_apb: CTRL writes held by a core reset and cut by an APB reset: %0d at the reset value, %0d written",
             seen_reset, seen_new);
    if (seen_reset == 0 || seen_new == 0)
      bench_error(cycle, "the APB resets never fell both before and after the held CTRL write was carried out");
    apb_write(REG_CTRL, CTRL_RESET);
  endtask

  // WL-7: an APB reset in each pclk cycle of a CTRL write, at four phases of pclk against clk and in both
  // directions between two values that differ in every bit of both fields. CTRL read back afterwards must
  // hold the old or the new value whole.
  task automatic apb_reset_during_ctrl_write();
    logic [31:0] pair [2];
    logic [31:0] value;
    bit completed;
    int seen_old;
    int seen_new;
    pair = '{32'h0000_2a01, 32'h0000_1502};
    seen_old = 0;
    seen_new = 0;
    for (int phase = 0; phase < 4; phase++) begin
      pclk_stretch = period_ns * 0.27;
      for (int offset = 0; offset < 12; offset++)
        for (int direction = 0; direction < 2; direction++) begin
          apb_reset_cut_write(pair[direction], pair[1 - direction], offset, value, completed);
          if (value == pair[direction])
            seen_old++;
          else if (value == pair[1 - direction])
            seen_new++;
        end
    end
    $display("reset_apb: CTRL writes cut by an APB reset: %0d kept the old value, %0d took the new one", seen_old,
             seen_new);
    if (seen_old == 0 || seen_new == 0)
      bench_error(cycle, "WL-7 the APB resets never fell both before and after the write reached clk");
    apb_write(REG_CTRL, CTRL_RESET);
  endtask

  // Write responses other than OKAY with the tracker capped. Both entries of WB_LIMIT 2 get an error in
  // one release, and the next release must still find them free. Then a crossbar writeback at WB_LIMIT 1.
  task automatic errors_limit();
    intent it;
    set_limit(6'd2);
    for (int s = 120; s < 122; s++)
      fill_set(s, 0, 4, 4'b1111, 2'd1, 0);
    wait_idle();
    fabric.error_plan[make_line(120, 0)] = RESP_SLVERR;
    fabric.error_plan[make_line(120, 1)] = RESP_DECERR;
    in_use_peak = 0;
    expect_fence(1, 2'd1, 1, "release at WB_LIMIT 2 with SLVERR and DECERR");
    expect_peak(2, "release at WB_LIMIT 2 with SLVERR and DECERR");
    if (fabric.error_plan.exists(make_line(120, 0)) || fabric.error_plan.exists(make_line(120, 1)))
      bench_error(cycle, "release at WB_LIMIT 2 did not write back the lines given errors");
    check_register(REG_ERR_ADDR_LO, expect_err_address[31:0], 32'hffff_ffff, "ERR_ADDR_LO after errors at WB_LIMIT 2");
    check_register(REG_ERR_INFO, {14'd0, expect_err_info}, {14'h3fff, expect_err_info_mask},
                   "ERR_INFO after errors at WB_LIMIT 2");
    check_register(REG_STATUS, status_idle(), 32'hffff_ffff, "STATUS after errors at WB_LIMIT 2");
    fill_set(122, 0, 4, 4'b0111, 2'd1, 0);
    in_use_peak = 0;
    expect_fence(1, 2'd1, 0, "release at WB_LIMIT 2 after the errors");
    expect_peak(2, "release at WB_LIMIT 2 after the errors");
    set_limit(6'd1);
    fill_set(123, 0, 1, 4'b1001, 2'd0, 0);
    wait_idle();
    fabric.error_plan[make_line(123, 0)] = RESP_SLVERR;
    raw_op(OP_WRITE, make_line(123, 0), 4'b0010, 2'd3, it);
    check_result(it, 1, 0, 0, "scope change that writes back into SLVERR at WB_LIMIT 1");
    wait_idle();
    expect_fence(1, 2'd0, 1, "release of the scope whose writeback had SLVERR at WB_LIMIT 1");
    expect_fence(1, 2'd3, 0, "release of the new scope at WB_LIMIT 1");
    set_limit(6'd0);
  endtask

  // WL-3: crossbar evictions compete with a release walk for the two entries of WB_LIMIT 1 and 2
  task automatic evictions_at_limit(input logic [5:0] field, input int base);
    int walked;
    int evictions;
    int evicted;
    bit stop;
    intent it;
    logic [32:0] line;
    walked = walker_writebacks;
    evictions = 0;
    stop = 0;
    dirty_sets(base, 2, 0, 2'd2, 0);
    for (int s = base + 2; s < base + 6; s++)
      fill_set(s, 0, 8, 4'b0011, 2'd0, 0);
    wait_idle();
    set_limit(field);
    evicted = xbar_writebacks;
    in_use_peak = 0;
    begin
      fence_request_t request;
      request.is_release = 1;
      request.scope = 2;
      fence_queue.push_back(request);
    end
    wait_accepted();
    wait_cycles(20);
    fork
      begin
        while (!stop) begin
          line = make_line(base + 2 + evictions % 4, 100 + evictions);
          it = new(INTENT_FILL, OP_FILL_LOCAL, line, 4'b0001, 2'd0, 0, cycle);
          intents.push_back(it);
          evictions++;
          wait_cycles(96);
        end
      end
      begin
        while (fence_active && cycle < last_fence_accept + 12000)
          @(posedge clk);
        if (fence_active)
          bench_error(cycle, $sformatf("release at WB_LIMIT %0d open 12000 cycles with evictions competing", field));
        stop = 1;
      end
    join
    wait_idle();
    $display("evictions: release of 16 lines at WB_LIMIT %0d took %0d cycles, %0d FILLs, %0d crossbar writebacks",
             field, last_fence_done - last_fence_accept, evictions, xbar_writebacks - evicted);
    if (walker_writebacks - walked != 16)
      bench_error(cycle, $sformatf("release at WB_LIMIT %0d wrote back %0d of 16 lines", field,
                                   walker_writebacks - walked));
    if (xbar_writebacks - evicted < 4)
      bench_error(cycle, $sformatf("only %0d crossbar writebacks competed with the walk at WB_LIMIT %0d",
                                   xbar_writebacks - evicted, field));
    expect_peak(2, $sformatf("release and evictions at WB_LIMIT %0d", field));
  endtask

  task automatic evictions_limit();
    evictions_at_limit(6'd1, 200);
    evictions_at_limit(6'd2, 208);
    set_limit(6'd0);
  endtask

  // the workload's release of a fully dirty slice again, with WB_LIMIT 16
  task automatic workload_limit16(output longint cycles);
    intent last;
    int walked;
    for (int s = 0; s < SETS; s++)
      for (int w = 0; w < WAYS; w++)
        last = queue_op(OP_FILL_LOCAL, make_line(s, 16 + w), 4'b1111, 2'd1);
    wait_intent(last);
    wait_idle();
    set_limit(6'd16);
    walked = walker_writebacks;
    in_use_peak = 0;
    expect_fence(1, 2'd1, 0, "release of the full slice at WB_LIMIT 16");
    cycles = last_fence_done - last_fence_accept;
    $display("FIGURE release_limit16_cycles %0d", cycles);
    if (walker_writebacks - walked != SETS * WAYS)
      bench_error(cycle, $sformatf("release at WB_LIMIT 16 wrote back %0d lines, not %0d", walker_writebacks - walked,
                                   SETS * WAYS));
    expect_peak(16, "release of the full slice at WB_LIMIT 16");
    set_limit(6'd0);
    wait_idle();
  endtask

  // A FILL whose result comes while either limit may apply can leave open whether it wrote back a victim,
  // so FILLs presented from a little before the write until the new limit stands keep their set waiting.
  task automatic limit_change_begin();
    limit_change_soon = 1;
    wait_cycles(32);
  endtask

  task automatic limit_change_end();
    while (ctrl_writing || limit_low != limit_high)
      @(posedge clk);
    wait_cycles(8);
    limit_change_soon = 0;
  endtask

  // random changes of WB_LIMIT while the random traffic runs (+wb_changes)
  task automatic limit_changes();
    logic [5:0] choices [10];
    int written [10];
    string text;
    choices = '{6'd0, 6'd1, 6'd2, 6'd3, 6'd5, 6'd8, 6'd16, 6'd48, 6'd49, 6'd63};
    written = '{default: 0};
    wait_cycles(100);
    while (random_traffic) begin
      int pick;
      pick = int'(draw(10));
      limit_change_begin();
      apb_write(REG_CTRL, ctrl_with_limit(choices[pick]));
      written[pick]++;
      limit_change_end();
      wait_cycles(200 + int'(draw(600)));
    end

    // each value must have been in force at least once, or the run is too short for its purpose
    text = "";
    foreach (choices[i]) begin
      text = {text, $sformatf(" %0d:%0d", choices[i], written[i])};
      if (written[i] == 0)
        bench_error(cycle, $sformatf("WB_LIMIT %0d never written during the random traffic", choices[i]));
    end
    $display("random: WB_LIMIT writes by value%s", text);
  endtask

  // A scenario of the random test inside the directed run, with its seed and settings. The core reset gives
  // it the random test's start (every way invalid, CTRL and the counters at reset), so it must come after the
  // directed run's own final checks. The watchdog gives it the random test's time.
  task automatic directed_limit_random(input int part_seed, input int field, input int sets, input int tags,
                                       input int issue, input bit changes);
    localparam int CYCLES = 80000;
    int directed_seed;
    core_reset(8);
    directed_seed = seed;
    seed = part_seed;
    random_state = random_seed(seed, 1);
    fabric.random_state = random_seed(seed, 2);
    bank.random_state = random_seed(seed, 3);
    watchdog_end = $realtime + (CYCLES + 30000) * 2.0;
    in_use_peak = 0;
    random_fences = 0;
    xbar_writebacks = 0;
    walker_writebacks = 0;
    bank.read_count = 0;
    bank.reads_corrected = 0;
    issue_percent = issue;
    bank.single_percent = 0;
    random_scenario(CYCLES, sets, tags, 120, 40, 7, field, changes);
    if (field > 0)
      expect_peak(limit_of(6'(field), entries_total), $sformatf("random traffic at WB_LIMIT %0d", field));

    // back to the directed run's settings
    seed = directed_seed;
    issue_percent = 100;
    done_ready_percent = 100;
    fence_gap_min = 200;
    fence_gap_max = 600;
    fabric.aw_stall_percent = 0;
    fabric.w_stall_percent = 0;
    fabric.latency = 120;
    fabric.jitter = 60;
    set_limit(0);
    wait_idle();
  endtask

  // +part=NAME runs one sequence of the directed run alone
  task automatic test_directed();
    string part;
    if (!$value$plusargs("part=%s", part))
      part = "";
    watchdog_ns = 120_000;
    power_on();
    fabric.latency = 120;
    fabric.jitter = 60;
    if (part == "" || part == "fill_then_read")
      directed_fill_then_read();
    if (part == "" || part == "dirty_victim")
      directed_dirty_victim();
    if (part == "" || part == "second_writeback")
      directed_second_writeback();
    if (part == "" || part == "retried_write")
      directed_retried_write();
    if (part == "" || part == "other_cases")
      directed_other_cases();
    if (part == "" || part == "entry_for_crossbar")
      directed_entry_for_crossbar();
    if (part == "" || part == "fill_slot")
      directed_fill_slot();
    if (part == "" || part == "late_response")
      directed_late_response();
    if (part == "" || part == "walker_gets_entries")
      directed_walker_gets_entries();
    if (part == "" || part == "retagged_line")
      directed_retagged_line();
    if (part == "" || part == "read_behind_fill_slot")
      directed_read_behind_fill_slot();
    if (part == "" || part == "fill_behind_fill")
      directed_fill_behind_fill();
    if (part == "" || part == "walker_behind_fill")
      directed_walker_behind_fill();
    if (part == "" || part == "fill_among_writes")
      directed_fill_among_writes();
    if (part == "" || part == "fill_victim_error")
      directed_fill_victim_error();
    if (part == "" || part == "stamp_wrap")
      directed_stamp_wrap();
    if (part == "" || part == "last_entry_after_walk")
      directed_last_entry_after_walk();
    if (part == "" || part == "limit_walk")
      directed_limit_walk();
    if (part == "" || part == "limit_release")
      directed_limit_release();
    if (part == "" || part == "limit_refused")
      directed_limit_refused();
    if (part == "" || part == "limit_fill_hold")
      directed_limit_fill_hold();
    if (part == "" || part == "limit_lowered")
      directed_limit_lowered();
    if (part == "" || part == "limit_acquire")
      directed_limit_acquire();
    if (part == "" || part == "limit_hot_set")
      directed_limit_hot_set();
    if (part == "" || part == "limit_fill_stream")
      directed_limit_fill_stream();
    flush_and_check();
    check_counters();
    if (part == "" || part == "limit_random_two")
      directed_limit_random(.part_seed(5), .field(2), .sets(12), .tags(12), .issue(80), .changes(0));
    if (part == "" || part == "limit_random_sixteen")
      directed_limit_random(.part_seed(6), .field(16), .sets(16), .tags(16), .issue(100), .changes(0));
    if (part == "" || part == "limit_random_changes")
      directed_limit_random(.part_seed(7), .field(-1), .sets(12), .tags(12), .issue(80), .changes(1));
    if (part == "" || part == "address_after_data") begin
      directed_address_after_data();
      check_counters();
    end
    finish_run();
  endtask

  // Mixed traffic with fences, then the final releases and the counters. The caller sets issue_percent and
  // bank.single_percent. A field of -1 leaves WB_LIMIT as it is.
  task automatic random_scenario(input int cycles, input int sets, input int tags, input int latency, input int jitter,
                                 input int stall, input int field, input bit changes);
    setup_pool(sets, tags);
    fabric.latency = latency;
    fabric.jitter = jitter;
    fabric.aw_stall_percent = stall;
    fabric.w_stall_percent = stall + 2;
    done_ready_percent = 70;
    open_limit = 10;
    fence_gap_min = 150;
    fence_gap_max = 450;
    if (field >= 0)
      set_limit(6'(field));
    fork
      random_traffic_for(cycles);
      if (changes)
        limit_changes();
    join
    $display("random: %0d writebacks in flight at most", in_use_peak);
    $display("random: %0d ops, %0d hits, %0d retries, %0d fences, %0d crossbar and %0d walker writebacks",
             count_lookups, count_hits, count_retries, random_fences, xbar_writebacks, walker_writebacks);
    $display("random: %0d FILL retries resolved by the write addresses, %0d of them without a writeback",
             model.deferred_count, model.deferred_none);
    $display("random: %0d data-bank reads, %0d with a corrected word", bank.read_count, bank.reads_corrected);
    flush_and_check();
    check_counters();
  endtask

  // The plusargs shape the traffic: cycles, pool_sets, pool_tags, latency, jitter, stall and issue (percent of
  // cycles with a request), ecc (percent of data-bank reads given a single-bit error), wb_limit and wb_changes.
  // With aw_waits_for_w the fabric raises AWREADY only once data for the address has come.
  task automatic test_random();
    int cycles;
    int sets;
    int tags;
    int latency;
    int jitter;
    int stall;
    int field;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 80000;
    if (!$value$plusargs("pool_sets=%d", sets))
      sets = 12;
    if (!$value$plusargs("pool_tags=%d", tags))
      tags = 12;
    if (!$value$plusargs("latency=%d", latency))
      latency = 120;
    if (!$value$plusargs("jitter=%d", jitter))
      jitter = 40;
    if (!$value$plusargs("stall=%d", stall))
      stall = 7;
    if (!$value$plusargs("issue=%d", issue_percent))
      issue_percent = 80;
    if (!$value$plusargs("ecc=%d", bank.single_percent))
      bank.single_percent = 0;
    if (!$value$plusargs("wb_limit=%d", field))
      field = -1;
    fabric.aw_waits_for_w = $test$plusargs("aw_waits_for_w");
    watchdog_ns = longint'((cycles + 30000) * 2);
    power_on();
    random_scenario(cycles, sets, tags, latency, jitter, stall, field, $test$plusargs("wb_changes"));
    finish_run();
  endtask

  // DR-2: the release's scope keeps evicting dirty lines while it runs
  task automatic test_evictions();
    int evictions;
    int open_after;
    bit stop;
    intent last;
    evictions = 0;
    open_after = 0;
    stop = 0;
    last = null;
    watchdog_ns = 60_000;
    power_on();
    fabric.latency = 120;
    for (int s = 0; s < 32; s++)
      fill_set(s, 0, 8, 4'b1111, 2'd1, 0);
    for (int s = 100; s < 116; s++)
      fill_set(s, 0, 8, 4'b0000, 2'd0, 0);
    wait_idle();
    begin
      fence_request_t request;
      request.is_release = 1;
      request.scope = 1;
      fence_queue.push_back(request);
    end
    wait_accepted();
    wait_cycles(20);

    // lines of the release's scope dirtied after its snapshot, then evicted one by one
    for (int s = 100; s < 116; s++)
      for (int w = 0; w < 8; w++)
        void'(queue_op(OP_FILL_LOCAL, make_line(s, 8 + w), 4'b1111, 2'd1));
    fork
      begin
        while (!stop) begin
          intent it;
          logic [32:0] line;
          line = make_line(100 + evictions % 16, 100 + evictions);
          it = new(INTENT_FILL, OP_FILL_LOCAL, line, 4'b1111, 2'd1, 0, cycle);
          intents.push_back(it);
          evictions++;
          wait_cycles(8);
        end
      end
      begin
        while (fence_active && !(walker_writebacks == 256 && cycle > last_walker_aw + 2000))
          @(posedge clk);
        if (fence_active) begin
          bench_error(cycle, "release still open 2000 cycles after its last walker writeback");
          stop = 1;
        end
        foreach (model.entries[i])
          if (!model.entries[i].walker && model.entries[i].scope == 1 &&
              model.entries[i].alloc_edge > last_fence_accept &&
              (model.entries[i].b_edge < 0 || model.entries[i].b_edge > last_fence_done))
            open_after++;
        $display("evictions: release took %0d cycles, %0d walker writebacks, last walker address +%0d, data +%0d",
                 last_fence_done - last_fence_accept, walker_writebacks, last_walker_aw - last_fence_accept,
                 last_walker_data - last_fence_accept);
        $display("evictions: %0d evictions, %0d writebacks of the release's scope open at its completion", evictions,
                 open_after);

        // The walk ends once its last beat is sent, so the bound is that beat plus one round trip and a few
        // cycles for crossbar bursts queued behind it and the response register.
        if (last_fence_done > last_walker_data + fabric.latency + 40)
          bench_error(cycle, $sformatf("release completed %0d cycles after the last beat of its walk",
                                       last_fence_done - last_walker_data));
        if (open_after == 0)
          bench_error(cycle, "no eviction of the release's scope was open at its completion");
        wait_cycles(400);
        stop = 1;
      end
    join
    wait_idle();
    evictions_limit();
    flush_and_check();
    check_counters();
    finish_run();
  endtask

  // DR-5: core reset in the middle of a release drain
  task automatic reset_core_drains();
    logic [31:0] value;
    logic error;
    bit completed;
    int waited;
    waited = 0;
    fabric.latency = 120;
    fabric.aw_stall_percent = 10;
    fabric.w_stall_percent = 15;
    for (int s = 0; s < 24; s++)
      fill_set(s, 0, 8, 4'b1011, 2'd2, 0);
    apb_write(REG_CTRL, 32'h0);
    check_register(REG_CTRL, 32'h0, 32'hffff_ffff, "CTRL before the core reset");
    wait_idle();
    begin
      fence_request_t request;
      request.is_release = 1;
      request.scope = 2;
      fence_queue.push_back(request);
    end
    wait_accepted();
    while (!(fabric.busy_count() >= 20 && fabric.open_count != 0) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    $display("reset_core: reset with %0d bursts open at the fabric", fabric.busy_count());
    fork
      core_reset(400);
      begin
        longint started;
        wait_cycles(20);
        apb_transfer(0, 12'h01C, 0, value, error, completed);
        if (!completed || !error || !(in_core_reset && rst_n == 0))
          bench_error(cycle, "unmapped APB read during the core reset not answered at once with PSLVERR");
        started = cycle;
        apb_read(REG_CTRL, value);
        $display("reset_core: CTRL read from edge %0d to %0d, reset asserted at %0d", started, cycle, reset_fall_edge);
        if (value != CTRL_RESET)
          bench_error(cycle, $sformatf("CTRL read during the core reset gives %h, not the reset value", value));
        if (in_core_reset && rst_n == 0)
          bench_error(cycle, "APB access completed during the core reset");
      end
    join
    check_register(REG_ID, ID_VALUE, 32'hffff_ffff, "ID after core reset");
    setup_pool(8, 12);
    fabric.jitter = 30;
    random_traffic_for(2500);

    // a pulse of rst_n just long enough for the synchronizer, in mid-traffic: the latched drain runs to its end
    for (int s = 0; s < 8; s++)
      fill_set(s, 0, 8, 4'b1111, 2'd3, 0);
    wait_idle();
    begin
      fence_request_t request;
      request.is_release = 1;
      request.scope = 3;
      fence_queue.push_back(request);
    end
    wait_accepted();
    wait_cycles(60);
    $display("reset_core: short reset with %0d bursts open at the fabric", fabric.busy_count());
    core_reset(3);
    $display("reset_core: ports open %0d cycles after the short reset", cycle - reset_fall_edge);
    random_traffic_for(2500);
    core_reset_then_ctrl(0, 6'd2);
    core_reset_then_ctrl(1, 6'd3);
    core_reset_during_ctrl_write();
    set_limit(6'd3);
    random_traffic_for(2500);
    flush_and_check();
    check_counters();
  endtask

  // +part=NAME runs one sequence alone
  task automatic test_reset_core();
    string part;
    if (!$value$plusargs("part=%s", part))
      part = "";
    watchdog_ns = 160_000;
    power_on();
    if (part == "" || part == "drains")
      reset_core_drains();
    if (part == "" || part == "slow_fabric")
      reset_slow_fabric();
    if (part == "" || part == "late_response")
      reset_late_response();
    if (part == "" || part == "held_responses")
      reset_held_response_cases();
    if (part == "" || part == "twice_held")
      twice_held_response_cases(0);
    if (part == "" || part == "ctrl_race")
      core_reset_ctrl_race();
    if (part == "" || part == "read_race")
      core_reset_read_race();
    flush_and_check();
    check_counters();
    finish_run();
  endtask

  // APB reset alone during accesses, with crossbar traffic going on
  task automatic test_reset_apb();
    logic [31:0] value;
    logic error;
    bit completed;
    watchdog_ns = 80_000;
    power_on();
    setup_pool(8, 12);
    fabric.jitter = 30;
    random_traffic = 1;
    random_new = 1;
    next_fence_cycle = cycle + 100;
    apb_write(REG_CTRL, 32'h2);
    check_register(REG_CTRL, 32'h2, 32'hffff_ffff, "CTRL before the APB reset");
    for (int round = 0; round < 2; round++) begin
      fork
        apb_transfer(round == 0, round == 0 ? REG_CTRL : REG_CNT_LOOKUPS, 32'h1, value, error, completed);
        begin
          @(posedge pclk);
          @(posedge pclk);
          @(posedge pclk);
          presetn <= 0;
          repeat (6) begin
            @(posedge pclk);
            if (apb_pready)
              bench_error(cycle, "apb_pready high during the APB reset");
          end
          presetn <= 1;
        end
      join
      if (completed)
        bench_error(cycle, "APB access completed although the APB reset ended it");
      apb_read(REG_ID, value);
      if (value != ID_VALUE)
        bench_error(cycle, $sformatf("first access after the APB reset reads ID %h", value));
      apb_read(REG_CTRL, value);
      if (value != 32'h2 && value != 32'h1)
        bench_error(cycle, $sformatf("CTRL reads %h after a write cut by the APB reset", value));
      apb_write(REG_CTRL, 32'h2);
    end
    wait_cycles(1500);
    random_new = 0;
    while (open_intents() != 0 || fence_active || fence_wanted || fence_queue.size() != 0)
      @(posedge clk);
    random_traffic = 0;
    apb_write(REG_CTRL, 32'h3);
    apb_reset_then_ctrl(6'd2, "idle");
    apb_reset_during_ctrl_write();
    apb_reset_near_core_exit();
    for (int s = 40; s < 44; s++)
      fill_set(s, 0, 8, 4'b1111, 2'd2, 0);
    wait_idle();
    set_limit(6'd16);
    random_traffic = 1;
    random_new = 1;
    next_fence_cycle = cycle + 100;
    begin
      fence_request_t request;
      request.is_release = 1;
      request.scope = 2;
      fence_queue.push_back(request);
    end
    wait_accepted();
    wait_cycles(100);
    limit_change_begin();
    apb_reset_then_ctrl(6'd2, "in mid-traffic");
    limit_change_end();
    wait_cycles(1500);
    random_new = 0;
    while (open_intents() != 0 || fence_active || fence_wanted || fence_queue.size() != 0)
      @(posedge clk);
    random_traffic = 0;
    release_at_limit(48, 3, 0, 2'd1, 6'd2, "release at WB_LIMIT 2 after an APB reset in mid-traffic");
    apb_write(REG_CTRL, 32'h3);
    flush_and_check();
    check_counters();
    finish_run();
  endtask

  // SEC-DED, write responses, reserved opcodes. Tag parity errors cannot be made from the ports, because the
  // tag macros are reached only through the block.
  task automatic test_errors();
    int position;
    intent it;
    position = 0;
    watchdog_ns = 40_000;
    power_on();
    fabric.latency = 120;

    // single-bit errors, every bit of the code word once
    for (int line = 0; line < 18; line++)
      fill_set(50 + line, 0, 1, 4'b1111, 2'd0, 0);
    wait_idle();
    for (int line = 0; line < 18; line++)
      for (int sector = 0; sector < 4; sector++) begin
        bank.inject(50 + line, 0, sector, position % 4, position);
        position++;
      end
    expect_fence(1, 2'd0, 0, "release with single-bit errors");
    if (bank.reads_corrected != 72)
      bench_error(cycle, $sformatf("%0d of 72 single-bit errors were read", bank.reads_corrected));

    // single-bit errors in two words of one beat count once
    fill_set(68, 0, 1, 4'b0100, 2'd0, 0);
    wait_idle();
    bank.inject(68, 0, 2, 0, 17);
    bank.inject(68, 0, 2, 3, 70);
    expect_fence(1, 2'd0, 0, "release with two corrected words in one beat");

    // Uncorrectable words: data and data, data and check, check and overall parity, and three data bits
    // whose syndrome (0x48) has odd parity but matches no column. The last beat also has a corrected word and
    // counts as uncorrectable only.
    fill_set(80, 0, 1, 4'b1111, 2'd1, 0);
    fill_set(81, 0, 1, 4'b1111, 2'd1, 0);
    fill_set(82, 0, 1, 4'b1111, 2'd1, 0);
    fill_set(83, 0, 1, 4'b0010, 2'd1, 0);
    wait_idle();
    bank.inject(80, 0, 2, 1, 5, 40);
    bank.inject(81, 0, 0, 3, 12, 66);
    bank.inject(82, 0, 3, 0, 64, 71);
    bank.inject(83, 0, 1, 2, 0, 7, 63);
    bank.inject(83, 0, 1, 1, 30);
    expect_fence(1, 2'd1, 1, "release with uncorrectable words");
    expect_fence(1, 2'd1, 0, "next release of the same scope");
    check_register(REG_ERR_ADDR_LO, expect_err_address[31:0], 32'hffff_ffff, "ERR_ADDR_LO after a double-bit error");
    check_register(REG_ERR_ADDR_HI, {24'd0, expect_err_address[39:32]}, 32'hffff_ffff, "ERR_ADDR_HI");
    check_register(REG_ERR_INFO, {14'd0, expect_err_info}, {14'h3fff, expect_err_info_mask}, "ERR_INFO of ECC");

    // correction off: data passes as read
    apb_write(REG_CTRL, 32'h1);
    wait_cycles(20);
    ecc_enabled = 0;
    fabric.content_check = 0;
    fill_set(90, 0, 1, 4'b0011, 2'd3, 0);
    wait_idle();
    bank.inject(90, 0, 0, 2, 7);
    bank.inject(90, 0, 1, 0, 3, 9);
    expect_fence(1, 2'd3, 0, "release with correction off");
    apb_write(REG_CTRL, 32'h3);
    wait_cycles(20);
    ecc_enabled = 1;
    fabric.content_check = 1;

    // write responses
    fill_set(100, 0, 1, 4'b0110, 2'd2, 0);
    fill_set(101, 0, 1, 4'b1111, 2'd0, 0);
    fill_set(102, 0, 1, 4'b1000, 2'd1, 1);
    wait_idle();
    fabric.error_plan[make_line(100, 0)] = RESP_SLVERR;
    expect_fence(1, 2'd2, 1, "DR-9 release with SLVERR");
    check_register(REG_ERR_ADDR_LO, expect_err_address[31:0], 32'hffff_ffff, "ERR_ADDR_LO after SLVERR");
    check_register(REG_ERR_INFO, {14'd0, expect_err_info}, {14'h3fff, expect_err_info_mask}, "ERR_INFO after SLVERR");
    fabric.error_plan[make_line(101, 0)] = RESP_DECERR;
    raw_op(OP_WRITE, make_line(101, 0), 4'b0001, 2'd3, it);
    check_result(it, 1, 0, 0, "scope change that writes back into DECERR");
    wait_idle();
    expect_fence(1, 2'd3, 0, "release of the new scope after DECERR");
    expect_fence(1, 2'd0, 1, "DR-9 release of the scope that had DECERR");
    expect_fence(1, 2'd0, 0, "next release of that scope");
    fabric.error_plan[make_line(102, 0)] = RESP_EXOKAY;
    expect_fence(0, 2'd1, 1, "acquire whose writeback had EXOKAY");
    check_register(REG_ERR_ADDR_LO, expect_err_address[31:0], 32'hffff_ffff, "ERR_ADDR_LO after EXOKAY");
    check_register(REG_ERR_ADDR_HI, {24'd0, expect_err_address[39:32]}, 32'hffff_ffff, "ERR_ADDR_HI after EXOKAY");
    check_register(REG_ERR_INFO, {14'd0, expect_err_info}, {14'h3fff, expect_err_info_mask}, "ERR_INFO after EXOKAY");

    // reserved opcodes change nothing
    fill_set(110, 0, 1, 4'b0101, 2'd0, 0);
    for (int op = 4; op < 8; op++)
      expect_op(3'(op), make_line(110, 0), 4'b1111, 2'd1, 0, 0, $sformatf("reserved opcode %0d", op));
    expect_op(OP_READ, make_line(110, 0), 4'b0000, 2'd0, 1, 0, "READ after reserved opcodes");
    expect_fence(1, 2'd0, 0, "release after reserved opcodes");

    errors_limit();

    check_counters();
    apb_write(REG_ERR_STATUS, 32'h0);
    check_register(REG_ERR_STATUS, {27'd0, expect_err_status}, 32'hffff_ffff, "ERR_STATUS after writing zero");
    apb_write(REG_ERR_STATUS, 32'h1);
    expect_err_status[0] = 0;
    check_register(REG_ERR_STATUS, {27'd0, expect_err_status}, 32'hffff_ffff, "ERR_STATUS after clearing bit 0");
    apb_write(REG_ERR_STATUS, 32'h1f);
    expect_err_status = 0;
    check_register(REG_ERR_STATUS, 32'h0, 32'hffff_ffff, "ERR_STATUS after clearing all");
    flush_and_check();
    check_counters();
    finish_run();
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic error;
    bit completed;
    logic [11:0] unmapped [6];
    logic [11:0] counters [9];
    intent it;
    unmapped = '{12'h01C, 12'h044, 12'h100, 12'hFFC, 12'h005, 12'h032};
    counters = '{REG_CNT_ECC_CORRECTED, REG_CNT_ECC_UNCORRECTED, REG_CNT_WRITE_ERR, REG_CNT_PARITY,
                 REG_CNT_LOOKUPS, REG_CNT_HITS, REG_CNT_RETRIES, REG_CNT_WRITEBACKS, REG_CNT_FENCES};
    watchdog_ns = 40_000;
    power_on();

    // identity and control
    check_register(REG_CTRL, CTRL_RESET, 32'hffff_ffff, "CTRL reset value");
    apb_write(REG_ID, 32'h0);
    check_register(REG_ID, ID_VALUE, 32'hffff_ffff, "ID after a write");
    for (int value_written = 0; value_written < 4; value_written++) begin
      apb_write(REG_CTRL, 32'(value_written));
      check_register(REG_CTRL, 32'(value_written), 32'hffff_ffff, "CTRL read back");
    end
    apb_write(REG_CTRL, 32'hffff_fffc);
    check_register(REG_CTRL, 32'h0000_3f00, 32'hffff_ffff, "CTRL after writing bits that are not listed");
    apb_write(REG_CTRL, 32'h3);
    check_register(REG_STATUS, status_idle(), 32'hffff_ffff, "STATUS when idle");
    apb_write(REG_STATUS, 32'hffff_ffff);
    apb_write(REG_ERR_ADDR_LO, 32'hffff_ffff);
    apb_write(REG_ERR_INFO, 32'hffff_ffff);
    check_register(REG_ERR_ADDR_LO, 32'h0, 32'hffff_ffff, "ERR_ADDR_LO after a write");
    check_register(REG_ERR_INFO, 32'h0, 32'hffff_ffff, "ERR_INFO after a write");

    // unmapped addresses
    foreach (unmapped[i]) begin
      apb_transfer(0, unmapped[i], 0, value, error, completed);
      if (!completed || !error || value != 0)
        bench_error(cycle, $sformatf("read of unmapped %h: PSLVERR %0d PRDATA %h", unmapped[i], error, value));
      apb_transfer(1, unmapped[i], 32'hffff_ffff, value, error, completed);
      if (!completed || !error)
        bench_error(cycle, $sformatf("write of unmapped %h: PSLVERR %0d", unmapped[i], error));
    end

    // event counters
    fill_set(7, 0, 8, 4'b0000, 2'd0, 0);
    fill_set(8, 0, 4, 4'b0011, 2'd1, 1);
    for (int i = 0; i < 12; i++)
      void'(queue_op(OP_READ, make_line(7, i), 4'b0000, 2'd0));
    for (int i = 0; i < 4; i++)
      void'(queue_op(OP_WRITE, make_line(8, i), 4'b0100, 2'd2));
    raw_op(OP_FILL_LOCAL, make_line(7, 8), 4'b0000, 2'd0, it);
    void'(queue_op(3'd5, make_line(7, 0), 4'b0000, 2'd0));
    expect_fence(1, 2'd1, 0, "release for the counters");
    expect_fence(0, 2'd1, 0, "acquire for the counters");
    check_counters();
    foreach (counters[i]) begin
      apb_write(counters[i], 32'h1234);
      check_register(counters[i], 32'h0, 32'hffff_ffff, $sformatf("counter %h after a write", counters[i]));
    end
    count_lookups = 0;
    count_hits = 0;
    count_retries = 0;
    count_writebacks = 0;
    count_fences = 0;
    check_register(REG_ERR_STATUS, 32'h10, 32'hffff_ffff, "ERR_STATUS after a reserved opcode");
    apb_write(REG_ERR_STATUS, 32'h0f);
    check_register(REG_ERR_STATUS, 32'h10, 32'hffff_ffff, "ERR_STATUS after clearing other bits");
    apb_write(REG_ERR_STATUS, 32'h10);
    expect_err_status = 0;
    check_register(REG_ERR_STATUS, 32'h0, 32'hffff_ffff, "ERR_STATUS after clearing RESERVED_OP");

    // status during a long release
    for (int s = 0; s < 16; s++)
      fill_set(s, 0, 8, 4'b1111, 2'd1, 0);
    wait_idle();
    done_ready_percent = 0;
    begin
      fence_request_t request;
      request.is_release = 1;
      request.scope = 1;
      fence_queue.push_back(request);
    end
    wait_accepted();
    wait_cycles(30);
    apb_read(REG_STATUS, value);
    if (value[0] != 1 || value[1] != 1 || value[3:2] != 2'd1 || value[4] != 1 || value[13:8] == 0)
      bench_error(cycle, $sformatf("STATUS during a release walk reads %h", value));
    while (!fence_done_valid)
      @(posedge clk);
    wait_cycles(20);
    apb_read(REG_STATUS, value);
    if (value[0] != 1 || value[4] != 0)
      bench_error(cycle, $sformatf("STATUS with the completion waiting for its handshake reads %h", value));
    done_ready_percent = 100;
    while (fence_active)
      @(posedge clk);
    check_register(REG_STATUS, status_idle(), 32'hffff_ffff, "STATUS after the release");
    done_ready_percent = 0;
    begin
      fence_request_t request;
      request.is_release = 0;
      request.scope = 2;
      fence_queue.push_back(request);
    end
    wait_accepted();
    apb_read(REG_STATUS, value);
    if (value[0] != 1 || value[1] != 0 || value[3:2] != 2'd2)
      bench_error(cycle, $sformatf("STATUS during an acquire reads %h", value));
    done_ready_percent = 100;
    while (fence_active)
      @(posedge clk);
    check_counters();

    // enough fences of a scope with nothing dirty to carry CNT_FENCES past bit 9
    for (int n = 0; n < 520; n++)
      expect_fence(1, 2'(n % 4), 0, "release of a scope with nothing dirty");
    check_counters();
    registers_limit();
    check_counters();
    finish_run();
  endtask

  // workload: lookups, then the release of a fully dirty slice, then an acquire with nothing competing
  task automatic test_workload();
    intent first;
    intent last;
    longint lookup_cycles;
    longint release_cycles;
    longint acquire_cycles;
    longint limit16_cycles;
    first = null;
    last = null;
    watchdog_ns = 100_000;
    power_on();
    fabric.latency = 120;
    for (int s = 0; s < SETS; s++)
      for (int w = 0; w < WAYS; w++)
        last = queue_op(OP_FILL_REMOTE, make_line(s, w), 4'b1111, 2'd1);
    wait_intent(last);
    wait_idle();

    for (int n = 0; n < 4096; n++) begin
      logic [32:0] line;
      line = make_line(int'(draw(SETS)), int'(draw(WAYS)));
      if (draw(2) == 0)
        last = queue_op(OP_READ, line, 4'b0000, 2'd1);
      else
        last = queue_op(OP_WRITE, line, 4'(1 + draw(15)), 2'd1);
      if (n == 0)
        first = last;
    end
    wait_intent(last);
    lookup_cycles = last.accept_edge - first.accept_edge;
    $display("FIGURE lookup_cycles %0d", lookup_cycles);
    wait_idle();

    expect_fence(1, 2'd1, 0, "release of the full slice");
    release_cycles = last_fence_done - last_fence_accept;
    $display("FIGURE release_cycles %0d", release_cycles);
    if (walker_writebacks != SETS * WAYS)
      bench_error(cycle, $sformatf("release wrote back %0d lines, not %0d", walker_writebacks, SETS * WAYS));
    wait_idle();

    // An acquire of an empty scope under a request in every cycle, which leaves the walker one slot in four.
    for (int n = 0; n < 1400; n++)
      last = queue_op(OP_READ, make_line(int'(draw(SETS)), int'(draw(WAYS))), 4'b0000, 2'd1);
    wait_cycles(20);
    expect_fence(0, 2'd2, 0, "acquire under a request in every cycle");
    $display("workload: acquire with a request in every cycle took %0d cycles", last_fence_done - last_fence_accept);
    if (last_fence_done - last_fence_accept > 1100)
      bench_error(cycle, $sformatf("acquire with a request in every cycle took %0d cycles, not about 1035",
                                   last_fence_done - last_fence_accept));
    if (last.done)
      bench_error(cycle, "the requests ran out before the loaded acquire completed");
    wait_intent(last);
    wait_idle();

    // The same under a stream in which every third op is a FILL of a resident line, so that the walker's turn
    // often falls on the empty slot behind a FILL and must pass to the next slot.
    for (int n = 0; n < 1800; n++)
      last = queue_op(n % 3 == 2 ? OP_FILL_REMOTE : OP_READ, make_line(int'(draw(SETS)), int'(draw(WAYS))), 4'b0000,
                      2'd1);
    wait_cycles(20);
    share_walker_slots = 0;
    share_crossbar_run = 0;
    share_check = 1;
    expect_fence(0, 2'd3, 0, "acquire under a stream of FILLs and READs");
    share_check = 0;
    $display("workload: acquire under FILLs and READs took %0d cycles, %0d walker slots",
             last_fence_done - last_fence_accept, share_walker_slots);
    if (share_walker_slots < SETS)
      bench_error(cycle, $sformatf("walker took %0d slots, not %0d", share_walker_slots, SETS));
    if (last.done)
      bench_error(cycle, "the requests ran out before the acquire under FILLs completed");
    wait_intent(last);
    wait_idle();

    expect_fence(0, 2'd1, 0, "acquire of the full slice");
    acquire_cycles = last_fence_done - last_fence_accept;
    $display("FIGURE acquire_cycles %0d", acquire_cycles);
    for (int n = 0; n < 256; n++)
      last = queue_op(OP_READ, make_line(n, int'(draw(WAYS))), 4'b0000, 2'd0);
    wait_intent(last);

    if (lookup_cycles > 4100)
      bench_error(cycle, $sformatf("lookup_cycles %0d over the goal of 4100", lookup_cycles));
    if (release_cycles > 8600)
      bench_error(cycle, $sformatf("release_cycles %0d over the goal of 8600", release_cycles));
    if (acquire_cycles > 275)
      bench_error(cycle, $sformatf("acquire_cycles %0d over the goal of 275", acquire_cycles));
    workload_limit16(limit16_cycles);
    if (limit16_cycles > 16377)
      bench_error(cycle, $sformatf("release_limit16_cycles %0d over the goal of 16377", limit16_cycles));
    if (limit16_cycles < 15400)
      bench_error(cycle, $sformatf("release_limit16_cycles %0d, faster than 16 entries allow", limit16_cycles));
    check_counters();
    finish_run();
  endtask

  task automatic power_up_traffic();
    intent probe;
    intent it;

    // traffic after power-up
    fabric.latency = 120;
    fabric.jitter = 40;
    for (int s = 0; s < 24; s++)
      fill_set(s, 0, 8, 4'b1111, 2'(s % 4), s % 3 == 0);
    for (int s = 0; s < 24; s++)
      void'(queue_op(OP_WRITE, make_line(s, s % 8), 4'b0100, 2'(s % 4)));
    fill_line(make_line(2, 20), 4'b0001, 2'd2, 0);
    expect_fence(1, 2'd1, 0, "release after power-up");
    expect_fence(0, 2'd0, 0, "acquire after power-up");
    raw_op(OP_READ, make_line(0, 1), 4'b0000, 2'd0, it);
    check_result(it, 0, 0, -1, "READ of a remote line of scope 0 after the acquire");

    // por_n between edges while the release drains, with the fabric reset too
    begin
      fence_request_t request;
      request.is_release = 1;
      request.scope = 2;
      fence_queue.push_back(request);
    end
    wait_accepted();
    while (!(fabric.busy_count() >= 4 && axi_wvalid))
      @(posedge clk);
    xbar_hold = 1;
    #(period_ns / 4.0);
    $display("power_up: por_n falls with AW valid %0d W valid %0d and %0d bursts open", axi_awvalid, axi_wvalid,
             fabric.busy_count());
    por_n = 0;
    fabric.in_reset = 1;
    fabric.enabled = 0;
    bank.enabled = 0;
    checking = 0;
    reset_fall_edge = cycle;
    fork
      watch_power_on_reset();
    join_none
    wait_cycles(6);
    probe = new(INTENT_RAW, OP_READ, make_line(3, 901), 4'b0000, 2'd0, 0, cycle);
    intents.push_front(probe);
    xbar_hold = 0;
    por_n <= 1;
    fabric.in_reset = 0;
    while (!checking)
      @(posedge clk);
    $display("power_up: ports open %0d cycles after the second por_n rose", ports_open_edge - por_rise_edge);
    if (ports_open_edge - por_rise_edge < 128 || ports_open_edge - por_rise_edge > 160)
      bench_error(cycle, $sformatf("ports open %0d cycles after the second por_n rose, expected the state clear alone",
                                   ports_open_edge - por_rise_edge));
    wait_intent(probe);
    check_result(probe, 0, 0, -1, "READ in the first cycle after por_n in mid-traffic");
    check_register(REG_CTRL, CTRL_RESET, 32'hffff_ffff, "CTRL after por_n in mid-traffic");
    for (int s = 30; s < 38; s++)
      fill_set(s, 0, 8, 4'b0011, 2'd2, 0);
    expect_fence(1, 2'd2, 0, "release after por_n in mid-traffic");
    power_on_then_ctrl(0, 6'd0, 0);
    power_on_then_ctrl(0, 6'd2, 1);
    power_on_then_ctrl(1, 6'd3, 1);
  endtask

  // Power-up from random flop values with por_n alone, then por_n again in mid-traffic with the fabric reset
  // alongside. While por_n is low the write channels stay idle, no drain is waited for, and the ports open
  // once the state clear has run. +part=NAME runs one sequence alone, and +part=start none.
  task automatic test_power_up();
    logic [31:0] value;
    intent probe;
    string part;
    int start;
    logic [63:0] state;
    realtime por_low;
    realtime apb_low;
    if (!$value$plusargs("part=%s", part))
      part = "";
    watchdog_ns = 120_000;
    rst_n = 1;
    reset_fall_edge = 0;

    // The shortest legal resets, por_n 4 to 6 clk cycles and presetn 2 to 3 pclk cycles, released
    // independently. Their lengths come from the start's seed, so that a failing start repeats.
    if (!$value$plusargs("verilator+seed+%d", start))
      start = seed;
    state = random_seed(start, 4);
    por_low = (4.0 + real'(random_step(state) % 64'd2001) / 1000.0) * period_ns;
    apb_low = 20.0 + real'(random_step(state) % 64'd10001) / 1000.0;
    #0.001;
    $display("power_up: before por_n falls AW valid %0d W valid %0d", axi_awvalid, axi_wvalid);
    $display("power_up: por_n low %0.3f ns, presetn low %0.3f ns", por_low, apb_low);
    probe = new(INTENT_RAW, OP_READ, make_line(3, 900), 4'b0000, 2'd0, 0, cycle);
    intents.push_front(probe);
    fork
      #(por_low + 0.001) por_n = 1;
      #(apb_low + 0.001) presetn = 1;
    join_none
    while (!checking)
      @(posedge clk);
    $display("power_up: ports open %0d cycles after por_n rose", ports_open_edge - por_rise_edge);
    if (ports_open_edge - por_rise_edge < 128 || ports_open_edge - por_rise_edge > 160)
      bench_error(cycle, $sformatf("ports open %0d cycles after por_n rose, expected the state clear alone",
                                   ports_open_edge - por_rise_edge));
    wait_intent(probe);
    check_result(probe, 0, 0, -1, "READ in the first cycle after power-up");
    if (probe.accept_edge != ports_open_edge)
      bench_error(cycle, $sformatf("first READ accepted at %0d, the ports opened at %0d", probe.accept_edge,
                                   ports_open_edge));
    check_register(REG_ID, ID_VALUE, 32'hffff_ffff, "ID after power-up");
    check_register(REG_CTRL, CTRL_RESET, 32'hffff_ffff, "CTRL after power-up");
    apb_read(REG_STATUS, value);
    read_entries(value);
    check_register(REG_ERR_ADDR_LO, 0, 32'hffff_ffff, "ERR_ADDR_LO after power-up");
    check_register(REG_ERR_ADDR_HI, 0, 32'hffff_ffff, "ERR_ADDR_HI after power-up");
    check_register(REG_ERR_INFO, 0, 32'hffff_ffff, "ERR_INFO after power-up");
    check_counters();

    // twice_held runs ahead of the traffic part, whose power-on reset also resets the fabric. The
    // tracker's checks then wait for responses that never come, take later ones for them and stop.
    if (part == "" || part == "twice_held")
      twice_held_response_cases(1);
    if (part == "" || part == "traffic")
      power_up_traffic();
    if (part == "" || part == "late_response")
      power_on_late_response();
    if (part == "" || part == "held_responses")
      power_on_held_response_cases();
    if (part == "" || part == "ctrl_race")
      power_on_ctrl_race();
    flush_and_check();
    check_counters();
    finish_run();
  endtask
