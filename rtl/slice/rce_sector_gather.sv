// Gathers one 64-bit packed word of a line and the base bytes to subtract from it.
module rce_sector_gather
  import rce_pkg::*;
(
  input  logic [1023:0] line,
  input  encoding_t     view,            // layout to gather, raw for stored lines
  input  logic [3:0]    index,           // packed word within the line
  output logic [63:0]   operand,
  output logic [63:0]   subtrahend,
  output logic [2:0]    byte_cut         // no borrow across byte j to j+1 of each half
);

  // LAYOUT
  function automatic int base_bytes(input int code);
    case (code)
      4, 5, 6: return 8;
      7, 8: return 4;
      9: return 2;
      default: return 0;
    endcase
  endfunction

  function automatic int delta_bytes(input int code);
    case (code)
      4, 7, 9: return 1;
      5, 8: return 2;
      6: return 4;
      default: return 0;
    endcase
  endfunction

  // Line byte that lands at a packed byte, or -1 for a zero byte.
  function automatic int source_byte(input int code, input int position);
    int base;
    int delta;
    int field;
    base = base_bytes(code);
    delta = delta_bytes(code);
    case (code)
      0: return -1;
      1: return (position < 8) ? position : -1;
      2: return (position < 32) ? 4 * position : -1;
      3: return (position < 64) ? 4 * (position / 2) + position % 2 : -1;
      15: return position;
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

  function automatic bit is_delta(input int code, input int position);
    int base;
    int delta;
    base = base_bytes(code);
    delta = delta_bytes(code);
    return (delta != 0) && (position >= base) && (position < base + delta * (128 / base));
  endfunction

  logic [15:0]  view_hot;
  logic [15:0]  index_hot;
  logic [127:0] byte_select [8];
  logic [3:0]   base_select [8];

  // DECODE
  always_comb begin
    view_hot = '0;
    index_hot = '0;
    view_hot[view] = 1'b1;
    index_hot[index] = 1'b1;
  end

  // BYTE SELECTS
  always_comb begin
    int source;
    logic [1:0] lane;
    for (int b = 0; b < 8; b++) begin
      byte_select[b] = '0;
      base_select[b] = '0;
    end
    for (int code = 0; code < 16; code++) begin
      for (int word = 0; word < 16; word++) begin
        for (int b = 0; b < 8; b++) begin
          source = source_byte(code, 8 * word + b);
          if (source >= 0) begin
            byte_select[b][source] |= view_hot[code] & index_hot[word];
          end
          if (is_delta(code, 8 * word + b)) begin
            lane = 2'(b % delta_bytes(code));
            base_select[b][lane] |= view_hot[code] & index_hot[word];
          end
        end
      end
    end
  end

  // GATHER
  always_comb begin
    operand = '0;
    subtrahend = '0;
    for (int b = 0; b < 8; b++) begin
      for (int r = 0; r < 128; r++) begin
        operand[8*b +: 8] |= {8{byte_select[b][r]}} & line[8*r +: 8];
      end
      for (int r = 0; r < 4; r++) begin
        subtrahend[8*b +: 8] |= {8{base_select[b][r]}} & line[8*r +: 8];
      end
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
