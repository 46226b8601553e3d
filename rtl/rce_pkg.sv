// Shared widths, codes and record layouts of the recompaction engine.
package rce_pkg;

  // Not every constant or field reader is used by every unit that imports the package.
  /* verilator lint_off UNUSEDPARAM */
  /* verilator lint_off UNUSEDSIGNAL */

  // PAGE AND LINE GEOMETRY
  localparam int unsigned PAGE_LINES = 32;
  localparam int unsigned PAGE_BEATS = 64;
  localparam int unsigned LINE_BYTES = 128;
  localparam int unsigned LINE_BITS = 1024;
  localparam int unsigned LINE_WORDS = 8;            // 128-bit source words a line
  localparam int unsigned LINE_SECTORS = 4;
  localparam int unsigned SECTOR_BITS = 256;
  localparam int unsigned BEAT_BITS = 512;
  localparam int unsigned SOURCE_WORD_BITS = 128;
  localparam int unsigned RING_WORD_BITS = 64;
  localparam int unsigned SECTOR_RING_WORDS = 4;     // 64-bit ring words a sector
  localparam int unsigned PAGE_SECTORS_1K = 32;
  localparam int unsigned PAGE_SECTORS_2K = 64;

  // FIELD WIDTHS
  localparam int unsigned PAGE_WIDTH = 36;
  localparam int unsigned SET_WIDTH = 30;
  localparam int unsigned DIR_WIDTH = 32;
  localparam int unsigned JOB_WIDTH = PAGE_WIDTH + SET_WIDTH + DIR_WIDTH;
  localparam int unsigned READ_ADDR_WIDTH = 42;
  localparam int unsigned WRITE_ADDR_WIDTH = 34;
  localparam int unsigned READ_ID_WIDTH = 7;
  localparam int unsigned CTE_WIDTH = 64;
  localparam int unsigned META_WIDTH = 7;
  localparam int unsigned PAGE_META_WIDTH = META_WIDTH * PAGE_LINES;
  localparam int unsigned ENCODING_WIDTH = 4;
  localparam int unsigned LINE_SECTORS_WIDTH = 3;
  localparam int unsigned PAGE_SECTORS_WIDTH = 7;
  localparam int unsigned LINE_INDEX_WIDTH = 5;
  localparam int unsigned SOURCE_ADDR_WIDTH = 8;
  localparam int unsigned RING_ADDR_WIDTH = 8;
  localparam int unsigned REMAP_ADDR_WIDTH = 7;
  localparam int unsigned ENTRIES = 16;
  localparam int unsigned ENTRY_WIDTH = 4;
  localparam int unsigned RECORD_WIDTH = 16;
  localparam int unsigned REMAP_WORDS = 8;           // remap words a page
  localparam int unsigned OUTCOME_WIDTH = 3;
  localparam int unsigned SLICE_ID_WIDTH = 3;

  typedef logic [ENCODING_WIDTH-1:0] encoding_t;
  typedef logic [LINE_SECTORS_WIDTH-1:0] line_sectors_t;
  typedef logic [PAGE_SECTORS_WIDTH-1:0] page_sectors_t;
  typedef logic [META_WIDTH-1:0] meta_t;
  typedef logic [RECORD_WIDTH-1:0] record_t;
  typedef logic [CTE_WIDTH-1:0] cte_t;

  // LINE ENCODINGS
  localparam encoding_t ENC_ZERO = 4'd0;
  localparam encoding_t ENC_REP8 = 4'd1;
  localparam encoding_t ENC_NARROW1 = 4'd2;
  localparam encoding_t ENC_NARROW2 = 4'd3;
  localparam encoding_t ENC_BD8_1 = 4'd4;
  localparam encoding_t ENC_BD8_2 = 4'd5;
  localparam encoding_t ENC_BD8_4 = 4'd6;
  localparam encoding_t ENC_BD4_1 = 4'd7;
  localparam encoding_t ENC_BD4_2 = 4'd8;
  localparam encoding_t ENC_BD2_1 = 4'd9;
  localparam encoding_t ENC_RAW = 4'd15;

  // Sectors that an encoding occupies; unused codes count as raw.
  function automatic line_sectors_t encoding_sectors(input encoding_t encoding);
    line_sectors_t sectors;
    case (encoding)
      ENC_ZERO: sectors = 3'd0;
      ENC_REP8: sectors = 3'd1;
      ENC_NARROW1: sectors = 3'd1;
      ENC_NARROW2: sectors = 3'd2;
      ENC_BD8_1: sectors = 3'd1;
      ENC_BD8_2: sectors = 3'd2;
      ENC_BD8_4: sectors = 3'd3;
      ENC_BD4_1: sectors = 3'd2;
      ENC_BD4_2: sectors = 3'd3;
      ENC_BD2_1: sectors = 3'd3;
      default: sectors = 3'd4;
    endcase
    return sectors;
  endfunction

  // READ-RETURN META
  function automatic encoding_t meta_encoding(input meta_t meta);
    return meta[6:3];
  endfunction

  function automatic line_sectors_t meta_sectors(input meta_t meta);
    return meta[2:0];
  endfunction

  // REMAP RECORD
  function automatic record_t record_pack(
    input page_sectors_t offset,
    input line_sectors_t sectors,
    input encoding_t encoding
  );
    return {2'b00, encoding, sectors, offset};
  endfunction

  function automatic page_sectors_t record_offset(input record_t record);
    return record[6:0];
  endfunction

  function automatic line_sectors_t record_sectors(input record_t record);
    return record[9:7];
  endfunction

  function automatic encoding_t record_encoding(input record_t record);
    return record[13:10];
  endfunction

  // CTE
  localparam logic [1:0] CTE_KIND_UNCOMPRESSED = 2'd0;
  localparam logic [1:0] CTE_KIND_1K = 2'd1;
  localparam logic [1:0] CTE_KIND_2K = 2'd2;

  function automatic logic [1:0] cte_kind(input page_sectors_t sectors);
    return (sectors <= 7'(PAGE_SECTORS_1K)) ? CTE_KIND_1K : CTE_KIND_2K;
  endfunction

  function automatic cte_t cte_pack(
    input logic [DIR_WIDTH-1:0] dir,
    input logic [SET_WIDTH-1:0] set,
    input logic [1:0] kind
  );
    return {dir, set, kind};
  endfunction

  // PAGE END STATUS
  localparam logic [1:0] PAGE_KEPT = 2'd0;
  localparam logic [1:0] PAGE_NOT_KEPT = 2'd1;
  localparam logic [1:0] PAGE_STOPPED = 2'd2;

  // OUTCOME CODES
  localparam logic [OUTCOME_WIDTH-1:0] OUTCOME_KEPT_1K = 3'd0;
  localparam logic [OUTCOME_WIDTH-1:0] OUTCOME_KEPT_2K = 3'd1;
  localparam logic [OUTCOME_WIDTH-1:0] OUTCOME_NOT_KEPT = 3'd2;
  localparam logic [OUTCOME_WIDTH-1:0] OUTCOME_ABORTED = 3'd3;
  localparam logic [OUTCOME_WIDTH-1:0] OUTCOME_CAS_FAILED = 3'd4;

  // ROUND-ROBIN PICK
  // Sized for the largest slice count; a unit with fewer slices widens its request with zeros
  // and keeps the low bits of the result.
  localparam int unsigned MAX_SLICES = 8;

  function automatic logic [MAX_SLICES-1:0] lowest_set(input logic [MAX_SLICES-1:0] request);
    return request & (~request + MAX_SLICES'(1));
  endfunction

  function automatic logic [MAX_SLICES-1:0] round_robin(
    input logic [MAX_SLICES-1:0] request,
    input logic [MAX_SLICES-1:0] above
  );
    logic [MAX_SLICES-1:0] masked;
    masked = request & above;
    return (masked != '0) ? lowest_set(masked) : lowest_set(request);
  endfunction

  // Positions above a one-hot grant
  function automatic logic [MAX_SLICES-1:0] above_of(input logic [MAX_SLICES-1:0] grant);
    return ~(grant | (grant - MAX_SLICES'(1)));
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_on UNUSEDPARAM */

endpackage
