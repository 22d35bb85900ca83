# Flat timing of stilbite_dpd with its eight dpd_path placements, and the clock insertion and skew report
#
# Reads the top's and the partition's final netlists and extracted parasitics,
# the partition's SPEF once for each placement, at one corner and in one mode
# a session:
#   FLAT_MODE=func|shift FLAT_CORNER=slow|fast FLAT_OUT=folder openroad -exit scripts/flat_timing.tcl
#
# In func mode the top's constraints are read without their multicycle paths
# on partition pins, which stand for the partition's divided clocks in the
# top's view of the partition. Here each placement's divider gates get the
# generated clocks of the partition's own constraints, so every path is timed
# between its true clocks. shift mode reads the top's shift constraints as
# they are: test_mode opens every gate there.
#
# Writes summary.txt (slack by mode and corner, and for every group of
# partition pins the flat slack beside the one that the top's multicycle
# paths give on the partition's views), latency.txt (insertion and skew)
# and worst paths. Exits 1 when setup or hold slack is negative or a limit
# of the clock plan is missed, 2 when something it needs is missing.

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)

# Empty the output folder, so that a run that stops early leaves no older
# report beside its log. A folder that holds the working folder is refused.
if {$out eq "" || [string first [file normalize $out]/ [file normalize .]/] == 0} {
    puts "flat_timing: FLAT_OUT ($out) must be a folder of its own"
    exit 2
}
file mkdir $out
foreach file [glob -nocomplain -directory $out * .*] {
    if {[file tail $file] ni {. ..}} {
        file delete -force $file
    }
}

# FLAT_TOP_DIR and FLAT_PARTITION_DIR read another build's final files
set top_dir build/flow/stilbite_dpd
if {[info exists ::env(FLAT_TOP_DIR)] && $::env(FLAT_TOP_DIR) ne ""} {
    set top_dir $::env(FLAT_TOP_DIR)
}
set path_dir build/flow/dpd_path
if {[info exists ::env(FLAT_PARTITION_DIR)] && $::env(FLAT_PARTITION_DIR) ne ""} {
    set path_dir $::env(FLAT_PARTITION_DIR)
}

foreach file [list $top_dir/final.v $top_dir/final.spef $path_dir/final.v $path_dir/final.spef \
                  constraints/stilbite_dpd.$mode.sdc] {
    if {![file exists $file]} {
        puts "flat_timing: $file is missing"
        exit 2
    }
}

# Clock plan limits, ps
set limit_clk_f 590.0
set limit_divided 700.0
set limit_crossing 100.0
set limit_partition 80.0

puts "flat_timing: the top from $top_dir, the partition from $path_dir"

set ::env(BLOCK_BUILD) $out
# OpenSTA alone has no message filter, which the kit's Liberty settings call
if {[info commands suppress_message] eq ""} {
    proc suppress_message {args} {}
}
source flow/common/setup.tcl
read_timing_libraries [list $corner]
read_verilog $path_dir/final.v
read_verilog $top_dir/final.v
link_design stilbite_dpd

set paths {}
foreach inst [get_cells u_path*] {
    lappend paths [get_full_name $inst]
}
set paths [lsort -dictionary $paths]
if {[llength $paths] != 8} {
    puts "flat_timing: expected 8 dpd_path placements, found [llength $paths]"
    exit 2
}
read_spef $top_dir/final.spef
foreach path $paths {
    read_spef -path $path $path_dir/final.spef
}

# Constraints of the mode, with the clock tree built
set ::clock_tree_built 1
set sdc $out/flat.$mode.sdc
set copy [open $sdc w]
set source [open constraints/stilbite_dpd.$mode.sdc]
set dropped 0
foreach line [split [read $source] "\n"] {
    if {[string match "set_multicycle_path *u_path*" $line]} {
        incr dropped
        continue
    }
    puts $copy $line
}
close $source
if {$mode eq "func"} {
    puts $copy "\n# Each placement's divider, as in the partition's own constraints"
    foreach path $paths {
        set k [string range $path end end]
        puts $copy "create_generated_clock -name clk_h_p$k -source \[get_ports clk_f\] -edges {1 2 5} \[get_pins $path/u_divider/u_gate_h/u_icg/GCLK\]"
        puts $copy "create_generated_clock -name clk_q_p$k -source \[get_ports clk_f\] -edges {1 2 9} \[get_pins $path/u_divider/u_gate_q/u_icg/GCLK\]"
    }
    puts $copy "set_clock_uncertainty -setup 25 \[get_clocks {clk_h_p* clk_q_p*}\]"
    puts $copy "set_clock_uncertainty -hold 8 \[get_clocks {clk_h_p* clk_q_p*}\]"
    puts $copy "# The partition's rst_n multicycle to its band-A output registers"
    puts $copy "set_multicycle_path 2 -setup -end -through \[get_pins {u_path*/rst_n}\] -to \[get_clocks {clk_h_p*}\]"
    puts $copy "set_multicycle_path 1 -hold -end -through \[get_pins {u_path*/rst_n}\] -to \[get_clocks {clk_h_p*}\]"
    puts $copy "# The top's bounds on the APB crossings cover the placements' divided clocks too"
    puts $copy "set_max_delay 3255.208 -ignore_clock_latency -from \[get_clocks {clk_h_p* clk_q_p*}\] -to \[get_clocks pclk\]"
    puts $copy "set_false_path -hold -from \[get_clocks {clk_h_p* clk_q_p*}\] -to \[get_clocks pclk\]"
    puts $copy "set_max_delay 3255.208 -ignore_clock_latency -from \[get_clocks pclk\] -to \[get_clocks {clk_h_p* clk_q_p*}\]"
    puts $copy "set_false_path -hold -from \[get_clocks pclk\] -to \[get_clocks {clk_h_p* clk_q_p*}\]"
}
close $copy
read_sdc $sdc
set_propagated_clock [all_clocks]

# The bad case: the buffer that drives one placement's clock pin takes 200 ps,
# about 170 ps more than its own delay, which the skew limits must catch.
# The pin is hierarchical here, so the delay goes on the driving cell's arc.
if {[info exists ::env(FLAT_BAD)] && $::env(FLAT_BAD) eq "1"} {
    set pin [get_pins [lindex $paths 3]/clk_f]
    set output [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    set input [get_pins -of_objects [get_cells -of_objects $output] -filter "direction == input"]
    set_assigned_delay -cell -from $input -to $output 200
    puts "flat_timing: bad case, [get_full_name $output] ahead of [get_full_name $pin] takes 200 ps"
}
# The second bad case: the top's clk_h gates take 200 ps from clk_f, so that
# the top's clk_h registers stand about 180 ps after its clk_f registers,
# which the divided crossing limit must catch.
if {[info exists ::env(FLAT_BAD)] && $::env(FLAT_BAD) eq "divided"} {
    foreach gate [get_cells u_divider/u_gate_h/u_icg*] {
        set_assigned_delay -cell -from [get_pins [get_full_name $gate]/CLK] -to [get_pins [get_full_name $gate]/GCLK] 200
        puts "flat_timing: bad case, [get_full_name $gate] takes 200 ps from CLK to GCLK"
    }
}
# The slack bad case: the boundary net into one data input of the fourth
# placement takes 4 ns, longer than any clock period, which the slack verdict
# must catch.
if {[info exists ::env(FLAT_BAD)] && $::env(FLAT_BAD) eq "slack"} {
    set pin [get_pins [lindex $paths 3]/in_a_tdata\[0\]]
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output && is_hierarchical == 0"]
    if {[llength $driver] == 0} {
        set driver [get_ports -quiet -of_objects $net]
    }
    # Follow the net down through the partition's hierarchy to its leaf loads
    set loads {}
    set hierarchical [list $pin]
    while {[llength $hierarchical]} {
        set inner [get_nets -quiet [get_full_name [lindex $hierarchical 0]]]
        set hierarchical [lrange $hierarchical 1 end]
        if {[llength $inner] == 0} continue
        foreach load [get_pins -quiet -of_objects $inner -filter "direction == input"] {
            if {[get_property $load is_hierarchical]} {
                lappend hierarchical $load
            } else {
                lappend loads $load
            }
        }
    }
    if {[llength $driver] != 1 || [llength $loads] == 0} {
        puts "flat_timing: bad case, no driver or load found on [get_full_name $pin]"
        exit 2
    }
    foreach load $loads {
        set_assigned_delay -net -from $driver -to $load 4000
        puts "flat_timing: bad case, the net from [get_full_name $driver] to [get_full_name $load] takes 4000 ps"
    }
}
puts "flat_timing: $mode at $corner, $dropped multicycle lines on partition pins left out"

set summary [open $out/summary.txt w]
proc say {line} {
    puts $::summary $line
    puts "flat_timing: $line"
}
say "mode $mode corner $corner"
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
say [format "setup_wns_ps %.1f" $setup_wns]
say [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
say [format "hold_wns_ps %.1f" $hold_wns]
say [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out/hold_paths.rpt

# Worst slack through each group of partition pins, flat
set groups {
    band_a_in    {in_a_tdata[*] in_a_tvalid}
    band_a_out   {in_a_tready out_a_tdata[*] out_a_tvalid ref_a_tdata[*] ref_a_tvalid sat[0]}
    band_bc_in   {in_b_tdata[*] in_b_tvalid in_c_tdata[*] in_c_tvalid}
    band_bc_out  {in_b_tready in_c_tready out_b_* out_c_* ref_b_* ref_c_* sat[1] sat[2]}
    control_in   {coef_* out_enable rst_n}
    divider      {sync sync_slip}
    scan         {scan_in[*] scan_out[*]}
}
say [format "%-12s %-10s %-10s" group setup_ps hold_ps]
dict for {group pins} $groups {
    set through {}
    foreach path $paths {
        foreach pin $pins {
            foreach found [get_pins -quiet $path/$pin] {
                lappend through $found
            }
        }
    }
    set figures {}
    foreach side {max min} {
        set found [find_timing_paths -path_delay $side -through $through -group_path_count 1]
        lappend figures [expr {[llength $found] ? [format %.1f [get_property [lindex $found 0] slack]] : "none"}]
    }
    say [format "%-12s %-10s %-10s" $group {*}$figures]
}

# Latency of every register clock pin from the top's clk_f or pclk port, by group
proc group_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^(u_path\d+)/} $name -> path]} {
        return $path
    }
    return top
}
sta::worst_slack_cmd max
set latency [dict create]
foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    set clock ""
    foreach side {min max} {
        set iterator [$vertex path_iterator rise $side]
        while {[$iterator has_next]} {
            set path [$iterator next]
            if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} continue
            lappend times [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
        }
        $iterator finish
    }
    if {![llength $times]} continue
    set value [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
    dict set latency [get_full_name $pin] [list [group_of $pin] $clock $value]
}

set table [open $out/latency.txt w]
puts $table "# Clock latency of register clock pins from the top's ports, $mode at $corner, ps (mean of early and late)"
puts $table [format "%-8s %-8s %-9s %-8s %-8s %-8s %-8s" group clock registers least mean most limit]
set misses {}
set by_group [dict create]

# Slack verdict: a negative or missing worst slack fails the run
foreach {check wns} [list setup $setup_wns hold $hold_wns] {
    if {$wns > 1e6} {
        lappend misses "$check slack: no timed path"
    } elseif {$wns < 0} {
        lappend misses "$check slack [format %.1f $wns] < 0"
    }
}
dict for {name entry} $latency {
    lassign $entry group clock value
    dict lappend by_group $group $value
    dict lappend by_group "$group $clock" $value
}
foreach key [lsort -dictionary [dict keys $by_group]] {
    if {[llength $key] != 2} continue
    lassign $key group clock
    set values [dict get $by_group $key]
    set most [tcl::mathfunc::max {*}$values]
    set limit [expr {$clock eq "clk_f" ? $limit_clk_f : ($clock eq "pclk" ? "-" : $limit_divided)}]
    puts $table [format "%-8s %-8s %-9d %-8.1f %-8.1f %-8.1f %-8s" $group $clock [llength $values] \
        [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $most $limit]
    if {$mode eq "func" && $limit ne "-" && $most > $limit} {
        lappend misses "insertion $group $clock [format %.1f $most] > $limit"
    }
}

# Skew inside each placement: its registers on clk_f and both divided clocks
puts $table "\n# Skew inside each placement, all its registers (limit $limit_partition ps)"
foreach path $paths {
    set values [dict get $by_group $path]
    set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    puts $table [format "%-8s skew %.1f" $path $skew]
    if {$mode eq "func" && $skew > $limit_partition} {
        lappend misses "partition skew $path [format %.1f $skew] > $limit_partition"
    }
}

# Skew at each crossing between the top and a placement: capture less launch
# latency over the 500 worst setup and 500 worst hold paths through its pins
puts $table "\n# Skew at the crossings between the top and each placement, capture less launch latency on the worst paths through its pins (limit $limit_crossing ps)"
proc register_clock_pin {pin} {
    # A port has no cell, and no clock pin of its own
    if {[catch {get_cells -of_objects $pin} cell] || [llength $cell] != 1} {
        return ""
    }
    set inst [get_full_name $cell]
    foreach candidate {CLK clk rclk wclk} {
        set clock_pin "$inst/$candidate"
        if {[dict exists $::latency $clock_pin]} {
            return $clock_pin
        }
    }
    return ""
}
foreach path $paths {
    set through [get_pins $path/*]
    set worst 0.0
    set counted 0
    foreach side {max min} {
        foreach found [find_timing_paths -path_delay $side -through $through -group_path_count 500 -endpoint_path_count 1] {
            set launch [register_clock_pin [get_property $found startpoint]]
            set capture [register_clock_pin [get_property $found endpoint]]
            if {$launch eq "" || $capture eq ""} continue
            if {[group_of [get_pins $launch]] eq [group_of [get_pins $capture]]} continue
            set skew [expr {[lindex [dict get $latency $capture] 2] - [lindex [dict get $latency $launch] 2]}]
            if {abs($skew) > abs($worst)} {
                set worst $skew
            }
            incr counted
        }
    }
    puts $table [format "%-8s crossing skew %.1f over %d paths" $path $worst $counted]
    if {$mode eq "func" && abs($worst) > $limit_crossing} {
        lappend misses "crossing skew $path [format %.1f $worst] > $limit_crossing"
    }
}

# Skew at each crossing between clk_f and a divided clock, inside the top and
# inside each placement: capture less launch latency over the worst setup and
# hold paths from the registers of one clock to those of the other, both in
# the same group. Only clk_f runs in shift.
puts $table "\n# Skew at the crossings between clk_f and the divided clocks, inside the top and inside each placement, capture less launch latency on the worst paths between the clocks (limit $limit_crossing ps)"
set group_clocks [list top {clk_f clk_h clk_q}]
foreach path $paths {
    set k [string range $path end end]
    lappend group_clocks $path [list clk_f clk_h_p$k clk_q_p$k]
}
foreach {group clocks} $group_clocks {
    set present {}
    foreach clock $clocks {
        if {[llength [get_clocks -quiet $clock]]} {
            lappend present $clock
        }
    }
    if {[llength $present] < 2} {
        puts $table [format "%-8s divided crossing skew none, no divided clock in %s" $group $mode]
        continue
    }
    # The registers of each clock in this group: clock pins and cells
    set clock_pins [dict create]
    dict for {name entry} $latency {
        lassign $entry entry_group clock value
        if {$entry_group eq $group && $clock in $present} {
            dict lappend clock_pins $clock $name
        }
    }
    set worst 0.0
    set counted 0
    foreach launch_clock $present {
        foreach capture_clock $present {
            if {$launch_clock eq $capture_clock || ![dict exists $clock_pins $launch_clock] ||
                ![dict exists $clock_pins $capture_clock]} continue
            set from [get_pins [dict get $clock_pins $launch_clock]]
            set to [get_cells -of_objects [get_pins [dict get $clock_pins $capture_clock]]]
            foreach side {max min} {
                foreach found [find_timing_paths -path_delay $side -from $from -to $to -group_path_count 200 -endpoint_path_count 1] {
                    set launch [register_clock_pin [get_property $found startpoint]]
                    set capture [register_clock_pin [get_property $found endpoint]]
                    if {$launch eq "" || $capture eq ""} continue
                    set skew [expr {[lindex [dict get $latency $capture] 2] - [lindex [dict get $latency $launch] 2]}]
                    if {abs($skew) > abs($worst)} {
                        set worst $skew
                    }
                    incr counted
                }
            }
        }
    }
    puts $table [format "%-8s divided crossing skew %.1f over %d paths" $group $worst $counted]
    if {$mode eq "func" && $counted == 0} {
        lappend misses "divided crossing $group: no path between clk_f and a divided clock found"
    }
    if {$mode eq "func" && abs($worst) > $limit_crossing} {
        lappend misses "divided crossing skew $group [format %.1f $worst] > $limit_crossing"
    }
}
close $table

foreach miss $misses {
    say "miss: $miss"
}
say "misses [llength $misses]"
close $summary
exit [expr {[llength $misses] ? 1 : 0}]
