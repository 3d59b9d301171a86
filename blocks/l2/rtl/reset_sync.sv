// Reset synchronizer that asserts asynchronously and releases on the second clock edge.
module reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic stage;

  always_ff @(posedge clock or negedge reset_in_n)
    if (!reset_in_n) {reset_out_n, stage} <= 2'b00;
    else             {reset_out_n, stage} <= {stage, 1'b1};

endmodule
