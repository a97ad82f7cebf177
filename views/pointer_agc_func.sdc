# Written by make views (flow/views.tcl) from the final database and constraints/pointer_agc_func.sdc
# pointer_agc functional mode

# Sample clock
create_clock -name clk_smp -period 8.138 [get_ports clk_smp]
set_clock_uncertainty -setup 0.25 [get_clocks clk_smp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_smp]

# Configuration clock
create_clock -name clk_cfg -period 25.0 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.25 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cfg]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls are held inactive in functional mode, so the scan multiplexers and
# the reset bypass take their functional inputs.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Block edge
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Clock trees are built, and port budgets count from the register nearest the mean clock arrival
set_propagated_clock [all_clocks]
set sample [list -clock clk_smp -reference_pin [get_pins {u_decision.fast_steps\[1\]_reg/CLK}]]
set config [list -clock clk_cfg -reference_pin [get_pins {u_reg_port.reg_rdata\[30\]_reg/CLK}]]

# Sample stream, west
set_input_delay {*}$sample -max 3.3 [get_ports {smp_data[*] smp_valid}]
set_input_delay {*}$sample -min 0.0 [get_ports {smp_data[*] smp_valid}]

# Gain code to the serializer, west
set_output_delay {*}$sample -max 4.4 [get_ports {gain_code[*] gain_strobe}]
set_output_delay {*}$sample -min 0.0 [get_ports {gain_code[*] gain_strobe}]

# Notch words, west
set_output_delay {*}$sample -max 3.7 [get_ports {notch0_word[*] notch1_word[*] notch2_word[*] notch3_word[*] notch_enable[*]}]
set_output_delay {*}$sample -min 0.0 [get_ports {notch0_word[*] notch1_word[*] notch2_word[*] notch3_word[*] notch_enable[*]}]

# Dwell reports, east
set_output_delay {*}$sample -max 3.7 [get_ports {rpt_data[*] rpt_valid}]
set_output_delay {*}$sample -min 0.0 [get_ports {rpt_data[*] rpt_valid}]
set_input_delay {*}$sample -max 3.7 [get_ports rpt_ready]
set_input_delay {*}$sample -min 0.0 [get_ports rpt_ready]

# Register port, east
set_input_delay {*}$config -max 12.5 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$config -min 0.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$config -max 12.5 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$config -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# Memory BIST, south
set_input_delay {*}$sample -max 4.069 [get_ports bist_start]
set_input_delay {*}$sample -min 0.0 [get_ports bist_start]
set_output_delay {*}$sample -max 4.069 [get_ports {bist_done bist_fail[*]}]
set_output_delay {*}$sample -min 0.0 [get_ports {bist_done bist_fail[*]}]

# Scan, south, with chains 0 to 6 on clk_smp and chain 7 on clk_cfg
set_input_delay {*}$sample -max 4.069 [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$sample -min 0.0 [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$config -max 12.5 [get_ports {scan_in[7]}]
set_input_delay {*}$config -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$sample -max 4.069 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$sample -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$config -max 12.5 [get_ports {scan_out[7]}]
set_output_delay {*}$config -min 0.0 [get_ports {scan_out[7]}]

# Resets, west and east
set_input_delay {*}$sample -max 4.069 [get_ports rst_smp_n]
set_input_delay {*}$sample -min 0.0 [get_ports rst_smp_n]
set_input_delay {*}$config -max 12.5 [get_ports rst_cfg_n]
set_input_delay {*}$config -min 0.0 [get_ports rst_cfg_n]

# The resets are asserted asynchronously and released through synchronizers in their
# own domains, so only the assertion reaches a flop straight from the port. Bound it to
# one period of the reset's own clock, input delay included, and drop its hold check.
set_max_delay 8.138 -ignore_clock_latency -from [get_ports rst_smp_n]
set_max_delay 25.0 -ignore_clock_latency -from [get_ports rst_cfg_n]
set_false_path -hold -from [get_ports {rst_smp_n rst_cfg_n}]

# The clocks are asynchronous. The request, the acknowledge and the sample side's
# readiness cross through two-flop synchronizers, and address, write data and read data are held stable for the whole
# handshake. Bound every crossing to one sample period instead of a full cut, and drop
# its hold check, which has no meaning between unrelated clocks.
set_max_delay 8.138 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_smp]
set_max_delay 8.138 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_cfg]
