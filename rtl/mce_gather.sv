// ============================================================================
// mce_gather.sv  Gather unit with model reads and lane sums
// ============================================================================

module mce_gather
  import mce_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        reset,

  input  logic [3:0]                                  pointer_next,

  input  logic                                        decoded_valid,
  output logic                                        decoded_ready,
  input  logic [SAMPLE_BITS-1:0]                      decoded_re,
  input  logic [SAMPLE_BITS-1:0]                      decoded_im,
  input  logic [TAG_BITS-1:0]                         decoded_tag,
  input  logic signed [COORDINATE_BITS-1:0]           decoded_column,
  input  logic signed [COORDINATE_BITS-1:0]           decoded_row,
  input  logic [PHASE_BITS-1:0]                       decoded_phase_u,
  input  logic [PHASE_BITS-1:0]                       decoded_phase_v,
  input  logic                                        decoded_clipped,

  output logic [LANES-1:0]                            gather_request_valid,
  output logic [LANES-1:0][WORD_ADDRESS_BITS-1:0]     gather_request_address,
  input  logic [LANES-1:0]                            gather_read_valid,
  input  logic [LANES-1:0][CELL_BITS-1:0]             gather_read_data,

  input  logic                                        kernel_write_valid,
  input  logic [WORD_ADDRESS_BITS-1:0]                kernel_write_address,
  input  logic [CELL_BITS-1:0]                        kernel_write_data,

  output logic                                        sums_valid,
  input  logic                                        sums_ready,
  output logic [LANES-1:0][ACCUMULATOR_BITS-1:0]      sums_re,
  output logic [LANES-1:0][ACCUMULATOR_BITS-1:0]      sums_im,
  output logic [SAMPLE_BITS-1:0]                      sums_sample_re,
  output logic [SAMPLE_BITS-1:0]                      sums_sample_im,
  output logic [TAG_BITS-1:0]                         sums_tag,
  output logic signed [COORDINATE_BITS-1:0]           sums_column,
  output logic signed [COORDINATE_BITS-1:0]           sums_row,
  output logic [PHASE_BITS-1:0]                       sums_phase_u,
  output logic [PHASE_BITS-1:0]                       sums_phase_v,
  output logic                                        sums_clipped,

  output logic                                        idle,
  output logic                                        clock_enable
);

  // Request register (age 0) to accumulator update (end of age 7)
  localparam int ACCUMULATE_AGE = BANK_LATENCY + 3;

  typedef struct packed {
    logic [SAMPLE_BITS-1:0]             re;
    logic [SAMPLE_BITS-1:0]             im;
    logic [TAG_BITS-1:0]                tag;
    logic signed [COORDINATE_BITS-1:0]  column;
    logic signed [COORDINATE_BITS-1:0]  row;
    logic [PHASE_BITS-1:0]              phase_u;
    logic [PHASE_BITS-1:0]              phase_v;
    logic                               clipped;
  } record_t;

  // Waiting visibility
  logic                               next_held;
  record_t                            next_record;
  logic                               take_decoded;
  logic                               start;

  // Tap fetch
  logic                               fetch_ready;
  logic                               taps_next_valid;
  logic [TAPS-1:0][TAP_BITS-1:0]      working_u;
  logic [TAPS-1:0][TAP_BITS-1:0]      working_v;
  logic                               taps_busy;
  logic                               taps_clock_request;

  // Footprint
  logic                               footprint_ready;
  logic                               footprint_busy;
  logic                               footprint_first;
  logic                               footprint_last;
  logic [LANES-1:0][3:0]              request_bank;
  logic [LANES-1:0][2:0]              request_tap_u;
  logic [LANES-1:0][2:0]              request_tap_v;

  // Visibilities started and not yet taken by the subtract stage
  logic [1:0]                         outstanding;
  logic                               sums_transfer;

  // Records of started visibilities, head and tail
  record_t                            flight_head;
  record_t                            flight_tail;
  logic [1:0]                         flight_count;

  // Lane control by age
  logic [ACCUMULATE_AGE:1]            age_active;
  logic [ACCUMULATE_AGE:1]            age_first;
  logic [ACCUMULATE_AGE:1]            age_last;
  logic                               accumulators_complete;
  logic                               hand_over;

  // ---------------------------------------------------------------------------
  // Visibility intake and start
  // ---------------------------------------------------------------------------

  assign decoded_ready = !next_held && fetch_ready;
  assign take_decoded = decoded_valid && decoded_ready;
  assign start = next_held && taps_next_valid && footprint_ready && (outstanding < 2'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      next_held <= 1'b0;
    end else if (take_decoded) begin
      next_held <= 1'b1;
    end else if (start) begin
      next_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_decoded) begin
      next_record.re <= decoded_re;
      next_record.im <= decoded_im;
      next_record.tag <= decoded_tag;
      next_record.column <= decoded_column;
      next_record.row <= decoded_row;
      next_record.phase_u <= decoded_phase_u;
      next_record.phase_v <= decoded_phase_v;
      next_record.clipped <= decoded_clipped;
    end
  end

  mce_taps u_taps (
    .clk                  (clk),
    .reset                (reset),
    .kernel_write_valid   (kernel_write_valid),
    .kernel_write_address (kernel_write_address),
    .kernel_write_data    (kernel_write_data),
    .fetch_valid          (decoded_valid && !next_held),
    .fetch_ready          (fetch_ready),
    .fetch_phase_u        (decoded_phase_u),
    .fetch_phase_v        (decoded_phase_v),
    .next_valid           (taps_next_valid),
    .take                 (start),
    .working_u            (working_u),
    .working_v            (working_v),
    .busy                 (taps_busy),
    .clock_enable_request (taps_clock_request)
  );

  mce_footprint #(
    .OFFSET (0)
  ) u_footprint (
    .clk             (clk),
    .reset           (reset),
    .pointer_next    (pointer_next),
    .start           (start),
    .ready           (footprint_ready),
    .tile            (1'b0),
    .mask            (1'b0),
    .column          (next_record.column),
    .row             (next_record.row),
    .busy            (footprint_busy),
    .first           (footprint_first),
    .last            (footprint_last),
    .request_valid   (gather_request_valid),
    .request_address (gather_request_address),
    .request_bank    (request_bank),
    .request_tap_u   (request_tap_u),
    .request_tap_v   (request_tap_v)
  );

  // ---------------------------------------------------------------------------
  // Credit and record queue
  // ---------------------------------------------------------------------------

  assign sums_transfer = sums_valid && sums_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 2'(start) - 2'(sums_transfer);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      flight_count <= '0;
    end else begin
      flight_count <= flight_count + 2'(start) - 2'(hand_over);
    end
  end

  always_ff @(posedge clk) begin
    if (hand_over) begin
      flight_head <= (flight_count == 2'd2) ? flight_tail : next_record;
      flight_tail <= next_record;
    end else if (start) begin
      if (flight_count == 2'd0) begin
        flight_head <= next_record;
      end else begin
        flight_tail <= next_record;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      age_active <= '0;
      age_first <= '0;
      age_last <= '0;
    end else begin
      age_active <= {age_active[ACCUMULATE_AGE-1:1], footprint_busy};
      age_first <= {age_first[ACCUMULATE_AGE-1:1], footprint_first};
      age_last <= {age_last[ACCUMULATE_AGE-1:1], footprint_last};
    end
  end

  assign hand_over = accumulators_complete && (!sums_valid || sums_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      accumulators_complete <= 1'b0;
    end else if (age_active[ACCUMULATE_AGE] && age_last[ACCUMULATE_AGE]) begin
      accumulators_complete <= 1'b1;
    end else if (hand_over) begin
      accumulators_complete <= 1'b0;
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    mce_gather_lane u_lane (
      .clk              (clk),
      .taps_u           (working_u),
      .taps_v           (working_v),
      .index_u          (request_tap_u[k]),
      .index_v          (request_tap_v[k]),
      .read_valid       (gather_read_valid[k]),
      .read_data        (gather_read_data[k]),
      .accumulate       (age_active[ACCUMULATE_AGE]),
      .accumulate_first (age_first[ACCUMULATE_AGE]),
      .hand_over        (hand_over),
      .sum_re           (sums_re[k]),
      .sum_im           (sums_im[k])
    );
  end

  // ---------------------------------------------------------------------------
  // Lane sums to the subtract stage
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      sums_valid <= 1'b0;
    end else if (hand_over) begin
      sums_valid <= 1'b1;
    end else if (sums_ready) begin
      sums_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hand_over) begin
      sums_sample_re <= flight_head.re;
      sums_sample_im <= flight_head.im;
      sums_tag <= flight_head.tag;
      sums_column <= flight_head.column;
      sums_row <= flight_head.row;
      sums_phase_u <= flight_head.phase_u;
      sums_phase_v <= flight_head.phase_v;
      sums_clipped <= flight_head.clipped;
    end
  end

  assign idle = !next_held && !taps_busy && (outstanding == '0);
  assign clock_enable = reset || decoded_valid || next_held || taps_busy || taps_clock_request
                        || (outstanding != '0);

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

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

  // Read data must return BANK_LATENCY cycles after its request, on the bank
  // that the pointer gave the lane in the request cycle.
  logic [BANK_LATENCY-1:0][LANES-1:0] expected_read_valid;
  logic [3:0]                         pointer;

  always_ff @(posedge clk) begin
    if (reset) begin
      expected_read_valid <= '0;
    end else begin
      expected_read_valid <= {expected_read_valid[BANK_LATENCY-2:0], gather_request_valid};
    end
    pointer <= pointer_next;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (gather_read_valid == expected_read_valid[BANK_LATENCY-1])
        else $error("mce_gather: read valid out of step with the requests");
      assert (!(age_active[ACCUMULATE_AGE] && age_first[ACCUMULATE_AGE] && accumulators_complete && !hand_over))
        else $error("mce_gather: lane sums overwritten before hand-over");
      assert (!(start && flight_count == 2'd2 && !hand_over))
        else $error("mce_gather: record queue overflow");
      assert (!(hand_over && flight_count == 2'd0))
        else $error("mce_gather: hand-over without a record");
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_bank_check
    always_ff @(posedge clk) begin
      if (reset_seen && !reset && footprint_busy) begin
        assert (request_bank[k] == pointer + 4'(k))
          else $error("mce_gather: lane %0d off the bank schedule", k);
      end
    end
  end

endmodule
