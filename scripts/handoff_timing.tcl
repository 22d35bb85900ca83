# Timing of chosen ports of the routed top, read back from its hand-off views,
# for the comparison with the top's Liberty (scripts/handoff_check.py)
#
# Reads the hand-off netlist, SPEF and, for the clocks, the hand-off SDC of
# stilbite_dpd at one corner, the partitions through their hand-off Liberty
# of that corner and the memories through their typical view, as the top's
# Liberty was written: the port clocks alone, propagated, no port delay, load,
# derate or driving cell. Then, for each port, with a zero delay on it:
#   input   setup and hold margin of its worst path into the clock's registers,
#           rise and fall at the pin: the period less the setup slack, and the
#           hold slack negated, as write_timing_model counts them
#   output  the arrival at the pin from the clock's rising edge, rise and fall,
#           with the given load on the pin, set on every output before timing
# Writes one line a figure to CHECK_OUT: port kind rf value_ps.
#   CHECK_CORNER CHECK_NETLIST CHECK_SPEF CHECK_SDC CHECK_PORTS CHECK_OUT
# With CHECK_FLAT_NETLIST and CHECK_FLAT_SPEF, the partitions are read flat,
# as their netlist with their SPEF at each placement.

if {[info commands suppress_message] eq ""} {
    proc suppress_message {args} {}
}
source flow/common/setup.tcl
source flow/common/handoff.tcl

set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)
read_timing_libraries [list $corner]
# Flat: the partitions read as their own netlist and SPEF, not their Liberty
set flat [expr {[info exists ::env(CHECK_FLAT_NETLIST)] && $::env(CHECK_FLAT_NETLIST) ne ""}]
if {$flat} {
    read_verilog $::env(CHECK_FLAT_NETLIST)
}
read_verilog $::env(CHECK_NETLIST)
if {![link_design stilbite_dpd]} {
    puts "timing: the netlist does not link"
    exit 2
}
set clocks [handoff_port_clocks [list $::env(CHECK_SDC)] $out.sdc]
read_sdc $out.sdc
# Each output's load is set before the SPEF is read and before anything is
# timed. OpenSTA keeps a driver's reduced parasitics and delay once found, and
# a later set_load on the output port it drives does not change them (OpenSTA
# issue "Output-port external load changes don't invalidate the driver delay
# (stale timing)"): read so, every output after the first was timed at the load
# of the session's first timing, none (apb_prdata[0] at slow: 582.5 ps in place
# of 598.6 ps at 5.76 fF, release run of 1.2).
foreach {port clock load} $::env(CHECK_PORTS) {
    set pin [get_ports $port]
    if {[get_property $pin direction] ne "input"} {
        set_load $load $pin
    }
}
read_spef $::env(CHECK_SPEF)
if {$flat} {
    set placements [get_cells -filter "ref_name == dpd_path" *]
    if {![llength $placements]} {
        puts "timing: no dpd_path placement to read flat"
        exit 2
    }
    foreach placement $placements {
        read_spef -path [get_full_name $placement] $::env(CHECK_FLAT_SPEF)
    }
    puts "timing: flat, [llength $placements] placements with their netlist and SPEF"
}
set_propagated_clock [all_clocks]

set rows {}
foreach {port clock load} $::env(CHECK_PORTS) {
    set pin [get_ports $port]
    set period [get_property [get_clocks $clock] period]
    if {[get_property $pin direction] eq "input"} {
        set_input_delay 0 -clock [get_clocks $clock] $pin
        foreach rf {rise fall} {
            foreach {side kind} {max setup min hold} {
                set paths [find_timing_paths -path_delay $side -${rf}_from $pin -to [get_clocks $clock] \
                    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
                if {![llength $paths]} {
                    lappend rows "$port $kind $rf none"
                    continue
                }
                set slack [get_property [lindex $paths 0] slack]
                set value [expr {$kind eq "setup" ? $period - $slack : -$slack}]
                lappend rows [format "%s %s %s %.3f %s" $port $kind $rf $value [get_full_name [get_property [lindex $paths 0] endpoint]]]
            }
        }
        unset_input_delay -clock [get_clocks $clock] $pin
    } else {
        set_output_delay 0 -clock [get_clocks $clock] $pin
        foreach rf {rise fall} {
            set paths [find_timing_paths -path_delay max -from [get_clocks $clock] -${rf}_to $pin \
                -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
            if {![llength $paths]} {
                lappend rows "$port delay $rf none"
                continue
            }
            set points [get_property [lindex $paths 0] points]
            set arrival [get_property [lindex $points end] arrival]
            lappend rows [format "%s %s %s %.3f %s" $port delay $rf $arrival [get_full_name [get_property [lindex $paths 0] startpoint]]]
        }
        unset_output_delay -clock [get_clocks $clock] $pin
    }
}
set file [open $out w]
puts $file [join $rows "\n"]
close $file
puts "timing: wrote [llength $rows] figures at $corner to $out"
