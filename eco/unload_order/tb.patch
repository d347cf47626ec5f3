--- a/tb/mce_tb.sv
+++ b/tb/mce_tb.sv
@@ -360,6 +360,7 @@
     int unsigned unload_first_edge = 0;
     int unsigned unload_last_edge = 0;
     int          unload_cells_compared = 0;
+    logic [255:0] unloaded_beats [$];
     bit          previous_tile_valid = 1'b0;
     bit          previous_tile_ready = 1'b0;
     logic [255:0] previous_tile_data;
@@ -741,7 +742,9 @@
         if (!unload_started) begin
           unload_started = 1'b1;
           unload_first_edge = edge_number;
+          unloaded_beats.delete();
         end
+        unloaded_beats.push_back(tile_out_data);
         expected = model.read_beat(unload_sel, unload_beat);
         known = model.beat_known(unload_sel, unload_beat);
         for (int q = 0; q < 4; q++) begin
@@ -3934,6 +3937,222 @@
     endtask
 
     // ========================================================================
+    // Run: unload_race
+    // ========================================================================
+
+    // An UNLOAD write of the residual tile, with clears, meets a load of
+    // zeros into the same tile, the clear for the next tile. The clk edge
+    // that first samples tile_in_valid is swept against the anchor, the clk
+    // edge at or before the reg_clk edge that samples the write's request:
+    // one edge a step from before the request reaches the core to about the
+    // unload's first beat, then every RACE_STRIDE edges to past the
+    // acknowledge. Each write must be refused without effect, its clears
+    // unapplied and the load run, or be taken with the unload run first,
+    // returning the tile as it was before the load (interface
+    // specification, sections 5.3, 6.2 and 8). The core decides the write
+    // on the fourth edge after the anchor, behind its request synchronizer,
+    // so the dense part holds both outcomes at either period.
+    localparam int RACE_FIRST  = -3;
+    localparam int RACE_DENSE  = 13;
+    localparam int RACE_STRIDE = 4;
+    localparam int RACE_LATE   = 2;
+
+    // Residual tile before the load
+    logic [255:0] race_tile [TILE_BEATS];
+
+    // HOLD, UNLOAD and UNLOAD_SEL residual, with the clears in turn
+    function automatic logic [31:0] race_control(int step);
+      logic [31:0] clears;
+      case (step % 3)
+        0:       clears = (32'h1 << CTRL_CLEAR_SAT) | (32'h1 << CTRL_CLEAR_CLIP);
+        1:       clears = 32'h1 << CTRL_CLEAR_SAT;
+        default: clears = 32'h1 << CTRL_CLEAR_CLIP;
+      endcase
+      return ctrl_value(1'b1, 1'b1, 1'b1) | clears;
+    endfunction
+
+    // Residual tile near the limits, one limiting and one clipped
+    // visibility, then HELD with ACC_SAT and CLIPPED set
+    task automatic race_prepare(int step);
+      logic [31:0] value;
+      load_near_limits();
+      release_engine();
+      queue_visibility(limiting_visibility(4 * (step % 14), step % 24), 0);
+      queue_visibility(corner_visibility(-1, 9, 200, -200), 0);
+      wait_residuals();
+      hold_engine();
+      register_read(ADDRESS_STATUS, value);
+      check(value[STATUS_HELD] && !value[STATUS_TILE_BUSY] && value[STATUS_ACC_SAT] && value[STATUS_CLIPPED],
+            "registers", $sformatf("STATUS %h before the UNLOAD write, expected HELD, ACC_SAT and CLIPPED", value));
+      for (int beat = 0; beat < TILE_BEATS; beat++) begin
+        race_tile[beat] = model.read_beat(RESIDUAL_TILE, beat);
+      end
+    endtask
+
+    // One write against a load offered from edge anchor + offset
+    task automatic race_step(int offset, logic [31:0] control, output bit refused, output int acknowledge_offset);
+      register_result_t result;
+      logic [31:0] value;
+      int sample;
+      int unsigned anchor;
+      int unsigned offered_edge;
+      bit offered;
+      int loads_before;
+      int unloads_before;
+      bit load_first;
+      int differing;
+      int zero_beats;
+
+      // The write waits 200 cycles from the limiting take, since a clear
+      // nearer to it leaves ACC_SAT unchecked.
+      wait (int'(cycle) > last_limit_edge + 200);
+
+      loads_before = loads_done;
+      unloads_before = unloads_done;
+      sample = register_edges + 2;
+      anchor = clk_edge_at_or_before(register_edge_time_ps(sample));
+      fork
+        register_access(1'b1, ADDRESS_CTRL, control, result, sample - 1);
+        begin
+          wait (int'(cycle) >= int'(anchor) + offset - 1);
+          queue_load(RESIDUAL_TILE, TILE_BEATS, PATTERN_ZERO, 0, 0);
+          #(0.5 * period_ns);
+          offered = tile_in_valid === 1'b1;
+          offered_edge = cycle + 1;
+        end
+      join
+      refused = result.refused;
+      acknowledge_offset = int'(acknowledge_edge) - int'(anchor);
+      check(result.acknowledged && sample_edge == sample, "registers",
+            $sformatf("UNLOAD write %h: acknowledged %b, sampled on edge %0d for %0d", control, result.acknowledged,
+                      sample_edge, sample));
+      check(offered && int'(offered_edge) == int'(anchor) + offset, "tiles",
+            $sformatf("race load offered on edge %0d, planned for %0d", offered_edge, int'(anchor) + offset));
+
+      // Taken with the load already running
+      load_first = !refused && (load_started || loads_done != loads_before);
+      if (load_first) begin
+        fail("ordering", $sformatf("UNLOAD write %h taken, but the load offered %0d edges after the anchor ran first, its first beat on edge %0d: the unload must run first or the write be refused",
+                                   control, offset, int'(load_first_edge) - int'(anchor)));
+
+        // Under +keep_going the bookkeeping follows the engine's order from
+        // here, so that the run also reports what the late unload returned.
+        unload_pending = 1'b0;
+        wait_loads();
+        unload_pending = 1'b1;
+      end
+      wait_unload();
+      wait_loads();
+      wait_cycles(20);
+
+      // Outcome
+      if (refused) begin
+        check(unloads_done == unloads_before && !unload_pending && loads_done == loads_before + 1, "tiles",
+              $sformatf("UNLOAD write %h refused with the load offered %0d edges after the anchor: %0d unloads and %0d loads ran, expected the load alone",
+                        control, offset, unloads_done - unloads_before, loads_done - loads_before));
+      end else begin
+        check(unloads_done == unloads_before + 1 && loads_done == loads_before + 1, "tiles",
+              $sformatf("UNLOAD write %h taken with the load offered %0d edges after the anchor: %0d unloads and %0d loads ran, expected one of each",
+                        control, offset, unloads_done - unloads_before, loads_done - loads_before));
+        check(unload_last_edge < load_first_edge, "ordering",
+              $sformatf("UNLOAD write %h taken with the load offered %0d edges after the anchor: unload on edges %0d to %0d, load from edge %0d, expected the unload first",
+                        control, offset, int'(unload_first_edge) - int'(anchor), int'(unload_last_edge) - int'(anchor),
+                        int'(load_first_edge) - int'(anchor)));
+        differing = 0;
+        zero_beats = 0;
+        foreach (unloaded_beats[beat]) begin
+          if (beat < TILE_BEATS && unloaded_beats[beat] !== race_tile[beat]) begin
+            differing++;
+            zero_beats += int'(unloaded_beats[beat] === 256'h0);
+          end
+        end
+        check(unloaded_beats.size() == TILE_BEATS && differing == 0, "tiles",
+              $sformatf("unload with the load offered %0d edges after the anchor returned %0d of %0d beats unlike the tile before the load, %0d of them zero as the load left them",
+                        offset, differing, unloaded_beats.size(), zero_beats));
+      end
+
+      // Clears applied by a taken write alone
+      register_read(ADDRESS_STATUS, value);
+      check(value[STATUS_HELD] && !value[STATUS_TILE_BUSY] &&
+            value[STATUS_ACC_SAT] == (refused || !control[CTRL_CLEAR_SAT]) &&
+            value[STATUS_CLIPPED] == (refused || !control[CTRL_CLEAR_CLIP]), "registers",
+            $sformatf("STATUS %h after UNLOAD write %h %s with the load offered %0d edges after the anchor", value,
+                      control, refused ? "refused" : "taken", offset));
+      if (load_first && ((control[CTRL_CLEAR_SAT] && !value[STATUS_ACC_SAT]) ||
+                         (control[CTRL_CLEAR_CLIP] && !value[STATUS_CLIPPED]))) begin
+        fail("registers", $sformatf("UNLOAD write %h applied its clears, STATUS %h, with the load that was pending at its decision run first",
+                                    control, value));
+      end
+    endtask
+
+    task automatic run_unload_race();
+      int offset;
+      int step;
+      int late_steps;
+      int refused_count;
+      int unload_first_count;
+      int broken_count;
+      int errors_before;
+      int last_refused;
+      int first_unload;
+      int last_offset;
+      int acknowledge_offset;
+      bit refused;
+
+      vis_out_ready_percent = 100;
+      tile_out_ready_percent = 100;
+      power_up();
+      check_identity();
+      hold_engine();
+      program_phase(GATHER_TABLE, CORNER_PHASE, STYLE_SMOOTH);
+      program_phase(SCATTER_TABLE, CORNER_PHASE, STYLE_CORNER);
+      programmed_phases = '{CORNER_PHASE};
+      load_tile(MODEL_TILE, TILE_ROWS, PATTERN_ZERO, 0);
+
+      // Sweep of the load's first edge
+      offset = RACE_FIRST;
+      step = 0;
+      late_steps = 0;
+      refused_count = 0;
+      unload_first_count = 0;
+      broken_count = 0;
+      last_refused = 0;
+      first_unload = 0;
+      while (late_steps < RACE_LATE) begin
+        race_prepare(step);
+        errors_before = errors;
+        race_step(offset, race_control(step), refused, acknowledge_offset);
+        if (errors != errors_before) begin
+          broken_count++;
+        end else if (refused) begin
+          refused_count++;
+          last_refused = offset;
+        end else begin
+          if (unload_first_count == 0) begin
+            first_unload = offset;
+          end
+          unload_first_count++;
+        end
+        if (offset > acknowledge_offset) begin
+          late_steps++;
+        end
+        step++;
+        last_offset = offset;
+        offset += (offset < RACE_DENSE) ? 1 : RACE_STRIDE;
+      end
+      $display("unload_race: %0d load edges from %0d to %0d after the anchor, acknowledge seen %0d after it", step,
+               RACE_FIRST, last_offset, acknowledge_offset);
+      $display("unload_race: %0d writes refused, the last at %0d, %0d taken with the unload first, the first at %0d, and %0d breaking the order",
+               refused_count, last_refused, unload_first_count, first_unload, broken_count);
+      check(refused_count > 0 && unload_first_count > 0, "ordering",
+            $sformatf("the sweep never met the decision: %0d writes refused, %0d taken with the unload first",
+                      refused_count, unload_first_count));
+
+      // Tile as the last load left it
+      unload_and_compare(RESIDUAL_TILE);
+    endtask
+
+    // ========================================================================
     // Run: cold start
     // ========================================================================
 
@@ -4002,6 +4221,7 @@
         "clip_drained": run_clip_drained();
         "clip_resets":  run_clip_resets();
         "clip_pulses":  run_clip_pulses();
+        "unload_race":  run_unload_race();
         default:        fail("model", $sformatf("unknown test %s", name));
       endcase
     endtask
