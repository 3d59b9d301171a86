// Radix-2 iterative divider, and multiplier when MULTIPLY is set, for the M instructions.
module muldiv_iterative #(
  parameter bit MULTIPLY = 1'b1
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        start,
  input  logic        abort,         // also clears a finished result
  input  logic [2:0]  operation,     // funct3 of the M instructions
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic        busy,
  output logic        done,
  output logic [31:0] result
);

  logic [31:0] upper, lower, divisor;
  logic [5:0]  count;
  logic [2:0]  operation_held;
  logic        negate_result, negate_a_held, divide_by_zero;

  wire divide   = operation[2];
  wire signed_a = divide ? !operation[0] : operation[1:0] == 2'd1 || operation[1:0] == 2'd2;
  wire signed_b = divide ? !operation[0] : operation[1:0] == 2'd1;
  wire negate_a = signed_a && operand_a[31];
  wire negate_b = signed_b && operand_b[31];

  wire [31:0] magnitude_a = negate_a ? -operand_a : operand_a;
  wire [31:0] magnitude_b = negate_b ? -operand_b : operand_b;

  // STEP
  // A multiply adds the multiplicand into the upper half and shifts right;
  // a divide shifts left and subtracts the divisor when it fits. Both use
  // the one adder.
  wire        dividing  = operation_held[2];
  wire [32:0] shifted   = {upper, lower[31]};
  wire [33:0] adder_a   = dividing ? {1'b0, shifted} : {2'b00, upper};
  wire [33:0] adder_b   = dividing ? ~{2'b00, divisor} : (lower[0] ? {2'b00, divisor} : 34'd0);
  wire [33:0] sum       = adder_a + adder_b + {33'd0, dividing};
  wire        fits      = !sum[33];

  // RESULT
  wire [31:0] product_high   = negate_result ? ~upper + 32'(lower == '0) : upper;
  wire [31:0] quotient       = negate_result && !divide_by_zero ? -lower : lower;
  wire [31:0] remainder      = negate_a_held ? -upper : upper;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      busy           <= 1'b0;
      done           <= 1'b0;
      count          <= '0;
      operation_held <= '0;
      negate_result  <= 1'b0;
      negate_a_held  <= 1'b0;
      divide_by_zero <= 1'b0;
      upper          <= '0;
      lower          <= '0;
      divisor        <= '0;
      result         <= '0;
    end else if (abort) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (start && !busy) begin
      busy           <= 1'b1;
      done           <= 1'b0;
      count          <= '0;
      operation_held <= MULTIPLY ? operation : {1'b1, operation[1:0]};
      negate_result  <= negate_a ^ negate_b;
      negate_a_held  <= negate_a;
      divide_by_zero <= operand_b == '0;
      upper          <= '0;
      lower          <= divide || !MULTIPLY ? magnitude_a : magnitude_b;
      divisor        <= divide || !MULTIPLY ? magnitude_b : magnitude_a;
    end else if (busy) begin
      count <= count + 1'b1;

      if (count == 6'd32) begin
        busy <= 1'b0;
        done <= 1'b1;
        case (operation_held)
          3'd0:    result <= lower;
          3'd1,
          3'd2,
          3'd3:    result <= product_high;
          3'd4,
          3'd5:    result <= quotient;
          default: result <= remainder;
        endcase
      end else if (dividing) begin
        upper <= fits ? sum[31:0] : shifted[31:0];
        lower <= {lower[30:0], fits};
      end else begin
        {upper, lower} <= {sum[32:0], lower[31:1]};
      end
    end

endmodule
