# Times in ps, capacitances in fF.

# CLOCKS
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]

set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
set_clock_uncertainty -setup 120 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Functional operation: the reset synchronizers are in use and every clock
# gate and scan flop is in its functional state.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

# ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {csr_ack csr_rdata*}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# STREAM PORTS
set stream_inputs [get_ports {axis_in?_tdata* axis_in?_tvalid axis_in?_tlast axis_out?_tready}]
set stream_outputs [get_ports {axis_in?_tready axis_out?_tdata* axis_out?_tvalid axis_out?_tlast}]
set_input_delay {*}$core_outside -max 420 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 420 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# REGISTER PORT
set csr_inputs [get_ports {csr_req csr_we csr_addr* csr_wdata*}]
set csr_outputs [get_ports {csr_ack csr_rdata*}]
set_input_delay {*}$cfg_outside -max 2200 $csr_inputs
set_input_delay {*}$cfg_outside -min 0 $csr_inputs
set_output_delay {*}$cfg_outside -max 2200 $csr_outputs
set_output_delay {*}$cfg_outside -min 0 $csr_outputs

# RESETS AND TEST PORTS
set core_inputs [get_ports {core_rst_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 420 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 420 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

set cfg_inputs [get_ports {cfg_rst_n scan_in[8]}]
set_input_delay {*}$cfg_outside -max 420 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 420 [get_ports {scan_out[8]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[8]}]

# CLOCK CROSSINGS
# The register port crosses by a four-phase handshake: each flag passes a
# two-flop synchronizer, and address, write data and read data stay in their
# registers while the flag is synchronized. Paths between the clocks are
# bounded to one core_clk period so that every bit reaches the other side
# within one sampling cycle of the synchronizer.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# Hold between the asynchronous clocks has no meaning: the synchronizers take
# any arrival, and the held buses are read only after the flag has passed them.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
