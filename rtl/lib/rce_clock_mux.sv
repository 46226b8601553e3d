// Static clock select between the functional and the scan shift clock.
module rce_clock_mux (
  input  logic functional_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk
);

  // scan_mode only changes while both clocks are stopped, so no glitch filter is needed
  assign clk = scan_mode ? scan_clk : functional_clk;

endmodule
