# dpd_path placement

source $::env(FLOW_DIR)/dpd_path/setup.tcl
load_stage
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Place for timing and routability, leaving room for repair buffers above the present utilization
set utilization [core_utilization]
set density [expr {min(0.92, $utilization + $::env(PLACE_DENSITY_MARGIN))}]
puts [format "place: global placement at density %.2f, utilization %.2f" $density $utilization]
global_placement -timing_driven -routability_driven -density $density -pad_left 1 -pad_right 1

# Stitch scan chains in placement order
stitch_scan_chains scan_in scan_out $::env(SCAN_CHAINS) $::env(SCAN_COLUMN_UM)

# Buffer ports and repair slew, capacitance and fanout
puts "place: repair design"
estimate_parasitics -placement
buffer_ports
repair_design

# Legalize
puts "place: detailed placement"
detailed_placement
optimize_mirroring

# Repair setup at the slow corner
puts "place: repair timing"
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement

# Connect the supplies of the repair buffers
connect_supplies

estimate_parasitics -placement
report_stage place
save_stage
write_def [file rootname $::env(STAGE_OUTPUT)].def
