# ------------------------------------------------------------------
# flow.sdc   implementation constraints with test controls free
# ------------------------------------------------------------------

source constraints/func.sdc

# Mode
# The flow leaves test_mode and scan_en free, so that core_clk also
# reaches the sample and host domains and the shift paths get hold
# repair. The scan modes hold them by case analysis.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# Test controls
# Like the scan pins, they get the whole functional period here, which
# is tighter than their 30 ns in shift.
set flow_test_inputs [get_ports {test_mode scan_en}]

set_input_delay  {*}$test_clock -max 0.0 $flow_test_inputs
set_input_delay  {*}$test_clock -min 0.0 $flow_test_inputs

# Every mode holds both controls by case analysis, so neither has a
# hold requirement. Against the pin edge their 0 ns hold budget would
# otherwise put delay cells ahead of every scan enable pin.
set_false_path -hold -from $flow_test_inputs

# Port inputs
# core_clk also clocks the port registers here, through the clock
# multiplexers. Their setup budgets on core_clk would fall under the
# bound of the crossings and show a miss of 5 ns that no mode has, so
# only setup is cut. The scan modes' hold budget of 0 ns on core_clk
# is added, so that hold repair sees those inputs in every mode.
set port_inputs [get_ports {smp_i[*] smp_q[*] host_rx_valid host_rx_data[*]}]

set_input_delay  {*}$test_clock -min 0.0 -add_delay $port_inputs
set_false_path -setup -from $port_inputs -to [get_clocks core_clk]

# Reset inputs
# The scan modes time the reset pins on core_clk, through the reset
# bypass to every register, with the same 0 ns hold budget. Their
# removal is checked here as well, which the functional mode leaves
# out, so that the flow puts delay after the reset pads.
unset_path_exceptions -hold -from $reset_inputs
set_input_delay  {*}$test_clock -min 0.0 $reset_inputs

# Host outputs
# With both corners in one session the forwarded clock's latency mixes
# them, and fast data meets a slow strobe, a hold miss of 3 ns that
# neither corner has alone. These outputs are judged one corner at a
# time at sign-off, and the clock tree step balances them by hand.
set_false_path -to [get_ports {host_rx_ready host_tx_valid host_tx_data[*]}]
