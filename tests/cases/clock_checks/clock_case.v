// Small clock tree case for the own sign-off checks

module clock_case (
  input clk_core,
  input clk_tx,
  input clk_obs,
  input clk_reg,
  input clk_test,
  input test_mode,
  input scan_en,
  input rst_n,
  input data_in,
  output data_out
);

  wire core_mux_clk;
  wire core_clk;
  wire tx_mux_clk;
  wire tx_clk;
  wire obs_mux_clk;
  wire obs_clk;
  wire reg_mux_clk;
  wire reg_clk;
  wire tx_leaf_clk;
  wire core_far_clk;
  wire core_0_q;
  wire core_1_q;
  wire core_2_q;
  wire core_3_q;
  wire core_4_q;
  wire tx_0_q;
  wire tx_1_q;
  wire tx_2_q;
  wire tx_3_q;
  wire obs_0_q;
  wire obs_1_q;
  wire obs_2_q;
  wire obs_3_q;
  wire obs_4_q;
  wire obs_5_q;
  wire reg_0_q;
  wire reg_1_q;
  wire reg_2_q;
  wire reg_3_q;
  wire reg_4_q;
  wire reg_5_q;
  wire hold_1_x;
  wire hold_2_x;
  wire hold_3_x;
  wire mix;
  wire hold_4_x;
  wire hold_5_x;

  // core clock
  sg13g2_mux2_2 u_core_mux (.A0(clk_core), .A1(clk_test), .S(test_mode), .X(core_mux_clk));
  sg13g2_buf_8 u_core_root (.A(core_mux_clk), .X(core_clk));

  // tx clock
  sg13g2_mux2_2 u_tx_mux (.A0(clk_tx), .A1(clk_test), .S(test_mode), .X(tx_mux_clk));
  sg13g2_buf_8 u_tx_root (.A(tx_mux_clk), .X(tx_clk));

  // obs clock
  sg13g2_mux2_2 u_obs_mux (.A0(clk_obs), .A1(clk_test), .S(test_mode), .X(obs_mux_clk));
  sg13g2_buf_8 u_obs_root (.A(obs_mux_clk), .X(obs_clk));

  // reg clock
  sg13g2_mux2_2 u_reg_mux (.A0(clk_reg), .A1(clk_test), .S(test_mode), .X(reg_mux_clk));
  sg13g2_buf_8 u_reg_root (.A(reg_mux_clk), .X(reg_clk));

  sg13g2_buf_4 u_tx_delay (.A(tx_clk), .X(tx_leaf_clk));
  sg13g2_buf_4 u_core_far (.A(core_clk), .X(core_far_clk));

  // core registers
  sg13g2_dfrbpq_1 core_0 (.D(core_4_q), .CLK(core_clk), .RESET_B(rst_n), .Q(core_0_q));
  sg13g2_dfrbpq_1 core_1 (.D(tx_0_q), .CLK(core_clk), .RESET_B(rst_n), .Q(core_1_q));
  sg13g2_dfrbpq_1 core_2 (.D(hold_1_x), .CLK(core_clk), .RESET_B(rst_n), .Q(core_2_q));
  sg13g2_dfrbpq_1 core_3 (.D(hold_3_x), .CLK(core_clk), .RESET_B(rst_n), .Q(core_3_q));
  sg13g2_dfrbpq_1 core_4 (.D(core_3_q), .CLK(core_far_clk), .RESET_B(rst_n), .Q(core_4_q));

  // tx registers
  sg13g2_dfrbpq_1 tx_0 (.D(core_0_q), .CLK(tx_leaf_clk), .RESET_B(rst_n), .Q(tx_0_q));
  sg13g2_dfrbpq_1 tx_1 (.D(tx_3_q), .CLK(tx_leaf_clk), .RESET_B(rst_n), .Q(tx_1_q));
  sg13g2_dfrbpq_1 tx_2 (.D(tx_1_q), .CLK(tx_leaf_clk), .RESET_B(rst_n), .Q(tx_2_q));
  sg13g2_dfrbpq_1 tx_3 (.D(hold_4_x), .CLK(tx_leaf_clk), .RESET_B(rst_n), .Q(tx_3_q));

  // obs registers
  sg13g2_dfrbpq_1 obs_0 (.D(hold_5_x), .CLK(obs_clk), .RESET_B(rst_n), .Q(obs_0_q));
  sg13g2_dfrbpq_1 obs_1 (.D(obs_0_q), .CLK(obs_clk), .RESET_B(rst_n), .Q(obs_1_q));
  sg13g2_dfrbpq_1 obs_2 (.D(obs_1_q), .CLK(obs_clk), .RESET_B(rst_n), .Q(obs_2_q));
  sg13g2_dfrbpq_1 obs_3 (.D(obs_2_q), .CLK(obs_clk), .RESET_B(rst_n), .Q(obs_3_q));
  sg13g2_dfrbpq_1 obs_4 (.D(obs_3_q), .CLK(obs_clk), .RESET_B(rst_n), .Q(obs_4_q));
  sg13g2_dfrbpq_1 obs_5 (.D(obs_4_q), .CLK(obs_clk), .RESET_B(rst_n), .Q(obs_5_q));

  // reg registers
  sg13g2_dfrbpq_1 reg_0 (.D(obs_5_q), .CLK(reg_clk), .RESET_B(rst_n), .Q(reg_0_q));
  sg13g2_dfrbpq_1 reg_1 (.D(reg_0_q), .CLK(reg_clk), .RESET_B(rst_n), .Q(reg_1_q));
  sg13g2_dfrbpq_1 reg_2 (.D(reg_1_q), .CLK(reg_clk), .RESET_B(rst_n), .Q(reg_2_q));
  sg13g2_dfrbpq_1 reg_3 (.D(reg_2_q), .CLK(reg_clk), .RESET_B(rst_n), .Q(reg_3_q));
  sg13g2_dfrbpq_1 reg_4 (.D(reg_3_q), .CLK(reg_clk), .RESET_B(rst_n), .Q(reg_4_q));
  sg13g2_dfrbpq_1 reg_5 (.D(reg_4_q), .CLK(reg_clk), .RESET_B(rst_n), .Q(reg_5_q));

  // hold buffers
  sg13g2_dlygate4sd3_1 hold1 (.A(core_1_q), .X(hold_1_x));
  sg13g2_dlygate4sd3_1 hold2 (.A(tx_1_q), .X(hold_2_x));
  sg13g2_dlygate4sd3_1 hold3 (.A(hold_2_x), .X(hold_3_x));
  sg13g2_nand2_1 u_mix (.A(core_2_q), .B(tx_2_q), .Y(mix));
  sg13g2_dlygate4sd3_1 hold4 (.A(mix), .X(hold_4_x));
  sg13g2_dlygate4sd3_1 hold5 (.A(data_in), .X(hold_5_x));
  sg13g2_buf_2 u_out (.A(reg_5_q), .X(data_out));
endmodule
