// Four-state run of the engine from power-up: after a core reset its data flip-flops are still unknown
`timescale 1ns/1ps

// Every data flip-flop of the stages starts unknown, and the reset leaves it so. After a few idle cycles come a
// frame pair, a gap of 20 cycles and two pairs back to back. No valid output may carry an unknown bit, and 39
// cycles after the first sample (+settled) no data flip-flop may be unknown: then nothing that the stages held
// before that sample reaches a valid output or outlives those cycles, whatever it was. Arithmetic makes its whole
// result unknown from one unknown bit, and every branch in the stages turns on flip-flops that the checks hold
// known, so the run stands for every value of the unknown bits.
module fft_flush_tb;

  localparam real PERIOD_NS = 6.4516;

  logic               clk = 1'b0;
  logic               rst_n;
  logic               in_valid = 1'b0;
  logic signed [23:0] in_re = '0;
  logic signed [23:0] in_im = '0;
  wire                out_valid;
  wire signed [23:0]  out_re;
  wire signed [23:0]  out_im;

  rvr_fft u_fft (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_re     (in_re),
    .in_im     (in_im),
    .out_valid (out_valid),
    .out_re    (out_re),
    .out_im    (out_im)
  );

  always #(PERIOD_NS / 2.0) clk = !clk;

  // Run options
  int settled = 39;
  int idle = 7;

  int failures = 0;
  int cycle = -1;
  int valid_outputs = 0;
  bit sampling = 1'b0;

  task automatic fail(input string text);
    failures++;
    if (failures <= 10) $display("FLUSH CHECK FAIL %s (cycle %0d after the first sample)", text, cycle);
  endtask

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    return value ^ (value << 5);
  endfunction

  // Control of the engine and of every stage, known once the reset has begun
  always @(negedge clk) begin
    if (sampling || !rst_n) begin
      if ($isunknown({u_fft.busy_count, u_fft.run_count, u_fft.idle_count, out_valid}))
        fail("engine control unknown");
      if (cycle >= 1 && $isunknown({u_fft.g_stage[0].u_stage.g_multiply.product_used,
                                    u_fft.g_stage[1].u_stage.g_multiply.product_used,
                                    u_fft.g_stage[2].u_stage.g_constant.product_used}))
        fail("product selection unknown");
    end
  end

  for (genvar t = 0; t < 5; t++) begin : g_stage
    always @(negedge clk) begin
      if (sampling || !rst_n) begin
        if ($isunknown({u_fft.g_stage[t].u_stage.in_position, u_fft.g_stage[t].u_stage.out_position,
                        u_fft.g_stage[t].u_stage.delay_valid, u_fft.g_stage[t].u_stage.out_valid}))
          fail($sformatf("stage %0d control unknown", t));
      end
    end
  end

  // Valid outputs
  always @(negedge clk) begin
    if (out_valid === 1'b1) begin
      valid_outputs++;
      if ($isunknown({out_re, out_im})) fail($sformatf("valid output %0d unknown: %h %h", valid_outputs, out_re, out_im));
    end
  end

  // Unknown and total bits of the engine's data flip-flops
  int unknown_bits;
  int total_bits;

  `define TALLY(value) begin unknown_bits += $countbits(value, 1'bx); total_bits += $bits(value); end

  task automatic count_data_bits();
    unknown_bits = 0;
    total_bits = 0;
    `TALLY({u_fft.g_stage[0].u_stage.out_re, u_fft.g_stage[0].u_stage.out_im})
    for (int j = 0; j < 16; j++) `TALLY({u_fft.g_stage[0].u_stage.delay_re[j], u_fft.g_stage[0].u_stage.delay_im[j]})
    `TALLY({u_fft.g_stage[0].u_stage.g_multiply.twiddle_re, u_fft.g_stage[0].u_stage.g_multiply.twiddle_difference,
            u_fft.g_stage[0].u_stage.g_multiply.twiddle_sum, u_fft.g_stage[0].u_stage.g_multiply.partner_sum,
            u_fft.g_stage[0].u_stage.g_multiply.product_sum, u_fft.g_stage[0].u_stage.g_multiply.product_re,
            u_fft.g_stage[0].u_stage.g_multiply.product_im, u_fft.g_stage[0].u_stage.g_multiply.bypass_re,
            u_fft.g_stage[0].u_stage.g_multiply.bypass_im})
    `TALLY({u_fft.g_stage[1].u_stage.out_re, u_fft.g_stage[1].u_stage.out_im})
    for (int j = 0; j < 8; j++) `TALLY({u_fft.g_stage[1].u_stage.delay_re[j], u_fft.g_stage[1].u_stage.delay_im[j]})
    `TALLY({u_fft.g_stage[1].u_stage.g_multiply.twiddle_re, u_fft.g_stage[1].u_stage.g_multiply.twiddle_difference,
            u_fft.g_stage[1].u_stage.g_multiply.twiddle_sum, u_fft.g_stage[1].u_stage.g_multiply.partner_sum,
            u_fft.g_stage[1].u_stage.g_multiply.product_sum, u_fft.g_stage[1].u_stage.g_multiply.product_re,
            u_fft.g_stage[1].u_stage.g_multiply.product_im, u_fft.g_stage[1].u_stage.g_multiply.bypass_re,
            u_fft.g_stage[1].u_stage.g_multiply.bypass_im})
    `TALLY({u_fft.g_stage[2].u_stage.out_re, u_fft.g_stage[2].u_stage.out_im})
    for (int j = 0; j < 4; j++) `TALLY({u_fft.g_stage[2].u_stage.delay_re[j], u_fft.g_stage[2].u_stage.delay_im[j]})
    `TALLY({u_fft.g_stage[2].u_stage.g_constant.operand_re, u_fft.g_stage[2].u_stage.g_constant.operand_im,
            u_fft.g_stage[2].u_stage.g_constant.product_re, u_fft.g_stage[2].u_stage.g_constant.product_im,
            u_fft.g_stage[2].u_stage.g_constant.bypass_re, u_fft.g_stage[2].u_stage.g_constant.bypass_im})
    `TALLY({u_fft.g_stage[3].u_stage.out_re, u_fft.g_stage[3].u_stage.out_im})
    for (int j = 0; j < 2; j++) `TALLY({u_fft.g_stage[3].u_stage.delay_re[j], u_fft.g_stage[3].u_stage.delay_im[j]})
    `TALLY({u_fft.g_stage[4].u_stage.out_re, u_fft.g_stage[4].u_stage.out_im,
            u_fft.g_stage[4].u_stage.delay_re[0], u_fft.g_stage[4].u_stage.delay_im[0]})
  endtask

  // Drives one frame pair of random samples, a sample at every edge
  task automatic frame_pair(inout logic [31:0] state);
    for (int i = 0; i < 64; i++) begin
      state = next_random(state);
      in_valid <= 1'b1;
      in_re <= 24'(signed'(state[31:8]) >>> 2);
      state = next_random(state);
      in_im <= 24'(signed'(state[31:8]) >>> 2);
      @(negedge clk);
    end
    in_valid <= 1'b0;
  endtask

  always @(posedge clk) begin
    if (cycle >= 0) cycle++;
  end

  initial begin
    logic [31:0] state;
    if ($value$plusargs("settled=%d", settled)) begin
    end
    if ($value$plusargs("idle=%d", idle)) begin
    end
    state = 32'h2545_F491;

    // Core reset from time zero, so that no edge reaches the stages before it; released between edges as the
    // synchronizer does, then idle cycles
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    #(PERIOD_NS / 4.0);
    rst_n = 1'b1;
    sampling = 1'b1;
    @(negedge clk);
    repeat (idle) @(negedge clk);
    count_data_bits();
    $display("unknown data bits in the stages at the first sample: %0d of %0d", unknown_bits, total_bits);
    if (unknown_bits != total_bits) fail("some data bits known at the first sample, so the run covers less than every start");

    // First pair from cycle 0; unknown bits left once settled
    cycle = 0;
    fork
      frame_pair(state);
      begin
        while (cycle < settled) @(negedge clk);
        count_data_bits();
        $display("unknown data bits %0d cycles after the first sample: %0d", settled, unknown_bits);
        if (unknown_bits != 0) fail($sformatf("%0d unknown bits left after %0d cycles", unknown_bits, settled));
      end
    join

    // A gap of 20 cycles, then two pairs back to back
    repeat (20) @(negedge clk);
    frame_pair(state);
    frame_pair(state);
    repeat (60) @(negedge clk);

    if (valid_outputs != 192) fail($sformatf("%0d valid outputs, expected 192", valid_outputs));
    count_data_bits();
    if (unknown_bits != 0) fail("unknown bits at the end");
    $display("%0d valid outputs, all known", valid_outputs);
    if (failures == 0) $display("FLUSH CHECK PASS");
    else $error("FLUSH CHECK FAIL: %0d failures", failures);
    $finish;
  end

endmodule
