// Unit bench of the elastic register file's two port clock gates, on independent clocks.
module tb_elastic_ram_gating;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int DEPTH = 64;
  localparam int RANDOM_READS = 3000;
  localparam int SHIFT_READS = 400;
  localparam realtime WRITE_DRIVE = 0.060ns;
  localparam realtime READ_DRIVE = 0.050ns;
  localparam realtime WATCHDOG = 20us;

  typedef enum int {
    KIND_RESET,
    KIND_BACK_TO_BACK,
    KIND_RANDOM,
    KIND_SHIFT,
    KINDS
  } kind_t;

  // CLOCKS
  // The write clock is 1242 ps and the read clock 741 ps. Write edges fall on multiples of
  // 3 ps and read edges never do, so no read edge meets a write edge.
  logic wclk = 1'b0;
  logic rclk = 1'b0;

  always begin
    #0.621ns wclk = ~wclk;
  end

  initial begin
    #0.100ns;
    forever begin
      #0.370ns rclk = 1'b1;
      #0.371ns rclk = 1'b0;
    end
  end

  // DEVICE
  logic        test_enable = 1'b0;
  logic        we = 1'b0;
  logic [5:0]  waddr = '0;
  logic [63:0] wdata = '0;
  logic        re = 1'b0;
  logic [5:0]  raddr = '0;
  logic [63:0] rdata;

  cxe_elastic_ram dut (
    .test_enable (test_enable),
    .wclk        (wclk),
    .we          (we),
    .waddr       (waddr),
    .wdata       (wdata),
    .rclk        (rclk),
    .re          (re),
    .raddr       (raddr),
    .rdata       (rdata)
  );

  // MEMORY MODEL
  // A write enters the model at the write edge and a read takes the model at the read edge.
  logic [63:0] memory [DEPTH];
  logic        checking = 1'b0;
  kind_t       read_kind = KIND_RANDOM;
  int          reads_checked [KINDS];
  int          reads_wrong [KINDS];
  int          messages = 0;

  function automatic string kind_name(kind_t kind);
    case (kind)
      KIND_RESET:        return "after reset";
      KIND_BACK_TO_BACK: return "back-to-back";
      KIND_RANDOM:       return "random";
      default:           return "shift";
    endcase
  endfunction

  function automatic void report(string text);
    messages++;
    if (messages <= 20) begin
      $display("%0t: %s", $realtime, text);
    end
  endfunction

  always @(posedge wclk) begin
    if (we === 1'b1) begin
      memory[waddr] = wdata;
    end
  end

  // WRITE PORT MONITOR
  int   write_cycles = 0;
  int   write_rises = 0;
  int   write_enables = 0;
  int   write_wrong = 0;
  int   write_shift_cycles = 0;
  int   write_shift_wrong = 0;
  int   write_pin_rises = 0;
  logic write_expected = 1'b0;
  logic write_shifting = 1'b0;
  logic write_high = 1'b0;

  always @(posedge dut.u_ram.wclk) begin
    write_pin_rises++;
  end

  always @(posedge wclk) begin
    write_expected = dut.u_ram.wen_in | test_enable;
    write_shifting = test_enable;
    #0.100ns;
    write_high = dut.u_ram.wclk;
  end

  always @(negedge wclk) begin
    #0.100ns;
    if (checking && !write_shifting) begin
      write_cycles++;
      write_rises += write_pin_rises;
      write_enables += int'(write_expected === 1'b1);
      if (write_pin_rises != int'(write_expected === 1'b1) || write_high !== write_expected
          || dut.u_ram.wclk !== 1'b0) begin
        write_wrong++;
        report($sformatf("write clock rose %0d times, wen_in %b", write_pin_rises, write_expected));
      end
    end
    if (checking && write_shifting) begin
      write_shift_cycles++;
      if (write_pin_rises != 1 || write_high !== 1'b1 || dut.u_ram.wclk !== 1'b0) begin
        write_shift_wrong++;
        report($sformatf("write clock rose %0d times in shift", write_pin_rises));
      end
    end
    write_pin_rises = 0;
  end

  // READ PORT MONITOR
  // After a read edge rdata must give the model's word, and after any other edge it must hold.
  int          read_cycles = 0;
  int          read_rises = 0;
  int          read_enables = 0;
  int          read_wrong = 0;
  int          read_shift_cycles = 0;
  int          read_shift_wrong = 0;
  int          read_pin_rises = 0;
  int          idle_cycles = 0;
  int          hold_wrong = 0;
  logic        read_expected = 1'b0;
  logic        read_shifting = 1'b0;
  logic        read_high = 1'b0;
  logic        read_edge = 1'b0;
  kind_t       read_edge_kind = KIND_RANDOM;
  logic [63:0] read_word;
  logic [63:0] held;

  always @(posedge dut.u_ram.rclk) begin
    read_pin_rises++;
  end

  always @(posedge rclk) begin
    read_expected = dut.u_ram.ren_in | test_enable;
    read_shifting = test_enable;
    read_edge = re;
    read_edge_kind = read_kind;
    read_word = memory[raddr];
    #0.100ns;
    read_high = dut.u_ram.rclk;
  end

  always @(negedge rclk) begin
    #0.100ns;
    if (checking && !read_shifting) begin
      read_cycles++;
      read_rises += read_pin_rises;
      read_enables += int'(read_expected === 1'b1);
      if (read_pin_rises != int'(read_expected === 1'b1) || read_high !== read_expected
          || dut.u_ram.rclk !== 1'b0) begin
        read_wrong++;
        report($sformatf("read clock rose %0d times, ren_in %b", read_pin_rises, read_expected));
      end
    end
    if (checking && read_shifting) begin
      read_shift_cycles++;
      if (read_pin_rises != 1 || read_high !== 1'b1 || dut.u_ram.rclk !== 1'b0) begin
        read_shift_wrong++;
        report($sformatf("read clock rose %0d times in shift", read_pin_rises));
      end
    end
    if (checking && read_edge === 1'b1) begin
      reads_checked[read_edge_kind]++;
      if (rdata !== read_word) begin
        reads_wrong[read_edge_kind]++;
        report($sformatf("%s read gave %h, expected %h", kind_name(read_edge_kind), rdata, read_word));
      end
    end
    if (checking && read_edge !== 1'b1) begin
      idle_cycles++;
      if (rdata !== held) begin
        hold_wrong++;
        report("read data changed without a read");
      end
    end
    held = rdata;
    read_pin_rises = 0;
  end

  // PORT CYCLES
  // Enables change just after the edge, as from the registers of their own domain.
  task automatic write_cycle(logic enable, logic [5:0] address = '0);
    @(posedge wclk);
    #WRITE_DRIVE;
    we = enable;
    waddr = address;
    wdata = {$urandom, $urandom};
  endtask

  task automatic read_cycle(logic enable, logic [5:0] address = '0, kind_t kind = KIND_RANDOM);
    @(posedge rclk);
    #READ_DRIVE;
    re = enable;
    raddr = address;
    read_kind = kind;
  endtask

  task automatic random_writes(int count);
    repeat (count) begin
      write_cycle($urandom_range(0, 1), 6'($urandom));
    end
  endtask

  task automatic random_reads(int count, kind_t kind = KIND_RANDOM);
    repeat (count) begin
      read_cycle($urandom_range(0, 1), 6'($urandom), kind);
    end
  endtask

  // WATCHDOG
  initial begin
    #WATCHDOG;
    $display("watchdog: bench stopped at %0t", $realtime);
    $error("watchdog expired");
    $display("FAIL");
    $finish;
  end

  // STIMULUS
  initial begin
    int errors;

    for (int kind = 0; kind < KINDS; kind++) begin
      reads_checked[kind] = 0;
      reads_wrong[kind] = 0;
    end

    // Fill with both enables low at first, so that every gate is closed and known
    repeat (2) begin
      fork
        write_cycle(1'b0);
        read_cycle(1'b0);
      join
    end
    checking = 1'b1;
    for (int address = 0; address < DEPTH; address++) begin
      write_cycle(1'b1, 6'(address));
    end
    write_cycle(1'b0);

    // BACK-TO-BACK
    // Writes in consecutive cycles, then reads in consecutive cycles
    for (int address = 0; address < 8; address++) begin
      write_cycle(1'b1, 6'(address));
    end
    write_cycle(1'b0);
    for (int address = 0; address < 8; address++) begin
      read_cycle(1'b1, 6'(address), KIND_BACK_TO_BACK);
    end
    read_cycle(1'b0);

    // Write then read of one word, three reads in consecutive cycles, then write and read again
    for (int turn = 0; turn < 16; turn++) begin
      logic [5:0] word;

      word = 6'($urandom);
      repeat (2) read_cycle(1'b0);
      write_cycle(1'b1, word);
      write_cycle(1'b0);
      read_cycle(1'b1, word, KIND_BACK_TO_BACK);
      read_cycle(1'b1, word ^ 6'h01, KIND_BACK_TO_BACK);
      read_cycle(1'b1, word, KIND_BACK_TO_BACK);
      read_cycle(1'b0);
      write_cycle(1'b1, word);
      write_cycle(1'b0);
      read_cycle(1'b1, word, KIND_BACK_TO_BACK);
      read_cycle(1'b0);
    end

    // FIRST CYCLE AFTER RESET
    // The register file has no reset. A reset of either domain only holds that port's enable
    // low, for four cycles here, in the middle of traffic on both ports. The word written in the
    // first write cycle after the write reset is read in the first read cycle after the read
    // reset, and the read before that reset takes another word, so a lost read shows stale data.
    for (int turn = 0; turn < 8; turn++) begin
      logic [5:0] word;

      word = 6'($urandom);
      fork
        random_writes(20);
        random_reads(30);
      join
      fork
        begin
          repeat (4) write_cycle(1'b0);
          write_cycle(1'b1, word);
          write_cycle(1'b0);
        end
        random_reads(8);
      join
      fork
        begin
          read_cycle(1'b1, word ^ 6'h20);
          repeat (4) read_cycle(1'b0);
          read_cycle(1'b1, word, KIND_RESET);
          read_cycle(1'b0);
        end
        random_writes(4);
      join
      write_cycle(1'b0);
    end

    // RANDOM TRAFFIC
    fork
      random_writes(RANDOM_READS * 741 / 1242);
      random_reads(RANDOM_READS);
    join

    // SHIFT
    // test_enable changes just after a read edge, which no write edge meets.
    read_cycle(1'b0);
    test_enable = 1'b1;
    fork
      random_writes(SHIFT_READS * 741 / 1242);
      random_reads(SHIFT_READS, KIND_SHIFT);
    join
    read_cycle(1'b0);
    test_enable = 1'b0;
    fork
      random_writes(100);
      random_reads(160);
    join
    fork
      write_cycle(1'b0);
      read_cycle(1'b0);
    join
    repeat (2) read_cycle(1'b0);

    // SUMMARY
    errors = write_wrong + read_wrong + write_shift_wrong + read_shift_wrong + hold_wrong;
    for (int kind = 0; kind < KINDS; kind++) begin
      $display("reads %s: %0d checked, %0d wrong", kind_name(kind_t'(kind)), reads_checked[kind],
               reads_wrong[kind]);
      errors += reads_wrong[kind];
      if (reads_checked[kind] == 0) begin
        errors++;
      end
    end
    $display("write edges: %0d cycles, %0d rises against %0d enables, %0d wrong", write_cycles, write_rises,
             write_enables, write_wrong);
    $display("read edges: %0d cycles, %0d rises against %0d enables, %0d wrong", read_cycles, read_rises,
             read_enables, read_wrong);
    $display("shift edges: %0d write and %0d read cycles, %0d and %0d wrong", write_shift_cycles,
             read_shift_cycles, write_shift_wrong, read_shift_wrong);
    $display("held read data: %0d idle cycles, %0d changed", idle_cycles, hold_wrong);
    if (write_rises != write_enables || read_rises != read_enables || write_shift_cycles == 0
        || read_shift_cycles == 0 || idle_cycles == 0) begin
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
