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

# The margins and band columns beside the strips keep the M3 and M5
# obstructions of the macros stage, which the database carries.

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
