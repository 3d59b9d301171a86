// Two-stage 33x33 signed multiplier for MUL, MULH, MULHSU and MULHU.
module multiplier (
  input  logic        clock,
  input  logic        enable,        // operands enter the first stage
  input  logic [1:0]  operation,     // funct3[1:0] of the M instructions
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic [31:0] result         // one cycle after enable
);

  // OPERANDS
  wire        signed_a = operation == 2'd1 || operation == 2'd2;
  wire        signed_b = operation == 2'd1;
  wire [32:0] a_wide   = {signed_a && operand_a[31], operand_a};
  wire [32:0] b_wide   = {signed_b && operand_b[31], operand_b};

  // FIRST STAGE
  // Two 17x33 partial products halve the depth of each stage.
  wire signed [49:0] partial_low  = 50'(signed'({1'b0, a_wide[15:0]})) * 50'(signed'(b_wide));
  wire signed [49:0] partial_high = 50'(signed'(a_wide[32:16])) * 50'(signed'(b_wide));

  logic signed [49:0] low_stage, high_stage;
  logic               upper_stage;

  always_ff @(posedge clock)
    if (enable) begin
      low_stage   <= partial_low;
      high_stage  <= partial_high;
      upper_stage <= operation != 2'd0;
    end

  // SECOND STAGE
  wire [63:0] product = (64'(high_stage) <<< 16) + 64'(low_stage);

  assign result = upper_stage ? product[63:32] : product[31:0];

endmodule
