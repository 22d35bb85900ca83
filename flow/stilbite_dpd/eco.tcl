# stilbite_dpd slew, capacitance and hold repair on the routed database
# (eco_route.tcl routes the result in a session of its own)

source $::env(FLOW_DIR)/stilbite_dpd/setup.tcl
source $::env(FLOW_DIR)/common/route.tcl

# Load the fast corner alone, as sign-off does for hold: with both corners
# loaded, the port budgets count from another reference register and misses
# at the ports hide.
# Load the shift constraints, with scan_en low and test_mode free. Every
# divider gate then passes clk_f, so the functional inputs that the
# functional constraints time against clk_h or clk_q are timed against
# clk_f, whose mean arrival at the registers is earlier: sign-off read the
# band-A feedback inputs' hold at -46.5 ps in shift and -24.3 ps in func at
# the fast corner (whole run at 1e714e3), so a repair here covers both.
# OpenSTA passes no edge through a gate held open and drops the D checks
# under scan_en, hence the two case settings. The constraints are read as
# they stand: under their own case settings, the registers behind the gates
# have no clock in OpenSTA, so the flow's endpoint check does not apply.
read_timing_libraries {fast}
read_db $::env(STAGE_INPUT)
restrict_cells
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
source $::platform/setRC.tcl
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set block [ord::get_db_block]

# Time the routed wires from their own extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $::env(BLOCK_BUILD)/eco.spef
read_spef $::env(BLOCK_BUILD)/eco.spef

proc eco_figures {when} {
    puts [format "route: %s: hold at the fast corner %.1f ps, %d slew and %d capacitance misses" $when \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
eco_figures "before the repair"

# Note every cell and its master, so that the changed ones can be found
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repeaters on the routed database, where a segment still crosses two or more
# strips. The place stage put its repeaters by the positions that cells had
# before legalization, and some of its repair buffers moved a channel away
# from there, so that 55 segments across two strips read up to 1.03 ns of
# slew at the fast corner on the first route of commit 4bcd15b's flow, which
# the repair below does not mend: it sizes its buffers by the estimated wires,
# far lighter than the extracted ones over the strips. Each load and the
# driver stand in a channel: a strip pin in the channel under its strip, a
# top cell in its own. Going up, a repeater goes into the channel under strip
# j when the present driver is under strip j - 1 and a load lies above strip
# j; going down, into the channel under strip j when the driver is above
# strip j and a load lies under strip j - 1. Each takes the loads beyond it.
# Every such net gets them, whatever its slew here: on the route of 6264fd9's
# flow, this pass took only the nets over the slew limit less the margin on
# the drt stage's wires, and a net from a repair buffer in the channel above
# u_path6 to u_regfile in the south region, under it here, crossed u_path6
# and u_path7 on the final route with 0.497 ns of slew at the slow corner.
proc repeat_long_segments {cell} {
    set block [ord::get_db_block]
    set strips [lsort -integer -index 0 [lmap inst [instances_of dpd_path] {
        list [[$inst getBBox] yMin] [[$inst getBBox] yMax] $inst
    }]]
    set bottoms [lmap strip $strips {lindex $strip 0}]
    set tops [lmap strip $strips {lindex $strip 1}]
    set count 0
    set nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} continue
        if {[llength [$net getBTerms]] > 0} continue
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set y [expr {[[$inst getMaster] getName] eq "dpd_path" ? [[$inst getBBox] yMin] : [lindex [$iterm getAvgXY] 2]}]
            set x [lindex [$iterm getAvgXY] 1]
            if {[$iterm isOutputSignal]} {
                set driver [list $x $y]
            } else {
                lappend loads [list $y $x "[$inst getName]/[[$iterm getMTerm] getName]" $iterm]
            }
        }
        if {$driver eq "" || [llength $loads] == 0} continue
        lassign $driver driver_x driver_y
        set before $count
        # Up
        set present $net
        set y $driver_y
        for {set j 1} {$j < [llength $strips]} {incr j} {
            if {$y >= [lindex $bottoms [expr {$j - 1}]]} continue
            set far 0
            set taken {}
            foreach load $loads {
                if {[lindex $load 0] > [lindex $tops $j]} {
                    set far 1
                }
                if {[lindex $load 0] >= [lindex $tops [expr {$j - 1}]]} {
                    lappend taken $load
                }
            }
            if {!$far} break
            set y [expr {([lindex $tops [expr {$j - 1}]] + [lindex $bottoms $j]) / 2}]
            set name "strip_repeater_eco_[incr count]_"
            insert_buffer -buffer_cell $cell -net [$present getName] -load_pins [lmap load $taken {lindex $load 2}] \
                -location [list [um [lindex $taken 0 1]] [um $y]] -buffer_name $name -net_name ${name}_net
            set present [[lindex $taken 0 3] getNet]
        }
        # Down
        set present $net
        set y $driver_y
        for {set j [expr {[llength $strips] - 1}]} {$j >= 1} {incr j -1} {
            if {$y <= [lindex $tops $j]} continue
            set far 0
            set taken {}
            foreach load $loads {
                if {[lindex $load 0] <= [lindex $bottoms [expr {$j - 1}]]} {
                    set far 1
                }
                if {[lindex $load 0] <= [lindex $bottoms $j]} {
                    lappend taken $load
                }
            }
            if {!$far} break
            set y [expr {([lindex $tops [expr {$j - 1}]] + [lindex $bottoms $j]) / 2}]
            set name "strip_repeater_eco_[incr count]_"
            insert_buffer -buffer_cell $cell -net [$present getName] -load_pins [lmap load $taken {lindex $load 2}] \
                -location [list [um [lindex $taken 0 1]] [um $y]] -buffer_name $name -net_name ${name}_net
            set present [[lindex $taken 0 3] getNet]
        }
        if {$count > $before} {
            incr nets
        }
    }
    puts "route: $count repeaters on $nets nets where a segment crossed two or more strips"
}

# Keep the port nets as they are. With the divider gates free, the inputs
# that go straight from a west-edge port to a strip (cfr_*) read hold misses
# at the strips' pins that sign-off does not see in either mode, and a hold
# buffer on such a net, in the channel below the strip, left the net without
# a global route guide (GRT-0076, trial on the route of 1e714e3). A port's
# hold buffer goes after its input buffer instead.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        $net setDoNotTouch 1
    }
}

# Repair slew and capacitance, then hold, with the fillers out of the way.
# The coefficient bus runs from the south region across the stack to every
# strip; sign-off read up to 203.6 fF on its drivers and 1.163 ns of slew at
# the slow corner on the first route's extraction. The slew margin at the fast
# corner covers the slow one's longer transitions.
remove_fillers
repeat_long_segments BUFx4_ASAP7_75t_R

# Drive every segment that crosses a strip from a BUFx12f. The reroute after
# this stage gives each net a new path, and on the route of d813764's flow 22
# segments across one strip, driven by BUFx4 repeaters and by the reference
# select's AO22x2 cells, read up to 0.535 ns of slew at the slow corner, none
# of them over the limit on the drt stage's wires that this stage repaired.
# A buffer driver becomes a BUFx12f; another driver gets a BUFx12f beside it
# for the loads across the strip.
proc strengthen_crossings {cell} {
    set block [ord::get_db_block]
    set strips [lmap inst [instances_of dpd_path] {list [[$inst getBBox] yMin] [[$inst getBBox] yMax]}]
    set master [[ord::get_db] findMaster $cell]
    set swapped 0
    set buffered 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} continue
        if {[llength [$net getBTerms]] > 0} continue
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set y [expr {[[$inst getMaster] getName] eq "dpd_path" ? [[$inst getBBox] yMin] : [lindex [$iterm getAvgXY] 2]}]
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                set driver_y $y
            } else {
                lappend loads [list $y "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
        if {$driver eq "" || [[[$driver getInst] getMaster] getName] eq "dpd_path"} continue
        # Loads with a strip between them and the driver
        set across {}
        foreach load $loads {
            set y [lindex $load 0]
            foreach strip $strips {
                lassign $strip bottom top
                if {min($y, $driver_y) < $bottom && max($y, $driver_y) >= $top} {
                    lappend across [lindex $load 1]
                    break
                }
            }
        }
        if {[llength $across] == 0} continue
        set inst [$driver getInst]
        set name [[$inst getMaster] getName]
        if {[string match BUFx* $name]} {
            if {$name ne $cell && ![string match BUFx16f* $name]} {
                $inst swapMaster $master
                incr swapped
            }
        } else {
            lassign [$driver getAvgXY] - x y
            insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $across \
                -location [list [um $x] [um $y]] -buffer_name "crossing_driver_[incr buffered]_" \
                -net_name "crossing_driver_${buffered}_net"
        }
    }
    puts "route: segments across a strip: $swapped buffer drivers made $cell, $buffered other drivers given one"
}
strengthen_crossings BUFx12f_ASAP7_75t_L
repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT) -cap_margin $::env(ECO_CAP_MARGIN_PCT)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -allow_setup_violations
eco_figures "after the repair, before the new cells' wires"
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        $net setDoNotTouch 0
    }
}

# Place only the new and resized cells
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend changed $inst
    }
}
puts "route: [llength $changed] cells added or resized"
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] getType] eq "CORE"} {
        $inst setPlacementStatus PLACED
    }
}
connect_supplies

save_stage
