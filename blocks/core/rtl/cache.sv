// Set-associative cache of 64 sets and 16-byte lines, with one data and one tag macro per way.
module cache #(
  parameter int WAYS     = 2,       // 0 sends every access over the bus
  parameter bit WRITABLE = 1'b0     // write-through, no allocation on a write miss
) (
  input  logic        clock,
  input  logic        reset_n,

  // A stage load names the access that the stage holds from the next cycle.
  input  logic        stage_load,
  input  logic [9:2]  stage_load_address,  // set and word of the next access
  output logic        lookup_ready,

  input  logic        stage_valid,
  input  logic        stage_hold,          // start no new bus access
  input  logic [31:0] stage_address,
  input  logic        stage_write,
  input  logic [31:0] stage_write_data,
  input  logic [3:0]  stage_write_strobe,
  output logic        stage_done,
  output logic        stage_error,
  output logic [31:0] stage_read_data,
  output logic        stage_started,

  output logic        read_valid,
  output logic [31:0] read_address,
  output logic        read_burst,
  input  logic        read_ready,
  output logic        write_valid,
  output logic [31:0] write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_ready,
  input  logic        response_valid,
  input  logic [31:0] response_data,
  input  logic        response_error,
  input  logic        response_last
);

  localparam int SETS      = 64;
  localparam int WAY_BITS  = WAYS > 1 ? $clog2(WAYS) : 1;
  localparam int ALLOCATED = WAYS > 0 ? WAYS : 1;
  localparam int PLRU_BITS = WAYS > 1 ? WAYS - 1 : 1;

  typedef enum logic [2:0] {INIT, IDLE, REQUEST, FILL, REPLAY} state_t;

  state_t               state;
  logic [5:0]           init_set;
  logic [31:0]          miss_address;
  logic                 miss_cached;
  logic [WAY_BITS-1:0]  victim, victim_next;
  logic [1:0]           beat;
  logic                 fill_error;
  logic                 retarget;
  logic                 held_valid, held_error;
  logic [31:0]          held_data;
  logic [PLRU_BITS-1:0] plru [SETS];

  logic [20:0]          tag_read  [ALLOCATED];
  logic [31:0]          data_read [ALLOCATED];
  logic [ALLOCATED-1:0] way_hit;
  logic [WAY_BITS-1:0]  hit_way;
  logic [31:0]          hit_data;

  wire [5:0]  stage_set    = stage_address[9:4];
  wire [19:0] stage_tag    = stage_address[29:10];
  wire        stage_cached = WAYS > 0 && stage_address[31:30] == 2'b00;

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
  always_comb begin
    way_hit  = '0;
    hit_way  = '0;
    hit_data = data_read[0];
    for (int way = 0; way < WAYS; way++)
      if (tag_read[way][20] && tag_read[way][19:0] == stage_tag) begin
        way_hit[way] = 1'b1;
        hit_way      = WAY_BITS'(way);
        hit_data     = data_read[way];
      end
  end

  wire hit = stage_cached && |way_hit;

  // Invalid ways are filled first, then the pseudo-LRU victim.
  always_comb begin
    victim_next = WAYS > 1 ? plru_victim(plru[stage_set]) : '0;
    for (int way = WAYS - 1; way >= 0; way--)
      if (!tag_read[way][20]) victim_next = WAY_BITS'(way);
  end

  // STAGE RESULT
  wire idle         = state == IDLE;
  wire start_access = stage_valid && idle && !held_valid && !stage_hold;
  wire write_now    = WRITABLE && start_access && stage_write;
  wire write_hit    = write_now && hit && write_ready;
  wire read_hit     = start_access && !stage_write && hit;
  wire read_miss    = start_access && !stage_write && !hit;

  assign write_valid   = write_now;
  assign write_address = stage_address;
  assign write_data    = stage_write_data;
  assign write_strobe  = stage_write_strobe;

  assign stage_done      = stage_valid && (held_valid || read_hit || (write_now && write_ready));
  assign stage_error     = held_valid && held_error;
  assign stage_read_data = held_valid ? held_data : hit_data;
  assign stage_started   = !idle || held_valid;

  // A cached store owns the macro port in the cycle it completes, so no
  // lookup may start then, hit or miss.
  assign lookup_ready = idle && !(WRITABLE && stage_valid && stage_write && stage_cached);

  assign read_valid   = state == REQUEST;
  assign read_address = miss_cached ? {miss_address[31:4], 4'b0000} : miss_address;
  assign read_burst   = miss_cached;

  // CONTROL
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      state        <= INIT;
      init_set     <= '0;
      miss_address <= '0;
      miss_cached  <= 1'b0;
      victim       <= '0;
      beat         <= '0;
      fill_error   <= 1'b0;
      retarget     <= 1'b0;
      held_valid   <= 1'b0;
      held_error   <= 1'b0;
      held_data    <= '0;
    end else begin
      if (stage_load) held_valid <= 1'b0;
      if (stage_load && (state == REQUEST || state == FILL)) retarget <= 1'b1;

      case (state)
        INIT: begin
          init_set <= init_set + 1'b1;
          if (init_set == 6'(SETS - 1)) state <= REPLAY;
        end

        IDLE:
          if (read_miss) begin
            state        <= REQUEST;
            miss_address <= stage_address;
            miss_cached  <= stage_cached;
            victim       <= victim_next;
            beat         <= '0;
            fill_error   <= 1'b0;
            retarget     <= stage_load;
          end

        REQUEST:
          if (read_ready) state <= FILL;

        FILL:
          if (response_valid) begin
            beat       <= beat + 1'b1;
            fill_error <= fill_error || response_error;
            if (!miss_cached) held_data <= response_data;

            if (response_last) begin
              // An error or an uncached word is handed to the stage unless
              // the stage has moved on. A good line is read again instead.
              if (retarget || stage_load || (miss_cached && !(fill_error || response_error))) begin
                state <= REPLAY;
              end else begin
                state      <= IDLE;
                held_valid <= 1'b1;
                held_error <= fill_error || response_error;
              end
            end
          end

        REPLAY:
          state <= IDLE;

        default:
          state <= INIT;
      endcase
    end

  // REPLACEMENT STATE
  wire                touch     = read_hit || write_hit
                                  || (state == FILL && response_valid && response_last && miss_cached);
  wire [5:0]          touch_set = state == FILL ? miss_address[9:4] : stage_set;
  wire [WAY_BITS-1:0] touch_way = state == FILL ? victim : hit_way;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      for (int set = 0; set < SETS; set++) plru[set] <= '0;
    end else if (WAYS > 1 && touch) begin
      plru[touch_set] <= plru_touch(plru[touch_set], touch_way);
    end

  // MACROS
  // rd_out of every way always belongs to the access in the stage. A lookup
  // reads the next address, a stalled stage reads its own again, and REPLAY
  // reads it once more after the tags or data have been written.
  if (WAYS > 0) begin : g_macros
    wire        fill_beat  = state == FILL && response_valid && miss_cached;
    wire [7:0]  read_index = stage_load ? stage_load_address : stage_address[9:2];
    wire        read_macro = (idle || state == REPLAY) && !write_hit;

    for (genvar way = 0; way < WAYS; way++) begin : g_way
      wire victim_way = victim == WAY_BITS'(way);

      logic        tag_enable, tag_write, data_enable, data_write;
      logic [5:0]  tag_address;
      logic [20:0] tag_value;
      logic [7:0]  data_address;
      logic [31:0] data_value;

      always_comb begin
        tag_enable   = read_macro;
        tag_write    = 1'b0;
        tag_address  = read_index[7:2];
        tag_value    = '0;
        data_enable  = read_macro;
        data_write   = 1'b0;
        data_address = read_index;
        data_value   = response_data;

        case (state)
          INIT: begin
            tag_enable  = 1'b1;
            tag_write   = 1'b1;
            tag_address = init_set;
          end

          // The victim is marked invalid before its data is overwritten, so an
          // aborted fill leaves no stale line behind.
          REQUEST: begin
            tag_enable  = victim_way && miss_cached;
            tag_write   = 1'b1;
            tag_address = miss_address[9:4];
          end

          FILL: begin
            tag_enable   = victim_way && fill_beat && response_last && !fill_error && !response_error;
            tag_write    = 1'b1;
            tag_address  = miss_address[9:4];
            tag_value    = {1'b1, miss_address[29:10]};
            data_enable  = victim_way && fill_beat;
            data_write   = 1'b1;
            data_address = {miss_address[9:4], beat};
          end

          default:
            if (write_hit) begin
              tag_enable   = 1'b0;
              data_enable  = way_hit[way];
              data_write   = 1'b1;
              data_address = stage_address[9:2];
              for (int lane = 0; lane < 4; lane++)
                data_value[8*lane +: 8] = stage_write_strobe[lane] ? stage_write_data[8*lane +: 8]
                                                                   : data_read[way][8*lane +: 8];
            end
        endcase
      end

      fakeram7_64x21 tag_ram (
        .clk     (clock),
        .ce_in   (tag_enable),
        .we_in   (tag_write),
        .addr_in (tag_address),
        .wd_in   (tag_value),
        .rd_out  (tag_read[way])
      );

      fakeram7_256x32 data_ram (
        .clk     (clock),
        .ce_in   (data_enable),
        .we_in   (data_write),
        .addr_in (data_address),
        .wd_in   (data_value),
        .rd_out  (data_read[way])
      );
    end
  end else begin : g_no_macros
    wire unused_load_address = ^stage_load_address;   // no macro to address

    assign tag_read[0]  = '0;
    assign data_read[0] = '0;
  end

endmodule
