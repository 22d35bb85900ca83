# dpd_path floorplan

source $::env(FLOW_DIR)/dpd_path/setup.tcl

# Read the netlist
read_layouts
read_timing_libraries
read_verilog $::env(STAGE_INPUT)
link_design $::env(DESIGN)
restrict_cells
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Remove synthesis buffers, which repair rebuilds from placement
remove_buffers

# Swap in scan flops before any placement so that every stage sees their area and setup
replace_scan_flops scan_en

# Size the strip from the cell area of the scan netlist
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set die_height [expr {$::env(DIE_ROWS) * $::row_um}]
set core_bottom [expr {$::env(CORE_MARGIN_ROWS) * $::row_um}]
set core_top [expr {$die_height - $core_bottom}]
set core_left $::env(CORE_MARGIN_X_UM)
set core_sites [expr {int(ceil($cell_area / ($::env(CORE_UTILIZATION) / 100.0) / ($core_top - $core_bottom) / $::site_um))}]
set core_right [expr {$core_left + $core_sites * $::site_um}]
set die_width [expr {$core_right + $core_left}]
puts [format "floorplan: cell area %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um" \
    $cell_area $die_width $die_height [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $::platform/openRoad/make_tracks.tcl

# Insert taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

report_stage floorplan
save_stage
