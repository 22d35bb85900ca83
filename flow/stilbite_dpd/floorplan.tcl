# stilbite_dpd floorplan

source $::env(FLOW_DIR)/stilbite_dpd/setup.tcl

# Read the netlist
read_layouts
read_timing_libraries
read_verilog $::env(STAGE_INPUT)
link_design $::env(DESIGN)
restrict_cells
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]

proc gcd {a b} {
    while {$b != 0} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return $a
}

proc lcm {a b} {
    return [expr {$a / [gcd $a $b] * $b}]
}

# Find the grid that keeps strip pins on the top's tracks.
# A strip stands on a row boundary and on a multiple of the pitch of every
# layer that carries its pins, so that those pins lie on the top's own tracks.
set strip [$db findMaster dpd_path]
set strip_width [$strip getWidth]
set strip_height [$strip getHeight]
set site [core_site]
set grid_x [$site getWidth]
set grid_y [$site getHeight]
foreach mterm [$strip getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set grid_y [lcm $grid_y [$layer getPitch]]
            } else {
                set grid_x [lcm $grid_x [$layer getPitch]]
            }
        }
    }
}
puts [format "floorplan: strip %.3f x %.3f um on a grid of %.3f x %.3f um" \
    [um $strip_width] [um $strip_height] [um $grid_x] [um $grid_y]]

# Fit the core to the strip and a column of rows on each side of it, for the
# band ports' buffers, and make the die 1.6 times as tall as it is wide
set margin_x [round_up [dbu $::env(CORE_MARGIN_X_UM)] $grid_x]
set margin_y [round_up [dbu $::env(CORE_MARGIN_Y_UM)] $grid_y]
set column [round_up [dbu $::env(BAND_COLUMN_UM)] $grid_x]
set core_width [expr {$strip_width + 2 * $column}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {round($die_width * $::env(OUTLINE_ASPECT) / $grid_y) * $grid_y}]
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$die_height - $margin_y}]

# Stack the strips from the north edge of the core, each channel rounded up
# to the strip grid. The south region takes the rest, and must hold the two
# capture tiers with their keep-outs.
set channel [dbu $::env(STRIP_CHANNEL_UM)]
set strip_pitch [round_up [expr {$strip_height + $channel}] $grid_y]
set channel [expr {$strip_pitch - $strip_height}]
set highest_strip [expr {($core_top - $strip_height) / $grid_y * $grid_y}]
set lowest_strip [expr {$highest_strip - 7 * $strip_pitch}]
set south_height [expr {$lowest_strip - $channel - $margin_y}]
set capture_height [[$db findMaster fakeram_256x64] getHeight]
set needed [expr {2 * $capture_height + 3 * [dbu $::env(MACRO_HALO_Y_UM)]}]
if {$south_height < $needed} {
    utl::error FLW 902 "south region of [um $south_height] um is lower than the [um $needed] um of the capture tiers"
}
puts [format "floorplan: die %.3f x %.3f um (%.3f), core %.3f x %.3f um, band columns %.3f um, channel %.3f um, south region %.3f um" \
    [um $die_width] [um $die_height] [expr {double($die_height) / $die_width}] [um $core_width] \
    [um [expr {$core_top - $margin_y}]] [um $column] [um $channel] [um $south_height]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [um $die_width] [um $die_height]] \
    -core_area [list [um $margin_x] [um $margin_y] [um $core_right] [um $core_top]]
source $::platform/openRoad/make_tracks.tcl

# Remove synthesis buffers, which repair rebuilds from placement
remove_buffers

# Swap in scan flops before any placement so that every stage sees their area and setup
replace_scan_flops scan_en

# Stack the strips in path order, path 0 at the north, across the core
# between the band columns
set strips [instances_of dpd_path]
if {[llength $strips] != 8} {
    utl::error FLW 901 "expected 8 dpd_path instances, found [llength $strips]"
}
set y $highest_strip
foreach inst $strips {
    $inst setOrient R0
    $inst setLocation [expr {$margin_x + $column}] $y
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s at (%.3f, %.3f)" [$inst getName] [um [expr {$margin_x + $column}]] [um $y]]
    set y [expr {$y - $strip_pitch}]
}

report_stage floorplan
save_stage
