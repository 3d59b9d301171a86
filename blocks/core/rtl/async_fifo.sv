// Asynchronous FIFO with Gray-coded pointers and a synchronous clear on each side.
module async_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH_LOG2 = 2
) (
  input  logic             write_clock,
  input  logic             write_reset_n,
  input  logic             write_clear,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,

  input  logic             read_clock,
  input  logic             read_reset_n,
  input  logic             read_clear,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             read_empty
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0]    storage [DEPTH];
  logic [DEPTH_LOG2:0] write_binary, write_gray, write_gray_synced;
  logic [DEPTH_LOG2:0] read_binary, read_gray, read_gray_synced;

  // WRITE SIDE
  wire                  write_accept      = write_enable && !write_full && !write_clear;
  wire [DEPTH_LOG2:0]   write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clock or negedge write_reset_n)
    if (!write_reset_n) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_clear) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_accept) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end

  always_ff @(posedge write_clock)
    if (write_accept) storage[write_binary[DEPTH_LOG2-1:0]] <= write_data;

  synchronizer #(.WIDTH(DEPTH_LOG2 + 1)) read_pointer_sync (
    .clock    (write_clock),
    .reset_n  (write_reset_n),
    .clear    (write_clear),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

  assign write_full = write_gray == {~read_gray_synced[DEPTH_LOG2 -: 2], read_gray_synced[DEPTH_LOG2-2:0]};

  // READ SIDE
  wire                read_accept      = read_enable && !read_empty && !read_clear;
  wire [DEPTH_LOG2:0] read_binary_next = read_binary + 1'b1;

  always_ff @(posedge read_clock or negedge read_reset_n)
    if (!read_reset_n) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read_clear) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read_accept) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end

  synchronizer #(.WIDTH(DEPTH_LOG2 + 1)) write_pointer_sync (
    .clock    (read_clock),
    .reset_n  (read_reset_n),
    .clear    (read_clear),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

  assign read_empty = read_gray == write_gray_synced;
  assign read_data  = storage[read_binary[DEPTH_LOG2-1:0]];

endmodule
