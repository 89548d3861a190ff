# Times in ps, capacitances in fF.

# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
set_clock_uncertainty -setup 120 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Scan test: the reset pins act directly, bypassing their synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {csr_ack csr_rdata*}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# CORE_CLK PORTS
set core_inputs [get_ports {core_rst_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                            axis_in?_tdata* axis_in?_tvalid axis_in?_tlast axis_out?_tready}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                             axis_in?_tready axis_out?_tdata* axis_out?_tvalid axis_out?_tlast}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# CFG_CLK PORTS
set cfg_inputs [get_ports {cfg_rst_n scan_in[8] csr_req csr_we csr_addr* csr_wdata*}]
set cfg_outputs [get_ports {scan_out[8] csr_ack csr_rdata*}]
set_input_delay {*}$cfg_outside -max 4000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 4000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# CLOCK CROSSINGS
# No chain mixes the clocks, so the paths between them are the functional
# crossings of the register port. Both clocks run at the shift period here,
# and the crossings are bounded to one such period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# Hold between the asynchronous clocks has no meaning: the synchronizers take
# any arrival, and the held buses are read only after the flag has passed them.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
