// Clock for the proofs: one edge at every solver step
module formal_step_clock (
  output reg clk
);

  initial clk = 1'b0;

  always @($global_clock) clk <= !clk;

endmodule
