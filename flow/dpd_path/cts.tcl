# dpd_path clock tree

source $::env(FLOW_DIR)/dpd_path/setup.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/common/route.tcl
load_stage
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Build a tree below each divider gate only. The tree builder's own latency
# balancing treats the gates as macros and put 300 ps of delay ahead of the
# divided branches, so the branches are balanced here instead.
set gated [lmap net [clock_gate_nets] {$net getName}]
puts "clock: building trees for $gated"
build_clock_tree -clk_nets $gated
detailed_placement
estimate_parasitics -placement
report_clock_latencies $::reports/cts_tree_latency.txt {slow fast}

# Delay the gates of the early branches, and the divider's registers on the
# port's net, to the latest branch's mean
puts "clock: balancing the divider's branches"
balance_clock_groups [divider_groups clk_f]
report_clock_latencies $::reports/cts_latency.txt {slow fast}

# Repair setup, then hold with a margin for the top's view and routing
puts "clock: repair timing"
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -allow_setup_violations
detailed_placement
check_placement
connect_supplies

estimate_parasitics -placement
report_clock_latencies $::reports/cts_latency.txt {slow fast}
report_stage cts
save_stage
