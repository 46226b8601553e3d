// Page scan sequencer with job assignment, read requests, ID table and return steering.
module rce_sequencer
  import rce_pkg::*;
#(
  parameter int SLICES = 8
) (
  input  logic                                    clk,
  input  logic                                    rst,
  output logic                                    drain,

  // JOB QUEUE
  input  logic [SLICES-1:0]                       slice_enable,
  input  logic                                    job_valid,
  output logic                                    job_ready,
  input  logic [PAGE_WIDTH-1:0]                   job_page,
  input  logic [SET_WIDTH-1:0]                    job_set,
  input  logic [DIR_WIDTH-1:0]                    job_dir,

  // READ REQUEST PORT
  output logic                                    rd_req_valid,
  input  logic                                    rd_req_ready,
  output logic                                    rd_req_kind,
  output logic [READ_ADDR_WIDTH-1:0]              rd_req_addr,
  output logic [READ_ID_WIDTH-1:0]                rd_req_id,

  // RETURN QUEUE
  input  logic                                    lookup_valid,
  input  logic [READ_ID_WIDTH-1:0]                lookup_id,
  output logic                                    head_pop,
  output logic                                    head_deliver,

  // SLICE READ RETURN
  output logic [SLICES-1:0]                       rr_valid,
  output logic                                    rr_cte,
  output logic                                    rr_buf,
  output logic [5:0]                              rr_beat,

  // SLICE ASSIGNMENT AND STATUS
  output logic [SLICES-1:0]                       sq_assign_valid,
  output logic                                    sq_assign_buf,
  output logic [PAGE_WIDTH-1:0]                   sq_assign_page,
  output logic [SET_WIDTH-1:0]                    sq_assign_set,
  output logic [DIR_WIDTH-1:0]                    sq_assign_dir,
  input  logic [SLICES-1:0][1:0]                  sq_buf_done,
  input  logic [SLICES-1:0][1:0]                  sq_buf_abort,
  input  logic [SLICES-1:0]                       sq_entry_avail,
  input  logic [SLICES-1:0]                       sq_busy,

  // CLOCK ENABLES
  output logic [SLICES-1:0]                       slice_clock_enable,
  output logic                                    broadcast_enable
);

  localparam int BUFFERS = 2 * SLICES;
  localparam int BUFFER_WIDTH = SLICE_ID_WIDTH + 1;
  localparam int IDS = 1 << READ_ID_WIDTH;
  localparam int TAGS = 4;
  localparam int DRAIN_CYCLES = 512;
  localparam logic [2:0] FIRST_REQUEST_DELAY = 3'd5;
  localparam logic [3:0] ASSIGN_SPACING = 4'd11;
  localparam logic [2:0] CREDITS = 3'd4;
  localparam int SPARES = 3;

  typedef enum logic [1:0] {
    BUFFER_FREE,
    BUFFER_LOADING,
    BUFFER_DRAINING
  } buffer_state_t;

  typedef struct packed {
    logic [BUFFER_WIDTH-1:0]    buffer;
    logic                       cte;
    logic [5:0]                 beat;
  } route_t;

  typedef struct packed {
    logic                       valid;
    route_t                     route;
  } tag_t;

  typedef struct packed {
    logic                       request;
    logic                       kind;
    logic [READ_ADDR_WIDTH-1:0] addr;
    logic [READ_ID_WIDTH-1:0]   id;
  } port_entry_t;

  function automatic logic [SLICE_ID_WIDTH-1:0] index_of(input logic [SLICES-1:0] onehot);
    logic [SLICE_ID_WIDTH-1:0] index;
    index = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (onehot[s]) begin
        index = index | SLICE_ID_WIDTH'(s);
      end
    end
    return index;
  endfunction

  function automatic logic [1:0] next_spare(input logic [1:0] index);
    return (index == 2'(SPARES - 1)) ? 2'd0 : index + 2'd1;
  endfunction

  // DRAIN WINDOW
  logic [9:0] drain_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_count <= 10'(DRAIN_CYCLES - 1);
      drain <= 1'b1;
    end else begin
      if (drain_count != 10'd0) begin
        drain_count <= drain_count - 10'd1;
      end
      drain <= drain_count != 10'd0;
    end
  end

  // SLICE STATUS REGISTERS
  logic [BUFFERS-1:0] done_in;
  logic [BUFFERS-1:0] abort_in;
  logic [SLICES-1:0]  entry_avail_in;
  logic [SLICES-1:0]  busy_in;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_in <= '0;
      abort_in <= '0;
      entry_avail_in <= '0;
      busy_in <= '0;
    end else begin
      done_in <= sq_buf_done;
      abort_in <= sq_buf_abort;
      entry_avail_in <= sq_entry_avail;
      busy_in <= sq_busy;
    end
  end

  // BUFFER STATE
  buffer_state_t              state [BUFFERS];
  logic                       cte_sent [BUFFERS];
  logic [6:0]                 next_beat [BUFFERS];
  logic [6:0]                 outstanding [BUFFERS];
  logic [2:0]                 hold [BUFFERS];
  logic [PAGE_WIDTH-1:0]      page [BUFFERS];
  logic [SLICES-1:0]          last_assigned;

  logic [BUFFERS-1:0]         request_ready;
  logic [BUFFERS-1:0]         assign_now;
  logic [BUFFERS-1:0]         placed_now;
  logic [BUFFERS-1:0]         returned_now;
  logic [6:0]                 outstanding_next [BUFFERS];

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      request_ready[b] = (state[b] == BUFFER_LOADING)
                         && (!cte_sent[b] || !next_beat[b][6])
                         && (hold[b] == 3'd0)
                         && !abort_in[b];
      outstanding_next[b] = outstanding[b] + 7'(placed_now[b]) - 7'(returned_now[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < BUFFERS; b++) begin
        state[b] <= BUFFER_FREE;
        outstanding[b] <= 7'd0;
        hold[b] <= 3'd0;
      end
    end else begin
      for (int b = 0; b < BUFFERS; b++) begin
        outstanding[b] <= outstanding_next[b];
        if (hold[b] != 3'd0) begin
          hold[b] <= hold[b] - 3'd1;
        end
        case (state[b])
          BUFFER_FREE: begin
            if (assign_now[b]) begin
              state[b] <= BUFFER_LOADING;
              hold[b] <= FIRST_REQUEST_DELAY;
            end
          end
          BUFFER_LOADING: begin
            if (done_in[b]) begin
              state[b] <= BUFFER_FREE;
            end else if (abort_in[b]) begin
              if (outstanding_next[b] == 7'd0) begin
                state[b] <= BUFFER_FREE;
              end else begin
                state[b] <= BUFFER_DRAINING;
              end
            end
          end
          BUFFER_DRAINING: begin
            if (outstanding_next[b] == 7'd0) begin
              state[b] <= BUFFER_FREE;
            end
          end
          default: begin
            state[b] <= BUFFER_FREE;
          end
        endcase
      end
    end
  end

  // The request counters follow the send register one cycle late; the spacing rule keeps the
  // slice out of the next three slots, so no request is built from a stale count.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BUFFERS; b++) begin
      if (assign_now[b]) begin
        cte_sent[b] <= 1'b0;
        next_beat[b] <= 7'd0;
      end else if (placed_now[b]) begin
        if (!cte_sent[b]) begin
          cte_sent[b] <= 1'b1;
        end else begin
          next_beat[b] <= next_beat[b] + 7'd1;
        end
      end
    end
  end

  // ASSIGNMENT
  logic [SLICES-1:0]          free_buffer;
  logic [SLICES-1:0]          in_use;
  logic [SLICES-1:0]          assign_candidate;
  logic [SLICES-1:0]          assign_slice;
  logic [SLICES-1:0]          assign_above;
  logic [SLICES-1:0]          assign_target;
  logic [3:0]                 assign_wait [SLICES];
  logic [1:0]                 assign_pipe;
  logic                       choose;
  logic                       chosen_buf;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      free_buffer[s] = (state[2*s] == BUFFER_FREE) || (state[2*s+1] == BUFFER_FREE);
      in_use[s] = (state[2*s] != BUFFER_FREE) || (state[2*s+1] != BUFFER_FREE);
      assign_candidate[s] = slice_enable[s]
                            && entry_avail_in[s]
                            && free_buffer[s]
                            && (assign_wait[s] == 4'd0);
    end
  end

  // One assignment in flight at a time, so the job register stays put until the slice takes it.
  assign choose = job_valid
                  && !drain
                  && !job_ready
                  && (assign_pipe == 2'b00)
                  && (assign_candidate != '0);
  assign assign_slice = SLICES'(round_robin(MAX_SLICES'(assign_candidate), MAX_SLICES'(assign_above)));
  assign chosen_buf = state[2*index_of(assign_slice)] != BUFFER_FREE;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      assign_now[2*s] = choose && assign_slice[s] && !chosen_buf;
      assign_now[2*s+1] = choose && assign_slice[s] && chosen_buf;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_ready <= 1'b0;
      assign_pipe <= 2'b00;
      assign_above <= '0;
      sq_assign_valid <= '0;
      for (int s = 0; s < SLICES; s++) begin
        assign_wait[s] <= 4'd0;
      end
    end else begin
      job_ready <= choose;
      assign_pipe <= {assign_pipe[0], choose};
      if (choose) begin
        assign_above <= SLICES'(above_of(MAX_SLICES'(assign_slice)));
      end
      sq_assign_valid <= assign_pipe[1] ? assign_target : '0;
      for (int s = 0; s < SLICES; s++) begin
        if (choose && assign_slice[s]) begin
          assign_wait[s] <= ASSIGN_SPACING;
        end else if (assign_wait[s] != 4'd0) begin
          assign_wait[s] <= assign_wait[s] - 4'd1;
        end
      end
    end
  end

  // The job register drives the shared assignment pins; only the valid pulse waits two cycles.
  always_ff @(posedge clk) begin
    if (choose) begin
      assign_target <= assign_slice;
      sq_assign_buf <= chosen_buf;
      sq_assign_page <= job_page;
      sq_assign_set <= job_set;
      sq_assign_dir <= job_dir;
      for (int s = 0; s < SLICES; s++) begin
        if (assign_slice[s]) begin
          last_assigned[s] <= chosen_buf;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BUFFERS; b++) begin
      if (assign_now[b]) begin
        page[b] <= job_page;
      end
    end
  end

  // CLOCK ENABLES
  logic [SLICES-1:0] clock_enable_next;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      if (choose && assign_slice[s]) begin
        clock_enable_next[s] = 1'b1;
      end else if (!busy_in[s] && (assign_wait[s] == 4'd0) && !in_use[s]) begin
        clock_enable_next[s] = 1'b0;
      end else begin
        clock_enable_next[s] = slice_clock_enable[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slice_clock_enable <= '0;
      broadcast_enable <= 1'b0;
    end else begin
      slice_clock_enable <= clock_enable_next;
      broadcast_enable <= clock_enable_next != '0;
    end
  end

  // ID TABLE
  logic                       id_valid [IDS];
  route_t                     id_route [IDS];
  logic [READ_ID_WIDTH-1:0]   next_id;

  // REQUEST ISSUE
  // A slot is a cycle with a free credit. A slice placed in one of the last three slots gets no
  // request, and the slot stays empty if no other slice is ready.
  logic [SLICES-1:0]          slot [3];
  logic [SLICES-1:0]          recent;
  logic [SLICES-1:0]          slice_ready;
  logic [SLICES-1:0]          slice_buf;
  logic [SLICES-1:0]          request_slice;
  logic [SLICES-1:0]          request_above;
  logic [BUFFERS-1:0]         request_buffer;
  logic                       candidate;
  logic                       slot_open;
  logic                       issue;
  logic                       send_now;
  logic                       request_cte;
  logic [5:0]                 request_beat;
  logic [PAGE_WIDTH-1:0]      request_page;

  assign recent = slot[0] | slot[1] | slot[2];

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_ready[s] = (request_ready[2*s] || request_ready[2*s+1]) && !recent[s];
      // The buffer assigned first loads first.
      slice_buf[s] = (request_ready[2*s] && request_ready[2*s+1]) ? !last_assigned[s]
                                                                  : request_ready[2*s+1];
    end
  end

  assign candidate = (slice_ready != '0) && !id_valid[next_id] && !drain;
  assign request_slice = SLICES'(round_robin(MAX_SLICES'(slice_ready), MAX_SLICES'(request_above)));

  always_comb begin
    request_cte = 1'b0;
    request_beat = 6'd0;
    request_page = '0;
    for (int s = 0; s < SLICES; s++) begin
      request_buffer[2*s] = request_slice[s] && !slice_buf[s];
      request_buffer[2*s+1] = request_slice[s] && slice_buf[s];
    end
    for (int b = 0; b < BUFFERS; b++) begin
      if (request_buffer[b]) begin
        request_cte = request_cte | !cte_sent[b];
        request_beat = request_beat | next_beat[b][5:0];
        request_page = request_page | page[b];
      end
    end
  end

  // CREDITS
  // A sent slot takes a credit, and the port returns it in the cycle after the slot leaves the
  // port register. A credit is reused four cycles after its issue, so four credits keep one
  // request a cycle going.
  logic [2:0]                 credits;
  logic                       credit_return;

  assign slot_open = credits != 3'd0;
  assign issue = slot_open && candidate;

  // An empty slot goes to the port behind a request, so the spacing still holds at the pins
  // after the port has stalled. Empty slots with no request in the last three carry nothing and
  // stay in the spine, which keeps the port queue still when idle.
  assign send_now = slot_open && (candidate || (recent != '0));

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDITS;
    end else begin
      credits <= credits - 3'(send_now) + 3'(credit_return);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_id <= '0;
      request_above <= '0;
      for (int k = 0; k < 3; k++) begin
        slot[k] <= '0;
      end
    end else if (slot_open) begin
      slot[0] <= candidate ? request_slice : '0;
      slot[1] <= slot[0];
      slot[2] <= slot[1];
      if (candidate) begin
        next_id <= next_id + 1'b1;
        request_above <= SLICES'(above_of(MAX_SLICES'(request_slice)));
      end
    end
  end

  // SEND REGISTER
  port_entry_t                sent;
  logic                       send_valid;
  logic                       send_request;
  logic                       send_kind;
  logic [READ_ADDR_WIDTH-1:0] send_addr;
  logic [READ_ID_WIDTH-1:0]   send_id;
  logic [BUFFERS-1:0]         placed_buffer;
  route_t                     placed_route;

  always_ff @(posedge clk) begin
    if (rst) begin
      send_valid <= 1'b0;
      send_request <= 1'b0;
    end else begin
      send_valid <= send_now;
      send_request <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      send_kind <= !request_cte;
      send_addr <= {request_page, request_cte ? 6'd0 : request_beat};
      send_id <= next_id;
      placed_buffer <= request_buffer;
      placed_route.buffer <= {index_of(request_slice), |(request_slice & slice_buf)};
      placed_route.cte <= request_cte;
      placed_route.beat <= request_cte ? 6'd0 : request_beat;
    end
  end

  assign sent = {send_request, send_kind, send_addr, send_id};
  assign placed_now = send_request ? placed_buffer : '0;

  always_ff @(posedge clk) begin
    if (send_request) begin
      id_route[send_id] <= placed_route;
    end
  end

  // PORT QUEUE
  // The port register and three spares hold the four slots that the credits allow while
  // rd_req_ready is low. The ready pin reaches only the registers of this queue, which are
  // placed at the pins.
  port_entry_t                spare [SPARES];
  port_entry_t                port_next;
  logic [1:0]                 spare_write;
  logic [1:0]                 spare_read;
  logic [1:0]                 spare_count;
  logic                       port_full;
  logic                       port_pop;
  logic                       port_load;
  logic                       port_take;
  logic                       request_valid;

  // Every sent slot is written to a spare, so the write side does not depend on the ready pin.
  // The port register takes the oldest spare, or the send register when no spare is held.
  assign port_next = (spare_count != 2'd0) ? spare[spare_read] : sent;
  assign port_pop = port_full && (!request_valid || rd_req_ready);
  assign port_load = !port_full || port_pop;
  assign port_take = port_load && ((spare_count != 2'd0) || send_valid);

  always_ff @(posedge clk) begin
    if (send_valid) begin
      spare[spare_write] <= sent;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      spare_write <= 2'd0;
      spare_read <= 2'd0;
      spare_count <= 2'd0;
      port_full <= 1'b0;
      request_valid <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      if (send_valid) begin
        spare_write <= next_spare(spare_write);
      end
      if (port_take) begin
        spare_read <= next_spare(spare_read);
      end
      spare_count <= spare_count + 2'(send_valid) - 2'(port_take);
      if (port_load) begin
        port_full <= port_take;
        request_valid <= port_take && port_next.request;
      end
      credit_return <= port_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (port_take) begin
      rd_req_kind <= port_next.kind;
      rd_req_addr <= port_next.addr;
      rd_req_id <= port_next.id;
    end
  end

  assign rd_req_valid = request_valid & ~rst;

  // An ID becomes outstanding when the port accepts its request, so a return that overtakes
  // the request is dropped as stray.
  logic                       accepted;
  logic [READ_ID_WIDTH-1:0]   accepted_id;

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted <= 1'b0;
    end else begin
      accepted <= request_valid & rd_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    accepted_id <= rd_req_id;
  end

  // A set wins over a clear of the same ID, so a stray return cannot free a fresh entry.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < IDS; i++) begin
        id_valid[i] <= 1'b0;
      end
    end else begin
      if (lookup_valid) begin
        id_valid[lookup_id] <= 1'b0;
      end
      if (accepted) begin
        id_valid[accepted_id] <= 1'b1;
      end
    end
  end

  // TAG QUEUE
  // The ID table is read from the return port register straight into this queue, which moves
  // in step with the data queue of the return queue unit.
  tag_t                       tag_queue [TAGS];
  tag_t                       lookup_tag;
  logic [1:0]                 tag_write;
  logic [1:0]                 tag_read;
  logic [2:0]                 tag_count;

  assign lookup_tag = {id_valid[lookup_id], id_route[lookup_id]};

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      tag_queue[tag_write] <= lookup_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_write <= 2'd0;
      tag_read <= 2'd0;
      tag_count <= 3'd0;
    end else begin
      if (lookup_valid) begin
        tag_write <= tag_write + 2'd1;
      end
      if (head_pop) begin
        tag_read <= tag_read + 2'd1;
      end
      tag_count <= tag_count + 3'(lookup_valid) - 3'(head_pop);
    end
  end

  // RETURN STEERING
  tag_t                       head;
  logic                       head_valid;
  logic                       head_live;
  logic [SLICE_ID_WIDTH-1:0]  head_slice;
  logic [SLICES-1:0]          delivered [3];
  logic [SLICES-1:0]          delivered_recent;

  assign head = tag_queue[tag_read];
  assign head_valid = tag_count != 3'd0;
  assign head_slice = head.route.buffer[BUFFER_WIDTH-1:1];
  assign head_live = head.valid && (state[head.route.buffer] == BUFFER_LOADING);
  assign delivered_recent = delivered[0] | delivered[1] | delivered[2];
  assign head_deliver = head_valid && head_live && !delivered_recent[head_slice];
  assign head_pop = head_deliver || (head_valid && !head_live);

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      returned_now[b] = head_pop && head.valid && (head.route.buffer == BUFFER_WIDTH'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 3; k++) begin
        delivered[k] <= '0;
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        delivered[0][s] <= head_deliver && (head_slice == SLICE_ID_WIDTH'(s));
      end
      delivered[1] <= delivered[0];
      delivered[2] <= delivered[1];
    end
  end

  assign rr_valid = delivered[0];

  always_ff @(posedge clk) begin
    if (head_deliver) begin
      rr_cte <= head.route.cte;
      rr_buf <= head.route.buffer[0];
      rr_beat <= head.route.beat;
    end
  end

endmodule
