// ============================================================================
// bad_xprop_netlist.v  Control outputs with reg_err left unreset
// ============================================================================

// Each control output comes from a flop that loads the inverted reset pin
// of its domain, except reg_err, whose flop only ever loads its own output.
module mce (
  input          clk,
  input          rst_n,
  input          vis_in_valid,
  output         vis_in_ready,
  input  [95:0]  vis_in_data,
  output         vis_out_valid,
  input          vis_out_ready,
  output [63:0]  vis_out_data,
  input          tile_in_valid,
  output         tile_in_ready,
  input  [255:0] tile_in_data,
  input          tile_in_sel,
  input          tile_in_last,
  output         tile_out_valid,
  input          tile_out_ready,
  output [255:0] tile_out_data,
  output         tile_out_last,
  input          reg_clk,
  input          reg_rst_n,
  input          reg_req,
  input          reg_we,
  input  [11:0]  reg_addr,
  input  [31:0]  reg_wdata,
  output         reg_ack,
  output [31:0]  reg_rdata,
  output         reg_err,
  input          test_mode,
  input          scan_en,
  input  [7:0]   scan_in,
  output [7:0]   scan_out
);

  wire core_known;
  wire register_known;
  wire register_unknown;

  DFFHQNx1_ASAP7_75t_R core_flop (.CLK(clk), .D(rst_n), .QN(core_known));
  DFFHQNx1_ASAP7_75t_R register_flop (.CLK(reg_clk), .D(reg_rst_n), .QN(register_known));
  DFFHQNx1_ASAP7_75t_R unreset_flop (.CLK(reg_clk), .D(register_unknown), .QN(register_unknown));

  assign vis_in_ready = core_known;
  assign vis_out_valid = core_known;
  assign tile_in_ready = core_known;
  assign tile_out_valid = core_known;
  assign tile_out_last = core_known;
  assign reg_ack = register_known;
  assign reg_err = register_unknown;

endmodule
