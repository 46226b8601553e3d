// Write-out of packed sectors and the directory beat, with grant and done accounting.
module rce_writeout
  import rce_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  // RING HEAD
  input  logic                          head_valid,
  input  logic [ENTRY_WIDTH-1:0]        head_entry,
  input  logic                          head_ended,
  input  logic [8:0]                    head_available,
  input  logic                          head_discard,
  output logic                          head_retire,
  output logic                          read_request,
  input  logic                          read_grant,
  input  logic                          read_data_valid,
  input  logic [RING_WORD_BITS-1:0]     read_data,

  // ENTRY LOOKUP
  output logic [ENTRY_WIDTH-1:0]        page_entry,
  input  logic [SET_WIDTH-1:0]          page_set,
  input  logic [DIR_WIDTH-1:0]          page_dir,

  // DIRECTORY WORDS
  output logic                          dir_start,
  input  logic                          dir_word_valid,
  input  logic [2:0]                    dir_word_index,
  input  logic [RING_WORD_BITS-1:0]     dir_word_data,

  // WRITE-OUT PINS
  output logic                          wo_valid,
  output logic [WRITE_ADDR_WIDTH-1:0]   wo_addr,
  output logic [1:0]                    wo_sector_en,
  output logic [BEAT_BITS-1:0]          wo_data,
  input  logic                          wo_grant,
  input  logic                          wo_done,

  // WRITES DONE
  output logic                          write_done_valid,
  output logic [ENTRY_WIDTH-1:0]        write_done_entry
);

  typedef enum logic [2:0] {
    PAGE_IDLE,
    PAGE_SETUP,
    PAGE_SECTORS,
    PAGE_DIRECTORY,
    PAGE_DRAIN,
    PAGE_RETIRE
  } page_state_t;

  page_state_t                  state;
  logic [WRITE_ADDR_WIDTH-1:0]  sector_address;

  // RING READS
  logic [2:0]                   read_index;     // next word of the beat
  logic [2:0]                   land_index;
  logic                         landing;
  logic                         landing_last;
  logic                         output_free;
  logic                         first_word_ok;
  logic                         half_ready;
  logic                         beat_complete;
  logic                         directory_active;
  logic                         directory_last;

  // ASSEMBLY
  logic                         assembly_valid;
  logic [BEAT_BITS-1:0]         assembly_data;
  logic [WRITE_ADDR_WIDTH-1:0]  assembly_addr;
  logic                         assembly_upper;     // sector 1 present
  logic                         assembly_move;
  logic                         assembly_clear;

  // RETIRE
  logic                         retire_ready;
  logic                         done_space;
  logic [7:0]                   granted_count;

  // Words are read one at a time whenever the packer leaves the port free. The first word of
  // a beat lands a cycle after its read, so it is read only when the beat ahead of it has left
  // the assembly by then.
  assign landing = read_data_valid;
  assign landing_last = landing && (land_index == 3'd7);
  assign output_free = !wo_valid || wo_grant;
  assign assembly_move = assembly_valid && output_free;
  assign first_word_ok = !(assembly_valid || landing_last) || output_free;
  assign read_request = (state == PAGE_SECTORS) && !head_discard && ((read_index != 3'd0) || first_word_ok);

  // A page of an odd sector count ends with a half beat.
  assign half_ready = (state == PAGE_SECTORS) && !head_discard && (read_index == 3'd4) && !landing
                      && head_ended && (head_available == 9'd0);
  assign beat_complete = (landing_last && !head_discard) || half_ready;

  assign assembly_clear = !assembly_valid || assembly_move;
  assign directory_last = directory_active && dir_word_valid && (dir_word_index == 3'd7);
  assign dir_start = (state == PAGE_SECTORS) && !head_discard && (read_index == 3'd0) && !landing
                     && assembly_clear && head_ended && (head_available == 9'd0);
  assign retire_ready = !assembly_valid && !wo_valid && done_space;
  assign head_retire = (state == PAGE_RETIRE) && retire_ready;

  // PAGE SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= PAGE_IDLE;
    end else begin
      case (state)
        PAGE_IDLE: begin
          if (head_valid) begin
            state <= PAGE_SETUP;
          end
        end
        PAGE_SETUP: begin
          state <= PAGE_SECTORS;
        end
        PAGE_SECTORS: begin
          if (head_discard) begin
            state <= PAGE_DRAIN;
          end else if (dir_start) begin
            state <= PAGE_DIRECTORY;
          end
        end
        PAGE_DIRECTORY: begin
          if (directory_last) begin
            state <= PAGE_RETIRE;
          end
        end
        PAGE_DRAIN: begin
          if (head_ended && (head_available == 9'd0) && !landing) begin
            state <= PAGE_RETIRE;
          end
        end
        PAGE_RETIRE: begin
          if (retire_ready) begin
            state <= PAGE_IDLE;
          end
        end
        default: begin
          state <= PAGE_IDLE;
        end
      endcase
    end
  end

  // The page's entry is registered so that the set and directory lookups start from a flop.
  always_ff @(posedge clk) begin
    if (state == PAGE_IDLE) begin
      page_entry <= head_entry;
    end
  end

  // Beat j of the page goes to set*16 + j.
  always_ff @(posedge clk) begin
    if (state == PAGE_SETUP) begin
      sector_address <= {page_set, 4'b0000};
    end else if (beat_complete) begin
      sector_address <= sector_address + 34'd1;
    end
  end

  // WORD COUNTS
  always_ff @(posedge clk) begin
    if (rst) begin
      read_index <= 3'd0;
    end else if ((state == PAGE_SETUP) || half_ready) begin
      read_index <= 3'd0;
    end else if (read_grant) begin
      read_index <= read_index + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      land_index <= read_index;
    end
  end

  // DIRECTORY FETCH
  always_ff @(posedge clk) begin
    if (rst) begin
      directory_active <= 1'b0;
    end else if (dir_start) begin
      directory_active <= 1'b1;
    end else if (directory_last) begin
      directory_active <= 1'b0;
    end
  end

  // BEAT ASSEMBLY
  for (genvar w = 0; w < 8; w++) begin : g_assembly_word
    always_ff @(posedge clk) begin
      if (landing && (land_index == 3'(w))) begin
        assembly_data[RING_WORD_BITS*w +: RING_WORD_BITS] <= read_data;
      end else if (directory_active && dir_word_valid && (dir_word_index == 3'(w))) begin
        assembly_data[RING_WORD_BITS*w +: RING_WORD_BITS] <= dir_word_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_complete) begin
      assembly_addr <= sector_address;
      assembly_upper <= !half_ready;
    end else if (dir_start) begin
      assembly_addr <= {2'b00, page_dir};
      assembly_upper <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      assembly_valid <= 1'b0;
    end else if (beat_complete || directory_last) begin
      assembly_valid <= 1'b1;
    end else if (assembly_move) begin
      assembly_valid <= 1'b0;
    end
  end

  // OUTPUT REGISTER
  // The grant is seen one cycle after it is on the pin, so the granted beat stays on the pins
  // for one more cycle before the next beat replaces it.
  always_ff @(posedge clk) begin
    if (rst) begin
      wo_valid <= 1'b0;
    end else if (assembly_move) begin
      wo_valid <= 1'b1;
    end else if (wo_grant) begin
      wo_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (assembly_move) begin
      wo_addr <= assembly_addr;
      wo_sector_en[1] <= assembly_upper;
      wo_data <= assembly_data;
    end
  end

  // Every beat writes its low sector. The enable is a constant rather than a flop without
  // reset, which synthesis would tie to 1 while the RTL starts it unknown.
  assign wo_sector_en[0] = 1'b1;

  // DONE ACCOUNTING
  // Each retired page records the running grant count; its writes are done when the running
  // done count reaches it, because done pulses come back in grant order.
  localparam int unsigned MARKS = 4;

  logic [ENTRY_WIDTH-1:0]       mark_entry [MARKS];
  logic [7:0]                   mark_count [MARKS];
  logic [2:0]                   mark_head;
  logic [2:0]                   mark_tail;
  logic [7:0]                   done_count;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]                   mark_distance;  // sign bit only
  /* verilator lint_on UNUSEDSIGNAL */
  logic                         mark_pop;

  // A later page's done pulses can pass a mark that waits behind another, so the test is
  // done_count at or past the mark, with fewer than 128 beats outstanding.
  assign done_space = (mark_tail - mark_head) != 3'(MARKS);
  assign mark_distance = done_count - mark_count[mark_head[1:0]];
  assign mark_pop = (mark_tail != mark_head) && !mark_distance[7];

  always_ff @(posedge clk) begin
    if (rst) begin
      granted_count <= 8'd0;
      done_count <= 8'd0;
      mark_head <= 3'd0;
      mark_tail <= 3'd0;
    end else begin
      if (wo_valid && wo_grant) begin
        granted_count <= granted_count + 8'd1;
      end
      if (wo_done) begin
        done_count <= done_count + 8'd1;
      end
      if (head_retire) begin
        mark_tail <= mark_tail + 3'd1;
      end
      if (mark_pop) begin
        mark_head <= mark_head + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_retire) begin
      mark_entry[mark_tail[1:0]] <= head_entry;
      mark_count[mark_tail[1:0]] <= granted_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_done_valid <= 1'b0;
    end else begin
      write_done_valid <= mark_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (mark_pop) begin
      write_done_entry <= mark_entry[mark_head[1:0]];
    end
  end

endmodule
