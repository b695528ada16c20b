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
  logic [1:0]  crc_settling;
  logic        payload_done;

  // BUFFER STATE
  logic [BUFFER_BITS-1:0] write_pointer;
  logic [FRAMER_BUFFER-1:0] read_select;  // one-hot, so the head is an AND-OR of registers
  logic [BUFFER_BITS:0]   buffer_count;
  logic                   buffer_empty;
  logic [255:0]           buffer_head;

  // TRANSMIT LOADS
  logic skid_valid;
  logic push_free;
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
  assign push_free = !skid_valid;
  assign beat_near = beat_soon | beat_valid | !buffer_empty;

  // Grants go only between frames and win over a waiting header. They wait for an empty
  // transmit register, so grant_ready never depends on tx_ready.
  assign grant_ready = !stop && !tx_valid && (!frame_open || header_pending);
  assign load_grant = grant_valid & grant_ready;
  assign load_header = !stop && frame_open && header_pending && !grant_valid && beat_near && push_free;
  assign load_payload = !stop && frame_open && !header_pending && !payload_done
                     && (beat_valid || !buffer_empty) && push_free;
  assign load_trailer = !stop && frame_open && !header_pending && payload_done && !(|crc_settling) && push_free;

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
      crc_settling <= '0;
    end else begin
      if (load_trailer || stop) begin
        payload_sent <= '0;
      end else if (load_payload) begin
        payload_sent <= payload_sent + 7'd1;
      end
      crc_settling <= {crc_settling[0], load_payload};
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
  always_comb begin
    buffer_head = '0;
    for (int i = 0; i < FRAMER_BUFFER; i++) begin
      buffer_head = buffer_head | (entry[i] & {256{read_select[i]}});
    end
  end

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
      read_select <= FRAMER_BUFFER'(1);
      buffer_count <= '0;
      credit_return <= 1'b0;
    end else begin
      if (buffer_write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (buffer_read) begin
        read_select <= {read_select[FRAMER_BUFFER-2:0], read_select[FRAMER_BUFFER-1]};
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
  // The CRC takes each header and payload beat from a register of its own, one cycle after
  // it is loaded for transmit. The merged beat already fans out to the buffer, the host side
  // and the write-back, and the slice XOR trees do not fit behind it in the same cycle.
  logic [255:0] header_beat;
  logic [255:0] payload_beat;
  logic         crc_clk;
  logic [255:0] crc_beat;
  logic         crc_valid;
  logic         crc_first;
  logic [31:0]  frame_crc;

  assign header_beat = start_beat(FRAME_DATA, open_round, open_chunk, open_dest, cfg_rank,
                                  cfg_operation, cfg_op_id);
  assign payload_beat = buffer_empty ? beat_data : buffer_head;

  cxe_clock_gate crc_gate (
    .clk         (clk),
    .enable      (frame_open & (header_pending | beat_valid | !buffer_empty)),
    .test_enable (test_enable),
    .gclk        (crc_clk)
  );

  always_ff @(posedge crc_clk) begin
    crc_beat <= header_pending ? header_beat : payload_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_valid <= 1'b0;
      crc_first <= 1'b0;
    end else begin
      crc_valid <= load_header | load_payload;
      crc_first <= load_header;
    end
  end

  cxe_crc32_acc crc_acc (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (crc_valid),
    .in_first (crc_first),
    .in_grant (1'b0),
    .in_data  (crc_beat),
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

  // TRANSMIT REGISTER AND SKID
  // The framer loads a beat whenever the skid register is empty, and a beat that meets a
  // stalled port waits in the skid. Only the transmit register's load then depends on the
  // late tx_ready. A stop drops the skid, so no frame starts after it.
  logic         load_any;
  logic [255:0] load_data;
  logic         port_free;
  logic         skid_clk;
  logic [255:0] skid_data;
  logic         skid_first;
  logic         skid_last;
  logic         skid_header;
  logic         skid_send;
  logic         port_clk;
  logic         tx_header;

  assign load_any = load_grant | load_header | load_payload | load_trailer;
  assign port_free = !tx_valid | tx_ready;
  assign skid_send = skid_valid & !stop;

  // The beat is chosen from state alone.
  always_comb begin
    if (load_grant) begin
      load_data = {grant_crc, grant_fields[GRANT_CRC_LSB-1:0]};
    end else if (header_pending) begin
      load_data = header_beat;
    end else if (!payload_done) begin
      load_data = payload_beat;
    end else begin
      load_data = {224'd0, frame_crc};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_first <= 1'b0;
      tx_last <= 1'b0;
      tx_header <= 1'b0;
      skid_valid <= 1'b0;
    end else if (port_free) begin
      tx_valid <= skid_send | load_any;
      tx_first <= skid_send ? skid_first : (load_grant | load_header);
      tx_last <= skid_send ? skid_last : (load_grant | load_trailer);
      tx_header <= skid_send ? skid_header : load_header;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= (skid_valid | load_any) & !stop;
    end
  end

  // The transmit data register is clock gated, so tx_ready reaches one gate enable and not
  // the load of every data bit.
  cxe_clock_gate port_gate (
    .clk         (clk),
    .enable      (port_free & (skid_valid | load_any)),
    .test_enable (test_enable),
    .gclk        (port_clk)
  );

  always_ff @(posedge port_clk) begin
    tx_data <= skid_valid ? skid_data : load_data;
  end

  cxe_clock_gate skid_gate (
    .clk         (clk),
    .enable      (load_any),
    .test_enable (test_enable),
    .gclk        (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= load_data;
    skid_first <= load_grant | load_header;
    skid_last <= load_grant | load_trailer;
    skid_header <= load_header;
  end

  // FRAME STARTED
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_started <= 1'b0;
    end else begin
      frame_started <= tx_valid & tx_ready & tx_header;
    end
  end

  // The open frame does not change while its header is on the port, so the fields are
  // taken in every such cycle, without tx_ready.
  always_ff @(posedge clk) begin
    if (tx_valid && tx_header) begin
      started_chunk <= open_chunk;
      started_round <= open_round;
    end
  end

endmodule
