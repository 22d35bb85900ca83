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

# Read slow and fast Liberty of every flavour
proc read_timing_libraries {} {
    source $::platform/liberty_suppressions.tcl

    # The kit's RVT fast XOR and XNOR cells have one arc more than their slow views
    suppress_message STA 1111
    define_corners slow fast
    foreach {corner code} {slow SS fast FF} {
        foreach flavour {LVT RVT SLVT} {
            foreach lib [glob $::platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${code}_nldm_2*.lib*] {
                # Both RVT fast SIMPLE files hold the same library, so read one
                if {[string match *SIMPLE_RVT_FF_nldm_250407* $lib]} continue
                read_liberty -corner $corner $lib
            }
        }
    }
    foreach {corner variable} {slow MACRO_SLOW_LIBS fast MACRO_FAST_LIBS} {
        foreach lib [split [string trim $::env($variable)]] {
            read_liberty -corner $corner $lib
        }
    }
}

# Bar the platform's fractional drives and delay cells, and every flop, latch or gate that repair must not add
proc restrict_cells {} {
    set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* HB*_ASAP7*}]
    set_dont_use [get_lib_cells {DFFHQx4_ASAP7* DFFL*_ASAP7* SDFL*_ASAP7* DHL*_ASAP7* DLL*_ASAP7* ICG*_ASAP7* DFFASRHQN*_ASAP7*}]
}

# Read the constraints with scan_en and test_mode left free, so that shift paths get hold repair, and the wire RC
proc read_constraints {} {
    set ::scan_inputs_free 1
    foreach sdc $::env(SDC_FILES) {
        read_sdc $sdc
    }
    source $::platform/setRC.tcl
}

# Open the previous stage's database
proc load_stage {} {
    read_timing_libraries
    read_db $::env(STAGE_INPUT)
    restrict_cells
    read_constraints
}

proc save_stage {} {
    write_db $::env(STAGE_OUTPUT)
    puts "flow: wrote $::env(STAGE_OUTPUT)"
}
