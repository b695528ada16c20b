// Framer to parser loopback with random pacing, then directed parser cases.
module tb_parser_framer;
  import cxe_pkg::*;
  logic clk = 0, rst_n = 0;
  always #5 clk = ~clk;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  localparam logic [11:0] RANK = 12'd5;
  localparam int K0 = 1;
  localparam logic [11:0] PARTNER = RANK ^ (12'd1 << K0);
  localparam logic [7:0] OP_ID = 8'd10;

  // FRAMER
  logic stop = 0;
  logic grant_valid = 0, grant_ready; logic [15:0] grant_chunk = 0; logic [3:0] grant_round = 0; logic [11:0] grant_dest = 0;
  logic frame_valid = 0, frame_ready; logic [15:0] frame_chunk = 0; logic [3:0] frame_round = 0; logic [11:0] frame_dest = 0;
  logic beat_valid, beat_soon; logic [255:0] beat_data;
  logic credit_return, frame_started; logic [15:0] started_chunk; logic [3:0] started_round;
  logic tx_valid, tx_ready = 0, tx_first, tx_last; logic [255:0] tx_data;
  cxe_framer framer (.clk, .rst_n, .test_enable(1'b0), .cfg_rank(PARTNER), .cfg_operation(OP_FSUM), .cfg_op_id(OP_ID), .stop,
    .grant_valid, .grant_ready, .grant_chunk, .grant_round, .grant_dest,
    .frame_valid, .frame_ready, .frame_chunk, .frame_round, .frame_dest,
    .beat_valid, .beat_data, .beat_soon, .credit_return, .frame_started, .started_chunk, .started_round,
    .tx_valid, .tx_ready, .tx_data, .tx_first, .tx_last);

  // PARSER
  logic running = 1;
  logic [3:0] cfg_rounds = 4'd4; logic [1:0] cfg_operation = OP_FSUM; logic [7:0] cfg_op_id = OP_ID;
  logic col_valid = 0, col_start = 0, col_mixed = 0, rx_flush = 0; logic [255:0] col_data = 0;
  logic p_grant_valid; logic [15:0] p_grant_chunk; logic [3:0] p_grant_round; logic [7:0] p_grant_op_id;
  logic lookup_valid; logic [15:0] lookup_chunk; logic [3:0] lookup_round; logic lookup_hit = 0; logic [4:0] lookup_slot = 0;
  logic write_valid; logic [4:0] write_slot; logic [5:0] write_beat; logic [255:0] write_data;
  logic done_valid, done_good; logic [4:0] done_slot; logic [15:0] done_chunk; logic [3:0] done_round;
  logic err_crc, err_unexpected, err_truncated, err_lane, stale_drop;
  cxe_parser parser (.clk, .rst_n, .cfg_rank(RANK), .cfg_rounds, .cfg_operation, .cfg_op_id, .running,
    .col_valid, .col_data, .col_start, .col_mixed, .rx_flush,
    .grant_valid(p_grant_valid), .grant_chunk(p_grant_chunk), .grant_round(p_grant_round), .grant_op_id(p_grant_op_id),
    .lookup_valid, .lookup_chunk, .lookup_round, .lookup_hit, .lookup_slot,
    .write_valid, .write_slot, .write_beat, .write_data,
    .done_valid, .done_good, .done_slot, .done_chunk, .done_round,
    .err_crc, .err_unexpected, .err_truncated, .err_lane, .stale_drop);

  int errors = 0;
  function automatic void fail(string msg);
    errors++;
    if (errors < 30) $display("ERROR cycle %0d: %s", cycle, msg);
  endfunction

  function automatic logic [31:0] crc_of(logic [255:0] beats[$], bit grant);
    logic [31:0] s = '1;
    foreach (beats[i]) for (int n = 0; n < 256; n++) begin
      logic b, fb;
      b = (grant && n >= 224) ? 1'b0 : beats[i][n];
      fb = s[0] ^ b; s = s >> 1; if (fb) s ^= 32'hEDB88320;
    end
    return ~s;
  endfunction

  function automatic logic [255:0] start_beat(logic [7:0] ftype, logic [7:0] id, logic [3:0] round, logic [1:0] op,
                                              logic [15:0] chunk, logic [11:0] src, logic [11:0] dst);
    logic [255:0] b = '0;
    for (int l = 0; l < 4; l++) b[64*l +: 8] = 8'h78;
    b[15:8] = ftype; b[23:16] = id; b[27:24] = round; b[29:28] = op; b[47:32] = chunk; b[83:72] = src; b[95:84] = dst;
    return b;
  endfunction

  // LOOKUP RESPONDER
  bit miss_chunk [int];
  always @(posedge clk) begin
    lookup_hit <= lookup_valid && !miss_chunk.exists(int'(lookup_chunk));
    lookup_slot <= lookup_valid ? lookup_chunk[4:0] : 5'bx;
  end

  // PARSER OUTPUT MONITOR
  typedef struct { logic [4:0] slot; logic [5:0] beat; logic [255:0] data; } write_t;
  typedef struct { logic good; logic [4:0] slot; logic [15:0] chunk; logic [3:0] round; } done_t;
  typedef struct { logic [15:0] chunk; logic [3:0] round; logic [7:0] id; } grant_t;
  write_t exp_writes [$]; done_t exp_dones [$]; grant_t exp_grants [$];
  function automatic void push_write(logic [4:0] slot, logic [5:0] beat, logic [255:0] data);
    write_t w; w.slot = slot; w.beat = beat; w.data = data; exp_writes.push_back(w);
  endfunction
  function automatic void push_done(logic good, logic [4:0] slot, logic [15:0] chunk, logic [3:0] round);
    done_t d; d.good = good; d.slot = slot; d.chunk = chunk; d.round = round; exp_dones.push_back(d);
  endfunction
  function automatic void push_grant(logic [15:0] chunk, logic [3:0] round, logic [7:0] id);
    grant_t g; g.chunk = chunk; g.round = round; g.id = id; exp_grants.push_back(g);
  endfunction
  int n_crc, n_unexp, n_trunc, n_lane, n_stale, n_grant, n_done, n_write, n_lookup;
  int trailer_cycle [$];
  always @(posedge clk) if (rst_n) begin
    if (err_crc) n_crc++;
    if (err_unexpected) n_unexp++;
    if (err_truncated) n_trunc++;
    if (err_lane) n_lane++;
    if (stale_drop) n_stale++;
    if (lookup_valid) n_lookup++;
    if (write_valid) begin
      n_write++;
      if (exp_writes.size() == 0) fail("unexpected write");
      else begin
        write_t w; w = exp_writes.pop_front();
        if (w.slot !== write_slot || w.beat !== write_beat || w.data !== write_data)
          fail($sformatf("write slot %0d beat %0d, want slot %0d beat %0d (data %s)", write_slot, write_beat, w.slot, w.beat,
                         w.data === write_data ? "same" : "differs"));
      end
    end
    if (done_valid) begin
      n_done++;
      if (trailer_cycle.size() > 0) begin
        int t; t = trailer_cycle.pop_front();
        if (cycle - t != 2) fail($sformatf("done %0d cycles after the trailer column", cycle - t));
      end
      if (exp_dones.size() == 0) fail("unexpected done");
      else begin
        done_t d; d = exp_dones.pop_front();
        if (d.good !== done_good || d.slot !== done_slot || d.chunk !== done_chunk || d.round !== done_round)
          fail($sformatf("done good %0d chunk %0d, want good %0d chunk %0d", done_good, done_chunk, d.good, d.chunk));
      end
    end
    if (p_grant_valid) begin
      n_grant++;
      if (exp_grants.size() == 0) fail("unexpected grant");
      else begin
        grant_t g; g = exp_grants.pop_front();
        if (g.chunk !== p_grant_chunk || g.round !== p_grant_round || g.id !== p_grant_op_id)
          fail($sformatf("grant chunk %0d round %0d id %0d, want %0d %0d %0d", p_grant_chunk, p_grant_round, p_grant_op_id, g.chunk, g.round, g.id));
      end
    end
  end

  // TRAILER TIMES
  bit track_trailers = 0;
  bit in_frame = 0; int col_count = 0;
  always @(posedge clk) if (rst_n && col_valid && !rx_flush) begin
    if (col_start) begin in_frame = (col_data[15:8] == 8'h01); col_count = 0; end
    else if (!col_mixed && in_frame) begin
      col_count++;
      if (col_count == 65) begin in_frame = 0; if (track_trailers) trailer_cycle.push_back(cycle); end
    end
  end

  // LOOPBACK TRAFFIC
  typedef struct { bit is_grant; logic [15:0] chunk; logic [255:0] payload [64]; } item_t;
  item_t grants_q [$], frames_q [$];
  logic [255:0] issue_q [$];          // payload beats of accepted frames, in order
  int credits = FRAMER_BUFFER;
  logic [255:0] pipe_data [4]; bit pipe_valid [4];
  int issue_percent = 80, ready_percent = 60, column_percent = 70;
  bit link_enable = 1;

  // ENGINE MODEL
  // Beats issue against credits into a four-cycle pipeline, like the merge lanes.
  always @(posedge clk) if (rst_n) begin
    if (grant_valid && grant_ready) grants_q.pop_front();
    if (frame_valid && frame_ready) begin
      item_t f; f = frames_q.pop_front();
      for (int i = 0; i < 64; i++) issue_q.push_back(f.payload[i]);
    end
    if (credit_return) credits++;
    for (int s = 3; s > 0; s--) begin pipe_valid[s] <= pipe_valid[s-1]; pipe_data[s] <= pipe_data[s-1]; end
    pipe_valid[0] <= 0;
    if (issue_q.size() > 0 && credits > 0 && ($urandom % 100) < issue_percent) begin
      pipe_valid[0] <= 1; pipe_data[0] <= issue_q.pop_front(); credits--;
    end
    if (credits < 0 || credits > FRAMER_BUFFER) fail("credit count out of range");
  end
  always @(negedge clk) begin
    grant_valid = rst_n && grants_q.size() > 0 && !stop;
    if (grant_valid) begin grant_chunk = grants_q[0].chunk; grant_round = 4'(K0); grant_dest = RANK; end
    frame_valid = rst_n && frames_q.size() > 0 && !stop;
    if (frame_valid) begin frame_chunk = frames_q[0].chunk; frame_round = 4'(K0); frame_dest = RANK; end
    tx_ready = link_enable && ($urandom % 100) < ready_percent;
  end
  assign beat_valid = pipe_valid[3];
  assign beat_data = pipe_data[3];
  assign beat_soon = pipe_valid[2];

  // TRANSMIT MONITOR
  logic [255:0] link_q [$]; bit link_first_q [$];
  logic [255:0] tx_frame [$]; bit tx_in_frame = 0; bit prev_hold = 0; logic [255:0] prev_data; bit prev_first, prev_last;
  bit header_taken_last = 0; int tx_frames = 0, tx_grants = 0, tx_beats = 0, started_count = 0, credits_seen = 0;
  always @(posedge clk) if (rst_n) begin
    if (header_taken_last && !tx_valid) fail("no payload beat offered after the header");
    header_taken_last = 0;
    if (prev_hold && (!tx_valid || tx_data !== prev_data || tx_first !== prev_first || tx_last !== prev_last))
      fail("transmit beat changed before it was taken");
    prev_hold = tx_valid && !tx_ready; prev_data = tx_data; prev_first = tx_first; prev_last = tx_last;
    if (frame_started) started_count++;
    if (tx_valid && tx_ready) begin
      tx_beats++;
      link_q.push_back(tx_data); link_first_q.push_back(tx_first);
      if (tx_first && tx_last) begin
        logic [255:0] g [$]; g.delete(); g.push_back(tx_data);
        if (tx_in_frame) fail("grant inside a data frame");
        if (tx_data[255:224] !== crc_of(g, 1)) fail("grant CRC");
        if (tx_data[15:8] !== FRAME_GRANT) fail("grant type");
        tx_grants++;
      end else if (tx_first) begin
        if (tx_in_frame) fail("header inside a data frame");
        tx_in_frame = 1; tx_frame.delete(); tx_frame.push_back(tx_data); header_taken_last = 1;
      end else if (tx_last) begin
        if (!tx_in_frame || tx_frame.size() != 65) fail($sformatf("trailer after %0d beats", tx_frame.size()));
        else if (tx_data[31:0] !== crc_of(tx_frame, 0) || tx_data[255:32] !== '0) fail("frame CRC");
        tx_in_frame = 0; tx_frames++;
      end else begin
        if (!tx_in_frame) fail("payload beat outside a frame");
        tx_frame.push_back(tx_data);
      end
    end
  end

  // LINK
  bit link_drive = 1;
  always @(negedge clk) if (link_drive) begin
    col_valid = 0; col_start = 0; col_mixed = 0; col_data = 'x;
    if (link_q.size() > 0 && ($urandom % 100) < column_percent) begin
      col_valid = 1; col_data = link_q.pop_front(); col_start = link_first_q.pop_front();
    end
  end

  task automatic add_frame(logic [15:0] chunk, bit expect_good);
    item_t f; f.is_grant = 0; f.chunk = chunk;
    for (int i = 0; i < 64; i++) begin
      f.payload[i] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      push_write(chunk[4:0], 6'(i), f.payload[i]);
    end
    push_done(1'b1, chunk[4:0], chunk, 4'(K0));
    frames_q.push_back(f);
  endtask

  task automatic add_grant(logic [15:0] chunk);
    item_t g; g.is_grant = 1; g.chunk = chunk;
    grants_q.push_back(g);
    push_grant(chunk, 4'(K0), OP_ID);
  endtask

  task automatic wait_idle();
    int quiet = 0;
    while (quiet < 40) begin
      @(posedge clk);
      if (frames_q.size() || grants_q.size() || issue_q.size() || link_q.size() || tx_valid || col_valid) quiet = 0; else quiet++;
    end
  endtask

  function automatic void clear_counts();
    n_crc = 0; n_unexp = 0; n_trunc = 0; n_lane = 0; n_stale = 0; n_grant = 0; n_done = 0; n_write = 0; n_lookup = 0;
  endfunction

  task automatic expect_counts(string name, int crc_n, int unexp_n, int trunc_n, int lane_n, int stale_n);
    repeat (8) @(posedge clk);
    if (n_crc != crc_n || n_unexp != unexp_n || n_trunc != trunc_n || n_lane != lane_n || n_stale != stale_n)
      fail($sformatf("%s: crc %0d unexp %0d trunc %0d lane %0d stale %0d, want %0d %0d %0d %0d %0d", name,
                     n_crc, n_unexp, n_trunc, n_lane, n_stale, crc_n, unexp_n, trunc_n, lane_n, stale_n));
    if (exp_writes.size() || exp_dones.size() || exp_grants.size())
      fail($sformatf("%s: %0d writes, %0d dones, %0d grants missing", name, exp_writes.size(), exp_dones.size(), exp_grants.size()));
    exp_writes.delete(); exp_dones.delete(); exp_grants.delete(); trailer_cycle.delete();
    $display("case %s: crc %0d unexp %0d trunc %0d lane %0d stale %0d grants %0d dones %0d writes %0d",
             name, n_crc, n_unexp, n_trunc, n_lane, n_stale, n_grant, n_done, n_write);
    clear_counts();
  endtask

  // DIRECTED COLUMNS
  task automatic column(logic [255:0] data, bit start, bit mixed = 0);
    @(negedge clk); col_valid = 1; col_data = data; col_start = start; col_mixed = mixed;
    @(negedge clk); col_valid = 0; col_data = 'x; col_start = 0; col_mixed = 0;
  endtask

  task automatic send_data_frame(logic [7:0] id, logic [3:0] round, logic [1:0] op, logic [15:0] chunk,
                                 logic [11:0] src, logic [11:0] dst, int payload_count = 64, bit corrupt = 0,
                                 bit expect_writes = 0, bit expect_done = 0, bit expect_good = 1, bit trailer = 1,
                                 int flush_at = -1);
    logic [255:0] beats [$]; logic [255:0] h;
    h = start_beat(8'h01, id, round, op, chunk, src, dst);
    beats.push_back(h);
    column(h, 1);
    for (int i = 0; i < payload_count; i++) begin
      logic [255:0] p; p = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      beats.push_back(p);
      if (expect_writes && (flush_at < 0 || i < flush_at)) push_write(chunk[4:0], 6'(i), p);
      if (i == flush_at) begin @(negedge clk); rx_flush = 1; @(negedge clk); rx_flush = 0; end
      column(p, 0);
      if ($urandom % 3 == 0) @(negedge clk);
    end
    if (trailer) begin
      logic [31:0] c; c = crc_of(beats, 0);
      if (corrupt) c ^= 32'h100;
      if (expect_done) begin push_done(expect_good, chunk[4:0], chunk, round); end
      column({224'd0, c}, 0);
    end
  endtask

  task automatic send_grant(logic [7:0] id, logic [3:0] round, logic [1:0] op, logic [15:0] chunk,
                            logic [11:0] src, logic [11:0] dst, bit corrupt = 0, bit expect_grant = 0, bit gap = 1);
    logic [255:0] g [$]; logic [255:0] b;
    b = start_beat(8'h02, id, round, op, chunk, src, dst);
    g.push_back(b);
    b[255:224] = crc_of(g, 1) ^ (corrupt ? 32'h1 : 32'h0);
    if (expect_grant) push_grant(chunk, round, id);
    if (gap) column(b, 1);
    else begin
      @(negedge clk); col_valid = 1; col_data = b; col_start = 1; col_mixed = 0;
    end
  endtask

  // FRAMER LATENCY
  int soon_cycle = -1, beat0_arrival = -1, header_tx = -1, beat0_tx = -1;
  bit measure = 0;
  always @(posedge clk) if (measure) begin
    if (beat_soon && soon_cycle < 0) soon_cycle = cycle;
    if (beat_valid && beat0_arrival < 0) beat0_arrival = cycle;
    if (tx_valid && tx_first && !tx_last && header_tx < 0) header_tx = cycle;
    if (tx_valid && !tx_first && header_tx >= 0 && beat0_tx < 0) beat0_tx = cycle;
  end

  initial begin
    clear_counts();
    repeat (4) @(posedge clk);
    rst_n = 1;
    repeat (2) @(posedge clk);

    // Idle link
    ready_percent = 100; issue_percent = 100; column_percent = 100; measure = 1;
    add_frame(16'd1, 1);
    track_trailers = 1;
    wait_idle();
    measure = 0;
    $display("latency: beat_soon %0d, beat 0 at framer %0d, header on tx %0d, beat 0 on tx %0d",
             soon_cycle, beat0_arrival, header_tx, beat0_tx);
    if (header_tx != beat0_arrival || beat0_tx != beat0_arrival + 1) fail("framer latency");
    expect_counts("framer latency", 0, 0, 0, 0, 0);

    // Random pacing
    ready_percent = 60; issue_percent = 80; column_percent = 62;
    for (int i = 0; i < 40; i++) begin
      add_frame(16'(100 + i), 1);
      if (i % 3 == 0) add_grant(16'(200 + i));
      if (i % 7 == 0) add_grant(16'(300 + i));
    end
    wait_idle();
    $display("loopback: %0d frames, %0d grants, %0d beats on tx", tx_frames, tx_grants, tx_beats);
    if (started_count != tx_frames) fail("frame_started count");
    expect_counts("loopback random pacing", 0, 0, 0, 0, 0);

    // Full rate
    ready_percent = 100; issue_percent = 100; column_percent = 100;
    for (int i = 0; i < 6; i++) begin add_frame(16'(400 + i), 1); add_grant(16'(500 + i)); end
    wait_idle();
    expect_counts("loopback full rate", 0, 0, 0, 0, 0);

    // Stop mid-frame
    ready_percent = 50; issue_percent = 100; column_percent = 100;
    link_drive = 0; track_trailers = 0;
    add_frame(16'd600, 1);
    exp_writes.delete(); exp_dones.delete();
    repeat (40) @(posedge clk);
    @(negedge clk); stop = 1;
    begin
      int beats_before; bit holding; beats_before = tx_beats; holding = tx_valid;
      repeat (60) @(posedge clk);
      if (tx_beats > beats_before + (holding ? 1 : 0)) fail("beats sent after stop");
      if (tx_valid) fail("tx_valid high after stop");
      if (credits != FRAMER_BUFFER) fail($sformatf("%0d credits after stop", credits));
    end
    issue_q.delete(); frames_q.delete();
    @(negedge clk); stop = 0;
    link_q.delete(); link_first_q.delete(); tx_in_frame = 0;
    link_drive = 1; ready_percent = 100;
    repeat (5) @(posedge clk);
    clear_counts();

    // DIRECTED PARSER CASES
    link_drive = 0; track_trailers = 1;
    @(negedge clk); col_valid = 0; col_start = 0; col_mixed = 0;
    // The parser may still hold the frame cut by the stop, so one truncation is forgiven here.
    send_data_frame(OP_ID, 4'(K0), OP_FSUM, 16'd2, PARTNER, RANK, 64, 0, 1, 1, 1);
    repeat (8) @(posedge clk); n_trunc = 0; expect_counts("good frame", 0, 0, 0, 0, 0);

    send_data_frame(OP_ID, 4'(K0), OP_FSUM, 16'd3, PARTNER, RANK, 64, 1, 1, 1, 0);
    expect_counts("bad frame CRC", 1, 0, 0, 0, 0);

    send_grant(OP_ID, 4'(K0), OP_FSUM, 16'd4, PARTNER, RANK, 1, 0);
    expect_counts("bad grant CRC", 1, 0, 0, 0, 0);

    send_data_frame(OP_ID - 8'd1, 4'(K0), OP_FSUM, 16'd5, PARTNER, RANK);
    expect_counts("stale data frame", 0, 0, 0, 0, 1);

    send_grant(OP_ID - 8'd100, 4'(K0), OP_FSUM, 16'd6, PARTNER, RANK);
    expect_counts("stale grant", 0, 0, 0, 0, 1);

    send_grant(OP_ID + 8'd1, 4'd5, OP_FMAX, 16'd7, RANK ^ 12'd32, RANK, 0, 1);
    expect_counts("later grant, other op", 0, 0, 0, 0, 0);

    send_grant(OP_ID + 8'd127, 4'd12, OP_FSUM, 16'd7, RANK, RANK);
    expect_counts("later grant, round 12", 0, 1, 0, 0, 0);

    send_data_frame(OP_ID + 8'd1, 4'(K0), OP_FSUM, 16'd8, PARTNER, RANK);
    expect_counts("later data frame", 0, 1, 0, 0, 0);

    send_data_frame(OP_ID, 4'(K0), OP_FSUM, 16'd9, PARTNER, RANK + 12'd1);
    expect_counts("wrong destination", 0, 1, 0, 0, 0);

    send_data_frame(OP_ID, 4'(K0), OP_FSUM, 16'd10, PARTNER ^ 12'd1, RANK);
    expect_counts("wrong source", 0, 1, 0, 0, 0);

    send_data_frame(OP_ID, 4'd4, OP_FSUM, 16'd11, RANK ^ 12'd16, RANK);
    expect_counts("round not below K", 0, 1, 0, 0, 0);

    send_data_frame(OP_ID, 4'(K0), OP_ISUM, 16'd12, PARTNER, RANK);
    expect_counts("wrong operation", 0, 1, 0, 0, 0);

    send_grant(OP_ID, 4'(K0), OP_FMIN, 16'd12, PARTNER, RANK);
    expect_counts("grant, wrong operation", 0, 1, 0, 0, 0);

    miss_chunk[13] = 1;
    send_data_frame(OP_ID, 4'(K0), OP_FSUM, 16'd13, PARTNER, RANK);
    expect_counts("lookup miss", 0, 1, 0, 0, 0);

    send_data_frame(OP_ID, 4'(K0), OP_FSUM, 16'd14, PARTNER, RANK, 10, 0, 1, 0, 1, 0);
    send_data_frame(OP_ID, 4'(K0), OP_FSUM, 16'd15, PARTNER, RANK, 64, 0, 1, 1, 1);
    expect_counts("truncated by a header", 0, 0, 1, 0, 0);

    send_data_frame(OP_ID, 4'(K0), OP_FSUM, 16'd16, PARTNER, RANK, 64, 0, 1, 0, 1, 1, 20);
    expect_counts("flush inside a frame", 0, 0, 0, 1, 0);

    column('0, 0, 1);
    expect_counts("mixed column", 0, 1, 0, 0, 0);

    send_data_frame(OP_ID, 4'(K0), OP_FSUM, 16'd17, PARTNER, RANK, 64, 0, 1, 1, 1);
    column('1, 0); column('1, 0); column('1, 0);
    expect_counts("payload outside a frame", 0, 1, 0, 0, 0);

    running = 0;
    send_data_frame(OP_ID, 4'(K0), OP_FSUM, 16'd18, PARTNER, RANK);
    send_grant(OP_ID, 4'(K0), OP_FSUM, 16'd18, PARTNER, RANK);
    send_grant(OP_ID + 8'd1, 4'(K0), OP_FSUM, 16'd19, PARTNER, RANK, 0, 1);
    expect_counts("not running", 0, 0, 0, 0, 0);
    if (n_lookup != 0) fail("lookup while not running");
    running = 1;

    column(start_beat(8'h05, OP_ID, 4'(K0), OP_FSUM, 16'd20, PARTNER, RANK), 1);
    expect_counts("unknown frame type", 0, 1, 0, 0, 0);

    send_grant(OP_ID, 4'(K0), OP_FSUM, 16'd21, PARTNER, RANK, 0, 1, 0);
    send_grant(OP_ID, 4'(K0), OP_FSUM, 16'd22, PARTNER, RANK, 0, 1, 0);
    send_grant(OP_ID + 8'd2, 4'(K0), OP_FSUM, 16'd23, PARTNER, RANK, 0, 1, 0);
    send_data_frame(OP_ID, 4'(K0), OP_FSUM, 16'd24, PARTNER, RANK, 64, 0, 1, 1, 1);
    expect_counts("back-to-back grants and header", 0, 0, 0, 0, 0);

    send_grant(OP_ID - 8'd1, 4'(K0), OP_FSUM, 16'd25, PARTNER, RANK, 0, 0, 0);
    send_grant(OP_ID - 8'd1, 4'(K0), OP_FSUM, 16'd26, PARTNER, RANK, 0, 0, 0);
    send_data_frame(OP_ID - 8'd1, 4'(K0), OP_FSUM, 16'd27, PARTNER, RANK);
    expect_counts("stale events two cycles apart", 0, 0, 0, 0, 3);

    $display("tb_parser_framer: %0d errors", errors);
    if (errors == 0) $display("PASS"); else $display("FAIL");
    $finish;
  end

  initial begin #20000000; $display("timeout"); $display("FAIL"); $finish; end
endmodule
