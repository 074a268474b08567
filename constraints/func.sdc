# Lonato-RVR functional mode

# clocks
create_clock -name clk -period 6.4516 [get_ports clk]
create_clock -name clk_axi -period 12.9032 [get_ports s_axi_aclk]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The chip may leave up to 150 ps of skew between the clk and s_axi_aclk pins, in either direction, so every
# crossing between the two clocks carries it on top of the ordinary uncertainty.
set_clock_uncertainty -setup 0.35 -from [get_clocks clk] -to [get_clocks clk_axi]
set_clock_uncertainty -setup 0.35 -from [get_clocks clk_axi] -to [get_clocks clk]
set_clock_uncertainty -hold 0.20 -from [get_clocks clk] -to [get_clocks clk_axi]
set_clock_uncertainty -hold 0.20 -from [get_clocks clk_axi] -to [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test pins
if {![info exists ::test_pins_free] || !$::test_pins_free} {
    # Scan enable and test mode are tied low by the chip in functional operation.
    set_case_analysis 0 [get_ports {test_mode scan_en}]
}

# environment
set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk s_axi_aclk}]

set_max_transition 1.2 [current_design]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival clk_axi]

# samples, west edge
set sample_inputs [get_ports {smp_valid smp_last smp_data[*] smp_tag[*]}]
set_input_delay {*}$core_clock -max 2.9 $sample_inputs
set_input_delay {*}$core_clock -min 0.0 $sample_inputs
set_output_delay {*}$core_clock -max 2.9 [get_ports smp_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports smp_ready]

# moments, east edge
set_input_delay {*}$core_clock -max 2.6 [get_ports mom_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports mom_ready]
set moment_outputs [get_ports {mom_valid mom_data[*]}]
set_output_delay {*}$core_clock -max 2.6 $moment_outputs
set_output_delay {*}$core_clock -min 0.0 $moment_outputs

# register interface, north edge
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_araddr[*] s_axi_awvalid s_axi_wvalid s_axi_bready
    s_axi_arvalid s_axi_rready s_axi_wdata[*] s_axi_wstrb[*]}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_arready s_axi_rvalid
    s_axi_bresp[*] s_axi_rresp[*] s_axi_rdata[*]}]
set_input_delay {*}$axi_clock -max 6.4 $axi_inputs
set_input_delay {*}$axi_clock -min 0.0 $axi_inputs
set_output_delay {*}$axi_clock -max 6.4 $axi_outputs
set_output_delay {*}$axi_clock -min 0.0 $axi_outputs

# resets
# rst_n and s_axi_aresetn are asserted asynchronously and released through rvr_reset_sync, so their
# paths have no clock relation. Each is bounded to half its domain's period to keep the wire short, and has
# no removal check.
set_max_delay 3.2 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 6.4 -ignore_clock_latency -from [get_ports s_axi_aresetn]
set_false_path -hold -from [get_ports s_axi_aresetn]

# scan chains
# The chains shift only in the shift mode, so here each end gets half the period of its own clock.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 3.2258 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 3.2258 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$axi_clock -max 6.4516 [get_ports {scan_in[7]}]
set_input_delay {*}$axi_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi_clock -max 6.4516 [get_ports {scan_out[7]}]
set_output_delay {*}$axi_clock -min 0.0 [get_ports {scan_out[7]}]

# test pins, when layout leaves them free
if {[info exists ::test_pins_free] && $::test_pins_free} {
    set_input_delay {*}$core_clock -max 2.0 [get_ports {test_mode scan_en}]
    set_input_delay {*}$core_clock -min 0.0 [get_ports {test_mode scan_en}]
}
