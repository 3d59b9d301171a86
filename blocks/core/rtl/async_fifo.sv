// Asynchronous FIFO with Gray-coded pointers that the link handshake returns to zero.
module async_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH_LOG2 = 2
) (
  input  logic             write_clock,
  input  logic             write_reset_n,
  input  logic             write_link_up,
  input  logic             write_clear,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,

  input  logic             read_clock,
  input  logic             read_reset_n,
  input  logic             read_link_up,
  input  logic             read_clear,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             read_empty
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0]    storage [DEPTH];
  logic [DEPTH_LOG2:0] write_binary, write_gray, write_gray_synced;
  logic [DEPTH_LOG2:0] read_binary, read_gray, read_gray_synced;

  // The pointers have no reset of their own. A reset of one domain would move
  // its pointer while the other domain still reads it, so the pointers are
  // cleared only by the handshake, once both links are down.

  // WRITE SIDE
  wire                  write_accept      = write_enable && !write_full;
  wire [DEPTH_LOG2:0]   write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clock)
    if (write_clear) begin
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
    .clear    (1'b0),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

  assign write_full = !write_link_up
                      || write_gray == {~read_gray_synced[DEPTH_LOG2 -: 2], read_gray_synced[DEPTH_LOG2-2:0]};

  // READ SIDE
  wire                read_accept      = read_enable && !read_empty;
  wire [DEPTH_LOG2:0] read_binary_next = read_binary + 1'b1;

  always_ff @(posedge read_clock)
    if (read_clear) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read_accept) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end

  synchronizer #(.WIDTH(DEPTH_LOG2 + 1)) write_pointer_sync (
    .clock    (read_clock),
    .reset_n  (read_reset_n),
    .clear    (1'b0),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

  assign read_empty = !read_link_up || read_gray == write_gray_synced;
  assign read_data  = storage[read_binary[DEPTH_LOG2-1:0]];

endmodule
