// Write-out arbiter with the beat merge tree and the write port queue.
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

  // The merge takes two stages on its way to the send register: one register for each column of
  // slices, then one for each half of the row. A grant credit comes back seven cycles after its
  // grant, once the port's acceptance is registered, so six credits let the port take six beats
  // in seven cycles, well above the write load that the read port allows. A port entry filled in
  // one cycle can be accepted in the next and is seen free by the spine in the cycle after, so
  // two port entries keep one beat a cycle going out.
  localparam int COLUMNS = SLICES / 2;
  localparam int HALF = COLUMNS / 2;
  localparam int STAGES = 2;
  localparam int PORT_ENTRIES = 2;
  localparam int CREDIT_COUNT = STAGES + 4;
  localparam int DEPTH = CREDIT_COUNT - PORT_ENTRIES - 1;
  localparam int COUNT_WIDTH = $clog2(CREDIT_COUNT + 1);
  localparam logic [COUNT_WIDTH-1:0] CREDITS = COUNT_WIDTH'(CREDIT_COUNT);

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
  logic [COUNT_WIDTH-1:0]     in_flight;
  logic                       accept;
  logic                       accepted;

  assign request = wo_valid & ~wo_grant & ~stale;
  assign grant = (in_flight < CREDITS) ? SLICES'(round_robin(MAX_SLICES'(request), MAX_SLICES'(above))) : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      wo_grant <= '0;
      stale <= '0;
      above <= '0;
      in_flight <= '0;
    end else begin
      wo_grant <= grant;
      stale <= wo_grant;
      if (grant != '0) begin
        above <= SLICES'(above_of(MAX_SLICES'(grant)));
      end
      in_flight <= in_flight + COUNT_WIDTH'(grant != '0) - COUNT_WIDTH'(accepted);
    end
  end

  // COLUMN STAGE
  // Column c holds slices c and c + COLUMNS. Its register takes the granted beat from the slice
  // pins in the cycle of the grant register, so no wire carries more than one column's beats.
  function automatic beat_t pick(input logic granted, input int unsigned index,
                                 input logic [WRITE_ADDR_WIDTH-1:0] addr,
                                 input logic [1:0] sector_en, input logic [BEAT_BITS-1:0] data);
    beat_t beat;
    beat = '0;
    if (granted) begin
      beat.slice = SLICE_ID_WIDTH'(index);
      beat.addr = addr;
      beat.sector_en = sector_en;
      beat.data = data;
    end
    return beat;
  endfunction

  beat_t                      column_beat [COLUMNS];
  logic [COLUMNS-1:0]         column_valid;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    localparam int unsigned LOWER = c;
    localparam int unsigned UPPER = c + COLUMNS;

    always_ff @(posedge clk) begin
      column_beat[c] <= pick(wo_grant[LOWER], LOWER, wo_addr[LOWER], wo_sector_en[LOWER], wo_data[LOWER])
                      | pick(wo_grant[UPPER], UPPER, wo_addr[UPPER], wo_sector_en[UPPER], wo_data[UPPER]);
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        column_valid[c] <= 1'b0;
      end else begin
        column_valid[c] <= wo_grant[LOWER] | wo_grant[UPPER];
      end
    end
  end

  // HALF STAGE
  // Each half of the row merges its columns from the far end towards the centre.
  beat_t                      half_beat [2];
  logic [1:0]                 half_valid;
  beat_t                      west;
  beat_t                      east;

  always_comb begin
    west = '0;
    east = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      if (c < HALF) begin
        west = west | column_beat[c];
      end else begin
        east = east | column_beat[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    half_beat[0] <= west;
    half_beat[1] <= east;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      half_valid <= 2'b00;
    end else begin
      half_valid[0] <= |column_valid[HALF-1:0];
      half_valid[1] <= |column_valid[COLUMNS-1:HALF];
    end
  end

  // SKID
  // The credits cover the skid, the send register and the port entries, so nothing overflows.
  // A captured beat is written at the write pointer unless the send register is idle, and the
  // pointer moves on only if the beat does not go straight on. The write thus stays free of the
  // port's acceptance.
  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int SKID_COUNT_WIDTH = $clog2(DEPTH + 1);

  function automatic logic [POINTER_WIDTH-1:0] next_entry(input logic [POINTER_WIDTH-1:0] entry);
    return (entry == POINTER_WIDTH'(DEPTH - 1)) ? '0 : entry + POINTER_WIDTH'(1);
  endfunction

  beat_t                         incoming;
  beat_t                         skid [DEPTH];
  logic [POINTER_WIDTH-1:0]      skid_write;
  logic [POINTER_WIDTH-1:0]      skid_read;
  logic [SKID_COUNT_WIDTH-1:0]   skid_count;
  logic                          capture;
  logic                          store;
  logic                          refill;

  assign capture = half_valid != 2'b00;
  assign incoming = half_beat[0] | half_beat[1];

  // SEND REGISTER
  // The last register in the spine before the port. A port entry counts as taken when the send
  // register's beat goes, and as free again on the registered acceptance, so the ready pin
  // reaches no register here.
  localparam int PORT_POINTER_WIDTH = $clog2(PORT_ENTRIES);
  localparam int PORT_COUNT_WIDTH = $clog2(PORT_ENTRIES + 1);

  beat_t                         send;
  beat_t                         send_next;
  logic                          send_valid;
  logic                          send_free;
  logic                          take;
  logic [PORT_COUNT_WIDTH-1:0]   port_count;      // entries taken, not yet seen accepted

  assign take = send_valid && (port_count != PORT_COUNT_WIDTH'(PORT_ENTRIES) || accepted);
  assign send_free = !send_valid || take;
  assign refill = send_free && skid_count != '0;
  assign store = capture && !(send_free && skid_count == '0);
  assign send_next = (skid_count != '0) ? skid[skid_read] : incoming;

  always_ff @(posedge clk) begin
    if (capture && (send_valid || skid_count != '0)) begin
      skid[skid_write] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (send_free && (skid_count != '0 || capture)) begin
      send <= send_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_write <= '0;
      skid_read <= '0;
      skid_count <= '0;
      send_valid <= 1'b0;
    end else begin
      if (store) begin
        skid_write <= next_entry(skid_write);
      end
      if (refill) begin
        skid_read <= next_entry(skid_read);
      end
      skid_count <= skid_count + SKID_COUNT_WIDTH'(store) - SKID_COUNT_WIDTH'(refill);
      if (send_free) begin
        send_valid <= skid_count != '0 || capture;
      end
    end
  end

  // PORT QUEUE
  // The port register and one spare entry, both at the pins. The port takes the send register's
  // beat whenever it is not full, which is the spine's take decision seen from this side, so the
  // two agree without a ready crossing back.
  logic                          port_valid;
  logic                          spare_valid;
  logic                          arrive;
  logic                          port_load;
  logic [WRITE_ADDR_WIDTH-1:0]   spare_addr;
  logic [1:0]                    spare_sector_en;
  logic [BEAT_BITS-1:0]          spare_data;

  assign arrive = send_valid && !(port_valid && spare_valid);
  assign accept = port_valid && wr_ready;
  assign port_load = (!port_valid || wr_ready) && (spare_valid || arrive);

  // The spare takes every beat that arrives behind a valid port register, whether or not the
  // port moves on. Its load then does not wait for the ready pin.
  always_ff @(posedge clk) begin
    if (arrive && port_valid) begin
      spare_addr <= send.addr;
      spare_sector_en <= send.sector_en;
      spare_data <= send.data;
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      if (spare_valid) begin
        wr_addr <= spare_addr;
        wr_sector_en <= spare_sector_en;
        wr_data <= spare_data;
      end else begin
        wr_addr <= send.addr;
        wr_sector_en <= send.sector_en;
        wr_data <= send.data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      port_valid <= spare_valid || arrive || (port_valid && !wr_ready);
      spare_valid <= port_valid && !wr_ready && (spare_valid || arrive);
    end
  end

  assign wr_valid = port_valid & ~rst;

  // Acceptance beside the port
  always_ff @(posedge clk) begin
    if (rst) begin
      accepted <= 1'b0;
    end else begin
      accepted <= accept;
    end
  end

  // PORT CREDITS AND DONE
  // The slices of the beats in the port queue are kept here in take order, and the registered
  // acceptance retires the oldest.
  logic [SLICE_ID_WIDTH-1:0]     port_slice [PORT_ENTRIES];
  logic [PORT_POINTER_WIDTH-1:0] port_head;
  logic [PORT_POINTER_WIDTH-1:0] port_tail;

  function automatic logic [PORT_POINTER_WIDTH-1:0] next_port(input logic [PORT_POINTER_WIDTH-1:0] entry);
    return (entry == PORT_POINTER_WIDTH'(PORT_ENTRIES - 1)) ? '0 : entry + PORT_POINTER_WIDTH'(1);
  endfunction

  always_ff @(posedge clk) begin
    if (take) begin
      port_slice[port_tail] <= send.slice;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_head <= '0;
      port_tail <= '0;
      port_count <= '0;
    end else begin
      if (take) begin
        port_tail <= next_port(port_tail);
      end
      if (accepted) begin
        port_head <= next_port(port_head);
      end
      port_count <= port_count + PORT_COUNT_WIDTH'(take) - PORT_COUNT_WIDTH'(accepted);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wo_done <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        wo_done[s] <= accepted && (port_slice[port_head] == SLICE_ID_WIDTH'(s));
      end
    end
  end

endmodule
