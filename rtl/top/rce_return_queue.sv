// Read-return port register and four-beat queue ahead of the slice steering.
module rce_return_queue
  import rce_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       drain,

  // READ RETURN PORT
  input  logic                       rd_ret_valid,
  output logic                       rd_ret_ready,
  input  logic [READ_ID_WIDTH-1:0]   rd_ret_id,
  input  logic [BEAT_BITS-1:0]       rd_ret_data,
  input  logic [META_WIDTH-1:0]      rd_ret_meta,

  // ID LOOKUP
  output logic                       lookup_valid,
  output logic [READ_ID_WIDTH-1:0]   lookup_id,

  // HEAD
  input  logic                       head_pop,
  input  logic                       head_deliver,

  // SLICE BROADCAST
  output logic [BEAT_BITS-1:0]       rr_data,
  output logic [META_WIDTH-1:0]      rr_meta
);

  localparam int DEPTH = 4;

  // PORT REGISTER
  logic                       ready;
  logic                       port_valid;
  logic [READ_ID_WIDTH-1:0]   port_id;
  logic [BEAT_BITS-1:0]       port_data;
  logic [META_WIDTH-1:0]      port_meta;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= rd_ret_valid & ready;
    end
  end

  // The payload follows the registered ready alone, so the valid pin has one flop to reach.
  always_ff @(posedge clk) begin
    if (ready) begin
      port_id <= rd_ret_id;
      port_data <= rd_ret_data;
      port_meta <= rd_ret_meta;
    end
  end

  assign rd_ret_ready = ready & ~rst;

  // Returns in the drain window never enter the queue.
  assign lookup_valid = port_valid & ~drain;
  assign lookup_id = port_id;

  // QUEUE
  logic [BEAT_BITS-1:0]       queue_data [DEPTH];
  logic [META_WIDTH-1:0]      queue_meta [DEPTH];
  logic [1:0]                 write_pointer;
  logic [1:0]                 read_pointer;
  logic [2:0]                 count;
  logic                       pop;
  logic [2:0]                 count_next;

  assign pop = head_pop & (count != 3'd0);
  assign count_next = count + 3'(lookup_valid) - 3'(pop);

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      queue_data[write_pointer] <= port_data;
      queue_meta[write_pointer] <= port_meta;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (lookup_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count_next;
    end
  end

  // READY
  // Ready leaves reset high because the drain window follows every reset. A beat accepted in the coming cycle reaches the queue two cycles later, so ready stays high
  // only while the queue and the port register together hold at most three beats, counting the
  // beat that the present ready may still admit.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b1;
    end else begin
      ready <= drain | ((count_next + 3'(ready)) <= 3'd3);
    end
  end

  // BROADCAST REGISTER
  always_ff @(posedge clk) begin
    if (head_deliver) begin
      rr_data <= queue_data[read_pointer];
      rr_meta <= queue_meta[read_pointer];
    end
  end

endmodule
