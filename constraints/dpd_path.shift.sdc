# dpd_path scan shift mode (ps, fF)

# clk_f, 100 MHz from the tester
create_clock -name clk_f -period 10000 [get_ports clk_f]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Shift with every clock gate open. test_mode holds the three divider gates
# open, so clk_h and clk_q are clk_f itself and need no clock of their own.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Drivers and loads of the top
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_f_mean [at_mean_arrival clk_f]

# Scan chains, 40% of the shift period each side
set_input_delay {*}$clk_f_mean -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$clk_f_mean -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_f_mean -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_f_mean -min 0 [get_ports {scan_out[*]}]

# Functional ports, held by the top's own scan registers, alike
set functional_inputs [get_ports {in_*_tdata[*] in_*_tvalid coef_* out_enable rst_n sync}]
set functional_outputs [get_ports {in_*_tready out_*_tdata[*] out_*_tvalid ref_* sat[*] sync_slip}]
set_input_delay {*}$clk_f_mean -max 4000 $functional_inputs
set_input_delay {*}$clk_f_mean -min 0 $functional_inputs
set_output_delay {*}$clk_f_mean -max 4000 $functional_outputs
set_output_delay {*}$clk_f_mean -min 0 $functional_outputs
