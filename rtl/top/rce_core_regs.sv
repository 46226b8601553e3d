// Core-side control and status registers reached through the register handshake.
module rce_core_regs #(
  parameter int SLICES = 8
) (
  input  logic              clk,
  input  logic              rst,

  // ACCESS
  input  logic              access_valid,
  input  logic              access_write,
  input  logic [1:0]        access_index,
  // Only SLICE_ENABLE is writable, so the upper data bits are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       access_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]       access_read_data,

  // EVENTS AND STATUS
  input  logic              count_done,
  input  logic              count_aborted,
  input  logic [SLICES-1:0] slice_busy,
  input  logic              drain,

  output logic [SLICES-1:0] slice_enable
);

  localparam logic [1:0] INDEX_SLICE_ENABLE = 2'd0;
  localparam logic [1:0] INDEX_PAGES_DONE = 2'd1;
  localparam logic [1:0] INDEX_PAGES_ABORTED = 2'd2;
  localparam logic [1:0] INDEX_ENGINE_STATUS = 2'd3;

  logic [31:0]       pages_done;
  logic [31:0]       pages_aborted;
  logic [SLICES-1:0] busy;
  logic [31:0]       engine_status;

  // SLICE ENABLE
  always_ff @(posedge clk) begin
    if (rst) begin
      slice_enable <= '1;
    end
    else if (access_valid && access_write && access_index == INDEX_SLICE_ENABLE) begin
      slice_enable <= access_write_data[SLICES-1:0];
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      pages_done <= '0;
      pages_aborted <= '0;
    end
    else begin
      if (count_done) begin
        pages_done <= pages_done + 32'd1;
      end
      if (count_aborted) begin
        pages_aborted <= pages_aborted + 32'd1;
      end
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
    end
    else begin
      busy <= slice_busy;
    end
  end

  always_comb begin
    engine_status = '0;
    engine_status[SLICES-1:0] = busy;
    engine_status[16] = drain;
  end

  // READ
  always_comb begin
    case (access_index)
      INDEX_SLICE_ENABLE: access_read_data = 32'(slice_enable);
      INDEX_PAGES_DONE: access_read_data = pages_done;
      INDEX_PAGES_ABORTED: access_read_data = pages_aborted;
      INDEX_ENGINE_STATUS: access_read_data = engine_status;
    endcase
  end

endmodule
