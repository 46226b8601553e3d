package rce_bench_pkg;

  // LINE ENCODINGS
  localparam int CODE_ZERO = 0;
  localparam int CODE_REP8 = 1;
  localparam int CODE_NARROW1 = 2;
  localparam int CODE_NARROW2 = 3;
  localparam int CODE_BD8_1 = 4;
  localparam int CODE_BD8_2 = 5;
  localparam int CODE_BD8_4 = 6;
  localparam int CODE_BD4_1 = 7;
  localparam int CODE_BD4_2 = 8;
  localparam int CODE_BD2_1 = 9;
  localparam int CODE_RAW = 15;

  // PAGE OUTCOMES
  localparam int OUTCOME_KEPT_1K = 0;
  localparam int OUTCOME_KEPT_2K = 1;
  localparam int OUTCOME_NOT_KEPT = 2;
  localparam int OUTCOME_ABORTED = 3;
  localparam int OUTCOME_CAS_FAILED = 4;

  // LINE KINDS OF THE GENERATOR
  localparam int KIND_ZERO = 0;
  localparam int KIND_REP8 = 1;
  localparam int KIND_NARROW1 = 2;
  localparam int KIND_NARROW2 = 3;
  localparam int KIND_BD8_1 = 4;
  localparam int KIND_BD8_2 = 5;
  localparam int KIND_BD8_4 = 6;
  localparam int KIND_BD4_1 = 7;
  localparam int KIND_BD4_2 = 8;
  localparam int KIND_BD2_1 = 9;
  localparam int KIND_RAW = 10;
  localparam int KIND_COPY = 11;
  localparam int KIND_COUNT = 12;

  // PAGE PROFILES
  localparam int PROFILE_MIXED = 0;
  localparam int PROFILE_1K = 1;
  localparam int PROFILE_2K = 2;
  localparam int PROFILE_OVER = 3;
  localparam int PROFILE_COPIED = 4;
  localparam int PROFILE_FULL_2K = 5;
  localparam int PROFILE_SMALL_LINES = 6;
  localparam int PROFILE_ZERO = 7;
  localparam int PROFILE_RAW = 8;

  typedef logic [31:0][1023:0] page_lines_t;
  typedef logic [31:0][6:0] page_meta_t;
  typedef logic [31:0][511:0] page_beats_t;

  // Expected result of packing one page.
  typedef struct {
    bit kept;
    int total;          // T at the end, or when packing stopped
    int lines_packed;
    page_beats_t beats; // sector beats, zero past T
    logic [511:0] directory;
    logic [31:0][15:0] records;
  } page_result_t;

  function automatic int sectors_of_code(int code);
    case (code)
      CODE_ZERO: return 0;
      CODE_REP8, CODE_NARROW1, CODE_BD8_1: return 1;
      CODE_NARROW2, CODE_BD8_2, CODE_BD4_1: return 2;
      CODE_BD8_4, CODE_BD4_2, CODE_BD2_1: return 3;
      default: return 4;
    endcase
  endfunction

  function automatic logic [63:0] width_mask(int bytes);
    if (bytes >= 8) return '1;
    return (64'd1 << (8 * bytes)) - 64'd1;
  endfunction

  function automatic logic [63:0] word_of(logic [1023:0] line, int bytes, int index);
    /*verilator no_inline_task*/
    logic [1023:0] shifted;
    shifted = line >> (8 * bytes * index);
    return shifted[63:0] & width_mask(bytes);
  endfunction

  // Value of width bytes sign-extends from its low narrow bytes.
  function automatic bit fits_signed(logic [63:0] value, int bytes, int narrow);
    /*verilator no_inline_task*/
    logic [63:0] low;
    logic [63:0] extended;
    low = value & width_mask(narrow);
    extended = low;
    if (narrow < 8 && low[8 * narrow - 1]) extended = low | ~width_mask(narrow);
    return (extended & width_mask(bytes)) == (value & width_mask(bytes));
  endfunction

  function automatic int base_bytes(int code);
    case (code)
      CODE_BD8_1, CODE_BD8_2, CODE_BD8_4: return 8;
      CODE_BD4_1, CODE_BD4_2: return 4;
      default: return 2;
    endcase
  endfunction

  function automatic int delta_bytes(int code);
    case (code)
      CODE_BD8_1, CODE_BD4_1, CODE_BD2_1: return 1;
      CODE_BD8_2, CODE_BD4_2: return 2;
      default: return 4;
    endcase
  endfunction

  function automatic bit code_fits(int code, logic [1023:0] line);
    /*verilator no_inline_task*/
    logic [63:0] base;
    int width;
    int narrow;
    case (code)
      CODE_ZERO: return line == '0;
      CODE_REP8: begin
        for (int i = 1; i < 16; i++)
          if (line[64 * i +: 64] != line[63:0]) return 0;
        return 1;
      end
      CODE_NARROW1, CODE_NARROW2: begin
        narrow = (code == CODE_NARROW1) ? 1 : 2;
        for (int i = 0; i < 32; i++)
          if (!fits_signed({32'd0, line[32 * i +: 32]}, 4, narrow)) return 0;
        return 1;
      end
      CODE_RAW: return 1;
      default: begin
        width = base_bytes(code);
        narrow = delta_bytes(code);
        base = word_of(line, width, 0);
        for (int i = 0; i < 128 / width; i++)
          if (!fits_signed((word_of(line, width, i) - base) & width_mask(width), width, narrow)) return 0;
        return 1;
      end
    endcase
  endfunction

  function automatic logic [1023:0] stored_of(int code, logic [1023:0] line);
    /*verilator no_inline_task*/
    logic [1023:0] stored;
    logic [63:0] base;
    logic [63:0] delta;
    int width;
    int narrow;
    stored = '0;
    case (code)
      CODE_ZERO: stored = '0;
      CODE_REP8: stored[63:0] = line[63:0];
      CODE_NARROW1:
        for (int i = 0; i < 32; i++) stored[8 * i +: 8] = line[32 * i +: 8];
      CODE_NARROW2:
        for (int i = 0; i < 32; i++) stored[16 * i +: 16] = line[32 * i +: 16];
      CODE_RAW: stored = line;
      default: begin
        width = base_bytes(code);
        narrow = delta_bytes(code);
        base = word_of(line, width, 0);
        stored = 1024'(base);
        for (int i = 0; i < 128 / width; i++) begin
          delta = (word_of(line, width, i) - base) & width_mask(narrow);
          stored = stored | (1024'(delta) << (8 * (width + narrow * i)));
        end
      end
    endcase
    return stored;
  endfunction

  // Fewest sectors, ties to the lowest code.
  function automatic void encode_line(input logic [1023:0] line, output int code, output int sectors,
                                      output logic [1023:0] stored);
    /*verilator no_inline_task*/
    code = CODE_RAW;
    sectors = 4;
    for (int candidate = 0; candidate <= 9; candidate++) begin
      if (sectors_of_code(candidate) < sectors && code_fits(candidate, line)) begin
        code = candidate;
        sectors = sectors_of_code(candidate);
      end
    end
    stored = stored_of(code, line);
  endfunction

  // Line as the slice emits it: encoded when stored raw, else copied.
  function automatic void line_result(input logic [1023:0] line, input logic [6:0] meta, output int code,
                                      output int sectors, output logic [1023:0] stored);
    /*verilator no_inline_task*/
    if (meta[6:3] == 4'd15) begin
      encode_line(line, code, sectors, stored);
    end else begin
      code = int'(meta[6:3]);
      sectors = int'(meta[2:0]);
      stored = line;
    end
  endfunction

  function automatic void pack_page(input page_lines_t lines, input page_meta_t metas, output page_result_t result);
    /*verilator no_inline_task*/
    logic [63:0][255:0] sectors;
    logic [1023:0] stored;
    int code;
    int count;
    for (int k = 0; k < 64; k++) sectors[k] = '0;
    result.kept = 1;
    result.total = 0;
    result.lines_packed = 32;
    result.records = '0;
    for (int i = 0; i < 32; i++) begin
      line_result(lines[i], metas[i], code, count, stored);
      if (result.total + count > 64) begin
        result.kept = 0;
        result.lines_packed = i;
        break;
      end
      result.records[i] = {2'b00, 4'(code), 3'(count), 7'(result.total)};
      for (int k = 0; k < count; k++) sectors[result.total + k] = stored[256 * k +: 256];
      result.total += count;
    end
    for (int j = 0; j < 32; j++) result.beats[j] = {sectors[2 * j + 1], sectors[2 * j]};
    result.directory = '0;
    if (result.kept) result.directory = 512'(result.records);
  endfunction

  // RANDOM DATA
  function automatic logic [63:0] random64();
    return {$urandom(), $urandom()};
  endfunction

  function automatic logic [63:0] sign_extend(logic [63:0] value, int bytes);
    if (bytes < 8 && value[8 * bytes - 1]) return value | ~width_mask(bytes);
    return value & width_mask(bytes);
  endfunction

  // Delta that fits in bytes, often at an edge of its range.
  function automatic logic [63:0] random_delta(int bytes);
    logic [63:0] value;
    case ($urandom_range(7))
      0: value = width_mask(bytes) >> 1;
      1: value = ~(width_mask(bytes) >> 1);
      2: value = 0;
      default: value = sign_extend(random64(), bytes);
    endcase
    return value;
  endfunction

  function automatic void make_line(input int kind, output logic [1023:0] line, output logic [6:0] meta);
    /*verilator no_inline_task*/
    logic [63:0] base;
    int width;
    int narrow;
    int code;
    line = '0;
    meta = {4'd15, 3'd4};
    case (kind)
      KIND_ZERO: line = '0;
      KIND_REP8: begin
        base = random64();
        for (int i = 0; i < 16; i++) line[64 * i +: 64] = base;
      end
      KIND_NARROW1, KIND_NARROW2: begin
        narrow = (kind == KIND_NARROW1) ? 1 : 2;
        for (int i = 0; i < 32; i++) line[32 * i +: 32] = 32'(random_delta(narrow));
      end
      KIND_BD8_1, KIND_BD8_2, KIND_BD8_4, KIND_BD4_1, KIND_BD4_2, KIND_BD2_1: begin
        code = kind;
        width = base_bytes(code);
        narrow = delta_bytes(code);
        base = random64() & width_mask(width);
        for (int i = 0; i < 128 / width; i++)
          line = line | (1024'((base + ((i == 0) ? 64'd0 : random_delta(narrow))) & width_mask(width)) << (8 * width * i));
      end
      KIND_COPY: begin
        for (int i = 0; i < 32; i++) line[32 * i +: 32] = $urandom();
        code = $urandom_range(9);
        meta = {4'(code), 3'(sectors_of_code(code))};
      end
      default:
        for (int i = 0; i < 32; i++) line[32 * i +: 32] = $urandom();
    endcase
  endfunction

  function automatic int line_sectors(logic [1023:0] line, logic [6:0] meta);
    /*verilator no_inline_task*/
    int code;
    int sectors;
    logic [1023:0] stored;
    line_result(line, meta, code, sectors, stored);
    return sectors;
  endfunction

  function automatic int pick_kind(int profile);
    /*verilator no_inline_task*/
    int roll;
    roll = $urandom_range(99);
    case (profile)
      PROFILE_1K, PROFILE_SMALL_LINES:
        if (roll < 30) return KIND_ZERO;
        else if (roll < 45) return KIND_REP8;
        else if (roll < 60) return KIND_NARROW1;
        else if (roll < 75) return KIND_BD8_1;
        else if (roll < 85) return KIND_NARROW2;
        else if (roll < 93) return KIND_BD4_1;
        else return KIND_BD8_2;
      PROFILE_2K, PROFILE_FULL_2K:
        if (roll < 15) return KIND_ZERO;
        else if (roll < 30) return KIND_RAW;
        else if (roll < 45) return KIND_BD8_4;
        else if (roll < 55) return KIND_BD4_2;
        else if (roll < 65) return KIND_BD2_1;
        else if (roll < 80) return KIND_NARROW2;
        else if (roll < 90) return KIND_BD8_2;
        else return KIND_COPY;
      PROFILE_OVER:
        if (roll < 70) return KIND_RAW;
        else if (roll < 80) return KIND_BD8_4;
        else return 32'($urandom_range(KIND_COUNT - 1));
      PROFILE_COPIED:
        if (roll < 50) return KIND_COPY;
        else return 32'($urandom_range(KIND_COUNT - 1));
      PROFILE_ZERO: return KIND_ZERO;
      PROFILE_RAW: return KIND_RAW;
      default: return 32'($urandom_range(KIND_COUNT - 1));
    endcase
  endfunction

  // Page of a profile, trimmed until its sector total lies in the profile's range.
  function automatic void make_page(input int profile, output page_lines_t lines, output page_meta_t metas);
    /*verilator no_inline_task*/
    int sizes[32];
    int total;
    int low;
    int high;
    int line;
    int guard;
    logic [1023:0] data;
    logic [6:0] meta;
    case (profile)
      PROFILE_1K: begin low = 0; high = 32; end
      PROFILE_2K: begin low = 33; high = 64; end
      PROFILE_FULL_2K: begin low = 58; high = 64; end
      PROFILE_OVER: begin low = 65; high = 128; end
      PROFILE_RAW: begin low = 128; high = 128; end
      PROFILE_SMALL_LINES: begin low = 12; high = 32; end
      default: begin low = 0; high = 128; end
    endcase
    total = 0;
    for (int i = 0; i < 32; i++) begin
      make_line(pick_kind(profile), data, meta);
      lines[i] = data;
      metas[i] = meta;
      sizes[i] = line_sectors(data, meta);
      total += sizes[i];
    end
    guard = 0;
    while ((total > high || total < low) && guard < 400) begin
      line = $urandom_range(31);
      if (total > high && sizes[line] > 0) begin
        make_line((total - high > 2 || profile == PROFILE_SMALL_LINES) ? KIND_ZERO : KIND_NARROW1, data, meta);
      end else if (total < low) begin
        make_line(profile == PROFILE_SMALL_LINES ? KIND_NARROW2 : KIND_RAW, data, meta);
      end else begin
        guard++;
        continue;
      end
      total = total - sizes[line];
      lines[line] = data;
      metas[line] = meta;
      sizes[line] = line_sectors(data, meta);
      total += sizes[line];
      guard++;
    end
  endfunction

  // Written sector beat against the page's packing; loose allows a partial last beat of an aborted page.
  function automatic string beat_verdict(input page_result_t result, input int beat, input logic [1:0] enable,
                                         input logic [511:0] data, input bit loose);
    /*verilator no_inline_task*/
    logic [1:0] expected;
    expected = {2 * beat + 1 < result.total, 2 * beat < result.total};
    if (enable == 2'b00 || enable == 2'b10 || (enable & ~expected) != 2'b00)
      return $sformatf("sector beat %0d with enables %b, page has %0d sectors", beat, enable, result.total);
    if (enable != expected && !loose)
      return $sformatf("sector beat %0d with enables %b, expected %b", beat, enable, expected);
    if (enable[0] && data[255:0] != result.beats[beat][255:0])
      return $sformatf("sector %0d is %h, expected %h", 2 * beat, data[255:0], result.beats[beat][255:0]);
    if (enable[1] && data[511:256] != result.beats[beat][511:256])
      return $sformatf("sector %0d is %h, expected %h", 2 * beat + 1, data[511:256], result.beats[beat][511:256]);
    return "";
  endfunction

  function automatic logic [63:0] cte_of(logic [31:0] dir, logic [29:0] set, int total);
    return {dir, set, (total <= 32) ? 2'd1 : 2'd2};
  endfunction

endpackage
