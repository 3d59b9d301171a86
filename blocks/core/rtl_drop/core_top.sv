// Core block: RV32IM pipeline, instruction and data caches, and the bus bridge.
module core_top #(
  parameter int          INSTRUCTION_WAYS     = 2,
  parameter int          DATA_WAYS            = 4,
  parameter int          REGISTERS            = 32,
  parameter bit          MULTIPLIER_PIPELINED = 1'b1,
  parameter int          PREDICTOR_ENTRIES    = 64,
  parameter int          BTB_ENTRIES          = 16,
  parameter int          FIFO_DEPTH_LOG2      = 2,
  parameter logic [31:0] RESET_VECTOR         = 32'h0000_0000
) (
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

  // PIPELINE
  logic        fetch_load, fetch_valid, fetch_done, fetch_error;
  logic [9:2]  fetch_load_address;
  logic [31:0] fetch_address, fetch_instruction;
  logic [9:2]  memory_load_address;
  logic        memory_load, memory_lookup_ready, memory_valid, memory_hold, memory_write;
  logic        memory_done, memory_error, memory_started;
  logic [31:0] memory_address, memory_write_data, memory_read_data;
  logic [3:0]  memory_write_strobe;
  logic        writes_outstanding, write_error, writes_lost;

  core_pipeline #(
    .REGISTERS            (REGISTERS),
    .MULTIPLIER_PIPELINED (MULTIPLIER_PIPELINED),
    .PREDICTOR_ENTRIES    (PREDICTOR_ENTRIES),
    .BTB_ENTRIES          (BTB_ENTRIES),
    .RESET_VECTOR         (RESET_VECTOR)
  ) pipeline (
    .clock               (core_clock),
    .reset_n             (core_reset_n),
    .fetch_load          (fetch_load),
    .fetch_load_address  (fetch_load_address),
    .fetch_valid         (fetch_valid),
    .fetch_address       (fetch_address),
    .fetch_done          (fetch_done),
    .fetch_error         (fetch_error),
    .fetch_instruction   (fetch_instruction),
    .memory_load         (memory_load),
    .memory_load_address (memory_load_address),
    .memory_lookup_ready (memory_lookup_ready),
    .memory_valid        (memory_valid),
    .memory_hold         (memory_hold),
    .memory_address      (memory_address),
    .memory_write        (memory_write),
    .memory_write_data   (memory_write_data),
    .memory_write_strobe (memory_write_strobe),
    .memory_done         (memory_done),
    .memory_error        (memory_error),
    .memory_read_data    (memory_read_data),
    .memory_started      (memory_started),
    .writes_outstanding  (writes_outstanding),
    .write_error         (write_error),
    .writes_lost         (writes_lost),
    .halted              (core_halted)
  );

  // CACHES
  logic        instruction_read_valid, instruction_read_burst, instruction_read_ready;
  logic [31:0] instruction_read_address;
  logic        data_read_valid, data_read_burst, data_read_ready;
  logic [31:0] data_read_address;
  logic        data_write_valid, data_write_ready;
  logic [31:0] data_write_address, data_write_data;
  logic [3:0]  data_write_strobe;
  logic        response_valid, response_to_data, response_error, response_last;
  logic [31:0] response_data;

  // The instruction cache never writes, so its write port and stage status
  // stay open.
  /* verilator lint_off PINCONNECTEMPTY */
  cache #(.WAYS(INSTRUCTION_WAYS), .WRITABLE(1'b0)) instruction_cache (
    .clock              (core_clock),
    .reset_n            (core_reset_n),
    .stage_load         (fetch_load),
    .stage_load_address (fetch_load_address),
    .lookup_ready       (),
    .stage_valid        (fetch_valid),
    .stage_hold         (1'b0),
    .stage_address      (fetch_address),
    .stage_write        (1'b0),
    .stage_write_data   (32'd0),
    .stage_write_strobe (4'd0),
    .stage_done         (fetch_done),
    .stage_error        (fetch_error),
    .stage_read_data    (fetch_instruction),
    .stage_started      (),
    .read_valid         (instruction_read_valid),
    .read_address       (instruction_read_address),
    .read_burst         (instruction_read_burst),
    .read_ready         (instruction_read_ready),
    .write_valid        (),
    .write_address      (),
    .write_data         (),
    .write_strobe       (),
    .write_ready        (1'b0),
    .response_valid     (response_valid && !response_to_data),
    .response_data      (response_data),
    .response_error     (response_error),
    .response_last      (response_last)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  cache #(.WAYS(DATA_WAYS), .WRITABLE(1'b1)) data_cache (
    .clock              (core_clock),
    .reset_n            (core_reset_n),
    .stage_load         (memory_load),
    .stage_load_address (memory_load_address),
    .lookup_ready       (memory_lookup_ready),
    .stage_valid        (memory_valid),
    .stage_hold         (memory_hold),
    .stage_address      (memory_address),
    .stage_write        (memory_write),
    .stage_write_data   (memory_write_data),
    .stage_write_strobe (memory_write_strobe),
    .stage_done         (memory_done),
    .stage_error        (memory_error),
    .stage_read_data    (memory_read_data),
    .stage_started      (memory_started),
    .read_valid         (data_read_valid),
    .read_address       (data_read_address),
    .read_burst         (data_read_burst),
    .read_ready         (data_read_ready),
    .write_valid        (data_write_valid),
    .write_address      (data_write_address),
    .write_data         (data_write_data),
    .write_strobe       (data_write_strobe),
    .write_ready        (data_write_ready),
    .response_valid     (response_valid && response_to_data),
    .response_data      (response_data),
    .response_error     (response_error),
    .response_last      (response_last)
  );

  // BUS BRIDGE
  bus_bridge #(.FIFO_DEPTH_LOG2(FIFO_DEPTH_LOG2)) bridge (
    .core_clock               (core_clock),
    .core_reset_n             (core_reset_n),
    .instruction_read_valid   (instruction_read_valid),
    .instruction_read_address (instruction_read_address),
    .instruction_read_burst   (instruction_read_burst),
    .instruction_read_ready   (instruction_read_ready),
    .data_read_valid          (data_read_valid),
    .data_read_address        (data_read_address),
    .data_read_burst          (data_read_burst),
    .data_read_ready          (data_read_ready),
    .data_write_valid         (data_write_valid),
    .data_write_address       (data_write_address),
    .data_write_data          (data_write_data),
    .data_write_strobe        (data_write_strobe),
    .data_write_ready         (data_write_ready),
    .response_valid           (response_valid),
    .response_to_data         (response_to_data),
    .response_data            (response_data),
    .response_error           (response_error),
    .response_last            (response_last),
    .writes_outstanding       (writes_outstanding),
    .write_error              (write_error),
    .writes_lost              (writes_lost),
    .bus_clock                (clk_bus),
    .bus_reset_n              (bus_reset_n),
    .bus_req_valid            (bus_req_valid),
    .bus_req_ready            (bus_req_ready),
    .bus_req_addr             (bus_req_addr),
    .bus_req_write            (bus_req_write),
    .bus_req_burst            (bus_req_burst),
    .bus_req_wdata            (bus_req_wdata),
    .bus_req_wstrb            (bus_req_wstrb),
    .bus_rsp_valid            (bus_rsp_valid),
    .bus_rsp_ready            (bus_rsp_ready),
    .bus_rsp_rdata            (bus_rsp_rdata),
    .bus_rsp_error            (bus_rsp_error),
    .bus_rsp_last             (bus_rsp_last)
  );

endmodule
