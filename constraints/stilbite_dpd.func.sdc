# stilbite_dpd functional mode (ps, fF)

# clk_f, 1228.8 MHz
create_clock -name clk_f -period 813.802 [get_ports clk_f]

# clk_h and clk_q leave the top divider's gates, which pass every second and every fourth clk_f pulse.
# The gate output keeps the high phase of the clk_f pulse that it passes. The clock tree stage
# places copies of a gate beside far groups of its registers (u_icg_copy1 and on), which carry
# the same clock.
create_generated_clock -name clk_h -source [get_ports clk_f] -edges {1 2 5} [get_pins u_divider/u_gate_h/u_icg*/GCLK]
create_generated_clock -name clk_q -source [get_ports clk_f] -edges {1 2 9} [get_pins u_divider/u_gate_q/u_icg*/GCLK]

# pclk, 100 MHz, asynchronous to the sample clocks
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 25 [get_clocks {clk_f clk_h clk_q}]
set_clock_uncertainty -hold 8 [get_clocks {clk_f clk_h clk_q}]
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

# Test inputs held in functional mode. The flow leaves them free, so that
# it times and repairs the shift paths too.
if {![info exists ::scan_inputs_free]} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Drivers and loads of the neighbours
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from each clock's mean arrival at the registers
source /opt/signoff/sdc.tcl
set clk_f_mean [at_mean_arrival clk_f]
set clk_h_mean [at_mean_arrival clk_h]
set clk_q_mean [at_mean_arrival clk_q]
set pclk_mean [at_mean_arrival pclk]

# Crest-factor block: inputs 40%, tready 45%
set_input_delay {*}$clk_h_mean -max 650 [get_ports {cfr_a_tdata[*] cfr_a_tvalid[*]}]
set_input_delay {*}$clk_h_mean -min 0 [get_ports {cfr_a_tdata[*] cfr_a_tvalid[*]}]
set_output_delay {*}$clk_h_mean -max 730 [get_ports {cfr_a_tready[*]}]
set_output_delay {*}$clk_h_mean -min 0 [get_ports {cfr_a_tready[*]}]
set_input_delay {*}$clk_q_mean -max 1300 [get_ports {cfr_b_tdata[*] cfr_b_tvalid[*] cfr_c_tdata[*] cfr_c_tvalid[*]}]
set_input_delay {*}$clk_q_mean -min 0 [get_ports {cfr_b_tdata[*] cfr_b_tvalid[*] cfr_c_tdata[*] cfr_c_tvalid[*]}]
set_output_delay {*}$clk_q_mean -max 1465 [get_ports {cfr_b_tready[*] cfr_c_tready[*]}]
set_output_delay {*}$clk_q_mean -min 0 [get_ports {cfr_b_tready[*] cfr_c_tready[*]}]

# Upconverter: outputs 45%
set_output_delay {*}$clk_h_mean -max 730 [get_ports {uc_a_tdata[*] uc_a_tvalid[*]}]
set_output_delay {*}$clk_h_mean -min 0 [get_ports {uc_a_tdata[*] uc_a_tvalid[*]}]
set_output_delay {*}$clk_q_mean -max 1465 [get_ports {uc_b_tdata[*] uc_b_tvalid[*] uc_c_tdata[*] uc_c_tvalid[*]}]
set_output_delay {*}$clk_q_mean -min 0 [get_ports {uc_b_tdata[*] uc_b_tvalid[*] uc_c_tdata[*] uc_c_tvalid[*]}]

# Observation receiver: inputs 55%, tready 45%
set_input_delay {*}$clk_h_mean -max 895 [get_ports {fb_a_tdata[*] fb_a_tvalid}]
set_input_delay {*}$clk_h_mean -min 0 [get_ports {fb_a_tdata[*] fb_a_tvalid}]
set_output_delay {*}$clk_h_mean -max 730 [get_ports fb_a_tready]
set_output_delay {*}$clk_h_mean -min 0 [get_ports fb_a_tready]
set_input_delay {*}$clk_q_mean -max 1790 [get_ports {fb_b_tdata[*] fb_b_tvalid fb_c_tdata[*] fb_c_tvalid}]
set_input_delay {*}$clk_q_mean -min 0 [get_ports {fb_b_tdata[*] fb_b_tvalid fb_c_tdata[*] fb_c_tvalid}]
set_output_delay {*}$clk_q_mean -max 1465 [get_ports {fb_b_tready fb_c_tready}]
set_output_delay {*}$clk_q_mean -min 0 [get_ports {fb_b_tready fb_c_tready}]

# APB and interrupt, 5 ns each side
set_input_delay {*}$pclk_mean -max 5000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$pclk_mean -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$pclk_mean -max 5000 [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_output_delay {*}$pclk_mean -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]

# Divider phase, the specification's 0 to 325 ps on clk_f
set_input_delay {*}$clk_f_mean -max 325 [get_ports sync]
set_input_delay {*}$clk_f_mean -min 0 [get_ports sync]

# Scan chains are static test pins in this mode. scan_en is held 0, so no scan
# flop captures its SI pin, but the ASAP7 scan flop's SI setup arc has an
# unconditional form, which would time the chains as 1228.8 MHz paths across
# the die and make every strip's scan flops count as clk_f port registers.
# Bound them as rst_n is, to one clk_f period with no hold check. Shift mode
# times them at 100 MHz with their own budgets.
set_max_delay 813.802 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
# A strip keeps 325 ps of that period for its own scan input paths (its func
# constraints), so the top's part up to a strip's scan pin is the rest. The
# strip's timing view folds its inner path into the pin's setup time, which
# counts its clock latency, so the top alone would read the whole period as
# its own: flat timing of the route of 2ef76e5's flow read 893.0 ps from
# scan_in[29] to the first scan flop in u_path7, 741.7 ps of it on the top's
# wire.
set_max_delay 488.802 -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_pins {u_path*/scan_in[*]}]
set_max_delay 813.802 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# rst_n is asynchronous and reaches only the first stage of its clk_f synchronizer.
# Bound it to one clk_f period, with no hold check.
set_max_delay 813.802 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# presetn is asynchronous and reaches only its synchronizers on pclk and clk_q.
# Bound it to one clk_q period, with no hold check.
set_max_delay 3255.208 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# The APB handshake request and its held payload cross from pclk to clk_q. The payload
# must settle within one clk_q period, before the synchronized request can use it.
set_max_delay 3255.208 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_q]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_q]

# The acknowledge with its held data, the reset level and the status levels cross from
# clk_q and clk_h to pclk synchronizers and qualified registers. Bound them to one clk_q period too.
set_max_delay 3255.208 -ignore_clock_latency -from [get_clocks {clk_h clk_q}] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks {clk_h clk_q}] -to [get_clocks pclk]

# Partition ports on clk_h. The partition's timing view refers these pins to its clk_f
# pin, while the registers behind them run on clk_h, so a path has one clk_h period:
# two clk_f cycles, counted at the capturing end for inputs and the launching end for outputs.
set_multicycle_path 2 -setup -end -to [get_pins {u_path*/in_a_tdata[*] u_path*/in_a_tvalid}]
set_multicycle_path 1 -hold -end -to [get_pins {u_path*/in_a_tdata[*] u_path*/in_a_tvalid}]
set_multicycle_path 2 -setup -start -through [get_pins {u_path*/in_a_tready u_path*/out_a_tdata[*] u_path*/out_a_tvalid u_path*/ref_a_tdata[*] u_path*/ref_a_tvalid u_path*/sat[0]}]
set_multicycle_path 1 -hold -start -through [get_pins {u_path*/in_a_tready u_path*/out_a_tdata[*] u_path*/out_a_tvalid u_path*/ref_a_tdata[*] u_path*/ref_a_tvalid u_path*/sat[0]}]

# Partition ports on clk_q, alike with four clk_f cycles. rst_n also reaches band-A output
# registers on clk_h, which look at it only on the clk_h edges that fall on clk_q edges.
set_multicycle_path 4 -setup -end -to [get_pins {u_path*/in_b_tdata[*] u_path*/in_b_tvalid u_path*/in_c_tdata[*] u_path*/in_c_tvalid u_path*/coef_* u_path*/out_enable u_path*/rst_n}]
set_multicycle_path 3 -hold -end -to [get_pins {u_path*/in_b_tdata[*] u_path*/in_b_tvalid u_path*/in_c_tdata[*] u_path*/in_c_tvalid u_path*/coef_* u_path*/out_enable u_path*/rst_n}]
set_multicycle_path 4 -setup -start -through [get_pins {u_path*/in_b_tready u_path*/in_c_tready u_path*/out_b_* u_path*/out_c_* u_path*/ref_b_* u_path*/ref_c_* u_path*/sat[1] u_path*/sat[2]}]
set_multicycle_path 3 -hold -start -through [get_pins {u_path*/in_b_tready u_path*/in_c_tready u_path*/out_b_* u_path*/out_c_* u_path*/ref_b_* u_path*/ref_c_* u_path*/sat[1] u_path*/sat[2]}]
