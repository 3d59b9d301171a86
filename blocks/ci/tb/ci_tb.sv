// Smoke testbench of the CI block: random commands against a reference model, with mid-traffic resets of each domain.

module ci_tb;

  localparam int FIFO_DEPTH = 4;
  localparam int MULTIPLY_WIDTH = 8;

  // CLOCKS AND RESETS
  realtime core_period, bus_period, debug_period;
  string   test;
  int      seed, commands, resets;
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
    if (!$value$plusargs("test=%s", test)) test = "traffic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("commands=%d", commands)) commands = 3000;
    if (!$value$plusargs("resets=%d", resets)) resets = 40;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.8;
    if (!$value$plusargs("bus_period_ns=%f", bus_period)) bus_period = 1.7;
    if (!$value$plusargs("debug_period_ns=%f", debug_period)) debug_period = 3.3;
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

  wire core_clock = dbg_sel ? dbg_clk : clk_core;

  // DESIGN
  logic        cmd_valid = 1'b0;
  logic        cmd_ready;
  logic [2:0]  cmd_op    = '0;
  logic [7:0]  cmd_addr  = '0;
  logic [31:0] cmd_data  = '0;
  logic        bus_valid;
  logic        bus_ready = 1'b0;
  logic [31:0] bus_data;

  // The model assumes the block's default parameters.
  ci_top dut (.*);

  task automatic fail(input string message);
    $display("BENCH FAIL: %s (at %0t)", message, $realtime);
    $finish;
  endtask

  // REFERENCE MODEL
  logic [31:0] ram [256];
  bit          known [256];
  logic [31:0] expected [$];
  int          accepted, delivered, dropped, last_write_addr;
  bit          last_was_write;

  function automatic logic [31:0] outcome(input logic [2:0] op, input logic [31:0] word, input logic [31:0] operand);
    logic [2*MULTIPLY_WIDTH-1:0] product;
    product = word[MULTIPLY_WIDTH-1:0] * operand[MULTIPLY_WIDTH-1:0];
    case (op)
      3'd2:    return word + operand;
      3'd3:    return word - operand;
      3'd4:    return word << operand[4:0];
      3'd5:    return 32'($signed(word) >>> operand[4:0]);
      3'd6:    return $signed(word) < $signed(operand) ? word : operand;
      3'd7:    return 32'(product);
      default: return word;
    endcase
  endfunction

  task automatic accept();
    accepted++;
    last_was_write  = cmd_op == 3'd0;
    last_write_addr = 32'(cmd_addr);
    if (cmd_op == 3'd0) begin
      ram[cmd_addr]   = cmd_data;
      known[cmd_addr] = 1'b1;
    end else begin
      if (!known[cmd_addr]) fail($sformatf("command on address %0d, which holds no known word", cmd_addr));
      expected.push_back(outcome(cmd_op, ram[cmd_addr], cmd_data));
    end
  endtask

  // RESULT MATCHING
  // A reset loses a run of the results outstanding at that time: a bus reset
  // the oldest ones, at most FIFO_DEPTH + 1, and a core reset all but those
  // that the bus side still takes before it sees the reset. Equal results are
  // common (reads, shifts to zero), so every possible run is kept as a
  // hypothesis (so many kept, then so many lost) until the words delivered
  // leave one.
  int since_reset = 0;
  int keep_first [$];
  int lose [$];

  function automatic int position(input int which);
    return since_reset < keep_first[which] ? since_reset : since_reset + lose[which];
  endfunction

  task automatic settle(input int which);
    for (int index = 0; index < since_reset + lose[which]; index++) void'(expected.pop_front());
    dropped     += lose[which];
    delivered   += since_reset;
    since_reset  = 0;
    keep_first   = {};
    lose         = {};
  endtask

  task automatic deliver(input logic [31:0] word);
    int kept [$];
    int lost [$];
    if (lose.size() == 0) begin
      if (expected.size() == 0) fail($sformatf("result %h delivered, none expected", word));
      if (expected[0] != word) fail($sformatf("result %h delivered, %h expected", word, expected[0]));
      void'(expected.pop_front());
      delivered++;
      return;
    end
    foreach (lose[which])
      if (position(which) < expected.size() && expected[position(which)] == word) begin
        kept.push_back(keep_first[which]);
        lost.push_back(lose[which]);
      end
    if (lost.size() == 0) fail($sformatf("result %h fits no loss of results at the last reset", word));
    keep_first = kept;
    lose       = lost;
    since_reset++;
    if (lose.size() == 1 && since_reset >= keep_first[0]) settle(0);
  endtask

  // A hypothesis still open at the next reset is settled on its first survivor.
  task automatic reset_seen(input bit bus);
    if (lose.size() > 0) settle(0);
    // Until the core side sees a bus reset it still fills the FIFO, so the
    // results lost there may include some that are not yet outstanding.
    for (int lost = 0; lost <= (bus ? FIFO_DEPTH + 1 : expected.size()); lost++) begin
      keep_first.push_back(bus ? 0 : expected.size() - lost);
      lose.push_back(lost);
    end
  endtask

  // Results still owed under the hypothesis that explains the most losses.
  function automatic int owed();
    int most = 0;
    if (lose.size() == 0) return expected.size();
    foreach (lose[which]) if (lose[which] > most && since_reset >= keep_first[which]) most = lose[which];
    return expected.size() - since_reset - most;
  endfunction

  // COMMAND SIDE
  // A command stays on the port until it is taken, except across a core reset.
  bit issuing = 1'b0;
  bit first_after_reset = 1'b0;
  int core_edges_after_release = 0;

  task automatic next_command();
    logic [7:0] address;
    address = 8'($urandom_range(15));          // a few words, so results depend on earlier writes
    cmd_valid <= 1'b1;
    cmd_addr  <= address;
    cmd_data  <= $urandom;
    if (!known[address] || $urandom_range(4) == 0) cmd_op <= 3'd0;
    else                                          cmd_op <= 3'($urandom_range(7, 1));
  endtask

  always @(posedge core_clock) begin
    if (rst_core_n) core_edges_after_release++;
    else            core_edges_after_release = 0;

    // The reset synchronizer releases on the second edge, so the port stays
    // closed at the first two edges and must take the waiting command at the third.
    if (cmd_ready && core_edges_after_release <= 2)
      fail($sformatf("cmd_ready high %0d core edges after the reset", core_edges_after_release));
    if (first_after_reset && core_edges_after_release == 3) begin
      if (!(cmd_valid && cmd_ready)) fail("the command offered since the reset was not taken in the first cycle after it");
      first_after_reset = 1'b0;
    end

    if (cmd_valid && cmd_ready) accept();
    if (!cmd_valid || cmd_ready) begin
      if (issuing && rst_core_n && accepted < commands && $urandom_range(3) != 0) next_command();
      else cmd_valid <= 1'b0;
    end
  end

  // BUS SIDE
  bit          bus_was_waiting = 1'b0;
  logic [31:0] bus_word_waiting;
  int          bus_edges_after_release = 0;
  bit          bus_ready_random = 1'b1;
  bit          bus_always_ready = 1'b0;

  always @(posedge clk_bus) begin
    if (rst_bus_n) bus_edges_after_release++;
    else           bus_edges_after_release = 0;

    if (bus_valid && bus_edges_after_release <= 2)
      fail($sformatf("bus_valid high %0d bus edges after the reset", bus_edges_after_release));
    if (bus_was_waiting && rst_bus_n && (!bus_valid || bus_data != bus_word_waiting))
      fail("an offered result changed or was withdrawn before it was taken");

    if (bus_valid && bus_ready) deliver(bus_data);
    bus_was_waiting  = bus_valid && !bus_ready;
    bus_word_waiting = bus_data;

    // Ready is held high from the first cycle after a reset of the bus domain.
    if (bus_edges_after_release < 8 || bus_always_ready) bus_ready <= 1'b1;
    else                             bus_ready <= bus_ready_random && $urandom_range(2) != 0;
  end

  // RESETS
  task automatic reset_core();
    int outstanding;
    @(posedge core_clock);
    #(core_period / 4);
    outstanding = expected.size();
    // A write still in the issue stage may or may not reach the RAM.
    if (last_was_write) known[last_write_addr] = 1'b0;
    reset_seen(1'b0);
    rst_core_n = 1'b0;
    cmd_valid  = 1'b0;
    repeat (3) @(posedge core_clock);
    #(core_period / 4);
    rst_core_n = 1'b1;
    $display("- core reset with %0d results outstanding", outstanding);
    // The access in the first cycle after the reset: a write, since the RAM may
    // have lost the last one.
    cmd_valid = 1'b1;
    cmd_op    = 3'd0;
    cmd_addr  = last_was_write ? 8'(last_write_addr) : 8'($urandom_range(15));
    cmd_data  = $urandom;
    first_after_reset = 1'b1;
  endtask

  task automatic reset_bus();
    int outstanding;
    @(posedge clk_bus);
    #(bus_period / 4);
    outstanding = expected.size();
    // The FIFO and the output register are emptied; the pipeline keeps its results.
    reset_seen(1'b1);
    rst_bus_n = 1'b0;
    repeat (3) @(posedge clk_bus);
    #(bus_period / 4);
    rst_bus_n = 1'b1;
    $display("- bus reset with %0d results outstanding", outstanding);
  endtask

  // SEQUENCE
  int cycles = 0;
  always @(posedge core_clock) cycles++;

  initial begin
    #1;
    repeat (4) @(posedge clk_bus);
    rst_bus_n = 1'b1;
    repeat (4) @(posedge core_clock);
    #(core_period / 4);
    rst_core_n = 1'b1;
    issuing = 1'b1;

    if (test == "core_reset" || test == "bus_reset") begin
      for (int count = 0; count < resets; count++) begin
        wait (accepted >= (count + 1) * commands / (resets + 1));
        // Mid-traffic: results wait in the pipeline and the FIFO. Every other
        // core reset comes while the bus side drains a partly filled FIFO, so
        // that it would take any stale word that the reset made appear there.
        if (test == "core_reset" && count % 2 == 1) begin
          bus_always_ready = 1'b1;
          repeat (count % 5 + 2) @(posedge clk_bus);
        end else begin
          bus_ready_random = 1'b0;
          wait (expected.size() >= 2 + count % (FIFO_DEPTH + 1));
        end
        if (test == "core_reset") begin
          bus_always_ready = 1'b1;
          reset_core();
          repeat (8) @(posedge clk_bus);
          bus_always_ready = 1'b0;
        end else begin
          reset_bus();
        end
        bus_ready_random = 1'b1;
      end
    end else if (test != "traffic" && test != "debug") begin
      fail($sformatf("unknown test %s", test));
    end

    wait (accepted >= commands);
    issuing = 1'b0;
    fork
      wait (owed() == 0);
      begin
        repeat (200) @(posedge clk_bus);
        fail($sformatf("%0d results never arrived", owed()));
      end
    join_any
    disable fork;
    foreach (lose[which])
      if (since_reset >= keep_first[which] && since_reset + lose[which] == expected.size()) begin
        settle(which);
        break;
      end
    if (expected.size() != 0) fail("the results delivered fit no loss at the last reset");
    if (dropped > 0 && test != "core_reset" && test != "bus_reset") fail("results were lost with no reset");
    $display("FIGURE commands %0d", accepted);
    $display("FIGURE results %0d", delivered);
    $display("FIGURE dropped %0d", dropped);
    $display("FIGURE cycles %0d", cycles);
    $display("BENCH PASS");
    $finish;
  end

endmodule
