// Behavioural model of the 64x21 single-port SRAM macro.
module fakeram7_64x21 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [20:0] wd_in,
  output logic [20:0] rd_out
);

  logic [20:0] memory [64];

  // A write replaces the word and leaves rd_out as it was. With ce_in low
  // rd_out holds its last value.
  always_ff @(posedge clk)
    if (ce_in) begin
      if (we_in) memory[addr_in] <= wd_in;
      else       rd_out          <= memory[addr_in];
    end

endmodule
