# dpd_path abstract views

source $::env(FLOW_DIR)/dpd_path/setup.tcl
set corner $::env(ABSTRACT_CORNER)
set out $::env(ABSTRACT_DIR)

# Load one corner alone. With several loaded, write_timing_model gives the
# fast view the slow corner's clock-to-output, which hides hold at the top.
read_timing_libraries [list $corner]
read_db $::env(STAGE_INPUT)

# Supply pins of the layout view, as segments of each M6 strap.
# The top's static drop analysis sinks a block's current at the centre of
# each of its supply pin shapes. With each strap a single shape across the
# strip, a strip's 41 mA went to seven points at its middle and flowed there
# along M6 and the top's M8 (sign-off's ir at 1e714e3: 6.87% on VDD, 7.69% on
# VSS, worst at the strips' centres; OpenROAD's analyze_power_grid on that
# route read 7.0% with whole straps and 1.6% with segments). Each strap is
# therefore written as segments one top strap pitch long, each centred on a
# crossing of the top's M7 strap of its net, so that the sinks stand where the
# top's vias land; the two end segments reach the strap's ends and are longer
# or shorter than the pitch. The segments abut and cover the strap whole, so the
# geometry is unchanged. The pitch and centres are the top's M7 straps in the
# strip's coordinates (flow/stilbite_dpd/pdn.tcl), and the top's power grid
# stage checks that a via lands at each segment's centre.
set ::supply_pin_pitch 10.8
set ::supply_pin_centres {VDD 3.024 VSS 2.000}
proc split_supply_pins {lef} {
    set source [open $lef]
    set lines [split [read $source] "\n"]
    close $source
    set kept {}
    set pin ""
    set layer ""
    set segments 0
    foreach line $lines {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
            set pin ""
        }
        regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
        if {[dict exists $::supply_pin_centres $pin] && $layer eq "M6" &&
            [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
            set pitch $::supply_pin_pitch
            set centre [dict get $::supply_pin_centres $pin]
            # One segment for each crossing, cut halfway between crossings,
            # the end segments reaching the strap's ends
            set crossings {}
            for {set k 0} {$centre + $k * $pitch < $x1} {incr k} {
                set crossing [expr {$centre + $k * $pitch}]
                if {$crossing > $x0} {
                    lappend crossings $crossing
                }
            }
            set edges [list $x0]
            foreach crossing [lrange $crossings 0 end-1] {
                lappend edges [expr {$crossing + $pitch / 2}]
            }
            lappend edges $x1
            foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
                lappend kept [format "%sRECT  %.3f %s %.3f %s ;" $indent $left $y0 $right $y1]
                incr segments
            }
            continue
        }
        lappend kept $line
    }
    if {$segments == 0} {
        utl::error FLW 140 "no M6 supply pin shapes found in $lef"
    }
    set target [open $lef w]
    puts -nonewline $target [join $kept "\n"]
    close $target
    puts "abstract: supply pins written as $segments segments"
}

# Keep only the port clock of the constraints. write_timing_model leaves out
# every arc of a clock generated on an inner pin, so clk_h and clk_q stay out
# and clk_f reaches their registers through the divider gates, which is what
# the top's multicycle paths count from. Port delays, derates and the driving
# cell stay out too, since the top applies its own, and a driving cell would
# be counted into every arc of the view.
set views_sdc $out/abstract.sdc
set copy [open $views_sdc w]
foreach sdc $::env(SDC_FILES) {
    set source [open $sdc]
    foreach line [split [read $source] "\n"] {
        if {[regexp {^create_clock\s.*\[get_ports clk_f\]} $line]} {
            puts $copy $line
        }
    }
    close $source
}
close $copy
read_sdc $views_sdc
source $::platform/setRC.tcl
set routed [expr {$::env(ABSTRACT_STAGE) eq "final"}]
if {$routed} {
    # The routed partition: its clock tree propagated, its own extraction read
    set_propagated_clock [all_clocks]
    read_spef $::env(BLOCK_BUILD)/final.spef
} else {
    estimate_parasitics -placement
}

# Write the timing view of this corner
set view $out/dpd_path_$corner.lib
write_timing_model -library_name dpd_path_$corner -cell_name dpd_path $view

# Before the tree, drop the clock tree path groups from the view.
# write_timing_model measures the latency on the unbuffered clock nets (8.8 ns
# at the slow corner), and the top would take every output arc that much early.
# Without them the view times each arc from an ideal clock pin, as the
# partition was placed. The routed view keeps them: they give the top's tree
# the partition's own insertion delay.
if {!$routed} {
    set source [open $view]
    set lines [split [read $source] "\n"]
    close $source
    set kept {}
    set group {}
    set depth 0
    foreach line $lines {
        if {$depth == 0 && [regexp {^\s*timing\s*\(\)\s*\{} $line]} {
            set group [list $line]
            set depth 1
            continue
        }
        if {$depth == 0} {
            lappend kept $line
            continue
        }
        lappend group $line
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth == 0 && ![regexp {timing_type\s*:\s*(min|max)_clock_tree_path} [join $group "\n"]]} {
            lappend kept {*}$group
        }
    }
    set target [open $view w]
    puts -nonewline $target [join $kept "\n"]
    close $target
}
puts "abstract: wrote $view"

# Write the layout view once. Every layer that the strip uses (M1 to M6) is
# blocked whole, so that the top routes over it on M7 only.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/dpd_path.lef
    split_supply_pins $out/dpd_path.lef
    puts "abstract: wrote $out/dpd_path.lef"
}
