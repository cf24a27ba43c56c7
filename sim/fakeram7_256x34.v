module fakeram7_256x34 (
  clk,
  ce_in,
  we_in,
  addr_in,
  wd_in,
  rd_out
);

  input clk;
  input ce_in;
  input we_in;
  input [7:0] addr_in;
  input [33:0] wd_in;
  output reg [33:0] rd_out;

  reg [33:0] memory [0:255];

  // a write cycle leaves the read register as it was
  always @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
  end

endmodule
