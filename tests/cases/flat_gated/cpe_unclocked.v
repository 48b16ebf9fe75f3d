// Planted case: a register that no clock reaches
module cpe (
  input clk,
  input rst_n,
  input pclk,
  input presetn,
  input clus0_valid,
  input [63:0] clus0_data,
  output clus0_ready,
  input clus1_valid,
  input [63:0] clus1_data,
  output clus1_ready,
  output pos_valid,
  output [63:0] pos_data,
  input pos_ready,
  input apb_psel,
  input apb_penable,
  input apb_pwrite,
  input [11:0] apb_paddr,
  input [31:0] apb_pwdata,
  output [31:0] apb_prdata,
  output apb_pready,
  output apb_pslverr,
  input scan_en,
  input test_mode,
  input [17:0] scan_in,
  output [17:0] scan_out
);

  cpe_tile g_tile_0_u_tile (.clk(clk));
  cpe_tile g_tile_1_u_tile (.clk(clk));
  cpe_tile g_tile_2_u_tile (.clk(clk));
  cpe_tile g_tile_3_u_tile (.clk(clk));
  cpe_tile g_tile_4_u_tile (.clk(clk));
  cpe_tile g_tile_5_u_tile (.clk(clk));
  cpe_tile g_tile_6_u_tile (.clk(clk));
  cpe_tile g_tile_7_u_tile (.clk(clk));
  cpe_tile g_tile_8_u_tile (.clk(clk));
  cpe_tile g_tile_9_u_tile (.clk(clk));
  cpe_tile g_tile_10_u_tile (.clk(clk));
  cpe_tile g_tile_11_u_tile (.clk(clk));
  cpe_tile g_tile_12_u_tile (.clk(clk));
  cpe_tile g_tile_13_u_tile (.clk(clk));
  cpe_tile g_tile_14_u_tile (.clk(clk));
  cpe_tile g_tile_15_u_tile (.clk(clk));

  wire first_q, stray_q;

  // Scan input delayed past the head's hold time
  wire scan_in_late_1, scan_in_late_2, scan_in_late_3, scan_in_late_4;
  BUFx2_ASAP7_75t_R scan_in_delay_1 (.A(scan_in[0]), .Y(scan_in_late_1));
  BUFx2_ASAP7_75t_R scan_in_delay_2 (.A(scan_in_late_1), .Y(scan_in_late_2));
  BUFx2_ASAP7_75t_R scan_in_delay_3 (.A(scan_in_late_2), .Y(scan_in_late_3));
  BUFx2_ASAP7_75t_R scan_in_delay_4 (.A(scan_in_late_3), .Y(scan_in_late_4));

  SDFHx1_ASAP7_75t_R first_reg (.CLK(clk), .D(clus0_valid), .SE(scan_en), .SI(scan_in_late_4), .QN(first_q));
  INVx2_ASAP7_75t_R scan_out_driver (.A(first_q), .Y(scan_out[0]));

  // A register clocked from a data port, which no clock reaches
  DFFHQNx1_ASAP7_75t_R stray_reg (.CLK(pos_ready), .D(clus1_valid), .QN(stray_q));
  INVx2_ASAP7_75t_R stray_driver (.A(stray_q), .Y(pos_valid));

  // Chains 1 to 16 follow the head, and chain 17 shifts on pclk
  INVx2_ASAP7_75t_R scan_out_driver_1 (.A(first_q), .Y(scan_out[1]));
  INVx2_ASAP7_75t_R scan_out_driver_2 (.A(first_q), .Y(scan_out[2]));
  INVx2_ASAP7_75t_R scan_out_driver_3 (.A(first_q), .Y(scan_out[3]));
  INVx2_ASAP7_75t_R scan_out_driver_4 (.A(first_q), .Y(scan_out[4]));
  INVx2_ASAP7_75t_R scan_out_driver_5 (.A(first_q), .Y(scan_out[5]));
  INVx2_ASAP7_75t_R scan_out_driver_6 (.A(first_q), .Y(scan_out[6]));
  INVx2_ASAP7_75t_R scan_out_driver_7 (.A(first_q), .Y(scan_out[7]));
  INVx2_ASAP7_75t_R scan_out_driver_8 (.A(first_q), .Y(scan_out[8]));
  INVx2_ASAP7_75t_R scan_out_driver_9 (.A(first_q), .Y(scan_out[9]));
  INVx2_ASAP7_75t_R scan_out_driver_10 (.A(first_q), .Y(scan_out[10]));
  INVx2_ASAP7_75t_R scan_out_driver_11 (.A(first_q), .Y(scan_out[11]));
  INVx2_ASAP7_75t_R scan_out_driver_12 (.A(first_q), .Y(scan_out[12]));
  INVx2_ASAP7_75t_R scan_out_driver_13 (.A(first_q), .Y(scan_out[13]));
  INVx2_ASAP7_75t_R scan_out_driver_14 (.A(first_q), .Y(scan_out[14]));
  INVx2_ASAP7_75t_R scan_out_driver_15 (.A(first_q), .Y(scan_out[15]));
  INVx2_ASAP7_75t_R scan_out_driver_16 (.A(first_q), .Y(scan_out[16]));
  wire pclk_q;
  DFFHQNx1_ASAP7_75t_R pclk_reg (.CLK(pclk), .D(apb_psel), .QN(pclk_q));
  INVx2_ASAP7_75t_R scan_out_driver_17 (.A(pclk_q), .Y(scan_out[17]));

endmodule
