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
# Spread the crossing repeaters of each channel clear of the M7 straps. The
# coefficient bus's pins stand at x = 121.9 to 124.9 um under the M7 strap
# pair at 122.688 to 124.256 um, and its repeaters stood at the pins' x, so
# that a segment from a channel over the next strip found no M7 track at its
# own x: on the fourth route (flow of 8d41c2a) the global route sent 39 such
# segments 120 to 150 um along their channel to cross at the east end of the
# stack and back, and 12 of them read up to 0.502 ns of slew at the slow
# corner. Repeaters that stand closer than the pitch take positions on a grid
# of that pitch nearest their group's centre, clear of the straps by the
# margin, in their own x order; each segment's M7 crossing then has a free
# track at its repeater's x. On the eco stage's database of that route, the
# same global route (clock nets known, eco_route.tcl) left 14 segments wider
# than 20 um, against 35 with the repeaters where they stood.
proc strap_columns {layer_name min_height} {
    set columns {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} continue
                if {[$wire getDY] >= $min_height} {
                    lappend columns [list [$wire xMin] [$wire xMax]]
                }
            }
        }
    }
    return [lsort -integer -index 0 -unique $columns]
}

proc x_blocked {x blocked} {
    foreach range $blocked {
        if {$x >= [lindex $range 0] && $x <= [lindex $range 1]} {
            return 1
        }
    }
    return 0
}

proc spread_crossing_repeaters {insts pitch_um margin_um} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set pitch [dbu $pitch_um]
    set blocked [lmap column [strap_columns M7 [dbu 100]] {
        list [expr {[lindex $column 0] - [dbu $margin_um]}] [expr {[lindex $column 1] + [dbu $margin_um]}]
    }]
    if {[llength $blocked] == 0} {
        utl::error FLW 942 "no M7 strap found to keep the crossing repeaters clear of"
    }
    # Repeaters of one channel share its 5 um band of y
    set by_channel [dict create]
    foreach inst $insts {
        set box [$inst getBBox]
        dict lappend by_channel [expr {([$box yMin] + [$box yMax]) / 2 / [dbu 5.0]}] $inst
    }
    set moved {}
    dict for {key members} $by_channel {
        set sorted [lsort -integer -index 0 [lmap inst $members {
            set box [$inst getBBox]
            list [expr {([$box xMin] + [$box xMax]) / 2}] $inst
        }]]
        set clusters {}
        set cluster {}
        set last ""
        foreach entry $sorted {
            if {$last ne "" && [lindex $entry 0] - $last >= $pitch} {
                lappend clusters $cluster
                set cluster {}
            }
            lappend cluster $entry
            set last [lindex $entry 0]
        }
        if {[llength $cluster] > 0} {
            lappend clusters $cluster
        }
        set taken {}
        foreach cluster $clusters {
            set n [llength $cluster]
            if {$n < 2 && ![x_blocked [lindex $cluster 0 0] $blocked]} continue
            set sum 0
            foreach entry $cluster {
                incr sum [lindex $entry 0]
            }
            set centre [expr {($sum / $n / $pitch) * $pitch}]
            set positions {}
            for {set step 0} {[llength $positions] < $n && $step < 1000} {incr step} {
                foreach sign {1 -1} {
                    if {$step == 0 && $sign == -1} continue
                    set x [expr {$centre + $sign * $step * $pitch}]
                    if {[llength $positions] < $n && ![x_blocked $x $blocked] && $x ni $taken &&
                        $x > [$core xMin] + $pitch && $x < [$core xMax] - $pitch} {
                        lappend positions $x
                    }
                }
            }
            if {[llength $positions] < $n} {
                utl::error FLW 943 "no room to spread $n crossing repeaters near x = [um $centre] um"
            }
            set positions [lsort -integer $positions]
            lappend taken {*}$positions
            foreach entry $cluster x $positions {
                set inst [lindex $entry 1]
                set box [$inst getBBox]
                $inst setLocation [expr {$x - [$box getDX] / 2}] [$box yMin]
                lappend moved $inst
            }
        }
    }
    return $moved
}
set crossing_repeaters {}
foreach inst [$block getInsts] {
    if {[string match "*strip_repeater_*" [$inst getName]]} {
        lappend crossing_repeaters $inst
    }
}
set spread [spread_crossing_repeaters $crossing_repeaters 0.4 0.3]
puts "route: [llength $spread] of [llength $crossing_repeaters] crossing repeaters spread clear of the M7 straps"
set spread_names [lmap inst $spread {$inst getName}]

# Move the other cells that stand in a channel under an M7 strap column, on a
# net that crosses a strip, to the nearest clear x: on the route of this flow
# before this step, a repair buffer of the place stage at x = 123.5 um, under
# the strap pair at 122.688 to 124.256 um, took the coefficient bus segment
# that it receives 148 um along its channel to cross at the east end of the
# stack (0.340 ns of slew at the slow corner). Cells on clock nets stay.
proc clear_of_straps {skip margin_um} {
    set block [ord::get_db_block]
    set blocked [lmap column [strap_columns M7 [dbu 100]] {
        list [expr {[lindex $column 0] - [dbu $margin_um]}] [expr {[lindex $column 1] + [dbu $margin_um]}]
    }]
    set strips [lsort -integer -index 0 [lmap inst [instances_of dpd_path] {
        list [[$inst getBBox] yMin] [[$inst getBBox] yMax]
    }]]
    set channels {}
    foreach lower [lrange $strips 0 end-1] upper [lrange $strips 1 end] {
        lappend channels [list [lindex $lower 1] [lindex $upper 0]]
    }
    set moved {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} continue
        if {[$inst getName] in $skip} continue
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        set range ""
        foreach candidate $blocked {
            if {$cx >= [lindex $candidate 0] && $cx <= [lindex $candidate 1]} {
                set range $candidate
            }
        }
        if {$range eq ""} continue
        set in_channel 0
        foreach channel $channels {
            if {$cy > [lindex $channel 0] && $cy < [lindex $channel 1]} {
                set in_channel 1
            }
        }
        if {!$in_channel} continue
        set crossing 0
        set clock 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            if {[$net getSigType] eq "CLOCK"} {
                set clock 1
            }
            set ys {}
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {[[$other_inst getMaster] getName] eq "dpd_path"} {
                    lappend ys [[$other_inst getBBox] yMin]
                } else {
                    lappend ys [lindex [$other getAvgXY] 2]
                }
            }
            set low [tcl::mathfunc::min {*}$ys]
            set high [tcl::mathfunc::max {*}$ys]
            foreach strip $strips {
                if {$low < [lindex $strip 0] && $high > [lindex $strip 1]} {
                    set crossing 1
                }
            }
        }
        if {$clock || !$crossing} continue
        set west [expr {[lindex $range 0] - [dbu 0.2]}]
        set east [expr {[lindex $range 1] + [dbu 0.2]}]
        set x [expr {$cx - $west < $east - $cx ? $west : $east}]
        $inst setLocation [expr {$x - [$box getDX] / 2}] [$box yMin]
        lappend moved $inst
    }
    return $moved
}
set cleared [clear_of_straps $spread_names 0.3]
puts "route: [llength $cleared] other cells on crossing nets moved clear of the M7 straps"
lappend spread_names {*}[lmap inst $cleared {$inst getName}]

# A buffer beside each clock port whose tree stands far from it. pclk enters
# at the north edge, and the root buffer of its tree stands in the south
# region, 344 um away: from the port's assumed driver (BUFx4_ASAP7_75t_R in
# the constraints) the root buffer's input read 0.3232 ns of slew at the slow
# corner (limit 0.32) in a sign-off run on the route of this flow before this
# step. The buffer goes into the row nearest the port and drives the long
# wire instead.
proc buffer_far_clock_ports {cell reach_um} {
    set block [ord::get_db_block]
    set added {}
    foreach port {clk_f pclk} {
        set bterm [$block findBTerm $port]
        set net [$bterm getNet]
        set pin [lindex [$bterm getBPins] 0]
        set pin_box [$pin getBBox]
        set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set far 0
        set loads {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] - x y
            if {abs($x - $px) + abs($y - $py) > [dbu $reach_um]} {
                set far 1
            }
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        if {!$far} continue
        # The row nearest the port, at the port's x
        set best ""
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {$px < [$box xMin] || $px > [$box xMax]} continue
            set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $py)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance [$box yMin]]
            }
        }
        if {$best eq ""} {
            utl::error FLW 944 "no row at the x of port $port"
        }
        $net setDoNotTouch 0
        set name "port_clock_buffer_${port}"
        insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $loads \
            -location [list [um $px] [um [lindex $best 1]]] -buffer_name $name -net_name ${name}_net
        $net setDoNotTouch 1
        lappend added $port
    }
    puts "route: clock ports given a buffer beside them: [expr {[llength $added] ? $added : {none}}]"
}
buffer_far_clock_ports BUFx12f_ASAP7_75t_L 100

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
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName] &&
        $name ni $spread_names} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend changed $inst
    }
}
puts "route: [llength $changed] cells added, resized or moved"
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] getType] eq "CORE"} {
        $inst setPlacementStatus PLACED
    }
}
connect_supplies

save_stage
