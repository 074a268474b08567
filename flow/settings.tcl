# Lonato-RVR layout settings

# outline
set utilization 0.62
set aspect 1.3
set scan_extra_um2 14.5
# A frozen outline as {width height} of the core in um; empty derives it from the netlist.
set core_size {}
set die_margin_x 10.08
set die_margin_y 11.34

# macros
set macro_halo 20.0
set macro_gap 40.0
set centre_east_gap 170.0
# Each strip runs west to east as a list of {name pattern, master}. A pattern is a regular expression on
# the instance name and may match several macros, which are then placed in name order.
set strip_south {
    {{lane[^a-z0-9]?0[^0-9].*t1} RM_IHPSG13_1P_256x32_c2_bm_bist}
    {{lane[^a-z0-9]?0[^0-9].*t2} RM_IHPSG13_1P_256x32_c2_bm_bist}
    {{lane[^a-z0-9]?0[^0-9].*bank_?a} RM_IHPSG13_1P_256x48_c2_bm_bist}
    {{lane[^a-z0-9]?0[^0-9].*bank_?b} RM_IHPSG13_1P_256x48_c2_bm_bist}
}
set strip_north {
    {{lane[^a-z0-9]?1[^0-9].*t1} RM_IHPSG13_1P_256x32_c2_bm_bist}
    {{lane[^a-z0-9]?1[^0-9].*t2} RM_IHPSG13_1P_256x32_c2_bm_bist}
    {{lane[^a-z0-9]?1[^0-9].*bank_?a} RM_IHPSG13_1P_256x48_c2_bm_bist}
    {{lane[^a-z0-9]?1[^0-9].*bank_?b} RM_IHPSG13_1P_256x48_c2_bm_bist}
}
set strip_centre {
    {{u_regs\..*} RM_IHPSG13_1P_256x16_c2_bm_bist}
    {{u_reorder\..*} RM_IHPSG13_1P_256x48_c2_bm_bist}
}
# The SRAM pins lie on the bottom edge of the cell, so MX turns them to face north.
set orient_south MX
set orient_north R0
set orient_centre MX

# pins by edge, as glob patterns on port names
set pins_west {clk rst_n smp_* test_mode scan_en scan_in*}
set pins_east {mom_* scan_out*}
set pins_north {s_axi_*}
set pin_edge_margin 20.0

# power grid
# Metal5 stripes run between two rows of rails, so the rail vias up to TopMetal1 pass beside them.
set rail_width 0.44
set metal5_width 1.2
set metal5_pitch 75.6
set metal5_offset 20.19
set macro_metal5_width 1.6
set macro_metal5_pitch 20.0
set macro_metal5_offset 18.6
set topmetal1_width 2.2
set topmetal1_pitch 75.6
set topmetal1_offset 13.6

# scan
set core_chains 7
set axi_chain 7

# placement
set place_density 0.68
