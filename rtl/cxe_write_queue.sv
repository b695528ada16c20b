// Four-beat queue of parser payload writes waiting for their bank.
module cxe_write_queue
  import cxe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic                 test_enable,

  input  logic                 push,
  input  logic [SLOT_BITS-1:0] push_slot,
  input  logic [5:0]           push_beat,
  input  logic [BEAT_BITS-1:0] push_data,

  output logic                 head_valid,
  output logic [BANKS-1:0]     head_bank,
  output logic [7:0]           head_address,
  output logic [BEAT_BITS-1:0] head_data,
  input  logic                 pop,

  output logic [3:0]           entry_valid,
  output logic [3:0][2:0]      entry_bank,
  output logic [3:0][7:0]      entry_address,
  output logic                 full,
  output logic                 backlog
);

  localparam int DEPTH = 4;

  logic [1:0]                  write_pointer;
  logic [1:0]                  read_pointer;
  logic [2:0]                  count;
  logic [DEPTH-1:0][BEAT_BITS-1:0] data;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      entry_valid <= '0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
        entry_valid[read_pointer] <= 1'b0;
      end
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
        entry_valid[write_pointer] <= 1'b1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  assign full = (count == 3'(DEPTH));
  assign backlog = (count >= 3'd2);
  assign head_valid = (count != 3'd0);

  // ENTRIES
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    cxe_clock_gate entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 2'(e)),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    logic [BEAT_BITS-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign data[e] = stored;

    always_ff @(posedge clk) begin
      if (push && write_pointer == 2'(e)) begin
        entry_bank[e] <= push_slot[2:0] + push_beat[2:0];
        entry_address[e] <= {push_slot, push_beat[5:3]};
      end
    end
  end

  assign head_bank = BANKS'(1) << entry_bank[read_pointer];
  assign head_address = entry_address[read_pointer];
  assign head_data = data[read_pointer];

endmodule
