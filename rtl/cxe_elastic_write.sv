// Lane-side end of one elastic buffer: write pointer, block kinds and flush acknowledge.
module cxe_elastic_write
  import cxe_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                in_valid,
  input  logic [63:0]                         in_data,
  input  block_kind_t                         in_kind,
  input  logic [GRAY_BITS-1:0]                read_gray,      // core domain
  input  logic                                flush_request,  // core domain
  output logic                                ram_we,
  output logic [5:0]                          ram_waddr,
  output logic [63:0]                         ram_wdata,
  output block_kind_t [ELASTIC_DEPTH-1:0]     kinds,
  output logic [GRAY_BITS-1:0]                write_gray,
  output logic                                flush_ack,
  output logic                                overflow
);

  // SYNCHRONIZERS
  logic [GRAY_BITS-1:0] read_gray_sync;
  logic                 request_sync;

  for (genvar i = 0; i < GRAY_BITS; i++) begin : g_read_gray
    cxe_sync_bit u_sync (
      .clk (clk),
      .d   (read_gray[i]),
      .q   (read_gray_sync[i])
    );
  end

  cxe_sync_bit u_request_sync (
    .clk (clk),
    .d   (flush_request),
    .q   (request_sync)
  );

  // FULL CHECK
  logic [GRAY_BITS-1:0] write_pointer;
  logic [GRAY_BITS-1:0] write_pointer_gray;
  logic                 full;

  assign write_pointer_gray = write_pointer ^ (write_pointer >> 1);
  assign full = write_pointer_gray == {~read_gray_sync[6:5], read_gray_sync[4:0]};

  // FLUSH HANDSHAKE
  // After a reset the lane side stays stopped until the core requests a flush, because the
  // core may zero its read pointer after this side has left reset. The pointer and its Gray
  // copy are zeroed together while the core is stopped, and the acknowledge follows one
  // cycle later so that the zero reaches the core before it.
  typedef enum logic [1:0] {
    WRITE_WAIT,
    WRITE_RUN,
    WRITE_ZERO,
    WRITE_ACK
  } write_state_t;

  write_state_t state;
  logic         accept;

  assign accept = state == WRITE_RUN && !request_sync && in_valid && !overflow;
  assign ram_we = accept && !full;
  assign ram_waddr = write_pointer[5:0];
  assign ram_wdata = in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WRITE_WAIT;
      write_pointer <= '0;
      write_gray <= '0;
      flush_ack <= 1'b0;
      overflow <= 1'b0;
    end else begin
      case (state)
        WRITE_WAIT,
        WRITE_RUN: begin
          if (request_sync) begin
            state <= WRITE_ZERO;
            write_pointer <= '0;
            write_gray <= '0;
            overflow <= 1'b0;
          end else begin
            write_gray <= write_pointer_gray;
            if (ram_we) begin
              write_pointer <= write_pointer + 7'd1;
            end
            if (accept && full) begin
              overflow <= 1'b1;
            end
          end
        end
        WRITE_ZERO: begin
          state <= WRITE_ACK;
          flush_ack <= 1'b1;
        end
        default: begin
          if (!request_sync) begin
            state <= WRITE_RUN;
            flush_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // BLOCK KINDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kinds <= {ELASTIC_DEPTH{KIND_DATA}};
    end else if (ram_we) begin
      kinds[write_pointer[5:0]] <= in_kind;
    end
  end

endmodule
