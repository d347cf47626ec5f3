// ============================================================================
// scan_tb.sv  Scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_tb;

  import mce_pkg::*;

  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int MAXIMUM_CHAIN = 1 << 16;

  // The stream runs twice the longest chain, so that every flop of every
  // chain is loaded and unloaded at least once, plus a margin of bits that
  // only the measured length can explain.
  localparam int MARGIN_BITS = 64;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  logic         vis_in_ready;
  logic         vis_out_valid;
  logic [63:0]  vis_out_data;
  logic         tile_in_ready;
  logic         tile_out_valid;
  logic [255:0] tile_out_data;
  logic         tile_out_last;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_err;

  // Shift mode with every functional input idle and both resets released
  mce dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .vis_in_valid   (1'b0),
    .vis_in_ready   (vis_in_ready),
    .vis_in_data    (96'd0),
    .vis_out_valid  (vis_out_valid),
    .vis_out_ready  (1'b0),
    .vis_out_data   (vis_out_data),
    .tile_in_valid  (1'b0),
    .tile_in_ready  (tile_in_ready),
    .tile_in_data   (256'd0),
    .tile_in_sel    (1'b0),
    .tile_in_last   (1'b0),
    .tile_out_valid (tile_out_valid),
    .tile_out_ready (1'b0),
    .tile_out_data  (tile_out_data),
    .tile_out_last  (tile_out_last),
    .reg_clk        (reg_clk),
    .reg_rst_n      (1'b1),
    .reg_req        (1'b0),
    .reg_we         (1'b0),
    .reg_addr       (12'd0),
    .reg_wdata      (32'd0),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_err        (reg_err),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Chain list
  // ==========================================================================

  int    listed_length [SCAN_CHAINS];
  string listed_clock [SCAN_CHAINS];
  int    chains_listed = 0;
  int    failures = 0;

  task automatic read_chains(string file_name);
    int    file;
    string line;
    int    index;
    int    length;
    string clock_name;

    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      listed_length[chain] = 0;
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("FAIL cannot open the chain list %s", file_name);
      failures++;
      return;
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() <= 1 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "chain %d %s %d", index, clock_name, length) != 3) begin
        $display("FAIL unreadable line in the chain list: %s", line);
        failures++;
      end else if (index < 0 || index >= SCAN_CHAINS || length <= 0 || length >= MAXIMUM_CHAIN) begin
        $display("FAIL chain %0d of %0d flops is out of range", index, length);
        failures++;
      end else begin
        listed_length[index] = length;
        listed_clock[index] = clock_name;
        chains_listed++;
      end
    end
    $fclose(file);
    if (chains_listed != SCAN_CHAINS) begin
      $display("FAIL %0d chains listed, %0d expected", chains_listed, SCAN_CHAINS);
      failures++;
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  logic [7:0] shifted_in [];
  logic [7:0] shifted_out [];

  // Bit t goes in before edge t, and the output is sampled before the same
  // edge. The kit's scan flops have only QN, so each flop inverts and a chain
  // of N flops gives out[t] = in[t - N] ^ (N mod 2).
  task automatic shift(int cycles, int seed);
    int unsigned random_state;

    shifted_in = new[cycles];
    shifted_out = new[cycles];
    random_state = seed;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      random_state = random_state * 32'd1103515245 + 32'd12345;
      shifted_in[cycle] = random_state[23:16];
      scan_in = shifted_in[cycle];
      #(0.4 * SHIFT_PERIOD_NS);
      shifted_out[cycle] = scan_out;
      #(0.1 * SHIFT_PERIOD_NS);
      clk = 1'b1;
      reg_clk = 1'b1;
      #(0.5 * SHIFT_PERIOD_NS);
      clk = 1'b0;
      reg_clk = 1'b0;
    end
  endtask

  function automatic bit chain_matches(int chain, int length, int cycles);
    for (int cycle = length; cycle < cycles; cycle++) begin
      if (shifted_out[cycle][chain] !== (shifted_in[cycle - length][chain] ^ 1'(length % 2))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int wrong_bits(int chain, int length, int cycles);
    int count = 0;
    for (int cycle = length; cycle < cycles; cycle++) begin
      if (shifted_out[cycle][chain] !== (shifted_in[cycle - length][chain] ^ 1'(length % 2))) begin
        count++;
      end
    end
    return count;
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string chain_file;
    int    longest;
    int    cycles;
    int    measured;
    int    seed;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      chain_file = "scan_chains.txt";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    read_chains(chain_file);

    longest = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      longest = (listed_length[chain] > longest) ? listed_length[chain] : longest;
    end
    cycles = 2 * longest + MARGIN_BITS;
    $display("scan: %0d chains listed in %s, %0d shift cycles at %0.1f ns", chains_listed, chain_file,
             cycles, SHIFT_PERIOD_NS);
    shift(cycles, seed);

    // Each chain's length is the only delay over which the whole unloaded
    // stream equals the loaded one, with the inversion that length gives.
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      measured = 0;
      for (int length = 1; length <= cycles - MARGIN_BITS && measured == 0; length++) begin
        if (chain_matches(chain, length, cycles)) begin
          measured = length;
        end
      end
      if (listed_length[chain] > 0 && measured == listed_length[chain]) begin
        $display("PASS chain %0d on %s: %0d flops listed and measured, %0d bits unloaded as loaded",
                 chain, listed_clock[chain], measured, cycles - measured);
      end else begin
        failures++;
        if (measured == 0) begin
          $display("FAIL chain %0d on %s: %0d flops listed, no length explains the unloaded stream (%0d of %0d bits wrong at the listed length)",
                   chain, listed_clock[chain], listed_length[chain],
                   wrong_bits(chain, listed_length[chain], cycles), cycles - listed_length[chain]);
        end else begin
          $display("FAIL chain %0d on %s: %0d flops listed, %0d measured",
                   chain, listed_clock[chain], listed_length[chain], measured);
        end
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS: %0d chains shift their own length and content", SCAN_CHAINS);
    end else begin
      $display("SCAN FAIL: %0d failures", failures);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
