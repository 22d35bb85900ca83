# Hand-off views: pieces that both levels and the hand-off checks share

# The port clocks of the given SDC files, as a constraint file of their own.
# write_timing_model leaves out every arc of a clock generated on an inner pin,
# so only the clocks defined on ports are kept; generated clocks reach their
# registers as the port clock through the divider gates. Port delays, loads,
# derates and the driving cell are left out, since the chip applies its own,
# and a driving cell would be counted into every arc of the view.
proc handoff_port_clocks {sdc_files out} {
    set kept {}
    foreach sdc $sdc_files {
        set source [open $sdc]
        foreach line [split [read $source] "\n"] {
            if {[regexp {^create_clock\s.*\[get_ports\s+\{?[A-Za-z_][\w\[\]]*\}?\]\s*$} $line]} {
                lappend kept $line
            }
        }
        close $source
    }
    if {![llength $kept]} {
        error "handoff: no clock on a port in $sdc_files"
    }
    set copy [open $out w]
    puts $copy [join $kept "\n"]
    close $copy
    return $kept
}

# Put a header comment and the library comment attribute into a Liberty file
# that write_timing_model wrote
proc handoff_note_liberty {file lines} {
    set source [open $file]
    set text [read $source]
    close $source
    set header "/*\n"
    foreach line $lines {
        append header " * $line\n"
    }
    append header " */\n"
    # The library's own comment attribute: the lines joined, quotes left out
    set comment [string map {\" '} [join $lines " "]]
    set count [regsub {comment\s*:\s*"";} $text "comment : \"$comment\";" text]
    if {$count != 1} {
        error "handoff: $file has no empty comment attribute to fill"
    }
    set target [open $file w]
    puts -nonewline $target $header$text
    close $target
}

# Register clock pins that set_input_delay and set_output_delay refer to, from
# the reference pins that at_mean_arrival chose while the SDC was read:
# {clock pin}
proc handoff_reference_pins {} {
    set found {}
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $key ,] clock label
        lappend found $clock $::clock_arrival::chosen($key)
    }
    return $found
}

# The routed design as the views' headers name it
proc handoff_design_words {} {
    if {[info exists ::handoff_design_file] && $::handoff_design_file eq "final.v"} {
        return "netlist (final.v with final.spef)"
    }
    return "database (final.odb with final.spef)"
}

# Write the constraints of one mode as they stand after reading, the mean
# arrivals resolved, with a header that says where they come from and what
# each reference pin's latency is at each corner
proc handoff_write_sdc {level mode source_sdc out corners} {
    set body $out.body
    write_sdc -digits 3 $body
    set lines [list \
        "$level $mode mode: hand-off constraints (ps, fF)" \
        "" \
        "Written by make handoff (flow/common/handoff.tcl) from $source_sdc, read with" \
        "OpenSTA's write_sdc on the routed [handoff_design_words] at the" \
        "[join $corners { and }] corners. It stands alone: the source's 'source /opt/signoff/sdc.tcl'" \
        "and its at_mean_arrival calls are resolved here. Every port budget counts" \
        "from the clock's mean arrival at the block's registers, written as" \
        "-reference_pin on the register clock pin whose latency is nearest that mean at" \
        "every corner. A tool without -reference_pin adds the pin's latency at its" \
        "corner to each budget of that clock:" \
        ""]
    lappend lines [format "%-6s %-8s %-9s %-9s %s" clock corner mean_ps ref_ps "reference pin"]
    # write_sdc leaves the arrivals to be found again
    sta::worst_slack_cmd max
    foreach {clock pin} [handoff_reference_pins] {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        foreach corner $corners {
            set mean [mean_clock_arrival $clock $corner]
            set own [expr {[dict exists $rising $clock $corner] ? [format %.1f [sta::time_sta_ui [dict get $rising $clock $corner]]] : "-"}]
            lappend lines [format "%-6s %-8s %-9.1f %-9s %s" $clock $corner $mean $own [get_full_name $pin]]
        }
    }
    if {![llength [handoff_reference_pins]]} {
        lappend lines "(no clock reference: the source SDC sets no budget against a mean arrival)"
    }
    set target [open $out w]
    foreach line $lines {
        puts $target [string trimright "# $line"]
    }
    set source [open $body]
    puts -nonewline $target [read $source]
    close $source
    close $target
    file delete $body
}

# Worst setup and hold slack at every port, every input of a register and
# every pin of a macro or memory, one line each, ps: what the hand-off SDC must
# reproduce. A register's inputs take in its scan and enable pins, which are
# the ones timed in scan shift.
proc handoff_write_slacks {file} {
    sta::worst_slack_cmd max
    set pins [concat [get_ports *] [get_pins -of_objects [all_registers] -filter "direction == input"]]
    foreach filter {"is_macro == 1" "is_memory == 1"} {
        set cells [get_cells -quiet -filter $filter *]
        if {[llength $cells]} {
            lappend pins {*}[get_pins -of_objects $cells]
        }
    }
    set rows {}
    foreach pin $pins {
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        lappend rows [format "%s %s %s" [get_full_name $pin] [handoff_slack $setup] [handoff_slack $hold]]
    }
    set out [open $file w]
    puts $out [join [lsort $rows] "\n"]
    close $out
    return [llength $rows]
}

# get_property gives slack in the session's time unit, INF where no path is constrained
proc handoff_slack {value} {
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return -
    }
    return [format %.2f $value]
}

# The routed design of a hand-off session: the database, or where HANDOFF_FROM
# is 'netlist' the netlist written from it. The ECO stage leaves its new cells
# in the database's top module under their flat names, beside the modules that
# hold the other cells, and OpenROAD's SPEF reader finds none of their pins
# there (STA-1650), so their nets would be timed with part of their wire. The
# netlist links flat, and the same SPEF then annotates every net. Returns the
# file read, for the views' headers.
proc handoff_read_design {build design} {
    if {[info exists ::env(HANDOFF_FROM)] && $::env(HANDOFF_FROM) eq "netlist"} {
        read_layouts
        read_verilog $build/final.v
        link_design $design
        return final.v
    }
    if {[info exists ::env(HANDOFF_FROM)] && $::env(HANDOFF_FROM) ni {"" database}} {
        error "handoff: HANDOFF_FROM is '$::env(HANDOFF_FROM)', not database or netlist"
    }
    read_db $build/final.odb
    return final.odb
}

# Stop the session unless the SPEF just read reaches every load of every net
# that it annotates: a driver with parasitics to only some of its loads is
# timed with part of its wire
proc handoff_require_annotation {spef} {
    sta::redirect_string_begin
    report_parasitic_annotation
    set log [sta::redirect_string_end]
    if {![regexp {Found (\d+) partially unannotated drivers} $log -> partial]} {
        error "handoff: report_parasitic_annotation gave no count of partially annotated drivers"
    }
    if {$partial > 0} {
        error "handoff: $partial drivers have parasitics in $spef to only some of their loads"
    }
    puts "handoff: every driver that $spef annotates is annotated to all of its loads"
}

# One mode's hand-off SDC and slack table, in a session of its own on the
# routed design at the flow's corners, the extraction read at each
proc handoff_sdc_session {level mode} {
    set corners {slow fast}
    set build $::env(BLOCK_BUILD)
    read_timing_libraries $corners
    set ::handoff_design_file [handoff_read_design $build $level]
    foreach corner $corners {
        read_spef -corner $corner $build/final.spef
    }
    handoff_require_annotation $build/final.spef
    # Port budgets count from the mean arrival with the tree built; the test
    # inputs are held as the mode says, not left free as the flow does
    set ::clock_tree_built 1
    set source_sdc constraints/$level.$mode.sdc
    read_sdc $source_sdc
    set_propagated_clock [all_clocks]
    set out $::env(HANDOFF_DIR)/$level.$mode.sdc
    handoff_write_sdc $level $mode $source_sdc $out $corners
    puts "handoff: wrote $out"
    set count [handoff_write_slacks $::env(HANDOFF_WORK)/$level.$mode.slacks]
    puts "handoff: wrote the slack of $count ports and register pins to $::env(HANDOFF_WORK)/$level.$mode.slacks"
}
