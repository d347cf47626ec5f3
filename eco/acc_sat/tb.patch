--- a/tb/mce_tb.sv
+++ b/tb/mce_tb.sv
@@ -160,7 +160,7 @@
     bit    finished = 1'b0;
 
     string groups [$] = '{"residuals", "tiles", "handshake", "ordering", "registers", "resets",
-                          "figures", "model"};
+                          "figures", "model", "saturation"};
     int    group_passed [string];
     int    group_failed [string];
 
@@ -308,6 +308,18 @@
     logic [63:0]       previous_vis_data;
 
     // ------------------------------------------------------------------------
+    // Accumulation status
+    // ------------------------------------------------------------------------
+
+    // Take edge of the latest visibility with a limited update. ACC_SAT is
+    // left unchecked after a clear that may have met updates of such a
+    // visibility in flight, until a core reset, a later clear or a limiting
+    // visibility taken after it decides the bit again.
+    int                last_limit_edge = -1000;
+    bit                saturation_open = 1'b0;
+    int unsigned       saturation_open_edge = 0;
+
+    // ------------------------------------------------------------------------
     // Tile transfers
     // ------------------------------------------------------------------------
 
@@ -472,6 +484,7 @@
       unload_beat = 0;
       hold_blocking = 1'b0;
       held_confirmed = 1'b0;
+      saturation_open = 1'b0;
       model.reset_registers();
       flush_sources();
       note_transfer_event();
@@ -501,6 +514,7 @@
     function automatic void monitor_visibility_input();
       int unsigned edge_number;
       pending_residual_t entry;
+      int limited_before;
       edge_number = cycle + 1;
 
       // Ready rules against transfers and HOLD
@@ -522,8 +536,15 @@
 
       if (vis_in_valid && vis_in_ready === 1'b1) begin
         visibility_taken = 1'b1;
+        limited_before = model.saturated_cells;
         entry.expected = model.process(vis_in_data);
         entry.take_edge = edge_number;
+        if (model.saturated_cells != limited_before) begin
+          last_limit_edge = int'(edge_number);
+          if (saturation_open && edge_number > saturation_open_edge) begin
+            saturation_open = 1'b0;
+          end
+        end
         if (!entry.expected.known) begin
           fail("model", $sformatf("visibility %h uses cells or kernel words never loaded", vis_in_data));
         end
@@ -883,6 +904,9 @@
     int      sample_edge = 0;
     int      sample_phase_ps = 0;
 
+    // clk edge at which the latest acknowledge was seen
+    int unsigned acknowledge_edge = 0;
+
     // The port's own reset ends on the third reg_clk edge after reg_rst_n
     // rises, so it takes a request again from the fourth
     function automatic void count_register_edge();
@@ -1041,6 +1065,7 @@
       result.acknowledged = 1'b1;
       result.refused = reg_err;
       result.data = reg_rdata;
+      acknowledge_edge = cycle;
       #(REGISTER_DRIVE_NS - REGISTER_SAMPLE_NS);
 
       // A slow host keeps its request up for a few cycles after the acknowledge
@@ -1086,7 +1111,7 @@
 
     function automatic void check_status(logic [31:0] value, int unsigned start_edge, int events_before,
                                          int busy_before, bit hold_before);
-      check(value[31:3] == 0, "registers", $sformatf("STATUS unlisted bits set: %h", value));
+      check(value[31:4] == 0, "registers", $sformatf("STATUS unlisted bits set: %h", value));
       check(!value[STATUS_HELD] || value[STATUS_DRAINED], "registers",
             $sformatf("STATUS HELD without DRAINED: %h", value));
       if (!hold_before && !model.hold) begin
@@ -1099,6 +1124,12 @@
       if (residual_queue.size() == 0 && last_take_edge + 200 < start_edge && rst_n) begin
         check(value[STATUS_DRAINED], "registers", $sformatf("STATUS not DRAINED with the engine idle: %h", value));
       end
+
+      // ACC_SAT is decided once every visibility taken before the request has drained
+      if (value[STATUS_DRAINED] && last_take_edge < start_edge && !saturation_open) begin
+        check(value[STATUS_ACC_SAT] == model.acc_sat, "registers",
+              $sformatf("STATUS ACC_SAT %b, expected %b: %h", value[STATUS_ACC_SAT], model.acc_sat, value));
+      end
       if (value[STATUS_HELD] && model.hold) begin
         held_confirmed = 1'b1;
       end
@@ -1211,6 +1242,10 @@
         end
       end
       if (write && address == ADDRESS_CTRL) begin
+        if (data[CTRL_CLEAR_SAT]) begin
+          saturation_open = last_limit_edge + 200 >= int'(start_edge);
+          saturation_open_edge = cycle;
+        end
         if (data[CTRL_HOLD]) begin
           if (!hold_blocking) begin
             hold_blocking = 1'b1;
@@ -1262,6 +1297,10 @@
       return {29'h0, sel, unload, hold};
     endfunction
 
+    function automatic logic [31:0] clear_value(bit hold);
+      return ctrl_value(hold, 1'b0, model.unload_select) | (32'h1 << CTRL_CLEAR_SAT);
+    endfunction
+
     task automatic wait_cycles(int count);
       repeat (count) @(posedge clk);
     endtask
@@ -1319,6 +1358,8 @@
     localparam int STYLE_MAXIMUM = 2;
     localparam int STYLE_MINIMUM = 3;
     localparam int STYLE_ALTERNATE = 4;
+    localparam int STYLE_CORNER = 5;
+    localparam int STYLE_FLAT = 6;
 
     int programmed_phases [$];
 
@@ -1348,6 +1389,8 @@
         STYLE_MAXIMUM:   return 12'sd2047;
         STYLE_MINIMUM:   return -12'sd2048;
         STYLE_ALTERNATE: return (index % 2 == 1) ? -12'sd2048 : 12'sd2047;
+        STYLE_CORNER:    return (index == 0) ? 12'sd128 : 12'sd0;
+        STYLE_FLAT:      return 12'sd128;
         default:         return 12'sd0;
       endcase
     endfunction
@@ -1710,6 +1753,7 @@
       int columns [$] = '{-8, -7, -1, 0, 1, 55, 56, 57, 63, 64};
       int rows [$] = '{-8, -1, 0, 1, 23, 24, 25, 31, 32};
       int clipped_before;
+      logic [31:0] value;
       power_up();
       check_identity();
       hold_engine();
@@ -1821,6 +1865,10 @@
       check(model.saturated_cells > 100, "figures",
             $sformatf("only %0d saturated accumulations", model.saturated_cells));
       check(saturated_seen > 20, "figures", $sformatf("only %0d saturated residuals", saturated_seen));
+      wait_cycles(200);
+      register_read(ADDRESS_STATUS, value);
+      check(value[STATUS_DRAINED] && value[STATUS_ACC_SAT], "registers",
+            $sformatf("STATUS %h after saturating accumulations", value));
       unload_and_compare(RESIDUAL_TILE);
       unload_and_compare(MODEL_TILE);
       $display("edges: %0d residuals, %0d clipped, %0d saturated, %0d saturated accumulations",
@@ -1962,7 +2010,7 @@
       // Reset values
       power_up();
       register_read(ADDRESS_ID, value);
-      check(value == ID_VALUE, "registers", $sformatf("ID %h", value));
+      check(value == 32'h4D430204, "registers", $sformatf("ID %h", value));
       register_read(ADDRESS_CTRL, value);
       register_read(ADDRESS_ORIGIN, value);
       register_read(ADDRESS_SCALE, value);
@@ -1970,8 +2018,8 @@
       register_read(ADDRESS_KDATA_LO, value);
       register_read(ADDRESS_KDATA_HI, value);
       register_read(ADDRESS_STATUS, value);
-      check(value[STATUS_DRAINED] && !value[STATUS_HELD] && !value[STATUS_TILE_BUSY], "registers",
-            $sformatf("STATUS %h after reset", value));
+      check(value[STATUS_DRAINED] && !value[STATUS_HELD] && !value[STATUS_TILE_BUSY] &&
+            !value[STATUS_ACC_SAT], "registers", $sformatf("STATUS %h after reset", value));
 
       // Unlisted bits
       hold_engine();
@@ -2339,7 +2387,7 @@
       end else begin
         register_access(1'b0, ADDRESS_ID, 32'h0, result, target + 1);
         check(result.acknowledged && (side == WINDOW_ON_EXIT || !result.refused) &&
-              (result.refused || result.data === ID_VALUE), "resets",
+              (result.refused || result.data === 32'h4D430204), "resets",
               $sformatf("read of ID %s: reg_err %b, reg_rdata %h", where, result.refused, result.data));
       end
       check(sample_edge == target + 2, "resets",
@@ -2472,7 +2520,7 @@
             $sformatf("core left reset %0d ps before the register clock edge",
                       register_edge_time_ps(register_edge) - exit_ps));
       register_access(1'b0, ADDRESS_ID, 32'h0, result, register_edge + 1);
-      check(result.acknowledged && !result.refused && result.data === ID_VALUE, "resets",
+      check(result.acknowledged && !result.refused && result.data === 32'h4D430204, "resets",
             $sformatf("read of ID raised %0.3f ns after rst_n rose: reg_err %b, reg_rdata %h",
                       request_snapshot.time_ns - core_release_time, result.refused, result.data));
 
@@ -2551,7 +2599,7 @@
       queue_random_visibilities(200, 20, 5);
       cut_access(1'b0, ADDRESS_STATUS, 32'h0);
       register_read(ADDRESS_ID, value);
-      check(value == ID_VALUE, "resets", "access in the first cycle after a register reset");
+      check(value == 32'h4D430204, "resets", "access in the first cycle after a register reset");
       cut_access(1'b0, ADDRESS_ORIGIN, 32'h0);
       register_read(ADDRESS_CTRL, value);
       register_reset_pulse(9);
@@ -2697,7 +2745,7 @@
     task automatic register_traffic(int step);
       logic [31:0] value;
       register_read(ADDRESS_ID, value);
-      check(value == ID_VALUE, "registers", $sformatf("ID %h", value));
+      check(value == 32'h4D430204, "registers", $sformatf("ID %h", value));
       register_read(ADDRESS_STATUS, value);
       register_refused(1'b1, ADDRESS_SCALE, 32'(20 + step));
       register_write(ADDRESS_CTRL, ctrl_value(1'b0, 1'b0, step[0]));
@@ -2836,7 +2884,7 @@
       reset_bins[phase_bin(register_phase_now())]++;
       cut_access(1'b0, ADDRESS_STATUS, 32'h0);
       register_read(ADDRESS_ID, value);
-      check(value == ID_VALUE, "resets", "access in the first cycle after a register reset");
+      check(value == 32'h4D430204, "resets", "access in the first cycle after a register reset");
       wait_residuals();
     endtask
 
@@ -2912,6 +2960,394 @@
     endtask
 
     // ========================================================================
+    // Run: saturation
+    // ========================================================================
+
+    // Scatter taps of 128 weigh a cell by exactly 2^14, so each weighted cell
+    // takes the residual itself as its delta. With the model tile at zero the
+    // residual is the sample. The corner phase weighs footprint cell (0, 0)
+    // alone, the flat phase all 64 cells.
+    localparam int CORNER_PHASE = 5;
+    localparam int FLAT_PHASE   = 70;
+
+    // Each part of a cell starts 5 inside one bound. The real part of even
+    // rows and the imaginary part of odd rows start below the upper bound,
+    // the other parts above the lower one.
+    localparam logic signed [31:0] NEAR_HIGH = 32'sh7FFF_FFFA;
+    localparam logic signed [31:0] NEAR_LOW  = 32'sh8000_0005;
+
+    localparam int SWEEP_BEFORE = 96;
+    localparam int SWEEP_AFTER  = 8;
+
+    // Load of whole rows, one cell value for even rows and one for odd rows
+    function automatic void queue_rows(int sel, int rows, logic [63:0] even_cell, logic [63:0] odd_cell);
+      for (int beat = 0; beat < 16 * rows; beat++) begin
+        beat_offer_t offer;
+        offer.data = {4{((beat / 16) % 2 == 0) ? even_cell : odd_cell}};
+        offer.sel = sel[0];
+        offer.last = (beat == 16 * rows - 1);
+        offer.gap = 0;
+        beat_queue.push_back(offer);
+      end
+    endfunction
+
+    task automatic load_near_limits();
+      queue_rows(RESIDUAL_TILE, TILE_ROWS, cell_word(NEAR_HIGH, NEAR_LOW), cell_word(NEAR_LOW, NEAR_HIGH));
+      wait_loads();
+    endtask
+
+    // Visibility that adds (re, im) to tile cell (column, row) alone
+    function automatic logic [95:0] corner_visibility(int column, int row, int re, int im);
+      return visibility_at(column, row, CORNER_PHASE, CORNER_PHASE, re, im);
+    endfunction
+
+    // Visibility that adds (re, im) to every cell of its footprint
+    function automatic logic [95:0] flat_visibility(int column, int row, int re, int im);
+      return visibility_at(column, row, FLAT_PHASE, FLAT_PHASE, re, im);
+    endfunction
+
+    // Full residual towards the near bounds of the cell, which limits both parts
+    function automatic logic [95:0] limiting_visibility(int column, int row);
+      return (row % 2 == 0) ? corner_visibility(column, row, 32767, -32768)
+                            : corner_visibility(column, row, -32768, 32767);
+    endfunction
+
+    function automatic logic [95:0] inward_visibility(int column, int row);
+      return (row % 2 == 0) ? corner_visibility(column, row, -300, 300) : corner_visibility(column, row, 300, -300);
+    endfunction
+
+    // STATUS with the engine drained, against the outcome that the test expects
+    task automatic expect_saturation(bit expected, string what);
+      logic [31:0] value;
+      int polls;
+      wait_residuals();
+      check(saturation_open || model.acc_sat == expected, "model",
+            $sformatf("%s: the model has ACC_SAT %b", what, model.acc_sat));
+      polls = 0;
+      do begin
+        register_read(ADDRESS_STATUS, value);
+        polls++;
+      end while (!value[STATUS_DRAINED] && polls < 20);
+      check(value[STATUS_DRAINED] && value[STATUS_ACC_SAT] == expected, "saturation",
+            $sformatf("%s: STATUS %h, expected ACC_SAT %b", what, value, expected));
+    endtask
+
+    // Clear against limiting updates, swept
+    // The cycle in which a lane's status arrives is not visible at the ports.
+    // The take edge of a visibility whose every cell limits is therefore swept
+    // one cycle a step, from SWEEP_BEFORE cycles before the reg_clk edge that
+    // samples the clear's request to SWEEP_AFTER steps after its acknowledge.
+    // The flags of its last scatter cycle move one cycle with each step, so
+    // one step has the clear take effect in the cycle of the last flags. A
+    // single limiting cell would not do, because its lane meets its bank only
+    // in every fourth cycle of the bank pointer, and at 0.833 ns the clear
+    // then never falls in its cycle. ACC_SAT may read low only where the clear
+    // came after the last flags. Along the sweep it may therefore go from low
+    // to set once and never back, and it must be set wherever the visibility
+    // was taken after the acknowledge.
+    task automatic sweep_clear(int column, int row);
+      register_result_t result;
+      logic [31:0] value;
+      int offset;
+      int lead;
+      int sample;
+      int unsigned anchor;
+      int unsigned take;
+      int unsigned clear_acknowledge;
+      int late_steps;
+      int low_steps;
+      int set_steps;
+      int first_set;
+      int polls;
+      bit previous;
+
+      offset = -SWEEP_BEFORE;
+      late_steps = 0;
+      low_steps = 0;
+      set_steps = 0;
+      first_set = 0;
+      previous = 1'b0;
+      while (late_steps < SWEEP_AFTER) begin
+        lead = (offset < 0) ? (-offset + 2 * register_cycles()) / register_cycles() + 1 : 2;
+        sample = register_edges + lead;
+        anchor = clk_edge_at_or_before(register_edge_time_ps(sample));
+        fork
+          register_access(1'b1, ADDRESS_CTRL, clear_value(1'b0), result, sample - 1);
+          begin
+            wait (int'(cycle) >= int'(anchor) + offset - 1);
+            queue_visibility(flat_visibility(column, row, 32767, 32767), 0);
+          end
+        join
+        clear_acknowledge = acknowledge_edge;
+        wait_residuals();
+        take = last_take_edge;
+        check(result.acknowledged && !result.refused && sample_edge == sample, "saturation",
+              $sformatf("clear in the sweep: acknowledged %b refused %b, sampled on edge %0d for %0d",
+                        result.acknowledged, result.refused, sample_edge, sample));
+        check(int'(take) == int'(anchor) + offset, "saturation",
+              $sformatf("sweep visibility taken on edge %0d, planned for %0d", take, int'(anchor) + offset));
+
+        polls = 0;
+        do begin
+          register_read(ADDRESS_STATUS, value);
+          polls++;
+        end while (!value[STATUS_DRAINED] && polls < 20);
+        check(value[STATUS_DRAINED], "saturation", $sformatf("STATUS %h not DRAINED in the sweep", value));
+
+        if (take > clear_acknowledge) begin
+          late_steps++;
+          check(value[STATUS_ACC_SAT], "saturation",
+                $sformatf("ACC_SAT low with the limiting visibility taken %0d cycles after the clear's acknowledge",
+                          take - clear_acknowledge));
+        end
+        if (previous && !value[STATUS_ACC_SAT]) begin
+          fail("saturation", $sformatf("ACC_SAT low with the visibility taken %0d cycles from the clear's %s",
+                                       offset, "sample edge, set one cycle earlier"));
+        end
+        if (value[STATUS_ACC_SAT]) begin
+          if (!previous) begin
+            first_set = offset;
+          end
+          set_steps++;
+        end else begin
+          low_steps++;
+        end
+        previous = value[STATUS_ACC_SAT];
+        offset++;
+      end
+      check(low_steps > 0 && set_steps > 0, "saturation",
+            $sformatf("the sweep never met the flag: %0d steps low, %0d set", low_steps, set_steps));
+      $display("saturation: clear swept over %0d take edges, ACC_SAT set from %0d cycles after the sample edge",
+               low_steps + set_steps, first_set);
+      $display("saturation: acknowledge %0d cycles after the sample edge", int'(clear_acknowledge) - int'(anchor));
+    endtask
+
+    task automatic run_saturation();
+      logic [31:0] value;
+      register_result_t result;
+      int register_edge;
+      longint exit_ps;
+      int taken_before;
+      int shift;
+
+      power_up();
+      register_read(ADDRESS_ID, value);
+      check(value == 32'h4D430204, "saturation", $sformatf("ID %h, expected 4D430204", value));
+      register_read(ADDRESS_STATUS, value);
+      check(value[STATUS_DRAINED] && !value[STATUS_ACC_SAT], "saturation",
+            $sformatf("STATUS %h after the power-up", value));
+      hold_engine();
+      program_phase(GATHER_TABLE, CORNER_PHASE, STYLE_SMOOTH);
+      program_phase(GATHER_TABLE, FLAT_PHASE, STYLE_SMOOTH);
+      program_phase(SCATTER_TABLE, CORNER_PHASE, STYLE_CORNER);
+      program_phase(SCATTER_TABLE, FLAT_PHASE, STYLE_FLAT);
+      load_tile(MODEL_TILE, TILE_ROWS, PATTERN_ZERO, 0);
+      load_near_limits();
+      release_engine();
+
+      // Limiting add with no register traffic, read once HELD
+      wait_cycles(100);
+      queue_visibility(limiting_visibility(0, 0), 0);
+      wait_residuals();
+      wait_cycles(100);
+      hold_engine();
+      register_read(ADDRESS_STATUS, value);
+      check(value[STATUS_HELD] && value[STATUS_ACC_SAT], "saturation",
+            $sformatf("STATUS %h once HELD after a limiting add", value));
+
+      // Clear while held, 0x9 and then 0xD with the residual tile selected
+      register_write(ADDRESS_CTRL, 32'h9);
+      register_read(ADDRESS_STATUS, value);
+      check(value[STATUS_HELD] && !value[STATUS_ACC_SAT], "saturation",
+            $sformatf("STATUS %h after a clear written as 9 while held", value));
+      register_read(ADDRESS_CTRL, value);
+      check(value == 32'h1, "saturation", $sformatf("CTRL reads %h after 9", value));
+      release_engine();
+      queue_visibility(limiting_visibility(4, 1), 0);
+      expect_saturation(1'b1, "limiting add after the clear");
+      hold_engine();
+      register_write(ADDRESS_CTRL, 32'h5);
+      register_write(ADDRESS_CTRL, 32'hD);
+      register_read(ADDRESS_STATUS, value);
+      check(value[STATUS_HELD] && !value[STATUS_ACC_SAT], "saturation",
+            $sformatf("STATUS %h after a clear written as D while held", value));
+      register_read(ADDRESS_CTRL, value);
+      check(value == 32'h5, "saturation", $sformatf("CTRL reads %h after D", value));
+      register_write(ADDRESS_CTRL, 32'h0);
+
+      // Refused clear, with an unload running
+      queue_visibility(limiting_visibility(8, 2), 0);
+      expect_saturation(1'b1, "limiting add before the refused clear");
+      tile_out_ready_percent = 0;
+      request_unload(MODEL_TILE);
+      wait_cycles(60);
+      register_refused(1'b1, ADDRESS_CTRL, 32'hA);
+      tile_out_ready_percent = 100;
+      wait_unload();
+      expect_saturation(1'b1, "refused clear");
+
+      // Sums one short of, exactly at and one past each bound
+      // Case k adds 4, 5 or 6 towards one bound of one part of its own cell,
+      // in lane k mod 4, and the last two move both parts together.
+      for (int k = 0; k < 14; k++) begin
+        int part;
+        int downward;
+        int step;
+        int delta [2];
+        int row;
+        if (k < 12) begin
+          part = k / 6;
+          downward = (k / 3) % 2;
+          step = 4 + k % 3;
+          delta[part] = downward ? -step : step;
+          delta[1 - part] = 0;
+          row = 6 + (part ^ downward);
+        end else begin
+          step = (k == 12) ? 5 : 6;
+          delta[0] = step;
+          delta[1] = -step;
+          row = 6;
+        end
+        register_write(ADDRESS_CTRL, clear_value(1'b0));
+        queue_visibility(corner_visibility(4 * k + k % 4, row, delta[0], delta[1]), 0);
+        expect_saturation(step == 6, $sformatf("delta (%0d, %0d) on a cell 5 inside its bounds", delta[0],
+                                               delta[1]));
+      end
+
+      // First cell after idle, at each pointer phase
+      // The limiting cell is in bank 0 and footprint cell (0, 0), so its slot
+      // is -s0 mod 16. At L = 4 that moves by four with each cycle of the take
+      // edge against the bank pointer, and one of the four takes has the cell
+      // in slot 0, the first cell that the scatter unit updates.
+      for (int planned = 0; planned < 4; planned++) begin
+        int unsigned target;
+        register_write(ADDRESS_CTRL, clear_value(1'b0));
+        target = cycle + 300;
+        while ((target + 1 - exit_cycle) % 4 != planned) begin
+          target++;
+        end
+        wait (cycle >= target);
+        queue_visibility(limiting_visibility(32, 8), 0);
+        expect_saturation(1'b1, $sformatf("one limiting cell after idle, pointer shift %0d", planned));
+        shift = int'((last_take_edge - exit_cycle) % 4);
+        check(shift == planned, "saturation",
+              $sformatf("visibility taken at pointer shift %0d, planned %0d", shift, planned));
+      end
+
+      // Clipped visibilities straight after real ones, on cells near the limits
+      // Each real one adds nothing, so the adders hold near-limit cells when
+      // the clipped one after it brings a full residual.
+      register_write(ADDRESS_CTRL, clear_value(1'b0));
+      queue_visibility(flat_visibility(16, 8, 0, 0), 0);
+      queue_visibility(flat_visibility(-1, 8, 32767, -32768), 0);
+      queue_visibility(flat_visibility(16, 9, 0, 0), 0);
+      queue_visibility(flat_visibility(16, 25, -32768, 32767), 0);
+      queue_visibility(flat_visibility(40, 16, 0, 0), 0);
+      queue_visibility(flat_visibility(57, 16, 32767, 32767), 0);
+      expect_saturation(1'b0, "clipped visibilities after real ones near the limits");
+
+      // Long idle after a clear, with the scatter gate closed
+      // Every cell of the flat visibility limits, its last one included.
+      queue_visibility(flat_visibility(24, 16, 32767, 32767), 0);
+      expect_saturation(1'b1, "every cell limited");
+      register_write(ADDRESS_CTRL, clear_value(1'b0));
+      expect_saturation(1'b0, "clear after every cell limited");
+      wait_cycles(3000);
+      expect_saturation(1'b0, "long idle after the clear");
+
+      // Clear during traffic: limiting updates that arrived before it
+      taken_before = visibilities_taken;
+      for (int index = 0; index < 4; index++) begin
+        queue_visibility(limiting_visibility(40 + index, 2), 0);
+      end
+      for (int index = 0; index < 30; index++) begin
+        queue_visibility(inward_visibility(4 * (index % 12) + index % 4, 20 + index % 4), 8);
+      end
+      wait (visibilities_taken >= taken_before + 4);
+      wait (int'(cycle) > last_limit_edge + 200);
+      register_write(ADDRESS_CTRL, clear_value(1'b0));
+      check(visibility_queue.size() > 0, "saturation", "traffic ended before the clear");
+      expect_saturation(1'b0, "clear during traffic after the limiting updates");
+
+      // Clear during traffic: limiting updates before and after it
+      for (int index = 0; index < 40; index++) begin
+        queue_visibility((index % 4 == 0) ? limiting_visibility(44 + index % 8, 3) :
+                                            inward_visibility(4 * (index % 12), 22 + index % 2), 4);
+      end
+      wait (visibilities_taken > 0 && visibility_queue.size() < 30);
+      register_write(ADDRESS_CTRL, clear_value(1'b0));
+      check(visibility_queue.size() > 4, "saturation", "traffic ended before the clear");
+      expect_saturation(1'b1, "clear during limiting traffic");
+
+      // Clear meeting a flag
+      sweep_clear(40, 24);
+      register_write(ADDRESS_CTRL, clear_value(1'b0));
+      expect_saturation(1'b0, "clear after the sweep");
+      unload_and_compare(RESIDUAL_TILE);
+
+      // Register reset alone, with limiting adds in flight
+      queue_visibility(limiting_visibility(48, 4), 0);
+      expect_saturation(1'b1, "limiting add before the register reset");
+      for (int index = 0; index < 32; index++) begin
+        queue_visibility(limiting_visibility(8 * (index % 7), 10 + 2 * (index % 5)), 4);
+      end
+      wait (visibility_queue.size() < 28);
+      cut_access(1'b0, ADDRESS_STATUS, 32'h0);
+      register_read(ADDRESS_STATUS, value);
+      check(value[STATUS_ACC_SAT], "saturation",
+            $sformatf("STATUS %h in the first access after a register reset", value));
+      check(visibility_queue.size() > 0, "saturation", "traffic ended before the register reset");
+      expect_saturation(1'b1, "traffic through a register reset");
+
+      // Core reset alone, with limiting adds in flight
+      for (int index = 0; index < 24; index++) begin
+        queue_visibility(limiting_visibility(8 * (index % 7), 10 + 2 * (index % 5)), 0);
+      end
+      taken_before = visibilities_taken;
+      wait (visibilities_taken >= taken_before + 6);
+      core_reset_request = 1'b1;
+      wait (rst_n === 1'b0);
+      core_reset_count++;
+      release_before_register_edge(register_edge, exit_ps);
+      wait (register_edges >= register_edge);
+      register_access(1'b0, ADDRESS_STATUS, 32'h0, result, register_edge + 1);
+      check(result.acknowledged && !result.refused && !result.data[STATUS_ACC_SAT], "saturation",
+            $sformatf("first access after a core reset: reg_err %b, STATUS %h", result.refused, result.data));
+
+      // One-edge core resets swept over the adds of a visibility whose
+      // every cell limits, on a tile whose rows all lie near the same
+      // bounds. A flag loaded from a dropped add must not set ACC_SAT after
+      // the reset, also once the scatter clock has stopped.
+      for (int offset = 0; offset < 32; offset++) begin
+        queue_rows(RESIDUAL_TILE, TILE_ROWS, cell_word(NEAR_HIGH, NEAR_LOW), cell_word(NEAR_HIGH, NEAR_LOW));
+        wait_loads();
+        queue_visibility(flat_visibility(20, 12, 32767, -32768), 0);
+        wait_residuals();
+        wait_cycles(offset);
+        short_core_reset();
+        wait_cycles(30);
+        register_read(ADDRESS_STATUS, value);
+        check(!value[STATUS_ACC_SAT], "saturation",
+              $sformatf("STATUS %h after a one-edge core reset %0d cycles after the residual", value, offset));
+        wait_cycles(200);
+        register_read(ADDRESS_STATUS, value);
+        check(!value[STATUS_ACC_SAT], "saturation",
+              $sformatf("STATUS %h 200 cycles after a one-edge core reset %0d cycles after the residual", value, offset));
+      end
+
+      // Traffic after the core reset, on a reloaded tile
+      load_near_limits();
+      queue_visibility(inward_visibility(20, 20), 0);
+      expect_saturation(1'b0, "traffic after the core reset");
+      queue_visibility(limiting_visibility(20, 20), 0);
+      expect_saturation(1'b1, "limiting add after the core reset");
+      register_read(ADDRESS_ID, value);
+      check(value == 32'h4D430204, "saturation", $sformatf("ID %h, expected 4D430204", value));
+      unload_and_compare(RESIDUAL_TILE);
+      $display("saturation: %0d residuals, %0d limited parts", residuals_checked, model.saturated_cells);
+    endtask
+
+    // ========================================================================
     // Run: cold start
     // ========================================================================
 
@@ -2972,6 +3408,7 @@
         "cold_start":   run_cold_start();
         "phases":       run_phases();
         "drift":        run_drift();
+        "saturation":   run_saturation();
         default:        fail("model", $sformatf("unknown test %s", name));
       endcase
     endtask
