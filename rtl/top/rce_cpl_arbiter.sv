// Round-robin collection of the slices' completion records into the completion queue.
module rce_cpl_arbiter
  import rce_pkg::*;
#(
  parameter int SLICES = 8,
  localparam int COMPLETION_WIDTH = SLICE_ID_WIDTH + PAGE_SECTORS_WIDTH + OUTCOME_WIDTH + PAGE_WIDTH
) (
  input  logic                                 clk,
  input  logic                                 rst,

  // SLICES
  input  logic [SLICES-1:0]                    cpl_valid,
  input  logic [SLICES-1:0][PAGE_WIDTH-1:0]    cpl_page,
  input  logic [SLICES-1:0][OUTCOME_WIDTH-1:0] cpl_outcome,
  input  logic [SLICES-1:0][PAGE_SECTORS_WIDTH-1:0] cpl_sectors,
  output logic [SLICES-1:0]                    cpl_grant,

  // COMPLETION QUEUE
  output logic                                 push_valid,
  input  logic                                 push_ready,
  output logic [COMPLETION_WIDTH-1:0]          push_record,

  // COUNTS
  output logic                                 count_done,
  output logic                                 count_aborted
);

  localparam int SELECT_WIDTH = $clog2(SLICES);

  logic [SLICES-1:0]       valid_seen;
  logic [SLICES-1:0]       blocked_first;
  logic [SLICES-1:0]       blocked_second;
  logic [SLICES-1:0]       blocked_third;
  logic [SLICES-1:0]       candidates;
  logic [SLICES-1:0]       upper;
  logic [SLICES-1:0]       upper_mask;
  logic [SLICES-1:0]       pick;
  logic [SLICES-1:0]       last_grant;
  logic                    decide;
  logic                    take;
  logic [SELECT_WIDTH-1:0] take_slice;
  logic [SELECT_WIDTH-1:0] pick_slice;

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_seen <= '0;
    end
    else begin
      valid_seen <= cpl_valid;
    end
  end

  // ROUND-ROBIN CHOICE
  // A granted slice still shows its old valid for three more cycles, so it sits those out
  assign candidates = valid_seen & ~blocked_first & ~blocked_second & ~blocked_third;

  // One grant at a time keeps the queue's full flag exact without counting records in flight
  assign decide = (candidates != '0) & push_ready & ~take & ~push_valid;

  assign upper_mask = ~((last_grant << 1) - SLICES'(1));
  assign upper = candidates & upper_mask;

  always_comb begin
    if (upper != '0) begin
      pick = upper & (~upper + SLICES'(1));
    end
    else begin
      pick = candidates & (~candidates + SLICES'(1));
    end
  end

  always_comb begin
    pick_slice = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (pick[s]) begin
        pick_slice = SELECT_WIDTH'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_grant <= '0;
      blocked_first <= '0;
      blocked_second <= '0;
      blocked_third <= '0;
      last_grant <= SLICES'(1) << (SLICES - 1);
      take <= 1'b0;
      take_slice <= '0;
    end
    else begin
      cpl_grant <= decide ? pick : '0;
      blocked_first <= decide ? pick : '0;
      blocked_second <= blocked_first;
      blocked_third <= blocked_second;
      take <= decide;
      if (decide) begin
        last_grant <= pick;
        take_slice <= pick_slice;
      end
    end
  end

  // RECORD CAPTURE
  // The record is taken from the pins while the slice still holds it
  always_ff @(posedge clk) begin
    if (rst) begin
      push_valid <= 1'b0;
      push_record <= '0;
      count_done <= 1'b0;
      count_aborted <= 1'b0;
    end
    else begin
      push_valid <= take;
      count_done <= take;
      count_aborted <= take & ((cpl_outcome[take_slice] == OUTCOME_ABORTED) | (cpl_outcome[take_slice] == OUTCOME_CAS_FAILED));
      if (take) begin
        push_record <= {SLICE_ID_WIDTH'(take_slice), cpl_sectors[take_slice], cpl_outcome[take_slice], cpl_page[take_slice]};
      end
    end
  end

endmodule
