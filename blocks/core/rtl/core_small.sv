// Reduced core: one-way instruction cache, no data cache, RV32E registers, iterative multiplier.
module core_small (
  input  logic        clk_core,
  input  logic        clk_bus,
  input  logic        dbg_clk,
  input  logic        dbg_sel,
  input  logic        rst_core_n,
  input  logic        rst_bus_n,

  output logic        bus_req_valid,
  input  logic        bus_req_ready,
  output logic [31:0] bus_req_addr,
  output logic        bus_req_write,
  output logic        bus_req_burst,
  output logic [31:0] bus_req_wdata,
  output logic [3:0]  bus_req_wstrb,
  input  logic        bus_rsp_valid,
  output logic        bus_rsp_ready,
  input  logic [31:0] bus_rsp_rdata,
  input  logic        bus_rsp_error,
  input  logic        bus_rsp_last,

  output logic        core_halted
);

  core_top #(
    .INSTRUCTION_WAYS     (1),
    .DATA_WAYS            (0),
    .REGISTERS            (16),
    .MULTIPLIER_PIPELINED (1'b0),
    .PREDICTOR_ENTRIES    (0)
  ) core (.*);

endmodule
