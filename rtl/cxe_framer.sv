// Transmit framer: grant beats and data frames with their CRC onto the transmit port.
module cxe_framer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic [11:0]  cfg_rank,
  input  logic [1:0]   cfg_operation,
  input  logic [7:0]   cfg_op_id,
  input  logic         stop,

  input  logic         grant_valid,
  output logic         grant_ready,
  input  logic [15:0]  grant_chunk,
  input  logic [3:0]   grant_round,
  input  logic [11:0]  grant_dest,

  input  logic         frame_valid,
  output logic         frame_ready,
  input  logic [15:0]  frame_chunk,
  input  logic [3:0]   frame_round,
  input  logic [11:0]  frame_dest,

  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic         beat_soon,
  output logic         credit_return,

  output logic         frame_started,
  output logic [15:0]  started_chunk,
  output logic [3:0]   started_round,

  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [255:0] tx_data,
  output logic         tx_first,
  output logic         tx_last
);

  import cxe_pkg::*;

  localparam int BUFFER_BITS = $clog2(FRAMER_BUFFER);

  function automatic logic [255:0] start_beat(input logic [7:0]  frame_type,
                                              input logic [3:0]  round,
                                              input logic [15:0] chunk,
                                              input logic [11:0] dest,
                                              input logic [11:0] source,
                                              input logic [1:0]  operation,
                                              input logic [7:0]  op_id);
    logic [255:0] beat;
    beat = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      beat[64 * lane +: 8] = BLOCK_START;
    end
    beat[HDR_TYPE_LSB +: 8] = frame_type;
    beat[HDR_OP_ID_LSB +: 8] = op_id;
    beat[HDR_ROUND_LSB +: 4] = round;
    beat[HDR_OPERATION_LSB +: 2] = operation;
    beat[HDR_CHUNK_LSB +: CHUNK_BITS] = chunk;
    beat[HDR_SOURCE_LSB +: RANK_BITS] = source;
    beat[HDR_DEST_LSB +: RANK_BITS] = dest;
    return beat;
  endfunction

  // FRAME QUEUE
  // One frame can wait behind the open one, so the next frame's payload can stream into the
  // buffer while the open frame finishes.
  logic        frame_open;
  logic        header_pending;
  logic [15:0] open_chunk;
  logic [3:0]  open_round;
  logic [11:0] open_dest;
  logic        next_valid;
  logic [15:0] next_chunk;
  logic [3:0]  next_round;
  logic [11:0] next_dest;
  logic [6:0]  payload_sent;
  logic        crc_settling;
  logic        payload_done;

  // BUFFER STATE
  logic [BUFFER_BITS-1:0] write_pointer;
  logic [BUFFER_BITS-1:0] read_pointer;
  logic [BUFFER_BITS:0]   buffer_count;
  logic                   buffer_empty;
  logic [255:0]           buffer_head;

  // TRANSMIT LOADS
  logic tx_free;
  logic beat_near;
  logic load_grant;
  logic load_header;
  logic load_payload;
  logic load_trailer;
  logic drop_beat;
  logic beat_leaves;
  logic frame_accept;

  assign buffer_empty = (buffer_count == '0);
  assign payload_done = payload_sent[6];
  assign tx_free = !tx_valid | tx_ready;
  assign beat_near = beat_soon | beat_valid | !buffer_empty;

  // Grants go only between frames and win over a waiting header. They wait for an empty
  // transmit register, so grant_ready never depends on tx_ready.
  assign grant_ready = !stop && !tx_valid && (!frame_open || header_pending);
  assign load_grant = grant_valid & grant_ready;
  assign load_header = !stop && frame_open && header_pending && !grant_valid && beat_near && tx_free;
  assign load_payload = !stop && frame_open && !header_pending && !payload_done
                     && (beat_valid || !buffer_empty) && tx_free;
  assign load_trailer = !stop && frame_open && !header_pending && payload_done && !crc_settling && tx_free;

  // Beats that arrive with no frame open are left over from a stop and are dropped.
  assign drop_beat = !frame_open & (beat_valid | !buffer_empty);
  assign beat_leaves = load_payload | drop_beat;

  assign frame_ready = !stop & !next_valid;
  assign frame_accept = frame_valid & frame_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      frame_open <= 1'b0;
      header_pending <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (load_trailer) begin
        frame_open <= next_valid | frame_accept;
        header_pending <= next_valid | frame_accept;
      end else if (frame_accept && !frame_open) begin
        frame_open <= 1'b1;
        header_pending <= 1'b1;
      end else if (load_header) begin
        header_pending <= 1'b0;
      end
      next_valid <= next_valid ? !load_trailer : (frame_accept & frame_open & !load_trailer);
    end
  end

  always_ff @(posedge clk) begin
    if (load_trailer && next_valid) begin
      open_chunk <= next_chunk;
      open_round <= next_round;
      open_dest <= next_dest;
    end else if (frame_accept && (load_trailer || !frame_open)) begin
      open_chunk <= frame_chunk;
      open_round <= frame_round;
      open_dest <= frame_dest;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_accept && frame_open && !(load_trailer && !next_valid)) begin
      next_chunk <= frame_chunk;
      next_round <= frame_round;
      next_dest <= frame_dest;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      payload_sent <= '0;
      crc_settling <= 1'b0;
    end else begin
      if (load_trailer || stop) begin
        payload_sent <= '0;
      end else if (load_payload) begin
        payload_sent <= payload_sent + 7'd1;
      end
      crc_settling <= load_payload;
    end
  end

  // PAYLOAD BUFFER
  logic                     buffer_write;
  logic                     buffer_read;
  logic [FRAMER_BUFFER-1:0] entry_clk;
  logic [255:0]             entry [FRAMER_BUFFER];

  // A beat that finds the buffer empty goes straight to the transmit register.
  assign buffer_write = beat_valid & !(beat_leaves & buffer_empty);
  assign buffer_read = beat_leaves & !buffer_empty;
  assign buffer_head = entry[read_pointer];

  for (genvar i = 0; i < FRAMER_BUFFER; i++) begin : g_entry
    cxe_clock_gate gate (
      .clk         (clk),
      .enable      (buffer_write && (write_pointer == BUFFER_BITS'(i))),
      .test_enable (test_enable),
      .gclk        (entry_clk[i])
    );

    logic [255:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= beat_data;
    end

    assign entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      buffer_count <= '0;
      credit_return <= 1'b0;
    end else begin
      if (buffer_write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (buffer_read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (buffer_write && !buffer_read) begin
        buffer_count <= buffer_count + 1'b1;
      end else if (buffer_read && !buffer_write) begin
        buffer_count <= buffer_count - 1'b1;
      end
      credit_return <= beat_leaves;
    end
  end

  // FRAME CRC
  logic [255:0] header_beat;
  logic [255:0] payload_beat;
  logic [31:0]  frame_crc;

  assign header_beat = start_beat(FRAME_DATA, open_round, open_chunk, open_dest, cfg_rank,
                                  cfg_operation, cfg_op_id);
  assign payload_beat = buffer_empty ? beat_data : buffer_head;

  cxe_crc32_acc crc_acc (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (load_header | load_payload),
    .in_first (load_header),
    .in_grant (1'b0),
    .in_data  (header_pending ? header_beat : payload_beat),
    .crc      (frame_crc)
  );

  // GRANT BEAT
  // The grant CRC is one beat from the initial state, so it is built in the cycle the grant
  // is taken. Most of the beat is constant and folds away.
  logic [255:0] grant_fields;
  logic [127:0] grant_slice_term;
  logic [31:0]  grant_init_term;
  logic [31:0]  grant_crc;

  assign grant_fields = start_beat(FRAME_GRANT, grant_round, grant_chunk, grant_dest, cfg_rank,
                                   cfg_operation, cfg_op_id);

  cxe_crc32_matrix grant_matrix (
    .data       (grant_fields),
    .state      (32'hFFFF_FFFF),
    .slice_term (grant_slice_term),
    .state_term (grant_init_term)
  );

  assign grant_crc = ~(grant_init_term ^ grant_slice_term[31:0] ^ grant_slice_term[63:32]
                     ^ grant_slice_term[95:64] ^ grant_slice_term[127:96]);

  // TRANSMIT REGISTER
  logic load_any;
  logic tx_header;

  assign load_any = load_grant | load_header | load_payload | load_trailer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_first <= 1'b0;
      tx_last <= 1'b0;
      tx_header <= 1'b0;
    end else if (tx_free) begin
      tx_valid <= load_any;
      tx_first <= load_grant | load_header;
      tx_last <= load_grant | load_trailer;
      tx_header <= load_header;
    end
  end

  // The beat is chosen from state alone, so the late tx_ready reaches only the load enable.
  always_ff @(posedge clk) begin
    if (tx_free && load_any) begin
      if (load_grant) begin
        tx_data <= {grant_crc, grant_fields[GRANT_CRC_LSB-1:0]};
      end else if (header_pending) begin
        tx_data <= header_beat;
      end else if (!payload_done) begin
        tx_data <= payload_beat;
      end else begin
        tx_data <= {224'd0, frame_crc};
      end
    end
  end

  // FRAME STARTED
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_started <= 1'b0;
    end else begin
      frame_started <= tx_valid & tx_ready & tx_header;
    end
  end

  always_ff @(posedge clk) begin
    if (tx_valid && tx_ready && tx_header) begin
      started_chunk <= open_chunk;
      started_round <= open_round;
    end
  end

endmodule
