// Gathers one 64-bit packed word of a line and the base bytes to subtract from it.
module rce_sector_gather
  import rce_pkg::*;
(
  input  logic [1023:0] line,
  input  encoding_t     view,            // layout to gather, raw for stored lines
  input  logic [15:0]   view_hot,        // the same layout, one-hot
  input  logic [15:0]   word_hot,        // packed word within the line, one-hot
  output logic [63:0]   operand,
  output logic [63:0]   subtrahend,
  output logic [2:0]    byte_cut         // no borrow across byte j to j+1 of each half
);

  // LAYOUT
  function automatic int base_bytes(input encoding_t code);
    case (code)
      ENC_BD8_1, ENC_BD8_2, ENC_BD8_4: return 8;
      ENC_BD4_1, ENC_BD4_2: return 4;
      ENC_BD2_1: return 2;
      default: return 0;
    endcase
  endfunction

  function automatic int delta_bytes(input encoding_t code);
    case (code)
      ENC_BD8_1, ENC_BD4_1, ENC_BD2_1: return 1;
      ENC_BD8_2, ENC_BD4_2: return 2;
      ENC_BD8_4: return 4;
      default: return 0;
    endcase
  endfunction

  // Line byte that lands at a packed byte, or -1 for a zero byte.
  function automatic int source_byte(input encoding_t code, input int position);
    int base;
    int delta;
    int field;
    base = base_bytes(code);
    delta = delta_bytes(code);
    case (code)
      ENC_ZERO: return -1;
      ENC_REP8: return (position < 8) ? position : -1;
      ENC_NARROW1: return (position < 32) ? 4 * position : -1;
      ENC_NARROW2: return (position < 64) ? 4 * (position / 2) + position % 2 : -1;
      ENC_RAW: return position;
      default: begin
        if (delta == 0) begin
          return -1;
        end
        if (position < base) begin
          return position;
        end
        field = (position - base) / delta;
        if (field >= 128 / base) begin
          return -1;
        end
        return base * field + (position - base) % delta;
      end
    endcase
  endfunction

  function automatic bit is_delta(input encoding_t code, input int position);
    int base;
    int delta;
    base = base_bytes(code);
    delta = delta_bytes(code);
    return (delta != 0) && (position >= base) && (position < base + delta * (128 / base));
  endfunction

  // One bit a (layout, word) pair, layout major.
  function automatic logic [255:0] source_mask(input int position_in_word, input int source);
    logic [255:0] mask;
    mask = '0;
    for (int code = 0; code < 16; code++) begin
      for (int word = 0; word < 16; word++) begin
        mask[16*code + word] = source_byte(4'(code), 8 * word + position_in_word) == source;
      end
    end
    return mask;
  endfunction

  function automatic logic [255:0] base_mask(input int position_in_word, input int lane);
    logic [255:0] mask;
    mask = '0;
    for (int code = 0; code < 16; code++) begin
      for (int word = 0; word < 16; word++) begin
        mask[16*code + word] = is_delta(4'(code), 8 * word + position_in_word)
                               && (position_in_word % delta_bytes(4'(code)) == lane);
      end
    end
    return mask;
  endfunction

  logic [255:0] pair_hot;
  logic [127:0] bit_column [8];           // bit j of every line byte

  // DECODE
  always_comb begin
    for (int code = 0; code < 16; code++) begin
      pair_hot[16*code +: 16] = {16{view_hot[code]}} & word_hot;
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      for (int r = 0; r < 128; r++) begin
        bit_column[j][r] = line[8*r + j];
      end
    end
  end

  // GATHER
  for (genvar b = 0; b < 8; b++) begin : g_byte
    logic [127:0] byte_select;
    logic [3:0]   base_select;

    for (genvar r = 0; r < 128; r++) begin : g_source
      localparam logic [255:0] SOURCE_MASK = source_mask(b, r);
      assign byte_select[r] = |(pair_hot & SOURCE_MASK);
    end

    for (genvar r = 0; r < 4; r++) begin : g_base
      localparam logic [255:0] BASE_MASK = base_mask(b, r);
      assign base_select[r] = |(pair_hot & BASE_MASK);
    end

    for (genvar j = 0; j < 8; j++) begin : g_bit
      assign operand[8*b + j] = |(byte_select & bit_column[j]);
      assign subtrahend[8*b + j] = |(base_select & {line[24 + j], line[16 + j], line[8 + j], line[j]});
    end
  end

  // DELTA LANES
  always_comb begin
    case (view)
      ENC_BD8_2, ENC_BD4_2: byte_cut = 3'b010;
      ENC_BD8_4: byte_cut = 3'b000;
      default: byte_cut = 3'b111;
    endcase
  end

endmodule
