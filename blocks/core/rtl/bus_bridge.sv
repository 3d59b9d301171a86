// Bridge between the caches on clk_core and the bus on clk_bus, through two asynchronous FIFOs.
module bus_bridge #(
  parameter int FIFO_DEPTH_LOG2 = 2,
  parameter int MAX_WRITES      = 7      // posted writes without a response
) (
  // CORE SIDE
  input  logic        core_clock,
  input  logic        core_reset_n,

  input  logic        instruction_read_valid,
  input  logic [31:0] instruction_read_address,
  input  logic        instruction_read_burst,
  output logic        instruction_read_ready,

  input  logic        data_read_valid,
  input  logic [31:0] data_read_address,
  input  logic        data_read_burst,
  output logic        data_read_ready,

  input  logic        data_write_valid,
  input  logic [31:0] data_write_address,
  input  logic [31:0] data_write_data,
  input  logic [3:0]  data_write_strobe,
  output logic        data_write_ready,

  output logic        response_valid,
  output logic        response_to_data,   // owner of the read: data cache, else instruction cache
  output logic [31:0] response_data,
  output logic        response_error,
  output logic        response_last,

  output logic        writes_outstanding,
  output logic        write_error,        // a posted write got an error response
  output logic        writes_lost,        // the link went down with posted writes unanswered

  // BUS SIDE
  input  logic        bus_clock,
  input  logic        bus_reset_n,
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
  input  logic        bus_rsp_last
);

  localparam int REQUEST_WIDTH  = 32 + 1 + 1 + 32 + 4;
  localparam int RESPONSE_WIDTH = 32 + 1 + 1 + 1;
  localparam int COUNT_WIDTH    = $clog2(MAX_WRITES + 1);

  // LINK HANDSHAKE
  logic core_request, core_acknowledge, core_link_up, core_clear;
  logic bus_request, bus_acknowledge, bus_link_up, bus_clear;

  link_handshake core_link (
    .clock            (core_clock),
    .reset_n          (core_reset_n),
    .request          (core_request),
    .acknowledge      (core_acknowledge),
    .peer_request     (bus_request),
    .peer_acknowledge (bus_acknowledge),
    .link_up          (core_link_up),
    .clear            (core_clear)
  );

  link_handshake bus_link (
    .clock            (bus_clock),
    .reset_n          (bus_reset_n),
    .request          (bus_request),
    .acknowledge      (bus_acknowledge),
    .peer_request     (core_request),
    .peer_acknowledge (core_acknowledge),
    .link_up          (bus_link_up),
    .clear            (bus_clear)
  );

  // REQUEST FIFO
  logic                      request_push, request_full, request_pop, request_empty;
  logic [REQUEST_WIDTH-1:0]  request_entry_in, request_entry_out;
  logic                      response_pop, response_push, response_full, response_empty;
  logic [RESPONSE_WIDTH-1:0] response_entry_in, response_entry_out;

  async_fifo #(.WIDTH(REQUEST_WIDTH), .DEPTH_LOG2(FIFO_DEPTH_LOG2)) request_fifo (
    .write_clock   (core_clock),
    .write_reset_n (core_reset_n),
    .write_link_up (core_link_up),
    .write_clear   (core_clear),
    .write_enable  (request_push),
    .write_data    (request_entry_in),
    .write_full    (request_full),
    .read_clock    (bus_clock),
    .read_reset_n  (bus_reset_n),
    .read_link_up  (bus_link_up),
    .read_clear    (bus_clear),
    .read_enable   (request_pop),
    .read_data     (request_entry_out),
    .read_empty    (request_empty)
  );

  // RESPONSE FIFO
  async_fifo #(.WIDTH(RESPONSE_WIDTH), .DEPTH_LOG2(FIFO_DEPTH_LOG2)) response_fifo (
    .write_clock   (bus_clock),
    .write_reset_n (bus_reset_n),
    .write_link_up (bus_link_up),
    .write_clear   (bus_clear),
    .write_enable  (response_push),
    .write_data    (response_entry_in),
    .write_full    (response_full),
    .read_clock    (core_clock),
    .read_reset_n  (core_reset_n),
    .read_link_up  (core_link_up),
    .read_clear    (core_clear),
    .read_enable   (response_pop),
    .read_data     (response_entry_out),
    .read_empty    (response_empty)
  );

  // CORE ARBITER
  // One read at a time, with the data cache ahead of the instruction cache.
  // Writes are posted and counted until their responses return.
  logic                   read_active, read_owner_data, link_was_up;
  logic [COUNT_WIDTH-1:0] write_count;

  wire request_space = core_link_up && !request_full;
  wire write_space   = request_space && write_count != COUNT_WIDTH'(MAX_WRITES);

  assign data_write_ready       = data_write_valid && write_space;
  assign data_read_ready        = data_read_valid && !data_write_valid && request_space && !read_active;
  assign instruction_read_ready = instruction_read_valid && !data_write_valid && !data_read_valid
                                  && request_space && !read_active;

  assign request_push = data_write_ready || data_read_ready || instruction_read_ready;

  always_comb begin
    if (data_write_valid)
      request_entry_in = {data_write_address, 1'b1, 1'b0, data_write_data, data_write_strobe};
    else if (data_read_valid)
      request_entry_in = {data_read_address, 1'b0, data_read_burst, 32'd0, 4'd0};
    else
      request_entry_in = {instruction_read_address, 1'b0, instruction_read_burst, 32'd0, 4'd0};
  end

  wire        entry_write = response_entry_out[2];
  wire        entry_error = response_entry_out[1];
  wire        entry_last  = response_entry_out[0];
  wire        link_lost   = link_was_up && !core_link_up;

  assign response_pop = core_link_up && !response_empty;

  always_comb begin
    response_valid   = response_pop && !entry_write;
    response_to_data = read_owner_data;
    response_data    = response_entry_out[RESPONSE_WIDTH-1 -: 32];
    response_error   = entry_error;
    response_last    = entry_last;

    // A read that was in flight when the link went down ends here with an error.
    if (link_lost && read_active) begin
      response_valid = 1'b1;
      response_error = 1'b1;
      response_last  = 1'b1;
    end
  end

  assign writes_outstanding = write_count != '0;
  assign write_error        = response_pop && entry_write && entry_error;
  assign writes_lost        = link_lost && writes_outstanding;

  always_ff @(posedge core_clock or negedge core_reset_n)
    if (!core_reset_n) begin
      link_was_up     <= 1'b0;
      read_active     <= 1'b0;
      read_owner_data <= 1'b0;
      write_count     <= '0;
    end else begin
      link_was_up <= core_link_up;

      if (!core_link_up) begin
        read_active <= 1'b0;
        write_count <= '0;
      end else begin
        if (data_read_ready || instruction_read_ready) begin
          read_active     <= 1'b1;
          read_owner_data <= data_read_ready;
        end else if (response_valid && response_last) begin
          read_active <= 1'b0;
        end

        case ({data_write_ready, response_pop && entry_write})
          2'b10:   write_count <= write_count + 1'b1;
          2'b01:   write_count <= write_count - 1'b1;
          default: ;
        endcase
      end
    end

  // BUS ENGINE
  // One transfer is on the bus at a time. A transfer that was issued before
  // the link went down is still drained on the bus and its response dropped.
  logic busy, busy_write, discard;

  assign {bus_req_addr, bus_req_write, bus_req_burst, bus_req_wdata, bus_req_wstrb} = request_entry_out;

  assign bus_req_valid = bus_link_up && !request_empty && !busy && !discard;
  assign request_pop   = bus_req_valid && bus_req_ready;
  assign bus_rsp_ready = bus_link_up && (discard || (busy && !response_full));

  wire response_beat = bus_rsp_valid && bus_rsp_ready;

  assign response_push     = response_beat && !discard;
  assign response_entry_in = {bus_rsp_rdata, busy_write, bus_rsp_error, bus_rsp_last};

  always_ff @(posedge bus_clock or negedge bus_reset_n)
    if (!bus_reset_n) begin
      busy       <= 1'b0;
      busy_write <= 1'b0;
      discard    <= 1'b0;
    end else if (!bus_link_up) begin
      busy    <= 1'b0;
      discard <= discard || busy;
    end else if (request_pop) begin
      busy       <= 1'b1;
      busy_write <= bus_req_write;
    end else if (response_beat && bus_rsp_last) begin
      busy    <= 1'b0;
      discard <= 1'b0;
    end

endmodule
