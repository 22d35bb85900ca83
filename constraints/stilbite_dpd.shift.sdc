# stilbite_dpd scan shift mode (ps, fF)

# clk_f and pclk, 100 MHz from the tester
create_clock -name clk_f -period 10000 [get_ports clk_f]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 25 [get_clocks clk_f]
set_clock_uncertainty -hold 8 [get_clocks clk_f]
set_clock_uncertainty -setup 250 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so they take 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# Shift with every clock gate open. test_mode holds the three divider gates
# open, so clk_h and clk_q are clk_f itself and need no clock of their own.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Drivers and loads of the neighbours
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_f_mean [at_mean_arrival clk_f]
set pclk_mean [at_mean_arrival pclk]

# Scan chains, 40% of the shift period each side: [34:0] on clk_f, [35] on pclk
set clk_f_chains {}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend clk_f_chains $chain
}
set clk_f_scan_in [get_ports [lmap chain $clk_f_chains {string cat "scan_in\[$chain\]"}]]
set clk_f_scan_out [get_ports [lmap chain $clk_f_chains {string cat "scan_out\[$chain\]"}]]
set_input_delay {*}$clk_f_mean -max 4000 $clk_f_scan_in
set_input_delay {*}$clk_f_mean -min 0 $clk_f_scan_in
set_output_delay {*}$clk_f_mean -max 4000 $clk_f_scan_out
set_output_delay {*}$clk_f_mean -min 0 $clk_f_scan_out
set_input_delay {*}$pclk_mean -max 4000 [get_ports {scan_in[35]}]
set_input_delay {*}$pclk_mean -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$pclk_mean -max 4000 [get_ports {scan_out[35]}]
set_output_delay {*}$pclk_mean -min 0 [get_ports {scan_out[35]}]

# Functional ports, held by the tester, alike
set sample_outputs [get_ports {cfr_*_tready[*] uc_* fb_*_tready}]
set sample_inputs [get_ports {cfr_*_tdata[*] cfr_*_tvalid[*] fb_*_tdata[*] fb_*_tvalid sync}]
set_input_delay {*}$clk_f_mean -max 4000 $sample_inputs
set_input_delay {*}$clk_f_mean -min 0 $sample_inputs
set_output_delay {*}$clk_f_mean -max 4000 $sample_outputs
set_output_delay {*}$clk_f_mean -min 0 $sample_outputs
set_input_delay {*}$pclk_mean -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$pclk_mean -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$pclk_mean -max 4000 [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_output_delay {*}$pclk_mean -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]

# rst_n is asynchronous and reaches only the first stage of its clk_f synchronizer.
# Bound it to one shift period, with no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# presetn is asynchronous and reaches only its synchronizers on pclk and clk_q.
# Bound it to one shift period, with no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# The APB handshake and the status levels still cross between pclk and the sample
# clocks, which run apart in shift too. Bound them to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_f]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_f]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_f] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_f] -to [get_clocks pclk]
