# stilbite_dpd clock tree

source $::env(FLOW_DIR)/stilbite_dpd/setup.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/common/route.tcl
load_stage
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Take the memories' clock pins off their nets while the trees are built.
# The tree builder puts memories and partitions on one macro tree, which
# clocks memories well before the registers that talk to them, so each memory
# joins the register tree of its clock afterwards.
set memory_clocks {}
foreach inst [$block getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} continue
    foreach name {clk rclk wclk} {
        set pin [$inst findITerm $name]
        if {$pin eq "NULL"} continue
        lappend memory_clocks $pin [$pin getNet]
        $pin disconnect
    }
}
if {[llength $memory_clocks] != 2 * (16 + 2 * 6)} {
    utl::error FLW 940 "expected 28 memory clock pins, found [expr {[llength $memory_clocks] / 2}]"
}
puts "clock: [expr {[llength $memory_clocks] / 2}] memory clock pins held back"

# Give the strips' clock pins a net of their own behind one root buffer, so
# that the trunk to the eight strips is a tree of its own. The divider's gates
# and registers stay on the port's net, near the clk_f pin.
set port_net [[$block findBTerm clk_f] getNet]
set strips [instances_of dpd_path]
set trunk [odb::dbNet_create $block clk_f_strips]
$trunk setSigType CLOCK
foreach strip $strips {
    set pin [$strip findITerm clk_f]
    $pin disconnect
    $pin connect $trunk
}
set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clk_f_strips_root]
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $trunk
set port_box [[lindex [[$block findBTerm clk_f] getBPins] 0] getBBox]
$root setLocation [$port_box xMin] [expr {[[$block getCoreArea] yMin] + 2000}]
$root setPlacementStatus PLACED
global_connect
detailed_placement

# Build the trunk, a tree below each gate, and the pclk tree
set nets [list clk_f_strips]
foreach net [clock_gate_nets] {
    lappend nets [$net getName]
}
lappend nets [[[$block findBTerm pclk] getNet] getName]
puts "clock: building trees for $nets"
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $::clock_buffers -sink_clustering_enable -clk_nets $nets

# Hang each memory on the leaf net of its clock whose driver is nearest
foreach {pin net} $memory_clocks {
    set inst [$pin getInst]
    set box [$pin getBBox]
    set best ""
    set best_distance 0
    foreach leaf [clock_leaf_nets $net] {
        lassign [[clock_net_driver $leaf] getLocation] x y
        set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        # A memory whose clock drives no register goes back on its own net
        set best $net
    }
    $pin connect $best
    puts [format "clock: %s/%s on %s, %.1f um from its driver" [$inst getName] [[$pin getMTerm] getName] [$best getName] [um $best_distance]]
}
read_constraints_with_tree
repair_clock_nets
detailed_placement
estimate_parasitics -placement
report_clock_latencies $::reports/cts_tree_latency.txt {slow fast}

# Balance the strips, whose registers sit the strip's own insertion delay
# (its mean register latency over both corners, from its own run) behind
# their clock pins, against the top's gated branches and divider
# registers: each group is delayed to the latest one's mean
set sums {slow 0.0 fast 0.0}
set counts {slow 0 fast 0}
set source [open $::env(PARTITION_LATENCY_FILE)]
foreach line [lrange [split [read $source] "\n"] 1 end] {
    if {[llength $line] != 7} continue
    lassign $line corner clock registers least mean
    if {![dict exists $sums $corner]} continue
    dict set sums $corner [expr {[dict get $sums $corner] + $registers * $mean}]
    dict incr counts $corner $registers
}
close $source
set inside [expr {([dict get $sums slow] / [dict get $counts slow] + [dict get $sums fast] / [dict get $counts fast]) / 2}]
set groups [divider_groups clk_f]
foreach strip $strips {
    set pin [get_pins [$strip getName]/clk_f]
    lappend groups [$strip getName] $pin $pin $inside
}
puts [format "clock: balancing, %.1f ps inside each strip" $inside]
balance_clock_groups $groups
report_clock_latencies $::reports/cts_latency.txt {slow fast}

puts "clock: repair timing"
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -allow_setup_violations
detailed_placement
check_placement
check_macros
connect_supplies

estimate_parasitics -placement
report_clock_latencies $::reports/cts_latency.txt {slow fast}
report_stage cts
save_stage
