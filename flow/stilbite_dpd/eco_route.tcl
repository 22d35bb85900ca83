# stilbite_dpd routing of the repaired database, after the eco stage

source $::env(FLOW_DIR)/stilbite_dpd/setup.tcl
source $::env(FLOW_DIR)/common/route.tcl

# A session of its own: global routing in the repair's session, after the
# wires were taken up, left a port net without a guide (GRT-0076 on
# cfr_a_tdata[0], trial on the route of 1e714e3), and in a fresh session from
# the saved database it routed.
read_db $::env(STAGE_INPUT)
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

# Keep vertical wires out of the 1.3 um gaps between the strips and the west
# and east die edges. With those tracks free, the routers took crossings of
# the stack through them on M3 and M4 instead of over the strips on M7: a
# coefficient bit from one strip's channel to the next ran 143 um east along
# its channel, 40 um up the east gap on M3 and 147 um back (68 fF, 765 ps of
# slew at the fast corner on the drt stage's route of commit 4bcd15b's flow).
# The band ports reach their strip pins across the gaps on M4, which stays
# free, and nothing else in the gaps needs M3 or M5.
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set strip_boxes [lmap inst [instances_of dpd_path] {$inst getBBox}]
set stack_bottom [tcl::mathfunc::min {*}[lmap box $strip_boxes {$box yMin}]]
set stack_top [tcl::mathfunc::max {*}[lmap box $strip_boxes {$box yMax}]]
set stack_west [tcl::mathfunc::min {*}[lmap box $strip_boxes {$box xMin}]]
set stack_east [tcl::mathfunc::max {*}[lmap box $strip_boxes {$box xMax}]]
foreach layer {M3 M5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] $stack_bottom $stack_west $stack_top
    odb::dbObstruction_create $block [$tech findLayer $layer] $stack_east $stack_bottom [$die xMax] $stack_top
}
puts [format "route: M3 and M5 blocked beside the strips, x below %.3f and above %.3f um" [um $stack_west] [um $stack_east]]

puts "route: global route"
route_alone
fill_rows
check_placement
check_macros

puts "route: detailed route"
route_in_detail
check_placement
check_macros
save_stage
