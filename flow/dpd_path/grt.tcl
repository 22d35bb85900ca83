# dpd_path global route

source $::env(FLOW_DIR)/dpd_path/setup.tcl
source $::env(FLOW_DIR)/common/route.tcl
load_stage 1

puts "route: global route"
route_globally $::env(ROUTE_ADJUSTMENT)
puts "route: repair timing on global-route parasitics"
repair_after_global_route
check_placement

# Fill the rows before detailed routing, which then routes around the decap cells
report_stage grt
fill_rows
check_placement
save_stage
