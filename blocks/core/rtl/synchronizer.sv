// Two-flop synchronizer with a reset value and a synchronous clear.
module synchronizer #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             clear,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)   {data_out, stage} <= {RESET_VALUE, RESET_VALUE};
    else if (clear) {data_out, stage} <= {RESET_VALUE, RESET_VALUE};
    else            {data_out, stage} <= {stage, data_in};

endmodule
