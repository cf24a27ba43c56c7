module scc_tag_way (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [33:0] write_data,
  input  logic        compare_valid,
  input  logic [24:0] compare_tag,
  output logic [7:0]  age,
  output logic        tag_match,
  output logic        parity_error,
  output logic [24:0] tag
);

  logic [33:0] read_data;
  logic        compare_clk;

  scc_tag_ram ram (
    .clk(clk),
    .enable(read_enable | write_enable),
    .write_enable(write_enable),
    .address(address),
    .write_data(write_data),
    .read_data(read_data)
  );

  // age leaves unregistered for the stamp order computed in T
  assign age = read_data[32:25];

  scc_clock_gate compare_gate (
    .clk(clk),
    .enable(compare_valid),
    .test_enable(scan_en),
    .gated_clk(compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    tag_match <= read_data[24:0] == compare_tag;
    parity_error <= ^read_data;
    tag <= read_data[24:0];
  end

endmodule
