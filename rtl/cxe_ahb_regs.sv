// AHB-Lite register file of the engine.
module cxe_ahb_regs (
  input  logic        hclk,
  input  logic        rst_n,                // hclk reset in hclk
  input  logic        core_rst_in_hclk_n,   // core reset in hclk

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,

  // CONFIGURATION
  output logic        reg_start,
  output logic [11:0] reg_rank,
  output logic [3:0]  reg_rounds,
  output logic [1:0]  reg_operation,
  output logic [7:0]  reg_op_id,
  output logic [15:0] reg_chunks,
  output logic [31:0] reg_timeout,

  // STATUS
  input  logic        status_valid,
  input  logic        status_busy,
  input  logic        status_done,
  input  logic        status_error,
  input  logic        status_aligned,
  input  logic [3:0]  status_lane_lock,
  input  logic [15:0] status_retired,
  input  logic [6:0]  status_err_cause,
  input  logic [15:0] status_cnt_crc,
  input  logic [15:0] status_cnt_unexp,
  input  logic [15:0] status_cnt_stale,
  input  logic [15:0] status_cnt_lane
);

  // REGISTER MAP
  localparam logic [5:0] WORD_ID = 6'h00;
  localparam logic [5:0] WORD_CTRL = 6'h01;
  localparam logic [5:0] WORD_RANK = 6'h02;
  localparam logic [5:0] WORD_OP_CFG = 6'h03;
  localparam logic [5:0] WORD_CHUNKS = 6'h04;
  localparam logic [5:0] WORD_TIMEOUT = 6'h05;
  localparam logic [5:0] WORD_STATUS = 6'h06;
  localparam logic [5:0] WORD_ERR_CAUSE = 6'h07;
  localparam logic [5:0] WORD_CNT_CRC = 6'h08;
  localparam logic [5:0] WORD_CNT_UNEXP = 6'h09;
  localparam logic [5:0] WORD_CNT_STALE = 6'h0A;
  localparam logic [5:0] WORD_CNT_LANE = 6'h0B;
  localparam logic [5:0] WORD_IRQ_STATUS = 6'h0C;

  localparam logic [31:0] ID_VALUE = 32'h5C3E_0001;

  // ADDRESS PHASE
  logic       address_take;
  logic       address_core_side;
  logic       address_error;
  logic [5:0] address_word;

  assign address_word = ahb_haddr[7:2];
  assign address_take = ahb_hsel & ahb_hready & ahb_htrans[1];

  always_comb begin
    case (address_word)
      WORD_CTRL, WORD_STATUS, WORD_ERR_CAUSE, WORD_CNT_CRC, WORD_CNT_UNEXP, WORD_CNT_STALE,
      WORD_CNT_LANE: address_core_side = 1'b1;
      default: address_core_side = 1'b0;
    endcase
  end

  assign address_error = (ahb_hsize != 3'd2) | (address_core_side & ~core_rst_in_hclk_n);

  // DATA PHASE
  // The second cycle of an ERROR response has hreadyout high again.
  logic       data_write;
  logic       data_read;
  logic [5:0] data_word;
  logic       error_first;
  logic       error_second;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      data_write <= 1'b0;
      data_read <= 1'b0;
      data_word <= '0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      data_write <= address_take & ahb_hwrite & ~address_error;
      data_read <= address_take & ~ahb_hwrite & ~address_error;
      if (address_take) begin
        data_word <= address_word;
      end
      error_first <= address_take & address_error;
      error_second <= error_first;
    end
  end

  assign ahb_hreadyout = ~error_first;
  assign ahb_hresp = error_first | error_second;

  // WRITE DECODE
  logic write_ctrl;
  logic write_irq_status;

  assign write_ctrl = data_write & (data_word == WORD_CTRL);
  assign write_irq_status = data_write & (data_word == WORD_IRQ_STATUS);
  assign reg_start = write_ctrl & ahb_hwdata[0];

  // CONFIGURATION REGISTERS
  logic irq_done_enable;
  logic irq_error_enable;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      irq_done_enable <= 1'b0;
      irq_error_enable <= 1'b0;
      reg_rank <= '0;
      reg_rounds <= '0;
      reg_operation <= '0;
      reg_op_id <= '0;
      reg_chunks <= '0;
      reg_timeout <= '0;
    end else if (data_write) begin
      case (data_word)
        WORD_CTRL: begin
          irq_done_enable <= ahb_hwdata[1];
          irq_error_enable <= ahb_hwdata[2];
        end
        WORD_RANK: begin
          reg_rank <= ahb_hwdata[11:0];
        end
        WORD_OP_CFG: begin
          reg_rounds <= ahb_hwdata[3:0];
          reg_operation <= ahb_hwdata[5:4];
          reg_op_id <= ahb_hwdata[15:8];
        end
        WORD_CHUNKS: begin
          reg_chunks <= ahb_hwdata[15:0];
        end
        WORD_TIMEOUT: begin
          reg_timeout <= ahb_hwdata;
        end
        default: begin
        end
      endcase
    end
  end

  // INTERRUPT EVENTS
  // The first status after a reset only primes the edge detector, because it carries state
  // from before the reset rather than a new event.
  logic       status_seen;
  logic       done_seen;
  logic       error_seen;
  logic [1:0] irq_event;
  logic [1:0] irq_status;

  assign irq_event[0] = status_valid & status_seen & status_done & ~done_seen;
  assign irq_event[1] = status_valid & status_seen & status_error & ~error_seen;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      status_seen <= 1'b0;
      done_seen <= 1'b0;
      error_seen <= 1'b0;
    end else begin
      status_seen <= status_valid;
      done_seen <= status_done;
      error_seen <= status_error;
    end
  end

  // An event in the same cycle as the clearing write wins, so it is never lost.
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      if (write_irq_status) begin
        irq_status <= (irq_status & ~ahb_hwdata[1:0]) | irq_event;
      end else begin
        irq_status <= irq_status | irq_event;
      end
      irq <= (irq_status[0] & irq_done_enable) | (irq_status[1] & irq_error_enable);
    end
  end

  // READ DATA
  // The read multiplexer works from the registered address in the data phase, so a read right
  // after a write to the same register returns the new value.
  always_comb begin
    ahb_hrdata = '0;
    if (data_read) begin
      case (data_word)
        WORD_ID: ahb_hrdata = ID_VALUE;
        WORD_CTRL: ahb_hrdata[2:1] = {irq_error_enable, irq_done_enable};
        WORD_RANK: ahb_hrdata[11:0] = reg_rank;
        WORD_OP_CFG: ahb_hrdata[15:0] = {reg_op_id, 2'b00, reg_operation, reg_rounds};
        WORD_CHUNKS: ahb_hrdata[15:0] = reg_chunks;
        WORD_TIMEOUT: ahb_hrdata = reg_timeout;
        WORD_STATUS: ahb_hrdata = {status_retired, 8'h00, status_lane_lock, status_aligned,
                                   status_error, status_done, status_busy};
        WORD_ERR_CAUSE: ahb_hrdata[6:0] = status_err_cause;
        WORD_CNT_CRC: ahb_hrdata[15:0] = status_cnt_crc;
        WORD_CNT_UNEXP: ahb_hrdata[15:0] = status_cnt_unexp;
        WORD_CNT_STALE: ahb_hrdata[15:0] = status_cnt_stale;
        WORD_CNT_LANE: ahb_hrdata[15:0] = status_cnt_lane;
        WORD_IRQ_STATUS: ahb_hrdata[1:0] = irq_status;
        default: begin
        end
      endcase
    end
  end

endmodule
