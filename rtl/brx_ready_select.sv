// Ready select in front of a register
module brx_ready_select #(
  parameter int WIDTH = 1
) (
  input  logic             ready,
  input  logic [WIDTH-1:0] taken,
  input  logic [WIDTH-1:0] waiting,
  output logic [WIDTH-1:0] selected
);

  assign selected = ready ? taken : waiting;

endmodule
