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

# Write the bump model for sign-off's drop analysis.
# Each rail has a bump every bump pitch along each of its M9 straps, VSS
# bumps half a pitch from VDD ones. A bump feeds its strap at five points
# across its pad, since a single point overstates the drop in thin M9.
set block [ord::get_db_block]
set pitch [dbu $bump_pitch]
set pad [dbu $::env(BUMP_PAD_UM)]
set sources [open $::reports/power_sources.toml w]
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
