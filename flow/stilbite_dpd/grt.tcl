# stilbite_dpd global route

source $::env(FLOW_DIR)/stilbite_dpd/setup.tcl
source $::env(FLOW_DIR)/common/route.tcl
load_stage 1

# Route with the CUGR engine. FastRoute assigned the crossings over the
# strips to M3, which the strips block, and after five rounds still overflowed
# M3 by 87,358 with M7 1.6% used; CUGR's first route left 3,355. The rest is
# left to detailed routing, so the stage goes on with some overflow.
puts "route: global route"
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
global_route -use_cugr -allow_congestion -congestion_report_file $::reports/congestion.rpt -verbose

# No repair here: the incremental route after it stopped on the overflow that
# CUGR leaves (GRT-0232)
estimate_parasitics -global_routing
check_placement
check_macros

# Fill the rows before detailed routing, which then routes around the decap cells
report_stage grt
fill_rows
check_placement
save_stage
