// ============================================================================
// mce_bank.sv  Bank request register, macro and read register
// ============================================================================

module mce_bank
  import mce_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         request_valid,
  input  logic                         request_write,
  input  logic [WORD_ADDRESS_BITS-1:0] request_address,
  input  logic [CELL_BITS-1:0]         request_data,
  output logic                         read_sampled,
  output logic [CELL_BITS-1:0]         read_data
);

  logic                         bank_valid;
  logic                         bank_write;
  logic [WORD_ADDRESS_BITS-1:0] bank_address;
  logic [CELL_BITS-1:0]         bank_data;
  logic [CELL_BITS-1:0]         macro_data;

  // Request register at the macro
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_valid <= 1'b0;
    end else begin
      bank_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      bank_write <= request_write;
      bank_address <= request_address;
    end
    if (request_valid && request_write) begin
      bank_data <= request_data;
    end
  end

  // Macro
  mce_sram u_sram (
    .clk        (clk),
    .enable     (bank_valid),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (bank_data),
    .read_data  (macro_data)
  );

  // Read register
  // The macro output is undefined after a cycle without a read, so the
  // register loads only in the cycle that follows one.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_sampled <= 1'b0;
    end else begin
      read_sampled <= bank_valid && !bank_write;
    end
  end

  always_ff @(posedge clk) begin
    if (read_sampled) begin
      read_data <= macro_data;
    end
  end

endmodule
