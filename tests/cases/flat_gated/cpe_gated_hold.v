// Planted case: one shift path, ending at a register behind a clock gate, misses hold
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

  wire first_q, last_q;
  wire gated_clk_0, gated_clk_1, gated_clk_2, gated_clk_3, gated_clk_4, gated_clk_5, gated_clk_6, gated_clk_7, gated_clk_8, gated_clk_9, gated_clk_10, gated_clk_11, gated_clk_12;

  // Scan input delayed past the head's hold time
  wire scan_in_late_1, scan_in_late_2, scan_in_late_3, scan_in_late_4;
  BUFx2_ASAP7_75t_R scan_in_delay_1 (.A(scan_in[0]), .Y(scan_in_late_1));
  BUFx2_ASAP7_75t_R scan_in_delay_2 (.A(scan_in_late_1), .Y(scan_in_late_2));
  BUFx2_ASAP7_75t_R scan_in_delay_3 (.A(scan_in_late_2), .Y(scan_in_late_3));
  BUFx2_ASAP7_75t_R scan_in_delay_4 (.A(scan_in_late_3), .Y(scan_in_late_4));

  // Chain head on the free clock
  SDFHx1_ASAP7_75t_R first_reg (.CLK(clk), .D(clus0_valid), .SE(scan_en), .SI(scan_in_late_4), .QN(first_q));

  // Chain tail behind a clock gate and a long clock path: its hold check from the head fails
  ICGx1_ASAP7_75t_R clock_gate (.CLK(clk), .ENA(clus1_valid), .SE(scan_en), .GCLK(gated_clk_0));
  BUFx2_ASAP7_75t_R clock_delay_0 (.A(gated_clk_0), .Y(gated_clk_1));
  BUFx2_ASAP7_75t_R clock_delay_1 (.A(gated_clk_1), .Y(gated_clk_2));
  BUFx2_ASAP7_75t_R clock_delay_2 (.A(gated_clk_2), .Y(gated_clk_3));
  BUFx2_ASAP7_75t_R clock_delay_3 (.A(gated_clk_3), .Y(gated_clk_4));
  BUFx2_ASAP7_75t_R clock_delay_4 (.A(gated_clk_4), .Y(gated_clk_5));
  BUFx2_ASAP7_75t_R clock_delay_5 (.A(gated_clk_5), .Y(gated_clk_6));
  BUFx2_ASAP7_75t_R clock_delay_6 (.A(gated_clk_6), .Y(gated_clk_7));
  BUFx2_ASAP7_75t_R clock_delay_7 (.A(gated_clk_7), .Y(gated_clk_8));
  BUFx2_ASAP7_75t_R clock_delay_8 (.A(gated_clk_8), .Y(gated_clk_9));
  BUFx2_ASAP7_75t_R clock_delay_9 (.A(gated_clk_9), .Y(gated_clk_10));
  BUFx2_ASAP7_75t_R clock_delay_10 (.A(gated_clk_10), .Y(gated_clk_11));
  BUFx2_ASAP7_75t_R clock_delay_11 (.A(gated_clk_11), .Y(gated_clk_12));
  SDFHx1_ASAP7_75t_R last_reg (.CLK(gated_clk_12), .D(clus1_valid), .SE(scan_en), .SI(first_q), .QN(last_q));
  INVx2_ASAP7_75t_R scan_out_driver (.A(last_q), .Y(scan_out[0]));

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
