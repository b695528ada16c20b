// Unit bench of the round buffer's SRAM clock gates and of the accesses they must pass.
module tb_round_buffer_gating;
  timeunit 1ns;
  timeprecision 1ps;

  import cxe_pkg::*;

  localparam int TAG_BITS = 9;
  localparam int SLICES = 4;
  localparam int RANDOM_CYCLES = 3000;
  localparam int SHIFT_CYCLES = 400;
  localparam realtime DRIVE = 0.060ns;
  localparam realtime SETTLE = 0.010ns;
  localparam realtime WATCHDOG = 20us;

  typedef enum int {
    KIND_FILL,
    KIND_RESET,
    KIND_BACK_TO_BACK,
    KIND_RANDOM,
    KIND_SHIFT,
    KINDS
  } kind_t;

  typedef struct {
    logic                 writeback;
    int                   writeback_bank;
    logic [7:0]           writeback_address;
    logic [BEAT_BITS-1:0] writeback_data;
    logic                 parser;
    logic [SLOT_BITS-1:0] parser_slot;
    logic [5:0]           parser_beat;
    logic [BEAT_BITS-1:0] parser_data;
    logic                 read;
    int                   read_a_bank;
    logic [7:0]           read_a_address;
    logic                 read_b;
    int                   read_b_bank;
    logic [7:0]           read_b_address;
    logic                 read_bypass;
    logic [TAG_BITS-1:0]  read_tag;
    logic                 host;
    int                   host_bank;
    logic [7:0]           host_address;
    logic [BEAT_BITS-1:0] host_data;
  } request_t;

  typedef struct {
    int                   bank;
    logic [7:0]           address;
    logic [BEAT_BITS-1:0] data;
  } write_t;

  typedef struct {
    logic                 valid;
    logic                 b_valid;
    logic [BEAT_BITS-1:0] a;
    logic [BEAT_BITS-1:0] b;
    logic                 bypass;
    logic [TAG_BITS-1:0]  tag;
    kind_t                kind;
  } read_t;

  // CLOCK AND DEVICE
  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 test_enable = 1'b0;
  logic                 writeback_valid = 1'b0;
  logic [BANKS-1:0]     writeback_bank = '0;
  logic [7:0]           writeback_address = '0;
  logic [BEAT_BITS-1:0] writeback_data = '0;
  logic                 parser_valid = 1'b0;
  logic [SLOT_BITS-1:0] parser_slot = '0;
  logic [5:0]           parser_beat = '0;
  logic [BEAT_BITS-1:0] parser_data = '0;
  logic [BANKS-1:0]     busy_banks;
  logic                 parser_backlog;
  logic                 col_hold;
  logic                 read_valid = 1'b0;
  logic [2:0]           read_a_bank = '0;
  logic [7:0]           read_a_address = '0;
  logic                 read_b_valid = 1'b0;
  logic [2:0]           read_b_bank = '0;
  logic [7:0]           read_b_address = '0;
  logic [BANKS-1:0]     read_banks = '0;
  logic                 read_bypass = 1'b0;
  logic [TAG_BITS-1:0]  read_tag = '0;
  logic                 host_valid = 1'b0;
  logic [2:0]           host_bank = '0;
  logic [7:0]           host_address = '0;
  logic [BEAT_BITS-1:0] host_data = '0;
  logic                 host_grant;
  logic                 merge_valid;
  logic                 merge_bypass;
  logic [BEAT_BITS-1:0] merge_a;
  logic [BEAT_BITS-1:0] merge_b;
  logic [TAG_BITS-1:0]  merge_tag;

  // Core clock of 741 ps
  always begin
    #0.370ns clk = 1'b1;
    #0.371ns clk = 1'b0;
  end

  cxe_round_buffer #(
    .TAG_BITS (TAG_BITS)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .clear             (1'b0),
    .test_enable       (test_enable),
    .writeback_valid   (writeback_valid),
    .writeback_bank    (writeback_bank),
    .writeback_address (writeback_address),
    .writeback_data    (writeback_data),
    .parser_valid      (parser_valid),
    .parser_slot       (parser_slot),
    .parser_beat       (parser_beat),
    .parser_data       (parser_data),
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
    .host_valid        (host_valid),
    .host_bank         (host_bank),
    .host_address      (host_address),
    .host_data         (host_data),
    .host_grant        (host_grant),
    .merge_valid       (merge_valid),
    .merge_bypass      (merge_bypass),
    .merge_a           (merge_a),
    .merge_b           (merge_b),
    .merge_tag         (merge_tag)
  );

  // MEMORY MODEL
  // A write is entered when it is issued, because each bank serves its accesses in issue order.
  logic [BEAT_BITS-1:0] memory [BANKS][BANK_WORDS];
  write_t               queue [$];
  read_t                pipeline [3];
  int                   cycle = 0;
  logic                 checking = 1'b0;
  int                   reads_checked [KINDS];
  int                   reads_wrong [KINDS];
  int                   merge_valid_wrong = 0;
  int                   grant_wrong = 0;
  int                   busy_wrong = 0;
  int                   messages = 0;
  logic [BANKS-1:0]     access_issued = '0;
  logic [BANKS-1:0]     read_issued = '0;

  function automatic string kind_name(kind_t kind);
    case (kind)
      KIND_FILL:         return "fill";
      KIND_RESET:        return "after reset";
      KIND_BACK_TO_BACK: return "back-to-back";
      KIND_RANDOM:       return "random";
      default:           return "shift";
    endcase
  endfunction

  function automatic void report(string text);
    messages++;
    if (messages <= 20) begin
      $display("cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic logic [BEAT_BITS-1:0] random_beat();
    logic [BEAT_BITS-1:0] beat;
    for (int word = 0; word < BEAT_BITS / 32; word++) begin
      beat[32*word+:32] = $urandom;
    end
    return beat;
  endfunction

  // Half of the random addresses fall in eight words, so that one word is often reused.
  function automatic logic [7:0] random_address();
    if ($urandom_range(0, 1) == 0) begin
      return 8'($urandom_range(0, 7));
    end
    return 8'($urandom_range(0, BANK_WORDS - 1));
  endfunction

  function automatic int parser_bank(logic [SLOT_BITS-1:0] slot, logic [5:0] beat);
    return int'(3'(slot[2:0] + beat[2:0]));
  endfunction

  function automatic logic [7:0] parser_address(logic [SLOT_BITS-1:0] slot, logic [5:0] beat);
    return {slot, beat[5:3]};
  endfunction

  function automatic logic queued(int bank, logic [7:0] address);
    foreach (queue[index]) begin
      if (queue[index].bank == bank && queue[index].address == address) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // REQUESTS
  function automatic request_t idle();
    request_t request;
    request.writeback = 1'b0;
    request.writeback_bank = 0;
    request.writeback_address = '0;
    request.writeback_data = '0;
    request.parser = 1'b0;
    request.parser_slot = '0;
    request.parser_beat = '0;
    request.parser_data = '0;
    request.read = 1'b0;
    request.read_a_bank = 0;
    request.read_a_address = '0;
    request.read_b = 1'b0;
    request.read_b_bank = 0;
    request.read_b_address = '0;
    request.read_bypass = 1'b0;
    request.read_tag = '0;
    request.host = 1'b0;
    request.host_bank = 0;
    request.host_address = '0;
    request.host_data = '0;
    return request;
  endfunction

  function automatic void add_host(ref request_t request, input int bank, input logic [7:0] address);
    request.host = 1'b1;
    request.host_bank = bank;
    request.host_address = address;
    request.host_data = random_beat();
  endfunction

  function automatic void add_writeback(ref request_t request, input int bank, input logic [7:0] address);
    request.writeback = 1'b1;
    request.writeback_bank = bank;
    request.writeback_address = address;
    request.writeback_data = random_beat();
  endfunction

  function automatic void add_read(ref request_t request, input int bank, input logic [7:0] address);
    request.read = 1'b1;
    request.read_a_bank = bank;
    request.read_a_address = address;
    request.read_bypass = 1'($urandom);
    request.read_tag = TAG_BITS'($urandom);
  endfunction

  function automatic void add_read_b(ref request_t request, input int bank, input logic [7:0] address);
    request.read_b = 1'b1;
    request.read_b_bank = bank;
    request.read_b_address = address;
  endfunction

  function automatic void add_parser(ref request_t request, input int bank, input logic [7:0] address);
    request.parser = 1'b1;
    request.parser_slot = address[7:3];
    request.parser_beat = {address[2:0], 3'(bank - int'(address[5:3]))};
    request.parser_data = random_beat();
  endfunction

  // Reads avoid the banks taken by write-back and the parser queue, as the stream issue does,
  // and never read a word that still waits in the queue.
  function automatic request_t random_request(logic parser_allowed, logic writeback_allowed);
    request_t         request;
    logic [BANKS-1:0] busy;
    logic             pop;
    int               bank;
    logic [7:0]       address;

    request = idle();
    if (writeback_allowed && $urandom_range(0, 9) < 3) begin
      add_writeback(request, $urandom_range(0, BANKS - 1), random_address());
    end
    busy = request.writeback ? BANKS'(1) << request.writeback_bank : '0;
    pop = queue.size() > 0 && !busy[queue[0].bank];
    if (pop) begin
      busy[queue[0].bank] = 1'b1;
    end

    if (parser_allowed && $urandom_range(0, 3) == 0 && (queue.size() < 4 || pop)) begin
      request.parser = 1'b1;
      request.parser_slot = SLOT_BITS'($urandom);
      request.parser_beat = 6'($urandom);
      request.parser_data = random_beat();
    end

    if ($urandom_range(0, 1) == 0) begin
      for (int attempt = 0; attempt < 8 && !request.read; attempt++) begin
        bank = $urandom_range(0, BANKS - 1);
        address = random_address();
        if (!busy[bank] && !queued(bank, address)) begin
          add_read(request, bank, address);
        end
      end
      for (int attempt = 0; attempt < 8 && request.read && !request.read_b && $urandom_range(0, 1) == 0;
           attempt++) begin
        bank = $urandom_range(0, BANKS - 1);
        address = random_address();
        if (!busy[bank] && bank != request.read_a_bank && !queued(bank, address)) begin
          add_read_b(request, bank, address);
        end
      end
    end

    if ($urandom_range(0, 9) < 4) begin
      add_host(request, $urandom_range(0, BANKS - 1), random_address());
    end
    return request;
  endfunction

  // MERGE OUTPUT CHECK
  task automatic check_merge();
    read_t expected;
    logic  wrong;

    expected = pipeline[2];
    if (merge_valid !== expected.valid) begin
      merge_valid_wrong++;
      report($sformatf("merge_valid %b, expected %b", merge_valid, expected.valid));
    end
    if (expected.valid && merge_valid === 1'b1) begin
      wrong = merge_a !== expected.a || merge_tag !== expected.tag || merge_bypass !== expected.bypass
              || (expected.b_valid && merge_b !== expected.b);
      reads_checked[expected.kind]++;
      if (wrong) begin
        reads_wrong[expected.kind]++;
        report($sformatf("%s read of tag %0d wrong: merge_a %h, expected %h", kind_name(expected.kind),
                         expected.tag, merge_a[63:0], expected.a[63:0]));
      end
    end
  endtask

  // ONE CYCLE
  // Inputs change just after the clock edge, as from the engine's registers. The merge
  // outputs of the read issued three cycles earlier are checked first.
  task automatic step(request_t request, kind_t kind, logic reset = 1'b0, logic shift = 1'b0);
    logic [BANKS-1:0] writeback_bits;
    logic [BANKS-1:0] read_bits;
    logic [BANKS-1:0] expected_busy;
    logic [BANKS-1:0] taken;
    logic             pop;
    logic             expected_grant;
    read_t            issued;
    write_t           entry;

    @(posedge clk);
    cycle++;
    #DRIVE;
    if (checking) begin
      check_merge();
    end

    rst_n = !reset;
    test_enable = shift;
    writeback_valid = request.writeback;
    writeback_bank = request.writeback ? BANKS'(1) << request.writeback_bank : '0;
    writeback_address = request.writeback_address;
    writeback_data = request.writeback_data;
    parser_valid = request.parser;
    parser_slot = request.parser_slot;
    parser_beat = request.parser_beat;
    parser_data = request.parser_data;
    read_valid = request.read;
    read_a_bank = 3'(request.read_a_bank);
    read_a_address = request.read_a_address;
    read_b_valid = request.read_b;
    read_b_bank = 3'(request.read_b_bank);
    read_b_address = request.read_b_address;
    read_bypass = request.read_bypass;
    read_tag = request.read_tag;
    read_bits = (request.read ? BANKS'(1) << request.read_a_bank : '0)
                | (request.read_b ? BANKS'(1) << request.read_b_bank : '0);
    read_banks = read_bits;
    host_valid = request.host;
    host_bank = 3'(request.host_bank);
    host_address = request.host_address;
    host_data = request.host_data;
    #SETTLE;

    // Arbitration
    writeback_bits = writeback_bank;
    pop = queue.size() > 0 && !writeback_bits[queue[0].bank];
    expected_busy = writeback_bits | (pop ? BANKS'(1) << queue[0].bank : '0);
    taken = expected_busy | read_bits;
    expected_grant = request.host && !taken[request.host_bank];
    if (checking && busy_banks !== expected_busy) begin
      busy_wrong++;
      report($sformatf("busy_banks %b, expected %b", busy_banks, expected_busy));
    end
    if (checking && host_grant !== expected_grant) begin
      grant_wrong++;
      report($sformatf("host_grant %b, expected %b", host_grant, expected_grant));
    end

    // Accesses that the banks take
    issued.valid = 1'b0;
    issued.b_valid = 1'b0;
    issued.kind = kind;
    issued.bypass = request.read_bypass;
    issued.tag = request.read_tag;
    access_issued = '0;
    read_issued = '0;
    if (reset) begin
      queue.delete();
      for (int stage = 0; stage < 3; stage++) begin
        pipeline[stage].valid = 1'b0;
      end
    end else begin
      access_issued = writeback_bits | (pop ? BANKS'(1) << queue[0].bank : '0) | read_bits
                      | (expected_grant ? BANKS'(1) << request.host_bank : '0);
      read_issued = read_bits;
      if (request.read) begin
        issued.valid = 1'b1;
        issued.a = memory[request.read_a_bank][request.read_a_address];
        issued.b_valid = request.read_b;
        issued.b = memory[request.read_b_bank][request.read_b_address];
      end
      if (request.writeback) begin
        memory[request.writeback_bank][request.writeback_address] = request.writeback_data;
      end
      if (pop) begin
        entry = queue.pop_front();
        memory[entry.bank][entry.address] = entry.data;
      end
      if (expected_grant) begin
        memory[request.host_bank][request.host_address] = request.host_data;
      end
      if (request.parser) begin
        entry.bank = parser_bank(request.parser_slot, request.parser_beat);
        entry.address = parser_address(request.parser_slot, request.parser_beat);
        entry.data = request.parser_data;
        queue.push_back(entry);
      end
    end
    pipeline[2] = pipeline[1];
    pipeline[1] = pipeline[0];
    pipeline[0] = issued;
  endtask

  task automatic random_steps(int count, kind_t kind);
    repeat (count) begin
      step(random_request(1'b1, 1'b1), kind);
    end
  endtask

  // Random traffic goes on through the reset, which must take none of it.
  task automatic reset_steps(int count);
    repeat (count) begin
      step(random_request(1'b1, 1'b1), KIND_RESET, 1'b1);
    end
  endtask

  // Write-back and the parser stop until the queue is empty, so that directed reads find
  // their banks free.
  task automatic drain(kind_t kind);
    while (queue.size() > 0) begin
      step(random_request(1'b0, 1'b0), kind);
    end
  endtask

  // GATE MONITORS
  // Each SRAM clock pin must rise at exactly the edges whose chip enable is high, and at every
  // edge while test_enable is high, never twice in a cycle. The counts are taken from
  // falling edge to falling edge, the enables at the rising edge, and the pin's level is read
  // in both phases so that an unknown clock is caught too. The chip enable itself is held to
  // the accesses that the bench issued, and read data must hold at every edge without a read.
  int gate_cycles = 0;
  int gate_rises = 0;
  int gate_enables = 0;
  int gate_wrong = 0;
  int enable_wrong = 0;
  int shift_edges = 0;
  int shift_wrong = 0;
  int reset_edges = 0;
  int idle_cycles = 0;
  int hold_wrong = 0;
  logic reset_sampled = 1'b0;
  logic [BANKS-1:0] access_schedule = '0;  // banks that the SRAMs serve at the next edge
  logic [BANKS-1:0] read_schedule = '0;

  // An access issued in one cycle loads the bank enable at the edge that ends it, and the
  // SRAM takes it at the edge after.
  always @(posedge clk) begin
    reset_sampled <= !rst_n;
    access_schedule <= access_issued;
    read_schedule <= read_issued;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_monitor_bank
    for (genvar s = 0; s < SLICES; s++) begin : g_monitor_slice
      wire         ram_clk = dut.g_bank[b].g_slice[s].ram.u_ram.clk;
      wire         chip_enable = dut.g_bank[b].g_slice[s].ram.u_ram.ce_in;
      wire         write_enable = dut.g_bank[b].g_slice[s].ram.u_ram.we_in;
      wire  [63:0] read_data = dut.g_bank[b].g_slice[s].ram.u_ram.rd_out;
      int          rises = 0;
      logic        expected_edge = 1'b0;
      logic        shifting = 1'b0;
      logic        access_edge = 1'b0;
      logic        read_edge = 1'b0;
      logic        in_reset = 1'b0;
      logic        high_level = 1'b0;
      logic [63:0] held;

      always @(posedge ram_clk) begin
        rises++;
      end

      always @(posedge clk) begin
        expected_edge = chip_enable | test_enable;
        shifting = test_enable;
        access_edge = access_schedule[b];
        read_edge = read_schedule[b];
        in_reset = reset_sampled;
        if (checking && (chip_enable !== access_edge || (access_edge && write_enable !== !read_edge))) begin
          enable_wrong++;
          report($sformatf("bank %0d slice %0d chip enable %b, expected %b", b, s, chip_enable, access_edge));
        end
        #0.100ns;
        high_level = ram_clk;
      end

      always @(negedge clk) begin
        #0.100ns;
        if (checking && !shifting) begin
          gate_cycles++;
          gate_rises += rises;
          gate_enables += int'(expected_edge === 1'b1);
          if (rises != int'(expected_edge === 1'b1) || high_level !== expected_edge || ram_clk !== 1'b0) begin
            gate_wrong++;
            report($sformatf("bank %0d slice %0d clock rose %0d times, enable %b", b, s, rises, expected_edge));
          end
        end
        if (checking && shifting) begin
          shift_edges++;
          if (rises != 1 || high_level !== 1'b1 || ram_clk !== 1'b0) begin
            shift_wrong++;
            report($sformatf("bank %0d slice %0d clock rose %0d times in shift", b, s, rises));
          end
        end
        if (checking && in_reset && !shifting && rises != 0) begin
          reset_edges++;
          report($sformatf("bank %0d slice %0d clocked in the second cycle of a reset", b, s));
        end
        if (checking && !read_edge) begin
          idle_cycles++;
          if (read_data !== held) begin
            hold_wrong++;
            report($sformatf("bank %0d slice %0d read data changed without a read", b, s));
          end
        end
        held = read_data;
        rises = 0;
      end
    end
  end

  // WATCHDOG
  initial begin
    #WATCHDOG;
    $display("watchdog: bench stopped at cycle %0d", cycle);
    $error("watchdog expired");
    $display("FAIL");
    $finish;
  end

  // STIMULUS
  initial begin
    request_t request;
    int       other;
    int       errors;

    for (int kind = 0; kind < KINDS; kind++) begin
      reads_checked[kind] = 0;
      reads_wrong[kind] = 0;
    end
    for (int stage = 0; stage < 3; stage++) begin
      pipeline[stage].valid = 1'b0;
    end

    // Power-up reset, after which every enable is known
    repeat (2) begin
      step(idle(), KIND_RESET, 1'b1);
    end
    checking = 1'b1;
    repeat (3) begin
      step(idle(), KIND_RESET, 1'b1);
    end

    // Fill, two writes a cycle
    for (int word = 0; word < BANK_WORDS; word++) begin
      for (int pair = 0; pair < BANKS / 2; pair++) begin
        request = idle();
        add_writeback(request, 2 * pair, 8'(word));
        add_host(request, 2 * pair + 1, 8'(word));
        step(request, KIND_FILL);
      end
    end

    // BACK-TO-BACK ON ONE BANK
    // Each group starts after two idle cycles, so its first access also opens a closed gate.
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [7:0] word_a;
      logic [7:0] word_b;

      word_a = 8'($urandom_range(128, 191));
      word_b = 8'($urandom_range(192, 255));

      // Write then read of the same word
      repeat (2) step(idle(), KIND_BACK_TO_BACK);
      request = idle();
      add_host(request, bank, word_a);
      step(request, KIND_BACK_TO_BACK);
      request = idle();
      add_read(request, bank, word_a);
      step(request, KIND_BACK_TO_BACK);

      // Read, write and read again of the same word
      repeat (2) step(idle(), KIND_BACK_TO_BACK);
      request = idle();
      add_read(request, bank, word_b);
      step(request, KIND_BACK_TO_BACK);
      request = idle();
      add_writeback(request, bank, word_b);
      step(request, KIND_BACK_TO_BACK);
      request = idle();
      add_read(request, bank, word_b);
      step(request, KIND_BACK_TO_BACK);

      // Read then read
      repeat (2) step(idle(), KIND_BACK_TO_BACK);
      request = idle();
      add_read(request, bank, word_a);
      step(request, KIND_BACK_TO_BACK);
      request = idle();
      add_read(request, bank, word_b);
      step(request, KIND_BACK_TO_BACK);

      // Writes from each source in consecutive cycles, then their reads
      repeat (2) step(idle(), KIND_BACK_TO_BACK);
      request = idle();
      add_writeback(request, bank, word_a);
      step(request, KIND_BACK_TO_BACK);
      request = idle();
      add_host(request, bank, word_b);
      step(request, KIND_BACK_TO_BACK);
      request = idle();
      add_host(request, bank, 8'(word_a + 1));
      step(request, KIND_BACK_TO_BACK);
      request = idle();
      add_read(request, bank, word_a);
      step(request, KIND_BACK_TO_BACK);
      request = idle();
      add_read(request, bank, word_b);
      step(request, KIND_BACK_TO_BACK);
      request = idle();
      add_read(request, bank, 8'(word_a + 1));
      step(request, KIND_BACK_TO_BACK);

      // Eight alternating writes and reads of one word
      for (int turn = 0; turn < 8; turn++) begin
        request = idle();
        if (turn % 2 == 0) begin
          add_host(request, bank, 8'(word_b - 1));
        end else begin
          add_read(request, bank, 8'(word_b - 1));
        end
        step(request, KIND_BACK_TO_BACK);
      end
    end

    // FIRST CYCLE AFTER RESET
    // Writes issued in the first cycle are read back in the second. Before the next reset the
    // same banks read another word, so a read in the first cycle after that reset that does
    // not reach its SRAM returns the stale word.
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [7:0] word_host;
      logic [7:0] word_writeback;
      logic [7:0] word_parser;
      int         parser_target;

      other = (bank + 5) % BANKS;
      parser_target = (bank + 2) % BANKS;
      word_host = 8'($urandom_range(16, 255));
      word_writeback = 8'($urandom_range(16, 255));
      word_parser = 8'($urandom_range(16, 255));

      random_steps($urandom_range(20, 40), KIND_RANDOM);
      reset_steps(4);
      request = idle();
      add_host(request, bank, word_host);
      add_writeback(request, other, word_writeback);
      add_parser(request, parser_target, word_parser);
      add_read(request, (bank + 3) % BANKS, word_host);
      step(request, KIND_RESET);
      request = idle();
      add_read(request, bank, word_host);
      add_read_b(request, other, word_writeback);
      step(request, KIND_RESET);
      request = idle();
      step(request, KIND_RESET);
      add_read(request, parser_target, word_parser);
      step(request, KIND_RESET);

      random_steps($urandom_range(20, 40), KIND_RANDOM);
      drain(KIND_RANDOM);
      request = idle();
      add_read(request, bank, word_host ^ 8'h01);
      add_read_b(request, other, word_writeback ^ 8'h01);
      step(request, KIND_RANDOM);
      reset_steps(4);
      request = idle();
      add_read(request, bank, word_host);
      add_read_b(request, other, word_writeback);
      add_host(request, (bank + 1) % BANKS, word_host);
      add_writeback(request, (bank + 2) % BANKS, word_writeback);
      step(request, KIND_RESET);
    end

    // RANDOM TRAFFIC
    // A short reset now and then is followed at once by more random traffic.
    for (int count = 0; count < RANDOM_CYCLES; count++) begin
      if ($urandom_range(0, 299) == 0) begin
        reset_steps($urandom_range(4, 6));
      end
      step(random_request(1'b1, 1'b1), KIND_RANDOM);
    end

    // SHIFT
    // The write queue's entries load on every edge in shift, so the parser stays idle.
    drain(KIND_RANDOM);
    for (int count = 0; count < SHIFT_CYCLES; count++) begin
      step(random_request(1'b0, 1'b1), KIND_SHIFT, 1'b0, 1'b1);
    end
    random_steps(200, KIND_RANDOM);
    repeat (4) step(idle(), KIND_RANDOM);

    // SUMMARY
    errors = merge_valid_wrong + grant_wrong + busy_wrong + enable_wrong + gate_wrong + shift_wrong + reset_edges
             + hold_wrong;
    for (int kind = KIND_RESET; kind < KINDS; kind++) begin
      $display("reads %s: %0d checked, %0d wrong", kind_name(kind_t'(kind)), reads_checked[kind],
               reads_wrong[kind]);
      errors += reads_wrong[kind];
      if (reads_checked[kind] == 0) begin
        errors++;
      end
    end
    $display("merge_valid: %0d wrong; host_grant: %0d wrong; busy_banks: %0d wrong", merge_valid_wrong,
             grant_wrong, busy_wrong);
    $display("chip enables: %0d wrong against the issued accesses", enable_wrong);
    $display("gated edges: %0d SRAM cycles, %0d rises against %0d enables, %0d wrong", gate_cycles,
             gate_rises, gate_enables, gate_wrong);
    $display("shift edges: %0d SRAM cycles, %0d wrong", shift_edges, shift_wrong);
    $display("reset edges: %0d in the second cycle of a reset or later", reset_edges);
    $display("held read data: %0d idle SRAM cycles, %0d changed", idle_cycles, hold_wrong);
    if (gate_rises != gate_enables || shift_edges == 0 || idle_cycles == 0) begin
      errors++;
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $error("%0d errors", errors);
      $display("FAIL");
    end
    $finish;
  end

endmodule
