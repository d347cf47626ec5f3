// ============================================================================
// mce_crossbar.sv  Bank pointer, bank multiplexers and return paths
// ============================================================================

module mce_crossbar
  import mce_pkg::*;
(
  input  logic                                    clk_free,
  input  logic                                    clk,
  input  logic                                    reset,
  output logic [3:0]                              pointer_next,

  input  logic [LANES-1:0]                        gather_request_valid,
  input  logic [LANES-1:0][WORD_ADDRESS_BITS-1:0] gather_request_address,
  output logic [LANES-1:0]                        gather_read_valid,
  output logic [LANES-1:0][CELL_BITS-1:0]         gather_read_data,

  input  logic [LANES-1:0]                        scatter_read_request_valid,
  input  logic [LANES-1:0][WORD_ADDRESS_BITS-1:0] scatter_read_request_address,
  output logic [LANES-1:0]                        scatter_read_valid,
  output logic [LANES-1:0][CELL_BITS-1:0]         scatter_read_data,

  input  logic [LANES-1:0]                        scatter_write_valid,
  input  logic [LANES-1:0][WORD_ADDRESS_BITS-1:0] scatter_write_address,
  input  logic [LANES-1:0][CELL_BITS-1:0]         scatter_write_data,

  input  logic                                    tile_access,
  input  logic                                    tile_request_valid,
  input  logic                                    tile_request_write,
  input  logic [1:0]                              tile_request_row,
  input  logic [WORD_ADDRESS_BITS-1:0]            tile_request_address,
  input  logic [4*CELL_BITS-1:0]                  tile_request_data,
  output logic                                    tile_read_valid,
  output logic [4*CELL_BITS-1:0]                  tile_read_data,

  output logic                                    writes_pending,
  output logic                                    clock_enable
);

  // Requesters are numbered in pointer order (gather lanes, scatter read
  // lanes, scatter write lanes), which makes a requester's number its bank offset.
  localparam int SOURCES = 3 * LANES;
  localparam int READ_SOURCES = 2 * LANES;
  localparam int WRITE_FIRST = 2 * LANES;

  // The pointer only takes multiples of this step. Multiplexer inputs from
  // a requester to a bank it can never meet are left out.
  localparam int POINTER_STEP = (LANES % 16 == 0) ? 16 :
                                (LANES % 8 == 0)  ? 8  :
                                (LANES % 4 == 0)  ? 4  :
                                (LANES % 2 == 0)  ? 2  : 1;

  logic [3:0]                                  pointer;
  logic [SOURCES-1:0]                          source_valid;
  logic [SOURCES-1:0][WORD_ADDRESS_BITS-1:0]   source_address;
  logic [BANKS-1:0][SOURCES-1:0]               request_active;
  logic [BANKS-1:0]                            tile_active;
  logic [BANKS-1:0]                            bank_read_sampled;
  logic [BANKS-1:0][CELL_BITS-1:0]             bank_read_data;
  logic [2:0][READ_SOURCES-1:0]                read_stage;
  logic [READ_SOURCES-1:0][BANKS-1:0]          return_select;
  logic [READ_SOURCES-1:0]                     read_valid;
  logic [READ_SOURCES-1:0][CELL_BITS-1:0]      read_data;
  logic [2:0]                                  tile_stage;
  logic [2:0][1:0]                             row_stage;
  logic                                        request_staged;
  logic                                        write_staged;

  // ==========================================================================
  // Bank pointer
  // ==========================================================================

  always_ff @(posedge clk_free) begin
    if (reset) begin
      pointer <= 4'd0;
      pointer_next <= 4'(LANES);
    end else begin
      pointer <= pointer_next;
      pointer_next <= pointer_next + 4'(LANES);
    end
  end

  assign source_valid = {scatter_write_valid, scatter_read_request_valid, gather_request_valid};
  assign source_address = {scatter_write_address, scatter_read_request_address, gather_request_address};

  // ==========================================================================
  // Request side
  // ==========================================================================

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic                         next_valid;
    logic                         next_write;
    logic [WORD_ADDRESS_BITS-1:0] next_address;
    logic [CELL_BITS-1:0]         next_data;

    // Source select, decoded a cycle ahead
    // These stay on the free clock with the pointer, because a request can
    // arrive in the first cycle after the crossbar's clock was stopped.
    for (genvar source = 0; source < SOURCES; source++) begin : g_source
      if ((bank - source) % POINTER_STEP == 0) begin : g_served
        logic selected;

        always_ff @(posedge clk_free) begin
          selected <= pointer_next == 4'(bank - source);
        end

        assign request_active[bank][source] = selected && source_valid[source];
      end else begin : g_never
        assign request_active[bank][source] = 1'b0;
      end
    end

    assign tile_active[bank] = tile_access && tile_request_valid && tile_request_row == 2'(bank / 4);

    // Request multiplexer
    always_comb begin
      next_valid = tile_active[bank];
      next_write = tile_active[bank] && tile_request_write;
      next_address = {WORD_ADDRESS_BITS{tile_active[bank]}} & tile_request_address;
      next_data = {CELL_BITS{tile_active[bank]}} & tile_request_data[(bank % 4) * CELL_BITS +: CELL_BITS];
      for (int source = 0; source < SOURCES; source++) begin
        next_valid = next_valid || request_active[bank][source];
        next_address = next_address | ({WORD_ADDRESS_BITS{request_active[bank][source]}} & source_address[source]);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        next_write = next_write || request_active[bank][WRITE_FIRST + lane];
        next_data = next_data | ({CELL_BITS{request_active[bank][WRITE_FIRST + lane]}} & scatter_write_data[lane]);
      end
    end

    mce_bank u_bank (
      .clk             (clk),
      .reset           (reset),
      .request_valid   (next_valid),
      .request_write   (next_write),
      .request_address (next_address),
      .request_data    (next_data),
      .read_sampled    (bank_read_sampled[bank]),
      .read_data       (bank_read_data[bank])
    );
  end

  // ==========================================================================
  // Return side
  // ==========================================================================

  // Read stages
  always_ff @(posedge clk) begin
    if (reset) begin
      read_stage <= '0;
      read_valid <= '0;
      tile_stage <= '0;
      tile_read_valid <= 1'b0;
    end else begin
      read_stage <= {read_stage[1:0], source_valid[READ_SOURCES-1:0]};
      read_valid <= read_stage[2];
      tile_stage <= {tile_stage[1:0], tile_access && tile_request_valid && !tile_request_write};
      tile_read_valid <= tile_stage[2];
    end
  end

  // Lane data registers
  for (genvar source = 0; source < READ_SOURCES; source++) begin : g_return
    logic [CELL_BITS-1:0] return_data;

    // Bank select, decoded a cycle ahead
    // It is taken in the cycle after the macro read, when the pointer is
    // two steps past the request.
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      if ((bank - source) % POINTER_STEP == 0) begin : g_served
        logic selected;

        always_ff @(posedge clk) begin
          if (read_stage[1][source]) begin
            selected <= pointer == 4'(bank - source + 2 * LANES);
          end
        end

        assign return_select[source][bank] = selected;
      end else begin : g_never
        assign return_select[source][bank] = 1'b0;
      end
    end

    always_comb begin
      return_data = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        return_data = return_data | ({CELL_BITS{return_select[source][bank]}} & bank_read_data[bank]);
      end
    end

    always_ff @(posedge clk) begin
      if (read_stage[2][source]) begin
        read_data[source] <= return_data;
      end
    end
  end

  assign gather_read_valid = read_valid[LANES-1:0];
  assign gather_read_data = read_data[LANES-1:0];
  assign scatter_read_valid = read_valid[READ_SOURCES-1:LANES];
  assign scatter_read_data = read_data[READ_SOURCES-1:LANES];

  // Tile read register
  always_ff @(posedge clk) begin
    if (tile_access && tile_request_valid) begin
      row_stage[0] <= tile_request_row;
    end
    if (tile_stage[0]) begin
      row_stage[1] <= row_stage[0];
    end
    if (tile_stage[1]) begin
      row_stage[2] <= row_stage[1];
    end
    if (tile_stage[2]) begin
      for (int column = 0; column < 4; column++) begin
        tile_read_data[column * CELL_BITS +: CELL_BITS] <= bank_read_data[{row_stage[2], 2'(column)}];
      end
    end
  end

  // ==========================================================================
  // Occupancy
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      request_staged <= 1'b0;
      write_staged <= 1'b0;
    end else begin
      request_staged <= (|source_valid) || (tile_access && tile_request_valid);
      write_staged <= |scatter_write_valid;
    end
  end

  // A scatter write lands at the second edge after its write request register
  assign writes_pending = (|scatter_write_valid) || write_staged;

  assign clock_enable = reset
                     || tile_access
                     || tile_request_valid
                     || (|source_valid)
                     || request_staged
                     || (|read_stage)
                     || (|read_valid)
                     || (|tile_stage)
                     || tile_read_valid;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Registers power up unknown, so the checks wait for the first reset
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (!(tile_access && (|source_valid)))
        else $error("lane request while the tile engine owns the banks");
      assert (pointer_next == pointer + 4'(LANES))
        else $error("bank pointer out of step");
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_check
    logic [SOURCES:0] bank_sources;
    logic             bank_consumed;

    assign bank_sources = {tile_active[bank], request_active[bank]};

    always_comb begin
      bank_consumed = tile_stage[2] && row_stage[2] == 2'(bank / 4);
      for (int source = 0; source < READ_SOURCES; source++) begin
        bank_consumed = bank_consumed || (read_stage[2][source] && return_select[source][bank]);
      end
    end

    always_ff @(posedge clk) begin
      if (reset_seen && !reset) begin
        assert ((bank_sources & (bank_sources - 1'b1)) == '0)
          else $error("bank %0d has more than one requester", bank);
        if (!$past(reset) && $past(bank_read_sampled[bank])) begin
          assert (bank_consumed)
            else $error("read of bank %0d returned to no requester", bank);
        end
        if (tile_stage[2] && row_stage[2] == 2'(bank / 4)) begin
          assert ($past(bank_read_sampled[bank]) && $past(tile_active[bank] && !tile_request_write, 3))
            else $error("tile read of bank %0d not returned after %0d cycles", bank, BANK_LATENCY);
        end
      end
    end
  end

  for (genvar source = 0; source < READ_SOURCES; source++) begin : g_return_check
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      always_ff @(posedge clk) begin
        if (reset_seen && !reset && read_stage[2][source] && return_select[source][bank]) begin
          assert ($past(bank_read_sampled[bank]) && $past(request_active[bank][source], 3))
            else $error("read of requester %0d at bank %0d not returned after %0d cycles", source, bank, BANK_LATENCY);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset_seen && !reset && read_stage[2][source]) begin
        assert (return_select[source] != '0 && (return_select[source] & (return_select[source] - 1'b1)) == '0)
          else $error("requester %0d returns from no single bank", source);
      end
    end
  end

endmodule
