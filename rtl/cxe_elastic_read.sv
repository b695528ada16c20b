// Core-side end of one elastic buffer: read pointer, head of the lane and flush request.
module cxe_elastic_read
  import cxe_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,          // core or lane reset
  input  logic                                scan_en,
  input  logic [GRAY_BITS-1:0]                write_gray,     // lane domain
  input  logic                                flush_ack,      // lane domain
  input  logic                                overflow,       // lane domain
  input  logic                                locked,         // lane domain
  input  logic                                error_toggle,   // lane domain
  input  block_kind_t [ELASTIC_DEPTH-1:0]     kinds,          // held by the write pointer
  output logic                                ram_re,
  output logic [5:0]                          ram_raddr,
  input  logic [63:0]                         ram_rdata,
  output logic [GRAY_BITS-1:0]                read_gray,
  output logic                                flush_request,
  input  logic                                flush,
  input  logic                                pop,
  output logic                                head_valid,
  output logic [63:0]                         head_data,
  output block_kind_t                         head_kind,
  output logic                                lane_locked,
  output logic                                lock_lost,
  output logic                                overflowed,
  output logic                                lane_error
);

  // SYNCHRONIZERS
  logic [GRAY_BITS-1:0] write_gray_sync;
  logic                 ack_sync;
  logic                 overflow_sync;
  logic                 error_sync;

  for (genvar i = 0; i < GRAY_BITS; i++) begin : g_write_gray
    cxe_sync_bit u_sync (
      .clk (clk),
      .d   (write_gray[i]),
      .q   (write_gray_sync[i])
    );
  end

  cxe_sync_bit u_ack_sync (
    .clk (clk),
    .d   (flush_ack),
    .q   (ack_sync)
  );

  cxe_sync_bit u_overflow_sync (
    .clk (clk),
    .d   (overflow),
    .q   (overflow_sync)
  );

  cxe_sync_bit u_lock_sync (
    .clk (clk),
    .d   (locked),
    .q   (lane_locked)
  );

  cxe_sync_bit u_error_sync (
    .clk (clk),
    .d   (error_toggle),
    .q   (error_sync)
  );

  // LANE EVENTS
  logic lock_previous;
  logic error_previous;
  logic running;

  assign lock_lost = running && lock_previous && !lane_locked;
  assign overflowed = running && overflow_sync;
  assign lane_error = running && (error_sync ^ error_previous);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_previous <= 1'b0;
      error_previous <= 1'b0;
    end else begin
      lock_previous <= lane_locked;
      error_previous <= error_sync;
    end
  end

  // FLUSH HANDSHAKE
  // After a reset the request waits for the acknowledge to fall, because the lane side may
  // still hold the acknowledge of a flush that the reset cut short. The read pointer is
  // zeroed only once the lane side has stopped, and held for two cycles before the request
  // falls so that the lane side sees the zero first.
  typedef enum logic [2:0] {
    READ_IDLE,
    READ_REQUEST,
    READ_ZERO,
    READ_RELEASE,
    READ_RUN
  } read_state_t;

  read_state_t          state;
  logic                 zero_held;
  logic [GRAY_BITS-1:0] read_pointer;
  logic [GRAY_BITS-1:0] next_pointer;
  logic                 stop;

  assign running = state == READ_RUN;
  assign stop = flush || overflow_sync || lock_lost;
  assign next_pointer = read_pointer + 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= READ_IDLE;
      zero_held <= 1'b0;
      flush_request <= 1'b0;
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      case (state)
        READ_IDLE: begin
          if (!ack_sync) begin
            state <= READ_REQUEST;
            flush_request <= 1'b1;
          end
        end
        READ_REQUEST: begin
          if (ack_sync) begin
            state <= READ_ZERO;
            zero_held <= 1'b0;
            read_pointer <= '0;
            read_gray <= '0;
          end
        end
        READ_ZERO: begin
          zero_held <= 1'b1;
          if (zero_held) begin
            state <= READ_RELEASE;
            flush_request <= 1'b0;
          end
        end
        READ_RELEASE: begin
          if (!ack_sync) begin
            state <= READ_RUN;
          end
        end
        default: begin
          if (stop) begin
            state <= READ_IDLE;
          end else if (ram_re) begin
            read_pointer <= next_pointer;
            read_gray <= next_pointer ^ (next_pointer >> 1);
          end
        end
      endcase
    end
  end

  // READ ISSUE
  // The head and a skid register take one block a cycle with the memory's one-cycle read.
  // A read is issued only when the block can land, counting the head popped this cycle.
  logic        pending;
  block_kind_t pending_kind;
  logic        skid_valid;
  logic [63:0] skid_data;
  block_kind_t skid_kind;
  logic        available;
  logic        two_held;
  logic        keep_head;
  logic        head_load;
  logic        skid_load;

  assign available = write_gray_sync != read_gray;
  assign two_held = (head_valid && skid_valid) || (head_valid && pending) || (skid_valid && pending);
  assign ram_re = running && !stop && available && (!two_held || pop);
  assign ram_raddr = read_pointer[5:0];
  assign keep_head = head_valid && !pop;
  assign head_load = !keep_head && (skid_valid || pending);
  assign skid_load = pending && (keep_head ^ skid_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_kind <= KIND_DATA;
      head_valid <= 1'b0;
      head_kind <= KIND_DATA;
      skid_valid <= 1'b0;
      skid_kind <= KIND_DATA;
    end else if (!running || stop) begin
      pending <= 1'b0;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      pending <= ram_re;
      if (ram_re) begin
        pending_kind <= kinds[read_pointer[5:0]];
      end
      head_valid <= keep_head || skid_valid || pending;
      if (head_load) begin
        head_kind <= skid_valid ? skid_kind : pending_kind;
      end
      skid_valid <= skid_load || (keep_head && skid_valid);
      if (skid_load) begin
        skid_kind <= pending_kind;
      end
    end
  end

  // HEAD AND SKID DATA
  logic head_clock;
  logic skid_clock;

  cxe_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load || !rst_n),
    .test_enable (scan_en),
    .gclk        (head_clock)
  );

  cxe_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load || !rst_n),
    .test_enable (scan_en),
    .gclk        (skid_clock)
  );

  always_ff @(posedge head_clock) begin
    if (!rst_n) begin
      head_data <= '0;
    end else begin
      head_data <= skid_valid ? skid_data : ram_rdata;
    end
  end

  always_ff @(posedge skid_clock) begin
    if (!rst_n) begin
      skid_data <= '0;
    end else begin
      skid_data <= ram_rdata;
    end
  end

endmodule
