// Sixteen-entry asynchronous FIFO with Gray pointers, flushed from either side.
module rce_async_fifo #(
  parameter int WIDTH = 8
) (
  // WRITE SIDE
  input  logic             write_clk,
  input  logic             write_flush,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  output logic [4:0]       write_count,

  // READ SIDE
  input  logic             read_clk,
  input  logic             read_flush,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data,
  output logic [4:0]       read_count
);

  localparam int DEPTH = 16;

  function automatic logic [4:0] to_gray(input logic [4:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [4:0] to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];

  logic [4:0] write_binary;
  logic [4:0] write_gray;
  logic [4:0] read_gray_at_write;
  logic [4:0] read_binary_at_write;
  logic       full;
  logic       push;

  logic [4:0] read_binary;
  logic [4:0] read_gray;
  logic [4:0] read_binary_plus;
  logic [4:0] read_gray_plus;
  logic [4:0] write_gray_at_read;
  logic [4:0] write_binary_at_read;
  logic       pop;
  logic       current_available;
  logic       plus_available;
  logic       head_valid;
  logic [WIDTH-1:0] head_data;

  // WRITE SIDE
  rce_sync #(
    .WIDTH (5)
  ) u_sync_read_pointer (
    .clk      (write_clk),
    .async_in (read_gray),
    .sync_out (read_gray_at_write)
  );

  assign read_binary_at_write = to_binary(read_gray_at_write);
  assign full = (write_gray == {~read_gray_at_write[4:3], read_gray_at_write[2:0]});

  // While flushing, a write is taken and dropped
  assign write_ready = ~full | write_flush;
  assign push = write_valid & ~full & ~write_flush;
  assign write_count = write_flush ? 5'd0 : write_binary - read_binary_at_write;

  always_ff @(posedge write_clk) begin
    if (write_flush) begin
      write_binary <= '0;
      write_gray <= '0;
    end
    else if (push) begin
      write_binary <= write_binary + 5'd1;
      write_gray <= to_gray(write_binary + 5'd1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (push) begin
      storage[write_binary[3:0]] <= write_data;
    end
  end

  // READ SIDE
  rce_sync #(
    .WIDTH (5)
  ) u_sync_write_pointer (
    .clk      (read_clk),
    .async_in (write_gray),
    .sync_out (write_gray_at_read)
  );

  assign write_binary_at_read = to_binary(write_gray_at_read);
  assign read_count = read_flush ? 5'd0 : write_binary_at_read - read_binary;

  // The head register holds the entry at read_binary, so the pop only selects between two prepared words
  assign pop = head_valid & read_ready;
  assign current_available = (read_gray != write_gray_at_read);
  assign plus_available = (read_gray_plus != write_gray_at_read);

  always_ff @(posedge read_clk) begin
    if (read_flush) begin
      read_binary <= '0;
      read_gray <= '0;
      read_binary_plus <= 5'd1;
      read_gray_plus <= 5'd1;
    end
    else if (pop) begin
      read_binary <= read_binary_plus;
      read_gray <= read_gray_plus;
      read_binary_plus <= read_binary_plus + 5'd1;
      read_gray_plus <= to_gray(read_binary_plus + 5'd1);
    end
  end

  // Storage is read only where the synchronized write pointer shows a finished write
  always_ff @(posedge read_clk) begin
    if (read_flush) begin
      head_valid <= 1'b0;
      head_data <= '0;
    end
    else if (pop) begin
      head_valid <= plus_available;
      if (plus_available) begin
        head_data <= storage[read_binary_plus[3:0]];
      end
    end
    else if (!head_valid) begin
      head_valid <= current_available;
      if (current_available) begin
        head_data <= storage[read_binary[3:0]];
      end
    end
  end

  assign read_valid = head_valid;
  assign read_data = head_data;

endmodule
