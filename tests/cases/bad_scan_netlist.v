// ============================================================================
// bad_scan_netlist.v  Eight short chains, two of them broken
// ============================================================================

// Every chain is listed with three flops. Chain 2 has only two, and chain 6
// has an inverter between its first and second flop.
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

  // Chain 0
  wire chain_0_q0, chain_0_q1, chain_0_q2;
  SDFHx1_ASAP7_75t_R chain_0_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(chain_0_q0));
  SDFHx1_ASAP7_75t_R chain_0_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain_0_q0), .QN(chain_0_q1));
  SDFHx1_ASAP7_75t_R chain_0_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain_0_q1), .QN(chain_0_q2));
  assign scan_out[0] = chain_0_q2;

  // Chain 1
  wire chain_1_q0, chain_1_q1, chain_1_q2;
  SDFHx1_ASAP7_75t_R chain_1_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(chain_1_q0));
  SDFHx1_ASAP7_75t_R chain_1_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain_1_q0), .QN(chain_1_q1));
  SDFHx1_ASAP7_75t_R chain_1_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain_1_q1), .QN(chain_1_q2));
  assign scan_out[1] = chain_1_q2;

  // Chain 2
  wire chain_2_q0, chain_2_q1;
  SDFHx1_ASAP7_75t_R chain_2_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(chain_2_q0));
  SDFHx1_ASAP7_75t_R chain_2_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain_2_q0), .QN(chain_2_q1));
  assign scan_out[2] = chain_2_q1;

  // Chain 3
  wire chain_3_q0, chain_3_q1, chain_3_q2;
  SDFHx1_ASAP7_75t_R chain_3_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(chain_3_q0));
  SDFHx1_ASAP7_75t_R chain_3_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain_3_q0), .QN(chain_3_q1));
  SDFHx1_ASAP7_75t_R chain_3_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain_3_q1), .QN(chain_3_q2));
  assign scan_out[3] = chain_3_q2;

  // Chain 4
  wire chain_4_q0, chain_4_q1, chain_4_q2;
  SDFHx1_ASAP7_75t_R chain_4_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(chain_4_q0));
  SDFHx1_ASAP7_75t_R chain_4_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain_4_q0), .QN(chain_4_q1));
  SDFHx1_ASAP7_75t_R chain_4_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain_4_q1), .QN(chain_4_q2));
  assign scan_out[4] = chain_4_q2;

  // Chain 5
  wire chain_5_q0, chain_5_q1, chain_5_q2;
  SDFHx1_ASAP7_75t_R chain_5_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(chain_5_q0));
  SDFHx1_ASAP7_75t_R chain_5_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain_5_q0), .QN(chain_5_q1));
  SDFHx1_ASAP7_75t_R chain_5_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain_5_q1), .QN(chain_5_q2));
  assign scan_out[5] = chain_5_q2;

  // Chain 6
  wire chain_6_q0, chain_6_q1, chain_6_q2, chain_6_inverted;
  SDFHx1_ASAP7_75t_R chain_6_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(chain_6_q0));
  INVx1_ASAP7_75t_R chain_6_inverter (.A(chain_6_q0), .Y(chain_6_inverted));
  SDFHx1_ASAP7_75t_R chain_6_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain_6_inverted), .QN(chain_6_q1));
  SDFHx1_ASAP7_75t_R chain_6_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain_6_q1), .QN(chain_6_q2));
  assign scan_out[6] = chain_6_q2;

  // Chain 7
  wire chain_7_q0, chain_7_q1, chain_7_q2;
  SDFHx1_ASAP7_75t_R chain_7_0 (.CLK(reg_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(chain_7_q0));
  SDFHx1_ASAP7_75t_R chain_7_1 (.CLK(reg_clk), .D(1'b0), .SE(scan_en), .SI(chain_7_q0), .QN(chain_7_q1));
  SDFHx1_ASAP7_75t_R chain_7_2 (.CLK(reg_clk), .D(1'b0), .SE(scan_en), .SI(chain_7_q1), .QN(chain_7_q2));
  assign scan_out[7] = chain_7_q2;

endmodule
