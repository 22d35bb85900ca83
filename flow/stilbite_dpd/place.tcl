# stilbite_dpd placement

source $::env(FLOW_DIR)/stilbite_dpd/setup.tcl
load_stage
set block [ord::get_db_block]
set core [$block getCoreArea]

# Trace a register's clock pin back through buffers and clock gates to its port
proc clock_port {inst} {
    set pin [$inst findITerm CLK]
    for {set depth 0} {$depth < 64 && $pin ne "NULL"} {incr depth} {
        set net [$pin getNet]
        if {$net eq "NULL"} break
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set pin [$driver findITerm CLK]
        if {$pin eq "NULL"} {
            set pin [$driver findITerm A]
        }
    }
    return unknown
}

# The clock gate that a register's clock passes first, or none
proc clock_gate_of {inst} {
    set pin [$inst findITerm CLK]
    for {set depth 0} {$depth < 64 && $pin ne "NULL"} {incr depth} {
        set net [$pin getNet]
        if {$net eq "NULL"} break
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set pin [$driver findITerm A]
    }
    return none
}

# Instance nearest a port's pin, passing over synchronizer first stages if asked
proc nearest {insts port {skip_synchronizers 0}} {
    set pin [[lindex [$port getBPins] 0] getBBox]
    set best ""
    foreach inst $insts {
        if {$skip_synchronizers && [string match *_sync/first [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# Order flops into the given chains by location, each a serpentine over
# columns, and wire scan_in, QN to SI, and the last QN to scan_out.
# The flop nearest each port is moved to that end of its chain, to keep the
# port paths short in functional mode. A chain must not end on a
# synchronizer's first stage.
proc stitch_top_chains {flops chains} {
    set block [ord::get_db_block]
    set pitch [dbu $::env(SCAN_COLUMN_UM)]
    set located {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend located [list $inst $x $y]
    }
    set located [lsort -integer -index 1 $located]
    set total [llength $located]
    set count [llength $chains]
    foreach chain $chains index [lsearch -all $chains *] {
        set group [lrange $located [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
        set west [lindex $group 0 1]
        set keyed {}
        foreach entry $group {
            lassign $entry inst x y
            set column [expr {($x - $west) / $pitch}]
            lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
        }
        set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

        set input [$block findBTerm "scan_in\[$chain\]"]
        set output [$block findBTerm "scan_out\[$chain\]"]
        set first [nearest $ordered $input]
        set ordered [linsert [lsearch -all -inline -not -exact $ordered $first] 0 $first]
        set last [nearest [lrange $ordered 1 end] $output 1]
        set ordered [linsert [lsearch -all -inline -not -exact $ordered $last] end $last]

        set net [$input getNet]
        foreach inst $ordered {
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
        }
        set tie [$output getNet]
        $output disconnect
        $output connect $net
        remove_idle_tie $tie
        puts "scan: chain $chain has [llength $ordered] flops"
    }
}

# Stand each reference select stage in the channel below its path's strip,
# each cell level with the strip pins that it takes, so that one 96-bit bus
# crosses each strip. Left to the placer, the select stood in the south
# region, and the taps of every path jogged along the channels to it on M4
# and M6 (three quarters of the channels' horizontal demand at global route).
# A cell that takes no strip pin goes to the mean position of the stage cells
# that it shares nets with. Placement fences for the stages made the global
# placer diverge, so the cells are held in place through global placement
# and legalized with the rest.
set strips [instances_of dpd_path]
set row [[core_site] getHeight]
set channel_height [expr {[[[lindex $strips 0] getBBox] yMin] - [[[lindex $strips 1] getBBox] yMax]}]
set stage_cells {}
foreach strip $strips index [lsearch -all $strips *] {
    set stage_y [expr {[[$strip getBBox] yMin] - $channel_height / 2}]
    set stage_y [expr {($stage_y - [$core yMin]) / $row * $row + [$core yMin]}]
    set cells {}
    foreach inst [$block getInsts] {
        if {[string match "u_ref_select/stages\\\[$index\\\].u_stage/*" [string map {\\ ""} [$inst getName]]]} {
            lappend cells $inst
        }
    }
    if {[llength $cells] == 0} {
        utl::error FLW 932 "no cells of reference select stage $index"
    }
    set spots [dict create]
    foreach inst $cells {
        set xs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $strip} {
                    lassign [$other getAvgXY] found x y
                    lappend xs $x
                }
            }
        }
        if {[llength $xs]} {
            dict set spots $inst [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        }
    }
    for {set pass 0} {$pass < 4} {incr pass} {
        foreach inst $cells {
            if {[dict exists $spots $inst]} continue
            set xs {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                foreach other [$net getITerms] {
                    if {[dict exists $spots [$other getInst]]} {
                        lappend xs [dict get $spots [$other getInst]]
                    }
                }
            }
            if {[llength $xs]} {
                dict set spots $inst [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            }
        }
    }
    foreach inst $cells {
        set x [expr {[dict exists $spots $inst] ? [dict get $spots $inst] : ([$core xMin] + [$core xMax]) / 2}]
        $inst setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}] $stage_y
        $inst setPlacementStatus FIRM
        lappend stage_cells $inst
    }
    puts [format "place: reference select stage %d, %d cells at y %.2f um below %s" $index [llength $cells] [um $stage_y] [$strip getName]]
}

# Keep the top's other logic out of the channels between strips.
# Soft blockages stop global placement only, so clock trunk buffers and
# repair buffers can still be legalized there later.
foreach upper [lrange $strips 0 end-1] lower [lrange $strips 1 end] {
    set blockage [odb::dbBlockage_create $block [$core xMin] [[$lower getBBox] yMax] \
        [[$upper getBBox] xMax] [[$upper getBBox] yMin]]
    $blockage setSoft
}
puts "place: soft blockages over [expr {[llength $strips] - 1}] strip channels"

# Hold the band nets through global placement. A cfr_* or uc_* port is wired
# to a strip pin level with it; its buffer goes into the band column between
# them once the ports are buffered.
set band_nets 0
foreach bterm [$block getBTerms] {
    if {[string match cfr_* [$bterm getName]] || [string match uc_* [$bterm getName]]} {
        [$bterm getNet] setDoNotTouch 1
        incr band_nets
    }
}
puts "place: $band_nets band nets held through global placement"

# Place the top's own cells for timing and routability
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set density $::env(PLACE_DENSITY)

# Spread the spare groups by the density of the top's own cells in the south
# region, which a first global placement gives: the cells there are split into
# parts of equal area by recursive bisection, and a group stands at each
# part's centre. No group goes in a channel or a band column, since a band
# column is narrower than a scan flop. Each group's flops hang on the two
# clock nets that the nearest registers use most.
source $::env(FLOW_DIR)/common/spare.tcl
set placed_before {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        dict set placed_before $inst 1
    }
}
puts "place: first global placement for the spare groups"
global_placement -density $density -pad_left 1 -pad_right 1
set south_top [expr {[[[lindex $strips end] getBBox] yMin] - $channel_height - $row}]
set points {}
set registers {}
foreach inst [$block getInsts] {
    if {[dict exists $placed_before $inst] || [[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set clock [$inst findITerm CLK]
    set register [expr {$clock ne "NULL" && [$clock getNet] ne "NULL"}]

    # Count a register north of the south region where the step below lowers it
    if {$y > $south_top} {
        if {!$register} continue
        set y [expr {$south_top - [$box getDY] / 2}]
    }
    lappend points [list $x $y [expr {double([$box getDX]) * [$box getDY]}]]
    if {$register} {
        lappend registers [list $x $y [$clock getNet]]
    }
}
set centres [spare_centres $points $::env(SPARE_GROUPS)]
foreach inst [$block getInsts] {
    if {![dict exists $placed_before $inst] && [$inst isPlaced]} {
        $inst setPlacementStatus NONE
    }
}
foreach centre $centres index [lsearch -all $centres *] {
    lassign $centre x y
    set nearest [lrange [lsort -integer -index 0 [lmap register $registers {
        list [expr {abs([lindex $register 0] - $x) + abs([lindex $register 1] - $y)}] [lindex $register 2]
    }]] 0 39]
    set uses [dict create]
    foreach entry $nearest {
        dict incr uses [lindex $entry 1]
    }
    set ranked [lmap entry [lsort -integer -decreasing -index 1 [lsort -index 0 [lmap {net count} $uses {list [$net getName] $count}]]] {lindex $entry 0}]
    set clocks [lmap name [lrange [concat $ranked $ranked] 0 1] {$block findNet $name}]
    place_spare_group $index [expr {$x - [dbu 1.8]}] [expr {$y - [dbu 0.27]}] $clocks $south_top
}
hold_spare_cells
puts "place: [llength [spare_instances]] spare cells in [llength $centres] groups"
puts [format "place: global placement at density %.2f, utilization %.2f" $density [core_utilization]]
global_placement -timing_driven -routability_driven -density $density -pad_left 1 -pad_right 1

# Release the reference select stages for legalization
foreach inst $stage_cells {
    $inst setPlacementStatus PLACED
}

# Bring every register that global placement left over the strips or in a
# channel down to the top of the south region at its own x. The coefficient
# registers, whose bus reaches all eight strips, stood in a channel half way
# up the stack, where their clock branch made them 290 ps later than the
# other clk_q registers. Legalization takes them to the nearest free rows.
set south_top [expr {[[[lindex $strips end] getBBox] yMin] - $channel_height - $row}]
set lowered 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    if {$y > $south_top} {
        $inst setLocation $x $south_top
        incr lowered
    }
}
puts "place: $lowered registers brought down to the south region"

# Stand the divider beside the clock root at the clk_f pin, so that its
# gates start their trees from there
set clock_pin [[lindex [[$block findBTerm clk_f] getBPins] 0] getBBox]
set divider 0
foreach inst [$block getInsts] {
    if {[string match u_divider/* [$inst getName]]} {
        $inst setLocation [$clock_pin xMin] [expr {[$core yMin] + 2 * $row}]
        incr divider
    }
}
puts "place: $divider divider cells beside the clk_f pin"

# Hang each spare flop on a clock of the registers that now stand around it.
# Clocks chosen from the first global placement left two flops 59 and 75 um
# from the nearest register of their clock (spare_g03_flop1 on pclk,
# spare_g10_flop1 on clk_f), and the leaf that reached the first read 89.3 ps
# of clock slew at the typical corner against 60 in sign-off. flop0 takes the
# clock of the nearest register, flop1 the clock used most by the 40 nearest
# other than that, if one of its registers stands within 15 um, else the same.
set spare_reach [dbu 15.0]
set clocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set net [$pin getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]
        }
    }
    if {[llength [$net getBTerms]] == 0 && ![string match u_divider/* $driver]} continue
    lassign [$inst getLocation] x y
    lappend clocked [list $x $y $net]
}
set rehung 0
foreach group [lsort -unique [lmap inst [spare_instances] {
    expr {[regexp {^(spare_g\d+)_flop} [$inst getName] -> name] ? $name : [continue]}
}]] {
    set flop0 [$block findInst ${group}_flop0]
    lassign [$flop0 getLocation] x y
    set nearest [lrange [lsort -integer -index 0 [lmap entry $clocked {
        list [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}] [lindex $entry 2]
    }]] 0 39]
    set first [lindex $nearest 0 1]
    set uses [dict create]
    set closest [dict create]
    foreach entry $nearest {
        lassign $entry distance net
        dict incr uses $net
        if {![dict exists $closest $net]} {
            dict set closest $net $distance
        }
    }
    set second $first
    set most 0
    dict for {net count} $uses {
        if {$net ne $first && $count > $most && [dict get $closest $net] <= $spare_reach} {
            set second $net
            set most $count
        }
    }
    foreach kind {flop0 flop1} net [list $first $second] {
        set pin [[$block findInst ${group}_$kind] findITerm CLK]
        if {[$pin getNet] ne $net} {
            $pin disconnect
            $pin connect $net
            incr rehung
        }
    }
}
puts "place: $rehung spare flop clocks moved to the registers around them"

# Stitch the top's own chains in placement order, one chain for the registers
# behind each of the divider's gates and one for pclk: chain 32 takes clk_q,
# 33 clk_h, 34 clk_f and the divider's own registers, 35 pclk. A chain that
# mixed the gated branches would need hold buffers for the skew between them
# on every link that crosses.
set groups [dict create clk_f {} pclk {}]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        dict lappend groups [clock_port $inst] $inst
    }
}
if {[dict size $groups] != 2} {
    utl::error FLW 931 "scan flops on clocks other than clk_f and pclk: [dict keys $groups]"
}
set branches [dict create u_divider/u_gate_q/u_icg {} u_divider/u_gate_h/u_icg {} other {}]
foreach inst [dict get $groups clk_f] {
    set gate [clock_gate_of $inst]
    dict lappend branches [expr {[dict exists $branches $gate] ? $gate : "other"}] $inst
}
stitch_top_chains [dict get $branches u_divider/u_gate_q/u_icg] {32}
stitch_top_chains [dict get $branches u_divider/u_gate_h/u_icg] {33}
stitch_top_chains [dict get $branches other] {34}
stitch_top_chains [dict get $groups pclk] {35}

# Keep repair off the clock nets and the divider's gates, which the tree stage builds
set clock_nets [list [[$block findBTerm clk_f] getNet] [[$block findBTerm pclk] getNet]]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        lappend clock_nets [[$inst findITerm GCLK] getNet]
    }
}
foreach net $clock_nets {
    $net setDoNotTouch 1
}

# Buffer ports and repair slew, capacitance and fanout
puts "place: repair design"
estimate_parasitics -placement
foreach bterm [$block getBTerms] {
    if {[string match cfr_* [$bterm getName]] || [string match uc_* [$bterm getName]]} {
        [$bterm getNet] setDoNotTouch 0
    }
}
buffer_ports

# Hold each band port's net and the net from its buffer to the strip pin
# through the repairs, and note the buffer by its strip, side and pin height:
# west for the cfr_* inputs, east for the uc_* outputs
set band_buffers {}
set band_held {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match cfr_* $name] && ![string match uc_* $name]} continue
    set buffer ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne "dpd_path"} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq ""} {
        utl::error FLW 933 "band port $name has no port buffer"
    }
    set strip ""
    foreach iterm [$buffer getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        [$iterm getNet] setDoNotTouch 1
        lappend band_held [$iterm getNet]
        foreach other [[$iterm getNet] getITerms] {
            if {[[[$other getInst] getMaster] getName] eq "dpd_path"} {
                set strip [[$other getInst] getName]
            }
        }
    }
    if {$strip eq ""} {
        utl::error FLW 934 "the buffer of band port $name does not reach a strip pin"
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    lappend band_buffers [list $strip [expr {[string match cfr_* $name] ? "west" : "east"}] \
        [expr {([$pin yMin] + [$pin yMax]) / 2}] $buffer]
}
repair_design

# Stand the band port buffers in the band column rows, each in the free row
# nearest its pin, in order of pin height, packed from the strip's edge
# between the rows' end caps. The legalizer, left to it, found no site for 87
# of 1608 within its reach. They stay FIRM through detailed placement.
proc slot_band_buffers {band_buffers} {
    set block [ord::get_db_block]
    set site_width [[core_site] getWidth]
    set cap_width [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getWidth]
    set slotted 0
    set far 0
    foreach group [lsort -unique [lmap entry $band_buffers {lrange $entry 0 1}]] {
        lassign $group strip side
        # Free spans of this column's rows: y, orient, next free x, end
        set rows {}
        foreach row [$block getRows] {
            if {![string match "BAND_ROW_${strip}_${side}_*" [$row getName]]} continue
            set box [$row getBBox]
            if {$side eq "west"} {
                lappend rows [list [$box yMin] [$row getOrient] [expr {[$box xMax] - $cap_width}] [expr {[$box xMin] + $cap_width}]]
            } else {
                lappend rows [list [$box yMin] [$row getOrient] [expr {[$box xMin] + $cap_width}] [expr {[$box xMax] - $cap_width}]]
            }
        }
        if {[llength $rows] == 0} {
            utl::error FLW 935 "no band column rows on the $side side of $strip"
        }
        set height [[core_site] getHeight]
        set members [lsort -integer -index 2 [lsearch -all -inline -glob $band_buffers "$strip $side *"]]
        foreach entry $members {
            lassign $entry - - pin_y inst
            set width [[$inst getMaster] getWidth]
            set best -1
            foreach row $rows index [lsearch -all $rows *] {
                lassign $row y orient next end
                set room [expr {$side eq "west" ? $next - $end : $end - $next}]
                if {$room < $width} continue
                set distance [expr {abs($y + $height / 2 - $pin_y)}]
                if {$best < 0 || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            if {$best < 0} {
                utl::error FLW 936 "no room for [$inst getName] in the band column on the $side side of $strip"
            }
            lassign [lindex $rows $best] y orient next end
            # West columns fill from the strip's edge westwards, east ones eastwards
            if {$side eq "west"} {
                set x [expr {$next - $width}]
                lset rows $best 2 $x
            } else {
                set x $next
                lset rows $best 2 [expr {$next + $width}]
            }
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr slotted
            if {$best_distance > 4 * $height} {
                incr far
            }
        }
    }
    puts "place: $slotted band port buffers in the band columns, $far more than four rows from their pins"
}
slot_band_buffers $band_buffers

# Repeaters in the channels on the nets that cross strips.
# A wire over a strip runs on M7 above the strip's own M6, and the extraction
# of the first routes read up to 1.4 fF/um there (sign-off at 1e714e3: 61.6 fF
# on the 42 um of coef_commit[6], 203.6 fF on coef_wdata[21] to all eight
# strips, slew up to 1.163 ns), several times what the repairs estimate, so
# that they left those nets unbuffered. So each net that reaches a strip pin
# across another strip gets a repeater in each channel that it passes: the
# coefficient bus and the output enables from the south region up to the
# strips, the scan inputs from the north edge down to them, and the strips'
# status outputs down to the south region. Each
# segment then spans one strip. A repeater stands in the channel below the
# strip that its segment crosses next, at the pins' x, and detailed placement
# puts it on a row there. They are placed here, ahead of the tree: inserted at
# the global route stage, the repair after it stopped on a broken edge count
# (GRT-0228, usage 65535).
proc repeat_across_strips {cell} {
    set block [ord::get_db_block]
    # Strips from south to north, with the bottom of each
    set strips [lsort -integer -index 0 [lmap inst [instances_of dpd_path] {
        list [[$inst getBBox] yMin] $inst
    }]]
    set bottoms [lmap strip $strips {lindex $strip 0}]
    set tops [lmap strip $strips {[[lindex $strip 1] getBBox] yMax}]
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
            set first_net $net
            set first_y $driver_y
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
            # Downwards, from a top cell to pins below it, such as a scan
            # input from the north edge: a repeater below strip j when the
            # present driver stands above strip j and pins lie beyond the
            # strip under it, so that one segment would cross both
            set net $first_net
            set driver_y $first_y
            for {set j [expr {[llength $strips] - 1}]} {$j >= 1} {incr j -1} {
                set loads {}
                foreach iterm $strip_loads {
                    if {[[[$iterm getInst] getBBox] yMin] <= [lindex $bottoms [expr {$j - 1}]] &&
                        [[[$iterm getInst] getBBox] yMin] < $first_y} {
                        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                        set x [lindex [$iterm getAvgXY] 1]
                        set load $iterm
                    }
                }
                if {[llength $loads] == 0} break
                if {$driver_y <= [lindex $tops $j]} continue
                set name "strip_repeater_[incr count]_"
                set driver_y [expr {[lindex $bottoms $j] - $channel / 2}]
                insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $loads \
                    -location [list [um $x] [um $driver_y]] -buffer_name $name -net_name ${name}_net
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
    puts "place: $count repeaters on $nets nets across the strips"
}
repeat_across_strips BUFx4_ASAP7_75t_R

# Move every movable cell that stands on a strip, or north of the highest
# one, into the middle of the nearest channel at its own x. The port buffers
# of the north pins stand at the die's north edge, where no row is, and with
# the band columns' rows beside the highest strip the legalizer found no site
# for 84 of them (DPL-0036); the nearest rows at their x are in the channel
# under the highest strip.
set strip_boxes [lsort -integer -index 1 [lmap inst $strips {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
set channel_middles {}
foreach lower [lrange $strip_boxes 0 end-1] upper [lrange $strip_boxes 1 end] {
    lappend channel_middles [expr {([lindex $lower 3] + [lindex $upper 1]) / 2}]
}
set moved 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set on_strip 0
    foreach strip $strip_boxes {
        lassign $strip x_min y_min x_max y_max
        if {$centre_x > $x_min && $centre_x < $x_max && $centre_y > $y_min &&
            ($centre_y < $y_max || $strip eq [lindex $strip_boxes end])} {
            set on_strip 1
        }
    }
    if {!$on_strip} continue
    set target [lindex $channel_middles 0]
    foreach middle $channel_middles {
        if {abs($middle - $centre_y) < abs($target - $centre_y)} {
            set target $middle
        }
    }
    $inst setLocation [$box xMin] [expr {$target - [$box getDY] / 2}]
    incr moved
}
puts "place: $moved cells moved off the strips into the nearest channel"

# Legalize
puts "place: detailed placement"
detailed_placement
foreach entry $band_buffers {
    [lindex $entry 3] setPlacementStatus PLACED
}
optimize_mirroring
check_placement
check_macros

# Release the clock and band nets for later stages
foreach net $clock_nets {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 0
    }
}
foreach net $band_held {
    $net setDoNotTouch 0
}

# Connect the supplies of the repair buffers
connect_supplies

estimate_parasitics -placement
report_stage place
save_stage
write_def [file rootname $::env(STAGE_OUTPUT)].def
