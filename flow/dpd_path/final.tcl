# dpd_path final views and reports

source $::env(FLOW_DIR)/dpd_path/setup.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/common/route.tcl
load_stage 1

write_final_views
report_clock_latencies $::reports/final_latency.txt {slow fast}
report_stage final
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 > $::reports/final.hold_paths.rpt
