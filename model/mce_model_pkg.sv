// ============================================================================
// mce_model_pkg.sv  Bit-exact reference model of the engine
// ============================================================================

package mce_model_pkg;

  import mce_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDRESS_ID       = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL     = 12'h001;
  localparam logic [11:0] ADDRESS_STATUS   = 12'h002;
  localparam logic [11:0] ADDRESS_ORIGIN   = 12'h003;
  localparam logic [11:0] ADDRESS_SCALE    = 12'h004;
  localparam logic [11:0] ADDRESS_KADDR    = 12'h005;
  localparam logic [11:0] ADDRESS_KDATA_LO = 12'h006;
  localparam logic [11:0] ADDRESS_KDATA_HI = 12'h007;

  localparam int CTRL_HOLD       = 0;
  localparam int CTRL_UNLOAD     = 1;
  localparam int CTRL_UNLOAD_SEL = 2;
  localparam int CTRL_CLEAR_SAT  = 3;

  localparam int STATUS_DRAINED   = 0;
  localparam int STATUS_HELD      = 1;
  localparam int STATUS_TILE_BUSY = 2;
  localparam int STATUS_ACC_SAT   = 3;

  localparam int MODEL_TILE    = 0;
  localparam int RESIDUAL_TILE = 1;

  localparam int GATHER_TABLE  = 0;
  localparam int SCATTER_TABLE = 1;

  localparam int PHASES = 128;
  localparam int KERNEL_WORDS = 256;

  // ==========================================================================
  // Field helpers
  // ==========================================================================

  typedef logic signed [127:0] wide_t;

  function automatic logic [95:0] visibility_word(logic signed [15:0] re,
                                                  logic signed [15:0] im,
                                                  logic [23:0] u,
                                                  logic [23:0] v,
                                                  logic [15:0] tag);
    return {tag, v, u, im, re};
  endfunction

  function automatic logic [63:0] cell_word(logic signed [31:0] re,
                                            logic signed [31:0] im);
    return {im, re};
  endfunction

  // Tile column of footprint cell 0, without wrap-around
  function automatic int first_column(logic [95:0] visibility, logic [15:0] origin_u);
    return int'(visibility[55:40]) - 3 - int'(origin_u);
  endfunction

  function automatic int first_row(logic [95:0] visibility, logic [15:0] origin_v);
    return int'(visibility[79:64]) - 3 - int'(origin_v);
  endfunction

  function automatic bit cell_inside(int column, int row);
    return column >= 0 && column < TILE_COLUMNS && row >= 0 && row < TILE_ROWS;
  endfunction

  function automatic wide_t round_shift(wide_t value, int shift);
    wide_t half;
    if (shift == 0) begin
      return value;
    end
    half = wide_t'(1) <<< (shift - 1);
    return (value + half) >>> shift;
  endfunction

  function automatic wide_t saturate(wide_t value, int bits, inout bit limited);
    wide_t maximum;
    wide_t minimum;
    maximum = (wide_t'(1) <<< (bits - 1)) - 1;
    minimum = -(wide_t'(1) <<< (bits - 1));
    if (value > maximum) begin
      limited = 1'b1;
      return maximum;
    end
    if (value < minimum) begin
      limited = 1'b1;
      return minimum;
    end
    return value;
  endfunction

  // ==========================================================================
  // Expected residual
  // ==========================================================================

  typedef struct {
    logic [63:0] word;
    logic [95:0] visibility;
    int          column;
    int          row;
    bit          clipped;
    bit          known;
  } residual_t;

  // ==========================================================================
  // Engine state and serial semantics
  // ==========================================================================

  class mce_model;

    logic [63:0] tile [2][TILE_COLUMNS][TILE_ROWS];
    bit          tile_known [2][TILE_COLUMNS][TILE_ROWS];
    logic [63:0] kernel [2][KERNEL_WORDS];
    bit          kernel_known [2][KERNEL_WORDS];

    // Core registers
    bit          hold;
    bit          unload_select;
    logic [15:0] origin_u;
    logic [15:0] origin_v;
    logic [5:0]  scale;
    logic [8:0]  kernel_address;
    logic [31:0] kernel_data_low;
    logic [15:0] kernel_data_high;

    // Sticky accumulation status
    bit          acc_sat;

    int          kernel_writes;
    int          accumulations;
    int          saturated_cells;

    function new();
      for (int sel = 0; sel < 2; sel++) begin
        for (int column = 0; column < TILE_COLUMNS; column++) begin
          for (int row = 0; row < TILE_ROWS; row++) begin
            tile[sel][column][row] = 'x;
            tile_known[sel][column][row] = 1'b0;
          end
        end
        for (int word = 0; word < KERNEL_WORDS; word++) begin
          kernel[sel][word] = 'x;
          kernel_known[sel][word] = 1'b0;
        end
      end
      reset_registers();
      kernel_writes = 0;
      accumulations = 0;
      saturated_cells = 0;
    endfunction

    function void reset_registers();
      hold = 1'b0;
      unload_select = 1'b0;
      origin_u = '0;
      origin_v = '0;
      scale = SCALE_RESET;
      kernel_address = '0;
      kernel_data_low = '0;
      kernel_data_high = '0;
      acc_sat = 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Kernel
    // ------------------------------------------------------------------------

    function logic signed [TAP_BITS-1:0] tap(int table_index, int phase, int index);
      logic [63:0] word;
      word = kernel[table_index][2 * phase + index / 4];
      return word[12 * (index % 4) +: 12];
    endfunction

    function bit phase_known(int table_index, int phase);
      return kernel_known[table_index][2 * phase] && kernel_known[table_index][2 * phase + 1];
    endfunction

    function void write_kernel_word(int table_index, int word_index, logic [63:0] value);
      kernel[table_index][word_index] = {16'h0, value[47:0]};
      kernel_known[table_index][word_index] = 1'b1;
      kernel_writes++;
    endfunction

    // ------------------------------------------------------------------------
    // Tiles
    // ------------------------------------------------------------------------

    function void write_cell(int sel, int column, int row, logic [63:0] value);
      tile[sel][column][row] = value;
      tile_known[sel][column][row] = 1'b1;
    endfunction

    function void forget_cell(int sel, int column, int row);
      if (cell_inside(column, row)) begin
        tile[sel][column][row] = 'x;
        tile_known[sel][column][row] = 1'b0;
      end
    endfunction

    function void forget_footprint(int sel, int column, int row);
      for (int i = 0; i < TAPS; i++) begin
        for (int j = 0; j < TAPS; j++) begin
          forget_cell(sel, column + i, row + j);
        end
      end
    endfunction

    function void forget_beat(int sel, int beat);
      for (int q = 0; q < 4; q++) begin
        forget_cell(sel, 4 * (beat % 16) + q, beat / 16);
      end
    endfunction

    function void write_beat(int sel, int beat, logic [255:0] data);
      for (int q = 0; q < 4; q++) begin
        write_cell(sel, 4 * (beat % 16) + q, beat / 16, data[64 * q +: 64]);
      end
    endfunction

    function logic [255:0] read_beat(int sel, int beat);
      logic [255:0] data;
      for (int q = 0; q < 4; q++) begin
        data[64 * q +: 64] = tile[sel][4 * (beat % 16) + q][beat / 16];
      end
      return data;
    endfunction

    // Cells of a beat whose value the model knows, one bit a cell
    function logic [3:0] beat_known(int sel, int beat);
      logic [3:0] known;
      for (int q = 0; q < 4; q++) begin
        known[q] = tile_known[sel][4 * (beat % 16) + q][beat / 16];
      end
      return known;
    endfunction

    // ------------------------------------------------------------------------
    // Visibility: gather, residual and scatter, in visibility order
    // ------------------------------------------------------------------------

    function residual_t process(logic [95:0] visibility);
      residual_t result;
      logic signed [15:0] sample [2];
      logic signed [15:0] residual [2];
      logic signed [TAP_BITS-1:0] gather_u [TAPS];
      logic signed [TAP_BITS-1:0] gather_v [TAPS];
      logic signed [TAP_BITS-1:0] scatter_u [TAPS];
      logic signed [TAP_BITS-1:0] scatter_v [TAPS];
      int phase_u;
      int phase_v;
      bit saturated;
      bit known;

      sample[0] = visibility[15:0];
      sample[1] = visibility[31:16];
      phase_u = int'(visibility[39:33]);
      phase_v = int'(visibility[63:57]);
      result.visibility = visibility;
      result.column = first_column(visibility, origin_u);
      result.row = first_row(visibility, origin_v);
      result.clipped = !(cell_inside(result.column, result.row) &&
                         cell_inside(result.column + TAPS - 1, result.row + TAPS - 1));
      known = phase_known(GATHER_TABLE, phase_u) && phase_known(GATHER_TABLE, phase_v);
      for (int index = 0; index < TAPS; index++) begin
        gather_u[index] = tap(GATHER_TABLE, phase_u, index);
        gather_v[index] = tap(GATHER_TABLE, phase_v, index);
        scatter_u[index] = tap(SCATTER_TABLE, phase_u, index);
        scatter_v[index] = tap(SCATTER_TABLE, phase_v, index);
      end

      // Prediction and residual
      saturated = 1'b0;
      for (int part = 0; part < 2; part++) begin
        wide_t sum;
        wide_t prediction;
        sum = '0;
        for (int i = 0; i < TAPS; i++) begin
          for (int j = 0; j < TAPS; j++) begin
            int column;
            int row;
            column = result.column + i;
            row = result.row + j;
            if (cell_inside(column, row)) begin
              wide_t weight;
              wide_t value;
              weight = wide_t'(gather_u[i]) * wide_t'(gather_v[j]);
              value = wide_t'($signed(tile[MODEL_TILE][column][row][32 * part +: 32]));
              sum += value * weight;
              known &= tile_known[MODEL_TILE][column][row];
            end
          end
        end
        prediction = saturate(round_shift(sum, int'(scale)), SAMPLE_BITS, saturated);
        residual[part] = 16'(saturate(wide_t'(sample[part]) - prediction, SAMPLE_BITS, saturated));
      end

      // Accumulation into the residual tile
      if (!result.clipped) begin
        known &= phase_known(SCATTER_TABLE, phase_u) && phase_known(SCATTER_TABLE, phase_v);
        for (int i = 0; i < TAPS; i++) begin
          for (int j = 0; j < TAPS; j++) begin
            int column;
            int row;
            logic [63:0] updated;
            wide_t weight;
            column = result.column + i;
            row = result.row + j;
            weight = wide_t'(scatter_u[i]) * wide_t'(scatter_v[j]);
            updated = tile[RESIDUAL_TILE][column][row];
            for (int part = 0; part < 2; part++) begin
              wide_t total;
              bit limited;
              limited = 1'b0;
              total = wide_t'($signed(updated[32 * part +: 32])) +
                      round_shift(wide_t'(residual[part]) * weight, SCATTER_SHIFT);
              updated[32 * part +: 32] = 32'(saturate(total, PART_BITS, limited));
              if (limited) begin
                saturated_cells++;
                acc_sat = 1'b1;
              end
            end
            tile[RESIDUAL_TILE][column][row] = updated;
            accumulations++;
          end
        end
      end

      result.word = {14'h0, saturated, result.clipped, visibility[95:80], residual[1], residual[0]};
      result.known = known;
      return result;
    endfunction

    // ------------------------------------------------------------------------
    // Register file
    // ------------------------------------------------------------------------

    // Whether the engine refuses an access, given HELD and TILE_BUSY
    function bit refuses(bit write, logic [11:0] address, logic [31:0] data, bit held, bit busy);
      bit rwh;
      rwh = address inside {ADDRESS_ORIGIN, ADDRESS_SCALE, ADDRESS_KADDR, ADDRESS_KDATA_LO,
                            ADDRESS_KDATA_HI};
      if (address > ADDRESS_KDATA_HI) begin
        return 1'b1;
      end
      if (write && address inside {ADDRESS_ID, ADDRESS_STATUS}) begin
        return 1'b1;
      end
      if (write && rwh && !held) begin
        return 1'b1;
      end
      if (write && address == ADDRESS_CTRL && data[CTRL_UNLOAD] && busy) begin
        return 1'b1;
      end
      return 1'b0;
    endfunction

    // Effect and read data of an access the engine took. STATUS reads set
    // is_status, and the bench checks their value itself.
    function void access(bit write, logic [11:0] address, logic [31:0] data,
                         output logic [31:0] read_data, output bit is_status,
                         output bit unload_request);
      read_data = '0;
      is_status = 1'b0;
      unload_request = 1'b0;

      if (!write) begin
        case (address)
          ADDRESS_ID:       read_data = 32'h4D430204;
          ADDRESS_CTRL:     read_data = {29'h0, unload_select, 1'b0, hold};
          ADDRESS_STATUS:   is_status = 1'b1;
          ADDRESS_ORIGIN:   read_data = {origin_v, origin_u};
          ADDRESS_SCALE:    read_data = {26'h0, scale};
          ADDRESS_KADDR:    read_data = {23'h0, kernel_address};
          ADDRESS_KDATA_LO: read_data = kernel_data_low;
          ADDRESS_KDATA_HI: read_data = {16'h0, kernel_data_high};
          default:          read_data = '0;
        endcase
        return;
      end

      case (address)
        ADDRESS_CTRL: begin
          hold = data[CTRL_HOLD];
          unload_select = data[CTRL_UNLOAD_SEL];
          unload_request = data[CTRL_UNLOAD];
          if (data[CTRL_CLEAR_SAT]) begin
            acc_sat = 1'b0;
          end
        end
        ADDRESS_ORIGIN: begin
          origin_u = data[15:0];
          origin_v = data[31:16];
        end
        ADDRESS_SCALE: begin
          scale = data[5:0];
        end
        ADDRESS_KADDR: begin
          kernel_address = data[8:0];
        end
        ADDRESS_KDATA_LO: begin
          kernel_data_low = data;
        end
        ADDRESS_KDATA_HI: begin
          kernel_data_high = data[15:0];
          write_kernel_word(int'(kernel_address[8]), int'(kernel_address[7:0]),
                            {16'h0, kernel_data_high, kernel_data_low});
          kernel_address[7:0] = kernel_address[7:0] + 8'd1;
        end
        default: begin
        end
      endcase
    endfunction

  endclass

endpackage
