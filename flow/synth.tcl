# Yosys synthesis for ASAP7

yosys -import

set design $::env(DESIGN)
set out $::env(OUT_DIR)
set platform $::env(PLATFORM_DIR)
set vt $::env(SYNTH_VT)
file mkdir $out/reports

# Gather slow-corner Liberty by threshold flavour
proc slow_libs {platform flavour} {
    set libs {}
    foreach pattern {AO_*_SS_nldm_211120.lib.gz INVBUF_*_SS_nldm_220122.lib.gz OA_*_SS_nldm_211120.lib.gz
                     SIMPLE_*_SS_nldm_211120.lib.gz SEQ_*_SS_nldm_220123.lib} {
        lappend libs $platform/lib/NLDM/asap7sc7p5t_[string map [list * ${flavour}VT] $pattern]
    }
    return $libs
}
set corner_libs [slow_libs $platform $vt]
set seq_lib [lindex $corner_libs end]

# Map to plain flops, which the flow swaps for scan flops, and to full-drive logic.
# DFFHQx4 has no scan twin, clock gates come from the RTL alone, and the platform
# bars the fractional drives.
set dont_use {}
foreach cell [list DFFHQx4 DFFL* SDF* ICG* DHL* DLL* *x1p* *xp* HB*] {
    lappend dont_use -dont_use ${cell}_ASAP7_75t_$vt
}

# Read cells of every flavour and macros as black boxes
puts "synth: reading Liberty"
foreach flavour {L R SL} {
    foreach lib [slow_libs $platform $flavour] {
        read_liberty -lib $lib
    }
}
foreach lib [split [string trim $::env(MACRO_LIBS)]] {
    read_liberty -lib $lib
}

# Elaborate the RTL
puts "synth: reading RTL of $design"
set slang_args [list --top $design --keep-hierarchy --ignore-assertions --threads 4]
foreach dir [split [string trim $::env(RTL_INCLUDES)]] {
    lappend slang_args -I $dir
}
foreach module [split [string trim $::env(SYNTH_BLACKBOXES)]] {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}[split [string trim $::env(RTL_FILES)]]
setattr -unset init
hierarchy -check -top $design

# Drop the local parameters that slang leaves on black-box instances, which the timer can't read
foreach module [split [string trim $::env(SYNTH_BLACKBOXES)]] {
    set cells [tee -q -s result.string dump t:$module]
    foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
        setparam -unset $name t:$module
    }
}

# Build Booth multipliers and Kogge-Stone carry chains, module by module
puts "synth: generic synthesis"
synth -top $design -booth -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# Name registers after their RTL signals
splitnets
yosys rename -wire t:*DFF*

# Map flip-flops
puts "synth: mapping registers to $seq_lib"
dfflibmap -liberty $seq_lib {*}$dont_use
opt

# Map logic for delay at the slow corner
puts "synth: mapping logic with ABC for delay"
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_$vt"
puts $constraints "set_load 3.898"
close $constraints
set liberty_args {}
foreach lib $corner_libs {
    lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -constr $out/abc.constr {*}$liberty_args {*}$dont_use
setundef -zero
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$vt H -locell TIELOx1_ASAP7_75t_$vt L
insbuf -buf BUFx2_ASAP7_75t_$vt A Y
check -assert -mapped

# Write netlist and statistics
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
tee -q -o $out/reports/synth_stat.txt stat -top $design {*}$liberty_args

# Count cells over the whole hierarchy
flatten
set total [lindex [tee -q -s result.string select -count t:*] 0]
set buffers [lindex [tee -q -s result.string select -count t:BUF* t:HB*] 0]
set ties [lindex [tee -q -s result.string select -count t:TIE*] 0]
set slvt [lindex [tee -q -s result.string select -count t:*_ASAP7_75t_SL] 0]
set flops [lindex [tee -q -s result.string select -count t:DFF*] 0]
set gates [lindex [tee -q -s result.string select -count t:ICG*] 0]
set counts [open $out/reports/synth_cells.txt w]
foreach line [list \
    "cells $total" \
    "logic_cells [expr {$total - $buffers - $ties}]" \
    "buffers $buffers" \
    "ties $ties" \
    "flops $flops" \
    "clock_gates $gates" \
    "slvt_cells $slvt" \
    [format "slvt_pct %.1f" [expr {100.0 * $slvt / max($total, 1)}]]] {
    puts "synth: $line"
    puts $counts $line
}
close $counts
