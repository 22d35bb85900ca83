# stilbite_dpd final views and reports

source $::env(FLOW_DIR)/stilbite_dpd/setup.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/common/route.tcl
load_stage 1
set block [ord::get_db_block]

# With FINAL_SLEW_LIST set, this script only lists the nets over the slew
# limit on the input route's own extraction, into that file, and ends. The
# stage runs it so in a session of its own first, since extraction drops the
# router's patches and the routing below needs them.
if {[info exists ::env(FINAL_SLEW_LIST)]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::env(BLOCK_BUILD)/final_input.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(BLOCK_BUILD)/final_input.spef
    }
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set slew_report [sta::redirect_string_end]
    set names {}
    foreach line [split $slew_report "\n"] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend names [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getName]
        }
    }
    set handle [open $::env(FINAL_SLEW_LIST) w]
    puts $handle [join [lsort -unique $names] "\n"]
    close $handle
    puts "final: [llength [lsort -unique $names]] nets over the slew limit listed"
    exit
}

# Route again, alone and with every other net's wires held, the nets that the
# reroute after the ECO left over the slew limit or within spacing of a
# strip's edge. On the fifth route (flow of 0a9ea50) the reroute took one
# coefficient bus segment 340 um round the stack's east end (0.345 ns of slew
# at the slow corner) and left one band column wire within spacing of
# u_path1's edge; with that segment's wires taken up, a global route, and the
# guides of every other net cleared, detailed routing kept the other wires
# and took the segment to 53 um, and sign-off's slew check passed on it.

# Nets that a router's check report finds within spacing of a strip: a
# violation whose sources are a net and a dpd_path placement
proc strip_spacing_nets {report} {
    set names {}
    set source [open $report r]
    foreach line [split [read $source] "\n"] {
        if {[regexp {srcs: net:(\S+) inst:u_path[0-9]+} $line -> name] ||
            [regexp {srcs: inst:u_path[0-9]+ net:(\S+)} $line -> name]} {
            lappend names [string map {\\ ""} $name]
        }
    }
    close $source
    return [lsort -unique $names]
}

# Nets over the slew limit at a pin on the input route's own extraction,
# listed by this script in a session of its own
set slew_list $::reports/final_input_slew_nets.txt
file delete $slew_list
exec env FINAL_SLEW_LIST=$slew_list openroad -threads [ord::thread_count] -no_splash -exit \
    -log $::env(BLOCK_BUILD)/logs/final_slew_list.log [info script] >@ stdout 2>@ stderr
set targets {}
set listed [open $slew_list r]
foreach name [split [string trim [read $listed]] "\n"] {
    if {$name ne ""} {
        lappend targets $name
    }
}
close $listed
set slew_nets [llength $targets]
set slew_names $targets
# Nets that the reroute's own check found within spacing of a strip
foreach name [strip_spacing_nets $::reports/route_drc.rpt] {
    lappend targets $name
}
set targets [lsort -unique $targets]
puts "final: [llength $targets] nets to route again alone ($slew_nets over the slew limit): $targets"

# Give each net over the slew limit whose loads stand together, far from its
# driver, a buffer beside its loads, which takes them all. Routed again
# alone, u_gram/pairs[1].u_imag/net10103 still went 56 um up the Gram column
# and back down to its loads 20 um east of its BUFx16f driver, since no M6
# track crossed the column at their height, and sign-off read 0.424 ns of
# slew at the slow corner on the farthest load (limit 0.32); the wire then
# drives one buffer input instead of seven memory pins. The buffer is
# legalized with every other cell held, and both nets are routed again.
set load_reach [dbu 10.0]
set slew_buffers {}
foreach name [lrange $targets 0 end] {
    if {$name ni $slew_names} continue
    set net [$block findNet $name]
    set driver ""
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {[$iterm isOutputSignal]} {
            set driver [list $x $y]
        } else {
            lappend loads "[$iterm getInst] [[$iterm getMTerm] getName]"
            lappend xs $x
            lappend ys $y
        }
    }
    if {$driver eq "" || [llength $loads] == 0 || [llength [$net getBTerms]] > 0} continue
    set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set spread [expr {max([tcl::mathfunc::max {*}$xs] - $cx, [tcl::mathfunc::max {*}$ys] - $cy)}]
    set distance [expr {abs([lindex $driver 0] - $cx) + abs([lindex $driver 1] - $cy)}]
    if {$spread > $load_reach || $distance <= $load_reach} continue
    set pins [lmap load $loads {
        lassign $load inst pin
        string map {\\ ""} "[$inst getName]/$pin"
    }]
    set index [expr {[llength $slew_buffers] + 1}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $name -load_pins $pins -location [list [um $cx] [um $cy]] \
        -buffer_name "final_slew_buffer_$index" -net_name "final_slew_net_$index"
    lassign [lindex $loads 0] inst pin
    set buffer_net [[$inst findITerm $pin] getNet]
    foreach iterm [$buffer_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    lappend slew_buffers $buffer
    lappend targets [$buffer_net getName]
    puts [format "final: %s gets a buffer beside its %d loads, %.1f um from its driver" $name [llength $loads] [um $distance]]
}
if {[llength $slew_buffers] > 0} {
    remove_fillers
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $slew_buffers} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    fill_rows
    check_placement
    foreach buffer $slew_buffers {
        puts [format "final: %s placed at (%.3f, %.3f)" [$buffer getName] {*}[lmap v [$buffer getLocation] {um $v}]]
    }
    set targets [lsort -unique $targets]

    # Forget the stored pin access points, as the eco_route stage does: with
    # them, the global router left the new buffer's input net without a guide
    # (GRT-0076). Detailed routing finds them again.
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach access [$bpin getAccessPoints] {
                odb::dbAccessPoint_destroy $access
            }
        }
    }
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            $iterm clearPrefAccessPoints
        }
    }
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    for {set index 0} {$index < 8} {incr index} {
                        catch {$mpin clearPinAccess $index}
                    }
                }
            }
        }
    }
    puts "final: pin access points forgotten for the new buffers' routes"
}

# Nets whose held wire has a point on a detailed-routing worker edge over one
# of their own pins. The router's first three passes cut the die into
# workers of 7 gcells (3.99 um) at offsets of 0, -2 and -5 gcells, the same
# in the reroute after the ECO, which split its wires there. On the route
# with every other wire held, a worker that holds such a point but none of
# the pin's access points, which may stand a few nm across the edge, stops
# the router with DRT-1231: net1355 at (211.470, 74.475) um, on the SE pin
# of u_gram/units[0].u_mac/stage1_sum1[13] with its access point at 211.473,
# and u_gram/u_basis/_00454_ at (132.810, 97.857) um, on an edge of the third
# pass (1.1). Their wires are taken up and routed with the others.
proc worker_edge_nets {block skip} {
    set gcell 570
    set step [expr {7 * $gcell}]
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net getName] in $skip} continue
        set pins {}
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} continue
            set box [$iterm getBBox]
            lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set hit 0
        while {!$hit} {
            set op [$decoder next]
            if {$op == $odb::dbWireDecoder_END_DECODE} break
            if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} continue
            lassign [$decoder getPoint] x y
            set on_edge 0
            foreach offset {0 -2 -5} {
                if {($x - $offset * $gcell) % $step == 0 || ($y - $offset * $gcell) % $step == 0} {
                    set on_edge 1
                }
            }
            if {!$on_edge} continue
            foreach pin $pins {
                lassign $pin x_min y_min x_max y_max
                if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
                    set hit 1
                    break
                }
            }
        }
        if {$hit} {
            lappend found [$net getName]
        }
    }
    return $found
}
if {[llength $targets] > 0} {
    set edge_nets [worker_edge_nets $block $targets]
    puts "final: [llength $edge_nets] held nets with a wire point on a worker edge over their own pin, routed again too"
    set targets [lsort -unique [concat $targets $edge_nets]]
}

if {[llength $targets] > 0} {
    foreach name $targets {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    # Keep-outs along the strips' west and east edges while routing: M2
    # whole, M4 outside 1 um of the strips' own M4 pins there. Each reaches
    # past the strip's corners by its own width: a net that turns from a
    # channel into a band column at a corner was otherwise routed within
    # spacing of the strip there, attempt after attempt.
    set tech [[ord::get_db] getTech]
    set edge_keepout [dbu 0.048]
    set pin_clearance [dbu 1.0]
    set keepouts {}
    foreach inst [instances_of dpd_path] {
        set box [$inst getBBox]
        set west [list [expr {[$box xMin] - $edge_keepout}] [$box xMin]]
        set east [list [$box xMax] [expr {[$box xMax] + $edge_keepout}]]
        foreach span [list $west $east] edge [list [$box xMin] [$box xMax]] {
            lappend keepouts [odb::dbObstruction_create $block [$tech findLayer M2] [lindex $span 0] [expr {[$box yMin] - $edge_keepout}] [lindex $span 1] [expr {[$box yMax] + $edge_keepout}]]
            set taken {}
            foreach iterm [$inst getITerms] {
                foreach mpin [[$iterm getMTerm] getMPins] {
                    foreach geometry [$mpin getGeometry] {
                        if {[[$geometry getTechLayer] getName] ne "M4"} continue
                        set x_min [expr {[$box xMin] + [$geometry xMin]}]
                        set x_max [expr {[$box xMin] + [$geometry xMax]}]
                        if {$x_max < $edge - [dbu 0.5] || $x_min > $edge + [dbu 0.5]} continue
                        lappend taken [list [expr {[$box yMin] + [$geometry yMin] - $pin_clearance}] \
                            [expr {[$box yMin] + [$geometry yMax] + $pin_clearance}]]
                    }
                }
            }
            set y [expr {[$box yMin] - $edge_keepout}]
            foreach range [lsort -integer -index 0 $taken] {
                lassign $range low high
                if {$low > $y} {
                    lappend keepouts [odb::dbObstruction_create $block [$tech findLayer M4] [lindex $span 0] $y [lindex $span 1] $low]
                }
                set y [expr {max($y, $high)}]
            }
            if {$y < [$box yMax] + $edge_keepout} {
                lappend keepouts [odb::dbObstruction_create $block [$tech findLayer M4] [lindex $span 0] $y [lindex $span 1] [expr {[$box yMax] + $edge_keepout}]]
            }
        }
    }
    # A pin that the detailed router finds without an access point on its
    # way (DRT-1231, on a net that it was not given) stops it: that net's
    # wires are taken up too and the routing starts again. A net that the
    # router's own check still finds within spacing of a strip when it ends
    # (it held a wire there, or moved one to clear a keep-out) is taken up
    # and routed again alone in the same way. At most 5 attempts.
    set routing $targets
    for {set attempt 1} {1} {incr attempt} {
        route_alone
        set held 0
        foreach net [$block getNets] {
            if {[$net getName] in $routing} continue
            $net clearGuides
            incr held
        }
        puts "final: attempt $attempt, [llength $routing] nets, guides of $held other nets cleared, their wires held"
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $::reports/final_route_drc.rpt -droute_end_iter 5 -verbose 1} message]
        set routed [utl::teeStringEnd]
        set added {}
        if {!$failed} {
            set near [strip_spacing_nets $::reports/final_route_drc.rpt]
            if {[llength $near] == 0} {
                break
            }
            if {$attempt >= 5} {
                puts "final: after $attempt attempts the router still finds [join $near {, }] within spacing of a strip"
                break
            }
            set routing {}
            foreach name $near {
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    utl::error FLW 948 "the router's check names net $name, which is not in the block"
                }
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
                lappend routing $name
                if {$name ni $targets} {
                    lappend targets $name
                }
            }
            puts "final: the router's check finds [join $near {, }] within spacing of a strip; routing again with them alone"
            continue
        }
        if {$attempt >= 5 || ![string match *DRT-1231* $message]} {
            utl::error FLW 946 "routing the nets again stopped: $message"
        }
        foreach line [split $routed "\n"] {
            if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
                set slash [string last / $pin]
                set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
                if {$inst eq "NULL"} continue
                set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
                if {[$net getName] ni $routing} {
                    lappend routing [$net getName]
                    lappend added [$net getName]
                    if {[$net getName] ni $targets} {
                        lappend targets [$net getName]
                    }
                    if {[$net getWire] ne "NULL"} {
                        odb::dbWire_destroy [$net getWire]
                    }
                }
            }
        }
        if {[llength $added] == 0} {
            utl::error FLW 947 "DRT-1231 named no new net: $message"
        }
        puts "final: pins without an access point on [join $added {, }]; routing again with them"
    }
    foreach keepout $keepouts {
        odb::dbObstruction_destroy $keepout
    }
    foreach name $targets {
        set net [$block findNet $name]
        if {[$net getWire] eq "NULL"} {
            utl::error FLW 945 "net $name has no wire after routing it again"
        }
    }
    check_placement
    check_macros
}

write_final_views
report_clock_latencies $::reports/final_latency.txt {slow fast}
# Timing of the final layout is reported one corner a session by the
# final-report step: with both corners loaded, a divided clock took the slow
# corner's latency at the fast one too (hold -136.6 ps at the top, +6.7 ps
# at sign-off).
