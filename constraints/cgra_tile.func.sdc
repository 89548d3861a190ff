# Times in ps, capacitances in fF.
source /opt/signoff/sdc.tcl

# CORE_CLK
set period 1176
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional operation keeps scan_en low (Medlar-CGRA interface, Top ports), which
# selects D on every scan flop and leaves the clock gates to their own enables.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
set_load 5 [all_outputs]

# PORT BUDGETS
# Every tile input is registered at the tile's edge and every output leaves from a
# register. A link hop runs from one tile's output register through the 12 um channel into
# the neighbor's input register within one period. Each tile keeps 30% of the period for
# its own side (clock to output and the route to the pin, or the pin to the register and
# its setup), and the remaining 40% covers the channel, the uncertainty and the skew
# between tile clocks. Seen from one tile, the outside takes 70% of the period (823 ps).
# The earliest arrival is taken as the clock edge itself, so input hold is closed inside.
set outside [at_mean_arrival core_clk]
set outside_delay [expr {round(0.70 * $period)}]

# LINKS
set link_inputs [get_ports {link_*_in_data[*] link_*_in_valid}]
set link_outputs [get_ports {link_*_out_data[*] link_*_out_valid}]
set_input_delay {*}$outside -max $outside_delay $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max $outside_delay $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# CONTROL
# stall, swap, rst_n and the configuration port come from pipeline registers in the
# top's channels, so they get the same budget as a link.
set control_inputs [get_ports {rst_n stall swap cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max $outside_delay $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# TEST
set test_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $outside_delay $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
# Each chain ends in a lockup latch that opens while the clock is low, so scan_out moves
# half a period after the edge and the next tile's first flop takes it at the following
# edge. The lockup latch's own clock arrives with the tile's insertion delay, so the
# outside keeps 30% of the period: the channel and the receiving
# tile's short path from its scan_in pin to the first flop beside it.
set scan_out_delay [expr {round(0.30 * $period)}]
set_output_delay {*}$outside -max $scan_out_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
