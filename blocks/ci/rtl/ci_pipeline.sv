// Three-stage datapath that reads a word from the RAM, combines it with the command's operand and offers the result.
module ci_pipeline #(
  parameter int MULTIPLY_WIDTH = 8      // operand bits of the multiplier, 0 for none
) (
  input  logic        clock,
  input  logic        reset_n,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [2:0]  cmd_op,
  input  logic [7:0]  cmd_addr,
  input  logic [31:0] cmd_data,

  output logic        result_valid,
  input  logic        result_ready,
  output logic [31:0] result_data
);

  localparam logic [2:0] OP_WRITE = 3'd0;
  localparam logic [2:0] OP_ADD   = 3'd2;
  localparam logic [2:0] OP_SUB   = 3'd3;
  localparam logic [2:0] OP_SHL   = 3'd4;
  localparam logic [2:0] OP_SRA   = 3'd5;
  localparam logic [2:0] OP_MIN   = 3'd6;
  localparam logic [2:0] OP_MUL   = 3'd7;

  logic        issue_valid, operate_valid;
  logic [2:0]  issue_op, operate_op;
  logic [7:0]  issue_addr;
  logic [31:0] issue_data, operate_data, ram_word;

  // A stage moves when the next one is empty or moves too. The RAM is
  // enabled only when the issue stage moves, so rd_out holds the operate
  // stage's word for as long as that stage waits.
  wire result_moves  = result_valid && result_ready;
  wire operate_moves = operate_valid && (!result_valid || result_moves);
  wire operate_free  = !operate_valid || operate_moves;
  wire issue_moves   = issue_valid && operate_free;

  assign cmd_ready = reset_n && (!issue_valid || issue_moves);

  // ISSUE
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)          issue_valid <= 1'b0;
    else if (cmd_ready)    issue_valid <= cmd_valid;

  always_ff @(posedge clock)
    if (cmd_valid && cmd_ready) begin
      issue_op   <= cmd_op;
      issue_addr <= cmd_addr;
      issue_data <= cmd_data;
    end

  fakeram7_256x32 ram (
    .clk     (clock),
    .ce_in   (issue_moves),
    .we_in   (issue_op == OP_WRITE),
    .addr_in (issue_addr),
    .wd_in   (issue_data),
    .rd_out  (ram_word)
  );

  // OPERATE
  // A write ends in the issue stage and leaves no result.
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)          operate_valid <= 1'b0;
    else if (operate_free) operate_valid <= issue_moves && issue_op != OP_WRITE;

  always_ff @(posedge clock)
    if (issue_moves) begin
      operate_op   <= issue_op;
      operate_data <= issue_data;
    end

  logic [31:0] product, outcome;

  if (MULTIPLY_WIDTH > 0) begin : multiplier
    wire [2*MULTIPLY_WIDTH-1:0] full_product = ram_word[MULTIPLY_WIDTH-1:0] * operate_data[MULTIPLY_WIDTH-1:0];
    assign product = 32'(full_product);
  end else begin : no_multiplier
    assign product = '0;
  end

  always_comb
    case (operate_op)
      OP_ADD:  outcome = ram_word + operate_data;
      OP_SUB:  outcome = ram_word - operate_data;
      OP_SHL:  outcome = ram_word << operate_data[4:0];
      OP_SRA:  outcome = 32'($signed(ram_word) >>> operate_data[4:0]);
      OP_MIN:  outcome = $signed(ram_word) < $signed(operate_data) ? ram_word : operate_data;
      OP_MUL:  outcome = product;
      default: outcome = ram_word;      // read (1)
    endcase

  // RESULT
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)                         result_valid <= 1'b0;
    else if (!result_valid || result_ready) result_valid <= operate_valid;

  always_ff @(posedge clock)
    if (operate_moves) result_data <= outcome;

endmodule
