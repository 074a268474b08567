// Properties of the censored-gate counter, for any inputs and from any start state

// The counter's flip-flops have no initial value, so a trace may start at any count, 0xFFFF included. Every
// count is reachable from reset by counting, so a failure from such a start is a real one.
module censored_count_props (
  input logic clk,
  input logic rst_n,
  input logic mom_valid,
  input logic mom_ready,
  input logic weak_censored
);

  logic [15:0] count;

  rvr_censored_count u_count (
    .clk           (clk),
    .rst_n         (rst_n),
    .mom_valid     (mom_valid),
    .mom_ready     (mom_ready),
    .weak_censored (weak_censored),
    .count         (count)
  );

  // ports at the last two clk edges
  logic [1:0]  history = 2'b00;
  logic [15:0] count_before;
  logic        reset_before;
  logic        reset_earlier;
  logic        sent_before;
  logic        sent_earlier;

  always_ff @(posedge clk) begin
    history <= {history[0], 1'b1};
    count_before <= count;
    reset_before <= !rst_n;
    reset_earlier <= reset_before;
    sent_before <= mom_valid && mom_ready && weak_censored;
    sent_earlier <= sent_before;
  end

  logic        quiet;
  logic        counted;
  logic [16:0] next_count;

  assign quiet = rst_n && !reset_before;
  assign counted = sent_earlier && !reset_earlier;
  assign next_count = count_before + 17'd1;

  always_comb begin
    if (!rst_n || (history[0] && reset_before)) begin
      reset_clears: assert (count == 16'd0);
    end
    if (history[0] && quiet) begin
      stays_full: assert (count_before != 16'hFFFF || count == 16'hFFFF);
      never_decreases: assert (count >= count_before);
      steps_by_one: assert (count == count_before || {1'b0, count} == next_count);
    end
    if (history[1] && quiet) begin
      counts_only_transfers: assert (count == count_before || counted);
      counts_every_transfer: assert (!counted || count_before == 16'hFFFF || {1'b0, count} == next_count);
    end
  end

endmodule
