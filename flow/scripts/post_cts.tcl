# ------------------------------------------------------------------
# post_cts.tcl   tree balance, lockup drivers, port budgets, repair
# ------------------------------------------------------------------

set block [ord::get_db_block]

# Lockup latch drivers
# A lockup latch, of one size only, drives the scan input of the next
# branch up to a millimetre away, which took 1.5 ns at the slow corner
# and broke setup on the shift path at the functional period. A buffer
# beside each latch takes that wire.
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_dllrq_1"} continue
  set box [$inst getBBox]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [[[$inst findITerm Q] getNet] getName] \
    -location [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]] \
    -buffer_name scan_lockup_drive
  incr count
}
detailed_placement
utl::info FLW 934 "Inserted $count lockup latch drivers"

# The constraints propagate the clocks once the tree is built, so
# they are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(SUNDOWNER_SDC)
estimate_parasitics -placement

# Clock net fanout and sink slew
# Where an H-tree's branch segments are shorter than the buffer
# distance, the tree builder leaves its root buffer driving up to 32
# branch buffers, four times the Liberty fanout limit. Some leaf nets
# reach sinks up to 300 um apart (0.57 ns of slew at read-capture flops
# beside the banks). Each such net is split by location into groups of
# at most eight loads, and groups of sinks within 100 um, each behind
# a buffer of its own. A second pass splits a driver left with more
# than eight group buffers.
proc split_by_location {loads count span} {
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] == 1 || ([llength $loads] <= $count && $width + $height <= $span)} {
    return [list $loads]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $loads]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
                 [split_by_location [lrange $sorted $half end] $count $span]]
}

set clock_fanout    8
set clock_sink_span 100.0
set clock_slew_ns   0.15
set split_count 0
foreach pass {1 2} {
  foreach net [sta::find_all_clk_nets] {
    if {[llength [$net getBTerms]]} continue
    set driver ""
    set loads  {}
    set slow   0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin  [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      set box  [$inst getBBox]
      lappend loads [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                          [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] $pin]
      if {![$inst isPad] && ![string match sg13g2_buf_* [[$inst getMaster] getName]] &&
          [get_property $pin slew_max] > $clock_slew_ns} {
        set slow 1
      }
    }
    if {$driver eq "" || [llength $loads] <= $clock_fanout && !$slow} continue
    set span   [expr {$slow ? $clock_sink_span : 1e9}]
    set groups [split_by_location $loads $clock_fanout $span]
    set sta_net [get_nets -of_objects [lindex $loads 0 2]]
    set box     [[$driver getInst] getBBox]
    foreach group $groups {
      set x [expr {([tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]]) / [llength $group]}]
      set y [expr {([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]]) / [llength $group]}]
      set reach [expr {abs($x - [ord::dbu_to_microns [$box xMin]]) + abs($y - [ord::dbu_to_microns [$box yMin]])}]
      if {[llength $groups] == 1 && $reach < $clock_sink_span / 2} continue
      set target [expr {[llength $group] > 1 ? [list -net $sta_net] : {}}]
      insert_buffer -buffer_cell sg13g2_buf_16 {*}$target \
        -load_pins [lmap load $group { lindex $load 2 }] -location [list $x $y] -buffer_name clksplit
      incr split_count
    }
  }
  estimate_parasitics -placement
}
utl::info FLW 936 "Inserted $split_count clock split buffers"

# Tap balance
source [file join [file dirname [info script]] clock_balance.tcl]

# Port registers on the trunk
source [file join [file dirname [info script]] port_register_clock.tcl]
estimate_parasitics -placement
lassign [port_register_clock] port_delay_cells port_groups
utl::info FLW 938 "Port registers on the trunk: $port_delay_cells delay cells on $port_groups clock nets"

# Data net repair
# The tree builder moves clock gates towards their sinks, up to 1.4 mm
# from the logic that drives their enables (5.9 ns of slew on a sample
# FIFO gate), and the BIST controls reach all nine banks over about
# 2 mm, which routing made 0.5 pF. Repair runs again on the placed tree
# with a shorter wire limit.
source [file join [file dirname [info script]] sram_inputs.tcl]
repair_design -max_wire_length 700

# Port input hold
# The port registers are clocked about 3.3 ns (slow) and 1.9 ns (fast)
# after the clock pin, through the clock multiplexers beside the
# core_clk pad, against a hold budget of 0 ns at the pin. Left to
# timing repair, these paths stayed up to 2 ns short, so delay cells
# are put after each input pad first, until its hold slack meets the
# margin at both corners. The reset pins reach every register through
# the reset bypass in the scan modes, and their removal is met the
# same way.
set hold_margin_ns 0.08
set delay_count 0
foreach port [get_ports {smp_i[*] smp_q[*] host_rx_valid host_rx_data[*] scan_in[*] *_rst_n}] {
  foreach iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
    if {[[$iterm getInst] findITerm p2c] ne "NULL"} {
      set p2c [get_pins [[$iterm getInst] getName]/p2c]
    }
  }
  for {set step 0} {$step < 12 && [get_property $p2c slack_min] < $hold_margin_ns} {incr step} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $p2c] \
      -buffer_name port_hold
    incr delay_count
  }
}
utl::info FLW 937 "Inserted $delay_count port input delay cells"

# Weak drivers on near-critical paths (with WEAK_DRIVER_SLACK set)
# The eighth release run's channel 2 path lost 1.23 ns from the tree
# stage to the routed extraction, and the tenth run's 1.745 ns, most of
# it in 1x gates and registers that drive 400 to 900 um of routed wire,
# which a margin repair leaves once their path clears the margin at
# placement parasitics. With WEAK_DRIVER_SLACK (ns) set, every output pin
# of a drive 1 or 2 cell under that slack with a stage of 0.35 ns or
# more takes the next larger cell of its footprint, twice, before the
# margin repair. Reading paths instead (five an endpoint, at 1.3 ns) left
# the tenth run's gate, whose path was not among its endpoint's five
# worst (runs/setup_before_eco.rst).
if {[info exists ::env(WEAK_DRIVER_SLACK)] && $::env(WEAK_DRIVER_SLACK) ne ""} {
  source [file join [file dirname [info script]] weak_drivers.tcl]
  set weak_count 0
  foreach pass {1 2} {
    estimate_parasitics -placement
    set weak_resized [size_weak_driver_pins $::env(WEAK_DRIVER_SLACK) 0.35]
    dict for {inst change} $weak_resized {
      puts "Weak driver, pass $pass: $inst [join $change { }]"
    }
    incr weak_count [dict size $weak_resized]
  }
  estimate_parasitics -placement
  utl::info FLW 939 "Weak drivers on near-critical paths resized: $weak_count"
}

repair_timing_helper
detailed_placement

# Slew after legalization
# Legalization moves repair cells by up to 250 um, and left a hold
# delay cell driving 500 um of wire to an SRAM address pin (0.84 ns of
# slew against the pin's 0.6 ns). Repair runs again on legal cells.
estimate_parasitics -placement
repair_design

# Forwarded clock balance
# host_tx_clk leaves through the same pad as the data, but its rising
# edge beats a falling data edge by about 0.1 ns at the fast corner,
# which misses the 0 ns hold at the pins. A delay cell after each host
# output register restores it (+0.17 ns fast, over 8 ns of setup left
# at slow). Repair is kept off these cells, because with both corners in
# one session it cannot judge the forwarded clock.
set held_cells {}
foreach port {host_rx_ready host_tx_valid host_tx_data_0 host_tx_data_1 host_tx_data_2 host_tx_data_3} {
  set pad_pin [get_pins u_pad_$port/c2p]
  set net     [get_nets -of_objects $pad_pin]
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_full_name $net] -load_pins $pad_pin \
    -buffer_name u_hold_$port -net_name ${port}_held
  set held_net [get_nets -of_objects $pad_pin]
  lappend held_cells [get_cells -of_objects [get_pins -of_objects $held_net -filter "direction == output"]]
}

# Supplies of the cells inserted above
# global_connect passes over dont_touch cells, so the host delay cells
# are held only once their supplies are connected.
global_connect
set_dont_touch $held_cells

detailed_placement
check_placement -verbose
