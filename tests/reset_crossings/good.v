// Two clock domains, each with its reset synchronizer, a launching register with a synchronous reset and
// a synchronizer of domain a's reset state on clock b
module crossings (clk_a, clk_b, rst_a_n, rst_b_n, data_in, data_out, state_out);
  input clk_a;
  input clk_b;
  input rst_a_n;
  input rst_b_n;
  input data_in;
  output data_out;
  output state_out;
  wire high;
  wire a_stage1;
  wire a_reset_n;
  wire b_stage1;
  wire b_reset_n;
  wire launch_d;
  wire launch_q;
  wire state_stage1;
  wire state_q;
  wire low;
  wire status_q;
  wire read_q;
  wire macro_read;
  wire write_q;
  wire write_enable;
  wire entry_d;
  wire entry_q;
  wire enable_q;
  wire gated_clk;
  wire entry_out;

  sg13g2_tiehi tie (.L_HI(high));
  sg13g2_dfrbpq_1 \u_a_reset.stage1 (.CLK(clk_a), .D(high), .RESET_B(rst_a_n), .Q(a_stage1));
  sg13g2_dfrbpq_1 \u_a_reset.stage2 (.CLK(clk_a), .D(a_stage1), .RESET_B(rst_a_n), .Q(a_reset_n));
  sg13g2_dfrbpq_1 \u_b_reset.stage1 (.CLK(clk_b), .D(high), .RESET_B(rst_b_n), .Q(b_stage1));
  sg13g2_dfrbpq_1 \u_b_reset.stage2 (.CLK(clk_b), .D(b_stage1), .RESET_B(rst_b_n), .Q(b_reset_n));
  sg13g2_and2_1 gate (.A(data_in), .B(a_reset_n), .X(launch_d));
  sg13g2_dfrbpq_1 launch (.CLK(clk_a), .D(launch_d), .RESET_B(high), .Q(launch_q));
  sg13g2_dfrbpq_1 capture (.CLK(clk_b), .D(launch_q), .RESET_B(b_reset_n), .Q(data_out));
  sg13g2_dfrbpq_1 \u_state.stage1 (.CLK(clk_b), .D(high), .RESET_B(a_reset_n), .Q(state_stage1));
  sg13g2_dfrbpq_1 \u_state.stage2 (.CLK(clk_b), .D(state_stage1), .RESET_B(a_reset_n), .Q(state_q));
  sg13g2_dfrbpq_1 state_follow (.CLK(clk_b), .D(state_q), .RESET_B(a_reset_n), .Q(state_out));

  // state that every reset keeps
  sg13g2_tielo tie_low (.L_LO(low));
  sg13g2_dfrbpq_1 status (.CLK(clk_a), .D(data_in), .RESET_B(a_reset_n), .Q(status_q));
  sg13g2_dfrbpq_1 noise_read (.CLK(clk_a), .D(status_q), .RESET_B(high), .Q(read_q));
  sg13g2_buf_1 read_buffer (.A(read_q), .X(macro_read));
  RM_IHPSG13_1P_256x16_c2_bm_bist u_noise (.A_CLK(clk_a), .A_MEN(macro_read), .A_REN(macro_read), .A_WEN(low),
      .A_DLY(high), .A_BIST_CLK(low), .A_BIST_EN(low), .A_DOUT());
  sg13g2_dfrbpq_1 table_write (.CLK(clk_a), .D(data_in), .RESET_B(high), .Q(write_q));
  sg13g2_and2_1 write_gate (.A(write_q), .B(data_in), .X(write_enable));
  sg13g2_mux2_1 entry_select (.A0(entry_q), .A1(data_in), .S(write_enable), .X(entry_d));
  sg13g2_dfrbpq_1 \u_table.entry[0] (.CLK(clk_a), .D(entry_d), .RESET_B(high), .Q(entry_q));
  sg13g2_dfrbpq_1 gate_enable (.CLK(clk_a), .D(data_in), .RESET_B(high), .Q(enable_q));
  sg13g2_slgcp_1 entry_gate (.CLK(clk_a), .GATE(enable_q), .SCE(low), .GCLK(gated_clk));
  sg13g2_dfrbpq_1 \u_table.entry[1] (.CLK(gated_clk), .D(entry_q), .RESET_B(high), .Q(entry_out));
endmodule
