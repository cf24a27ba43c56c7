`timescale 1ns / 1ps

module fourstate_tb;

  localparam logic [31:0] ID_VALUE = 32'h5343_4301;
  localparam logic [39:0] READ_ADDRESS = 40'h12_3456_7880;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         por_n;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;

  logic         xbar_req_valid = 1'b0;
  logic         xbar_req_ready;
  logic [39:0]  xbar_req_addr = '0;
  logic [2:0]   xbar_req_op = '0;
  logic [3:0]   xbar_req_sector = '0;
  logic [1:0]   xbar_req_scope = '0;

  logic         bank_lk_valid;
  logic         bank_lk_hit;
  logic         bank_lk_retry;
  logic [7:0]   bank_lk_set;
  logic [2:0]   bank_lk_way;
  logic         bank_wb_valid;
  logic [7:0]   bank_wb_set;
  logic [2:0]   bank_wb_way;
  logic [1:0]   bank_wb_sector;
  logic         bank_ret_valid = 1'b0;
  logic [287:0] bank_ret_data = '0;

  logic         axi_awvalid;
  logic         axi_awready = 1'b1;
  logic [5:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic         axi_wvalid;
  logic         axi_wready = 1'b1;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid = 1'b0;
  logic         axi_bready;
  logic [5:0]   axi_bid = '0;
  logic [1:0]   axi_bresp = '0;

  logic         fence_req_valid = 1'b0;
  logic         fence_req_ready;
  logic         fence_req_release = 1'b0;
  logic [1:0]   fence_req_scope = '0;
  logic         fence_done_valid;
  logic         fence_done_ready = 1'b1;
  logic         fence_done_release;
  logic [1:0]   fence_done_scope;
  logic         fence_done_error;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  scc dut (.*);

  // clocks
  always #0.5555 clk = !clk;
  always #5.0 pclk = !pclk;

  int cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // control outputs, known in every cycle of the window
  localparam int CORE_CONTROLS = 11;
  string core_names [CORE_CONTROLS] = '{"xbar_req_ready", "bank_lk_valid", "bank_lk_hit", "bank_lk_retry",
    "bank_wb_valid", "axi_awvalid", "axi_wvalid", "axi_wlast", "axi_bready", "fence_req_ready",
    "fence_done_valid"};
  logic [CORE_CONTROLS-1:0] core_controls;
  assign core_controls = {xbar_req_ready, bank_lk_valid, bank_lk_hit, bank_lk_retry, bank_wb_valid, axi_awvalid,
    axi_wvalid, axi_wlast, axi_bready, fence_req_ready, fence_done_valid};

  localparam int APB_CONTROLS = 2;
  string apb_names [APB_CONTROLS] = '{"apb_pready", "apb_pslverr"};
  logic [APB_CONTROLS-1:0] apb_controls;
  assign apb_controls = {apb_pready, apb_pslverr};

  // handshakes that must be 0 while por_n is low, whatever the state of the flops
  localparam int HANDSHAKES = 5;
  string handshake_names [HANDSHAKES] = '{"axi_awvalid", "axi_wvalid", "axi_bready", "xbar_req_ready",
    "fence_req_ready"};
  logic [HANDSHAKES-1:0] handshakes;
  assign handshakes = {axi_awvalid, axi_wvalid, axi_bready, xbar_req_ready, fence_req_ready};

  bit core_checking = 0;
  bit apb_checking = 0;
  int unknown_cycles = 0;
  int handshake_samples = 0;
  int held_samples = 0;
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("cycle %0d: %s", cycle, message);
  endtask

  always @(negedge clk) begin
    if ((core_checking && $isunknown(core_controls)) || (apb_checking && $isunknown(apb_controls))) begin
      unknown_cycles++;
      if (unknown_cycles <= 5) begin
        for (int index = 0; index < CORE_CONTROLS; index++)
          if (core_checking && core_controls[CORE_CONTROLS-1-index] !== 1'b0
              && core_controls[CORE_CONTROLS-1-index] !== 1'b1)
            $display("cycle %0d: %s is %b", cycle, core_names[index], core_controls[CORE_CONTROLS-1-index]);
        for (int index = 0; index < APB_CONTROLS; index++)
          if (apb_checking && apb_controls[APB_CONTROLS-1-index] !== 1'b0
              && apb_controls[APB_CONTROLS-1-index] !== 1'b1)
            $display("cycle %0d: %s is %b", cycle, apb_names[index], apb_controls[APB_CONTROLS-1-index]);
      end
    end
  end

  // sampled ten times per clk cycle, from the first instant
  initial begin
    #0.01;
    forever begin
      if (!por_n) begin
        held_samples++;
        if (handshakes !== '0) begin
          handshake_samples++;
          if (handshake_samples <= 5)
            for (int index = 0; index < HANDSHAKES; index++)
              if (handshakes[HANDSHAKES-1-index] !== 1'b0)
                $display("%0t: %s is %b while por_n is low", $realtime, handshake_names[index],
                  handshakes[HANDSHAKES-1-index]);
        end
      end
      #0.1111;
    end
  end

  // reset
  // Every reset is asserted from time 0, when every flop and macro word is unknown. por_n
  // rises first, and rst_n a few cycles later, so the core reset starts as a drain from the
  // idle state that the power-on reset left. The core controls are checked from the rise
  // of por_n, the APB controls from the rise of presetn.
  int power_on_cycles = 4;
  int core_reset_cycles = 4;
  int window_start = -1;
  int power_on_end;
  int ready_cycle = -1;

  initial begin
    // driven at time 0 rather than initialized, so that the simulator sees the falling edge
    // that a level-sensitive clear responds to in silicon
    void'($value$plusargs("power_on_cycles=%d", power_on_cycles));
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("window_start=%d", window_start));
    por_n <= power_on_cycles == 0;

    fork
      begin
        repeat (power_on_cycles) @(posedge clk);
        @(negedge clk);
        por_n = 1'b1;
        power_on_end = cycle;
        repeat (core_reset_cycles) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
      end
      begin
        if (window_start < 0) begin
          wait (por_n);
        end
        else begin
          wait (cycle >= window_start);
          @(negedge clk);
        end
        core_checking = 1;
      end
    join

    if (window_start >= 0)
      apb_checking = 1;
    else
      fork
        wait (presetn) apb_checking = 1;
      join_none
    if (xbar_req_ready !== 1'b0)
      fail($sformatf("xbar_req_ready is %b at the start of the window", xbar_req_ready));
    run_read();
    run_apb_read();
    repeat (50) @(negedge clk);

    if (held_samples == 0 && power_on_cycles > 0)
      fail("por_n was never sampled low");
    $display("%0d samples with por_n low, %0d with a handshake output not 0", held_samples, handshake_samples);
    if (ready_cycle >= 0)
      $display("xbar_req_ready rose %0d cycles after por_n", ready_cycle - power_on_end);
    $display("%0d cycles with an unknown control output, %0d errors, window to cycle %0d",
      unknown_cycles, errors, cycle);
    if (unknown_cycles == 0 && handshake_samples == 0 && errors == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL");
    $finish;
  end

  // crossbar read of an empty cache, a miss
  task automatic run_read();
    int accepted;

    fork
      wait (xbar_req_ready === 1'b1);
      repeat (400) @(posedge clk);
    join_any
    disable fork;
    if (xbar_req_ready !== 1'b1) begin
      fail("xbar_req_ready did not rise");
      return;
    end
    ready_cycle = cycle;

    @(negedge clk);
    xbar_req_valid = 1'b1;
    xbar_req_addr = READ_ADDRESS;
    xbar_req_op = 3'd0;
    xbar_req_sector = 4'b0001;
    do
      @(posedge clk);
    while (xbar_req_ready !== 1'b1);
    accepted = cycle;
    @(negedge clk);
    xbar_req_valid = 1'b0;

    do
      @(posedge clk);
    while (bank_lk_valid !== 1'b1 && cycle < accepted + 8);
    if (bank_lk_valid !== 1'b1)
      fail("no lookup result");
    else if (cycle != accepted + 4)
      fail($sformatf("lookup result %0d edges after acceptance", cycle - accepted));
    else if ({bank_lk_hit, bank_lk_retry, bank_lk_set, bank_lk_way} !== {1'b0, 1'b0, READ_ADDRESS[14:7], 3'd0})
      fail($sformatf("lookup result hit %b retry %b set %h way %h", bank_lk_hit, bank_lk_retry, bank_lk_set,
        bank_lk_way));
  endtask

  // apb read of ID
  task automatic run_apb_read();
    int waited = 0;

    @(negedge pclk);
    apb_psel = 1'b1;
    apb_paddr = 12'h000;
    apb_pwrite = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end
    while (apb_pready !== 1'b1 && waited < 50);
    if (apb_pready !== 1'b1)
      fail("APB read of ID did not complete");
    else if (apb_prdata !== ID_VALUE || apb_pslverr !== 1'b0)
      fail($sformatf("APB read of ID gave %h, pslverr %b", apb_prdata, apb_pslverr));
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // watchdog
  initial begin
    #20us;
    $display("watchdog at cycle %0d", cycle);
    $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
