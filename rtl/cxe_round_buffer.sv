// Eight round-buffer banks with one access each a cycle, their steering and read capture.
module cxe_round_buffer
  import cxe_pkg::*;
#(
  parameter int TAG_BITS = 9
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic                 test_enable,

  // MERGE WRITE-BACK
  input  logic                 writeback_valid,
  input  logic [BANKS-1:0]     writeback_bank,
  input  logic [7:0]           writeback_address,
  input  logic [BEAT_BITS-1:0] writeback_data,

  // PARSER WRITES
  input  logic                 parser_valid,
  input  logic [SLOT_BITS-1:0] parser_slot,
  input  logic [5:0]           parser_beat,
  input  logic [BEAT_BITS-1:0] parser_data,

  // STREAM READS
  output logic [BANKS-1:0]     busy_banks,
  output logic                 parser_backlog,
  output logic                 col_hold,
  input  logic                 read_valid,
  input  logic [2:0]           read_a_bank,
  input  logic [7:0]           read_a_address,
  input  logic                 read_b_valid,
  input  logic [2:0]           read_b_bank,
  input  logic [7:0]           read_b_address,
  input  logic [BANKS-1:0]     read_banks,
  input  logic                 read_bypass,
  input  logic [TAG_BITS-1:0]  read_tag,

  // HOST WRITES
  input  logic                 host_valid,
  input  logic [2:0]           host_bank,
  input  logic [7:0]           host_address,
  input  logic [BEAT_BITS-1:0] host_data,
  output logic                 host_grant,

  // MERGE LANE OPERANDS
  output logic                 merge_valid,
  output logic                 merge_bypass,
  output logic [BEAT_BITS-1:0] merge_a,
  output logic [BEAT_BITS-1:0] merge_b,
  output logic [TAG_BITS-1:0]  merge_tag
);

  typedef enum logic [1:0] {
    SOURCE_WRITEBACK,
    SOURCE_PARSER,
    SOURCE_HOST
  } source_t;

  // PARSER QUEUE
  logic                 queue_head_valid;
  logic [BANKS-1:0]     queue_head_bank;
  logic [7:0]           queue_head_address;
  logic [BEAT_BITS-1:0] queue_head_data;
  logic                 queue_pop;
  logic [3:0]           queue_entry_valid;
  logic [3:0][2:0]      queue_entry_bank;
  logic [3:0][7:0]      queue_entry_address;
  logic                 queue_full;

  cxe_write_queue parser_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .test_enable   (test_enable),
    .push          (parser_valid),
    .push_slot     (parser_slot),
    .push_beat     (parser_beat),
    .push_data     (parser_data),
    .head_valid    (queue_head_valid),
    .head_bank     (queue_head_bank),
    .head_address  (queue_head_address),
    .head_data     (queue_head_data),
    .pop           (queue_pop),
    .entry_valid   (queue_entry_valid),
    .entry_bank    (queue_entry_bank),
    .entry_address (queue_entry_address),
    .full          (queue_full),
    .backlog       (parser_backlog)
  );

  // COLUMN HOLD
  // Every parser beat spends one cycle in the queue, so the hold waits for a second one. Two
  // more beats are then still in the deskew and the parser, and the four entries take them.
  assign col_hold = parser_backlog;

  // BANK ARBITRATION
  // Write-back first, then the parser, then the issued stream read, then the host.
  logic [BANKS-1:0] writeback_select;
  logic [BANKS-1:0] parser_select;
  logic [BANKS-1:0] read_a_select;
  logic [BANKS-1:0] read_b_select;
  logic [BANKS-1:0] host_select;
  logic [BANKS-1:0] host_bank_bit;

  assign writeback_select = writeback_valid ? writeback_bank : '0;
  assign queue_pop = queue_head_valid & ((queue_head_bank & writeback_select) == '0);
  assign parser_select = queue_pop ? queue_head_bank : '0;
  assign busy_banks = writeback_select | parser_select;
  assign read_a_select = read_valid ? (BANKS'(1) << read_a_bank) : '0;
  assign read_b_select = read_b_valid ? (BANKS'(1) << read_b_bank) : '0;
  assign host_bank_bit = BANKS'(1) << host_bank;
  assign host_grant = host_valid & ((host_bank_bit & (busy_banks | read_banks)) == '0);
  assign host_select = host_grant ? host_bank_bit : '0;

  // BANK CONTROL
  logic [BANKS-1:0]      bank_enable;
  logic [BANKS-1:0]      bank_write;
  logic [BANKS-1:0][7:0] bank_address;
  source_t               bank_source [BANKS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= '0;
    end else begin
      bank_enable <= writeback_select | parser_select | read_a_select | read_b_select | host_select;
      bank_write <= writeback_select | parser_select | host_select;
    end
  end

  // The address is loaded in every cycle, the host address when no access is chosen, so the
  // register has no hold path behind the heavy macro pins. The macros ignore it without ce.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (writeback_select[b]) begin
        bank_address[b] <= writeback_address;
        bank_source[b] <= SOURCE_WRITEBACK;
      end else if (parser_select[b]) begin
        bank_address[b] <= queue_head_address;
        bank_source[b] <= SOURCE_PARSER;
      end else if (read_a_select[b]) begin
        bank_address[b] <= read_a_address;
      end else if (read_b_select[b]) begin
        bank_address[b] <= read_b_address;
      end else begin
        bank_address[b] <= host_address;
        if (host_select[b]) begin
          bank_source[b] <= SOURCE_HOST;
        end
      end
    end
  end

  // WRITE DATA
  // One register per write source is shared by the banks, and each bank picks its source
  // in front of the macro pins.
  logic                 writeback_clk;
  logic                 parser_clk;
  logic                 host_clk;
  logic [BEAT_BITS-1:0] writeback_word;
  logic [BEAT_BITS-1:0] parser_word;
  logic [BEAT_BITS-1:0] host_word;

  cxe_clock_gate writeback_gate (
    .clk         (clk),
    .enable      (writeback_valid),
    .test_enable (test_enable),
    .gclk        (writeback_clk)
  );

  cxe_clock_gate parser_gate (
    .clk         (clk),
    .enable      (queue_pop),
    .test_enable (test_enable),
    .gclk        (parser_clk)
  );

  cxe_clock_gate host_gate (
    .clk         (clk),
    .enable      (host_grant),
    .test_enable (test_enable),
    .gclk        (host_clk)
  );

  always_ff @(posedge writeback_clk) begin
    writeback_word <= writeback_data;
  end

  always_ff @(posedge parser_clk) begin
    parser_word <= queue_head_data;
  end

  always_ff @(posedge host_clk) begin
    host_word <= host_data;
  end

  // BANKS
  logic [BANKS-1:0][BEAT_BITS-1:0] bank_read_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [BEAT_BITS-1:0] bank_write_data;

    always_comb begin
      case (bank_source[b])
        SOURCE_WRITEBACK: bank_write_data = writeback_word;
        SOURCE_PARSER:    bank_write_data = parser_word;
        default:          bank_write_data = host_word;
      endcase
    end

    for (genvar s = 0; s < 4; s++) begin : g_slice
      cxe_bank_ram ram (
        .clk         (clk),
        .test_enable (test_enable),
        .ce          (bank_enable[b]),
        .we          (bank_write[b]),
        .addr        (bank_address[b]),
        .wdata       (bank_write_data[64*s+63:64*s]),
        .rdata       (bank_read_data[b][64*s+63:64*s])
      );
    end
  end

  // READ PIPELINE
  logic                read_valid_macro;
  logic                read_b_valid_macro;
  logic [2:0]          read_a_bank_macro;
  logic [2:0]          read_b_bank_macro;
  logic                read_bypass_macro;
  logic [TAG_BITS-1:0] read_tag_macro;
  logic                read_valid_data;
  logic                read_b_valid_data;
  logic [2:0]          read_a_bank_data;
  logic [2:0]          read_b_bank_data;
  logic                read_bypass_data;
  logic [TAG_BITS-1:0] read_tag_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_macro <= 1'b0;
      read_valid_data <= 1'b0;
      merge_valid <= 1'b0;
    end else begin
      read_valid_macro <= read_valid;
      read_valid_data <= read_valid_macro;
      merge_valid <= read_valid_data;
    end
  end

  always_ff @(posedge clk) begin
    read_b_valid_macro <= read_b_valid;
    read_a_bank_macro <= read_a_bank;
    read_b_bank_macro <= read_b_bank;
    read_bypass_macro <= read_bypass;
    read_tag_macro <= read_tag;
    read_b_valid_data <= read_b_valid_macro;
    read_a_bank_data <= read_a_bank_macro;
    read_b_bank_data <= read_b_bank_macro;
    read_bypass_data <= read_bypass_macro;
    read_tag_data <= read_tag_macro;
    merge_bypass <= read_bypass_data;
    merge_tag <= read_tag_data;
  end

  // READ CAPTURE
  logic capture_a_clk;
  logic capture_b_clk;

  cxe_clock_gate capture_a_gate (
    .clk         (clk),
    .enable      (read_valid_data),
    .test_enable (test_enable),
    .gclk        (capture_a_clk)
  );

  cxe_clock_gate capture_b_gate (
    .clk         (clk),
    .enable      (read_valid_data & read_b_valid_data),
    .test_enable (test_enable),
    .gclk        (capture_b_clk)
  );

  always_ff @(posedge capture_a_clk) begin
    merge_a <= bank_read_data[read_a_bank_data];
  end

  always_ff @(posedge capture_b_clk) begin
    merge_b <= bank_read_data[read_b_bank_data];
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

  for (genvar b = 0; b < BANKS; b++) begin : g_check
    one_access_per_bank : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
      $onehot0({writeback_select[b], parser_select[b], read_a_select[b], read_b_select[b],
                host_select[b]}));
  end

  parser_queue_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    !(parser_valid && queue_full && !queue_pop));

  for (genvar e = 0; e < 4; e++) begin : g_order_check
    read_behind_queued_write : assert property (@(posedge clk)
      disable iff (rst_n !== 1'b1 || !checks_on)
      !(queue_entry_valid[e]
        && ((read_valid && read_a_bank == queue_entry_bank[e] && read_a_address == queue_entry_address[e])
            || (read_b_valid && read_b_bank == queue_entry_bank[e]
                && read_b_address == queue_entry_address[e]))));
  end
`endif

endmodule
