// Write-out arbiter with the beat merge tree and the write port register.
module rce_wo_arbiter
  import rce_pkg::*;
#(
  parameter int SLICES = 8
) (
  input  logic                                    clk,
  input  logic                                    rst,

  // SLICE WRITE-OUT
  input  logic [SLICES-1:0]                       wo_valid,
  input  logic [SLICES-1:0][WRITE_ADDR_WIDTH-1:0] wo_addr,
  input  logic [SLICES-1:0][1:0]                  wo_sector_en,
  input  logic [SLICES-1:0][BEAT_BITS-1:0]        wo_data,
  output logic [SLICES-1:0]                       wo_grant,
  output logic [SLICES-1:0]                       wo_done,

  // WRITE PORT
  output logic                                    wr_valid,
  input  logic                                    wr_ready,
  output logic [WRITE_ADDR_WIDTH-1:0]             wr_addr,
  output logic [1:0]                              wr_sector_en,
  output logic [BEAT_BITS-1:0]                    wr_data
);

  localparam logic [1:0] CREDITS = 2'd3;

  typedef struct packed {
    logic [SLICE_ID_WIDTH-1:0]      slice;
    logic [WRITE_ADDR_WIDTH-1:0]    addr;
    logic [1:0]                     sector_en;
    logic [BEAT_BITS-1:0]           data;
  } beat_t;

  // GRANT
  // A slice still shows the granted beat in the two cycles after the grant register, so it
  // is left out of those two arbitrations.
  logic [SLICES-1:0]          stale;
  logic [SLICES-1:0]          request;
  logic [SLICES-1:0]          above;
  logic [SLICES-1:0]          grant;
  logic [1:0]                 in_flight;
  logic                       accept;

  assign request = wo_valid & ~wo_grant & ~stale;
  assign grant = (in_flight < CREDITS) ? SLICES'(round_robin(MAX_SLICES'(request), MAX_SLICES'(above))) : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      wo_grant <= '0;
      stale <= '0;
      above <= '0;
      in_flight <= 2'd0;
    end else begin
      wo_grant <= grant;
      stale <= wo_grant;
      if (grant != '0) begin
        above <= SLICES'(above_of(MAX_SLICES'(grant)));
      end
      in_flight <= in_flight + 2'(grant != '0) - 2'(accept);
    end
  end

  // MERGE TREE
  // The tree takes the beat from the slice pins in the cycle of the grant register and ends
  // in the skid register at the spine centre.
  beat_t                      merged;

  always_comb begin
    merged = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (wo_grant[s]) begin
        merged.slice = merged.slice | SLICE_ID_WIDTH'(s);
        merged.addr = merged.addr | wo_addr[s];
        merged.sector_en = merged.sector_en | wo_sector_en[s];
        merged.data = merged.data | wo_data[s];
      end
    end
  end

  // SKID
  // The credits cover the skid and the port register, so the skid never overflows and the
  // ready pin reaches only the port register and the skid read side.
  beat_t                      skid [2];
  beat_t                      skid_out;
  logic                       skid_write;
  logic                       skid_read;
  logic [1:0]                 skid_count;
  logic                       capture;
  logic                       load;

  assign capture = wo_grant != '0;

  always_ff @(posedge clk) begin
    if (capture) begin
      skid[skid_write] <= merged;
    end
  end

  assign skid_out = skid[skid_read];

  // PORT REGISTER
  logic                       port_valid;
  logic [SLICE_ID_WIDTH-1:0]  port_slice;

  assign accept = port_valid & wr_ready;
  assign load = (skid_count != 2'd0) && (!port_valid || wr_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_write <= 1'b0;
      skid_read <= 1'b0;
      skid_count <= 2'd0;
      port_valid <= 1'b0;
    end else begin
      if (capture) begin
        skid_write <= ~skid_write;
      end
      if (load) begin
        skid_read <= ~skid_read;
      end
      skid_count <= skid_count + 2'(capture) - 2'(load);
      port_valid <= load | (port_valid & ~wr_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      port_slice <= skid_out.slice;
      wr_addr <= skid_out.addr;
      wr_sector_en <= skid_out.sector_en;
      wr_data <= skid_out.data;
    end
  end

  assign wr_valid = port_valid & ~rst;

  // DONE
  always_ff @(posedge clk) begin
    if (rst) begin
      wo_done <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        wo_done[s] <= accept && (port_slice == SLICE_ID_WIDTH'(s));
      end
    end
  end

endmodule
