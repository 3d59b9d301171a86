// Smoke testbench of the L2 slice: random traffic and resets against a memory model and a reference cache.

module l2_tb;

  localparam int SETS = 64;
  localparam int WAYS = 8;

  // CLOCK AND RESET
  realtime period;
  string   test;
  int      seed;
  int      requests;     // requests to generate before the run drains

  logic clk_req   = 1'b0;
  logic rst_req_n = 1'b1;

  // Reset falls just after time 0, so the asynchronous resets see an edge
  // from any starting state.
  initial begin
    if (!$value$plusargs("test=%s", test)) test = "traffic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period)) period = 1.0;
    if (!$value$plusargs("requests=%d", requests)) requests = test == "traffic" ? 6000 : 3000;
    void'($urandom(seed));
    #0.1;
    rst_req_n = 1'b0;
    fork
      forever #(period / 2) clk_req = !clk_req;
    join_none
  end

  // DESIGN
  logic        req_valid = 1'b0, req_ready, req_write = 1'b0;
  logic [30:0] req_addr = '0;
  logic [31:0] req_wdata = '0;
  logic [3:0]  req_wstrb = '0;
  logic        resp_valid, resp_ready = 1'b0;
  logic [31:0] resp_rdata;
  logic        mem_req_valid, mem_req_ready = 1'b0, mem_req_write;
  logic [26:0] mem_req_addr;
  logic [1:0]  mem_req_beat;
  logic [31:0] mem_req_wdata;
  logic        mem_resp_valid = 1'b0, mem_resp_ready;
  logic [31:0] mem_resp_rdata = '0;
  logic        mem_idle;

  l2_top dut (.*);

  // FAILURE
  // $finish lets the current process run to the end of its time step, so
  // the verdict is printed only if nothing failed.
  bit failed = 1'b0;

  task automatic fail(input string message);
    if (!failed) $display("BENCH FAIL: %s (at %0t)", message, $realtime);
    failed = 1'b1;
    $finish;
  endtask

  // MEMORY MODEL
  // Lines never written hold a pattern of their address. A read returns the
  // line as it was when the read was accepted. The model has no reset, so
  // beats owed to the slice are still sent after a slice reset.
  logic [127:0] memory [logic [26:0]];
  logic [127:0] read_line [$];
  logic [26:0]  read_address [$];
  int           beats_sent;          // beats of the head read already taken
  int           owed_beats = 0;
  int           beat_gap;
  bit           hold_beats = 1'b0;   // keeps the next beat back
  bit           burst_open = 1'b0;
  logic [26:0]  burst_address;
  int           burst_next;
  logic [127:0] burst_line;
  int           stretch_request, stretch_response;

  assign mem_idle = owed_beats == 0;

  function automatic logic [127:0] initial_line(input logic [26:0] line);
    for (int word = 0; word < 4; word++)
      initial_line[32*word +: 32] = {line[26:0], 2'(word), 3'b101} ^ 32'h5A3C_0000;
  endfunction

  function automatic logic [127:0] memory_line(input logic [26:0] line);
    return memory.exists(line) ? memory[line] : initial_line(line);
  endfunction

  // REFERENCE CACHE
  // Written from the rules of the block's document: lookup in all ways, an
  // invalid way filled first (lowest index), else the tree pseudo-LRU
  // victim; a dirty victim is written back in four beats before the line
  // read; reset drops every line.
  typedef struct {
    bit           valid;
    bit           dirty;
    logic [20:0]  tag;
    logic [127:0] data;
  } line_t;

  typedef struct {
    bit           write;
    logic [26:0]  address;
    int           beat;
    logic [127:0] line;
  } memory_op_t;

  line_t        ref_line [SETS][WAYS];
  logic [6:0]   ref_plru [SETS];
  logic [127:0] ref_memory [logic [26:0]];
  logic [31:0]  expected_response [$];
  memory_op_t   expected_op [$];

  int hits, misses, writebacks, writes, responses, resets;

  function automatic logic [2:0] plru_victim(input logic [6:0] bits);
    int node = 0;
    plru_victim = '0;
    for (int level = 0; level < 3; level++) begin
      plru_victim = {plru_victim[1:0], bits[node]};
      node        = 2 * node + 1 + int'(bits[node]);
    end
  endfunction

  function automatic logic [6:0] plru_touch(input logic [6:0] bits, input logic [2:0] way);
    int node = 0;
    plru_touch = bits;
    for (int level = 0; level < 3; level++) begin
      plru_touch[node] = !way[2 - level];
      node             = 2 * node + 1 + int'(way[2 - level]);
    end
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old_word, input logic [31:0] new_word,
                                        input logic [3:0] strobe);
    for (int lane = 0; lane < 4; lane++)
      merge[8*lane +: 8] = strobe[lane] ? new_word[8*lane +: 8] : old_word[8*lane +: 8];
  endfunction

  function automatic logic [127:0] reference_memory_line(input logic [26:0] line);
    return ref_memory.exists(line) ? ref_memory[line] : initial_line(line);
  endfunction

  task automatic reference_request(input bit write, input logic [30:0] address, input logic [31:0] wdata,
                                   input logic [3:0] strobe, output bit hit);
    int         set  = int'(address[9:4]);
    int         word = int'(address[3:2]);
    int         way  = -1;
    memory_op_t op;

    for (int candidate = 0; candidate < WAYS; candidate++)
      if (ref_line[set][candidate].valid && ref_line[set][candidate].tag == address[30:10]) way = candidate;
    hit = way >= 0;

    if (hit) begin
      hits++;
    end else begin
      misses++;
      way = int'(plru_victim(ref_plru[set]));
      for (int candidate = WAYS - 1; candidate >= 0; candidate--)
        if (!ref_line[set][candidate].valid) way = candidate;

      if (ref_line[set][way].valid && ref_line[set][way].dirty) begin
        writebacks++;
        for (int beat = 0; beat < 4; beat++) begin
          op.write   = 1'b1;
          op.address = {ref_line[set][way].tag, 6'(set)};
          op.beat    = beat;
          op.line    = ref_line[set][way].data;
          expected_op.push_back(op);
        end
      end

      op.write   = 1'b0;
      op.address = address[30:4];
      op.beat    = 0;
      op.line    = '0;
      expected_op.push_back(op);

      ref_line[set][way].valid = 1'b1;
      ref_line[set][way].dirty = 1'b0;
      ref_line[set][way].tag   = address[30:10];
      ref_line[set][way].data  = reference_memory_line(address[30:4]);
    end

    if (write) begin
      writes++;
      ref_line[set][way].data[32*word +: 32] = merge(ref_line[set][way].data[32*word +: 32], wdata, strobe);
      ref_line[set][way].dirty = 1'b1;
    end
    ref_plru[set] = plru_touch(ref_plru[set], 3'(way));
    expected_response.push_back(ref_line[set][way].data[32*word +: 32]);
  endtask

  task automatic reference_reset();
    for (int set = 0; set < SETS; set++) begin
      ref_plru[set] = '0;
      for (int way = 0; way < WAYS; way++) begin
        ref_line[set][way].valid = 1'b0;
        ref_line[set][way].dirty = 1'b0;
      end
    end
    expected_response.delete();
    expected_op.delete();
  endtask

  // REQUEST STREAM
  // Addresses come from four sets and twelve tags, so lines are evicted
  // often, and from a few far lines that are read once.
  function automatic logic [30:0] random_address();
    logic [5:0]  set  = 6'(($urandom_range(3) * 17 + 5) % SETS);
    logic [20:0] tag  = 21'($urandom_range(11) * 21'h0_4A5B + 21'h1_0001);
    logic [1:0]  word = 2'($urandom_range(3));
    if ($urandom_range(15) == 0) {tag, set} = 27'($urandom);
    return {tag, set, word, 2'b00};
  endfunction

  task automatic new_request();
    req_valid <= 1'b1;
    req_write <= $urandom_range(9) < 4;
    req_addr  <= random_address();
    req_wdata <= $urandom;
    req_wstrb <= $urandom_range(3) == 0 ? 4'($urandom) : 4'hF;
  endtask

  int  issued;
  int  issued_after_reset;
  bit  stop_requests = 1'b0;

  // PORT CHECKS AND MODELS
  int          cycles_out_of_reset;
  bit          checking = 1'b0;
  bit          request_pending, response_pending;
  logic [61:0] held_request;
  logic [31:0] held_response;

  // Events for the reset sequences
  bit miss_open;          // a miss accepted, no memory request of it yet
  int miss_age;
  int last_write_beat;    // beat of the write accepted at the last edge, or -1
  bit fill_read_taken;    // fill read accepted at the last edge
  int own_beats;          // beats taken of the read the slice asked for last
  int stale_at_request;   // first requests after a reset with beats still owed
  int stale_beats;        // beats of a read from before the last reset
  int release_edges;      // rising edges since the release, while its request waits
  int reads_since_reset;

  always @(posedge clk_req) begin
    bit hit;

    // Ports of the slice in reset
    cycles_out_of_reset = rst_req_n ? cycles_out_of_reset + 1 : 0;
    if (checking && !rst_req_n && (req_ready || mem_req_valid || mem_resp_ready || resp_valid))
      fail("port open while the slice is in reset");
    if (checking && cycles_out_of_reset > 3 && !mem_resp_ready)
      fail("mem_resp_ready low out of reset");

    // Outputs held until taken
    if (checking && request_pending && rst_req_n &&
        (!mem_req_valid || held_request != {mem_req_write, mem_req_addr, mem_req_beat, mem_req_wdata}))
      fail("memory request changed before it was taken");
    if (checking && response_pending && rst_req_n && (!resp_valid || held_response != resp_rdata))
      fail("response changed before it was taken");
    request_pending  = mem_req_valid && !mem_req_ready && rst_req_n;
    held_request     = {mem_req_write, mem_req_addr, mem_req_beat, mem_req_wdata};
    response_pending = resp_valid && !resp_ready && rst_req_n;
    held_response    = resp_rdata;

    last_write_beat = -1;
    fill_read_taken = 1'b0;
    if (miss_open) miss_age++;

    // Request port
    // The request offered at the release must be taken at the fourth rising
    // edge after it: two in the synchronizer and one to leave reset.
    if (release_edges >= 0 && rst_req_n) release_edges++;
    if (release_edges > 4) fail("first request after reset not taken at the fourth edge");
    if (req_valid && req_ready) begin
      if (release_edges >= 0 && release_edges != 4)
        fail($sformatf("first request after reset taken at edge %0d", release_edges));
      release_edges = -1;
      if (reads_since_reset == 0 && owed_beats > 0 && issued_after_reset == 0) stale_at_request++;
      issued_after_reset++;
      reference_request(req_write, req_addr, req_wdata, req_wstrb, hit);
      miss_open = !hit;
      miss_age  = 0;
    end

    if (resp_valid && resp_ready) begin
      if (expected_response.size() == 0) fail("response with no request open");
      if (resp_rdata !== expected_response[0])
        fail($sformatf("response %h, expected %h", resp_rdata, expected_response[0]));
      void'(expected_response.pop_front());
      responses++;
    end

    // Memory request channel
    if (mem_req_valid && mem_req_ready) begin
      memory_op_t op;
      if (expected_op.size() == 0) fail("memory request that the reference does not expect");
      op = expected_op.pop_front();
      miss_open = 1'b0;
      if (mem_req_write !== op.write || mem_req_addr !== op.address ||
          (op.write && (int'(mem_req_beat) != op.beat || mem_req_wdata !== op.line[32*op.beat +: 32])))
        fail($sformatf("memory request write %b line %h beat %0d data %h, expected write %b line %h beat %0d data %h",
                       mem_req_write, mem_req_addr, mem_req_beat, mem_req_wdata, op.write, op.address, op.beat,
                       op.line[32*op.beat +: 32]));

      if (mem_req_write) begin
        last_write_beat = int'(mem_req_beat);
        if (mem_req_beat == 2'd0) begin
          burst_open    = 1'b1;
          burst_address = mem_req_addr;
          burst_next    = 1;
          burst_line    = memory_line(mem_req_addr);
          burst_line[31:0] = mem_req_wdata;
        end else begin
          if (!burst_open || burst_address != mem_req_addr || burst_next != int'(mem_req_beat))
            fail("write beat out of order");
          burst_line[32*mem_req_beat +: 32] = mem_req_wdata;
          burst_next++;
          if (mem_req_beat == 2'd3) begin
            memory[burst_address]     = burst_line;
            ref_memory[burst_address] = op.line;
            burst_open = 1'b0;
          end
        end
      end else begin
        // The slice must never ask for a line while the memory still owes
        // beats, or it could take them as its own.
        if (owed_beats != 0) fail("fill read sent while the memory still owes beats");
        burst_open = 1'b0;
        read_address.push_back(mem_req_addr);
        read_line.push_back(memory_line(mem_req_addr));
        owed_beats += 4;
        beats_sent  = 0;
        beat_gap    = $urandom_range(4, 1);
        own_beats   = 0;
        fill_read_taken = 1'b1;
        reads_since_reset++;
      end
    end

    // Memory response channel
    if (mem_resp_valid && mem_resp_ready) begin
      owed_beats--;
      beats_sent++;
      if (reads_since_reset == 0) stale_beats++;
      else                        own_beats++;
      mem_resp_valid <= 1'b0;
      beat_gap = $urandom_range(3) == 0 ? $urandom_range(8) : 0;
      if (beats_sent == 4) begin
        void'(read_address.pop_front());
        void'(read_line.pop_front());
        beats_sent = 0;
      end
    end else if (mem_resp_valid) begin
      mem_resp_valid <= 1'b1;
    end

    if (read_line.size() != 0 && !(mem_resp_valid && !mem_resp_ready)) begin
      if (beat_gap > 0) begin
        beat_gap--;
      end else if (!hold_beats) begin
        mem_resp_valid <= 1'b1;
        mem_resp_rdata <= read_line[0][32*beats_sent +: 32];
      end
    end

    // Back-pressure in random stretches
    if (stretch_request > 0) stretch_request--;
    else if ($urandom_range(15) == 0) stretch_request = $urandom_range(12);
    mem_req_ready <= stretch_request == 0 && $urandom_range(3) != 0;

    if (stretch_response > 0) stretch_response--;
    else if ($urandom_range(15) == 0) stretch_response = $urandom_range(12);
    resp_ready <= stretch_response == 0 && $urandom_range(3) != 0;

    // Next request
    if ((req_valid && req_ready) || !req_valid) begin
      if (issued < requests && !stop_requests && $urandom_range(3) != 0) begin
        new_request();
        issued++;
      end else begin
        req_valid <= 1'b0;
      end
    end
  end

  // RESET SEQUENCES
  typedef enum {TRAFFIC, MISS, WRITEBACK_BEATS, FILL_OWED, FILL_BEATS, TWICE} point_t;

  localparam point_t ORDER [6] = '{MISS, WRITEBACK_BEATS, FILL_OWED, FILL_BEATS, TRAFFIC, TWICE};

  int points [6];

  // Reset falls and rises in mid-cycle. A new request is offered from the
  // first cycle after the release.
  task automatic pulse_reset(input point_t point, input int hold_after);
    points[int'(point)]++;
    resets++;
    rst_req_n     = 1'b0;
    release_edges = -1;
    reference_reset();
    miss_open = 1'b0;
    repeat ($urandom_range(4, 1)) @(negedge clk_req);
    rst_req_n          = 1'b1;
    release_edges      = 0;
    reads_since_reset  = 0;
    issued_after_reset = 0;
    new_request();
    issued++;
    if (hold_after > 0) begin
      repeat (hold_after) @(negedge clk_req);
      hold_beats = 1'b0;
    end
  endtask

  task automatic reset_at(input point_t point);
    int cycles = 0;
    bit reached = 1'b0;
    while (!reached) begin
      @(negedge clk_req);
      if (++cycles > 20000) fail($sformatf("reset point %s never reached", point.name()));
      case (point)
        TRAFFIC:         reached = $urandom_range(40) == 0;
        MISS:            reached = miss_open && miss_age == 2;
        WRITEBACK_BEATS: reached = last_write_beat == 1 || last_write_beat == 2;
        FILL_OWED:       reached = fill_read_taken;
        FILL_BEATS:      reached = reads_since_reset > 0 && (own_beats == 1 || own_beats == 2) && owed_beats > 0;
        TWICE:           reached = 1'b1;
        default:         reached = 1'b1;
      endcase
    end

    // Beats of the open read are held back across the reset and sent some
    // cycles after it, once the first miss after the reset is waiting.
    if (point == FILL_OWED) begin
      hold_beats = 1'b1;
      repeat ($urandom_range(3)) @(negedge clk_req);
      pulse_reset(point, $urandom_range(12, 4));
    end else if (point == TWICE) begin
      pulse_reset(TRAFFIC, 0);
      repeat ($urandom_range(3)) @(negedge clk_req);
      pulse_reset(point, 0);
    end else begin
      pulse_reset(point, 0);
    end
  endtask

  // SEQUENCE
  int cycles;

  initial begin
    cycles_out_of_reset = 0;
    release_edges = -1;
    miss_open = 1'b0;
    reads_since_reset = 1;
    issued_after_reset = 1;
    reference_reset();
    #0.2;
    #(5 * period);
    @(negedge clk_req);
    rst_req_n = 1'b1;
    checking  = 1'b1;

    case (test)
      "traffic": ;
      "resets":
        for (int round = 0; round < 6; round++)
          foreach (ORDER[index]) reset_at(ORDER[index]);
      "random_resets":
        while (issued < requests) begin
          repeat ($urandom_range(1500, 200)) @(negedge clk_req);
          pulse_reset(TRAFFIC, 0);
        end
      default: fail({"unknown test ", test});
    endcase

    while (issued < requests) @(negedge clk_req);
    stop_requests = 1'b1;
    cycles = 0;
    while (req_valid || expected_response.size() != 0 || expected_op.size() != 0 || owed_beats != 0) begin
      @(negedge clk_req);
      if (++cycles > 5000) fail("slice did not drain");
    end
    repeat (10) @(negedge clk_req);
    check_results();
    $display("FIGURE requests %0d responses %0d hits %0d misses %0d writebacks %0d writes %0d resets %0d",
             issued, responses, hits, misses, writebacks, writes, resets);
    $display("FIGURE stale_beats %0d stale_at_request %0d", stale_beats, stale_at_request);
    foreach (ORDER[index]) $display("FIGURE reset_%s %0d", ORDER[index].name(), points[int'(ORDER[index])]);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

  // RESULT CHECKS
  task automatic check_results();
    if (hits == 0 || misses == 0 || writebacks == 0) fail("no hit, miss or writeback");
    foreach (memory[line])
      if (memory[line] !== reference_memory_line(line)) fail($sformatf("memory line %h differs", line));
    foreach (ref_memory[line])
      if (memory_line(line) !== ref_memory[line]) fail($sformatf("memory line %h differs", line));
    if (test == "resets") begin
      foreach (ORDER[index])
        if (points[int'(ORDER[index])] == 0) fail($sformatf("reset point %s not covered", ORDER[index].name()));
      if (stale_beats == 0 || stale_at_request == 0) fail("no stale beat after a reset");
    end
  endtask

  // WATCHDOG
  initial begin
    #(2000000 * period);
    fail("watchdog");
  end

endmodule
