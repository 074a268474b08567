# Lonato-RVR compact derivative: its own figures, read over flow/settings.tcl by every stage of its layout

# the sign-off configuration whose rows of signoff/pending this layout reads
set signoff_name lonato_rvr_compact

# Outline, fixed by the die-area goal of 4,900,000 um2: 5,212 sites by 508 rows (2501.76 x 1920.24 um, aspect
# 1.303) inside the released die-to-core margins gives a die of 2521.92 x 1942.92 um, 4,899,889 um2. The
# starting utilization that this gives by the specification's definition (revision 3's cells with every
# flip-flop counted as a scan flip-flop, and the macros, over the core) is the floorplan check's target.
set core_grid {5212 508}
set utilization 0.689

# pins: the released layout's plan, so that the chip sees the same pins on the same edges in the same order
set pin_plan flow/pin_plan.txt

# macros
# The gaps between the SRAMs of a lane strip lead only to the die's edge, so their 40 um of halo held no row and
# no route; 8 um keeps the macros' own boundaries apart and gives the rows back. The centre strip's gaps are the
# vertical channels across it: at 8 um they overflowed (attempt 1), and at the released 40 um they were still the
# places that overflowed once the pins followed the released plan (attempt 3), so they are 60 um wide.
set macro_gap 8.0
set centre_macro_gap 60.0
set centre_east_gap 80.0

# Placement. The scan netlist with its padding fills about 70% of the rows at global placement, above the released
# density of 0.68, so the placer aims at 0.75. Global placement swells cells where its route estimate passes 0.85
# of the adjusted capacity, where the released layout uses 0.9: with 0.9 the final global route kept one track of
# overflow in the north band (attempt 4), and with 0.85 none, with the tightest area at 97% in both (attempt 5).
# A density of 0.72 at 0.9 also ended with none, but with 37 ps less setup slack at global route and more overflow
# in its first routes. The margins of the stages are the released ones.
set place_density 0.75
set routability_target 0.85

# Hold margin of every repair (ns). Sign-off read the derivative's slow-corner hold 0.1005 ns below the clock-tree
# stage's (attempt 5), just over the released 0.1 ns that the margin schedule allows, so its repairs keep 0.11 ns.
set hold_margin 0.11
