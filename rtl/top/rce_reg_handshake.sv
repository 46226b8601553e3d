// Four-phase request and acknowledge between the AHB slave and the core-side registers.
module rce_reg_handshake (
  // FABRIC SIDE
  input  logic        fabric_clk,
  input  logic        fabric_rst,
  input  logic        core_reset_seen,
  input  logic        start,
  input  logic        start_write,
  input  logic [1:0]  start_index,
  input  logic [31:0] write_data,          // valid in the second cycle after start
  output logic        done,
  output logic        done_error,
  output logic [31:0] read_data,           // valid with done

  // CORE SIDE
  input  logic        core_clk,
  input  logic        core_rst,
  output logic        access_valid,
  output logic        access_write,
  output logic [1:0]  access_index,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    LOAD,
    SEND,
    WAIT_ACK
  } state_t;

  state_t      state;
  logic        request;
  logic        request_write;
  logic [1:0]  request_index;
  logic [31:0] request_data;
  logic        acknowledge_at_fabric;

  logic        request_at_core;
  logic        acknowledge;
  logic [31:0] response_data;

  // FABRIC SIDE
  rce_sync u_sync_acknowledge (
    .clk      (fabric_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_at_fabric)
  );

  // A core reset seen at any point of the exchange ends it with an error
  assign done_error = (state != IDLE) & core_reset_seen;
  assign done = done_error | ((state == WAIT_ACK) & acknowledge_at_fabric);

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      state <= IDLE;
      request <= 1'b0;
      request_write <= 1'b0;
      request_index <= '0;
      request_data <= '0;
    end
    else if (done) begin
      state <= IDLE;
      request <= 1'b0;
    end
    else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DATA;
            request_write <= start_write;
            request_index <= start_index;
          end
        end

        DATA: begin
          state <= LOAD;
        end

        // The data settles long before the request is through the core synchronizer
        LOAD: begin
          request_data <= write_data;
          if (acknowledge_at_fabric) begin
            state <= SEND;
          end
          else begin
            state <= WAIT_ACK;
            request <= 1'b1;
          end
        end

        // The previous acknowledge must have fallen before a new request rises
        SEND: begin
          if (!acknowledge_at_fabric) begin
            state <= WAIT_ACK;
            request <= 1'b1;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // Core data is held while the acknowledge is high
  assign read_data = response_data;

  // CORE SIDE
  rce_sync u_sync_request (
    .clk      (core_clk),
    .async_in (request),
    .sync_out (request_at_core)
  );

  assign access_valid = request_at_core & ~acknowledge & ~core_rst;
  assign access_write = request_write;
  assign access_index = request_index;
  assign access_write_data = request_data;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      acknowledge <= 1'b0;
      response_data <= '0;
    end
    else if (access_valid) begin
      acknowledge <= 1'b1;
      response_data <= access_read_data;
    end
    else if (!request_at_core) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
