// Two-flop synchronizer with a reset value.
module synchronizer #(
  parameter int WIDTH = 1
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) {data_out, stage} <= '0;
    else          {data_out, stage} <= {stage, data_in};

endmodule
