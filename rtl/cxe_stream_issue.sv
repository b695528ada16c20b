// Framer-bound and host-bound read streams, issued beat by beat against output credits.
module cxe_stream_issue
  import cxe_pkg::*;
#(
  parameter int MERGE_LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic                  running,
  input  logic [RANK_BITS-1:0]  rank,

  // FRAMER-BOUND OPEN
  input  logic                  framer_open,
  input  logic [3:0]            framer_record,
  input  logic [CHUNK_BITS-1:0] framer_chunk,
  input  logic [3:0]            framer_round,
  input  logic [SLOT_BITS-1:0]  framer_local_slot,
  input  logic [SLOT_BITS-1:0]  framer_partner_slot,
  input  logic                  framer_merge,
  input  logic [2:0]            framer_next_residue,
  output logic                  framer_idle,

  // HOST-BOUND OPEN
  input  logic                  host_open,
  input  logic [SLOT_BITS-1:0]  host_local_slot,
  input  logic [SLOT_BITS-1:0]  host_partner_slot,
  input  logic                  host_merge,
  output logic                  host_idle,

  // FRAME HEADER REQUEST
  output logic                  frame_valid,
  input  logic                  frame_ready,
  output logic [CHUNK_BITS-1:0] frame_chunk,
  output logic [3:0]            frame_round,
  output logic [RANK_BITS-1:0]  frame_dest,

  // OUTPUT CREDITS
  input  logic                  framer_credit_return,
  input  logic                  host_credit_return,
  output logic                  framer_credits_full,

  // WRITE-BACK SLOT
  output logic                  writeback_request,
  output logic [2:0]            writeback_avoid,
  output logic [BANKS-1:0]      writeback_prefer_not,
  input  logic                  writeback_grant,
  input  logic [SLOT_BITS-1:0]  writeback_slot,
  output logic                  writeback_assign,
  output logic [3:0]            writeback_assign_record,
  output logic [1:0][SLOT_BITS-1:0] instance_slot,
  output logic [1:0][3:0]       instance_record,

  // BANK READS
  input  logic [BANKS-1:0]      busy_banks,
  input  logic                  parser_backlog,
  output logic                  read_valid,
  output logic [2:0]            read_a_bank,
  output logic [7:0]            read_a_address,
  output logic                  read_b_valid,
  output logic [2:0]            read_b_bank,
  output logic [7:0]            read_b_address,
  output logic [BANKS-1:0]      read_banks,
  output logic                  read_bypass,
  output logic                  read_host,
  output logic                  read_writeback,
  output logic                  read_instance,
  output logic [5:0]            read_beat,

  // STREAM ENDS
  output logic                  framer_issued,
  output logic [3:0]            framer_issued_record,
  output logic [SLOTS-1:0]      release_mask
);

  localparam int MERGE_LATENCY = (MERGE_LANES < 8) ? 5 : 4;
  localparam int BEAT_INTERVAL = (MERGE_LANES < 8) ? 2 : 1;

  // A write-back beat reaches its bank this many beats after the read of the same
  // beat, counted at full issue rate.
  localparam int WRITEBACK_LAG = (3 + MERGE_LATENCY) / BEAT_INTERVAL;

  function automatic logic [BANKS-1:0] bank_bit(input logic [2:0] bank);
    bank_bit = BANKS'(1) << bank;
  endfunction

  // FRAMER-BOUND STREAM
  logic                  framer_valid;
  logic [3:0]            framer_stream_record;
  logic [SLOT_BITS-1:0]  framer_a_slot;
  logic [SLOT_BITS-1:0]  framer_b_slot;
  logic                  framer_b_used;
  logic [2:0]            framer_a_bank;
  logic [2:0]            framer_b_bank;
  logic [5:0]            framer_beat;
  logic                  framer_header_taken;
  logic                  framer_slot_pending;
  logic [2:0]            framer_avoid;
  logic                  framer_instance;
  logic [4:0]            framer_credits;

  // HOST-BOUND STREAM
  logic                  host_valid;
  logic [SLOT_BITS-1:0]  host_a_slot;
  logic [SLOT_BITS-1:0]  host_b_slot;
  logic                  host_b_used;
  logic [2:0]            host_a_bank;
  logic [2:0]            host_b_bank;
  logic [5:0]            host_beat;
  logic [4:0]            host_credits;

  assign framer_idle = !framer_valid;
  assign host_idle = !host_valid;
  assign framer_credits_full = (framer_credits == 5'(FRAMER_BUFFER));

  // WRITE-BACK SLOT CHOICE
  assign writeback_request = framer_valid & framer_slot_pending;
  assign writeback_avoid = framer_avoid;
  assign writeback_prefer_not = bank_bit(framer_a_slot[2:0] + 3'(WRITEBACK_LAG))
                              | bank_bit(framer_b_slot[2:0] + 3'(WRITEBACK_LAG));
  assign writeback_assign = writeback_grant;
  assign writeback_assign_record = framer_stream_record;

  // ISSUE
  logic             pace_hold;
  logic [BANKS-1:0] framer_banks;
  logic [BANKS-1:0] host_banks;
  logic             framer_header_ok;
  logic             framer_ok;
  logic             host_ok;
  logic             issue_framer;
  logic             issue_host;

  assign framer_banks = bank_bit(framer_a_bank) | (framer_b_used ? bank_bit(framer_b_bank) : '0);
  assign host_banks = bank_bit(host_a_bank) | (host_b_used ? bank_bit(host_b_bank) : '0);
  assign framer_header_ok = framer_header_taken | (frame_valid & frame_ready);

  // A merge stream that trails a partner frame through the banks runs at the frame's rate,
  // and its write-backs can then meet the parser's writes bank for bank. Write-back wins
  // those meetings, so the stream holds its reads while two parser beats wait, and the
  // parser queue drains behind the write-backs already in flight.
  assign framer_ok = framer_valid & running & !pace_hold & framer_header_ok
                   & (framer_credits != 5'd0)
                   & !(framer_b_used & parser_backlog)
                   & (!framer_slot_pending | writeback_grant)
                   & ((framer_banks & busy_banks) == '0);
  assign host_ok = host_valid & running & !pace_hold & (host_credits != 5'd0)
                 & ((host_banks & busy_banks) == '0);
  assign issue_framer = framer_ok;
  assign issue_host = host_ok & !framer_ok;

  assign read_valid = issue_framer | issue_host;
  assign read_host = issue_host;
  assign read_a_bank = issue_host ? host_a_bank : framer_a_bank;
  assign read_b_bank = issue_host ? host_b_bank : framer_b_bank;
  assign read_b_valid = issue_host ? host_b_used : (issue_framer & framer_b_used);
  assign read_beat = issue_host ? host_beat : framer_beat;
  assign read_a_address = issue_host ? {host_a_slot, host_beat[5:3]} : {framer_a_slot, framer_beat[5:3]};
  assign read_b_address = issue_host ? {host_b_slot, host_beat[5:3]} : {framer_b_slot, framer_beat[5:3]};
  assign read_banks = issue_host ? host_banks : (issue_framer ? framer_banks : '0);
  assign read_bypass = issue_host ? !host_b_used : !framer_b_used;
  assign read_writeback = issue_framer & framer_b_used;
  assign read_instance = framer_instance;

  if (MERGE_LANES < 8) begin : g_pace
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pace_hold <= 1'b0;
      end else begin
        pace_hold <= read_valid;
      end
    end
  end else begin : g_no_pace
    assign pace_hold = 1'b0;
  end

  // FRAMER-BOUND STATE
  logic framer_last;

  assign framer_last = issue_framer & (framer_beat == 6'd63);
  assign framer_issued = framer_last;
  assign framer_issued_record = framer_stream_record;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      framer_valid <= 1'b0;
      frame_valid <= 1'b0;
      framer_header_taken <= 1'b0;
      framer_slot_pending <= 1'b0;
      framer_instance <= 1'b0;
    end else begin
      if (framer_open) begin
        framer_valid <= 1'b1;
        frame_valid <= 1'b1;
        framer_header_taken <= 1'b0;
        framer_slot_pending <= framer_merge;
        framer_instance <= framer_instance ^ framer_merge;
      end else begin
        if (frame_valid && frame_ready) begin
          frame_valid <= 1'b0;
          framer_header_taken <= 1'b1;
        end
        if (writeback_grant) begin
          framer_slot_pending <= 1'b0;
        end
        if (framer_last) begin
          framer_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (framer_open) begin
      framer_stream_record <= framer_record;
      framer_a_slot <= framer_local_slot;
      framer_b_slot <= framer_partner_slot;
      framer_b_used <= framer_merge;
      framer_avoid <= framer_next_residue;
      framer_a_bank <= framer_local_slot[2:0];
      framer_b_bank <= framer_partner_slot[2:0];
      framer_beat <= '0;
      frame_chunk <= framer_chunk;
      frame_round <= framer_round;
    end else if (issue_framer) begin
      framer_a_bank <= framer_a_bank + 3'd1;
      framer_b_bank <= framer_b_bank + 3'd1;
      framer_beat <= framer_beat + 6'd1;
    end
  end

  // The destination is decoded from the registered round, so the decode stays out of the
  // cycle of the stream choice.
  assign frame_dest = rank ^ (RANK_BITS'(1) << frame_round);

  // Two write-back slots are kept, because the next stream can open while the write-backs
  // of the last one are still in the merge lanes.
  always_ff @(posedge clk) begin
    if (writeback_grant) begin
      instance_slot[framer_instance] <= writeback_slot;
      instance_record[framer_instance] <= framer_stream_record;
    end
  end

  // HOST-BOUND STATE
  logic host_last;

  assign host_last = issue_host & (host_beat == 6'd63);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      host_valid <= 1'b0;
    end else if (host_open) begin
      host_valid <= 1'b1;
    end else if (host_last) begin
      host_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (host_open) begin
      host_a_slot <= host_local_slot;
      host_b_slot <= host_partner_slot;
      host_b_used <= host_merge;
      host_a_bank <= host_local_slot[2:0];
      host_b_bank <= host_partner_slot[2:0];
      host_beat <= '0;
    end else if (issue_host) begin
      host_a_bank <= host_a_bank + 3'd1;
      host_b_bank <= host_b_bank + 3'd1;
      host_beat <= host_beat + 6'd1;
    end
  end

  // SLOT RELEASE
  // A source slot is free once its last beat is issued. A new owner writes it two cycles
  // later at the earliest, after the bank has read that beat.
  always_comb begin
    release_mask = '0;
    if (framer_last && framer_b_used) begin
      release_mask[framer_a_slot] = 1'b1;
      release_mask[framer_b_slot] = 1'b1;
    end
    if (host_last) begin
      release_mask[host_a_slot] = 1'b1;
      if (host_b_used) begin
        release_mask[host_b_slot] = 1'b1;
      end
    end
  end

  // CREDITS
  // Framer credits are never reset by a start: the framer returns a credit for every beat
  // it was given, so the count stays exact across an error.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framer_credits <= 5'(FRAMER_BUFFER);
    end else begin
      framer_credits <= framer_credits - 5'(issue_framer) + 5'(framer_credit_return);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      host_credits <= 5'(HOST_BUFFER);
    end else begin
      host_credits <= host_credits - 5'(issue_host) + 5'(host_credit_return);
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

  framer_credit_overflow : assert property (@(posedge clk)
    disable iff (rst_n !== 1'b1 || !checks_on)
    framer_credits <= 5'(FRAMER_BUFFER));
  host_credit_overflow : assert property (@(posedge clk)
    disable iff (rst_n !== 1'b1 || !checks_on)
    host_credits <= 5'(HOST_BUFFER));
`endif

endmodule
