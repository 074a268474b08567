# Lonato-RVR layout settings

# outline
set utilization 0.62
set aspect 1.3
set scan_extra_um2 14.5
# A frozen outline as {width height} of the core in um; empty derives it from the netlist.
set core_size {2634.70 2029.80}
# A core of exactly {sites rows}, in place of core_size; empty uses core_size.
set core_grid {}
set die_margin_x 10.08
set die_margin_y 11.34

# macros
set macro_halo 20.0
# gaps between the SRAMs of the lane strips and of the centre strip; the centre strip's gaps are channels for the
# wires that cross it
set macro_gap 40.0
set centre_macro_gap 40.0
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
# A pin plan to follow (scripts/pin_plan.py), in place of placing the pins anew; empty places them anew.
set pin_plan {}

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

# spare cells
# Groups of spare cells sit on a staggered grid: rows at most 170 um apart that pass along each SRAM strip's
# edges, and groups 300 um apart along each row. That keeps every site within about 155 um of a group on open
# rows, and the grid is filled in wherever a site lies beyond 188 um, against the 200 um that a metal-only fix
# may reach.
set spare_reach 200.0
set spare_pitch 300.0
set spare_row_spacing 170.0

# the sign-off configuration whose rows of signoff/pending this layout reads
set signoff_name lonato_rvr

# scan
set core_chains 7
set axi_chain 7

# placement
set place_density 0.68
# The five-pin cells with the most pins to a site (a22oi_1, nand4_1 and nor4_1, 0.83 pins a site) were most of
# the cells under the global route's tightest gcells, in the multiplexers of the lanes. One free site on their
# right leaves room to reach their pins (0.6% more area).
set pad_masters {sg13g2_a22oi_1 sg13g2_nand4_1 sg13g2_nor4_1}
set pad_sites 1
# Global placement swells cells where its route estimate passes this share of the adjusted capacity. The global
# router counts the gcells above 100% of what detailed routing fills with ease; 0.9 leaves that much room.
set routability_target 0.9

# clock tree
set clock_root_buffer sg13g2_buf_16
set clock_max_skew 0.15
# SRAM clock pins are fed this much ahead of the mean register, from a tap buffer at each macro's pin.
set macro_clock_advance 0.5
set macro_tap_buffer sg13g2_buf_8
set clock_balance_buffer sg13g2_buf_2
set clock_balance_tolerance 0.05

# Setup margin that each stage keeps for the stages after it, and the hold margin of every repair (ns). Sign-off
# read the routed blocks of 6867ddd to 07bbc05 up to 0.25 ns below the clock-tree stage, 0.30 below the global
# routes and 61 ps below the global routes' hold, and the margins cover that. Most of the setup difference is
# sign-off's slow-corner capacitance, 1.12 times the nominal extraction that the estimates are fitted to.
set setup_margin_place 0.2
set setup_margin_cts 0.4
set setup_margin_global_route 0.35
set hold_margin 0.1

# global routing
# Capacity kept back on each layer. Metal2 and Metal3 also carry the way into cell pins, so the router gets fewer
# of their tracks. West of the centre strip a few gcells stay above these shares (13 tracks in all, with free
# tracks left); at 0.65 and 0.5 there were 105.
set route_adjustments {Metal2 0.4 Metal3 0.3 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# detailed routing
set antenna_rounds 3
