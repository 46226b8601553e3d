// AHB-Lite slave for the engine's register window.
module rce_ahb_slave
  import rce_pkg::*;
#(
  localparam int COMPLETION_WIDTH = SLICE_ID_WIDTH + PAGE_SECTORS_WIDTH + OUTCOME_WIDTH + PAGE_WIDTH
) (
  input  logic                        clk,
  input  logic                        rst,

  // BUS
  input  logic                        hsel,
  input  logic [11:0]                 haddr,
  // HTRANS[0] only tells SEQ from NONSEQ and BUSY from IDLE, which the slave treats alike
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        hwrite,
  input  logic [2:0]                  hsize,
  input  logic [31:0]                 hwdata,
  input  logic                        hready,
  output logic                        hreadyout,
  output logic                        hresp,
  output logic [31:0]                 hrdata,

  // CORE STATE
  input  logic                        core_reset_seen,

  // JOB QUEUE
  output logic                        job_push,
  output logic [JOB_WIDTH-1:0]        job_data,
  input  logic [4:0]                  job_count,

  // COMPLETION QUEUE
  input  logic                        cpl_valid,
  input  logic [COMPLETION_WIDTH-1:0] cpl_record,
  output logic                        cpl_pop,
  input  logic [4:0]                  cpl_count,

  // CORE REGISTERS
  output logic                        register_start,
  output logic                        register_write,
  output logic [1:0]                  register_index,
  output logic [31:0]                 register_write_data,
  input  logic                        register_done,
  input  logic                        register_error,
  input  logic [31:0]                 register_read_data
);

  localparam logic [31:0] ID_VALUE = 32'h5243_4531;

  localparam logic [3:0] WORD_ID = 4'h0;
  localparam logic [3:0] WORD_STATUS = 4'h1;
  localparam logic [3:0] WORD_JOB_PAGE_LO = 4'h2;
  localparam logic [3:0] WORD_JOB_PAGE_HI = 4'h3;
  localparam logic [3:0] WORD_JOB_SET = 4'h4;
  localparam logic [3:0] WORD_JOB_DIR = 4'h5;
  localparam logic [3:0] WORD_JOB_PUSH = 4'h6;
  localparam logic [3:0] WORD_CPL_LO = 4'h7;
  localparam logic [3:0] WORD_CPL_HI = 4'h8;
  localparam logic [3:0] WORD_CPL_POP = 4'h9;

  typedef enum logic [2:0] {
    READY,
    ERROR,
    WRITE_DATA,
    WRITE_COMMIT,
    CORE_ACCESS
  } state_t;

  state_t            state;
  state_t            next_state;
  logic [3:0]        write_word;
  logic              core_read;
  logic              write_phase;
  logic [31:0]       write_data;

  logic              accept;
  logic              word_access;
  logic              fabric_hit;
  logic              core_hit;
  logic              queue_read;
  logic              queue_write;
  logic [31:0]       read_value;
  logic              load_read;

  logic [31:0]       job_page_low;
  logic [3:0]        job_page_high;
  logic [SET_WIDTH-1:0] job_set;
  logic [DIR_WIDTH-1:0] job_dir;
  logic              reset_seen;
  logic              job_full;
  logic              commit;
  logic              push_refused;
  logic              pop_refused;

  logic [PAGE_WIDTH-1:0]         cpl_page;
  logic [OUTCOME_WIDTH-1:0]      cpl_outcome;
  logic [PAGE_SECTORS_WIDTH-1:0] cpl_sectors;
  logic [SLICE_ID_WIDTH-1:0]     cpl_slice;

  // ADDRESS DECODE
  // Address-phase inputs go straight into the next state of the response registers
  assign accept = hsel & hready & htrans[1] & (state == READY);
  assign word_access = (hsize == 3'b010) & (haddr[1:0] == 2'b00);
  assign fabric_hit = (haddr[11:6] == 6'h00) & (haddr[5:2] <= WORD_CPL_POP);
  assign core_hit = (haddr[11:4] == 8'h04);
  assign queue_read = ~hwrite & ((haddr[5:2] == WORD_CPL_LO) | (haddr[5:2] == WORD_CPL_HI));
  assign queue_write = hwrite & ((haddr[5:2] == WORD_JOB_PUSH) | (haddr[5:2] == WORD_CPL_POP));

  // READ VALUES
  assign job_full = job_count[4];
  assign {cpl_slice, cpl_sectors, cpl_outcome, cpl_page} = cpl_record;

  always_comb begin
    read_value = '0;
    case (haddr[5:2])
      WORD_ID: begin
        read_value = ID_VALUE;
      end
      WORD_STATUS: begin
        read_value[0] = reset_seen;
        read_value[1] = core_reset_seen;
        read_value[2] = job_full;
        read_value[3] = cpl_valid;
        read_value[12:8] = job_count;
        read_value[20:16] = cpl_count;
      end
      WORD_JOB_PAGE_LO: begin
        read_value = job_page_low;
      end
      WORD_JOB_PAGE_HI: begin
        read_value[3:0] = job_page_high;
      end
      WORD_JOB_SET: begin
        read_value[SET_WIDTH-1:0] = job_set;
      end
      WORD_JOB_DIR: begin
        read_value = job_dir;
      end
      WORD_CPL_LO: begin
        if (cpl_valid) begin
          read_value = cpl_page[31:0];
        end
      end
      WORD_CPL_HI: begin
        if (cpl_valid) begin
          read_value[3:0] = cpl_page[35:32];
          read_value[6:4] = cpl_outcome;
          read_value[14:8] = cpl_sectors;
          read_value[18:16] = cpl_slice;
          read_value[31] = 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  // WRITE COMMIT
  assign commit = (state == WRITE_COMMIT);
  assign push_refused = core_reset_seen | job_full;
  assign pop_refused = core_reset_seen;
  assign job_push = commit & (write_word == WORD_JOB_PUSH) & ~push_refused;
  assign job_data = {job_page_high, job_page_low, job_set, job_dir};
  assign cpl_pop = commit & (write_word == WORD_CPL_POP) & ~pop_refused;

  // STATE
  always_comb begin
    next_state = state;
    load_read = 1'b0;
    register_start = 1'b0;
    case (state)
      READY: begin
        if (accept) begin
          if (!word_access || !(fabric_hit || core_hit)) begin
            next_state = ERROR;
          end
          else if (core_hit) begin
            if (core_reset_seen) begin
              next_state = ERROR;
            end
            else begin
              next_state = CORE_ACCESS;
              register_start = 1'b1;
            end
          end
          else if ((queue_read || queue_write) && core_reset_seen) begin
            next_state = ERROR;
          end
          else if (hwrite) begin
            next_state = WRITE_DATA;
          end
          else begin
            load_read = 1'b1;
          end
        end
      end

      ERROR: begin
        next_state = READY;
      end

      WRITE_DATA: begin
        next_state = WRITE_COMMIT;
      end

      WRITE_COMMIT: begin
        if ((write_word == WORD_JOB_PUSH && push_refused) || (write_word == WORD_CPL_POP && pop_refused)) begin
          next_state = ERROR;
        end
        else begin
          next_state = READY;
        end
      end

      CORE_ACCESS: begin
        if (register_done) begin
          if (register_error) begin
            next_state = ERROR;
          end
          else begin
            next_state = READY;
          end
        end
      end

      default: begin
        next_state = READY;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= READY;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
      write_word <= '0;
      write_phase <= 1'b0;
      core_read <= 1'b0;
    end
    else begin
      state <= next_state;
      hreadyout <= (next_state == READY);
      hresp <= (next_state == ERROR) | (state == ERROR);
      write_phase <= accept & hwrite;
      if (accept) begin
        write_word <= haddr[5:2];
        core_read <= ~hwrite;
      end
      if (load_read) begin
        hrdata <= read_value;
      end
      else if (state == CORE_ACCESS && register_done && !register_error && core_read) begin
        hrdata <= register_read_data;
      end
    end
  end

  // WRITE DATA REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      write_data <= '0;
    end
    else if (write_phase) begin
      write_data <= hwdata;
    end
  end

  assign register_write = hwrite;
  assign register_index = haddr[3:2];
  assign register_write_data = write_data;

  // JOB REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      job_page_low <= '0;
      job_page_high <= '0;
      job_set <= '0;
      job_dir <= '0;
    end
    else if (commit) begin
      case (write_word)
        WORD_JOB_PAGE_LO: job_page_low <= write_data;
        WORD_JOB_PAGE_HI: job_page_high <= write_data[3:0];
        WORD_JOB_SET: job_set <= write_data[SET_WIDTH-1:0];
        WORD_JOB_DIR: job_dir <= write_data;
        default: begin
        end
      endcase
    end
  end

  // CORE RESET SEEN
  // Setting wins over the own reset, so a power-up with both resets leaves the bit set
  always_ff @(posedge clk) begin
    if (core_reset_seen) begin
      reset_seen <= 1'b1;
    end
    else if (rst) begin
      reset_seen <= 1'b0;
    end
    else if (commit && write_word == WORD_STATUS && write_data[0]) begin
      reset_seen <= 1'b0;
    end
  end

endmodule
