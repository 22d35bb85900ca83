# Clock trees and their reports

# Clock buffers of the first flavour, as the flops
set ::clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Read the constraints again once the tree stands, so that port budgets
# count from each clock's mean arrival at its registers
proc read_constraints_with_tree {} {
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
}

# Build the tree; read_constraints has set the clock wires to M5's resistance
proc build_clock_tree {args} {
    clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $::clock_buffers \
        -sink_clustering_enable {*}$args
    read_constraints_with_tree
    repair_clock_nets
}

# Latency of every register clock pin, {clock {pin seconds}}, at one corner,
# the mean of early and late as sign-off's port budgets count it
proc register_latencies {corner} {
    set found {}
    foreach pin [sta::all_registers -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        foreach clock [all_clocks] {
            set name [get_name $clock]
            set times {}
            foreach side {min max} {
                set paths [$vertex path_iterator rise $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> path_corner path_clock]} continue
                    if {$path_corner ne $corner || $path_clock ne $name} continue
                    lappend times [$path arrival]
                }
                $paths finish
            }
            if {[llength $times]} {
                set early [tcl::mathfunc::min {*}$times]
                set late [tcl::mathfunc::max {*}$times]
                dict set found $name [get_full_name $pin] [expr {($early + $late) / 2 - [$clock time rise]}]
            }
        }
    }
    return $found
}

# Write each clock's register count, least, mean and greatest latency at each corner
proc report_clock_latencies {file corners} {
    sta::worst_slack_cmd max
    set out [open $file w]
    puts $out [format "%-8s %-7s %-9s %-8s %-8s %-8s %s" corner clock registers least_ps mean_ps most_ps spread_ps]
    foreach corner $corners {
        dict for {clock pins} [register_latencies $corner] {
            set values [dict values $pins]
            set least [tcl::mathfunc::min {*}$values]
            set most [tcl::mathfunc::max {*}$values]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            set line [format "%-8s %-7s %-9d %-8.1f %-8.1f %-8.1f %.1f" $corner $clock [llength $values] \
                [sta::time_sta_ui $least] [sta::time_sta_ui $mean] [sta::time_sta_ui $most] [sta::time_sta_ui [expr {$most - $least}]]]
            puts $out $line
            puts "clock: $line"
        }
    }
    close $out
}

# The instance that drives a net
proc clock_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Nets below the given clock net, through buffers and inverters, that drive registers
proc clock_leaf_nets {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            } elseif {[$inst isCore] || [[$inst getMaster] isCore]} {
                incr registers
            }
        }
        if {$registers > 0} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Latency of a register clock pin at a corner, the mean of early and late, ps
proc pin_latency {pin {corner slow}} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> path_corner clock]} continue
            if {$path_corner ne $corner} continue
            lappend times [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
        }
        $paths finish
    }
    if {![llength $times]} {
        return ""
    }
    return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
}

# Clock pins of the registers and macros that a net reaches through buffers and inverters, clock gates left out
proc register_clock_pins {root} {
    set pins {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                # The tree builder's dummy loads drive nothing
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            } elseif {[string match ICG* [[$inst getMaster] getName]]} {
                continue
            } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
                lappend pins [get_pins [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $pins
}

# Mean latency of the register clock pins in a list, over the slow and fast
# corners. Delay buffers gain less from slow to fast than a deep tree does, so
# the branches are balanced midway and each corner keeps half the difference.
proc mean_latency {pins} {
    sta::worst_slack_cmd max
    set values {}
    foreach pin $pins {
        set slow [pin_latency $pin slow]
        set fast [pin_latency $pin fast]
        if {$slow ne "" && $fast ne ""} {
            lappend values [expr {($slow + $fast) / 2}]
        }
    }
    if {![llength $values]} {
        utl::error FLW 120 "no clocked register among [llength $pins] pins"
    }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Put a chain of delay buffers ahead of the given clock pins, each beside the
# first pin's shape. The buffers are made in the database, since insert_buffer lost
# track of a net's loads after the first buffer on it.
set ::delay_chains 0
proc delay_clock_pins {pins count} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::delay_buffer]
    set iterms [lmap pin $pins {sta::sta_to_db_pin $pin}]
    lassign [[lindex $iterms 0] getAvgXY] found x y
    if {!$found} {
        lassign [[[lindex $iterms 0] getInst] getLocation] x y
    }
    for {set step 0} {$step < $count} {incr step} {
        incr ::delay_chains
        set net [[lindex $iterms 0] getNet]
        set buffer [odb::dbInst_create $block $master clock_delay_$::delay_chains]
        set delayed [odb::dbNet_create $block clock_delay_net_$::delay_chains]
        $delayed setSigType CLOCK
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $delayed
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $delayed
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    global_connect
}

proc um_of {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set ::delay_buffer BUFx4_ASAP7_75t_L

# Bring each group of clock pins to the latest group's mean latency with delay buffers ahead of the group's insertion pins: a first
# chain from an estimate, then a second from the delay that the first gave.
# groups: name {clock pins measured} {pins to delay} {latency inside the pins, ps}.
# Moving loads off a net speeds up everything else on it, so a first chain can
# seem to add little; least_per_buffer keeps the second chain from overshooting.
proc balance_clock_groups {groups {least_per_buffer 0.0}} {
    estimate_parasitics -placement
    set means {}
    foreach {name measured delayed inside} $groups {
        dict set means $name [expr {[mean_latency $measured] + $inside}]
    }
    dict for {name mean} $means {
        puts [format "clock: round 0, %-26s  0 buffers, mean %.1f ps" $name $mean]
    }
    set target [tcl::mathfunc::max {*}[dict values $means]]
    puts [format "clock: balancing to %.1f ps" $target]
    set per_buffer {}
    foreach round {1 2} {
        set added {}
        foreach {name measured delayed inside} $groups {
            set short [expr {$target - [dict get $means $name]}]
            if {$round == 1} {
                set count [expr {int(0.8 * $short / 16.0)}]
            } elseif {[dict exists $per_buffer $name]} {
                set count [expr {int(round($short / [dict get $per_buffer $name]))}]
            } else {
                set count [expr {int(round($short / 16.0))}]
            }
            set count [expr {max(0, $count)}]
            if {$count > 0} {
                delay_clock_pins $delayed $count
            }
            dict set added $name $count
        }
        detailed_placement
        estimate_parasitics -placement
        foreach {name measured delayed inside} $groups {
            set before [dict get $means $name]
            set after [expr {[mean_latency $measured] + $inside}]
            set count [dict get $added $name]
            if {$count > 0} {
                set per [expr {($after - $before) / $count}]
                if {$least_per_buffer > 0} {
                    set per [expr {max($per, $least_per_buffer)}]
                }
                dict set per_buffer $name $per
            }
            dict set means $name $after
            puts [format "clock: round %d, %-26s %2d buffers, mean %.1f ps" $round $name $count $after]
        }
    }
    return $means
}

# Output nets of the clock gates, in name order
proc clock_gate_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend nets [list [$inst getName] [[$inst findITerm GCLK] getNet]]
        }
    }
    return [lmap entry [lsort -index 0 $nets] {lindex $entry 1}]
}

# Balancing groups of a divider: each gated branch, delayed at its gate, and
# the divider's own registers, which sit on the clock port's net
proc divider_groups {port} {
    set groups {}
    foreach net [clock_gate_nets] {
        set gate [clock_net_driver $net]
        set gate_name [string map {\\ ""} [$gate getName]]
        lappend groups $gate_name [register_clock_pins $net] [get_pins $gate_name/CLK] 0.0
    }
    set divider {}
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
            lappend divider [get_pins [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]]
        }
    }
    lappend groups divider $divider $divider 0.0
    return $groups
}
