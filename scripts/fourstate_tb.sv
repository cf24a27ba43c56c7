`timescale 1ns / 1ps

module fourstate_tb;

  localparam logic [31:0] ID_VALUE = 32'h5343_4301;
  localparam logic [39:0] READ_ADDRESS = 40'h12_3456_7880;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         pclk = 1'b0;
  logic         presetn = 1'b1;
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
  localparam int CONTROLS = 13;
  string control_names [CONTROLS] = '{"xbar_req_ready", "bank_lk_valid", "bank_lk_hit", "bank_lk_retry",
    "bank_wb_valid", "axi_awvalid", "axi_wvalid", "axi_wlast", "axi_bready", "fence_req_ready",
    "fence_done_valid", "apb_pready", "apb_pslverr"};
  logic [CONTROLS-1:0] controls;
  assign controls = {xbar_req_ready, bank_lk_valid, bank_lk_hit, bank_lk_retry, bank_wb_valid, axi_awvalid,
    axi_wvalid, axi_wlast, axi_bready, fence_req_ready, fence_done_valid, apb_pready, apb_pslverr};

  bit checking = 0;
  int unknown_cycles = 0;
  int errors = 0;

  always @(negedge clk) begin
    if (checking && $isunknown(controls)) begin
      unknown_cycles++;
      if (unknown_cycles <= 5)
        for (int index = 0; index < CONTROLS; index++)
          if (controls[CONTROLS-1-index] !== 1'b0 && controls[CONTROLS-1-index] !== 1'b1)
            $display("cycle %0d: %s is %b", cycle, control_names[index], controls[CONTROLS-1-index]);
    end
  end

  task automatic fail(input string message);
    errors++;
    $display("cycle %0d: %s", cycle, message);
  endtask

  // reset
  // Both resets are high for a few cycles first, because the drain timeout of the core
  // reset is cleared only while the synchronized reset is high. From an unknown state the
  // core reset acts when the 1,024-cycle timeout runs out, so the window opens 1,040
  // cycles after rst_n falls.
  int window_start = 1040;
  int reset_cycle;

  initial begin
    void'($value$plusargs("window_start=%d", window_start));

    repeat (4) @(posedge pclk);
    @(negedge pclk);
    rst_n = 1'b0;
    presetn = 1'b0;
    reset_cycle = cycle;
    repeat (4) @(posedge pclk);
    @(negedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;

    wait (cycle >= reset_cycle + window_start);
    @(negedge clk);
    checking = 1;
    if (xbar_req_ready !== 1'b0)
      fail($sformatf("xbar_req_ready is %b at the start of the window", xbar_req_ready));
    run_read();
    run_apb_read();
    repeat (50) @(negedge clk);

    $display("%0d cycles with an unknown control output, %0d errors, window from cycle %0d to %0d",
      unknown_cycles, errors, reset_cycle + window_start, cycle);
    if (unknown_cycles == 0 && errors == 0)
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
