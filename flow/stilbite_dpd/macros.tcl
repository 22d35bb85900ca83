# stilbite_dpd macro placement

source $::env(FLOW_DIR)/stilbite_dpd/setup.tcl
load_stage
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[core_site] getWidth]

# The memories' pins lie on M4 every 0.144 um from 0.06 um above the origin,
# so the origin goes on a multiple of the M4 track pitch to put every pin on
# a track. Off the tracks, detailed routing found no path to some of them.
proc place_sram {inst x y orient} {
    set y [round_up $y [dbu 0.048]]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-40s %-2s at (%.3f, %.3f)" [$inst getName] $orient [um $x] [um $y]]
}

set captures [instances_of fakeram_256x64]
set grams [instances_of fakeregfile_128x64]
if {[llength $captures] != 16 || [llength $grams] != 6} {
    utl::error FLW 911 "expected 16 capture and 6 Gram macros, found [llength $captures] and [llength $grams]"
}

# Keep the east end of the south region for the Gram store, two tiers of
# real and imaginary stores, each pair facing across a channel for its
# read-modify-write logic
set gram_width [[[lindex $grams 0] getMaster] getWidth]
set gram_height [[[lindex $grams 0] getMaster] getHeight]
set gram_channel [expr {[dbu $::env(GRAM_CHANNEL_UM)] / $site_width * $site_width}]
set gram_pair [expr {2 * $gram_width + $gram_channel}]
set gram_west [expr {([$core xMax] - 2 * $gram_pair) / $site_width * $site_width}]

# Stand the capture memories in four pairs of columns west of it.
# Column k holds feedback memory k on the south core edge and reference memory
# k + 8 above it. All pins are on the west edge in R0, so the even column of a
# pair is mirrored and both face the channel between them, while neighbouring
# pairs stand back to back.
set capture_width [[[lindex $captures 0] getMaster] getWidth]
set capture_height [[[lindex $captures 0] getMaster] getHeight]
set halo_x [dbu $::env(MACRO_HALO_X_UM)]
set pair_width [expr {($gram_west - $halo_x - [$core xMin]) / 4 / $site_width * $site_width}]
set capture_channel [expr {$pair_width - 2 * $capture_width}]
if {$capture_channel < [dbu $::env(MIN_ROW_UM)] + 2 * $halo_x} {
    utl::error FLW 912 "capture channel of [um $capture_channel] um leaves rows without taps"
}
puts [format "floorplan: capture channels %.3f um, Gram channels %.3f um" [um $capture_channel] [um $gram_channel]]

# Leave a row between the capture tiers. Abutted, the upper memory's lowest
# data pin (0.06 um above its edge) could only be reached by an M4 wire that
# broke the spacing to the lower memory's obstruction, at each of the eight
# columns.
set tier_gap [[core_site] getHeight]
for {set column 0} {$column < 8} {incr column} {
    set pair_x [expr {[$core xMin] + $column / 2 * $pair_width}]
    if {$column % 2 == 0} {
        set x $pair_x
        set orient MY
    } else {
        set x [expr {$pair_x + $pair_width - $capture_width}]
        set orient R0
    }
    place_sram [lindex $captures $column] $x [$core yMin] $orient
    place_sram [lindex $captures [expr {$column + 8}]] $x [expr {[$core yMin] + $capture_height + $tier_gap}] $orient
}

# Place pairs 0 and 1 in the lower tier and pair 2 above pair 0
set halo_y [dbu $::env(MACRO_HALO_Y_UM)]
set row [[core_site] getHeight]
set upper_tier [expr {[$core yMin] + [round_up [expr {$gram_height + 2 * $halo_y}] $row]}]
foreach pair {0 1 2} x [list $gram_west [expr {$gram_west + $gram_pair}] $gram_west] \
        y [list [$core yMin] [$core yMin] $upper_tier] {
    place_sram [lindex $grams [expr {2 * $pair}]] $x $y MY
    place_sram [lindex $grams [expr {2 * $pair + 1}]] [expr {$x + $gram_width + $gram_channel}] $y R0
}

# Keep M2 to M4 out of the south margin under the Gram stores and out of the
# gap between their tiers. The stores' write and read buses cross the column
# of abutted stores between the two Gram channels, and CUGR took them through
# both on M4 (52.6 of the drt stage's 129 of overflow, 1.1), where they
# overflowed; over the stores they cross on M6. The margin's keep-out stops
# 0.1 um short of the core, so that the first row's rails keep their vias.
# The gap holds rows, so a placement blockage keeps logic out of it: three
# inverters placed there could not reach their pins under the M2 keep-out,
# and detailed routing stayed at 33 to 41 violations from its sixth to its
# seventeenth iteration. With M2 left free in the gap instead, the global
# route's overflow rose from 34 to 115.
set tech [[ord::get_db] getTech]
set gram_boxes [lmap inst $grams {$inst getBBox}]
set gram_low [lindex [lsort -integer [lmap box $gram_boxes {$box yMax}]] 0]
set gram_high [lindex [lsort -integer [lmap box $gram_boxes {$box yMin}]] end]
set column_west [expr {$gram_west + $gram_width + $gram_channel}]
set column_east [expr {$gram_west + $gram_pair + $gram_width}]
# The stores' pins lie on M4 along their west edges, so on M4 the gap's
# keep-out stops 0.05 um short of both tiers, beyond M4's corner spacing of
# 0.048 um. Ending on the upper store's edge, it stood too close to a wire
# on that store's read_re[0] pin (sign-off's routing check).
set gap_margin [dbu 0.05]
foreach layer_name {M2 M3 M4} {
    set layer [$tech findLayer $layer_name]
    odb::dbObstruction_create $block $layer [expr {$gram_west - [dbu 1.5]}] [[$block getDieArea] yMin] [[$block getDieArea] xMax] [expr {[$core yMin] - [dbu 0.1]}]
    set margin [expr {$layer_name eq "M4" ? $gap_margin : 0}]
    odb::dbObstruction_create $block $layer $column_west [expr {$gram_low + $margin}] $column_east [expr {$gram_high - $margin}]
}
puts [format "floorplan: M2 to M4 kept out of the Gram margin and of the tier gap over x %.3f to %.3f um" [um $column_west] [um $column_east]]

# Leave out the rows under the M6 supply pair at the centre of each channel.
# A cell there had its pins in a gcell with no M6 capacity, so CUGR could not
# take its net up to the M7 crossings over the strips and sent it along the
# channel and up the band columns instead (channels and band columns: 42 of
# the drt stage's 129 of overflow, 1.1).
set pair_reach [dbu 0.54]
set strips [lsort -integer -index 1 [lmap inst [instances_of dpd_path] {list $inst [[$inst getBBox] yMin]}]]
set cut_rows 0
foreach lower [lrange $strips 0 end-1] upper [lrange $strips 1 end] {
    set below [[lindex $lower 0] getBBox]
    set above [[lindex $upper 0] getBBox]
    set centre [expr {([$below yMax] + [$above yMin]) / 2}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $centre - $pair_reach && [$box yMax] <= $centre + $pair_reach} {
            odb::dbRow_destroy $row
            incr cut_rows
        }
    }
}
puts "floorplan: $cut_rows rows left out under the channels' M6 pairs"

# Cut rows around every macro and insert taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $::env(MACRO_HALO_X_UM) -halo_width_y $::env(MACRO_HALO_Y_UM)
puts "floorplan: [llength [$block getRows]] rows after the macro keep-outs"

# Keep logic out of the tier gap's rows, east of their end caps
set gap_west $column_west
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] || [$box xMax] <= $column_west || [$box xMin] >= $column_east ||
        [$box yMax] <= $gram_low || [$box yMin] >= $gram_high} continue
    set gap_west [expr {max($gap_west, [$box xMax])}]
}
odb::dbBlockage_create $block $gap_west $gram_low $column_east $gram_high
puts [format "floorplan: placement blockage over the tier gap from x %.3f to %.3f um" [um $gap_west] [um $column_east]]

# Rows in the band columns beside the strips.
# tapcell cut every row within the keep-out of a strip, the columns with them.
# Each column gets a row of its own beside each strip at each row height from
# the strip's south edge to its north edge, with an end cap at each end as
# tapcell sets them; the rows over the keep-out's height above and below stay
# out, as elsewhere. The band ports' buffers stand there, level with their
# pins (place.tcl).
set site [core_site]
set row_height [$site getHeight]
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set band_rows 0
foreach inst [instances_of dpd_path] {
    set strip [$inst getBBox]
    foreach side {west east} x_min [list [$core xMin] [$strip xMax]] x_max [list [$strip xMin] [$core xMax]] {
        set sites [expr {($x_max - $x_min) / [$site getWidth]}]
        if {$sites < 2 * [$tap_master getWidth] / [$site getWidth] + 5} {
            utl::error FLW 914 "band column of [um [expr {$x_max - $x_min}]] um on the $side side of [$inst getName] holds no buffer"
        }
        for {set y [$strip yMin]} {$y + $row_height <= [$strip yMax]} {incr y $row_height} {
            # Rows alternate from the core's south edge, the first one MX
            set index [expr {($y - [$core yMin]) / $row_height}]
            set orient [expr {$index % 2 ? "MX" : "R0"}]
            set name "BAND_ROW_[$inst getName]_${side}_$index"
            odb::dbRow_create $block $name $site $x_min $y $orient HORIZONTAL $sites [$site getWidth]
            set left [odb::dbInst_create $block $tap_master "BAND_EDGE_${name}_Left"]
            $left setOrient $orient
            $left setLocation $x_min $y
            $left setPlacementStatus LOCKED
            set right [odb::dbInst_create $block $tap_master "BAND_EDGE_${name}_Right"]
            $right setOrient [expr {$orient eq "R0" ? "MY" : "R180"}]
            $right setLocation [expr {$x_max - [$tap_master getWidth]}] $y
            $right setPlacementStatus LOCKED
            incr band_rows
        }
    }
}
puts "floorplan: $band_rows rows in the band columns beside the strips"

check_macros

save_stage
