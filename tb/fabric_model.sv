module fabric_model
  import scc_tb_pkg::*;
(
  input  logic         clk,
  input  longint       cycle,
  input  logic         master_reset_n,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [5:0]   axi_awid,
  input  logic [39:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic [3:0]   axi_awcache,
  input  logic [2:0]   axi_awprot,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [255:0] axi_wdata,
  input  logic [31:0]  axi_wstrb,
  input  logic         axi_wlast,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [5:0]   axi_bid,
  output logic [1:0]   axi_bresp
);

  // settings written by the testbench
  bit enabled;
  int entries_total;
  int latency;
  int jitter;
  int aw_stall_percent;
  int w_stall_percent;
  bit aw_waits_for_w;
  int w_ready_one_in;
  bit hold_responses;
  bit content_check;
  bit in_reset;
  logic [63:0] random_state;
  logic [1:0] error_plan [logic [32:0]];

  // committed memory, one entry per written sector
  logic [255:0] memory [logic [34:0]];

  // logs read by the testbench
  address_t address_log[$];
  burst_t burst_log[$];
  response_t response_log[$];

  address_t waiting[$];
  burst_t open_beats;
  int open_count;
  burst_t ahead[$];
  burst_t complete[$];

  // complete bursts owed a response, per ID in the order of their addresses, and the bursts at the
  // head of each that a reset of the block left behind
  longint due [int][$];
  burst_t outstanding [int][$];
  int left_behind [64];
  int aw_stall;
  int w_stall;
  int b_waiting;
  bit aw_held;
  logic [65:0] aw_last;
  bit w_held;
  logic [288:0] w_last;

  initial begin
    enabled = 0;
    entries_total = 64;
    latency = 120;
    jitter = 0;
    aw_stall_percent = 0;
    w_stall_percent = 0;
    aw_waits_for_w = 0;
    w_ready_one_in = 0;
    hold_responses = 0;
    content_check = 1;
    in_reset = 0;
    random_state = 64'h1;
    open_count = 0;
    open_beats = '0;
    aw_stall = 0;
    w_stall = 0;
    b_waiting = 0;
    aw_held = 0;
    aw_last = '0;
    w_held = 0;
    w_last = '0;
    left_behind = '{default: 0};
    axi_awready = 1;
    axi_wready = 1;
    axi_bvalid = 0;
    axi_bid = 0;
    axi_bresp = 0;
  end

  // An if and not a ?: here, because Verilator 5.046 gives the ?: the random start value of a missing key.
  function automatic logic [255:0] read_memory(logic [34:0] address);
    if (memory.exists(address))
      return memory[address];
    return sector_data(address, 0);
  endfunction

  function automatic logic [65:0] aw_payload();
    return {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awcache, axi_awprot};
  endfunction

  function automatic int unsigned draw(int unsigned below);
    return int'(random_step(random_state) % 64'(below));
  endfunction

  // bursts of the block's present entries
  function automatic int busy_count();
    int count;
    count = waiting.size() + ahead.size() + (open_count != 0 ? 1 : 0);
    foreach (outstanding[id])
      count += outstanding[id].size() - left_behind[id];
    return count;
  endfunction

  // responses due and held back by hold_responses
  function automatic int responses_held();
    int count;
    count = 0;
    foreach (due[id])
      for (int i = 0; i < due[id].size(); i++)
        if (due[id][i] <= cycle)
          count++;
    return count;
  endfunction

  // W beats still due to write addresses already taken
  function automatic int beats_owed();
    int owed;
    owed = 0;
    foreach (waiting[i])
      owed += int'(waiting[i].len) + 1;
    if (waiting.size() != 0 && ahead.size() == 0)
      owed -= open_count;
    return owed;
  endfunction

  // data has come, or is offered, for a write address not yet taken
  function automatic bit data_ahead();
    if (ahead.size() != 0)
      return 1;
    return waiting.size() == 0 && (open_count != 0 || (axi_wvalid && !axi_wready));
  endfunction

  // drops everything in flight; used only when checking is off
  function automatic void forget();
    waiting.delete();
    ahead.delete();
    complete.delete();
    due.delete();
    outstanding.delete();
    left_behind = '{default: 0};
    open_count = 0;
  endfunction

  // drops what a master reset cuts, but keeps the responses still owed to bursts already complete
  function automatic void forget_open();
    waiting.delete();
    ahead.delete();
    complete.delete();
    open_count = 0;
  endfunction

  // complete bursts of one ID that have had no response yet
  function automatic int owed(int id);
    if (outstanding.exists(id))
      return outstanding[id].size();
    return 0;
  endfunction

  // A reset that ended without every response frees the block's IDs, which it may then use again
  // while the fabric still owes responses to their old bursts.
  function automatic void leave_behind();
    foreach (outstanding[id])
      left_behind[id] = outstanding[id].size();
  endfunction

  function automatic void commit(burst_t burst, logic [1:0] response);
    for (int beat = 0; beat <= int'(burst.len); beat++) begin
      logic [34:0] address;
      logic [255:0] data;
      address = burst.addr[39:5] + 35'(beat);
      data = burst.data[256*beat +: 256];
      if (!burst.strobes[beat] || response != RESP_OKAY)
        continue;
      if (content_check && !sector_valid(data, address))
        bench_error(cycle, $sformatf("fabric: sector %h written with data of sector %h", address, data[34:0]));
      if (sector_valid(data, address) && sector_version(data) < sector_version(read_memory(address)))
        bench_error(cycle, $sformatf("fabric: sector %h written with version %0d over newer %0d", address,
                                     sector_version(data), sector_version(read_memory(address))));
      memory[address] = data;
    end
  endfunction

  function automatic void pair();
    while (waiting.size() != 0 && ahead.size() != 0) begin
      address_t address;
      burst_t burst;
      address = waiting.pop_front();
      burst = ahead.pop_front();
      if (burst.len != address.len)
        bench_error(cycle, $sformatf("fabric: id %0d has awlen %0d but %0d beats came before it", address.id,
                                     address.len, int'(burst.len) + 1));
      burst.id = address.id;
      burst.addr = address.addr;
      burst.stamp = address.stamp;
      burst.len = address.len;
      finish(burst);
    end
  endfunction

  function automatic void finish(burst_t burst);
    longint when;
    when = burst.stamp + longint'(latency);
    if (jitter > 0)
      when += longint'(draw(jitter + 1));
    if (when <= burst.last_edge)
      when = burst.last_edge + 1;
    outstanding[int'(burst.id)].push_back(burst);
    due[int'(burst.id)].push_back(when);
    burst_log.push_back(burst);
  endfunction

  task automatic step();
    // valid and payload held until the handshake, except while the master is in its power-on reset
    if (master_reset_n) begin
      if (aw_held && !(axi_awvalid && aw_payload() == aw_last))
        bench_error(cycle, $sformatf("fabric: AW id %0d at %h changed or dropped before its handshake", aw_last[65:60],
                                     aw_last[59:20]));
      if (w_held && !(axi_wvalid && {axi_wlast, axi_wstrb, axi_wdata} == w_last))
        bench_error(cycle, "fabric: W changed or dropped before its handshake");
    end
    aw_held = master_reset_n && axi_awvalid && !axi_awready;
    aw_last = aw_payload();
    w_held = master_reset_n && axi_wvalid && !axi_wready;
    w_last = {axi_wlast, axi_wstrb, axi_wdata};

    // a reset of the fabric drops everything in flight and answers nothing
    if (in_reset) begin
      forget();
      open_beats = '0;
      b_waiting = 0;
      axi_bvalid <= 0;
      axi_awready <= 1;
      axi_wready <= 1;
      return;
    end

    // write address
    if (axi_awvalid && axi_awready && enabled) begin
      address_t address;
      logic [32:0] line;
      line = axi_awaddr[39:7];
      address.id = axi_awid;
      address.addr = axi_awaddr;
      address.len = axi_awlen;
      address.stamp = cycle;
      if (axi_awsize != 3'd5 || axi_awburst != 2'b01 || axi_awcache != 4'b0011 || axi_awprot != 3'b000)
        bench_error(cycle, $sformatf("fabric: AW attributes size %0d burst %0d cache %h prot %0d", axi_awsize,
                                     axi_awburst, axi_awcache, axi_awprot));
      if (axi_awaddr[4:0] != 0 || axi_awlen > 3 || int'(axi_awaddr[6:5]) + int'(axi_awlen) > 3)
        bench_error(cycle, $sformatf("fabric: burst at %h length %0d leaves its line", axi_awaddr, axi_awlen));
      if (int'(axi_awid) >= entries_total)
        bench_error(cycle, $sformatf("fabric: id %0d beyond %0d entries", axi_awid, entries_total));
      if (owed(int'(axi_awid)) > left_behind[axi_awid])
        bench_error(cycle, $sformatf("fabric: id %0d reused before its response", axi_awid));
      foreach (waiting[i])
        if (waiting[i].id == axi_awid)
          bench_error(cycle, $sformatf("fabric: id %0d reused before its response", axi_awid));
      foreach (outstanding[id])
        for (int i = left_behind[id]; i < outstanding[id].size(); i++)
          if (outstanding[id][i].addr[39:7] == line)
            bench_error(cycle, $sformatf("fabric: second writeback of line %h while id %0d has no response", line,
                                         id));
      foreach (waiting[i])
        if (waiting[i].addr[39:7] == line)
          bench_error(cycle, $sformatf("fabric: second writeback of line %h while id %0d has no response", line,
                                       waiting[i].id));
      waiting.push_back(address);
      address_log.push_back(address);
      pair();
    end

    // write data
    if (axi_wvalid && axi_wready && enabled) begin
      bit known;
      int limit;
      known = waiting.size() > ahead.size();
      limit = known ? int'(waiting[ahead.size()].len) : 3;
      if (axi_wstrb != 32'h0 && axi_wstrb != 32'hffff_ffff)
        bench_error(cycle, $sformatf("fabric: partial WSTRB %h", axi_wstrb));
      open_beats.strobes[open_count] = axi_wstrb[0];
      open_beats.data[256*open_count +: 256] = axi_wdata;
      open_beats.last_edge = cycle;
      if (known ? axi_wlast != (open_count == limit) : !axi_wlast && open_count == limit)
        bench_error(cycle, $sformatf("fabric: WLAST %0d on beat %0d of a burst of %0d", axi_wlast, open_count,
                                     limit + 1));
      if (axi_wlast || open_count == limit) begin
        open_beats.len = 8'(open_count);
        ahead.push_back(open_beats);
        open_beats = '0;
        open_count = 0;
        pair();
      end else begin
        open_count++;
      end
    end

    // write response
    if (axi_bvalid && axi_bready) begin
      response_t item;
      item.stamp = cycle;
      item.id = axi_bid;
      item.response = axi_bresp;
      response_log.push_back(item);
      void'(outstanding[int'(axi_bid)].pop_front());
      void'(due[int'(axi_bid)].pop_front());
      if (outstanding[int'(axi_bid)].size() == 0) begin
        outstanding.delete(int'(axi_bid));
        due.delete(int'(axi_bid));
      end
      if (left_behind[axi_bid] > 0)
        left_behind[axi_bid]--;
      b_waiting = 0;
    end
    if (axi_bvalid && !axi_bready) begin
      b_waiting++;
      if (b_waiting == 64)
        bench_error(cycle, "fabric: response not taken for 64 cycles");
    end
    if (!axi_bvalid || axi_bready) begin
      int chosen;
      longint earliest;
      chosen = -1;
      earliest = 0;
      // only the oldest burst of each ID, because the responses of one ID follow the order of its addresses
      if (!hold_responses)
        foreach (due[id])
          if (due[id][0] <= cycle + 1 && (chosen < 0 || due[id][0] < earliest)) begin
            chosen = id;
            earliest = due[id][0];
          end
      if (chosen >= 0) begin
        logic [1:0] response;
        logic [32:0] line;
        response = RESP_OKAY;
        line = outstanding[chosen][0].addr[39:7];
        if (error_plan.exists(line)) begin
          response = error_plan[line];
          error_plan.delete(line);
        end
        commit(outstanding[chosen][0], response);
        due[chosen][0] = 64'h7fff_ffff_ffff_ffff;
        axi_bvalid <= 1;
        axi_bid <= 6'(chosen);
        axi_bresp <= response;
      end else begin
        axi_bvalid <= 0;
      end
    end

    // backpressure
    if (aw_stall > 0)
      aw_stall--;
    else if (aw_stall_percent > 0 && draw(100) < aw_stall_percent)
      aw_stall = 1 + draw(6);
    if (w_stall > 0)
      w_stall--;
    else if (w_stall_percent > 0 && draw(100) < w_stall_percent)
      w_stall = 1 + draw(6);
    axi_awready <= aw_stall == 0 && (!aw_waits_for_w || data_ahead());
    if (w_ready_one_in > 0)
      axi_wready <= draw(w_ready_one_in) == 0;
    else
      axi_wready <= w_stall == 0;
  endtask

  always @(posedge clk)
    step();

endmodule
