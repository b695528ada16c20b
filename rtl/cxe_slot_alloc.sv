// Free-slot map of the round buffer and the choice of slots by bank residue.
module cxe_slot_alloc
  import cxe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic [SLOTS-1:0]     release_mask,

  // WRITE-BACK SLOT
  input  logic                 writeback_request,
  input  logic [2:0]           writeback_avoid,     // residue of the chunk's next partner slot
  input  logic [BANKS-1:0]     writeback_prefer_not,
  output logic                 writeback_grant,
  output logic [SLOT_BITS-1:0] writeback_slot,

  // NEXT PARTNER SLOT
  input  logic                 next_request,
  output logic                 next_grant,
  output logic [SLOT_BITS-1:0] next_slot,

  // ADMISSION
  input  logic                 admit_request,
  input  logic                 admit_partner,
  output logic                 admit_grant,
  output logic [SLOT_BITS-1:0] admit_local_slot,
  output logic [SLOT_BITS-1:0] admit_partner_slot
);

  logic [SLOTS-1:0] free;

  function automatic logic [2:0] lowest_residue(input logic [BANKS-1:0] mask);
    lowest_residue = '0;
    for (int r = BANKS - 1; r >= 0; r--) begin
      if (mask[r]) begin
        lowest_residue = r[2:0];
      end
    end
  endfunction

  // FREE SLOTS BY RESIDUE
  logic [BANKS-1:0]      available;
  logic [BANKS-1:0][1:0] first_row;

  always_comb begin
    for (int r = 0; r < BANKS; r++) begin
      available[r] = free[r] | free[r+8] | free[r+16] | free[r+24];
      if (free[r]) begin
        first_row[r] = 2'd0;
      end else if (free[r+8]) begin
        first_row[r] = 2'd1;
      end else if (free[r+16]) begin
        first_row[r] = 2'd2;
      end else begin
        first_row[r] = 2'd3;
      end
    end
  end

  // WRITE-BACK CHOICE
  logic [BANKS-1:0] writeback_allowed;
  logic [BANKS-1:0] writeback_preferred;
  logic [2:0]       writeback_residue;

  assign writeback_allowed = available & ~(BANKS'(1) << writeback_avoid);
  assign writeback_preferred = writeback_allowed & ~writeback_prefer_not;
  assign writeback_residue = (|writeback_preferred) ? lowest_residue(writeback_preferred)
                                                    : lowest_residue(writeback_allowed);
  assign writeback_slot = {first_row[writeback_residue], writeback_residue};

  // NEXT PARTNER CHOICE
  logic [2:0] any_residue;

  assign any_residue = lowest_residue(available);
  assign next_slot = {first_row[any_residue], any_residue};

  // ADMISSION CHOICE
  logic [BANKS-1:0] other_available;
  logic [2:0]       other_residue;
  logic             admit_possible;

  assign other_available = available & ~(BANKS'(1) << any_residue);
  assign other_residue = lowest_residue(other_available);
  assign admit_possible = admit_partner ? (|other_available) : (|available);
  assign admit_local_slot = next_slot;
  assign admit_partner_slot = {first_row[other_residue], other_residue};

  // ONE ALLOCATION A CYCLE
  assign writeback_grant = writeback_request & (|writeback_allowed);
  assign next_grant = next_request & (|available) & !writeback_grant;
  assign admit_grant = admit_request & admit_possible & !writeback_grant & !next_request;

  logic [SLOTS-1:0] taken;

  always_comb begin
    taken = '0;
    if (writeback_grant) begin
      taken[writeback_slot] = 1'b1;
    end
    if (next_grant) begin
      taken[next_slot] = 1'b1;
    end
    if (admit_grant) begin
      taken[admit_local_slot] = 1'b1;
      if (admit_partner) begin
        taken[admit_partner_slot] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      free <= '1;
    end else begin
      free <= (free & ~taken) | release_mask;
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  // The checks start only after rst_n has been low for three cycles. The last two synchronizer
  // flops and the engine's reset register have no reset of their own, so from a random start
  // state rst_n can read high, or fall for up to two cycles and rise again, before every unit
  // has been cleared.
  logic [2:0] reset_history = '0;
  logic       checks_on = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[1:0], rst_n === 1'b0};
    if (&reset_history) begin
      checks_on <= 1'b1;
    end
  end

  release_of_free_slot : assert property (@(posedge clk)
    disable iff (rst_n !== 1'b1 || !checks_on || clear)
    (release_mask & free) == '0);
`endif

endmodule
