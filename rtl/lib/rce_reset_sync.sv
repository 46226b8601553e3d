// Reset synchronizer for one clock domain, active-high output.
module rce_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic meta_n;
  logic sync_n;

  // Both edges of the raw reset are sampled, so assertion is synchronous too
  always_ff @(posedge clk) begin
    meta_n <= async_rst_n;
    sync_n <= meta_n;
  end

  // Held inactive in shift mode
  assign rst = ~sync_n & ~scan_mode;

endmodule
