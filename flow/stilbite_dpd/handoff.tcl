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

# write_timing_model builds each clocked output arc from the arrival at the
# port with no load on it, plus the port driver's own table along the load
# axis less its delay at the net's load (OpenSTA's MakeTimingModel): the wire
# inside the block is left out of the axis load, and its delay stays that of
# an unloaded port. On the release run of 1.2 that made the slow view of
# apb_prdata[0], whose BUFx2 drives 7.8 fF of wire to the pin, 21 ps early at
# 5.76 fF (577.4 ps in place of 598.6 ps). Each clocked output table of the
# view is therefore measured again: at each load of its axis, every measured
# output carries that load, the extraction is read again (OpenSTA keeps a
# driver's reduced parasitics and delay once found, and a later set_load alone
# does not change them), and the table takes the worst arrival at the port
# from the related clock's rising edge, and the port's slew.
# Returns {tables loads largest_change_ps where}.
proc measure_output_arcs {view clock_lines spef} {
    set clock_of [dict create]
    foreach line $clock_lines {
        if {[regexp -- {-waveform} $line]} {
            error "handoff: '$line': a clock with a waveform of its own is not measured"
        }
        if {![regexp -- {-name\s+(\S+)\s.*\[get_ports\s+\{?([^\]\}\s]+)\}?\]} $line -> name port]} {
            error "handoff: '$line': no clock name and port read"
        }
        dict set clock_of $port $name
    }
    set source [open $view]
    set lines [split [read $source] "\n"]
    close $source
    # Each clocked output table: {line port clock kind loads}
    set tables {}
    set pin ""
    set output 0
    set related ""
    set type ""
    set kind ""
    set index {}
    set number 0
    foreach line $lines {
        if {[regexp {^\s*pin\s*\(\s*"?([^"\)]+)"?\s*\)\s*\{} $line -> name]} {
            set pin $name
            set output 0
        } elseif {[regexp {^\s*direction\s*:\s*(\w+)\s*;} $line -> direction]} {
            set output [expr {$direction eq "output"}]
        } elseif {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
            set related ""
            set type ""
        } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> name]} {
            set related $name
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> name]} {
            set type $name
        } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(\s*(\w+)\s*\)\s*\{} $line -> name]} {
            set kind $name
            set index {}
        } elseif {[regexp {^\s*index_1\s*\(\s*"([^"]*)"\s*\)\s*;} $line -> values]} {
            set index [lmap value [split $values ,] {string trim $value}]
        } elseif {[regexp {^\s*values\s*\(} $line] && $output && $kind ne ""} {
            if {$type eq "rising_edge"} {
                if {![dict exists $clock_of $related]} {
                    error "handoff: output $pin has an arc from $related, which is no clock port"
                }
                if {![regexp {^\s*values\s*\(\s*"[^"]*"\s*\)\s*;\s*$} $line] || ![llength $index]} {
                    error "handoff: output $pin: its $kind table is not one load axis with its values on one line"
                }
                lappend tables [list $number $pin [dict get $clock_of $related] $kind $index]
            } elseif {$type ne ""} {
                error "handoff: output $pin has a $type arc, which is not measured"
            }
            set kind ""
        }
        incr number
    }
    if {![llength $tables]} {
        error "handoff: $view has no clocked output table to measure"
    }
    set loads {}
    set ports [dict create]
    foreach table $tables {
        lassign $table number port clock kind index
        lappend loads {*}$index
        dict set ports $port $clock 1
    }
    set loads [lsort -real -unique $loads]
    dict for {port clocks} $ports {
        foreach clock [dict keys $clocks] {
            set_output_delay 0 -add_delay -clock [get_clocks $clock] [get_ports $port]
        }
    }
    # Arrival and slew of each port, from each of its clocks, at each load.
    # The paths are found before the slews are read: with each port's slew
    # read first, eight ports (fb_a_tready and scan_out[34] among them) kept
    # the first load's figures at every later load, in the view's session and
    # in one of their own alike; the growth check below stops that order.
    set measured [dict create]
    foreach load $loads {
        dict for {port clocks} $ports {
            set_load $load [get_ports $port]
        }
        read_spef $spef
        dict for {port clocks} $ports {
            set pin [get_ports $port]
            foreach rf {rise fall} {
                foreach clock [dict keys $clocks] {
                    set paths [find_timing_paths -path_delay max -rise_from [get_clocks $clock] -${rf}_to $pin \
                        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
                    if {![llength $paths]} {
                        error "handoff: no path from $clock to a $rf edge at $port at $load fF"
                    }
                    set points [get_property [lindex $paths 0] points]
                    dict set measured [list $port $clock $rf $load] [get_property [lindex $points end] arrival]
                }
                dict set measured [list $port slew $rf $load] [get_property $pin slew_max_$rf]
            }
        }
    }
    dict for {port clocks} $ports {
        set_load 0 [get_ports $port]
    }
    read_spef $spef
    # The tables with the measured values
    set largest 0.0
    set where ""
    foreach table $tables {
        lassign $table number port clock kind index
        set line [lindex $lines $number]
        regexp {^\s*values\s*\(\s*"([^"]*)"} $line -> old
        set old [lmap value [split $old ,] {string trim $value}]
        set rf [expr {[string match *rise* $kind] ? "rise" : "fall"}]
        set key [expr {[string match cell_* $kind] ? $clock : "slew"}]
        set new {}
        set previous ""
        foreach load $index before $old {
            set value [dict get $measured [list $port $key $rf $load]]
            # A delay or slew that does not grow with the load was timed stale
            if {$previous ne "" && $value <= $previous} {
                error "handoff: $port $kind does not grow with the load ($previous, then $value at $load fF): stale timing"
            }
            set previous $value
            lappend new [format %.5f $value]
            if {[string match cell_* $kind] && abs($value - $before) > abs($largest)} {
                set largest [expr {$value - $before}]
                set where "$port $kind at $load fF"
            }
        }
        regexp {^(\s*)} $line -> indent
        lset lines $number "${indent}values(\"[join $new ,]\");"
    }
    set target [open $view w]
    puts -nonewline $target [join $lines "\n"]
    close $target
    return [list [llength $tables] [llength $loads] $largest $where]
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
            "Every clocked output arc's delay and transition tables are measured again by" \
            "OpenSTA at each load of their axis in a session of their own, since" \
            "write_timing_model leaves the wire inside the block out of the load axis" \
            "(HANDOFF_STEP=outputs: see the note at the end of this header)." \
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
    outputs {
        # In a session of its own, so that nothing of write_timing_model's own
        # timing stays behind
        set corner $::env(HANDOFF_CORNER)
        read_timing_libraries [list $corner]
        handoff_read_design $build stilbite_dpd
        set views_sdc $work/views_$corner.sdc
        set clocks [handoff_port_clocks $::env(SDC_FILES) $views_sdc]
        read_sdc $views_sdc
        read_spef $build/final.spef
        set_propagated_clock [all_clocks]
        set view $out/stilbite_dpd_$corner.lib
        lassign [measure_output_arcs $view $clocks $build/final.spef] table_count load_count largest where
        set note [format "%d clocked output tables measured again at %d loads by make handoff; largest change from write_timing_model's %+.1f ps (%s)" \
            $table_count $load_count $largest $where]
        set source [open $view]
        set text [read $source]
        close $source
        if {[regsub {\n \*/\n} $text "\n * $note.\n */\n" text] != 1} {
            error "handoff: $view has no header to note the measurement in"
        }
        set target [open $view w]
        puts -nonewline $target $text
        close $target
        puts "handoff: $note"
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
