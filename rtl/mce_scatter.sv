// ============================================================================
// mce_scatter.sv  Scatter unit with read-modify-write bypass
// ============================================================================

module mce_scatter
  import mce_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic [3:0]                              pointer_next,

  // Residual records from the subtract stage
  input  logic                                    residual_valid,
  output logic                                    residual_ready,
  input  logic [SAMPLE_BITS-1:0]                  residual_re,
  input  logic [SAMPLE_BITS-1:0]                  residual_im,
  input  logic signed [COORDINATE_BITS-1:0]       residual_column,
  input  logic signed [COORDINATE_BITS-1:0]       residual_row,
  input  logic [PHASE_BITS-1:0]                   residual_phase_u,
  input  logic [PHASE_BITS-1:0]                   residual_phase_v,
  input  logic                                    residual_clipped,

  // Bank reads
  output logic [LANES-1:0]                        scatter_read_request_valid,
  output logic [LANES-1:0][WORD_ADDRESS_BITS-1:0] scatter_read_request_address,
  input  logic [LANES-1:0]                        scatter_read_valid,
  input  logic [LANES-1:0][CELL_BITS-1:0]         scatter_read_data,

  // Bank writes
  output logic [LANES-1:0]                        scatter_write_valid,
  output logic [LANES-1:0][WORD_ADDRESS_BITS-1:0] scatter_write_address,
  output logic [LANES-1:0][CELL_BITS-1:0]         scatter_write_data,

  // Kernel table
  input  logic                                    kernel_write_valid,
  input  logic [7:0]                              kernel_write_address,
  input  logic [63:0]                             kernel_write_data,

  // Saturation flags of the lanes, age 5
  output logic [LANES-1:0]                        saturated,

  output logic                                    idle,
  output logic                                    clock_enable
);

  // ==========================================================================
  // Residual queue
  // ==========================================================================

  localparam int QUEUE_DEPTH = 2;

  typedef struct packed {
    logic [SAMPLE_BITS-1:0]            re;
    logic [SAMPLE_BITS-1:0]            im;
    logic signed [COORDINATE_BITS-1:0] column;
    logic signed [COORDINATE_BITS-1:0] row;
    logic [PHASE_BITS-1:0]             phase_u;
    logic [PHASE_BITS-1:0]             phase_v;
    logic                              clipped;
  } record_t;

  record_t    queue [QUEUE_DEPTH];
  record_t    incoming;
  record_t    head;
  logic       queue_write_index;
  logic       queue_read_index;
  logic [1:0] queue_count;
  logic [1:0] queue_count_next;
  logic       push;
  logic       start;

  assign incoming = '{
    re:      residual_re,
    im:      residual_im,
    column:  residual_column,
    row:     residual_row,
    phase_u: residual_phase_u,
    phase_v: residual_phase_v,
    clipped: residual_clipped
  };

  assign push = residual_valid && residual_ready;
  assign head = queue[queue_read_index];

  always_comb begin
    queue_count_next = queue_count;
    if (push && !start) begin
      queue_count_next = queue_count + 2'd1;
    end else if (start && !push) begin
      queue_count_next = queue_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= '0;
      queue_write_index <= 1'b0;
      queue_read_index <= 1'b0;
      residual_ready <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      residual_ready <= queue_count_next < 2'(QUEUE_DEPTH);
      if (push) begin
        queue_write_index <= !queue_write_index;
      end
      if (start) begin
        queue_read_index <= !queue_read_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_write_index] <= incoming;
    end
  end

  // ==========================================================================
  // Tap fetch and visibility start
  // ==========================================================================

  logic                          fetch_valid;
  logic                          fetch_ready;
  logic                          head_fetched;
  logic                          next_valid;
  logic                          taps_busy;
  logic                          taps_clock_request;
  logic [TAPS-1:0][TAP_BITS-1:0] working_u;
  logic [TAPS-1:0][TAP_BITS-1:0] working_v;
  logic                          footprint_ready;

  assign fetch_valid = (queue_count != '0) && !head_fetched;
  assign start = head_fetched && next_valid && footprint_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_fetched <= 1'b0;
    end else if (start) begin
      head_fetched <= 1'b0;
    end else if (fetch_valid && fetch_ready) begin
      head_fetched <= 1'b1;
    end
  end

  mce_taps u_taps (
    .clk                  (clk),
    .reset                (reset),
    .kernel_write_valid   (kernel_write_valid),
    .kernel_write_address (kernel_write_address),
    .kernel_write_data    (kernel_write_data),
    .fetch_valid          (fetch_valid),
    .fetch_ready          (fetch_ready),
    .fetch_phase_u        (head.phase_u),
    .fetch_phase_v        (head.phase_v),
    .next_valid           (next_valid),
    .take                 (start),
    .working_u            (working_u),
    .working_v            (working_v),
    .busy                 (taps_busy),
    .clock_enable_request (taps_clock_request)
  );

  // ==========================================================================
  // Footprint sequencer, lane request registers
  // ==========================================================================

  logic                                    footprint_busy;
  logic                                    footprint_first;
  logic                                    footprint_last;
  logic [LANES-1:0][3:0]                   request_bank;
  logic [LANES-1:0][2:0]                   request_tap_u;
  logic [LANES-1:0][2:0]                   request_tap_v;

  mce_footprint #(
    .OFFSET (1)
  ) u_footprint (
    .clk             (clk),
    .reset           (reset),
    .pointer_next    (pointer_next),
    .start           (start),
    .ready           (footprint_ready),
    .tile            (1'b1),
    .mask            (head.clipped),
    .column          (head.column),
    .row             (head.row),
    .busy            (footprint_busy),
    .first           (footprint_first),
    .last            (footprint_last),
    .request_valid   (scatter_read_request_valid),
    .request_address (scatter_read_request_address),
    .request_bank    (request_bank),
    .request_tap_u   (request_tap_u),
    .request_tap_v   (request_tap_v)
  );

  // ==========================================================================
  // Residual by age
  // ==========================================================================

  logic [SAMPLE_BITS-1:0] issue_re;
  logic [SAMPLE_BITS-1:0] issue_im;
  logic [SAMPLE_BITS-1:0] select_re;
  logic [SAMPLE_BITS-1:0] select_im;
  logic [SAMPLE_BITS-1:0] product_re;
  logic [SAMPLE_BITS-1:0] product_im;

  always_ff @(posedge clk) begin
    if (start) begin
      issue_re <= head.re;
      issue_im <= head.im;
    end
    select_re <= issue_re;
    select_im <= issue_im;
    product_re <= select_re;
    product_im <= select_im;
  end

  // ==========================================================================
  // Lanes and in-flight table
  // ==========================================================================

  logic [LANES-1:0][CELL_BITS-1:0] operand;
  logic [LANES-1:0]                add_valid;
  logic [LANES-1:0][CELL_BITS-1:0] sum;
  logic                            inflight_busy;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mce_scatter_lane u_lane (
      .clk         (clk),
      .reset       (reset),
      .taps_u      (working_u),
      .taps_v      (working_v),
      .index_u     (request_tap_u[lane]),
      .index_v     (request_tap_v[lane]),
      .residual_re (product_re),
      .residual_im (product_im),
      .operand     (operand[lane]),
      .add_valid   (add_valid[lane]),
      .sum         (sum[lane]),
      .saturated   (saturated[lane])
    );
  end

  mce_inflight u_inflight (
    .clk             (clk),
    .reset           (reset),
    .request_valid   (scatter_read_request_valid),
    .request_bank    (request_bank),
    .request_address (scatter_read_request_address),
    .read_valid      (scatter_read_valid),
    .read_data       (scatter_read_data),
    .operand         (operand),
    .add_valid       (add_valid),
    .sum             (sum),
    .write_valid     (scatter_write_valid),
    .write_address   (scatter_write_address),
    .write_data      (scatter_write_data),
    .busy            (inflight_busy)
  );

  // ==========================================================================
  // Idle and clock enable
  // ==========================================================================

  // An offered residual counts as work, so that a stopped clock restarts for
  // the edge that takes it.
  assign idle = !residual_valid
             && queue_count == '0
             && !footprint_busy
             && !inflight_busy;

  assign clock_enable = reset
                     || residual_valid
                     || queue_count != '0
                     || footprint_busy
                     || inflight_busy
                     || taps_clock_request
                     || kernel_write_valid;

  // ==========================================================================
  // Checks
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
      assert (head_fetched == taps_busy)
        else $error("tap set out of step with the queue head");
      assert (!start || !footprint_busy || footprint_last)
        else $error("visibility started in the middle of another");
      assert (!footprint_first || footprint_busy)
        else $error("first cycle flagged without a visibility");
    end
  end

endmodule
