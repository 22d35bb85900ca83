# stilbite_dpd routing of the repaired database, after the eco stage

source $::env(FLOW_DIR)/stilbite_dpd/setup.tcl
source $::env(FLOW_DIR)/common/route.tcl

# A session of its own: global routing in the repair's session, after the
# wires were taken up, left a port net without a guide (GRT-0076 on
# cfr_a_tdata[0], trial on the route of 1e714e3), and in a fresh session from
# the saved database it routed.
# With the libraries and constraints loaded, as the drt stage has them: from
# the database alone the global router found no clock net (GRT-0019), routed
# the 412 clock nets as signals on M2 to M7 with no priority, and left 192 of
# overflow on the eco stage's database of the fourth route (flow of 8d41c2a),
# whose final route took a Gram engine clock leaf 459 um for its 9 sinks. With
# the clock nets known, the same global route left 50.
load_stage 1
set block [ord::get_db_block]

# Route every net again from fresh guides, as the stock global and detailed
# route stages do
set freed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr freed
    }
}
puts "route: wires of $freed nets taken up"

# Forget the pin access points that detailed routing stored: the ports',
# the cell pins' preferred ones and the masters' pins'. The global router
# takes them where they exist, and with them it left a net without a guide
# (GRT-0076, trials on the route of 1e714e3: a hold buffer's two-pin net
# beside an input buffer with none cleared, a clock trunk net with the
# masters' left); with all three cleared it routed, twice. Detailed routing
# finds them again.
set forgotten 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach access [$bpin getAccessPoints] {
            odb::dbAccessPoint_destroy $access
            incr forgotten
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
puts "route: $forgotten port access points forgotten, and the cell pins' and masters' pins' ones"

# The margins and band columns beside the strips keep the M3 and M5
# obstructions of the grid stage, which the database carries. Keep M2 wires
# clear of the strips' west and east edges too: the drt stage's route and the
# final route of the fourth run (flow of 8d41c2a) each left one M2 wire of a
# band column cell within spacing of u_path1's edge, at (2.154, 365.9) and
# (2.154, 370.935) um, the partition's M2 obstruction reaching its edge. The
# keep-outs guide the router alone and are taken out once it has routed: the
# first route with them left one wire end 1 nm from a keep-out and 49 nm from
# the strip (spacing 18 nm), which the router and sign-off's routing check
# counted against the keep-out.
set tech [[ord::get_db] getTech]
set m2 [$tech findLayer M2]
set edge_keepout [dbu 0.048]
set keepouts {}
foreach inst [instances_of dpd_path] {
    set box [$inst getBBox]
    lappend keepouts [odb::dbObstruction_create $block $m2 [expr {[$box xMin] - $edge_keepout}] [$box yMin] [$box xMin] [$box yMax]]
    lappend keepouts [odb::dbObstruction_create $block $m2 [$box xMax] [$box yMin] [expr {[$box xMax] + $edge_keepout}] [$box yMax]]
}
puts "route: [llength $keepouts] M2 keep-outs along the strips' west and east edges"

puts "route: global route"
route_alone
fill_rows
check_placement
check_macros

puts "route: detailed route"
route_in_detail
check_placement
check_macros
foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}
puts "route: the [llength $keepouts] M2 keep-outs taken out after routing"
save_stage
