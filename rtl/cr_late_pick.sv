// Late select kept apart in synthesis

module cr_late_pick #(
  parameter int WIDTH = 1
) (
  input  logic             select,
  input  logic [WIDTH-1:0] data_one,
  input  logic [WIDTH-1:0] data_zero,
  output logic [WIDTH-1:0] q
);

  assign q = select ? data_one : data_zero;

endmodule
