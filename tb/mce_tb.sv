// ============================================================================
// mce_tb.sv  Self-checking top-level testbench of the engine
// ============================================================================

`timescale 1ns / 1ps

module mce_tb;

  import mce_pkg::*;
  import mce_model_pkg::*;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  localparam int  REGISTER_PERIOD_PS = 10000;
  localparam real REGISTER_START_NS = 3.37;
  localparam real REGISTER_SAMPLE_NS = 0.5;
  localparam real REGISTER_DRIVE_NS = 1.0;
  localparam real REGISTER_APPLY_NS = 1.2;
  localparam real REGISTER_RESET_NS = 2.0;

  // The clk period asked for is rounded to whole picoseconds and run exactly,
  // with the extra picosecond of an odd period in the low half. The bench
  // times everything from period_ps, never from the period asked for.
  int  period_ps = 1000;
  real period_ns = 1.0;

  // reg_clk period as set by the runs, and the period that the generator
  // took at its latest rising edge
  int  register_period_ps = REGISTER_PERIOD_PS;
  int  register_period_taken_ps = REGISTER_PERIOD_PS;

  // Phase of reg_clk behind clk that the bench asks for (-1 once taken), and
  // a flag for the first edge at the new phase
  int  register_phase_request_ps = -1;
  bit  register_clock_moved = 1'b0;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic         vis_in_valid;
  logic         vis_in_ready;
  logic [95:0]  vis_in_data;
  logic         vis_out_valid;
  logic         vis_out_ready;
  logic [63:0]  vis_out_data;
  logic         tile_in_valid;
  logic         tile_in_ready;
  logic [255:0] tile_in_data;
  logic         tile_in_sel;
  logic         tile_in_last;
  logic         tile_out_valid;
  logic         tile_out_ready;
  logic [255:0] tile_out_data;
  logic         tile_out_last;
  logic         reg_req;
  logic         reg_we;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_err;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  mce dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .vis_in_valid   (vis_in_valid),
    .vis_in_ready   (vis_in_ready),
    .vis_in_data    (vis_in_data),
    .vis_out_valid  (vis_out_valid),
    .vis_out_ready  (vis_out_ready),
    .vis_out_data   (vis_out_data),
    .tile_in_valid  (tile_in_valid),
    .tile_in_ready  (tile_in_ready),
    .tile_in_data   (tile_in_data),
    .tile_in_sel    (tile_in_sel),
    .tile_in_last   (tile_in_last),
    .tile_out_valid (tile_out_valid),
    .tile_out_ready (tile_out_ready),
    .tile_out_data  (tile_out_data),
    .tile_out_last  (tile_out_last),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_err        (reg_err),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clock generation
  // ==========================================================================

  initial begin
    real requested_ns;
    if (!$value$plusargs("period_ns=%f", requested_ns)) begin
      requested_ns = 1.0;
    end
    period_ps = int'(requested_ns * 1000.0);
    period_ns = real'(period_ps) / 1000.0;
    forever begin
      #(real'(period_ps - period_ps / 2) / 1000.0);
      clk = 1'b1;
      #(real'(period_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  // A new phase starts after the low half, at the given delay behind the
  // next clk rising edge, so the clock never has a short pulse.
  initial begin
    int high_ps;
    #(REGISTER_START_NS);
    forever begin
      register_period_taken_ps = register_period_ps;
      high_ps = register_period_taken_ps / 2;
      reg_clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      reg_clk = 1'b0;
      #(real'(register_period_taken_ps - high_ps) / 1000.0);
      if (register_phase_request_ps >= 0) begin
        @(posedge clk);
        #(real'(register_phase_request_ps) / 1000.0);
        register_phase_request_ps = -1;
        register_clock_moved = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Bench
  // ==========================================================================

  // The bench lives in a class, so that the simulator compiles each task once
  // instead of expanding it at every call.
  class mce_bench;

    // ========================================================================
    // Run state and reporting
    // ========================================================================

    string test_name = "workload";
    int    seed = 1;
    bit    keep_going = 1'b0;
    int    errors = 0;
    bit    finished = 1'b0;

    string groups [$] = '{"residuals", "tiles", "handshake", "ordering", "registers", "resets",
                          "figures", "model", "saturation"};
    int    group_passed [string];
    int    group_failed [string];

    mce_model model;

    function automatic string now_text();
      return $sformatf("%0.3f ns", $realtime);
    endfunction

    function automatic void print_summary();
      foreach (groups[index]) begin
        string name;
        name = groups[index];
        if (!group_passed.exists(name)) begin
          group_passed[name] = 0;
        end
        if (!group_failed.exists(name)) begin
          group_failed[name] = 0;
        end
        while (name.len() < 10) begin
          name = {name, " "};
        end
        $display("CHECK %s passed %6d  failed %4d", name, group_passed[groups[index]],
                 group_failed[groups[index]]);
      end
    endfunction

    // A mismatch ends the run at once, because the simulator stops on $error.
    // +keep_going collects more of them first, for diagnosis only.
    function automatic void end_run(bit passed, string reason);
      if (finished) begin
        return;
      end
      finished = 1'b1;
      print_summary();
      if (passed) begin
        $display("BENCH PASS");
        $finish;
      end else begin
        $display("BENCH FAIL %s", reason);
        $error("%s", reason);
        $finish;
      end
    endfunction

    function automatic void pass(string group);
      group_passed[group] = group_passed.exists(group) ? group_passed[group] + 1 : 1;
    endfunction

    function automatic void fail(string group, string message);
      errors++;
      group_failed[group] = group_failed.exists(group) ? group_failed[group] + 1 : 1;
      $display("ERROR %s [%s] %s: %s", now_text(), test_name, group, message);
      if (!keep_going || errors >= 25) begin
        end_run(1'b0, $sformatf("%s: %s", group, message));
      end
    endfunction

    function automatic void check(bit condition, string group, string message);
      if (condition) begin
        pass(group);
      end else begin
        fail(group, message);
      end
    endfunction

    // ========================================================================
    // Core clock bookkeeping
    // ========================================================================

    int unsigned cycle = 0;
    longint      clk_edge_ps = 0;
    int          reset_edges = 0;
    int          release_edges = 0;
    bit          outputs_checked = 1'b0;
    bit          reset_acted = 1'b0;
    int          core_reset_count = 0;
    realtime     core_release_time = 0.0;

    // Engine reset windows as measured on clk edges, the latest and the one
    // before it, and the edges on which the pending entry and exit fall
    localparam longint NEVER_PS = 64'h3FFF_FFFF_FFFF_FFFF;
    longint      core_entry_ps = -1;
    longint      core_exit_ps = -1;
    longint      previous_entry_ps = -1;
    longint      previous_exit_ps = -1;
    int unsigned entry_cycle = 0;
    int unsigned exit_cycle = 0;

    // ------------------------------------------------------------------------
    // Source queues
    // ------------------------------------------------------------------------

    typedef struct {
      logic [95:0] word;
      int          gap;
    } visibility_offer_t;

    typedef struct {
      logic [255:0] data;
      bit           sel;
      bit           last;
      int           gap;
    } beat_offer_t;

    visibility_offer_t visibility_queue [$];
    bit                visibility_offered = 1'b0;
    bit                visibility_taken = 1'b0;
    beat_offer_t       beat_queue [$];
    bit                beat_offered = 1'b0;
    bit                beat_taken = 1'b0;
    int                vis_out_ready_percent = 100;
    int                tile_out_ready_percent = 100;

    // ------------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------------

    typedef struct {
      residual_t   expected;
      int unsigned take_edge;
    } pending_residual_t;

    typedef struct {
      int          column;
      int          row;
      int unsigned out_edge;
    } footprint_t;

    pending_residual_t residual_queue [$];
    footprint_t        scatter_window [$];
    int unsigned       residual_edges [$];
    realtime           residual_times [$];
    int                latencies [$];
    int unsigned       last_take_edge = 0;
    int unsigned       last_out_edge = 0;
    int                visibilities_taken = 0;
    int                residuals_checked = 0;
    int                clipped_seen = 0;
    int                saturated_seen = 0;
    bit                offer_pending = 1'b0;
    int unsigned       offer_edge = 0;
    bit                previous_vis_valid = 1'b0;
    bit                previous_vis_ready = 1'b0;
    logic [63:0]       previous_vis_data;

    // ------------------------------------------------------------------------
    // Accumulation status
    // ------------------------------------------------------------------------

    // Take edge of the latest visibility with a limited update. ACC_SAT is
    // left unchecked after a clear that may have met updates of such a
    // visibility in flight, until a core reset, a later clear or a limiting
    // visibility taken after it decides the bit again.
    int                last_limit_edge = -1000;
    bit                saturation_open = 1'b0;
    int unsigned       saturation_open_edge = 0;

    // ------------------------------------------------------------------------
    // Tile transfers
    // ------------------------------------------------------------------------

    typedef struct {
      int sel;
      int beat;
    } load_beat_t;

    bit          load_requested = 1'b0;
    int unsigned load_request_edge = 0;
    bit          load_started = 1'b0;
    int          load_beat = 0;
    load_beat_t  load_beats [$];
    int          loads_done = 0;
    int          loads_behind_unload = 0;
    int unsigned load_first_edge = 0;
    int unsigned load_last_edge = 0;

    bit          unload_pending = 1'b0;
    bit          unload_tentative = 1'b0;
    int unsigned unload_block_edge = 0;
    int          unload_sel = 0;
    int          unload_beat = 0;
    bit          unload_started = 1'b0;
    int          unloads_done = 0;
    int unsigned unload_first_edge = 0;
    int unsigned unload_last_edge = 0;
    int          unload_cells_compared = 0;
    bit          previous_tile_valid = 1'b0;
    bit          previous_tile_ready = 1'b0;
    logic [255:0] previous_tile_data;
    logic        previous_tile_last;

    int          transfer_events = 0;
    int unsigned transfer_event_edge = 0;

    // HOLD as the core has it, from the acknowledge of the CTRL write on
    bit          hold_blocking = 1'b0;
    int unsigned hold_block_edge = 0;
    bit          held_confirmed = 1'b0;

    // CTRL write with UNLOAD in progress on the register port
    bit          unload_write_in_progress = 1'b0;
    bit          unload_write_sel = 1'b0;

    // ========================================================================
    // Drivers, a little after each rising edge
    // ========================================================================

    // Input values that the module's processes apply to the design
    logic         next_vis_in_valid = 1'b0;
    logic [95:0]  next_vis_in_data = '0;
    logic         next_vis_out_ready = 1'b0;
    logic         next_tile_in_valid = 1'b0;
    logic [255:0] next_tile_in_data = '0;
    logic         next_tile_in_sel = 1'b0;
    logic         next_tile_in_last = 1'b0;
    logic         next_tile_out_ready = 1'b0;
    logic         next_reg_req = 1'b0;
    logic         next_reg_we = 1'b0;
    logic [11:0]  next_reg_addr = '0;
    logic [31:0]  next_reg_wdata = '0;
    bit           core_reset_request = 1'b1;
    bit           register_reset_request = 1'b1;

    function automatic logic [95:0] junk96();
      return {$urandom, $urandom, $urandom};
    endfunction

    function automatic logic [255:0] junk256();
      logic [255:0] value;
      for (int index = 0; index < 8; index++) begin
        value[32 * index +: 32] = $urandom;
      end
      return value;
    endfunction

    function automatic void drive_inputs();
      if (visibility_taken) begin
        if (visibility_queue.size() > 0) begin
          void'(visibility_queue.pop_front());
        end
        visibility_offered = 1'b0;
        visibility_taken = 1'b0;
      end
      if (!visibility_offered && visibility_queue.size() > 0) begin
        if (visibility_queue[0].gap > 0) begin
          visibility_queue[0].gap--;
        end else begin
          visibility_offered = 1'b1;
        end
      end
      next_vis_in_valid = visibility_offered;
      next_vis_in_data = visibility_offered ? visibility_queue[0].word : junk96();

      if (beat_taken) begin
        if (beat_queue.size() > 0) begin
          void'(beat_queue.pop_front());
        end
        beat_offered = 1'b0;
        beat_taken = 1'b0;
      end
      if (!beat_offered && beat_queue.size() > 0) begin
        if (beat_queue[0].gap > 0) begin
          beat_queue[0].gap--;
        end else begin
          beat_offered = 1'b1;
        end
      end
      next_tile_in_valid = beat_offered;
      next_tile_in_data = beat_offered ? beat_queue[0].data : junk256();
      next_tile_in_sel = beat_offered ? beat_queue[0].sel : 1'($urandom);
      next_tile_in_last = beat_offered ? beat_queue[0].last : 1'($urandom);

      next_vis_out_ready = $urandom_range(99) < vis_out_ready_percent;
      next_tile_out_ready = $urandom_range(99) < tile_out_ready_percent;
    endfunction

    // Sources drop what they offer, as after a reset of their own
    function automatic void flush_sources();
      visibility_queue.delete();
      visibility_offered = 1'b0;
      visibility_taken = 1'b0;
      beat_queue.delete();
      beat_offered = 1'b0;
      beat_taken = 1'b0;
    endfunction

    // ========================================================================
    // Monitors, just before each rising edge
    // ========================================================================

    function automatic void note_transfer_event();
      transfer_events++;
      transfer_event_edge = cycle;
    endfunction

    // Cells that a core reset leaves unknown
    function automatic void core_reset_acted();
      foreach (residual_queue[index]) begin
        if (!residual_queue[index].expected.clipped) begin
          model.forget_footprint(RESIDUAL_TILE, residual_queue[index].expected.column,
                                 residual_queue[index].expected.row);
        end
      end
      foreach (scatter_window[index]) begin
        model.forget_footprint(RESIDUAL_TILE, scatter_window[index].column, scatter_window[index].row);
      end
      foreach (load_beats[index]) begin
        model.forget_beat(load_beats[index].sel, load_beats[index].beat);
      end
      residual_queue.delete();
      scatter_window.delete();
      load_beats.delete();
      offer_pending = 1'b0;
      load_requested = 1'b0;
      load_started = 1'b0;
      load_beat = 0;
      unload_pending = 1'b0;
      unload_tentative = 1'b0;
      unload_started = 1'b0;
      unload_beat = 0;
      hold_blocking = 1'b0;
      held_confirmed = 1'b0;
      saturation_open = 1'b0;
      model.reset_registers();
      flush_sources();
      note_transfer_event();
    endfunction

    function automatic void monitor_reset();
      if (!rst_n && reset_edges >= 4) begin
        check(vis_in_ready === 1'b0 && tile_in_ready === 1'b0 &&
              vis_out_valid === 1'b0 && tile_out_valid === 1'b0, "resets",
              $sformatf("ports not idle in core reset: vis_in_ready %b tile_in_ready %b vis_out_valid %b tile_out_valid %b",
                        vis_in_ready, tile_in_ready, vis_out_valid, tile_out_valid));
        if (!reset_acted) begin
          reset_acted = 1'b1;
          outputs_checked = 1'b1;
          core_reset_acted();
        end
      end
      if (rst_n) begin
        reset_acted = 1'b0;
      end
    endfunction

    function automatic bit in_reset_window();
      return !rst_n || !outputs_checked;
    endfunction

    function automatic void monitor_visibility_input();
      int unsigned edge_number;
      pending_residual_t entry;
      int limited_before;
      edge_number = cycle + 1;

      // Ready rules against transfers and HOLD
      if (!in_reset_window()) begin
        if (load_requested && cycle >= load_request_edge + 2) begin
          check(vis_in_ready === 1'b0, "ordering",
                $sformatf("vis_in_ready high %0d cycles after the load request", cycle - load_request_edge));
        end
        if (unload_pending && !unload_tentative && cycle >= unload_block_edge + 2) begin
          check(vis_in_ready === 1'b0, "ordering", "vis_in_ready high while an unload is pending or running");
        end
        if (hold_blocking && cycle >= hold_block_edge + 2) begin
          check(vis_in_ready === 1'b0, "ordering", "vis_in_ready high while HOLD is set");
        end
        if (vis_in_ready !== 1'b0 && vis_in_ready !== 1'b1) begin
          fail("handshake", "vis_in_ready unknown");
        end
      end

      if (vis_in_valid && vis_in_ready === 1'b1) begin
        visibility_taken = 1'b1;
        limited_before = model.saturated_cells;
        entry.expected = model.process(vis_in_data);
        entry.take_edge = edge_number;
        if (model.saturated_cells != limited_before) begin
          last_limit_edge = int'(edge_number);
          if (saturation_open && edge_number > saturation_open_edge) begin
            saturation_open = 1'b0;
          end
        end
        if (!entry.expected.known) begin
          fail("model", $sformatf("visibility %h uses cells or kernel words never loaded", vis_in_data));
        end
        residual_queue.push_back(entry);
        last_take_edge = edge_number;
        visibilities_taken++;
      end
    endfunction

    function automatic void monitor_visibility_output();
      int unsigned edge_number;
      edge_number = cycle + 1;
      if (in_reset_window()) begin
        previous_vis_valid = 1'b0;
        offer_pending = 1'b0;
        return;
      end
      if (vis_out_valid !== 1'b0 && vis_out_valid !== 1'b1) begin
        fail("handshake", "vis_out_valid unknown");
        return;
      end

      // An offered residual stays until taken
      if (previous_vis_valid && !previous_vis_ready) begin
        check(vis_out_valid === 1'b1 && vis_out_data === previous_vis_data, "handshake",
              $sformatf("residual withdrawn or changed before it was taken: was %h, now valid %b data %h",
                        previous_vis_data, vis_out_valid, vis_out_data));
      end
      if (vis_out_valid && !offer_pending) begin
        offer_pending = 1'b1;
        offer_edge = cycle;
      end

      if (vis_out_valid && vis_out_ready) begin
        if (residual_queue.size() == 0) begin
          fail("residuals", $sformatf("residual %h offered with no visibility outstanding", vis_out_data));
        end else begin
          pending_residual_t entry;
          footprint_t footprint;
          entry = residual_queue.pop_front();
          if (vis_out_data === entry.expected.word) begin
            pass("residuals");
          end else begin
            fail("residuals", $sformatf("visibility %h: expected %h (re %0d im %0d tag %h clipped %b sat %b), seen %h (re %0d im %0d tag %h clipped %b sat %b)",
                                        entry.expected.visibility, entry.expected.word,
                                        $signed(entry.expected.word[15:0]), $signed(entry.expected.word[31:16]),
                                        entry.expected.word[47:32], entry.expected.word[48], entry.expected.word[49],
                                        vis_out_data, $signed(vis_out_data[15:0]), $signed(vis_out_data[31:16]),
                                        vis_out_data[47:32], vis_out_data[48], vis_out_data[49]));
          end
          residuals_checked++;
          clipped_seen += int'(entry.expected.clipped);
          saturated_seen += int'(entry.expected.word[49]);
          latencies.push_back(int'(offer_edge) - int'(entry.take_edge));
          residual_edges.push_back(edge_number);
          residual_times.push_back($realtime);
          last_out_edge = edge_number;
          if (!entry.expected.clipped) begin
            footprint.column = entry.expected.column;
            footprint.row = entry.expected.row;
            footprint.out_edge = edge_number;
            scatter_window.push_back(footprint);
          end
        end
        offer_pending = 1'b0;
      end
      while (scatter_window.size() > 0 && scatter_window[0].out_edge + 400 < edge_number) begin
        void'(scatter_window.pop_front());
      end
      previous_vis_valid = vis_out_valid;
      previous_vis_ready = vis_out_ready;
      previous_vis_data = vis_out_data;
    endfunction

    function automatic void monitor_tile_input();
      int unsigned edge_number;
      edge_number = cycle + 1;
      if (in_reset_window()) begin
        return;
      end
      if (tile_in_ready !== 1'b0 && tile_in_ready !== 1'b1) begin
        fail("handshake", "tile_in_ready unknown");
        return;
      end

      // A beat offered while no transfer runs requests a load
      if (tile_in_valid && !load_requested && !unload_started && release_edges > 4) begin
        if (unload_pending) begin
          loads_behind_unload++;
        end
        load_requested = 1'b1;
        load_request_edge = edge_number;
        load_started = 1'b0;
        load_beat = 0;
        note_transfer_event();
      end

      // Once started, a load takes a beat in every cycle that offers one
      if (load_started && tile_in_valid) begin
        check(tile_in_ready === 1'b1, "tiles",
              $sformatf("load stalled at beat %0d with a beat offered", load_beat));
      end

      if (tile_in_valid && tile_in_ready) begin
        load_beat_t record;
        if (unload_pending) begin
          fail("ordering", $sformatf("load beat %0d taken while an unload is pending or running", load_beat));
        end
        if (!load_started) begin
          load_started = 1'b1;
          load_requested = 1'b1;
          load_first_edge = edge_number;
        end
        model.write_beat(int'(tile_in_sel), load_beat, tile_in_data);
        record.sel = int'(tile_in_sel);
        record.beat = load_beat;
        load_beats.push_back(record);
        beat_taken = 1'b1;
        if (tile_in_last) begin
          load_requested = 1'b0;
          load_started = 1'b0;
          load_beat = 0;
          load_last_edge = edge_number;
          load_beats.delete();
          loads_done++;
          note_transfer_event();
        end else begin
          load_beat = (load_beat + 1) % TILE_BEATS;
        end
      end
    endfunction

    function automatic void monitor_tile_output();
      int unsigned edge_number;
      edge_number = cycle + 1;
      if (in_reset_window()) begin
        previous_tile_valid = 1'b0;
        return;
      end
      if (tile_out_valid !== 1'b0 && tile_out_valid !== 1'b1) begin
        fail("handshake", "tile_out_valid unknown");
        return;
      end

      if (previous_tile_valid && !previous_tile_ready) begin
        check(tile_out_valid === 1'b1 && tile_out_data === previous_tile_data &&
              tile_out_last === previous_tile_last, "handshake",
              $sformatf("tile beat %0d withdrawn or changed before it was taken", unload_beat));
      end

      if (tile_out_valid && !unload_pending) begin
        if (unload_write_in_progress) begin
          // The unload began before its write was acknowledged
          unload_pending = 1'b1;
          unload_tentative = 1'b1;
          unload_sel = int'(unload_write_sel);
          unload_beat = 0;
          unload_started = 1'b0;
          note_transfer_event();
        end else begin
          fail("tiles", "tile_out_valid high with no unload requested");
        end
      end

      // Once started, an unload offers a beat in every cycle until its last
      if (unload_started && !tile_out_valid) begin
        fail("tiles", $sformatf("unload paused before beat %0d", unload_beat));
      end

      if (tile_out_valid && tile_out_ready && unload_pending) begin
        logic [255:0] expected;
        logic [3:0] known;
        if (load_started) begin
          fail("ordering", "unload beat sent while a load runs");
        end
        if (!unload_started) begin
          unload_started = 1'b1;
          unload_first_edge = edge_number;
        end
        expected = model.read_beat(unload_sel, unload_beat);
        known = model.beat_known(unload_sel, unload_beat);
        for (int q = 0; q < 4; q++) begin
          if (known[q]) begin
            unload_cells_compared++;
            if (tile_out_data[64 * q +: 64] === expected[64 * q +: 64]) begin
              pass("tiles");
            end else begin
              fail("tiles", $sformatf("%s tile cell (lu %0d, lv %0d), beat %0d: expected re %0d im %0d, seen re %0d im %0d",
                                      unload_sel ? "residual" : "model", 4 * (unload_beat % 16) + q,
                                      unload_beat / 16, unload_beat,
                                      $signed(expected[64 * q +: 32]), $signed(expected[64 * q + 32 +: 32]),
                                      $signed(tile_out_data[64 * q +: 32]),
                                      $signed(tile_out_data[64 * q + 32 +: 32])));
            end
          end
        end
        check(tile_out_last === (unload_beat == TILE_BEATS - 1), "tiles",
              $sformatf("tile_out_last %b on beat %0d", tile_out_last, unload_beat));
        if (unload_beat == TILE_BEATS - 1) begin
          unload_pending = 1'b0;
          unload_tentative = 1'b0;
          unload_started = 1'b0;
          unload_beat = 0;
          unload_last_edge = edge_number;
          unloads_done++;
          note_transfer_event();
        end else begin
          unload_beat++;
        end
      end
      previous_tile_valid = tile_out_valid;
      previous_tile_ready = tile_out_ready;
      previous_tile_data = tile_out_data;
      previous_tile_last = tile_out_last;
    endfunction

    function automatic void sample_ports();
      if (finished) begin
        return;
      end
      monitor_reset();
      monitor_visibility_input();
      monitor_visibility_output();
      monitor_tile_input();
      monitor_tile_output();
    endfunction

    // $realtime is copied before it is scaled, since one simulator truncates
    // it to whole nanoseconds inside a product
    function automatic longint now_ps();
      realtime now;
      now = $realtime;
      return longint'(now * 1000.0);
    endfunction

    // The engine enters and leaves reset on the third clk edge after rst_n
    // changes (block specification, section 6). The bench changes rst_n 0.3
    // cycle after an edge, where no synchronizer can just miss it, and takes
    // the time of the window's edges from the clock itself.
    function automatic void count_core_edge();
      longint time_ps;
      time_ps = now_ps();
      if (cycle > 0 && time_ps - clk_edge_ps != period_ps) begin
        fail("figures", $sformatf("clk edge %0d ps after the one before, expected %0d ps", time_ps - clk_edge_ps,
                                  period_ps));
      end
      clk_edge_ps = time_ps;
      cycle++;
      if (!rst_n) begin
        reset_edges++;
        if (reset_edges == 1) begin
          entry_cycle = cycle + 2;
        end
        release_edges = 0;
      end else begin
        reset_edges = 0;
        release_edges++;
        if (release_edges == 1) begin
          exit_cycle = cycle + 2;
        end
      end
      if (cycle == entry_cycle) begin
        previous_entry_ps = core_entry_ps;
        previous_exit_ps = core_exit_ps;
        core_entry_ps = time_ps;
        core_exit_ps = NEVER_PS;
      end
      if (cycle == exit_cycle) begin
        core_exit_ps = time_ps;
      end
    endfunction

    // Time of a clk edge by number, past or to come
    function automatic longint clk_edge_time_ps(int unsigned edge_number);
      return clk_edge_ps + (longint'(edge_number) - longint'(cycle)) * period_ps;
    endfunction

    // Last clk edge at or before a time
    function automatic int unsigned clk_edge_at_or_before(longint time_ps);
      longint distance;
      distance = time_ps - clk_edge_ps;
      if (distance >= 0) begin
        return cycle + int'(distance / period_ps);
      end
      return cycle - int'((-distance + period_ps - 1) / period_ps);
    endfunction

    // Position of a time within the clk period, 0 on a clk edge
    function automatic int clk_phase_ps(longint time_ps);
      longint phase;
      phase = (time_ps - clk_edge_ps) % period_ps;
      return int'(phase < 0 ? phase + period_ps : phase);
    endfunction

    // Engine reset at a time: 0 out, 1 in, 2 on a clk edge where it entered
    // or left, which a reg_clk edge at the same time may see either way
    localparam int ENGINE_OUT = 0;
    localparam int ENGINE_IN = 1;
    localparam int ENGINE_EDGE = 2;

    function automatic int engine_reset_state(longint time_ps);
      if (time_ps == core_entry_ps || time_ps == core_exit_ps || time_ps == previous_entry_ps ||
          time_ps == previous_exit_ps) begin
        return ENGINE_EDGE;
      end
      if (core_entry_ps >= 0 && time_ps > core_entry_ps) begin
        return time_ps < core_exit_ps ? ENGINE_IN : ENGINE_OUT;
      end
      return (previous_entry_ps >= 0 && time_ps > previous_entry_ps && time_ps < previous_exit_ps) ? ENGINE_IN
                                                                                                     : ENGINE_OUT;
    endfunction

    // ========================================================================
    // Register port
    // ========================================================================

    typedef struct {
      bit          acknowledged;
      bit          refused;
      logic [31:0] data;
    } register_result_t;

    // State when the pending request was raised
    typedef struct {
      realtime     time_ns;
      int          raise_edge;
      int unsigned edge_number;
      bit          core_reset;
      int          core_resets;
      int          events;
      int          held;
      int          busy;
      bit          hold;
    } request_snapshot_t;

    request_snapshot_t request_snapshot;

    int      reg_reset_edges = 0;
    int      reg_release_edges = 0;
    int      register_active_edge = 0;
    int      reg_reset_count = 0;
    bit      register_busy = 1'b0;
    logic    previous_ack = 1'b0;
    int      register_accesses = 0;
    realtime register_time_total = 0.0;

    // reg_clk edges, numbered from 1, with the times of the latest ones
    localparam int REGISTER_HISTORY = 256;
    int      register_edges = 0;
    longint  register_edge_times [REGISTER_HISTORY];
    int      register_edge_period_ps = 0;

    // Phase that every reg_clk edge must keep, -1 where it may move
    int      register_phase_hold_ps = -1;

    // Edge that sampled the latest request, and its phase against clk
    int      sample_edge = 0;
    int      sample_phase_ps = 0;

    // clk edge at which the latest acknowledge was seen
    int unsigned acknowledge_edge = 0;

    // The port's own reset ends on the third reg_clk edge after reg_rst_n
    // rises, so it takes a request again from the fourth
    function automatic void count_register_edge();
      longint time_ps;
      int phase;
      time_ps = now_ps();
      if (register_edges > 0 && !register_clock_moved &&
          time_ps - register_edge_times[register_edges % REGISTER_HISTORY] != register_edge_period_ps) begin
        fail("figures", $sformatf("reg_clk edge %0d ps after the one before, expected %0d ps",
                                  time_ps - register_edge_times[register_edges % REGISTER_HISTORY],
                                  register_edge_period_ps));
      end
      register_clock_moved = 1'b0;
      register_edge_period_ps = register_period_taken_ps;
      register_edges++;
      register_edge_times[register_edges % REGISTER_HISTORY] = time_ps;
      phase = clk_phase_ps(time_ps);
      if (register_phase_hold_ps >= 0 && phase != register_phase_hold_ps) begin
        fail("figures", $sformatf("reg_clk edge %0d ps behind clk, expected %0d ps", phase, register_phase_hold_ps));
      end

      if (!reg_rst_n) begin
        reg_reset_edges++;
        reg_release_edges = 0;
      end else begin
        reg_reset_edges = 0;
        reg_release_edges++;
        if (reg_release_edges == 4) begin
          register_active_edge = register_edges;
        end
      end
    endfunction

    // Time of a reg_clk edge by number: a recent one as it was seen, or one
    // to come at the period that the generator has taken
    function automatic longint register_edge_time_ps(int edge_number);
      if (edge_number > register_edges) begin
        return register_edge_times[register_edges % REGISTER_HISTORY] +
               longint'(edge_number - register_edges) * register_edge_period_ps;
      end
      if (edge_number < 1 || edge_number <= register_edges - REGISTER_HISTORY) begin
        fail("figures", $sformatf("reg_clk edge %0d is no longer in the history, at edge %0d", edge_number,
                                  register_edges));
        return 0;
      end
      return register_edge_times[edge_number % REGISTER_HISTORY];
    endfunction

    // Last reg_clk edge before a time, from the latest edge on
    function automatic int register_edge_before(longint time_ps);
      longint latest;
      latest = register_edge_times[register_edges % REGISTER_HISTORY];
      if (time_ps <= latest) begin
        fail("figures", "reg_clk edge asked for before the latest one");
      end
      return register_edges + int'((time_ps - latest - 1) / register_edge_period_ps);
    endfunction

    // Port rules, checked at every register clock edge
    function automatic void monitor_register_port();
      if (finished) begin
        return;
      end
      if (!reg_rst_n && reg_reset_edges >= 4) begin
        check(reg_ack === 1'b0, "resets", "reg_ack high during a register reset");
      end
      if (reg_rst_n && reg_reset_edges == 0 && outputs_checked) begin
        if (reg_ack === 1'b1 && previous_ack !== 1'b1 && reg_req !== 1'b1) begin
          fail("registers", "reg_ack raised with no request");
        end
        if (reg_ack === 1'b0 && previous_ack === 1'b1 && reg_req === 1'b1) begin
          fail("registers", "reg_ack lowered before reg_req");
        end
        if (reg_ack === 1'b1 && reg_err === 1'b1) begin
          check(reg_rdata === 32'h0, "registers", $sformatf("refused access returned rdata %h", reg_rdata));
        end
      end
      previous_ack = reg_ack;
    endfunction

    // Raise a request a little after the next reg_clk edge, or after the
    // given one if it is still to come
    task automatic register_slot(int edge_number);
      longint delay_ps;
      if (edge_number <= 0) begin
        @(posedge reg_clk);
        #(REGISTER_DRIVE_NS);
        return;
      end
      wait (register_edges >= edge_number);
      delay_ps = register_edge_time_ps(edge_number) + longint'(REGISTER_DRIVE_NS * 1000.0) - now_ps();
      if (delay_ps < 0) begin
        fail("registers", $sformatf("request for reg_clk edge %0d raised %0d ps late", edge_number, -delay_ps));
        return;
      end
      #(real'(delay_ps) / 1000.0);
    endtask

    // Four-phase access. An access cut by a register reset returns with
    // acknowledged low, after the host has dropped its request.
    task automatic register_raw(input bit write, input logic [11:0] address, input logic [31:0] data,
                                output register_result_t result, input int raise_after = 0);
      int waited;
      int resets_before;
      result.acknowledged = 1'b0;
      result.refused = 1'b0;
      result.data = '0;
      wait (!register_busy);
      register_busy = 1'b1;
      register_slot(raise_after);
      resets_before = reg_reset_count;
      next_reg_we = write;
      next_reg_addr = address;
      next_reg_wdata = data;
      next_reg_req = 1'b1;
      request_snapshot.time_ns = $realtime;
      request_snapshot.raise_edge = register_edges;
      request_snapshot.edge_number = cycle;
      request_snapshot.core_reset = !rst_n;
      request_snapshot.core_resets = core_reset_count;
      request_snapshot.events = transfer_events;
      request_snapshot.held = held_state();
      request_snapshot.busy = (cycle < transfer_event_edge + 16) ? 2 : int'(transfer_busy());
      request_snapshot.hold = model.hold;
      if (write && address == ADDRESS_CTRL && data[CTRL_UNLOAD]) begin
        unload_write_in_progress = 1'b1;
        unload_write_sel = data[CTRL_UNLOAD_SEL];
      end
      // HOLD may clear in the core well before the acknowledge
      if (write && address == ADDRESS_CTRL && !data[CTRL_HOLD]) begin
        hold_blocking = 1'b0;
      end

      waited = 0;
      forever begin
        @(posedge reg_clk);
        #(REGISTER_SAMPLE_NS);
        if (!reg_rst_n || reg_reset_count != resets_before) begin
          #(REGISTER_DRIVE_NS - REGISTER_SAMPLE_NS);
          next_reg_req = 1'b0;
          unload_write_in_progress = 1'b0;
          register_busy = 1'b0;
          return;
        end
        if (reg_ack === 1'b1) begin
          break;
        end
        waited++;
        if (waited > 200) begin
          fail("registers", $sformatf("no acknowledge for %s of address %h", write ? "write" : "read", address));
          next_reg_req = 1'b0;
          register_busy = 1'b0;
          return;
        end
      end
      result.acknowledged = 1'b1;
      result.refused = reg_err;
      result.data = reg_rdata;
      acknowledge_edge = cycle;
      #(REGISTER_DRIVE_NS - REGISTER_SAMPLE_NS);

      // A slow host keeps its request up for a few cycles after the acknowledge
      if ($urandom_range(3) == 0) begin
        repeat ($urandom_range(1, 3)) begin
          @(posedge reg_clk);
          #(REGISTER_DRIVE_NS);
        end
      end
      next_reg_req = 1'b0;
      next_reg_we = 1'($urandom);
      next_reg_addr = 12'($urandom);
      next_reg_wdata = $urandom;

      waited = 0;
      forever begin
        @(posedge reg_clk);
        #(REGISTER_SAMPLE_NS);
        if (!reg_rst_n || reg_ack === 1'b0) begin
          break;
        end
        waited++;
        if (waited > 200) begin
          fail("registers", "reg_ack stays high after reg_req fell");
          break;
        end
      end
      #(REGISTER_DRIVE_NS - REGISTER_SAMPLE_NS);
      register_busy = 1'b0;
    endtask

    // HELD and TILE_BUSY as the bench knows them: 0, 1 or 2 for unknown
    function automatic int held_state();
      if (!model.hold) begin
        return 0;
      end
      return held_confirmed ? 1 : 2;
    endfunction

    function automatic bit transfer_busy();
      return load_requested || unload_pending;
    endfunction

    function automatic void check_status(logic [31:0] value, int unsigned start_edge, int events_before,
                                         int busy_before, bit hold_before);
      check(value[31:4] == 0, "registers", $sformatf("STATUS unlisted bits set: %h", value));
      check(!value[STATUS_HELD] || value[STATUS_DRAINED], "registers",
            $sformatf("STATUS HELD without DRAINED: %h", value));
      if (!hold_before && !model.hold) begin
        check(!value[STATUS_HELD], "registers", $sformatf("STATUS HELD with HOLD clear: %h", value));
      end
      if (busy_before != 2 && events_before == transfer_events) begin
        check(value[STATUS_TILE_BUSY] == busy_before[0], "registers",
              $sformatf("STATUS TILE_BUSY %b, expected %0d", value[STATUS_TILE_BUSY], busy_before));
      end
      if (residual_queue.size() == 0 && last_take_edge + 200 < start_edge && rst_n) begin
        check(value[STATUS_DRAINED], "registers", $sformatf("STATUS not DRAINED with the engine idle: %h", value));
      end

      // ACC_SAT is decided once every visibility taken before the request has drained
      if (value[STATUS_DRAINED] && last_take_edge < start_edge && !saturation_open) begin
        check(value[STATUS_ACC_SAT] == model.acc_sat, "registers",
              $sformatf("STATUS ACC_SAT %b, expected %b: %h", value[STATUS_ACC_SAT], model.acc_sat, value));
      end
      if (value[STATUS_HELD] && model.hold) begin
        held_confirmed = 1'b1;
      end
    endfunction

    // Access with expectations from the model. The outcome may be left open
    // where the core's state was changing during the access.
    task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                   output register_result_t result, input int raise_after = 0);
      int unsigned start_edge;
      int events_before;
      int held_before;
      int busy_before;
      bit hold_before;
      int engine_state;
      bit core_reset;
      bit can_refuse;
      bit can_accept;
      bit refused_case;
      bit is_status;
      bit unload_request;
      logic [31:0] expected_data;

      register_raw(write, address, data, result, raise_after);
      unload_write_in_progress = 1'b0;
      sample_edge = request_snapshot.raise_edge + 1;
      if (sample_edge < register_active_edge) begin
        sample_edge = register_active_edge;
      end
      sample_phase_ps = clk_phase_ps(register_edge_time_ps(sample_edge));
      if (phase_binning) begin
        access_bins[phase_bin(sample_phase_ps)]++;
      end
      if (!result.acknowledged) begin
        return;
      end
      register_accesses++;
      register_time_total += $realtime - request_snapshot.time_ns;
      start_edge = request_snapshot.edge_number;
      events_before = request_snapshot.events;
      held_before = request_snapshot.held;
      hold_before = request_snapshot.hold;
      busy_before = request_snapshot.busy;

      // A request raised while rst_n is low, or cut by a core reset, is
      // refused. The runs start such resets just after the request is raised,
      // before the core can have answered it.
      core_reset = request_snapshot.core_reset || core_reset_count != request_snapshot.core_resets;

      // Accesses are refused while the core reset is in force (interface
      // specification, section 7.2), and the register port learns of it only
      // through the two reg_clk stages of the core_in_reset synchronizer
      // (block specification, sections 5.3 and 6). A request that the port
      // first samples on reg_clk edge S, out of its own reset, is therefore
      // refused when the engine was in reset at edge S-2, and served when it
      // was not. Where edge S-2 falls on the very clk edge on which the engine
      // entered or left reset, the synchronizer may take the change there or
      // one edge later, and either outcome is allowed. No other edge is left
      // open. Times are those that the clocks were seen to run.
      engine_state = engine_reset_state(register_edge_time_ps(sample_edge - 2));
      core_reset = core_reset || engine_state == ENGINE_IN;
      if (events_before != transfer_events) begin
        busy_before = 2;
      end

      // Outcomes allowed by the bench's knowledge
      can_refuse = 1'b0;
      can_accept = 1'b0;
      for (int held = 0; held < 2; held++) begin
        for (int busy = 0; busy < 2; busy++) begin
          if ((held_before == 2 || held == held_before) && (busy_before == 2 || busy == busy_before)) begin
            refused_case = model.refuses(write, address, data, held[0], busy[0]);
            can_refuse |= refused_case;
            can_accept |= !refused_case;
          end
        end
      end
      if (core_reset) begin
        can_refuse = 1'b1;
        can_accept = 1'b0;
      end else if (engine_state == ENGINE_EDGE) begin
        can_refuse = 1'b1;
      end

      if (result.refused) begin
        if (write && address == ADDRESS_CTRL && model.hold && !hold_blocking) begin
          hold_blocking = 1'b1;
          hold_block_edge = cycle;
        end
        check(can_refuse, "registers",
              $sformatf("%s of address %h data %h refused, expected it taken", write ? "write" : "read",
                        address, data));
        check(result.data === 32'h0, "registers", $sformatf("refused access returned %h", result.data));
        return;
      end
      check(can_accept, "registers",
            $sformatf("%s of address %h data %h taken, expected it refused%s", write ? "write" : "read",
                      address, data, core_reset ? " in a core reset" : ""));
      if (!can_accept) begin
        return;
      end

      model.access(write, address, data, expected_data, is_status, unload_request);
      if (!write) begin
        if (is_status) begin
          check_status(result.data, start_edge, events_before, busy_before, hold_before);
        end else begin
          check(result.data === expected_data, "registers",
                $sformatf("read of address %h: expected %h, seen %h", address, expected_data, result.data));
        end
      end
      if (write && address == ADDRESS_CTRL) begin
        if (data[CTRL_CLEAR_SAT]) begin
          saturation_open = last_limit_edge + 200 >= int'(start_edge);
          saturation_open_edge = cycle;
        end
        if (data[CTRL_HOLD]) begin
          if (!hold_blocking) begin
            hold_blocking = 1'b1;
            hold_block_edge = cycle;
          end
        end else begin
          hold_blocking = 1'b0;
          held_confirmed = 1'b0;
        end
        if (unload_request) begin
          if (unload_tentative) begin
            unload_tentative = 1'b0;
          end else if (!unload_pending) begin
            unload_pending = 1'b1;
            unload_sel = int'(data[CTRL_UNLOAD_SEL]);
            unload_beat = 0;
            unload_started = 1'b0;
            note_transfer_event();
          end
          unload_block_edge = cycle;
        end
      end
    endtask

    task automatic register_read(input logic [11:0] address, output logic [31:0] value);
      register_result_t result;
      register_access(1'b0, address, 32'h0, result);
      value = result.data;
    endtask

    task automatic register_write(input logic [11:0] address, input logic [31:0] value);
      register_result_t result;
      register_access(1'b1, address, value, result);
    endtask

    // Access that the bench expects to be refused
    task automatic register_refused(input bit write, input logic [11:0] address, input logic [31:0] value);
      register_result_t result;
      register_access(write, address, value, result);
      check(result.acknowledged && result.refused, "registers",
            $sformatf("%s of %h was not refused", write ? "write" : "read", address));
    endtask

    // ========================================================================
    // Common sequences
    // ========================================================================

    function automatic logic [31:0] ctrl_value(bit hold, bit unload, bit sel);
      return {29'h0, sel, unload, hold};
    endfunction

    function automatic logic [31:0] clear_value(bit hold);
      return ctrl_value(hold, 1'b0, model.unload_select) | (32'h1 << CTRL_CLEAR_SAT);
    endfunction

    task automatic wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    task automatic power_up();
      core_reset_request = 1'b1;
      register_reset_request = 1'b1;
      #(12.0 * real'(register_period_ps) / 1000.0);
      check(reset_acted, "resets", "core reset never acted at power-up");
      core_reset_request = 1'b0;
      wait (rst_n === 1'b1);
      core_release_time = $realtime;
      register_reset_request = 1'b0;
      wait (reg_rst_n === 1'b1);
      wait_cycles(8);
    endtask

    task automatic check_identity();
      logic [31:0] value;
      register_read(ADDRESS_ID, value);
      check(value[7:0] == 8'(LANES), "registers", $sformatf("ID lanes %0d, package %0d", value[7:0], LANES));
    endtask

    task automatic hold_engine();
      logic [31:0] value;
      int polls;
      register_write(ADDRESS_CTRL, ctrl_value(1'b1, 1'b0, model.unload_select));
      polls = 0;
      while (!held_confirmed) begin
        register_read(ADDRESS_STATUS, value);
        polls++;
        if (polls > 60) begin
          fail("registers", "STATUS never showed HELD");
          return;
        end
      end
    endtask

    task automatic release_engine();
      register_write(ADDRESS_CTRL, ctrl_value(1'b0, 1'b0, model.unload_select));
    endtask

    task automatic select_unload(bit sel);
      if (model.unload_select != sel) begin
        register_write(ADDRESS_CTRL, ctrl_value(model.hold, 1'b0, sel));
      end
    endtask

    // ------------------------------------------------------------------------
    // Kernel tables
    // ------------------------------------------------------------------------

    localparam int STYLE_SMOOTH = 0;
    localparam int STYLE_RANDOM = 1;
    localparam int STYLE_MAXIMUM = 2;
    localparam int STYLE_MINIMUM = 3;
    localparam int STYLE_ALTERNATE = 4;
    localparam int STYLE_CORNER = 5;
    localparam int STYLE_FLAT = 6;

    int programmed_phases [$];

    function automatic logic signed [11:0] kernel_tap(int style, int table_index, int phase, int index);
      real distance;
      real width;
      real amplitude;
      real value;
      int rounded;
      case (style)
        STYLE_SMOOTH: begin
          distance = real'(index - 3) - real'(phase) / 128.0;
          width = (table_index == GATHER_TABLE) ? 1.05 : 1.3;
          amplitude = (table_index == GATHER_TABLE) ? 1990.0 : 1530.0;
          value = amplitude * $exp(-distance * distance / (2.0 * width * width)) *
                  (1.0 - 0.2 * distance * distance);
          rounded = int'(value);
          if (rounded > 2047) begin
            rounded = 2047;
          end
          if (rounded < -2048) begin
            rounded = -2048;
          end
          return 12'(rounded);
        end
        STYLE_RANDOM:    return 12'($urandom);
        STYLE_MAXIMUM:   return 12'sd2047;
        STYLE_MINIMUM:   return -12'sd2048;
        STYLE_ALTERNATE: return (index % 2 == 1) ? -12'sd2048 : 12'sd2047;
        STYLE_CORNER:    return (index == 0) ? 12'sd128 : 12'sd0;
        STYLE_FLAT:      return 12'sd128;
        default:         return 12'sd0;
      endcase
    endfunction

    // Kernel word with random bits in the unused field, which must be ignored
    function automatic logic [63:0] kernel_word(int style, int table_index, int phase, int half);
      logic [63:0] word;
      word = {16'($urandom), 48'h0};
      for (int index = 0; index < 4; index++) begin
        word[12 * index +: 12] = kernel_tap(style, table_index, phase, 4 * half + index);
      end
      return word;
    endfunction

    // Needs HELD
    task automatic program_phase(int table_index, int phase, int style);
      for (int half = 0; half < 2; half++) begin
        logic [63:0] word;
        logic [8:0] address;
        word = kernel_word(style, table_index, phase, half);
        address = 9'(table_index * KERNEL_WORDS + 2 * phase + half);
        if (model.kernel_address != address) begin
          register_write(ADDRESS_KADDR, {23'($urandom), address});
        end
        register_write(ADDRESS_KDATA_LO, word[31:0]);
        register_write(ADDRESS_KDATA_HI, {16'($urandom), word[47:32]});
      end
    endtask

    task automatic program_phases(int phases [$], int gather_style, int scatter_style);
      foreach (phases[index]) begin
        program_phase(GATHER_TABLE, phases[index], gather_style);
        if (!(phases[index] inside {programmed_phases})) begin
          programmed_phases.push_back(phases[index]);
        end
      end
      foreach (phases[index]) begin
        program_phase(SCATTER_TABLE, phases[index], scatter_style);
      end
    endtask

    task automatic set_geometry(int origin_u, int origin_v, int scale);
      register_write(ADDRESS_ORIGIN, {16'(origin_v), 16'(origin_u)});
      register_write(ADDRESS_SCALE, 32'(scale));
    endtask

    // ------------------------------------------------------------------------
    // Tile loads and unloads
    // ------------------------------------------------------------------------

    localparam int PATTERN_RANDOM = 0;
    localparam int PATTERN_ZERO = 1;
    localparam int PATTERN_EXTREME = 2;
    localparam int PATTERN_NEAR_LIMIT = 3;

    function automatic logic [63:0] pattern_cell(int pattern, int magnitude_bits);
      logic signed [31:0] re;
      logic signed [31:0] im;
      case (pattern)
        PATTERN_ZERO: begin
          re = 0;
          im = 0;
        end
        PATTERN_EXTREME: begin
          re = $urandom_range(1) ? 32'sh7FFF_FFFF : 32'sh8000_0000;
          im = $urandom_range(1) ? 32'sh7FFF_FFFF : 32'sh8000_0000;
        end
        PATTERN_NEAR_LIMIT: begin
          re = $urandom_range(1) ? 32'sh7FF0_0000 + $signed(32'($urandom_range(65535))) :
                                   32'sh8010_0000 - $signed(32'($urandom_range(65535)));
          im = $urandom_range(1) ? 32'sh7FF0_0000 + $signed(32'($urandom_range(65535))) :
                                   32'sh8010_0000 - $signed(32'($urandom_range(65535)));
        end
        default: begin
          re = $signed($urandom) >>> (32 - magnitude_bits);
          im = $signed($urandom) >>> (32 - magnitude_bits);
        end
      endcase
      return cell_word(re, im);
    endfunction

    function automatic logic [255:0] pattern_beat(int pattern, int magnitude_bits);
      logic [255:0] data;
      for (int q = 0; q < 4; q++) begin
        data[64 * q +: 64] = pattern_cell(pattern, magnitude_bits);
      end
      return data;
    endfunction

    // Queue a load of beats 0 to count-1 into one tile
    function automatic void queue_load(int sel, int count, int pattern, int magnitude_bits, int gap_percent);
      for (int beat = 0; beat < count; beat++) begin
        beat_offer_t offer;
        offer.data = pattern_beat(pattern, magnitude_bits);
        offer.sel = sel[0];
        offer.last = (beat == count - 1);
        offer.gap = ($urandom_range(99) < gap_percent) ? $urandom_range(1, 4) : 0;
        beat_queue.push_back(offer);
      end
    endfunction

    task automatic wait_loads(int limit_cycles = 20000);
      int waited;
      waited = 0;
      while (beat_queue.size() > 0 || load_requested) begin
        @(posedge clk);
        waited++;
        if (waited > limit_cycles) begin
          fail("tiles", $sformatf("load not finished after %0d cycles (%0d beats left)", limit_cycles,
                                  beat_queue.size()));
          return;
        end
      end
    endtask

    task automatic load_tile(int sel, int rows, int pattern, int magnitude_bits);
      queue_load(sel, rows * 16, pattern, magnitude_bits, 0);
      wait_loads();
    endtask

    task automatic wait_unload(int limit_cycles = 40000);
      int waited;
      waited = 0;
      while (unload_pending || unload_write_in_progress) begin
        @(posedge clk);
        waited++;
        if (waited > limit_cycles) begin
          fail("tiles", $sformatf("unload not finished after %0d cycles, at beat %0d", limit_cycles,
                                  unload_beat));
          return;
        end
      end
    endtask

    task automatic request_unload(int sel);
      select_unload(sel[0]);
      register_write(ADDRESS_CTRL, ctrl_value(model.hold, 1'b1, sel[0]));
    endtask

    task automatic unload_and_compare(int sel);
      int done_before;
      done_before = unloads_done;
      request_unload(sel);
      wait_unload();
      check(unloads_done == done_before + 1, "tiles", "unload did not complete");
    endtask

    // ------------------------------------------------------------------------
    // Visibilities
    // ------------------------------------------------------------------------

    int next_tag = 0;
    int active_rows = TILE_ROWS;

    // Visibility whose footprint starts at tile cell (column, row) under the
    // current origin; the ignored coordinate bit 0 is random
    function automatic logic [95:0] visibility_at(int column, int row, int phase_u, int phase_v,
                                                  int re, int im);
      int iu;
      int iv;
      logic [23:0] u;
      logic [23:0] v;
      iu = column + 3 + int'(model.origin_u);
      iv = row + 3 + int'(model.origin_v);
      u = {16'(iu), 7'(phase_u), 1'($urandom)};
      v = {16'(iv), 7'(phase_v), 1'($urandom)};
      next_tag++;
      return visibility_word(16'(re), 16'(im), u, v, 16'(next_tag));
    endfunction

    function automatic int random_sample(int bits);
      return $signed($urandom) >>> (32 - bits);
    endfunction

    function automatic int random_phase();
      return programmed_phases[$urandom_range(programmed_phases.size() - 1)];
    endfunction

    function automatic void queue_visibility(logic [95:0] word, int gap);
      visibility_offer_t offer;
      offer.word = word;
      offer.gap = gap;
      visibility_queue.push_back(offer);
    endfunction

    task automatic wait_residuals(int limit_cycles = 40000);
      int waited;
      waited = 0;
      while (visibility_queue.size() > 0 || residual_queue.size() > 0) begin
        @(posedge clk);
        waited++;
        if (waited > limit_cycles) begin
          fail("residuals", $sformatf("%0d visibilities not taken and %0d residuals missing after %0d cycles",
                                      visibility_queue.size(), residual_queue.size(), limit_cycles));
          return;
        end
      end
    endtask

    // An idle engine offers ready without waiting for valid
    task automatic check_idle_ready();
      @(posedge clk);
      #(0.85 * period_ns);
      check(vis_in_ready === 1'b1 && !vis_in_valid, "handshake", "vis_in_ready low on an idle engine");
    endtask

    // One visibility on an idle engine, returning its latency
    task automatic isolated_visibility(logic [95:0] word, output int latency);
      check_idle_ready();
      queue_visibility(word, 0);
      wait_residuals();
      latency = latencies.size() > 0 ? latencies[$] : -1;
      wait_cycles(48);
    endtask

    // Common start: resets, identity, kernel phases, geometry and tiles
    task automatic start_engine(int phases [$], int gather_style, int scatter_style, int origin_u,
                                int origin_v, int scale, int rows);
      power_up();
      check_identity();
      hold_engine();
      program_phases(phases, gather_style, scatter_style);
      set_geometry(origin_u, origin_v, scale);
      load_tile(MODEL_TILE, rows, PATTERN_RANDOM, 15);
      load_tile(RESIDUAL_TILE, rows, PATTERN_RANDOM, 24);
      active_rows = rows;
      release_engine();
    endtask

    function automatic void print_figure(string name, real value, bit integer_value);
      if (integer_value) begin
        $display("FIGURE %s %0d", name, int'(value));
      end else begin
        $display("FIGURE %s %0.3f", name, value);
      end
    endfunction

    // ========================================================================
    // Run: workload
    // ========================================================================

    localparam int WORKLOAD_VISIBILITIES = 520;

    task automatic run_workload();
      int phases [$];
      int phase_count [int];
      int first;
      real angle;
      real u_cells;
      real v_cells;
      int u_fixed;
      int v_fixed;
      int quantum;
      int origin_u;
      int origin_v;
      real average;
      int spacing_total;
      int skip;
      realtime idle_start;
      logic [31:0] value;

      for (int phase = 0; phase < PHASES; phase += 8) begin
        phases.push_back(phase);
      end
      origin_u = 1184;
      origin_v = 3360;
      start_engine(phases, STYLE_SMOOTH, STYLE_SMOOTH, origin_u, origin_v, 24, TILE_ROWS);

      // Arc of an elliptical baseline track, at the resolution of the programmed phases
      quantum = 256 / phases.size();
      for (int index = 0; index < WORKLOAD_VISIBILITIES; index++) begin
        angle = 0.35 + 2.5 * real'(index) / real'(WORKLOAD_VISIBILITIES);
        u_cells = real'(origin_u) + 31.5 + 26.0 * $cos(angle);
        v_cells = real'(origin_v) + 15.5 + 10.5 * $sin(angle);
        u_fixed = int'(u_cells * 256.0 / real'(quantum)) * quantum + $urandom_range(1);
        v_fixed = int'(v_cells * 256.0 / real'(quantum)) * quantum + $urandom_range(1);
        next_tag++;
        queue_visibility(visibility_word(16'(random_sample(14)), 16'(random_sample(14)), 24'(u_fixed),
                                         24'(v_fixed), 16'(next_tag)), 0);
        phase_count[(u_fixed >> 1) & 127]++;
      end
      residual_edges.delete();
      residual_times.delete();
      wait_residuals();

      // Throughput over the back-to-back stream
      check(residual_edges.size() == WORKLOAD_VISIBILITIES, "figures",
            $sformatf("%0d residuals in the sustained run", residual_edges.size()));
      spacing_total = int'(residual_edges[$]) - int'(residual_edges[0]);
      average = real'(spacing_total) / real'(residual_edges.size() - 1);
      check(spacing_total == VISIBILITY_CYCLES * (residual_edges.size() - 1), "figures",
            $sformatf("%0.3f cycles between residuals, expected %0d", average, VISIBILITY_CYCLES));
      check(phase_count.num() == phases.size(), "figures",
            $sformatf("track used %0d of %0d phases", phase_count.num(), phases.size()));
      check(clipped_seen == 0, "figures", "a workload footprint was clipped");
      print_figure("vis_cycles", average, 1'b0);
      skip = 16;
      print_figure("load_start_ns", residual_times[skip], 1'b0);
      print_figure("load_end_ns", residual_times[residual_times.size() - 1 - skip], 1'b0);

      // Idle window with the engine drained and the clocks running
      wait_cycles(200);
      register_read(ADDRESS_STATUS, value);
      check(value[STATUS_DRAINED] && !value[STATUS_TILE_BUSY], "registers",
            $sformatf("STATUS %h after the workload", value));
      wait_cycles(32);
      idle_start = $realtime;
      #(2500.0);
      print_figure("idle_start_ns", idle_start, 1'b0);
      print_figure("idle_end_ns", $realtime, 1'b0);

      register_read(ADDRESS_ID, value);
      print_figure("lanes", real'(value[7:0]), 1'b1);
      unload_and_compare(RESIDUAL_TILE);
      $display("workload: %0d visibilities, %0d residuals, %0d saturated, %0d cells compared",
               visibilities_taken, residuals_checked, saturated_seen, unload_cells_compared);
    endtask

    // ========================================================================
    // Run: latency
    // ========================================================================

    task automatic run_latency();
      int phases [$] = '{0, 37, 64, 101};
      int pairs [4][2] = '{'{0, 0}, '{37, 101}, '{64, 37}, '{101, 64}};
      int latency;
      int reference;
      int columns [4] = '{4, 9, 50, 15};
      int rows [4] = '{4, 1, 6, 3};
      reference = -1;
      start_engine(phases, STYLE_SMOOTH, STYLE_SMOOTH, 300, 77, 22, 16);
      for (int pair = 0; pair < 4; pair++) begin
        for (int align_u = 0; align_u < 4; align_u++) begin
          for (int align_v = 0; align_v < 4; align_v++) begin
            int column;
            int row;
            column = (columns[(pair + align_v) % 4] & ~3) + align_u;
            row = (rows[(pair + align_u) % 4] & ~3) + align_v;
            isolated_visibility(visibility_at(column, row, pairs[pair][0], pairs[pair][1],
                                              random_sample(15), random_sample(15)), latency);
            if (reference < 0) begin
              reference = latency;
            end
            check(latency == reference, "figures",
                  $sformatf("latency %0d at origin (%0d, %0d) phases (%0d, %0d), first was %0d", latency,
                            column, row, pairs[pair][0], pairs[pair][1], reference));
          end
        end
      end
      print_figure("latency_cycles", real'(reference), 1'b1);
      unload_and_compare(RESIDUAL_TILE);
    endtask

    // ========================================================================
    // Run: edges
    // ========================================================================

    task automatic run_edges();
      int phases [$] = '{0, 1, 2, 3, 64};
      int columns [$] = '{-8, -7, -1, 0, 1, 55, 56, 57, 63, 64};
      int rows [$] = '{-8, -1, 0, 1, 23, 24, 25, 31, 32};
      int clipped_before;
      logic [31:0] value;
      power_up();
      check_identity();
      hold_engine();
      program_phase(GATHER_TABLE, 0, STYLE_SMOOTH);
      program_phase(GATHER_TABLE, 1, STYLE_MAXIMUM);
      program_phase(GATHER_TABLE, 2, STYLE_MINIMUM);
      program_phase(GATHER_TABLE, 3, STYLE_ALTERNATE);
      program_phase(GATHER_TABLE, 64, STYLE_SMOOTH);
      program_phase(SCATTER_TABLE, 0, STYLE_SMOOTH);
      program_phase(SCATTER_TABLE, 1, STYLE_MAXIMUM);
      program_phase(SCATTER_TABLE, 2, STYLE_MINIMUM);
      program_phase(SCATTER_TABLE, 3, STYLE_ALTERNATE);
      program_phase(SCATTER_TABLE, 64, STYLE_SMOOTH);
      programmed_phases = phases;
      set_geometry(40000, 1234, 20);
      load_tile(MODEL_TILE, TILE_ROWS, PATTERN_RANDOM, 15);
      load_tile(RESIDUAL_TILE, TILE_ROWS, PATTERN_RANDOM, 24);
      release_engine();

      // Footprints across every edge and corner, and exactly at the limits
      foreach (columns[u_index]) begin
        foreach (rows[v_index]) begin
          queue_visibility(visibility_at(columns[u_index], rows[v_index], (u_index % 2) * 64,
                                         (v_index % 2) * 64, random_sample(15), random_sample(15)),
                           $urandom_range(3));
        end
      end
      // Far outside, where a wrapped subtraction would land inside
      queue_visibility(visibility_at(-1000, 5, 0, 64, 1000, -1000), 0);
      queue_visibility(visibility_at(5000, 5, 0, 0, 1000, -1000), 0);
      queue_visibility(visibility_at(10, -1234, 0, 0, 1000, -1000), 0);
      queue_visibility(visibility_at(10, 64000, 64, 0, 1000, -1000), 0);
      wait_residuals();
      check(clipped_seen > 60, "figures", $sformatf("only %0d clipped residuals", clipped_seen));

      // Origin at the top of the coordinate range, coordinates at both ends
      hold_engine();
      set_geometry(65535, 65535, 20);
      release_engine();
      queue_visibility(visibility_word(16'sd100, -16'sd100, 24'h000A00, 24'h000A00, 16'h0A01), 0);
      queue_visibility(visibility_word(16'sd100, -16'sd100, 24'hFFFF80, 24'hFFFD00, 16'h0A02), 0);
      queue_visibility(visibility_word(16'sd100, -16'sd100, 24'hFFFB00, 24'hFFFF01, 16'h0A03), 0);
      queue_visibility(visibility_word(16'sd100, -16'sd100, 24'h000000, 24'h000000, 16'h0A04), 0);
      queue_visibility(visibility_word(16'sd100, -16'sd100, 24'hFFFF00, 24'h000A00, 16'h0A05), 0);
      wait_residuals();
      hold_engine();
      set_geometry(0, 0, 20);
      release_engine();
      queue_visibility(visibility_word(16'sd200, 16'sd7, 24'h000000, 24'h000000, 16'h0B01), 0);
      queue_visibility(visibility_word(16'sd200, 16'sd7, 24'h000280, 24'h000380, 16'h0B02), 0);
      queue_visibility(visibility_word(16'sd200, 16'sd7, 24'h000300, 24'h000300, 16'h0B03), 0);
      queue_visibility(visibility_word(16'sd200, 16'sd7, 24'h003B00, 24'h001B02, 16'h0B04), 0);
      queue_visibility(visibility_word(16'sd200, 16'sd7, 24'h003C00, 24'h001B00, 16'h0B05), 0);
      queue_visibility(visibility_word(16'sd200, 16'sd7, 24'hFFFF00, 24'h000500, 16'h0B06), 0);
      queue_visibility(visibility_word(16'sd200, 16'sd7, 24'h000500, 24'hFFFF00, 16'h0B07), 0);
      queue_visibility(visibility_word(16'sd200, 16'sd7, 24'h00FF00, 24'h000500, 16'h0B08), 0);
      queue_visibility(visibility_word(16'sd200, 16'sd7, 24'h004300, 24'h000500, 16'h0B09), 0);
      queue_visibility(visibility_word(16'sd200, 16'sd7, 24'h000500, 24'h002300, 16'h0B0A), 0);
      queue_visibility(visibility_word(16'sd200, 16'sd7, 24'h000500, 24'h002200, 16'h0B0B), 0);
      wait_residuals();

      // Saturation of the prediction and the residual at extreme shifts
      hold_engine();
      set_geometry(0, 0, 0);
      release_engine();
      for (int index = 0; index < 12; index++) begin
        queue_visibility(visibility_at($urandom_range(56), $urandom_range(24), index % 4, (index / 4) % 4,
                                       (index % 2) ? 32767 : -32768, (index % 3) ? -32768 : 32767), 0);
      end
      wait_residuals();
      foreach (phases[index]) begin
        int scale;
        scale = (index == 0) ? 1 : (index == 1) ? 63 : (index == 2) ? 47 : (index == 3) ? 33 : 62;
        hold_engine();
        set_geometry(0, 0, scale);
        release_engine();
        for (int count = 0; count < 6; count++) begin
          queue_visibility(visibility_at($urandom_range(56), $urandom_range(24), phases[index],
                                         phases[$urandom_range(4)], random_sample(16), random_sample(16)), 0);
        end
        wait_residuals();
      end

      // Extreme model cells with the extreme kernels
      hold_engine();
      set_geometry(0, 0, 42);
      load_tile(MODEL_TILE, TILE_ROWS, PATTERN_EXTREME, 32);
      release_engine();
      for (int index = 0; index < 16; index++) begin
        queue_visibility(visibility_at($urandom_range(56), $urandom_range(24), index % 4, (index / 4) % 4,
                                       random_sample(16), random_sample(16)), 0);
      end
      wait_residuals();

      // Accumulation saturating the residual tile
      load_tile(RESIDUAL_TILE, TILE_ROWS, PATTERN_NEAR_LIMIT, 32);
      hold_engine();
      set_geometry(0, 0, 63);
      release_engine();
      clipped_before = clipped_seen;
      for (int index = 0; index < 24; index++) begin
        queue_visibility(visibility_at(8 + (index % 3), 4 + (index % 2), 1 + (index % 2), 1 + (index / 2) % 2,
                                       (index % 2) ? 32767 : -32768, (index % 4 < 2) ? 32767 : -32768), 0);
      end
      queue_visibility(visibility_at(-1, 4, 1, 1, 32767, 32767), 0);
      queue_visibility(visibility_at(57, 4, 2, 2, -32768, 32767), 0);
      wait_residuals();
      check(clipped_seen == clipped_before + 2, "figures", "clipped count in the saturation group");
      check(model.saturated_cells > 100, "figures",
            $sformatf("only %0d saturated accumulations", model.saturated_cells));
      check(saturated_seen > 20, "figures", $sformatf("only %0d saturated residuals", saturated_seen));
      wait_cycles(200);
      register_read(ADDRESS_STATUS, value);
      check(value[STATUS_DRAINED] && value[STATUS_ACC_SAT], "registers",
            $sformatf("STATUS %h after saturating accumulations", value));
      unload_and_compare(RESIDUAL_TILE);
      unload_and_compare(MODEL_TILE);
      $display("edges: %0d residuals, %0d clipped, %0d saturated, %0d saturated accumulations",
               residuals_checked, clipped_seen, saturated_seen, model.saturated_cells);
    endtask

    // ========================================================================
    // Run: bypass
    // ========================================================================

    // Back-to-back pairs with the given origin step, then the same with gaps
    function automatic void queue_pair(int column, int row, int step_u, int step_v, int gap, int phase_u,
                                       int phase_v);
      queue_visibility(visibility_at(column, row, phase_u, phase_v, random_sample(16), random_sample(16)), gap);
      queue_visibility(visibility_at(column + step_u, row + step_v, phase_u, phase_v, random_sample(16),
                                     random_sample(16)), gap);
    endfunction

    task automatic run_bypass();
      int phases [$] = '{0, 50, 100};
      int steps [6][2] = '{'{0, 0}, '{1, 0}, '{0, 1}, '{4, 4}, '{1, 1}, '{4, 0}};
      start_engine(phases, STYLE_SMOOTH, STYLE_SMOOTH, 17, 9, 26, 16);

      // Runs of identical footprints and of one-cell and four-cell steps
      for (int repeat_index = 0; repeat_index < 8; repeat_index++) begin
        queue_visibility(visibility_at(20, 3, 50, 50, random_sample(16), random_sample(16)), 0);
      end
      for (int step = 0; step < 10; step++) begin
        queue_visibility(visibility_at(30 + step, 2, 0, 100, random_sample(16), random_sample(16)), 0);
      end
      for (int step = 0; step < 8; step++) begin
        queue_visibility(visibility_at(5, step, 100, 0, random_sample(16), random_sample(16)), 0);
      end
      for (int step = 0; step < 4; step++) begin
        queue_visibility(visibility_at(4 * step, 4 * (step % 2), 50, 0, random_sample(16), random_sample(16)), 0);
      end
      queue_visibility(visibility_at(0, 0, 0, 0, random_sample(16), random_sample(16)), 0);
      queue_visibility(visibility_at(4, 4, 0, 0, random_sample(16), random_sample(16)), 0);
      queue_visibility(visibility_at(0, 0, 0, 0, random_sample(16), random_sample(16)), 0);
      wait_residuals();

      // The same patterns with idle gaps of 1 to 20 cycles
      for (int gap = 0; gap <= 20; gap++) begin
        foreach (steps[index]) begin
          queue_pair(8 * index, gap % 5, steps[index][0], steps[index][1], gap, phases[gap % 3],
                     phases[(gap + index) % 3]);
        end
      end
      wait_residuals();

      // The same cells updated again straight after a load rewrote them, so
      // that a forwarded value from before the load would show
      for (int round = 0; round < 4; round++) begin
        for (int index = 0; index < 3; index++) begin
          queue_visibility(visibility_at(10 + 8 * round, 0, 50, 0, random_sample(16), random_sample(16)), 0);
        end
        wait (visibility_queue.size() == 0);
        queue_load(RESIDUAL_TILE, 16 * (round + 1), PATTERN_RANDOM, 24, 0);
        queue_visibility(visibility_at(10 + 8 * round, 0, 50, 0, random_sample(16), random_sample(16)), 0);
        queue_visibility(visibility_at(10 + 8 * round, 0, 50, 0, random_sample(16), random_sample(16)), 0);
        wait_loads();
        wait_residuals();
      end
      unload_and_compare(RESIDUAL_TILE);
      $display("bypass: %0d residuals, %0d cell updates", residuals_checked, model.accumulations);
    endtask

    // ========================================================================
    // Run: backpressure
    // ========================================================================

    function automatic logic [95:0] random_visibility(int clipped_percent);
      int column;
      int row;
      if ($urandom_range(99) < clipped_percent) begin
        column = $urandom_range(72) - 8;
        row = $urandom_range(active_rows) - 8;
      end else begin
        column = $urandom_range(56);
        row = $urandom_range(active_rows - 8);
      end
      return visibility_at(column, row, random_phase(), random_phase(), random_sample(15), random_sample(15));
    endfunction

    function automatic void queue_random_visibilities(int count, int gap_percent, int clipped_percent);
      for (int index = 0; index < count; index++) begin
        queue_visibility(random_visibility(clipped_percent),
                         ($urandom_range(99) < gap_percent) ? $urandom_range(1, 24) : 0);
      end
    endfunction

    task automatic run_backpressure();
      int phases [$] = '{3, 20, 45, 77, 96, 127};
      start_engine(phases, STYLE_SMOOTH, STYLE_SMOOTH, 512, 256, 24, TILE_ROWS);
      for (int round = 0; round < 6; round++) begin
        vis_out_ready_percent = 20 + 15 * round;
        queue_random_visibilities(40, 40, 10);
        wait_residuals();
      end

      // Unload stalled at random, with visibilities queued behind it
      tile_out_ready_percent = 35;
      vis_out_ready_percent = 60;
      queue_random_visibilities(10, 30, 0);
      wait_cycles(40);
      fork
        unload_and_compare(RESIDUAL_TILE);
        queue_random_visibilities(30, 50, 10);
      join
      wait_residuals();

      // Load with gaps on the input while residuals are stalled
      vis_out_ready_percent = 10;
      queue_random_visibilities(12, 0, 0);
      wait_cycles(30);
      queue_load(MODEL_TILE, TILE_BEATS, PATTERN_RANDOM, 15, 30);
      queue_random_visibilities(20, 20, 10);
      wait_loads();
      vis_out_ready_percent = 45;
      wait_residuals();
      tile_out_ready_percent = 70;
      unload_and_compare(RESIDUAL_TILE);
      tile_out_ready_percent = 100;
      unload_and_compare(MODEL_TILE);
      $display("backpressure: %0d residuals, %0d cells compared", residuals_checked, unload_cells_compared);
    endtask

    // ========================================================================
    // Run: registers
    // ========================================================================

    task automatic run_registers();
      int phases [$] = '{0, 64, 127};
      logic [31:0] value;
      logic [11:0] unlisted [$] = '{12'h008, 12'h009, 12'h00F, 12'h010, 12'h0FF, 12'h100, 12'h7FF, 12'h800,
                                    12'hFFF};
      register_result_t result;

      // Reset values
      power_up();
      register_read(ADDRESS_ID, value);
      check(value == 32'h4D430204, "registers", $sformatf("ID %h", value));
      register_read(ADDRESS_CTRL, value);
      register_read(ADDRESS_ORIGIN, value);
      register_read(ADDRESS_SCALE, value);
      register_read(ADDRESS_KADDR, value);
      register_read(ADDRESS_KDATA_LO, value);
      register_read(ADDRESS_KDATA_HI, value);
      register_read(ADDRESS_STATUS, value);
      check(value[STATUS_DRAINED] && !value[STATUS_HELD] && !value[STATUS_TILE_BUSY] &&
            !value[STATUS_ACC_SAT], "registers", $sformatf("STATUS %h after reset", value));

      // Unlisted bits
      hold_engine();
      register_write(ADDRESS_SCALE, 32'hFFFF_FFC5);
      register_read(ADDRESS_SCALE, value);
      register_write(ADDRESS_KADDR, 32'hFFFF_FE03);
      register_read(ADDRESS_KADDR, value);
      register_write(ADDRESS_KDATA_LO, 32'h1357_9BDF);
      register_read(ADDRESS_KDATA_LO, value);
      register_write(ADDRESS_CTRL, 32'hFFFF_FFFD);
      register_read(ADDRESS_CTRL, value);
      check(value == 32'h5, "registers", $sformatf("CTRL reads %h after writing FFFFFFFD", value));
      register_write(ADDRESS_CTRL, 32'h1);

      active_rows = 16;

      // Kernel, with KADDR incrementing and wrapping in both tables
      begin
        program_phases(phases, STYLE_SMOOTH, STYLE_SMOOTH);
        register_write(ADDRESS_KADDR, 32'h0FE);
        register_write(ADDRESS_KDATA_LO, $urandom);
        register_write(ADDRESS_KDATA_HI, $urandom);
        register_read(ADDRESS_KADDR, value);
        check(value == 32'h0FF, "registers", $sformatf("KADDR %h after a write to word 254", value));
        register_read(ADDRESS_KDATA_HI, value);
        register_write(ADDRESS_KDATA_LO, $urandom);
        register_write(ADDRESS_KDATA_HI, $urandom);
        register_read(ADDRESS_KADDR, value);
        check(value == 32'h000, "registers", $sformatf("KADDR %h after a write to word 255", value));
        register_write(ADDRESS_KADDR, 32'h1FF);
        register_write(ADDRESS_KDATA_LO, $urandom);
        register_write(ADDRESS_KDATA_HI, $urandom & 32'hFFF);
        register_read(ADDRESS_KADDR, value);
        check(value == 32'h100, "registers", $sformatf("KADDR %h after a write to scatter word 255", value));
        register_write(ADDRESS_KDATA_LO, $urandom);
        register_write(ADDRESS_KDATA_HI, $urandom);
        register_read(ADDRESS_KADDR, value);
        check(value == 32'h101, "registers", $sformatf("KADDR %h after a write to scatter word 0", value));
        register_write(ADDRESS_KADDR, 32'h1FE);
        register_write(ADDRESS_KDATA_LO, $urandom);
        register_write(ADDRESS_KDATA_HI, $urandom);
      end
      set_geometry(700, 900, 25);
      load_tile(MODEL_TILE, 16, PATTERN_RANDOM, 15);
      load_tile(RESIDUAL_TILE, 16, PATTERN_RANDOM, 24);

      // Writes to read-only registers and unlisted addresses
      register_refused(1'b1, ADDRESS_ID, 32'h0);
      register_refused(1'b1, ADDRESS_STATUS, 32'h7);
      foreach (unlisted[index]) begin
        register_refused(1'b0, unlisted[index], 32'h0);
        register_refused(1'b1, unlisted[index], $urandom);
      end

      // Each upper address bit on a listed register, which a partial decode would alias
      for (int bit_index = 3; bit_index < 12; bit_index++) begin
        logic [11:0] alias_address;
        alias_address = 12'(bit_index % 8) | (12'h1 << bit_index);
        register_refused(1'b0, alias_address, 32'h0);
        register_refused(1'b1, alias_address, (bit_index % 8 == 1) ? 32'h0 : $urandom);
      end
      register_read(ADDRESS_CTRL, value);
      register_read(ADDRESS_ORIGIN, value);
      register_read(ADDRESS_SCALE, value);
      register_read(ADDRESS_KADDR, value);
      register_read(ADDRESS_KDATA_LO, value);
      register_read(ADDRESS_KDATA_HI, value);
      register_read(ADDRESS_ID, value);
      release_engine();

      // Register traffic beside visibilities
      queue_random_visibilities(160, 30, 5);
      fork
        wait_residuals();
        begin
          for (int round = 0; round < 3; round++) begin
            register_read(ADDRESS_ID, value);
            register_read(ADDRESS_STATUS, value);
            register_read(ADDRESS_CTRL, value);
            register_refused(1'b1, ADDRESS_ORIGIN, 32'h0001_0001);
            register_refused(1'b1, ADDRESS_SCALE, 32'h3);
            register_refused(1'b1, ADDRESS_KADDR, 32'h000);
            register_refused(1'b1, ADDRESS_KDATA_LO, 32'hFFFF_FFFF);
            register_refused(1'b1, ADDRESS_KDATA_HI, 32'hFFFF_FFFF);
            register_refused(1'b1, 12'h123, 32'h1);
            register_read(ADDRESS_ORIGIN, value);
            register_read(ADDRESS_KADDR, value);
            register_read(ADDRESS_SCALE, value);
          end
        end
      join
      queue_random_visibilities(30, 0, 0);
      wait_residuals();

      // UNLOAD refused while an unload runs and while a load runs
      tile_out_ready_percent = 0;
      request_unload(RESIDUAL_TILE);
      wait_cycles(60);
      register_read(ADDRESS_STATUS, value);
      check(value[STATUS_TILE_BUSY], "registers", $sformatf("STATUS %h during an unload", value));
      register_refused(1'b1, ADDRESS_CTRL, ctrl_value(1'b1, 1'b1, 1'b0));
      register_read(ADDRESS_CTRL, value);
      register_refused(1'b1, ADDRESS_CTRL, ctrl_value(1'b0, 1'b1, 1'b1));
      tile_out_ready_percent = 100;
      wait_unload();
      queue_load(MODEL_TILE, 300, PATTERN_RANDOM, 15, 60);
      wait_cycles(20);
      register_refused(1'b1, ADDRESS_CTRL, ctrl_value(1'b0, 1'b1, 1'b1));
      register_read(ADDRESS_STATUS, value);
      wait_loads();
      queue_random_visibilities(40, 10, 0);
      wait_residuals();
      unload_and_compare(RESIDUAL_TILE);
      unload_and_compare(MODEL_TILE);
      $display("registers: %0d accesses, %0.1f ns each on average", register_accesses,
               register_time_total / real'(register_accesses));
    endtask

    // ========================================================================
    // Run: tiles
    // ========================================================================

    task automatic run_tiles();
      int phases [$] = '{10, 60, 110};
      int taken_before;
      int loads_before;
      start_engine(phases, STYLE_SMOOTH, STYLE_SMOOTH, 2000, 1000, 24, TILE_ROWS);

      // Unload requested in the cycle after the last residual
      for (int index = 0; index < 6; index++) begin
        queue_visibility(visibility_at(20 + index % 2, 10, 10, 60, random_sample(16), random_sample(16)), 0);
      end
      wait_residuals();
      unload_and_compare(RESIDUAL_TILE);
      check(unload_last_edge - unload_first_edge == TILE_BEATS - 1, "tiles",
            $sformatf("unload took %0d cycles for 512 beats", unload_last_edge - unload_first_edge + 1));

      // Unload requested while visibilities are in flight
      queue_random_visibilities(12, 0, 0);
      wait_cycles(60);
      unload_and_compare(RESIDUAL_TILE);
      wait_residuals();

      // Load offered in the middle of a back-to-back stream
      queue_random_visibilities(30, 0, 0);
      wait (visibilities_taken > 0 && visibility_queue.size() < 20);
      loads_before = loads_done;
      queue_load(MODEL_TILE, TILE_BEATS, PATTERN_RANDOM, 15, 0);
      wait_loads();
      check(load_last_edge - load_first_edge == TILE_BEATS - 1, "tiles",
            $sformatf("load took %0d cycles for 512 beats", load_last_edge - load_first_edge + 1));
      wait_residuals();

      // Unload and load pending together, drained with residuals stalled
      vis_out_ready_percent = 0;
      queue_random_visibilities(8, 0, 0);
      wait_cycles(150);
      request_unload(RESIDUAL_TILE);
      queue_load(RESIDUAL_TILE, 64, PATTERN_RANDOM, 24, 0);
      queue_random_visibilities(4, 0, 0);
      wait_cycles(100);
      vis_out_ready_percent = 100;
      wait_unload();
      wait_loads();
      check(load_first_edge > unload_last_edge, "ordering", "load ran before the pending unload");
      $display("tiles: load requested while the unload was pending: %s", loads_behind_unload > 0 ? "yes" : "no");
      wait_residuals();

      // Visibility and load offered on the same edge
      wait_cycles(100);
      taken_before = visibilities_taken;
      queue_visibility(visibility_at(30, 12, 110, 10, random_sample(16), random_sample(16)), 0);
      queue_load(MODEL_TILE, 32, PATTERN_RANDOM, 15, 0);
      queue_visibility(visibility_at(30, 0, 110, 10, random_sample(16), random_sample(16)), 0);
      wait_loads();
      wait_residuals();
      check(visibilities_taken == taken_before + 2, "tiles", "visibilities beside the load");

      // A load of more than 512 beats wraps to beat 0
      queue_load(MODEL_TILE, TILE_BEATS + 40, PATTERN_RANDOM, 15, 0);
      wait_loads();

      // A second load straight after the first, then both tiles out
      queue_load(RESIDUAL_TILE, TILE_BEATS, PATTERN_RANDOM, 24, 0);
      queue_load(MODEL_TILE, 48, PATTERN_RANDOM, 15, 0);
      wait_loads();
      queue_random_visibilities(20, 0, 0);
      wait_residuals();
      unload_and_compare(RESIDUAL_TILE);
      unload_and_compare(MODEL_TILE);
      $display("tiles: %0d loads, %0d unloads, %0d cells compared", loads_done, unloads_done,
               unload_cells_compared);
    endtask

    // ========================================================================
    // Run: wake
    // ========================================================================

    task automatic run_wake();
      int phases [$] = '{32, 96};
      int latency;
      int reference;
      logic [31:0] value;
      start_engine(phases, STYLE_SMOOTH, STYLE_SMOOTH, 100, 100, 24, 16);
      isolated_visibility(visibility_at(10, 3, 32, 96, random_sample(15), random_sample(15)), reference);

      // Visibility after a long idle
      wait_cycles(1500);
      isolated_visibility(visibility_at(11, 5, 96, 32, random_sample(15), random_sample(15)), latency);
      check(latency == reference, "figures",
            $sformatf("latency %0d after a long idle, %0d before", latency, reference));

      // Tile beat after a long idle
      wait_cycles(1500);
      queue_load(MODEL_TILE, 32, PATTERN_RANDOM, 15, 0);
      wait_loads();

      // Register access after a long idle
      wait_cycles(1500);
      register_read(ADDRESS_ID, value);
      register_read(ADDRESS_STATUS, value);

      // All three at once
      wait_cycles(1500);
      fork
        queue_visibility(visibility_at(12, 1, 32, 32, random_sample(15), random_sample(15)), 0);
        queue_load(RESIDUAL_TILE, 16, PATTERN_RANDOM, 24, 0);
        register_read(ADDRESS_CTRL, value);
      join
      wait_loads();
      wait_residuals();

      // Requests at every distance from the end of activity
      for (int gap = 0; gap < 40; gap++) begin
        queue_visibility(visibility_at(gap % 50, gap % 9, 96, 96, random_sample(15), random_sample(15)), 0);
        wait_residuals();
        wait_cycles(gap);
      end
      for (int gap = 0; gap < 40; gap += 3) begin
        queue_load(MODEL_TILE, 16, PATTERN_RANDOM, 15, 0);
        wait_loads();
        wait_cycles(gap);
      end
      for (int gap = 0; gap < 40; gap += 4) begin
        queue_visibility(visibility_at(gap, 2, 32, 96, random_sample(15), random_sample(15)), 0);
        wait_residuals();
        wait_cycles(gap);
        register_read(ADDRESS_CTRL, value);
      end
      wait_cycles(1500);
      isolated_visibility(visibility_at(40, 7, 32, 96, random_sample(15), random_sample(15)), latency);
      check(latency == reference, "figures",
            $sformatf("latency %0d after a long idle, %0d before", latency, reference));
      unload_and_compare(MODEL_TILE);
      unload_and_compare(RESIDUAL_TILE);
    endtask

    // ========================================================================
    // Run: core reset
    // ========================================================================

    task automatic core_reset_pulse(real length_ns);
      core_reset_request = 1'b1;
      wait (rst_n === 1'b0);
      core_reset_count++;
      #(length_ns);
      core_reset_request = 1'b0;
      wait (rst_n === 1'b1);
      core_release_time = $realtime;
    endtask

    // Reset in force for a single edge, which the engine must still act on
    task automatic short_core_reset();
      core_reset_request = 1'b1;
      wait (rst_n === 1'b0);
      core_reset_count++;
      @(posedge clk);
      core_reset_request = 1'b0;
      wait (rst_n === 1'b1);
      core_release_time = $realtime;
      core_reset_acted();
    endtask

    // Release of a core reset in force, with rst_n rising after clk edge
    // exit_cycle - 3, so that the engine leaves reset on edge exit_cycle
    task automatic release_core_on(int unsigned exit_cycle);
      longint planned_ps;
      planned_ps = clk_edge_time_ps(exit_cycle);
      if (exit_cycle <= cycle + 3) begin
        fail("resets", $sformatf("release for clk edge %0d planned at edge %0d", exit_cycle, cycle));
      end
      wait (cycle >= exit_cycle - 3);
      core_reset_request = 1'b0;
      wait (rst_n === 1'b1);
      core_release_time = $realtime;
      wait (cycle >= exit_cycle);
      check(core_exit_ps == planned_ps, "figures",
            $sformatf("engine left reset at %0d ps, planned for %0d ps", core_exit_ps, planned_ps));
    endtask

    // Release placed so that the engine leaves reset in the last core cycle
    // before a reg_clk edge, which is returned
    task automatic release_before_register_edge(output int register_edge, output longint exit_ps);
      register_edge = register_edges + 2;
      release_core_on(clk_edge_at_or_before(register_edge_time_ps(register_edge) - 1));
      exit_ps = core_exit_ps;
    endtask

    // One end of the refusal window after a core reset. The engine leaves
    // reset on the clk edge nearest to the reg_clk edge four periods ahead,
    // or with offset 0 or more, on that many clk edges after the first one
    // at or after it. The request is sampled two reg_clk edges after the last
    // edge before the exit (the last one refused), after the first edge after
    // it (the first one served), or after an edge at the very time of the
    // exit (either outcome). The last kind exists only where a reg_clk edge
    // falls on that clk edge, and is skipped elsewhere.
    localparam int WINDOW_LAST_REFUSED = 0;
    localparam int WINDOW_ON_EXIT = 1;
    localparam int WINDOW_FIRST_SERVED = 2;
    localparam int WINDOW_NEAREST = -1;

    int windows_checked = 0;
    int windows_on_exit = 0;

    task automatic window_check(int offset, int side);
      register_result_t result;
      longint reference_ps;
      int unsigned exit_cycle;
      longint exit_ps;
      int before_exit;
      int on_exit;
      int target;
      string where;

      reference_ps = register_edge_time_ps(register_edges + 4);
      if (offset >= 0) begin
        exit_cycle = clk_edge_at_or_before(reference_ps - 1) + 1 + offset;
      end else begin
        exit_cycle = clk_edge_at_or_before(reference_ps);
        if (2 * (reference_ps - clk_edge_time_ps(exit_cycle)) > period_ps) begin
          exit_cycle++;
        end
      end
      exit_ps = clk_edge_time_ps(exit_cycle);
      before_exit = register_edge_before(exit_ps);
      on_exit = (register_edge_time_ps(before_exit + 1) == exit_ps) ? before_exit + 1 : 0;
      case (side)
        WINDOW_LAST_REFUSED: target = before_exit;
        WINDOW_ON_EXIT:      target = on_exit;
        default:             target = (on_exit != 0) ? on_exit + 1 : before_exit + 1;
      endcase
      if (target == 0) begin
        return;
      end
      where = $sformatf("sampled two reg_clk edges after the one %0d ps from the engine's exit at %0.3f ns",
                        register_edge_time_ps(target) - exit_ps, real'(exit_ps) / 1000.0);

      core_reset_request = 1'b1;
      wait (rst_n === 1'b0);
      core_reset_count++;
      release_core_on(exit_cycle);
      if (side == WINDOW_LAST_REFUSED) begin
        register_access(1'b1, ADDRESS_CTRL, ctrl_value(1'b1, 1'b0, 1'b1), result, target + 1);
        check(result.acknowledged && result.refused, "resets", $sformatf("CTRL write %s was not refused", where));
      end else begin
        register_access(1'b0, ADDRESS_ID, 32'h0, result, target + 1);
        check(result.acknowledged && (side == WINDOW_ON_EXIT || !result.refused) &&
              (result.refused || result.data === 32'h4D430204), "resets",
              $sformatf("read of ID %s: reg_err %b, reg_rdata %h", where, result.refused, result.data));
      end
      check(sample_edge == target + 2, "resets",
            $sformatf("request sampled on reg_clk edge %0d, planned for %0d", sample_edge, target + 2));
      if (side == WINDOW_ON_EXIT) begin
        $display("window: read of ID %s %s", where, result.refused ? "refused" : "served");
      end
      windows_checked++;
      windows_on_exit += int'(side == WINDOW_ON_EXIT);
      if (phase_binning) begin
        exit_bins[phase_bin(clk_phase_ps(register_edge_time_ps(before_exit)))]++;
      end
    endtask

    task automatic window_checks(int offset);
      for (int side = WINDOW_LAST_REFUSED; side <= WINDOW_FIRST_SERVED; side++) begin
        window_check(offset, side);
      end
    endtask

    task automatic run_reset_core();
      int phases [$] = '{0, 42, 85};
      logic [31:0] value;
      register_result_t result;
      int taken_before;
      int loads_before;
      int register_edge;
      longint exit_ps;
      start_engine(phases, STYLE_SMOOTH, STYLE_SMOOTH, 0, 0, 30, TILE_ROWS);
      queue_random_visibilities(10, 0, 0);
      wait_residuals();

      // Reset with visibilities, a pending load and a register access in flight
      for (int index = 0; index < 40; index++) begin
        queue_visibility(visibility_at($urandom_range(24), $urandom_range(24), random_phase(), random_phase(),
                                       random_sample(15), random_sample(15)), 0);
      end
      wait (visibilities_taken >= 22);
      queue_load(RESIDUAL_TILE, TILE_BEATS, PATTERN_RANDOM, 24, 0);
      fork
        begin
          register_access(1'b0, ADDRESS_ID, 32'h0, result);
          check(result.acknowledged && result.refused, "resets",
                "register access in progress at the core reset was not refused");
        end
        begin
          @(posedge reg_clk);
          #(REGISTER_DRIVE_NS + 1.5);
          core_reset_pulse(300.0);
        end
        begin
          wait (!rst_n);
          #(40.0);
          register_refused(1'b0, ADDRESS_ID, 32'h0);
          register_refused(1'b1, ADDRESS_CTRL, 32'h1);
        end
      join
      check(unload_pending == 0 && load_requested == 0, "resets", "transfer state after the core reset");

      // Visibility offered in the first cycle after the reset
      queue_visibility(visibility_at(40, 20, 42, 85, random_sample(15), random_sample(15)), 0);
      wait_residuals();
      register_read(ADDRESS_CTRL, value);
      register_read(ADDRESS_ORIGIN, value);
      register_read(ADDRESS_SCALE, value);
      register_read(ADDRESS_KADDR, value);
      register_read(ADDRESS_KDATA_LO, value);
      unload_and_compare(MODEL_TILE);
      unload_and_compare(RESIDUAL_TILE);

      // Reset in a running load, beats stalled at random
      queue_load(RESIDUAL_TILE, TILE_BEATS, PATTERN_RANDOM, 24, 40);
      wait (load_beats.size() > 100);
      core_reset_pulse(30.0);
      wait_cycles(2);
      register_read(ADDRESS_STATUS, value);

      // Reset in a stalled unload with visibilities queued behind it
      tile_out_ready_percent = 0;
      request_unload(MODEL_TILE);
      queue_random_visibilities(3, 0, 0);
      wait_cycles(30);
      core_reset_pulse(20.0);
      tile_out_ready_percent = 100;
      wait_cycles(40);
      check(!unload_pending, "resets", "unload survived the core reset");

      // Visibility and load offered through a reset, taken only after it
      taken_before = visibilities_taken;
      loads_before = loads_done;
      fork
        core_reset_pulse(60.0);
        begin
          wait (!rst_n);
          wait_cycles(6);
          queue_visibility(visibility_at(33, 3, 0, 0, random_sample(15), random_sample(15)), 0);
          queue_load(MODEL_TILE, 16, PATTERN_RANDOM, 15, 0);
          wait (rst_n);
          check(visibilities_taken == taken_before && loads_done == loads_before, "resets",
                "transfer taken in a core reset");
        end
      join
      wait_loads();
      wait_residuals();

      // Access raised as the core leaves a reset that cut the access before it
      // The cut access still holds its request to the core, and the core's
      // refusal of it reaches the register port one register cycle after the
      // released reset does. The new access must wait until that refusal has
      // cleared and then be served, since its request is sampled two register
      // cycles after the core left reset.
      fork
        begin
          register_access(1'b0, ADDRESS_ORIGIN, 32'h0, result);
          check(result.acknowledged && result.refused, "resets",
                "register access cut by a core reset was not refused");
        end
        begin
          @(posedge reg_clk);
          #(REGISTER_DRIVE_NS + 1.5);
          core_reset_request = 1'b1;
          wait (rst_n === 1'b0);
          core_reset_count++;
        end
      join
      release_before_register_edge(register_edge, exit_ps);
      wait (register_edges >= register_edge);
      check(register_edge_time_ps(register_edge) - exit_ps > 0 &&
            register_edge_time_ps(register_edge) - exit_ps <= period_ps, "resets",
            $sformatf("core left reset %0d ps before the register clock edge",
                      register_edge_time_ps(register_edge) - exit_ps));
      register_access(1'b0, ADDRESS_ID, 32'h0, result, register_edge + 1);
      check(result.acknowledged && !result.refused && result.data === 32'h4D430204, "resets",
            $sformatf("read of ID raised %0.3f ns after rst_n rose: reg_err %b, reg_rdata %h",
                      request_snapshot.time_ns - core_release_time, result.refused, result.data));

      // Both ends of the refusal window, with the engine leaving reset on
      // each clk edge of a register period in turn
      for (int offset = 0; offset < (register_period_ps + period_ps - 1) / period_ps; offset++) begin
        window_checks(offset);
      end
      register_read(ADDRESS_CTRL, value);

      // One-edge resets at every scatter step and pointer phase
      // Each footprint covers rows 2 to 9 or 18 to 25, so the cells just
      // above and below it stay known and show any write that a reset let
      // through to another bank.
      load_tile(RESIDUAL_TILE, TILE_ROWS, PATTERN_RANDOM, 24);
      for (int phase = 0; phase < 4; phase++) begin
        for (int step = 8; step < 32; step++) begin
          wait_cycles(8 + phase);
          queue_visibility(visibility_at(8 * (step % 8), (step % 16 < 8) ? 2 : 18, 42, 85,
                                         random_sample(15), random_sample(15)), 0);
          wait_residuals();
          wait_cycles(step);
          short_core_reset();
        end
      end
      wait_cycles(8);
      unload_and_compare(RESIDUAL_TILE);

      // Reload and normal traffic
      load_tile(RESIDUAL_TILE, TILE_ROWS, PATTERN_RANDOM, 24);
      load_tile(MODEL_TILE, TILE_ROWS, PATTERN_RANDOM, 15);
      hold_engine();
      set_geometry(5, 6, 23);
      release_engine();
      queue_random_visibilities(40, 20, 10);
      wait_residuals();
      unload_and_compare(RESIDUAL_TILE);
      unload_and_compare(MODEL_TILE);
    endtask

    // ========================================================================
    // Run: register reset
    // ========================================================================

    task automatic register_reset_pulse(int cycles);
      register_reset_request = 1'b1;
      wait (reg_rst_n === 1'b0);
      reg_reset_count++;
      repeat (cycles) @(posedge reg_clk);
      register_reset_request = 1'b0;
      wait (reg_rst_n === 1'b1);
    endtask

    // An access cut by a register reset, started on the reset's second edge
    task automatic cut_access(bit write, logic [11:0] address, logic [31:0] data);
      register_result_t result;
      fork
        register_access(write, address, data, result);
        begin
          repeat (2) @(posedge reg_clk);
          register_reset_pulse(6);
        end
      join
      check(!result.acknowledged, "resets", "access cut by a register reset was acknowledged");
    endtask

    task automatic run_reset_reg();
      int phases [$] = '{5, 70};
      register_result_t register_outcome;
      logic [31:0] value;
      logic [31:0] origin_before;
      logic [8:0] address_before;
      start_engine(phases, STYLE_SMOOTH, STYLE_SMOOTH, 10, 20, 24, 16);

      // Resets during a read, a write and with no access, beside traffic
      queue_random_visibilities(200, 20, 5);
      cut_access(1'b0, ADDRESS_STATUS, 32'h0);
      register_read(ADDRESS_ID, value);
      check(value == 32'h4D430204, "resets", "access in the first cycle after a register reset");
      cut_access(1'b0, ADDRESS_ORIGIN, 32'h0);
      register_read(ADDRESS_CTRL, value);
      register_reset_pulse(9);
      register_read(ADDRESS_SCALE, value);
      cut_access(1'b1, 12'h7AB, 32'h0);
      register_read(ADDRESS_ORIGIN, value);
      check(visibility_queue.size() > 0, "resets", "traffic ended before the register resets");
      wait_residuals();

      // Writes cut by a register reset may or may not land
      hold_engine();
      origin_before = {model.origin_v, model.origin_u};
      cut_access(1'b1, ADDRESS_ORIGIN, 32'h0002_0003);
      register_raw(1'b0, ADDRESS_ORIGIN, 32'h0, register_outcome);
      if (register_outcome.data == 32'h0002_0003) begin
        model.origin_u = 16'h0003;
        model.origin_v = 16'h0002;
      end
      check(register_outcome.data == 32'h0002_0003 || register_outcome.data == origin_before, "resets",
            $sformatf("ORIGIN %h after a cut write", register_outcome.data));
      register_write(ADDRESS_KADDR, 32'h00A);
      register_write(ADDRESS_KDATA_LO, 32'h0);
      address_before = model.kernel_address;
      cut_access(1'b1, ADDRESS_KDATA_HI, 32'h0);
      register_raw(1'b0, ADDRESS_KADDR, 32'h0, register_outcome);
      if (register_outcome.data[8:0] == address_before + 9'd1) begin
        model.write_kernel_word(0, int'(address_before[7:0]), 64'h0);
        model.kernel_address = address_before + 9'd1;
        model.kernel_data_high = 16'h0;
      end
      check(register_outcome.data[8:0] == address_before || register_outcome.data[8:0] == address_before + 9'd1,
            "resets", $sformatf("KADDR %h after a cut kernel write", register_outcome.data));
      register_read(ADDRESS_KDATA_HI, value);
      program_phase(GATHER_TABLE, 5, STYLE_SMOOTH);
      release_engine();
      register_read(ADDRESS_CTRL, value);
      queue_random_visibilities(30, 10, 5);
      wait_residuals();
      unload_and_compare(RESIDUAL_TILE);
    endtask

    // ========================================================================
    // Run: random
    // ========================================================================

    task automatic run_random();
      int phases [$];
      logic [31:0] value;
      for (int index = 0; index < 6; index++) begin
        phases.push_back($urandom_range(PHASES - 1));
      end
      start_engine(phases, STYLE_RANDOM, STYLE_RANDOM, $urandom_range(65535 - 64), $urandom_range(65535 - 32),
                   $urandom_range(30, 40), TILE_ROWS);
      for (int step = 0; step < 40; step++) begin
        int choice;
        choice = $urandom_range(99);
        vis_out_ready_percent = $urandom_range(1) ? 100 : $urandom_range(20, 100);
        tile_out_ready_percent = $urandom_range(1) ? 100 : $urandom_range(20, 100);
        if (choice < 40) begin
          queue_random_visibilities($urandom_range(1, 40), $urandom_range(50), 15);
          if ($urandom_range(3) == 0) begin
            wait_residuals();
          end
        end else if (choice < 52) begin
          queue_random_visibilities($urandom_range(20), 10, 10);
          queue_load($urandom_range(1), 16 * $urandom_range(1, 32), PATTERN_RANDOM,
                     $urandom_range(1) ? 15 : 24, $urandom_range(30));
          wait_loads();
        end else if (choice < 62) begin
          queue_random_visibilities($urandom_range(20), 10, 10);
          unload_and_compare($urandom_range(1));
        end else if (choice < 72) begin
          register_read(ADDRESS_STATUS, value);
          register_read(ADDRESS_CTRL, value);
          register_refused(1'b1, ADDRESS_SCALE, 32'h5);
        end else if (choice < 84) begin
          int phase;
          wait_residuals();
          hold_engine();
          phase = random_phase();
          program_phase($urandom_range(1), phase, STYLE_RANDOM);
          set_geometry(int'(model.origin_u) + $urandom_range(8) - 4, int'(model.origin_v) + $urandom_range(8) - 4,
                       $urandom_range(28, 44));
          release_engine();
        end else if (choice < 90) begin
          queue_random_visibilities($urandom_range(10, 30), 0, 0);
          wait_cycles($urandom_range(10, 200));
          core_reset_pulse(real'($urandom_range(10, 100)));
          wait_residuals();
          load_tile(MODEL_TILE, TILE_ROWS, PATTERN_RANDOM, 15);
          hold_engine();
          set_geometry($urandom_range(1000, 2000), $urandom_range(1000, 2000), $urandom_range(30, 40));
          release_engine();
        end else if (choice < 95) begin
          queue_random_visibilities($urandom_range(10, 30), 10, 10);
          register_reset_pulse($urandom_range(4, 12));
          register_read(ADDRESS_ORIGIN, value);
        end else begin
          wait_residuals();
          wait_cycles($urandom_range(200, 800));
        end
      end
      vis_out_ready_percent = 100;
      tile_out_ready_percent = 100;
      wait_residuals();
      unload_and_compare(RESIDUAL_TILE);
      unload_and_compare(MODEL_TILE);
      $display("random: %0d residuals, %0d loads, %0d unloads, %0d register accesses", residuals_checked,
               loads_done, unloads_done, register_accesses);
    endtask

    // ========================================================================
    // Run: phases
    // ========================================================================

    localparam int PHASE_STEPS = 20;

    // Whole number of clk cycles nearest to the register period
    function automatic int register_cycles();
      return (REGISTER_PERIOD_PS + period_ps / 2) / period_ps;
    endfunction

    // Both resets are held while reg_clk stops and restarts at the new phase,
    // then released as at power-up. Its period is then a whole number of clk
    // cycles, so every edge from the first on must lie exactly phase_ps
    // behind a clk rising edge.
    task automatic move_register_clock(int phase_ps);
      core_reset_request = 1'b1;
      register_reset_request = 1'b1;
      wait (rst_n === 1'b0 && reg_rst_n === 1'b0);
      core_reset_count++;
      register_period_ps = register_cycles() * period_ps;
      register_phase_hold_ps = -1;
      register_phase_request_ps = phase_ps;
      while (register_phase_request_ps >= 0) begin
        @(posedge clk);
      end
      register_phase_hold_ps = phase_ps;
      power_up();
    endtask

    // Accesses that the interface allows while visibilities stream
    task automatic register_traffic(int step);
      logic [31:0] value;
      register_read(ADDRESS_ID, value);
      check(value == 32'h4D430204, "registers", $sformatf("ID %h", value));
      register_read(ADDRESS_STATUS, value);
      register_refused(1'b1, ADDRESS_SCALE, 32'(20 + step));
      register_write(ADDRESS_CTRL, ctrl_value(1'b0, 1'b0, step[0]));
      register_read(ADDRESS_CTRL, value);
      register_refused(1'b1, ADDRESS_ID, 32'h0);
      register_refused(1'b0, 12'h00C + 12'(step % 64), 32'h0);
      register_read(ADDRESS_KADDR, value);
      register_read(ADDRESS_KDATA_LO, value);
      register_read(ADDRESS_KDATA_HI, value);
      check(visibility_queue.size() > 0, "figures",
            $sformatf("visibilities ran out before the register accesses with reg_clk %0d ps behind clk",
                      sample_phase_ps));

      // HOLD with visibilities queued, a geometry write while held, then on
      hold_engine();
      set_geometry(int'(model.origin_u) + (step % 3) - 1, int'(model.origin_v) + (step % 2), 24 + step % 8);
      register_read(ADDRESS_ORIGIN, value);
      register_read(ADDRESS_SCALE, value);
      release_engine();
      if (step % 4 == 1) begin
        unload_and_compare(step % 8 == 1 ? RESIDUAL_TILE : MODEL_TILE);
      end
      register_read(ADDRESS_STATUS, value);
    endtask

    // Steps across the clk period, and one picosecond either side of a clk
    // edge. At each, register traffic beside visibilities and the refusal
    // window with the engine leaving reset on the clk edge nearest to a
    // reg_clk edge.
    task automatic run_phases();
      int phases [$] = '{17, 58, 100};
      int steps [$];
      for (int step = 0; step < PHASE_STEPS; step++) begin
        steps.push_back(int'(real'(period_ps * step) / real'(PHASE_STEPS)));
      end
      steps.push_back(1);
      steps.push_back(period_ps - 1);
      start_engine(phases, STYLE_SMOOTH, STYLE_SMOOTH, 6000, 800, 26, TILE_ROWS);
      foreach (steps[step]) begin
        int accesses_before;
        int windows_before;
        move_register_clock(steps[step]);
        accesses_before = register_accesses;
        windows_before = windows_checked;
        queue_random_visibilities(80, 5, 5);
        wait (visibilities_taken > 0 && visibility_queue.size() < 78);
        register_traffic(step);
        wait_residuals();

        // Scatter writes land before the next reset, so the tiles stay known
        wait_cycles(420);
        window_checks(WINDOW_NEAREST);
        $display("phases: reg_clk %0d ps behind clk, %0d accesses, %0d window checks, %0d residuals so far",
                 steps[step], register_accesses - accesses_before, windows_checked - windows_before,
                 residuals_checked);
      end
      check(windows_on_exit > 0, "resets", "no window check had a reg_clk edge on the engine's exit");
      register_phase_hold_ps = -1;
      register_period_ps = REGISTER_PERIOD_PS;
      unload_and_compare(RESIDUAL_TILE);
      unload_and_compare(MODEL_TILE);
    endtask

    // ========================================================================
    // Run: drift
    // ========================================================================

    localparam int DRIFT_PS = 3;
    localparam int PHASE_BINS = 10;

    // Phases of the reg_clk edges that sampled requests, of reg_clk when a
    // reset began, and of the clk edges on which the engine left reset in
    // window checks, in tenths of the clk period
    bit phase_binning = 1'b0;
    int access_bins [PHASE_BINS];
    int reset_bins [PHASE_BINS];
    int exit_bins [PHASE_BINS];

    function automatic int phase_bin(int phase_ps);
      return phase_ps * PHASE_BINS / period_ps;
    endfunction

    function automatic int register_phase_now();
      return clk_phase_ps(register_edge_time_ps(register_edges));
    endfunction

    // Edges for the phase to sweep the clk period once more
    function automatic int sweep_end_edge();
      return register_edges + (period_ps + DRIFT_PS - 1) / DRIFT_PS;
    endfunction

    // A sweep goes on past its end, for at most two sweeps more, until every
    // tenth of the period has been met
    function automatic bit sweep_done(int end_edge, int counts [PHASE_BINS]);
      int sweep_edges;
      sweep_edges = (period_ps + DRIFT_PS - 1) / DRIFT_PS;
      if (register_edges < end_edge) begin
        return 1'b0;
      end
      foreach (counts[bin]) begin
        if (counts[bin] == 0 && register_edges < end_edge + 2 * sweep_edges) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // Core reset with visibilities and a register access in flight, then an
    // access straight after it
    task automatic drift_core_reset();
      register_result_t result;
      logic [31:0] value;
      queue_random_visibilities(20, 0, 0);
      wait (visibility_queue.size() < 16);
      reset_bins[phase_bin(register_phase_now())]++;
      fork
        begin
          register_access(1'b0, ADDRESS_ID, 32'h0, result);
          check(result.acknowledged && result.refused, "resets",
                "register access in progress at the core reset was not refused");
        end
        begin
          @(posedge reg_clk);
          #(REGISTER_DRIVE_NS + 1.5);
          core_reset_pulse(real'($urandom_range(20, 120)));
        end
      join
      register_read(ADDRESS_STATUS, value);
    endtask

    // Register reset cutting a read, with visibilities in flight, then an
    // access in the first cycle after it
    task automatic drift_register_reset();
      logic [31:0] value;
      queue_random_visibilities(20, 10, 5);
      reset_bins[phase_bin(register_phase_now())]++;
      cut_access(1'b0, ADDRESS_STATUS, 32'h0);
      register_read(ADDRESS_ID, value);
      check(value == 32'h4D430204, "resets", "access in the first cycle after a register reset");
      wait_residuals();
    endtask

    // reg_clk runs DRIFT_PS longer than a whole number of clk cycles, so its
    // phase against clk moves at every edge. The phase sweeps the clk period
    // three times: under register traffic beside visibilities, under core and
    // register resets in turn, and under window checks one after the other.
    // Each must have met every tenth of the period.
    task automatic run_drift();
      int phases [$] = '{23, 64, 105};
      int end_edge;
      int round;
      int windows_before;
      int on_exit_before;
      register_phase_hold_ps = -1;
      register_period_ps = register_cycles() * period_ps + DRIFT_PS;
      start_engine(phases, STYLE_SMOOTH, STYLE_SMOOTH, 3000, 1500, 25, TILE_ROWS);
      foreach (access_bins[bin]) begin
        access_bins[bin] = 0;
        reset_bins[bin] = 0;
        exit_bins[bin] = 0;
      end
      phase_binning = 1'b1;
      windows_before = windows_checked;
      on_exit_before = windows_on_exit;

      // Register traffic
      end_edge = sweep_end_edge();
      round = 0;
      while (!sweep_done(end_edge, access_bins)) begin
        queue_random_visibilities(120, 5, 5);
        wait (visibilities_taken > 0 && visibility_queue.size() < 118);
        register_traffic(round);
        wait_residuals();
        round++;
      end
      $display("drift: %0d rounds of register traffic, reg_clk %0d ps behind clk", round, register_phase_now());

      // Core and register resets
      end_edge = sweep_end_edge();
      round = 0;
      while (!sweep_done(end_edge, reset_bins)) begin
        drift_core_reset();
        drift_register_reset();
        round++;
      end
      wait_residuals();
      wait_cycles(420);
      $display("drift: %0d core and %0d register resets, reg_clk %0d ps behind clk", round, round,
               register_phase_now());

      // Window checks
      end_edge = sweep_end_edge();
      round = 0;
      while (!sweep_done(end_edge, exit_bins)) begin
        window_check(WINDOW_NEAREST, round % 2 == 0 ? WINDOW_LAST_REFUSED : WINDOW_FIRST_SERVED);
        window_check(WINDOW_NEAREST, WINDOW_ON_EXIT);
        round++;
      end
      phase_binning = 1'b0;
      $display("drift: %0d window checks, %0d with a reg_clk edge on the exit, reg_clk %0d ps behind clk",
               windows_checked - windows_before, windows_on_exit - on_exit_before, register_phase_now());

      foreach (access_bins[bin]) begin
        check(access_bins[bin] > 0 && reset_bins[bin] > 0 && exit_bins[bin] > 0, "figures",
              $sformatf("reg_clk %0d to %0d ps behind clk met %0d accesses, %0d resets and %0d window exits",
                        bin * period_ps / PHASE_BINS, (bin + 1) * period_ps / PHASE_BINS, access_bins[bin],
                        reset_bins[bin], exit_bins[bin]));
      end
      register_period_ps = REGISTER_PERIOD_PS;
      unload_and_compare(RESIDUAL_TILE);
      unload_and_compare(MODEL_TILE);
    endtask

    // ========================================================================
    // Run: saturation
    // ========================================================================

    // Scatter taps of 128 weigh a cell by exactly 2^14, so each weighted cell
    // takes the residual itself as its delta. With the model tile at zero the
    // residual is the sample. The corner phase weighs footprint cell (0, 0)
    // alone, the flat phase all 64 cells.
    localparam int CORNER_PHASE = 5;
    localparam int FLAT_PHASE   = 70;

    // Each part of a cell starts 5 inside one bound. The real part of even
    // rows and the imaginary part of odd rows start below the upper bound,
    // the other parts above the lower one.
    localparam logic signed [31:0] NEAR_HIGH = 32'sh7FFF_FFFA;
    localparam logic signed [31:0] NEAR_LOW  = 32'sh8000_0005;

    localparam int SWEEP_BEFORE = 96;
    localparam int SWEEP_AFTER  = 8;

    // Load of whole rows, one cell value for even rows and one for odd rows
    function automatic void queue_rows(int sel, int rows, logic [63:0] even_cell, logic [63:0] odd_cell);
      for (int beat = 0; beat < 16 * rows; beat++) begin
        beat_offer_t offer;
        offer.data = {4{((beat / 16) % 2 == 0) ? even_cell : odd_cell}};
        offer.sel = sel[0];
        offer.last = (beat == 16 * rows - 1);
        offer.gap = 0;
        beat_queue.push_back(offer);
      end
    endfunction

    task automatic load_near_limits();
      queue_rows(RESIDUAL_TILE, TILE_ROWS, cell_word(NEAR_HIGH, NEAR_LOW), cell_word(NEAR_LOW, NEAR_HIGH));
      wait_loads();
    endtask

    // Visibility that adds (re, im) to tile cell (column, row) alone
    function automatic logic [95:0] corner_visibility(int column, int row, int re, int im);
      return visibility_at(column, row, CORNER_PHASE, CORNER_PHASE, re, im);
    endfunction

    // Visibility that adds (re, im) to every cell of its footprint
    function automatic logic [95:0] flat_visibility(int column, int row, int re, int im);
      return visibility_at(column, row, FLAT_PHASE, FLAT_PHASE, re, im);
    endfunction

    // Full residual towards the near bounds of the cell, which limits both parts
    function automatic logic [95:0] limiting_visibility(int column, int row);
      return (row % 2 == 0) ? corner_visibility(column, row, 32767, -32768)
                            : corner_visibility(column, row, -32768, 32767);
    endfunction

    function automatic logic [95:0] inward_visibility(int column, int row);
      return (row % 2 == 0) ? corner_visibility(column, row, -300, 300) : corner_visibility(column, row, 300, -300);
    endfunction

    // STATUS with the engine drained, against the outcome that the test expects
    task automatic expect_saturation(bit expected, string what);
      logic [31:0] value;
      int polls;
      wait_residuals();
      check(saturation_open || model.acc_sat == expected, "model",
            $sformatf("%s: the model has ACC_SAT %b", what, model.acc_sat));
      polls = 0;
      do begin
        register_read(ADDRESS_STATUS, value);
        polls++;
      end while (!value[STATUS_DRAINED] && polls < 20);
      check(value[STATUS_DRAINED] && value[STATUS_ACC_SAT] == expected, "saturation",
            $sformatf("%s: STATUS %h, expected ACC_SAT %b", what, value, expected));
    endtask

    // Clear against limiting updates, swept
    // The cycle in which a lane's status arrives is not visible at the ports.
    // The take edge of a visibility whose every cell limits is therefore swept
    // one cycle a step, from SWEEP_BEFORE cycles before the reg_clk edge that
    // samples the clear's request to SWEEP_AFTER steps after its acknowledge.
    // The flags of its last scatter cycle move one cycle with each step, so
    // one step has the clear take effect in the cycle of the last flags. A
    // single limiting cell would not do, because its lane meets its bank only
    // in every fourth cycle of the bank pointer, and at 0.833 ns the clear
    // then never falls in its cycle. ACC_SAT may read low only where the clear
    // came after the last flags. Along the sweep it may therefore go from low
    // to set once and never back, and it must be set wherever the visibility
    // was taken after the acknowledge.
    task automatic sweep_clear(int column, int row);
      register_result_t result;
      logic [31:0] value;
      int offset;
      int lead;
      int sample;
      int unsigned anchor;
      int unsigned take;
      int unsigned clear_acknowledge;
      int late_steps;
      int low_steps;
      int set_steps;
      int first_set;
      int polls;
      bit previous;

      offset = -SWEEP_BEFORE;
      late_steps = 0;
      low_steps = 0;
      set_steps = 0;
      first_set = 0;
      previous = 1'b0;
      while (late_steps < SWEEP_AFTER) begin
        lead = (offset < 0) ? (-offset + 2 * register_cycles()) / register_cycles() + 1 : 2;
        sample = register_edges + lead;
        anchor = clk_edge_at_or_before(register_edge_time_ps(sample));
        fork
          register_access(1'b1, ADDRESS_CTRL, clear_value(1'b0), result, sample - 1);
          begin
            wait (int'(cycle) >= int'(anchor) + offset - 1);
            queue_visibility(flat_visibility(column, row, 32767, 32767), 0);
          end
        join
        clear_acknowledge = acknowledge_edge;
        wait_residuals();
        take = last_take_edge;
        check(result.acknowledged && !result.refused && sample_edge == sample, "saturation",
              $sformatf("clear in the sweep: acknowledged %b refused %b, sampled on edge %0d for %0d",
                        result.acknowledged, result.refused, sample_edge, sample));
        check(int'(take) == int'(anchor) + offset, "saturation",
              $sformatf("sweep visibility taken on edge %0d, planned for %0d", take, int'(anchor) + offset));

        polls = 0;
        do begin
          register_read(ADDRESS_STATUS, value);
          polls++;
        end while (!value[STATUS_DRAINED] && polls < 20);
        check(value[STATUS_DRAINED], "saturation", $sformatf("STATUS %h not DRAINED in the sweep", value));

        if (take > clear_acknowledge) begin
          late_steps++;
          check(value[STATUS_ACC_SAT], "saturation",
                $sformatf("ACC_SAT low with the limiting visibility taken %0d cycles after the clear's acknowledge",
                          take - clear_acknowledge));
        end
        if (previous && !value[STATUS_ACC_SAT]) begin
          fail("saturation", $sformatf("ACC_SAT low with the visibility taken %0d cycles from the clear's %s",
                                       offset, "sample edge, set one cycle earlier"));
        end
        if (value[STATUS_ACC_SAT]) begin
          if (!previous) begin
            first_set = offset;
          end
          set_steps++;
        end else begin
          low_steps++;
        end
        previous = value[STATUS_ACC_SAT];
        offset++;
      end
      check(low_steps > 0 && set_steps > 0, "saturation",
            $sformatf("the sweep never met the flag: %0d steps low, %0d set", low_steps, set_steps));
      $display("saturation: clear swept over %0d take edges, ACC_SAT set from %0d cycles after the sample edge",
               low_steps + set_steps, first_set);
      $display("saturation: acknowledge %0d cycles after the sample edge", int'(clear_acknowledge) - int'(anchor));
    endtask

    task automatic run_saturation();
      logic [31:0] value;
      register_result_t result;
      int register_edge;
      longint exit_ps;
      int taken_before;
      int shift;

      power_up();
      register_read(ADDRESS_ID, value);
      check(value == 32'h4D430204, "saturation", $sformatf("ID %h, expected 4D430204", value));
      register_read(ADDRESS_STATUS, value);
      check(value[STATUS_DRAINED] && !value[STATUS_ACC_SAT], "saturation",
            $sformatf("STATUS %h after the power-up", value));
      hold_engine();
      program_phase(GATHER_TABLE, CORNER_PHASE, STYLE_SMOOTH);
      program_phase(GATHER_TABLE, FLAT_PHASE, STYLE_SMOOTH);
      program_phase(SCATTER_TABLE, CORNER_PHASE, STYLE_CORNER);
      program_phase(SCATTER_TABLE, FLAT_PHASE, STYLE_FLAT);
      load_tile(MODEL_TILE, TILE_ROWS, PATTERN_ZERO, 0);
      load_near_limits();
      release_engine();

      // Limiting add with no register traffic, read once HELD
      wait_cycles(100);
      queue_visibility(limiting_visibility(0, 0), 0);
      wait_residuals();
      wait_cycles(100);
      hold_engine();
      register_read(ADDRESS_STATUS, value);
      check(value[STATUS_HELD] && value[STATUS_ACC_SAT], "saturation",
            $sformatf("STATUS %h once HELD after a limiting add", value));

      // Clear while held, 0x9 and then 0xD with the residual tile selected
      register_write(ADDRESS_CTRL, 32'h9);
      register_read(ADDRESS_STATUS, value);
      check(value[STATUS_HELD] && !value[STATUS_ACC_SAT], "saturation",
            $sformatf("STATUS %h after a clear written as 9 while held", value));
      register_read(ADDRESS_CTRL, value);
      check(value == 32'h1, "saturation", $sformatf("CTRL reads %h after 9", value));
      release_engine();
      queue_visibility(limiting_visibility(4, 1), 0);
      expect_saturation(1'b1, "limiting add after the clear");
      hold_engine();
      register_write(ADDRESS_CTRL, 32'h5);
      register_write(ADDRESS_CTRL, 32'hD);
      register_read(ADDRESS_STATUS, value);
      check(value[STATUS_HELD] && !value[STATUS_ACC_SAT], "saturation",
            $sformatf("STATUS %h after a clear written as D while held", value));
      register_read(ADDRESS_CTRL, value);
      check(value == 32'h5, "saturation", $sformatf("CTRL reads %h after D", value));
      register_write(ADDRESS_CTRL, 32'h0);

      // Refused clear, with an unload running
      queue_visibility(limiting_visibility(8, 2), 0);
      expect_saturation(1'b1, "limiting add before the refused clear");
      tile_out_ready_percent = 0;
      request_unload(MODEL_TILE);
      wait_cycles(60);
      register_refused(1'b1, ADDRESS_CTRL, 32'hA);
      tile_out_ready_percent = 100;
      wait_unload();
      expect_saturation(1'b1, "refused clear");

      // Sums one short of, exactly at and one past each bound
      // Case k adds 4, 5 or 6 towards one bound of one part of its own cell,
      // in lane k mod 4, and the last two move both parts together.
      for (int k = 0; k < 14; k++) begin
        int part;
        int downward;
        int step;
        int delta [2];
        int row;
        if (k < 12) begin
          part = k / 6;
          downward = (k / 3) % 2;
          step = 4 + k % 3;
          delta[part] = downward ? -step : step;
          delta[1 - part] = 0;
          row = 6 + (part ^ downward);
        end else begin
          step = (k == 12) ? 5 : 6;
          delta[0] = step;
          delta[1] = -step;
          row = 6;
        end
        register_write(ADDRESS_CTRL, clear_value(1'b0));
        queue_visibility(corner_visibility(4 * k + k % 4, row, delta[0], delta[1]), 0);
        expect_saturation(step == 6, $sformatf("delta (%0d, %0d) on a cell 5 inside its bounds", delta[0],
                                               delta[1]));
      end

      // First cell after idle, at each pointer phase
      // The limiting cell is in bank 0 and footprint cell (0, 0), so its slot
      // is -s0 mod 16. At L = 4 that moves by four with each cycle of the take
      // edge against the bank pointer, and one of the four takes has the cell
      // in slot 0, the first cell that the scatter unit updates.
      for (int planned = 0; planned < 4; planned++) begin
        int unsigned target;
        register_write(ADDRESS_CTRL, clear_value(1'b0));
        target = cycle + 300;
        while ((target + 1 - exit_cycle) % 4 != planned) begin
          target++;
        end
        wait (cycle >= target);
        queue_visibility(limiting_visibility(32, 8), 0);
        expect_saturation(1'b1, $sformatf("one limiting cell after idle, pointer shift %0d", planned));
        shift = int'((last_take_edge - exit_cycle) % 4);
        check(shift == planned, "saturation",
              $sformatf("visibility taken at pointer shift %0d, planned %0d", shift, planned));
      end

      // Clipped visibilities straight after real ones, on cells near the limits
      // Each real one adds nothing, so the adders hold near-limit cells when
      // the clipped one after it brings a full residual.
      register_write(ADDRESS_CTRL, clear_value(1'b0));
      queue_visibility(flat_visibility(16, 8, 0, 0), 0);
      queue_visibility(flat_visibility(-1, 8, 32767, -32768), 0);
      queue_visibility(flat_visibility(16, 9, 0, 0), 0);
      queue_visibility(flat_visibility(16, 25, -32768, 32767), 0);
      queue_visibility(flat_visibility(40, 16, 0, 0), 0);
      queue_visibility(flat_visibility(57, 16, 32767, 32767), 0);
      expect_saturation(1'b0, "clipped visibilities after real ones near the limits");

      // Long idle after a clear, with the scatter gate closed
      // Every cell of the flat visibility limits, its last one included.
      queue_visibility(flat_visibility(24, 16, 32767, 32767), 0);
      expect_saturation(1'b1, "every cell limited");
      register_write(ADDRESS_CTRL, clear_value(1'b0));
      expect_saturation(1'b0, "clear after every cell limited");
      wait_cycles(3000);
      expect_saturation(1'b0, "long idle after the clear");

      // Clear during traffic: limiting updates that arrived before it
      taken_before = visibilities_taken;
      for (int index = 0; index < 4; index++) begin
        queue_visibility(limiting_visibility(40 + index, 2), 0);
      end
      for (int index = 0; index < 30; index++) begin
        queue_visibility(inward_visibility(4 * (index % 12) + index % 4, 20 + index % 4), 8);
      end
      wait (visibilities_taken >= taken_before + 4);
      wait (int'(cycle) > last_limit_edge + 200);
      register_write(ADDRESS_CTRL, clear_value(1'b0));
      check(visibility_queue.size() > 0, "saturation", "traffic ended before the clear");
      expect_saturation(1'b0, "clear during traffic after the limiting updates");

      // Clear during traffic: limiting updates before and after it
      for (int index = 0; index < 40; index++) begin
        queue_visibility((index % 4 == 0) ? limiting_visibility(44 + index % 8, 3) :
                                            inward_visibility(4 * (index % 12), 22 + index % 2), 4);
      end
      wait (visibilities_taken > 0 && visibility_queue.size() < 30);
      register_write(ADDRESS_CTRL, clear_value(1'b0));
      check(visibility_queue.size() > 4, "saturation", "traffic ended before the clear");
      expect_saturation(1'b1, "clear during limiting traffic");

      // Clear meeting a flag
      sweep_clear(40, 24);
      register_write(ADDRESS_CTRL, clear_value(1'b0));
      expect_saturation(1'b0, "clear after the sweep");
      unload_and_compare(RESIDUAL_TILE);

      // Register reset alone, with limiting adds in flight
      queue_visibility(limiting_visibility(48, 4), 0);
      expect_saturation(1'b1, "limiting add before the register reset");
      for (int index = 0; index < 32; index++) begin
        queue_visibility(limiting_visibility(8 * (index % 7), 10 + 2 * (index % 5)), 4);
      end
      wait (visibility_queue.size() < 28);
      cut_access(1'b0, ADDRESS_STATUS, 32'h0);
      register_read(ADDRESS_STATUS, value);
      check(value[STATUS_ACC_SAT], "saturation",
            $sformatf("STATUS %h in the first access after a register reset", value));
      check(visibility_queue.size() > 0, "saturation", "traffic ended before the register reset");
      expect_saturation(1'b1, "traffic through a register reset");

      // Core reset alone, with limiting adds in flight
      for (int index = 0; index < 24; index++) begin
        queue_visibility(limiting_visibility(8 * (index % 7), 10 + 2 * (index % 5)), 0);
      end
      taken_before = visibilities_taken;
      wait (visibilities_taken >= taken_before + 6);
      core_reset_request = 1'b1;
      wait (rst_n === 1'b0);
      core_reset_count++;
      release_before_register_edge(register_edge, exit_ps);
      wait (register_edges >= register_edge);
      register_access(1'b0, ADDRESS_STATUS, 32'h0, result, register_edge + 1);
      check(result.acknowledged && !result.refused && !result.data[STATUS_ACC_SAT], "saturation",
            $sformatf("first access after a core reset: reg_err %b, STATUS %h", result.refused, result.data));

      // One-edge core resets swept over the adds of a visibility whose
      // every cell limits, on a tile whose rows all lie near the same
      // bounds. A flag loaded from a dropped add must not set ACC_SAT after
      // the reset, also once the scatter clock has stopped.
      for (int offset = 0; offset < 32; offset++) begin
        queue_rows(RESIDUAL_TILE, TILE_ROWS, cell_word(NEAR_HIGH, NEAR_LOW), cell_word(NEAR_HIGH, NEAR_LOW));
        wait_loads();
        queue_visibility(flat_visibility(20, 12, 32767, -32768), 0);
        wait_residuals();
        wait_cycles(offset);
        short_core_reset();
        wait_cycles(30);
        register_read(ADDRESS_STATUS, value);
        check(!value[STATUS_ACC_SAT], "saturation",
              $sformatf("STATUS %h after a one-edge core reset %0d cycles after the residual", value, offset));
        wait_cycles(200);
        register_read(ADDRESS_STATUS, value);
        check(!value[STATUS_ACC_SAT], "saturation",
              $sformatf("STATUS %h 200 cycles after a one-edge core reset %0d cycles after the residual", value, offset));
      end

      // Traffic after the core reset, on a reloaded tile
      load_near_limits();
      queue_visibility(inward_visibility(20, 20), 0);
      expect_saturation(1'b0, "traffic after the core reset");
      queue_visibility(limiting_visibility(20, 20), 0);
      expect_saturation(1'b1, "limiting add after the core reset");
      register_read(ADDRESS_ID, value);
      check(value == 32'h4D430204, "saturation", $sformatf("ID %h, expected 4D430204", value));
      unload_and_compare(RESIDUAL_TILE);
      $display("saturation: %0d residuals, %0d limited parts", residuals_checked, model.saturated_cells);
    endtask

    // ========================================================================
    // Run: cold start
    // ========================================================================

    // The run starts from random register and memory contents, which its
    // entry in design.json asks of the simulator, so that the power-up reset
    // and the RTL's assertions are seen from an arbitrary state. The data
    // outputs come from registers that no reset clears. All of them at zero
    // before the first clock edge mean a start from zeros, which the run
    // refuses.
    task automatic check_start_state();
      check(!(reg_rdata === 32'h0 && vis_out_data === 64'h0 && tile_out_data === 256'h0), "resets",
            "cold_start began from zeros: it needs the simulator's random start state");
    endtask

    task automatic run_cold_start();
      int phases [$] = '{9, 66, 121};
      logic [31:0] value;
      start_engine(phases, STYLE_SMOOTH, STYLE_SMOOTH, 4000, 2500, 27, TILE_ROWS);
      register_read(ADDRESS_STATUS, value);
      check(value[STATUS_DRAINED] && !value[STATUS_TILE_BUSY], "registers",
            $sformatf("STATUS %h after the power-up", value));
      queue_random_visibilities(60, 20, 10);
      wait_residuals();
      unload_and_compare(RESIDUAL_TILE);
      unload_and_compare(MODEL_TILE);
      $display("cold_start: %0d residuals, %0d cells compared", residuals_checked, unload_cells_compared);
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    // A run is one test or several joined by +, run in turn
    function automatic void split_test_name(output string parts [$]);
      int start;
      start = 0;
      for (int index = 0; index <= test_name.len(); index++) begin
        if (index == test_name.len() || test_name[index] == "+") begin
          parts.push_back(test_name.substr(start, index - 1));
          start = index + 1;
        end
      end
    endfunction

    task automatic run_test(string name);
      case (name)
        "workload":     run_workload();
        "latency":      run_latency();
        "edges":        run_edges();
        "bypass":       run_bypass();
        "backpressure": run_backpressure();
        "registers":    run_registers();
        "tiles":        run_tiles();
        "wake":         run_wake();
        "reset_core":   run_reset_core();
        "reset_reg":    run_reset_reg();
        "random":       run_random();
        "cold_start":   run_cold_start();
        "phases":       run_phases();
        "drift":        run_drift();
        "saturation":   run_saturation();
        default:        fail("model", $sformatf("unknown test %s", name));
      endcase
    endtask

    task automatic main();
      string parts [$];
      real watchdog_ns;
      model = new();
      if (!$value$plusargs("test=%s", test_name)) begin
        test_name = "workload";
      end
      if ($value$plusargs("seed=%d", seed)) begin
        void'($urandom(seed));
      end
      keep_going = $test$plusargs("keep_going");
      split_test_name(parts);
      #(0.01);
      if (!$value$plusargs("watchdog_ns=%f", watchdog_ns)) begin
        watchdog_ns = real'(parts.size()) * (40000.0 + 60000.0 * period_ns);
      end
      $display("test %s seed %0d period %0d ps lanes %0d", test_name, seed, period_ps, LANES);

      fork
        begin
          #(watchdog_ns);
          end_run(1'b0, $sformatf("watchdog after %0.0f ns", watchdog_ns));
        end
      join_none

      foreach (parts[index]) begin
        if (parts[index] == "cold_start") begin
          if (index == 0) begin
            check_start_state();
          end else begin
            fail("model", "cold_start must come first in a run");
          end
        end
      end
      foreach (parts[index]) begin
        run_test(parts[index]);
      end

      // Every expected residual and beat accounted for
      wait_cycles(20);
      check(residual_queue.size() == 0 && visibility_queue.size() == 0, "residuals",
            $sformatf("%0d residuals outstanding at the end", residual_queue.size()));
      check(!unload_pending && !load_requested, "tiles", "transfer outstanding at the end");
      check(residuals_checked > 0, "residuals", "no residual was checked");
      end_run(errors == 0, $sformatf("%0d errors", errors));
    endtask

  endclass

  mce_bench bench;

  // ==========================================================================
  // Input drivers and sampling points
  // ==========================================================================

  // Every input of the design is written here, by module processes, from the
  // values that the bench prepares. The simulator does not wake logic that
  // reads a module variable when only a class method writes it.
  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    vis_in_valid = 1'b0;
    vis_in_data = '0;
    vis_out_ready = 1'b0;
    tile_in_valid = 1'b0;
    tile_in_data = '0;
    tile_in_sel = 1'b0;
    tile_in_last = 1'b0;
    tile_out_ready = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    bench = new();
    fork
      bench.main();

      // Core clock: drive, reset, sample
      forever begin
        @(posedge clk);
        bench.count_core_edge();
        #(0.1 * period_ns);
        bench.drive_inputs();
        vis_in_valid = bench.next_vis_in_valid;
        vis_in_data = bench.next_vis_in_data;
        vis_out_ready = bench.next_vis_out_ready;
        tile_in_valid = bench.next_tile_in_valid;
        tile_in_data = bench.next_tile_in_data;
        tile_in_sel = bench.next_tile_in_sel;
        tile_in_last = bench.next_tile_in_last;
        tile_out_ready = bench.next_tile_out_ready;
        #(0.2 * period_ns);
        rst_n = !bench.core_reset_request;
        #(0.55 * period_ns);
        bench.sample_ports();
      end

      // Register clock: sample, drive, reset
      forever begin
        @(posedge reg_clk);
        bench.count_register_edge();
        #(REGISTER_SAMPLE_NS);
        bench.monitor_register_port();
        #(REGISTER_APPLY_NS - REGISTER_SAMPLE_NS);
        reg_req = bench.next_reg_req;
        reg_we = bench.next_reg_we;
        reg_addr = bench.next_reg_addr;
        reg_wdata = bench.next_reg_wdata;
        #(REGISTER_RESET_NS - REGISTER_APPLY_NS);
        reg_rst_n = !bench.register_reset_request;
      end
    join_none
  end

endmodule
