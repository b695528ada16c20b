// Frame parser: header checks, slot lookup, payload writes, CRC check and error pulses.
module cxe_parser (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [11:0]  cfg_rank,
  input  logic [3:0]   cfg_rounds,
  input  logic [1:0]   cfg_operation,
  input  logic [7:0]   cfg_op_id,
  input  logic         running,

  input  logic         col_valid,
  input  logic [255:0] col_data,
  input  logic         col_start,
  input  logic         col_mixed,
  input  logic         rx_flush,

  output logic         grant_valid,
  output logic [15:0]  grant_chunk,
  output logic [3:0]   grant_round,
  output logic [7:0]   grant_op_id,

  output logic         lookup_valid,
  output logic [15:0]  lookup_chunk,
  output logic [3:0]   lookup_round,
  input  logic         lookup_hit,
  input  logic [4:0]   lookup_slot,

  output logic         write_valid,
  output logic [4:0]   write_slot,
  output logic [5:0]   write_beat,
  output logic [255:0] write_data,

  output logic         done_valid,
  output logic         done_good,
  output logic [4:0]   done_slot,
  output logic [15:0]  done_chunk,
  output logic [3:0]   done_round,

  output logic         err_crc,
  output logic         err_unexpected,
  output logic         err_truncated,
  output logic         err_lane,
  output logic         stale_drop
);

  import cxe_pkg::*;

  typedef enum logic [1:0] {
    FRAME_IDLE,  // between frames, a payload column is an error
    FRAME_HUNT,  // payload columns are dropped until the next start column
    FRAME_OPEN   // an accepted data frame, payload or trailer expected
  } frame_state_t;

  frame_state_t state;
  frame_state_t state_next;
  logic [6:0]   beat_count;
  logic         response_due;
  logic         frame_hit;
  logic [4:0]   frame_slot;

  // COLUMN KINDS
  logic column;
  logic mixed_column;
  logic start_column;
  logic data_column;
  logic frame_open;
  logic payload_column;
  logic trailer_column;
  logic discard;

  assign column = col_valid & !rx_flush;
  assign mixed_column = column & col_mixed;
  assign start_column = column & col_start & !col_mixed;
  assign data_column = column & !col_start & !col_mixed;
  assign frame_open = (state == FRAME_OPEN);
  assign payload_column = data_column & frame_open & !beat_count[6];
  assign trailer_column = data_column & frame_open & beat_count[6];
  assign discard = frame_open & (start_column | mixed_column | rx_flush);

  // HEADER AND GRANT FIELD CHECKS
  logic [7:0]  frame_type;
  logic [7:0]  id_ahead;
  logic [3:0]  round;
  logic [11:0] partner;
  logic        is_data;
  logic        is_grant;
  logic        id_current;
  logic        id_later;
  logic        id_older;
  logic        ranks_match;
  logic        current_fields_match;
  logic        later_fields_match;

  assign frame_type = col_data[HDR_TYPE_LSB +: 8];
  assign id_ahead = col_data[HDR_OP_ID_LSB +: 8] - cfg_op_id;
  assign round = col_data[HDR_ROUND_LSB +: 4];
  assign partner = cfg_rank ^ (12'd1 << round);
  assign is_data = (frame_type == FRAME_DATA);
  assign is_grant = (frame_type == FRAME_GRANT);

  // Ids 1 to 127 ahead are later operations, the rest of the circle is older.
  assign id_current = (id_ahead == 8'd0);
  assign id_later = !id_ahead[7] && !id_current;
  assign id_older = id_ahead[7];

  assign ranks_match = (col_data[HDR_DEST_LSB +: RANK_BITS] == cfg_rank)
                    && (col_data[HDR_SOURCE_LSB +: RANK_BITS] == partner);

  // A later operation's rounds and operation code are not known yet, so its grants are
  // held to the ranks and the largest round only.
  assign current_fields_match = ranks_match
                             && (round < cfg_rounds)
                             && (col_data[HDR_OPERATION_LSB +: 2] == cfg_operation);
  assign later_fields_match = ranks_match && (round < 4'(MAX_ROUNDS));

  // START COLUMN VERDICTS
  logic header_accept;
  logic header_stale;
  logic header_unexpected;
  logic grant_column;

  assign grant_column = start_column & is_grant;
  assign header_accept = start_column & is_data & id_current & running & current_fields_match;
  assign header_stale = start_column & is_data & id_older;
  assign header_unexpected = start_column & (is_data ? (id_later | (id_current & running & !current_fields_match))
                                                     : !is_grant);

  // FRAME STATE
  logic response_taken;
  logic lookup_miss;

  assign response_taken = response_due & !discard;
  assign lookup_miss = response_taken & !lookup_hit;

  always_comb begin
    state_next = state;
    if (rx_flush || mixed_column) begin
      state_next = FRAME_HUNT;
    end else if (start_column) begin
      if (header_accept) begin
        state_next = FRAME_OPEN;
      end else if (grant_column) begin
        state_next = FRAME_IDLE;
      end else begin
        state_next = FRAME_HUNT;
      end
    end else if (lookup_miss) begin
      state_next = FRAME_HUNT;
    end else if (data_column && state == FRAME_IDLE) begin
      state_next = FRAME_HUNT;
    end else if (trailer_column) begin
      state_next = FRAME_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FRAME_HUNT;
      beat_count <= '0;
      response_due <= 1'b0;
      frame_hit <= 1'b0;
    end else begin
      state <= state_next;
      response_due <= lookup_valid & !discard;
      if (header_accept) begin
        beat_count <= '0;
        frame_hit <= 1'b0;
      end else begin
        if (payload_column) begin
          beat_count <= beat_count + 7'd1;
        end
        if (response_taken) begin
          frame_hit <= lookup_hit;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (response_taken) begin
      frame_slot <= lookup_slot;
    end
  end

  // SLOT LOOKUP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= header_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (header_accept) begin
      lookup_chunk <= col_data[HDR_CHUNK_LSB +: CHUNK_BITS];
      lookup_round <= round;
    end
  end

  // PAYLOAD WRITES
  // The column register runs every cycle. It carries the payload to the round buffer and
  // the trailer and grant CRC fields to their compares.
  logic [255:0] column_data;
  logic         write_pending;

  always_ff @(posedge clk) begin
    column_data <= col_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= payload_column;
    end
  end

  always_ff @(posedge clk) begin
    if (payload_column) begin
      write_beat <= beat_count[5:0];
    end
  end

  // Beat 0 can be written in the cycle the lookup answer arrives, so the answer is used
  // directly in that cycle and from the frame registers after it.
  assign write_data = column_data;
  assign write_valid = write_pending & (response_due ? lookup_hit : frame_hit);
  assign write_slot = response_due ? lookup_slot : frame_slot;

  // FRAME CRC
  logic [31:0] crc;

  cxe_crc32_acc frame_crc (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (start_column | payload_column),
    .in_first (start_column),
    .in_grant (grant_column),
    .in_data  (col_data),
    .crc      (crc)
  );

  // TRAILER CHECK
  logic trailer_pending;
  logic trailer_good;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trailer_pending <= 1'b0;
    end else begin
      trailer_pending <= trailer_column;
    end
  end

  assign trailer_good = (crc == column_data[31:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= trailer_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (trailer_pending) begin
      done_good <= trailer_good;
      done_slot <= frame_slot;
      done_chunk <= lookup_chunk;
      done_round <= lookup_round;
    end
  end

  // GRANT CHECK
  logic        grant_first;
  logic        grant_first_older;
  logic        grant_first_ignored;
  logic        grant_first_match;
  logic        grant_second;
  logic        grant_second_older;
  logic        grant_second_ignored;
  logic        grant_second_match;
  logic [31:0] grant_crc;
  logic        grant_crc_good;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_first <= 1'b0;
      grant_second <= 1'b0;
    end else begin
      grant_first <= grant_column;
      grant_second <= grant_first;
    end
  end

  always_ff @(posedge clk) begin
    grant_first_older <= id_older;
    grant_first_ignored <= id_current & !running;
    grant_first_match <= id_current ? current_fields_match : later_fields_match;
    grant_second_older <= grant_first_older;
    grant_second_ignored <= grant_first_ignored;
    grant_second_match <= grant_first_match;
    grant_crc <= column_data[GRANT_CRC_LSB +: 32];
  end

  logic [15:0] grant_field_chunk;
  logic [3:0]  grant_field_round;
  logic [7:0]  grant_field_op_id;

  always_ff @(posedge clk) begin
    if (grant_first) begin
      grant_field_chunk <= column_data[HDR_CHUNK_LSB +: CHUNK_BITS];
      grant_field_round <= column_data[HDR_ROUND_LSB +: 4];
      grant_field_op_id <= column_data[HDR_OP_ID_LSB +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (grant_second) begin
      grant_chunk <= grant_field_chunk;
      grant_round <= grant_field_round;
      grant_op_id <= grant_field_op_id;
    end
  end

  assign grant_crc_good = (crc == grant_crc);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= grant_second & grant_crc_good & !grant_second_older & !grant_second_ignored
                   & grant_second_match;
    end
  end

  // ERROR PULSES
  // Every verdict leaves three cycles after its column, so no two verdicts of one kind meet
  // in a cycle and every event is counted.
  logic [1:0] early_unexpected;
  logic [1:0] early_truncated;
  logic [1:0] early_lane;
  logic [1:0] early_stale;
  logic       late_crc;
  logic       grant_stale;
  logic       grant_unexpected;
  logic       grant_crc_bad;

  assign grant_crc_bad = grant_second & !grant_crc_good;
  assign grant_stale = grant_second & grant_crc_good & grant_second_older;
  assign grant_unexpected = grant_second & grant_crc_good & !grant_second_older
                          & !grant_second_ignored & !grant_second_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_unexpected <= '0;
      early_truncated <= '0;
      early_lane <= '0;
      early_stale <= '0;
      late_crc <= 1'b0;
      err_crc <= 1'b0;
      err_unexpected <= 1'b0;
      err_truncated <= 1'b0;
      err_lane <= 1'b0;
      stale_drop <= 1'b0;
    end else begin
      early_unexpected <= {early_unexpected[0],
                           header_unexpected | mixed_column | (data_column & (state == FRAME_IDLE))};
      early_truncated <= {early_truncated[0], start_column & frame_open};
      early_lane <= {early_lane[0], rx_flush & frame_open};
      early_stale <= {early_stale[0], header_stale};
      late_crc <= trailer_pending & !trailer_good;
      err_crc <= late_crc | grant_crc_bad;
      err_unexpected <= early_unexpected[1] | lookup_miss | grant_unexpected;
      err_truncated <= early_truncated[1];
      err_lane <= early_lane[1];
      stale_drop <= early_stale[1] | grant_stale;
    end
  end

endmodule
