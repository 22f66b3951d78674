// Data delay line

module data_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] data
);

  logic [DEPTH-1:0][WIDTH-1:0] stage;

  always_ff @(posedge clk) begin
    stage[0] <= in_data;
    for (int index = 1; index < DEPTH; index++) begin
      stage[index] <= stage[index - 1];
    end
  end

  assign data = stage[DEPTH - 1];

endmodule
