module scc_tb;

  import scc_tb_pkg::*;
  import scc_ref_pkg::*;

  // clocks and resets
  real period_ns;
  logic clk;
  logic pclk;
  logic rst_n;
  logic por_n;
  logic presetn;
  longint cycle;

  // ports of the block
  logic         scan_en;
  logic         scan_mode;
  logic [11:0]  scan_in;
  wire  [11:0]  scan_out;
  logic         xbar_req_valid;
  wire          xbar_req_ready;
  logic [39:0]  xbar_req_addr;
  logic [2:0]   xbar_req_op;
  logic [3:0]   xbar_req_sector;
  logic [1:0]   xbar_req_scope;
  wire          bank_lk_valid;
  wire          bank_lk_hit;
  wire          bank_lk_retry;
  wire  [7:0]   bank_lk_set;
  wire  [2:0]   bank_lk_way;
  wire          bank_wb_valid;
  wire  [7:0]   bank_wb_set;
  wire  [2:0]   bank_wb_way;
  wire  [1:0]   bank_wb_sector;
  wire          bank_ret_valid;
  wire  [287:0] bank_ret_data;
  wire          axi_awvalid;
  wire          axi_awready;
  wire  [5:0]   axi_awid;
  wire  [39:0]  axi_awaddr;
  wire  [7:0]   axi_awlen;
  wire  [2:0]   axi_awsize;
  wire  [1:0]   axi_awburst;
  wire  [3:0]   axi_awcache;
  wire  [2:0]   axi_awprot;
  wire          axi_wvalid;
  wire          axi_wready;
  wire  [255:0] axi_wdata;
  wire  [31:0]  axi_wstrb;
  wire          axi_wlast;
  wire          axi_bvalid;
  wire          axi_bready;
  wire  [5:0]   axi_bid;
  wire  [1:0]   axi_bresp;
  logic         fence_req_valid;
  wire          fence_req_ready;
  logic         fence_req_release;
  logic [1:0]   fence_req_scope;
  wire          fence_done_valid;
  logic         fence_done_ready;
  wire          fence_done_release;
  wire  [1:0]   fence_done_scope;
  wire          fence_done_error;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  scc dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .por_n              (por_n),
    .pclk               (pclk),
    .presetn            (presetn),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .xbar_req_valid     (xbar_req_valid),
    .xbar_req_ready     (xbar_req_ready),
    .xbar_req_addr      (xbar_req_addr),
    .xbar_req_op        (xbar_req_op),
    .xbar_req_sector    (xbar_req_sector),
    .xbar_req_scope     (xbar_req_scope),
    .bank_lk_valid      (bank_lk_valid),
    .bank_lk_hit        (bank_lk_hit),
    .bank_lk_retry      (bank_lk_retry),
    .bank_lk_set        (bank_lk_set),
    .bank_lk_way        (bank_lk_way),
    .bank_wb_valid      (bank_wb_valid),
    .bank_wb_set        (bank_wb_set),
    .bank_wb_way        (bank_wb_way),
    .bank_wb_sector     (bank_wb_sector),
    .bank_ret_valid     (bank_ret_valid),
    .bank_ret_data      (bank_ret_data),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awid           (axi_awid),
    .axi_awaddr         (axi_awaddr),
    .axi_awlen          (axi_awlen),
    .axi_awsize         (axi_awsize),
    .axi_awburst        (axi_awburst),
    .axi_awcache        (axi_awcache),
    .axi_awprot         (axi_awprot),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_wlast          (axi_wlast),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bid            (axi_bid),
    .axi_bresp          (axi_bresp),
    .fence_req_valid    (fence_req_valid),
    .fence_req_ready    (fence_req_ready),
    .fence_req_release  (fence_req_release),
    .fence_req_scope    (fence_req_scope),
    .fence_done_valid   (fence_done_valid),
    .fence_done_ready   (fence_done_ready),
    .fence_done_release (fence_done_release),
    .fence_done_scope   (fence_done_scope),
    .fence_done_error   (fence_done_error),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr)
  );

  bank_model bank (
    .clk            (clk),
    .cycle          (cycle),
    .bank_wb_valid  (bank_wb_valid),
    .bank_wb_set    (bank_wb_set),
    .bank_wb_way    (bank_wb_way),
    .bank_wb_sector (bank_wb_sector),
    .bank_ret_valid (bank_ret_valid),
    .bank_ret_data  (bank_ret_data)
  );

  fabric_model fabric (
    .clk            (clk),
    .cycle          (cycle),
    .master_reset_n (por_n),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awcache    (axi_awcache),
    .axi_awprot     (axi_awprot),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp)
  );

  // run settings
  string test_name;
  int seed;
  bit trace;
  logic [63:0] random_state;
  int entries_total;
  longint watchdog_ns;
  realtime watchdog_end;

  // reference model and scoreboard
  scc_ref model;
  int unsigned next_version;
  int unsigned latest_version [logic [34:0]];
  int unsigned written_since [logic [36:0]];
  bit lost [logic [34:0]];
  writeback aw_matched[$];
  logic [39:0] aw_address [int];

  typedef struct {
    logic [34:0] address;
    int unsigned version;
  } requirement_t;

  requirement_t fence_required[$];

  // crossbar requester
  intent intents[$];
  // presenting stands for presented != null, because Verilator 5.046 dropped that compare from a condition
  intent presented;
  bit presenting;
  logic [2:0] presented_op;
  logic [3:0] presented_mask;
  logic [1:0] presented_scope;
  bit presented_guard;
  bit drive_valid;
  logic [39:0] drive_addr;
  bit drive_fence_valid;
  bit drive_done_ready;
  item pending[$];
  intent scheduled[$];
  longint walker_slots[$];
  bit acquire_previous;
  int inflight_sets [SETS];
  int guard_sets [SETS];
  bit xbar_hold;

  // random traffic
  bit random_traffic;
  bit random_new;
  int issue_percent;
  int open_limit;
  int pool_set_count;
  int pool_tag_count;
  int pool_sets [16];
  logic [24:0] pool_tags [16][16];
  bit pool_remote [16][16];
  logic [1:0] pool_scope [16][16];
  longint next_fence_cycle;
  int fence_gap_min;
  int fence_gap_max;
  bit fence_wanted;
  bit wanted_release;
  logic [1:0] wanted_scope;
  int done_ready_percent;
  int random_fences;

  // fence port
  typedef struct packed {
    logic is_release;
    logic [1:0] scope;
  } fence_request_t;

  typedef struct packed {
    longint stamp;
    logic is_release;
    logic [1:0] scope;
    logic error;
  } fence_done_t;

  fence_request_t fence_queue[$];
  fence_done_t done_events[$];
  bit fence_active;
  bit fence_presented;
  bit fence_accepted;
  logic fence_release;
  logic [1:0] fence_scope;
  longint fence_accept_edge;
  bit contested [SETS];
  bit done_held;
  logic [3:0] done_last;
  int fences_completed;
  logic last_fence_error;
  longint last_fence_accept;
  longint last_fence_done;
  longint last_fence_handshake;
  int lost_slots;
  bit share_check;
  int share_walker_slots;
  int share_crossbar_run;
  longint fill_slots[$];
  longint last_walker_aw;
  longint last_walker_data;
  longint responses_seen[$];

  // reset tracking
  bit checking;
  bit por_previous;
  longint por_rise_edge;
  longint ports_open_edge;
  bit in_core_reset;
  longint reset_fall_edge;
  bit rst_previous;
  bit aw_pending_previous;
  longint aw_first_seen;
  longint quiet_cycles;
  int quiet_head;

  // Responses owed by the fabric to bursts that a reset left behind, counted per ID, which the block must
  // ignore. A test sets responses_late when a drain is to end on its timeout with every response held.
  bit responses_late;
  int late_owed [64];
  longint late_first_edge;

  // kind and scope of the last accepted fence, which STATUS keeps
  logic status_release;
  logic [1:0] status_scope;

  // counters the block must match
  int unsigned count_lookups;
  int unsigned count_hits;
  int unsigned count_retries;
  int unsigned count_writebacks;
  int unsigned count_fences;
  int unsigned count_ecc_corrected;
  int unsigned count_ecc_uncorrected;
  int unsigned count_write_errors;
  logic [4:0] expect_err_status;
  longint last_error_edge;
  logic [39:0] expect_err_address;
  logic [17:0] expect_err_info;
  logic [17:0] expect_err_info_mask;
  bit ecc_enabled;
  int walker_writebacks;
  int xbar_writebacks;

  // writeback limit: the CTRL values that may be in force, and the entries in use as the fabric sees them
  // (write addresses presented and not answered)
  logic [31:0] ctrl_possible[$];
  bit ctrl_writing;
  bit ctrl_reset_during;
  longint ctrl_reset_edge;
  bit ctrl_por_low;
  longint ctrl_end_edge;
  logic [31:0] ctrl_written;
  longint ctrl_settle_edge;
  logic [31:0] ctrl_settle_value;
  int limit_low;
  int limit_high;
  bit limit_armed;
  bit limit_reported;
  longint limit_armed_edge;
  longint aw_total;
  longint b_total;
  int entries_in_use;
  int in_use_before [2];
  bit aw_valid_before;
  int in_use_peak;
  int limit_violations;
  real pclk_stretch;
  bit apb_cut;
  bit limit_change_soon;

  // APB accesses as the limit checks see them, taken over at the next clk edge
  bit apb_began;
  logic [31:0] apb_began_data;
  bit apb_ended;
  bit apb_ended_write;
  logic [11:0] apb_ended_address;
  logic [31:0] apb_ended_data;
  bit apb_ended_completed;
  longint apb_ended_start;

  function automatic int unsigned draw(int unsigned below);
    return int'(random_step(random_state) % 64'(below));
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk_stretch lengthens one low phase of pclk, which moves pclk against clk
  initial begin
    pclk = 0;
    #3.3;
    forever begin
      #5.0 pclk = ~pclk;
      if (!pclk && pclk_stretch > 0) begin
        #(pclk_stretch);
        pclk_stretch = 0;
      end
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // scoreboard: data written by the requester
  function automatic void write_new(logic [32:0] line, int way, int sector, logic [1:0] scope);
    logic [34:0] address;
    int unsigned version;
    address = sector_address(line, sector);
    version = next_version;
    next_version++;
    bank.write_sector(int'(line[7:0]), way, sector, sector_data(address, version));
    latest_version[address] = version;
    written_since[{scope, address}] = version;
    if (lost.exists(address))
      lost.delete(address);
  endfunction

  function automatic void apply_data(item accepted, outcome_t outcome);
    int way;
    way = int'(outcome.effect_way);
    if (outcome.effect == EFFECT_INSTALL) begin
      for (int sector = 0; sector < SECTORS; sector++)
        if (accepted.mask[sector])
          write_new(accepted.line, way, sector, accepted.scope);
        else
          bank.write_sector(int'(accepted.line[7:0]), way, sector,
                            fabric.read_memory(sector_address(accepted.line, sector)));
    end
    if (outcome.effect == EFFECT_WRITE || outcome.effect == EFFECT_WRITE_SCOPE)
      for (int sector = 0; sector < SECTORS; sector++)
        if (accepted.mask[sector])
          write_new(accepted.line, way, sector, accepted.scope);
  endfunction

  // requester: op choice and the rules that keep the model's view exact
  function automatic bit fill_op(logic [2:0] op);
    return op == OP_FILL_LOCAL || op == OP_FILL_REMOTE;
  endfunction

  // A FILL whose retry could hide which victim was written back keeps the rest of its set waiting for its
  // result. The ops ahead of it may each still take an entry.
  function automatic bit needs_guard(intent it);
    if (!fill_op(it.next_op))
      return 0;
    return fence_active || model.fence_open || model.in_fence_window(cycle) ||
           model.entries_used() + pending.size() >= model.limit_low - 2 ||
           model.set_recent(int'(it.line[7:0]), cycle) || model.line_recent(it.line, cycle) ||
           model.expected.size() > 0 || limit_change_soon || ctrl_writing || limit_low != limit_high;
  endfunction

  // While a fence is open the random requester keeps away from what its walk changes, because an op
  // accepted then may see the walk or not. READs of those lines stay in, and the model takes either outcome.
  function automatic bit fence_allows(intent it);
    logic [2:0] op;
    int set_index;
    way_state_t state;
    bit dirtying;
    op = it.next_op;
    set_index = int'(it.line[7:0]);
    state = model.state_of(it.line);
    dirtying = (op == OP_WRITE || fill_op(op)) && it.mask != 0;
    if (!fence_active)
      return 1;
    if (fence_release) begin
      if (contested[set_index]) begin
        if (op == OP_READ)
          return 1;
        return op == OP_WRITE && it.scope != fence_scope && inflight_sets[set_index] == 0 && state.valid &&
               !(state.dirty != 0 && state.scope == fence_scope);
      end
      // The snapshot is taken once the ops ahead of the fence have left U, so new dirt of the fence's scope
      // waits a few cycles after acceptance to stay out of it.
      if (dirtying && it.scope == fence_scope)
        return fence_accepted && cycle >= fence_accept_edge + 16;
      return 1;
    end
    if (op == OP_FILL_REMOTE && it.scope == fence_scope)
      return 0;
    if (op == OP_WRITE && it.scope == fence_scope)
      return 0;
    if (contested[set_index]) begin
      if (op == OP_READ)
        return 1;
      return op == OP_WRITE && inflight_sets[set_index] == 0 && state.valid &&
             !(state.remote && state.scope == fence_scope);
    end
    return 1;
  endfunction

  function automatic bit may_issue(intent it);
    int set_index;
    set_index = int'(it.line[7:0]);
    if (model.quarantined(set_index) || guard_sets[set_index] > 0)
      return 0;
    if (it.kind == INTENT_RAW || !random_traffic)
      return 1;
    return fence_allows(it);
  endfunction

  function automatic void random_line(output logic [32:0] line, output bit remote, output logic [1:0] scope);
    int set_pick;
    int tag_pick;
    set_pick = int'(draw(pool_set_count));
    tag_pick = int'(draw(pool_tag_count));
    line = line_of(pool_tags[set_pick][tag_pick], 8'(pool_sets[set_pick]));
    remote = pool_remote[set_pick][tag_pick];
    scope = draw(4) == 0 ? 2'(draw(4)) : pool_scope[set_pick][tag_pick];
  endfunction

  function automatic intent new_random_intent();
    logic [32:0] line;
    bit remote;
    logic [1:0] scope;
    logic [3:0] mask;
    int choice;
    intent it;
    choice = int'(draw(100));
    random_line(line, remote, scope);
    mask = 4'(draw(16));
    if (choice < 35) begin
      it = new(INTENT_READ, OP_READ, line, mask, scope, remote, cycle);
    end else if (choice < 75) begin
      if (mask == 0 && draw(8) != 0)
        mask = 4'b0001 << draw(4);
      it = new(INTENT_WRITE, OP_WRITE, line, mask, scope, remote, cycle);
    end else begin
      for (int attempt = 0; attempt < 4 && model.find_way(line) >= 0; attempt++)
        random_line(line, remote, scope);
      if (draw(2) == 0)
        mask = 0;
      it = new(INTENT_FILL, remote ? OP_FILL_REMOTE : OP_FILL_LOCAL, line, mask, scope, remote, cycle);
    end
    if (fence_wanted && wanted_release && it.dirties(wanted_scope))
      return null;
    if (it.remote && it.kind != INTENT_READ && acquire_waiting(scope))
      return null;

    // one WRITE of a line outstanding at a time, so that a replay never lands after a newer WRITE
    if (it.kind == INTENT_WRITE || it.kind == INTENT_FILL)
      foreach (intents[i])
        if (!intents[i].done && intents[i].line == line &&
            (intents[i].kind == INTENT_WRITE || intents[i].kind == INTENT_FILL))
          return null;
    return it;
  endfunction

  function automatic intent choose();
    intent found;
    found = null;
    if (scheduled.size() != 0 && scheduled_due(scheduled[0]))
      return scheduled.pop_front();
    if (random_traffic && draw(100) >= issue_percent)
      return null;
    foreach (intents[i]) begin
      intent it;
      it = intents[i];
      if (i > 64)
        break;
      if (it.in_flight || it.done)
        continue;
      if (!may_issue(it)) begin
        if (it.kind == INTENT_RAW)
          break;
        continue;
      end
      found = it;
      break;
    end
    if (found == null && random_new && open_intents() < open_limit) begin
      intent it;
      it = new_random_intent();
      if (it != null) begin
        intents.push_back(it);
        if (may_issue(it))
          found = it;
      end
    end
    return found;
  endfunction

  function automatic void present(intent it);
    int set_index;
    set_index = int'(it.line[7:0]);
    presented = it;
    presenting = 1;
    presented_op = it.next_op;
    presented_mask = it.mask;
    presented_scope = it.scope;
    presented_guard = needs_guard(it);
    if (presented_op == OP_READ || presented_op > OP_FILL_REMOTE)
      presented_mask = 4'(draw(16));
    it.in_flight = 1;
    inflight_sets[set_index]++;
    if (presented_guard)
      guard_sets[set_index]++;
    drive_valid = 1;
    drive_addr = {it.line, 7'(draw(128))};
  endfunction

  function automatic void release_op(intent it, bit guard);
    int set_index;
    set_index = int'(it.line[7:0]);
    it.in_flight = 0;
    if (inflight_sets[set_index] > 0)
      inflight_sets[set_index]--;
    if (guard && guard_sets[set_index] > 0)
      guard_sets[set_index]--;
  endfunction

  // what the requester does next after a result
  function automatic void advance(intent it, item accepted, logic hit, logic retry, logic [2:0] way);
    it.tries++;
    it.hit = hit;
    it.retry = retry;
    it.way = way;
    it.accept_edge = accepted.accept_edge;
    case (it.kind)
      INTENT_READ: begin
        if (!retry) begin
          it.done = 1;
          if (!hit && random_new && draw(5) < 2 && open_intents() < open_limit + 4 &&
              !(it.remote && acquire_waiting(it.scope))) begin
            intent fill;
            fill = new(INTENT_FILL, it.remote ? OP_FILL_REMOTE : OP_FILL_LOCAL, it.line, 4'b0000, it.scope,
                       it.remote, cycle);
            intents.push_back(fill);
          end
        end
      end
      INTENT_WRITE: begin
        if (accepted.op == OP_WRITE) begin
          if (hit)
            it.done = 1;
          else if (!retry)
            it.next_op = it.remote ? OP_FILL_REMOTE : OP_FILL_LOCAL;
        end else begin
          if (hit)
            it.done = 1;
          else if (!retry)
            it.next_op = OP_WRITE;
        end
      end
      INTENT_FILL: begin
        if (!retry)
          it.done = 1;
      end
      default: it.done = 1;
    endcase
  endfunction

  // Done intents leave from the front every edge and from anywhere every 256 edges, which keeps long
  // queues of raw ops cheap.
  function automatic void prune_intents();
    intent kept[$];
    while (intents.size() != 0 && intents[0].done)
      void'(intents.pop_front());
    if (cycle % 256 != 0)
      return;
    foreach (intents[i]) begin
      if (!intents[i].done)
        kept.push_back(intents[i]);
      if (!intents[i].done && cycle - intents[i].start > 8000 && !intents[i].reported) begin
        bench_error(cycle, $sformatf("op %0d on line %h not done after 8000 cycles (%0d tries)",
                                     intents[i].next_op, intents[i].line, intents[i].tries));
        intents[i].reported = 1;
      end
    end
    intents = kept;
  endfunction

  function automatic int open_intents();
    int count;
    count = 0;
    foreach (intents[i])
      if (!intents[i].done)
        count++;
    return count;
  endfunction

  function automatic bit dirtying_open(logic [1:0] scope);
    foreach (intents[i])
      if (!intents[i].done && intents[i].dirties(scope))
        return 1;
    return 0;
  endfunction

  // A remote miss stays open from its miss answer until its FILL_REMOTE is answered without retry. No
  // acquire of its scope may be sent meanwhile, because the fill could carry data fetched before the acquire.
  function automatic bit remote_miss_open(logic [1:0] scope);
    foreach (intents[i])
      if (!intents[i].done && intents[i].next_op == OP_FILL_REMOTE && intents[i].scope == scope)
        return 1;
    return 0;
  endfunction

  // an acquire of the scope is wanted or waits to be sent, so new remote misses of that scope are dropped
  function automatic bit acquire_waiting(logic [1:0] scope);
    if (fence_wanted && !wanted_release && wanted_scope == scope)
      return 1;
    if (fence_queue.size() != 0 && !fence_queue[0].is_release && fence_queue[0].scope == scope)
      return 1;
    return fence_active && !fence_accepted && !fence_release && fence_scope == scope;
  endfunction

  function automatic bit scheduled_due(intent it);
    if (it.anchor != null)
      return it.anchor.accepted_at >= 0 && cycle >= it.anchor.accepted_at + it.offset;
    if (it.anchor_slot >= 0)
      return walker_slots.size() > it.anchor_slot && cycle >= walker_slots[it.anchor_slot] + it.offset;
    return 1;
  endfunction

  // per-edge work: results, fabric events, fences, then the next requests
  function automatic void lookup_result();
    while (pending.size() != 0 && !pending[0].fence && pending[0].accept_edge + 4 < cycle) begin
      item lost_item;
      lost_item = pending.pop_front();
      if (!lost_item.dropped)
        bench_error(cycle, $sformatf("no result for op accepted at edge %0d", lost_item.accept_edge));
      if (lost_item.owner != null)
        release_op(lost_item.owner, lost_item.guarded);
      fence_markers();
    end
    if (!bank_lk_valid)
      return;
    if (pending.size() == 0 || pending[0].fence || pending[0].accept_edge + 4 != cycle) begin
      bench_error(cycle, "result on bank_lk with no op accepted four edges before");
      return;
    end
    begin
      item accepted;
      outcome_t outcome;
      string text;
      accepted = pending.pop_front();
      if (trace)
        $display("%0d: result of %0d: hit %0d retry %0d way %0d", cycle, accepted.accept_edge, bank_lk_hit,
                 bank_lk_retry, bank_lk_way);
      if (accepted.dropped)
        bench_error(cycle, $sformatf("result of the op accepted at %0d, which the core reset drops",
                                     accepted.accept_edge));
      if (!accepted.dropped) begin
        if (bank_lk_set != accepted.line[7:0])
          bench_error(cycle, $sformatf("bank_lk_set %0d for set %0d", bank_lk_set, accepted.line[7:0]));
        if (bank_lk_hit && bank_lk_retry)
          bench_error(cycle, "hit and retry together");
        text = model.lookup(accepted.op, accepted.line, accepted.mask, accepted.scope, accepted.accept_edge, cycle,
                            bank_lk_hit, bank_lk_retry, bank_lk_way, outcome);
        if (text != "")
          bench_error(cycle, text);
        else
          apply_data(accepted, outcome);
        if (accepted.op > OP_FILL_REMOTE)
          expect_err_status[4] = 1;
        count_hits += bank_lk_hit;
        count_retries += bank_lk_retry;
      end
      if (accepted.owner != null) begin
        release_op(accepted.owner, accepted.guarded);
        advance(accepted.owner, accepted, bank_lk_hit, bank_lk_retry, bank_lk_way);
      end
    end
  endfunction

  // a fence at the head of the acceptance order sees every op before it applied
  function automatic void fence_markers();
    while (pending.size() != 0 && pending[0].fence) begin
      item marker;
      marker = pending.pop_front();
      if (marker.dropped)
        continue;
      model.fence_accept(marker.is_release, marker.scope, marker.accept_edge);
      if (trace)
        $display("%0d: fence release %0d scope %0d accepted at %0d, %0d walker writebacks expected", cycle,
                 marker.is_release, marker.scope, marker.accept_edge, model.walker_expected.num());
      for (int s = 0; s < SETS; s++)
        if (model.contested[s])
          contested[s] = 1;
      fence_required.delete();
      if (marker.is_release) begin
        foreach (written_since[key])
          if (key[36:35] == marker.scope) begin
            requirement_t need;
            need.address = key[34:0];
            need.version = written_since[key];
            fence_required.push_back(need);
          end
        foreach (fence_required[i])
          written_since.delete({marker.scope, fence_required[i].address});
      end else begin
        for (int s = 0; s < SETS; s++)
          for (int w = 0; w < WAYS; w++)
            if (model.candidate_dirty[s][w])
              for (int sector = 0; sector < SECTORS; sector++)
                if (model.ways[s][w].dirty[sector]) begin
                  requirement_t need;
                  need.address = sector_address(line_of(model.ways[s][w].tag, 8'(s)), sector);
                  need.version = sector_version(bank.read_sector(s, w, sector));
                  fence_required.push_back(need);
                end
      end
    end
  endfunction

  function automatic void process_aw(address_t address);
    writeback entry;
    string text;
    text = model.aw_seen(address.addr[39:7], int'(address.addr[6:5]), int'(address.len), int'(address.id),
                         address.stamp, entry);
    if (text != "") begin
      bench_error(cycle, text);
      aw_matched.push_back(null);
      return;
    end
    aw_matched.push_back(entry);
    aw_address[int'(address.id)] = address.addr;
    if (trace)
      $display("%0d: write address at %0d id %0d for %s%s", cycle, address.stamp, address.id, entry.describe(),
               entry.walker ? " by the walker" : "");
    if (entry.walker) begin
      walker_writebacks++;
      last_walker_aw = address.stamp;
    end else begin
      xbar_writebacks++;
    end
  endfunction

  function automatic void process_burst(burst_t burst);
    writeback entry;
    int first;
    if (aw_matched.size() == 0) begin
      bench_error(cycle, "W burst with no matched write address");
      return;
    end
    entry = aw_matched.pop_front();
    if (entry == null)
      return;
    if (entry.walker && burst.last_edge > last_walker_data)
      last_walker_data = burst.last_edge;
    first = lowest_bit(entry.mask);
    for (int beat = 0; beat <= int'(burst.len); beat++) begin
      int sector;
      logic [255:0] data;
      logic [34:0] address;
      sector = first + beat;
      data = burst.data[256*beat +: 256];
      address = sector_address(entry.line, sector);
      if (!entry.mask[sector]) begin
        if (burst.strobes[beat])
          bench_error(cycle, $sformatf("id %0d beat %0d: WSTRB high on clean sector %0d of %s", burst.id, beat, sector,
                                       entry.describe()));
        continue;
      end
      if (bank.reads.size() == 0) begin
        bench_error(cycle, $sformatf("id %0d beat %0d: dirty sector %0d sent without a data-bank read", burst.id, beat,
                                     sector));
        continue;
      end
      begin
        read_t read;
        read = bank.reads.pop_front();
        if (int'(read.set_index) != entry.set_index || int'(read.way) != entry.way || int'(read.sector) != sector)
          bench_error(cycle, $sformatf("id %0d beat %0d: read of set %0d way %0d sector %0d feeds %s sector %0d",
                                       burst.id, beat, read.set_index, read.way, read.sector, entry.describe(),
                                       sector));
        if (read.injected == 2 && ecc_enabled) begin
          if (burst.strobes[beat])
            bench_error(cycle, $sformatf("id %0d beat %0d: uncorrectable beat sent with WSTRB high", burst.id, beat));
          count_ecc_uncorrected++;
          expect_err_status[1] = 1;
          model.mark_error(entry);
          lost[address] = 1;
          if (burst.last_edge >= last_error_edge) begin
            last_error_edge = burst.last_edge;
            expect_err_address = {address, 5'd0};
            expect_err_info = 0;
            expect_err_info[5:4] = entry.scope;
            expect_err_info_mask = 18'h3ffff;
          end
        end else begin
          logic [255:0] expect_data;
          expect_data = ecc_enabled ? read.data : read.sent[255:0];
          if (!burst.strobes[beat])
            bench_error(cycle, $sformatf("id %0d beat %0d: dirty sector %0d of %s sent with WSTRB low", burst.id,
                                         beat, sector, entry.describe()));
          else if (data != expect_data)
            bench_error(cycle, $sformatf("id %0d beat %0d: data of %s sector %0d is version %0d of %h, expected %0d",
                                         burst.id, beat, entry.describe(), sector, sector_version(data), data[34:0],
                                         sector_version(expect_data)));
          if (read.injected == 1 && ecc_enabled) begin
            count_ecc_corrected++;
            expect_err_status[0] = 1;
          end
          if (read.injected != 0 && !ecc_enabled)
            lost[address] = 1;
        end
      end
    end
  endfunction

  function automatic void process_response(response_t response);
    string text;
    writeback entry;
    entry = null;
    if (model.by_id.exists(int'(response.id)))
      entry = model.by_id[int'(response.id)];
    text = model.b_seen(int'(response.id), response.stamp, response.response);
    if (trace)
      $display("%0d: response at %0d id %0d resp %0d", cycle, response.stamp, response.id, response.response);
    if (text != "") begin
      bench_error(cycle, text);
      return;
    end
    responses_seen.push_back(response.stamp);
    if (responses_seen.size() > 64)
      void'(responses_seen.pop_front());
    if (response.response != RESP_OKAY) begin
      logic [39:0] address;
      address = aw_address[int'(response.id)];
      count_write_errors++;
      expect_err_status[3] = 1;
      for (int sector = 0; sector < SECTORS; sector++)
        if (entry.mask[sector])
          lost[sector_address(entry.line, sector)] = 1;
      if (response.stamp >= last_error_edge) begin
        last_error_edge = response.stamp;
        expect_err_address = address;
        expect_err_info = 0;
        expect_err_info[0] = 1;
        expect_err_info[5:4] = entry.scope;
        expect_err_info[13:8] = response.id;
        expect_err_info[17:16] = response.response;
        expect_err_info_mask = 18'h3ffff;
      end
    end
  endfunction

  function automatic void process_done(fence_done_t done);
    string text;
    text = model.fence_done(done.stamp, done.error);
    if (trace)
      $display("%0d: fence done at %0d error %0d", cycle, done.stamp, done.error);
    if (text != "")
      bench_error(cycle, $sformatf("fence %0s scope %0d:%s", done.is_release ? "release" : "acquire", done.scope,
                                   text));
    foreach (fence_required[i]) begin
      logic [34:0] address;
      logic [255:0] data;
      address = fence_required[i].address;
      data = fabric.read_memory(address);
      if (lost.exists(address))
        continue;
      if (!sector_valid(data, address) || sector_version(data) < fence_required[i].version)
        bench_error(cycle, $sformatf("fence %0s scope %0d done: memory sector %h holds version %0d, needs %0d",
                                     done.is_release ? "release" : "acquire", done.scope, address, sector_version(data),
                                     fence_required[i].version));
    end
    fence_required.delete();
    last_fence_error = done.error;
    last_fence_done = done.stamp;
    fences_completed++;
    for (int s = 0; s < SETS; s++)
      contested[s] = 0;
    fence_active = 0;
    if (random_traffic)
      next_fence_cycle = cycle + fence_gap_min + draw(fence_gap_max - fence_gap_min + 1);
  endfunction

  function automatic int late_total();
    int total;
    total = 0;
    foreach (late_owed[id])
      total += late_owed[id];
    return total;
  endfunction

  // bursts still owed a response when a reset ends are left behind, and the count of those newly left
  // behind is returned
  function automatic int late_from_fabric();
    int added;
    added = 0;
    foreach (late_owed[id]) begin
      added += fabric.owed(id) - late_owed[id];
      late_owed[id] = fabric.owed(id);
    end
    fabric.leave_behind();
    return added;
  endfunction

  function automatic void fabric_events();
    longint ripe;
    ripe = cycle - 4;
    while (fabric.response_log.size() != 0) begin
      response_t response;
      response = fabric.response_log.pop_front();
      if (late_owed[response.id] != 0) begin
        late_owed[response.id]--;
        if (late_first_edge < 0)
          late_first_edge = response.stamp;
        if (trace)
          $display("%0d: late response at %0d id %0d resp %0d", cycle, response.stamp, response.id, response.response);
        continue;
      end
      if (!in_core_reset || response.stamp < reset_fall_edge)
        process_response(response);
    end
    while (fabric.address_log.size() != 0 && fabric.address_log[0].stamp <= ripe) begin
      address_t address;
      address = fabric.address_log.pop_front();
      count_writebacks++;
      if (!in_core_reset || address.stamp < reset_fall_edge)
        process_aw(address);
    end
    while (fabric.burst_log.size() != 0 && fabric.burst_log[0].last_edge <= ripe && fabric.burst_log[0].stamp <= ripe &&
           (aw_matched.size() != 0 || in_core_reset)) begin
      burst_t burst;
      burst = fabric.burst_log.pop_front();
      if (!in_core_reset || (burst.last_edge < reset_fall_edge && burst.stamp < reset_fall_edge))
        process_burst(burst);
    end
    while (done_events.size() != 0 && done_events[0].stamp <= ripe) begin
      fence_done_t done;
      done = done_events.pop_front();
      process_done(done);
    end

    // An unresolved FILL allocated nothing once the AW register has stood empty for a few cycles after its
    // result, because an allocation is presented the cycle after it is made. Each one counts those cycles
    // itself, so that a queue of them behind the head resolves one a cycle rather than one in eight.
    foreach (model.expected[i])
      if (!axi_awvalid && cycle > model.expected[i].result_edge)
        model.expected[i].empty_cycles++;
    while (model.resolve_timeout())
      quiet_cycles = 0;
    if (model.expected.size() != 0) begin
      if (model.expected[0].serial != quiet_head) begin
        quiet_head = model.expected[0].serial;
        quiet_cycles = 0;
      end
      if (!(axi_awvalid && !axi_awready))
        quiet_cycles++;
      if (model.expected[0].definite() && quiet_cycles == 200 && !in_core_reset)
        bench_error(cycle, $sformatf("writeback of %s never sent", model.expected[0].options[0].describe()));
    end
    if (cycle % 64 == 0)
      model.prune(cycle);
  endfunction

  function automatic void fence_port();
    // acceptance
    if (fence_req_valid && fence_req_ready) begin
      item marker;
      marker = new();
      if (!fence_presented)
        bench_error(cycle, "fence accepted that was not presented");
      marker.fence = 1;
      marker.is_release = fence_release;
      marker.scope = fence_scope;
      marker.accept_edge = cycle;
      marker.dropped = in_core_reset;
      pending.push_back(marker);
      fence_presented = 0;
      fence_accepted = 1;
      fence_accept_edge = cycle;
      walker_slots.delete();
      last_fence_accept = cycle;
      status_release = fence_release;
      status_scope = fence_scope;
      drive_fence_valid = 0;
      for (int s = 0; s < SETS; s++)
        if (inflight_sets[s] > 0)
          contested[s] = 1;
      if (in_core_reset && cycle >= reset_fall_edge + 3)
        bench_error(cycle, "fence accepted during core reset");
    end else if (fence_accepted && fence_req_ready && !in_core_reset) begin
      bench_error(cycle, "fence_req_ready high before the completion handshake");
    end

    // completion
    if (done_held && !in_core_reset &&
        !(fence_done_valid && {fence_done_release, fence_done_scope, fence_done_error} == done_last))
      bench_error(cycle, "fence completion changed or dropped before its handshake");
    done_held = fence_done_valid && !fence_done_ready;
    done_last = {fence_done_release, fence_done_scope, fence_done_error};
    if (fence_done_valid && !in_core_reset && !fence_accepted)
      bench_error(cycle, "fence_done_valid with no fence accepted");
    if (fence_done_valid && fence_done_ready && !in_core_reset && fence_accepted) begin
      fence_done_t done;
      done.stamp = cycle;
      done.is_release = fence_done_release;
      done.scope = fence_done_scope;
      done.error = fence_done_error;
      if (fence_done_release != fence_release || fence_done_scope != fence_scope)
        bench_error(cycle, $sformatf("completion of release %0d scope %0d for release %0d scope %0d",
                                     fence_done_release, fence_done_scope, fence_release, fence_scope));
      done_events.push_back(done);
      fence_accepted = 0;
      last_fence_handshake = cycle;
      count_fences++;
    end
    drive_done_ready = done_ready_percent >= 100 || draw(100) < done_ready_percent;

    // next fence
    if (random_new && !fence_wanted && !fence_active && fence_queue.size() == 0 && cycle >= next_fence_cycle) begin
      fence_wanted = 1;
      wanted_release = draw(10) < 7;
      wanted_scope = 2'(draw(4));
    end
    if (fence_wanted && !fence_active && !dirtying_open(wanted_scope) &&
        !(!wanted_release && remote_miss_open(wanted_scope))) begin
      fence_request_t request;
      request.is_release = wanted_release;
      request.scope = wanted_scope;
      fence_queue.push_back(request);
      fence_wanted = 0;
      random_fences++;
    end
    if (!fence_active && fence_queue.size() != 0 && !model.fence_open && done_events.size() == 0 &&
        !model.unresolved() && !presenting && !in_core_reset && !xbar_hold &&
        !(fence_queue[0].is_release && dirtying_open(fence_queue[0].scope)) &&
        !(!fence_queue[0].is_release && remote_miss_open(fence_queue[0].scope))) begin
      bit guarded;
      guarded = 0;
      for (int s = 0; s < SETS; s++)
        if (guard_sets[s] > 0)
          guarded = 1;
      if (!guarded) begin
        fence_request_t request;
        request = fence_queue.pop_front();
        fence_active = 1;
        fence_presented = 1;
        fence_accepted = 0;
        fence_release = request.is_release;
        fence_scope = request.scope;
        drive_fence_valid = 1;
        walker_slots.delete();
      end
    end
    // sets the walk may change, kept until the completion; ops already on the way count as contested
    if (fence_active && !fence_accepted)
      for (int s = 0; s < SETS; s++)
        if (inflight_sets[s] > 0 || model.set_has_fence_work(s, fence_release, fence_scope))
          contested[s] = 1;
  endfunction

  // writeback limit
  function automatic void limit_update();
    int previous;
    previous = limit_high;
    limit_low = 64;
    limit_high = 0;
    foreach (ctrl_possible[i]) begin
      int allowed;
      allowed = limit_of(ctrl_possible[i][13:8], entries_total);
      if (allowed < limit_low)
        limit_low = allowed;
      if (allowed > limit_high)
        limit_high = allowed;
    end
    model.limit_low = limit_low;
    model.limit_high = limit_high;
    // a lower limit binds once the entries above it have drained
    if (limit_high < previous)
      limit_armed = 0;
  endfunction

  function automatic void ctrl_settle(logic [31:0] value);
    ctrl_possible.delete();
    ctrl_possible.push_back(value & CTRL_FIELDS);
    ctrl_settle_edge = -1;
    limit_update();
  endfunction

  function automatic void ctrl_maybe(logic [31:0] value);
    foreach (ctrl_possible[i])
      if (ctrl_possible[i] == (value & CTRL_FIELDS))
        return;
    ctrl_possible.push_back(value & CTRL_FIELDS);
    limit_update();
  endfunction

  function automatic string ctrl_choices();
    string text;
    text = "";
    foreach (ctrl_possible[i])
      text = {text, $sformatf(" %h", ctrl_possible[i])};
    return text;
  endfunction

  // A CTRL write may take effect at any time during its transfer. The new value alone is assumed a few edges
  // after PREADY, so that every op accepted before then is judged under either value.
  function automatic void ctrl_write_begin(logic [31:0] value);
    if (ctrl_settle_edge >= 0)
      ctrl_settle(ctrl_settle_value);
    ctrl_writing = 1;
    ctrl_reset_during = 0;
    ctrl_written = value & CTRL_FIELDS;
    ctrl_maybe(value);
  endfunction

  function automatic void ctrl_write_end(bit completed);
    ctrl_writing = 0;
    ctrl_end_edge = cycle;
    if (completed && !ctrl_reset_during) begin
      ctrl_settle_edge = cycle + 8;
      ctrl_settle_value = ctrl_written;
    end
  endfunction

  // a read of CTRL shows which of the values is in force, and it must be one of them, whole
  function automatic void ctrl_read(logic [31:0] value);
    bit known;
    known = 0;
    foreach (ctrl_possible[i])
      if (ctrl_possible[i] == value)
        known = 1;
    if (!known)
      bench_error(cycle, $sformatf("CTRL reads %h, which is none of the values written or reset (%s )", value,
                                   ctrl_choices()));
    ctrl_settle(value);
  endfunction

  // TRACKER_USED is sampled inside the access, so it is judged only while the limit held all through it
  function automatic void status_read(logic [31:0] value, longint started);
    if (limit_armed && limit_armed_edge < started && int'(value[13:8]) > limit_high)
      bench_error(cycle, $sformatf("STATUS.TRACKER_USED reads %0d with the limit at %0d", value[13:8], limit_high));
  endfunction

  // Checked at every edge. An entry is in use from its write address to its response, and an address
  // presented and not yet accepted counts, so this is never above the tracker's own count.
  function automatic void limit_check();
    // a power-on reset returns CTRL to its reset value like a core reset
    if (!por_n && !ctrl_por_low) begin
      if (ctrl_settle_edge >= 0)
        ctrl_settle(ctrl_settle_value);
      if (ctrl_writing)
        ctrl_reset_during = 1;
      ctrl_reset_edge = cycle;
      ctrl_maybe(CTRL_RESET);
    end
    ctrl_por_low = !por_n;
    if (apb_began) begin
      apb_began = 0;
      ctrl_write_begin(apb_began_data);
    end
    if (apb_ended) begin
      apb_ended = 0;
      if (apb_ended_write && apb_ended_address == REG_CTRL)
        ctrl_write_end(apb_ended_completed);
      if (!apb_ended_write && apb_ended_completed && apb_ended_address == REG_CTRL)
        ctrl_read(apb_ended_data);
      if (!apb_ended_write && apb_ended_completed && apb_ended_address == REG_STATUS)
        status_read(apb_ended_data, apb_ended_start);
    end
    if (ctrl_settle_edge >= 0 && cycle >= ctrl_settle_edge)
      ctrl_settle(ctrl_settle_value);
    if (!checking) begin
      aw_total = 0;
      b_total = 0;
      entries_in_use = 0;
      in_use_before = '{0, 0};
      aw_valid_before = 0;
      limit_armed = 1;
      limit_armed_edge = cycle;
      return;
    end

    // A write address that follows an edge with AW idle was allocated at the edge before, in U during the
    // cycle after the edge two back, when at least the entries counted there were in use. That count must
    // have been below the limit, also while entries above a lowered limit drain.
    if (axi_awvalid && !aw_valid_before && in_use_before[1] >= limit_high && !in_core_reset)
      bench_error(cycle, $sformatf("write address allocated with %0d writebacks in flight and WB_LIMIT allowing %0d",
                                   in_use_before[1], limit_high));
    aw_valid_before = axi_awvalid;
    in_use_before[1] = in_use_before[0];

    if (axi_awvalid && axi_awready)
      aw_total++;
    if (axi_bvalid && axi_bready && late_owed[axi_bid] == 0)
      b_total++;
    entries_in_use = int'(aw_total - b_total) + ((axi_awvalid && !axi_awready) ? 1 : 0);
    in_use_before[0] = entries_in_use;
    if (entries_in_use > in_use_peak)
      in_use_peak = entries_in_use;

    // An edge with AW idle follows a cycle with no allocation and no address waiting, so every entry
    // allocated under the old limit is counted from then on.
    if (!limit_armed && entries_in_use <= limit_high && !axi_awvalid) begin
      limit_armed = 1;
      limit_armed_edge = cycle;
    end
    if (limit_armed && entries_in_use > limit_high) begin
      if (!limit_reported)
        bench_error(cycle, $sformatf("%0d writebacks in flight with WB_LIMIT allowing %0d (CTRL%s )",
                                     entries_in_use, limit_high, ctrl_choices()));
      limit_reported = 1;
      limit_violations++;
    end else begin
      limit_reported = 0;
    end
  endfunction

  // The drain starts two edges after rst_n is first sampled low and is latched, so its checks hold until the
  // ports open again even if rst_n rises early. Results due by the third edge still appear.
  function automatic void track_reset();
    bit fill_slot;
    if (!rst_n && rst_previous && !in_core_reset) begin
      reset_fall_edge = cycle;
      in_core_reset = 1;
      if (ctrl_settle_edge >= 0)
        ctrl_settle(ctrl_settle_value);
      if (ctrl_writing)
        ctrl_reset_during = 1;
      ctrl_reset_edge = cycle;
      ctrl_maybe(CTRL_RESET);
      foreach (pending[i])
        if (pending[i].accept_edge + 4 > cycle + 3)
          pending[i].dropped = 1;
    end
    rst_previous = rst_n;
    if (por_n && !por_previous)
      por_rise_edge = cycle;
    por_previous = por_n;
    if (!checking) begin
      // the core flops take the power-on reset at the next edges, so a read command may still leave then
      if (axi_awvalid || axi_wvalid || (bank_wb_valid && cycle > reset_fall_edge + 2))
        bench_error(cycle, $sformatf("write traffic before the ports open after power-on (AW %0d W %0d read %0d)",
                                     axi_awvalid, axi_wvalid, bank_wb_valid));
      return;
    end
    if (axi_awvalid && !aw_pending_previous)
      aw_first_seen = cycle;
    aw_pending_previous = axi_awvalid && !axi_awready;

    // ready outputs: the second slot after a FILL is empty, and with no walk every other slot is open
    while (fill_slots.size() != 0 && fill_slots[0] < cycle)
      void'(fill_slots.pop_front());
    fill_slot = fill_slots.size() != 0 && fill_slots[0] == cycle;
    if (!in_core_reset && fence_accepted && !fill_slot && !xbar_req_ready)
      walker_slots.push_back(cycle);
    if (!in_core_reset && !axi_bready)
      bench_error(cycle, "axi_bready low out of reset");
    if (!in_core_reset && fill_slot && xbar_req_ready)
      bench_error(cycle, "xbar_req_ready high at the second edge after a FILL");
    if (!in_core_reset && !fill_slot && !xbar_req_ready && !fence_accepted && cycle > last_fence_handshake + 2) begin
      if (lost_slots == 0)
        bench_error(cycle, "xbar_req_ready low with no fence open");
      lost_slots++;
    end

    // walker share: once the walk has taken its first slot, at most three crossbar slots pass before its next
    // one, and an empty FILL slot does not count as a crossbar slot
    if (share_check && !in_core_reset && !fill_slot) begin
      if (!xbar_req_ready) begin
        share_walker_slots++;
        share_crossbar_run = 0;
      end else if (!xbar_req_valid) begin
        share_crossbar_run = 0;
      end else if (share_walker_slots > 1 && share_walker_slots < SETS) begin
        share_crossbar_run++;
        if (share_crossbar_run > 3)
          bench_error(cycle, $sformatf("%0d crossbar slots in a row after walker slot %0d", share_crossbar_run,
                                       share_walker_slots));
      end
    end

    if (!in_core_reset)
      return;
    if (cycle >= reset_fall_edge + 3 && (rst_n == 0 || cycle < reset_fall_edge + 131)) begin
      if (xbar_req_ready)
        bench_error(cycle, "xbar_req_ready high during core reset");
      if (fence_req_ready)
        bench_error(cycle, "fence_req_ready high during core reset");
    end
    if (cycle >= reset_fall_edge + 4 && bank_wb_valid)
      bench_error(cycle, "data-bank read issued during core reset");
    if (axi_awvalid && aw_first_seen >= reset_fall_edge + 4)
      bench_error(cycle, "new write address during core reset");
  endfunction

  function automatic void reset_scoreboard();
    model.reset();
    pending.delete();
    aw_matched.delete();
    aw_address.delete();
    fence_required.delete();
    done_events.delete();
    latest_version.delete();
    written_since.delete();
    bank.clear_log();
    fabric.address_log.delete();
    fabric.burst_log.delete();
    fabric.response_log.delete();
    foreach (intents[i])
      intents[i].in_flight = 0;
    for (int s = 0; s < SETS; s++) begin
      inflight_sets[s] = 0;
      guard_sets[s] = 0;
      contested[s] = 0;
    end
    fence_active = 0;
    fence_presented = 0;
    fence_accepted = 0;
    done_held = 0;
    fill_slots.delete();
    scheduled.delete();
    walker_slots.delete();
    status_release = 0;
    status_scope = 0;
    quiet_head = -1;
    count_lookups = 0;
    count_hits = 0;
    count_retries = 0;
    count_writebacks = 0;
    count_fences = 0;
    count_ecc_corrected = 0;
    count_ecc_uncorrected = 0;
    count_write_errors = 0;
    expect_err_status = 0;
    last_error_edge = 0;
    expect_err_address = 0;
    expect_err_info = 0;
    expect_err_info_mask = 0;
    ecc_enabled = 1;
  endfunction

  // the ports open for the first time after power-on, or again after a core reset
  function automatic void ports_open();
    ports_open_edge = cycle;
    if (checking) begin
      if (cycle < reset_fall_edge + 131)
        bench_error(cycle, $sformatf("ports open %0d cycles after the core reset, before a state clear could end",
                                     cycle - reset_fall_edge));
      // after a drain that ended on its timeout, only complete bursts may still wait for their responses
      if (responses_late && fabric.waiting.size() == 0 && fabric.ahead.size() == 0 && fabric.open_count == 0 &&
          !axi_bvalid) begin
        aw_total -= longint'(late_from_fabric());
      end else if (fabric.busy_count() != 0 || axi_bvalid) begin
        bench_error(cycle, $sformatf("core reset ended with %0d bursts still open at the fabric", fabric.busy_count()));
      end
      if (fence_done_valid)
        bench_error(cycle, "fence completion presented after core reset");
    end else begin
      // a fabric that was not reset still answers the complete bursts it took before the power-on reset
      fabric.forget_open();
      void'(late_from_fabric());
      fabric.enabled = 1;
      bank.enabled = 1;
      checking = 1;
    end
    in_core_reset = 0;
    responses_late = 0;
    late_first_edge = -1;
    reset_scoreboard();
    // A write that ended after the reset began was carried out after it, or is still open to either
    // outcome, and its own end decides. Otherwise the reset value stands.
    if (ctrl_writing) begin
      ctrl_possible.delete();
      ctrl_maybe(CTRL_RESET);
      ctrl_maybe(ctrl_written);
    end else if (ctrl_end_edge < ctrl_reset_edge) begin
      ctrl_settle(CTRL_RESET);
    end
    if (presenting) begin
      presented.in_flight = 1;
      inflight_sets[int'(presented.line[7:0])]++;
      presented_guard = 0;
    end
  endfunction

  always @(posedge clk) begin
    limit_check();
    track_reset();
    if (rst_n && xbar_req_ready && (!checking || in_core_reset) && reset_fall_edge >= 0 &&
        cycle > reset_fall_edge + 8)
      ports_open();
    if (checking) begin
      if (fence_req_valid && !fence_req_release && !acquire_previous && !in_core_reset)
        assert (!remote_miss_open(fence_req_scope))
          else $error("bench: acquire of scope %0d sent with a remote miss of that scope open", fence_req_scope);
      acquire_previous = fence_req_valid && !fence_req_release;
      fence_markers();
      lookup_result();
      fence_markers();
      fabric_events();

      // acceptance
      if (xbar_req_valid && xbar_req_ready) begin
        item accepted;
        accepted = new();
        if (!presenting)
          bench_error(cycle, "op accepted that was not presented");
        accepted.fence = 0;
        accepted.op = presented_op;
        accepted.line = xbar_req_addr[39:7];
        accepted.mask = presented_mask;
        accepted.scope = presented_scope;
        accepted.accept_edge = cycle;
        accepted.owner = presented;
        accepted.dropped = in_core_reset;
        if (in_core_reset && cycle >= reset_fall_edge + 3)
          bench_error(cycle, "op accepted during core reset");
        accepted.guarded = presented_guard;
        if (presenting)
          presented.accepted_at = cycle;
        if (fill_op(presented_op))
          fill_slots.push_back(cycle + 2);
        if (trace)
          $display("%0d: accept op %0d line %h mask %b scope %0d", cycle, accepted.op, accepted.line, accepted.mask,
                   accepted.scope);
        count_lookups++;
        pending.push_back(accepted);
        presented = null;
        presenting = 0;
      end
      fence_port();
    end

    // next request
    if (!presenting && !xbar_hold && (!in_core_reset || rst_n)) begin
      intent it;
      prune_intents();
      it = choose();
      if (it != null)
        present(it);
      else
        drive_valid = 0;
    end else if (!presenting) begin
      drive_valid = 0;
    end
    // Each pin gets one nonblocking write here, after all of the edge's work, so that no pin is written from
    // two places in one edge.
    xbar_req_valid <= drive_valid;
    xbar_req_addr <= drive_addr;
    xbar_req_op <= presented_op;
    xbar_req_sector <= presented_mask;
    xbar_req_scope <= presented_scope;
    fence_req_valid <= drive_fence_valid;
    fence_req_release <= fence_release;
    fence_req_scope <= fence_scope;
    fence_done_ready <= drive_done_ready;
  end

  // apb master
  // One process carries out every transfer, so the bench builds a single copy of it however many
  // sequences call apb_transfer.
  bit apb_job = 0;
  bit apb_job_write;
  logic [11:0] apb_job_address;
  logic [31:0] apb_job_data;
  logic [31:0] apb_job_read;
  logic apb_job_error;
  bit apb_job_completed;

  initial begin
    forever begin
      int waited;
      longint started;
      wait (apb_job);
      waited = 0;
      apb_job_completed = 0;
      apb_job_read = 0;
      apb_job_error = 0;
      @(posedge pclk);
      started = cycle;
      if (apb_job_write && apb_job_address == REG_CTRL) begin
        apb_began_data = apb_job_data;
        apb_began = 1;
      end
      apb_psel <= 1;
      apb_penable <= 0;
      apb_pwrite <= apb_job_write;
      apb_paddr <= apb_job_address;
      apb_pwdata <= apb_job_data;
      @(posedge pclk);
      apb_penable <= 1;
      forever begin
        @(posedge pclk);
        if (!presetn || apb_cut)
          break;
        if (apb_pready) begin
          apb_job_completed = 1;
          apb_job_read = apb_prdata;
          apb_job_error = apb_pslverr;
          break;
        end
        waited++;
        if (waited == 4000) begin
          bench_error(cycle, $sformatf("apb access to %h has no PREADY", apb_job_address));
          break;
        end
      end
      apb_psel <= 0;
      apb_penable <= 0;
      apb_ended_write = apb_job_write;
      apb_ended_address = apb_job_address;
      apb_ended_data = apb_job_read;
      apb_ended_completed = apb_job_completed && !apb_job_error;
      apb_ended_start = started;
      apb_ended = 1;
      apb_job = 0;
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error, output bit completed);
    apb_job_write = write;
    apb_job_address = address;
    apb_job_data = data;
    apb_job = 1;
    wait (!apb_job);
    read_data = apb_job_read;
    error = apb_job_error;
    completed = apb_job_completed;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    bit completed;
    apb_transfer(0, address, 0, data, error, completed);
    if (completed && error)
      bench_error(cycle, $sformatf("apb read of %h answered PSLVERR", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic error;
    bit completed;
    apb_transfer(1, address, data, ignored, error, completed);
    if (completed && error)
      bench_error(cycle, $sformatf("apb write of %h answered PSLVERR", address));
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                input string name);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (expected & mask))
      bench_error(cycle, $sformatf("%s reads %h, expected %h (mask %h)", name, data, expected, mask));
  endtask

  // directed sequences
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_intent(input intent it);
    while (!it.done)
      @(posedge clk);
  endtask

  function automatic intent queue_op(logic [2:0] op, logic [32:0] line, logic [3:0] mask, logic [1:0] scope);
    intent it;
    it = new(INTENT_RAW, op, line, mask, scope, op == OP_FILL_REMOTE, cycle);
    intents.push_back(it);
    return it;
  endfunction

  // the op that must be accepted in the first cycle the ports open
  function automatic void queue_probe(logic [32:0] line);
    intent it;
    it = new(INTENT_RAW, OP_READ, line, 4'b0000, 2'd0, 0, cycle);
    intents.push_front(it);
  endfunction

  task automatic raw_op(input logic [2:0] op, input logic [32:0] line, input logic [3:0] mask, input logic [1:0] scope,
                        output intent it);
    it = queue_op(op, line, mask, scope);
    wait_intent(it);
  endtask

  task automatic expect_op(input logic [2:0] op, input logic [32:0] line, input logic [3:0] mask,
                           input logic [1:0] scope, input logic hit, input logic retry, input string name);
    intent it;
    raw_op(op, line, mask, scope, it);
    if (it.hit != hit || it.retry != retry)
      bench_error(cycle, $sformatf("%s: hit %0d retry %0d, expected hit %0d retry %0d", name, it.hit, it.retry, hit,
                                   retry));
  endtask

  task automatic write_line(input logic [32:0] line, input logic [3:0] mask, input logic [1:0] scope, input bit remote);
    intent it;
    it = new(INTENT_WRITE, OP_WRITE, line, mask, scope, remote, cycle);
    intents.push_back(it);
    wait_intent(it);
  endtask

  task automatic fill_line(input logic [32:0] line, input logic [3:0] mask, input logic [1:0] scope, input bit remote);
    intent it;
    it = new(INTENT_FILL, remote ? OP_FILL_REMOTE : OP_FILL_LOCAL, line, mask, scope, remote, cycle);
    intents.push_back(it);
    wait_intent(it);
  endtask

  task automatic fence(input bit is_release, input logic [1:0] scope, output logic error);
    fence_request_t request;
    int completed_before;
    completed_before = fences_completed;
    request.is_release = is_release;
    request.scope = scope;
    fence_queue.push_back(request);
    while (fences_completed == completed_before)
      @(posedge clk);
    error = last_fence_error;
  endtask

  task automatic expect_fence(input bit is_release, input logic [1:0] scope, input logic error, input string name);
    logic seen;
    fence(is_release, scope, seen);
    if (seen != error)
      bench_error(cycle, $sformatf("%s: fence error flag %0d, expected %0d", name, seen, error));
  endtask

  // carried out by one process, like the APB transfers
  bit idle_job = 0;

  initial begin
    forever begin
      int stable;
      int waited;
      wait (idle_job);
      stable = 0;
      waited = 0;
      while (stable < 8 && waited < 30000) begin
        @(posedge clk);
        waited++;
        if (open_intents() == 0 && pending.size() == 0 && !presenting && fabric.busy_count() == 0 &&
            !axi_bvalid && model.expected.size() == 0 && fabric.address_log.size() == 0 &&
            fabric.burst_log.size() == 0 && !fence_active && fence_queue.size() == 0 && done_events.size() == 0 &&
            !fence_wanted)
          stable++;
        else
          stable = 0;
      end
      if (stable < 8)
        bench_error(cycle, $sformatf("not idle after 30000 cycles: %0d ops, %0d bursts, %0d writebacks due",
                                     open_intents(), fabric.busy_count(), model.expected.size()));
      if (bank.reads.size() != 0)
        bench_error(cycle, $sformatf("%0d data-bank reads that no beat used", bank.reads.size()));
      if (aw_matched.size() != 0)
        bench_error(cycle, $sformatf("%0d write addresses whose data never came", aw_matched.size()));
      idle_job = 0;
    end
  end

  task automatic wait_idle();
    idle_job = 1;
    wait (!idle_job);
  endtask

  // distinct tags for distinct indices of one set
  function automatic logic [32:0] make_line(int set_index, int index);
    logic [14:0] high;
    high = 15'(mix64(64'(set_index) + 64'(seed) * 64'h10000));
    return line_of({high, 10'(index)}, 8'(set_index));
  endfunction

  // every scope released, then memory must hold the newest version of every sector written
  task automatic flush_and_check();
    logic error;
    wait_idle();
    for (int scope = 0; scope < 4; scope++)
      fence(1, 2'(scope), error);
    wait_idle();
    foreach (latest_version[address]) begin
      logic [255:0] data;
      data = fabric.read_memory(address);
      if (lost.exists(address))
        continue;
      if (data != sector_data(address, latest_version[address]))
        bench_error(cycle, $sformatf("after the final releases sector %h holds version %0d, newest is %0d", address,
                                     sector_version(data), latest_version[address]));
    end
  endtask

  function automatic logic [31:0] status_idle();
    return {10'd0, 6'(entries_total), 12'd0, status_scope, status_release, 1'b0};
  endfunction

  task automatic check_counters();
    wait_idle();
    wait_cycles(4);
    check_register(REG_CNT_LOOKUPS, count_lookups, 32'hffff_ffff, "CNT_LOOKUPS");
    check_register(REG_CNT_HITS, count_hits, 32'hffff_ffff, "CNT_HITS");
    check_register(REG_CNT_RETRIES, count_retries, 32'hffff_ffff, "CNT_RETRIES");
    check_register(REG_CNT_WRITEBACKS, count_writebacks, 32'hffff_ffff, "CNT_WRITEBACKS");
    check_register(REG_CNT_FENCES, count_fences, 32'hffff_ffff, "CNT_FENCES");
    check_register(REG_CNT_ECC_CORRECTED, count_ecc_corrected, 32'hffff_ffff, "CNT_ECC_CORRECTED");
    check_register(REG_CNT_ECC_UNCORRECTED, count_ecc_uncorrected, 32'hffff_ffff, "CNT_ECC_UNCORRECTED");
    check_register(REG_CNT_WRITE_ERR, count_write_errors, 32'hffff_ffff, "CNT_WRITE_ERR");
    check_register(REG_CNT_PARITY, 0, 32'hffff_ffff, "CNT_PARITY");
    check_register(REG_ERR_STATUS, {27'd0, expect_err_status}, 32'hffff_ffff, "ERR_STATUS");
    check_register(REG_STATUS, status_idle(), 32'hffff_ffff, "STATUS when idle");
  endtask

  // resets
  // times of the reset steps that an APB access racing a reset is judged against
  realtime drain_start_time;
  realtime core_exit_time;

  always @(posedge clk)
    if (in_core_reset && cycle == reset_fall_edge + 2)
      drain_start_time = $realtime;

  always @(posedge axi_bready)
    core_exit_time = $realtime;

  // From the fall of por_n the write channels, the ready outputs and axi_bready are 0, with no clock edge
  // needed, so the check samples between edges as well.
  task automatic watch_power_on_reset();
    bit seen;
    seen = 0;
    #0.001;
    while (!por_n) begin
      if (!seen && (axi_awvalid || axi_wvalid || axi_bready || xbar_req_ready || fence_req_ready)) begin
        bench_error(cycle, $sformatf("por_n low at %0.3f ns with AW %0d W %0d B ready %0d crossbar ready %0d fence ready %0d",
                                     $realtime, axi_awvalid, axi_wvalid, axi_bready, xbar_req_ready, fence_req_ready));
        seen = 1;
      end
      #0.05;
    end
  endtask

  function automatic void read_entries(logic [31:0] status);
    entries_total = int'(status[21:16]);
    if (entries_total < 16 || entries_total > 48) begin
      bench_error(cycle, $sformatf("STATUS gives %0d tracker entries", entries_total));
      entries_total = 32;
    end
    model.entries_total = entries_total;
    fabric.entries_total = entries_total;
    limit_update();
  endfunction

  // Every run starts with por_n, rst_n and presetn low. por_n rises first, and rst_n, still low, then starts a
  // drain from the idle state that the power-on reset left, which ends at once.
  task automatic power_on();
    longint released;
    wait_cycles(8);
    por_n <= 1;
    repeat (12) begin
      @(posedge clk);
      if (xbar_req_ready || fence_req_ready)
        bench_error(cycle, "a port is ready at the end of the power-on reset");
    end
    queue_probe(make_line(3, 900));
    rst_n <= 1;
    presetn <= 1;
    released = cycle + 1;
    while (!checking)
      @(posedge clk);
    if (ports_open_edge - released < 128 || ports_open_edge - released > 160)
      bench_error(cycle, $sformatf("ports open %0d cycles after rst_n rose at power-on, expected the state clear alone",
                                   ports_open_edge - released));
    begin
      logic [31:0] status;
      check_register(REG_ID, ID_VALUE, 32'hffff_ffff, "ID");
      apb_read(REG_STATUS, status);
      read_entries(status);
    end
  endtask

  task automatic core_reset(input int hold);
    xbar_hold = 1;
    @(posedge clk);
    rst_n <= 0;
    wait_cycles(hold);
    queue_probe(make_line(5, 901));
    xbar_hold = 0;
    rst_n <= 1;
    wait_cycles(4);
    while (in_core_reset)
      @(posedge clk);
  endtask

  task automatic finish_run();
    wait_cycles(20);
    if (lost_slots != 0)
      $display("xbar_req_ready was low in %0d cycles with no fence open", lost_slots);
    if (error_count != 0) begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  `include "tb/scc_tb_tests.svh"

  initial begin
    cycle = 0;
    random_state = 64'h1;
    entries_total = 32;
    next_version = 1;
    scan_en = 0;
    scan_mode = 0;
    scan_in = 0;
    rst_n = 0;
    xbar_req_valid = 0;
    xbar_req_addr = 0;
    xbar_req_op = 0;
    xbar_req_sector = 0;
    xbar_req_scope = 0;
    fence_req_valid = 0;
    fence_req_release = 0;
    fence_req_scope = 0;
    fence_done_ready = 1;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    presented = null;
    presenting = 0;
    presented_op = 0;
    presented_mask = 0;
    presented_scope = 0;
    presented_guard = 0;
    drive_valid = 0;
    drive_addr = 0;
    drive_fence_valid = 0;
    drive_done_ready = 1;
    xbar_hold = 0;
    acquire_previous = 0;
    share_check = 0;
    share_walker_slots = 0;
    share_crossbar_run = 0;
    random_traffic = 0;
    random_new = 0;
    issue_percent = 100;
    open_limit = 10;
    pool_set_count = 1;
    pool_tag_count = 1;
    next_fence_cycle = 0;
    fence_gap_min = 200;
    fence_gap_max = 600;
    fence_wanted = 0;
    wanted_release = 0;
    wanted_scope = 0;
    done_ready_percent = 100;
    random_fences = 0;
    fence_active = 0;
    fence_presented = 0;
    fence_accepted = 0;
    fence_release = 0;
    fence_scope = 0;
    fence_accept_edge = 0;
    done_held = 0;
    done_last = 0;
    status_release = 0;
    status_scope = 0;
    fences_completed = 0;
    last_fence_error = 0;
    last_fence_accept = 0;
    last_fence_done = 0;
    last_fence_handshake = -10;
    lost_slots = 0;
    last_walker_aw = 0;
    last_walker_data = 0;
    checking = 0;
    in_core_reset = 0;
    reset_fall_edge = -100;
    rst_previous = 1;
    por_previous = 0;
    por_rise_edge = -1;
    ports_open_edge = -1;
    aw_pending_previous = 0;
    aw_first_seen = 0;
    quiet_cycles = 0;
    quiet_head = -1;
    responses_late = 0;
    late_owed = '{default: 0};
    late_first_edge = -1;
    walker_writebacks = 0;
    xbar_writebacks = 0;
    for (int s = 0; s < SETS; s++) begin
      inflight_sets[s] = 0;
      guard_sets[s] = 0;
      contested[s] = 0;
    end
    model = new(32);
    reset_scoreboard();
    ctrl_writing = 0;
    ctrl_reset_during = 0;
    ctrl_reset_edge = 0;
    ctrl_por_low = 0;
    ctrl_end_edge = -1;
    ctrl_written = CTRL_RESET;
    ctrl_settle_edge = -1;
    ctrl_settle_value = CTRL_RESET;
    limit_high = 0;
    limit_armed = 1;
    limit_reported = 0;
    limit_armed_edge = 0;
    aw_total = 0;
    b_total = 0;
    entries_in_use = 0;
    in_use_before = '{0, 0};
    aw_valid_before = 0;
    in_use_peak = 0;
    limit_violations = 0;
    pclk_stretch = 0;
    apb_cut = 0;
    limit_change_soon = 0;
    apb_began = 0;
    apb_ended = 0;
    ctrl_settle(CTRL_RESET);

    if (!$value$plusargs("test=%s", test_name))
      test_name = "directed";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    random_state = random_seed(seed, 1);
    fabric.random_state = random_seed(seed, 2);
    bank.random_state = random_seed(seed, 3);
    watchdog_ns = 200_000;

    case (test_name)
      "directed": test_directed();
      "random": test_random();
      "evictions": test_evictions();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "errors": test_errors();
      "registers": test_registers();
      "workload": test_workload();
      "power_up": test_power_up();
      default: begin
        bench_error(cycle, {"unknown test ", test_name});
        finish_run();
      end
    endcase
  end

  // por_n and presetn fall two picoseconds after time 0, because the simulator triggers no edge at time 0 and a
  // start value of 0 would leave their asynchronous clears unseen
  initial begin
    por_n = 1;
    presetn = 1;
    #0.002;
    por_n = 0;
    presetn = 0;
    watch_power_on_reset();
  end

  // watchdog, whose deadline a long part of a run may move on
  initial begin
    #1;
    watchdog_end = 1.0 + watchdog_ns;
    while ($realtime < watchdog_end)
      #(watchdog_end - $realtime);
    bench_error(cycle, "watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
