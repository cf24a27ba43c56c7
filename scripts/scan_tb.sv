`timescale 1ns / 1ps

module scan_tb;

  localparam int PORTS = 12;

  logic             clk = 1'b1;
  logic             pclk = 1'b1;
  logic [PORTS-1:0] scan_in = '0;
  wire  [PORTS-1:0] scan_out;

  scc dut (
    .clk(clk),
    .rst_n(1'b1),
    .por_n(1'b1),
    .pclk(pclk),
    .presetn(1'b1),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift clocks, both at 100 MHz and a quarter period apart
  // Both start high, so that no flop captures before the first bit is driven.
  always #5.0 clk = !clk;
  initial #2.5 forever #5.0 pclk = !pclk;

  // chains
  bit listed [PORTS];
  bit on_pclk [PORTS];
  int lengths [PORTS];
  int first_miss [PORTS];
  int misses [PORTS];
  int longest = 0;
  int errors = 0;
  bit running = 0;
  int step [2] = '{0, 0};

  initial begin
    string path;
    string line;
    string clock;
    int file;
    int index;
    int length;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("no +chains=FILE");
      $display("SCAN FAIL");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot read %s", path);
      $display("SCAN FAIL");
      $finish;
    end

    while ($fgets(line, file)) begin
      if ($sscanf(line, "chain %d %s %d", index, clock, length) != 3)
        continue;
      if (index < 0 || index >= PORTS || listed[index] || !(clock == "clk" || clock == "pclk") || length < 1) begin
        $display("bad chain line: %s", line);
        errors++;
        continue;
      end
      listed[index] = 1;
      on_pclk[index] = clock == "pclk";
      lengths[index] = length;
      first_miss[index] = -1;
      if (length > longest)
        longest = length;
    end
    $fclose(file);

    for (int port = 0; port < PORTS; port++)
      if (!listed[port]) begin
        $display("no chain on scan_out[%0d]", port);
        errors++;
      end

    running = 1;
    wait (step[0] > 2 * longest + 9 && step[1] > 2 * longest + 9);
    running = 0;

    for (int port = 0; port < PORTS; port++)
      if (listed[port]) begin
        if (misses[port] == 0)
          $display("chain %2d  %-4s %6d flops  ok", port, on_pclk[port] ? "pclk" : "clk", lengths[port]);
        else
          $display("chain %2d  %-4s %6d flops  %0d misses, first at shift %0d", port, on_pclk[port] ? "pclk" : "clk",
            lengths[port], misses[port], first_miss[port]);
        errors += misses[port];
      end
    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

  // Alternating bits fill the chain, then a single one follows four zeros. A chain
  // longer than stated still shows its unknown start at shift 'length', and a shorter
  // one moves the one or inverts the zeros around it.
  function automatic bit pattern(input int shift, input int length);
    return shift < length ? shift[0] : shift == length + 4;
  endfunction

  task automatic shift(input bit clock);
    bit expected;

    for (int port = 0; port < PORTS; port++) begin
      if (!listed[port] || on_pclk[port] != clock)
        continue;
      // every SDFH flop drives the chain from QN, so a chain inverts once per flop
      if (step[clock] >= lengths[port] && step[clock] <= 2 * lengths[port] + 8) begin
        expected = pattern(step[clock] - lengths[port], lengths[port]) ^ lengths[port][0];
        if (scan_out[port] !== expected) begin
          if (misses[port] == 0)
            first_miss[port] = step[clock];
          misses[port]++;
        end
      end
      scan_in[port] = pattern(step[clock], lengths[port]);
    end
    step[clock]++;
  endtask

  always @(negedge clk)
    if (running)
      shift(1'b0);

  always @(negedge pclk)
    if (running)
      shift(1'b1);

  // watchdog
  initial begin
    #10ms;
    $display("watchdog");
    $display("SCAN FAIL");
    $finish;
  end

endmodule
