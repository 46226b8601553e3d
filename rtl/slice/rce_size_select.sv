// Picks the line encoding with the fewest sectors, or keeps the stored one.
module rce_size_select
  import rce_pkg::*;
(
  input  logic          fit_zero,
  input  logic          fit_rep8,
  input  logic          fit_narrow1,
  input  logic          fit_narrow2,
  input  logic          fit_bd8_1,
  input  logic          fit_bd8_2,
  input  logic          fit_bd8_4,
  input  logic          fit_bd4_1,
  input  logic          fit_bd4_2,
  input  logic          fit_bd2_1,
  input  meta_t         meta,
  output encoding_t     encoding,
  output line_sectors_t sectors,
  output logic          copy             // stored sectors move unchanged
);

  encoding_t     chosen;
  line_sectors_t stored_sectors;

  // FEWEST SECTORS
  // Candidates are listed by sector count and then by code, so the first fit wins.
  always_comb begin
    if (fit_zero) begin
      chosen = ENC_ZERO;
    end else if (fit_rep8) begin
      chosen = ENC_REP8;
    end else if (fit_narrow1) begin
      chosen = ENC_NARROW1;
    end else if (fit_bd8_1) begin
      chosen = ENC_BD8_1;
    end else if (fit_narrow2) begin
      chosen = ENC_NARROW2;
    end else if (fit_bd8_2) begin
      chosen = ENC_BD8_2;
    end else if (fit_bd4_1) begin
      chosen = ENC_BD4_1;
    end else if (fit_bd8_4) begin
      chosen = ENC_BD8_4;
    end else if (fit_bd4_2) begin
      chosen = ENC_BD4_2;
    end else if (fit_bd2_1) begin
      chosen = ENC_BD2_1;
    end else begin
      chosen = ENC_RAW;
    end
  end

  // STORED LINES
  // A stored count above four is not a legal line, so it is clamped to the line size.
  assign stored_sectors = (meta_sectors(meta) > 3'd4) ? 3'd4 : meta_sectors(meta);
  assign copy = meta_encoding(meta) != ENC_RAW;
  assign encoding = copy ? meta_encoding(meta) : chosen;
  assign sectors = copy ? stored_sectors : encoding_sectors(chosen);

endmodule
