# stilbite_dpd global route and setup repair

source $::env(FLOW_DIR)/stilbite_dpd/setup.tcl
source $::env(FLOW_DIR)/common/route.tcl
load_stage 1

# Route with the CUGR engine. FastRoute assigned the crossings over the
# strips to M3, which the strips block, and after five rounds still overflowed
# M3 by 87,358 with M7 1.6% used; CUGR's first route left 3,355. The rest is
# left to detailed routing, so the stage goes on with some overflow.
puts "route: global route"
route_alone
estimate_parasitics -global_routing
report_stage grt_before_repair

# Repair slew, capacitance and setup on placement parasitics, with the
# global route above kept for its report. A repair on global-route parasitics
# reroutes each net that it touches, and with CUGR's guides, which miss a pin
# on some nets (GRT-0304), that stopped on a broken edge count (GRT-0228,
# usage 65535), on a tree built from routes that miss a pin (RSZ-0074), or
# crashed (SIGSEGV in Resizer::stitchTrees from UnbufferMove), at commits
# 2ef76e5 to 59247bd. The long nets across the strips have their repeaters
# from the place stage, and the routed database gets its repair from its own
# extraction in the eco stage.
puts "route: repair on placement parasitics"
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100 -skip_buffer_removal
detailed_placement
check_placement
check_macros
connect_supplies

report_stage grt
save_stage
