// ============================================================================
// mce_tile.sv  Tile load and unload engine
// ============================================================================

module mce_tile
  import mce_pkg::*;
(
  input  logic                         clk_free,
  input  logic                         clk,
  input  logic                         reset_early,
  input  logic                         reset,

  input  logic                         tile_in_valid,
  output logic                         tile_in_ready,
  input  logic [4*CELL_BITS-1:0]       tile_in_data,
  input  logic                         tile_in_sel,
  input  logic                         tile_in_last,

  output logic                         tile_out_valid,
  input  logic                         tile_out_ready,
  output logic [4*CELL_BITS-1:0]       tile_out_data,
  output logic                         tile_out_last,

  input  logic                         unload_request,
  input  logic                         unload_select,
  input  logic                         accepting,
  input  logic                         engine_drained,
  output logic                         tile_busy,

  output logic                         tile_access,
  output logic                         tile_request_valid,
  output logic                         tile_request_write,
  output logic [1:0]                   tile_request_row,
  output logic [WORD_ADDRESS_BITS-1:0] tile_request_address,
  output logic [4*CELL_BITS-1:0]       tile_request_data,
  input  logic                         tile_read_valid,
  input  logic [4*CELL_BITS-1:0]       tile_read_data,

  output logic                         clock_enable
);

  localparam int BEAT_BITS = $clog2(TILE_BEATS);
  localparam int BEAT_WIDTH = 4 * CELL_BITS;

  // Beats in flight from the banks can't be stopped, so the buffer holds
  // every beat issued while the output register is full.
  localparam int BUFFER_DEPTH = BANK_LATENCY + 1;
  localparam int CREDITS = BUFFER_DEPTH + 1;
  localparam int BUFFER_INDEX_BITS = $clog2(BUFFER_DEPTH);
  localparam int COUNT_BITS = $clog2(CREDITS + 1);

  localparam logic [BEAT_BITS-1:0] FINAL_BEAT = BEAT_BITS'(TILE_BEATS - 1);

  logic                              load_request;
  logic                              unload_pending;
  logic                              unload_tile;
  logic                              running;
  logic                              unloading;
  logic                              issuing;
  logic                              write_tail;
  logic [BEAT_BITS-1:0]              beat;
  logic [BEAT_BITS-1:0]              output_beat;
  logic [COUNT_BITS-1:0]             outstanding;
  logic [BUFFER_DEPTH-1:0][BEAT_WIDTH-1:0] buffer;
  logic [BUFFER_INDEX_BITS-1:0]      buffer_head;
  logic [BUFFER_INDEX_BITS-1:0]      buffer_tail;
  logic [COUNT_BITS-1:0]             buffer_count;

  logic                              beat_taken;
  logic                              beat_sent;
  logic                              may_start;
  logic                              start_load;
  logic                              start_unload;
  logic                              load_done;
  logic                              unload_done;
  logic                              issue;
  logic                              buffer_empty;
  logic                              output_load;
  logic                              buffer_push;
  logic                              buffer_pop;
  logic [2**BUFFER_INDEX_BITS-1:0][BEAT_WIDTH-1:0] buffer_padded;
  logic [BEAT_WIDTH-1:0]             buffer_read;
  logic                              load_request_next;
  logic                              unload_pending_next;
  logic                              running_next;

  // ==========================================================================
  // Transfer control
  // ==========================================================================

  assign beat_taken = tile_in_valid && tile_in_ready;
  assign beat_sent = tile_out_valid && tile_out_ready;

  assign may_start = !running && !accepting && engine_drained;
  assign start_unload = may_start && unload_pending;
  assign start_load = may_start && !unload_pending && load_request;

  // A load ends once its last write has left the bank request registers
  assign load_done = running && !unloading && !tile_in_ready && !tile_request_valid && !write_tail;
  assign unload_done = running && unloading && beat_sent && tile_out_last;

  // A beat offered while ready is low asks for a load
  assign load_request_next = tile_in_valid && !tile_in_ready;
  assign unload_pending_next = (unload_pending || unload_request) && !start_unload;
  assign running_next = (running && !load_done && !unload_done) || start_load || start_unload;

  // Port capture and ready registers
  always_ff @(posedge clk_free) begin
    if (reset) begin
      load_request <= 1'b0;
      tile_busy <= 1'b0;
    end else begin
      load_request <= load_request_next;
      tile_busy <= load_request_next || unload_pending_next || running_next;
    end
  end

  always_ff @(posedge clk_free) begin
    if (reset_early || reset) begin
      tile_in_ready <= 1'b0;
    end else if (start_load) begin
      tile_in_ready <= 1'b1;
    end else if (beat_taken && tile_in_last) begin
      tile_in_ready <= 1'b0;
    end
  end

  // Transfer state
  always_ff @(posedge clk) begin
    if (reset) begin
      unload_pending <= 1'b0;
      running <= 1'b0;
      write_tail <= 1'b0;
    end else begin
      unload_pending <= unload_pending_next;
      running <= running_next;
      write_tail <= tile_request_valid && tile_request_write;
    end
  end

  always_ff @(posedge clk) begin
    if (unload_request && !unload_pending) begin
      unload_tile <= unload_select;
    end
    if (start_load || start_unload) begin
      unloading <= start_unload;
    end
  end

  assign tile_access = running;

  // ==========================================================================
  // Bank requests
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (start_load || start_unload) begin
      beat <= '0;
    end else if (beat_taken || issue) begin
      beat <= beat + 1'b1;
    end
  end

  always_ff @(posedge clk_free) begin
    if (reset) begin
      tile_request_valid <= 1'b0;
    end else begin
      tile_request_valid <= beat_taken || issue;
    end
  end

  // Beat n holds row n[8:4] and columns 4 n[3:0] to 4 n[3:0] + 3
  always_ff @(posedge clk_free) begin
    if (beat_taken || issue) begin
      tile_request_write <= beat_taken;
      tile_request_row <= beat[5:4];
      tile_request_address <= {beat_taken ? tile_in_sel : unload_tile, beat[3:0], beat[8:6]};
    end
    if (beat_taken) begin
      tile_request_data <= tile_in_data;
    end
  end

  // ==========================================================================
  // Unload issue and output buffer
  // ==========================================================================

  // Issue against credits, one for each buffer entry and the output register
  assign issue = running && unloading && issuing && (outstanding < COUNT_BITS'(CREDITS) || beat_sent);

  always_ff @(posedge clk) begin
    if (reset) begin
      issuing <= 1'b0;
    end else if (start_unload) begin
      issuing <= 1'b1;
    end else if (issue && beat == FINAL_BEAT) begin
      issuing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_unload) begin
      outstanding <= '0;
    end else if (issue && !beat_sent) begin
      outstanding <= outstanding + 1'b1;
    end else if (!issue && beat_sent) begin
      outstanding <= outstanding - 1'b1;
    end
  end

  assign buffer_empty = buffer_count == '0;
  assign output_load = !tile_out_valid || tile_out_ready;
  assign buffer_pop = output_load && !buffer_empty;
  assign buffer_push = tile_read_valid && !(output_load && buffer_empty);

  always_ff @(posedge clk) begin
    if (start_unload) begin
      buffer_head <= '0;
      buffer_tail <= '0;
    end else begin
      if (buffer_push) begin
        buffer_tail <= (buffer_tail == BUFFER_INDEX_BITS'(BUFFER_DEPTH - 1)) ? '0 : buffer_tail + 1'b1;
      end
      if (buffer_pop) begin
        buffer_head <= (buffer_head == BUFFER_INDEX_BITS'(BUFFER_DEPTH - 1)) ? '0 : buffer_head + 1'b1;
      end
    end
  end

  // The count decides the output valid, so it is reset
  always_ff @(posedge clk) begin
    if (reset || start_unload) begin
      buffer_count <= '0;
    end else if (buffer_push && !buffer_pop) begin
      buffer_count <= buffer_count + 1'b1;
    end else if (buffer_pop && !buffer_push) begin
      buffer_count <= buffer_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_push) begin
      buffer[buffer_tail] <= tile_read_data;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (reset) begin
      tile_out_valid <= 1'b0;
    end else if (output_load) begin
      tile_out_valid <= !buffer_empty || tile_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (start_unload) begin
      output_beat <= '0;
    end else if (output_load && (!buffer_empty || tile_read_valid)) begin
      output_beat <= output_beat + 1'b1;
    end
  end

  // The head is read from a copy of the buffer padded to a power of two,
  // whose extra entries repeat the last one, so that no read leaves the
  // buffer. The head wraps at BUFFER_DEPTH - 1 and never selects them.
  always_comb begin
    for (int entry = 0; entry < 2 ** BUFFER_INDEX_BITS; entry++) begin
      buffer_padded[entry] = buffer[entry < BUFFER_DEPTH ? entry : BUFFER_DEPTH - 1];
    end
  end

  assign buffer_read = buffer_padded[buffer_head];

  always_ff @(posedge clk) begin
    if (output_load && (!buffer_empty || tile_read_valid)) begin
      tile_out_data <= buffer_empty ? tile_read_data : buffer_read;
    end
  end

  // The last flag is a control output, so it is known from reset on
  always_ff @(posedge clk) begin
    if (reset) begin
      tile_out_last <= 1'b0;
    end else if (output_load && (!buffer_empty || tile_read_valid)) begin
      tile_out_last <= output_beat == FINAL_BEAT;
    end
  end

  assign clock_enable = reset || load_request || unload_request || unload_pending || running;

  // ==========================================================================
  // Assertions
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
      assert (!(buffer_push && !buffer_pop && buffer_count == COUNT_BITS'(BUFFER_DEPTH)))
        else $error("unload buffer overflow");
      assert (!tile_read_valid || (running && unloading))
        else $error("tile read data outside an unload");
      assert (!(running && unloading && outstanding > COUNT_BITS'(CREDITS)))
        else $error("unload credits exceeded");
      assert (!(tile_in_ready && !(running && !unloading)))
        else $error("tile input ready outside a load");
    end
  end

endmodule
