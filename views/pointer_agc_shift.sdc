# Written by make views (flow/views.tcl) from the final database and constraints/pointer_agc_shift.sdc
# pointer_agc scan shift mode

# Shift clocks
create_clock -name clk_smp -period 40.0 [get_ports clk_smp]
set_clock_uncertainty -setup 0.25 [get_clocks clk_smp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_smp]
create_clock -name clk_cfg -period 40.0 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.25 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cfg]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift holds every scan flop on its scan input, opens every clock gate and bypasses
# the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Block edge
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Clock trees are built, and port budgets count from the register nearest the mean clock arrival
set_propagated_clock [all_clocks]
set sample [list -clock clk_smp -reference_pin [get_pins {u_decision.fast_steps\[1\]_reg/CLK}]]
set config [list -clock clk_cfg -reference_pin [get_pins {u_reg_port.reg_rdata\[30\]_reg/CLK}]]

# Scan chains 0 to 6 on clk_smp, chain 7 on clk_cfg
set_input_delay {*}$sample -max 20.0 [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$sample -min 0.0 [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$config -max 20.0 [get_ports {scan_in[7]}]
set_input_delay {*}$config -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$sample -max 20.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$sample -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$config -max 20.0 [get_ports {scan_out[7]}]
set_output_delay {*}$config -min 0.0 [get_ports {scan_out[7]}]

# Functional ports on the sample clock
set_input_delay {*}$sample -max 20.0 [get_ports {smp_data[*] smp_valid rpt_ready bist_start}]
set_input_delay {*}$sample -min 0.0 [get_ports {smp_data[*] smp_valid rpt_ready bist_start}]
set_output_delay {*}$sample -max 20.0 [get_ports {gain_code[*] gain_strobe notch0_word[*] notch1_word[*] notch2_word[*] notch3_word[*] notch_enable[*] rpt_data[*] rpt_valid bist_done bist_fail[*]}]
set_output_delay {*}$sample -min 0.0 [get_ports {gain_code[*] gain_strobe notch0_word[*] notch1_word[*] notch2_word[*] notch3_word[*] notch_enable[*] rpt_data[*] rpt_valid bist_done bist_fail[*]}]

# Functional ports on the configuration clock
set_input_delay {*}$config -max 20.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$config -min 0.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$config -max 20.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$config -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# Resets
set_input_delay {*}$sample -max 20.0 [get_ports rst_smp_n]
set_input_delay {*}$sample -min 0.0 [get_ports rst_smp_n]
set_input_delay {*}$config -max 20.0 [get_ports rst_cfg_n]
set_input_delay {*}$config -min 0.0 [get_ports rst_cfg_n]

# With the synchronizers bypassed the resets reach every flop straight from the port.
# Bound them to one shift period, input delay included, and drop their hold check,
# because reset is an asynchronous input in every mode.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_smp_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_smp_n rst_cfg_n}]

# The two shift clocks are unrelated and no chain mixes them. Bound any path between
# them to half the shift period and drop its hold check.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_smp]
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_cfg]
