# Outline, rows and tracks

source flow/common.tcl

read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach lef $kit(macro_lefs) {
    read_lef $lef
}
read_libraries
read_verilog $flow_dir/synth/lonato_rvr.v
link_design lonato_rvr
read_constraints

# cell area as scan will leave it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_um2 0.0
set macro_um2 0.0
set registers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_um2 [expr {$macro_um2 + $area}]
        continue
    }
    set cell_um2 [expr {$cell_um2 + $area}]
    if {[dict exists $kit(scan_twins) [$master getName]]} {
        incr registers
    }
}
set scan_um2 [expr {$cell_um2 + $registers * $scan_extra_um2}]
set core_um2 [expr {($scan_um2 + $macro_um2) / $utilization}]

puts "floorplan: cells            [format %10.0f $cell_um2] um2"
puts "floorplan: registers        [format %10d $registers] x $scan_extra_um2 um2 for scan"
puts "floorplan: cells with scan  [format %10.0f $scan_um2] um2"
puts "floorplan: macros           [format %10.0f $macro_um2] um2"
puts "floorplan: core at [expr {round($utilization * 100)}]%     [format %10.0f $core_um2] um2"

if {[llength $core_size] == 2} {
    lassign $core_size core_width core_height
    puts "floorplan: frozen outline {$core_size}"
} else {
    set core_width [expr {sqrt($core_um2 * $aspect)}]
    set core_height [expr {$core_um2 / $core_width}]
}

# snap to whole sites and rows
set site NULL
foreach lib [[ord::get_db] getLibs] {
    if {$site eq "NULL"} {
        set site [$lib findSite $kit(site)]
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
if {[llength $core_grid] == 2} {
    # whole sites and rows, counted in database units so that no rounding adds a site or a row
    lassign $core_grid core_sites core_rows
    set core_width [expr {double($core_sites * [$site getWidth]) / $dbu}]
    set core_height [expr {double($core_rows * [$site getHeight]) / $dbu}]
    puts "floorplan: core of $core_sites sites by $core_rows rows"
} else {
    set core_width [expr {ceil($core_width / $site_width) * $site_width}]
    set core_height [expr {ceil($core_height / $row_height) * $row_height}]
}
puts "floorplan: core [format %.2f $core_width] x [format %.2f $core_height] um,\
    aspect [format %.3f [expr {$core_width / $core_height}]],\
    [format %.0f [expr {$core_width * $core_height}]] um2,\
    utilization [format %.1f [expr {100 * ($scan_um2 + $macro_um2) / ($core_width * $core_height)}]]% with scan"

set die_width [expr {$core_width + 2 * $die_margin_x}]
set die_height [expr {$core_height + 2 * $die_margin_y}]
initialize_floorplan -site $kit(site) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $die_margin_x $die_margin_y [expr {$die_margin_x + $core_width}] [expr {$die_margin_y + $core_height}]]

source $kit(tracks)
set_routing_layers -signal $kit(signal_layers) -clock $kit(clock_layers)

save_stage 1_floorplan
