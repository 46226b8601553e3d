// Snoop port register and the gated broadcast register that feeds every slice.
module rce_snoop_bcast
  import rce_pkg::*;
#(
  parameter int SLICES = 8
) (
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    scan_en,
  input  logic                                    broadcast_enable,

  // SNOOP PORT
  input  logic                                    snp_valid,
  input  logic [47:0]                             snp_addr,

  // SLICE SNOOP
  output logic [SLICES-1:0]                       sn_valid,
  output logic [SLICES-1:0][PAGE_WIDTH-1:0]       sn_page
);

  // PORT REGISTER
  logic                       port_valid;
  logic [PAGE_WIDTH-1:0]      port_page;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= snp_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_page <= snp_addr[47:12];
  end

  // Line offset within the page
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0]                unused_offset;
  assign unused_offset = snp_addr[11:0];
  /* verilator lint_on UNUSEDSIGNAL */

  // BROADCAST REGISTER
  // The page bits run on their own gate, closed while no slice is enabled. The valid bit stays
  // on the free-running clock, so a closed gate never holds a snoop.
  logic                       broadcast_clk;
  logic                       broadcast_valid;
  logic [PAGE_WIDTH-1:0]      broadcast_page;

  rce_icg u_broadcast_gate (
    .clk         (clk),
    .enable      (broadcast_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      broadcast_valid <= 1'b0;
    end else begin
      broadcast_valid <= port_valid & broadcast_enable;
    end
  end

  always_ff @(posedge broadcast_clk) begin
    broadcast_page <= port_page;
  end

  // FAN-OUT
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      sn_valid[s] = broadcast_valid;
      sn_page[s] = broadcast_page;
    end
  end

endmodule
