// ============================================================================
// mce_taps.sv  Kernel table, tap fetch and double-buffered taps
// ============================================================================

module mce_taps
  import mce_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,

  input  logic                               kernel_write_valid,
  input  logic [WORD_ADDRESS_BITS-1:0]       kernel_write_address,
  input  logic [CELL_BITS-1:0]               kernel_write_data,

  input  logic                               fetch_valid,
  output logic                               fetch_ready,
  input  logic [PHASE_BITS-1:0]              fetch_phase_u,
  input  logic [PHASE_BITS-1:0]              fetch_phase_v,

  output logic                               next_valid,
  input  logic                               take,
  output logic [TAPS-1:0][TAP_BITS-1:0]      working_u,
  output logic [TAPS-1:0][TAP_BITS-1:0]      working_v,

  output logic                               busy,
  output logic                               clock_enable_request
);

  localparam int WORD_TAPS = 4;

  // Fetch sequence state
  logic                          fetching;
  logic                          issue_active;
  logic [1:0]                    issue_word;
  logic [PHASE_BITS-1:0]         phase_u;
  logic [PHASE_BITS-1:0]         phase_v;

  // Macro input registers
  logic                          macro_enable;
  logic                          macro_write;
  logic [WORD_ADDRESS_BITS-1:0]  macro_address;
  logic [CELL_BITS-1:0]          macro_write_data;
  logic                          macro_read;
  logic [1:0]                    macro_word;

  // Read return tracking
  logic                          sampled_read;
  logic [1:0]                    sampled_word;
  logic [CELL_BITS-1:0]          read_data;

  // Tap sets
  logic [TAPS-1:0][TAP_BITS-1:0] next_u;
  logic [TAPS-1:0][TAP_BITS-1:0] next_v;

  logic                          fetch_transfer;

  assign fetch_ready = !fetching && !next_valid;
  assign fetch_transfer = fetch_valid && fetch_ready;
  assign busy = fetching || next_valid;
  assign clock_enable_request = kernel_write_valid || macro_enable || fetching;

  // Sequencer and macro requests
  always_ff @(posedge clk) begin
    if (reset) begin
      fetching <= 1'b0;
      issue_active <= 1'b0;
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
      macro_read <= 1'b0;
      sampled_read <= 1'b0;
    end else begin
      sampled_read <= macro_read;
      if (kernel_write_valid) begin
        macro_enable <= 1'b1;
        macro_write <= 1'b1;
        macro_read <= 1'b0;
      end else if (fetch_transfer || issue_active) begin
        macro_enable <= 1'b1;
        macro_write <= 1'b0;
        macro_read <= 1'b1;
      end else begin
        macro_enable <= 1'b0;
        macro_write <= 1'b0;
        macro_read <= 1'b0;
      end

      if (fetch_transfer) begin
        fetching <= 1'b1;
        issue_active <= 1'b1;
      end else if (issue_active && issue_word == 2'd3) begin
        issue_active <= 1'b0;
      end

      if (sampled_read && sampled_word == 2'd3) begin
        fetching <= 1'b0;
      end
    end
  end

  // Word addresses 2pu, 2pu+1, 2pv, 2pv+1
  always_ff @(posedge clk) begin
    sampled_word <= macro_word;
    if (kernel_write_valid) begin
      macro_address <= kernel_write_address;
      macro_write_data <= kernel_write_data;
    end else if (fetch_transfer) begin
      phase_u <= fetch_phase_u;
      phase_v <= fetch_phase_v;
      macro_address <= {fetch_phase_u, 1'b0};
      macro_word <= 2'd0;
      issue_word <= 2'd1;
    end else if (issue_active) begin
      macro_address <= {issue_word[1] ? phase_v : phase_u, issue_word[0]};
      macro_word <= issue_word;
      issue_word <= issue_word + 2'd1;
    end
  end

  mce_sram u_table (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (read_data)
  );

  // Next set capture
  always_ff @(posedge clk) begin
    if (sampled_read) begin
      for (int t = 0; t < WORD_TAPS; t++) begin
        case (sampled_word)
          2'd0:    next_u[t] <= read_data[TAP_BITS*t +: TAP_BITS];
          2'd1:    next_u[t + WORD_TAPS] <= read_data[TAP_BITS*t +: TAP_BITS];
          2'd2:    next_v[t] <= read_data[TAP_BITS*t +: TAP_BITS];
          default: next_v[t + WORD_TAPS] <= read_data[TAP_BITS*t +: TAP_BITS];
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      next_valid <= 1'b0;
    end else if (sampled_read && sampled_word == 2'd3) begin
      next_valid <= 1'b1;
    end else if (take) begin
      next_valid <= 1'b0;
    end
  end

  // Working set swap
  always_ff @(posedge clk) begin
    if (take) begin
      working_u <= next_u;
      working_v <= next_v;
    end
  end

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

  // Protocol checks
  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (!take || next_valid)
        else $error("mce_taps: take without a complete next set");
      assert (!kernel_write_valid || !(fetching || fetch_transfer))
        else $error("mce_taps: kernel write during a tap fetch");
    end
  end

endmodule
