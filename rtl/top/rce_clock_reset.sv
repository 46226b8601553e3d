// Clock roots, per-slice root gates and reset synchronizers of the top.
module rce_clock_reset #(
  parameter int SLICES = 8
) (
  // PINS
  input  logic              core_clk,
  input  logic              fabric_clk,
  input  logic              scan_clk,
  input  logic              scan_mode,
  input  logic              scan_en,
  input  logic              core_rst_n,
  input  logic              fabric_rst_n,

  // ROOT CLOCKS
  output logic              core_root_clk,
  output logic              fabric_root_clk,

  // SLICE CLOCKS AND RESETS
  input  logic [SLICES-1:0] slice_clock_enable,
  output logic [SLICES-1:0] slice_clk,
  output logic [SLICES-1:0] slice_rst_n,

  // SYNCHRONIZED RESETS
  output logic              core_rst,
  output logic              fabric_rst,
  output logic              core_reset_at_fabric,
  output logic              fabric_reset_at_core
);

  localparam logic [2:0] WAKE_CYCLES = 3'd6;

  logic [SLICES-1:0] slice_gate_enable;
  logic [2:0]        wake_count;
  logic              gate_hold;

  // ROOT MUXES
  rce_clock_mux u_core_clock_mux (
    .functional_clk (core_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk            (core_root_clk)
  );

  rce_clock_mux u_fabric_clock_mux (
    .functional_clk (fabric_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk            (fabric_root_clk)
  );

  // RESET SYNCHRONIZERS
  rce_reset_sync u_sync_reset_core (
    .clk         (core_root_clk),
    .async_rst_n (core_rst_n),
    .scan_mode   (scan_mode),
    .rst         (core_rst)
  );

  rce_reset_sync u_sync_reset_fabric (
    .clk         (fabric_root_clk),
    .async_rst_n (fabric_rst_n),
    .scan_mode   (scan_mode),
    .rst         (fabric_rst)
  );

  // Each domain watches the other reset pin for the queue flush and the register errors
  rce_reset_sync u_sync_reset_core_at_fabric (
    .clk         (fabric_root_clk),
    .async_rst_n (core_rst_n),
    .scan_mode   (scan_mode),
    .rst         (core_reset_at_fabric)
  );

  rce_reset_sync u_sync_reset_fabric_at_core (
    .clk         (core_root_clk),
    .async_rst_n (fabric_rst_n),
    .scan_mode   (scan_mode),
    .rst         (fabric_reset_at_core)
  );

  // RESET WAKE
  // Gates stay open for a few cycles after the release, so the slices leave reset and show idle outputs
  always_ff @(posedge core_root_clk) begin
    if (core_rst) begin
      wake_count <= WAKE_CYCLES;
    end
    else if (wake_count != '0) begin
      wake_count <= wake_count - 3'd1;
    end
  end

  // SLICE ROOT GATES
  // The reset and wake term comes from a register of its own, the gate enable register of the
  // reset budget, so that the gates' enable check does not wait for the reset's distribution
  always_ff @(posedge core_root_clk) begin
    gate_hold <= core_rst | (wake_count != '0);
  end

  assign slice_gate_enable = slice_clock_enable | {SLICES{gate_hold}};

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    rce_icg u_slice_gate (
      .clk         (core_root_clk),
      .enable      (slice_gate_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (slice_clk[s])
    );
  end

  // SLICE RESETS
  always_ff @(posedge core_root_clk) begin
    slice_rst_n <= ~{SLICES{core_rst}};
  end

endmodule
