// Four-state check that no control output is unknown after both resets
`timescale 1ns/1ps

module reset_tb;

  localparam real CLK_PERIOD = 6.4516;
  localparam int MIN_RESET_AXI_CYCLES = 4;
  localparam int IDLE_CYCLES = 64;
  localparam int RELEASE_WAIT_AXI_CYCLES = 8;
  localparam int AXI_TIMEOUT = 64;
  localparam int MOMENT_TIMEOUT = 600;
  localparam int TABLE_WORDS = 2048;
  localparam int BEAT_WORDS = 16384;
  localparam int REPORTED_ERRORS = 8;
  // revision 1 unless the file list defines the revision's ID
`ifndef EXPECTED_ID
`define EXPECTED_ID 32'h52565201
`endif
  localparam logic [31:0] ID_VALUE = `EXPECTED_ID;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;

  // s_axi_aclk toggles at every rising edge of clk, as the chip's divider makes it.
  logic clk = 1'b0;
  logic s_axi_aclk = 1'b0;

  always begin
    #(CLK_PERIOD / 2);
    clk = 1'b1;
    s_axi_aclk = ~s_axi_aclk;
    #(CLK_PERIOD / 2);
    clk = 1'b0;
  end

  // Both resets are asserted from the start, and data inputs stay unknown until they are used.
  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;
  logic smp_valid = 1'b0;
  logic [63:0] smp_data;
  logic [15:0] smp_tag;
  logic smp_last;
  logic mom_ready = 1'b0;
  logic [11:0] s_axi_awaddr;
  logic s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_bready = 1'b1;
  logic [11:0] s_axi_araddr;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_rready = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;

  wire smp_ready;
  wire mom_valid;
  wire [127:0] mom_data;
  wire s_axi_awready;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  wire [7:0] scan_out;

  lonato_rvr dut (.*);

  // Unknown outputs

  bit checking = 1'b0;
  int errors = 0;
  int moments = 0;

  task automatic unknown(input string what);
    errors++;
    if (errors <= REPORTED_ERRORS) begin
      $display("%t: %s is unknown", $realtime, what);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(smp_ready)) unknown("smp_ready");
      if ($isunknown(mom_valid)) unknown("mom_valid");
      if ($isunknown(s_axi_awready)) unknown("s_axi_awready");
      if ($isunknown(s_axi_wready)) unknown("s_axi_wready");
      if ($isunknown(s_axi_bvalid)) unknown("s_axi_bvalid");
      if ($isunknown(s_axi_arready)) unknown("s_axi_arready");
      if ($isunknown(s_axi_rvalid)) unknown("s_axi_rvalid");
      if (mom_valid === 1'b1 && $isunknown(mom_data)) unknown($sformatf("mom_data %h", mom_data));
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) unknown("s_axi_bresp");
      if (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rresp, s_axi_rdata})) unknown("s_axi_rresp or s_axi_rdata");
    end
  end

  // A transfer happens at the rising edge after a falling edge that sees valid and ready.
  always @(negedge clk) begin
    if (checking && mom_valid === 1'b1 && mom_ready === 1'b1) begin
      moments++;
      $display("%t: moment beat %h", $realtime, mom_data);
    end
  end

  // Register accesses, driven just after a rising edge of s_axi_aclk

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    while (s_axi_awvalid || s_axi_wvalid) begin
      bit address_taken;
      bit data_taken;
      @(negedge s_axi_aclk);
      address_taken = s_axi_awready === 1'b1;
      data_taken = s_axi_wready === 1'b1;
      @(posedge s_axi_aclk);
      #1;
      if (address_taken) s_axi_awvalid = 1'b0;
      if (data_taken) s_axi_wvalid = 1'b0;
      if (++waited > AXI_TIMEOUT) $fatal(1, "write to %h is not taken", address);
    end
    while (1) begin
      @(negedge s_axi_aclk);
      if (s_axi_bvalid === 1'b1) break;
      if (++waited > AXI_TIMEOUT) $fatal(1, "write to %h gets no response", address);
    end
    if (s_axi_bresp !== 2'b00) $fatal(1, "write to %h ends with response %b", address, s_axi_bresp);
    @(posedge s_axi_aclk);
    #1;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int waited = 0;
    bit taken = 1'b0;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    while (!taken) begin
      @(negedge s_axi_aclk);
      taken = s_axi_arready === 1'b1;
      @(posedge s_axi_aclk);
      #1;
      if (++waited > AXI_TIMEOUT) $fatal(1, "read of %h is not taken", address);
    end
    s_axi_arvalid = 1'b0;
    while (1) begin
      @(negedge s_axi_aclk);
      if (s_axi_rvalid === 1'b1) break;
      if (++waited > AXI_TIMEOUT) $fatal(1, "read of %h gets no response", address);
    end
    if (s_axi_rresp !== 2'b00) $fatal(1, "read of %h ends with response %b", address, s_axi_rresp);
    data = s_axi_rdata;
    @(posedge s_axi_aclk);
    #1;
  endtask

  // Case files: table writes as address and data, sample beats as smp_last, smp_tag and smp_data
  logic [47:0] table_words [TABLE_WORDS];
  logic [95:0] beat_words [BEAT_WORDS];

  initial begin
    int reset_cycles;
    string case_dir;
    logic [31:0] data;
    int waited;

    reset_cycles = MIN_RESET_AXI_CYCLES;
    case_dir = "tests/cases/single";
    void'($value$plusargs("reset_axi_cycles=%d", reset_cycles));
    void'($value$plusargs("case_dir=%s", case_dir));
    for (int i = 0; i < TABLE_WORDS; i++) begin
      table_words[i] = 'x;
    end
    $readmemh({case_dir, "/tables0.hex"}, table_words);
    $readmemh({case_dir, "/beats.hex"}, beat_words);
    if ($isunknown(table_words[0]) || $isunknown(beat_words[31]) || beat_words[31][80] !== 1'b1) begin
      $fatal(1, "no tables or no 32-beat first gate in %s", case_dir);
    end

    // both resets for the minimum length, from an unknown state
    #(reset_cycles * 2 * CLK_PERIOD);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    checking = 1'b1;
    $display("%t: both resets released after %0d s_axi_aclk cycles", $realtime, reset_cycles);

    // idle
    repeat (IDLE_CYCLES) @(posedge clk);

    // tables into the idle bank, then a commit
    repeat (RELEASE_WAIT_AXI_CYCLES) @(posedge s_axi_aclk);
    #1;
    axi_read(ADDR_ID, data);
    if (data !== ID_VALUE) $error("ID reads %h", data);
    for (int i = 0; i < TABLE_WORDS && table_words[i] !== '1; i++) begin
      axi_write(table_words[i][43:32], table_words[i][31:0]);
    end
    axi_write(ADDR_CONTROL, 32'd1);
    waited = 0;
    do begin
      axi_read(ADDR_STATUS, data);
      if (++waited > AXI_TIMEOUT) $fatal(1, "commit does not finish, STATUS %h", data);
    end while (data[1] !== 1'b0);
    if (data[0] !== 1'b1) $error("STATUS %h after the commit", data);

    // first gate of the case
    @(posedge clk);
    #1;
    mom_ready = 1'b1;
    for (int beat = 0; beat < 32; beat++) begin
      bit taken;
      taken = 1'b0;
      {smp_last, smp_tag, smp_data} = beat_words[beat][80:0];
      smp_valid = 1'b1;
      while (!taken) begin
        @(negedge clk);
        taken = smp_ready === 1'b1;
        @(posedge clk);
        #1;
      end
    end
    smp_valid = 1'b0;
    smp_data = 'x;
    smp_tag = 'x;
    smp_last = 'x;
    waited = 0;
    while (moments == 0 && waited < MOMENT_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    repeat (IDLE_CYCLES) @(posedge clk);

    if (moments == 0) $error("no moment beat within %0d cycles of the gate", MOMENT_TIMEOUT);
    if (errors > 0) $error("%0d unknown outputs", errors);
    if (moments == 0 || errors > 0) begin
      $display("RESET SIM FAIL");
    end else begin
      $display("%0d moment beats, every control output known", moments);
      $display("RESET SIM PASS");
    end
    $finish;
  end

endmodule
