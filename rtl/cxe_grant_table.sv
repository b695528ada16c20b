// Received grants by chunk index modulo 32 and round, each kept with its operation id.
module cxe_grant_table
  import cxe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic [7:0]            current_id,

  // GRANTS FROM THE PARSER
  input  logic                  grant_valid,
  input  logic [CHUNK_BITS-1:0] grant_chunk,
  input  logic [3:0]            grant_round,
  input  logic [7:0]            grant_id,

  // LOOKUPS FOR THE SCOREBOARD
  input  logic                  lookup_valid,
  input  logic [4:0]            lookup_row,
  input  logic [3:0]            lookup_round,
  input  logic [3:0]            lookup_record,
  output logic                  lookup_ready,
  output logic                  result_valid,
  output logic [3:0]            result_record,
  output logic                  result_held,

  // A GRANT USED BY A FRAME
  input  logic                  consume_valid,
  input  logic [4:0]            consume_row,
  input  logic [3:0]            consume_round,

  // ENTERED GRANTS
  output logic                  commit_valid,
  output logic [CHUNK_BITS-1:0] commit_chunk,
  output logic [3:0]            commit_round,
  output logic                  commit_current,
  output logic                  conflict,
  output logic                  duplicate
);

  localparam int ROWS = 32;

  typedef enum logic [1:0] {
    ACCESS_NONE,
    ACCESS_GRANT,
    ACCESS_LOOKUP,
    ACCESS_SCRUB
  } access_t;

  // ENTRIES
  logic [ROWS-1:0][MAX_ROUNDS-1:0]      entry_valid;
  logic [7:0]                           entry_id [ROWS][MAX_ROUNDS];

  // REQUEST STAGE
  // Every access reads its entry first, so a grant is checked against the id it would
  // replace. Scrub reads fill the idle cycles and remove entries of older operations.
  logic [4:0] scrub_row;
  logic [3:0] scrub_round;
  access_t    request_kind;
  logic [4:0] request_row;
  logic [3:0] request_round;

  always_comb begin
    if (grant_valid && grant_round < 4'(MAX_ROUNDS)) begin
      request_kind = ACCESS_GRANT;
      request_row = grant_chunk[4:0];
      request_round = grant_round;
    end else if (lookup_valid) begin
      request_kind = ACCESS_LOOKUP;
      request_row = lookup_row;
      request_round = lookup_round;
    end else begin
      request_kind = ACCESS_SCRUB;
      request_row = scrub_row;
      request_round = scrub_round;
    end
  end

  assign lookup_ready = !(grant_valid && grant_round < 4'(MAX_ROUNDS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_row <= '0;
      scrub_round <= '0;
    end else if (request_kind == ACCESS_SCRUB) begin
      if (scrub_round == 4'(MAX_ROUNDS - 1)) begin
        scrub_round <= '0;
        scrub_row <= scrub_row + 5'd1;
      end else begin
        scrub_round <= scrub_round + 4'd1;
      end
    end
  end

  access_t                 address_kind;
  logic [4:0]              address_row;
  logic [3:0]              address_round;
  logic [3:0]              address_record;
  logic [CHUNK_BITS-1:0]   address_chunk;
  logic [7:0]              address_id;

  // A record can see a grant as it arrives and use it before the table has entered it. The
  // use then cancels the grant still in flight, or the entry would stay valid after use. The
  // use is registered first, because it comes from the end of the stream choice.
  logic       used_valid;
  logic [4:0] used_row;
  logic [3:0] used_round;
  logic       consume_request;
  logic       consume_address;
  logic       consume_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_valid <= 1'b0;
    end else begin
      used_valid <= consume_valid;
    end
  end

  always_ff @(posedge clk) begin
    used_row <= consume_row;
    used_round <= consume_round;
  end

  assign consume_request = used_valid && request_kind == ACCESS_GRANT
                        && request_row == used_row && request_round == used_round;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_kind <= ACCESS_NONE;
    end else if ((clear && request_kind == ACCESS_LOOKUP) || consume_request) begin
      address_kind <= ACCESS_NONE;
    end else begin
      address_kind <= request_kind;
    end
  end

  always_ff @(posedge clk) begin
    address_row <= request_row;
    address_round <= request_round;
    address_record <= lookup_record;
    address_chunk <= grant_chunk;
    address_id <= grant_id;
  end

  // READ STAGE
  access_t               read_kind;
  logic [4:0]            read_row;
  logic [3:0]            read_round;
  logic [3:0]            read_record;
  logic [CHUNK_BITS-1:0] read_chunk;
  logic [7:0]            read_grant_id;
  logic                  read_valid;
  logic [7:0]            read_id;

  assign consume_address = used_valid && address_kind == ACCESS_GRANT
                        && address_row == used_row && address_round == used_round;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_kind <= ACCESS_NONE;
    end else if ((clear && address_kind == ACCESS_LOOKUP) || consume_address) begin
      read_kind <= ACCESS_NONE;
    end else begin
      read_kind <= address_kind;
    end
  end

  // Rounds of 12 and above never reach this stage. The index is still held in range, so
  // every read is defined.
  logic [3:0] entry_round;

  assign entry_round = (address_round < 4'(MAX_ROUNDS)) ? address_round : 4'd0;

  always_ff @(posedge clk) begin
    read_row <= address_row;
    read_round <= address_round;
    read_record <= address_record;
    read_chunk <= address_chunk;
    read_grant_id <= address_id;
    read_valid <= entry_valid[address_row][entry_round];
    read_id <= entry_id[address_row][entry_round];
  end

  // DECISION STAGE
  // A grant entered in the previous cycle is not in the read data yet, so it is
  // forwarded here.
  logic       last_commit;
  logic [4:0] last_row;
  logic [3:0] last_round;
  logic [7:0] last_id;
  logic       forwarded;
  logic       held_valid;
  logic [7:0] held_id;
  logic       held_older;
  logic       grant_access;
  logic       grant_conflict;
  logic       grant_duplicate;
  logic       grant_enter;
  logic       scrub_clear;

  assign forwarded = last_commit && last_row == read_row && last_round == read_round;
  assign held_valid = forwarded | read_valid;
  assign held_id = forwarded ? last_id : read_id;
  assign held_older = (8'(held_id - current_id) >= 8'd128);

  assign consume_read = used_valid && read_row == used_row && read_round == used_round;
  assign grant_access = (read_kind == ACCESS_GRANT) & !consume_read;
  assign grant_conflict = grant_access & held_valid & (held_id != read_grant_id) & !held_older;
  assign grant_duplicate = grant_access & held_valid & (held_id == read_grant_id);
  assign grant_enter = grant_access & !grant_conflict & !grant_duplicate;
  assign scrub_clear = (read_kind == ACCESS_SCRUB) & held_valid & held_older & !forwarded;

  assign result_valid = (read_kind == ACCESS_LOOKUP) & !clear;
  assign result_record = read_record;
  assign result_held = held_valid & (held_id == current_id);

  assign commit_valid = grant_enter;
  assign commit_chunk = read_chunk;
  assign commit_round = read_round;
  assign commit_current = (read_grant_id == current_id);
  assign conflict = grant_conflict;
  assign duplicate = grant_duplicate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_commit <= 1'b0;
    end else begin
      last_commit <= grant_enter;
    end
  end

  always_ff @(posedge clk) begin
    last_row <= read_row;
    last_round <= read_round;
    last_id <= read_grant_id;
  end

  // ENTRY UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        for (int k = 0; k < MAX_ROUNDS; k++) begin
          if (grant_enter && read_row == 5'(r) && read_round == 4'(k)) begin
            entry_valid[r][k] <= 1'b1;
          end else if (used_valid && used_row == 5'(r) && used_round == 4'(k)) begin
            entry_valid[r][k] <= 1'b0;
          end else if (scrub_clear && read_row == 5'(r) && read_round == 4'(k)) begin
            entry_valid[r][k] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      for (int k = 0; k < MAX_ROUNDS; k++) begin
        if (grant_enter && read_row == 5'(r) && read_round == 4'(k)) begin
          entry_id[r][k] <= read_grant_id;
        end
      end
    end
  end

endmodule
