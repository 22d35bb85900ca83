# stilbite_dpd global route and setup repair

source $::env(FLOW_DIR)/stilbite_dpd/setup.tcl
source $::env(FLOW_DIR)/common/route.tcl
load_stage 1

# Repeaters in the channels on the nets that cross strips.
# A wire over a strip runs on M7 above the strip's own M6, and the extraction
# of the first routes read up to 1.4 fF/um there (sign-off at 1e714e3: 61.6 fF
# on the 42 um of coef_commit[6], 203.6 fF on coef_wdata[21] to all eight
# strips, slew up to 1.163 ns), several times what the repairs estimate, so
# that they left those nets unbuffered. So each net that reaches a strip pin
# across another strip gets a repeater in each channel that it passes: the
# coefficient bus and the output enables from the south region up to the
# strips, and the strips' status outputs down to the south region. Each
# segment then spans one strip. A repeater stands in the channel below the
# strip that its segment crosses next, at the pins' x, and detailed placement
# puts it on a row there.
proc repeat_across_strips {cell} {
    set block [ord::get_db_block]
    # Strips from south to north, with the bottom of each
    set strips [lsort -integer -index 0 [lmap inst [instances_of dpd_path] {
        list [[$inst getBBox] yMin] $inst
    }]]
    set bottoms [lmap strip $strips {lindex $strip 0}]
    set channel [expr {[lindex $bottoms 1] - [[[lindex $strips 0 1] getBBox] yMax]}]
    set count 0
    set nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} continue
        if {[llength [$net getBTerms]] > 0} continue
        set driver ""
        set strip_loads {}
        set other_loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[[[$iterm getInst] getMaster] getName] eq "dpd_path"} {
                lappend strip_loads $iterm
            } else {
                lappend other_loads $iterm
            }
        }
        if {$driver eq ""} continue
        set driver_inst [$driver getInst]
        lassign [$driver getAvgXY] - driver_x driver_y
        set before $count
        if {[[$driver_inst getMaster] getName] ne "dpd_path" && [llength $strip_loads] > 0 && [llength $other_loads] == 0} {
            # Upwards, from a top cell to pins on the strips' south edges: a
            # repeater below strip i when the present driver stands below
            # strip i - 1, so that the segment would cross it
            for {set i 1} {$i < [llength $strips]} {incr i} {
                set bottom [lindex $bottoms $i]
                set loads {}
                foreach iterm $strip_loads {
                    if {[[[$iterm getInst] getBBox] yMin] >= $bottom} {
                        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                        set x [lindex [$iterm getAvgXY] 1]
                        set load $iterm
                    }
                }
                if {[llength $loads] == 0} break
                if {$driver_y >= [lindex $bottoms [expr {$i - 1}]]} continue
                set name "strip_repeater_[incr count]_"
                set driver_y [expr {$bottom - $channel / 2}]
                insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $loads \
                    -location [list [um $x] [um $driver_y]] -buffer_name $name -net_name ${name}_net
                # With one load, insert_buffer names the buffer itself
                set net [$load getNet]
            }
        } elseif {[[$driver_inst getMaster] getName] eq "dpd_path" && [llength $strip_loads] == 0 && [llength $other_loads] > 0} {
            # Downwards, from a strip's pin on its south edge to top cells
            # in the south region: a repeater below each strip on the way
            set below_strips 1
            foreach iterm $other_loads {
                if {[lindex [$iterm getAvgXY] 2] >= [lindex $bottoms 0]} {
                    set below_strips 0
                }
            }
            if {!$below_strips} continue
            set loads [lmap iterm $other_loads {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
            set source [lsearch -exact -index 1 $strips $driver_inst]
            for {set i [expr {$source - 1}]} {$i >= 1} {incr i -1} {
                set name "strip_repeater_[incr count]_"
                insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $loads \
                    -location [list [um $driver_x] [um [expr {[lindex $bottoms $i] - $channel / 2}]]] \
                    -buffer_name $name -net_name ${name}_net
                set net [[lindex $other_loads 0] getNet]
            }
        }
        if {$count > $before} {
            incr nets
        }
    }
    puts "route: $count repeaters on $nets nets across the strips"
}

# Route with the CUGR engine. FastRoute assigned the crossings over the
# strips to M3, which the strips block, and after five rounds still overflowed
# M3 by 87,358 with M7 1.6% used; CUGR's first route left 3,355. The rest is
# left to detailed routing, so the stage goes on with some overflow.
repeat_across_strips BUFx4_ASAP7_75t_R
detailed_placement
check_placement
check_macros
connect_supplies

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
