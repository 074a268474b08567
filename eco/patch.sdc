# ECO cells: the core clock, and the block's input and output budgets for the counter's transfer inputs
create_clock -name clk -period 6.4516 [get_ports clk]
set_input_delay -clock clk 2.6 [get_ports {mom_valid mom_ready weak_censored}]
