// Engine control: scoreboard, scheduler, round buffer and host DMA around the frame datapath.
module cxe_engine
  import cxe_pkg::*;
#(
  parameter int MERGE_LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  // RECEIVE PATH
  input  logic                  col_valid,
  input  logic [BEAT_BITS-1:0]  col_data,
  input  logic                  col_start,
  input  logic                  col_mixed,
  input  logic                  rx_flush,
  input  logic                  aligned,
  input  logic [LANES-1:0]      lane_lock,
  input  logic                  lane_event,
  output logic                  col_hold,

  // CONFIGURATION AND STATUS
  input  logic                  cfg_start,
  input  logic [RANK_BITS-1:0]  cfg_rank,
  input  logic [3:0]            cfg_rounds,
  input  logic [1:0]            cfg_operation,
  input  logic [7:0]            cfg_op_id,
  input  logic [CHUNK_BITS-1:0] cfg_chunks,
  input  logic [31:0]           cfg_timeout,
  output logic                  st_busy,
  output logic                  st_done,
  output logic                  st_error,
  output logic                  st_aligned,
  output logic [LANES-1:0]      st_lane_lock,
  output logic [CHUNK_BITS-1:0] st_retired,
  output logic [ERR_CAUSES-1:0] st_err_cause,
  output logic [15:0]           st_cnt_crc,
  output logic [15:0]           st_cnt_unexp,
  output logic [15:0]           st_cnt_stale,
  output logic [15:0]           st_cnt_lane,

  // TRANSMIT
  output logic                  tx_valid,
  input  logic                  tx_ready,
  output logic [BEAT_BITS-1:0]  tx_data,
  output logic                  tx_first,
  output logic                  tx_last,

  // HOST DMA
  input  logic                  dma_rd_valid,
  output logic                  dma_rd_ready,
  input  logic [BEAT_BITS-1:0]  dma_rd_data,
  input  logic                  dma_rd_last,
  output logic                  dma_wr_valid,
  input  logic                  dma_wr_ready,
  output logic [BEAT_BITS-1:0]  dma_wr_data,
  output logic                  dma_wr_last,
  output logic [CHUNK_BITS-1:0] dma_wr_chunk
);

  // Tag carried through the merge lanes: host-bound, write-back, write-back slot instance
  // and beat.
  localparam int TAG_BITS = 9;

  // RESET DISTRIBUTION
  // Each group of units takes rst_n through a register of its own, so every reset net stays
  // local and settles early in the cycle. The units enter and leave reset one cycle after
  // rst_n. The port handshakes are gated by rst_n itself, so the ports still refuse
  // transfers from the first cycle of a reset.
  logic control_rst_n;     // operation control, timeout, counters, receive status
  logic parser_rst_n;
  logic table_rst_n;
  logic scoreboard_rst_n;  // scoreboard, slot allocation, grant sender
  logic issue_rst_n;       // stream issue, round buffer, result steering
  logic merge_rst_n;
  logic framer_rst_n;
  logic host_rst_n;        // host read and write channels

  always_ff @(posedge clk) begin
    control_rst_n <= rst_n;
    parser_rst_n <= rst_n;
    table_rst_n <= rst_n;
    scoreboard_rst_n <= rst_n;
    issue_rst_n <= rst_n;
    merge_rst_n <= rst_n;
    framer_rst_n <= rst_n;
    host_rst_n <= rst_n;
  end

  // OPERATION
  logic [RANK_BITS-1:0]  rank;
  logic [3:0]            rounds;
  logic [1:0]            operation;
  logic [7:0]            op_id;
  logic [CHUNK_BITS-1:0] chunks;
  logic [31:0]           timeout;
  logic                  clear;
  logic                  running;
  logic                  stop;
  logic                  drained;
  logic [ERR_CAUSES-1:0] error_events;
  logic                  retire_valid;
  logic [3:0]            retire_record;

  cxe_operation_control operation_control (
    .clk           (clk),
    .rst_n         (control_rst_n),
    .cfg_start     (cfg_start),
    .cfg_rank      (cfg_rank),
    .cfg_rounds    (cfg_rounds),
    .cfg_operation (cfg_operation),
    .cfg_op_id     (cfg_op_id),
    .cfg_chunks    (cfg_chunks),
    .cfg_timeout   (cfg_timeout),
    .rank          (rank),
    .rounds        (rounds),
    .operation     (operation),
    .op_id         (op_id),
    .chunks        (chunks),
    .timeout       (timeout),
    .drained       (drained),
    .retire_valid  (retire_valid),
    .error_events  (error_events),
    .clear         (clear),
    .running       (running),
    .stop          (stop),
    .busy          (st_busy),
    .done          (st_done),
    .error         (st_error),
    .error_cause   (st_err_cause),
    .retired       (st_retired)
  );

  // PARSER
  logic                  grant_valid;
  logic [CHUNK_BITS-1:0] grant_chunk;
  logic [3:0]            grant_round;
  logic [7:0]            grant_op_id;
  logic                  lookup_valid;
  logic [CHUNK_BITS-1:0] lookup_chunk;
  logic [3:0]            lookup_round;
  logic                  lookup_hit;
  logic [SLOT_BITS-1:0]  lookup_slot;
  logic                  parser_write_valid;
  logic [SLOT_BITS-1:0]  parser_write_slot;
  logic [5:0]            parser_write_beat;
  logic [BEAT_BITS-1:0]  parser_write_data;
  logic                  done_valid;
  logic                  done_good;
  logic [SLOT_BITS-1:0]  done_slot;
  logic [CHUNK_BITS-1:0] done_chunk;
  logic [3:0]            done_round;
  logic                  err_crc;
  logic                  err_unexpected;
  logic                  err_truncated;
  logic                  err_lane;
  logic                  stale_drop;
  logic                  frame_accepted;

  cxe_parser parser (
    .clk            (clk),
    .rst_n          (parser_rst_n),
    .cfg_rank       (rank),
    .cfg_rounds     (rounds),
    .cfg_operation  (operation),
    .cfg_op_id      (op_id),
    .running        (running),
    .col_valid      (col_valid),
    .col_data       (col_data),
    .col_start      (col_start),
    .col_mixed      (col_mixed),
    .rx_flush       (rx_flush),
    .grant_valid    (grant_valid),
    .grant_chunk    (grant_chunk),
    .grant_round    (grant_round),
    .grant_op_id    (grant_op_id),
    .lookup_valid   (lookup_valid),
    .lookup_chunk   (lookup_chunk),
    .lookup_round   (lookup_round),
    .lookup_hit     (lookup_hit),
    .lookup_slot    (lookup_slot),
    .write_valid    (parser_write_valid),
    .write_slot     (parser_write_slot),
    .write_beat     (parser_write_beat),
    .write_data     (parser_write_data),
    .done_valid     (done_valid),
    .done_good      (done_good),
    .done_slot      (done_slot),
    .done_chunk     (done_chunk),
    .done_round     (done_round),
    .err_crc        (err_crc),
    .err_unexpected (err_unexpected),
    .err_truncated  (err_truncated),
    .err_lane       (err_lane),
    .stale_drop     (stale_drop)
  );

  // GRANT TABLE
  logic                  table_lookup_valid;
  logic [4:0]            table_lookup_row;
  logic [3:0]            table_lookup_round;
  logic [3:0]            table_lookup_record;
  logic                  table_lookup_ready;
  logic                  table_result_valid;
  logic [3:0]            table_result_record;
  logic                  table_result_held;
  logic                  consume_valid;
  logic [4:0]            consume_row;
  logic [3:0]            consume_round;
  logic                  commit_valid;
  logic [CHUNK_BITS-1:0] commit_chunk;
  logic [3:0]            commit_round;
  logic                  commit_current;
  logic                  grant_conflict;
  logic                  grant_duplicate;
  logic                  late_grant;

  cxe_grant_table grant_table (
    .clk            (clk),
    .rst_n          (table_rst_n),
    .clear          (clear),
    .current_id     (op_id),
    .grant_valid    (grant_valid),
    .grant_chunk    (grant_chunk),
    .grant_round    (grant_round),
    .grant_id       (grant_op_id),
    .lookup_valid   (table_lookup_valid),
    .lookup_row     (table_lookup_row),
    .lookup_round   (table_lookup_round),
    .lookup_record  (table_lookup_record),
    .lookup_ready   (table_lookup_ready),
    .result_valid   (table_result_valid),
    .result_record  (table_result_record),
    .result_held    (table_result_held),
    .consume_valid  (consume_valid),
    .consume_row    (consume_row),
    .consume_round  (consume_round),
    .commit_valid   (commit_valid),
    .commit_chunk   (commit_chunk),
    .commit_round   (commit_round),
    .commit_current (commit_current),
    .conflict       (grant_conflict),
    .duplicate      (grant_duplicate)
  );

  // SLOT ALLOCATION
  logic [SLOTS-1:0]     release_mask;
  logic                 writeback_request;
  logic [2:0]           writeback_avoid;
  logic [BANKS-1:0]     writeback_prefer_not;
  logic                 writeback_grant;
  logic [SLOT_BITS-1:0] writeback_slot;
  logic                 alloc_next_request;
  logic                 alloc_next_grant;
  logic [SLOT_BITS-1:0] alloc_next_slot;
  logic                 alloc_admit_request;
  logic                 alloc_admit_partner;
  logic                 alloc_admit_grant;
  logic [SLOT_BITS-1:0] alloc_local_slot;
  logic [SLOT_BITS-1:0] alloc_partner_slot;

  cxe_slot_alloc slot_alloc (
    .clk                  (clk),
    .rst_n                (scoreboard_rst_n),
    .clear                (clear),
    .release_mask         (release_mask),
    .writeback_request    (writeback_request),
    .writeback_avoid      (writeback_avoid),
    .writeback_prefer_not (writeback_prefer_not),
    .writeback_grant      (writeback_grant),
    .writeback_slot       (writeback_slot),
    .next_request         (alloc_next_request),
    .next_grant           (alloc_next_grant),
    .next_slot            (alloc_next_slot),
    .admit_request        (alloc_admit_request),
    .admit_partner        (alloc_admit_partner),
    .admit_grant          (alloc_admit_grant),
    .admit_local_slot     (alloc_local_slot),
    .admit_partner_slot   (alloc_partner_slot)
  );

  // GRANT FRAMES
  logic                  admit_grant_push;
  logic [CHUNK_BITS-1:0] admit_grant_chunk;
  logic                  admit_grant_free;
  logic                  start_grant_push;
  logic [CHUNK_BITS-1:0] start_grant_chunk;
  logic [3:0]            start_grant_round;
  logic                  start_grant_free;
  logic                  send_grant_valid;
  logic                  send_grant_ready;
  logic [CHUNK_BITS-1:0] send_grant_chunk;
  logic [3:0]            send_grant_round;
  logic [RANK_BITS-1:0]  send_grant_dest;

  cxe_grant_sender grant_sender (
    .clk         (clk),
    .rst_n       (scoreboard_rst_n),
    .clear       (clear),
    .rank        (rank),
    .admit_push  (admit_grant_push),
    .admit_chunk (admit_grant_chunk),
    .admit_free  (admit_grant_free),
    .start_push  (start_grant_push),
    .start_chunk (start_grant_chunk),
    .start_round (start_grant_round),
    .start_free  (start_grant_free),
    .grant_valid (send_grant_valid),
    .grant_ready (send_grant_ready),
    .grant_chunk (send_grant_chunk),
    .grant_round (send_grant_round),
    .grant_dest  (send_grant_dest)
  );

  // SCOREBOARD
  logic                  admit_request;
  logic                  admit_done;
  logic [3:0]            admit_record;
  logic [SLOT_BITS-1:0]  admit_slot;
  logic                  local_complete;
  logic [3:0]            local_complete_record;
  logic                  frame_started;
  logic [CHUNK_BITS-1:0] started_chunk;
  logic [3:0]            started_round;
  logic                  framer_idle;
  logic                  framer_open;
  logic [3:0]            framer_record;
  logic [CHUNK_BITS-1:0] framer_chunk;
  logic [3:0]            framer_round;
  logic [SLOT_BITS-1:0]  framer_local_slot;
  logic [SLOT_BITS-1:0]  framer_partner_slot;
  logic                  framer_merge;
  logic [2:0]            framer_next_residue;
  logic                  host_idle;
  logic                  host_queue_free;
  logic                  host_open;
  logic [3:0]            host_record;
  logic [CHUNK_BITS-1:0] host_chunk;
  logic [SLOT_BITS-1:0]  host_local_slot;
  logic [SLOT_BITS-1:0]  host_partner_slot;
  logic                  host_merge;
  logic                  writeback_assign;
  logic [3:0]            writeback_assign_record;
  logic                  framer_issued;
  logic [3:0]            framer_issued_record;
  logic                  writeback_done;
  logic [3:0]            writeback_done_record;
  logic [CHUNK_BITS-1:0] oldest_chunk;
  logic                  waiting;

  cxe_scoreboard scoreboard (
    .clk                     (clk),
    .rst_n                   (scoreboard_rst_n),
    .clear                   (clear),
    .running                 (running),
    .rounds                  (rounds),
    .admit_request           (admit_request),
    .admit_grant_free        (admit_grant_free),
    .alloc_admit_request     (alloc_admit_request),
    .alloc_admit_partner     (alloc_admit_partner),
    .alloc_admit_grant       (alloc_admit_grant),
    .alloc_local_slot        (alloc_local_slot),
    .alloc_partner_slot      (alloc_partner_slot),
    .admit_done              (admit_done),
    .admit_record            (admit_record),
    .admit_slot              (admit_slot),
    .admit_grant_push        (admit_grant_push),
    .admit_grant_chunk       (admit_grant_chunk),
    .local_complete          (local_complete),
    .local_complete_record   (local_complete_record),
    .lookup_valid            (lookup_valid),
    .lookup_chunk            (lookup_chunk),
    .lookup_round            (lookup_round),
    .lookup_hit              (lookup_hit),
    .lookup_slot             (lookup_slot),
    .frame_accepted          (frame_accepted),
    .done_valid              (done_valid),
    .done_good               (done_good),
    .done_slot               (done_slot),
    .done_chunk              (done_chunk),
    .done_round              (done_round),
    .grant_valid             (grant_valid),
    .grant_chunk             (grant_chunk),
    .grant_round             (grant_round),
    .grant_current           (grant_op_id == op_id),
    .late_grant              (late_grant),
    .table_lookup_valid      (table_lookup_valid),
    .table_lookup_row        (table_lookup_row),
    .table_lookup_round      (table_lookup_round),
    .table_lookup_record     (table_lookup_record),
    .table_lookup_ready      (table_lookup_ready),
    .table_result_valid      (table_result_valid),
    .table_result_record     (table_result_record),
    .table_result_held       (table_result_held),
    .commit_valid            (commit_valid),
    .commit_chunk            (commit_chunk),
    .commit_round            (commit_round),
    .commit_current          (commit_current),
    .consume_valid           (consume_valid),
    .consume_row             (consume_row),
    .consume_round           (consume_round),
    .frame_started           (frame_started),
    .started_chunk           (started_chunk),
    .started_round           (started_round),
    .alloc_next_request      (alloc_next_request),
    .alloc_next_grant        (alloc_next_grant),
    .alloc_next_slot         (alloc_next_slot),
    .start_grant_push        (start_grant_push),
    .start_grant_chunk       (start_grant_chunk),
    .start_grant_round       (start_grant_round),
    .start_grant_free        (start_grant_free),
    .framer_idle             (framer_idle),
    .framer_open             (framer_open),
    .framer_record           (framer_record),
    .framer_chunk            (framer_chunk),
    .framer_round            (framer_round),
    .framer_local_slot       (framer_local_slot),
    .framer_partner_slot     (framer_partner_slot),
    .framer_merge            (framer_merge),
    .framer_next_residue     (framer_next_residue),
    .host_idle               (host_idle),
    .host_queue_free         (host_queue_free),
    .host_open               (host_open),
    .host_record             (host_record),
    .host_chunk              (host_chunk),
    .host_local_slot         (host_local_slot),
    .host_partner_slot       (host_partner_slot),
    .host_merge              (host_merge),
    .writeback_assign        (writeback_assign),
    .writeback_assign_record (writeback_assign_record),
    .writeback_assign_slot   (writeback_slot),
    .framer_issued           (framer_issued),
    .framer_issued_record    (framer_issued_record),
    .writeback_done          (writeback_done),
    .writeback_done_record   (writeback_done_record),
    .retire_valid            (retire_valid),
    .retire_record           (retire_record),
    .oldest_chunk            (oldest_chunk),
    .waiting                 (waiting)
  );

  // STREAMS
  logic                      frame_valid;
  logic                      frame_ready;
  logic [CHUNK_BITS-1:0]     frame_chunk;
  logic [3:0]                frame_round;
  logic [RANK_BITS-1:0]      frame_dest;
  logic                      framer_credit_return;
  logic                      host_credit_return;
  logic                      framer_credits_full;
  logic [1:0][SLOT_BITS-1:0] instance_slot;
  logic [1:0][3:0]           instance_record;
  logic [BANKS-1:0]          busy_banks;
  logic                      parser_backlog;
  logic                      read_valid;
  logic [2:0]                read_a_bank;
  logic [7:0]                read_a_address;
  logic                      read_b_valid;
  logic [2:0]                read_b_bank;
  logic [7:0]                read_b_address;
  logic [BANKS-1:0]          read_banks;
  logic                      read_bypass;
  logic                      read_host;
  logic                      read_writeback;
  logic                      read_instance;
  logic [5:0]                read_beat;
  logic [TAG_BITS-1:0]       read_tag;

  cxe_stream_issue #(
    .MERGE_LANES (MERGE_LANES)
  ) stream_issue (
    .clk                     (clk),
    .rst_n                   (issue_rst_n),
    .clear                   (clear),
    .running                 (running),
    .rank                    (rank),
    .framer_open             (framer_open),
    .framer_record           (framer_record),
    .framer_chunk            (framer_chunk),
    .framer_round            (framer_round),
    .framer_local_slot       (framer_local_slot),
    .framer_partner_slot     (framer_partner_slot),
    .framer_merge            (framer_merge),
    .framer_next_residue     (framer_next_residue),
    .framer_idle             (framer_idle),
    .host_open               (host_open),
    .host_local_slot         (host_local_slot),
    .host_partner_slot       (host_partner_slot),
    .host_merge              (host_merge),
    .host_idle               (host_idle),
    .frame_valid             (frame_valid),
    .frame_ready             (frame_ready),
    .frame_chunk             (frame_chunk),
    .frame_round             (frame_round),
    .frame_dest              (frame_dest),
    .framer_credit_return    (framer_credit_return),
    .host_credit_return      (host_credit_return),
    .framer_credits_full     (framer_credits_full),
    .writeback_request       (writeback_request),
    .writeback_avoid         (writeback_avoid),
    .writeback_prefer_not    (writeback_prefer_not),
    .writeback_grant         (writeback_grant),
    .writeback_slot          (writeback_slot),
    .writeback_assign        (writeback_assign),
    .writeback_assign_record (writeback_assign_record),
    .instance_slot           (instance_slot),
    .instance_record         (instance_record),
    .busy_banks              (busy_banks),
    .parser_backlog          (parser_backlog),
    .read_valid              (read_valid),
    .read_a_bank             (read_a_bank),
    .read_a_address          (read_a_address),
    .read_b_valid            (read_b_valid),
    .read_b_bank             (read_b_bank),
    .read_b_address          (read_b_address),
    .read_banks              (read_banks),
    .read_bypass             (read_bypass),
    .read_host               (read_host),
    .read_writeback          (read_writeback),
    .read_instance           (read_instance),
    .read_beat               (read_beat),
    .framer_issued           (framer_issued),
    .framer_issued_record    (framer_issued_record),
    .release_mask            (release_mask)
  );

  assign read_tag = {read_host, read_writeback, read_instance, read_beat};

  // ROUND BUFFER
  logic                 host_write_valid;
  logic [2:0]           host_write_bank;
  logic [7:0]           host_write_address;
  logic [BEAT_BITS-1:0] host_write_data;
  logic                 host_write_grant;
  logic                 writeback_valid;
  logic [BANKS-1:0]     writeback_bank;
  logic [7:0]           writeback_address;
  logic                 merge_in_valid;
  logic                 merge_in_bypass;
  logic [BEAT_BITS-1:0] merge_in_a;
  logic [BEAT_BITS-1:0] merge_in_b;
  logic [TAG_BITS-1:0]  merge_in_tag;
  logic                 merge_out_valid;
  logic [BEAT_BITS-1:0] merge_out_data;
  logic [BEAT_BITS-1:0] merge_out_copy;
  logic [TAG_BITS-1:0]  merge_out_tag;

  cxe_round_buffer #(
    .TAG_BITS (TAG_BITS)
  ) round_buffer (
    .clk               (clk),
    .rst_n             (issue_rst_n),
    .clear             (clear),
    .test_enable       (test_enable),
    .writeback_valid   (writeback_valid),
    .writeback_bank    (writeback_bank),
    .writeback_address (writeback_address),
    .writeback_data    (merge_out_copy),
    .parser_valid      (parser_write_valid & frame_accepted),
    .parser_slot       (parser_write_slot),
    .parser_beat       (parser_write_beat),
    .parser_data       (parser_write_data),
    .busy_banks        (busy_banks),
    .parser_backlog    (parser_backlog),
    .col_hold          (col_hold),
    .read_valid        (read_valid),
    .read_a_bank       (read_a_bank),
    .read_a_address    (read_a_address),
    .read_b_valid      (read_b_valid),
    .read_b_bank       (read_b_bank),
    .read_b_address    (read_b_address),
    .read_banks        (read_banks),
    .read_bypass       (read_bypass),
    .read_tag          (read_tag),
    .host_valid        (host_write_valid),
    .host_bank         (host_write_bank),
    .host_address      (host_write_address),
    .host_data         (host_write_data),
    .host_grant        (host_write_grant),
    .merge_valid       (merge_in_valid),
    .merge_bypass      (merge_in_bypass),
    .merge_a           (merge_in_a),
    .merge_b           (merge_in_b),
    .merge_tag         (merge_in_tag)
  );

  // MERGE LANES
  cxe_merge_array #(
    .MERGE_LANES (MERGE_LANES),
    .TAG_BITS    (TAG_BITS)
  ) merge_array (
    .clk          (clk),
    .rst_n        (merge_rst_n),
    .test_enable  (test_enable),
    .in_valid     (merge_in_valid),
    .in_operation (operation),
    .in_bypass    (merge_in_bypass),
    .in_a         (merge_in_a),
    .in_b         (merge_in_b),
    .in_tag       (merge_in_tag),
    .out_valid    (merge_out_valid),
    .out_data     (merge_out_data),
    .out_copy     (merge_out_copy),
    .out_tag      (merge_out_tag)
  );

  logic beat_valid;
  logic beat_soon;
  logic host_push;
  logic host_last;
  logic pipeline_empty;

  cxe_result_steer #(
    .MERGE_LANES (MERGE_LANES),
    .TAG_BITS    (TAG_BITS)
  ) result_steer (
    .clk                   (clk),
    .rst_n                 (issue_rst_n),
    .issue_valid           (read_valid),
    .merge_in_valid        (merge_in_valid),
    .merge_in_tag          (merge_in_tag),
    .merge_out_valid       (merge_out_valid),
    .merge_out_tag         (merge_out_tag),
    .instance_slot         (instance_slot),
    .instance_record       (instance_record),
    .pipeline_empty        (pipeline_empty),
    .beat_valid            (beat_valid),
    .beat_soon             (beat_soon),
    .host_push             (host_push),
    .host_last             (host_last),
    .writeback_valid       (writeback_valid),
    .writeback_bank        (writeback_bank),
    .writeback_address     (writeback_address),
    .writeback_done        (writeback_done),
    .writeback_done_record (writeback_done_record)
  );

  assign drained = pipeline_empty & framer_credits_full;

  // FRAMER
  logic framer_tx_valid;

  cxe_framer framer (
    .clk           (clk),
    .rst_n         (framer_rst_n),
    .test_enable   (test_enable),
    .cfg_rank      (rank),
    .cfg_operation (operation),
    .cfg_op_id     (op_id),
    .stop          (stop),
    .grant_valid   (send_grant_valid),
    .grant_ready   (send_grant_ready),
    .grant_chunk   (send_grant_chunk),
    .grant_round   (send_grant_round),
    .grant_dest    (send_grant_dest),
    .frame_valid   (frame_valid),
    .frame_ready   (frame_ready),
    .frame_chunk   (frame_chunk),
    .frame_round   (frame_round),
    .frame_dest    (frame_dest),
    .beat_valid    (beat_valid),
    .beat_data     (merge_out_data),
    .beat_soon     (beat_soon),
    .credit_return (framer_credit_return),
    .frame_started (frame_started),
    .started_chunk (started_chunk),
    .started_round (started_round),
    .tx_valid      (framer_tx_valid),
    .tx_ready      (tx_ready),
    .tx_data       (tx_data),
    .tx_first      (tx_first),
    .tx_last       (tx_last)
  );

  // HOST DMA
  logic framing_error;
  logic read_port_ready;
  logic write_port_valid;

  cxe_host_read host_read (
    .clk                   (clk),
    .rst_n                 (host_rst_n),
    .clear                 (clear),
    .running               (running),
    .test_enable           (test_enable),
    .chunks                (chunks),
    .oldest_chunk          (oldest_chunk),
    .dma_rd_valid          (dma_rd_valid),
    .dma_rd_ready          (read_port_ready),
    .dma_rd_data           (dma_rd_data),
    .dma_rd_last           (dma_rd_last),
    .admit_request         (admit_request),
    .admit_done            (admit_done),
    .admit_record          (admit_record),
    .admit_slot            (admit_slot),
    .local_complete        (local_complete),
    .local_complete_record (local_complete_record),
    .write_valid           (host_write_valid),
    .write_bank            (host_write_bank),
    .write_address         (host_write_address),
    .write_data            (host_write_data),
    .write_grant           (host_write_grant),
    .framing_error         (framing_error)
  );

  cxe_host_write host_write (
    .clk              (clk),
    .rst_n            (host_rst_n),
    .clear            (clear),
    .running          (running),
    .test_enable      (test_enable),
    .push             (host_push),
    .push_last        (host_last),
    .push_data        (merge_out_copy),
    .credit_return    (host_credit_return),
    .chunk_open       (host_open),
    .chunk_index      (host_chunk),
    .chunk_record     (host_record),
    .chunk_queue_free (host_queue_free),
    .dma_wr_valid     (write_port_valid),
    .dma_wr_ready     (dma_wr_ready),
    .dma_wr_data      (dma_wr_data),
    .dma_wr_last      (dma_wr_last),
    .dma_wr_chunk     (dma_wr_chunk),
    .retire_valid     (retire_valid),
    .retire_record    (retire_record)
  );

  // PORT HANDSHAKES IN RESET
  // The registers behind these outputs reset two edges after rst_n falls, so the handshakes
  // are also gated by rst_n itself and no transfer moves in the first cycles of a reset.
  assign tx_valid = framer_tx_valid & rst_n;
  assign dma_rd_ready = read_port_ready & rst_n;
  assign dma_wr_valid = write_port_valid & rst_n;

  // ERRORS AND PROGRESS
  logic timeout_expired;

  cxe_progress_timer progress_timer (
    .clk      (clk),
    .rst_n    (control_rst_n),
    .running  (running),
    .waiting  (waiting),
    .progress (done_valid & done_good & frame_accepted),
    .timeout  (timeout),
    .expired  (timeout_expired)
  );

  always_comb begin
    error_events = '0;
    error_events[ERR_CRC] = err_crc;
    error_events[ERR_UNEXPECTED] = err_unexpected | grant_duplicate | late_grant;
    error_events[ERR_TRUNCATED] = err_truncated;
    error_events[ERR_LANE] = err_lane;
    error_events[ERR_TIMEOUT] = timeout_expired;
    error_events[ERR_GRANT_CONFLICT] = grant_conflict;
    error_events[ERR_DMA_FRAMING] = framing_error;
  end

  cxe_event_counters event_counters (
    .clk               (clk),
    .rst_n             (control_rst_n),
    .crc_event         (err_crc),
    .unexpected_events ({grant_conflict | grant_duplicate | late_grant, err_truncated, err_unexpected}),
    .stale_event       (stale_drop),
    .lane_event        (lane_event),
    .crc_count         (st_cnt_crc),
    .unexpected_count  (st_cnt_unexp),
    .stale_count       (st_cnt_stale),
    .lane_count        (st_cnt_lane)
  );

  // RECEIVE STATUS
  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      st_aligned <= 1'b0;
      st_lane_lock <= '0;
    end else begin
      st_aligned <= aligned;
      st_lane_lock <= lane_lock;
    end
  end

endmodule
