// One side of the handshake that clears both halves of the bus FIFOs after a reset of either domain.
module link_handshake (
  input  logic clock,
  input  logic reset_n,
  output logic request,           // this side left reset and asks the peer to clear
  output logic acknowledge,       // the peer's request is seen and this side is clear
  input  logic peer_request,
  input  logic peer_acknowledge,
  output logic link_up,
  output logic clear               // hold this side's FIFO pointers at zero
);

  logic peer_request_seen;
  logic peer_acknowledge_seen;
  logic releasing;

  synchronizer request_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .clear    (1'b0),
    .data_in  (peer_request),
    .data_out (peer_request_seen)
  );

  synchronizer acknowledge_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .clear    (1'b0),
    .data_in  (peer_acknowledge),
    .data_out (peer_acknowledge_seen)
  );

  // OWN REQUEST
  // The request is held from reset until the peer acknowledges, so a reset
  // pulse shorter than a peer clock cycle is never missed.
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      request   <= 1'b1;
      releasing <= 1'b0;
    end else if (request && peer_acknowledge_seen) begin
      request   <= 1'b0;
      releasing <= 1'b1;
    end else if (releasing && !peer_acknowledge_seen) begin
      releasing <= 1'b0;
    end

  // PEER REQUEST
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      acknowledge <= 1'b0;
      link_up     <= 1'b0;
    end else begin
      acknowledge <= peer_request_seen;
      link_up     <= !request && !releasing && !peer_request_seen && !acknowledge;
    end

  // A pointer may return to zero only while neither side reads it: this side's
  // link is down, and the peer is asking to clear or has cleared.
  assign clear = !link_up && (peer_request_seen || peer_acknowledge_seen);

endmodule
