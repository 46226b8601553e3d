// Packed ring between the packer and the write-out, with page boundaries.
module rce_ring
  import rce_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  // PACKER
  input  logic                          ring_valid,
  input  logic [RING_WORD_BITS-1:0]     ring_data,
  output logic                          ring_ready,

  // PAGE TAKE AND END
  input  logic                          take_valid,
  input  logic [ENTRY_WIDTH-1:0]        take_entry,
  output logic                          page_space,
  input  logic                          page_end_valid,
  input  logic [PAGE_SECTORS_WIDTH-1:0] page_end_sectors,
  input  logic [1:0]                    page_end_status,

  // ABORT
  input  logic [ENTRIES-1:0]            entry_aborting,

  // HEAD PAGE
  output logic                          head_valid,
  output logic [ENTRY_WIDTH-1:0]        head_entry,
  output logic                          head_ended,
  output logic [8:0]                    head_available,
  output logic                          head_discard,
  input  logic                          head_retire,

  // WRITE-OUT READ
  input  logic                          read_request,
  output logic                          read_grant,
  output logic                          read_data_valid,
  output logic [RING_WORD_BITS-1:0]     read_data
);

  localparam int unsigned PAGES = 4;

  // PAGE RECORDS
  // Records are pushed when the encoder takes a page and closed at its end, in the same order.
  logic [ENTRY_WIDTH-1:0]       record_entry [PAGES];
  logic [PAGE_SECTORS_WIDTH-1:0] record_page_sectors [PAGES];
  logic [1:0]                   record_status [PAGES];
  logic [2:0]                   record_head;
  logic [2:0]                   record_end;
  logic [2:0]                   record_tail;
  logic [2:0]                   record_count;

  assign record_count = record_tail - record_head;
  assign page_space = record_count != 3'(PAGES);
  assign head_valid = record_count != 3'd0;
  assign head_ended = record_end != record_head;
  assign head_entry = record_entry[record_head[1:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      record_head <= 3'd0;
      record_end <= 3'd0;
      record_tail <= 3'd0;
    end else begin
      if (take_valid) begin
        record_tail <= record_tail + 3'd1;
      end
      if (page_end_valid) begin
        record_end <= record_end + 3'd1;
      end
      if (head_retire) begin
        record_head <= record_head + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_valid) begin
      record_entry[record_tail[1:0]] <= take_entry;
    end
    if (page_end_valid) begin
      record_page_sectors[record_end[1:0]] <= page_end_sectors;
      record_status[record_end[1:0]] <= page_end_status;
    end
  end

  // POINTERS
  logic                         write_now;
  logic [RING_ADDR_WIDTH-1:0]   write_pointer;
  logic [RING_ADDR_WIDTH-1:0]   read_pointer;
  logic [8:0]                   used;
  logic [8:0]                   open_words;
  logic [8:0]                   open_words_next;
  logic [8:0]                   available;
  logic [8:0]                   next_available;
  logic [2:0]                   next_head;
  logic                         head_write;
  logic                         discard_now;
  logic [8:0]                   consumed;

  assign ring_ready = !used[8];
  assign write_now = ring_valid && ring_ready;
  assign head_available = available;

  // A write in the cycle of a page end belongs to the next page.
  assign head_write = write_now && head_valid && !head_ended && !page_end_valid;
  assign open_words_next = page_end_valid ? 9'(write_now) : open_words + 9'(write_now);

  // Words of a page that is aborted or not kept are dropped as they reach the head. The
  // decision is registered to keep the entry lookup off the pointer adders, and is cleared
  // when the head moves on.
  assign discard_now = head_valid && !head_retire && (entry_aborting[head_entry]
                       || (head_ended && (record_status[record_head[1:0]] != PAGE_KEPT)));

  always_ff @(posedge clk) begin
    if (rst) begin
      head_discard <= 1'b0;
    end else begin
      head_discard <= discard_now;
    end
  end

  assign read_grant = read_request && !write_now && !head_discard && (available != 9'd0);

  always_comb begin
    if (head_discard) begin
      consumed = available;
    end else if (read_grant) begin
      consumed = 9'd1;
    end else begin
      consumed = 9'd0;
    end
  end

  // The next head starts with every word it has in the ring.
  assign next_head = record_head + 3'd1;

  always_comb begin
    if (!head_retire) begin
      next_available = available + 9'(head_write) - consumed;
    end else if (record_end != next_head) begin
      next_available = {record_page_sectors[next_head[1:0]], 2'b00};
    end else if (page_end_valid) begin
      next_available = open_words;
    end else begin
      next_available = open_words + 9'(write_now);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      used <= 9'd0;
      open_words <= 9'd0;
      available <= 9'd0;
    end else begin
      if (write_now) begin
        write_pointer <= write_pointer + 8'd1;
      end
      read_pointer <= read_pointer + consumed[7:0];
      used <= used + 9'(write_now) - consumed;
      open_words <= open_words_next;
      available <= next_available;
    end
  end

  // RING MEMORY
  logic                         sram_enable;
  logic [RING_ADDR_WIDTH-1:0]   sram_addr;

  assign sram_enable = write_now || read_grant;
  assign sram_addr = write_now ? write_pointer : read_pointer;

  rce_sram_256x64 u_ring (
    .clk    (clk),
    .enable (sram_enable),
    .write  (write_now),
    .addr   (sram_addr),
    .wdata  (ring_data),
    .rdata  (read_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_data_valid <= 1'b0;
    end else begin
      read_data_valid <= read_grant;
    end
  end

endmodule
