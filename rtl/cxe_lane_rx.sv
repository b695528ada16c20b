// Front end of one lane: block lock, descrambling, block kinds and the buffer write side.
module cxe_lane_rx
  import cxe_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,       // lane reset
  input  logic                                core_rst_n,  // core reset seen in this domain
  input  logic [65:0]                         rx_data,
  input  logic [GRAY_BITS-1:0]                read_gray,
  input  logic                                flush_request,
  output logic                                ram_we,
  output logic [5:0]                          ram_waddr,
  output logic [63:0]                         ram_wdata,
  output block_kind_t [ELASTIC_DEPTH-1:0]     kinds,
  output logic [GRAY_BITS-1:0]                write_gray,
  output logic                                flush_ack,
  output logic                                overflow,
  output logic                                locked,
  output logic                                error_toggle
);

  // LANE INPUT REGISTER
  logic [65:0] rx_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_word <= '0;
    end else begin
      rx_word <= rx_data;
    end
  end

  // BLOCK LOCK
  logic [65:0] block;

  cxe_block_lock u_block_lock (
    .clk    (clk),
    .rst_n  (rst_n),
    .word   (rx_word),
    .block  (block),
    .locked (locked)
  );

  // DESCRAMBLER
  logic [63:0] payload;

  cxe_descrambler u_descrambler (
    .clk         (clk),
    .rst_n       (rst_n),
    .scrambled   (block[65:2]),
    .descrambled (payload)
  );

  // BLOCK KINDS
  // A block with an invalid header in lock is kept as data and counted, so that one bit
  // error costs a CRC failure and not the alignment of the lane.
  logic        is_control;
  logic        is_data;
  logic        keep;
  logic        lane_error;
  block_kind_t kind;

  assign is_control = block[1:0] == SYNC_CONTROL;
  assign is_data = block[1:0] == SYNC_DATA;

  always_comb begin
    kind = KIND_DATA;
    keep = !is_control;
    lane_error = !is_control && !is_data;
    if (is_control) begin
      case (payload[7:0])
        BLOCK_START: begin
          kind = KIND_START;
          keep = 1'b1;
        end
        BLOCK_MARKER: begin
          kind = KIND_MARKER;
          keep = 1'b1;
        end
        BLOCK_IDLE: begin
          keep = 1'b0;
        end
        default: begin
          kind = KIND_ERROR;
          keep = 1'b1;
          lane_error = 1'b1;
        end
      endcase
    end
  end

  // STORE STAGE
  logic        store_valid;
  logic [63:0] store_data;
  block_kind_t store_kind;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
      store_data <= '0;
      store_kind <= KIND_DATA;
      error_toggle <= 1'b0;
    end else begin
      store_valid <= locked && keep;
      store_data <= payload;
      store_kind <= kind;
      error_toggle <= error_toggle ^ (locked && lane_error);
    end
  end

  // ELASTIC BUFFER WRITE SIDE
  logic buffer_rst_n;

  assign buffer_rst_n = rst_n && core_rst_n;

  cxe_elastic_write u_write (
    .clk           (clk),
    .rst_n         (buffer_rst_n),
    .in_valid      (store_valid),
    .in_data       (store_data),
    .in_kind       (store_kind),
    .read_gray     (read_gray),
    .flush_request (flush_request),
    .ram_we        (ram_we),
    .ram_waddr     (ram_waddr),
    .ram_wdata     (ram_wdata),
    .kinds         (kinds),
    .write_gray    (write_gray),
    .flush_ack     (flush_ack),
    .overflow      (overflow)
  );

endmodule
