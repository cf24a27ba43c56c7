module scc_regs #(
  parameter int TRACKER_ENTRIES = 32
) (
  input  logic        pclk,
  input  logic        apb_reset,
  input  logic        apb_reset_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        core_rst,
  input  logic        core_drain,
  input  logic        scan_en,
  output logic        ctrl_parity_en,
  output logic        ctrl_ecc_en,
  output logic [5:0]  ctrl_wb_limit,

  input  logic        fence_busy,
  input  logic        fence_release,
  input  logic [1:0]  fence_scope,
  input  logic        walk_active,
  input  logic        clearing,
  input  logic [5:0]  tracker_used,

  input  logic        ev_lookup,
  input  logic        ev_hit,
  input  logic        ev_retry,
  input  logic        ev_parity,
  input  logic        ev_reserved_op,
  input  logic        ev_writeback,
  input  logic        ev_write_error,
  input  logic [39:0] write_error_address,
  input  logic [5:0]  write_error_id,
  input  logic [1:0]  write_error_resp,
  input  logic [1:0]  write_error_scope,
  input  logic        ev_ecc_corrected,
  input  logic        ev_ecc_uncorrected,
  input  logic [39:0] ecc_error_address,
  input  logic [1:0]  ecc_error_scope,
  input  logic        ev_fence_done
);

  localparam logic [31:0] ID_VALUE = 32'h5343_4301;

  localparam logic [4:0] ID = 5'd0;
  localparam logic [4:0] CTRL = 5'd1;
  localparam logic [4:0] STATUS = 5'd2;
  localparam logic [4:0] ERR_STATUS = 5'd3;
  localparam logic [4:0] ERR_ADDR_LO = 5'd4;
  localparam logic [4:0] ERR_ADDR_HI = 5'd5;
  localparam logic [4:0] ERR_INFO = 5'd6;
  localparam logic [4:0] FIRST_COUNTER = 5'd8;
  localparam logic [4:0] LAST_COUNTER = 5'd16;
  localparam int COUNTERS = 9;

  logic        select_q;
  logic        enable_q;
  logic        write_q;
  logic [11:0] address_q;
  logic [4:0]  wdata_q;
  logic [5:0]  limit_wdata_q;
  logic        setup;
  logic        mapped;
  logic        pending;
  logic        unmapped;
  logic        request;
  logic        answer;
  logic [4:0]  hold_index;
  logic        hold_write;
  logic [4:0]  hold_wdata;
  logic [5:0]  hold_limit;
  logic        prdata_clk;
  logic        acknowledge_sync;

  logic        request_sync;
  logic        apb_running;
  logic        acknowledge;
  logic        access;
  logic        replay;
  logic        write;
  logic [31:0] read_value;
  logic [31:0] read_data;
  logic        read_clk;

  logic [4:0]  err_status;
  logic [4:0]  err_set;
  logic        log_enable;
  logic        log_clk;
  logic [39:0] log_address;
  logic        log_kind;
  logic [1:0]  log_scope;
  logic [5:0]  log_id;
  logic [1:0]  log_resp;

  logic [31:0] counter_value [COUNTERS];
  logic        counter_event [COUNTERS];

  // apb pins
  always_ff @(posedge pclk) begin
    select_q <= apb_psel;
    enable_q <= apb_penable;
    write_q <= apb_pwrite;
    address_q <= apb_paddr;
    wdata_q <= apb_pwdata[4:0];
    limit_wdata_q <= apb_pwdata[13:8];
  end

  assign setup = select_q && !enable_q;
  assign mapped = address_q[11:7] == 5'd0 && address_q[1:0] == 2'd0 && address_q[6:2] <= LAST_COUNTER
    && address_q[6:2] != 5'd7;

  // apb side of the handshake
  // a new request waits until the clk side has dropped the acknowledge of the last one,
  // which can still be up after an APB reset
  // The hold registers have no reset. After an APB reset the clk side may still carry
  // out the write from them, so they must keep it whole until the request has dropped.
  always_ff @(posedge pclk) begin
    if (setup && !pending) begin
      hold_index <= address_q[6:2];
      hold_write <= write_q;
      hold_wdata <= wdata_q[4:0];
      hold_limit <= limit_wdata_q;
      unmapped <= !mapped;
    end
  end

  assign answer = pending && (unmapped || (request && acknowledge_sync));

  // the request is held to the completion edge, so that a core reset that ends before the
  // completion still finds it up and applies the write again
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      pending <= 1'b0;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end
    else begin
      apb_pready <= answer;
      apb_pslverr <= answer && unmapped;
      if (setup && !pending)
        pending <= 1'b1;
      else if (answer)
        pending <= 1'b0;
      if (apb_pready)
        request <= 1'b0;
      else if (pending && !unmapped && !acknowledge_sync)
        request <= 1'b1;
    end
  end

  scc_clock_gate prdata_gate (
    .clk(pclk),
    .enable(answer),
    .test_enable(scan_en),
    .gated_clk(prdata_clk)
  );

  always_ff @(posedge prdata_clk) begin
    apb_prdata <= unmapped ? 32'd0 : read_data;
  end

  scc_sync request_sync_stage (
    .clk(clk),
    .clear_n(1'b1),
    .data_in(request),
    .data_out(request_sync)
  );

  scc_sync acknowledge_sync_stage (
    .clk(pclk),
    .clear_n(1'b1),
    .data_in(acknowledge),
    .data_out(acknowledge_sync)
  );

  // The request and hold flops hold random values after power-on until the first pclk edge
  // in reset, which can come after the core has left the power-on reset. The clk side
  // therefore neither carries out nor replays an access until the APB reset has ended.
  scc_sync apb_running_sync_stage (
    .clk(clk),
    .clear_n(1'b1),
    .data_in(apb_reset_n),
    .data_out(apb_running)
  );

  // clk side of the handshake
  // the hold registers are read here without synchronizers, because they are stable from
  // the rise of the request until it has dropped. an access waits while the core reset runs.
  // the acknowledge is kept through a core reset, so an access is carried out once for
  // each request. a write whose request is still up when the core reset ends is applied
  // again in the next cycle, because the reset has undone it.
  assign access = request_sync && !acknowledge && !core_drain && apb_running;
  assign write = (access && hold_write) || replay;

  always_ff @(posedge clk) begin
    if (access)
      acknowledge <= 1'b1;
    else if (!request_sync)
      acknowledge <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (core_rst)
      replay <= request_sync && acknowledge && hold_write && apb_running;
    else
      replay <= 1'b0;
  end

  always_comb begin
    read_value = 32'd0;
    case (hold_index)
      ID: read_value = ID_VALUE;
      CTRL: read_value = {18'd0, ctrl_wb_limit, 6'd0, ctrl_ecc_en, ctrl_parity_en};
      STATUS: read_value = {10'd0, 6'(TRACKER_ENTRIES), 2'd0, tracker_used, 2'd0, clearing, walk_active,
        fence_scope, fence_release, fence_busy};
      ERR_STATUS: read_value = {27'd0, err_status};
      ERR_ADDR_LO: read_value = log_address[31:0];
      ERR_ADDR_HI: read_value = {24'd0, log_address[39:32]};
      ERR_INFO: read_value = {14'd0, log_resp, 2'd0, log_id, 2'd0, log_scope, 3'd0, log_kind};
      default: begin
        for (int counter = 0; counter < COUNTERS; counter++)
          if (hold_index == FIRST_COUNTER + 5'(counter))
            read_value = counter_value[counter];
      end
    endcase
  end

  scc_clock_gate read_gate (
    .clk(clk),
    .enable(access),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

  // control
  always_ff @(posedge clk) begin
    if (core_rst) begin
      ctrl_parity_en <= 1'b1;
      ctrl_ecc_en <= 1'b1;
      ctrl_wb_limit <= 6'd0;
    end
    else if (write && hold_index == CTRL) begin
      ctrl_parity_en <= hold_wdata[0];
      ctrl_ecc_en <= hold_wdata[1];
      ctrl_wb_limit <= hold_limit;
    end
  end

  // error status and log
  // an event sets its bit even in the cycle of a write that clears it
  assign err_set = {ev_reserved_op, ev_write_error, ev_parity, ev_ecc_uncorrected, ev_ecc_corrected};

  always_ff @(posedge clk) begin
    if (core_rst)
      err_status <= 5'd0;
    else if (write && hold_index == ERR_STATUS)
      err_status <= (err_status & ~hold_wdata[4:0]) | err_set;
    else
      err_status <= err_status | err_set;
  end

  // a write response error wins over an ecc error logged in the same cycle
  assign log_enable = core_rst || ev_write_error || ev_ecc_uncorrected;

  scc_clock_gate log_gate (
    .clk(clk),
    .enable(log_enable),
    .test_enable(scan_en),
    .gated_clk(log_clk)
  );

  always_ff @(posedge log_clk) begin
    if (core_rst) begin
      log_address <= 40'd0;
      log_kind <= 1'b0;
      log_scope <= 2'd0;
      log_id <= 6'd0;
      log_resp <= 2'd0;
    end
    else if (ev_write_error) begin
      log_address <= write_error_address;
      log_kind <= 1'b1;
      log_scope <= write_error_scope;
      log_id <= write_error_id;
      log_resp <= write_error_resp;
    end
    else begin
      log_address <= ecc_error_address;
      log_kind <= 1'b0;
      log_scope <= ecc_error_scope;
      log_id <= 6'd0;
      log_resp <= 2'd0;
    end
  end

  // event counters
  assign counter_event[0] = ev_ecc_corrected;
  assign counter_event[1] = ev_ecc_uncorrected;
  assign counter_event[2] = ev_write_error;
  assign counter_event[3] = ev_parity;
  assign counter_event[4] = ev_lookup;
  assign counter_event[5] = ev_hit;
  assign counter_event[6] = ev_retry;
  assign counter_event[7] = ev_writeback;
  assign counter_event[8] = ev_fence_done;

  // a write clears the counter and drops an event of the same cycle
  for (genvar counter = 0; counter < COUNTERS; counter++) begin : counters
    logic        clear;
    logic        counter_clk;
    logic [31:0] value;

    assign clear = core_rst || (write && hold_index == FIRST_COUNTER + 5'(counter));

    scc_clock_gate gate (
      .clk(clk),
      .enable(clear || counter_event[counter]),
      .test_enable(scan_en),
      .gated_clk(counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (clear)
        value <= 32'd0;
      else
        value <= value + 32'd1;
    end

    assign counter_value[counter] = value;
  end

  // checks
  // A read is carried out once for each request, and its data is steady for a clk period
  // before the pclk edge that takes it into apb_prdata, as the crossing's waiver assumes.
  logic read_loaded;
  logic read_served;

  always_ff @(posedge clk) begin
    read_loaded <= access && !hold_write;
    if (!request_sync)
      read_served <= 1'b0;
    else if (access)
      read_served <= 1'b1;
  end

  read_once: assert property (@(posedge clk) disable iff (scc.power_on_reset)
    !(access && !hold_write && read_served));
  read_steady: assert property (@(posedge pclk) disable iff (scc.power_on_reset)
    !(answer && !unmapped && !hold_write && read_loaded));

endmodule
