// Saturating event counters of the status registers, cleared only by reset.
module cxe_event_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        crc_event,
  input  logic [2:0]  unexpected_events,
  input  logic        stale_event,
  input  logic        lane_event,
  output logic [15:0] crc_count,
  output logic [15:0] unexpected_count,
  output logic [15:0] stale_count,
  output logic [15:0] lane_count
);

  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [1:0] step);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'(step);
    saturating_add = sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  logic [1:0] unexpected_step;

  assign unexpected_step = 2'(unexpected_events[0]) + 2'(unexpected_events[1]) + 2'(unexpected_events[2]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_count <= '0;
      unexpected_count <= '0;
      stale_count <= '0;
      lane_count <= '0;
    end else begin
      crc_count <= saturating_add(crc_count, 2'(crc_event));
      unexpected_count <= saturating_add(unexpected_count, unexpected_step);
      stale_count <= saturating_add(stale_count, 2'(stale_event));
      lane_count <= saturating_add(lane_count, 2'(lane_event));
    end
  end

endmodule
