`timescale 1ns/1ps

// Enable count of one SRAM macro over the power window.
module rce_sram_activity #(
  parameter string MACRO = ""
) (
  input wire clk,
  input wire ce_in
);

  real from_ns = -1.0;
  real to_ns = -1.0;
  bit counting = 0;
  longint enabled = 0;   // clock edges with ce_in high
  longint asserted = 0;  // ce_in rises, or high at the window start

  initial begin
    if ($value$plusargs("power_from_ns=%f", from_ns) && $value$plusargs("power_to_ns=%f", to_ns)) begin
      #(from_ns);
      counting = 1;
      if (ce_in !== 1'b0) asserted++;
    end
  end

  // An unknown enable counts as high
  always @(posedge clk) begin
    if (counting && $realtime < to_ns && ce_in !== 1'b0) enabled++;
  end

  always @(ce_in) begin
    if (counting && $realtime < to_ns && ce_in !== 1'b0) asserted++;
  end

  final begin
    if (counting) $display("POWER sram %s %m enabled %0d asserted %0d", MACRO, enabled, asserted);
  end

endmodule
