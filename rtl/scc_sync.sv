module scc_sync #(
  parameter int WIDTH = 1,
  parameter bit CLEARED = 1'b0
) (
  input  logic             clk,
  input  logic             clear_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage_first;
  logic [WIDTH-1:0] stage_last;

  if (CLEARED) begin : cleared
    always_ff @(posedge clk or negedge clear_n) begin
      if (!clear_n) begin
        stage_first <= '0;
        stage_last <= '0;
      end else begin
        stage_first <= data_in;
        stage_last <= stage_first;
      end
    end
  end else begin : plain
    always_ff @(posedge clk) begin
      stage_first <= data_in;
      stage_last <= stage_first;
    end
  end

  assign data_out = stage_last;

endmodule
