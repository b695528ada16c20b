// Host read channel: port skid buffer, window hold-off, chunk framing and writes of P_0.
module cxe_host_read
  import cxe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic                  running,
  input  logic                  test_enable,
  input  logic [CHUNK_BITS-1:0] chunks,
  input  logic [CHUNK_BITS-1:0] oldest_chunk,

  // PORT
  input  logic                  dma_rd_valid,
  output logic                  dma_rd_ready,
  input  logic [BEAT_BITS-1:0]  dma_rd_data,
  input  logic                  dma_rd_last,

  // ADMISSION
  output logic                  admit_request,
  input  logic                  admit_done,
  input  logic [3:0]            admit_record,
  input  logic [SLOT_BITS-1:0]  admit_slot,
  output logic                  local_complete,
  output logic [3:0]            local_complete_record,

  // BANK WRITES
  output logic                  write_valid,
  output logic [2:0]            write_bank,
  output logic [7:0]            write_address,
  output logic [BEAT_BITS-1:0]  write_data,
  input  logic                  write_grant,

  output logic                  framing_error
);

  localparam int DEPTH = 4;

  // PORT REGISTER
  // The port's inputs are registered before any decision, because dma_rd_valid arrives late
  // in the cycle and a clock gate's enable is due before the registers' clock edge.
  logic                 port_accept;
  logic                 accepted;
  logic [BEAT_BITS-1:0] port_data;
  logic                 port_last;

  assign port_accept = dma_rd_valid & dma_rd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      accepted <= 1'b0;
    end else begin
      accepted <= port_accept;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= dma_rd_data;
    port_last <= dma_rd_last;
  end

  // SKID BUFFER
  // The ready register assumes that a beat is taken whenever it is high and that none
  // leaves, so it never depends on dma_rd_valid or on the bank arbitration in the same
  // cycle. With the beat in the port register also counted, four entries keep one beat a
  // cycle flowing.
  logic [DEPTH-1:0]     write_select;
  logic [1:0]           read_pointer;
  logic [DEPTH-1:0]     entry_full;
  logic [2:0]           count;
  logic [DEPTH-1:0]     entry_last;
  logic [DEPTH-1:0][BEAT_BITS-1:0] entry_data;
  logic                 pop;

  assign count = 3'(entry_full[0]) + 3'(entry_full[1]) + 3'(entry_full[2]) + 3'(entry_full[3]);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_select <= 4'b0001;
      read_pointer <= '0;
      entry_full <= '0;
    end else begin
      if (accepted) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      for (int e = 0; e < DEPTH; e++) begin
        entry_full[e] <= (entry_full[e] & !(pop && read_pointer == 2'(e)))
                       | (accepted & write_select[e]);
      end
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    cxe_clock_gate entry_gate (
      .clk         (clk),
      .enable      (accepted & write_select[e]),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    logic [BEAT_BITS-1:0] stored_data;
    logic                 stored_last;

    always_ff @(posedge entry_clk) begin
      stored_data <= port_data;
      stored_last <= port_last;
    end

    assign entry_data[e] = stored_data;
    assign entry_last[e] = stored_last;
  end

  // PORT COUNTERS AND HOLD-OFF
  // A first beat is taken only while its chunk is below CHUNKS and inside the window. The
  // counters lag the port by one beat (accepted), so the beat about to be taken is found
  // from both. A chunk that has just ended steps the chunk counter in the same cycle.
  // The window checks are registered, a cycle behind the counters. The oldest chunk only
  // grows, so a late view of it is safe, and in the cycle after a step the check of the next
  // chunk is the one of the current chunk.
  logic [5:0]            port_beat;
  logic [CHUNK_BITS-1:0] port_chunk;
  logic [CHUNK_BITS-1:0] port_chunk_next;
  logic                  chunk_step;
  logic                  chunk_stepped;
  logic                  next_is_first;
  logic                  next_is_last;
  logic                  current_admissible;
  logic                  next_admissible;
  logic                  first_allowed;
  logic                  room;

  assign chunk_step = accepted & (port_beat == 6'd63);
  assign next_is_first = !accepted & (port_beat == 6'd0);
  assign next_is_last = accepted ? (port_beat == 6'd62) : (port_beat == 6'd63);
  assign port_chunk_next = port_chunk + 16'd1;
  assign room = (count + 3'(accepted) + 3'(dma_rd_ready)) < 3'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      current_admissible <= 1'b0;
      next_admissible <= 1'b0;
      chunk_stepped <= 1'b0;
    end else begin
      current_admissible <= (port_chunk < chunks)
                          & ((port_chunk - oldest_chunk) < 16'(WINDOW_CHUNKS));
      next_admissible <= (port_chunk_next < chunks)
                       & ((port_chunk_next - oldest_chunk) < 16'(WINDOW_CHUNKS));
      chunk_stepped <= chunk_step;
    end
  end

  always_comb begin
    if (chunk_step) begin
      first_allowed = next_admissible;
    end else if (next_is_first) begin
      first_allowed = chunk_stepped ? next_admissible : current_admissible;
    end else if (next_is_last && dma_rd_ready) begin
      first_allowed = next_admissible;
    end else begin
      first_allowed = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      port_beat <= '0;
      port_chunk <= '0;
      dma_rd_ready <= 1'b0;
    end else begin
      if (accepted) begin
        port_beat <= port_beat + 6'd1;
      end
      if (chunk_step) begin
        port_chunk <= port_chunk_next;
      end
      dma_rd_ready <= running & room & first_allowed;
    end
  end

  // CHUNK WRITES
  logic                 head_valid;
  logic                 head_last;
  logic [5:0]           beat;
  logic                 admitted;
  logic [SLOT_BITS-1:0] slot;
  logic [3:0]           record;
  logic                 framing_mismatch;

  assign head_valid = entry_full[read_pointer];
  assign head_last = entry_last[read_pointer];
  assign framing_mismatch = head_last != (beat == 6'd63);

  assign admit_request = head_valid & !admitted & (beat == 6'd0);
  assign write_valid = head_valid & admitted & running & !framing_mismatch;
  assign write_bank = slot[2:0] + beat[2:0];
  assign write_address = {slot, beat[5:3]};
  assign write_data = entry_data[read_pointer];
  assign pop = write_valid & write_grant;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      beat <= '0;
      admitted <= 1'b0;
      framing_error <= 1'b0;
      local_complete <= 1'b0;
    end else begin
      framing_error <= head_valid & admitted & running & framing_mismatch;
      local_complete <= pop & (beat == 6'd63);
      if (admit_done) begin
        admitted <= 1'b1;
      end
      if (pop) begin
        beat <= beat + 6'd1;
        if (beat == 6'd63) begin
          admitted <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (admit_done) begin
      slot <= admit_slot;
      record <= admit_record;
    end
  end

  assign local_complete_record = record;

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

  skid_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    !(accepted && (&entry_full) && !pop));
`endif

endmodule
