// ============================================================================
// mce_config.sv  Configuration registers and core side of register access
// ============================================================================

module mce_config
  import mce_pkg::*;
(
  input  logic                             clk_free,
  input  logic                             clk,
  input  logic                             reset,

  // Register request from the reg_clk domain
  input  logic                             request_level,
  input  logic                             request_write,
  input  logic [REGISTER_ADDRESS_BITS-1:0] request_address,
  input  logic [31:0]                      request_data,
  output logic                             acknowledge_level,
  output logic [31:0]                      response_data,
  output logic                             response_error,

  // Engine state
  input  logic                             engine_drained,
  input  logic                             tile_busy,
  input  logic [LANES-1:0]                 lane_saturated,

  // Configuration
  output logic                             hold,
  output logic [15:0]                      origin_u,
  output logic [15:0]                      origin_v,
  output logic [SHIFT_BITS-1:0]            scale,
  output logic                             unload_request,
  output logic                             unload_select,

  // Kernel table writes
  output logic                             gather_kernel_write_valid,
  output logic                             scatter_kernel_write_valid,
  output logic [WORD_ADDRESS_BITS-1:0]     kernel_write_address,
  output logic [CELL_BITS-1:0]             kernel_write_data,

  output logic                             clock_enable
);

  // Register addresses
  localparam logic [2:0] ADDRESS_ID       = 3'd0;
  localparam logic [2:0] ADDRESS_CTRL     = 3'd1;
  localparam logic [2:0] ADDRESS_STATUS   = 3'd2;
  localparam logic [2:0] ADDRESS_ORIGIN   = 3'd3;
  localparam logic [2:0] ADDRESS_SCALE    = 3'd4;
  localparam logic [2:0] ADDRESS_KADDR    = 3'd5;
  localparam logic [2:0] ADDRESS_KDATA_LO = 3'd6;
  localparam logic [2:0] ADDRESS_KDATA_HI = 3'd7;

  typedef enum logic [1:0] {
    STAGE_IDLE,
    STAGE_DECIDE,
    STAGE_ANSWER
  } stage_t;

  stage_t stage;

  logic                             request_synced;
  logic                             armed;
  logic                             accept;
  logic                             refuse_stale;

  logic                             captured_write;
  logic [REGISTER_ADDRESS_BITS-1:0] captured_address;
  logic [31:0]                      captured_data;

  logic                             drained_status;
  logic                             busy_status;
  logic                             held;
  logic                             saturated_status;
  logic                             clear_saturated;

  logic [8:0]                       kernel_address;
  logic [31:0]                      kernel_low;
  logic [15:0]                      kernel_high;

  logic [2:0]                       index;
  logic                             listed;
  logic                             refused;
  logic                             write_enable;
  logic [31:0]                      read_value;

  // Request synchronizer
  mce_sync u_request_sync (
    .clk      (clk_free),
    .data_in  (request_level),
    .data_out (request_synced)
  );

  // Clock enable
  // Kept open until the first edge after reset has seen the request low, so
  // that a request left over from before the reset is answered.
  assign clock_enable = reset
                     || (request_synced != acknowledge_level)
                     || (stage != STAGE_IDLE)
                     || !armed
                     || gather_kernel_write_valid
                     || scatter_kernel_write_valid
                     || unload_request;

  // Handshake
  // A request still high when the core leaves reset was begun before or
  // during the reset, so it is refused without effect.
  assign accept = (stage == STAGE_IDLE) && request_synced && !acknowledge_level && armed && !reset;
  assign refuse_stale = (stage == STAGE_IDLE) && request_synced && !acknowledge_level && !armed && !reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
    end else if (!request_synced) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage <= STAGE_IDLE;
    end else begin
      case (stage)
        STAGE_IDLE: begin
          if (accept) begin
            stage <= STAGE_DECIDE;
          end
        end
        STAGE_DECIDE: begin
          stage <= STAGE_ANSWER;
        end
        default: begin
          stage <= STAGE_IDLE;
        end
      endcase
    end
  end

  // The acknowledge has no reset. It falls only after the request has been
  // seen low, also across a core reset, so the crossing never sees a stray
  // acknowledge.
  always_ff @(posedge clk) begin
    if (!request_synced) begin
      acknowledge_level <= 1'b0;
    end else if (!reset && (refuse_stale || stage == STAGE_ANSWER)) begin
      acknowledge_level <= 1'b1;
    end
  end

  // Held request capture
  always_ff @(posedge clk) begin
    if (accept) begin
      captured_write <= request_write;
      captured_address <= request_address;
      captured_data <= request_data;
    end
  end

  // Engine status
  always_ff @(posedge clk) begin
    drained_status <= engine_drained;
    busy_status <= tile_busy;
  end

  assign held = hold && drained_status;

  // Decode
  assign index = captured_address[2:0];
  assign listed = (captured_address[REGISTER_ADDRESS_BITS-1:3] == '0);

  always_comb begin
    refused = 1'b0;
    if (!listed) begin
      refused = 1'b1;
    end else if (captured_write) begin
      case (index)
        ADDRESS_ID: begin
          refused = 1'b1;
        end
        ADDRESS_STATUS: begin
          refused = 1'b1;
        end
        ADDRESS_CTRL: begin
          refused = captured_data[1] && busy_status;
        end
        default: begin
          refused = !held;
        end
      endcase
    end
  end

  always_comb begin
    case (index)
      ADDRESS_ID: begin
        read_value = ID_VALUE;
      end
      ADDRESS_CTRL: begin
        read_value = {29'd0, unload_select, 1'b0, hold};
      end
      ADDRESS_STATUS: begin
        read_value = {28'd0, saturated_status, busy_status, held, drained_status};
      end
      ADDRESS_ORIGIN: begin
        read_value = {origin_v, origin_u};
      end
      ADDRESS_SCALE: begin
        read_value = {26'd0, scale};
      end
      ADDRESS_KADDR: begin
        read_value = {23'd0, kernel_address};
      end
      ADDRESS_KDATA_LO: begin
        read_value = kernel_low;
      end
      default: begin
        read_value = {16'd0, kernel_high};
      end
    endcase
  end

  assign write_enable = (stage == STAGE_DECIDE) && captured_write && !refused;

  // Response
  always_ff @(posedge clk) begin
    if (stage == STAGE_DECIDE) begin
      response_error <= refused;
      if (captured_write || refused) begin
        response_data <= '0;
      end else begin
        response_data <= read_value;
      end
    end else if (refuse_stale) begin
      response_error <= 1'b1;
      response_data <= '0;
    end
  end

  // Control register
  always_ff @(posedge clk) begin
    if (reset) begin
      hold <= 1'b0;
      unload_select <= 1'b0;
      unload_request <= 1'b0;
    end else begin
      unload_request <= 1'b0;
      if (write_enable && index == ADDRESS_CTRL) begin
        hold <= captured_data[0];
        unload_select <= captured_data[2];
        unload_request <= captured_data[1];
      end
    end
  end

  // Accumulation saturation status
  // The status register is on the free clock, because this block's gate
  // opens only for register traffic and a flag may arrive at any time. A
  // flag that meets the clear keeps the status set.
  assign clear_saturated = write_enable && index == ADDRESS_CTRL && captured_data[3];

  always_ff @(posedge clk_free) begin
    if (reset) begin
      saturated_status <= 1'b0;
    end else begin
      saturated_status <= (saturated_status && !clear_saturated) || (lane_saturated != '0);
    end
  end

  // Geometry and scale
  always_ff @(posedge clk) begin
    if (reset) begin
      origin_u <= '0;
      origin_v <= '0;
      scale <= SCALE_RESET;
    end else if (write_enable) begin
      if (index == ADDRESS_ORIGIN) begin
        origin_u <= captured_data[15:0];
        origin_v <= captured_data[31:16];
      end
      if (index == ADDRESS_SCALE) begin
        scale <= captured_data[SHIFT_BITS-1:0];
      end
    end
  end

  // Kernel staging
  // The write pulse carries the address before the increment, which lands
  // on the following edge.
  always_ff @(posedge clk) begin
    if (reset) begin
      kernel_address <= '0;
      kernel_low <= '0;
      kernel_high <= '0;
      gather_kernel_write_valid <= 1'b0;
      scatter_kernel_write_valid <= 1'b0;
    end else begin
      gather_kernel_write_valid <= 1'b0;
      scatter_kernel_write_valid <= 1'b0;
      if (gather_kernel_write_valid || scatter_kernel_write_valid) begin
        kernel_address[7:0] <= kernel_address[7:0] + 8'd1;
      end
      if (write_enable && index == ADDRESS_KADDR) begin
        kernel_address <= captured_data[8:0];
      end
      if (write_enable && index == ADDRESS_KDATA_LO) begin
        kernel_low <= captured_data;
      end
      if (write_enable && index == ADDRESS_KDATA_HI) begin
        kernel_high <= captured_data[15:0];
        gather_kernel_write_valid <= !kernel_address[8];
        scatter_kernel_write_valid <= kernel_address[8];
      end
    end
  end

  assign kernel_write_address = kernel_address[7:0];
  assign kernel_write_data = {16'd0, kernel_high, kernel_low};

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

  // Handshake invariants
  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (!(stage != STAGE_IDLE && acknowledge_level))
        else $error("access decided while acknowledged");
      assert (!(gather_kernel_write_valid && scatter_kernel_write_valid))
        else $error("kernel write to both tables");
    end
  end

endmodule
