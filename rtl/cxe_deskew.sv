// Lane deskew on alignment markers, lane merge into columns and the lane flush control.
module cxe_deskew
  import cxe_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [LANES-1:0]              lane_rst_n,    // lane resets seen in this domain
  input  logic [LANES-1:0]              head_valid,
  input  logic [LANES-1:0][63:0]        head_data,
  input  block_kind_t [LANES-1:0]       head_kind,
  input  logic [LANES-1:0]              lane_locked,
  input  logic [LANES-1:0]              lock_lost,
  input  logic [LANES-1:0]              overflowed,
  input  logic [LANES-1:0]              lane_error,
  input  logic                          col_hold,      // parser queue nearly full
  output logic [LANES-1:0]              pop,
  output logic                          col_valid,
  output logic [BEAT_BITS-1:0]          col_data,
  output logic                          col_start,
  output logic                          col_mixed,
  output logic                          rx_flush,
  output logic                          aligned,
  output logic [LANES-1:0]              lane_lock,
  output logic                          lane_event
);

  localparam int MARKER_WINDOW = 48;

  // HEAD KINDS
  logic [LANES-1:0] marker;
  logic [LANES-1:0] start;
  logic [LANES-1:0] error_block;
  logic             all_valid;
  logic             all_marker;
  logic             any_marker;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      marker[lane] = head_valid[lane] && head_kind[lane] == KIND_MARKER;
      start[lane] = head_kind[lane] == KIND_START;
      error_block[lane] = head_kind[lane] == KIND_ERROR;
    end
  end

  assign all_valid = &head_valid;
  assign all_marker = &marker;
  assign any_marker = |marker;

  // FLUSH CAUSES
  logic [LANES-1:0] reset_previous;
  logic [LANES-1:0] lane_reset;
  logic             misaligned;
  logic             flush_cause;

  assign lane_reset = reset_previous & ~lane_rst_n;
  assign misaligned = aligned && all_valid && any_marker && !all_marker;
  assign flush_cause = misaligned || |lock_lost || |overflowed || |lane_reset;

  // COLUMNS
  logic take;
  logic marker_column;

  assign take = aligned && all_valid && !any_marker && !flush_cause && !col_hold;
  assign marker_column = aligned && all_marker;

  // MARKER SEARCH
  // A marker is held at its lane head for at most MARKER_WINDOW cycles. The lanes align
  // when all four are held, which puts their arrivals within that window of each other.
  logic [LANES-1:0]      expired;
  logic                  align_now;
  logic [LANES-1:0][5:0] marker_age;

  assign align_now = !aligned && all_marker && !flush_cause && !rx_flush;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      expired[lane] = marker[lane] && marker_age[lane] == 6'(MARKER_WINDOW);
      if (aligned) begin
        pop[lane] = take || marker_column;
      end else begin
        pop[lane] = align_now || expired[lane] || (head_valid[lane] && !marker[lane]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_age <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (!aligned && marker[lane] && !pop[lane]) begin
          marker_age[lane] <= marker_age[lane] + 6'd1;
        end else begin
          marker_age[lane] <= '0;
        end
      end
    end
  end

  // STATE AND FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_previous <= '0;
      aligned <= 1'b0;
      rx_flush <= 1'b0;
      lane_event <= 1'b0;
      lane_lock <= '0;
      col_valid <= 1'b0;
      col_start <= 1'b0;
      col_mixed <= 1'b0;
    end else begin
      reset_previous <= lane_rst_n;
      if (flush_cause) begin
        aligned <= 1'b0;
      end else if (align_now) begin
        aligned <= 1'b1;
      end
      rx_flush <= flush_cause;
      lane_event <= flush_cause || |lane_error;
      lane_lock <= lane_locked;
      col_valid <= take;
      col_start <= take && &start;
      col_mixed <= take && ((|start && !(&start)) || |error_block);
    end
  end

  // MERGE
  logic column_clock;

  cxe_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (take || !rst_n),
    .test_enable (scan_en),
    .gclk        (column_clock)
  );

  always_ff @(posedge column_clock) begin
    if (!rst_n) begin
      col_data <= '0;
    end else begin
      col_data <= head_data;
    end
  end

endmodule
