// Routing of merged beats to the framer, the host write channel and the write-back slot.
module cxe_result_steer
  import cxe_pkg::*;
#(
  parameter int MERGE_LANES = 8,
  parameter int TAG_BITS = 9
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // ISSUE AND MERGE LANES
  input  logic                      issue_valid,
  input  logic                      merge_in_valid,
  input  logic [TAG_BITS-1:0]       merge_in_tag,
  input  logic                      merge_out_valid,
  input  logic [TAG_BITS-1:0]       merge_out_tag,
  input  logic [1:0][SLOT_BITS-1:0] instance_slot,
  input  logic [1:0][3:0]           instance_record,
  output logic                      pipeline_empty,

  // FRAMER
  output logic                      beat_valid,
  output logic                      beat_soon,

  // HOST WRITE CHANNEL
  output logic                      host_push,
  output logic                      host_last,

  // WRITE-BACK
  output logic                      writeback_valid,
  output logic [BANKS-1:0]          writeback_bank,
  output logic [7:0]                writeback_address,
  output logic                      writeback_done,
  output logic [3:0]                writeback_done_record
);

  localparam int MERGE_LATENCY = (MERGE_LANES < 8) ? 5 : 4;
  localparam int TAG_HOST = 8;
  localparam int TAG_WRITEBACK = 7;
  localparam int TAG_INSTANCE = 6;

  // TAG SHADOW
  // The merge lanes' latency is fixed, so a copy of the tag is kept here one stage ahead
  // of the lanes' output. The write-back bank is decoded from it a cycle early.
  logic [MERGE_LATENCY-1:0] shadow_valid;
  logic [TAG_BITS-1:0]      shadow_tag [MERGE_LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_valid <= '0;
    end else begin
      shadow_valid <= {shadow_valid[MERGE_LATENCY-2:0], merge_in_valid};
    end
  end

  always_ff @(posedge clk) begin
    shadow_tag[0] <= merge_in_tag;
    for (int s = 1; s < MERGE_LATENCY; s++) begin
      shadow_tag[s] <= shadow_tag[s-1];
    end
  end

  logic                 early_valid;
  logic [TAG_BITS-1:0]  early_tag;
  logic [SLOT_BITS-1:0] early_slot;
  logic                 out_valid;
  logic [TAG_BITS-1:0]  out_tag;
  logic [5:0]           out_beat;

  assign early_valid = shadow_valid[MERGE_LATENCY-2];
  assign early_tag = shadow_tag[MERGE_LATENCY-2];
  assign early_slot = instance_slot[early_tag[TAG_INSTANCE]];
  assign out_valid = shadow_valid[MERGE_LATENCY-1];
  assign out_tag = shadow_tag[MERGE_LATENCY-1];
  assign out_beat = out_tag[5:0];

  always_ff @(posedge clk) begin
    writeback_bank <= BANKS'(1) << (early_slot[2:0] + early_tag[2:0]);
    writeback_address <= {early_slot, early_tag[5:3]};
    writeback_done_record <= instance_record[early_tag[TAG_INSTANCE]];
  end

  // The end of a write-back stream is also found a cycle early, because the scoreboard
  // decodes its record in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_done <= 1'b0;
    end else begin
      writeback_done <= early_valid & early_tag[TAG_WRITEBACK] & (early_tag[5:0] == 6'd63);
    end
  end

  // ROUTES
  assign beat_soon = early_valid & !early_tag[TAG_HOST];
  assign beat_valid = out_valid & !out_tag[TAG_HOST];
  assign host_push = out_valid & out_tag[TAG_HOST];
  assign host_last = (out_beat == 6'd63);
  assign writeback_valid = out_valid & out_tag[TAG_WRITEBACK];

  // BEATS IN FLIGHT
  logic [3:0] in_flight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 4'(issue_valid) - 4'(out_valid);
    end
  end

  assign pipeline_empty = (in_flight == 4'd0);

  // CHECKS
`ifndef SYNTHESIS
  // The checks start only after rst_n has been low for three cycles. The last two synchronizer
  // flops and the engine's reset register have no reset of their own, so from a random start
  // state rst_n can read high, or fall for up to two cycles and rise again, before every unit
  // has been cleared.
  logic [2:0] reset_history = '0;
  logic       checks_on = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[1:0], rst_n === 1'b0};
    if (&reset_history) begin
      checks_on <= 1'b1;
    end
  end

  lanes_match_shadow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    (merge_out_valid == out_valid) && (!out_valid || merge_out_tag == out_tag));
`endif

endmodule
