// Static 2:1 clock select between the core clock and the debug clock.
module clock_mux (
  input  logic clock_main,
  input  logic clock_debug,
  input  logic select_debug,
  output logic clock_out
);

  // The select is changed only while both clocks are stopped, so no glitch
  // filter is needed.
  assign clock_out = select_debug ? clock_debug : clock_main;

endmodule
