// Behavioural model of the 256x32 single-port SRAM macro.
module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] memory [256];

  // A write replaces the word and leaves rd_out as it was. With ce_in low
  // rd_out holds its last value.
  always_ff @(posedge clk)
    if (ce_in) begin
      if (we_in) memory[addr_in] <= wd_in;
      else       rd_out          <= memory[addr_in];
    end

endmodule
