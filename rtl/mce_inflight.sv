// ============================================================================
// mce_inflight.sv  Scatter in-flight table and sum forwarding
// ============================================================================

module mce_inflight
  import mce_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset,

  // Lane request registers, age 0
  input  logic [LANES-1:0]                        request_valid,
  input  logic [LANES-1:0][3:0]                   request_bank,
  input  logic [LANES-1:0][WORD_ADDRESS_BITS-1:0] request_address,

  // Lane data registers, add operands and their valid entries, age 4
  input  logic [LANES-1:0]                        read_valid,
  input  logic [LANES-1:0][CELL_BITS-1:0]         read_data,
  output logic [LANES-1:0][CELL_BITS-1:0]         operand,
  output logic [LANES-1:0]                        add_valid,

  // Sum registers, age 5
  input  logic [LANES-1:0][CELL_BITS-1:0]         sum,

  // Write request registers, age WRITE_DELAY
  output logic [LANES-1:0]                        write_valid,
  output logic [LANES-1:0][WORD_ADDRESS_BITS-1:0] write_address,
  output logic [LANES-1:0][CELL_BITS-1:0]         write_data,

  output logic                                    busy
);

  // ==========================================================================
  // Forward candidates
  // ==========================================================================

  // Lane k reads bank (P + LANES + k) in the cycle with pointer P, and the
  // pointer steps by LANES, so whether an older operation d cycles ahead in
  // lane s used the same bank is fixed by the schedule. Only such entries are
  // compared, which keeps the select in front of the add to a few inputs.
  localparam int COMPARE_AGE = 3;
  localparam int ADD_AGE = 4;
  localparam int SUM_AGE = 5;
  localparam int LAST_DISTANCE = (WRITE_DELAY - 1 < INFLIGHT_AGES - ADD_AGE) ? WRITE_DELAY - 1 : INFLIGHT_AGES - ADD_AGE;

  function automatic bit shares_bank(int lane, int distance, int source);
    return (LANES * distance + lane - source + BANKS) % BANKS == 0;
  endfunction

  function automatic int candidate_count(int lane);
    int count;
    count = 0;
    for (int distance = 1; distance <= LAST_DISTANCE; distance++) begin
      for (int source = 0; source < LANES; source++) begin
        if (shares_bank(lane, distance, source)) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  // Candidates are numbered youngest first
  function automatic int candidate_distance(int lane, int index);
    int count;
    count = 0;
    for (int distance = 1; distance <= LAST_DISTANCE; distance++) begin
      for (int source = 0; source < LANES; source++) begin
        if (shares_bank(lane, distance, source)) begin
          if (count == index) begin
            return distance;
          end
          count++;
        end
      end
    end
    return 0;
  endfunction

  function automatic int candidate_source(int lane, int index);
    int count;
    count = 0;
    for (int distance = 1; distance <= LAST_DISTANCE; distance++) begin
      for (int source = 0; source < LANES; source++) begin
        if (shares_bank(lane, distance, source)) begin
          if (count == index) begin
            return source;
          end
          count++;
        end
      end
    end
    return 0;
  endfunction

  function automatic int most_candidates();
    int most;
    most = 1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (candidate_count(lane) > most) begin
        most = candidate_count(lane);
      end
    end
    return most;
  endfunction

  function automatic int deepest_distance();
    int deepest;
    deepest = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < candidate_count(lane); index++) begin
        if (candidate_distance(lane, index) > deepest) begin
          deepest = candidate_distance(lane, index);
        end
      end
    end
    return deepest;
  endfunction

  localparam int CANDIDATES = most_candidates();
  localparam int DEEPEST = deepest_distance();

  // Table depths
  localparam int ADDRESS_DEPTH = (COMPARE_AGE + DEEPEST > WRITE_DELAY) ? COMPARE_AGE + DEEPEST : WRITE_DELAY;
  localparam int SUM_DEPTH = (ADD_AGE + DEEPEST > WRITE_DELAY) ? ADD_AGE + DEEPEST : WRITE_DELAY;

  // ==========================================================================
  // Table entries by age
  // ==========================================================================

  logic [LANES-1:0]                        entry_valid   [1:ADDRESS_DEPTH];
  logic [LANES-1:0][3:0]                   entry_bank    [1:ADDRESS_DEPTH];
  logic [LANES-1:0][WORD_ADDRESS_BITS-1:0] entry_address [1:ADDRESS_DEPTH];
  logic [LANES-1:0][CELL_BITS-1:0]         entry_sum     [SUM_AGE+1:SUM_DEPTH];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int age = 1; age <= ADDRESS_DEPTH; age++) begin
        entry_valid[age] <= '0;
      end
    end else begin
      entry_valid[1] <= request_valid;
      for (int age = 2; age <= ADDRESS_DEPTH; age++) begin
        entry_valid[age] <= entry_valid[age-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    entry_bank[1] <= request_bank;
    entry_address[1] <= request_address;
    for (int age = 2; age <= ADDRESS_DEPTH; age++) begin
      entry_bank[age] <= entry_bank[age-1];
      entry_address[age] <= entry_address[age-1];
    end

    entry_sum[SUM_AGE+1] <= sum;
    for (int age = SUM_AGE + 2; age <= SUM_DEPTH; age++) begin
      entry_sum[age] <= entry_sum[age-1];
    end
  end

  assign add_valid = entry_valid[ADD_AGE];

  // Write request registers
  assign write_valid = entry_valid[WRITE_DELAY];
  assign write_address = entry_address[WRITE_DELAY];
  assign write_data = entry_sum[WRITE_DELAY];

  always_comb begin
    busy = 1'b0;
    for (int age = 1; age <= WRITE_DELAY; age++) begin
      busy = busy || (entry_valid[age] != '0);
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

  // ==========================================================================
  // Compare, youngest-match select and operand
  // ==========================================================================

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int COUNT = candidate_count(lane);

    logic [CANDIDATES-1:0]                match;
    logic [CANDIDATES-1:0]                youngest;
    logic [CANDIDATES-1:0]                select;
    logic [CANDIDATES-1:0][CELL_BITS-1:0] source_sum;
    logic [CELL_BITS-1:0]                 forwarded;

    for (genvar index = 0; index < CANDIDATES; index++) begin : g_candidate
      localparam int DISTANCE = candidate_distance(lane, index);
      localparam int SOURCE = candidate_source(lane, index);

      if (index < COUNT) begin : g_used
        assign match[index] = entry_valid[COMPARE_AGE][lane]
                           && entry_valid[COMPARE_AGE+DISTANCE][SOURCE]
                           && entry_bank[COMPARE_AGE][lane] == entry_bank[COMPARE_AGE+DISTANCE][SOURCE]
                           && entry_address[COMPARE_AGE][lane] == entry_address[COMPARE_AGE+DISTANCE][SOURCE];

        if (ADD_AGE + DISTANCE == SUM_AGE) begin : g_sum_register
          assign source_sum[index] = sum[SOURCE];
        end else begin : g_sum_entry
          assign source_sum[index] = entry_sum[ADD_AGE+DISTANCE][SOURCE];
        end

        // Late-result check in place of a stall
        always_ff @(posedge clk) begin
          if (reset_seen && !reset && entry_valid[ADD_AGE][lane] && select[index]) begin
            assert (ADD_AGE + DISTANCE >= SUM_AGE && ADD_AGE + DISTANCE <= INFLIGHT_AGES)
              else $error("forward from lane %0d age %0d has no sum yet", SOURCE, ADD_AGE + DISTANCE);
          end
        end
      end else begin : g_unused
        assign match[index] = 1'b0;
        assign source_sum[index] = '0;
      end
    end

    always_comb begin
      logic taken;
      taken = 1'b0;
      for (int index = 0; index < CANDIDATES; index++) begin
        youngest[index] = match[index] && !taken;
        taken = taken || match[index];
      end
    end

    always_ff @(posedge clk) begin
      select <= youngest;
    end

    always_comb begin
      forwarded = '0;
      for (int index = 0; index < CANDIDATES; index++) begin
        forwarded = forwarded | (source_sum[index] & {CELL_BITS{select[index]}});
      end
    end

    assign operand[lane] = (select != '0) ? forwarded : read_data[lane];

    // Read data arrives exactly BANK_LATENCY after the request
    always_ff @(posedge clk) begin
      if (reset_seen && !reset) begin
        assert (read_valid[lane] == entry_valid[ADD_AGE][lane])
          else $error("lane %0d read data out of step with its request", lane);
      end
    end
  end

  // ==========================================================================
  // Schedule check
  // ==========================================================================

  // Every stored older operation on the same cell inside the forward window
  // must be one of the compared candidates.
  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int age = COMPARE_AGE + 1; age <= ADDRESS_DEPTH; age++) begin
          for (int source = 0; source < LANES; source++) begin
            if (entry_valid[COMPARE_AGE][lane]
                && entry_valid[age][source]
                && age - COMPARE_AGE < WRITE_DELAY
                && entry_bank[COMPARE_AGE][lane] == entry_bank[age][source]
                && entry_address[COMPARE_AGE][lane] == entry_address[age][source]) begin
              assert (shares_bank(lane, age - COMPARE_AGE, source))
                else $error("lane %0d meets lane %0d at age %0d off the bank schedule", lane, source, age);
            end
          end
        end
      end
    end
  end

endmodule
