// ============================================================================
// mce_input.sv  Visibility capture buffer and footprint decode
// ============================================================================

module mce_input
  import mce_pkg::*;
(
  input  logic                                clk_free,
  input  logic                                clk,
  input  logic                                reset_early,
  input  logic                                reset,

  input  logic                                vis_in_valid,
  input  logic [95:0]                         vis_in_data,
  output logic                                vis_in_ready,

  input  logic                                hold,
  input  logic                                tile_busy,
  input  logic [15:0]                         origin_u,
  input  logic [15:0]                         origin_v,

  output logic                                accepting,
  output logic                                empty,

  output logic                                decoded_valid,
  input  logic                                decoded_ready,
  output logic [SAMPLE_BITS-1:0]              decoded_re,
  output logic [SAMPLE_BITS-1:0]              decoded_im,
  output logic [TAG_BITS-1:0]                 decoded_tag,
  output logic signed [COORDINATE_BITS-1:0]   decoded_column,
  output logic signed [COORDINATE_BITS-1:0]   decoded_row,
  output logic [PHASE_BITS-1:0]               decoded_phase_u,
  output logic [PHASE_BITS-1:0]               decoded_phase_v,
  output logic                                decoded_clipped,

  output logic                                clock_enable
);

  localparam logic signed [COORDINATE_BITS-1:0] HALF_WIDTH = COORDINATE_BITS'(TAPS / 2 - 1);
  localparam logic signed [COORDINATE_BITS-1:0] COLUMN_LAST = COORDINATE_BITS'(TILE_COLUMNS - TAPS);
  localparam logic signed [COORDINATE_BITS-1:0] ROW_LAST = COORDINATE_BITS'(TILE_ROWS - TAPS);

  // Capture buffer, head and tail
  logic [95:0]                        head_data;
  logic                               head_valid;
  logic [95:0]                        tail_data;
  logic                               tail_valid;

  // Origin stage
  logic                               offset_valid;
  logic [SAMPLE_BITS-1:0]             offset_re;
  logic [SAMPLE_BITS-1:0]             offset_im;
  logic [TAG_BITS-1:0]                offset_tag;
  logic signed [COORDINATE_BITS-1:0]  offset_column;
  logic signed [COORDINATE_BITS-1:0]  offset_row;
  logic [PHASE_BITS-1:0]              offset_phase_u;
  logic [PHASE_BITS-1:0]              offset_phase_v;

  logic                               push;
  logic                               pop;
  logic                               offset_load;
  logic                               decoded_load;
  logic                               head_valid_next;
  logic                               tail_valid_next;

  assign decoded_load = offset_valid && (!decoded_valid || decoded_ready);
  assign offset_load = head_valid && (!offset_valid || decoded_load);
  assign pop = offset_load;
  assign push = vis_in_valid && vis_in_ready;

  // Capture buffer on the free clock
  always_comb begin
    head_valid_next = head_valid;
    tail_valid_next = tail_valid;
    if (pop) begin
      head_valid_next = tail_valid || push;
      tail_valid_next = tail_valid && push;
    end else if (push) begin
      head_valid_next = 1'b1;
      tail_valid_next = head_valid;
    end
  end

  always_ff @(posedge clk_free) begin
    if (reset) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
    end
  end

  always_ff @(posedge clk_free) begin
    if (pop) begin
      head_data <= tail_valid ? tail_data : vis_in_data;
      tail_data <= vis_in_data;
    end else if (push) begin
      if (head_valid) begin
        tail_data <= vis_in_data;
      end else begin
        head_data <= vis_in_data;
      end
    end
  end

  // Ready register
  always_ff @(posedge clk_free) begin
    vis_in_ready <= !reset_early && !reset && !hold && !tile_busy && !tail_valid_next;
  end

  assign accepting = vis_in_ready;

  // Origin subtraction
  always_ff @(posedge clk) begin
    if (reset) begin
      offset_valid <= 1'b0;
    end else if (offset_load) begin
      offset_valid <= 1'b1;
    end else if (decoded_load) begin
      offset_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (offset_load) begin
      offset_re <= head_data[15:0];
      offset_im <= head_data[31:16];
      offset_column <= $signed({2'b00, head_data[55:40]}) - $signed({2'b00, origin_u}) - HALF_WIDTH;
      offset_phase_u <= head_data[39:33];
      offset_row <= $signed({2'b00, head_data[79:64]}) - $signed({2'b00, origin_v}) - HALF_WIDTH;
      offset_phase_v <= head_data[63:57];
      offset_tag <= head_data[95:80];
    end
  end

  // Decoded register and tile check
  always_ff @(posedge clk) begin
    if (reset) begin
      decoded_valid <= 1'b0;
    end else if (decoded_load) begin
      decoded_valid <= 1'b1;
    end else if (decoded_ready) begin
      decoded_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (decoded_load) begin
      decoded_re <= offset_re;
      decoded_im <= offset_im;
      decoded_tag <= offset_tag;
      decoded_column <= offset_column;
      decoded_row <= offset_row;
      decoded_phase_u <= offset_phase_u;
      decoded_phase_v <= offset_phase_v;
      decoded_clipped <= (offset_column < 0) || (offset_column > COLUMN_LAST)
                         || (offset_row < 0) || (offset_row > ROW_LAST);
    end
  end

  // Only u[7:1] and v[7:1] form the phase, so the lowest fraction bits are dropped
  logic unused_fraction_bits;
  assign unused_fraction_bits = head_data[56] ^ head_data[32];

  assign empty = !head_valid && !offset_valid && !decoded_valid;
  assign clock_enable = reset || head_valid || offset_valid || decoded_valid;

  // Registers power up unknown, so the checks wait for the first reset
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk_free) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // Buffer checks
  always_ff @(posedge clk_free) begin
    if (reset_seen && !reset) begin
      assert (!tail_valid || head_valid)
        else $error("mce_input: tail entry without a head entry");
      assert (!(push && tail_valid && !pop))
        else $error("mce_input: visibility taken into a full buffer");
    end
  end

endmodule
