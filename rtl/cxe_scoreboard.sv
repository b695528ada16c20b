// Round scoreboard of the chunks in the window and the choice of the next streams.
module cxe_scoreboard
  import cxe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic                  running,
  input  logic [3:0]            rounds,

  // ADMISSION
  input  logic                  admit_request,
  input  logic                  admit_grant_free,
  output logic                  alloc_admit_request,
  output logic                  alloc_admit_partner,
  input  logic                  alloc_admit_grant,
  input  logic [SLOT_BITS-1:0]  alloc_local_slot,
  input  logic [SLOT_BITS-1:0]  alloc_partner_slot,
  output logic                  admit_done,
  output logic [3:0]            admit_record,
  output logic [SLOT_BITS-1:0]  admit_slot,
  output logic                  admit_grant_push,
  output logic [CHUNK_BITS-1:0] admit_grant_chunk,
  input  logic                  local_complete,
  input  logic [3:0]            local_complete_record,

  // PARSER
  input  logic                  lookup_valid,
  input  logic [CHUNK_BITS-1:0] lookup_chunk,
  input  logic [3:0]            lookup_round,
  output logic                  lookup_hit,
  output logic [SLOT_BITS-1:0]  lookup_slot,
  output logic                  frame_accepted,
  input  logic                  done_valid,
  input  logic                  done_good,
  input  logic [SLOT_BITS-1:0]  done_slot,
  input  logic [CHUNK_BITS-1:0] done_chunk,
  input  logic [3:0]            done_round,

  // GRANTS
  input  logic                  grant_valid,
  input  logic [CHUNK_BITS-1:0] grant_chunk,
  input  logic [3:0]            grant_round,
  input  logic                  grant_current,
  output logic                  late_grant,
  output logic                  table_lookup_valid,
  output logic [4:0]            table_lookup_row,
  output logic [3:0]            table_lookup_round,
  output logic [3:0]            table_lookup_record,
  input  logic                  table_lookup_ready,
  input  logic                  table_result_valid,
  input  logic [3:0]            table_result_record,
  input  logic                  table_result_held,
  input  logic                  commit_valid,
  input  logic [CHUNK_BITS-1:0] commit_chunk,
  input  logic [3:0]            commit_round,
  input  logic                  commit_current,
  output logic                  consume_valid,
  output logic [4:0]            consume_row,
  output logic [3:0]            consume_round,

  // FRAME STARTS AND THE NEXT PARTNER SLOT
  input  logic                  frame_started,
  input  logic [CHUNK_BITS-1:0] started_chunk,
  input  logic [3:0]            started_round,
  output logic                  alloc_next_request,
  input  logic                  alloc_next_grant,
  input  logic [SLOT_BITS-1:0]  alloc_next_slot,
  output logic                  start_grant_push,
  output logic [CHUNK_BITS-1:0] start_grant_chunk,
  output logic [3:0]            start_grant_round,
  input  logic                  start_grant_free,

  // FRAMER-BOUND STREAM
  input  logic                  framer_idle,
  output logic                  framer_open,
  output logic [3:0]            framer_record,
  output logic [CHUNK_BITS-1:0] framer_chunk,
  output logic [3:0]            framer_round,
  output logic [SLOT_BITS-1:0]  framer_local_slot,
  output logic [SLOT_BITS-1:0]  framer_partner_slot,
  output logic                  framer_merge,
  output logic [2:0]            framer_next_residue,

  // HOST-BOUND STREAM
  input  logic                  host_idle,
  input  logic                  host_queue_free,
  output logic                  host_open,
  output logic [3:0]            host_record,
  output logic [CHUNK_BITS-1:0] host_chunk,
  output logic [SLOT_BITS-1:0]  host_local_slot,
  output logic [SLOT_BITS-1:0]  host_partner_slot,
  output logic                  host_merge,

  // STREAM PROGRESS
  input  logic                  writeback_assign,
  input  logic [3:0]            writeback_assign_record,
  input  logic [SLOT_BITS-1:0]  writeback_assign_slot,
  input  logic                  framer_issued,
  input  logic [3:0]            framer_issued_record,
  input  logic                  writeback_done,
  input  logic [3:0]            writeback_done_record,
  input  logic                  retire_valid,
  input  logic [3:0]            retire_record,

  // WINDOW AND PROGRESS
  output logic [CHUNK_BITS-1:0] oldest_chunk,
  output logic                  waiting
);

  localparam int RECORDS = WINDOW_CHUNKS;

  typedef enum logic [1:0] {
    PHASE_SEND,   // round-0 frame not opened yet
    PHASE_MERGE,  // waiting for the merge of the current round
    PHASE_COPY,   // no rounds, waiting for the copy to the host
    PHASE_FINAL   // host-bound stream opened, waiting for retirement
  } phase_t;

  typedef enum logic [1:0] {
    SLOT_NONE,
    SLOT_EXPECT,
    SLOT_FILLING,
    SLOT_ARRIVED
  } slot_state_t;

  // RECORDS
  logic [RECORDS-1:0]                  active;
  logic [RECORDS-1:0]                  retired;
  logic [RECORDS-1:0][CHUNK_BITS-1:0]  chunk;
  logic [RECORDS-1:0][3:0]             round;
  phase_t                              phase [RECORDS];
  logic [RECORDS-1:0][SLOT_BITS-1:0]   local_slot;
  logic [RECORDS-1:0]                  local_ready;
  logic [RECORDS-1:0][SLOT_BITS-1:0]   partner_slot;
  slot_state_t                         partner_state [RECORDS];
  logic [RECORDS-1:0][SLOT_BITS-1:0]   next_slot;
  slot_state_t                         next_state [RECORDS];
  logic [RECORDS-1:0]                  issued;
  logic [RECORDS-1:0]                  grant_held;
  logic [RECORDS-1:0]                  lookup_pending;
  logic [RECORDS-1:0]                  last_round;      // round + 1 == rounds

  // RING
  logic [3:0]            admit_pointer;
  logic [3:0]            oldest_pointer;
  logic [3:0]            occupancy;
  logic [CHUNK_BITS-1:0] admit_chunk;

  function automatic logic [3:0] ring_next(input logic [3:0] pointer);
    ring_next = (pointer == 4'(RECORDS - 1)) ? 4'd0 : pointer + 4'd1;
  endfunction

  // DERIVED STATE
  logic [RECORDS-1:0]      needs_grant;
  logic [RECORDS-1:0][3:0] need_round;
  logic [RECORDS-1:0]      ready_framer;
  logic [RECORDS-1:0]      ready_host;
  logic [RECORDS-1:0]      partner_arrived;

  always_comb begin
    for (int j = 0; j < RECORDS; j++) begin
      partner_arrived[j] = (partner_state[j] == SLOT_ARRIVED);
      need_round[j] = (phase[j] == PHASE_SEND) ? 4'd0 : round[j] + 4'd1;
      needs_grant[j] = active[j] & !retired[j]
                     & ((phase[j] == PHASE_SEND) | ((phase[j] == PHASE_MERGE) & !last_round[j]));
      ready_framer[j] = active[j] & grant_held[j] & local_ready[j]
                      & ((phase[j] == PHASE_SEND)
                         | ((phase[j] == PHASE_MERGE) & issued[j] & partner_arrived[j] & !last_round[j]
                            & (next_state[j] != SLOT_NONE)));
      ready_host[j] = active[j] & local_ready[j]
                    & (((phase[j] == PHASE_MERGE) & issued[j] & partner_arrived[j] & last_round[j])
                       | (phase[j] == PHASE_COPY));
    end
  end

  // ROUND ORDER
  // The round compares of the framer-bound choice are registered. A record's round changes
  // only when it is admitted or opens a stream, and it is not ready in the next cycle, so
  // the order is exact wherever it is used (checked below).
  logic [RECORDS-1:0][RECORDS-1:0] round_below;

  always_ff @(posedge clk) begin
    for (int i = 0; i < RECORDS; i++) begin
      for (int j = 0; j < RECORDS; j++) begin
        round_below[i][j] <= (round[i] < round[j]);
      end
    end
  end

  // STREAM CHOICE
  logic                    next_pending;
  logic [3:0]              next_record;
  logic [RECORDS-1:0]      framer_winner;
  logic [RECORDS-1:0]      host_winner;
  logic                    framer_take;
  logic                    host_take;

  assign framer_take = running & framer_idle & start_grant_free & !next_pending & (|ready_framer);
  assign host_take = running & host_idle & host_queue_free & (|ready_host);

  cxe_ready_select #(
    .ENTRIES (RECORDS)
  ) framer_select (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (clear),
    .ready  (ready_framer),
    .below  (round_below),
    .take   (framer_take),
    .winner (framer_winner)
  );

  cxe_ready_select #(
    .ENTRIES (RECORDS)
  ) host_select (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (clear),
    .ready  (ready_host),
    .below  ('0),
    .take   (host_take),
    .winner (host_winner)
  );

  always_comb begin
    framer_record = '0;
    framer_chunk = '0;
    framer_round = '0;
    framer_local_slot = '0;
    framer_partner_slot = '0;
    framer_merge = 1'b0;
    framer_next_residue = '0;
    consume_row = '0;
    consume_round = '0;
    for (int j = 0; j < RECORDS; j++) begin
      if (framer_winner[j]) begin
        framer_record = 4'(j);
        framer_chunk = chunk[j];
        framer_round = need_round[j];
        framer_local_slot = local_slot[j];
        framer_partner_slot = partner_slot[j];
        framer_merge = (phase[j] == PHASE_MERGE);
        framer_next_residue = next_slot[j][2:0];
        consume_row = chunk[j][4:0];
        consume_round = need_round[j];
      end
    end
  end

  assign framer_open = framer_take;
  assign consume_valid = framer_take;

  always_comb begin
    host_record = '0;
    host_chunk = '0;
    host_local_slot = '0;
    host_partner_slot = '0;
    host_merge = 1'b0;
    for (int j = 0; j < RECORDS; j++) begin
      if (host_winner[j]) begin
        host_record = 4'(j);
        host_chunk = chunk[j];
        host_local_slot = local_slot[j];
        host_partner_slot = partner_slot[j];
        host_merge = (phase[j] == PHASE_MERGE);
      end
    end
  end

  assign host_open = host_take;

  // ADMISSION
  assign alloc_admit_request = admit_request & running & (occupancy < 4'(RECORDS))
                             & ((rounds == 4'd0) | admit_grant_free);
  assign alloc_admit_partner = (rounds != 4'd0);
  assign admit_done = alloc_admit_grant;
  assign admit_record = admit_pointer;
  assign admit_slot = alloc_local_slot;
  assign admit_grant_push = alloc_admit_grant & (rounds != 4'd0);
  assign admit_grant_chunk = admit_chunk;

  // PARSER LOOKUP
  logic [RECORDS-1:0] partner_hit;
  logic [RECORDS-1:0] next_hit;
  logic               hit_any;
  logic [SLOT_BITS-1:0] hit_slot;

  always_comb begin
    hit_slot = '0;
    for (int j = 0; j < RECORDS; j++) begin
      partner_hit[j] = lookup_valid & running & active[j] & (chunk[j] == lookup_chunk)
                     & (round[j] == lookup_round) & (partner_state[j] == SLOT_EXPECT);
      next_hit[j] = lookup_valid & running & active[j] & (chunk[j] == lookup_chunk)
                  & (round[j] + 4'd1 == lookup_round) & (next_state[j] == SLOT_EXPECT);
      if (partner_hit[j]) begin
        hit_slot = hit_slot | partner_slot[j];
      end
      if (next_hit[j]) begin
        hit_slot = hit_slot | next_slot[j];
      end
    end
  end

  assign hit_any = |(partner_hit | next_hit);

  // Payload writes and the frame's end count only for a frame whose lookup hit in this
  // operation, so a frame left open across a start cannot write into a new slot.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      lookup_hit <= 1'b0;
      frame_accepted <= 1'b0;
    end else begin
      lookup_hit <= hit_any;
      if (lookup_valid) begin
        frame_accepted <= hit_any;
      end else if (done_valid) begin
        frame_accepted <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    lookup_slot <= hit_slot;
  end

  // FRAME ENDS
  logic [RECORDS-1:0] partner_done;
  logic [RECORDS-1:0] next_done;

  always_comb begin
    for (int j = 0; j < RECORDS; j++) begin
      partner_done[j] = done_valid & frame_accepted & done_good & (partner_state[j] == SLOT_FILLING)
                      & (partner_slot[j] == done_slot);
      next_done[j] = done_valid & frame_accepted & done_good & (next_state[j] == SLOT_FILLING)
                   & (next_slot[j] == done_slot);
    end
  end

  // GRANT LOOKUPS
  logic [RECORDS-1:0] lookup_choice;

  always_comb begin
    lookup_choice = '0;
    table_lookup_valid = 1'b0;
    table_lookup_row = '0;
    table_lookup_round = '0;
    table_lookup_record = '0;
    for (int j = RECORDS - 1; j >= 0; j--) begin
      if (lookup_pending[j]) begin
        lookup_choice = '0;
        lookup_choice[j] = 1'b1;
        table_lookup_valid = 1'b1;
        table_lookup_row = chunk[j][4:0];
        table_lookup_round = need_round[j];
        table_lookup_record = 4'(j);
      end
    end
  end

  // A grant is matched against the records when it arrives, again when the table enters it,
  // and by a lookup when a record starts to need it. The second match covers a record whose
  // need changed while the grant was between the table's read and write.
  logic [RECORDS-1:0] grant_seen;

  always_comb begin
    for (int j = 0; j < RECORDS; j++) begin
      grant_seen[j] = needs_grant[j]
                    & ((grant_valid & grant_current & (chunk[j] == grant_chunk)
                        & (need_round[j] == grant_round))
                       | (commit_valid & commit_current & (chunk[j] == commit_chunk)
                          & (need_round[j] == commit_round))
                       | (table_result_valid & table_result_held & (table_result_record == 4'(j))));
    end
  end

  // LATE GRANTS
  // A current grant for a (c, k) whose frame has opened, or for a chunk older than the
  // window, is unexpected. A record has opened its frames up to its round once it has left
  // PHASE_SEND. A second grant for a (c, k) whose first is held is a duplicate, which the
  // table reports unless the frame opens within two cycles and cancels the grant there, so
  // such a grant is checked again against the record two cycles later.
  logic [RECORDS-1:0] late_match;
  logic [RECORDS-1:0] repeat_match;
  logic [RECORDS-1:0] repeat_held;
  logic [RECORDS-1:0] repeat_checked;
  logic [RECORDS-1:0] repeat_opened;
  logic [3:0]         repeat_round;
  logic [3:0]         repeat_checked_round;
  logic               grant_checked;
  logic               late_seen;

  assign grant_checked = grant_valid & grant_current & running & (grant_round < rounds);

  always_comb begin
    for (int j = 0; j < RECORDS; j++) begin
      late_match[j] = active[j] & (chunk[j] == grant_chunk)
                    & ((phase[j] == PHASE_MERGE) | (phase[j] == PHASE_FINAL))
                    & (grant_round <= round[j]);
      repeat_match[j] = needs_grant[j] & grant_held[j] & (chunk[j] == grant_chunk)
                      & (need_round[j] == grant_round);
      repeat_opened[j] = repeat_checked[j]
                       & ((phase[j] == PHASE_MERGE) | (phase[j] == PHASE_FINAL))
                       & (repeat_checked_round <= round[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      late_seen <= 1'b0;
      repeat_held <= '0;
      repeat_checked <= '0;
      late_grant <= 1'b0;
    end else begin
      late_seen <= grant_checked & ((|late_match) | (grant_chunk < oldest_chunk));
      repeat_held <= grant_checked ? repeat_match : '0;
      repeat_checked <= repeat_held;
      late_grant <= running & (late_seen | (|repeat_opened));
    end
  end

  always_ff @(posedge clk) begin
    repeat_round <= grant_round;
    repeat_checked_round <= repeat_round;
  end

  // NEXT PARTNER SLOT AT A FRAME START
  logic [RECORDS-1:0] started_match;

  always_comb begin
    for (int j = 0; j < RECORDS; j++) begin
      started_match[j] = active[j] & (chunk[j] == started_chunk) & (round[j] == started_round)
                       & (phase[j] == PHASE_MERGE) & (next_state[j] == SLOT_NONE);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      next_pending <= 1'b0;
      next_record <= '0;
    end else if (alloc_next_grant) begin
      next_pending <= 1'b0;
    end else if (frame_started && running && (started_round + 4'd1 < rounds) && (|started_match)) begin
      next_pending <= 1'b1;
      for (int j = 0; j < RECORDS; j++) begin
        if (started_match[j]) begin
          next_record <= 4'(j);
        end
      end
    end
  end

  // Record numbers stop at RECORDS - 1, and the index is held there so that every read is
  // defined.
  logic [3:0] next_index;

  assign next_index = (next_record < 4'(RECORDS)) ? next_record : 4'd0;
  assign alloc_next_request = next_pending;
  assign start_grant_push = alloc_next_grant;
  assign start_grant_chunk = chunk[next_index];
  assign start_grant_round = round[next_index] + 4'd1;

  // RECORD UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      active <= '0;
      retired <= '0;
      local_ready <= '0;
      issued <= '0;
      grant_held <= '0;
      lookup_pending <= '0;
      for (int j = 0; j < RECORDS; j++) begin
        phase[j] <= PHASE_SEND;
        partner_state[j] <= SLOT_NONE;
        next_state[j] <= SLOT_NONE;
      end
    end else begin
      for (int j = 0; j < RECORDS; j++) begin
        slot_state_t partner_update;
        slot_state_t next_update;

        // Arrivals are applied first, so a stream opening in the same cycle moves the
        // updated next-round state into the partner position.
        partner_update = partner_state[j];
        next_update = next_state[j];
        if (partner_hit[j]) begin
          partner_update = SLOT_FILLING;
        end else if (partner_done[j]) begin
          partner_update = SLOT_ARRIVED;
        end
        if (next_hit[j]) begin
          next_update = SLOT_FILLING;
        end else if (next_done[j]) begin
          next_update = SLOT_ARRIVED;
        end else if (alloc_next_grant && next_record == 4'(j)) begin
          next_update = SLOT_EXPECT;
        end
        partner_state[j] <= partner_update;
        next_state[j] <= next_update;

        if (alloc_next_grant && next_record == 4'(j)) begin
          next_slot[j] <= alloc_next_slot;
        end

        if (grant_seen[j]) begin
          grant_held[j] <= 1'b1;
        end
        if (lookup_choice[j] && table_lookup_ready) begin
          lookup_pending[j] <= 1'b0;
        end
        if (framer_issued && framer_issued_record == 4'(j)) begin
          issued[j] <= 1'b1;
        end
        if ((writeback_done && writeback_done_record == 4'(j))
            || (local_complete && local_complete_record == 4'(j))) begin
          local_ready[j] <= 1'b1;
        end
        if (writeback_assign && writeback_assign_record == 4'(j)) begin
          local_slot[j] <= writeback_assign_slot;
        end
        if (retire_valid && retire_record == 4'(j)) begin
          retired[j] <= 1'b1;
        end

        // framer-bound stream opens
        if (framer_take && framer_winner[j]) begin
          grant_held[j] <= 1'b0;
          issued[j] <= 1'b0;
          phase[j] <= PHASE_MERGE;
          if (phase[j] == PHASE_SEND) begin
            lookup_pending[j] <= (rounds > 4'd1);
          end else begin
            round[j] <= round[j] + 4'd1;
            last_round[j] <= (round[j] + 4'd2 == rounds);
            local_ready[j] <= 1'b0;
            partner_slot[j] <= next_slot[j];
            partner_state[j] <= next_update;
            next_state[j] <= SLOT_NONE;
            lookup_pending[j] <= (round[j] + 4'd2 < rounds);
          end
        end

        // host-bound stream opens
        if (host_take && host_winner[j]) begin
          phase[j] <= PHASE_FINAL;
        end

        // admission
        if (alloc_admit_grant && admit_pointer == 4'(j)) begin
          active[j] <= 1'b1;
          retired[j] <= 1'b0;
          chunk[j] <= admit_chunk;
          round[j] <= '0;
          last_round[j] <= (rounds == 4'd1);
          phase[j] <= (rounds == 4'd0) ? PHASE_COPY : PHASE_SEND;
          local_slot[j] <= alloc_local_slot;
          local_ready[j] <= 1'b0;
          partner_slot[j] <= alloc_partner_slot;
          partner_state[j] <= (rounds == 4'd0) ? SLOT_NONE : SLOT_EXPECT;
          next_state[j] <= SLOT_NONE;
          issued[j] <= 1'b0;
          grant_held[j] <= 1'b0;
          lookup_pending[j] <= (rounds != 4'd0);
        end

        // oldest record leaves the ring
        if (active[j] && retired[j] && oldest_pointer == 4'(j)) begin
          active[j] <= 1'b0;
          retired[j] <= 1'b0;
        end
      end
    end
  end

  // RING POINTERS
  logic ring_advance;

  logic [3:0] oldest_index;

  assign oldest_index = (oldest_pointer < 4'(RECORDS)) ? oldest_pointer : 4'd0;
  assign ring_advance = active[oldest_index] & retired[oldest_index];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      admit_pointer <= '0;
      oldest_pointer <= '0;
      occupancy <= '0;
      admit_chunk <= '0;
      oldest_chunk <= '0;
    end else begin
      if (alloc_admit_grant) begin
        admit_pointer <= ring_next(admit_pointer);
        admit_chunk <= admit_chunk + 16'd1;
      end
      if (ring_advance) begin
        oldest_pointer <= ring_next(oldest_pointer);
        oldest_chunk <= oldest_chunk + 16'd1;
      end
      occupancy <= occupancy + 4'(alloc_admit_grant) - 4'(ring_advance);
    end
  end

  // PROGRESS
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      waiting <= 1'b0;
    end else begin
      waiting <= 1'b0;
      for (int j = 0; j < RECORDS; j++) begin
        if (active[j] && (partner_state[j] == SLOT_EXPECT || partner_state[j] == SLOT_FILLING)) begin
          waiting <= 1'b1;
        end
      end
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

  for (genvar j = 0; j < RECORDS; j++) begin : g_done_check
    partner_end_matches : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
      partner_done[j] |-> (chunk[j] == done_chunk && round[j] == done_round));
    next_end_matches : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
      next_done[j] |-> (chunk[j] == done_chunk && round[j] + 4'd1 == done_round));
  end

  for (genvar j = 0; j < RECORDS; j++) begin : g_order_check
    order_current : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
      ready_framer[j] |-> $stable(round[j]));
  end

  lookup_hits_one_slot : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    $onehot0(partner_hit | next_hit));
`endif

endmodule
