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

# Repair slew, capacitance and setup on the routed wires. The incremental
# route after a repair stops on CUGR's overflow (GRT-0232), and a second
# route in the same session counts the first one's wires again, so the next
# stages route afresh in sessions of their own.
puts "route: repair on global-route parasitics"
repair_design

# Keep the buffers. Removing one crashed the repair (SIGSEGV in
# Resizer::stitchTrees from UnbufferMove) on a net whose guides missed a pin
# after repair_design (GRT-0304 on ref_select[0]).
repair_timing -setup -repair_tns 100 -skip_buffer_removal
detailed_placement
check_placement
check_macros
connect_supplies

report_stage grt
save_stage
