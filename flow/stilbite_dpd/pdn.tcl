# stilbite_dpd power grid

source $::env(FLOW_DIR)/stilbite_dpd/setup.tcl
load_stage

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Build M1 rails, doubled on M2, under M5 and M6 straps where the top has rows,
# then M7 over everything, and M8 and M9 to the bumps. M9 is the block's supply
# pin layer, with a strap of each rail on every bump column.
set bump_pitch $::env(BUMP_PITCH_UM)
set block [ord::get_db_block]
set core [$block getCoreArea]
set strip_box [[lindex [instances_of dpd_path] 0] getBBox]
# The band columns: the strips stand this far east of the core's west edge
set column [um [expr {[$strip_box xMin] - [$core xMin]}]]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 pairs every 5.4 um from the core's west edge, the first in the west band
# column. Its rows beside a strip reach no other strap, so the east column
# gets a pair of its own, 96 M5 tracks east of the last one.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
set last_m5 [expr {0.3 + floor(([um [$core dx]] - 0.3 - 0.312) / 5.4) * 5.4}]
set east_m5 [expr {$last_m5 + 96 * 0.048}]
if {$east_m5 < [um [expr {[$strip_box xMax] - [$core xMin]}]] || $east_m5 + 0.312 > [um [$core dx]]} {
    utl::error FLW 110 "the east band column's M5 pair at [format %.3f $east_m5] um misses the column"
}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $east_m5 -number_of_straps 1
# M6 pairs every 5.4 um over the south region, and one pair centred in each
# channel between strips. With the 5.4 um set run through the stack, some
# channels held a strap of one rail only, and pdngen's channel repair then
# added the other at one of two heights from run to run (226.576 or 226.768
# um between path 4 and path 5), so the top's route did not repeat.
set strips_by_height [lsort -real -index 0 [lmap inst [instances_of dpd_path] {
    list [um [[$inst getBBox] yMin]] [um [[$inst getBBox] yMax]]
}]]
set south_top [expr {[lindex $strips_by_height 0 0] - $::env(MACRO_HALO_Y_UM) - [um [$core yMin]]}]
set south_pairs [expr {int(floor(($south_top - 0.513 - 0.528) / 5.4)) + 1}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -number_of_straps $south_pairs
foreach lower [lrange $strips_by_height 0 end-1] upper [lrange $strips_by_height 1 end] {
    set centre [expr {([lindex $lower 1] + [lindex $upper 0]) / 2 - [um [$core yMin]]}]
    set offset [expr {round(($centre - 0.192) / 0.004) * 0.004}]
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $offset -number_of_straps 1
}
# M7 stands 2.0 um into each strip and every 10.8 um from there, where the
# strips' split supply pins have their centres (flow/dpd_path/abstract.tcl)
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset [expr {2.0 + $column}]
# M8 carries each rail every quarter bump pitch. At every half pitch, the
# drop analysis of the route of 6264fd9's flow found most of the top's drop
# in M8 between the M9 straps and the Gram stores in the south-east corner
# (6.1 mA in one VSS strap there).
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$bump_pitch / 8 - 1.6}] -pitch [expr {$bump_pitch / 4}] -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$bump_pitch / 2 - 1.6}] -pitch $bump_pitch -offset 8.0

# Connect the layers.
# The V6 and V8 arrays get a wider cut pitch than pdngen's default, which
# breaks the layout deck's via spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Drop onto the strips' M6 supply pins from the M7 straps
define_pdn_grid -macro -cells dpd_path -name strip -voltage_domains CORE
add_pdn_connect -grid strip -layers {M6 M7} -cut_pitch 0.078

# Reach the capture memories' M4 supply pins through the core M5 straps
set halo_x $::env(MACRO_HALO_X_UM)
set halo_y $::env(MACRO_HALO_Y_UM)
define_pdn_grid -macro -cells {fakeram_256x64} -name sram -voltage_domains CORE \
    -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
# The Gram stores get M5 straps of their own, four times as dense as the
# core's. Through the core's, each store reached the grid by one pair of
# straps, and the drop analysis of the route of 6264fd9's flow found the
# worst drop at their pins (21.3 mV on VSS), 5 mV under the cells around them.
define_pdn_grid -macro -cells {fakeregfile_128x64} -name gram -voltage_domains CORE \
    -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_stripe -grid gram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid gram -layers {M4 M5}
add_pdn_connect -grid gram -layers {M5 M6}
add_pdn_connect -grid gram -layers {M6 M7} -cut_pitch 0.078
pdngen
check_supply_grid

# Keep vertical signal wires from passing the strips beside them. With free
# tracks in the margins west and east of the stack, the routers took
# crossings of the stack there on M3 and M5 instead of over the strips on M7:
# a coefficient bit from one strip's channel to the next ran 143 um east
# along its channel, 40 um up the east gap on M3 and 147 um back (68 fF,
# 765 ps of slew at the fast corner on the drt stage's route of commit
# 4bcd15b's flow). M3 and M5 are blocked in the margins over the whole stack,
# and across each band column in the middle half of the keep-out height above
# and below each strip, where the column has no row. A band buffer's wires
# stay free within its column, and the band pins' M4 wires cross the margins.
# They are laid after the grid: before it, pdngen cut the columns' M5 straps
# at them and left the rails at the strips' edges unconnected (PDN-0179).
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set keepout_y [dbu $::env(MACRO_HALO_Y_UM)]
set strip_boxes [lmap inst [instances_of dpd_path] {$inst getBBox}]
set stack_bottom [expr {[tcl::mathfunc::min {*}[lmap box $strip_boxes {$box yMin}]] - $keepout_y}]
set stack_top [expr {[tcl::mathfunc::max {*}[lmap box $strip_boxes {$box yMax}]] + $keepout_y}]
set blocked 0
foreach layer_name {M3 M5} {
    set layer [$tech findLayer $layer_name]
    odb::dbObstruction_create $block $layer [$die xMin] $stack_bottom [$core xMin] $stack_top
    odb::dbObstruction_create $block $layer [$core xMax] $stack_bottom [$die xMax] $stack_top
    incr blocked 2
    foreach box $strip_boxes {
        foreach x_min [list [$core xMin] [$box xMax]] x_max [list [$box xMin] [$core xMax]] {
            odb::dbObstruction_create $block $layer $x_min [expr {[$box yMin] - 3 * $keepout_y / 4}] \
                $x_max [expr {[$box yMin] - $keepout_y / 4}]
            odb::dbObstruction_create $block $layer $x_min [expr {[$box yMax] + $keepout_y / 4}] \
                $x_max [expr {[$box yMax] + 3 * $keepout_y / 4}]
            incr blocked 2
        }
    }
}
puts "pdn: $blocked M3 and M5 obstructions beside the strips"

# The strips' supply pins are written as segments of their M6 straps, each
# centred on a crossing of this grid's M7 strap of its net, so that the drop
# analysis sinks a strip's current where the vias land
# (flow/dpd_path/abstract.tcl). Stop unless each whole segment has its via at
# its centre, and each end segment, longer or shorter, has a via at all.
proc check_strip_pin_vias {} {
    set block [ord::get_db_block]
    set tolerance [dbu 0.05]
    set misses {}
    set checked 0
    foreach net_name {VDD VSS} {
        set vias {}
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} continue
                set via [$box getTechVia]
                set via_name [expr {$via ne "NULL" ? [$via getName] : [[$box getBlockVia] getName]}]
                if {![string match via6_7* $via_name]} continue
                lappend vias [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
        foreach inst [instances_of dpd_path] {
            # The strips stand unmirrored (floorplan.tcl), so a pin shape
            # only moves by the instance's origin
            if {[$inst getOrient] ne "R0"} {
                utl::error FLW 108 "[$inst getName] is not placed R0"
            }
            lassign [$inst getLocation] origin_x origin_y
            set mterm [[$inst getMaster] findMTerm $net_name]
            foreach mpin [$mterm getMPins] {
                foreach geometry [$mpin getGeometry] {
                    if {[[$geometry getTechLayer] getName] ne "M6"} continue
                    set x_min [expr {[$geometry xMin] + $origin_x}]
                    set x_max [expr {[$geometry xMax] + $origin_x}]
                    set y_min [expr {[$geometry yMin] + $origin_y}]
                    set y_max [expr {[$geometry yMax] + $origin_y}]
                    set centre_x [expr {($x_min + $x_max) / 2}]
                    set centre_y [expr {($y_min + $y_max) / 2}]
                    set whole [expr {abs($x_max - $x_min - [dbu 10.8]) <= $tolerance}]
                    set found 0
                    foreach via $vias {
                        lassign $via x y
                        if {abs($y - $centre_y) > $y_max - $y_min || $x < $x_min || $x > $x_max} continue
                        if {!$whole || abs($x - $centre_x) <= $tolerance} {
                            set found 1
                            break
                        }
                    }
                    incr checked
                    if {!$found} {
                        lappend misses "[$inst getName]/$net_name at ([um $centre_x], [um $centre_y])"
                    }
                }
            }
        }
    }
    foreach miss [lrange $misses 0 9] {
        puts "pdn: no via at the centre of supply pin segment $miss"
    }
    if {$checked == 0 || [llength $misses] > 0} {
        utl::error FLW 107 "[llength $misses] of $checked strip supply pin segments without a via at their centre"
    }
    puts "pdn: each of $checked strip supply pin segments has its via at its centre"
}
check_strip_pin_vias

# Write the bump model for sign-off's drop analysis.
# Each rail has a bump every bump pitch along each of its M9 straps, VSS
# bumps half a pitch from VDD ones. A bump feeds its strap at five points
# across its pad, since a single point overstates the drop in thin M9.
set pitch [dbu $bump_pitch]
set pad [dbu $::env(BUMP_PAD_UM)]
set sources [open $::reports/power_sources.toml w]
puts $sources "# Bump feed points of the top's grid for sign-off's drop analysis."
puts $sources "# Generated by flow/stilbite_dpd/pdn.tcl (make floorplan-top); copied to"
puts $sources "# signoff/stilbite_dpd.power.toml, which sign-off compares with this file."
puts $sources "\[power\]"
foreach net {VDD VSS} offset [list [expr {$pitch / 4}] [expr {3 * $pitch / 4}]] {
    set points {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            for {set y [expr {[$box yMin] + $offset}]} {$y < [$box yMax]} {incr y $pitch} {
                foreach step {-2 -1 0 1 2} {
                    set point [expr {$y + $step * $pad / 5}]
                    if {$point > [$box yMin] && $point < [$box yMax]} {
                        lappend points [format {["M9", %.3f, %.3f]} [um $x] [um $point]]
                    }
                }
            }
        }
    }
    puts $sources "sources.$net = \[[join $points {, }]\]"
    puts "pdn: [llength $points] $net feed points"
}
close $sources

save_stage
