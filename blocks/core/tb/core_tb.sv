// Testbench of the core: program, reset, debug-clock and directed runs against a bus memory model.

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
  localparam logic [31:0] IO_TRAP_PC    = 32'h4000_0024;
  localparam logic [31:0] IO_BAD_LOAD   = 32'h4000_0030;   // address, then the word read
  localparam logic [31:0] TRAP_COUNT    = 32'h0000_1330;
  localparam logic [31:0] RESET_VECTOR  = 32'h0000_0000;
  localparam logic [31:0] TABLE         = 32'hF000_0000;   // bench table in the expected image
  localparam logic [31:0] TRAP_TABLE    = 32'hF000_1000;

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
  bit failed = 1'b0;

  task automatic fail(input string message);
    if (failed) return;
    failed = 1'b1;
    $display("BENCH FAIL: %s (at %0t)", message, $realtime);
    $finish;
  endtask

  // Strings are chosen here rather than by a conditional between literals,
  // which would pad the shorter one.
  function automatic string pick(input bit condition, input string chosen, input string other);
    return condition ? chosen : other;
  endfunction

  task automatic need_file(input string path);
    int file = $fopen(path, "r");
    if (file == 0) fail({"cannot read ", path});
    else $fclose(file);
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

  // The directed tests bring their own images.
  initial begin
    string run;
    if (!$value$plusargs("test=%s", run)) run = "program";
    if (run inside {"counters", "replacement", "jumps"}) image = {"_", run};
    else if (run inside {"core_reset_idle", "bus_reset_load", "bus_reset_refill", "bus_reset_fetch",
                         "bus_reset_write"}) image = "_resets";
    else if ($value$plusargs("image=%s", image)) image = {"_", image};
    need_file({"blocks/core/tb/program", image, ".hex"});
    $readmemh({"blocks/core/tb/program", image, ".hex"}, memory);
    load_expected();
  end

  function automatic logic address_fails(input logic [31:0] address);
    return address[31] || (address[31:30] == 2'b00 && address[31:4] == ERROR_LINE[31:4] && !held_write);
  endfunction

  function automatic logic in_memory(input logic [31:0] address);
    return address < 32'(4 * MEMORY_WORDS);
  endfunction

  // Uncached addresses from 0x4000_1000 to 0x4007_FFFF reach the memory
  // words below them.
  function automatic logic in_window(input logic [31:0] address);
    return address[31:19] == 13'h0800 && address[18:12] != '0;
  endfunction

  function automatic logic [31:0] read_word(input logic [31:0] address);
    if (address == IO_CONSTANT) return 32'h1234_5678;
    if (in_window(address)) return memory[address[18:2]];
    if (!in_memory(address)) return 32'hDEAD_BEEF;
    return memory[address[18:2]];
  endfunction

  logic [31:0] trap_pc_log [$];
  logic [31:0] bad_load_address;

  task automatic write_word(input logic [31:0] address, input logic [31:0] data, input logic [3:0] strobe);
    if (address == IO_MARK) begin
      mark = int'(data);
    end else if (address == IO_TRAP) begin
      trap_log.push_back(data);
    end else if (address == IO_TRAP_PC) begin
      trap_pc_log.push_back(data);
      if (sweeping) sweep_trap(trap_log.size() > 0 ? trap_log[$] : 32'hFFFF_FFFF, data);
    end else if (address == IO_BAD_LOAD) begin
      bad_load_address = data;
    end else if (address == IO_BAD_LOAD + 4) begin
      fail({$sformatf("load from %h read %h, which is not its own word; ", bad_load_address, data),
            $sformatf("a read that a bus reset cuts must end in its access fault and never take another transfer's response (%0d bus resets so far)",
                      cuts)});
    end else if (in_memory(address) || in_window(address)) begin
      for (int lane = 0; lane < 4; lane++)
        if (strobe[lane]) memory[address[18:2]][8*lane +: 8] = data[8*lane +: 8];
    end
  endtask

  // Transfers since the last reset of either domain. A reset clears both
  // sides of both FIFOs, so these give the FIFO pointers.
  int requests_taken, beats_taken;

  always @(negedge rst_core_n or negedge rst_bus_n) begin
    requests_taken = 0;
    beats_taken    = 0;
  end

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
            requests_taken++;
            if (sweeping) sweep_request(held_address, held_write, held_burst);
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
            beats_taken++;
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
  bit awaiting_reset_fetch;
  int reset_position;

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

    // After a core reset with the bridge idle, the fetch of the reset vector
    // must be the first request offered.
    if (awaiting_reset_fetch && bus_req_valid) begin
      if (bus_req_write || bus_req_addr != RESET_VECTOR)
        fail({$sformatf("request offered after a core reset with the bridge idle and the request FIFO at position %0d: ",
                        reset_position),
              $sformatf("%s at %h replays an old request; the first request after the reset must be the fetch of %h",
                        pick(bus_req_write, "write", "read"), bus_req_addr, RESET_VECTOR)});
      if (bus_req_ready) awaiting_reset_fetch = 1'b0;
    end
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

  // EXPECTED IMAGE
  // Entries at TABLE hold addresses and values that the directed runs need,
  // and entries at TRAP_TABLE the traps that a run must take, in order.
  logic [63:0] expected [1024];
  logic [31:0] expected_traps [$];
  logic [31:0] table_value [64];
  bit          table_present [64];
  logic [31:0] expected_trap_causes [$], expected_trap_pcs [$];

  task automatic load_expected();
    expected = '{default: '0};
    need_file({"blocks/core/tb/expected", image, ".hex"});
    $readmemh({"blocks/core/tb/expected", image, ".hex"}, expected);
    table_present = '{default: 1'b0};
    expected_trap_causes.delete();
    expected_trap_pcs.delete();
    for (int entry = 0; entry < $size(expected) && expected[entry][63:32] != 0; entry++) begin
      logic [31:0] address = expected[entry][63:32];
      if (address >= TABLE && address < TABLE + 4 * $size(table_value)) begin
        table_value[(address - TABLE) / 4]   = expected[entry][31:0];
        table_present[(address - TABLE) / 4] = 1'b1;
      end else if (address >= TRAP_TABLE && address < TRAP_TABLE + 32'h1000) begin
        if (address[2]) expected_trap_pcs.push_back(expected[entry][31:0]);
        else            expected_trap_causes.push_back(expected[entry][31:0]);
      end
    end
  endtask

  task automatic need_table(input int index);
    if (!table_present[index]) fail($sformatf("bench table entry %0d missing from expected%s.hex", index, image));
  endtask

  function automatic string instruction_name(input logic [31:0] pc);
    logic [31:0] word = memory[pc[18:2]];
    string       branches [8] = '{"BEQ", "BNE", "branch", "branch", "BLT", "BGE", "BLTU", "BGEU"};
    case (word[6:0])
      7'h6F:   return $sformatf("JAL with offset %0d", $signed({word[31], word[19:12], word[20], word[30:21], 1'b0}));
      7'h67:   return $sformatf("JALR with immediate %0d", $signed(word[31:20]));
      7'h63:   return $sformatf("%s with offset %0d", branches[word[14:12]],
                                $signed({word[31], word[7], word[30:25], word[11:8], 1'b0}));
      default: return $sformatf("instruction %h", word);
    endcase
  endfunction

  // RESULT CHECKS
  task automatic check_results();
    initial_expected();

    for (int entry = 0; entry < $size(expected) && expected[entry][63:32] != 0; entry++) begin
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
    load_expected();
    expected_traps = {32'd2, 32'd5, 32'd5, 32'd5};
    if (test == "bus_reset") expected_traps.push_front(32'd5);
  endtask

  // DIRECTED RESULTS
  // Memory words of the image, named by the rule that the run checks
  task automatic check_words(input string rule);
    for (int entry = 0; entry < $size(expected) && expected[entry][63:32] != 0; entry++) begin
      logic [31:0] address = expected[entry][63:32];
      if (address < TABLE && memory[address[18:2]] !== expected[entry][31:0])
        fail($sformatf("%s: word at %h is %h, expected %h", rule, address, memory[address[18:2]],
                       expected[entry][31:0]));
    end
  endtask

  // The trap log against the image's trap table, in order
  task automatic check_traps(input string rule);
    int count = trap_log.size() > expected_trap_causes.size() ? trap_log.size() : expected_trap_causes.size();
    if (trap_pc_log.size() != trap_log.size())
      fail($sformatf("%s: %0d trap causes logged with %0d trap PCs", rule, trap_log.size(), trap_pc_log.size()));
    for (int index = 0; index < count; index++) begin
      if (index >= trap_log.size())
        fail($sformatf("%s: no trap at %h (%s); expected mcause %0d with mepc at that instruction",
                       rule, expected_trap_pcs[index], instruction_name(expected_trap_pcs[index]),
                       expected_trap_causes[index]));
      if (index >= expected_trap_causes.size())
        fail($sformatf("%s: unexpected trap, mcause %0d at %h (%s)", rule, trap_log[index],
                       trap_pc_log[index], instruction_name(trap_pc_log[index])));
      if (trap_log[index] != expected_trap_causes[index] || trap_pc_log[index] != expected_trap_pcs[index])
        fail($sformatf("%s: trap %0d is mcause %0d at %h (%s), expected mcause %0d at %h (%s)", rule, index,
                       trap_log[index], trap_pc_log[index], instruction_name(trap_pc_log[index]),
                       expected_trap_causes[index], expected_trap_pcs[index],
                       instruction_name(expected_trap_pcs[index])));
    end
  endtask

  // Each pass stores b, c, d, e and g - f of the measured sequence.
  task automatic check_counters();
    string rule = {"instret: a CSR read gives the count of instructions retired before it, and a value ",
                   "written to minstret is what the next instruction reads"};
    string names [5]  = '{"b", "c", "d", "e", "g - f"};
    string passes [4] = '{"cold caches, behind a load miss", "after a taken branch", "behind a load miss",
                          "after a taken branch"};
    need_table(0);
    need_table(1);
    check_traps(rule);
    for (int pass = 0; pass < int'(table_value[1]); pass++)
      for (int field = 0; field < 5; field++) begin
        logic [31:0] address = table_value[0] + 32'(32 * pass + 4 * field);
        logic [31:0] value   = '0;
        for (int entry = 0; entry < $size(expected) && expected[entry][63:32] != 0; entry++)
          if (expected[entry][63:32] == address) value = expected[entry][31:0];
        if (memory[address[18:2]] !== value)
          fail($sformatf("%s: pass %0d (%s) read %s = %0d, expected %0d", rule, pass, passes[pass % 4],
                         names[field], memory[address[18:2]], value));
      end
    check_words(rule);
  endtask

  // The final load of line 2 must miss and read the line from the bus.
  task automatic check_replacement();
    string rule = "replacement: an uncached access uses no way and must not move the pseudo-LRU tree";
    for (int index = 0; index < 3; index++) need_table(index);
    check_traps(rule);
    for (int index = 1; index <= 2; index++) begin
      int reads = line_reads.exists(table_value[0]) && line_reads[table_value[0]].exists(int'(table_value[index]))
                  ? line_reads[table_value[0]][int'(table_value[index])] : 0;
      if (reads != 1)
        fail($sformatf("%s: the %s load of line %h made %0d bus reads under mark %0d, expected 1 (%s)", rule,
                       pick(index == 1, "first", "last"), table_value[0], reads, table_value[index],
                       pick(index == 1, "a cold miss", "the tree points at line 2 when line 5 arrives")));
    end
    check_words(rule);
  endtask

  task automatic check_jumps();
    string rule = {"misaligned jump: a JAL, JALR or taken branch to a target that is not 4-byte aligned ",
                   "raises mcause 0 on itself and writes no rd"};
    check_traps(rule);
    check_words(rule);
  endtask

  // RESET SWEEPS
  // A bus reset run holds the response of one transfer of its kind, resets
  // the bus domain with the slave, and then expects exactly one trap of the
  // rule's cause and, for a read, the retry of the same address (of the same
  // line for a refill). The cuts are
  // spread over the positions of the response FIFO's pointer (the beats
  // pushed since the last reset), each position cut_repeats times. The core
  // reset run halts its program with the bridge idle after 0 to 7 writes, so
  // that the request FIFO's pointer stands at each position in turn.
  typedef enum {SWEEP_ARMED, SWEEP_CUTTING, SWEEP_AWAIT_TRAP, SWEEP_AWAIT_RETRY} sweep_state_t;

  localparam int TABLE_CASE      = 0;
  localparam int TABLE_PAD_LOAD  = 1;
  localparam int TABLE_DATA_LOAD = 2;
  localparam int TABLE_CHECKSUM  = 3;
  localparam int TABLE_SLOTS     = 5;
  localparam int TABLE_PADS      = 7;
  localparam int TABLE_DATA      = 9;
  localparam int TABLE_CODE      = 11;

  bit           sweeping;
  sweep_state_t sweep_state;
  string        cut_kind;            // pad, data, code or slot
  int           cuts, cut_repeats, settle;
  int           cuts_at [8];
  int           cut_position;
  logic [31:0]  cut_address;
  string        cut_figure;
  int           held_slot [$], first_slot_after [$];
  bit           awaiting_slot;
  bit           line_read_again;     // the cut code line was read from the bus again

  function automatic string cut_name();
    case (cut_kind)
      "pad":   return "an uncached load waiting";
      "data":  return "a data refill outstanding";
      "code":  return "an instruction refill outstanding";
      default: return "a posted write unanswered";
    endcase
  endfunction

  function automatic int rule_cause();
    return cut_kind == "code" ? 1 : cut_kind == "slot" ? 7 : 5;
  endfunction

  function automatic string cut_context();
    return $sformatf("bus reset with %s (%h, response FIFO at position %0d, reset %0d): ", cut_name(), cut_address,
                     cut_position, cuts);
  endfunction

  function automatic logic candidate(input logic [31:0] address, input logic write, input logic burst);
    case (cut_kind)
      "pad":   return !write && !burst && address >= table_value[TABLE_PADS] && address < table_value[TABLE_PADS + 1];
      "data":  return !write && address >= table_value[TABLE_DATA] && address < table_value[TABLE_DATA + 1];
      "code":  return !write && burst && address >= table_value[TABLE_CODE] && address < table_value[TABLE_CODE + 1];
      default: return write && address >= table_value[TABLE_SLOTS]
                      && address < table_value[TABLE_SLOTS] + 4 * table_value[TABLE_SLOTS + 1];
    endcase
  endfunction

  task automatic sweep_request(input logic [31:0] address, input logic write, input logic burst);
    if (!candidate(address, write, burst)) return;
    if (cut_kind == "slot" && awaiting_slot) begin
      first_slot_after.push_back(int'((address - table_value[TABLE_SLOTS]) / 4));
      awaiting_slot = 1'b0;
    end

    // Fetch runs on past the faulting word before the trap flushes it, so a
    // refill of the cut line may come ahead of the trap. It brings the real
    // words, and the retry may then hit.
    if (cut_kind == "code" && address[31:4] == cut_address[31:4]
        && (sweep_state == SWEEP_AWAIT_TRAP || sweep_state == SWEEP_AWAIT_RETRY)) begin
      line_read_again = 1'b1;
      if (sweep_state == SWEEP_AWAIT_TRAP) return;
    end

    case (sweep_state)
      SWEEP_AWAIT_TRAP:
        fail({cut_context(),
              $sformatf("the next transfer of its kind (%s at %h) was taken with no trap; the reset must raise mcause %0d",
                        pick(write, "write", "read"), address, rule_cause())});

      SWEEP_AWAIT_RETRY:
        if (cut_kind == "pad" ? address != cut_address : address[31:4] != cut_address[31:4] && !line_read_again) begin
          fail({cut_context(),
                $sformatf("after its access fault the next read of its kind was at %h, so the cut %s", address,
                          pick(cut_kind == "pad", "load was not retried",
                               "refill left the line valid with stale words"))});
        end else begin
          sweep_state = SWEEP_ARMED;
          settle      = 1;
        end

      SWEEP_ARMED:
        if (settle > 0) begin
          settle--;
        end else if (cuts_at[beats_taken % 8] < cut_repeats) begin
          hold_response   = 1'b1;
          line_read_again = 1'b0;
          cut_address     = address;
          cut_position    = beats_taken % 8;
          cut_figure      = $sformatf("%s %0d/%0d", cut_figure, cut_position, requests_taken % 8);
          if (cut_kind == "slot") held_slot.push_back(int'((address - table_value[TABLE_SLOTS]) / 4));
          sweep_state     = SWEEP_CUTTING;
        end

      default: ;
    endcase
  endtask

  task automatic sweep_trap(input logic [31:0] cause, input logic [31:0] pc);
    logic [31:0] expected_cause = rule_cause();
    logic [31:0] expected_pc    = cut_kind == "pad"  ? table_value[TABLE_PAD_LOAD] :
                                  cut_kind == "data" ? table_value[TABLE_DATA_LOAD] : cut_address;

    if (sweep_state != SWEEP_AWAIT_TRAP)
      fail({$sformatf("trap with mcause %0d at %h that no bus reset explains (%0d resets so far, the last with %s at %h)",
                      cause, pc, cuts, cut_name(), cut_address),
            pick(cause == 2, "; an illegal instruction here means that stale words were executed", "")});
    if (cause != expected_cause || (cut_kind != "slot" && pc != expected_pc))
      fail({cut_context(), $sformatf("the trap is mcause %0d at %h, expected mcause %0d", cause, pc, expected_cause),
            pick(cut_kind == "slot", "", $sformatf(" at %h, taken precisely", expected_pc)),
            pick(cause == 2, "; an illegal instruction here means that stale words were executed", "")});

    if (cut_kind == "slot") begin
      sweep_state = SWEEP_ARMED;
      settle      = 2;
    end else begin
      sweep_state = SWEEP_AWAIT_RETRY;
    end
  endtask

  task automatic cut_bus();
    forever begin
      wait (sweep_state == SWEEP_CUTTING);
      repeat (4) @(posedge clk_bus);
      #(bus_period * 0.3);
      rst_bus_n = 1'b0;
      cuts++;
      cuts_at[cut_position]++;
      sweep_state   = SWEEP_AWAIT_TRAP;
      awaiting_slot = cut_kind == "slot";
      repeat (2) @(posedge clk_bus);
      #(bus_period * 0.3);
      hold_response = 1'b0;
      rst_bus_n     = 1'b1;
    end
  endtask

  task automatic check_sweep();
    string rule = {"reset of one domain alone: a bus reset ends a waiting read with its access fault and ",
                   "a lost write with one store access fault"};
    $display("FIGURE bus_resets %0d", cuts);
    $display("FIGURE cut_positions response/request%s", cut_figure);
    if (sweep_state != SWEEP_ARMED)
      fail({cut_context(), pick(sweep_state == SWEEP_AWAIT_TRAP, "the program halted with no trap after the reset",
                                "the program halted with no retry after the trap")});
    for (int position = 0; position < 8; position++)
      if (cuts_at[position] < cut_repeats)
        fail($sformatf("%s: the program halted after %0d bus resets with response FIFO position %0d cut %0d times, not %0d",
                       rule, cuts, position, cuts_at[position], cut_repeats));

    if (cut_kind == "slot") begin
      int lost = 0;
      for (int slot = 0; slot < int'(table_value[TABLE_SLOTS + 1]); slot++) begin
        logic [31:0] address = table_value[TABLE_SLOTS] + 32'(4 * slot);
        if (memory[address[18:2]] != 32'(slot + 1)) begin
          bit explained = 1'b0;
          foreach (held_slot[cut])
            if (held_slot[cut] < slot && (cut >= first_slot_after.size() || slot < first_slot_after[cut]))
              explained = 1'b1;
          if (!explained)
            fail($sformatf("%s: the write to slot %0d (%h) was lost with no bus reset after it was issued",
                           rule, slot, address));
          lost++;
        end
      end
      $display("FIGURE writes_lost %0d", lost);
    end else begin
      logic [31:0] address = table_value[TABLE_CHECKSUM];
      if (memory[address[18:2]] !== table_value[TABLE_CHECKSUM + 1])
        fail($sformatf("%s: the code lines summed to %h, expected %h", rule, memory[address[18:2]],
                       table_value[TABLE_CHECKSUM + 1]));
    end
  endtask

  task automatic start_sweep();
    for (int index = 0; index <= 12; index++) need_table(index);
    case (test)
      "bus_reset_load":   cut_kind = "pad";
      "bus_reset_refill": cut_kind = "data";
      "bus_reset_fetch":  cut_kind = "code";
      default:            cut_kind = "slot";
    endcase
    if (!$value$plusargs("cut_repeats=%d", cut_repeats)) cut_repeats = 2;
    memory[table_value[TABLE_CASE][18:2]] = cut_kind == "slot" ? 32'd2 : 32'd1;
    sweep_state = SWEEP_ARMED;
    settle      = 2;
    sweeping    = 1'b1;
  endtask

  task automatic wait_for_idle_bridge();
    int quiet = 0;
    while (quiet < 40) begin
      @(posedge clk_bus);
      quiet = slave_state == IDLE && !bus_req_valid ? quiet + 1 : 0;
    end
  endtask

  // Each pass halts, waits for the bridge to go idle and pulses rst_core_n
  // for 3 ns. The next pass makes as many writes as bring the request FIFO
  // to a position not yet reached.
  task automatic core_reset_idle_sweep();
    int    writes = 0;
    int    resets = 0;
    bit    reached [8];
    string figure = "";
    logic [31:0] parameter_address = table_value[TABLE_CASE] + 4;

    forever begin
      int base, target;
      wait (core_halted);
      wait_for_idle_bridge();
      if (reached.and()) break;
      if (resets == 24)
        fail($sformatf("core reset with the bridge idle: request FIFO positions%s after %0d resets, not all eight",
                       figure, resets));

      reset_position          = requests_taken % 8;
      reached[reset_position] = 1'b1;
      figure                  = $sformatf("%s %0d", figure, reset_position);
      base                    = requests_taken - writes;
      target                  = 0;
      while (target < 7 && reached[target]) target++;
      writes = ((target - base) % 8 + 8) % 8;
      memory[parameter_address[18:2]] = 32'(writes);

      @(posedge clk_core);
      #(core_period * 0.3);
      rst_core_n           = 1'b0;
      awaiting_reset_fetch = 1'b1;
      #3;
      rst_core_n = 1'b1;
      resets++;
    end
    $display("FIGURE core_resets %0d", resets);
    $display("FIGURE reset_positions%s", figure);
  endtask

  // SEQUENCE
  realtime core_released;
  int      cycles;

  always @(posedge rst_core_n) core_released = $realtime;

  initial begin
    hold_response        = 1'b0;
    junk_cycles          = 0;
    mark                 = 0;
    core_reset_edges     = 0;
    checking             = 1'b0;
    awaiting_reset_fetch = 1'b0;
    sweeping             = 1'b0;
    cuts                 = 0;
    cuts_at              = '{default: 0};
    cut_figure           = "";
    #0.2;
    if (test == "core_reset_idle") begin
      need_table(TABLE_CASE);
      memory[table_value[TABLE_CASE][18:2]]     = 32'd0;
      memory[table_value[TABLE_CASE][18:2] + 1] = 32'd0;
    end else if (test == "bus_reset_load" || test == "bus_reset_refill" || test == "bus_reset_fetch"
                 || test == "bus_reset_write") begin
      start_sweep();
      fork cut_bus(); join_none
    end
    #(10 * bus_period);
    rst_bus_n = 1'b1;
    #(7 * core_period);
    rst_core_n = 1'b1;
    checking   = 1'b1;

    case (test)
      "program", "debug", "counters", "replacement", "jumps", "bus_reset_load", "bus_reset_refill",
      "bus_reset_fetch", "bus_reset_write": ;
      "core_reset":      reset_core_in_transfer();
      "bus_reset":       reset_bus_in_transfer();
      "core_reset_idle": core_reset_idle_sweep();
      default:           fail({"unknown test ", test});
    endcase

    wait (core_halted);
    cycles = int'(($realtime - core_released) / (test == "debug" ? debug_period : core_period));
    repeat (20) @(posedge clk_bus);
    case (test)
      "counters":                            check_counters();
      "replacement":                         check_replacement();
      "jumps":                               check_jumps();
      "core_reset_idle":                     check_traps("core reset with the bridge idle");
      "bus_reset_load", "bus_reset_refill",
      "bus_reset_fetch", "bus_reset_write":  check_sweep();
      default:                               check_results();
    endcase
    $display("FIGURE cycles %0d", cycles);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #0.2;
    #(100000 * (core_period > debug_period ? core_period : debug_period));
    fail("watchdog: the core did not halt");
  end

endmodule
