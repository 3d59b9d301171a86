// Write-back L2 slice of 64 sets and 16-byte lines, with one tag and one data macro per way.
module l2_top #(
  parameter int WAYS = 8
) (
  input  logic        clk_req,
  input  logic        rst_req_n,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_write,
  input  logic [30:0] req_addr,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_wstrb,
  output logic        resp_valid,
  input  logic        resp_ready,
  output logic [31:0] resp_rdata,

  output logic        mem_req_valid,
  input  logic        mem_req_ready,
  output logic        mem_req_write,
  output logic [26:0] mem_req_addr,      // line address, byte address bits 30 to 4
  output logic [1:0]  mem_req_beat,
  output logic [31:0] mem_req_wdata,
  input  logic        mem_resp_valid,
  output logic        mem_resp_ready,
  input  logic [31:0] mem_resp_rdata,
  input  logic        mem_idle
);

  localparam int SETS      = 64;
  localparam int WAY_BITS  = $clog2(WAYS);
  localparam int PLRU_BITS = WAYS - 1;

  typedef enum logic [3:0] {START, IDLE, LOOKUP, COMPARE, WRITE, EVICT, WRITEBACK, FILL_REQUEST, FILL,
                            RESPOND} state_t;

  // RESET
  logic reset_n;

  reset_sync reset_sync (
    .clock       (clk_req),
    .reset_in_n  (rst_req_n),
    .reset_out_n (reset_n)
  );

  // REQUEST
  state_t      state;
  logic        request_write;
  logic [30:2] request_address;
  logic [31:0] request_wdata;
  logic [3:0]  request_wstrb;

  wire unused_offset = ^req_addr[1:0];   // requests are word aligned

  wire [5:0]  request_set  = request_address[9:4];
  wire [1:0]  request_word = request_address[3:2];
  wire [20:0] request_tag  = request_address[30:10];

  // LINE STATE
  logic [WAYS-1:0]      valid [SETS];
  logic [WAYS-1:0]      dirty [SETS];
  logic [PLRU_BITS-1:0] plru  [SETS];

  // PSEUDO-LRU TREE
  // Node n has children 2n+1 and 2n+2, and a node bit of 1 points the
  // victim to the upper half.
  function automatic logic [WAY_BITS-1:0] plru_victim(input logic [PLRU_BITS-1:0] bits);
    int node = 0;
    plru_victim = '0;
    for (int level = 0; level < WAY_BITS; level++) begin
      plru_victim = WAY_BITS'({plru_victim, bits[node]});
      node        = 2 * node + 1 + int'(bits[node]);
    end
  endfunction

  function automatic logic [PLRU_BITS-1:0] plru_touch(input logic [PLRU_BITS-1:0] bits,
                                                      input logic [WAY_BITS-1:0]  way);
    int node = 0;
    plru_touch = bits;
    for (int level = 0; level < WAY_BITS; level++) begin
      plru_touch[node] = !way[WAY_BITS-1-level];
      node             = 2 * node + 1 + int'(way[WAY_BITS-1-level]);
    end
  endfunction

  // LOOKUP
  // The set's flags are registered while the macros read, and the victim is
  // chosen from them in the compare cycle, beside the tag compare.
  logic [WAYS-1:0]      set_valid;
  logic [WAYS-1:0]      set_dirty;
  logic [PLRU_BITS-1:0] set_plru;
  logic [WAY_BITS-1:0]  victim;

  always_comb begin
    victim = plru_victim(set_plru);
    for (int way = WAYS - 1; way >= 0; way--)
      if (!set_valid[way]) victim = WAY_BITS'(way);
  end

  wire victim_dirty = set_valid[victim] && set_dirty[victim];

  // COMPARE
  logic [20:0]         tag_read  [WAYS];
  logic [31:0]         data_read [WAYS];
  logic [WAYS-1:0]     way_hit;
  logic [WAY_BITS-1:0] hit_way_next;
  logic [31:0]         hit_data;

  always_comb begin
    hit_way_next = '0;
    hit_data     = '0;
    for (int way = 0; way < WAYS; way++) begin
      way_hit[way] = set_valid[way] && tag_read[way] == request_tag;
      if (way_hit[way]) hit_way_next = WAY_BITS'(way);
      hit_data |= way_hit[way] ? data_read[way] : '0;
    end
  end

  wire hit = |way_hit;

  // CONTROL
  logic [WAY_BITS-1:0] line_way;       // hit way, or the victim of a miss
  logic [20:0]         victim_tag;
  logic [31:0]         result;
  logic [2:0]          beat;
  logic [31:0]         line_buffer [4];
  logic                idle_seen;
  logic                fill_pending;
  logic                port_open;      // out of reset for a full cycle
  logic [1:0]          fill_word;
  logic [31:0]         fill_data;

  wire mem_request_taken = mem_req_valid && mem_req_ready;
  wire fill_beat         = state == FILL && mem_resp_valid;
  wire fill_last         = fill_pending && fill_word == 2'd3;

  function automatic logic [31:0] merge(input logic [31:0] old_word, input logic [31:0] new_word,
                                        input logic [3:0] strobe);
    for (int lane = 0; lane < 4; lane++)
      merge[8*lane +: 8] = strobe[lane] ? new_word[8*lane +: 8] : old_word[8*lane +: 8];
  endfunction

  always_ff @(posedge clk_req or negedge reset_n)
    if (!reset_n) begin
      state           <= START;
      request_write   <= 1'b0;
      request_address <= '0;
      request_wdata   <= '0;
      request_wstrb   <= '0;
      set_valid       <= '0;
      set_dirty       <= '0;
      set_plru        <= '0;
      port_open       <= 1'b0;
      line_way        <= '0;
      victim_tag      <= '0;
      result          <= '0;
      beat            <= '0;
      line_buffer     <= '{default: '0};
      idle_seen       <= 1'b0;
      fill_pending    <= 1'b0;
      fill_word       <= '0;
      fill_data       <= '0;
      resp_valid      <= 1'b0;
      resp_rdata      <= '0;
    end else begin
      // No fill read may go out after reset until the memory has owed no
      // beat, so that every beat of an earlier read is dropped first.
      if (mem_idle) idle_seen <= 1'b1;
      port_open <= 1'b1;

      if (resp_valid && resp_ready) resp_valid <= 1'b0;

      fill_pending <= fill_beat;
      if (fill_beat) begin
        fill_word <= beat[1:0];
        fill_data <= mem_resp_rdata;
        if (beat[1:0] == request_word) begin
          if (request_write) fill_data <= merge(mem_resp_rdata, request_wdata, request_wstrb);
          result <= request_write ? merge(mem_resp_rdata, request_wdata, request_wstrb) : mem_resp_rdata;
        end
        beat <= beat + 1'b1;
      end

      case (state)
        START:
          state <= IDLE;

        IDLE:
          if (req_valid) begin
            state           <= LOOKUP;
            request_write   <= req_write;
            request_address <= req_addr[30:2];
            request_wdata   <= req_wdata;
            request_wstrb   <= req_wstrb;
          end

        LOOKUP: begin
          state     <= COMPARE;
          set_valid <= valid[request_set];
          set_dirty <= dirty[request_set];
          set_plru  <= plru[request_set];
        end

        COMPARE: begin
          victim_tag <= tag_read[victim];
          result     <= hit_data;
          beat       <= '0;
          if (hit) begin
            line_way <= hit_way_next;
            state    <= request_write ? WRITE : RESPOND;
          end else begin
            line_way <= victim;
            state    <= victim_dirty ? EVICT : FILL_REQUEST;
          end
        end

        WRITE: begin
          state  <= RESPOND;
          result <= merge(result, request_wdata, request_wstrb);
        end

        // The victim's words are read one a cycle and caught a cycle later.
        EVICT: begin
          beat <= beat + 1'b1;
          if (beat != 3'd0) line_buffer[beat[1:0] - 2'd1] <= data_read[line_way];
          if (beat == 3'd4) begin
            state <= WRITEBACK;
            beat  <= '0;
          end
        end

        WRITEBACK:
          if (mem_request_taken) begin
            beat <= beat + 1'b1;
            if (beat == 3'd3) begin
              state <= FILL_REQUEST;
              beat  <= '0;
            end
          end

        FILL_REQUEST:
          if (mem_request_taken) state <= FILL;

        FILL:
          if (fill_last) state <= RESPOND;

        RESPOND:
          if (!resp_valid || resp_ready) begin
            state      <= IDLE;
            resp_valid <= 1'b1;
            resp_rdata <= result;
          end

        default:
          state <= START;
      endcase
    end

  assign req_ready      = state == IDLE;
  // mem_resp_ready has its own flop, so that the port is not a leaf of the
  // reset tree.
  assign mem_resp_ready = port_open;

  // MEMORY REQUESTS
  assign mem_req_valid = state == WRITEBACK || (state == FILL_REQUEST && idle_seen);
  assign mem_req_write = state == WRITEBACK;
  assign mem_req_addr  = state == WRITEBACK ? {victim_tag, request_set} : request_address[30:4];
  assign mem_req_beat  = beat[1:0];
  assign mem_req_wdata = line_buffer[beat[1:0]];

  // LINE STATE UPDATE
  // Reset clears every flag at once, so a reset in mid-miss leaves every line
  // invalid. The victim is invalid from the miss on, and valid again only
  // when its last fill word is written.
  wire write_hit  = state == WRITE;
  wire miss_start = state == COMPARE && !hit;
  wire touch      = (state == COMPARE && hit) || fill_last;

  always_ff @(posedge clk_req or negedge reset_n)
    if (!reset_n) begin
      for (int set = 0; set < SETS; set++) begin
        valid[set] <= '0;
        dirty[set] <= '0;
        plru[set]  <= '0;
      end
    end else begin
      if (miss_start) valid[request_set][victim] <= 1'b0;
      if (fill_last) begin
        valid[request_set][line_way] <= 1'b1;
        dirty[request_set][line_way] <= request_write;
      end
      if (write_hit) dirty[request_set][line_way] <= 1'b1;
      if (touch) plru[request_set] <= plru_touch(plru[request_set], state == COMPARE ? hit_way_next : line_way);
    end

  // MACROS
  for (genvar way = 0; way < WAYS; way++) begin : g_way
    wire own_way = line_way == WAY_BITS'(way);

    logic       tag_enable, tag_write, data_enable, data_write;
    logic [7:0] data_address;
    logic [31:0] data_value;

    always_comb begin
      tag_enable   = state == LOOKUP;
      tag_write    = 1'b0;
      data_enable  = state == LOOKUP;
      data_write   = 1'b0;
      data_address = {request_set, request_word};
      data_value   = fill_data;

      case (state)
        WRITE: begin
          data_enable = own_way;
          data_write  = 1'b1;
          data_value  = merge(result, request_wdata, request_wstrb);
        end

        EVICT: begin
          data_enable  = own_way && beat != 3'd4;
          data_address = {request_set, beat[1:0]};
        end

        FILL: begin
          tag_enable   = own_way && fill_last;
          tag_write    = 1'b1;
          data_enable  = own_way && fill_pending;
          data_write   = 1'b1;
          data_address = {request_set, fill_word};
        end

        default: ;
      endcase
    end

    fakeram7_64x21 tag_ram (
      .clk     (clk_req),
      .ce_in   (tag_enable),
      .we_in   (tag_write),
      .addr_in (request_set),
      .wd_in   (request_tag),
      .rd_out  (tag_read[way])
    );

    fakeram7_256x32 data_ram (
      .clk     (clk_req),
      .ce_in   (data_enable),
      .we_in   (data_write),
      .addr_in (data_address),
      .wd_in   (data_value),
      .rd_out  (data_read[way])
    );
  end

endmodule
