# stilbite_dpd global route

source $::env(FLOW_DIR)/stilbite_dpd/setup.tcl
source $::env(FLOW_DIR)/common/route.tcl
load_stage 1

puts "route: global route"
route_globally $::env(ROUTE_ADJUSTMENT)
puts "route: repair setup on global-route parasitics"
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -repair_tns 100
detailed_placement
global_route -end_incremental -congestion_report_file $::reports/congestion_incremental.rpt
connect_supplies
estimate_parasitics -global_routing
check_placement
check_macros

# Fill the rows before detailed routing, which then routes around the decap cells
report_stage grt
fill_rows
check_placement
save_stage
