# stilbite_dpd hand-off views, one step a session:
#   HANDOFF_STEP=liberty HANDOFF_CORNER=slow|fast|typical  the timing model of one corner
#   HANDOFF_STEP=lef                                       the abstract
#   HANDOFF_STEP=sdc HANDOFF_MODE=func|shift               one mode's constraints
#   HANDOFF_STEP=spef                                      final.spef of a stage that wrote none

source $::env(FLOW_DIR)/stilbite_dpd/setup.tcl
source $::env(FLOW_DIR)/common/handoff.tcl

set build $::env(BLOCK_BUILD)
set out $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)

# Names of ports in a list, a bus as one entry with its bit count
proc port_groups {names} {
    set counts [dict create]
    foreach name $names {
        set base [regsub {\[\d+\]$} $name ""]
        dict incr counts $base
    }
    set groups {}
    foreach base [lsort [dict keys $counts]] {
        set width [llength [get_ports -quiet "$base\[*\]"]]
        if {$width > 0} {
            lappend groups "$base ([dict get $counts $base] of $width bits)"
        } else {
            lappend groups $base
        }
    }
    return $groups
}

# Ports whose arcs start or end at a pin of the given masters: inputs that
# reach their data pins, outputs that their outputs reach. Clock ports are left
# out: their arcs are the tree's latency, not the macros' timing.
proc ports_through {masters} {
    set memories {}
    foreach master $masters {
        foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
            lappend memories $cell
        }
    }
    if {![llength $memories]} {
        return [list 0 {}]
    }
    set clocks {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set clocks [get_full_name $source] 1
        }
    }
    set ports [dict create]
    foreach port [get_ports *] {
        dict set ports [get_full_name $port] 1
    }
    set found [dict create]
    set inputs [get_pins -of_objects $memories -filter "direction == input"]
    set outputs [get_pins -of_objects $memories -filter "direction == output"]
    foreach pin [concat [get_fanin -to $inputs -startpoints_only -flat] [get_fanout -from $outputs -endpoints_only -flat]] {
        set name [get_full_name $pin]
        if {[dict exists $ports $name] && ![dict exists $clocks $name]} {
            dict set found $name 1
        }
    }
    return [list [llength $memories] [dict keys $found]]
}

switch $::env(HANDOFF_STEP) {
    liberty {
        set corner $::env(HANDOFF_CORNER)
        # One corner alone: with several loaded, write_timing_model gives every
        # view the slow corner's clock-to-output
        read_timing_libraries [list $corner]
        set ::handoff_design_file [handoff_read_design $build stilbite_dpd]
        set views_sdc $work/views_$corner.sdc
        set clocks [handoff_port_clocks $::env(SDC_FILES) $views_sdc]
        read_sdc $views_sdc
        read_spef $build/final.spef
        handoff_require_annotation $build/final.spef
        set_propagated_clock [all_clocks]
        set view $out/stilbite_dpd_$corner.lib
        write_timing_model -library_name stilbite_dpd_$corner -cell_name stilbite_dpd $view

        set masters [lmap lib $::env(SRAM_LIBS) {file rootname [file tail $lib]}]
        lassign [ports_through $masters] memory_count estimated
        set lines [list \
            "stilbite_dpd timing model, $corner corner, written by make handoff" \
            "(flow/stilbite_dpd/handoff.tcl) with OpenROAD's write_timing_model in a session" \
            "with this corner alone loaded, on the routed top: $::handoff_design_file, its extraction" \
            "final.spef read, clocks propagated. Constraints:" \
            {*}[lmap line $clocks {string cat "  " $line}] \
            "Left out: the generated clocks clk_h and clk_q (their registers are timed from" \
            "clk_f through the divider gates: apply the top's multicycle paths, 2 clk_f" \
            "cycles for clk_h ports and 4 for clk_q ports), port delays, loads, derates" \
            "and set_driving_cell. Setup and hold are for an ideal input edge at the pin." \
            "The eight dpd_path partitions are timed through their own $corner view." \
            "ESTIMATE: the $memory_count memories ([join $masters {, }]) have a typical" \
            "view only, which stands in for every corner here, without the constraints'" \
            "10% memory derate (write_timing_model drops derates). Every figure that rests" \
            "on them is an estimate."]
        if {[llength $estimated]} {
            lappend lines "These ports' arcs start or end at a memory pin:"
            foreach group [port_groups $estimated] {
                lappend lines "  $group"
            }
        } else {
            lappend lines \
                "No port arc of this view starts or ends at a memory pin (each port's cone" \
                "was traced to the memories' pins in this session): the top registers every" \
                "memory's inputs and outputs. The memories bear on the top's internal paths," \
                "which this view does not carry and which the top's own timing holds as an" \
                "estimate, and on the clk_f clock-tree arcs through their clock pins' load."
        }
        handoff_note_liberty $view $lines
        puts "handoff: wrote $view, [llength $estimated] ports rest on the memories"
    }
    lef {
        read_db $build/final.odb
        # Every layer that the top uses is blocked whole, as the partition's view is
        write_abstract_lef -bloat_occupied_layers $out/stilbite_dpd.lef
        puts "handoff: wrote $out/stilbite_dpd.lef"
    }
    sdc {
        handoff_sdc_session stilbite_dpd $::env(HANDOFF_MODE)
    }
    spef {
        # Extract as write_final_views does, into a part file first so that a
        # session that stops leaves no SPEF newer than the database
        read_db $build/final.odb
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
        write_spef $build/final.spef.part
        file rename -force $build/final.spef.part $build/final.spef
        puts "handoff: wrote $build/final.spef from $build/final.odb"
    }
    default {
        error "handoff: stilbite_dpd has no step $::env(HANDOFF_STEP)"
    }
}
