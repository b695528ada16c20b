// Merge array against the reference vectors, with exact latency and tag order.
module tb_merge_array;
  parameter int MERGE_LANES = 8;
  localparam int LATENCY = (MERGE_LANES < 8) ? 5 : 4;
  localparam int GAP = (MERGE_LANES < 8) ? 2 : 1;
  logic clk = 0, rst_n = 0;
  always #5 clk = ~clk;
  logic in_valid = 0, in_bypass = 0;
  logic [1:0] in_operation = 0;
  logic [255:0] in_a = 0, in_b = 0;
  logic [15:0] in_tag = 0;
  logic out_valid;
  logic [255:0] out_data;
  logic [15:0] out_tag;
  cxe_merge_array #(.MERGE_LANES(MERGE_LANES), .TAG_BITS(16)) dut (
    .clk, .rst_n, .test_enable(1'b0), .in_valid, .in_operation, .in_bypass, .in_a, .in_b,
    .in_tag, .out_valid, .out_data, .out_tag);

  // VECTORS
  logic [255:0] va [$], vb [$], ve [$];
  int vop [$], vbp [$];
  int sent_cycle [$];
  logic [255:0] expected [$];
  int cycle = 0, errors = 0, checked = 0, lanes_checked = 0, next = 0, wait_left = 0;
  bit loaded = 0;

  initial begin
    int fd, op, bp;
    logic [255:0] a, b, e;
    string path;
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors file given");
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "no vectors");
    while ($fscanf(fd, "%h %h %h %h %h\n", op, bp, a, b, e) == 5) begin
      vop.push_back(op); vbp.push_back(bp); va.push_back(a); vb.push_back(b); ve.push_back(e);
    end
    loaded = 1;
  end

  // STIMULUS AND CHECK
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 3) rst_n <= 1;
    in_valid <= 0;
    in_a <= 'x; in_b <= 'x; in_operation <= 'x; in_bypass <= 'x;
    if (rst_n && loaded && next < va.size()) begin
      if (wait_left > 0) wait_left <= wait_left - 1;
      else if ($urandom % 5 == 0) wait_left <= GAP - 1;
      else begin
        in_valid <= 1; in_operation <= 2'(vop[next]); in_bypass <= vbp[next][0];
        in_a <= va[next]; in_b <= vb[next]; in_tag <= 16'(next);
        expected.push_back(ve[next]); sent_cycle.push_back(cycle + 1);
        next <= next + 1;
        wait_left <= GAP - 1;
      end
    end
    if (rst_n && out_valid) begin
      logic [255:0] e; int c;
      e = expected.pop_front(); c = sent_cycle.pop_front();
      if (cycle - c != LATENCY) begin
        $display("latency error: tag %0d sent %0d out %0d", out_tag, c, cycle); errors++;
      end
      if (out_tag != 16'(checked)) begin $display("tag error %0d vs %0d", out_tag, checked); errors++; end
      for (int i = 0; i < 8; i++) begin
        if (out_data[32*i +: 32] !== e[32*i +: 32]) begin
          if (errors < 20) $display("beat %0d lane %0d: got %08x want %08x", checked, i, out_data[32*i +: 32], e[32*i +: 32]);
          errors++;
        end
        lanes_checked++;
      end
      checked++;
    end
    if (loaded && next == va.size() && checked == va.size()) begin
      $display("merge lanes=%0d: %0d beats, %0d elements checked, %0d errors", MERGE_LANES, checked, lanes_checked, errors);
      if (errors == 0) $display("PASS"); else $display("FAIL");
      $finish;
    end
    if (cycle > 200000) begin $display("timeout, %0d checked", checked); $display("FAIL"); $finish; end
  end
endmodule
