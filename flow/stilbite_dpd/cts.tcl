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

# Build the trunk to the strips by hand, as a spine of buffers straight up
# the stack from the root, with a tap buffer for each strip beside its clock
# pin. A binary trunk that rose to the middle of the stack and came back
# down put 430 um of wire and seven buffers ahead of every strip (348 ps at
# the slow corner); the spine puts the shortest path ahead of the farthest
# strip, and the balancing step below delays the nearer strips to it. The
# spine keeps the default rule: with a rule of double width and spacing the
# incremental global route after repair stopped on a broken edge count
# (GRT-0228, usage 65535).
set spine_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set tap_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set row [[core_site] getHeight]

# Give the port a single load, a root buffer beside the pin that takes over
# the port net's loads: the divider's gates and registers, and the trunk.
# Buffers and nets take different names (clk_f_root_buf drives clk_f_root),
# since a Verilog netlist or a SPEF cannot hold an instance and a net of one
# name: the trunk nets lost their parasitics and the netlist its reader.
set port_net [[$block findBTerm clk_f] getNet]
set port_box [[lindex [[$block findBTerm clk_f] getBPins] 0] getBBox]
set root_net [odb::dbNet_create $block clk_f_root]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
}
set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clk_f_root_buf]
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net
$root setLocation [$port_box xMin] [expr {[[$block getCoreArea] yMin] + $row}]
$root setPlacementStatus PLACED

# Pin position and the channel spot beside it, for each strip, south first
set spots {}
foreach strip [instances_of dpd_path] {
    lassign [[$strip findITerm clk_f] getAvgXY] found x y
    set box [$strip getBBox]
    if {$y - [$box yMin] < [$box yMax] - $y} {
        set spot_y [expr {[$box yMin] - 3 * $row}]
    } else {
        set spot_y [expr {[$box yMax] + 2 * $row}]
    }
    lappend spots [list $strip $x $spot_y]
}
set spots [lsort -integer -index 2 $spots]

set ::trunk_buffers 0
proc trunk_buffer {master driver x y} {
    set block [ord::get_db_block]
    incr ::trunk_buffers
    set buffer [odb::dbInst_create $block $master clk_f_trunk_buf_$::trunk_buffers]
    set net [odb::dbNet_create $block clk_f_trunk_$::trunk_buffers]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $driver
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "clock: trunk buffer %d at (%.1f, %.1f)" $::trunk_buffers [um $x] [um $y]]
    return $net
}

# Put a spine buffer in every second channel from the lowest, and tap each
# strip from the spine net that passes its channel
set driver $root_net
foreach spot $spots index [lsearch -all $spots *] {
    lassign $spot strip x y
    if {$index % 2 == 0} {
        set driver [trunk_buffer $spine_master $driver $x $y]
    }
    set tap [trunk_buffer $tap_master $driver [expr {$x + [dbu $::env(CLOCK_TAP_OFFSET_UM)]}] $y]
    set pin [$strip findITerm clk_f]
    $pin disconnect
    $pin connect $tap
}

global_connect
detailed_placement

# Build a tree below each gate, and the pclk tree
set nets {}
foreach net [clock_gate_nets] {
    lappend nets [$net getName]
}
lappend nets [[[$block findBTerm pclk] getNet] getName]
puts "clock: building trees for $nets"

# Size up the divider's gates, whose trees span the die, and keep the tree
# builder from cloning them
set gates [lmap net [clock_gate_nets] {clock_net_driver $net}]
foreach gate $gates {
    $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
    $gate setDoNotTouch 1
}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $::clock_buffers -sink_clustering_enable -clk_nets $nets

# Hold the tree's rules to the LEF's width and spacing below the clock layers.
# The clock nets run on M6 and M7 alone, and below them the rule's double
# spacing only reached the via stacks down to the cells' pins, which stand
# closer than that to the rails and to the gates' own shapes: the router's
# check after the final stage listed 57 such entries on M1 and M2 (1.1),
# which sign-off's routing check, at the LEF's spacing, does not count.
set tech [[ord::get_db] getTech]
set clock_level [[$tech findLayer $::env(MIN_CLOCK_LAYER)] getRoutingLevel]
foreach rule [$block getNonDefaultRules] {
    foreach layer [$tech getLayers] {
        set level [$layer getRoutingLevel]
        if {$level == 0 || $level >= $clock_level} continue
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} continue
        $layer_rule setWidth [$layer getWidth]
        $layer_rule setSpacing [$layer getSpacing]
    }
    puts "clock: [$rule getName] holds the LEF's spacing below $::env(MIN_CLOCK_LAYER)"
}

# Name each gate that the tree builder copied beside far registers after its
# original, u_icg_copy1 and on, which the constraints' generated clocks match
foreach gate $gates {
    set original [$gate getName]
    set copies 0
    foreach inst [$block getInsts] {
        if {![string match clone*$original [$inst getName]]} continue
        incr copies
        $inst rename ${original}_copy$copies
        puts "clock: [$inst getName] copies $original"
    }
}

# Hang each memory on a buffer of its own beside its clock pin, a copy of
# the buffer one level above the nearest leaf, on that buffer's input net.
# A copy of the leaf buffer itself, beside the leaf, clocked the capture
# memories 104 ps after the registers that write them (57 ps of it on the
# wire to the memory), and with the memories' 50 ps hold time that took
# 4,186 hold buffers. One level up, the memory is clocked about a leaf
# buffer's delay earlier. Hung on the leaf nets themselves, the Gram stores
# slowed the clock edges of five leaves to 134 ps against 60.
set memories [dict create]
foreach {pin net} $memory_clocks {
    dict lappend memories [[$pin getInst] getName] $pin $net
}
set memory_buffers 0
dict for {name entries} $memories {
    lassign $entries pin net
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

    # A memory whose clock drives no register goes back on its own net, and
    # one whose nearest leaf hangs on a gate goes on that leaf
    set target $net
    if {$best ne ""} {
        set target $best
        set copied [clock_net_driver $best]
        set leaf_input [$copied findITerm A]
        if {$leaf_input ne "NULL"} {
            set parent [clock_net_driver [$leaf_input getNet]]
            if {$parent ne "NULL" && [string match BUF* [[$parent getMaster] getName]]} {
                set copied $parent
            }
            incr memory_buffers
            set buffer [odb::dbInst_create $block [$copied getMaster] clock_memory_buf_$memory_buffers]
            set target [odb::dbNet_create $block clock_memory_$memory_buffers]
            $target setSigType CLOCK
            [$buffer findITerm A] connect [[$copied findITerm A] getNet]
            [$buffer findITerm Y] connect $target
            $buffer setLocation [$box xMin] [$box yMin]
            $buffer setPlacementStatus PLACED
        }
    }
    foreach {memory_pin memory_net} $entries {
        $memory_pin connect $target
    }
    puts [format "clock: %s on %s, below %s, %.1f um from its driver" $name [$target getName] \
        [expr {$best eq "" ? "its own net" : [$best getName]}] [um $best_distance]]
}
puts "clock: $memory_buffers memory clock buffers"
foreach gate $gates {
    $gate setDoNotTouch 0
}

# Move each load of the root net that stands far from it, such as a gate that
# the tree builder cloned beside its sinks or a sync register by its strip,
# onto the trunk net whose buffer is nearest
set trunk_nets {}
foreach inst [$block getInsts] {
    if {[string match clk_f_trunk_buf_* [$inst getName]]} {
        lappend trunk_nets [[$inst findITerm Y] getNet]
    }
}
lassign [$root getLocation] root_x root_y
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clk_f_trunk_buf_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    if {abs($x - $root_x) + abs($y - $root_y) < [dbu $::env(CLOCK_ROOT_REACH_UM)]} continue
    set best ""
    foreach net $trunk_nets {
        lassign [[clock_net_driver $net] getLocation] tx ty
        set distance [expr {abs($x - $tx) + abs($y - $ty)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $iterm disconnect
    $iterm connect $best
    puts [format "clock: %s moved to %s, %.1f um from its driver" [$inst getName] [$best getName] [um $best_distance]]
}
global_connect

read_constraints_with_tree

# Estimate the clock wires on M7, since the top's clock nets are routed on
# M6 and M7 alone: with the partition's M5 estimate the spine read 60 ps a
# stage, more than half of it wire
set_wire_rc -clock -layer M7
detailed_placement
estimate_parasitics -placement
report_clock_latencies $::reports/cts_tree_latency.txt {slow fast}

# Balance the strips, whose registers sit the strip's own insertion delay
# (its mean register latency over both corners, from its own run) behind
# their clock pins, against the top's gated branches and divider
# registers: each group is delayed to the latest one's mean. Each strip is
# counted a little later than it is, so that its registers end that much
# ahead of the top's: the band inputs from the top's pins, with no input
# delay at hold, missed hold by up to 30 ps at the strips that balancing left
# late, and have no rows beside them for hold buffers.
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
set groups {}
foreach net [clock_gate_nets] {
    set gate [string map {\\ ""} [[clock_net_driver $net] getName]]
    lappend groups $gate [register_clock_pins $net] [get_pins $gate/CLK] 0.0
}
foreach net [concat [list $root_net] $trunk_nets] {
    set registers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
            lappend registers [get_pins [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]]
        }
    }
    if {[llength $registers]} {
        # Put the registers behind a buffer of their own first. Hung on the
        # spine, the delay that balancing added ahead of them took their
        # load off the spine, and every strip got 51 ps earlier than measured.
        delay_clock_pins $registers 1
        lappend groups "registers on [$net getName]" $registers $registers 0.0
    }
}
foreach strip [instances_of dpd_path] {
    set pin [get_pins [$strip getName]/clk_f]
    lappend groups [$strip getName] $pin $pin [expr {$inside + $::env(STRIP_CLOCK_LEAD_PS)}]
}
# Balance to the latest strip. Branches of the top that are later still,
# such as a gate that the tree builder cloned by far sinks, are left as they
# are, since delaying everything else to them would break the insertion limit.
set target 0.0
foreach {name measured delayed offset} $groups {
    set mean [expr {[mean_latency $measured] + $offset}]
    dict set means $name $mean
    if {[string match u_path* $name]} {
        set target [expr {max($target, $mean)}]
    }
}
set kept {}
foreach {name measured delayed offset} $groups {
    if {[dict get $means $name] > $target} {
        puts [format "clock: %s left at %.1f ps, %.1f ps after the latest strip" $name [dict get $means $name] [expr {[dict get $means $name] - $target}]]
        continue
    }
    lappend kept $name $measured $delayed $offset
}
puts [format "clock: balancing, %.1f ps inside each strip" $inside]
balance_clock_groups $kept 12.0
report_clock_latencies $::reports/cts_latency.txt {slow fast}

# Repair setup here and hold in a stage of its own: with both corners loaded,
# the divided clocks get the slow corner's latency up to their gates at the
# fast corner too, and hold repair chased misses of up to -316 ps that the fast
# corner alone does not have (7,132 buffers when it stopped at its limit)
puts "clock: repair setup"
repair_timing -setup -repair_tns 100
detailed_placement

# Hang each register that the tree builder left on a branch net, one that
# drives tree buffers, more than 20 um from the net's driver, on the nearest
# buffer below that net that clocks registers. The wire out to such a
# register ends in a cluster of buffer inputs: u_acknowledge/ack_data[28],
# 42 um from its BUFx12 beside eight BUFx8 inputs, read 62.7 ps of clock slew
# at the typical corner on this stage's estimate against 60 in sign-off, and
# 60.6 with a BUFx16f. Behind a leaf it gets that leaf's edge, as the
# registers around it do.
set branch_reach [dbu 20.0]
set rehung_registers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [clock_net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set below {}
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[string match BUF* [$master getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            foreach load [$output getITerms] {
                set load_master [[$load getInst] getMaster]
                if {[$load isInputSignal] && [$load_master isSequential] && ![$load_master isBlock]
                    && ![string match ICG* [$load_master getName]]} {
                    lappend below $inst
                    break
                }
            }
        } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
            lappend registers $iterm
        }
    }
    if {[llength $below] == 0} continue
    lassign [$driver getLocation] driver_x driver_y
    foreach iterm $registers {
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $branch_reach} continue
        set best ""
        foreach buffer $below {
            lassign [$buffer getLocation] bx by
            set distance [expr {abs($x - $bx) + abs($y - $by)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $buffer
                set best_distance $distance
            }
        }
        $iterm disconnect
        $iterm connect [[$best findITerm Y] getNet]
        incr rehung_registers
        puts [format "clock: %s moved from %s to %s, %.1f um from its driver" [[$iterm getInst] getName] \
            [$net getName] [[[$best findITerm Y] getNet] getName] [um $best_distance]]
    }
}
puts "clock: $rehung_registers registers on branch nets far from their driver moved below a leaf"

# Move the tree's buffers and gates out from under the M6 and M7 supply pairs.
# The nets between them route on M6 and M7 alone, and from a pin under a
# pair every way out is a gcell edge with no capacity left (M7 columns of 0
# or 0.8 tracks, M6 rows of 0): 171 of 422 such cells, and 32.6 of the
# global route's overflow in the south region at every stage (1.1).
# Each cell moves to the nearest legal site clear of the pairs by 0.3 um,
# with every other cell held.
set strap_margin [dbu 0.3]
set keepouts {}
foreach {layer_name across} {M6 y M7 x} {
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer_name} continue
                if {$across eq "y"} {
                    lappend keepouts [list [$sbox xMin] [expr {[$sbox yMin] - $strap_margin}] [$sbox xMax] [expr {[$sbox yMax] + $strap_margin}]]
                } else {
                    lappend keepouts [list [expr {[$sbox xMin] - $strap_margin}] [$sbox yMin] [expr {[$sbox xMax] + $strap_margin}] [$sbox yMax]]
                }
            }
        }
    }
}

proc pin_under_keepout {inst keepouts} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach keepout $keepouts {
            lassign $keepout x_min y_min x_max y_max
            if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
                return 1
            }
        }
    }
    return 0
}

# Cells on clock nets that drive buffers, inverters and gates alone
set tree_cells [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set cells {}
    set trunk 1
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ([$master isBlock] || ![regexp {^(BUF|INV|CKINV|ICG)} [$master getName]])} {
            set trunk 0
        }
        if {![$master isBlock]} {
            lappend cells [$iterm getInst]
        }
    }
    if {!$trunk} continue
    foreach inst $cells {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set tree_cells [$inst getName] $inst
        }
    }
}
set under [lmap inst [dict values $tree_cells] {expr {[pin_under_keepout $inst $keepouts] ? $inst : [continue]}}]

set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $under} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
set die [$block getDieArea]
set blockages {}
foreach keepout $keepouts {
    lassign $keepout x_min y_min x_max y_max
    lappend blockages [odb::dbBlockage_create $block [expr {max($x_min, [$die xMin])}] [expr {max($y_min, [$die yMin])}] \
        [expr {min($x_max, [$die xMax])}] [expr {min($y_max, [$die yMax])}]]
}
detailed_placement
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}
foreach inst $held {
    $inst setPlacementStatus PLACED
}
set left [llength [lmap inst $under {expr {[pin_under_keepout $inst $keepouts] ? $inst : [continue]}}]]
puts "clock: [llength $under] of [dict size $tree_cells] tree cells moved out from under the M6 and M7 pairs, $left left"
if {$left > 0} {
    utl::error FLW 920 "$left clock tree cells still have a pin under a supply pair"
}
check_placement
check_macros
connect_supplies

estimate_parasitics -placement
report_clock_latencies $::reports/cts_latency.txt {slow fast}
report_stage cts
save_stage
