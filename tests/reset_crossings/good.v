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
endmodule
