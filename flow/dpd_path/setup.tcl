# dpd_path setup

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/reports.tcl

set ::row_um 0.27
set ::site_um 0.054
