# ------------------------------------------------------------------
# func.sdc   functional mode of the sundowner chip
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name core_clk -period 8.695  [get_ports core_clk]
create_clock -name smp_clk  -period 24.437 [get_ports smp_clk]
create_clock -name host_clk -period 20.0   [get_ports host_clk]

# Forwarded host clock, against which the host outputs are timed
create_generated_clock -name host_tx_clk -source [get_ports host_clk] -divide_by 1 \
  [get_ports host_tx_clk]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# The clock multiplexers pass the pin clocks and the reset synchronizers
# are in use. Scan is off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/board.sdc

# Every port sits on a pad, so its budget counts from the clock edge at
# the pin, not from the registers' mean clock arrival.

# ------------------------------------------------------------------
# Sample port, smp_clk
# ------------------------------------------------------------------

set sample_inputs [get_ports {smp_i[*] smp_q[*]}]
set sample_clock  [list -clock smp_clk]

set_input_delay {*}$sample_clock -max 11.0 $sample_inputs
set_input_delay {*}$sample_clock -min 0.0  $sample_inputs

# ------------------------------------------------------------------
# Host port, host_clk and host_tx_clk
# ------------------------------------------------------------------

set host_inputs [get_ports {host_rx_valid host_rx_data[*]}]
set host_clock  [list -clock host_clk]

set_input_delay {*}$host_clock -max 9.0 $host_inputs
set_input_delay {*}$host_clock -min 0.0 $host_inputs

set host_outputs [get_ports {host_rx_ready host_tx_valid host_tx_data[*]}]

set_output_delay -clock host_tx_clk -max 8.0 $host_outputs
set_output_delay -clock host_tx_clk -min 0.0 $host_outputs

# ------------------------------------------------------------------
# Test port
# ------------------------------------------------------------------

# The chains carry no data in this mode, so the scan pins take the
# whole core period. The scan modes hold them to their 10 ns budgets.
set test_inputs  [get_ports {scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set test_clock   [list -clock core_clk]

set_input_delay  {*}$test_clock -max 0.0 $test_inputs
set_input_delay  {*}$test_clock -min 0.0 $test_inputs
set_output_delay {*}$test_clock -max 0.0 $test_outputs
set_output_delay {*}$test_clock -min 0.0 $test_outputs

# With scan_en low the last flop of each chain drives scan_out with its
# functional value, which no tester or board reads in this mode. The
# shift and capture modes time these outputs on their own budgets.
set_false_path -to $test_outputs

# ------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------

# The three reset pins are asynchronous. Each reaches only the first
# stages of its two-flop synchronizers, whose recovery is bounded to one
# core period with no hold requirement.
set reset_inputs [get_ports {core_rst_n smp_rst_n host_rst_n}]
set_max_delay 8.695 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

# Sample FIFO words and its write pointer, in Gray code, cross into the
# core. The bound of one core period keeps the pointer bits' skew and
# the words' settling below one sample period.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks core_clk]

# Sample FIFO read pointer and the core's reset copy into the sample
# domain, both synchronized there, bounded the same way.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks smp_clk]

# Receive FIFO words and write pointer, and the transmit FIFO's read
# pointer, cross from the host domain into the core through Gray
# pointers and two-flop synchronizers.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]

# Transmit FIFO words and write pointer, the receive FIFO's read pointer
# and the core's reset copy cross into the host domain the same way.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]
