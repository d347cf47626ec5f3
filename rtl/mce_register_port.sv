// ============================================================================
// mce_register_port.sv  Register port handshake in the reg_clk domain
// ============================================================================

module mce_register_port
  import mce_pkg::*;
(
  input  logic                             reg_clk,
  input  logic                             reset_early,
  input  logic                             reset,

  // Host side
  input  logic                             reg_req,
  input  logic                             reg_we,
  input  logic [REGISTER_ADDRESS_BITS-1:0] reg_addr,
  input  logic [31:0]                      reg_wdata,
  output logic                             reg_ack,
  output logic [31:0]                      reg_rdata,
  output logic                             reg_err,

  // Core side
  output logic                             request_level,
  output logic                             request_write,
  output logic [REGISTER_ADDRESS_BITS-1:0] request_address,
  output logic [31:0]                      request_data,
  input  logic                             acknowledge_level,
  input  logic [31:0]                      response_data,
  input  logic                             response_error,
  input  logic                             core_in_reset
);

  logic             acknowledge_synced;
  logic             core_reset_synced;
  logic             pending;
  logic [1:0]       request_age;
  logic             channel_idle;
  logic             start;
  logic             answer_local;
  logic             answer_core;

  // Synchronizers
  mce_sync u_acknowledge_sync (
    .clk      (reg_clk),
    .data_in  (acknowledge_level),
    .data_out (acknowledge_synced)
  );

  mce_sync u_core_reset_sync (
    .clk      (reg_clk),
    .data_in  (core_in_reset),
    .data_out (core_reset_synced)
  );

  // Access decisions
  // A new core request waits until the previous acknowledge has been seen
  // low, so a late acknowledge can never complete a newer request.
  assign channel_idle = !request_level && !acknowledge_synced;
  assign start = reg_req && !reg_ack && !pending && !core_reset_synced && channel_idle;
  assign answer_core = pending && request_level && acknowledge_synced;

  // A pending access is refused here only once its request is three cycles
  // old. The core reset seen now was then in force after the core had seen
  // the request, so the core will refuse it too and never act on it.
  assign answer_local = core_reset_synced && (pending ? (request_age == 2'd3) : (reg_req && !reg_ack));

  always_ff @(posedge reg_clk) begin
    if (start) begin
      request_age <= 2'd0;
    end else if (request_age != 2'd3) begin
      request_age <= request_age + 2'd1;
    end
  end

  // Core request level
  // Once raised, the level stays high until the core acknowledges it, even
  // when the host was already answered locally during a core reset.
  always_ff @(posedge reg_clk) begin
    if (reset) begin
      request_level <= 1'b0;
    end else if (request_level && acknowledge_synced) begin
      request_level <= 1'b0;
    end else if (start) begin
      request_level <= 1'b1;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reset) begin
      pending <= 1'b0;
    end else if (start) begin
      pending <= 1'b1;
    end else if (answer_local || answer_core) begin
      pending <= 1'b0;
    end
  end

  // Held request words
  // No reset, so a register reset never changes a word the core may sample.
  always_ff @(posedge reg_clk) begin
    if (start) begin
      request_write <= reg_we;
      request_address <= reg_addr;
      request_data <= reg_wdata;
    end
  end

  // Host acknowledge
  always_ff @(posedge reg_clk) begin
    if (reset_early || reset) begin
      reg_ack <= 1'b0;
    end else if (answer_local || answer_core) begin
      reg_ack <= 1'b1;
    end else if (!reg_req) begin
      reg_ack <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (answer_local) begin
      reg_rdata <= '0;
    end else if (answer_core) begin
      reg_rdata <= response_data;
    end
  end

  // The error flag is a control output, so it is known from reset on
  always_ff @(posedge reg_clk) begin
    if (reset_early || reset) begin
      reg_err <= 1'b0;
    end else if (answer_local) begin
      reg_err <= 1'b1;
    end else if (answer_core) begin
      reg_err <= response_error;
    end
  end

  // Registers power up unknown, so the checks wait for the first reset
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge reg_clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // Handshake invariants
  always_ff @(posedge reg_clk) begin
    if (reset_seen && !reset) begin
      assert (!(pending && reg_ack))
        else $error("access pending while acknowledged");
      assert (!(pending && !request_level))
        else $error("access pending without a core request");
    end
  end

endmodule
