--- a/tb/mce_tb.sv
+++ b/tb/mce_tb.sv
@@ -160,7 +160,7 @@
     bit    finished = 1'b0;
 
     string groups [$] = '{"residuals", "tiles", "handshake", "ordering", "registers", "resets",
-                          "figures", "model", "saturation"};
+                          "figures", "model", "saturation", "clipped"};
     int    group_passed [string];
     int    group_failed [string];
 
@@ -320,6 +320,18 @@
     int unsigned       saturation_open_edge = 0;
 
     // ------------------------------------------------------------------------
+    // Clipping status
+    // ------------------------------------------------------------------------
+
+    // Output edge of the latest clipped residual. CLIPPED is left unchecked
+    // after a clear that may have met the hand-off of a clipped visibility,
+    // until a core reset, a later clear or a clipped visibility taken after
+    // it decides the bit again.
+    int unsigned       last_clip_out_edge = 0;
+    bit                clip_open = 1'b0;
+    int unsigned       clip_open_edge = 0;
+
+    // ------------------------------------------------------------------------
     // Tile transfers
     // ------------------------------------------------------------------------
 
@@ -485,6 +497,7 @@
       hold_blocking = 1'b0;
       held_confirmed = 1'b0;
       saturation_open = 1'b0;
+      clip_open = 1'b0;
       model.reset_registers();
       flush_sources();
       note_transfer_event();
@@ -539,6 +552,9 @@
         limited_before = model.saturated_cells;
         entry.expected = model.process(vis_in_data);
         entry.take_edge = edge_number;
+        if (entry.expected.clipped && clip_open && edge_number > clip_open_edge) begin
+          clip_open = 1'b0;
+        end
         if (model.saturated_cells != limited_before) begin
           last_limit_edge = int'(edge_number);
           if (saturation_open && edge_number > saturation_open_edge) begin
@@ -607,6 +623,8 @@
             footprint.row = entry.expected.row;
             footprint.out_edge = edge_number;
             scatter_window.push_back(footprint);
+          end else begin
+            last_clip_out_edge = edge_number;
           end
         end
         offer_pending = 1'b0;
@@ -1109,9 +1127,19 @@
       return load_requested || unload_pending;
     endfunction
 
+    // A clipped visibility whose residual is not out yet
+    function automatic bit clipped_in_flight();
+      foreach (residual_queue[index]) begin
+        if (residual_queue[index].expected.clipped) begin
+          return 1'b1;
+        end
+      end
+      return 1'b0;
+    endfunction
+
     function automatic void check_status(logic [31:0] value, int unsigned start_edge, int events_before,
                                          int busy_before, bit hold_before);
-      check(value[31:4] == 0, "registers", $sformatf("STATUS unlisted bits set: %h", value));
+      check(value[31:5] == 0, "registers", $sformatf("STATUS unlisted bits set: %h", value));
       check(!value[STATUS_HELD] || value[STATUS_DRAINED], "registers",
             $sformatf("STATUS HELD without DRAINED: %h", value));
       if (!hold_before && !model.hold) begin
@@ -1130,6 +1158,12 @@
         check(value[STATUS_ACC_SAT] == model.acc_sat, "registers",
               $sformatf("STATUS ACC_SAT %b, expected %b: %h", value[STATUS_ACC_SAT], model.acc_sat, value));
       end
+
+      // CLIPPED is decided in the same way
+      if (value[STATUS_DRAINED] && last_take_edge < start_edge && !clip_open) begin
+        check(value[STATUS_CLIPPED] == model.clipped, "registers",
+              $sformatf("STATUS CLIPPED %b, expected %b: %h", value[STATUS_CLIPPED], model.clipped, value));
+      end
       if (value[STATUS_HELD] && model.hold) begin
         held_confirmed = 1'b1;
       end
@@ -1246,6 +1280,10 @@
           saturation_open = last_limit_edge + 200 >= int'(start_edge);
           saturation_open_edge = cycle;
         end
+        if (data[CTRL_CLEAR_CLIP]) begin
+          clip_open = clipped_in_flight() || last_clip_out_edge >= start_edge;
+          clip_open_edge = cycle;
+        end
         if (data[CTRL_HOLD]) begin
           if (!hold_blocking) begin
             hold_blocking = 1'b1;
@@ -2010,7 +2048,7 @@
       // Reset values
       power_up();
       register_read(ADDRESS_ID, value);
-      check(value == 32'h4D430204, "registers", $sformatf("ID %h", value));
+      check(value == 32'h4D430304, "registers", $sformatf("ID %h", value));
       register_read(ADDRESS_CTRL, value);
       register_read(ADDRESS_ORIGIN, value);
       register_read(ADDRESS_SCALE, value);
@@ -2387,7 +2425,7 @@
       end else begin
         register_access(1'b0, ADDRESS_ID, 32'h0, result, target + 1);
         check(result.acknowledged && (side == WINDOW_ON_EXIT || !result.refused) &&
-              (result.refused || result.data === 32'h4D430204), "resets",
+              (result.refused || result.data === 32'h4D430304), "resets",
               $sformatf("read of ID %s: reg_err %b, reg_rdata %h", where, result.refused, result.data));
       end
       check(sample_edge == target + 2, "resets",
@@ -2520,7 +2558,7 @@
             $sformatf("core left reset %0d ps before the register clock edge",
                       register_edge_time_ps(register_edge) - exit_ps));
       register_access(1'b0, ADDRESS_ID, 32'h0, result, register_edge + 1);
-      check(result.acknowledged && !result.refused && result.data === 32'h4D430204, "resets",
+      check(result.acknowledged && !result.refused && result.data === 32'h4D430304, "resets",
             $sformatf("read of ID raised %0.3f ns after rst_n rose: reg_err %b, reg_rdata %h",
                       request_snapshot.time_ns - core_release_time, result.refused, result.data));
 
@@ -2599,7 +2637,7 @@
       queue_random_visibilities(200, 20, 5);
       cut_access(1'b0, ADDRESS_STATUS, 32'h0);
       register_read(ADDRESS_ID, value);
-      check(value == 32'h4D430204, "resets", "access in the first cycle after a register reset");
+      check(value == 32'h4D430304, "resets", "access in the first cycle after a register reset");
       cut_access(1'b0, ADDRESS_ORIGIN, 32'h0);
       register_read(ADDRESS_CTRL, value);
       register_reset_pulse(9);
@@ -2745,7 +2783,7 @@
     task automatic register_traffic(int step);
       logic [31:0] value;
       register_read(ADDRESS_ID, value);
-      check(value == 32'h4D430204, "registers", $sformatf("ID %h", value));
+      check(value == 32'h4D430304, "registers", $sformatf("ID %h", value));
       register_read(ADDRESS_STATUS, value);
       register_refused(1'b1, ADDRESS_SCALE, 32'(20 + step));
       register_write(ADDRESS_CTRL, ctrl_value(1'b0, 1'b0, step[0]));
@@ -2884,7 +2922,7 @@
       reset_bins[phase_bin(register_phase_now())]++;
       cut_access(1'b0, ADDRESS_STATUS, 32'h0);
       register_read(ADDRESS_ID, value);
-      check(value == 32'h4D430204, "resets", "access in the first cycle after a register reset");
+      check(value == 32'h4D430304, "resets", "access in the first cycle after a register reset");
       wait_residuals();
     endtask
 
@@ -3132,7 +3170,7 @@
 
       power_up();
       register_read(ADDRESS_ID, value);
-      check(value == 32'h4D430204, "saturation", $sformatf("ID %h, expected 4D430204", value));
+      check(value == 32'h4D430304, "saturation", $sformatf("ID %h, expected 4D430304", value));
       register_read(ADDRESS_STATUS, value);
       check(value[STATUS_DRAINED] && !value[STATUS_ACC_SAT], "saturation",
             $sformatf("STATUS %h after the power-up", value));
@@ -3342,12 +3380,560 @@
       queue_visibility(limiting_visibility(20, 20), 0);
       expect_saturation(1'b1, "limiting add after the core reset");
       register_read(ADDRESS_ID, value);
-      check(value == 32'h4D430204, "saturation", $sformatf("ID %h, expected 4D430204", value));
+      check(value == 32'h4D430304, "saturation", $sformatf("ID %h, expected 4D430304", value));
       unload_and_compare(RESIDUAL_TILE);
       $display("saturation: %0d residuals, %0d limited parts", residuals_checked, model.saturated_cells);
     endtask
 
     // ========================================================================
+    // Runs: clipping status
+    // ========================================================================
+
+    localparam int CLIP_PHASE = 40;
+
+    // On an idle engine a visibility taken on edge T is handed to the gather
+    // unit on edge T + 3, and its flag reaches the status register on edge
+    // T + 4.
+    localparam int CLIP_FLAG_EDGES = 4;
+
+    localparam int CLIP_SWEEP_BEFORE = 8;
+    localparam int CLIP_SWEEP_AFTER  = 6;
+    localparam int DRAIN_SWEEP       = 84;
+
+    function automatic logic [31:0] clip_clear_value(bit hold);
+      return ctrl_value(hold, 1'b0, model.unload_select) | (32'h1 << CTRL_CLEAR_CLIP);
+    endfunction
+
+    function automatic bit footprint_outside(int column, int row);
+      return column < 0 || column > TILE_COLUMNS - TAPS || row < 0 || row > TILE_ROWS - TAPS;
+    endfunction
+
+    function automatic logic [95:0] clip_visibility(int column, int row);
+      return visibility_at(column, row, CLIP_PHASE, CLIP_PHASE, random_sample(15), random_sample(15));
+    endfunction
+
+    // STATUS with the engine drained, against the outcome that the test expects
+    task automatic expect_clipped(bit expected, string what);
+      logic [31:0] value;
+      int polls;
+      wait_residuals();
+      check(clip_open || model.clipped == expected, "model",
+            $sformatf("%s: the model has CLIPPED %b", what, model.clipped));
+      polls = 0;
+      do begin
+        register_read(ADDRESS_STATUS, value);
+        polls++;
+      end while (!value[STATUS_DRAINED] && polls < 20);
+      check(value[STATUS_DRAINED] && value[STATUS_CLIPPED] == expected, "clipped",
+            $sformatf("%s: STATUS %h, expected CLIPPED %b", what, value, expected));
+    endtask
+
+    // Common start: resets, ID, one smooth phase, geometry and both tiles
+    task automatic clip_start(int origin_u, int origin_v);
+      logic [31:0] value;
+      vis_out_ready_percent = 100;
+      tile_out_ready_percent = 100;
+      power_up();
+      register_read(ADDRESS_ID, value);
+      check(value == 32'h4D430304, "clipped", $sformatf("ID %h, expected 4D430304", value));
+      register_read(ADDRESS_STATUS, value);
+      check(value[STATUS_DRAINED] && !value[STATUS_CLIPPED], "clipped",
+            $sformatf("STATUS %h after the power-up", value));
+      hold_engine();
+      program_phase(GATHER_TABLE, CLIP_PHASE, STYLE_SMOOTH);
+      program_phase(SCATTER_TABLE, CLIP_PHASE, STYLE_SMOOTH);
+      programmed_phases = '{CLIP_PHASE};
+      set_geometry(origin_u, origin_v, 24);
+      load_tile(MODEL_TILE, TILE_ROWS, PATTERN_RANDOM, 15);
+      load_tile(RESIDUAL_TILE, TILE_ROWS, PATTERN_RANDOM, 24);
+      active_rows = TILE_ROWS;
+      release_engine();
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Run: clip_edges
+    // ------------------------------------------------------------------------
+
+    // Each edge and corner one cell outside and exactly inside, then
+    // footprints far outside, where a wrapped subtraction would land inside.
+    // The clear comes before each visibility with no access between, and
+    // after a clipped one the decoded register keeps its clipped bit.
+    task automatic run_clip_edges();
+      int columns [$] = '{-1, 0, 56, 57, 28, 28, 28, 28, -1, 0, 56, 57, -1, 0, 56, 57, -8, 64, -1000, 5000,
+                          10, 10};
+      int rows [$] = '{12, 12, 12, 12, -1, 0, 24, 25, -1, 0, 24, 25, 25, 24, 0, -1, 12, 12, 5, 5, -1234, 64000};
+      register_result_t result;
+      logic [31:0] value;
+      int clipped_before;
+      int outside_count;
+
+      // ORIGIN has bit 4 set in both halves
+      clip_start(40016, 1234);
+      clipped_before = clipped_seen;
+      outside_count = 0;
+      foreach (columns[index]) begin
+        bit outside;
+        outside = footprint_outside(columns[index], rows[index]);
+        outside_count += int'(outside);
+        register_write(ADDRESS_CTRL, clip_clear_value(1'b0));
+        queue_visibility(clip_visibility(columns[index], rows[index]), $urandom_range(3));
+        expect_clipped(outside, $sformatf("footprint from (%0d, %0d)", columns[index], rows[index]));
+      end
+      check(clipped_seen == clipped_before + outside_count, "figures",
+            $sformatf("%0d clipped residuals, expected %0d", clipped_seen - clipped_before, outside_count));
+
+      // Writes and a read with bit 4 set that must not clear
+      queue_visibility(clip_visibility(-1, 20), 0);
+      expect_clipped(1'b1, "clipped footprint before the other writes");
+      hold_engine();
+      register_write(ADDRESS_ORIGIN, {model.origin_v, model.origin_u});
+      register_write(ADDRESS_SCALE, 32'hFFFF_FFD4);
+      register_write(ADDRESS_KADDR, 32'h0000_00FE);
+      register_write(ADDRESS_KDATA_LO, 32'hFFFF_FFFF);
+      register_write(ADDRESS_KDATA_HI, 32'hFFFF_FFFF);
+      register_refused(1'b1, ADDRESS_ID, 32'h10);
+      register_refused(1'b1, ADDRESS_STATUS, 32'h10);
+      register_refused(1'b1, 12'h009, 32'h10);
+      register_refused(1'b1, 12'h401, 32'h10);
+      register_access(1'b0, ADDRESS_CTRL, 32'h10, result);
+      register_write(ADDRESS_CTRL, 32'hFFFF_FFED);
+      register_read(ADDRESS_STATUS, value);
+      check(value[STATUS_HELD] && value[STATUS_CLIPPED], "clipped",
+            $sformatf("STATUS %h after writes with bit 4 elsewhere and CTRL written as FFFFFFED", value));
+      register_read(ADDRESS_CTRL, value);
+      check(value == 32'h5, "clipped", $sformatf("CTRL reads %h after FFFFFFED", value));
+
+      // Clear while held
+      register_write(ADDRESS_CTRL, 32'h11);
+      register_read(ADDRESS_STATUS, value);
+      check(value[STATUS_HELD] && !value[STATUS_CLIPPED], "clipped",
+            $sformatf("STATUS %h after a clear written as 11 while held", value));
+      register_read(ADDRESS_CTRL, value);
+      check(value == 32'h1, "clipped", $sformatf("CTRL reads %h after 11", value));
+      release_engine();
+      queue_visibility(clip_visibility(30, 20), 0);
+      expect_clipped(1'b0, "footprint inside after the clear while held");
+      unload_and_compare(RESIDUAL_TILE);
+      $display("clip_edges: %0d residuals, %0d clipped", residuals_checked, clipped_seen);
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Run: clip_handoff
+    // ------------------------------------------------------------------------
+
+    task automatic run_clip_handoff();
+      logic [31:0] value;
+      int taken_before;
+      int capacity;
+      clip_start(500, 300);
+
+      // Clipped visibility offered while held
+      register_write(ADDRESS_CTRL, clip_clear_value(1'b1));
+      taken_before = visibilities_taken;
+      queue_visibility(clip_visibility(-1, 5), 0);
+      wait_cycles(100);
+      register_read(ADDRESS_STATUS, value);
+      check(visibilities_taken == taken_before && value[STATUS_HELD] && !value[STATUS_CLIPPED], "clipped",
+            $sformatf("STATUS %h with a clipped visibility offered while held", value));
+      release_engine();
+      expect_clipped(1'b1, "clipped visibility taken after the release");
+
+      // Idle cycles after a clipped hand-off
+      register_write(ADDRESS_CTRL, clip_clear_value(1'b0));
+      wait_cycles(300);
+      register_read(ADDRESS_STATUS, value);
+      check(value[STATUS_DRAINED] && !value[STATUS_CLIPPED], "clipped",
+            $sformatf("STATUS %h in idle cycles after a clipped visibility and a clear", value));
+
+      // Visibilities that the engine holds with the residual output stalled
+      vis_out_ready_percent = 0;
+      taken_before = visibilities_taken;
+      for (int index = 0; index < 16; index++) begin
+        queue_visibility(clip_visibility(8 * (index % 7), 4 + index % 3), 0);
+      end
+      wait_cycles(400);
+      capacity = visibilities_taken - taken_before;
+      check(visibility_queue.size() > 0 && capacity > 4, "clipped",
+            $sformatf("%0d visibilities taken with the output stalled", capacity));
+      vis_out_ready_percent = 100;
+      wait_residuals();
+
+      // Clipped visibility at each place in a full engine
+      // The last four taken wait in the capture buffer, the origin stage and
+      // the decoded register. Only the ones before them have been handed to
+      // the gather unit.
+      for (int place = capacity - 6; place < capacity; place++) begin
+        bit handed;
+        handed = place < capacity - 4;
+        register_write(ADDRESS_CTRL, clip_clear_value(1'b0));
+        vis_out_ready_percent = 0;
+        for (int index = 0; index < capacity; index++) begin
+          queue_visibility((index == place) ? clip_visibility(57, 6) : clip_visibility(8 * (index % 7), 4 + index % 3),
+                           0);
+        end
+        wait (visibility_queue.size() == 0);
+        wait_cycles(200);
+        register_read(ADDRESS_STATUS, value);
+        check(!value[STATUS_DRAINED] && value[STATUS_CLIPPED] == handed, "clipped",
+              $sformatf("STATUS %h with visibility %0d of %0d clipped and the output stalled, expected CLIPPED %b",
+                        value, place + 1, capacity, handed));
+        vis_out_ready_percent = 100;
+        wait_residuals();
+        wait_cycles(100);
+        expect_clipped(1'b1, $sformatf("visibility %0d of %0d clipped", place + 1, capacity));
+      end
+      unload_and_compare(RESIDUAL_TILE);
+      $display("clip_handoff: %0d visibilities held with the output stalled", capacity);
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Run: clip_clear
+    // ------------------------------------------------------------------------
+
+    // Last edge after which vis_in_ready is still high, with HOLD on its way
+    task automatic watch_ready_fall(output int unsigned last_high);
+      last_high = cycle;
+      forever begin
+        @(posedge clk);
+        #(0.5 * period_ns);
+        if (vis_in_ready !== 1'b1) begin
+          break;
+        end
+        last_high = cycle;
+      end
+    endtask
+
+    // Clear against a clipped hand-off, swept
+    // The clear is written with HOLD, which lands on the same edge, and
+    // vis_in_ready is high after that edge for the last time. The take edge
+    // of a clipped visibility is swept one cycle a step across it. CLIPPED
+    // must read low where the flag reached the status register before the
+    // clear, and set from the step on which both arrive on the same edge.
+    task automatic sweep_clip_clear();
+      register_result_t result;
+      logic [31:0] value;
+      int lead;
+      int sample;
+      int unsigned anchor;
+      int unsigned clear_edge;
+      int distance;
+      int polls;
+      int low_steps;
+      int set_steps;
+      bit met;
+      bit expected;
+
+      low_steps = 0;
+      set_steps = 0;
+      met = 1'b0;
+      for (int offset = -CLIP_SWEEP_BEFORE; offset <= CLIP_SWEEP_AFTER; offset++) begin
+        lead = (offset < 0) ? (-offset + 2 * register_cycles()) / register_cycles() + 1 : 2;
+        sample = register_edges + lead;
+        anchor = clk_edge_at_or_before(register_edge_time_ps(sample));
+        fork
+          register_access(1'b1, ADDRESS_CTRL, clip_clear_value(1'b1), result, sample - 1);
+          begin
+            wait (int'(cycle) >= int'(anchor) + offset - 1);
+            queue_visibility(corner_visibility(-1, 9, 200, -200), 0);
+          end
+          watch_ready_fall(clear_edge);
+        join
+        check(result.acknowledged && !result.refused, "clipped", "clear in the sweep refused");
+        release_engine();
+        wait_residuals();
+        polls = 0;
+        do begin
+          register_read(ADDRESS_STATUS, value);
+          polls++;
+        end while (!value[STATUS_DRAINED] && polls < 20);
+        distance = int'(last_take_edge) + CLIP_FLAG_EDGES - int'(clear_edge);
+        expected = distance >= 0;
+        met |= distance == 0;
+        check(value[STATUS_DRAINED] && value[STATUS_CLIPPED] == expected, "clipped",
+              $sformatf("STATUS %h with the clipped flag %0d cycles from the clear, expected CLIPPED %b", value,
+                        distance, expected));
+        if (value[STATUS_CLIPPED]) begin
+          set_steps++;
+        end else begin
+          low_steps++;
+        end
+      end
+      check(met && low_steps > 0 && set_steps > 0, "clipped",
+            $sformatf("the sweep never met the clear: %0d steps low, %0d set", low_steps, set_steps));
+      $display("clip_clear: clear swept over %0d take edges, %0d low", low_steps + set_steps, low_steps);
+    endtask
+
+    // Both status bits set, then each CTRL word written in turn while held
+    task automatic clear_in_turn(logic [31:0] words [$], int column);
+      logic [31:0] value;
+      logic [31:0] control;
+      release_engine();
+      queue_visibility(limiting_visibility(column, 2), 0);
+      queue_visibility(corner_visibility(column, 26, 300, -300), 0);
+      wait_residuals();
+      hold_engine();
+      register_read(ADDRESS_STATUS, value);
+      check(value[STATUS_HELD] && value[STATUS_ACC_SAT] && value[STATUS_CLIPPED], "clipped",
+            $sformatf("STATUS %h once HELD after a limiting and a clipped visibility", value));
+      foreach (words[index]) begin
+        bit saturation_left;
+        bit clipping_left;
+        saturation_left = value[STATUS_ACC_SAT] && !words[index][CTRL_CLEAR_SAT];
+        clipping_left = value[STATUS_CLIPPED] && !words[index][CTRL_CLEAR_CLIP];
+        register_write(ADDRESS_CTRL, words[index]);
+        register_read(ADDRESS_STATUS, value);
+        check(value[STATUS_HELD] && value[STATUS_ACC_SAT] == saturation_left &&
+              value[STATUS_CLIPPED] == clipping_left, "clipped",
+              $sformatf("STATUS %h after CTRL written as %h while held", value, words[index]));
+        register_read(ADDRESS_CTRL, control);
+        check(control == (words[index] & 32'h5), "clipped",
+              $sformatf("CTRL reads %h after %h", control, words[index]));
+      end
+    endtask
+
+    task automatic run_clip_clear();
+      int taken_before;
+      int clipped_before;
+      clip_start(0, 0);
+      hold_engine();
+      program_phase(GATHER_TABLE, CORNER_PHASE, STYLE_SMOOTH);
+      program_phase(SCATTER_TABLE, CORNER_PHASE, STYLE_CORNER);
+      load_tile(MODEL_TILE, TILE_ROWS, PATTERN_ZERO, 0);
+      load_near_limits();
+
+      // Each clear alone and both together, while held
+      clear_in_turn('{32'h9, 32'h11}, 0);
+      clear_in_turn('{32'h15, 32'hD}, 4);
+      clear_in_turn('{32'h19}, 8);
+      clear_in_turn('{32'h1D}, 12);
+      release_engine();
+
+      // Clear meeting a flag
+      sweep_clip_clear();
+
+      // Clear during traffic: clipped visibilities before it
+      register_write(ADDRESS_CTRL, clip_clear_value(1'b0));
+      clipped_before = clipped_seen;
+      for (int index = 0; index < 3; index++) begin
+        queue_visibility(corner_visibility(-1 - index, 12, 100, 100), 0);
+      end
+      for (int index = 0; index < 30; index++) begin
+        queue_visibility(inward_visibility(4 * (index % 12) + index % 4, 20 + index % 4), 8);
+      end
+      wait (clipped_seen >= clipped_before + 3);
+      wait_cycles(2);
+      register_write(ADDRESS_CTRL, clip_clear_value(1'b0));
+      check(visibility_queue.size() > 0, "clipped", "traffic ended before the clear");
+      expect_clipped(1'b0, "clear during traffic after the clipped visibilities");
+
+      // Clear during traffic: clipped visibilities before and after it
+      taken_before = visibilities_taken;
+      for (int index = 0; index < 40; index++) begin
+        queue_visibility((index % 4 == 0) ? corner_visibility(-1, 14 + index % 8, 100, 100) :
+                                            inward_visibility(4 * (index % 12), 22 + index % 2), 4);
+      end
+      wait (visibilities_taken > taken_before && visibility_queue.size() < 30);
+      register_write(ADDRESS_CTRL, clip_clear_value(1'b0));
+      check(visibility_queue.size() > 4, "clipped", "traffic ended before the clear");
+      expect_clipped(1'b1, "clear during traffic with clipped visibilities");
+      unload_and_compare(RESIDUAL_TILE);
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Run: clip_refused
+    // ------------------------------------------------------------------------
+
+    task automatic run_clip_refused();
+      logic [31:0] value;
+      clip_start(3000, 2000);
+      queue_visibility(clip_visibility(10, -3), 0);
+      expect_clipped(1'b1, "clipped visibility before the refused clears");
+
+      // UNLOAD with the clear while an unload runs
+      tile_out_ready_percent = 0;
+      request_unload(MODEL_TILE);
+      wait_cycles(60);
+      register_refused(1'b1, ADDRESS_CTRL, 32'h12);
+      register_refused(1'b1, ADDRESS_CTRL, 32'h1F);
+      register_read(ADDRESS_STATUS, value);
+      check(value[STATUS_TILE_BUSY] && value[STATUS_CLIPPED], "clipped",
+            $sformatf("STATUS %h after clears refused during an unload", value));
+      tile_out_ready_percent = 100;
+      wait_unload();
+      expect_clipped(1'b1, "clears refused during an unload");
+
+      // UNLOAD with the clear while a load runs
+      queue_load(MODEL_TILE, 300, PATTERN_RANDOM, 15, 60);
+      wait_cycles(20);
+      register_refused(1'b1, ADDRESS_CTRL, 32'h16);
+      wait_loads();
+      expect_clipped(1'b1, "clear refused during a load");
+
+      register_write(ADDRESS_CTRL, clip_clear_value(1'b0));
+      expect_clipped(1'b0, "clear taken after the refused ones");
+      unload_and_compare(MODEL_TILE);
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Run: clip_drained
+    // ------------------------------------------------------------------------
+
+    // The take edge of one visibility is swept one cycle a step towards the
+    // reg_clk edge that samples a STATUS read, after a clear on an idle
+    // engine. Every read that returns DRAINED after a visibility taken
+    // before its request rose must show whether that one was clipped. Every
+    // fourth visibility is just inside.
+    task automatic run_clip_drained();
+      register_result_t result;
+      logic [31:0] value;
+      int lead;
+      int sample;
+      int unsigned anchor;
+      int drained_reads;
+      int busy_reads;
+      clip_start(2000, 1000);
+      drained_reads = 0;
+      busy_reads = 0;
+      for (int offset = -DRAIN_SWEEP; offset < -register_cycles(); offset++) begin
+        bit outside;
+        outside = offset % 4 != 0;
+        register_write(ADDRESS_CTRL, clip_clear_value(1'b0));
+        lead = (-offset + 2 * register_cycles()) / register_cycles() + 1;
+        sample = register_edges + lead;
+        anchor = clk_edge_at_or_before(register_edge_time_ps(sample));
+        fork
+          register_access(1'b0, ADDRESS_STATUS, 32'h0, result, sample - 1);
+          begin
+            wait (int'(cycle) >= int'(anchor) + offset - 1);
+            queue_visibility(clip_visibility(outside ? 57 : 56, 10), 0);
+          end
+        join
+        wait_residuals();
+        if (result.acknowledged && !result.refused && last_take_edge < request_snapshot.edge_number) begin
+          if (result.data[STATUS_DRAINED]) begin
+            drained_reads++;
+            check(result.data[STATUS_CLIPPED] == outside, "clipped",
+                  $sformatf("STATUS %h, visibility taken %0d cycles before the read's sample edge, expected CLIPPED %b",
+                            result.data, -offset, outside));
+          end else begin
+            busy_reads++;
+          end
+        end
+      end
+      check(drained_reads > 0 && busy_reads > 0, "clipped",
+            $sformatf("the sweep never met the drain: %0d reads DRAINED, %0d not", drained_reads, busy_reads));
+
+      // Clipped residual waiting on vis_out, which DRAINED does not count
+      register_write(ADDRESS_CTRL, clip_clear_value(1'b0));
+      vis_out_ready_percent = 0;
+      queue_visibility(clip_visibility(-1, 3), 0);
+      wait (visibility_queue.size() == 0);
+      wait_cycles(150);
+      register_read(ADDRESS_STATUS, value);
+      check(value[STATUS_DRAINED] && value[STATUS_CLIPPED], "clipped",
+            $sformatf("STATUS %h with the clipped residual waiting on vis_out", value));
+      vis_out_ready_percent = 100;
+      expect_clipped(1'b1, "clipped residual taken");
+      $display("clip_drained: %0d reads DRAINED and %0d not after a visibility taken before the request",
+               drained_reads, busy_reads);
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Run: clip_resets
+    // ------------------------------------------------------------------------
+
+    task automatic run_clip_resets();
+      logic [31:0] value;
+      register_result_t result;
+      int register_edge;
+      longint exit_ps;
+      int taken_before;
+      int checked_before;
+      clip_start(0, 0);
+
+      // Register reset alone, with traffic
+      queue_visibility(clip_visibility(-1, 7), 0);
+      expect_clipped(1'b1, "clipped visibility before the register reset");
+      for (int index = 0; index < 32; index++) begin
+        queue_visibility(clip_visibility(8 * (index % 7), 3 * (index % 8)), 4);
+      end
+      wait (visibility_queue.size() < 28);
+      cut_access(1'b0, ADDRESS_STATUS, 32'h0);
+      register_read(ADDRESS_STATUS, value);
+      check(value[STATUS_CLIPPED], "clipped", $sformatf("STATUS %h in the first access after a register reset", value));
+      check(visibility_queue.size() > 0, "clipped", "traffic ended before the register reset");
+      expect_clipped(1'b1, "traffic through a register reset");
+
+      // Core reset alone, with clipped and inside visibilities in flight
+      register_write(ADDRESS_CTRL, clip_clear_value(1'b0));
+      taken_before = visibilities_taken;
+      checked_before = residuals_checked;
+      queue_visibility(clip_visibility(57, 3), 0);
+      for (int index = 0; index < 40; index++) begin
+        queue_visibility((index % 5 == 4) ? clip_visibility(-1 - index % 3, 10) :
+                                            clip_visibility(8 * (index % 7), 3 * (index % 8)), 2);
+      end
+      wait (residuals_checked > checked_before);
+      register_read(ADDRESS_STATUS, value);
+      check(value[STATUS_CLIPPED], "clipped", $sformatf("STATUS %h in traffic after a clipped residual", value));
+      wait (visibilities_taken >= taken_before + 12);
+      core_reset_request = 1'b1;
+      wait (rst_n === 1'b0);
+      core_reset_count++;
+      release_before_register_edge(register_edge, exit_ps);
+      wait (register_edges >= register_edge);
+      register_access(1'b0, ADDRESS_STATUS, 32'h0, result, register_edge + 1);
+      check(result.acknowledged && !result.refused && !result.data[STATUS_CLIPPED], "clipped",
+            $sformatf("first access after a core reset: reg_err %b, STATUS %h", result.refused, result.data));
+
+      // Traffic after the core reset, on a reloaded residual tile
+      load_tile(RESIDUAL_TILE, TILE_ROWS, PATTERN_RANDOM, 24);
+      queue_visibility(clip_visibility(20, 10), 0);
+      expect_clipped(1'b0, "footprint inside after the core reset");
+      queue_visibility(clip_visibility(20, 25), 0);
+      expect_clipped(1'b1, "clipped visibility after the core reset");
+      unload_and_compare(RESIDUAL_TILE);
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Run: clip_pulses
+    // ------------------------------------------------------------------------
+
+    // One-edge core resets swept over the hand-off of a clipped visibility
+    // taken on a planned edge T. A reset requested after edge E acts on edge
+    // E + 4, so the sweep puts it on every edge from the hand-off on edge
+    // T + 3 to T + 13, well past the flag's arrival at the status register.
+    // CLIPPED must read low after each, since nothing clipped was taken
+    // after it.
+    task automatic run_clip_pulses();
+      logic [31:0] value;
+      clip_start(0, 0);
+      for (int offset = -1; offset < 10; offset++) begin
+        int unsigned target;
+        int taken_before;
+        target = cycle + 20;
+        wait (cycle >= target - 1);
+        taken_before = visibilities_taken;
+        queue_visibility(clip_visibility(-1, 12), 0);
+        wait (int'(cycle) >= int'(target) + offset);
+        short_core_reset();
+        check(visibilities_taken == taken_before + 1 && last_take_edge == target, "clipped",
+              $sformatf("visibility taken on edge %0d, planned for %0d", last_take_edge, target));
+        wait_cycles(30);
+        register_read(ADDRESS_STATUS, value);
+        check(!value[STATUS_CLIPPED], "clipped",
+              $sformatf("STATUS %h after a one-edge core reset %0d edges after the take", value, offset + 4));
+        wait_cycles(200);
+        register_read(ADDRESS_STATUS, value);
+        check(!value[STATUS_CLIPPED], "clipped",
+              $sformatf("STATUS %h 200 cycles after a one-edge core reset %0d edges after the take", value,
+                        offset + 4));
+      end
+      queue_visibility(clip_visibility(57, 12), 0);
+      expect_clipped(1'b1, "clipped visibility after the one-edge resets");
+    endtask
+
+    // ========================================================================
     // Run: cold start
     // ========================================================================
 
@@ -3409,6 +3995,13 @@
         "phases":       run_phases();
         "drift":        run_drift();
         "saturation":   run_saturation();
+        "clip_edges":   run_clip_edges();
+        "clip_handoff": run_clip_handoff();
+        "clip_clear":   run_clip_clear();
+        "clip_refused": run_clip_refused();
+        "clip_drained": run_clip_drained();
+        "clip_resets":  run_clip_resets();
+        "clip_pulses":  run_clip_pulses();
         default:        fail("model", $sformatf("unknown test %s", name));
       endcase
     endtask
