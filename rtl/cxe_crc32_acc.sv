// Running CRC-32 of a frame at one 256-bit beat per cycle.
module cxe_crc32_acc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_grant,
  input  logic [255:0] in_data,
  output logic [31:0]  crc
);

  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;

  logic [255:0] masked_data;
  logic [31:0]  base_state;
  logic [127:0] slice_term;
  logic [31:0]  state_term;
  logic [127:0] slice_reg;
  logic         valid_reg;
  logic         first_reg;
  logic [31:0]  state;
  logic [31:0]  beat_term;

  // SLICE CONTRIBUTIONS
  assign masked_data = {in_data[255:224] & {32{~in_grant}}, in_data[223:0]};

  cxe_crc32_matrix matrix (
    .data       (masked_data),
    .state      (base_state),
    .slice_term (slice_term),
    .state_term (state_term)
  );

  always_ff @(posedge clk) begin
    slice_reg <= slice_term;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_reg <= 1'b0;
      first_reg <= 1'b0;
    end else begin
      valid_reg <= in_valid;
      first_reg <= in_valid & in_first;
    end
  end

  // STATE FEEDBACK
  assign base_state = first_reg ? CRC_INIT : state;
  assign beat_term = slice_reg[31:0] ^ slice_reg[63:32] ^ slice_reg[95:64] ^ slice_reg[127:96];

  always_ff @(posedge clk) begin
    if (valid_reg) begin
      state <= state_term ^ beat_term;
    end
  end

  assign crc = ~state;

endmodule
