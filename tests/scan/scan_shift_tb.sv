// Scan shift through every chain of the gate-level netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_CYCLES = 64;
  localparam int REPORTED_ERRORS = 4;

  // Both clocks run at the 40 ns shift period, in phase.
  logic clk = 1'b0;
  logic s_axi_aclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #20 clk = ~clk;
  always #20 s_axi_aclk = ~s_axi_aclk;

  // Functional inputs are held still, the resets released and scan selected.
  lonato_rvr dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .smp_valid     (1'b0),
    .smp_ready     (),
    .smp_data      (64'd0),
    .smp_tag       (16'd0),
    .smp_last      (1'b0),
    .mom_valid     (),
    .mom_ready     (1'b0),
    .mom_data      (),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (1'b1),
    .s_axi_awaddr  (12'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int length [CHAINS];
  bit inverted [CHAINS];
  bit sent [CHAINS][$];
  int errors [CHAINS];
  int checked [CHAINS];

  initial begin
    static int longest = 0;
    static int failed = 0;

    // chain lengths from the netlist
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $error("no length for chain %0d", chain);
        $finish;
      end
      void'($value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain]));
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // Each new bit is driven at a falling edge, and at the same edge scan_out must show the bit sent
    // exactly length cycles before.
    for (int cycle = 0; cycle < longest + EXTRA_CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = sent[chain][cycle - length[chain]] ^ inverted[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= REPORTED_ERRORS) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
        sent[chain].push_back(1'($urandom));
        scan_in[chain] = sent[chain][cycle];
      end
    end

    // result
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flip-flops, %0d bits checked, %0d wrong", chain, length[chain], checked[chain],
               errors[chain]);
      if (errors[chain] > 0 || checked[chain] == 0) begin
        failed++;
      end
    end
    if (failed > 0) begin
      $error("SCAN SHIFT FAIL: %0d chains", failed);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
