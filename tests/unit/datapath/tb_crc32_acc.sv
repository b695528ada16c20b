// CRC-32 accumulator against zlib, with random gaps between beats.
module tb_crc32_acc;
  logic clk = 0, rst_n = 0;
  always #5 clk = ~clk;
  logic in_valid = 0, in_first = 0, in_grant = 0;
  logic [255:0] in_data = 0;
  logic [31:0] crc;
  cxe_crc32_acc dut (.clk, .rst_n, .in_valid, .in_first, .in_grant, .in_data, .crc);
  int errors = 0, frames = 0, beats_total = 0;
  initial begin
    int fd, g, n; logic [31:0] want; logic [255:0] b; string path;
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors file given");
    fd = $fopen(path, "r");
    repeat (3) @(posedge clk);
    rst_n = 1;
    while ($fscanf(fd, "%d %d %h\n", g, n, want) == 3) begin
      for (int i = 0; i < n; i++) begin
        void'($fscanf(fd, "%h\n", b));
        @(negedge clk);
        in_valid = 1; in_first = (i == 0); in_grant = g[0]; in_data = b;
        @(negedge clk);
        in_valid = 0; in_data = 'x; in_first = 'x; in_grant = 'x;
        while ($urandom % 3 == 0) @(negedge clk);
        beats_total++;
      end
      // CRC due two cycles after the last beat
      @(negedge clk);
      if (crc !== want) begin errors++; if (errors < 10) $display("frame %0d: crc %08x want %08x", frames, crc, want); end
      frames++;
    end
    $display("crc: %0d frames, %0d beats, %0d errors", frames, beats_total, errors);
    if (errors == 0) $display("PASS"); else $display("FAIL");
    $finish;
  end
endmodule
