// CI test block: a RAM-backed datapath on the core clock whose results reach the bus clock through a Gray FIFO.
module ci_top #(
  parameter int MULTIPLY_WIDTH  = 8,
  parameter int FIFO_DEPTH_LOG2 = 2
) (
  input  logic        clk_core,
  input  logic        clk_bus,
  input  logic        dbg_clk,
  input  logic        dbg_sel,
  input  logic        rst_core_n,
  input  logic        rst_bus_n,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [2:0]  cmd_op,
  input  logic [7:0]  cmd_addr,
  input  logic [31:0] cmd_data,

  output logic        bus_valid,
  input  logic        bus_ready,
  output logic [31:0] bus_data
);

  // CLOCKS AND RESETS
  logic core_clock, core_reset_n, bus_reset_n;

  clock_mux core_clock_mux (
    .clock_main   (clk_core),
    .clock_debug  (dbg_clk),
    .select_debug (dbg_sel),
    .clock_out    (core_clock)
  );

  reset_sync core_reset_sync (
    .clock       (core_clock),
    .reset_in_n  (rst_core_n),
    .reset_out_n (core_reset_n)
  );

  reset_sync bus_reset_sync (
    .clock       (clk_bus),
    .reset_in_n  (rst_bus_n),
    .reset_out_n (bus_reset_n)
  );

  // DATAPATH
  logic        result_valid, result_ready;
  logic [31:0] result_data;

  ci_pipeline #(.MULTIPLY_WIDTH(MULTIPLY_WIDTH)) pipeline (
    .clock        (core_clock),
    .reset_n      (core_reset_n),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_op       (cmd_op),
    .cmd_addr     (cmd_addr),
    .cmd_data     (cmd_data),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data)
  );

  // LINK HANDSHAKE
  logic core_request, core_acknowledge, core_link_up, core_clear;
  logic bus_request, bus_acknowledge, bus_link_up, bus_clear;

  link_control core_link (
    .clock            (core_clock),
    .reset_n          (core_reset_n),
    .request          (core_request),
    .acknowledge      (core_acknowledge),
    .peer_request     (bus_request),
    .peer_acknowledge (bus_acknowledge),
    .link_up          (core_link_up),
    .clear            (core_clear)
  );

  link_control bus_link (
    .clock            (clk_bus),
    .reset_n          (bus_reset_n),
    .request          (bus_request),
    .acknowledge      (bus_acknowledge),
    .peer_request     (core_request),
    .peer_acknowledge (core_acknowledge),
    .link_up          (bus_link_up),
    .clear            (bus_clear)
  );

  // RESULT FIFO
  logic        fifo_valid, fifo_pop;
  logic [31:0] fifo_data;

  gray_fifo #(.WIDTH(32), .DEPTH_LOG2(FIFO_DEPTH_LOG2)) result_fifo (
    .write_clock   (core_clock),
    .write_reset_n (core_reset_n),
    .write_link_up (core_link_up),
    .write_clear   (core_clear),
    .write_enable  (result_valid),
    .write_data    (result_data),
    .write_ready   (result_ready),
    .read_clock    (clk_bus),
    .read_reset_n  (bus_reset_n),
    .read_link_up  (bus_link_up),
    .read_clear    (bus_clear),
    .read_enable   (fifo_pop),
    .read_data     (fifo_data),
    .read_valid    (fifo_valid)
  );

  // BUS OUTPUT
  // The output register belongs to the bus domain alone, so a word that it
  // offers stays until it is taken, whatever the core domain does.
  assign fifo_pop = fifo_valid && (!bus_valid || bus_ready);

  always_ff @(posedge clk_bus or negedge bus_reset_n)
    if (!bus_reset_n)   bus_valid <= 1'b0;
    else if (fifo_pop)  bus_valid <= 1'b1;
    else if (bus_ready) bus_valid <= 1'b0;

  always_ff @(posedge clk_bus)
    if (fifo_pop) bus_data <= fifo_data;

endmodule
