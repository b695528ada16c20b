// Host write channel: result buffer, chunk order and the port skid buffer.
module cxe_host_write
  import cxe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic                  running,
  input  logic                  test_enable,

  // RESULT BEATS
  input  logic                  push,
  input  logic                  push_last,
  input  logic [BEAT_BITS-1:0]  push_data,
  output logic                  credit_return,

  // CHUNK ORDER
  input  logic                  chunk_open,
  input  logic [CHUNK_BITS-1:0] chunk_index,
  input  logic [3:0]            chunk_record,
  output logic                  chunk_queue_free,

  // PORT
  output logic                  dma_wr_valid,
  input  logic                  dma_wr_ready,
  output logic [BEAT_BITS-1:0]  dma_wr_data,
  output logic                  dma_wr_last,
  output logic [CHUNK_BITS-1:0] dma_wr_chunk,

  output logic                  retire_valid,
  output logic [3:0]            retire_record
);

  // RESULT BUFFER
  logic [3:0]                           write_pointer;
  logic [3:0]                           read_pointer;
  logic [4:0]                           count;
  logic [HOST_BUFFER-1:0]               entry_last;
  logic [HOST_BUFFER-1:0][BEAT_BITS-1:0] entry_data;
  logic                                 pop;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count <= count + 5'(push) - 5'(pop);
    end
  end

  for (genvar e = 0; e < HOST_BUFFER; e++) begin : g_entry
    logic entry_clk;

    cxe_clock_gate entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 4'(e)),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    logic [BEAT_BITS-1:0] stored_data;
    logic                 stored_last;

    always_ff @(posedge entry_clk) begin
      stored_data <= push_data;
      stored_last <= push_last;
    end

    assign entry_data[e] = stored_data;
    assign entry_last[e] = stored_last;
  end

  assign credit_return = pop;

  // CHUNK QUEUE
  // At most two chunks have beats between issue and the port, because credits cover
  // sixteen beats of a 64-beat chunk.
  logic [1:0]                  chunk_valid;
  logic [1:0][CHUNK_BITS-1:0]  queued_chunk;
  logic [1:0][3:0]             queued_record;
  logic                        chunk_pop;

  assign chunk_queue_free = !chunk_valid[1];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      chunk_valid <= '0;
    end else begin
      case ({chunk_open, chunk_pop})
        2'b10: chunk_valid <= chunk_valid[0] ? 2'b11 : 2'b01;
        2'b01: chunk_valid <= {1'b0, chunk_valid[1]};
        default: chunk_valid <= chunk_valid;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_pop) begin
      queued_chunk[0] <= queued_chunk[1];
      queued_record[0] <= queued_record[1];
    end
    if (chunk_open) begin
      if (chunk_pop ? chunk_valid[1] : chunk_valid[0]) begin
        queued_chunk[1] <= chunk_index;
        queued_record[1] <= chunk_record;
      end else begin
        queued_chunk[0] <= chunk_index;
        queued_record[0] <= chunk_record;
      end
    end
  end

  // PORT SKID BUFFER
  // The buffer only feeds the skid register while it is empty, so the buffer side never
  // sees dma_wr_ready. After an error only the beat already on the port is delivered.
  // dma_wr_ready arrives late in the cycle, so it reaches only flop enables and never a
  // clock gate: the skid register takes every popped beat, and the port register holds its
  // beat through a plain enable.
  logic                  skid_valid;
  logic [BEAT_BITS-1:0]  skid_data;
  logic                  skid_last;
  logic [CHUNK_BITS-1:0] skid_chunk;
  logic [3:0]            skid_record;
  logic [3:0]            port_record;
  logic                  port_free;
  logic                  next_valid;
  logic                  port_load;
  logic                  head_last;

  assign head_last = entry_last[read_pointer];
  assign pop = (count != 5'd0) & running & !skid_valid;
  assign chunk_pop = pop & head_last;
  assign port_free = !dma_wr_valid | dma_wr_ready;
  assign next_valid = running & (skid_valid | pop);
  assign port_load = port_free & next_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dma_wr_valid <= 1'b0;
    end else if (port_free) begin
      dma_wr_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      skid_valid <= 1'b0;
    end else if (pop) begin
      skid_valid <= !port_free;
    end else if (port_free) begin
      skid_valid <= 1'b0;
    end
  end

  logic skid_clk;

  cxe_clock_gate skid_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (test_enable),
    .gclk        (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= entry_data[read_pointer];
    skid_last <= head_last;
    skid_chunk <= queued_chunk[0];
    skid_record <= queued_record[0];
  end

  // The port register's input is chosen from registers alone, ahead of the enable.
  logic [BEAT_BITS-1:0]  next_data;
  logic [CHUNK_BITS-1:0] next_chunk;
  logic [3:0]            next_record;
  logic                  next_last;

  assign next_data = skid_valid ? skid_data : entry_data[read_pointer];
  assign next_chunk = skid_valid ? skid_chunk : queued_chunk[0];
  assign next_record = skid_valid ? skid_record : queued_record[0];
  assign next_last = skid_valid ? skid_last : head_last;

  always_ff @(posedge clk) begin
    if (port_load) begin
      dma_wr_data <= next_data;
      dma_wr_chunk <= next_chunk;
      port_record <= next_record;
    end
  end

  // The last flag is a control output, so it resets.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dma_wr_last <= 1'b0;
    end else if (port_load) begin
      dma_wr_last <= next_last;
    end
  end

  // A beat left on the port by a stopped operation still leaves after the next start, but
  // it no longer retires a chunk.
  logic port_current;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      port_current <= 1'b0;
    end else if (port_free) begin
      port_current <= port_load;
    end
  end

  // Retirement is counted one cycle after the port, to keep dma_wr_ready off the counters.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= dma_wr_valid & dma_wr_ready & dma_wr_last & port_current;
    end
  end

  always_ff @(posedge clk) begin
    retire_record <= port_record;
  end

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

  buffer_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    !(push && count == 5'(HOST_BUFFER) && !pop));
  chunk_queue_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    !(chunk_open && chunk_valid[1] && !chunk_pop));
`endif

endmodule
