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
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$bump_pitch / 4 - 1.6}] -pitch [expr {$bump_pitch / 2}] -offset 4.0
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

# Reach the SRAMs' M4 supply pins through the core M5 straps
set halo_x $::env(MACRO_HALO_X_UM)
set halo_y $::env(MACRO_HALO_Y_UM)
define_pdn_grid -macro -cells {fakeram_256x64 fakeregfile_128x64} -name sram -voltage_domains CORE \
    -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
pdngen
check_supply_grid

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
set block [ord::get_db_block]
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
