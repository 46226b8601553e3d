// Remap store, directory words and entry release.
module rce_remap
  import rce_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  // REMAP RECORDS
  input  logic                          record_valid,
  input  logic [ENTRY_WIDTH-1:0]        record_entry,
  input  logic [LINE_INDEX_WIDTH-1:0]   record_line,
  input  logic [RECORD_WIDTH-1:0]       record_data,

  // DIRECTORY READ
  input  logic                          dir_start,
  input  logic [ENTRY_WIDTH-1:0]        dir_entry,
  output logic                          dir_word_valid,
  output logic [2:0]                    dir_word_index,
  output logic [RING_WORD_BITS-1:0]     dir_word_data,

  // RELEASE REQUEST
  input  logic                          release_valid,
  input  logic [ENTRY_WIDTH-1:0]        release_entry,
  input  logic [PAGE_WIDTH-1:0]         release_page,
  input  logic [OUTCOME_WIDTH-1:0]      release_outcome,
  input  logic [PAGE_SECTORS_WIDTH-1:0] release_sectors,
  output logic                          release_take,
  input  logic [ENTRIES-1:0]            answer_wait,

  // COMPLETION PINS
  output logic                          sq_cpl_valid,
  output logic [PAGE_WIDTH-1:0]         sq_cpl_page,
  output logic [OUTCOME_WIDTH-1:0]      sq_cpl_outcome,
  output logic [PAGE_SECTORS_WIDTH-1:0] sq_cpl_sectors,
  input  logic                          sq_cpl_grant,

  // FREE PINS
  output logic                          ts_free_valid,
  output logic [ENTRY_WIDTH-1:0]        ts_free_entry
);

  // RECORD GATHER
  // Records of lines 4w to 4w+3 fill remap word w; the fourth one writes it to the store.
  // The two top bits of every record are zero and are taken from the fourth record. Held in
  // flops without reset they would start unknown, and the RTL comparison could not prove them.
  localparam int unsigned FIELD_WIDTH = RECORD_WIDTH - 2;

  logic [FIELD_WIDTH-1:0]       gather [3];
  logic                         store_write;
  logic [RING_WORD_BITS-1:0]    store_wdata;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      if (record_valid && (record_line[1:0] == 2'(slot))) begin
        gather[slot] <= record_data[FIELD_WIDTH-1:0];
      end
    end
  end

  assign store_write = record_valid && (record_line[1:0] == 2'd3);

  always_comb begin
    store_wdata[RECORD_WIDTH*3 +: RECORD_WIDTH] = record_data;
    for (int slot = 0; slot < 3; slot++) begin
      store_wdata[RECORD_WIDTH*slot +: RECORD_WIDTH] = {record_data[RECORD_WIDTH-1:FIELD_WIDTH], gather[slot]};
    end
  end

  // DIRECTORY READ SEQUENCE
  // Record writes take the port first; the directory read resumes in the next free cycle.
  logic                         read_active;
  logic [ENTRY_WIDTH-1:0]       read_entry;
  logic [2:0]                   read_index;
  logic                         read_now;

  assign read_now = read_active && !store_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_index <= 3'd0;
    end else if (dir_start) begin
      read_active <= 1'b1;
      read_index <= 3'd0;
    end else if (read_now) begin
      read_active <= read_index != 3'd7;
      read_index <= read_index + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (dir_start) begin
      read_entry <= dir_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dir_word_valid <= 1'b0;
    end else begin
      dir_word_valid <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      dir_word_index <= read_index;
    end
  end

  // REMAP STORE
  logic                         sram_enable;
  logic [REMAP_ADDR_WIDTH-1:0]  sram_addr;

  assign sram_enable = store_write || read_now;
  assign sram_addr = store_write ? {record_entry, record_line[4:2]} : {read_entry, read_index};

  rce_sram_128x64 u_remap (
    .clk    (clk),
    .enable (sram_enable),
    .write  (store_write),
    .addr   (sram_addr),
    .wdata  (store_wdata),
    .rdata  (dir_word_data)
  );

  // RELEASE
  // The entry is freed once its completion record is taken and no abort answer is pending,
  // so that the swap unit never sees an answer for a freed entry.
  logic                         free_wait;
  logic [ENTRY_WIDTH-1:0]       cpl_entry;

  assign release_take = release_valid && !sq_cpl_valid && !free_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      sq_cpl_valid <= 1'b0;
      free_wait <= 1'b0;
      ts_free_valid <= 1'b0;
    end else begin
      if (release_take) begin
        sq_cpl_valid <= 1'b1;
      end else if (sq_cpl_grant) begin
        sq_cpl_valid <= 1'b0;
      end
      if (sq_cpl_valid && sq_cpl_grant) begin
        free_wait <= 1'b1;
      end else if (free_wait && !answer_wait[cpl_entry]) begin
        free_wait <= 1'b0;
      end
      ts_free_valid <= free_wait && !answer_wait[cpl_entry];
    end
  end

  always_ff @(posedge clk) begin
    if (release_take) begin
      cpl_entry <= release_entry;
      sq_cpl_page <= release_page;
      sq_cpl_outcome <= release_outcome;
      sq_cpl_sectors <= release_sectors;
    end
  end

  always_ff @(posedge clk) begin
    if (free_wait && !answer_wait[cpl_entry]) begin
      ts_free_entry <= cpl_entry;
    end
  end

endmodule
