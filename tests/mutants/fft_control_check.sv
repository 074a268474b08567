// Engine as written (original) and with busy_count left out of the reset (mutant), on the same inputs

// Control state of both copies is equal at every step. Until the first sample after a reset it stays at its
// reset value, and the original's engine clock is off; from that sample on, both clocks run alike.
module fft_control_check (
  input logic               rst_n,
  input logic               scan_en,
  input logic               in_valid,
  input logic signed [23:0] in_re,
  input logic signed [23:0] in_im
);

  logic               clk;
  logic               original_valid;
  logic signed [23:0] original_re;
  logic signed [23:0] original_im;
  logic               mutant_valid;
  logic signed [23:0] mutant_re;
  logic signed [23:0] mutant_im;
  logic               sampled;

  formal_step_clock u_clock (
    .clk (clk)
  );

  rvr_fft u_original (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_re     (in_re),
    .in_im     (in_im),
    .out_valid (original_valid),
    .out_re    (original_re),
    .out_im    (original_im)
  );

  rvr_fft_mutant u_mutant (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_re     (in_re),
    .in_im     (in_im),
    .out_valid (mutant_valid),
    .out_re    (mutant_re),
    .out_im    (mutant_im)
  );

  // a sample was taken since the last reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sampled <= 1'b0;
    end else if (in_valid) begin
      sampled <= 1'b1;
    end
  end

  always_comb begin
    assert (original_valid == mutant_valid);
    assert (u_original.run_count == u_mutant.run_count);
    assert (u_original.idle_count == u_mutant.idle_count);
    if (sampled) begin
      assert (u_original.busy_count == u_mutant.busy_count);
    end else begin
      assert (u_original.busy_count == '0);
      assert (!original_valid);
    end
  end

  // positions and valid flags of every stage
  for (genvar t = 0; t < 5; t++) begin : g_stage
    always_comb begin
      assert (u_original.g_stage[t].u_stage.in_position == u_mutant.g_stage[t].u_stage.in_position);
      assert (u_original.g_stage[t].u_stage.out_position == u_mutant.g_stage[t].u_stage.out_position);
      assert (u_original.g_stage[t].u_stage.delay_valid == u_mutant.g_stage[t].u_stage.delay_valid);
      assert (u_original.g_stage[t].u_stage.out_valid == u_mutant.g_stage[t].u_stage.out_valid);
      if (!sampled) begin
        assert (u_original.g_stage[t].u_stage.in_position == '0);
        assert (u_original.g_stage[t].u_stage.out_position == '0);
        assert (u_original.g_stage[t].u_stage.delay_valid == '0);
        assert (!u_original.g_stage[t].u_stage.out_valid);
      end
    end
  end

  always_comb begin
    assert (u_original.g_stage[0].u_stage.g_multiply.product_valid == u_mutant.g_stage[0].u_stage.g_multiply.product_valid);
    assert (u_original.g_stage[1].u_stage.g_multiply.product_valid == u_mutant.g_stage[1].u_stage.g_multiply.product_valid);
    assert (u_original.g_stage[2].u_stage.g_constant.product_valid == u_mutant.g_stage[2].u_stage.g_constant.product_valid);
    if (!sampled) begin
      assert (!u_original.g_stage[0].u_stage.g_multiply.product_valid);
      assert (!u_original.g_stage[1].u_stage.g_multiply.product_valid);
      assert (!u_original.g_stage[2].u_stage.g_constant.product_valid);
    end
  end

endmodule
