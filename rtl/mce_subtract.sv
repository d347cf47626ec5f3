// ============================================================================
// mce_subtract.sv  Prediction rounding, residual and output buffers
// ============================================================================

module mce_subtract
  import mce_pkg::*;
(
  input  logic                                        clk_free,
  input  logic                                        clk,
  input  logic                                        reset,

  input  logic [SHIFT_BITS-1:0]                       scale,

  input  logic                                        sums_valid,
  output logic                                        sums_ready,
  input  logic [LANES-1:0][ACCUMULATOR_BITS-1:0]      sums_re,
  input  logic [LANES-1:0][ACCUMULATOR_BITS-1:0]      sums_im,
  input  logic [SAMPLE_BITS-1:0]                      sums_sample_re,
  input  logic [SAMPLE_BITS-1:0]                      sums_sample_im,
  input  logic [TAG_BITS-1:0]                         sums_tag,
  input  logic signed [COORDINATE_BITS-1:0]           sums_column,
  input  logic signed [COORDINATE_BITS-1:0]           sums_row,
  input  logic [PHASE_BITS-1:0]                       sums_phase_u,
  input  logic [PHASE_BITS-1:0]                       sums_phase_v,
  input  logic                                        sums_clipped,

  output logic                                        vis_out_valid,
  input  logic                                        vis_out_ready,
  output logic [63:0]                                 vis_out_data,

  output logic                                        residual_valid,
  input  logic                                        residual_ready,
  output logic signed [SAMPLE_BITS-1:0]               residual_re,
  output logic signed [SAMPLE_BITS-1:0]               residual_im,
  output logic signed [COORDINATE_BITS-1:0]           residual_column,
  output logic signed [COORDINATE_BITS-1:0]           residual_row,
  output logic [PHASE_BITS-1:0]                       residual_phase_u,
  output logic [PHASE_BITS-1:0]                       residual_phase_v,
  output logic                                        residual_clipped,

  output logic                                        empty,
  output logic                                        clock_enable
);

  localparam int TREE_LEVELS = $clog2(LANES);
  localparam int STAGES = TREE_LEVELS + 4;
  localparam int RESIDUAL_STAGE = TREE_LEVELS + 3;
  localparam int DIFFERENCE_BITS = SAMPLE_BITS + 1;

  localparam logic signed [ACCUMULATOR_BITS-1:0] SAMPLE_MAX = ACCUMULATOR_BITS'(2 ** (SAMPLE_BITS - 1) - 1);
  localparam logic signed [ACCUMULATOR_BITS-1:0] SAMPLE_MIN = -ACCUMULATOR_BITS'(2 ** (SAMPLE_BITS - 1));
  localparam logic signed [DIFFERENCE_BITS-1:0] DIFFERENCE_MAX = DIFFERENCE_BITS'(2 ** (SAMPLE_BITS - 1) - 1);
  localparam logic signed [DIFFERENCE_BITS-1:0] DIFFERENCE_MIN = -DIFFERENCE_BITS'(2 ** (SAMPLE_BITS - 1));

  typedef struct packed {
    logic signed [SAMPLE_BITS-1:0]      re;
    logic signed [SAMPLE_BITS-1:0]      im;
    logic signed [COORDINATE_BITS-1:0]  column;
    logic signed [COORDINATE_BITS-1:0]  row;
    logic [PHASE_BITS-1:0]              phase_u;
    logic [PHASE_BITS-1:0]              phase_v;
    logic                               clipped;
  } residual_t;

  // Stage valid bits, one visibility at a time
  logic [STAGES-1:0]                  stage_valid;
  logic                               sums_transfer;

  // Record of the visibility inside
  logic signed [SAMPLE_BITS-1:0]      sample_re;
  logic signed [SAMPLE_BITS-1:0]      sample_im;
  logic [TAG_BITS-1:0]                tag;
  logic signed [COORDINATE_BITS-1:0]  column;
  logic signed [COORDINATE_BITS-1:0]  row;
  logic [PHASE_BITS-1:0]              phase_u;
  logic [PHASE_BITS-1:0]              phase_v;
  logic                               clipped;

  // Datapath
  logic signed [ACCUMULATOR_BITS-1:0] total [2];
  logic signed [ACCUMULATOR_BITS-1:0] rounded [2];
  logic signed [ACCUMULATOR_BITS-1:0] shifted [2];
  logic signed [SAMPLE_BITS-1:0]      prediction [2];
  logic [1:0]                         prediction_saturated;
  logic signed [SAMPLE_BITS-1:0]      residual [2];
  logic                               saturated;
  logic [ACCUMULATOR_BITS-1:0]        round_constant;

  // Output buffers
  logic [63:0]                        vis_tail_data;
  logic                               vis_tail_valid;
  logic [63:0]                        vis_word;
  residual_t                          residual_head;
  residual_t                          residual_tail;
  logic                               residual_tail_valid;
  residual_t                          residual_word;
  logic                               push;

  // ---------------------------------------------------------------------------
  // Admission
  // ---------------------------------------------------------------------------

  // A visibility enters only when both output buffers will have room for it
  assign sums_ready = (stage_valid == '0) && !vis_tail_valid && !residual_tail_valid;
  assign sums_transfer = sums_valid && sums_ready;
  assign push = stage_valid[RESIDUAL_STAGE];

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], sums_transfer};
    end
  end

  always_ff @(posedge clk) begin
    if (sums_transfer) begin
      sample_re <= sums_sample_re;
      sample_im <= sums_sample_im;
      tag <= sums_tag;
      column <= sums_column;
      row <= sums_row;
      phase_u <= sums_phase_u;
      phase_v <= sums_phase_v;
      clipped <= sums_clipped;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane sum adder tree
  // ---------------------------------------------------------------------------

  for (genvar p = 0; p < 2; p++) begin : g_part
    for (genvar level = 0; level <= TREE_LEVELS; level++) begin : g_level
      localparam int COUNT = (LANES + 2 ** level - 1) / 2 ** level;
      logic signed [ACCUMULATOR_BITS-1:0] node [COUNT];

      if (level == 0) begin : g_leaves
        for (genvar k = 0; k < LANES; k++) begin : g_leaf
          assign node[k] = (p == 0) ? sums_re[k] : sums_im[k];
        end
      end else begin : g_adders
        localparam int BELOW = (LANES + 2 ** (level - 1) - 1) / 2 ** (level - 1);
        for (genvar n = 0; n < COUNT; n++) begin : g_node
          if (2 * n + 1 < BELOW) begin : g_pair
            always_ff @(posedge clk) begin
              node[n] <= g_level[level - 1].node[2 * n] + g_level[level - 1].node[2 * n + 1];
            end
          end else begin : g_single
            always_ff @(posedge clk) begin
              node[n] <= g_level[level - 1].node[2 * n];
            end
          end
        end
      end
    end

    assign total[p] = g_level[TREE_LEVELS].node[0];
  end

  // ---------------------------------------------------------------------------
  // Prediction and residual
  // ---------------------------------------------------------------------------

  assign round_constant = (scale == '0) ? '0 : ACCUMULATOR_BITS'(1) << (scale - SHIFT_BITS'(1));

  for (genvar p = 0; p < 2; p++) begin : g_result
    logic signed [DIFFERENCE_BITS-1:0] difference;

    // Rounding add
    always_ff @(posedge clk) begin
      rounded[p] <= total[p] + $signed(round_constant);
    end

    // Arithmetic shift
    always_ff @(posedge clk) begin
      shifted[p] <= rounded[p] >>> scale;
    end

    // Prediction saturation
    always_ff @(posedge clk) begin
      if (shifted[p] > SAMPLE_MAX) begin
        prediction[p] <= SAMPLE_MAX[SAMPLE_BITS-1:0];
        prediction_saturated[p] <= 1'b1;
      end else if (shifted[p] < SAMPLE_MIN) begin
        prediction[p] <= SAMPLE_MIN[SAMPLE_BITS-1:0];
        prediction_saturated[p] <= 1'b1;
      end else begin
        prediction[p] <= shifted[p][SAMPLE_BITS-1:0];
        prediction_saturated[p] <= 1'b0;
      end
    end

    // Residual saturation
    assign difference = DIFFERENCE_BITS'((p == 0) ? sample_re : sample_im) - DIFFERENCE_BITS'(prediction[p]);

    always_ff @(posedge clk) begin
      if (difference > DIFFERENCE_MAX) begin
        residual[p] <= DIFFERENCE_MAX[SAMPLE_BITS-1:0];
      end else if (difference < DIFFERENCE_MIN) begin
        residual[p] <= DIFFERENCE_MIN[SAMPLE_BITS-1:0];
      end else begin
        residual[p] <= difference[SAMPLE_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    saturated <= (prediction_saturated != '0)
                 || (g_result[0].difference > DIFFERENCE_MAX) || (g_result[0].difference < DIFFERENCE_MIN)
                 || (g_result[1].difference > DIFFERENCE_MAX) || (g_result[1].difference < DIFFERENCE_MIN);
  end

  // ---------------------------------------------------------------------------
  // Residual word buffer on the free clock
  // ---------------------------------------------------------------------------

  assign vis_word = {14'd0, saturated, clipped, tag, residual[1], residual[0]};

  always_ff @(posedge clk_free) begin
    if (reset) begin
      vis_out_valid <= 1'b0;
      vis_tail_valid <= 1'b0;
    end else if (vis_out_valid && vis_out_ready) begin
      vis_out_valid <= vis_tail_valid || push;
      vis_tail_valid <= vis_tail_valid && push;
    end else if (push) begin
      vis_out_valid <= 1'b1;
      vis_tail_valid <= vis_out_valid;
    end
  end

  always_ff @(posedge clk_free) begin
    if (vis_out_valid && vis_out_ready) begin
      vis_out_data <= vis_tail_valid ? vis_tail_data : vis_word;
      vis_tail_data <= vis_word;
    end else if (push) begin
      if (vis_out_valid) begin
        vis_tail_data <= vis_word;
      end else begin
        vis_out_data <= vis_word;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Residual record buffer to the scatter queue
  // ---------------------------------------------------------------------------

  assign residual_word.re = residual[0];
  assign residual_word.im = residual[1];
  assign residual_word.column = column;
  assign residual_word.row = row;
  assign residual_word.phase_u = phase_u;
  assign residual_word.phase_v = phase_v;
  assign residual_word.clipped = clipped;

  always_ff @(posedge clk) begin
    if (reset) begin
      residual_valid <= 1'b0;
      residual_tail_valid <= 1'b0;
    end else if (residual_valid && residual_ready) begin
      residual_valid <= residual_tail_valid || push;
      residual_tail_valid <= residual_tail_valid && push;
    end else if (push) begin
      residual_valid <= 1'b1;
      residual_tail_valid <= residual_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (residual_valid && residual_ready) begin
      residual_head <= residual_tail_valid ? residual_tail : residual_word;
      residual_tail <= residual_word;
    end else if (push) begin
      if (residual_valid) begin
        residual_tail <= residual_word;
      end else begin
        residual_head <= residual_word;
      end
    end
  end

  assign residual_re = residual_head.re;
  assign residual_im = residual_head.im;
  assign residual_column = residual_head.column;
  assign residual_row = residual_head.row;
  assign residual_phase_u = residual_head.phase_u;
  assign residual_phase_v = residual_head.phase_v;
  assign residual_clipped = residual_head.clipped;

  assign empty = (stage_valid == '0) && !residual_valid;
  assign clock_enable = reset || sums_valid || (stage_valid != '0) || residual_valid;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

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

  always_ff @(posedge clk_free) begin
    if (reset_seen && !reset) begin
      assert (!(push && vis_tail_valid && !(vis_out_valid && vis_out_ready)))
        else $error("mce_subtract: residual word pushed into a full buffer");
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (!(push && residual_tail_valid && !(residual_valid && residual_ready)))
        else $error("mce_subtract: residual record pushed into a full buffer");
      assert ((stage_valid & (stage_valid - 1'b1)) == '0)
        else $error("mce_subtract: more than one visibility inside");
    end
  end

endmodule
