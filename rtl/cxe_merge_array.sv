// Merge lanes over one 256-bit beat, with the valid and tag carried alongside.
module cxe_merge_array #(
  parameter int MERGE_LANES = 8,
  parameter int TAG_BITS = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic                in_valid,
  input  logic [1:0]          in_operation,
  input  logic                in_bypass,
  input  logic [255:0]        in_a,
  input  logic [255:0]        in_b,
  input  logic [TAG_BITS-1:0] in_tag,
  output logic                out_valid,
  output logic [255:0]        out_data,
  output logic [255:0]        out_copy,
  output logic [TAG_BITS-1:0] out_tag
);

  // Counts below 8 take a beat in two halves on four lanes, since extra lanes would not
  // shorten the beat.
  localparam bit HALVES = (MERGE_LANES < 8);
  localparam int LANE_COUNT = HALVES ? 4 : 8;
  localparam int LANE_WIDTH = 32 * LANE_COUNT;
  localparam int MERGE_LATENCY = HALVES ? 5 : 4;

  // VALID AND TAG PIPELINE
  logic [MERGE_LATENCY:0] valid_stage;
  logic [TAG_BITS-1:0]    tag_stage [MERGE_LATENCY+1];

  assign valid_stage[0] = in_valid;
  assign tag_stage[0] = in_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage[MERGE_LATENCY:1] <= '0;
      for (int s = 1; s <= MERGE_LATENCY; s++) begin
        tag_stage[s] <= '0;
      end
    end else begin
      valid_stage[MERGE_LATENCY:1] <= valid_stage[MERGE_LATENCY-1:0];
      for (int s = 1; s <= MERGE_LATENCY; s++) begin
        tag_stage[s] <= tag_stage[s-1];
      end
    end
  end

  assign out_valid = valid_stage[MERGE_LATENCY];
  assign out_tag = tag_stage[MERGE_LATENCY];

  // LANE INPUTS
  logic [3:0]            stage_enable;
  logic [3:0]            stage_clk;
  logic [1:0]            lane_operation;
  logic                  lane_bypass;
  logic [LANE_WIDTH-1:0] lane_a;
  logic [LANE_WIDTH-1:0] lane_b;
  logic [LANE_WIDTH-1:0] lane_out;
  logic [LANE_WIDTH-1:0] lane_copy;

  if (HALVES) begin : g_halves
    logic         hold_clk;
    logic         low_clk;
    logic [127:0] hold_a;
    logic [127:0] hold_b;
    logic [1:0]   hold_operation;
    logic         hold_bypass;
    logic [127:0] low_result;
    logic [127:0] low_copy;
    logic         second_half;

    // The high half waits one cycle in the hold registers.
    cxe_clock_gate hold_gate (
      .clk         (clk),
      .enable      (in_valid),
      .test_enable (test_enable),
      .gclk        (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_a <= in_a[255:128];
      hold_b <= in_b[255:128];
      hold_operation <= in_operation;
      hold_bypass <= in_bypass;
    end

    assign second_half = valid_stage[1];
    assign lane_a = second_half ? hold_a : in_a[127:0];
    assign lane_b = second_half ? hold_b : in_b[127:0];
    assign lane_operation = second_half ? hold_operation : in_operation;
    assign lane_bypass = second_half ? hold_bypass : in_bypass;

    for (genvar s = 0; s < 4; s++) begin : g_enable
      assign stage_enable[s] = valid_stage[s] | valid_stage[s+1];
    end

    // The low half of the result waits one cycle for the high half.
    cxe_clock_gate low_gate (
      .clk         (clk),
      .enable      (valid_stage[4]),
      .test_enable (test_enable),
      .gclk        (low_clk)
    );

    always_ff @(posedge low_clk) begin
      low_result <= lane_out;
      low_copy <= lane_copy;
    end

    assign out_data = {lane_out, low_result};
    assign out_copy = {lane_copy, low_copy};
  end else begin : g_full
    assign lane_a = in_a;
    assign lane_b = in_b;
    assign lane_operation = in_operation;
    assign lane_bypass = in_bypass;
    assign stage_enable = valid_stage[3:0];
    assign out_data = lane_out;
    assign out_copy = lane_copy;
  end

  // STAGE CLOCK GATES
  for (genvar s = 0; s < 4; s++) begin : g_stage_gate
    cxe_clock_gate gate (
      .clk         (clk),
      .enable      (stage_enable[s]),
      .test_enable (test_enable),
      .gclk        (stage_clk[s])
    );
  end

  // LANES
  for (genvar i = 0; i < LANE_COUNT; i++) begin : g_lane
    cxe_merge_lane lane (
      .stage_clk    (stage_clk),
      .in_operation (lane_operation),
      .in_bypass    (lane_bypass),
      .in_a         (lane_a[32*i+31:32*i]),
      .in_b         (lane_b[32*i+31:32*i]),
      .out_data     (lane_out[32*i+31:32*i]),
      .out_copy     (lane_copy[32*i+31:32*i])
    );
  end

endmodule
