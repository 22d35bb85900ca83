# Flow setup for every block

set ::platform $::env(PLATFORM_DIR)
set ::reports $::env(BLOCK_BUILD)/reports
file mkdir $::reports

# Read technology, cells of every flavour and macros
proc read_layouts {} {
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {L R SL} {
        read_lef $::platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach lef [split [string trim $::env(MACRO_LEFS)]] {
        read_lef $lef
    }
}

# Read Liberty of every flavour for the given corners, slow and fast unless told
proc read_timing_libraries {{corners {slow fast}}} {
    source $::platform/liberty_suppressions.tcl

    # The kit's RVT fast XOR and XNOR cells have one arc more than their slow views
    suppress_message STA 1111
    define_corners {*}$corners
    foreach corner $corners {
        set code [dict get {slow SS fast FF typical TT} $corner]
        foreach flavour {LVT RVT SLVT} {
            foreach lib [glob $::platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${code}_nldm_2*.lib*] {
                # Both RVT fast SIMPLE files hold the same library, so read one
                if {[string match *SIMPLE_RVT_FF_nldm_250407* $lib]} continue
                read_liberty -corner $corner $lib
            }
        }
        set variable MACRO_[string toupper $corner]_LIBS
        if {[info exists ::env($variable)]} {
            foreach lib [split [string trim $::env($variable)]] {
                read_liberty -corner $corner $lib
            }
        }
    }
}

# Bar the platform's fractional drives and delay cells, and every flop, latch or gate that repair must not add
proc restrict_cells {} {
    set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* HB*_ASAP7*}]
    set_dont_use [get_lib_cells {DFFHQx4_ASAP7* DFFL*_ASAP7* SDFL*_ASAP7* DHL*_ASAP7* DLL*_ASAP7* ICG*_ASAP7* DFFASRHQN*_ASAP7*}]
}

# Read the constraints with scan_en and test_mode left free, so that shift paths get hold repair, and the wire RC.
# OpenSTA only warns when a name in the SDC matches nothing, so the stage stops on that here.
proc read_constraints {{files ""}} {
    if {$files eq ""} {
        set files $::env(SDC_FILES)
    }
    set ::scan_inputs_free 1
    foreach sdc $files {
        sta::redirect_string_begin
        set failed [catch {read_sdc $sdc} message]
        set log [sta::redirect_string_end]
        puts -nonewline $log
        if {$failed} {
            error $message
        }
        set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .* not found\.$} $log]
        if {$unmatched > 0} {
            utl::error FLW 101 "$sdc: $unmatched names match nothing"
        }
    }
    source $::platform/setRC.tcl
    # Clock nets run on M5, whose resistance is 19 ohm/um, not the platform's 51
    set_wire_rc -clock -layer M5
    check_timing_setup
}

# Stop on unconstrained endpoints and unclocked registers. The endpoints that
# only the block's free inputs reach are left out, and so are scan inputs
# until the chains are stitched after global placement.
proc check_timing_setup {} {
    set free [dict create]
    foreach pin [get_fanout -from [get_ports $::env(FREE_INPUTS)] -endpoints_only -flat] {
        dict set free [get_full_name $pin] 1
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set scan_input [$inst findITerm SI]
        if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
            dict set free "[string map {\\ ""} [$inst getName]]/SI" 1
        }
    }
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock
    set log [sta::redirect_string_end]
    set problems {}
    set kind ""
    foreach line [split $log "\n"] {
        if {$line eq ""} continue
        if {[regexp {^Warning: There (?:is|are) \d+ (.+)\.$} $line -> kind]} continue
        if {[regexp {^  (\S+)$} $line -> pin] && $kind ne ""} {
            if {![dict exists $free $pin]} {
                lappend problems "$kind: $pin"
            }
            continue
        }
        utl::error FLW 103 "check_setup gave an unexpected line: $line"
    }
    foreach problem [lrange $problems 0 19] {
        puts "flow: $problem"
    }
    if {[llength $problems] > 0} {
        utl::error FLW 102 "[llength $problems] endpoints or registers without constraint or clock"
    }
    puts "flow: every endpoint is constrained and every register clocked ([dict size $free] endpoints of free inputs and scan chains)"
}

# Connect every supply pin, repair buffers too, and stop on one that stays open
proc connect_supplies {} {
    global_connect
    set open_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open_pins] > 0} {
        utl::error FLW 104 "[llength $open_pins] supply pins are unconnected, such as [lindex $open_pins 0]"
    }
    puts "flow: every supply pin is connected"
}

# Stop when a supply net's shapes do not all reach its pins
proc check_supply_grid {} {
    foreach net {VDD VSS} {
        if {![check_power_grid -net $net]} {
            utl::error FLW 105 "the $net grid is not connected"
        }
        puts "flow: $net grid is connected"
    }
}

# Open the previous stage's database; once the clock tree stands, clocks
# are propagated and port budgets count from their mean arrival
proc load_stage {{tree 0}} {
    read_timing_libraries
    read_db $::env(STAGE_INPUT)
    restrict_cells
    if {$tree} {
        set ::clock_tree_built 1
    }
    read_constraints
    if {$tree} {
        set_propagated_clock [all_clocks]
    }
}

proc save_stage {} {
    write_db $::env(STAGE_OUTPUT)
    puts "flow: wrote $::env(STAGE_OUTPUT)"
}
