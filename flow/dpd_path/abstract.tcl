# dpd_path abstract views

source $::env(FLOW_DIR)/dpd_path/setup.tcl
set corner $::env(ABSTRACT_CORNER)
set out $::env(ABSTRACT_DIR)

# Load one corner alone. With several loaded, write_timing_model gives the
# fast view the slow corner's clock-to-output, which hides hold at the top.
read_timing_libraries [list $corner]
read_db $::env(STAGE_INPUT)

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
    puts "abstract: wrote $out/dpd_path.lef"
}
