# Global and detailed routing, fill and final views

# Global route with the given adjustment on every routing layer, writing the congestion report
proc route_globally {adjustment} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $adjustment
    global_route -congestion_iterations 100 -congestion_report_file $::reports/congestion.rpt -verbose
}

# Global route with the CUGR engine, going on with the overflow that it leaves
proc route_with_cugr {} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
    global_route -use_cugr -allow_congestion -congestion_report_file $::reports/congestion.rpt -verbose
}

# Repair with global-route parasitics, then put the moved cells back on the route
proc repair_after_global_route {} {
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_timing -setup -repair_tns 100
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -allow_setup_violations
    detailed_placement
    global_route -end_incremental -congestion_report_file $::reports/congestion_incremental.rpt
    connect_supplies
    estimate_parasitics -global_routing
}

# Detailed route, antenna repair, and a stop on any violation left
proc route_in_detail {} {
    set args [list -output_drc $::reports/route_drc.rpt -output_maze $::env(BLOCK_BUILD)/maze.log \
        -droute_end_iter 64 -or_seed 7 -verbose 1]
    detailed_route {*}$args
    for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
        repair_antennas
        detailed_placement
        detailed_route {*}$args
    }
    check_antennas -report_file $::reports/antennas.rpt
}

# Fill the rows with decap and filler cells. Each flavour's implant needs
# fillers of its own beside its cells, so all three are offered.
proc fill_rows {} {
    set cells {}
    foreach flavour {L R SL} {
        foreach size {10 6 4 2 1} {
            lappend cells DECAPx${size}_ASAP7_75t_$flavour
        }
        lappend cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
    }
    filler_placement $cells
    connect_supplies
}

# Write the final database, DEF and netlists, then one SPEF for every corner
# from the layout's own extraction. The database and DEF come first, since
# extraction drops the router's patches.
proc write_final_views {} {
    set out $::env(BLOCK_BUILD)
    save_stage
    write_def $out/final.def
    write_verilog $out/final.v
    write_verilog -include_pwr_gnd $out/final_pg.v
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $out/final.spef
    # The kit has one set of extraction rules, so both corners read the same file
    foreach corner {slow fast} {
        read_spef -corner $corner $out/final.spef
    }
}
