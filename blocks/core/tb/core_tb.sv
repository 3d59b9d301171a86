// Smoke testbench of the core: program, reset and debug-clock runs against a bus memory model.

module core_tb;

  localparam int          MEMORY_WORDS  = 131072;
  localparam logic [31:0] INPUT_LINE    = 32'h0000_1000;
  localparam logic [31:0] LINE_A        = 32'h0002_9600;
  localparam logic [31:0] LINE_C        = 32'h0005_6A00;
  localparam logic [31:0] FUNCTION_1    = 32'h0002_9400;
  localparam logic [31:0] FUNCTION_2    = 32'h0005_6800;
  localparam logic [31:0] ERROR_LINE    = 32'h0007_FF00;
  localparam logic [31:0] IO_CONSTANT   = 32'h4000_0000;
  localparam logic [31:0] IO_MARK       = 32'h4000_0010;
  localparam logic [31:0] IO_TRAP       = 32'h4000_0020;
  localparam logic [31:0] TRAP_COUNT    = 32'h0000_1330;

  // CLOCKS AND RESETS
  realtime core_period, bus_period, debug_period;
  string   test;
  string   image;          // suffix of the program and expected images
  int      seed;
  bit      core_clock_running;

  logic clk_core   = 1'b0;
  logic clk_bus    = 1'b0;
  logic dbg_clk    = 1'b0;
  logic dbg_sel    = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_bus_n  = 1'b1;

  // Both resets fall just after time 0, so that asynchronous resets see an
  // edge from any starting state.
  initial begin
    if (!$value$plusargs("test=%s", test)) test = "program";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("bus_period_ns=%f", bus_period)) bus_period = 1.7;
    if (!$value$plusargs("debug_period_ns=%f", debug_period)) debug_period = 4.0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    void'($urandom(seed));
    core_clock_running = test != "debug";
    dbg_sel            = test == "debug";
    #0.1;
    rst_core_n = 1'b0;
    rst_bus_n  = 1'b0;

    fork
      forever begin
        #(core_period / 2);
        if (core_clock_running) clk_core = !clk_core;
      end
      forever #(bus_period / 2) clk_bus = !clk_bus;
      forever #(debug_period / 2) dbg_clk = !dbg_clk;
    join_none
  end

  // DESIGN
  logic        bus_req_valid, bus_req_ready, bus_req_write, bus_req_burst;
  logic [31:0] bus_req_addr, bus_req_wdata;
  logic [3:0]  bus_req_wstrb;
  logic        bus_rsp_valid, bus_rsp_ready, bus_rsp_error, bus_rsp_last;
  logic [31:0] bus_rsp_rdata;
  logic        core_halted;

`ifdef CORE_SMALL
  core_small dut (.*);
`else
  core_top dut (.*);
`endif

  // FAILURE
  task automatic fail(input string message);
    $display("BENCH FAIL: %s (at %0t)", message, $realtime);
    $finish;
  endtask

  // MEMORY MODEL
  // One transfer at a time with random stalls. Reads of ERROR_LINE fail on
  // their second beat, and any address at or above 0x8000_0000 fails.
  logic [31:0] memory [MEMORY_WORDS];
  logic [31:0] trap_log [$];
  int          mark;
  int          line_reads [logic [31:0]][int];

  typedef enum {IDLE, WAIT, RESPOND} slave_state_t;
  slave_state_t slave_state;
  logic [31:0]  held_address, held_wdata;
  logic [3:0]   held_wstrb;
  logic         held_write, held_burst;
  int           beat, delay;
  bit           hold_response;      // keeps the current response back
  int           junk_cycles;        // a response no transfer asked for

  initial begin
    if ($value$plusargs("image=%s", image)) image = {"_", image};
    $readmemh({"blocks/core/tb/program", image, ".hex"}, memory);
  end

  function automatic logic address_fails(input logic [31:0] address);
    return address[31] || (address[31:30] == 2'b00 && address[31:4] == ERROR_LINE[31:4] && !held_write);
  endfunction

  function automatic logic in_memory(input logic [31:0] address);
    return address < 32'(4 * MEMORY_WORDS);
  endfunction

  function automatic logic [31:0] read_word(input logic [31:0] address);
    if (address == IO_CONSTANT) return 32'h1234_5678;
    if (!in_memory(address)) return 32'hDEAD_BEEF;
    return memory[address[18:2]];
  endfunction

  task automatic write_word(input logic [31:0] address, input logic [31:0] data, input logic [3:0] strobe);
    if (address == IO_MARK) begin
      mark = int'(data);
    end else if (address == IO_TRAP) begin
      trap_log.push_back(data);
    end else if (in_memory(address)) begin
      for (int lane = 0; lane < 4; lane++)
        if (strobe[lane]) memory[address[18:2]][8*lane +: 8] = data[8*lane +: 8];
    end
  endtask

  always @(posedge clk_bus or negedge rst_bus_n)
    if (!rst_bus_n) begin
      slave_state   <= IDLE;
      bus_req_ready <= 1'b0;
      bus_rsp_valid <= 1'b0;
      bus_rsp_rdata <= '0;
      bus_rsp_error <= 1'b0;
      bus_rsp_last  <= 1'b0;
    end else begin
      case (slave_state)
        IDLE: begin
          if (bus_req_valid && bus_req_ready) begin
            held_address = bus_req_addr;
            held_write   = bus_req_write;
            held_burst   = bus_req_burst;
            held_wdata   = bus_req_wdata;
            held_wstrb   = bus_req_wstrb;
            if (held_burst && (held_write || held_address[3:0] != 4'd0 || held_address[31:30] != 2'b00))
              fail($sformatf("bad burst request at %h", held_address));
            if (!held_write) line_reads[{held_address[31:4], 4'd0}][mark]++;
            if (held_write && !address_fails(held_address)) write_word(held_address, held_wdata, held_wstrb);
            slave_state   <= WAIT;
            bus_req_ready <= 1'b0;
            beat          <= 0;
            delay         <= $urandom_range(3);
          end else if (junk_cycles > 0) begin
            bus_req_ready <= 1'b0;
          end else begin
            bus_req_ready <= $urandom_range(3) != 0;
          end

          if (junk_cycles > 0) junk_cycles <= junk_cycles - 1;
          bus_rsp_valid <= junk_cycles > 1;
          bus_rsp_rdata <= 32'hBAD0_BAD0;
          bus_rsp_last  <= 1'b1;
        end

        WAIT:
          if (delay > 0) begin
            delay <= delay - 1;
          end else if (!hold_response) begin
            slave_state   <= RESPOND;
            bus_rsp_valid <= 1'b1;
            bus_rsp_rdata <= held_write ? 32'd0 : read_word({held_address[31:4], beat[1:0], 2'b00}
                                                            | (held_burst ? 32'd0 : {28'd0, held_address[3:0]}));
            bus_rsp_error <= address_fails(held_address) && (!held_burst || beat == 1);
            bus_rsp_last  <= !held_burst || beat == 3;
          end

        RESPOND:
          if (bus_rsp_ready) begin
            bus_rsp_valid <= 1'b0;
            bus_rsp_error <= 1'b0;
            if (bus_rsp_last) begin
              slave_state <= IDLE;
            end else begin
              slave_state <= WAIT;
              beat        <= beat + 1;
              delay       <= $urandom_range(3);
            end
          end

        default: ;
      endcase
    end

  // PORT CHECKS
  // From a random start the flops settle only at the first clock edges of
  // the opening reset, so the ports are checked from its release on.
  int core_reset_edges;
  bit checking;

  always @(posedge clk_bus) if (checking) begin
    core_reset_edges = rst_core_n ? 0 : core_reset_edges + 1;

    if (!rst_bus_n && (bus_req_valid || bus_rsp_ready))
      fail("bus port open while the bus domain is in reset");
    if (core_reset_edges > 3 && (bus_req_valid || bus_rsp_ready))
      fail("bus port open while the core domain is in reset");
    if (slave_state == IDLE && bus_rsp_ready)
      fail("response port ready with no transfer outstanding");
    if (junk_cycles > 0 && bus_req_valid && bus_req_ready)
      fail("request accepted in the first cycle after the bus reset");
  end

  // RESET SEQUENCES
  // The run waits for the third read of the input lines, holds its response
  // and resets one domain in mid-transfer.
  task automatic wait_for_input_read(input int count);
    int seen = 0;
    while (seen < count) begin
      @(posedge clk_bus);
      if (bus_req_valid && bus_req_ready && !bus_req_write && bus_req_addr[31:6] == INPUT_LINE[31:6]) seen++;
    end
  endtask

  task automatic reset_core_in_transfer();
    wait_for_input_read(3);
    hold_response = 1'b1;
    repeat (5) @(posedge clk_bus);
    #(core_period * 0.3);
    rst_core_n = 1'b0;
    repeat (20) @(posedge clk_bus);
    if (slave_state != WAIT) fail("held response vanished during the core reset");

    // The held response is offered from the first bus cycle after the reset
    // ends. It must be dropped, and the next request must be the fetch of
    // the reset vector.
    @(negedge clk_bus);
    hold_response = 1'b0;
    @(negedge clk_bus);
    rst_core_n = 1'b1;
    while (slave_state != IDLE) @(posedge clk_bus);
    while (!(bus_req_valid && bus_req_ready)) @(posedge clk_bus);
    if (bus_req_write || bus_req_addr != 32'd0)
      fail($sformatf("first request after the core reset is at %h, write %b", bus_req_addr, bus_req_write));
  endtask

  task automatic reset_bus_in_transfer();
    wait_for_input_read(3);
    hold_response = 1'b1;
    repeat (5) @(posedge clk_bus);
    #(bus_period * 0.3);
    rst_bus_n = 1'b0;
    repeat (10) @(posedge clk_bus);

    // A stray response is offered from the first bus cycle after the reset
    // ends, with the request port ready in that cycle only.
    @(negedge clk_bus);
    rst_bus_n     = 1'b1;
    hold_response = 1'b0;
    junk_cycles   = 40;
    bus_req_ready = 1'b1;
    bus_rsp_valid = 1'b1;
    bus_rsp_rdata = 32'hBAD0_BAD0;
    bus_rsp_last  = 1'b1;
  endtask

  // RESULT CHECKS
  logic [63:0] expected [128];
  logic [31:0] expected_traps [$];

  task automatic check_results();
    initial_expected();

    for (int entry = 0; entry < 128 && expected[entry][63:32] != 0; entry++) begin
      logic [31:0] address = expected[entry][63:32];
      logic [31:0] value   = address == TRAP_COUNT ? 32'(expected_traps.size()) : expected[entry][31:0];
      if (memory[address[18:2]] !== value)
        fail($sformatf("word at %h is %h, expected %h", address, memory[address[18:2]], value));
    end

    if (trap_log != expected_traps)
      fail($sformatf("trap causes %p, expected %p", trap_log, expected_traps));

    // A line read again after its refill must hit, with no bus read.
`ifdef CORE_SMALL
    check_line_reads(LINE_A, '{2, 1, 1});
    check_line_reads(LINE_C, '{2, 1, 0});
`else
    check_line_reads(LINE_A, '{1, 0, 0});
    check_line_reads(LINE_C, '{2, 0, 0});
`endif
    if (!line_reads.exists(FUNCTION_1) || !line_reads[FUNCTION_1].exists(4))
      fail("function_1 never fetched before mark 5");
    if (!line_reads[FUNCTION_2].exists(4)) fail("function_2 never fetched before mark 5");
    if (line_reads[FUNCTION_1].exists(5)) fail("refilled instruction line missed between marks 5 and 6");
  endtask

  // Reads of one line while marks 1, 2 and 3 stand
  task automatic check_line_reads(input logic [31:0] line, input int counts [3]);
    for (int phase = 1; phase <= 3; phase++) begin
      int reads = line_reads.exists(line) && line_reads[line].exists(phase) ? line_reads[line][phase] : 0;
      if (reads != counts[phase - 1])
        fail($sformatf("line %h read %0d times under mark %0d, expected %0d", line, reads, phase, counts[phase - 1]));
    end
  endtask

  task automatic initial_expected();
    expected = '{default: '0};
    $readmemh({"blocks/core/tb/expected", image, ".hex"}, expected);
    expected_traps = {32'd2, 32'd5, 32'd5, 32'd5};
    if (test == "bus_reset") expected_traps.push_front(32'd5);
  endtask

  // SEQUENCE
  realtime core_released;
  int      cycles;

  always @(posedge rst_core_n) core_released = $realtime;

  initial begin
    hold_response    = 1'b0;
    junk_cycles      = 0;
    mark             = 0;
    core_reset_edges = 0;
    checking         = 1'b0;
    #0.2;
    #(10 * bus_period);
    rst_bus_n = 1'b1;
    #(7 * core_period);
    rst_core_n = 1'b1;
    checking   = 1'b1;

    case (test)
      "program", "debug": ;
      "core_reset":       reset_core_in_transfer();
      "bus_reset":        reset_bus_in_transfer();
      default:            fail({"unknown test ", test});
    endcase

    wait (core_halted);
    cycles = int'(($realtime - core_released) / (test == "debug" ? debug_period : core_period));
    repeat (20) @(posedge clk_bus);
    check_results();
    $display("FIGURE cycles %0d", cycles);
    $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #0.2;
    #(100000 * (core_period > debug_period ? core_period : debug_period));
    fail("watchdog: the core did not halt");
  end

endmodule
