module scc #(
  parameter int TRACKER_ENTRIES = 48
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         por_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,

  input  logic         xbar_req_valid,
  output logic         xbar_req_ready,
  input  logic [39:0]  xbar_req_addr,
  input  logic [2:0]   xbar_req_op,
  input  logic [3:0]   xbar_req_sector,
  input  logic [1:0]   xbar_req_scope,

  output logic         bank_lk_valid,
  output logic         bank_lk_hit,
  output logic         bank_lk_retry,
  output logic [7:0]   bank_lk_set,
  output logic [2:0]   bank_lk_way,
  output logic         bank_wb_valid,
  output logic [7:0]   bank_wb_set,
  output logic [2:0]   bank_wb_way,
  output logic [1:0]   bank_wb_sector,
  input  logic         bank_ret_valid,
  input  logic [287:0] bank_ret_data,

  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [5:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [5:0]   axi_bid,
  input  logic [1:0]   axi_bresp,

  input  logic         fence_req_valid,
  output logic         fence_req_ready,
  input  logic         fence_req_release,
  input  logic [1:0]   fence_req_scope,
  output logic         fence_done_valid,
  input  logic         fence_done_ready,
  output logic         fence_done_release,
  output logic [1:0]   fence_done_scope,
  output logic         fence_done_error,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  logic        core_reset_n;
  logic        power_on_reset_n;
  logic        apb_reset_n;
  logic        reset_request;
  logic        power_on_reset;
  logic        apb_reset;
  logic        core_rst;
  logic        core_drain;
  logic [10:0] drain_cycles;
  logic        drain_progress;
  logic        drain_finished;
  logic        response_ready;
  logic        request_ready;
  logic        fence_ready;
  logic        address_valid;
  logic        data_valid;

  logic        ctrl_parity_en;
  logic        ctrl_ecc_en;
  logic [5:0]  ctrl_wb_limit;

  logic        match_valid;
  logic [7:0]  match_set;
  logic [24:0] match_tag;
  logic        match_line;
  logic [7:0]  match_ways;
  logic        free_valid;
  logic [5:0]  free_index;
  logic        free_many;
  logic        alloc_valid;
  logic [5:0]  alloc_index;
  logic [32:0] alloc_line;
  logic [2:0]  alloc_way;
  logic [3:0]  alloc_mask;
  logic [1:0]  alloc_scope;
  logic        alloc_epoch;
  logic [3:0]  scope_epoch;

  logic        walk_op_valid;
  logic [7:0]  walk_op_set;
  logic [7:0]  walk_op_ways;
  logic        walk_op_release;
  logic [1:0]  walk_op_scope;
  logic        walk_op_taken;
  logic        walk_result_valid;
  logic [7:0]  walk_result_set;
  logic [7:0]  walk_result_ways;
  logic        clearing;
  logic [6:0]  clear_index;
  logic        state_write_valid;
  logic [7:0]  state_write_set;
  logic [63:0] state_write_data;
  logic        walk_start;
  logic        walk_release;
  logic [1:0]  walk_scope;
  logic        walk_done;
  logic        walk_active;

  logic        burst_valid;
  logic        burst_ready;
  logic [32:0] burst_line;
  logic [2:0]  burst_way;
  logic [3:0]  burst_mask;
  logic [1:0]  burst_scope;
  logic        burst_epoch;
  logic        b_valid;
  logic [1:0]  b_scope;
  logic        b_epoch;
  logic        b_error;
  logic        ecc_error_valid;
  logic [1:0]  ecc_error_scope;
  logic        ecc_error_epoch;
  logic [39:0] ecc_error_address;
  logic        tracker_idle;
  logic        wb_idle;
  logic [5:0]  tracker_used;

  logic        ev_lookup;
  logic        ev_hit;
  logic        ev_retry;
  logic        ev_parity;
  logic        ev_reserved_op;
  logic        ev_writeback;
  logic        ev_write_error;
  logic [39:0] write_error_address;
  logic [5:0]  write_error_id;
  logic [1:0]  write_error_resp;
  logic        ev_ecc_corrected;
  logic        ev_fence_done;
  logic        fence_busy;

  // reset synchronizers
  scc_sync core_reset_sync (
    .clk(clk),
    .clear_n(1'b1),
    .data_in(rst_n),
    .data_out(core_reset_n)
  );

  // the APB synchronizer is cleared by presetn as well, so that at power-on the pclk side is
  // in reset before its first clock edge and the clk side waits for it
  scc_sync #(
    .CLEARED(1'b1)
  ) apb_reset_sync (
    .clk(pclk),
    .clear_n(presetn),
    .data_in(1'b1),
    .data_out(apb_reset_n)
  );

  // the power-on synchronizer is cleared by por_n itself, so its output is known before the first clock edge
  scc_sync #(
    .CLEARED(1'b1)
  ) power_on_reset_sync (
    .clk(clk),
    .clear_n(por_n),
    .data_in(1'b1),
    .data_out(power_on_reset_n)
  );

  assign reset_request = !(scan_mode ? rst_n : core_reset_n);
  assign power_on_reset = !(scan_mode ? por_n : power_on_reset_n);
  assign apb_reset = !(scan_mode ? presetn : apb_reset_n);

  // core reset drain
  // the ports close first and every burst already announced on AW finishes before the
  // core flops are reset, because the fabric keeps its state over a core reset. the
  // timeout covers a drain that stalls. a power-on reset skips the drain.
  assign drain_finished = (tracker_idle && wb_idle) || drain_cycles[10];

  always_ff @(posedge clk) begin
    if (power_on_reset) begin
      core_rst <= 1'b1;
      core_drain <= 1'b1;
      response_ready <= 1'b0;
    end
    else if (core_rst) begin
      core_rst <= reset_request;
      core_drain <= reset_request;
      response_ready <= !reset_request;
    end
    else begin
      core_rst <= core_drain && drain_finished;
      core_drain <= core_drain || reset_request;
      response_ready <= !(core_drain && drain_finished);
    end
  end

  // drain timeout
  // the count restarts after every AW, W or B handshake, so that a slow fabric that still
  // moves finishes its bursts. the handshakes are registered to keep the fabric inputs
  // off the counter.
  always_ff @(posedge clk) begin
    drain_progress <= (axi_awvalid && axi_awready) || (axi_wvalid && axi_wready) || (axi_bvalid && axi_bready);
  end

  always_ff @(posedge clk) begin
    if (power_on_reset || drain_progress) begin
      drain_cycles <= 11'd0;
    end
    else if (reset_request || core_drain) begin
      if (!drain_cycles[10])
        drain_cycles <= drain_cycles + 1'b1;
    end
    else begin
      drain_cycles <= 11'd0;
    end
  end

  // units
  scc_lookup lookup (
    .clk(clk),
    .core_rst(core_rst),
    .core_drain(core_drain),
    .scan_en(scan_en),
    .ctrl_parity_en(ctrl_parity_en),
    .xbar_req_valid(xbar_req_valid),
    .xbar_req_ready(request_ready),
    .xbar_req_addr(xbar_req_addr[39:7]),
    .xbar_req_op(xbar_req_op),
    .xbar_req_sector(xbar_req_sector),
    .xbar_req_scope(xbar_req_scope),
    .bank_lk_valid(bank_lk_valid),
    .bank_lk_hit(bank_lk_hit),
    .bank_lk_retry(bank_lk_retry),
    .bank_lk_set(bank_lk_set),
    .bank_lk_way(bank_lk_way),
    .match_valid(match_valid),
    .match_set(match_set),
    .match_tag(match_tag),
    .match_line(match_line),
    .match_ways(match_ways),
    .free_valid(free_valid),
    .free_index(free_index),
    .free_many(free_many),
    .alloc_valid(alloc_valid),
    .alloc_index(alloc_index),
    .alloc_line(alloc_line),
    .alloc_way(alloc_way),
    .alloc_mask(alloc_mask),
    .alloc_scope(alloc_scope),
    .alloc_epoch(alloc_epoch),
    .scope_epoch(scope_epoch),
    .walk_op_valid(walk_op_valid),
    .walk_op_set(walk_op_set),
    .walk_op_ways(walk_op_ways),
    .walk_op_release(walk_op_release),
    .walk_op_scope(walk_op_scope),
    .walk_op_taken(walk_op_taken),
    .walk_result_valid(walk_result_valid),
    .walk_result_set(walk_result_set),
    .walk_result_ways(walk_result_ways),
    .clearing(clearing),
    .clear_index(clear_index),
    .state_write_valid(state_write_valid),
    .state_write_set(state_write_set),
    .state_write_data(state_write_data),
    .ev_lookup(ev_lookup),
    .ev_hit(ev_hit),
    .ev_retry(ev_retry),
    .ev_parity(ev_parity),
    .ev_reserved_op(ev_reserved_op)
  );

  scc_walker walker (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .walk_start(walk_start),
    .walk_release(walk_release),
    .walk_scope(walk_scope),
    .walk_done(walk_done),
    .walk_active(walk_active),
    .clearing(clearing),
    .clear_index(clear_index),
    .walk_op_valid(walk_op_valid),
    .walk_op_set(walk_op_set),
    .walk_op_ways(walk_op_ways),
    .walk_op_release(walk_op_release),
    .walk_op_scope(walk_op_scope),
    .walk_op_taken(walk_op_taken),
    .walk_result_valid(walk_result_valid),
    .walk_result_set(walk_result_set),
    .walk_result_ways(walk_result_ways),
    .state_write_valid(state_write_valid),
    .state_write_set(state_write_set),
    .state_write_data(state_write_data)
  );

  scc_tracker #(
    .TRACKER_ENTRIES(TRACKER_ENTRIES)
  ) tracker (
    .clk(clk),
    .core_rst(core_rst),
    .core_drain(core_drain),
    .scan_en(scan_en),
    .wb_limit(ctrl_wb_limit),
    .match_valid(match_valid),
    .match_set(match_set),
    .match_tag(match_tag),
    .match_line(match_line),
    .match_ways(match_ways),
    .free_valid(free_valid),
    .free_index(free_index),
    .free_many(free_many),
    .alloc_valid(alloc_valid),
    .alloc_index(alloc_index),
    .alloc_line(alloc_line),
    .alloc_way(alloc_way),
    .alloc_mask(alloc_mask),
    .alloc_scope(alloc_scope),
    .alloc_epoch(alloc_epoch),
    .axi_awvalid(address_valid),
    .axi_awready(axi_awready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_bvalid(axi_bvalid),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .burst_valid(burst_valid),
    .burst_ready(burst_ready),
    .burst_line(burst_line),
    .burst_way(burst_way),
    .burst_mask(burst_mask),
    .burst_scope(burst_scope),
    .burst_epoch(burst_epoch),
    .b_valid(b_valid),
    .b_scope(b_scope),
    .b_epoch(b_epoch),
    .b_error(b_error),
    .ev_writeback(ev_writeback),
    .ev_write_error(ev_write_error),
    .write_error_address(write_error_address),
    .write_error_id(write_error_id),
    .write_error_resp(write_error_resp),
    .tracker_used(tracker_used),
    .tracker_idle(tracker_idle)
  );

  scc_wb_data wb_data (
    .clk(clk),
    .core_rst(core_rst),
    .core_drain(core_drain),
    .scan_en(scan_en),
    .ctrl_ecc_en(ctrl_ecc_en),
    .burst_valid(burst_valid),
    .burst_ready(burst_ready),
    .burst_line(burst_line),
    .burst_way(burst_way),
    .burst_mask(burst_mask),
    .burst_scope(burst_scope),
    .burst_epoch(burst_epoch),
    .bank_wb_valid(bank_wb_valid),
    .bank_wb_set(bank_wb_set),
    .bank_wb_way(bank_wb_way),
    .bank_wb_sector(bank_wb_sector),
    .bank_ret_valid(bank_ret_valid),
    .bank_ret_data(bank_ret_data),
    .axi_wvalid(data_valid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .ev_ecc_corrected(ev_ecc_corrected),
    .ecc_error_valid(ecc_error_valid),
    .ecc_error_scope(ecc_error_scope),
    .ecc_error_epoch(ecc_error_epoch),
    .ecc_error_address(ecc_error_address),
    .wb_idle(wb_idle)
  );

  scc_fence #(
    .TRACKER_ENTRIES(TRACKER_ENTRIES)
  ) fence (
    .clk(clk),
    .core_rst(core_rst),
    .core_drain(core_drain),
    .clearing(clearing),
    .fence_req_valid(fence_req_valid),
    .fence_req_ready(fence_ready),
    .fence_req_release(fence_req_release),
    .fence_req_scope(fence_req_scope),
    .fence_done_valid(fence_done_valid),
    .fence_done_ready(fence_done_ready),
    .fence_done_release(fence_done_release),
    .fence_done_scope(fence_done_scope),
    .fence_done_error(fence_done_error),
    .alloc_valid(alloc_valid),
    .alloc_scope(alloc_scope),
    .alloc_epoch(alloc_epoch),
    .b_valid(b_valid),
    .b_scope(b_scope),
    .b_epoch(b_epoch),
    .b_error(b_error),
    .ecc_error_valid(ecc_error_valid),
    .ecc_error_scope(ecc_error_scope),
    .ecc_error_epoch(ecc_error_epoch),
    .scope_epoch(scope_epoch),
    .walk_start(walk_start),
    .walk_release(walk_release),
    .walk_scope(walk_scope),
    .walk_done(walk_done),
    .ev_fence_done(ev_fence_done),
    .fence_busy(fence_busy)
  );

  scc_regs #(
    .TRACKER_ENTRIES(TRACKER_ENTRIES)
  ) regs (
    .pclk(pclk),
    .apb_reset(apb_reset),
    .apb_reset_n(apb_reset_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .clk(clk),
    .core_rst(core_rst),
    .core_drain(core_drain),
    .scan_en(scan_en),
    .ctrl_parity_en(ctrl_parity_en),
    .ctrl_ecc_en(ctrl_ecc_en),
    .ctrl_wb_limit(ctrl_wb_limit),
    .fence_busy(fence_busy),
    .fence_release(fence_done_release),
    .fence_scope(fence_done_scope),
    .walk_active(walk_active),
    .clearing(clearing),
    .tracker_used(tracker_used),
    .ev_lookup(ev_lookup),
    .ev_hit(ev_hit),
    .ev_retry(ev_retry),
    .ev_parity(ev_parity),
    .ev_reserved_op(ev_reserved_op),
    .ev_writeback(ev_writeback),
    .ev_write_error(ev_write_error),
    .write_error_address(write_error_address),
    .write_error_id(write_error_id),
    .write_error_resp(write_error_resp),
    .write_error_scope(b_scope),
    .ev_ecc_corrected(ev_ecc_corrected),
    .ev_ecc_uncorrected(ecc_error_valid),
    .ecc_error_address(ecc_error_address),
    .ecc_error_scope(ecc_error_scope),
    .ev_fence_done(ev_fence_done)
  );

  // handshakes held off during a power-on reset
  // the valid outputs and the ready outputs are gated by the power-on reset itself,
  // because the flops behind them hold unknown values until the first clock edge
  assign axi_awvalid = address_valid && !power_on_reset;
  assign axi_wvalid = data_valid && !power_on_reset;
  assign axi_bready = response_ready && !power_on_reset;
  assign xbar_req_ready = request_ready && !power_on_reset;
  assign fence_req_ready = fence_ready && !power_on_reset;

  // fixed attributes of 32-byte INCR bursts
  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'b01;
  assign axi_awcache = 4'b0011;
  assign axi_awprot = 3'b000;

  // chains are stitched after placement
  assign scan_out = 12'd0;

endmodule
