// free outputs: the proof holds for any rows, tests and signs
module rast_region_test #(parameter int WIDTH = 58) (
  input  logic [3:0][WIDTH-1:0] rows,
  input  logic [WIDTH-1:0]      column_single,
  input  logic [WIDTH-1:0]      column_double,
  input  logic [WIDTH-1:0]      column_triple,
  input  logic                  a_pos,
  input  logic [7:0]            order,
  output logic [15:0]           pass
);
endmodule
module rast_region_rows #(parameter int WIDTH = 63) (
  input  logic [WIDTH-1:0]    base,
  input  logic [WIDTH-1:0]    step_a,
  input  logic                carry_a,
  input  logic [WIDTH-1:0]    step_b,
  input  logic                carry_b,
  input  logic [WIDTH-1:0]    row_step,
  input  logic                row_negate,
  output logic [3:0][WIDTH-1:0] rows
);
endmodule
module rast_region_positive #(parameter int COUNT = 6, parameter int WIDTH = 49) (
  input  logic [COUNT-1:0][WIDTH-1:0] value,
  output logic [COUNT-1:0]            positive
);
endmodule
