// ============================================================================
// bad_unit_netlist.v  Netlist with a register of no unit
// ============================================================================

// The input stage's register is placed by its name, but u_spare names no
// unit, so its register and the inverter behind it have no row.
module mce(clk, vis_in_valid, vis_in_ready, scan_out);
  input clk;
  input vis_in_valid;
  output vis_in_ready;
  output [7:0] scan_out;
  wire _000001_;
  wire _000002_;
  wire _000003_;
  wire _000004_;
  DFFHQNx1_ASAP7_75t_L \u_input.accepting$_DFF_P_  (
    .QN(_000001_),
    .CLK(clk),
    .D(vis_in_valid)
  );
  INVx1_ASAP7_75t_R _000005_ (
    .Y(vis_in_ready),
    .A(_000001_)
  );
  DFFHQNx1_ASAP7_75t_L \u_spare.count[0]$_DFF_P_  (
    .QN(_000002_),
    .CLK(clk),
    .D(_000003_)
  );
  INVx1_ASAP7_75t_R _000006_ (
    .Y(_000003_),
    .A(_000002_)
  );
  TIELOx1_ASAP7_75t_L _000007_ (
    .L(_000004_)
  );
  BUFx2_ASAP7_75t_L _000008_ (
    .Y(scan_out[0]),
    .A(_000004_)
  );
endmodule
